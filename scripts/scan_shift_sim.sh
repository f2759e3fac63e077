#!/bin/bash
# ===========================================================================
# scan_shift_sim.sh   Shift test of the stitched scan chains
# ===========================================================================

sim_name=scan_shift_sim
sim_verdict="SCAN FAIL"
source "$(dirname "$0")/netlist_sim.sh"

# ---------------------------------------------------------------------------
# Chains traced in the netlist
# ---------------------------------------------------------------------------

python3 "$project/scripts/netlist_cells.py" chains "$netlist" > "$work/chains.txt" || fail "chains not traced"

arguments=()
while read -r chain length inverting; do
  arguments+=("+length$chain=$length" "+inverting$chain=$inverting")
done < "$work/chains.txt"
[ "${#arguments[@]}" -eq 16 ] || fail "$((${#arguments[@]} / 2)) chains traced, expected 8"
echo "Chains from the netlist (index, flops, inverting): $(paste -sd';' "$work/chains.txt")"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

iverilog -g2012 -o "$work/scan.vvp" -I "$project/tests/common" -s scan_shift_tb \
  "$project/tests/scan/scan_shift_tb.v" "$netlist" "$work/cells.v" \
  "$project"/tb/models/fakeregfile_*.v > "$work/build.log" 2>&1 || { cat "$work/build.log"; fail "build failed"; }
vvp -n "$work/scan.vvp" "${arguments[@]}" > "$work/sim.log" 2>&1
grep -E '^chain [0-7]:' "$work/sim.log" || tail -n 5 "$work/sim.log"

passed=$(grep -cE '^chain [0-7]:.*PASS$' "$work/sim.log")
[ "$passed" -eq 8 ] && grep -q '^SCAN PASS$' "$work/sim.log" || fail "$passed of 8 chains shift"
echo "SCAN PASS"
