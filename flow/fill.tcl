# ===========================================================================
# fill.tcl   Filler cells in the free sites
# ===========================================================================

source flow/common.tcl

load_stage eco3
set ::clock_tree_built 1
read_constraints

# Fillers carry no signal pins, so the routed wires stay as they are.
filler_placement $fill_cells
global_connect
check_placement

check_stage 1
save_stage fill
