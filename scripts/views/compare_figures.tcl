# ===========================================================================
# compare_figures.tcl   Timing figures of two SDC sessions side by side
# ===========================================================================

# Usage: tclsh compare_figures.tcl ORIGINAL STANDALONE REPORT
lassign $argv original_file standalone_file report_file

# The timer keeps times in single precision, so a figure of several ns
# carries a rounding step of about 0.001 ps. Figures agree when they differ by
# at most 0.001 ps or one part in a million, whichever is larger.
set tolerance 0.001
set relative  1e-6

proc read_figures {file_name} {
  set channel [open $file_name r]
  set figures [dict create]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 4} {
      error "$file_name: unparsed line: $line"
    }
    lassign $line kind name property value
    dict set figures [list $kind $name $property] $value
  }
  close $channel
  if {[dict size $figures] == 0} {
    error "$file_name holds no figures"
  }
  return $figures
}

set original   [read_figures $original_file]
set standalone [read_figures $standalone_file]

# ---------------------------------------------------------------------------
# Item by item
# ---------------------------------------------------------------------------

set compared 0
set worst 0.0
set differences {}
set optimistic {setup {} hold {}}
foreach key [lsort -unique [concat [dict keys $original] [dict keys $standalone]]] {
  incr compared
  if {![dict exists $original $key] || ![dict exists $standalone $key]} {
    lappend differences "$key only in one session"
    continue
  }
  set before [dict get $original $key]
  set after  [dict get $standalone $key]
  if {$before eq $after} {
    continue
  }
  if {[string is double -strict $before] && [string is double -strict $after]
      && ![string match -nocase *inf* "$before$after"]} {
    set difference [expr {abs($after - $before)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > max($tolerance, $relative * abs($before))} {
      lappend differences "$key $before $after"

      # An endpoint slack that the standalone file makes larger is optimistic
      lassign $key kind name property
      if {$kind eq "endpoint" && $after > $before} {
        set check [expr {[string match slack_max_* $property] ? "setup" : "hold"}]
        set excess [expr {$after - $before}]
        if {[dict exists $optimistic $check $name]} {
          set excess [expr {max($excess, [dict get $optimistic $check $name])}]
        }
        dict set optimistic $check $name $excess
      }
    }
  } elseif {$before ne $after} {
    lappend differences "$key $before $after"
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $report_file w]
puts $report "Original:   $original_file"
puts $report "Standalone: $standalone_file"
puts $report ""
puts $report [format "%-24s %-4s %12s %12s" group side original standalone]
dict for {key value} $original {
  lassign $key kind name side
  if {$kind eq "group"} {
    set other missing
    if {[dict exists $standalone $key]} {
      set other [dict get $standalone $key]
    }
    puts $report [format "%-24s %-4s %12s %12s" $name $side $value $other]
  }
}
puts $report ""
set endpoints {}
foreach key [dict keys $original] {
  if {[lindex $key 0] eq "endpoint"} {
    dict set endpoints [lindex $key 1] 1
  }
}
puts $report "Endpoints:          [dict size $endpoints]"
puts $report "Items compared:     $compared"
puts $report "Largest difference: [format %.4f $worst] ps"
puts $report "Tolerance:          $tolerance ps or $relative of the figure"
puts $report "Over tolerance:     [llength $differences]"
dict for {check ends} $optimistic {
  set largest 0.0
  foreach excess [dict values $ends] {
    set largest [expr {max($largest, $excess)}]
  }
  puts $report [format "%-19s %d endpoints, by up to %.4f ps" "Optimistic $check:" [dict size $ends] $largest]
}
foreach difference [lrange $differences 0 19] {
  puts $report "  $difference"
}
if {[llength $differences] == 0} {
  puts $report "SDC CHECK PASS"
} else {
  puts $report "SDC CHECK FAIL"
}
close $report

set channel [open $report_file r]
puts -nonewline [read $channel]
close $channel
exit [expr {[llength $differences] > 0}]
