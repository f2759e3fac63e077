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

if {![info exists design_corner]} {
  set design_corner SS
}
switch $design_corner {
  SS {
    set corner_libs $slow_libs
  }
  FF {
    set corner_libs $fast_libs
  }
  TT {
    # Typical corner (TT 0.7 V 25 C), every flavour
    set corner_libs {}
    foreach vt {LVT RVT SLVT} {
      lappend corner_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    }
  }
  default {
    puts "read_design: design_corner is $design_corner, not SS, TT or FF"
    exit 1
  }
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
