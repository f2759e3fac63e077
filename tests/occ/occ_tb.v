// ===========================================================================
// occ_tb.v   OCC capture pulses at the netlist clock roots
// ===========================================================================

`timescale 1ps/10fs

// ---------------------------------------------------------------------------
// Pulse counter on one root
// ---------------------------------------------------------------------------

module occ_probe (
  input wire root,
  input wire scan_en,
  input wire armed
);

  parameter real HIGH      = 444.45;
  parameter real PERIOD    = 888.9;
  parameter real SCAN_HIGH = 5000.0;
  parameter real TOLERANCE = 0.5;

  real    fall_time;
  real    rise_time;
  real    last_rise;
  real    first_delay;
  real    earliest;
  real    latest;
  reg     rise_in_shift;
  integer rises;
  integer pulses;
  integer scan_pulses;
  integer clipped;
  integer spacing;
  integer functional_in_shift;

  initial begin
    pulses = 0;
    scan_pulses = 0;
    clipped = 0;
    spacing = 0;
    functional_in_shift = 0;
    earliest = 1.0e9;
    latest = 0.0;
  end

  function off;
    input real measured;
    input real expected;
    begin
      off = measured - expected > TOLERANCE || expected - measured > TOLERANCE;
    end
  endfunction

  always @(negedge scan_en) begin
    fall_time = $realtime;
    rises = 0;
  end

  // A pulse belongs to the mode in force at its rising edge.
  always @(posedge root) begin
    rise_in_shift = scan_en;
    rise_time = $realtime;
    if (armed && !scan_en) begin
      if (rises == 0) begin
        first_delay = ($realtime - fall_time) / PERIOD;
        earliest = first_delay < earliest ? first_delay : earliest;
        latest = first_delay > latest ? first_delay : latest;
      end else if (off($realtime - last_rise, PERIOD)) begin
        spacing = spacing + 1;
      end
      last_rise = $realtime;
      rises = rises + 1;
    end
  end

  always @(negedge root) begin
    if (armed && rise_in_shift) begin
      scan_pulses = scan_pulses + 1;
      if (off($realtime - rise_time, SCAN_HIGH))
        functional_in_shift = functional_in_shift + 1;
    end else if (armed) begin
      pulses = pulses + 1;
      if (off($realtime - rise_time, HIGH))
        clipped = clipped + 1;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------

module occ_tb;

  localparam integer CAPTURES  = 100;
  localparam integer SHIFTS    = 4;
  localparam real    SCAN_HALF = 5000.0;

  reg        adc_clk = 1'b0;
  reg        dmd_clk = 1'b0;
  reg        hclk = 1'b0;
  reg        scan_clk = 1'b0;
  reg        adc_rst_n = 1'b0;
  reg        dmd_rst_n = 1'b0;
  reg        hresetn = 1'b0;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg        occ_adc_double = 1'b0;
  reg        occ_dmd_double = 1'b0;
  reg [19:0] adc_data = 20'd0;
  reg        adc_frame = 1'b0;
  reg        out_ready = 1'b1;
  reg        hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0]  htrans = 2'd0;
  reg        hwrite = 1'b0;
  reg [2:0]  hsize = 3'd0;
  reg        hready = 1'b1;
  reg [31:0] hwdata = 32'd0;
  reg [7:0]  scan_in = 8'd0;

  `include "netlist_dut.vh"

  // Root nets, found in the netlist by the script
  wire adc_root;
  wire dmd_root;
  `include "occ_roots.vh"

  reg armed = 1'b0;

  occ_probe #(.HIGH(444.45), .PERIOD(888.9)) adc_probe (.root(adc_root), .scan_en(scan_en), .armed(armed));
  occ_probe #(.HIGH(500.0), .PERIOD(1000.0)) dmd_probe (.root(dmd_root), .scan_en(scan_en), .armed(armed));

  // ---------------------------------------------------------------------------
  // Protocol
  // ---------------------------------------------------------------------------

  integer seed = 7;
  integer capture;
  integer shift;
  integer adc_expected = 0;
  integer dmd_expected = 0;
  integer adc_miscount = 0;
  integer dmd_miscount = 0;
  integer adc_doubles = 0;
  integer dmd_doubles = 0;
  integer adc_before;
  integer dmd_before;
  integer adc_scan_before;
  integer dmd_scan_before;
  integer scan_miscount = 0;

  task scan_pulse;
    begin
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
  endtask

  task report;
    input [8*3-1:0] domain;
    input integer   expected;
    input integer   miscount;
    input integer   doubles;
    input integer   pulses;
    input integer   clipped;
    input integer   spacing;
    input integer   scan_pulses;
    input integer   functional_in_shift;
    input real      earliest;
    input real      latest;
    reg             good;
    begin
      good = miscount == 0 && clipped == 0 && spacing == 0 && functional_in_shift == 0 &&
             pulses == expected && scan_pulses == CAPTURES * SHIFTS && scan_miscount == 0;
      $display("%0s: %0d captures (%0d double), %0d of %0d pulses, %0d captures miscounted, %0d clipped, %0d off the clock period, first pulse %.1f to %.1f cycles after the fall; %0d of %0d shift pulses, %0d not scan_clk  %0s",
               domain, CAPTURES, doubles, pulses, expected, miscount, clipped, spacing, earliest, latest,
               scan_pulses, CAPTURES * SHIFTS, functional_in_shift, good ? "PASS" : "FAIL");
    end
  endtask

  initial begin
    // test_mode 0 fills each OCC's window register, then changes in reset
    #20000;
    test_mode = 1'b1;
    #20000;
    scan_en = 1'b1;
    #20000;
    armed = 1'b1;

    for (capture = 0; capture < CAPTURES; capture = capture + 1) begin
      occ_adc_double = capture >= CAPTURES / 2;
      occ_dmd_double = capture < CAPTURES / 2;

      adc_scan_before = adc_probe.scan_pulses;
      dmd_scan_before = dmd_probe.scan_pulses;
      for (shift = 0; shift < SHIFTS; shift = shift + 1)
        scan_pulse;
      if (adc_probe.scan_pulses - adc_scan_before != SHIFTS || dmd_probe.scan_pulses - dmd_scan_before != SHIFTS)
        scan_miscount = scan_miscount + 1;

      // capture, with the fall at a varying phase of both clocks
      #($unsigned($random(seed)) % 2000);
      adc_before = adc_probe.pulses;
      dmd_before = dmd_probe.pulses;
      scan_en = 1'b0;
      #20000;
      scan_pulse;
      #($unsigned($random(seed)) % 10000 + 20000);
      scan_en = 1'b1;

      adc_expected = adc_expected + (occ_adc_double ? 2 : 1);
      dmd_expected = dmd_expected + (occ_dmd_double ? 2 : 1);
      adc_doubles = adc_doubles + occ_adc_double;
      dmd_doubles = dmd_doubles + occ_dmd_double;
      if (adc_probe.pulses - adc_before != (occ_adc_double ? 2 : 1))
        adc_miscount = adc_miscount + 1;
      if (dmd_probe.pulses - dmd_before != (occ_dmd_double ? 2 : 1))
        dmd_miscount = dmd_miscount + 1;
      #2000;
    end

    report("adc", adc_expected, adc_miscount, adc_doubles, adc_probe.pulses, adc_probe.clipped,
           adc_probe.spacing, adc_probe.scan_pulses, adc_probe.functional_in_shift,
           adc_probe.earliest, adc_probe.latest);
    report("dmd", dmd_expected, dmd_miscount, dmd_doubles, dmd_probe.pulses, dmd_probe.clipped,
           dmd_probe.spacing, dmd_probe.scan_pulses, dmd_probe.functional_in_shift,
           dmd_probe.earliest, dmd_probe.latest);
    $finish;
  end

endmodule
