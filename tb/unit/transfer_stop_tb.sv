// ===========================================================================
// transfer_stop_tb.sv   Far-bank transfers across a stopped bank clock
// ===========================================================================

`timescale 1ps/1ps

module transfer_stop_tb;

  // -------------------------------------------------------------------------
  // Clocks, the adc and dmd clocks gated while low
  // -------------------------------------------------------------------------

  reg hclk     = 1'b0;
  reg adc_free = 1'b0;
  reg dmd_free = 1'b0;
  reg adc_run  = 1'b1;
  reg dmd_run  = 1'b1;
  reg adc_gate = 1'b1;
  reg dmd_gate = 1'b1;

  always #2000 hclk = ~hclk;
  always #444  adc_free = ~adc_free;
  always #500  dmd_free = ~dmd_free;

  always @(negedge adc_free) adc_gate <= adc_run;
  always @(negedge dmd_free) dmd_gate <= dmd_run;

  wire adc_clk = adc_free & adc_gate;
  wire dmd_clk = dmd_free & dmd_gate;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  reg         hclk_rst = 1'b1;
  reg         adc_rst  = 1'b1;
  reg         dmd_rst  = 1'b1;
  reg         hsel     = 1'b0;
  reg  [11:0] haddr    = 12'd0;
  reg  [1:0]  htrans   = 2'd0;
  reg         hwrite   = 1'b0;
  reg  [31:0] hwdata   = 32'd0;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire [1:0]  coef_set;
  wire [23:0] slice_sel;
  wire [5:0]  ctx_enable;
  reg         frame_start = 1'b0;
  reg  [3:0]  frame_count = 4'd0;

  ahb_regs dut (
    .hclk         (hclk),
    .hclk_rst     (hclk_rst),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'd2),
    .hready       (hreadyout),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .coef_wen     (),
    .coef_waddr   (),
    .coef_wdata   (),
    .coef_wmask   (),
    .adc_clk      (adc_clk),
    .adc_rst      (adc_rst),
    .frame_start  (frame_start),
    .coef_set     (coef_set),
    .slice_sel    (slice_sel),
    .drop_count   (16'd0),
    .dmd_clk      (dmd_clk),
    .dmd_rst      (dmd_rst),
    .ctx_enable   (ctx_enable),
    .sync_source  (),
    .soft_sync    (),
    .freq_write   (),
    .freq_shadow  (),
    .nco_delay    (),
    .farrow_step  (),
    .freq_active  (192'd0),
    .nco_armed    (6'd0),
    .nco_counting (6'd0),
    .ctx_running  (6'd0),
    .gap_event    (1'b0)
  );

  // frame start every 16 adc cycles
  always @(posedge adc_clk) begin
    frame_count <= frame_count + 4'd1;
    frame_start <= (frame_count == 4'd15);
  end

  // -------------------------------------------------------------------------
  // Bank side log of every performed access
  // -------------------------------------------------------------------------

  int     log_bank [$];
  int     log_addr [$];
  longint log_data [$];
  int     log_write[$];
  longint log_time [$];

  always @(posedge adc_clk) begin
    if (!adc_rst && dut.adc_strobe) begin
      log_bank.push_back(0);
      log_addr.push_back(dut.adc_addr);
      log_data.push_back(dut.adc_data);
      log_write.push_back(dut.adc_write);
      log_time.push_back($time);
    end
  end

  always @(posedge dmd_clk) begin
    if (!dmd_rst && dut.dmd_strobe) begin
      log_bank.push_back(1);
      log_addr.push_back(dut.dmd_addr);
      log_data.push_back(dut.dmd_data);
      log_write.push_back(dut.dmd_write);
      log_time.push_back($time);
    end
  end

  // -------------------------------------------------------------------------
  // Bus transfers
  // -------------------------------------------------------------------------

  int     xfer_bank [$];
  int     xfer_addr [$];
  longint xfer_data [$];
  int     xfer_okay [$];
  int     xfer_set  [$];
  longint xfer_start[$];
  longint xfer_end  [$];

  int okay_count;
  int error_count;
  int abort_count;
  int hclk_resets = 0;

  task automatic ahb_access(input [11:0] address, input write, input [31:0] data,
                            output bit okay, output [31:0] read_value);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout)
      @(negedge hclk);
    okay       = !hresp;
    read_value = hrdata;
  endtask

  task automatic far_write(input int bank, input [11:0] address, input [31:0] data);
    bit        okay;
    bit [31:0] read_value;
    longint    start;
    int        resets;
    start  = $time;
    resets = hclk_resets;
    ahb_access(address, 1'b1, data, okay, read_value);
    // a transfer cut by hresetn has no response
    if (resets != hclk_resets) begin
      okay = 1'b0;
      abort_count++;
      error_count--;
    end
    xfer_bank.push_back(bank);
    xfer_addr.push_back(bank ? address[6:2] : address[3:2]);
    xfer_data.push_back(bank ? data : data[23:0]);
    xfer_okay.push_back(okay);
    xfer_set.push_back(coef_set);
    xfer_start.push_back(start);
    xfer_end.push_back($time);
    if (okay)
      okay_count++;
    else
      error_count++;
  endtask

  // -------------------------------------------------------------------------
  // Trials
  // -------------------------------------------------------------------------

  int     trials;
  int     seed;
  int     failures;
  int     failed_trials;
  int     trial;
  int     serial;
  int     stopped_bank;
  int     bank_trials [2] = '{0, 0};
  int     bank_failed [2] = '{0, 0};
  longint stop_at;
  longint stop_for;

  function automatic [31:0] next_data(input int bank);
    serial++;
    return bank ? {8'h5a, trial[11:0], serial[11:0]} : {8'h00, trial[11:0], serial[11:0]};
  endfunction

  task automatic random_write(input int bank);
    int kind;
    kind = $urandom_range(0, 2);
    if (bank == 0)
      far_write(0, kind == 0 ? 12'hd04 : 12'hd00, next_data(0));
    else
      far_write(1, kind == 0 ? 12'he60 : (12'he00 + 12'd16 * $urandom_range(0, 5)), next_data(1));
  endtask

  task automatic check_trial();
    int trial_failures;
    trial_failures = 0;

    // every OKAY write was performed with its own address and data,
    // between its address phase and its OKAY, and a COEF_SET switched
    foreach (xfer_okay[i]) begin
      if (xfer_okay[i]) begin
        int found;
        found = 0;
        foreach (log_bank[j])
          if (log_bank[j] == xfer_bank[i] && log_addr[j] == xfer_addr[i] && log_data[j] == xfer_data[i]
              && log_write[j] == 1 && log_time[j] >= xfer_start[i] && log_time[j] <= xfer_end[i])
            found++;
        if (found == 0) begin
          $display("FAIL trial %0d: transfer %0d (bank %0d addr %0d data %h) ended OKAY without being performed",
                   trial, i, xfer_bank[i], xfer_addr[i], xfer_data[i]);
          trial_failures++;
        end
        if (xfer_bank[i] == 0 && xfer_addr[i] == 0 && xfer_set[i] != xfer_data[i][1:0]) begin
          $display("FAIL trial %0d: COEF_SET transfer %0d ended OKAY with set %0d, wrote %0d",
                   trial, i, xfer_set[i], xfer_data[i][1:0]);
          trial_failures++;
        end
      end
    end

    // every performed access carries the address and data of one transfer
    foreach (log_bank[j]) begin
      int owner;
      owner = 0;
      foreach (xfer_okay[i])
        if (log_bank[j] == xfer_bank[i] && log_data[j] == xfer_data[i] && log_addr[j] == xfer_addr[i])
          owner++;
      if (owner == 0 && log_write[j]) begin
        $display("FAIL trial %0d: bank %0d performed addr %0d data %h, which no transfer wrote",
                 trial, log_bank[j], log_addr[j], log_data[j]);
        trial_failures++;
      end
    end

    bank_trials[stopped_bank]++;
    if (trial_failures != 0) begin
      failed_trials++;
      bank_failed[stopped_bank]++;
    end
    failures += trial_failures;
  endtask

  task automatic final_check();
    bit        okay;
    bit [31:0] value;
    bit [31:0] data;
    data = next_data(stopped_bank);
    if (stopped_bank == 0) begin
      ahb_access(12'hd04, 1'b1, data, okay, value);
      if (!okay) begin
        $display("FAIL trial %0d: SLICE_SEL write after restart ended ERROR", trial);
        failures++;
      end
      ahb_access(12'hd04, 1'b0, 32'd0, okay, value);
      if (!okay || value != {8'd0, data[23:0]}) begin
        $display("FAIL trial %0d: SLICE_SEL read after restart %0d %h, wrote %h", trial, okay, value, data[23:0]);
        failures++;
      end
    end else begin
      ahb_access(12'he20, 1'b1, data, okay, value);
      if (!okay) begin
        $display("FAIL trial %0d: FREQ write after restart ended ERROR", trial);
        failures++;
      end
      ahb_access(12'he20, 1'b0, 32'd0, okay, value);
      if (!okay || value != data) begin
        $display("FAIL trial %0d: FREQ read after restart %0d %h, wrote %h", trial, okay, value, data);
        failures++;
      end
    end
  endtask

  task automatic reset_all();
    hclk_rst = 1'b1;
    adc_rst  = 1'b1;
    dmd_rst  = 1'b1;
    adc_run  = 1'b1;
    dmd_run  = 1'b1;
    repeat (12) @(negedge hclk);
    @(negedge adc_clk) adc_rst = 1'b0;
    @(negedge dmd_clk) dmd_rst = 1'b0;
    @(negedge hclk) hclk_rst = 1'b0;
    repeat (12) @(negedge hclk);
    log_bank.delete(); log_addr.delete(); log_data.delete(); log_write.delete(); log_time.delete();
    xfer_bank.delete(); xfer_addr.delete(); xfer_data.delete(); xfer_okay.delete();
    xfer_set.delete(); xfer_start.delete(); xfer_end.delete();
  endtask

  initial begin
    if (!$value$plusargs("trials=%d", trials))
      trials = 300;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    failures      = 0;
    failed_trials = 0;
    okay_count    = 0;
    abort_count   = 0;
    error_count   = 0;
    serial        = 0;

    for (trial = 0; trial < trials; trial++) begin
      int extra;
      reset_all();
      stopped_bank = $urandom_range(0, 1);
      // half the trials stop the clock while a first transfer is in flight
      if (trial % 2 == 0)
        stop_at = 64'($urandom_range(0, 10 * 4000));
      else
        stop_at = 64'($urandom_range(0, 48 * 4000));
      stop_for     = 64'($urandom_range(20 * 4000, 260 * 4000));
      extra        = $urandom_range(1, 3);

      fork
        begin
          #(stop_at);
          if (stopped_bank == 0) adc_run = 1'b0; else dmd_run = 1'b0;
          if (trial % 3 == 1) begin
            longint cut_at;
            cut_at = 64'($urandom_range(0, int'(stop_for)));
            #(cut_at);
            @(negedge hclk) hclk_rst = 1'b1;
            hclk_resets++;
            repeat (2) @(negedge hclk);
            hclk_rst = 1'b0;
            #(stop_for - cut_at);
          end else begin
            #(stop_for);
          end
          adc_run = 1'b1;
          dmd_run = 1'b1;
        end
        begin
          // first access, a COEF_SET write on the adc bank most often
          if (stopped_bank == 0 && $urandom_range(0, 3) != 0)
            far_write(0, 12'hd00, next_data(0));
          else
            random_write(stopped_bank);
          repeat (extra) begin
            repeat ($urandom_range(0, 12)) @(negedge hclk);
            random_write(stopped_bank);
          end
        end
      join

      repeat (150) @(negedge hclk);
      check_trial();
      final_check();
    end

    $display("trials %0d, transfers OKAY %0d, ERROR %0d, cut by hresetn %0d, failing checks %0d in %0d trials",
             trials, okay_count, error_count, abort_count, failures, failed_trials);
    $display("adc_clk stopped: %0d of %0d trials fail; dmd_clk stopped: %0d of %0d trials fail",
             bank_failed[0], bank_trials[0], bank_failed[1], bank_trials[1]);
    if (failures == 0)
      $display("DR23 PASS");
    else
      $display("DR23 FAIL");
    $finish;
  end

endmodule
