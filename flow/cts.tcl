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
puts "Clock gates: $moved moved to the centre of their registers"

# ---------------------------------------------------------------------------
# Clock cells ahead of the trees
# ---------------------------------------------------------------------------

# Synthesis leaves each OCC with an LVT ICGx2 and OR2x2 ahead of its root.
# In route-8 those two cells took 96 ps of the dmd_clk insertion, at 51 to
# 61 ps of slew, so they become SLVT cells of higher drive like the tree's
# buffers. The clock gates of the lane become SLVT for the same reason.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set new_master ""
  if {[regexp {^u_occ_[a-z]+\.u_func_gate$} $name]} {
    set new_master $occ_gate_master
  } elseif {[regexp {^u_occ_[a-z]+\.u_root_or$} $name]} {
    set new_master $occ_root_master
  } elseif {[string match ICG* $master]} {
    set new_master $clock_gate_master
  }
  if {$new_master ne "" && $new_master ne $master} {
    if {![$inst swapMaster [[ord::get_db] findMaster $new_master]]} {
      error "$name: $master cannot become $new_master"
    }
    incr swapped
  }
}
puts "Clock cells: $swapped given their tree masters"

# The clock ports drive the OCC gate and its control flops directly. Each
# gets a buffer at its pin, so that the outside sees one known cell.
foreach port {adc_clk dmd_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [pin_centre $bterm] x y
  insert_buffer_at port_$port $port_clock_buffer $net [$net getITerms] $x $y
}
detailed_placement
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

# A register file's write enable flop is placed beside the file, far from
# the bus and bank flops of its clock. It comes off the tree with the file
# and later hangs on a leaf of the file's own branch, at the depth of the
# file's pin.
proc enable_flop {file_inst} {
  set iterm [$file_inst findITerm wen_in]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

set file_flops [dict create]
foreach entry $macro_clocks {
  lassign $entry name pin root
  if {$pin ne "wclk" || $root ni $file_flop_roots} {
    continue
  }
  set flop [enable_flop [$block findInst $name]]
  if {$flop eq "" || [[[$flop findITerm CLK] getNet] getName] ne $root} {
    error "$name: no write enable flop on $root"
  }
  dict lappend file_flops $name [$flop getName]
  [$flop findITerm CLK] disconnect
}
puts "Write enable flops: [dict size $file_flops] taken off with their files"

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

# ---------------------------------------------------------------------------
# Scan clock paths
# ---------------------------------------------------------------------------

# The tree builder places each OCC's root OR2 beside the root buffer of its
# tree, near the middle of the domain, while the OCC's gates stay at the
# clock pin. A scan gate left there would take scan_clk from the south pin
# to the west or east edge and back to the root. Each scan gate therefore
# moves beside its root OR2, and the tree that the builder made for
# scan_clk is replaced by chains of repeaters straight from the pin to the
# two scan gates and to the hclk mux, one every scan_clock_pitch, the first
# at the pin and the last at the sink.
proc scan_tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set below [[$inst findITerm Y] getNet]
      lappend sinks {*}[scan_tree_sinks $below]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_sinks [scan_tree_sinks $scan_net]
foreach iterm $scan_sinks {
  $iterm connect $scan_net
}
set scan_names [lsort [lmap iterm $scan_sinks {[$iterm getInst] getName}]]
if {$scan_names ne [lsort {u_occ_adc.u_scan_gate u_occ_dmd.u_scan_gate u_hclk_mux.u_ao}]} {
  error "scan_clk reaches $scan_names, not the two scan gates and the hclk mux"
}

foreach occ {u_occ_adc u_occ_dmd} {
  lassign [[$block findInst $occ.u_root_or] getLocation] x y
  [$block findInst $occ.u_scan_gate] setLocation $x $y
}

lassign [pin_centre $scan_port] port_x port_y
set scan_chains {}
foreach iterm $scan_sinks {
  set inst [$iterm getInst]
  set name [lindex [split [$inst getName] .] 0]
  lassign [$inst getLocation] sink_x sink_y
  set distance [expr {(abs($sink_x - $port_x) + abs($sink_y - $port_y)) / double($dbu)}]
  set segments [expr {max(1, int(ceil($distance / $scan_clock_pitch)))}]
  set stages [expr {$segments + 1}]
  set loads [list $iterm]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage - 1) / $segments}]
    set buffer [insert_buffer_at clkbuf_scan_${name}_$stage $scan_clock_buffer $scan_net $loads \
      [expr {round($port_x + $fraction * ($sink_x - $port_x))}] [expr {round($port_y + $fraction * ($sink_y - $port_y))}] \
      clknet_clkbuf_scan_${name}_$stage]
    set loads [list [$buffer findITerm A]]
  }
  lappend scan_chains [list [$inst getName] [[$iterm getMTerm] getName] $distance $stages]
}
foreach chain $scan_chains {
  puts [format "Scan clock: %s/%s %.1f um from the pin, %d repeaters" {*}$chain]
}

# ---------------------------------------------------------------------------
# OCC arming branches
# ---------------------------------------------------------------------------

# Each OCC's scan_en synchronizer sat at the end of the scan enable tree,
# 1.2 ns behind the pin, and shift timing allows 1 ns inside the block for
# that crossing. Its first flop gets a branch of its own from a buffer at the
# pin.
set scan_enable [$block findBTerm scan_en]
lassign [pin_centre $scan_enable] x y
foreach occ {u_occ_adc u_occ_dmd} {
  set first [lindex [lmap inst [$block getInsts] {
    expr {[string match "$occ.u_scan_en_sync.sync_first*" [$inst getName]] ? $inst : [continue]}
  }] 0]
  insert_buffer_at ${occ}_arming $arming_buffer [$scan_enable getNet] [list [$first findITerm D]] $x $y
}

# ---------------------------------------------------------------------------
# Distant sinks and wide leaves
# ---------------------------------------------------------------------------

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

# A sink placed far from its leaf driver moves to the nearest leaf buffer of
# the same clock source, and a driver left without loads is removed.
set clock_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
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
    puts [format "Tree: %s moved from %s to %s, %.1f um away" [$sink getName] \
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
puts "Tree: $moved distant clock sinks moved to a nearer buffer"

# A leaf whose sinks span more than clock_span_limit is split by area, and
# every group but the one nearest the driver gets a buffer of its own.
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
puts "Tree: $split clock leaf groups given a buffer of their own"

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
# branch bring its pins macro_clock_leads ahead of the median flop. That keeps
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
  dict set targets $root [expr {$median - [dict get $macro_clock_leads $root]}]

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

  # The write enable flop hangs on a leaf beside the last repeater
  if {$root in $file_flop_roots && [dict exists $file_flops $name]} {
    set flops [lmap flop [dict get $file_flops $name] {[$block findInst $flop] findITerm CLK}]
    lassign [[[lindex $flops 0] getInst] getLocation] flop_x flop_y
    set last [$block findInst clkbuf_macro_${index}_$stages]
    insert_buffer_at clkbuf_macro_${index}_flops $macro_leaf_buffer [[$last findITerm A] getNet] $flops \
      $flop_x $flop_y clknet_clkbuf_macro_${index}_flops
  }
}

# Where a root's latest file pin cannot lead the median flop by the root's
# tree_pad_leads, the root's register tree is delayed instead, one buffer at
# a time, as long as the latest flop stays within the root's insertion cap.
proc latest_pin {root} {
  global branches groups root_clocks
  set latest ""
  dict for {key branch} $branches {
    lassign $key name pin_root
    if {$pin_root eq $root} {
      set at_pin [arrival_at [get_pins $name/[lindex [dict get $groups $key] 0]] [dict get $root_clocks $root]]
      if {$latest eq "" || $at_pin > $latest} {
        set latest $at_pin
      }
    }
  }
  return $latest
}

set tree_pads 0
foreach {root cap} $tree_pad_caps {
  set clock [dict get $root_clocks $root]
  set step $tree_pad_step
  set previous ""
  while {1} {
    estimate_parasitics -placement
    sta::find_timing_cmd 0
    set flops [flop_arrivals $root $clock]
    set median [lindex $flops [expr {[llength $flops] / 2}]]
    if {$previous ne ""} {
      set step [expr {max($step, $median - $previous)}]
    }
    set previous $median
    set late [expr {[latest_pin $root] - ($median - [dict get $tree_pad_leads $root])}]
    puts [format "Register tree %s: median flop %.1f ps, latest flop %.1f ps, latest pin %.1f ps after its goal" \
      $root $median [lindex $flops end] $late]
    dict set targets $root [expr {$median - [dict get $macro_clock_leads $root]}]
    if {$late <= $macro_clock_window || [lindex $flops end] + $step > $cap} {
      break
    }
    set root_net [$block findNet $root]
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      } elseif {[[$iterm getInst] getName] ne "clkbuf_macro_$root"} {
        lappend loads $iterm
      }
    }
    incr tree_pads
    insert_buffer_at clkbuf_tree_pad_$tree_pads $tree_pad_buffer $root_net $loads $x $y clknet_clkbuf_tree_pad_$tree_pads
  }
}
puts "Register trees: $tree_pads pad buffers"

# A pin is padded while it is earlier than its goal by more than half a
# pad, where the goal is the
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
      if {$at_pin + $macro_pad_step / 2.0 < $goal} {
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
# for macro_clock_leads and a negative lead is a late pin.
set report [open $out_dir/cts_macro_clocks.txt w]
puts $report [format "%-32s %-10s %-10s %9s %5s %9s %9s %9s" "Register file" Pins Root Repeaters Pads \
  "Pin (ps)" "Goal (ps)" "Lead (ps)"]
dict for {key branch} $branches {
  lassign $key name root
  lassign $branch head count at_pin stages
  set median [expr {[dict get $targets $root] + [dict get $macro_clock_leads $root]}]
  puts $report [format "%-32s %-10s %-10s %9d %5d %9.1f %9.1f %9.1f" $name [join [dict get $groups $key] ,] $root \
    $stages $count $at_pin [dict get $targets $root] [expr {$median - $at_pin}]]
}
close $report
puts [exec cat $out_dir/cts_macro_clocks.txt]
detailed_placement
estimate_parasitics -placement
sta::find_timing_cmd 0
elapsed "register file clocks"

# ---------------------------------------------------------------------------
# Useful skew of the NCO frequency words
# ---------------------------------------------------------------------------

# The scheduler's slot registers launch into each context's freq_active
# registers, whose clock comes through the context's clock gate and reaches
# them before the scheduler's own leaf. The paths out of those registers
# have slack to spare, so each gated branch is delayed by at most half the
# difference between the worst paths out of and into its registers, and no
# later than macro_skew_limit after the earliest dmd_clk sink.
proc branch_flops {net} {
  set flops {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend flops $inst
      } elseif {[is_tree_cell $inst]} {
        lappend queue [[clock_output $inst] getNet]
      }
    }
  }
  return $flops
}

proc side_slack {side flops} {
  set pin [dict get {from CLK to D} $side]
  set pins [lmap inst $flops {pin_of $inst $pin}]
  set paths [find_timing_paths -$side $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

proc latest_flop {flops clock} {
  return [tcl::mathfunc::max {*}[lmap inst $flops {arrival_at [pin_of $inst CLK] $clock}]]
}

set skew_report [open $out_dir/cts_useful_skew.txt w]
puts $skew_report [format "%-40s %5s %9s %9s %9s %9s %7s %9s" "Clock gate" Flops "Out (ps)" "In (ps)" \
  "Out after" "In after" Buffers "Shift"]
set dmd_earliest [lindex [flop_arrivals dmd_root dmd_clk] 0]
dict for {key branch} $branches {
  if {[lindex $key 1] eq "dmd_root"} {
    set dmd_earliest [expr {min($dmd_earliest, [lindex $branch 2])}]
  }
}
set skew_buffers 0
set step $useful_skew_step
set skew_gates {}
foreach inst [$block getInsts] {
  if {[string match $useful_skew_gates [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend skew_gates [$inst getName]
  }
}
if {[llength $skew_gates] == 0} {
  error "no clock gate matches $useful_skew_gates"
}
foreach inst [lsort $skew_gates] {
  set gate [$block findInst $inst]
  set flops [branch_flops [[$gate findITerm GCLK] getNet]]
  set out_before [side_slack from $flops]
  set in_before [side_slack to $flops]
  set arrival_before [latest_flop $flops dmd_clk]
  set wanted [expr {min(($out_before - $in_before) / 2.0, $dmd_earliest + $macro_skew_limit - $arrival_before)}]
  set count 0
  set shift 0.0
  lassign [$gate getLocation] x y
  while {$count < $useful_skew_max_buffers && $shift + $step <= $wanted} {
    set net [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    incr skew_buffers
    insert_buffer_at clkbuf_skew_$skew_buffers $useful_skew_buffer $net $loads $x $y clknet_clkbuf_skew_$skew_buffers
    incr count
    estimate_parasitics -placement
    sta::find_timing_cmd 0
    set previous $shift
    set shift [expr {[latest_flop $flops dmd_clk] - $arrival_before}]
    set step [expr {max($step, $shift - $previous)}]
  }
  set shift [expr {[latest_flop $flops dmd_clk] - $arrival_before}]
  puts $skew_report [format "%-40s %5d %9.1f %9.1f %9.1f %9.1f %7d %9.1f" $inst [llength $flops] \
    $out_before $in_before [side_slack from $flops] [side_slack to $flops] $count $shift]
}
close $skew_report
puts [exec cat $out_dir/cts_useful_skew.txt]
detailed_placement
estimate_parasitics -placement
sta::find_timing_cmd 0
elapsed "useful skew"

# Arrivals after the plan, per root
set report [open $out_dir/cts_tree.txt w]
puts $report [format "%-10s %7s %9s %9s %9s %9s" Root Flops "Min (ps)" "Median" "Max (ps)" "Spread"]
foreach {root clock} $root_clocks {
  set flops [flop_arrivals $root $clock]
  puts $report [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $root [llength $flops] [lindex $flops 0] \
    [lindex $flops [expr {[llength $flops] / 2}]] [lindex $flops end] [expr {[lindex $flops end] - [lindex $flops 0]}]]
}
puts $report ""
puts $report [format "%-40s %9s %9s" "scan_clk sink" "Chain" "Arrival (ps)"]
foreach chain $scan_chains {
  lassign $chain name pin distance stages
  puts $report [format "%-40s %6.1f um %9.1f" $name/$pin $distance [arrival_at [get_pins $name/$pin] scan_clk]]
}
close $report
puts [exec cat $out_dir/cts_tree.txt]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# The hold buffers come from the HB delay cells, which the platform's
# dont-use list bars with every other xp cell.
unset_dont_use [get_lib_cells $hold_cells]

# The port budgets take their reference registers from the finished tree
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes $cts_repair_passes
elapsed "setup repair"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $hold_utilization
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
