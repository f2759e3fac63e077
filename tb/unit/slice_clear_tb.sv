// ===========================================================================
// slice_clear_tb.sv   Slice buffer clear with the other side's clock stopped
// ===========================================================================

`timescale 1ps/1ps

module slice_clear_tb;

  // -------------------------------------------------------------------------
  // Clocks, each gated while low
  // -------------------------------------------------------------------------

  reg adc_free = 1'b0;
  reg dmd_free = 1'b0;
  reg adc_run  = 1'b1;
  reg dmd_run  = 1'b1;
  reg adc_gate = 1'b1;
  reg dmd_gate = 1'b1;

  always #444 adc_free = ~adc_free;
  always #500 dmd_free = ~dmd_free;

  always @(negedge adc_free) adc_gate <= adc_run;
  always @(negedge dmd_free) dmd_gate <= dmd_run;

  wire adc_clk = adc_free & adc_gate;
  wire dmd_clk = dmd_free & dmd_gate;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  reg         wr_rst   = 1'b1;
  reg         rd_rst   = 1'b1;
  reg         sw_valid = 1'b0;
  reg         sw_first = 1'b0;
  reg  [63:0] sw_data  = 64'd0;
  wire [15:0] drop_count;
  wire        rd_valid;
  wire [63:0] rd_data;
  reg         rd_ready = 1'b1;

  slice_buffer dut (
    .wr_clk     (adc_clk),
    .wr_rst     (wr_rst),
    .sw_valid   (sw_valid),
    .sw_first   (sw_first),
    .sw_data    (sw_data),
    .drop_count (drop_count),
    .rd_clk     (dmd_clk),
    .rd_rst     (rd_rst),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_ready   (rd_ready)
  );

  // -------------------------------------------------------------------------
  // Writer, three-word frames with a random gap
  // -------------------------------------------------------------------------

  int frame_id = 0;
  int word     = 3;
  int gap      = 0;

  always @(negedge adc_clk) begin
    sw_valid <= 1'b0;
    sw_first <= 1'b0;
    if (word < 3) begin
      sw_valid <= 1'b1;
      sw_first <= (word == 0);
      sw_data  <= {32'd0, frame_id[23:0], 6'd0, word[1:0]};
      word     <= word + 1;
      if (word == 2)
        frame_id <= frame_id + 1;
    end else if (gap > 0) begin
      gap <= gap - 1;
    end else begin
      word <= 0;
      gap  <= $urandom_range(1, 9);
    end
  end

  // -------------------------------------------------------------------------
  // Reader checks
  // -------------------------------------------------------------------------

  reg  ready_random = 1'b0;
  int  ready_percent = 100;

  always @(negedge dmd_clk)
    rd_ready <= ready_random ? ($urandom_range(0, 99) < ready_percent) : 1'b1;

  int  stale_from;
  bit  checking = 1'b0;
  int  expect_word;
  int  last_id;
  int  delivered;
  int  stale;
  int  broken;

  always @(posedge dmd_clk) begin
    if (!rd_rst && rd_valid && rd_ready && checking) begin
      int id;
      int index;
      id    = rd_data[31:8];
      index = rd_data[1:0];
      // frame order is checked from the first frame start seen
      if (expect_word < 0 && index == 0)
        expect_word = 0;
      if (id < stale_from)
        stale++;
      else if (expect_word < 0)
        ;
      else if (index != expect_word || (index == 0 && id <= last_id) || (index != 0 && id != last_id))
        broken++;
      if (index == 2)
        delivered++;
      last_id = id;
      if (expect_word >= 0)
        expect_word = (index + 1) % 3;
    end
  end

  // -------------------------------------------------------------------------
  // Trials
  // -------------------------------------------------------------------------

  int trials;
  int seed;
  int failures;
  int failed_trials;
  int stale_total;
  int broken_total;
  int stuck_total;
  int trial;
  bit no_stop;
  int side_trials [2] = '{0, 0};
  int side_failed [2] = '{0, 0};

  task automatic adc_cycles(input int count);
    repeat (count) @(negedge adc_free);
  endtask

  task automatic reset_side(input int side, input int cycles);
    if (side == 0) begin
      @(negedge adc_clk) wr_rst = 1'b1;
      repeat (cycles) @(negedge adc_clk);
      wr_rst = 1'b0;
    end else begin
      @(negedge dmd_clk) rd_rst = 1'b1;
      repeat (cycles) @(negedge dmd_clk);
      rd_rst = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("trials=%d", trials))
      trials = 300;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    no_stop = $test$plusargs("no_stop");
    failures      = 0;
    failed_trials = 0;
    stale_total   = 0;
    broken_total  = 0;
    stuck_total   = 0;

    // both sides out of reset once
    adc_cycles(20);
    fork
      begin @(negedge adc_clk) wr_rst = 1'b0; end
      begin @(negedge dmd_clk) rd_rst = 1'b0; end
    join

    for (trial = 0; trial < trials; trial++) begin
      int  side;
      int  delivered_before;
      int  drops_before;
      int  trial_failures;

      // both sides reset with both clocks running
      fork
        reset_side(0, 10);
        reset_side(1, 10);
      join
      adc_cycles(100);

      // traffic with a slow reader, so the buffer holds words
      ready_random  = 1'b1;
      ready_percent = $urandom_range(20, 90);
      adc_cycles($urandom_range(200, 900));

      // one side resets while the other side's clock is stopped
      side = $urandom_range(0, 1);
      adc_cycles($urandom_range(0, 3));
      if (!no_stop) begin
        if (side == 0) dmd_run = 1'b0; else adc_run = 1'b0;
      end
      stale_from = frame_id;
      adc_cycles($urandom_range(0, 30));
      if ($urandom_range(0, 3) == 0) begin
        // restart during the reset
        fork
          reset_side(side, $urandom_range(5, 20));
          begin adc_cycles($urandom_range(0, 20)); adc_run = 1'b1; dmd_run = 1'b1; end
        join
      end else begin
        reset_side(side, $urandom_range(5, 20));
        stale_from = frame_id;
        adc_cycles($urandom_range(0, 120));
        adc_run = 1'b1;
        dmd_run = 1'b1;
      end
      stale_from = frame_id;

      // recovery, reader mostly ready
      ready_percent = 95;
      adc_cycles(60);
      expect_word = -1;
      last_id     = -1;
      stale       = 0;
      broken      = 0;
      delivered   = 0;
      checking    = 1'b1;
      adc_cycles(1500);
      delivered_before = delivered;
      drops_before     = drop_count;
      adc_cycles(1000);
      checking = 1'b0;

      trial_failures = 0;
      if (stale != 0) begin
        $display("FAIL trial %0d (%s reset): %0d stale words after recovery", trial,
                 side ? "dmd" : "adc", stale);
        trial_failures++;
        stale_total += stale;
      end
      if (broken != 0) begin
        $display("FAIL trial %0d (%s reset): %0d words out of frame order", trial,
                 side ? "dmd" : "adc", broken);
        trial_failures++;
        broken_total += broken;
      end
      if (delivered == delivered_before || drop_count != drops_before) begin
        $display("FAIL trial %0d (%s reset): stuck, %0d frames in the last 1000 cycles, %0d drops",
                 trial, side ? "dmd" : "adc", delivered - delivered_before, drop_count - drops_before);
        trial_failures++;
        stuck_total++;
      end
      side_trials[side]++;
      if (trial_failures != 0) begin
        failed_trials++;
        side_failed[side]++;
      end
      failures += trial_failures;
    end

    $display("trials %0d, failing trials %0d: stale words %0d, broken frames %0d, stuck %0d",
             trials, failed_trials, stale_total, broken_total, stuck_total);
    $display("adc reset with dmd_clk stopped: %0d of %0d trials fail; dmd reset with adc_clk stopped: %0d of %0d trials fail",
             side_failed[0], side_trials[0], side_failed[1], side_trials[1]);
    if (failures == 0)
      $display("DR24 PASS");
    else
      $display("DR24 FAIL");
    $finish;
  end

endmodule
