# ===========================================================================
# check_lef.tcl   Abstract read back against the final database
# ===========================================================================

source flow/settings.tcl

set lef_file $::env(CHECK_LEF)
set problems {}

read_db $out_dir/final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

# OpenROAD only warns about most faults in a LEF, so every message counts.
utl::teeStringBegin
set failed [catch {read_lef -library $lef_file} message]
set log [utl::teeStringEnd]
if {$failed} {
  lappend problems "read_lef failed: $message"
}
foreach line [split $log \n] {
  if {[regexp {ERROR|WARNING} $line]} {
    lappend problems "read_lef: $line"
  }
}

set master [[ord::get_db] findMaster verdin_ddc]
if {$master eq "NULL"} {
  puts "LEF CHECK FAIL"
  puts "  no macro verdin_ddc in $lef_file"
  exit 1
}

# ---------------------------------------------------------------------------
# Outline and pins against the database
# ---------------------------------------------------------------------------

proc boxes_of {shapes} {
  set found {}
  foreach box $shapes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend problems "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
}

set strap_layer [$tech findLayer M7]
set expected {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  set shapes {}
  if {$type in {POWER GROUND}} {
    foreach wire [[$bterm getNet] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
          lappend shapes $box
        }
      }
    }
  } else {
    foreach bpin [$bterm getBPins] {
      lappend shapes {*}[$bpin getBoxes]
    }
  }
  dict set expected [$bterm getName] [list $type [boxes_of $shapes]]
}

set found {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
  dict set found [$mterm getName] [list [$mterm getSigType] [boxes_of $shapes]]
}

dict for {name entry} $expected {
  if {![dict exists $found $name]} {
    lappend problems "pin $name is missing"
  } elseif {[dict get $found $name] ne $entry} {
    lappend problems "pin $name differs from the database"
  }
}
dict for {name entry} $found {
  if {![dict exists $expected $name]} {
    lappend problems "pin $name is not a port of the block"
  }
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------

set obstructions [boxes_of [$master getObstructions]]
set pin_shapes {}
dict for {name entry} $found {
  lappend pin_shapes {*}[lindex $entry 1]
}
# Each layer up to M7 must be closed but for a ring of one track pitch around
# each pin. The rings may overlap, so their summed area bounds the opening.
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set pitch [[$tech findLayer $layer_name] getPitch]
  set opening 0
  foreach pin $pin_shapes {
    lassign $pin pin_layer px1 py1 px2 py2
    if {$pin_layer eq $layer_name} {
      set width  [expr {min($px2 + $pitch, [$die xMax]) - max($px1 - $pitch, [$die xMin])}]
      set height [expr {min($py2 + $pitch, [$die yMax]) - max($py1 - $pitch, [$die yMin])}]
      set opening [expr {$opening + $width * $height}]
    }
  }
  set area 0
  foreach box $obstructions {
    lassign $box layer x1 y1 x2 y2
    if {$layer ne $layer_name} {
      continue
    }
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    foreach pin $pin_shapes {
      lassign $pin pin_layer px1 py1 px2 py2
      if {$pin_layer eq $layer && $x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
        lappend problems "$layer_name obstruction $x1 $y1 $x2 $y2 covers a pin"
      }
    }
  }
  if {$area + $opening < [$die area]} {
    lappend problems "$layer_name is open beyond the pin rings"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "LEF: $lef_file"
puts "Pins: [dict size $found] read, [dict size $expected] in the database"
puts "Obstructions: [llength $obstructions] rectangles"
if {[llength $problems] == 0} {
  puts "LEF CHECK PASS"
  exit 0
}
puts "LEF CHECK FAIL"
foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
exit 1
