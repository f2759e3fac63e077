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

# One repair on a routed database whose incremental global route has been
# started: hold and setup to their margins, legal places, and new wires for
# every net whose pins changed or moved. The result is extracted and read.
proc repair_round {stage before} {
  global out_dir hold_margin hold_utilization setup_margin route_repair_passes signal_layers route_end_iteration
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
