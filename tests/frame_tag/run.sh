#!/bin/bash
# ===========================================================================
# run.sh   Frame tag bench on the RTL
# ===========================================================================

set -u
cd "$(dirname "$0")/../.."
work=build/frame_tag
threads=${THREADS:-4}
mkdir -p "$work"

fail() {
  echo "frame_tag: $1"
  echo "BENCH FAIL"
  exit 1
}

# sources as the sign-off tool reads them
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 1 ] || fail "no RTL files in design.json"
python3 scripts/netlist_cells.py rtl_models "$work/cells.v" "${rtl[@]}" || fail "no cell models"

rm -rf "$work/obj"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module frame_tag_tb \
    -Mdir "$work/obj" tests/frame_tag/frame_tag_tb.sv "${rtl[@]}" tb/models/fakeregfile_*.v "$work/cells.v" \
    > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"

"$work/obj/Vframe_tag_tb" +test=frame_tag +period_ns=0.8889 > "$work/run.log" 2>&1
status=$?
grep -v "^- " "$work/run.log"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q "^BENCH PASS" "$work/run.log" && ! grep -q "BENCH FAIL" "$work/run.log"
