# ===========================================================================
# write_lef.tcl   Abstract of the block with strap pins
# ===========================================================================

source flow/settings.tcl

set views_dir $::env(VIEWS_OUT)
set work_dir  $views_dir/work
file mkdir $work_dir

read_db $out_dir/final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Signal pins from write_abstract_lef
# ---------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
set channel [open $work_dir/abstract.lef r]
set abstract [read $channel]
close $channel

# The tool's file split into its header, pins and obstructions
set header ""
set pins {}
set tool_obstructions {}
set section header
foreach line [split $abstract \n] {
  if {$section eq "header" && [regexp {^  PIN (\S+)$} $line -> name]} {
    set section pin
    set pin_text ""
    set use ""
  } elseif {$section eq "header" && $line eq "  OBS"} {
    set section obstruction
    continue
  }
  switch $section {
    header {
      append header $line\n
    }
    pin {
      append pin_text $line\n
      regexp {^    USE (\S+) ;$} $line -> use
      if {$line eq "  END $name"} {
        lappend pins $name $use $pin_text
        set section header
      }
    }
    obstruction {
      if {$line eq "  END"} {
        set section tail
      } elseif {[regexp {^    LAYER (\S+) ;$} $line -> layer_name]} {
        dict set tool_obstructions $layer_name $line\n
      } else {
        dict append tool_obstructions $layer_name $line\n
      }
    }
  }
}
if {$section ne "tail" || [llength $pins] == 0} {
  error "abstract.lef: unexpected layout"
}
set header [string trimright $header \n]\n

set signal_pins ""
set signal_count 0
foreach {name use pin_text} $pins {
  if {$use eq "SIGNAL"} {
    append signal_pins $pin_text
    incr signal_count
  }
}
set bterm_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr bterm_count
  }
}
if {$signal_count != $bterm_count} {
  error "abstract.lef has $signal_count signal pins, the block $bterm_count"
}

# ---------------------------------------------------------------------------
# Supply pins on the M7 straps
# ---------------------------------------------------------------------------

proc microns {value} {
  global units
  set text [format %.4f [expr {double($value) / $units}]]
  return [regsub {\.?0+$} $text {}]
}

proc rect_line {indent box} {
  return "$indent RECT  [join [lmap value $box { microns $value }] { }] ;\n"
}

# The supply pins are the M7 straps as the grid placed them.
set strap_layer [$tech findLayer M7]
set supply_pins ""
set pin_boxes {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  set type [$net getSigType]
  if {![$net isSpecial] || $type ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "[$net getName] has no M7 strap"
  }
  append supply_pins "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT\n      LAYER M7 ;\n"
  foreach box [lsort -integer -index 0 $straps] {
    append supply_pins [rect_line "       " $box]
    dict lappend pin_boxes M7 $box
  }
  append supply_pins "    END\n  END [$net getName]\n"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------

# The outline on a layer less the given boxes, as rectangles: horizontal
# slabs between box edges, then slabs of equal width merged upward.
proc outline_less {outline holes} {
  lassign $outline left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set open {}
  set done {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set covered {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {$y1 <= $low && $y2 >= $high} {
        lappend covered [list $x1 $x2]
      }
    }
    set free {}
    set x $left
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend free [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $right} {
      lappend free [list $x $right]
    }
    set next {}
    foreach span $free {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
        dict unset open $span
      } else {
        dict set next $span $low
      }
    }
    dict for {span start} $open {
      lappend done [list [lindex $span 0] $start [lindex $span 1] $low]
    }
    set open {}
    dict for {span start} $next {
      dict set open $span $start
    }
  }
  dict for {span start} $open {
    lappend done [list [lindex $span 0] $start [lindex $span 1] $top]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $done]]
}

# write_abstract_lef closes each layer in use over the whole outline, pins
# included, which leaves a router no access to the edge pins. Every routing
# layer up to M7 is closed here but for a ring of one track pitch around each
# pin, through which the chip reaches it.
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions ""
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set pitch [[$tech findLayer $layer_name] getPitch]
  set holes {}
  if {[dict exists $pin_boxes $layer_name]} {
    foreach box [dict get $pin_boxes $layer_name] {
      lassign $box x1 y1 x2 y2
      lappend holes [list \
        [expr {max($x1 - $pitch, [lindex $outline 0])}] [expr {max($y1 - $pitch, [lindex $outline 1])}] \
        [expr {min($x2 + $pitch, [lindex $outline 2])}] [expr {min($y2 + $pitch, [lindex $outline 3])}]]
    }
  }
  append obstructions "    LAYER $layer_name ;\n"
  foreach box [outline_less $outline $holes] {
    append obstructions [rect_line "    " $box]
  }
}

# Implant layers as write_abstract_lef gives them
set implants ""
dict for {layer_name entry} $tool_obstructions {
  if {[[$tech findLayer $layer_name] getType] eq "IMPLANT"} {
    append implants $entry
  }
}
set obstructions $implants$obstructions

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

set lef_file $views_dir/verdin_ddc.lef
set channel [open $lef_file.part w]
puts $channel "# ============================================================================="
puts $channel "# verdin_ddc.lef   Abstract of the Verdin-DDC block"
puts $channel "# ============================================================================="
puts $channel ""
puts $channel "# Generated by scripts/views/write_lef.tcl by make views; do not edit."
puts $channel "# Signal pins are as write_abstract_lef gives them. VDD and VSS are the M7"
puts $channel "# straps, on which the chip lands its grid. M1 to M7 are obstructed but for"
puts $channel "# a ring of one track pitch around each pin, so the chip routes over the"
puts $channel "# block on M8 and M9 only."
puts $channel ""
puts -nonewline $channel $header
puts -nonewline $channel $signal_pins
puts -nonewline $channel $supply_pins
puts $channel "  OBS"
puts -nonewline $channel $obstructions
puts $channel "  END"
puts $channel "END verdin_ddc"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
file rename -force $lef_file.part $lef_file
