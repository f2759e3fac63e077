# ===========================================================================
# write_tables.tcl   Late or early timing model of the block for one mode
#                    and corner
# ===========================================================================

# VIEWS_SIDE max writes the late model, min the early one. Both start from
# the model that write_liberty.tcl wrote with write_timing_model into the
# work folder, and keep its pins, load indexes and setup, hold and clock tree
# arcs. Each clock-to-output and combinational table is replaced by the
# latest (max) or earliest (min) arrival and slew at the port, timed flat
# with each load point set on the port. write_timing_model keeps the latest
# arrival alone, and reads it with the load lumped on the port's net rather
# than at the end of the extracted wire: on route-7's long east output wires
# its tables were earlier than flat timing by up to 8.3 ps at a 10 fF load
# and 48.5 ps at 60 fF.

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

set mode       $::env(VIEWS_MODE)
set corner     $::env(VIEWS_CORNER)
set views_dir  $::env(VIEWS_OUT)
set work_dir   $views_dir/work
set side       $::env(VIEWS_SIDE)
set raw_name   verdin_ddc_${mode}_$corner
switch -- $side {
  max     { set model_name $raw_name }
  min     { set model_name ${raw_name}_early }
  default { error "VIEWS_SIDE is $side, expected max or min" }
}

# ---------------------------------------------------------------------------
# Delay arcs of the model of write_timing_model
# ---------------------------------------------------------------------------

set channel [open $work_dir/$raw_name.lib r]
set raw [read $channel]
close $channel
set start [string first "library ($raw_name)" $raw]
if {$start < 0} {
  error "$raw_name.lib: library group $raw_name not found"
}
if {![regexp {nom_voltage\s*:\s*(\S+);} $raw -> voltage]
    || ![regexp {nom_temperature\s*:\s*(\S+);} $raw -> temperature]} {
  error "$raw_name.lib: no nominal conditions"
}
set model_lines [split [string range $raw $start end] \n]

# Arcs are keyed by output pin, related pin and timing type, and each holds
# the load index of its tables.
set delay_types {rising_edge falling_edge combinational}
set other_types {setup_rising hold_rising setup_falling hold_falling min_clock_tree_path max_clock_tree_path}
set table_names {cell_rise cell_fall rise_transition fall_transition}
set arcs {}
set pin_caps {}
set pin ""
set arc ""
set table ""
foreach line $model_lines {
  set line [string trim $line]
  if {[regexp {^pin\("([^"]+)"\) \{$} $line -> pin]} {
    set arc ""
  } elseif {[regexp {^capacitance : (\S+);$} $line -> capacitance]} {
    if {$pin ne "" && ![dict exists $pin_caps $pin]} {
      dict set pin_caps $pin $capacitance
    }
  } elseif {$line eq "timing() \{"} {
    set related ""
    set arc ""
  } elseif {[regexp {^related_pin : "([^"]+)";$} $line -> related]} {
  } elseif {[regexp {^timing_type : (\w+);$} $line -> type]} {
    if {$type in $delay_types} {
      set arc [list $pin $related $type]
      if {[dict exists $arcs $arc]} {
        error "$raw_name.lib: two $type arcs from $related to $pin"
      }
      dict set arcs $arc {}
    } elseif {$type ni $other_types} {
      error "$raw_name.lib: timing type $type at $pin is not handled"
    }
  } elseif {[regexp {^(\w+)\((\w+)\) \{$} $line -> table]} {
    if {$arc ne "" && $table ni $table_names} {
      error "$raw_name.lib: table $table at $pin is not handled"
    }
  } elseif {[regexp {^index_(\d)\("([^"]*)"\);$} $line -> axis index]} {
    if {$arc ne ""} {
      if {$axis != 1} {
        error "$raw_name.lib: $table at $pin has a second index"
      }
      set loads [string map {, " "} $index]
      set known [dict get $arcs $arc]
      if {$known ne "" && $known ne $loads} {
        error "$raw_name.lib: the tables of $pin from $related differ in load index"
      }
      dict set arcs $arc $loads
    }
  }
}
dict for {arc loads} $arcs {
  if {[llength $loads] == 0} {
    error "$raw_name.lib: no load index on the arc [join $arc { / }]"
  }
  if {![dict exists $pin_caps [lindex $arc 0]]} {
    error "$raw_name.lib: no capacitance on [lindex $arc 0]"
  }
}
if {[dict size $arcs] == 0} {
  error "$raw_name.lib: no delay arcs"
}

# Every template must index the output load alone.
foreach {match variable} [regexp -all -inline {variable_\d : (\w+);} $raw] {
  if {$variable ne "total_output_net_capacitance"} {
    error "$raw_name.lib: template axis $variable is not handled"
  }
}

# ---------------------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------------------

source scripts/corner_libs.tcl
set corner_libs [corner_libs $corner]
foreach library [concat $corner_libs $macro_libs] {
  read_liberty $library
}
if {abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6 || abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "the command units are not fF and ps"
}

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

read_db $out_dir/final.odb

source scripts/views/model_sdc.tcl
write_model_sdc $views_dir $mode $corner $work_dir/tables_${side}_${mode}_$corner.sdc

# write_timing_model sets port delays, port loads, source latency and
# derates aside, so they are left out here as well.
set held_commands {set_input_delay set_output_delay set_load set_clock_latency}
foreach command $held_commands {
  rename $command held_$command
  proc $command {args} {}
}
source $work_dir/tables_${side}_${mode}_$corner.sdc
foreach command $held_commands {
  rename $command {}
  rename held_$command $command
}
unset_timing_derate

# ---------------------------------------------------------------------------
# Latest or earliest arrivals at every load point
# ---------------------------------------------------------------------------

# Clocks by the port that carries them
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict lappend port_clocks [get_full_name $source] $clock
  }
}

# Each input of a combinational arc starts at 0 ps from a virtual clock of
# its own, so that its paths stay apart from those of other inputs, as
# write_timing_model times one input at a time.
set through_inputs {}
dict for {arc loads} $arcs {
  lassign $arc pin related type
  if {$type eq "combinational"} {
    dict lappend through_inputs $related $pin
  }
}
set input_clocks {}
dict for {input outputs} $through_inputs {
  set clock_name model_input_[dict size $input_clocks]
  create_clock -name $clock_name -period 10000
  set_input_delay 0 -clock $clock_name [get_ports $input]
  dict set input_clocks $input $clock_name
}

# Latest or earliest path at an output port for one clock name and edge
proc extreme {port rf clock_name mark side} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set paths [$vertex path_iterator $rf $side]
  set best ""
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[regexp "^\\S+ \\S+ \[v^\]$side unclocked " $tag]} {
      continue
    }
    if {![regexp "^\\S+ \\S+ \[v^\]$side (.+?) (\[v^\]) (?:clk_src|crpr_pin) " $tag -> clock edge]} {
      $paths finish
      error "path tag at [get_full_name $port] not understood: $tag"
    }
    if {$clock ne $clock_name || $edge ne $mark} {
      continue
    }
    set arrival [$path arrival]
    if {$best eq "" || ($side eq "max" && $arrival > $best) || ($side eq "min" && $arrival < $best)} {
      set best $arrival
    }
  }
  $paths finish
  return $best
}

proc picoseconds {seconds} {
  return [format %.5f [expr {$seconds * 1e12}]]
}

# A reduced port net keeps the load that it was first timed with, so the
# wires are read again after the load of each point goes on.
set load_points [lsort -real -unique [concat {*}[dict values $arcs]]]
set figures {}
foreach load $load_points {
  set_load $load [all_outputs]
  read_spef $views_dir/verdin_ddc_$corner.spef
  find_timing_paths -to [all_outputs] -unconstrained -path_delay $side -group_path_count 1

  # Clocked outputs, from the launching edge
  dict for {arc loads} $arcs {
    lassign $arc pin related type
    if {$type eq "combinational" || $load ni $loads} {
      continue
    }
    set clocks [expr {[dict exists $port_clocks $related] ? [dict get $port_clocks $related] : {}}]
    if {[llength $clocks] != 1} {
      error "$related carries [llength $clocks] clocks, expected one"
    }
    set clock [lindex $clocks 0]
    set mark [expr {$type eq "rising_edge" ? "^" : "v"}]
    set edge_time [lindex [$clock waveform] [expr {$type eq "rising_edge" ? 0 : 1}]]
    set port [get_ports $pin]
    foreach rf {rise fall} {
      set arrival [extreme $port $rf [get_name $clock] $mark $side]
      if {$arrival eq ""} {
        error "no $side $rf path at $pin from [get_name $clock] $mark at $load fF"
      }
      dict set figures $arc cell_$rf $load [picoseconds [expr {$arrival - $edge_time}]]
      dict set figures $arc ${rf}_transition $load [get_property $port slew_${side}_$rf]
    }
  }

  # Combinational outputs, from the edge of their input
  dict for {input outputs} $through_inputs {
    foreach pin $outputs {
      set arc [list $pin $input combinational]
      if {$load ni [dict get $arcs $arc]} {
        continue
      }
      set port [get_ports $pin]
      foreach rf {rise fall} {
        set arrival [extreme $port $rf [dict get $input_clocks $input] ^ $side]
        if {$arrival eq ""} {
          error "no $side $rf path from $input to $pin at $load fF"
        }
        dict set figures $arc cell_$rf $load [picoseconds $arrival]
        dict set figures $arc ${rf}_transition $load [get_property $port slew_${side}_$rf]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

# The model of write_timing_model with each delay table replaced, line for line
set model_lines_out {}
set pin ""
set arc ""
set table ""
set replaced 0
foreach line $model_lines {
  set text [string trim $line]
  if {[regexp {^pin\("([^"]+)"\) \{$} $text -> pin]} {
    set arc ""
  } elseif {$text eq "timing() \{"} {
    set related ""
    set arc ""
  } elseif {[regexp {^related_pin : "([^"]+)";$} $text -> related]} {
  } elseif {[regexp {^timing_type : (\w+);$} $text -> type]} {
    if {$type in $delay_types} {
      set arc [list $pin $related $type]
    }
  } elseif {[regexp {^(\w+)\((\w+)\) \{$} $text -> table]} {
  } elseif {$arc ne "" && [regexp {^(\s*)index_1\("[^"]*"\);$} $line -> indent]} {
    set index {}
    foreach load [dict get $arcs $arc] {
      lappend index [format %.5f [expr {$load + [dict get $pin_caps $pin]}]]
    }
    set line "${indent}index_1(\"[join $index {,  }]\");"
  } elseif {$arc ne "" && [regexp {^(\s*)values\("[^"]*"\);$} $line -> indent]} {
    set values {}
    foreach load [dict get $arcs $arc] {
      lappend values [format %.5f [dict get $figures $arc $table $load]]
    }
    set line "${indent}values(\"[join $values ,]\");"
    incr replaced
  }
  lappend model_lines_out $line
}
if {$replaced != 4 * [dict size $arcs]} {
  error "$replaced tables replaced for [dict size $arcs] arcs"
}
set model_lines_out [lreplace $model_lines_out 0 0 "library ($model_name) \{"]

set channel [open $views_dir/$model_name.lib.part w]
puts $channel "/* ==========================================================================="
if {$side eq "max"} {
  puts $channel "   $model_name.lib   Timing model of verdin_ddc"
} else {
  puts $channel "   $model_name.lib   Early timing model of verdin_ddc"
}
puts $channel "   ==========================================================================="
puts $channel ""
puts $channel "   Generated by scripts/views/write_liberty.tcl and"
puts $channel "   scripts/views/write_tables.tcl by make views; do not edit."
puts $channel ""
if {$side eq "max"} {
  puts $channel "   Mode $mode at $corner ($voltage V, $temperature C), for max analysis"
  puts $channel "   beside ${raw_name}_early.lib, which serves min. Each clock-to-output and"
  puts $channel "   combinational table holds the latest arrival and slew at the port."
} else {
  puts $channel "   Mode $mode at $corner ($voltage V, $temperature C), for min analysis"
  puts $channel "   beside $raw_name.lib, which serves max. Each clock-to-output and"
  puts $channel "   combinational table holds the earliest arrival and slew at the port."
}
puts $channel "   They are timed flat on the final database with its extracted parasitics,"
puts $channel "   with each load point set on the port. A reader adds the pin capacitance"
puts $channel "   to the load, so every index point is that load plus the pin capacitance."
puts $channel "   The pins, load indexes and setup, hold and clock tree arcs come from"
puts $channel "   write_timing_model on the same database with the mode's standalone"
puts $channel "   constraints: setup from the latest data paths, hold from the earliest."
puts $channel "   The clock ports are timed from an ideal edge and the data inputs through"
puts $channel "   the constraints' driving cell. The register files have one typical view,"
puts $channel "   which serves every corner. No table carries the 5% on-chip variation or"
puts $channel "   the register files' 10%. */"
puts $channel ""
puts -nonewline $channel [join $model_lines_out \n]
close $channel
file rename -force $views_dir/$model_name.lib.part $views_dir/$model_name.lib
