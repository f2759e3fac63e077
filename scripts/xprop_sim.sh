#!/bin/bash
# ===========================================================================
# xprop_sim.sh   Unknown control outputs in a four-state netlist simulation
# ===========================================================================

sim_name=xprop_sim
sim_verdict="XPROP FAIL"
source "$(dirname "$0")/netlist_sim.sh"

# Every flop starts at X, as Icarus leaves it.
iverilog -g2012 -o "$work/xprop.vvp" -I "$project/tests/common" -s xprop_tb \
  "$project/tests/xprop/xprop_tb.v" "$netlist" "$work/cells.v" \
  "$project"/tb/models/fakeregfile_*.v > "$work/build.log" 2>&1 || { cat "$work/build.log"; fail "build failed"; }
vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1
grep -E '^(ID read|contexts|out_valid|hreadyout|hresp|out_ctx|scan_out[0-7]):?' "$work/sim.log" || tail -n 5 "$work/sim.log"

passed=$(grep -cE '^(out_valid|hreadyout|hresp|out_ctx|scan_out[0-7]):.*PASS$' "$work/sim.log")
[ "$passed" -eq 12 ] && grep -q '^XPROP PASS$' "$work/sim.log" || fail "$passed of 12 outputs known"
echo "XPROP PASS"
