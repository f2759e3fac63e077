# ===========================================================================
# eco3.tcl   Hold ECO in capture mode on the routed database
# ===========================================================================

# The flow's constraints time the north inputs in the test modes from the
# mean scan_clk arrival of every register, while the capture constraints
# take the mean of the hclk tree, about 200 ps earlier. In capture the flow
# therefore sees these inputs only through func, whose hclk port is closer
# to the registers than the scan_clk pin and its repeater chain, so the
# repaired margin falls by the 5% variation on that stretch. This stage
# times the capture constraints at both corners and repairs hold again.
source flow/common.tcl
source flow/routing.tcl
source flow/repair.tcl

load_stage eco2 {slow fast}
set ::clock_tree_built 1
set ::env(SDC) constraints/capture.sdc
read_constraints
unset_dont_use [get_lib_cells $hold_cells]

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

read_spef -corner slow $out_dir/eco2.spef
read_spef -corner fast $out_dir/eco2.spef
report_slack $out_dir/eco3_slack_before.txt
set setup [worst_slack -max]
set hold [hold_slack]
puts [format "ECO3: capture setup %.1f ps, hold %.1f ps before the round" $setup $hold]

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------

if {$hold < $hold_margin} {
  set before [net_pins]
  global_route -start_incremental
  repair_round eco3 $before
} else {
  puts "ECO3: hold margin met in capture, nothing repaired"
  file copy -force $out_dir/eco2.spef $out_dir/eco3.spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_slack $out_dir/eco3_slack.txt
report_worst_paths $out_dir/eco3_paths.txt 20
puts [format "Hold: worst slack %.1f ps in capture after the third ECO" [hold_slack]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco3_electrical.txt
puts "ECO3: [electrical_violations] slew and capacitance violations"
report_flavours $out_dir/eco3_cells.txt
report_design_area

# The capture constraints leave the scan paths untimed, so the constraint
# check of the flow's own view is left to the fill stage.
check_macros
check_supplies 1
save_stage eco3
