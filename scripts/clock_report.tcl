# ===========================================================================
# clock_report.tcl   Clock insertion delay and skew by mode and domain
# ===========================================================================

# openroad -exit -no_init scripts/clock_report.tcl, from the project root,
# with CLOCK_REPORT_DESIGN set to an .odb after clock tree synthesis or to a
# netlist. The limits are judged at SS in every mode. The insertion limit
# holds for every flop and register-file clock pin of the adc and dmd
# domains, the OCC control flops included, from the block pin of whichever
# clock reaches it: adc_clk or dmd_clk in func and capture, scan_clk in
# shift. hclk has no insertion limit. TT and FF are printed for chip
# integration and carry no verdict.
#
# Each mode and corner is timed in a session of its own, because
# constraints cannot be taken back once read, and because OpenSTA with
# several corners loaded can mix them in a generated clock's latency.

set modes          {func shift capture}
set corners        {SS TT FF}
set judged_corner  SS
set insertion_max  350.0
set skew_max       80.0
set limited_domains {adc dmd occ_adc occ_dmd}

if {![info exists ::env(CLOCK_REPORT_DESIGN)]} {
  puts "clock_report: CLOCK_REPORT_DESIGN is not set"
  puts "CLOCK REPORT FAIL"
  exit 1
}
set design_file $::env(CLOCK_REPORT_DESIGN)

# ---------------------------------------------------------------------------
# Tables over all modes and corners
# ---------------------------------------------------------------------------

if {![info exists ::env(CLOCK_REPORT_MODE)]} {
  set rows [dict create]
  set leads {}
  set notes {}
  set failures 0

  # The three corners of a mode run side by side, so that the report takes
  # about as long as it did at SS alone.
  foreach mode $modes {
    set sessions {}
    foreach corner $corners {
      set ::env(CLOCK_REPORT_MODE) $mode
      set ::env(CLOCK_REPORT_CORNER) $corner
      lappend sessions $corner [open |[list openroad -exit -no_init -no_splash [info script] 2>@1] r]
    }

    foreach {corner channel} $sessions {
      set output [read $channel]
      set found 0
      foreach line [split $output \n] {
        if {[string match "ROW *" $line]} {
          lassign [lrange $line 1 end] row_mode row_corner clock domain pins earliest latest
          dict set rows [list $row_mode $row_corner $clock $domain] [list $pins $earliest $latest]
          incr found
        } elseif {[string match "LEAD *" $line]} {
          lappend leads [lrange $line 1 end]
        } elseif {[string match "NOTE *" $line] && [lrange $line 1 end] ni $notes} {
          lappend notes [lrange $line 1 end]
        }
      }
      if {[catch {close $channel}] || $found == 0} {
        puts [join [lrange [split $output \n] end-20 end] \n]
        puts "clock_report: the $mode session at $corner failed"
        incr failures
      }
    }
  }
  unset ::env(CLOCK_REPORT_MODE) ::env(CLOCK_REPORT_CORNER)

  puts "Design $design_file"
  puts ""
  puts "Judged at $judged_corner"
  puts [format "%-8s %-9s %-9s %6s %10s %10s %8s  %s" Mode Clock Domain Pins "Min (ps)" "Max (ps)" "Skew" Verdict]
  set judged 0
  foreach mode $modes {
    foreach key [lsort [dict keys [dict filter $rows key [list $mode $judged_corner * *]]]] {
      lassign [lrange $key 2 3] clock domain
      lassign [dict get $rows $key] pins earliest latest
      set skew [expr {$latest - $earliest}]
      set verdict PASS
      if {$skew > $skew_max || ($domain in $limited_domains && $latest > $insertion_max)} {
        set verdict FAIL
        incr failures
      }
      incr judged
      puts [format "%-8s %-9s %-9s %6d %10.1f %10.1f %8.1f  %s" $mode $clock $domain $pins $earliest $latest $skew $verdict]
    }
  }

  # TT and FF, not judged
  puts ""
  puts "Other corners, for chip integration, not judged"
  puts [format "%-8s %-9s %-9s %-6s %6s %10s %10s %8s" Mode Clock Domain Corner Pins "Min (ps)" "Max (ps)" "Skew"]
  foreach mode $modes {
    set domains [lsort -unique [lmap key [dict keys [dict filter $rows key [list $mode * * *]]] {lrange $key 2 3}]]
    foreach domain_key $domains {
      foreach corner $corners {
        set key [list $mode $corner {*}$domain_key]
        if {$corner eq $judged_corner || ![dict exists $rows $key]} {
          continue
        }
        lassign [dict get $rows $key] pins earliest latest
        puts [format "%-8s %-9s %-9s %-6s %6d %10.1f %10.1f %8.1f" $mode {*}$domain_key $corner $pins $earliest $latest [expr {$latest - $earliest}]]
      }
    }
  }

  # Register file leads in func at the judged corner, not judged
  puts ""
  puts "Register file clock pins in func at $judged_corner, lead over the median flop of the domain, not judged"
  puts [format "%-9s %-44s %10s %10s %8s" Clock Pin "Pin (ps)" "Median" "Lead"]
  foreach lead [lsort -index 3 $leads] {
    lassign $lead lead_mode lead_corner clock name insertion median
    if {$lead_mode eq "func" && $lead_corner eq $judged_corner} {
      puts [format "%-9s %-44s %10.1f %10.1f %8.1f" $clock $name $insertion $median [expr {$median - $insertion}]]
    }
  }

  puts ""
  foreach note $notes {
    puts "Note: $note"
  }
  puts "Limits at $judged_corner in every mode: insertion in the domains [join $limited_domains {, }] at most $insertion_max ps from the clock's block pin, skew at most $skew_max ps in each domain"
  if {$failures > 0 || $judged == 0} {
    puts "CLOCK REPORT FAIL"
    exit 1
  }
  puts "CLOCK REPORT PASS"
  exit 0
}

# ---------------------------------------------------------------------------
# One mode at one corner: libraries, design, constraints and wires
# ---------------------------------------------------------------------------

set mode $::env(CLOCK_REPORT_MODE)
set design_corner SS
if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
  set design_corner $::env(CLOCK_REPORT_CORNER)
}
source scripts/read_design.tcl

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
# Taps and macros are fixed from the floorplan on, so a flop tells.
set placed 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set placed [$inst isPlaced]
    break
  }
}
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  puts "NOTE wires from [file tail $::env(CLOCK_REPORT_SPEF)], extracted from the routed design"
} elseif {$placed} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE wires estimated from placement with the platform's layer RC"
} else {
  puts "NOTE no placement, so no wire delay: cells and pin loads only"
}

# ---------------------------------------------------------------------------
# Clock pins of flops and register files, by domain
# ---------------------------------------------------------------------------

# A pin belongs to the domain whose OCC root or clock mux drives it, through
# buffers, inverters and clock gates. The OCC control flops hang on the
# functional clock pin ahead of the root and are kept apart, because the tree
# under the root is not balanced against them.
proc domain_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      switch [$bterm getName] {
        adc_clk { return occ_adc }
        dmd_clk { return occ_dmd }
        default { return "" }
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match OR2* $master]} {
      if {[string match u_occ_adc.* [$inst getName]]} { return adc }
      if {[string match u_occ_dmd.* [$inst getName]]} { return dmd }
    }
    if {[string match u_hclk_mux.* [$inst getName]]} {
      return hclk
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || ![regexp {^(BUF|INV|HB|ICG)} $master]} {
      return ""
    }
    set iterm $next
  }
  return ""
}

set sinks [all_registers -clock_pins]
foreach inst [get_cells *] {
  if {[string match fakeregfile_* [get_property $inst ref_name]]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }
}
set sinks [lsort -unique $sinks]

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

proc arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $clock] || $arrival > [dict get $found $clock]} {
        dict set found $clock $arrival
      }
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set source_arrival [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set at_port [arrivals [sta::find_pin [get_full_name $port]]]
  dict set source_arrival $name [expr {[dict exists $at_port $name] ? [dict get $at_port $name] : 0.0}]
}

set unclocked 0
set stray 0
set spans [dict create]
set file_pins {}
set flop_insertions [dict create]
foreach pin $sinks {
  set domain [domain_of [sta::sta_to_db_pin $pin]]
  if {$domain eq ""} {
    incr stray
    puts "clock_report $mode: [get_full_name $pin] is behind no OCC root or clock mux"
    continue
  }
  set found [arrivals $pin]
  if {[dict size $found] == 0} {
    incr unclocked
    puts "clock_report $mode: no clock reaches [get_full_name $pin]"
    continue
  }
  set is_file [string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]
  dict for {clock arrival} $found {
    set insertion [expr {$arrival - [dict get $source_arrival $clock]}]
    set key [list $clock $domain]
    if {$is_file} {
      lappend file_pins [list $clock $domain [get_full_name $pin] $insertion]
    } else {
      dict lappend flop_insertions $key $insertion
    }
    if {[dict exists $spans $key]} {
      lassign [dict get $spans $key] count earliest latest
      dict set spans $key [list [incr count] [expr {min($earliest, $insertion)}] [expr {max($latest, $insertion)}]]
    } else {
      dict set spans $key [list 1 $insertion $insertion]
    }
  }
}

foreach key [lsort [dict keys $spans]] {
  lassign $key clock domain
  lassign [dict get $spans $key] count earliest latest
  puts [format "ROW %s %s %s %s %d %.2f %.2f" $mode $design_corner $clock $domain $count $earliest $latest]
}

# Lead of each register file clock pin over the median flop of its domain
foreach entry $file_pins {
  lassign $entry clock domain name insertion
  set flops [lsort -real [dict get $flop_insertions [list $clock $domain]]]
  set median [lindex $flops [expr {[llength $flops] / 2}]]
  puts [format "LEAD %s %s %s %s %.2f %.2f" $mode $design_corner $clock $name $insertion $median]
}
if {$unclocked > 0 || $stray > 0 || [dict size $spans] == 0} {
  puts "clock_report $mode $design_corner: $unclocked pins without a clock, $stray outside every domain"
  exit 1
}
