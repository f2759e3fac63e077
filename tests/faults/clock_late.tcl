# ===========================================================================
# clock_late.tcl   Clock buffers added ahead of a root or one leaf
# ===========================================================================

# Deliberate fault for scripts/clock_report.tcl, on a database after clock
# tree synthesis. FAULT=adc_root puts 24 buffers between the adc OCC's OR2
# and its tree, which adds about 300 ps of insertion delay to the domain.
# FAULT=hclk_leaf puts them ahead of one hclk register's clock pin, which
# adds the same to the skew of that domain. FAULT=dmd_scan puts them between
# the dmd OCC's scan gate and its OR2, which adds the same to the dmd
# domain's insertion in shift alone.
# openroad -exit tests/faults/clock_late.tcl, with FAULT, FAULT_IN and
# FAULT_OUT set.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

switch $::env(FAULT) {
  adc_root {
    set inst [$block findInst u_occ_adc.u_root_or]
    set pin Y
  }
  dmd_scan {
    set inst [$block findInst u_occ_dmd.u_root_or]
    set pin A
  }
  hclk_leaf {
    set inst [lindex [lsort [lmap candidate [$block getInsts] {
      expr {[string match {u_regs.hrdata*} [$candidate getName]] &&
            [string match {SDF*} [[$candidate getMaster] getName]] ? [$candidate getName] : [continue]}
    }]] 0]
    set inst [$block findInst $inst]
    set pin CLK
  }
  default {
    puts "clock_late: FAULT is adc_root, dmd_scan or hclk_leaf"
    exit 1
  }
}
if {$inst eq "NULL" || $inst eq ""} {
  puts "clock_late: no instance for $::env(FAULT)"
  exit 1
}

# The string joins the pin to the net that it had: towards the tree for an
# output, from the tree for an input.
set iterm [$inst findITerm $pin]
set net [$iterm getNet]
lassign [$inst getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
$iterm disconnect

set previous $net
if {$pin eq "Y"} {
  set previous [odb::dbNet_create $block late_clock_0]
  $previous setSigType CLOCK
  $iterm connect $previous
}
for {set index 0} {$index < 24} {incr index} {
  set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  if {$index == 23 && $pin eq "Y"} {
    set next $net
  } else {
    set next [odb::dbNet_create $block late_clock_[expr {$index + 1}]]
    $next setSigType CLOCK
  }
  [$buffer findITerm Y] connect $next
  set previous $next
}
if {$pin ne "Y"} {
  $iterm connect $previous
}

write_db $::env(FAULT_OUT)
puts "clock_late: 24 BUFx2_ASAP7_75t_L at [$inst getName]/$pin, written to $::env(FAULT_OUT)"
