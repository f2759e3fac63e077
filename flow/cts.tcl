# ===========================================================================
# cts.tcl   Clock trees, macro clock taps and timing repair
# ===========================================================================

source flow/common.tcl
source flow/routing.tcl

load_stage scan {slow fast}
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Parasitics and layers
# ---------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ---------------------------------------------------------------------------
# Clock gates beside their registers
# ---------------------------------------------------------------------------

# Each gate moves to the centre of the registers it clocks, so that its
# branch starts where its sinks are. The OCC gates stay at their pins.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match u_occ_* [$inst getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  $inst setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
  incr moved
}
detailed_placement
puts "Clock gates: $moved moved to the centre of their registers"
elapsed "clock gates"

# ---------------------------------------------------------------------------
# Register file and OCC clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would put all 28 register file clock pins on one macro
# tree of each clock. They come off their nets here and get branches of
# their own after the tree is built.
set macro_clocks {}
foreach inst [macros] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lappend macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Register files: [llength $macro_clocks] clock pins taken off"

# The OCC control flops share the clock port with the OCC gate. Left on the
# port they are balanced against the whole tree below the gate, about 300 ps
# of delay buffers. They only drive the gate's enable, so they go back on the
# gate's own clock net once the tree is built.
set occ_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_occ_(adc|dmd)\.} [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend occ_flops [$inst getName]
    [$inst findITerm CLK] disconnect
  }
}
puts "OCC control flops: [llength $occ_flops] clock pins taken off"

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load
elapsed "clock tree"

foreach name $occ_flops {
  regexp {^(u_occ_[a-z]+)\.} $name -> occ
  set gate_clock [[[$block findInst $occ.u_func_gate] findITerm CLK] getNet]
  [[$block findInst $name] findITerm CLK] connect $gate_clock
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
sta::find_timing_cmd 1

# ---------------------------------------------------------------------------
# Tree measurement
# ---------------------------------------------------------------------------

# The database keeps bus brackets escaped, as get_pins wants them.
proc pin_of {inst pin} {
  return [get_pins [$inst getName]/$pin]
}

# Arrival of one clock's rising edge at a pin, at the slow corner
proc arrival_at {pin clock} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) \^} [$path tag] -> name] && $name eq $clock} {
      set found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|CKINV|INV|HB|ICG)} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Every net driven by a buffer or clock gate below a root net, with the
# arrival at its driver output and the driver
proc tree_nets {root_name clock} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} {
        continue
      }
      set child [[clock_output $inst] getNet]
      if {$child eq "NULL"} {
        continue
      }
      set arrival [arrival_at [pin_of $inst [[[clock_output $inst] getMTerm] getName]] $clock]
      if {$arrival ne ""} {
        lappend found [list $child $arrival $inst]
      }
      lappend queue $child
    }
  }
  return $found
}

proc flop_arrivals {root_name clock} {
  set arrivals {}
  foreach entry [tree_nets $root_name $clock] {
    foreach iterm [[lindex $entry 0] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set arrival [arrival_at [pin_of $inst CLK] $clock]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
  }
  return [lsort -real $arrivals]
}

set root_clocks {adc_root adc_clk dmd_root dmd_clk hclk_root hclk}

# ---------------------------------------------------------------------------
# Register file clock pins on their own branches
# ---------------------------------------------------------------------------

# A 25 fF register file clock pin, and its wire to the macro row, slows
# every leaf below the tree net that it hangs on. Each root therefore gets a
# macro branch of its own: one buffer on the root net, and from it a chain
# for each register file and clock to the pins. Pad buffers ahead of each
# branch bring its pins macro_clock_lead ahead of the median flop. That keeps
# the write and read address paths' hold margin and gives the read data paths
# the lead for setup.
set groups [dict create]
foreach entry $macro_clocks {
  lassign $entry name pin root
  dict lappend groups [list $name $root] $pin
}

set targets [dict create]
set branch_roots [dict create]
foreach root [lsort -unique [lmap entry $macro_clocks {lindex $entry 2}]] {
  set clock [dict get $root_clocks $root]
  set flops [flop_arrivals $root $clock]
  if {[llength $flops] == 0} {
    error "no flop found below $root"
  }
  set median [lindex $flops [expr {[llength $flops] / 2}]]
  dict set targets $root [expr {$median - $macro_clock_lead}]

  set root_net [$block findNet $root]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set buffer [insert_buffer_at clkbuf_macro_$root $macro_root_buffer $root_net {} $x $y \
    clknet_clkbuf_macro_$root]
  dict set branch_roots $root [list [[$buffer findITerm Y] getNet] $x $y]
}

# Each branch is a chain of repeaters every macro_repeater_pitch from the
# root to the pins, since 100 um of unbuffered M5 wire alone adds over 100 ps.
# The first repeater sits at the root and the last at the pins, so that no
# stage drives a 25 fF pin over a long wire.
set branches [dict create]
set index 0
dict for {key pins} $groups {
  lassign $key name root
  lassign [dict get $branch_roots $root] net x y
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
  set segments [expr {max(1, int(ceil($distance / $macro_repeater_pitch)))}]
  set stages [expr {$segments + 1}]
  set loads [lmap pin $pins {$inst findITerm $pin}]
  incr index
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage - 1) / $segments}]
    set buffer [insert_buffer_at clkbuf_macro_${index}_$stage $macro_branch_buffer $net $loads \
      [expr {round($x + $fraction * ($pin_x - $x))}] [expr {round($y + $fraction * ($pin_y - $y))}] \
      clknet_clkbuf_macro_${index}_$stage]
    set loads [list [$buffer findITerm A]]
  }
  dict set branches $key [list [$buffer findITerm A] 0 "" $stages]
}

# A pin is padded while it is earlier than its goal, where the goal is the
# lead below the median flop or, for the pins whose branch is too long to
# reach that lead, the latest pin or flop of the domain less
# macro_skew_limit.
set floors [dict create]
foreach root [dict keys $targets] {
  dict set floors $root [dict get $targets $root]
}
set pads 0
for {set pass 1} {$pass <= 2} {incr pass} {
  for {set round 1} {$round <= $macro_rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing_cmd 0
    set padded 0
    dict for {key branch} $branches {
      lassign $key name root
      lassign $branch head count - stages
      set at_pin [arrival_at [get_pins $name/[lindex [dict get $groups $key] 0]] [dict get $root_clocks $root]]
      set goal [expr {max([dict get $targets $root] - $macro_clock_window, [dict get $floors $root])}]
      if {$at_pin < $goal} {
        lassign [dict get $branch_roots $root] net x y
        incr pads
        set pad [insert_buffer_at clkbuf_macro_pad_$pads $macro_pad_buffer [$head getNet] [list $head] $x $y \
          clknet_clkbuf_macro_pad_$pads]
        set head [$pad findITerm A]
        incr count
        incr padded
      }
      dict set branches $key [list $head $count $at_pin $stages]
    }
    puts "Register file clocks pass $pass round $round: $padded branches padded"
    if {$padded == 0} {
      break
    }
  }
  foreach root [dict keys $targets] {
    set latest [lindex [flop_arrivals $root [dict get $root_clocks $root]] end]
    dict for {key branch} $branches {
      if {[lindex $key 1] eq $root} {
        set latest [expr {max($latest, [lindex $branch 2])}]
      }
    }
    dict set floors $root [expr {$latest - $macro_skew_limit}]
  }
}

# The lead is the median flop's arrival less the pin's, so the plan asks
# for macro_clock_lead and a negative lead is a late pin.
set report [open $out_dir/cts_macro_clocks.txt w]
puts $report [format "%-32s %-10s %-10s %9s %5s %9s %9s %9s" "Register file" Pins Root Repeaters Pads \
  "Pin (ps)" "Goal (ps)" "Lead (ps)"]
dict for {key branch} $branches {
  lassign $key name root
  lassign $branch head count at_pin stages
  set median [expr {[dict get $targets $root] + $macro_clock_lead}]
  puts $report [format "%-32s %-10s %-10s %9d %5d %9.1f %9.1f %9.1f" $name [join [dict get $groups $key] ,] $root \
    $stages $count $at_pin [dict get $targets $root] [expr {$median - $at_pin}]]
}
close $report
puts [exec cat $out_dir/cts_macro_clocks.txt]
detailed_placement
estimate_parasitics -placement
sta::find_timing_cmd 0
elapsed "register file clocks"

# Arrivals after the plan, per root
set report [open $out_dir/cts_tree.txt w]
puts $report [format "%-10s %7s %9s %9s %9s %9s" Root Flops "Min (ps)" "Median" "Max (ps)" "Spread"]
foreach {root clock} $root_clocks {
  set flops [flop_arrivals $root $clock]
  puts $report [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $root [llength $flops] [lindex $flops 0] \
    [lindex $flops [expr {[llength $flops] / 2}]] [lindex $flops end] [expr {[lindex $flops end] - [lindex $flops 0]}]]
}
close $report
puts [exec cat $out_dir/cts_tree.txt]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# The hold buffers come from the HB delay cells, which the platform's
# dont-use list bars with every other xp cell.
unset_dont_use [get_lib_cells $hold_cells]

repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes $cts_repair_passes
elapsed "setup repair"
repair_timing -hold -hold_margin $hold_margin -max_utilization $hold_utilization
elapsed "hold repair"

# Slow hold buffers ahead of wide fanouts can break the slew limit, so the
# electrical repair runs once more.
repair_design
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
elapsed "detailed placement"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_slack $out_dir/cts_slack.txt
report_worst_paths $out_dir/cts_paths.txt 20
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_electrical.txt
set hold_paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
puts [format "Hold: worst slack %.1f ps" [get_property [lindex $hold_paths 0] slack]]
report_clock_skew -setup -digits 1
report_flavours $out_dir/cts_cells.txt
puts [exec cat $out_dir/cts_cells.txt]
report_design_area

write_picture cts
check_stage 1
save_stage cts
