# ===========================================================================
# read_design.tcl   Settings, libraries and design for the project's checks
# ===========================================================================

# Sourced from the project root by the checks that time a design, once they
# have set design_file to an .odb or a netlist. It reads the flow settings,
# one corner's Liberty with the register files' views, and the design. The
# corner is SS unless the caller sets design_corner to TT or FF.

foreach {name value} {FLOW_OUT build/flow THREADS 2} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/settings.tcl

# ---------------------------------------------------------------------------
# Corner libraries
# ---------------------------------------------------------------------------

source scripts/corner_libs.tcl
if {![info exists design_corner]} {
  set design_corner SS
}
if {[catch {corner_libs $design_corner} corner_libs]} {
  puts "read_design: $corner_libs"
  exit 1
}

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------

foreach library [concat $corner_libs $macro_libs] {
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
