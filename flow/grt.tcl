# ===========================================================================
# grt.tcl   Global routing with timing repair on its parasitics
# ===========================================================================

source flow/common.tcl

load_stage cts {slow fast}
set ::clock_tree_built 1
read_constraints

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
unset_dont_use [get_lib_cells $hold_cells]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Without -allow_congestion the stage stops on any overflow, which is the
# condition for going on to detailed routing.
pin_access
global_route -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file $out_dir/grt_congestion.rpt
estimate_parasitics -global_routing
elapsed "global route"

report_slack $out_dir/grt_slack_before.txt

# ---------------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes $route_repair_passes
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $hold_utilization
repair_design
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $out_dir/grt_congestion_repair.rpt
estimate_parasitics -global_routing
elapsed "repair"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_slack $out_dir/grt_slack.txt
report_worst_paths $out_dir/grt_paths.txt 20
set hold_paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
puts [format "Hold: worst slack %.1f ps" [get_property [lindex $hold_paths 0] slack]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/grt_electrical.txt
report_flavours $out_dir/grt_cells.txt
report_design_area

check_placement
check_stage 1
save_stage grt
