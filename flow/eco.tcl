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
# Port buffers, OCC arming branches and long clock leaves
# ---------------------------------------------------------------------------

set before [net_pins]
global_route -start_incremental

# The clock ports drive the OCC gate and its control flops directly, and
# each scan output comes straight from its scan_en gate. Each gets a buffer
# at its pin, so that the outside sees one known cell.
foreach port {adc_clk dmd_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [pin_centre $bterm] x y
  insert_buffer_at port_$port $port_clock_buffer $net [$net getITerms] $x $y
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lassign [pin_centre $bterm] x y
    insert_driver_buffer port_[regsub -all {\W} [$bterm getName] _] $port_output_buffer [$bterm getNet] $x $y
  }
}

# Each OCC's scan_en synchronizer sat at the end of the scan enable tree,
# 1.2 ns behind the pin, and shift timing allows 1 ns inside the block for
# that crossing. Its first flop gets a branch of its own from a buffer at the
# pin. The flow constraints keep scan_clk apart from the functional clocks,
# so this path is set by construction here and measured by the sign-off in
# shift.
set scan_enable [$block findBTerm scan_en]
lassign [pin_centre $scan_enable] x y
foreach occ {u_occ_adc u_occ_dmd} {
  set first [lindex [lmap inst [$block getInsts] {
    expr {[string match "$occ.u_scan_en_sync.sync_first*" [$inst getName]] ? $inst : [continue]}
  }] 0]
  insert_buffer_at ${occ}_arming $arming_buffer [$scan_enable getNet] [list [$first findITerm D]] $x $y
}

# A clock sink placed far from its leaf driver, such as a write enable flop
# pulled beside its register file, hangs on a long wire of its own: in
# route-4 one hclk flop 149 um from its driver had 117 ps of clock slew at
# TT. Such a sink moves to the nearest buffer of the same clock source, and
# a driver left without loads is removed. A buffer that drives a register
# file clock pin is passed over: behind that 25 fF pin, two flops hung on a
# coefficient file's write clock branch had 74 ps of slew at TT. The sink's
# arrival then follows its new branch, and the clock report checks the
# domain's skew.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first cell above a clock net that is not a buffer, or the port
proc clock_source {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set clock_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set drives_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {!$drives_macro} {
    lappend clock_buffers [list $inst [clock_source $net]]
  }
}
set moved 0
set reach [expr {round($clock_reach_limit * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq ""} {
    continue
  }
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] driver_x driver_y
  set moved_here 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set sink [$iterm getInst]
    lassign [$sink getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    set source [clock_source $net]
    set best ""
    set best_distance $reach
    foreach entry $clock_buffers {
      lassign $entry inst inst_source
      if {$inst_source ne $source || $inst eq $driver_inst} {
        continue
      }
      lassign [$inst getLocation] buffer_x buffer_y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no buffer of $source within $clock_reach_limit um of [$sink getName]"
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "ECO: %s moved from %s to %s, %.1f um away" [$sink getName] \
      [$driver_inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr moved
    incr moved_here
  }
  if {$moved_here > 0 && [$net getITermCount] == 1 && [string match BUF* [[$driver_inst getMaster] getName]]} {
    set clock_buffers [lsearch -all -inline -not -index 0 -exact $clock_buffers $driver_inst]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
  }
}
puts "ECO: $moved distant clock sinks moved to a nearer buffer"

# The hclk tree clusters its few sinks loosely: in route-3 three of its leaf
# nets spanned 110 to 190 um, from the register banks to the coefficient
# write enables beside the macros, with 121 ps of clock slew at TT. The
# sinks of such a net are grouped by area, and every group but the one
# nearest the driver gets a buffer of its own.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    continue
  }
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= $clock_span_limit} {
    continue
  }
  set groups [dict create]
  set centres [dict create]
  set cell [expr {round($clock_group_size * $dbu)}]
  foreach iterm $sinks x $xs y $ys {
    dict lappend groups [list [expr {$x / $cell}] [expr {$y / $cell}]] [list $iterm $x $y]
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set nearest ""
  set nearest_distance 1e18
  dict for {key members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    dict set centres $key [list $x $y]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $nearest_distance} {
      set nearest $key
      set nearest_distance $distance
    }
  }
  dict for {key members} $groups {
    if {$key eq $nearest} {
      continue
    }
    lassign [dict get $centres $key] x y
    insert_buffer_at clock_split_[incr split] $clock_split_buffer $net [lmap member $members {lindex $member 0}] $x $y
  }
}
puts "ECO: $split clock leaf groups given a buffer of their own"

global_connect
puts "ECO: port buffers and OCC arming branches inserted"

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
