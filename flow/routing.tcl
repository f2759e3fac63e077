# ===========================================================================
# routing.tcl   Procedures shared by the tree, routing and ECO stages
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

# A buffer at (x, y) between a net and some of its loads, which move to a
# new net of the net's signal type, named net_<name> unless a name is given.
# With no loads, the new net waits for loads that the caller connects.
proc insert_buffer_at {name master_name net loads x y {new_name ""}} {
  if {$new_name eq ""} {
    set new_name net_$name
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block $new_name]
  $new_net setSigType [$net getSigType]
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A buffer at (x, y) between a net's driver and all of its loads, which for
# an output port means between the logic and the pin
proc insert_driver_buffer {name master_name net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block net_$name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  [$inst findITerm A] connect $new_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
