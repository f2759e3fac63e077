# ===========================================================================
# eco.tcl   Timing ECO on the routed database
# ===========================================================================

source flow/common.tcl
source flow/routing.tcl
source flow/repair.tcl

load_stage route {slow fast}
set ::clock_tree_built 1
read_constraints
unset_dont_use [get_lib_cells $hold_cells]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The resizer needs layer RC for its wire length limits, although the routed
# nets are timed from the extraction.
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------------------
# Parasitics of the routed wires
# ---------------------------------------------------------------------------

extract route $out_dir/route.odb
report_slack $out_dir/eco_slack_before.txt
set hold_before [hold_slack]
puts [format "Hold: worst slack %.1f ps before the ECO" $hold_before]

# ---------------------------------------------------------------------------
# Scan output buffers
# ---------------------------------------------------------------------------

# Each scan output comes straight from its scan_en gate. It gets a buffer at
# its pin, so that the outside sees one known cell. The clock plan is
# complete after the tree stage, so this stage touches no clock net.
set before [net_pins]
global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lassign [pin_centre $bterm] x y
    insert_driver_buffer port_[regsub -all {\W} [$bterm getName] _] $port_output_buffer [$bterm getNet] $x $y
  }
}
global_connect

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------

# The new nets have no wires yet, so the repair always runs, on global route
# estimates for them. The eco2 stage repairs again on the extracted wires.
repair_round eco $before

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_slack $out_dir/eco_slack.txt
report_worst_paths $out_dir/eco_paths.txt 20
puts [format "Hold: worst slack %.1f ps after the ECO" [hold_slack]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco_electrical.txt
puts "ECO: [electrical_violations] slew and capacitance violations after the ECO"
report_flavours $out_dir/eco_cells.txt
report_design_area

check_stage 1
save_stage eco
