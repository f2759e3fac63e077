# ===========================================================================
# corner_libs.tcl   Cell Liberty files of one corner
# ===========================================================================

# Sourced after flow/settings.tcl, which gives the slow and fast lists. The
# flow never times at TT, so the typical list is built here the same way.

# Typical corner (TT 0.70 V 25 C), every flavour
set typical_libs {}
foreach vt {LVT RVT SLVT} {
  lappend typical_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

proc corner_libs {corner} {
  global slow_libs typical_libs fast_libs
  switch $corner {
    SS {
      return $slow_libs
    }
    TT {
      return $typical_libs
    }
    FF {
      return $fast_libs
    }
  }
  error "corner $corner is not SS, TT or FF"
}
