# ===========================================================================
# model_sdc.tcl   Mode constraints for writing the block's timing models
# ===========================================================================

# Sourced by write_liberty.tcl and write_tables.tcl. The models are written
# without the driving cell on the clock ports, because write_timing_model
# adds its delay to every arc of the clock, so the clock ports keep an ideal
# edge and only the data inputs keep the standalone constraints' driver.

# Copy of the standalone SDC of the mode and corner with the driving cell on
# the data inputs alone, written to out_file
proc write_model_sdc {views_dir mode corner out_file} {
  set channel [open $views_dir/verdin_ddc_${mode}_$corner.sdc r]
  set constraints [read $channel]
  close $channel
  set drive_line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]}
  set data_drive {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]}
  if {[string first $drive_line $constraints] < 0} {
    error "verdin_ddc_${mode}_$corner.sdc: the driving cell line has changed"
  }
  set constraints [string map [list $drive_line $data_drive] $constraints]
  set channel [open $out_file w]
  puts -nonewline $channel $constraints
  close $channel
}
