# ===========================================================================
# check_timing_model.tcl   Block Liberty against flat timing of the layout
# ===========================================================================

# openroad -exit -no_init scripts/check_timing_model.tcl, from the project
# root, with MODEL_CHECK_DESIGN set to the routed .odb or its netlist.
# MODEL_CHECK_VIEWS is the folder of the late and early models (build/views
# unless set), MODEL_CHECK_SPEF the parasitics with {corner} for SS, TT or FF
# (the views' own SPEF unless set) and MODEL_CHECK_WORK the folder for logs.
# MODEL_CHECK_MODES and MODEL_CHECK_CORNERS narrow the run. Each mode and
# corner is timed flat in an openroad session, then through its two models
# in a one-instance top in an sta session, the late model read for max and
# the early model for min.
#
# write_timing_model sets the derates, port delays and port loads aside, so
# the model carries no OCV. Both sides are timed without derate, with the
# data inputs at 0 ps from the timer's default clock and the outputs at the
# loads below. The flat side keeps the environment's BUFx4_ASAP7_75t_R on the
# data inputs and an ideal edge on the clock ports, as the models are
# written. Setup and hold in the model are scalars at those slews, so the
# top needs no drive.

# Setup and hold come out of the same search on both sides and must agree to
# the Liberty's rounding (1 ps). Both models' delay tables are flat arrivals
# at each load point, so an output delay differs from flat timing only by
# the interpolation between points. The outputs are checked at two loads:
# 10 fF, a short wire to a neighbour's input, and 60 fF, a long wire across
# the chip; both lie between table points of every output. On route-7 the
# interpolation erred by at most 0.3 ps at 10 fF and 2.1 ps at 60 fF, where
# the points lie 46 fF apart. The 5 ps tolerance leaves room for a layout
# whose output slews bend the delay curve more. It is well below the error
# of write_timing_model's own late tables, which read the port's driver
# along a lumped load: on route-7's east outputs they were early by up to
# 8.3 ps at 10 fF and 48.5 ps at 60 fF (func at FF, out_q[5]).
set loads           {10.0 60.0}
set check_tolerance 1.0
set delay_tolerance 5.0
set sessions        3

foreach {name value} {
  MODEL_CHECK_MODES   {func shift capture}
  MODEL_CHECK_CORNERS {SS TT FF}
  MODEL_CHECK_VIEWS   build/views
  MODEL_CHECK_SPEF    {}
  MODEL_CHECK_WORK    build/checks/timing_model
} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
if {$::env(MODEL_CHECK_SPEF) eq ""} {
  set ::env(MODEL_CHECK_SPEF) $::env(MODEL_CHECK_VIEWS)/verdin_ddc_{corner}.spef
}
set modes   $::env(MODEL_CHECK_MODES)
set corners $::env(MODEL_CHECK_CORNERS)
set views   $::env(MODEL_CHECK_VIEWS)
set work    $::env(MODEL_CHECK_WORK)

# ---------------------------------------------------------------------------
# Figures of one side
# ---------------------------------------------------------------------------

proc picoseconds {seconds} {
  return [format %.5f [expr {$seconds * 1e12}]]
}

proc edge_name {mark} {
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# Ports that carry a clock of the mode
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc data_inputs {} {
  set inputs {}
  set clocked [clock_ports]
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocked} {
      lappend inputs $port
    }
  }
  return $inputs
}

# The later or the earlier of two figures
proc keep {figures_name key value side} {
  upvar 1 $figures_name figures
  if {![dict exists $figures $key]
      || ($side eq "max" && $value > [dict get $figures $key])
      || ($side eq "min" && $value < [dict get $figures $key])} {
    dict set figures $key $value
  }
}

# Setup and hold as write_timing_model takes them: the data arrival less the
# capture clock latency plus the library check, the latest over all
# endpoints of each capture clock edge. Paths from an input straight to an
# output give its combinational delay, at the output load given.
proc input_figures {paths_per_endpoint load} {
  set figures {}
  foreach port [data_inputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 \
                       -endpoint_path_count $paths_per_endpoint] {
          set arrival [$end data_arrival_time]
          if {[$end is_output_delay]} {
            set output [get_full_name [$end pin]]
            keep figures [list through_$side $output [edge_name [$end end_transition]] $name $rf $load] $arrival $side
            continue
          }
          set latency [$end target_clk_delay]
          set margin  [$end margin]
          if {$side eq "max"} {
            set check setup
            set value [expr {$arrival - $latency + $margin}]
          } else {
            set check hold
            set value [expr {$latency - $arrival + $margin}]
          }
          set edge [edge_name [[$end target_clk_edge] transition]]
          keep figures [list $check $name $rf [get_name [$end target_clk]] $edge -] $value max
        }
      }
    }
  }
  return $figures
}

# Latest and earliest arrival at each output, by launching clock edge, at
# the output load given. Paths from the inputs count as combinational delays
# above, and a model pin without arcs starts an unclocked path.
proc output_figures {load} {
  find_timing_paths -to [all_outputs] -unconstrained -path_delay min_max -group_path_count 1
  set input_clock [get_name [sta::default_arrival_clock]]
  set figures {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[regexp {^\S+ \S+ [v^](?:min|max) unclocked } $tag]} {
            continue
          }
          if {![regexp {^\S+ \S+ [v^](?:min|max) (.+?) ([v^]) (?:clk_src|crpr_pin) } $tag -> clock mark]} {
            error "path tag at $name not understood: $tag"
          }
          if {$clock ne $input_clock} {
            keep figures [list $side $name $rf $clock [edge_name $mark] $load] [$path arrival] $side
          }
        }
        $paths finish
      }
    }
  }
  return $figures
}

# Ports, clocks and figures of one side at each output load, written whole
# or not at all. load_outputs sets a load on the outputs. Setup and hold
# keep the figures of the first load, as the output load does not reach
# them.
proc write_figures {file paths_per_endpoint loads} {
  set figures {}
  foreach load $loads {
    load_outputs $load
    set at_load [dict merge [output_figures $load] [input_figures $paths_per_endpoint $load]]
    dict for {key value} $at_load {
      if {[lindex $key end] ne "-" || ![dict exists $figures $key]} {
        dict set figures $key $value
      }
    }
  }
  set channel [open $file.part w]
  foreach port [get_ports *] {
    puts $channel "PORT [get_full_name $port] [get_property $port direction]"
  }
  foreach clock [all_clocks] {
    set sources {}
    foreach source [$clock sources] {
      lappend sources [get_full_name $source]
    }
    set waveform {}
    foreach time [$clock waveform] {
      lappend waveform [picoseconds $time]
    }
    puts $channel [list CLOCK [get_name $clock] [picoseconds [$clock period]] $waveform $sources]
  }
  dict for {key value} $figures {
    puts $channel "FIGURE [join $key] [picoseconds $value]"
  }
  close $channel
  file rename -force $file.part $file
}

# Every data input at 0 ps from the timer's default clock, as
# write_timing_model sets it, and every output at 0 ps to a clock of the
# mode, so that paths from the inputs end there.
proc port_delays {} {
  sta::set_use_default_arrival_clock 1
  set_input_delay 0 [data_inputs]
  set_output_delay 0 -clock [lindex [all_clocks] 0] [all_outputs]
}

# ---------------------------------------------------------------------------
# Flat side of one mode and corner
# ---------------------------------------------------------------------------

set session [expr {[info exists ::env(MODEL_CHECK_SESSION)] ? $::env(MODEL_CHECK_SESSION) : ""}]

if {$session eq "flat"} {
  set design_file   $::env(MODEL_CHECK_DESIGN)
  set design_corner $::env(MODEL_CHECK_CORNER)
  source scripts/read_design.tcl

  # The load goes on before the wires are read, because a reduced port net
  # keeps the load that it was first timed with.
  set spef [string map [list \{corner\} $design_corner] $::env(MODEL_CHECK_SPEF)]
  set_load [lindex $loads 0] [all_outputs]
  read_spef $spef
  proc load_outputs {load} {
    set_load $load [all_outputs]
    read_spef $::spef
  }

  # Mode constraints without port delays, port loads or clock port drive. A
  # port delay with a reference pin cannot be taken back once set.
  foreach command {set_input_delay set_output_delay set_load set_driving_cell} {
    rename $command model_check_$command
  }
  proc set_input_delay {args} {}
  proc set_output_delay {args} {}
  proc set_load {args} {}
  proc set_driving_cell {args} {
    set inputs {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni [clock_ports]} {
        lappend inputs $port
      }
    }
    model_check_set_driving_cell {*}[lrange $args 0 end-1] $inputs
  }
  set ::clock_tree_built 1
  source constraints/$::env(MODEL_CHECK_MODE).sdc
  foreach command {set_input_delay set_output_delay set_load set_driving_cell} {
    rename $command {}
    rename model_check_$command $command
  }

  # Drivers left without wires, unless nothing loads them
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated 0
  foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [sta::get_port_pin [get_ports $name]]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    puts "no wires on the net of $name"
    incr unannotated
  }
  if {$unannotated > 0} {
    error "$unannotated loaded nets have no parasitics"
  }

  unset_timing_derate
  port_delays
  write_figures $::env(MODEL_CHECK_OUT) 1 $loads
  exit 0
}

# ---------------------------------------------------------------------------
# Model side of one mode and corner
# ---------------------------------------------------------------------------

if {$session eq "model"} {
  set library $::env(MODEL_CHECK_LIBERTY)
  read_liberty -max $library
  set cells [get_lib_cells */verdin_ddc]
  if {[llength $cells] != 1} {
    error "$library holds [llength $cells] cells named verdin_ddc, expected one"
  }
  set early_library $::env(MODEL_CHECK_EARLY)
  read_liberty -min $early_library
  if {[llength [get_lib_cells */verdin_ddc]] != 2} {
    error "$early_library does not add one cell named verdin_ddc"
  }

  # One-instance top with the model's own ports
  set ports {}
  set declarations {}
  set iterator [[lindex $cells 0] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port bus_name]
    set range ""
    if {[$port is_bus]} {
      regexp {^(\w+)(\[\d+:\d+\])$} $name -> name range
    }
    lappend ports $name
    lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
  }
  $iterator finish
  set connections {}
  foreach name $ports {
    lappend connections ".$name\($name\)"
  }
  set top [file rootname $::env(MODEL_CHECK_OUT)].v
  set channel [open $top w]
  puts $channel "module verdin_ddc_top ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  verdin_ddc u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top
  link_design verdin_ddc_top

  # Clocks as the flat side found them
  set channel [open $::env(MODEL_CHECK_FLAT)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "CLOCK"} {
      lassign $line - name period waveform sources
      create_clock -name $name -period $period -waveform $waveform [get_ports $sources]
    }
  }
  close $channel

  # With ideal clocks the timer takes the model's clock tree path off every
  # arc.
  set_propagated_clock [all_clocks]

  proc load_outputs {load} {
    set_load $load [all_outputs]
  }
  port_delays
  write_figures $::env(MODEL_CHECK_OUT) 64 $loads
  exit 0
}

# ---------------------------------------------------------------------------
# All modes and corners
# ---------------------------------------------------------------------------

if {![info exists ::env(MODEL_CHECK_DESIGN)]} {
  puts "check_timing_model: MODEL_CHECK_DESIGN is not set"
  puts "TIMING MODEL FAIL"
  exit 1
}
file mkdir $work
set failures 0
set problems {}

proc problem {combination text} {
  global problems failures
  dict lappend problems $combination $text
  incr failures
}

proc read_figures {file} {
  set result [dict create ports {} figures {}]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
      PORT {
        dict set result ports [lindex $line 1] [lindex $line 2]
      }
      CLOCK -
      "" {
      }
      FIGURE {
        if {[llength $line] != 8 || ![string is double -strict [lindex $line 7]]} {
          close $channel
          error "figure not understood in $file: $line"
        }
        dict set result figures [lrange $line 1 6] [lindex $line 7]
      }
      default {
        close $channel
        error "line not understood in $file: $line"
      }
    }
  }
  close $channel
  return $result
}

# Flat sessions a few at a time, each followed by its model session
set jobs {}
foreach mode $modes {
  foreach corner $corners {
    set combination "$mode $corner"
    set liberty $views/verdin_ddc_${mode}_${corner}.lib
    set early   $views/verdin_ddc_${mode}_${corner}_early.lib
    set spef [string map [list \{corner\} $corner] $::env(MODEL_CHECK_SPEF)]
    foreach file [list $::env(MODEL_CHECK_DESIGN) $liberty $early $spef] {
      if {![file exists $file]} {
        problem $combination "$file not found"
      }
    }
    if {![dict exists $problems $combination]} {
      lappend jobs $mode $corner
    }
  }
}

set started [clock seconds]
set running {}
while {[llength $jobs] > 0 || [llength $running] > 0} {
  while {[llength $jobs] > 0 && [llength $running] < $sessions} {
    set jobs [lassign $jobs mode corner]
    set base $work/${mode}_$corner
    set ::env(MODEL_CHECK_SESSION) flat
    set ::env(MODEL_CHECK_MODE)    $mode
    set ::env(MODEL_CHECK_CORNER)  $corner
    set ::env(MODEL_CHECK_OUT)     ${base}_flat.txt
    file delete ${base}_flat.txt ${base}_model.txt
    set channel [open "|[list openroad -exit -no_init -no_splash -threads 4 [info script] >& ${base}_flat.log]" w]
    lappend running [list $channel $mode $corner]
  }
  set running [lassign $running job]
  lassign $job channel mode corner
  set base $work/${mode}_$corner
  if {[catch {close $channel}] || ![file exists ${base}_flat.txt]} {
    problem "$mode $corner" "flat session failed, see ${base}_flat.log"
    continue
  }
  set ::env(MODEL_CHECK_SESSION) model
  set ::env(MODEL_CHECK_MODE)    $mode
  set ::env(MODEL_CHECK_CORNER)  $corner
  set ::env(MODEL_CHECK_OUT)     ${base}_model.txt
  set ::env(MODEL_CHECK_FLAT)    ${base}_flat.txt
  set ::env(MODEL_CHECK_LIBERTY) $views/verdin_ddc_${mode}_${corner}.lib
  set ::env(MODEL_CHECK_EARLY)   $views/verdin_ddc_${mode}_${corner}_early.lib
  if {[catch {exec sta -no_init -no_splash -exit -threads 1 [info script] >& ${base}_model.log}]
      || ![file exists ${base}_model.txt]} {
    problem "$mode $corner" "model session failed, see ${base}_model.log"
  }
}
foreach name {SESSION MODE CORNER OUT FLAT LIBERTY EARLY} {
  unset -nocomplain ::env(MODEL_CHECK_$name)
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

set port_lines {}
set table {}
foreach mode $modes {
  foreach corner $corners {
    set combination "$mode $corner"
    set base $work/${mode}_$corner
    set count 0
    set beyond 0
    set beyond_by_port {}
    set worst ""
    set worst_difference 0.0
    if {![dict exists $problems $combination]} {
      if {[catch {
        set flat  [read_figures ${base}_flat.txt]
        set model [read_figures ${base}_model.txt]
      } message]} {
        problem $combination $message
      }
    }
    if {![dict exists $problems $combination]} {
      # write_timing_model writes the supply pins as inputs.
      foreach port [lsort -unique [concat [dict keys [dict get $flat ports]] [dict keys [dict get $model ports]]]] {
        if {![dict exists $flat ports $port]} {
          problem $combination "port $port is in the model only"
        } elseif {![dict exists $model ports $port]} {
          problem $combination "port $port is in the layout only"
        } elseif {[string map {power input ground input} [dict get $flat ports $port]]
                  ne [dict get $model ports $port]} {
          problem $combination "port $port is [dict get $flat ports $port] in the layout, [dict get $model ports $port] in the model"
        }
      }
      set worst_by_port {}
      foreach key [lsort -unique [concat [dict keys [dict get $flat figures]] [dict keys [dict get $model figures]]]] {
        lassign $key kind port rf clock edge load
        set label "$kind $rf at $port, $clock $edge"
        if {$load ne "-"} {
          append label ", $load fF"
        }
        if {![dict exists $flat figures $key]} {
          problem $combination "$label: in the model only ([dict get $model figures $key] ps)"
          continue
        }
        if {![dict exists $model figures $key]} {
          problem $combination "$label: in the layout only ([dict get $flat figures $key] ps)"
          continue
        }
        incr count
        set flat_value  [dict get $flat figures $key]
        set model_value [dict get $model figures $key]
        set difference  [expr {$model_value - $flat_value}]
        if {$worst eq "" || abs($difference) > abs($worst_difference)} {
          set worst_difference $difference
          set worst $label
        }
        set tolerance [expr {$kind in {setup hold} ? $check_tolerance : $delay_tolerance}]
        if {abs($difference) > $tolerance} {
          if {![dict exists $worst_by_port $port]
              || abs($difference) > abs([lindex [dict get $worst_by_port $port] 0])} {
            dict set worst_by_port $port [list $difference $label $model_value $flat_value]
          }
          dict incr beyond_by_port $port
          incr beyond
        }
      }
      dict for {port entry} $worst_by_port {
        lassign $entry difference label model_value flat_value
        lappend port_lines [format "%-8s %-6s %-14s %3d beyond, worst %s: model %.2f, layout %.2f ps (%+.2f)" \
          $mode $corner $port [dict get $beyond_by_port $port] $label $model_value $flat_value $difference]
      }
      if {$count == 0} {
        problem $combination "no figure compared"
      }
      incr failures $beyond
    }
    set verdict [expr {$beyond == 0 && ![dict exists $problems $combination] ? "PASS" : "FAIL"}]
    set text [expr {$worst eq "" ? "none" : [format "%+.2f ps, %s" $worst_difference $worst]}]
    lappend table [format "%-8s %-6s %8d %8d  %-44s %s" $mode $corner $count $beyond $text $verdict]
  }
}

# Ports beyond tolerance and failed runs ahead of the summary
puts "Design $::env(MODEL_CHECK_DESIGN), models from $views, wires from $::env(MODEL_CHECK_SPEF)"
puts "Tolerance $check_tolerance ps on setup and hold, $delay_tolerance ps on output delays, outputs loaded with [join $loads { and }] fF"
foreach line $port_lines {
  puts $line
}
dict for {combination texts} $problems {
  foreach text $texts {
    puts "$combination: $text"
  }
}
puts [format "%-8s %-6s %8s %8s  %-44s %s" Mode Corner Figures Beyond "Worst mismatch" Verdict]
puts [join $table \n]
puts "Sessions took [expr {([clock seconds] - $started + 30) / 60}] min"
if {$failures > 0} {
  puts "TIMING MODEL FAIL"
  exit 1
}
puts "TIMING MODEL PASS"
