// ===========================================================================
// xprop_tb.v   Unknowns on control outputs after reset
// ===========================================================================

`timescale 1ps/10fs

// ---------------------------------------------------------------------------
// Known-value counter on one output
// ---------------------------------------------------------------------------

module xprop_probe (
  input wire clk,
  input wire value,
  input wire sampled
);

  integer samples;
  integer unknown;
  real    first_unknown;

  initial begin
    samples = 0;
    unknown = 0;
  end

  always @(posedge clk) begin
    if (sampled) begin
      samples = samples + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown == 0)
          first_unknown = $realtime;
        unknown = unknown + 1;
      end
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------

module xprop_tb;

  localparam real RESET_PS   = 200000.0;
  localparam real IDLE_PS    = 400000.0;
  localparam real TRAFFIC_PS = 3000000.0;

  reg adc_clk = 1'b0;
  reg dmd_clk = 1'b0;
  reg hclk = 1'b0;
  reg scan_clk = 1'b0;
  reg adc_rst_n = 1'b0;
  reg dmd_rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg checking = 1'b0;

  reg        hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0]  htrans = 2'd0;
  reg        hwrite = 1'b0;
  reg [31:0] hwdata = 32'd0;
  reg [19:0] adc_data = 20'd0;
  reg        adc_frame = 1'b0;
  reg        out_ready = 1'b1;
  reg [2:0]  hsize = 3'd2;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg [7:0]  scan_in = 8'd0;
  reg        occ_adc_double = 1'b0;
  reg        occ_dmd_double = 1'b0;

  // The bus runs back to back: each transfer waits for the last one's
  // hreadyout.
  wire       hready;

  `include "netlist_dut.vh"
  assign hready = hreadyout;

  always #5000 scan_clk = ~scan_clk;

  // ---------------------------------------------------------------------------
  // Outputs, each sampled on its own clock
  // ---------------------------------------------------------------------------

  xprop_probe valid_probe  (.clk(dmd_clk), .value(out_valid), .sampled(checking));
  xprop_probe ready_probe  (.clk(hclk),    .value(hreadyout), .sampled(checking));
  xprop_probe resp_probe   (.clk(hclk),    .value(hresp),     .sampled(checking));
  // out_ctx only counts while out_valid is high
  xprop_probe ctx_probe    (.clk(dmd_clk), .value(^out_ctx),  .sampled(checking && out_valid === 1'b1));

  genvar chain;
  generate
    for (chain = 0; chain < 8; chain = chain + 1) begin : g_scan
      xprop_probe scan_probe (.clk(hclk), .value(scan_out[chain]), .sampled(checking));
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Bus transfers, one at a time
  // ---------------------------------------------------------------------------

  reg [31:0] read_data;
  reg        bus_error;

  task transfer;
    input        write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = write;
      haddr = address;
      @(posedge hclk);
      while (hreadyout !== 1'b1)
        @(posedge hclk);
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = data;
      @(posedge hclk);
      while (hreadyout !== 1'b1)
        @(posedge hclk);
      read_data = hrdata;
      bus_error = hresp;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset, idle, then traffic through every context
  // ---------------------------------------------------------------------------

  integer failed;

  task report;
    input [8*9-1:0] name;
    input integer   samples;
    input integer   unknown;
    input real      first_unknown;
    begin
      if (samples == 0)
        $display("%0s: never sampled  FAIL", name);
      else if (unknown == 0)
        $display("%0s: %0d samples, none unknown  PASS", name, samples);
      else
        $display("%0s: %0d samples, %0d unknown, first at %.1f ns  FAIL", name, samples, unknown,
                 first_unknown / 1000.0);
      if (samples == 0 || unknown != 0)
        failed = failed + 1;
    end
  endtask

  initial begin
    failed = 0;

    // Checking starts half way through the reset, once it has reached every flop.
    #(RESET_PS / 2);
    checking = 1'b1;
    #(RESET_PS / 2);
    @(negedge adc_clk);
    adc_rst_n = 1'b1;
    @(negedge dmd_clk);
    dmd_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    #(IDLE_PS);

    // The register files still hold X, so the samples are unknown, but the
    // lane's control must not be.
    transfer(1'b0, 12'hC00, 32'd0);
    $display("ID read: %h, hresp %b", read_data, bus_error);
    if (read_data !== 32'h56444301 || bus_error !== 1'b0)
      failed = failed + 1;
    transfer(1'b1, 12'hE60, 32'h3F);
    transfer(1'b1, 12'hE68, 32'h3F);
    $display("contexts enabled and synced, hresp %b", bus_error);
    if (bus_error !== 1'b0)
      failed = failed + 1;
    #(TRAFFIC_PS);

    report("out_valid", valid_probe.samples, valid_probe.unknown, valid_probe.first_unknown);
    report("hreadyout", ready_probe.samples, ready_probe.unknown, ready_probe.first_unknown);
    report("hresp", resp_probe.samples, resp_probe.unknown, resp_probe.first_unknown);
    report("out_ctx", ctx_probe.samples, ctx_probe.unknown, ctx_probe.first_unknown);
    report("scan_out0", g_scan[0].scan_probe.samples, g_scan[0].scan_probe.unknown, g_scan[0].scan_probe.first_unknown);
    report("scan_out1", g_scan[1].scan_probe.samples, g_scan[1].scan_probe.unknown, g_scan[1].scan_probe.first_unknown);
    report("scan_out2", g_scan[2].scan_probe.samples, g_scan[2].scan_probe.unknown, g_scan[2].scan_probe.first_unknown);
    report("scan_out3", g_scan[3].scan_probe.samples, g_scan[3].scan_probe.unknown, g_scan[3].scan_probe.first_unknown);
    report("scan_out4", g_scan[4].scan_probe.samples, g_scan[4].scan_probe.unknown, g_scan[4].scan_probe.first_unknown);
    report("scan_out5", g_scan[5].scan_probe.samples, g_scan[5].scan_probe.unknown, g_scan[5].scan_probe.first_unknown);
    report("scan_out6", g_scan[6].scan_probe.samples, g_scan[6].scan_probe.unknown, g_scan[6].scan_probe.first_unknown);
    report("scan_out7", g_scan[7].scan_probe.samples, g_scan[7].scan_probe.unknown, g_scan[7].scan_probe.first_unknown);
    $display("XPROP %0s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
