# ===========================================================================
# integration_tables.tcl   Figure tables of the integration notes
# ===========================================================================

# openroad -exit -no_init -no_splash scripts/integration_tables.tcl, from the
# project root, with INTEGRATION_DESIGN set to a final .odb and INTEGRATION_OUT
# to the reStructuredText file to write.

proc fail {message} {
  puts "integration_tables: $message"
  puts "INTEGRATION TABLES FAIL"
  exit 1
}

foreach name {INTEGRATION_DESIGN INTEGRATION_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set design_file $::env(INTEGRATION_DESIGN)
set flow_dir    [file dirname $design_file]
# Margins, drop and power come from the report of a sign-off run.
set signoff_file build/signoff/verdin_ddc/report.json
if {[info exists ::env(INTEGRATION_SIGNOFF)]} {
  set signoff_file $::env(INTEGRATION_SIGNOFF)
}
foreach file [list $design_file $signoff_file $flow_dir/scan_chains.txt $flow_dir/eco3.spef] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

set modes   {func shift capture}
set corners {SS TT FF}
set tables  {}

# ---------------------------------------------------------------------------
# Table writer
# ---------------------------------------------------------------------------

# A simple table with a caption, columns as wide as their widest cell
proc table {caption header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set line_of {row {
    upvar widths widths
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    return "   [string trimright [join $cells {  }]]"
  }}
  set text [list ".. table:: $caption" "" "   $rule" [apply $line_of $header] "   $rule"]
  foreach row $rows {
    lappend text [apply $line_of $row]
  }
  lappend text "   $rule" ""
  return [join $text \n]
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc ps {value} {
  return [format %+.1f [expr {$value * 1000.0}]]
}

# ---------------------------------------------------------------------------
# Sign-off figures of the same database
# ---------------------------------------------------------------------------

set handle [open $signoff_file r]
set signoff [read $handle]
close $handle

# The report lists its inputs with their SHA-256, so a report of another
# database is refused.
set digest [lindex [exec sha256sum $design_file] 0]
if {![regexp {"inputs": \{[^\}]*"[^"]*final\.odb": "([0-9a-f]{64})"} $signoff -> signed_digest]} {
  fail "$signoff_file lists no final.odb among its inputs"
}
if {$digest ne $signed_digest} {
  fail "$signoff_file was run on another database than $design_file"
}
if {![regexp {"verdict": "([^"]+)"} $signoff -> verdict]} {
  fail "$signoff_file has no verdict"
}

proc figure {name} {
  global signoff signoff_file
  set pattern [string map [list NAME $name] {"NAME": (?:\{"value": )?(-?[0-9.eE+-]+)}]
  if {![regexp $pattern $signoff -> value]} {
    fail "$signoff_file has no figure $name"
  }
  return $value
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

read_db $design_file
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set macro_count [llength [lmap inst [$block getInsts] {
  expr {[string match fakeregfile_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
lappend tables [table "Outline" {Item Value} [list \
  [list "die, west to east"                  "[um [$die dx]] um"] \
  [list "die, south to north"                "[um [$die dy]] um"] \
  [list "die area"                           "[format %.1f [expr {$die_width * $die_height}]] um2"] \
  [list "core, from the die's lower left"    "([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]]) um"] \
  [list "core aspect ratio"                  "[format %.3f [expr {double([$core dx]) / [$core dy]}]]:1"] \
  [list "register files"                     $macro_count] \
  [list "signal routing layers"              "M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer]"] \
]]

# ---------------------------------------------------------------------------
# Signal pins by edge, buses grouped
# ---------------------------------------------------------------------------

proc edge_of {box} {
  global die
  set distances [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set index ""
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    set base $name
  }
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] != 1} {
    fail "$name has [llength [$bterm getBPins]] pins"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set edge [edge_of $box]
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set key [list $edge $base $layer [string tolower [$bterm getIoType]]]
  dict lappend groups $key [list $index $position "[um [$box dx]] x [um [$box dy]]"]
}

# Bus bits, highest first, with runs of indices joined
proc bit_list {base indices} {
  if {[llength $indices] == 0} {
    return $base
  }
  set runs {}
  set indices [lsort -integer -decreasing $indices]
  set high [lindex $indices 0]
  set low $high
  foreach index [lrange $indices 1 end] {
    if {$index == $low - 1} {
      set low $index
      continue
    }
    lappend runs [expr {$high == $low ? $high : "$high:$low"}]
    set high $index
    set low $index
  }
  lappend runs [expr {$high == $low ? $high : "$high:$low"}]
  return "$base\[[join $runs ,]\]"
}

# A bus whose bits lie more than 10 um apart along the edge is split there.
set pin_gap [expr {10 * $dbu}]
set pin_rows {}
foreach edge {west north east south} {
  set keyed {}
  dict for {key members} $groups {
    lassign $key group_edge base layer direction
    if {$group_edge ne $edge} {
      continue
    }
    set clusters {}
    set cluster {}
    foreach member [lsort -integer -index 1 $members] {
      if {[llength $cluster] > 0 && [lindex $member 1] - [lindex $cluster end 1] > $pin_gap} {
        lappend clusters $cluster
        set cluster {}
      }
      lappend cluster $member
    }
    lappend clusters $cluster
    foreach cluster $clusters {
      set indices [lmap member $cluster {expr {[lindex $member 0] eq "" ? [continue] : [lindex $member 0]}}]
      set first [lindex $cluster 0 1]
      set last [lindex $cluster end 1]
      set shapes [lsort -unique [lmap member $cluster {lindex $member 2}]]
      lappend keyed [list $first [list $edge [bit_list $base $indices] $direction [llength $cluster] $layer \
        [join $shapes ", "] [um $first] [um $last]]]
    }
  }
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend pin_rows [lindex $entry 1]
  }
}
lappend tables [table "Signal pins by edge" {Edge Port Direction Bits Layer "Shape (um)" "From (um)" "To (um)"} $pin_rows]

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

set supply_rows {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no $net pin"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {[llength $layers] != 1} {
    fail "$net pins on [join $layers {, }]"
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  if {$y1 - $y0 > $x1 - $x0} {
    set direction vertical
    set starts [lsort -integer -unique [lmap shape $shapes {lindex $shape 1}]]
    set width [expr {$x1 - $x0}]
    set span "[um $y0] to [um $y1]"
  } else {
    set direction horizontal
    set starts [lsort -integer -unique [lmap shape $shapes {lindex $shape 2}]]
    set width [expr {$y1 - $y0}]
    set span "[um $x0] to [um $x1]"
  }
  set pitches [lsort -integer -unique [lmap a [lrange $starts 0 end-1] b [lrange $starts 1 end] {expr {$b - $a}}]]
  lappend supply_rows [list $net $layer [llength $shapes] $direction [um $width] \
    [um [expr {[lindex $starts 0] + $width / 2}]] [join [lmap pitch $pitches {um $pitch}] ", "] $span]
}
lappend tables [table "Supply pins" {Net Layer Straps Direction "Width (um)" "First centre (um)" "Pitch (um)" "Extent (um)"} $supply_rows]

# ---------------------------------------------------------------------------
# Register files
# ---------------------------------------------------------------------------

set macro_rows {}
set macros [lmap inst [$block getInsts] {
  expr {[string match fakeregfile_* [[$inst getMaster] getName]] ? [list [$inst getName] $inst] : [continue]}
}]
foreach entry [lsort -index 0 $macros] {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set box [$inst getBBox]
  lappend macro_rows [list [$inst getName] [$master getName] [$inst getOrient] \
    "([um [$box xMin]], [um [$box yMin]])" "[um [$box getDX]] x [um [$box getDY]]"]
}
lappend tables [table "Register files" {Instance Master Orientation "Lower left (um)" "Size (um)"} $macro_rows]

# ---------------------------------------------------------------------------
# Scan chains, traced in the database
# ---------------------------------------------------------------------------

# The scan stage lists each chain from its scan_in end. The chain is traced
# again from its input net to its output gate through SI pins and buffers,
# because the ECO may have buffered a link.
proc next_link {net} {
  set queue [list $net]
  for {set depth 0} {$depth < 8 && [llength $queue] > 0} {incr depth} {
    set next_queue {}
    foreach current $queue {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
          return $inst
        }
        if {$pin eq "A" && [string match "u_scan_ports.g_chain*.u_out_gate" [$inst getName]]} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next_queue [$output getNet]
          }
        }
      }
    }
    set queue $next_queue
  }
  return ""
}

set handle [open $flow_dir/scan_chains.txt r]
set listed [dict create]
foreach line [lrange [split [read $handle] \n] 1 end] {
  if {[regexp {^([0-9]+)\s+(\S+)\s+([0-9]+)\s+(\S+), (\S+)$} $line -> chain domain length head tail]} {
    dict set listed $chain [list $domain $length $head $tail]
  } elseif {![regexp {^\s+\S+$} $line] && [string trim $line] ne ""} {
    fail "unread line in scan_chains.txt: $line"
  }
}
close $handle
if {[dict size $listed] != 8} {
  fail "scan_chains.txt lists [dict size $listed] chains, not 8"
}

set chain_rows {}
dict for {chain entry} $listed {
  lassign $entry domain length head tail
  set net [$block findNet "u_scan_ports.chain_in\\\[$chain\\\]"]
  if {$net eq "NULL"} {
    fail "no input net for chain $chain"
  }
  set flops {}
  while {1} {
    set inst [next_link $net]
    if {$inst eq ""} {
      fail "chain $chain breaks after [llength $flops] flops"
    }
    if {[string match "u_scan_ports.*" [$inst getName]]} {
      if {[$inst getName] ne "u_scan_ports.g_chain\\\[$chain\\\].u_out_gate"} {
        fail "chain $chain ends at [$inst getName]"
      }
      break
    }
    lappend flops [$inst getName]
    if {[llength $flops] > 5000} {
      fail "chain $chain does not end"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] != $length || [lindex $flops 0] ne $head || [lindex $flops end] ne $tail} {
    fail "chain $chain in the database differs from scan_chains.txt"
  }
  lappend chain_rows [list $chain $domain "scan_in\[$chain\]" "scan_out\[$chain\]" $length \
    "``[string map {\\ {}} $head]``" "``[string map {\\ {}} $tail]``"]
}
lappend tables [table "Scan chains" {Chain Domain Input Output Flops "First flop, at scan_in" "Last flop, at scan_out"} $chain_rows]

# ---------------------------------------------------------------------------
# Clock insertion delay by mode and corner
# ---------------------------------------------------------------------------

# A saved output of the clock report saves its four minutes.
if {[info exists ::env(INTEGRATION_CLOCKS)]} {
  set handle [open $::env(INTEGRATION_CLOCKS) r]
  set clock_output [read $handle]
  close $handle
} else {
  set ::env(CLOCK_REPORT_DESIGN) $design_file
  set ::env(CLOCK_REPORT_SPEF)   $flow_dir/eco3.spef
  catch {exec openroad -exit -no_init -no_splash scripts/clock_report.tcl 2>@1} clock_output
  set handle [open [file rootname $::env(INTEGRATION_OUT)]_clocks.log w]
  puts $handle $clock_output
  close $handle
}
set clock_lines [split $clock_output \n]
if {"CLOCK REPORT PASS" ni $clock_lines || "CLOCK REPORT FAIL" in $clock_lines} {
  fail "the clock report did not pass"
}

set spans [dict create]
foreach line $clock_lines {
  set number {([0-9]+\.[0-9])}
  if {[regexp "^(func|shift|capture) +(\\S+) +(\\S+) +(\[0-9\]+) +$number +$number +$number +PASS\$" $line -> mode clock domain pins earliest latest]} {
    dict set spans [list $mode $clock $domain] SS [list $pins $earliest $latest]
  } elseif {[regexp "^(func|shift|capture) +(\\S+) +(\\S+) +(TT|FF) +(\[0-9\]+) +$number +$number +$number\$" $line -> mode clock domain corner pins earliest latest]} {
    dict set spans [list $mode $clock $domain] $corner [list $pins $earliest $latest]
  } elseif {[regexp {^(func|shift|capture) } $line]} {
    fail "unread line of the clock report: $line"
  }
}

set clock_rows {}
foreach mode $modes {
  foreach key [lsort [dict keys [dict filter $spans key [list $mode * *]]]] {
    lassign $key - clock domain
    set row [list $mode $clock $domain]
    foreach corner $corners {
      if {![dict exists $spans $key $corner]} {
        fail "the clock report has no $corner row for $key"
      }
      lassign [dict get $spans $key $corner] pins earliest latest
      lappend row "$earliest to $latest"
    }
    set row [linsert $row 3 [lindex [dict get $spans $key SS] 0]]
    lappend clock_rows $row
  }
}
if {[llength $clock_rows] == 0} {
  fail "no rows read from the clock report"
}
lappend tables [table "Clock insertion delay, port to clock pin, min to max (ps)" {Mode Clock Domain Pins SS TT FF} $clock_rows]

# Port budgets count from the mean arrival at the port registers, for the
# clocks that the budgets of each mode name.
set budget_clocks {
  func    {adc_clk dmd_clk hclk}
  shift   {scan_clk}
  capture {adc_clk dmd_clk scan_clk}
}
set arrival_rows {}
foreach mode $modes {
  foreach clock [dict get $budget_clocks $mode] {
    set row [list $mode $clock]
    foreach corner $corners {
      lappend row [format %.1f [expr {[figure clock_arrival_${clock}_${mode}_${corner}_ns] * 1000.0}]]
    }
    lappend arrival_rows $row
  }
}
lappend tables [table "Mean clock arrival at the port registers (ps)" {Mode Clock SS TT FF} $arrival_rows]

# ---------------------------------------------------------------------------
# Margins, drop and power
# ---------------------------------------------------------------------------

set margin_rows {}
foreach mode $modes {
  set row [list $mode]
  foreach check {setup hold} {
    foreach corner $corners {
      lappend row [ps [figure ${check}_slack_${mode}_${corner}_ns]]
    }
  }
  lappend margin_rows $row
}
lappend tables [table "Worst slack, extracted parasitics, 5% OCV (ps)" \
  {Mode "Setup SS" "Setup TT" "Setup FF" "Hold SS" "Hold TT" "Hold FF"} $margin_rows]

set drop_rows {}
foreach rail {VDD VSS} {
  set pattern {"name": "drop/RAIL",\s*"status": "([a-z]+)",\s*"text": "([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV}
  if {![regexp [string map [list RAIL $rail] $pattern] $signoff -> status percent limit millivolts]} {
    fail "$signoff_file has no drop figure for $rail"
  }
  set supply [expr {$millivolts / $percent * 100.0}]
  set limit_mv [expr {$supply * $limit / 100.0}]
  lappend drop_rows [list $rail [format "%.2f%% (%.1f mV)" $percent $millivolts] \
    [format "%g%% (%.1f mV)" $limit $limit_mv] \
    [format "%.2f%% (%.1f mV)" [expr {$limit - $percent}] [expr {$limit_mv - $millivolts}]]]
}
lappend tables [table "Static IR drop inside the block" {Rail "Block" "Limit" "Left for the chip grid"} $drop_rows]

set power [figure power_mw]
lappend tables [table "Power, workload run, func, SS" {Item Value} [list \
  [list total                  [format "%.1f mW" $power]] \
  [list "register files"       [format "%.1f mW" [figure macro_power_mw]]] \
  [list leakage                [format "%.1f mW" [figure leakage_power_mw]]] \
  [list "current from VDD"     [format "%.0f mA at %.2f V" [expr {$power / $supply * 1000.0}] [expr {$supply / 1000.0}]]] \
]]

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

set handle [open $::env(INTEGRATION_OUT) w]
puts $handle ".. Tables written by scripts/integration_tables.tcl from [file tail $flow_dir]/[file tail $design_file]"
puts $handle ".. (SHA-256 [string range $digest 0 11]), sign-off verdict $verdict"
puts $handle ""
puts $handle [join $tables \n]
close $handle
puts "integration_tables: [llength $tables] tables written to $::env(INTEGRATION_OUT)"
puts "INTEGRATION TABLES PASS"
