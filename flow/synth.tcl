# ===========================================================================
# synth.tcl   Yosys synthesis of verdin_ddc to ASAP7 cells
# ===========================================================================

yosys -import
source flow/settings.tcl

# ---------------------------------------------------------------------------
# Libraries and sources
# ---------------------------------------------------------------------------

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

foreach file $::env(RTL_FILES) {
  read_verilog -defer $file
}
hierarchy -check -top $design

set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ---------------------------------------------------------------------------
# Generic synthesis, one module at a time
# ---------------------------------------------------------------------------

synth -top $design -booth -noabc -extra-map $lcu_map
opt -purge

# Register cells take the name of the register they drive
yosys rename -wire

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# Delay-driven mapping at the adc_clk period
set target $synth_period_ps
set abc_script "+strash;dch;map -B 0.9 -D $target;topo;stime -c;buffer -c;upsize -c -D $target;dnsize -c -D $target"
abc -script $abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets

# splitnets adds the bit nets in the memory-address order of their parent
# wires, which changes from run to run. Sort them by name before the nets
# are cleaned and numbered.
sort

opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Public names survive flattening with the instance path in front
yosys rename -enumerate

# ---------------------------------------------------------------------------
# Flatten, keeping every unit's path in the cell names
# ---------------------------------------------------------------------------

flatten

set module_map $out_dir/synth_modules.txt
set handle [open $module_map w]
foreach entry [tee -q -s result.string select -list t:\$scopeinfo] {
  set instance [string range $entry [expr {[string first / $entry] + 1}] end]
  if {[rtlil::has_attr $design $instance module_hdlname]} {
    set module [rtlil::get_attr -string $design $instance module_hdlname]
  } else {
    set module [rtlil::get_attr -string $design $instance module]
  }
  puts $handle "$instance $module"
}
close $handle

delete t:\$scopeinfo
opt_clean -purge
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# ---------------------------------------------------------------------------
# Cell count by module, flavour and flops
# ---------------------------------------------------------------------------

set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_args

set instances [dict create]
set handle [open $module_map r]
while {[gets $handle line] >= 0} {
  dict set instances [lindex $line 0] [lindex $line 1]
}
close $handle

# A cell belongs to the deepest instance whose path starts its name
proc module_of {cell} {
  global instances design
  set parts [split $cell .]
  for {set depth [expr {[llength $parts] - 1}]} {$depth > 0} {incr depth -1} {
    set path [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {[dict exists $instances $path]} {
      return [dict get $instances $path]
    }
  }
  return $design
}

set counts [dict create]
foreach {class pattern} {
  LVT    *_ASAP7_75t_L
  RVT    *_ASAP7_75t_R
  SLVT   *_ASAP7_75t_SL
  Flops  DFF*
  Macros fakeregfile_*
} {
  foreach entry [tee -q -s result.string select -list t:$pattern] {
    set cell [string range $entry [expr {[string first / $entry] + 1}] end]
    dict incr counts "[module_of $cell] $class"
    dict incr counts "total $class"
  }
}

set modules [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set modules [concat [lsearch -all -inline -not $modules total] total]

set report [open $out_dir/synth_cells.txt w]
puts $report [format "%-16s %8s %8s %8s %8s %8s %7s" Module Cells Flops LVT RVT SLVT Macros]
foreach module $modules {
  set row {}
  foreach class {LVT RVT SLVT Flops Macros} {
    lappend row [expr {[dict exists $counts "$module $class"] ? [dict get $counts "$module $class"] : 0}]
  }
  lassign $row lvt rvt slvt flops macros
  puts $report [format "%-16s %8d %8d %8d %8d %8d %7d" \
    $module [expr {$lvt + $rvt + $slvt}] $flops $lvt $rvt $slvt $macros]
}
close $report

set handle [open $out_dir/synth_cells.txt r]
puts [read $handle]
close $handle
