# ===========================================================================
# settings.tcl   Flow settings of verdin_ddc by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and platform
# ---------------------------------------------------------------------------

set design          verdin_ddc
set out_dir         $::env(FLOW_OUT)
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set lef_dir         $platform_dir/lef

set macro_masters   {fakeregfile_32x46 fakeregfile_128x64}
set macro_libs      [list $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeregfile_128x64.lib]
set macro_lefs      [list $lef_dir/fakeregfile_32x46.lef $lef_dir/fakeregfile_128x64.lef]

set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs       [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Slow corner (SS 0.63 V 100 C), every flavour
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Cells that no stage may add
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQNx2_* DFFLQNx3_*
}

set thread_count    $::env(THREADS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Flops come from LVT alone, so that every one maps to DFFHQNx1_ASAP7_75t_L
set flop_lib        $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_period_ps 889
set abc_driver      BUFx2_ASAP7_75t_L
set abc_load_ff     3.898
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set lcu_map         $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set scan_pairs {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_keep_modules {sync_reset occ}
set scan_keep_register sync_first

set core_utilization 0.46
set hold_reserve     0.03
set core_aspect      1.6
set core_margin      1.08
set site_name        asap7sc7p5t

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25
set macro_halo       2.16
set hold_strip       2.7

set west_share       0.45
set east_share       0.35

set pin_track        {0.012 0.048}
set pin_layer_side   M4
set pin_layer_top    M5

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width       0.018
set rail_pitch       0.54
set m5_strap         {0.12 0.072 5.4 0.3}
set m6_strap         {0.288 0.096 5.4 0.513}
set m7_strap         {0.544 0.48 10.8 2.0}
set macro_m5_strap   {0.12 0.072 2.16 0.6}
set m6_m7_cut_pitch  {0.078 0.078}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Clock nets start on M4, because adc_clk and dmd_clk enter on the side
# pin layer. The tree itself is estimated on M5.
set place_headroom      0.10
set signal_layers       M2-M7
set clock_layers        M4-M6
set layer_adjustment    0.25
set buffer_cell         BUFx2_ASAP7_75t_L
set place_repair_passes 300

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Fast corner (FF 0.77 V 0 C), for hold from the clock tree on
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# Clock cells ahead of the trees and the port buffers
set occ_gate_master        ICGx4_ASAP7_75t_SL
set occ_root_master        OR2x6_ASAP7_75t_SL
set clock_gate_master      ICGx2_ASAP7_75t_SL
set port_clock_buffer      BUFx16f_ASAP7_75t_SL
set arming_buffer          BUFx8_ASAP7_75t_R

# scan_clk runs from the south pin to the two OCC scan gates, which sit at
# their roots, and to the hclk mux on chains of these repeaters
set scan_clock_buffer      BUFx12f_ASAP7_75t_SL
set scan_clock_pitch       50

set clock_wire_layer       M5
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size     20
set clock_cluster_diameter 50
# The far history files' last repeater drove 40 um of wire to the two 25 fF
# pins, which cost 64 ps at 163 ps of slew, so they arrived up to 36 ps after
# the median adc flop. Each chain now ends at its pins, and with 50 um
# stages the farthest file arrives 14 ps after that flop.
# The coefficient files' write clocks are aimed at the hclk bank's median
# rather than ahead of it. The near files' branches are short, and with a
# 40 ps goal they and their write enable flops came up to 32 ps ahead of
# the bank, which put the domain at 60.3 ps of skew (route-9).
set macro_clock_leads      {adc_root 40 dmd_root 40 hclk_root 0}
set macro_clock_window     6
set macro_root_buffer      BUFx16f_ASAP7_75t_SL
set macro_branch_buffer    BUFx12f_ASAP7_75t_SL
set macro_pad_buffer       BUFx4_ASAP7_75t_SL
set macro_pad_step         14
set macro_repeater_pitch   50
set macro_leaf_buffer      BUFx4_ASAP7_75t_SL
set macro_skew_limit       55
set macro_rounds           10
set file_flop_roots        {hclk_root}

# A register tree is delayed where its files cannot lead it by the given
# lead, up to an insertion cap 5 ps under the target of its clock at the
# tree stage. The coefficient files may lag the hclk bank by 40 ps: their
# write paths have over 1.4 ns of setup slack, so hold buffers protect
# them, while ten pads at the hclk root for the full lead made capture's
# hold at the north ports 8 ps worse than func's, which the flow does not
# time. hclk has no insertion limit.
set tree_pad_caps          {adc_root 295 dmd_root 315 hclk_root 400}
set tree_pad_leads         {adc_root 40 dmd_root 40 hclk_root -40}
set tree_pad_buffer        BUFx12f_ASAP7_75t_SL
set tree_pad_step          20

# Distant sinks and wide leaves
set clock_reach_limit      100
set clock_span_limit       90
set clock_group_size       40
set clock_split_buffer     BUFx4_ASAP7_75t_SL

# Useful skew of the NCO frequency words
set useful_skew_gates      u_lane.u_nco.g_context*.u_control_gate*
set useful_skew_buffer     BUFx4_ASAP7_75t_SL
set useful_skew_step       18
set useful_skew_max_buffers 4

# Repair margins. In route-4, route-5 and route-7 the flow's figures after
# the second ECO equalled the sign-off's to 0.1 ps in func, and capture's
# hold at FF came 0.9 ps lower, because the flow times capture's port
# budgets with func's clocks. The sign-off targets are +20 ps of setup at SS
# and +15 ps of hold at FF, which leave about 10 ps for a chip top that
# times the block flat (hold inside a block reads 4 to 6 ps worse there).
# Each margin is its target plus 2 ps for capture and rounding.
set cts_repair_passes      1000
set hold_cells             {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set setup_margin           22
set hold_margin            17
set hold_utilization       70

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set congestion_iterations 50
set route_repair_passes   300
set route_end_iteration   64
set rcx_rules             $platform_dir/rcx_patterns.rules

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Scan output port buffers of the ECO, and the reach around each changed
# cell within which the ECO stages route their neighbours' nets again
set port_output_buffer    BUFx4_ASAP7_75t_R
set eco_neighbour_reach   1.0

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

# The placer fills each gap with cells of its neighbours' threshold flavour.
set fill_cells            {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
