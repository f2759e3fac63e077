#!/bin/bash
# ===========================================================================
# own_checks.sh   Project checks of the final database
# ===========================================================================

set -u
cd "$(dirname "$0")/.."
database=${1:-build/flow/final.odb}
logs=build/checks/own
mkdir -p "$logs"

passed=0
failed=0

check() {
  local name=$1
  shift
  if [ ! -f "$database" ]; then
    echo "FAIL  $name: $database not found"
    failed=$((failed + 1))
    return
  fi
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name, last lines of $logs/$name.log:"
    tail -n 12 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# The second ECO stage always writes the parasitics of the routed database,
# so the clock report reads that SPEF, as the planted clock fault of the
# sign-off does.
flow=$(dirname "$database")
spef=$flow/eco3.spef

check occ_pulses   scripts/occ_sim.sh "$database"
check xprop        scripts/xprop_sim.sh "$database"
check slvt_share   python3 scripts/slvt_share.py "$database"
check clock_report env CLOCK_REPORT_DESIGN="$database" CLOCK_REPORT_SPEF="$spef" \
  openroad -exit -no_init -no_splash scripts/clock_report.tcl
check scan_shift   scripts/scan_shift_sim.sh "$database"
check shift_cuts   env SHIFT_CUTS_DESIGN="$database" openroad -exit -no_init -no_splash scripts/shift_hold_cuts.tcl
check floorplan    python3 scripts/check_floorplan.py --start "$flow/floorplan.odb" --placed "$flow/place.odb" \
  --scan "$flow/scan.odb" --modules "$flow/synth_modules.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
