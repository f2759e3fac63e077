# =============================================================================
# clock_check.tcl   Expected clocks at register and register-file clock pins
# =============================================================================

# -----------------------------------------------------------------------------
# Expected clocks
# -----------------------------------------------------------------------------

# A clock pin belongs to the domain named by the clock ports in its fan-in:
# behind an OCC or the hclk mux it sees its functional clock and scan_clk,
# and the OCC control flops see the functional clock alone.
set clock_check_expected {
  func {
    {adc_clk scan_clk}  {adc_clk}
    {dmd_clk scan_clk}  {dmd_clk}
    {hclk scan_clk}     {hclk}
    {adc_clk}           {adc_clk}
    {dmd_clk}           {dmd_clk}
  }
  capture {
    {adc_clk scan_clk}  {adc_clk}
    {dmd_clk scan_clk}  {dmd_clk}
    {hclk scan_clk}     {scan_clk}
    {adc_clk}           {adc_clk}
    {dmd_clk}           {dmd_clk}
  }
  shift {
    {adc_clk scan_clk}  {scan_clk}
    {dmd_clk scan_clk}  {scan_clk}
    {hclk scan_clk}     {scan_clk}
    {adc_clk}           {adc_clk}
    {dmd_clk}           {dmd_clk}
  }
  flow {
    {adc_clk scan_clk}  {adc_clk scan_clk}
    {dmd_clk scan_clk}  {dmd_clk scan_clk}
    {hclk scan_clk}     {hclk scan_clk}
    {adc_clk}           {adc_clk}
    {dmd_clk}           {dmd_clk}
  }
}

# -----------------------------------------------------------------------------
# Clock pins and what reaches them
# -----------------------------------------------------------------------------

proc clock_check_pins {} {
  set pins [all_registers -clock_pins]
  foreach instance [get_cells -hierarchical *] {
    set cell [get_property $instance ref_name]
    if {![string match fakeregfile_* $cell]} continue
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Clock ports behind a net, traced back through gates and clock gates. Each
# net is traced once, because a tree shares most of its nets.
proc clock_check_net_sources {net} {
  global clock_check_traced
  set name [get_full_name $net]
  if {[info exists clock_check_traced($name)]} {
    return $clock_check_traced($name)
  }
  set clock_check_traced($name) {}

  set sources {}
  foreach port [get_ports -quiet -of_objects $net] {
    set port_name [get_full_name $port]
    if {$port_name in {adc_clk dmd_clk hclk scan_clk}} {
      lappend sources $port_name
    }
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set instance [get_cells -of_objects $driver]
    foreach edge [join [get_timing_edges -of_objects $instance]] {
      if {[$edge to_pin] ne $driver || [$edge role] ne "combinational"} continue
      set input_net [get_nets -quiet -of_objects [$edge from_pin]]
      if {$input_net ne ""} {
        lappend sources {*}[clock_check_net_sources $input_net]
      }
    }
  }

  set clock_check_traced($name) [lsort -unique $sources]
  return $clock_check_traced($name)
}

proc clock_check_sources {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  return [clock_check_net_sources $net]
}

# Clocks whose rising edge arrives at the pin, as the timer propagates them
# with the mode's case analysis.
proc clock_check_arrivals {pin} {
  set clocks {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
      lappend clocks $clock
    }
  }
  $paths finish
  return [lsort -unique $clocks]
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

proc clock_check {mode} {
  global clock_check_expected
  sta::worst_slack_cmd max
  set table [dict get $clock_check_expected $mode]

  set checked 0
  set macro_pins 0
  set failures {}
  foreach pin [clock_check_pins] {
    incr checked
    if {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macro_pins
    }
    set sources [clock_check_sources $pin]
    set arrivals [clock_check_arrivals $pin]
    if {![dict exists $table $sources]} {
      lappend failures "[get_full_name $pin]: clock sources {$sources} belong to no domain"
    } elseif {[dict get $table $sources] ne $arrivals} {
      lappend failures "[get_full_name $pin]: has {$arrivals}, expects {[dict get $table $sources]}"
    }
  }

  foreach failure [lrange $failures 0 19] {
    puts "clock_check $mode: $failure"
  }
  if {[llength $failures] > 20} {
    puts "clock_check $mode: and [expr {[llength $failures] - 20}] more"
  }
  puts "clock_check $mode: $checked clock pins ($macro_pins on register files), [llength $failures] without their expected clocks"
  if {$checked == 0} {
    puts "clock_check $mode: no clock pin found"
    return 1
  }
  return [llength $failures]
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# openroad -exit constraints/clock_check.tcl, from the project root, with
# CLOCK_CHECK_DESIGN (an .odb, or a netlist) and CLOCK_CHECK_MODE set.
if {![info exists ::env(CLOCK_CHECK_DESIGN)] || ![info exists ::env(CLOCK_CHECK_MODE)]} {
  puts "clock_check: set CLOCK_CHECK_DESIGN and CLOCK_CHECK_MODE"
  exit 1
}

set design_file $::env(CLOCK_CHECK_DESIGN)
set mode $::env(CLOCK_CHECK_MODE)
set sdc_file constraints/$mode.sdc
foreach file [list $design_file $sdc_file] {
  if {![file exists $file]} {
    puts "clock_check: $file not found"
    exit 1
  }
}

source scripts/read_design.tcl

set ::clock_tree_built 1
puts "clock_check $mode: $design_file with $sdc_file"
read_sdc $sdc_file
if {[clock_check $mode] > 0} {
  exit 1
}
