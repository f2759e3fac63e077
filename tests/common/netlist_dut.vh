// ===========================================================================
// netlist_dut.vh   Netlist under test for the OCC, X and scan benches
// ===========================================================================

// Included inside a bench module, which declares every input of verdin_ddc
// first under the port's own name and width, as a reg or a wire. This file
// adds the outputs, the three functional clocks at their nominal periods in
// ps, and the instance dut.

  wire        out_valid;
  wire [11:0] out_i;
  wire [11:0] out_q;
  wire [2:0]  out_ctx;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire [7:0]  scan_out;

  always #444.45 adc_clk = ~adc_clk;
  always #500 dmd_clk = ~dmd_clk;
  always #2000 hclk = ~hclk;

  verdin_ddc dut (
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .adc_data       (adc_data),
    .adc_frame      (adc_frame),
    .dmd_clk        (dmd_clk),
    .dmd_rst_n      (dmd_rst_n),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_i          (out_i),
    .out_q          (out_q),
    .out_ctx        (out_ctx),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .occ_adc_double (occ_adc_double),
    .occ_dmd_double (occ_dmd_double)
  );
