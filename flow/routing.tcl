# ===========================================================================
# routing.tcl   Checks shared by the routing and ECO stages
# ===========================================================================

# Router markers and nets left without wires after a detailed route. The
# router's own checker leaves its markers in the stage's report file.
proc check_routing {stage} {
  global out_dir
  set report $out_dir/${stage}_drc.rpt
  set markers 0
  if {[file exists $report]} {
    set handle [open $report r]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "Route: $markers violations left"

  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "Route: $unrouted nets without wires"
  if {$unrouted > 0} {
    write_db $out_dir/${stage}_failed.odb
    error "$unrouted nets are not routed, database in ${stage}_failed.odb"
  }
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
