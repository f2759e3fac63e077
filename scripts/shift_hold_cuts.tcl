# ===========================================================================
# shift_hold_cuts.tcl   Proof that the hold cuts inside scan_clk cannot
#                       disturb scan shift
# ===========================================================================

# openroad -exit -no_init scripts/shift_hold_cuts.tcl, from the project
# root, with SHIFT_CUTS_DESIGN set to an .odb or a netlist.
#
# In shift every register runs on scan_clk, so each hold cut of the crossing
# constraints that does not start at a port falls inside one clock there. A
# hold miss on such a path cannot change what shift loads or unloads when
# every endpoint is either
#   - the D pin of a scan flop whose SE is driven from the scan_en port
#     through buffers alone, so that scan_en high selects SI; or
#   - the D pin of a flop outside the chains whose output drives, through
#     buffers and inverters alone, only D pins of the first kind.
# The script wraps set_false_path, sources the shift constraints, and proves
# this for every pin that a hold cut (a false path without -setup) ends on. Any other endpoint, a cut that
# names no pin, or no cut at all is a failure.

if {![info exists ::env(SHIFT_CUTS_DESIGN)]} {
  puts "shift_hold_cuts: SHIFT_CUTS_DESIGN is not set"
  puts "SHIFT CUTS FAIL"
  exit 1
}
set design_file $::env(SHIFT_CUTS_DESIGN)
source scripts/read_design.tcl

# ---------------------------------------------------------------------------
# The hold cuts, as the shift constraints make them
# ---------------------------------------------------------------------------

rename set_false_path shift_cuts_set_false_path
set hold_cuts {}
# A false path without -setup cuts the hold check, whether or not it says
# -hold.
proc set_false_path {args} {
  global hold_cuts
  if {"-setup" ni $args} {
    lappend hold_cuts [list [info script] $args]
  }
  uplevel 1 [linsert $args 0 shift_cuts_set_false_path]
}
set ::clock_tree_built 1
source constraints/shift.sdc

# The value that follows a flag, or nothing
proc flag_value {arguments flag} {
  set index [lsearch -exact $arguments $flag]
  if {$index < 0} {
    return {}
  }
  return [lindex $arguments [expr {$index + 1}]]
}

# The data input pins that an SDC object list names, cells expanded
proc data_pins {objects} {
  set pins {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Pin {
        lappend pins $object
      }
      Instance {
        foreach pin [get_pins -of_objects $object -filter "direction == input"] {
          if {![get_property $pin is_clock]} {
            lappend pins $pin
          }
        }
      }
      default {
        lappend pins $object
      }
    }
  }
  return $pins
}

# ---------------------------------------------------------------------------
# Netlist tracing
# ---------------------------------------------------------------------------

# Buffers and hold buffers pass a value unchanged, and an inverter passes it
# inverted; each has a single input A and output Y.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Whether a net is driven from a port of the given name through buffers alone
proc driven_from_port {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Loads of a net, seen through buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lappend loads "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Why a pin fails the first kind of endpoint, or nothing
proc scan_d_fault {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    return "[iterm_name $iterm] is not on a scan flop ($master)"
  }
  if {[[$iterm getMTerm] getName] ne "D"} {
    return "[iterm_name $iterm] is not a D pin"
  }
  if {![driven_from_port [[$inst findITerm SE] getNet] scan_en]} {
    return "[$inst getName]/SE is not driven from scan_en through buffers"
  }
  return ""
}

# Why an endpoint pin fails the proof, or nothing
proc endpoint_fault {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return [scan_d_fault $iterm]
  }
  if {![string match DFF* $master] || [[$iterm getMTerm] getName] ne "D"} {
    return "[iterm_name $iterm] is neither a flop's D pin nor on a scan flop"
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [loads_through_buffers [$output getNet]] {
      if {[string match "port *" $load]} {
        return "[$inst getName], outside the chains, drives [lindex $load 1]"
      }
      set fault [scan_d_fault $load]
      if {$fault ne ""} {
        return "[$inst getName], outside the chains, drives [iterm_name $load]: $fault"
      }
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

set failures 0
set proved 0
foreach cut $hold_cuts {
  lassign $cut file arguments
  set from [flag_value $arguments -from]
  if {[llength $from] > 0 && [llength [lmap object $from {
        expr {[sta::object_type $object] eq "Port" ? [continue] : $object}}]] == 0} {
    puts "Skipped: a hold cut in [file tail $file] starts at ports only, so it joins no two registers"
    continue
  }
  set pins [data_pins [flag_value $arguments -to]]
  if {[llength $pins] == 0} {
    puts "FAIL  a hold cut in [file tail $file] names no endpoint pin"
    incr failures
    continue
  }
  set cut_failures 0
  foreach pin $pins {
    if {[sta::object_type $pin] ne "Pin"} {
      puts "FAIL  a hold cut in [file tail $file] ends on [get_full_name $pin], which is no pin"
      incr cut_failures
      continue
    }
    set fault [endpoint_fault [sta::sta_to_db_pin $pin]]
    if {$fault ne ""} {
      puts "FAIL  $fault"
      incr cut_failures
    }
  }
  set name [get_full_name [lindex $pins 0]]
  puts [format "%-5s %4d endpoints, from %s" [expr {$cut_failures ? "FAIL" : "PASS"}] [llength $pins] $name]
  incr failures $cut_failures
  incr proved [expr {$cut_failures == 0}]
}

puts "Design $design_file: $proved hold cuts inside scan_clk proved, $failures endpoints failed"
if {$failures > 0 || $proved == 0} {
  puts "SHIFT CUTS FAIL"
  exit 1
}
puts "SHIFT CUTS PASS"
exit 0
