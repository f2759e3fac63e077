# ===========================================================================
# write_liberty.tcl   Timing model of the block for one mode and corner
# ===========================================================================

# write_timing_model gives the pins, the setup, hold and clock tree arcs and
# the load index of each delay table, into the work folder.

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

set mode         $::env(VIEWS_MODE)
set corner       $::env(VIEWS_CORNER)
set views_dir    $::env(VIEWS_OUT)
set work_dir     $views_dir/work
set library_name verdin_ddc_${mode}_$corner
file mkdir $work_dir

# ---------------------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------------------

# The first library read sets the model's units and nominal conditions, so
# the cells go before the register files' typical view.
source scripts/corner_libs.tcl
set corner_libs [corner_libs $corner]
foreach library [concat $corner_libs $macro_libs] {
  read_liberty $library
}

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

read_db $out_dir/final.odb
read_spef $views_dir/verdin_ddc_$corner.spef

source scripts/views/model_sdc.tcl
write_model_sdc $views_dir $mode $corner $work_dir/liberty_${mode}_$corner.sdc
read_sdc $work_dir/liberty_${mode}_$corner.sdc
read_spef $views_dir/verdin_ddc_$corner.spef

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

write_timing_model -library_name $library_name -cell_name verdin_ddc $work_dir/$library_name.lib.part
file rename -force $work_dir/$library_name.lib.part $work_dir/$library_name.lib

# The delay tables are timed again flat by write_tables.tcl, which writes
# the late and early models from this one.
