# ===========================================================================
# write_sdc.tcl   Standalone mode constraints for chip integration
# ===========================================================================

source flow/settings.tcl
source scripts/corner_libs.tcl
set_thread_count $thread_count
suppress_message STA 1212

set mode      $::env(VIEWS_MODE)
set corner    $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_OUT)
set work_dir  $views_dir/work
set view_name verdin_ddc_${mode}_$corner.sdc
set spef_file $views_dir/verdin_ddc_$corner.spef
file mkdir $work_dir

# ---------------------------------------------------------------------------
# Design at the corner with the mode's own constraints
# ---------------------------------------------------------------------------

foreach library [concat [corner_libs $corner] $macro_libs] {
  read_liberty $library
}
read_db $out_dir/final.odb
read_spef $spef_file

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# A load set by the SDC is timed wrongly until the parasitics are read again.
# The path iterator further down reads arrivals without updating them, so the
# timer is run here first.
read_spef $spef_file
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Reference pins as the timer holds them
# ---------------------------------------------------------------------------

# The port budgets name the register nearest each clock's mean arrival as
# their -reference_pin. The timer's own copy of the constraints gives the pin
# that every port delay ended up with.
write_sdc -digits 6 $work_dir/held_${mode}_$corner.sdc
set held [open $work_dir/held_${mode}_$corner.sdc r]
set references {}
while {[gets $held line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    error "port delay without a clock: $line"
  }
  if {[regexp {\-clock_fall} $line]} {
    error "port delay on a falling clock edge: $line"
  }
  set pin ""
  regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
  dict set references $clock $pin 1
}
close $held

# The late and early arrival of the clock's rising edge at a register pin,
# from the clock paths that the timer seeds a referenced port delay with.
proc reference_arrival {pin_name clock side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> name edge]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    if {$edge ne "^"} {
      error "$pin_name sees $clock inverted"
    }
    lappend times [format %.4f [sta::time_sta_ui [$path arrival]]]
  }
  $paths finish
  set times [lsort -unique $times]
  if {[llength $times] != 1} {
    error "$pin_name has [llength $times] $side arrivals of $clock: $times"
  }
  return [lindex $times 0]
}

set offsets {}
dict for {clock pins} $references {
  set pins [dict keys $pins]
  if {[llength $pins] != 1} {
    error "$clock port delays use [llength $pins] references: $pins"
  }
  set pin [lindex $pins 0]
  if {$pin eq ""} {
    dict set offsets $clock {pin "" max 0.0 min 0.0}
  } else {
    dict set offsets $clock [list pin $pin \
      max [reference_arrival $pin $clock max] \
      min [reference_arrival $pin $clock min]]
  }
}

# ---------------------------------------------------------------------------
# Rewrite of the mode file
# ---------------------------------------------------------------------------

proc read_text {file_name} {
  set channel [open $file_name r]
  set text [read $channel]
  close $channel
  return $text
}

# A file's body without its banner. A body that starts without a ruled title
# gets one from the banner, so that it reads as a section once inline.
proc body_of {file_name} {
  set text [read_text $file_name]
  if {![regexp {^# =+\n# \S+\s+([^\n]*)\n# =+\n\n(.*)$} $text -> title text]} {
    error "$file_name has no banner"
  }
  if {![string match "# ---*" $text]} {
    set rule "# [string repeat - 77]"
    set text "$rule\n# $title\n$rule\n\n$text"
  }
  return $text
}

# The environment, for the built tree and without the sign-off helper
set environment [body_of constraints/environment.sdc]
set tree_condition {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n  (set_propagated_clock \[all_clocks\])\n\}}
if {[regsub $tree_condition $environment {\1} environment] != 1} {
  error "environment.sdc: clock tree condition not found"
}
set budget_section {\n# -+\n# Port budgets\n# -+\n\n# Budgets count [^\n]*\nsource /opt/signoff/sdc.tcl\n}
if {[regsub $budget_section $environment {} environment] != 1} {
  error "environment.sdc: port budget section not found"
}

set mode_text [body_of constraints/$mode.sdc]
set constraints_line {set constraints_dir \[file dirname \[file normalize \[info script\]\]\]\n\n}
if {[regsub $constraints_line $mode_text {} mode_text] != 1} {
  error "$mode.sdc: constraints_dir not found"
}

set lines {}
set clock ""
foreach line [split $mode_text \n] {

  # Sourced files inline
  if {[regexp {^source \[file join \$constraints_dir (\S+)\]$} $line -> sourced]} {
    if {$sourced eq "environment.sdc"} {
      lappend lines {*}[split [string trimright $environment \n] \n]
    } else {
      lappend lines {*}[split [string trimright [body_of constraints/$sourced] \n] \n]
    }
    continue
  }

  # Reference of the budgets below
  if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} {
    if {![dict exists $offsets $clock]} {
      error "$mode.sdc: no port delay holds $clock"
    }
    set pin [dict get $offsets $clock pin]
    if {$pin eq ""} {
      lappend lines "# $clock reaches no register in this mode, so its budgets count from"
      lappend lines "# the clock edge."
    } else {
      lappend lines "# $clock budgets count from [get_full_name [get_pins $pin]],"
      lappend lines "# the register nearest the mean arrival. The clock edge reaches it"
      lappend lines "# [dict get $offsets $clock max] ps late and [dict get $offsets $clock min] ps early at $corner."
    }
    continue
  }

  # Budget with its offset as a number
  if {[regexp {^(set_(input|output)_delay\s+)\{\*\}\$outside (\s*)-(max|min)\s+(\S+)\s+(.*)$} $line \
         -> command direction pad side budget rest]} {
    if {[dict get $offsets $clock pin] eq ""} {
      lappend lines "$command-clock $clock $pad-$side [format %-9s $budget] $rest"
      continue
    }
    set offset [dict get $offsets $clock $side]
    if {$direction eq "input"} {
      set value [format %.4f [expr {$budget + $offset}]]
      set origin "$budget + $offset"
    } else {
      set value [format %.4f [expr {$budget - $offset}]]
      set origin "$budget - $offset"
    }
    lappend lines "$command-clock $clock $pad-$side [format %-9s $value] $rest  ;# $origin"
    continue
  }

  lappend lines $line
}
set text [join $lines \n]

foreach leftover {{^\s*source\s} {info script} {\$outside} at_mean_arrival clock_tree_built} {
  if {[regexp -line $leftover $text]} {
    error "$mode.sdc: '$leftover' is left in the standalone constraints"
  }
}

# ---------------------------------------------------------------------------
# Standalone file
# ---------------------------------------------------------------------------

set original [read_text constraints/$mode.sdc]
regexp {^# =+\n# \S+\s+([^\n]*)\n} $original -> title
set view [open $views_dir/$view_name.part w]
puts $view "# ============================================================================="
puts $view "# $view_name   $title, standalone, $corner"
puts $view "# ============================================================================="
puts $view ""
puts $view "# Generated by scripts/views/write_sdc.tcl by make views; do not edit."
puts $view "# This file serves the $corner corner only, and every corner has a file of"
puts $view "# its own. The files that the mode's constraints source are written inline."
puts $view "# There each port budget counts from the register nearest its clock's mean"
puts $view "# arrival, and here from the clock edge plus that register's clock arrival,"
puts $view "# taken on the final tree with the extracted parasitics and cell libraries"
puts $view "# of $corner. The clock arrives earlier or later at another corner, so there"
puts $view "# some checks of this file would be optimistic."
puts $view ""
puts -nonewline $view $text
close $view
file rename -force $views_dir/$view_name.part $views_dir/$view_name
