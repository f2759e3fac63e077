// ===========================================================================
// occ_tb.v   OCC capture pulses at the roots and at one flop each
// ===========================================================================

`timescale 1ps/10fs

// ---------------------------------------------------------------------------
// Pulse counter on one clock net
// ---------------------------------------------------------------------------

module occ_probe (
  input wire clock,
  input wire scan_en,
  input wire armed,
  input wire double
);

  parameter real    HIGH      = 444.45;
  parameter real    PERIOD    = 888.9;
  parameter real    SCAN_HIGH = 5000.0;
  parameter real    TOLERANCE = 0.5;
  parameter integer CAPTURES  = 100;
  parameter integer SHIFTS    = 4;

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
  integer captures;
  integer doubles;
  integer expected;
  integer miscounted;
  integer shifts_miscounted;
  integer capture_start;
  integer shift_start;

  initial begin
    pulses = 0;
    scan_pulses = 0;
    clipped = 0;
    spacing = 0;
    functional_in_shift = 0;
    captures = 0;
    doubles = 0;
    expected = 0;
    miscounted = 0;
    shifts_miscounted = 0;
    shift_start = 0;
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

  // Capture window, from the fall of scan_en to its rise
  always @(negedge scan_en) begin
    fall_time = $realtime;
    rises = 0;
    capture_start = pulses;
    if (armed && scan_pulses - shift_start != SHIFTS)
      shifts_miscounted = shifts_miscounted + 1;
  end

  always @(posedge scan_en) begin
    if (armed) begin
      captures = captures + 1;
      doubles = doubles + double;
      expected = expected + (double ? 2 : 1);
      if (pulses - capture_start != (double ? 2 : 1))
        miscounted = miscounted + 1;
    end
    shift_start = scan_pulses;
  end

  // A pulse belongs to the mode in force at its rising edge.
  always @(posedge clock) begin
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

  always @(negedge clock) begin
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

  task report;
    input [8*8-1:0] label;
    reg             good;
    begin
      good = captures == CAPTURES && miscounted == 0 && pulses == expected && clipped == 0 &&
             spacing == 0 && scan_pulses == CAPTURES * SHIFTS && shifts_miscounted == 0 &&
             functional_in_shift == 0;
      $display("%0s: %0d captures (%0d double), %0d of %0d pulses, %0d captures miscounted, %0d clipped, %0d off the clock period, first pulse %.1f to %.1f cycles after the fall; %0d of %0d shift pulses, %0d shifts miscounted, %0d not scan_clk  %0s",
               label, captures, doubles, pulses, expected, miscounted, clipped, spacing, earliest, latest,
               scan_pulses, CAPTURES * SHIFTS, shifts_miscounted, functional_in_shift, good ? "PASS" : "FAIL");
    end
  endtask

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

  // Root nets and flop clock pins, found in the netlist by the script
  wire adc_root;
  wire dmd_root;
  wire adc_flop;
  wire dmd_flop;
  `include "occ_nets.vh"

  reg armed = 1'b0;

  occ_probe #(.HIGH(444.45), .PERIOD(888.9), .CAPTURES(CAPTURES), .SHIFTS(SHIFTS)) adc_root_probe (
    .clock(adc_root), .scan_en(scan_en), .armed(armed), .double(occ_adc_double));
  occ_probe #(.HIGH(444.45), .PERIOD(888.9), .CAPTURES(CAPTURES), .SHIFTS(SHIFTS)) adc_flop_probe (
    .clock(adc_flop), .scan_en(scan_en), .armed(armed), .double(occ_adc_double));
  occ_probe #(.HIGH(500.0), .PERIOD(1000.0), .CAPTURES(CAPTURES), .SHIFTS(SHIFTS)) dmd_root_probe (
    .clock(dmd_root), .scan_en(scan_en), .armed(armed), .double(occ_dmd_double));
  occ_probe #(.HIGH(500.0), .PERIOD(1000.0), .CAPTURES(CAPTURES), .SHIFTS(SHIFTS)) dmd_flop_probe (
    .clock(dmd_flop), .scan_en(scan_en), .armed(armed), .double(occ_dmd_double));

  // ---------------------------------------------------------------------------
  // Protocol
  // ---------------------------------------------------------------------------

  integer seed = 7;
  integer capture;
  integer shift;

  task scan_pulse;
    begin
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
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
      for (shift = 0; shift < SHIFTS; shift = shift + 1)
        scan_pulse;

      // capture, with the fall at a varying phase of both clocks
      #($unsigned($random(seed)) % 2000);
      scan_en = 1'b0;
      #20000;
      scan_pulse;
      #($unsigned($random(seed)) % 10000 + 20000);
      scan_en = 1'b1;
      #2000;
    end

    adc_root_probe.report("adc root");
    adc_flop_probe.report("adc flop");
    dmd_root_probe.report("dmd root");
    dmd_flop_probe.report("dmd flop");
    $finish;
  end

endmodule
