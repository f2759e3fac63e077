#!/bin/bash
# ===========================================================================
# occ_sim.sh   OCC capture pulses in a zero-delay netlist simulation
# ===========================================================================

sim_name=occ_sim
sim_verdict="OCC FAIL"
source "$(dirname "$0")/netlist_sim.sh"

# ---------------------------------------------------------------------------
# OCC root nets and one flop of each tree
# ---------------------------------------------------------------------------

python3 "$project/scripts/netlist_cells.py" roots "$netlist" > "$work/roots.txt" || fail "no OCC roots"
python3 "$project/scripts/netlist_cells.py" flops "$netlist" > "$work/flops.txt" || fail "no flop under an OCC root"

# Escaped names end at a space, so the pin follows one.
: > "$work/occ_nets.vh"
while read -r domain instance; do
  echo "assign ${domain}_root = dut.\\$instance .Y;" >> "$work/occ_nets.vh"
done < "$work/roots.txt"
while read -r domain instance; do
  echo "assign ${domain}_flop = dut.\\$instance .CLK;" >> "$work/occ_nets.vh"
done < "$work/flops.txt"
echo "Roots: $(tr '\n' ' ' < "$work/roots.txt")(output Y)"
echo "Flops: $(tr '\n' ' ' < "$work/flops.txt")(pin CLK)"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

iverilog -g2012 -o "$work/occ.vvp" -I "$work" -I "$project/tests/common" -s occ_tb \
  "$project/tests/occ/occ_tb.v" "$netlist" "$work/cells.v" \
  "$project"/tb/models/fakeregfile_*.v > "$work/build.log" 2>&1 || { cat "$work/build.log"; fail "build failed"; }
vvp -n "$work/occ.vvp" > "$work/sim.log" 2>&1
grep -E '^(adc|dmd) (root|flop):' "$work/sim.log" || tail -n 5 "$work/sim.log"

passed=$(grep -cE '^(adc|dmd) (root|flop):.*PASS$' "$work/sim.log")
[ "$passed" -eq 4 ] || fail "$passed of 4 clock nets passed"
echo "OCC PASS"
