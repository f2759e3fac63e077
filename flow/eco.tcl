# ===========================================================================
# eco.tcl   Timing ECO on the routed database
# ===========================================================================

source flow/common.tcl
source flow/routing.tcl

load_stage route {slow fast}
set ::clock_tree_built 1
read_constraints
unset_dont_use [get_lib_cells $hold_cells]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Parasitics of the routed wires
# ---------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read one SPEF.
proc extract {name} {
  global rcx_rules out_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/$name.spef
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

extract route
report_slack $out_dir/eco_slack_before.txt
set hold_before [hold_slack]
puts [format "Hold: worst slack %.1f ps before the ECO" $hold_before]

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------

set setup_before [worst_slack -max]
set electrical [electrical_violations]
puts "ECO: $electrical slew and capacitance violations before the ECO"
if {$setup_before >= 0 && $hold_before >= 0 && $electrical == 0} {
  puts "ECO: no violation, database unchanged"
} else {
  set before [net_pins]

  global_route -start_incremental

  repair_ties

  repair_design
  repair_timing -hold -hold_margin $hold_margin -max_utilization $hold_utilization
  repair_timing -setup -max_passes $route_repair_passes
  detailed_placement
  check_placement
  global_connect

  # A net whose pins changed or moved loses its wires and is routed anew.
  set after [net_pins]
  set changed 0
  dict for {name entries} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "ECO: $changed nets to route again"
  global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt

  set_routing_layers -signal $signal_layers
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $out_dir/eco_drc.rpt \
    -verbose 1
  check_routing eco
  global_connect
  extract eco
}
elapsed "repair round"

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
