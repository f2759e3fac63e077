# ===========================================================================
# repair.tcl   Extraction and repair rounds of the ECO stages
# ===========================================================================

# The extraction runs on a saved database in a session of its own, because
# it drops the router's patches from the database in memory. ASAP7 has one
# set of extraction rules, so both corners read one SPEF.
proc extract {name database} {
  global out_dir
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $out_dir/$name.spef
  exec openroad -exit -no_init -no_splash -log $out_dir/${name}_extract.log flow/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $out_dir/$name.spef
  read_spef -corner fast $out_dir/$name.spef
}

proc hold_slack {} {
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

# Each net's pins and their cells' places, to find the nets that the
# repair touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Cells whose place or master differs from a net_pins snapshot, or that are
# new
proc changed_cells {before} {
  set known [dict create]
  dict for {name entries} $before {
    foreach entry $entries {
      dict set known [file dirname [lindex $entry 0]] [lrange $entry 1 end]
    }
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $known $name] || [dict get $known $name] ne $now} {
      lappend cells $inst
    }
  }
  return $cells
}

# Signal nets with a pin on a cell that lies within reach of a changed cell
proc neighbour_nets {cells reach} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set margin [expr {round($reach * $dbu)}]
  set bucket [expr {5 * $dbu}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
        dict lappend grid "$bx $by" $inst
      }
    }
  }
  set nets [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $grid "$bx $by"]} {
          continue
        }
        foreach inst [dict get $grid "$bx $by"] {
          set other [$inst getBBox]
          if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
            continue
          }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# One repair on a routed database whose incremental global route has been
# started: hold and setup to their margins, legal places, and new wires for
# every net whose pins changed or moved. The result is extracted and read.
proc repair_round {stage before} {
  global out_dir hold_margin hold_utilization setup_margin route_repair_passes signal_layers route_end_iteration \
    eco_neighbour_reach
  set block [ord::get_db_block]
  repair_ties
  repair_design
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $hold_utilization
  repair_timing -setup -setup_margin $setup_margin -max_passes $route_repair_passes
  detailed_placement
  check_placement
  global_connect

  set changed 0
  dict for {name entries} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "ECO: $changed nets to route again"

  # The router stopped with DRT-1231 (a pin without access point) on an
  # untouched net beside a new hold buffer in route-9, when its repair
  # ripped that net up. The signal nets of every cell next to a changed
  # cell are therefore routed again as well.
  set neighbours 0
  foreach net [neighbour_nets [changed_cells $before] $eco_neighbour_reach] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr neighbours
    }
  }
  puts "ECO: $neighbours neighbouring nets to route again"
  global_route -end_incremental -congestion_report_file $out_dir/${stage}_congestion.rpt

  set_routing_layers -signal $signal_layers
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $out_dir/${stage}_drc.rpt \
    -verbose 1
  check_routing $stage
  global_connect
  write_db $out_dir/${stage}_routed.odb
  extract $stage $out_dir/${stage}_routed.odb
  file delete $out_dir/${stage}_routed.odb
  elapsed "repair round"
}
