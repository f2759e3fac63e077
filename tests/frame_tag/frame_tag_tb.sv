// ===========================================================================
// frame_tag_tb.sv   Frame tag from accepted pairs only
// ===========================================================================

`timescale 1ns/1ps

module frame_tag_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam integer TAG_FRAME    = 30;
  localparam integer TAG_PAIR     = 3;
  localparam integer RESET_CYCLES = 12;
  localparam integer QUIET_CYCLES = 64;
  localparam integer DRAIN_LIMIT  = 2000;
  localparam integer BUS_LIMIT    = 64;
  localparam integer POLL_LIMIT   = 50;
  localparam real    DEADLINE_NS  = 20000.0;

  // The first output of a context is its second Farrow output, so it comes
  // from frame TAG_FRAME + 1. Counted from the last pair of the tagged frame:
  // 8 pairs of the next frame (7.1 ns), filter bank, FFT and selector (about
  // 26 ns to the first bin, 7 ns more to the last), slice buffer write and
  // pointer crossing (about 8 ns), six slots and at most 24 lane cycles to
  // the skid buffer plus the port (about 32 ns). That is about 80 ns, and
  // the bound allows half as much again.
  localparam real    START_BOUND_NS = 120.0;

  localparam [11:0]  STATUS      = 12'hC04;
  localparam [11:0]  CTX_ENABLE  = 12'hE60;
  localparam [11:0]  SYNC_SOURCE = 12'hE64;
  localparam [11:0]  LANE_STATUS = 12'hE6C;

  // =========================================================================
  // Ports
  // =========================================================================

  reg         adc_clk   = 1'b0;
  reg         adc_rst_n = 1'b0;
  reg  [19:0] adc_data  = 20'h00401;
  reg         adc_frame = 1'b0;

  reg         dmd_clk   = 1'b0;
  reg         dmd_rst_n = 1'b0;
  wire        out_valid;
  reg         out_ready = 1'b1;
  wire [11:0] out_i;
  wire [11:0] out_q;
  wire [2:0]  out_ctx;

  reg         hclk      = 1'b0;
  reg         hresetn   = 1'b0;
  reg         hsel      = 1'b0;
  reg  [11:0] haddr     = 12'h000;
  reg  [1:0]  htrans    = 2'b00;
  reg         hwrite    = 1'b0;
  reg  [2:0]  hsize     = 3'b010;
  reg         hready    = 1'b1;
  reg  [31:0] hwdata    = 32'h0;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;

  reg         scan_clk       = 1'b0;
  reg         test_mode      = 1'b0;
  reg         scan_en        = 1'b0;
  reg  [7:0]  scan_in        = 8'h00;
  wire [7:0]  scan_out;
  reg         occ_adc_double = 1'b0;
  reg         occ_dmd_double = 1'b0;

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

  // =========================================================================
  // Clocks
  // =========================================================================

  real adc_period  = 0.8889;
  real adc_low_ns  = 0.445;
  real adc_high_ns = 0.444;

  // Half periods are split on the 1 ps grid, so the period stays exact.
  function automatic real high_half(input real period);
    integer whole_ps;
    whole_ps  = $rtoi(period * 1000.0 + 0.5);
    high_half = (whole_ps / 2) / 1000.0;
  endfunction

  function automatic real low_half(input real period);
    integer whole_ps;
    whole_ps = $rtoi(period * 1000.0 + 0.5);
    low_half = (whole_ps - whole_ps / 2) / 1000.0;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", adc_period))
      adc_period = 0.8889;
    adc_low_ns  = low_half(adc_period);
    adc_high_ns = high_half(adc_period);
    forever begin
      #(adc_low_ns)  adc_clk = 1'b1;
      #(adc_high_ns) adc_clk = 1'b0;
    end
  end

  initial forever begin
    #0.5 dmd_clk = 1'b1;
    #0.5 dmd_clk = 1'b0;
  end

  initial forever begin
    #2.0 hclk = 1'b1;
    #2.0 hclk = 1'b0;
  end

  // =========================================================================
  // Checks
  // =========================================================================

  integer checks = 0;
  integer errors = 0;
  integer passes = 0;
  string  pass_name = "setup";

  task automatic fail(input string text);
    $display("ERROR at %0.3f ns: %s: %s", $realtime, pass_name, text);
    errors = errors + 1;
  endtask

  task automatic check(input bit good, input string text);
    checks = checks + 1;
    if (!good)
      fail(text);
  endtask

  task automatic finish_bench;
    $display("SUMMARY frame_tag: %0d passes, %0d checks, %0d errors", passes, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    #(DEADLINE_NS);
    fail("watchdog, the run did not finish");
    finish_bench;
  end

  // =========================================================================
  // Sample data
  // =========================================================================

  // Both samples of a pair are odd, so never zero.
  integer sample_count = 0;

  always @(negedge adc_clk) begin
    sample_count = sample_count + 1;
    adc_data = {10'(sample_count * 10 + 3), 10'(sample_count * 6 + 1)};
  end

  // =========================================================================
  // East port monitor
  // =========================================================================

  // Sampled at the falling edge, where out_valid is stable for the next
  // rising edge.
  reg     watching        = 1'b0;
  reg     watch_quiet     = 1'b0;
  integer quiet_hits      = 0;
  reg     output_seen     = 1'b0;
  real    first_output_ns = 0.0;
  integer outputs_seen    = 0;
  reg [2:0] first_contexts [0:5];

  always @(negedge dmd_clk) begin
    if (watching && out_valid === 1'b1) begin
      if (watch_quiet)
        quiet_hits = quiet_hits + 1;
      if (!output_seen) begin
        output_seen     = 1'b1;
        first_output_ns = $realtime;
      end
      if (outputs_seen < 6)
        first_contexts[outputs_seen] = out_ctx;
      outputs_seen = outputs_seen + 1;
    end
  end

  task automatic start_watch;
    quiet_hits   = 0;
    output_seen  = 1'b0;
    outputs_seen = 0;
    watch_quiet  = 1'b1;
    watching     = 1'b1;
  endtask

  // =========================================================================
  // AHB-Lite master
  // =========================================================================

  task automatic bus_access(input bit write, input [11:0] address, input [31:0] data,
                            output [31:0] read_data, output bit error);
    integer waits;

    // address phase
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'b010;

    // data phase
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    waits  = 0;
    while (hreadyout !== 1'b1 && waits < BUS_LIMIT) begin
      @(negedge hclk);
      waits = waits + 1;
    end
    if (waits >= BUS_LIMIT)
      fail($sformatf("no response to the access at 0x%03h", address));
    read_data = hrdata;
    error     = (hresp !== 1'b0);
    @(posedge hclk);
  endtask

  task automatic bus_write(input [11:0] address, input [31:0] data);
    reg [31:0] unused;
    bit        error;
    bus_access(1'b1, address, data, unused, error);
    check(!error, $sformatf("write of 0x%08h to 0x%03h ended in ERROR", data, address));
  endtask

  task automatic bus_read(input [11:0] address, output [31:0] data);
    bit error;
    bus_access(1'b0, address, 32'h0, data, error);
    check(!error, $sformatf("read of 0x%03h ended in ERROR", address));
  endtask

  // =========================================================================
  // Pass stimulus
  // =========================================================================

  integer pair_index      = -1000;
  real    tag_end_ns      = 0.0;
  integer quiet_reads     = 0;

  // kind 0: adc_frame high only on the pair at E5
  // kind 1: adc_frame high through the reset and E1 to E5
  // kind 2: reset pulse shorter than one adc_clk cycle, adc_frame high
  //         from two pairs before it to E5
  task automatic drive_pass(input integer kind);
    integer edge_number;

    // reset
    @(negedge adc_clk);
    if (kind == 2) begin
      adc_frame = 1'b1;
      repeat (2) @(negedge adc_clk);
    end else begin
      adc_frame = (kind == 1);
      adc_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge adc_clk);
      adc_rst_n = 1'b1;
    end

    // The short pulse falls inside the low half, so the next rising edge is
    // E1 and the pair presented here is the pair at E1.
    if (kind == 2) begin
      #(adc_low_ns * 0.3) adc_rst_n = 1'b0;
      #(adc_low_ns * 0.4) adc_rst_n = 1'b1;
    end

    // E1 to E5, then frames 0 to TAG_FRAME
    for (edge_number = 1; edge_number <= 5 + 8 * (TAG_FRAME + 1); edge_number = edge_number + 1) begin
      if (edge_number > 1)
        @(negedge adc_clk);
      pair_index = edge_number - 6;
      if (pair_index < 0)
        adc_frame = (kind != 0) || (edge_number == 5);
      else
        adc_frame = (pair_index == 8 * TAG_FRAME + TAG_PAIR);
      if (pair_index == 8 * TAG_FRAME)
        watch_quiet = 1'b0;
    end
    @(posedge adc_clk);
    tag_end_ns = $realtime;
  endtask

  // LANE_STATUS during the untagged frames
  // The poller is a process of its own, because Verilator splits a fork
  // inside a task into functions that lose its join state.
  reg polling = 1'b0;

  initial forever begin
    reg [31:0] value;
    wait (polling);
    quiet_reads = 0;
    wait (pair_index >= 0);
    while (pair_index < 8 * TAG_FRAME - 64) begin
      bus_read(LANE_STATUS, value);
      check(value[21:16] == 6'h00,
            $sformatf("LANE_STATUS running 0x%02h at pair %0d, before any tagged frame", value[21:16], pair_index));
      quiet_reads = quiet_reads + 1;
    end
    polling = 1'b0;
  end

  // =========================================================================
  // One pass
  // =========================================================================

  task automatic run_pass(input string name, input integer kind);
    reg [31:0] value;
    integer    index;
    integer    low_cycles;
    integer    cycles;
    bit        order_good;
    real       latency;
    integer    pass_checks;
    integer    pass_errors;
    reg [5:0]  running;

    pass_name   = name;
    pass_checks = checks;
    pass_errors = errors;
    pair_index  = -1000;

    polling = 1'b1;
    drive_pass(kind);
    wait (!polling);

    // no output over the untagged frames
    check(quiet_hits == 0,
          $sformatf("out_valid high in %0d dmd cycles before frame %0d", quiet_hits, TAG_FRAME));
    check(quiet_reads >= 2,
          $sformatf("only %0d LANE_STATUS reads before frame %0d", quiet_reads, TAG_FRAME));

    // start at the tagged frame
    while (!output_seen && $realtime < tag_end_ns + START_BOUND_NS)
      @(negedge dmd_clk);
    check(output_seen && first_output_ns <= tag_end_ns + START_BOUND_NS,
          $sformatf("no out_valid within %0.0f ns of frame %0d", START_BOUND_NS, TAG_FRAME));
    check(!output_seen || first_output_ns > tag_end_ns,
          $sformatf("out_valid at %0.3f ns, before the last pair of frame %0d at %0.3f ns",
                    first_output_ns, TAG_FRAME, tag_end_ns));
    latency = first_output_ns - tag_end_ns;
    bus_read(LANE_STATUS, value);
    running = value[21:16];
    check(value[21:16] == 6'h3F,
          $sformatf("LANE_STATUS running 0x%02h after frame %0d, expected 0x3f", value[21:16], TAG_FRAME));

    // first output of every context, in slot order
    cycles = 0;
    while (outputs_seen < 6 && cycles < 100) begin
      @(negedge dmd_clk);
      cycles = cycles + 1;
    end
    order_good = (outputs_seen >= 6);
    for (index = 0; index < 6; index = index + 1)
      if (order_good && first_contexts[index] != index[2:0])
        order_good = 1'b0;
    check(order_good,
          $sformatf("first outputs are not contexts 0 to 5 in order (%0d seen, %0d %0d %0d %0d %0d %0d)",
                    outputs_seen, first_contexts[0], first_contexts[1], first_contexts[2],
                    first_contexts[3], first_contexts[4], first_contexts[5]));

    // idle contexts for the next pass
    watching = 1'b0;
    bus_write(CTX_ENABLE, 32'h0);
    low_cycles = 0;
    cycles     = 0;
    while (low_cycles < QUIET_CYCLES && cycles < DRAIN_LIMIT) begin
      @(negedge dmd_clk);
      low_cycles = (out_valid === 1'b0) ? low_cycles + 1 : 0;
      cycles     = cycles + 1;
    end
    check(low_cycles >= QUIET_CYCLES,
          $sformatf("out_valid still active %0d dmd cycles after CTX_ENABLE was cleared", DRAIN_LIMIT));
    bus_read(LANE_STATUS, value);
    check(value[21:16] == 6'h00,
          $sformatf("LANE_STATUS running 0x%02h with CTX_ENABLE clear", value[21:16]));
    bus_write(CTX_ENABLE, 32'h3F);
    start_watch;
    passes = passes + 1;

    $display("%s: checked out_valid low and running 0 in %0d reads over frames 0 to %0d, running 0x%02h after frame %0d, first out_valid %0.1f ns after its last pair (bound %0.0f ns), contexts 0 to 5 first, drain, %0d checks, %0d errors",
             name, quiet_reads, TAG_FRAME - 1, running, TAG_FRAME, latency, START_BOUND_NS,
             checks - pass_checks, errors - pass_errors);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    reg [31:0] value;
    integer    polls;

    // all resets
    #40.0;
    @(negedge dmd_clk) dmd_rst_n = 1'b1;
    @(negedge hclk)    hresetn   = 1'b1;
    @(negedge adc_clk) adc_rst_n = 1'b1;

    // dmd bank out of reset
    polls = 0;
    value = 32'h3;
    while (value[1] && polls < POLL_LIMIT) begin
      bus_read(STATUS, value);
      polls = polls + 1;
    end
    check(!value[1], $sformatf("STATUS still shows the dmd domain in reset after %0d reads", polls));

    // every context syncs on the frame tag
    bus_write(SYNC_SOURCE, 32'h3F);
    bus_write(CTX_ENABLE, 32'h3F);
    bus_read(SYNC_SOURCE, value);
    check(value[5:0] == 6'h3F, $sformatf("SYNC_SOURCE reads 0x%02h", value[5:0]));
    bus_read(CTX_ENABLE, value);
    check(value[5:0] == 6'h3F, $sformatf("CTX_ENABLE reads 0x%02h", value[5:0]));
    start_watch;

    run_pass("pass a, adc_frame at E5 only", 0);
    run_pass("pass b, adc_frame through reset and E1 to E5", 1);
    run_pass("pass c, short reset, adc_frame around it to E5", 2);

    pass_name = "end";
    finish_bench;
  end

endmodule
