# ===========================================================================
# sdc_figures.tcl   Slack and port timing under one SDC
# ===========================================================================

source flow/settings.tcl
source scripts/corner_libs.tcl
set_thread_count $thread_count
suppress_message STA 1212

set corner       $::env(VIEWS_CORNER)
set views_dir    $::env(VIEWS_OUT)
set constraints  $::env(FIGURES_SDC)
set figures_file $::env(FIGURES_OUT)
set spef_file    $views_dir/verdin_ddc_$corner.spef

# ---------------------------------------------------------------------------
# Design at the corner
# ---------------------------------------------------------------------------

foreach library [concat [corner_libs $corner] $macro_libs] {
  read_liberty $library
}
read_db $out_dir/final.odb
read_spef $spef_file

# The mode files propagate the clocks only once this is set. A standalone
# file never reads it.
set ::clock_tree_built 1
read_sdc $constraints
read_spef $spef_file

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

proc figure {value} {
  if {[string is double -strict $value]} {
    return [format %.4f $value]
  }
  return $value
}

set figures [open $figures_file.part w]

# Worst slack of each path group
foreach group [sta::path_group_names] {
  foreach side {max min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $figures "group {$group} $side none"
    } else {
      puts $figures "group {$group} $side [figure [get_property [lindex $ends 0] slack]]"
    }
  }
}

# Slack at every endpoint
set endpoints {}
foreach pin [sta::endpoints] {
  lappend endpoints [list [get_full_name $pin] $pin]
}
foreach entry [lsort -index 0 $endpoints] {
  lassign $entry name pin
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    puts $figures "endpoint {$name} $property [figure [get_property $pin $property]]"
  }
}

# Arrival at every input port
set inputs [lmap port [all_inputs] { list [get_full_name $port] [sta::get_port_pin $port] }]
foreach entry [lsort -index 0 $inputs] {
  lassign $entry name pin
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    puts $figures "input {$name} $property [figure [get_property $pin $property]]"
  }
}

close $figures
file rename -force $figures_file.part $figures_file
