# ===========================================================================
# place.tcl   Global and detailed placement with design repair
# ===========================================================================

source flow/common.tcl

load_stage pdn
read_constraints

# ---------------------------------------------------------------------------
# Parasitics and layers
# ---------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# SI stays on one tie cell until the chains are stitched, so repair leaves
# that net alone.
set_dont_touch [get_nets scan_tie_low]

buffer_ports -buffer_cell $buffer_cell

# Each OCC, and the hclk mux, starts beside its clock pin and is held there
# through global placement, so that it adds no wire ahead of the tree.
# Detailed placement then legalizes it in place.
proc hold_at_pin {prefix port} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  set held {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  if {[llength $held] == 0} {
    error "no cell under $prefix"
  }
  return $held
}

set held [concat \
  [hold_at_pin u_occ_adc. adc_clk] \
  [hold_at_pin u_occ_dmd. dmd_clk] \
  [hold_at_pin u_hclk_mux. hclk]]

# The placer spreads cells only until no bin is fuller than its target, so
# a target far above the cells' share of the free area crowds some regions
# and leaves others empty. The target is that share plus room for the tree,
# the repairs and the hold buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set taken 0.0
foreach inst [macros] {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set taken [expr {$taken + double($x1 - $x0) * ($y1 - $y0)}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set taken [expr {$taken + double([$box getDX]) * [$box getDY]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - $taken}]
set place_density [expr {$cell_area / $free_area + $place_headroom}]
puts [format "Placement: cells fill %.1f%% of the free area, target density %.2f" \
  [expr {100 * $cell_area / $free_area}] $place_density]

# Timing-driven placement is kept where it converges. Should it diverge,
# the stage falls back to wirelength alone and says so in the log. The
# placer's own buffering is undone, so that timing repair stays with the
# later stages and the area here is the netlist's.
if {[catch {global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density} message]} {
  puts "Timing-driven placement failed ($message), placing by wirelength"
  global_placement -density $place_density
}
elapsed "global placement"

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

foreach inst $held {
  $inst setPlacementStatus PLACED
}

repair_ties

estimate_parasitics -placement
repair_design
elapsed "design repair"

# The repair works on the worst endpoint first, so its passes are capped
# to keep the stage short. The clock tree stage repairs again.
repair_timing -setup -max_passes $place_repair_passes
elapsed "setup repair"

detailed_placement
check_placement -verbose
global_connect
elapsed "detailed placement"

# ---------------------------------------------------------------------------
# Reports at SS
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_slack $out_dir/place_slack.txt
report_worst_paths $out_dir/place_paths.txt 20
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out_dir/place_checks.txt
report_design_area
puts [format "Placement: utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * [utilization]}]]
report_flavours $out_dir/place_cells.txt

write_picture place

check_stage 1
save_stage place

# ---------------------------------------------------------------------------
# Congestion estimate
# ---------------------------------------------------------------------------

# A global route on the saved placement, for its overflow only. The routes
# are not saved, since the clock tree changes them.
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $out_dir/place_congestion.rpt
elapsed "congestion estimate"
