# ===========================================================================
# route.tcl   Detailed routing
# ===========================================================================

source flow/common.tcl
source flow/routing.tcl

load_stage grt {slow fast}
set ::clock_tree_built 1
read_constraints

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# Signals end at M7, so the M7 supply straps stay the only shapes that the
# chip grid meets from above.
set_routing_layers -signal $signal_layers
detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $out_dir/route_drc.rpt \
  -verbose 1
elapsed "detailed route"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_routing route
check_stage 1
save_stage route
