# ===========================================================================
# extract.tcl   Parasitics of the final database by corner
# ===========================================================================

source flow/settings.tcl
set_thread_count $thread_count
set views_dir $::env(VIEWS_OUT)

read_db $out_dir/final.odb

# Via resistance in ohms per cut, as the sign-off takes it. The platform's
# technology LEF gives none, so extraction would count every via as 0 ohms.
set via_ohms {
  V0 0.0   V1 17.2  V2 17.2  V3 17.2  V4 11.8
  V5 11.8  V6 8.2   V7 8.2   V8 6.3   V9 6.3
}
foreach {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The platform's rules hold one process corner, so SS, TT and FF are a
# single extraction, written under each corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/verdin_ddc_SS.spef
file copy -force $views_dir/verdin_ddc_SS.spef $views_dir/verdin_ddc_TT.spef
file copy -force $views_dir/verdin_ddc_SS.spef $views_dir/verdin_ddc_FF.spef
