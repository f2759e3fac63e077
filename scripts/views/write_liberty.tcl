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

# The model is written without the driving cell on the clock ports, because
# write_timing_model adds its delay to every arc of the clock.
set channel [open $views_dir/verdin_ddc_$mode.sdc r]
set constraints [read $channel]
close $channel
set drive_line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]}
set data_drive {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]}
if {[string first $drive_line $constraints] < 0} {
  error "verdin_ddc_$mode.sdc: the driving cell line has changed"
}
set constraints [string map [list $drive_line $data_drive] $constraints]
set channel [open $work_dir/liberty_${mode}_$corner.sdc w]
puts -nonewline $channel $constraints
close $channel

read_sdc $work_dir/liberty_${mode}_$corner.sdc
read_spef $views_dir/verdin_ddc_$corner.spef

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

write_timing_model -library_name $library_name -cell_name verdin_ddc $work_dir/$library_name.lib.part
file rename -force $work_dir/$library_name.lib.part $work_dir/$library_name.lib

# The delay tables are timed again flat by write_tables.tcl, which writes
# the late and early models from this one.
