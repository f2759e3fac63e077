// ===========================================================================
// scan_shift_tb.v   Pattern shifted through all eight scan chains
// ===========================================================================

`timescale 1ps/10fs

module scan_shift_tb;

  localparam integer CHAINS  = 8;
  localparam integer PATTERN = 64;

  reg        adc_clk = 1'b0;
  reg        dmd_clk = 1'b0;
  reg        hclk = 1'b0;
  reg        scan_clk = 1'b0;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg [7:0]  scan_in = 8'd0;
  reg        adc_rst_n = 1'b0;
  reg [19:0] adc_data = 20'd0;
  reg        adc_frame = 1'b0;
  reg        dmd_rst_n = 1'b0;
  reg        out_ready = 1'b1;
  reg        hresetn = 1'b0;
  reg        hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0]  htrans = 2'd0;
  reg        hwrite = 1'b0;
  reg [2:0]  hsize = 3'd0;
  reg        hready = 1'b1;
  reg [31:0] hwdata = 32'd0;
  reg        occ_adc_double = 1'b0;
  reg        occ_dmd_double = 1'b0;

  // The OCCs need their functional clocks to see scan_en.
  `include "netlist_dut.vh"

  // ---------------------------------------------------------------------------
  // Chains from the netlist, by plusargs
  // ---------------------------------------------------------------------------

  integer length    [0:CHAINS-1];
  integer inverting [0:CHAINS-1];
  integer checked   [0:CHAINS-1];
  integer wrong     [0:CHAINS-1];
  reg     sent      [0:CHAINS-1][0:16383];

  integer chain;
  integer cycle;
  integer cycles;
  integer seed = 11;
  integer failed = 0;
  integer value;
  reg [8*16-1:0] name;
  reg            expected;

  initial begin
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("chain %0d: no length given  FAIL", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = value;
      $sformat(name, "inverting%0d=%%d", chain);
      inverting[chain] = $value$plusargs(name, value) ? value : 0;
      checked[chain] = 0;
      wrong[chain] = 0;
      if (length[chain] + PATTERN > cycles)
        cycles = length[chain] + PATTERN;
    end
    if (cycles > 16384) begin
      $display("chains longer than the bench holds  FAIL");
      $display("SCAN FAIL");
      $finish;
    end

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------

    // test_mode changes with the resets asserted, which they stay.
    #20000;
    test_mode = 1'b1;
    #20000;
    scan_en = 1'b1;
    #20000;

    // Bit c enters before rising edge c and leaves a chain of length L
    // before edge c + L, inverted once per flop on the way.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          expected = sent[chain][cycle - length[chain]] ^ inverting[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected)
            wrong[chain] = wrong[chain] + 1;
        end
        sent[chain][cycle] = $random(seed);
        scan_in[chain] = sent[chain][cycle];
      end
      #2500;
      scan_clk = 1'b1;
      #5000;
      scan_clk = 1'b0;
      #2500;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong  %0s", chain, length[chain],
               inverting[chain] ? "inverting" : "not inverting", checked[chain], wrong[chain],
               wrong[chain] == 0 && checked[chain] == PATTERN ? "PASS" : "FAIL");
      if (wrong[chain] != 0 || checked[chain] != PATTERN)
        failed = failed + 1;
    end
    $display("SCAN %0s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
