# =============================================================================
# crossings.sdc   Bounds on clock-domain crossings and asynchronous inputs
# =============================================================================

# Every bound ignores clock latency and drops the hold check, because the
# clocks at either end are asynchronous. The coefficient and slice register
# files need no bound, since their Liberty has no arc from write to read clock.

# In shift every domain runs on scan_clk, so the hold cuts on the transfer,
# status and slice buffer paths fall inside one clock there. No such path is
# captured in shift. Each ends either on the D pin of a scan flop, whose SE
# is scan_en and selects SI, or on a synchronizer first stage, which is kept
# out of the chains and drives only the next stage's D pin. The script
# shift_hold_cuts.tcl proves this on the netlist for every pin that a hold
# cut from a register ends on, as these constraints make the cuts.

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# adc_rst_n and dmd_rst_n reach only the asynchronous clear of their reset
# synchronizer, so release is bounded to one adc_clk cycle at those flops.
set adc_reset_sync [get_cells u_adc_rst_sync.rst_sync*]
set dmd_reset_sync [get_cells u_dmd_rst_sync.rst_sync*]
set_max_delay 800 -ignore_clock_latency -from [get_ports adc_rst_n] -to $adc_reset_sync
set_false_path -hold -from [get_ports adc_rst_n] -to $adc_reset_sync
set_max_delay 800 -ignore_clock_latency -from [get_ports dmd_rst_n] -to $dmd_reset_sync
set_false_path -hold -from [get_ports dmd_rst_n] -to $dmd_reset_sync

# -----------------------------------------------------------------------------
# Register transfers, hclk to the adc and dmd banks and back
# -----------------------------------------------------------------------------

# Request and acknowledgement, each beside its transfer tag, enter three-flop
# synchronizers. The bound keeps each within one adc_clk cycle of its launch.
set transfer_sync [get_cells {u_regs.u_*_transfer.u_request_sync.sync_first*
                              u_regs.u_*_transfer.u_ack_sync.sync_first*}]
set_max_delay 800 -ignore_clock_latency -to $transfer_sync
set_false_path -hold -to $transfer_sync

# Address, data and direction are held while the request is high, and read
# data while the acknowledgement is high. Neither is used until the handshake
# has passed three synchronizer stages, so two adc_clk cycles is a safe bound.
# The held registers take the names of the ports they drive (bank_* and
# read_data). Each bound ends on D pins, because these registers also sit in
# the scan chains, whose shift paths keep their hold checks. The bank side's
# busy flag reads the held address through the bank decode while it is high,
# and the hclk side changes the address only after the acknowledgement, and
# so busy, has fallen. It takes the same bound.
set held_request [get_cells -filter "ref_name =~ *DF*" {u_regs.u_*_transfer.bank_addr*
                                                       u_regs.u_*_transfer.bank_data*
                                                       u_regs.u_*_transfer.bank_write*}]
set bank_flops   [get_cells -filter "ref_name =~ *DF*" {u_regs.u_adc_bank.* u_regs.u_dmd_bank.*
                                                       u_regs.u_*_transfer.read_data*
                                                       u_regs.u_*_transfer.ack*
                                                       u_regs.u_*_transfer.busy*}]
set bank_inputs  [get_pins -of_objects $bank_flops -filter "name == D"]
set_max_delay 1600 -ignore_clock_latency -from $held_request -to $bank_inputs
set_false_path -hold -from $held_request -to $bank_inputs

# Read data into the hclk response register
set held_read    [get_cells -filter "ref_name =~ *DF*" u_regs.u_*_transfer.read_data*]
set read_inputs  [get_pins -of_objects [get_cells -filter "ref_name =~ *DF*" u_regs.hrdata*] -filter "name == D"]
set_max_delay 1600 -ignore_clock_latency -from $held_read -to $read_inputs
set_false_path -hold -from $held_read -to $read_inputs

# -----------------------------------------------------------------------------
# Status into hclk
# -----------------------------------------------------------------------------

# Reset status of both domains and the active coefficient set, synchronized
# by three hclk flops.
set status_sync [get_cells u_regs.u_status_sync.sync_first*]
set_max_delay 800 -ignore_clock_latency -to $status_sync
set_false_path -hold -to $status_sync

# -----------------------------------------------------------------------------
# Slice buffer, adc to dmd and back
# -----------------------------------------------------------------------------

# Gray pointers, clear flags and reset status of each side. One adc_clk cycle
# keeps the skew between pointer bits below the writer's period, so the reader
# never samples two steps of the code at once.
set slice_sync [get_cells {u_slices.u_read_state_sync.sync_first*
                           u_slices.u_write_state_sync.sync_first*}]
set_max_delay 800 -ignore_clock_latency -to $slice_sync
set_false_path -hold -to $slice_sync

# -----------------------------------------------------------------------------
# OCC control
# -----------------------------------------------------------------------------

# scan_en meets the functional clock in each OCC's synchronizer. The path
# exists in shift, where both clocks run, and the bound counts the 4 ns
# south budget at the pin.
set occ_scan_sync [get_cells u_occ_*.u_scan_en_sync.sync_first*]
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to $occ_scan_sync
set_false_path -hold -from [get_ports scan_en] -to $occ_scan_sync

# test_mode changes only while all three resets are asserted, so it is static
# at the OCC control flops that run on the functional clock in shift.
set occ_control [get_cells {u_occ_*.count* u_occ_*.open*}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports test_mode] -to $occ_control
set_false_path -hold -from [get_ports test_mode] -to $occ_control

# occ_adc_double and occ_dmd_double are static during a test and sampled only
# when an OCC arms, at least three functional cycles after scan_en falls.
set_max_delay 5000 -ignore_clock_latency -from [get_ports occ_adc_double] -to [get_cells u_occ_adc.double_sampled*]
set_false_path -hold -from [get_ports occ_adc_double] -to [get_cells u_occ_adc.double_sampled*]
set_max_delay 5000 -ignore_clock_latency -from [get_ports occ_dmd_double] -to [get_cells u_occ_dmd.double_sampled*]
set_false_path -hold -from [get_ports occ_dmd_double] -to [get_cells u_occ_dmd.double_sampled*]
