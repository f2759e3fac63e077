{
  "top": "verdin_ddc",
  "files": [
    "rtl/adc_front.v", "rtl/ahb_regs.v", "rtl/clk_mux.v", "rtl/ddc_input.v", "rtl/dmd_lane.v",
    "rtl/farrow.v", "rtl/fft32r.v", "rtl/fft_booth.v", "rtl/fft_csa.v", "rtl/fft_mul5793.v",
    "rtl/fft_rotate.v", "rtl/fft_saturate.v", "rtl/fft_sdf.v", "rtl/fft_split.v", "rtl/fft_stage3.v",
    "rtl/fft_stage4.v", "rtl/fft_tree15.v", "rtl/fft_twiddle.v", "rtl/gray_pointer.v", "rtl/halfband.v",
    "rtl/icg.v", "rtl/lane_sched.v", "rtl/mixer.v", "rtl/nco.v", "rtl/nco_table.v",
    "rtl/occ.v", "rtl/out_port.v", "rtl/pfb_coef.v", "rtl/pfb_history.v", "rtl/pfb_mac.v",
    "rtl/reg_transfer.v", "rtl/regs_adc.v", "rtl/regs_dmd.v", "rtl/rf_128x64.v", "rtl/rf_32x46.v",
    "rtl/scan_ports.v", "rtl/slice_buffer.v", "rtl/slice_select.v", "rtl/sync_bits.v", "rtl/sync_reset.v",
    "rtl/verdin_ddc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "adc_clk",  "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "dmd_clk",  "period_ns": 1.0,    "target_ns": 1.0},
    {"port": "hclk",     "period_ns": 4.0,    "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0,   "target_ns": 10.0}
  ],
  "reset": {"port": "adc_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dmd_rst_n", "active": "low", "sync": false},
    {"port": "hresetn",   "active": "low", "sync": true}
  ],
  "bench": {
    "top": "verdin_ddc_tb",
    "files": ["tb/verdin_ddc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset_adc", "+test=reset_dmd", "+test=reset_hclk", "+test=stopped_clock",
                 "+test=stale_request", "+test=stopped_reset", "+test=coef_sets", "+test=nco", "+test=nco_backlog",
                 "+test=overflow", "+test=occ"]
  },
  "spec": "doc/specification.rst",
  "model": "model/verdin_model.py",
  "macros": ["fakeregfile_32x46", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_lane_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
