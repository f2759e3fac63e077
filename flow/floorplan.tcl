# ===========================================================================
# floorplan.tcl   Scan swap, core, pins, macros and taps
# ===========================================================================

source flow/common.tcl

read_physical
read_libraries
read_verilog $out_dir/synth.v
link_design $design
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Scan flop swap
# ---------------------------------------------------------------------------

# Instances of the modules whose flops stay plain, from the synthesis map
set keep_prefixes {}
set sync_prefixes {}
set handle [open $out_dir/synth_modules.txt r]
while {[gets $handle line] >= 0} {
  lassign $line instance module
  if {$module in $scan_keep_modules} {
    lappend keep_prefixes "$instance."
  }
  if {$module eq "sync_bits"} {
    lappend sync_prefixes "$instance.$scan_keep_register"
  }
}
close $handle

proc has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]

# SI is held low until the chains are stitched
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set scan_low [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $tie_low 1]] connect $scan_low

# SDFH has more pins than DFFHQN, so each flop is rebuilt under its own name
# with the same connections rather than swapped in place.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_pairs $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[has_prefix $name $keep_prefixes] || [has_prefix $name $sync_prefixes]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_pairs $master_name]] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_low
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept kept plain"

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set tap_width   [expr {[[$db findMaster $tap_master] getWidth] / double($dbu)}]

set cell_area  0.0
set macro_area 0.0
set pin_edge   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set pin_edge   [expr {$pin_edge + [$master getHeight] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps depend on the outline, so the size is found by a few passes. Cells,
# macros and taps fill 46% of the core, and the hold strips along the pin
# edges come out of the free 54%.
set core_height [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
for {set pass 0} {$pass < 4} {incr pass} {
  set rows      [expr {int(ceil($core_height / $row_height))}]
  set width     [expr {$core_aspect * $rows * $row_height}]
  set taps      [expr {$rows * (ceil($width / $tap_distance) + 2)}]
  set tap_area  [expr {$taps * $tap_width * $row_height}]
  set used      [expr {$cell_area + $macro_area + $tap_area}]
  set core_height [expr {sqrt($used / $core_utilization / $core_aspect)}]
}
set rows        [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {ceil($core_aspect * $core_height / $site_width) * $site_width}]
set core_area   [expr {$core_width * $core_height}]
set strip_width [expr {ceil($hold_reserve * $core_area / $pin_edge / $site_width) * $site_width}]

puts [format "Core: cells %.1f um2, macros %.1f um2, taps %.1f um2 (estimate)" $cell_area $macro_area $tap_area]
puts [format "Core: %.3f x %.3f um, %.1f um2, utilization %.1f%% with %.1f%% of hold strips in the free area" \
  $core_width $core_height $core_area [expr {100 * $used / $core_area}] [expr {100 * $hold_reserve}]]
puts [format "Core: hold strips %.3f um wide on %.1f um of pin edge" $strip_width $pin_edge]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc find_macro {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [macros] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "macro $pattern: [llength $found] matches"
  }
  return $found
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# A macro's origin must sit on a row and on a site, and its M4 pins on M4
# tracks. Rows (270 nm) and tracks (48 nm) agree every 2.16 um, so the row
# nearest the wanted height that also puts the first pin on a track is taken.
proc put_macro {name x y orientation {direction 0}} {
  global x0 y0 site_width row_height pin_track block dbu
  set inst [$block findInst $name]
  set pin_y 0.0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      break
    }
  }
  lassign $pin_track track_offset track_pitch
  set row [expr {int(round(($y - $y0) / $row_height))}]
  for {set step 0} {$step < 64} {incr step} {
    set candidate [expr {$row + ($direction == 0 ? ($step % 2 ? -($step + 1) / 2 : $step / 2) : $direction * $step)}]
    set origin [expr {$y0 + $candidate * $row_height}]
    set offset [expr {round(($origin + $pin_y - $track_offset) * $dbu) % round($track_pitch * $dbu)}]
    if {$candidate >= 0 && $offset == 0} {
      break
    }
  }
  place_macro -macro_name $name \
    -location [list [snap $x $x0 $site_width] $origin] \
    -orientation $orientation -exact
}

set small      [[[ord::get_db] findMaster fakeregfile_32x46] getWidth]
set small_w    [expr {$small / double($dbu)}]
set small_h    [expr {[[[ord::get_db] findMaster fakeregfile_32x46] getHeight] / double($dbu)}]
set large_w    [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set large_h    [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getHeight] / double($dbu)}]

# Tap pairs: the history file sits west of its slot with its pins turned
# east, the coefficient file east with its pins west, and the multipliers in
# between. Taps run 0 to 2 west to east along the north edge and 3 to 5 back
# east to west along the south edge, so that each forwarded history word
# goes to the next slot.
set west_width [expr {$west_share * $core_width}]
set slot_width [expr {$west_width / 3.0}]
set north_y    [expr {floor(($core_height - $small_h) / $row_height) * $row_height + $y0}]
set south_y    $y0
for {set tap 0} {$tap < 6} {incr tap} {
  set slot [expr {$tap < 3 ? $tap : 5 - $tap}]
  set y    [expr {$tap < 3 ? $north_y : $south_y}]
  set slot_x [expr {$x0 + $slot * $slot_width}]
  set history_x [expr {$slot == 0 ? $x0 : $slot_x + $macro_halo}]
  set coef_x [expr {$slot_x + $slot_width - $small_w - $macro_halo}]
  set direction [expr {$tap < 3 ? -1 : 1}]
  put_macro [find_macro "u_front.u_history.u_hist$tap.*"] $history_x $y MY $direction
  put_macro [find_macro "u_front.u_coef.u_coef$tap.*"] $coef_x $y R0 $direction
}

# Slice banks at the east end of the centre, stacked about mid-height
set centre_east [expr {$x0 + (1.0 - $east_share) * $core_width}]
set slice_x [expr {$centre_east - $large_w}]
set mid_y [expr {$y0 + $core_height / 2.0}]
put_macro [find_macro "u_slices.u_slice0.*"] $slice_x [expr {$mid_y + $macro_halo}] R0
put_macro [find_macro "u_slices.u_slice1.*"] $slice_x [expr {$mid_y - $macro_halo - $large_h}] R0

foreach inst [macros] {
  $inst setPlacementStatus FIRM
}
check_macros

# ---------------------------------------------------------------------------
# Hold strips and taps
# ---------------------------------------------------------------------------

# Soft blockages keep global placement off a strip along each pin edge.
# Detailed placement ignores them, so repair buffers can still land there.
foreach inst [macros] {
  set box [$inst getBBox]
  set strip [expr {round($strip_width * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set strip_x0 [expr {[$box xMax] + $halo}]
  } else {
    set strip_x0 [expr {[$box xMin] - $halo - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $strip_x0 [$box yMin] [expr {$strip_x0 + $strip}] [$box yMax]]
  $blockage setSoft
}

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set die_width  [expr {$x1 + $core_margin}]
set die_height [expr {$y1 + $core_margin}]
set die_mid_y  [expr {$die_height / 2.0}]
set die_mid_x  [expr {$die_width / 2.0}]

# The clock pins are placed by hand, so they are put on a routing track
# here. Off track, the detailed router finds no access to them (DRT-0255).
lassign $pin_track track_offset track_pitch
set track_y [expr {round(($die_mid_y - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
set track_x [expr {round(($die_mid_x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]

# Clock pins first, each where its OCC or mux sits
place_pin -pin_name adc_clk  -layer $pin_layer_side -location [list 0 $track_y] -pin_size {0.096 0.024} -force_to_die_boundary
place_pin -pin_name dmd_clk  -layer $pin_layer_side -location [list $die_width $track_y] -pin_size {0.096 0.024} -force_to_die_boundary
place_pin -pin_name hclk     -layer $pin_layer_top  -location [list $track_x $die_height] -pin_size {0.024 0.096} -force_to_die_boundary
place_pin -pin_name scan_clk -layer $pin_layer_top  -location [list $track_x 0] -pin_size {0.024 0.096} -force_to_die_boundary

set span 14.0
set_io_pin_constraint -region "left:[expr {$die_mid_y - $span}]-[expr {$die_mid_y + $span}]" \
  -pin_names [port_names {adc_rst_n adc_data* adc_frame}]
set_io_pin_constraint -region "right:[expr {$die_mid_y - $span}]-[expr {$die_mid_y + $span}]" \
  -pin_names [port_names {dmd_rst_n out_*}]
set_io_pin_constraint -region "top:[expr {0.30 * $die_width}]-[expr {0.62 * $die_width}]" \
  -pin_names [port_names {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* hrdata* hreadyout hresp}]
set_io_pin_constraint -region "bottom:[expr {0.40 * $die_width}]-[expr {0.60 * $die_width}]" \
  -pin_names [port_names {test_mode scan_en scan_in* scan_out* occ_*}]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_top

# ---------------------------------------------------------------------------
# Supplies and checks
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

read_constraints
check_stage

puts [format "Floorplan: utilization %.1f%% after taps" [expr {100 * [utilization]}]]
write_picture floorplan
save_stage floorplan
