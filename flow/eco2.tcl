# ===========================================================================
# eco2.tcl   Second timing ECO on the extracted wires of the first
# ===========================================================================

# The first ECO repairs its new nets on global route estimates, and its
# detailed route then moved hold by up to 15 ps (route-6: +10 ps estimated,
# -4.6 ps extracted). This stage repairs once more on the extracted wires.
# It runs in a session of its own, because a second incremental global
# route in the first ECO's session crashed the router.
source flow/common.tcl
source flow/routing.tcl
source flow/repair.tcl

load_stage eco {slow fast}
set ::clock_tree_built 1
read_constraints
unset_dont_use [get_lib_cells $hold_cells]

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

read_spef -corner slow $out_dir/eco.spef
read_spef -corner fast $out_dir/eco.spef
report_slack $out_dir/eco2_slack_before.txt
set setup [worst_slack -max]
set hold [hold_slack]
puts [format "ECO2: setup %.1f ps, hold %.1f ps before the round" $setup $hold]

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------

if {$setup < $setup_margin || $hold < $hold_margin} {
  set before [net_pins]
  global_route -start_incremental
  repair_round eco2 $before
} else {
  puts "ECO2: both margins met, nothing repaired"
  file copy -force $out_dir/eco.spef $out_dir/eco2.spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_slack $out_dir/eco2_slack.txt
report_worst_paths $out_dir/eco2_paths.txt 20
puts [format "Hold: worst slack %.1f ps after the second ECO" [hold_slack]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco2_electrical.txt
puts "ECO2: [electrical_violations] slew and capacitance violations"
report_flavours $out_dir/eco2_cells.txt
report_design_area

check_stage 1
save_stage eco2
