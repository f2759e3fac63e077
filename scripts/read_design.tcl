# ===========================================================================
# read_design.tcl   Settings, libraries and design for the project's checks
# ===========================================================================

# Sourced from the project root by the checks that time a design, once they
# have set design_file to an .odb or a netlist. It reads the flow settings,
# the slow corner's Liberty with the register files' views, and the design.

foreach {name value} {FLOW_OUT build/flow THREADS 2} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/settings.tcl

foreach library [concat $slow_libs $macro_libs] {
  read_liberty $library
}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $design_file
  link_design verdin_ddc
}
