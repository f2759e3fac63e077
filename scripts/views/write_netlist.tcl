# ===========================================================================
# write_netlist.tcl   Final netlist with and without physical cells
# ===========================================================================

source flow/settings.tcl

set views_dir $::env(VIEWS_OUT)

read_db $out_dir/final.odb

# Taps, fillers, decaps and end caps by their master's class
set physical_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match DECAP* [$master getName]]} {
    dict set physical_masters [$master getName] 1
  }
}
if {[dict size $physical_masters] == 0} {
  error "no physical-only cell found"
}
puts "Physical-only masters: [lsort [dict keys $physical_masters]]"

write_verilog $views_dir/verdin_ddc_physical.v
write_verilog -remove_cells [dict keys $physical_masters] $views_dir/verdin_ddc.v
