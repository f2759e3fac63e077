// ===========================================================================
// verdin_ddc_tb.sv   Self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module verdin_ddc_tb;

  // =========================================================================
  // Sizes, codes and addresses
  // =========================================================================

  localparam integer REGS_MAX   = 2048;
  localparam integer STIM_MAX   = 16384;
  localparam integer EXPECT_MAX = 8192;
  localparam integer XFER_MAX   = 1024;
  localparam integer TWIN_MAX   = 2048;
  localparam integer ERRORS_SHOWN = 20;

  localparam [23:0] BEFORE_STIMULUS = 24'hFFFFFF;

  localparam [11:0] ID_ADDR          = 12'hC00;
  localparam [11:0] STATUS_ADDR      = 12'hC04;
  localparam [11:0] COEF_SET_ADDR    = 12'hD00;
  localparam [11:0] SLICE_SEL_ADDR   = 12'hD04;
  localparam [11:0] DROP_COUNT_ADDR  = 12'hD08;
  localparam [11:0] CTX_ENABLE_ADDR  = 12'hE60;
  localparam [11:0] SYNC_SOURCE_ADDR = 12'hE64;
  localparam [11:0] SOFT_SYNC_ADDR   = 12'hE68;
  localparam [11:0] LANE_STATUS_ADDR = 12'hE6C;
  localparam [31:0] ID_VALUE         = 32'h56444301;

  localparam [1:0] HTRANS_IDLE   = 2'b00;
  localparam [1:0] HTRANS_NONSEQ = 2'b10;
  localparam [2:0] HSIZE_WORD    = 3'b010;
  localparam [2:0] HSIZE_BYTE    = 3'b000;

  // bus responses
  localparam integer RESP_OKAY  = 0;
  localparam integer RESP_ERROR = 1;
  localparam integer RESP_ABORT = 2;
  localparam integer RESP_HANG  = 3;

  // expected bus outcomes
  localparam integer X_OKAY      = 0;
  localparam integer X_OKAY_NOW  = 1;
  localparam integer X_ERROR     = 2;
  localparam integer X_ERROR_NOW = 3;
  localparam integer X_TIMEOUT   = 4;
  localparam integer X_ANY       = 5;

  // east stream checking
  localparam integer MATCH_OFF      = 0;
  localparam integer MATCH_EXPECT   = 1;
  localparam integer MATCH_NONE     = 2;
  localparam integer MATCH_LOCKSTEP = 3;
  localparam integer MATCH_TWINS    = 4;

  // frame strobes
  localparam integer TAGS_CASE  = 0;
  localparam integer TAGS_NONE  = 1;
  localparam integer TAGS_EVERY = 2;
  localparam integer TAGS_RANGE = 3;

  // domains
  localparam integer DOMAIN_ADC  = 1;
  localparam integer DOMAIN_DMD  = 2;
  localparam integer DOMAIN_HCLK = 4;

  // time-out, first ERROR cycle after the 32nd wait state
  localparam integer TIMEOUT_CYCLE = 32;
  localparam integer BUS_LIMIT     = 64;

  // A coefficient write made while the adc channel drains after hresetn
  // ends at the tenth bus clock edge (E1 is the first edge with hresetn
  // high), or by the thirteenth when an adc bank transfer was open or had
  // ended within the last 16 cycles as hresetn fell.
  localparam integer DRAIN_QUIET_EDGE  = 10;
  localparam integer DRAIN_BUSY_EDGE   = 13;
  localparam integer JUST_ENDED_CYCLES = 16;

  // reset status through three hclk flops
  localparam integer STATUS_EDGES = 3;

  // =========================================================================
  // Ports and design
  // =========================================================================

  reg         adc_clk   = 1'b0;
  reg         adc_rst_n = 1'b0;
  reg  [19:0] adc_data  = 20'd0;
  reg         adc_frame = 1'b0;

  reg         dmd_clk   = 1'b0;
  reg         dmd_rst_n = 1'b0;
  wire        out_valid;
  reg         out_ready = 1'b1;
  wire [11:0] out_i;
  wire [11:0] out_q;
  wire [2:0]  out_ctx;

  reg         hclk    = 1'b0;
  reg         hresetn = 1'b0;
  reg         hsel    = 1'b0;
  reg  [11:0] haddr   = 12'd0;
  reg  [1:0]  htrans  = HTRANS_IDLE;
  reg         hwrite  = 1'b0;
  reg  [2:0]  hsize   = HSIZE_WORD;
  wire        hready;
  reg  [31:0] hwdata  = 32'd0;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;

  reg         scan_clk       = 1'b0;
  reg         test_mode      = 1'b0;
  reg         scan_en        = 1'b0;
  reg  [7:0]  scan_in        = 8'd0;
  wire [7:0]  scan_out;
  reg         occ_adc_double = 1'b0;
  reg         occ_dmd_double = 1'b0;

  // The bus ready is the slave's own, except where the bench plays another
  // slave that holds hready low.
  reg other_ready = 1'b1;

  assign hready = hreadyout & other_ready;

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
  // Verdict
  // =========================================================================

  string  test_name;
  integer checks = 0;
  integer errors = 0;
  real    deadline_ns = 1.0e9;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic check(input bit good, input string text);
    checks = checks + 1;
    if (!good)
      fail(text);
  endtask

  task automatic finish_bench(input string summary);
    $display("SUMMARY %s: %s; %0d checks, %0d errors", test_name, summary, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        $display("ERROR at %0.3f ns: watchdog, the run did not finish", $realtime);
        $display("BENCH FAIL watchdog in %s", test_name);
        $finish;
      end
    end
  end

  // =========================================================================
  // Clocks
  // =========================================================================

  real adc_period  = 0.8889;
  real dmd_period  = 1.0;
  real hclk_period = 4.0;
  real scan_period = 10.0;

  reg adc_on  = 1'b1;
  reg dmd_on  = 1'b1;
  reg hclk_on = 1'b1;
  reg scan_on = 1'b0;

  // Half periods are split on the 1 ps grid so that the period stays exact.
  task automatic run_clock(input integer which);
    integer whole_ps;
    real    high_ns;
    real    low_ns;
    case (which)
      0: whole_ps = $rtoi(adc_period * 1000.0 + 0.5);
      1: whole_ps = $rtoi(dmd_period * 1000.0 + 0.5);
      2: whole_ps = $rtoi(hclk_period * 1000.0 + 0.5);
      default: whole_ps = $rtoi(scan_period * 1000.0 + 0.5);
    endcase
    high_ns = (whole_ps / 2) / 1000.0;
    low_ns  = (whole_ps - whole_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      case (which)
        0: adc_clk = adc_on;
        1: dmd_clk = dmd_on;
        2: hclk = hclk_on;
        default: scan_clk = scan_on;
      endcase
      #(high_ns);
      case (which)
        0: adc_clk = 1'b0;
        1: dmd_clk = 1'b0;
        2: hclk = 1'b0;
        default: scan_clk = 1'b0;
      endcase
    end
  endtask

  // =========================================================================
  // Case vectors
  // =========================================================================

  reg [67:0] regs_mem   [0:REGS_MAX];
  reg [23:0] stim_mem   [0:STIM_MAX];
  reg [63:0] expect_mem [0:EXPECT_MAX];

  string  case_name;
  integer regs_count;
  integer stim_count;
  integer expect_count;
  integer tag_frame;

  task automatic load_case(input string name);
    string folder;
    integer index;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "regs.hex"}, regs_mem);
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    regs_count   = regs_mem[0];
    stim_count   = stim_mem[0];
    expect_count = expect_mem[0];
    if (regs_count > REGS_MAX || stim_count > STIM_MAX || expect_count > EXPECT_MAX
        || regs_count == 0 || stim_count == 0 || expect_count == 0) begin
      $display("ERROR at %0.3f ns: case %s does not fit the bench (%0d writes, %0d cycles, %0d samples)",
               $realtime, name, regs_count, stim_count, expect_count);
      $display("BENCH FAIL case %s unreadable", name);
      $finish;
    end
    tag_frame = -1;
    for (index = 0; index < stim_count && tag_frame < 0; index = index + 1)
      if (stim_mem[index + 1][20])
        tag_frame = index / 8;
    $display("case %s: %0d writes, %0d cycles, %0d samples, first tag in frame %0d",
             name, regs_count, stim_count, expect_count, tag_frame);
  endtask

  // An integer, so that it compares signed with the stimulus cycle, which
  // is negative before the stimulus starts.
  function automatic integer entry_cycle(input integer index);
    entry_cycle = {8'd0, regs_mem[index + 1][67:44]};
  endfunction

  function automatic [11:0] entry_addr(input integer index);
    entry_addr = regs_mem[index + 1][43:32];
  endfunction

  function automatic [31:0] entry_data(input integer index);
    entry_data = regs_mem[index + 1][31:0];
  endfunction

  // =========================================================================
  // Register mirror and coefficient image
  // =========================================================================

  reg [31:0] mirror     [0:1023];
  reg [10:0] coef_image [0:767];
  reg        coef_known [0:767];

  function automatic [31:0] field_mask(input [11:0] addr);
    field_mask = 32'd0;
    if (addr == COEF_SET_ADDR)
      field_mask = 32'h3;
    else if (addr == SLICE_SEL_ADDR)
      field_mask = 32'hFFFFFF;
    else if (addr == CTX_ENABLE_ADDR || addr == SYNC_SOURCE_ADDR)
      field_mask = 32'h3F;
    else if (addr >= 12'hE00 && addr < 12'hE60) begin
      case (addr[3:0])
        4'h0: field_mask = 32'hFFFFFFFF;
        4'h8: field_mask = 32'hFFFF;
        4'hC: field_mask = 32'hFFFFFF;
        default: field_mask = 32'd0;
      endcase
    end
  endfunction

  function automatic integer domain_of(input [11:0] addr);
    if (addr[11:8] == 4'hD)
      domain_of = DOMAIN_ADC;
    else if (addr[11:8] == 4'hE)
      domain_of = DOMAIN_DMD;
    else
      domain_of = DOMAIN_HCLK;
  endfunction

  function automatic [11:0] context_addr(input integer number, input integer offset);
    context_addr = 12'hE00 + 16 * number + offset;
  endfunction

  // contexts armed by a FREQ write since the last dmd reset
  reg [5:0] freq_written = 6'd0;

  task automatic mirror_clear(input integer domains);
    integer index;
    for (index = 0; index < 1024; index = index + 1)
      if ((domain_of(index * 4) & domains) != 0)
        mirror[index] = 32'd0;
    if ((domains & DOMAIN_DMD) != 0)
      freq_written = 6'd0;
  endtask

  task automatic note_write(input [11:0] addr, input [31:0] data);
    if (addr >= 12'hE00 && addr < 12'hE60 && addr[3:0] == 4'h0)
      freq_written[addr[6:4]] = 1'b1;
    if (addr < 12'hC00) begin
      coef_image[addr[11:2]] = data[10:0];
      coef_known[addr[11:2]] = 1'b1;
    end else if (field_mask(addr) != 0)
      mirror[addr[11:2]] = data & field_mask(addr);
  endtask

  // =========================================================================
  // Adc stimulus
  // =========================================================================

  integer adc_edges = 0;
  integer stim_start = 0;
  reg     stim_on = 1'b0;
  integer stim_cycle = -1;
  integer tag_mode = TAGS_CASE;
  integer tag_from = 0;
  integer tag_to = 0;

  // Two tones at the centres of bins 1 and 14 repeat every two frames, so
  // every slice is constant while they play.
  reg        tone_on = 1'b0;
  reg [19:0] tone_pair [0:15];

  task automatic make_tones();
    integer n;
    real value;
    reg [9:0] sample [0:31];
    for (n = 0; n < 32; n = n + 1) begin
      value = 200.0 * $cos(2.0 * 3.14159265358979 * n / 32.0 + 0.3)
            + 200.0 * $cos(2.0 * 3.14159265358979 * 7.0 * n / 16.0 + 1.1);
      sample[n] = $rtoi($floor(value + 0.5));
    end
    for (n = 0; n < 16; n = n + 1)
      tone_pair[n] = {sample[2 * n + 1], sample[2 * n]};
  endtask

  // rising edges with adc_rst_n high since it was last low (E1 is edge 1)
  always @(posedge adc_clk or negedge adc_rst_n)
    if (!adc_rst_n)
      adc_edges <= 0;
    else
      adc_edges <= adc_edges + 1;

  // The pair presented at edge E6 is x[0], so the pair for the coming edge
  // has index adc_edges - 5.
  always @(negedge adc_clk) begin : stimulus
    integer pair;
    reg [23:0] entry;
    pair = adc_edges - 5;
    entry = 24'd0;
    stim_cycle = adc_rst_n ? pair - stim_start : -1;
    if (adc_rst_n && stim_on && stim_cycle >= 0 && stim_cycle < stim_count)
      entry = stim_mem[stim_cycle + 1];
    else if (adc_rst_n && tone_on)
      entry = {4'd0, tone_pair[pair & 15]};
    adc_data <= entry[19:0];
    case (tag_mode)
      TAGS_NONE:  adc_frame <= 1'b0;
      TAGS_EVERY: adc_frame <= adc_rst_n && pair >= 0 && pair % 8 == 0;
      TAGS_RANGE: adc_frame <= adc_rst_n && stim_on && stim_cycle >= 8 * tag_from && stim_cycle <= 8 * tag_to
                               && stim_cycle % 8 == 0;
      default:    adc_frame <= entry[20];
    endcase
  end

  function automatic integer stim_frame();
    stim_frame = stim_cycle < 0 ? -1 : stim_cycle / 8;
  endfunction

  task automatic wait_stim_frame(input integer frame);
    while (stim_frame() < frame)
      @(negedge adc_clk);
  endtask

  task automatic wait_adc_frames(input integer frames);
    repeat (frames * 8)
      @(negedge adc_clk);
  endtask

  // start at an even frame, at least two frames ahead
  task automatic start_stimulus();
    integer pair;
    @(negedge adc_clk);
    pair = adc_edges - 5;
    stim_start = (pair / 16 + 2) * 16;
    if (pair < 0)
      stim_start = 0;
    tag_mode = TAGS_CASE;
    stim_on = 1'b1;

    // The stimulus process may already have run at this edge with the old
    // start, so the cycle count is set here too.
    stim_cycle = adc_rst_n ? pair - stim_start : -1;
  endtask

  // =========================================================================
  // East stream
  // =========================================================================

  reg     ready_plan = 1'b1;
  integer match_mode = MATCH_OFF;
  integer match_index = 0;
  integer matched = 0;
  integer mismatches = 0;
  integer extra_samples = 0;
  integer east_samples = 0;
  integer ctx_count [0:5];
  real    ctx5_time = 0.0;
  integer lock_next = 0;

  reg        held_valid = 1'b0;
  reg [26:0] held_word;

  integer dmd_edges = 0;

  // backlog estimate from context 0 (frames in minus frames out)
  integer lag_now = 0;
  integer lag_max = 0;
  integer lag_steady = 0;

  // lane rate window
  integer rate_state = 0;
  real    rate_from;
  real    rate_until;
  integer rate_close_lag;
  real    rate_t0;
  real    rate_t1;
  integer rate_j0;
  integer rate_j1;
  integer rate_lag0;
  integer rate_lag1;

  // soft-sync twins
  reg [23:0] twin_word [0:5][0:TWIN_MAX-1];
  real       twin_time [0:5][0:TWIN_MAX-1];
  integer    twin_count [0:5];

  always @(posedge dmd_clk or negedge dmd_rst_n)
    if (!dmd_rst_n)
      dmd_edges <= 0;
    else
      dmd_edges <= dmd_edges + 1;

  // At power-up the reset synchronizer clears only at the first edge, two
  // edges later than after a falling dmd_rst_n.
  integer dmd_posedges = 0;
  integer dmd_fall_mark = 2;

  always @(posedge dmd_clk)
    dmd_posedges <= dmd_posedges + 1;

  always @(negedge dmd_rst_n)
    dmd_fall_mark = dmd_posedges;

  // The east port is judged only once dmd_rst_n has been low for
  // RESET_SETTLE edges of dmd_clk in func. From an unknown start the
  // synchronizer clears only at the first edge, and after test mode the
  // clock gate opens an edge late, so the reset reaches the logic later
  // than the usual two edges.
  localparam integer RESET_SETTLE = 8;

  integer dmd_low_edges = 0;
  reg     east_known = 1'b0;

  always @(posedge dmd_clk)
    if (test_mode) begin
      dmd_low_edges <= 0;
      east_known <= 1'b0;
    end else if (!dmd_rst_n) begin
      dmd_low_edges <= dmd_low_edges + 1;
      if (dmd_low_edges + 1 >= RESET_SETTLE)
        east_known <= 1'b1;
    end else begin
      dmd_low_edges <= 0;
    end

  // Drive at the falling edge and look a quarter period later, so every
  // value seen is the one that the next rising edge takes.
  always @(negedge dmd_clk) begin
    out_ready = ready_plan;
    #(dmd_period / 4.0);
    observe_east();
  end

  task automatic observe_east();
    integer since_fall;
    reg in_reset;
    reg [26:0] word;
    word = {out_ctx, out_i, out_q};
    since_fall = dmd_posedges - dmd_fall_mark;

    if (!scan_en && scan_out != 8'd0)
      fail($sformatf("scan_out %h while scan_en is low", scan_out));
    if (test_mode || !east_known) begin
      held_valid = 1'b0;
      return;
    end

    // The internal reset is high from the second edge after the pin falls
    // until edge E5 after it rises. A reset may end an offered sample.
    in_reset = since_fall >= 3 && (!dmd_rst_n || dmd_edges <= 5);
    if (in_reset) begin
      checks = checks + 1;
      if (out_valid)
        fail("out_valid high while the dmd domain is in reset");
    end else if (held_valid && since_fall > 4) begin
      checks = checks + 1;
      if (!out_valid)
        fail("out_valid fell before the sample was taken");
      else if (word != held_word)
        fail($sformatf("east sample changed while held: %h to %h", held_word, word));
    end

    held_valid = out_valid && !out_ready && !in_reset;
    held_word = word;
    if (out_valid && out_ready && !in_reset)
      take_sample();
  endtask

  task automatic take_sample();
    reg [63:0] entry;
    integer j;
    integer ctx;
    east_samples = east_samples + 1;
    if (out_ctx > 3'd5)
      fail($sformatf("out_ctx %0d is not a context", out_ctx));
    else
      ctx_count[out_ctx] = ctx_count[out_ctx] + 1;
    if (out_ctx == 3'd5)
      ctx5_time = $realtime;

    case (match_mode)
      MATCH_NONE:
        fail($sformatf("sample (ctx %0d, %0d, %0d) while every context should be silent",
                       out_ctx, $signed(out_i), $signed(out_q)));

      MATCH_EXPECT: begin
        if (match_index >= expect_count) begin
          extra_samples = extra_samples + 1;
        end else begin
          entry = expect_mem[match_index + 1];
          j = entry[63:40];
          ctx = entry[39:36];
          checks = checks + 1;
          if (out_ctx != ctx || out_i != entry[23:12] || out_q != entry[11:0]) begin
            mismatches = mismatches + 1;
            fail($sformatf("%s sample %0d: expected ctx %0d j %0d (%0d, %0d), got ctx %0d (%0d, %0d)",
                           case_name, match_index, ctx, j, $signed(entry[23:12]), $signed(entry[11:0]),
                           out_ctx, $signed(out_i), $signed(out_q)));
          end else begin
            matched = matched + 1;
          end
          if (ctx == 0 && tag_frame >= 0)
            note_lag(j);
          match_index = match_index + 1;
        end
      end

      MATCH_LOCKSTEP: begin
        checks = checks + 1;
        if (out_ctx != lock_next)
          fail($sformatf("context order broken: ctx %0d after ctx %0d",
                         out_ctx, (lock_next + 5) % 6));
        lock_next = (out_ctx + 1) % 6;
      end

      MATCH_TWINS: begin
        if (out_ctx <= 3'd5 && twin_count[out_ctx] < TWIN_MAX) begin
          twin_word[out_ctx][twin_count[out_ctx]] = {out_i, out_q};
          twin_time[out_ctx][twin_count[out_ctx]] = $realtime;
          twin_count[out_ctx] = twin_count[out_ctx] + 1;
        end
      end

      default: ;
    endcase
  endtask

  // Context 0 starts at the first tagged frame in every case, so its slot j
  // is stimulus frame tag_frame + j.
  task automatic note_lag(input integer j);
    lag_now = stim_frame() - (tag_frame + j);
    if (lag_now > lag_max)
      lag_max = lag_now;

    if (rate_state == 1 && $realtime >= rate_from) begin
      rate_state = 2;
      rate_t0 = $realtime;
      rate_j0 = j;
      rate_lag0 = lag_now;
    end else if (rate_state == 2) begin
      rate_t1 = $realtime;
      rate_j1 = j;
      rate_lag1 = lag_now;
      if (lag_now <= rate_close_lag || $realtime >= rate_until)
        rate_state = 3;
    end
  endtask

  // Counts restart with each checking mode and stay readable after it ends.
  task automatic set_match(input integer mode);
    match_mode = mode;
    if (mode != MATCH_OFF) begin
      match_index = 0;
      mismatches = 0;
      lag_max = 0;
    end
  endtask

  task automatic wait_expected(input real limit_ns);
    real limit;
    limit = $realtime + limit_ns;
    while (match_index < expect_count && $realtime < limit)
      #20.0;
    check(match_index >= expect_count,
          $sformatf("%s: %0d of %0d expected samples arrived", case_name, match_index, expect_count));
  endtask

  // =========================================================================
  // AHB-Lite master
  // =========================================================================

  wire bus_clk = test_mode ? scan_clk : hclk;

  // bus clock edges with hresetn high since it was last low (E1 is edge 1)
  integer bus_edges = 0;

  always @(posedge bus_clk)
    bus_edges <= hresetn ? bus_edges + 1 : 0;

  reg  bus_busy = 1'b0;
  reg  bus_now = 1'b0;
  reg  data_phase = 1'b0;
  integer bus_transfers = 0;
  integer stop_at_address = 0;

  // adc channel state as hresetn falls
  reg     adc_open = 1'b0;
  real    adc_end_ns = -1.0e6;
  integer drain_edge = DRAIN_QUIET_EDGE;

  always @(negedge hresetn) begin
    if (adc_open || $realtime - adc_end_ns < JUST_ENDED_CYCLES * hclk_period)
      drain_edge = DRAIN_BUSY_EDGE;
    else
      drain_edge = DRAIN_QUIET_EDGE;
  end

  // With no data phase open, the slave must be ready and quiet. The look is
  // a little after the master's, so that both see the same cycle, and the
  // flag of the master's last cycle is cleared only after it.
  always @(negedge bus_clk) begin
    #(bus_quarter() * 1.5);
    if (hresetn && !scan_en && !data_phase) begin
      checks = checks + 1;
      if (!hreadyout || hresp)
        fail($sformatf("hreadyout %b, hresp %b with no transfer open", hreadyout, hresp));
    end
    if (!bus_busy)
      data_phase = 1'b0;
  end

  reg         xfer_write    [0:XFER_MAX-1];
  reg  [11:0] xfer_addr     [0:XFER_MAX-1];
  reg  [31:0] xfer_data     [0:XFER_MAX-1];
  reg  [2:0]  xfer_size     [0:XFER_MAX-1];
  integer     xfer_expect   [0:XFER_MAX-1];
  reg  [31:0] xfer_rmask    [0:XFER_MAX-1];
  reg  [31:0] xfer_rvalue   [0:XFER_MAX-1];
  integer     xfer_resp     [0:XFER_MAX-1];
  reg  [31:0] xfer_rdata    [0:XFER_MAX-1];
  integer     xfer_waits    [0:XFER_MAX-1];
  integer     xfer_error_at [0:XFER_MAX-1];
  real        xfer_taken    [0:XFER_MAX-1];
  real        xfer_done     [0:XFER_MAX-1];
  integer     xfer_edge     [0:XFER_MAX-1];
  integer     xfer_count = 0;
  integer     xfer_accepted = 0;

  function automatic real bus_quarter();
    bus_quarter = test_mode ? scan_period / 4.0 : hclk_period / 4.0;
  endfunction

  task automatic queue_clear();
    xfer_count = 0;
  endtask

  task automatic queue(input bit write, input [11:0] addr, input [31:0] data, input integer outcome);
    xfer_write[xfer_count]  = write;
    xfer_addr[xfer_count]   = addr;
    xfer_data[xfer_count]   = data;
    xfer_size[xfer_count]   = HSIZE_WORD;
    xfer_expect[xfer_count] = outcome;
    xfer_rmask[xfer_count]  = 32'd0;
    xfer_rvalue[xfer_count] = 32'd0;
    xfer_count = xfer_count + 1;
  endtask

  task automatic queue_read(input [11:0] addr, input [31:0] mask, input [31:0] value, input integer outcome);
    queue(1'b0, addr, 32'd0, outcome);
    xfer_rmask[xfer_count - 1]  = mask;
    xfer_rvalue[xfer_count - 1] = value;
  endtask

  // Runs the queue as a pipelined AHB-Lite master: the next address phase
  // overlaps the current data phase. hresetn low ends every open transfer.
  task automatic bus_run();
    integer next;
    integer current;
    integer cycles;
    reg     first;
    while (bus_busy)
      @(negedge bus_clk);
    bus_busy = 1'b1;
    next = 0;
    current = -1;
    cycles = 0;
    xfer_accepted = 0;
    first = 1'b1;
    forever begin
      if (!(first && bus_now))
        @(negedge bus_clk);
      first = 1'b0;
      bus_now = 1'b0;

      if (next < xfer_count) begin
        hsel   = 1'b1;
        htrans = HTRANS_NONSEQ;
        haddr  = xfer_addr[next];
        hwrite = xfer_write[next];
        hsize  = xfer_size[next];
        if (next == 0 && stop_at_address == DOMAIN_ADC)
          adc_on = 1'b0;
        if (next == 0 && stop_at_address == DOMAIN_DMD)
          dmd_on = 1'b0;
      end else begin
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
      end
      if (current >= 0)
        hwdata = xfer_data[current];
      #(bus_quarter());
      data_phase = current >= 0 && hresetn;

      if (!hresetn) begin
        if (current >= 0) begin
          xfer_resp[current] = RESP_ABORT;
          if (domain_of(xfer_addr[current]) == DOMAIN_ADC) begin
            adc_open = 1'b0;
            adc_end_ns = $realtime;
          end
        end
        while (next < xfer_count) begin
          xfer_resp[next] = RESP_ABORT;
          next = next + 1;
        end
        current = -1;
      end else if (current >= 0) begin
        if (hreadyout) begin
          xfer_resp[current]  = hresp ? RESP_ERROR : RESP_OKAY;
          xfer_rdata[current] = hrdata;
          xfer_waits[current] = cycles;
          xfer_done[current]  = $realtime + bus_quarter();
          if (domain_of(xfer_addr[current]) == DOMAIN_ADC) begin
            adc_open = 1'b0;
            adc_end_ns = xfer_done[current];
          end
          if (hresp && xfer_error_at[current] != cycles - 1)
            fail($sformatf("ERROR response to %h without its first cycle", xfer_addr[current]));
          if (!hresp && xfer_error_at[current] >= 0)
            fail($sformatf("ERROR first cycle to %h followed by OKAY", xfer_addr[current]));
          current = -1;
        end else begin
          if (hresp && xfer_error_at[current] >= 0)
            fail($sformatf("ERROR first cycle to %h repeated", xfer_addr[current]));
          else if (hresp)
            xfer_error_at[current] = cycles;
          else if (xfer_error_at[current] >= 0)
            fail($sformatf("ERROR first cycle to %h followed by a wait state", xfer_addr[current]));
          cycles = cycles + 1;
          if (cycles > BUS_LIMIT) begin
            fail($sformatf("bus hang: no response to %h after %0d cycles", xfer_addr[current], cycles));
            xfer_resp[current] = RESP_HANG;
            adc_open = 1'b0;
            while (next < xfer_count) begin
              xfer_resp[next] = RESP_HANG;
              next = next + 1;
            end
            current = -1;
          end
        end
      end

      // the address phase is taken at the coming edge when hready is high
      if (current < 0 && next < xfer_count && hreadyout && hresetn) begin
        current = next;
        next = next + 1;
        cycles = 0;
        xfer_error_at[current] = -1;
        xfer_taken[current] = $realtime + bus_quarter();
        xfer_edge[current] = bus_edges + 1;
        xfer_accepted = xfer_accepted + 1;
        if (domain_of(xfer_addr[current]) == DOMAIN_ADC)
          adc_open = 1'b1;
        bus_transfers = bus_transfers + 1;
      end else if (current < 0 && next < xfer_count && hresetn) begin
        fail($sformatf("hreadyout low with no transfer open, address phase %h held", xfer_addr[next]));
      end

      if (current < 0 && next >= xfer_count) begin
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        break;
      end
    end
    stop_at_address = 0;
    bus_busy = 1'b0;
    judge_queue();
  endtask

  // First and last edge at which a transfer answered without wait states
  // may end, or give its first ERROR cycle. After hresetn a coefficient
  // write waits for the adc channel to drain.
  task automatic answer_window(input integer index, output integer first, output integer last);
    first = xfer_edge[index] + 1;
    last = first;
    if (xfer_write[index] && xfer_addr[index] < 12'hC00 && first < drain_edge) begin
      if (first < DRAIN_QUIET_EDGE)
        first = DRAIN_QUIET_EDGE;
      last = drain_edge;
    end
  endtask

  // Compares each response with its expected outcome, and notes what a
  // completed write changed.
  task automatic judge_queue();
    integer index;
    integer resp;
    integer first;
    integer last;
    integer answer;
    string  what;
    string  window;
    for (index = 0; index < xfer_count; index = index + 1) begin
      resp = xfer_resp[index];
      answer_window(index, first, last);
      answer = xfer_edge[index] + 1 + (resp == RESP_OKAY ? xfer_waits[index] : xfer_error_at[index]);
      window = first == last ? $sformatf("E%0d", first) : $sformatf("E%0d to E%0d", first, last);
      if (resp == RESP_OKAY)
        what = $sformatf("%h (address phase at %0.1f ns, OKAY at data cycle %0d)",
                         xfer_addr[index], xfer_taken[index], xfer_waits[index]);
      else
        what = $sformatf("%h (address phase at %0.1f ns, ERROR at data cycle %0d)",
                         xfer_addr[index], xfer_taken[index], xfer_error_at[index]);
      if (xfer_write[index])
        what = {"write ", what};
      else
        what = {"read ", what};
      if (resp == RESP_HANG || resp == RESP_ABORT)
        continue;
      checks = checks + 1;
      case (xfer_expect[index])
        X_OKAY:
          if (resp != RESP_OKAY)
            fail($sformatf("%s, OKAY expected", what));
        X_OKAY_NOW:
          if (resp != RESP_OKAY || answer < first || answer > last)
            fail($sformatf("%s, ends at E%0d, OKAY at %s expected", what, answer, window));
        X_ERROR:
          if (resp != RESP_ERROR)
            fail($sformatf("%s, ERROR expected", what));
        X_ERROR_NOW:
          if (resp != RESP_ERROR || answer < first || answer > last)
            fail($sformatf("%s, first ERROR cycle at E%0d, expected at %s", what, answer, window));
        X_TIMEOUT:
          if (resp != RESP_ERROR || xfer_error_at[index] != TIMEOUT_CYCLE)
            fail($sformatf("%s, ERROR after 32 wait states expected", what));
        default: ;
      endcase

      if (resp == RESP_ERROR && !xfer_write[index]) begin
        checks = checks + 1;
        if (xfer_rdata[index] != 32'd0)
          fail($sformatf("%s: ERROR read returned %h, not 0", what, xfer_rdata[index]));
      end
      if (resp == RESP_OKAY && !xfer_write[index] && xfer_rmask[index] != 32'd0) begin
        checks = checks + 1;
        if ((xfer_rdata[index] & xfer_rmask[index]) != xfer_rvalue[index])
          fail($sformatf("%s: read %h, expected %h", what,
                         xfer_rdata[index] & xfer_rmask[index], xfer_rvalue[index]));
      end
      if (resp == RESP_OKAY && xfer_write[index])
        note_write(xfer_addr[index], xfer_data[index]);
    end
  endtask

  // single transfers
  task automatic bus_write(input [11:0] addr, input [31:0] data, input integer outcome);
    queue_clear();
    queue(1'b1, addr, data, outcome);
    bus_run();
  endtask

  task automatic bus_read(input [11:0] addr, input integer outcome, output [31:0] data);
    queue_clear();
    queue_read(addr, 32'd0, 32'd0, outcome);
    bus_run();
    data = xfer_rdata[0];
  endtask

  task automatic bus_expect(input [11:0] addr, input [31:0] mask, input [31:0] value);
    queue_clear();
    queue_read(addr, mask, value, X_OKAY);
    bus_run();
  endtask

  task automatic bus_idle(input integer cycles);
    repeat (cycles)
      @(negedge bus_clk);
  endtask

  task automatic read_status(output [31:0] value);
    bus_read(STATUS_ADDR, X_OKAY_NOW, value);
  endtask

  // A domain leaves reset after edge E5 of its clock, and its STATUS bit
  // clears within three bus clock edges, so an address phase at the next
  // edge is the first one that the documents let through.
  task automatic wait_reset_over(input integer domains);
    if ((domains & DOMAIN_ADC) != 0)
      wait (adc_rst_n && adc_edges >= 5);
    if ((domains & DOMAIN_DMD) != 0)
      wait (dmd_rst_n && dmd_edges >= 5);
    repeat (STATUS_EDGES)
      @(posedge bus_clk);
  endtask

  // The reset reaches the logic at the second clock edge after the pin
  // falls, and STATUS shows it within three bus clock edges.
  task automatic wait_reset_seen(input integer domain);
    if (domain == DOMAIN_ADC)
      repeat (2)
        @(posedge adc_clk);
    else
      repeat (2)
        @(posedge dmd_clk);
    repeat (STATUS_EDGES)
      @(posedge bus_clk);
  endtask

  // The active set is the mirrored COEF_SET, unless a write to it met a
  // reset and may have landed.
  task automatic expect_status(input [1:0] in_reset);
    reg [31:0] mask;
    mask = either_addr == COEF_SET_ADDR ? 32'hFFFFFFCF : 32'hFFFFFFFF;
    queue_clear();
    queue_read(STATUS_ADDR, mask, {26'd0, mirror[COEF_SET_ADDR >> 2][1:0], 2'd0, in_reset} & mask, X_OKAY_NOW);
    bus_run();
  endtask

  // Registers that read 0 after their domain's reset and change only with
  // traffic, and SOFT_SYNC, which always reads 0.
  function automatic bit status_register(input [11:0] addr);
    status_register = addr == DROP_COUNT_ADDR || addr == LANE_STATUS_ADDR || addr == SOFT_SYNC_ADDR
                      || (addr >= 12'hE00 && addr < 12'hE60 && addr[3:0] == 4'h4);
  endfunction

  // Reads every read-write register of the domains and compares it with
  // the mirror. The register at either_addr may hold either_value instead.
  // With status set, the read-only registers of the domains must read 0,
  // as they do after a reset with no traffic since.
  task automatic check_registers(input integer domains, input [11:0] either_addr, input [31:0] either_value,
                                 input bit status);
    integer index;
    reg [11:0] addr;
    reg [31:0] mask;
    reg [31:0] expected;
    queue_clear();
    for (index = 0; index < 1024; index = index + 1) begin
      addr = index * 4;
      mask = field_mask(addr);
      if ((mask != 0 || (status && status_register(addr))) && (domain_of(addr) & domains) != 0)
        queue_read(addr, 32'd0, 32'd0, X_OKAY);
    end
    bus_run();
    for (index = 0; index < xfer_count; index = index + 1) begin
      addr = xfer_addr[index];
      mask = field_mask(addr);
      expected = mask != 0 ? mirror[addr[11:2]] : 32'd0;
      checks = checks + 1;
      if (addr == either_addr && mask != 0 && xfer_rdata[index] == (either_value & mask))
        mirror[addr[11:2]] = either_value & mask;
      else if (xfer_resp[index] != RESP_OKAY || xfer_rdata[index] != expected)
        fail($sformatf("register %h reads %h, expected %h", addr, xfer_rdata[index], expected));
    end
  endtask

  // =========================================================================
  // NCO state model
  // =========================================================================

  // The armed, counting and running bits and the active word of every
  // context, stepped one frame (one slot per context) at a time with the
  // update table. No frame may be dropped. A timed write counts from the
  // frame after the one in which it is made.
  localparam integer CHECK_CYCLES = 160;

  reg        state_checks_on = 1'b0;
  integer    state_checks = 0;
  reg [5:0]  nco_armed;
  reg [5:0]  nco_counting;
  reg [5:0]  nco_running;
  reg [5:0]  nco_enable;
  reg [5:0]  nco_source;
  reg [31:0] nco_active  [0:5];
  reg [31:0] nco_shadow  [0:5];
  reg [15:0] nco_delay   [0:5];
  reg [15:0] nco_counter [0:5];
  integer    nco_frame;

  task automatic nco_write(input [11:0] addr, input [31:0] data);
    integer k;
    if (addr == CTX_ENABLE_ADDR)
      nco_enable = data[5:0];
    if (addr == SYNC_SOURCE_ADDR)
      nco_source = data[5:0];
    for (k = 0; k < 6; k = k + 1) begin
      if (addr == context_addr(k, 0)) begin
        nco_shadow[k] = data;
        nco_armed[k] = 1'b1;
      end
      if (addr == context_addr(k, 8))
        nco_delay[k] = data[15:0];
    end
  endtask

  function automatic bit frame_tag(input integer frame);
    integer cycle;
    frame_tag = 1'b0;
    for (cycle = 8 * frame; cycle < 8 * frame + 8; cycle = cycle + 1)
      if (cycle >= 0 && cycle < stim_count && stim_mem[cycle + 1][20])
        frame_tag = 1'b1;
  endfunction

  task automatic nco_commit(input integer k);
    nco_active[k] = nco_shadow[k];
    nco_counting[k] = 1'b0;
    nco_armed[k] = 1'b0;
  endtask

  task automatic nco_model_reset();
    integer k;
    integer index;
    nco_armed = 6'd0;
    nco_counting = 6'd0;
    nco_running = 6'd0;
    nco_enable = 6'd0;
    nco_source = 6'd0;
    for (k = 0; k < 6; k = k + 1) begin
      nco_active[k] = 32'd0;
      nco_shadow[k] = 32'd0;
      nco_delay[k] = 16'd0;
      nco_counter[k] = 16'd0;
    end
    for (index = 0; index < regs_count; index = index + 1)
      if (entry_cycle(index) == BEFORE_STIMULUS)
        nco_write(entry_addr(index), entry_data(index));
    nco_frame = -1;
  endtask

  task automatic nco_model_step();
    integer k;
    integer index;
    reg sync;
    nco_frame = nco_frame + 1;
    for (index = 0; index < regs_count; index = index + 1)
      if (entry_cycle(index) != BEFORE_STIMULUS && entry_cycle(index) / 8 + 1 == nco_frame)
        nco_write(entry_addr(index), entry_data(index));
    for (k = 0; k < 6; k = k + 1) begin
      sync = frame_tag(nco_frame) && nco_source[k];
      if (!nco_enable[k]) begin
        nco_running[k] = 1'b0;
        continue;
      end
      if (!nco_running[k]) begin
        if (!sync)
          continue;
        nco_running[k] = 1'b1;
      end
      if (nco_counting[k]) begin
        if (nco_counter[k] == 16'd1)
          nco_commit(k);
        else
          nco_counter[k] = nco_counter[k] - 16'd1;
      end else if (nco_armed[k] && sync) begin
        if (nco_delay[k] == 16'd1)
          nco_commit(k);
        else if (nco_delay[k] > 16'd1) begin
          nco_counter[k] = nco_delay[k] - 16'd1;
          nco_counting[k] = 1'b1;
        end
      end
    end
  endtask

  // Reads LANE_STATUS and one FREQ_ACTIVE, but only when the model holds
  // the same state over every frame that the lane can be processing while
  // the reads are made.
  task automatic nco_state_check(input integer rotate);
    integer first;
    integer last;
    integer k;
    reg [17:0] bits;
    reg [31:0] word;
    reg steady;
    first = stim_frame() - (lag_now > 6 ? lag_now : 6) - 4;
    last = stim_frame() + CHECK_CYCLES / 8;
    if (first < 0 || lag_now > 10)
      return;
    k = rotate % 6;
    nco_model_reset();
    while (nco_frame < first)
      nco_model_step();
    bits = {nco_running, nco_counting, nco_armed};
    word = nco_active[k];
    steady = 1'b1;
    while (nco_frame < last) begin
      nco_model_step();
      if ({nco_running, nco_counting, nco_armed} != bits || nco_active[k] != word)
        steady = 1'b0;
    end
    if (!steady)
      return;
    queue_clear();
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, {7'd0, 1'b0, 2'd0, bits[17:12], 2'd0, bits[11:6], 2'd0, bits[5:0]},
               X_OKAY);
    queue_read(context_addr(k, 4), 32'hFFFFFFFF, word, X_OKAY);
    bus_run();
    state_checks = state_checks + 1;
  endtask

  // =========================================================================
  // Case protocol
  // =========================================================================

  localparam integer WRITES_ALL  = 7;
  localparam integer WRITES_COEF = 4;

  integer timed_left = 0;

  // Queues the writes made before the stimulus. Coefficients that the
  // register files already hold are left out when skip_known is set,
  // because the files keep their contents through every reset.
  task automatic queue_pre_writes(input integer domains, input bit skip_known);
    queue_pre_range(domains, skip_known, 0, regs_count);
  endtask

  task automatic queue_pre_range(input integer domains, input bit skip_known, input integer first, input integer last);
    integer index;
    reg [11:0] addr;
    reg [31:0] data;
    integer domain;
    for (index = first; index < last; index = index + 1) begin
      if (entry_cycle(index) != BEFORE_STIMULUS)
        continue;
      addr = entry_addr(index);
      data = entry_data(index);
      domain = addr < 12'hC00 ? WRITES_COEF : domain_of(addr);
      if ((domain & domains) == 0)
        continue;
      if (addr < 12'hC00 && skip_known && coef_known[addr[11:2]] && coef_image[addr[11:2]] == data[10:0])
        continue;
      queue(1'b1, addr, data, addr < 12'hC00 ? X_OKAY_NOW : X_OKAY);
    end
  endtask

  task automatic pre_range_run(input integer first);
    queue_clear();
    queue_pre_range(WRITES_ALL, 1'b1, first, regs_count);
    bus_run();
  endtask

  task automatic pre_writes(input integer domains, input bit skip_known);
    queue_clear();
    queue_pre_writes(domains, skip_known);
    if (xfer_count > XFER_MAX - 8) begin
      fail("too many writes for one queue");
      return;
    end
    bus_run();
  endtask

  function automatic integer next_timed(input integer first);
    integer index;
    next_timed = regs_count;
    for (index = regs_count - 1; index >= first; index = index - 1)
      if (entry_cycle(index) != BEFORE_STIMULUS)
        next_timed = index;
  endfunction

  // no timed write falls due within the coming cycles
  function automatic bit timed_clear(input integer cycles);
    integer index;
    timed_clear = 1'b1;
    for (index = 0; index < regs_count; index = index + 1)
      if (entry_cycle(index) != BEFORE_STIMULUS && entry_cycle(index) >= stim_cycle
          && entry_cycle(index) <= stim_cycle + cycles)
        timed_clear = 1'b0;
  endfunction

  // Makes the timed writes at their cycles. With state checks on, the NCO
  // state is read in the quiet stretches between them. Both share one
  // thread, so their queues never meet.
  task automatic case_sequencer();
    integer index;
    integer next_check;
    integer rotate;
    index = next_timed(0);
    next_check = 8;
    rotate = 0;
    forever begin
      if (index < regs_count && stim_on && stim_cycle >= entry_cycle(index)) begin
        bus_write(entry_addr(index), entry_data(index), X_OKAY);
        index = next_timed(index + 1);
      end else if (state_checks_on && stim_on && stim_frame() >= next_check
                   && stim_cycle + CHECK_CYCLES < stim_count && timed_clear(CHECK_CYCLES)) begin
        nco_state_check(rotate);
        rotate = rotate + 1;
        next_check = stim_frame() + 12;
      end else if (index >= regs_count && (!state_checks_on || stim_cycle + CHECK_CYCLES >= stim_count)) begin
        break;
      end else begin
        @(negedge adc_clk);
      end
    end
    timed_left = 0;
  endtask

  task automatic start_timed_writes();
    timed_left = 0;
    if (next_timed(0) < regs_count || state_checks_on) begin
      timed_left = 1;
      fork
        case_sequencer();
      join_none
    end
  endtask

  task automatic reset_all();
    set_match(MATCH_OFF);
    ready_plan = 1'b1;
    stim_on = 1'b0;
    tag_mode = TAGS_CASE;
    adc_rst_n = 1'b0;
    dmd_rst_n = 1'b0;
    hresetn = 1'b0;
    #(4.0 * hclk_period);
    wait (east_known);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge adc_clk);
    adc_rst_n = 1'b1;
    @(negedge dmd_clk);
    dmd_rst_n = 1'b1;
    mirror_clear(DOMAIN_ADC | DOMAIN_DMD);
    wait_reset_over(DOMAIN_ADC | DOMAIN_DMD);
    expect_status(2'b00);
    check_registers(DOMAIN_ADC | DOMAIN_DMD, 12'hFFF, 32'd0, 1'b1);
  endtask

  // runs one case from reset to its last expected sample
  task automatic run_case(input string name, input bit skip_known);
    reset_all();
    load_case(name);
    pre_writes(WRITES_ALL, skip_known);
    set_match(MATCH_EXPECT);
    start_stimulus();
    start_timed_writes();
  endtask

  task automatic finish_case(input real margin_ns);
    wait_expected(stim_count * adc_period + margin_ns);
    while (timed_left > 0)
      #20.0;
    wait_adc_frames(4);
    set_match(MATCH_OFF);
  endtask

  // The NCO state at the end of a case follows from its writes: a context
  // with DELAY 0 stays armed and never commits, any other has committed its
  // last FREQ word by the end of the stimulus.
  task automatic check_nco_end();
    integer index;
    integer k;
    reg [31:0] freq [0:5];
    reg [15:0] delay [0:5];
    reg [5:0]  enabled;
    reg [5:0]  armed;
    enabled = 6'd0;
    for (k = 0; k < 6; k = k + 1) begin
      freq[k] = 32'd0;
      delay[k] = 16'd0;
    end
    for (index = 0; index < regs_count; index = index + 1) begin
      for (k = 0; k < 6; k = k + 1) begin
        if (entry_addr(index) == context_addr(k, 0))
          freq[k] = entry_data(index);
        if (entry_addr(index) == context_addr(k, 8))
          delay[k] = entry_data(index);
      end
      if (entry_addr(index) == CTX_ENABLE_ADDR)
        enabled = entry_data(index);
    end

    // A context that is never enabled keeps its armed bit, also when the
    // bench armed it.
    armed = 6'd0;
    queue_clear();
    for (k = 0; k < 6; k = k + 1) begin
      armed[k] = freq_written[k] && (!enabled[k] || delay[k] == 16'd0);
      queue_read(context_addr(k, 4), 32'hFFFFFFFF, enabled[k] && !armed[k] ? freq[k] : 32'd0, X_OKAY);
    end
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, {7'd0, 1'b0, 2'd0, enabled, 2'd0, 6'd0, 2'd0, armed}, X_OKAY);
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    bus_run();
  endtask

  // =========================================================================
  // Reset helpers
  // =========================================================================

  real reset_fall_ns = 0.0;

  // pulses adc_rst_n or dmd_rst_n low away from any clock edge
  task automatic pulse_reset(input integer domain, input real width_ns);
    if (domain == DOMAIN_ADC) begin
      @(negedge adc_clk);
      #0.1;
      reset_fall_ns = $realtime;
      adc_rst_n = 1'b0;
      #(width_ns);
      adc_rst_n = 1'b1;
    end else if (domain == DOMAIN_DMD) begin
      @(negedge dmd_clk);
      #0.1;
      reset_fall_ns = $realtime;
      dmd_rst_n = 1'b0;
      #(width_ns);
      dmd_rst_n = 1'b1;
    end
  endtask

  // Runs the queue and resets a domain delay_ns after the first address
  // phase is taken.
  task automatic bus_run_with_reset(input integer domain, input real delay_ns, input real width_ns);
    fork
      bus_run();
      begin
        xfer_accepted = 0;
        wait (xfer_accepted > 0);
        #(delay_ns);
        pulse_reset(domain, width_ns);
      end
    join
  endtask

  // =========================================================================
  // Test: workload
  // =========================================================================

  task automatic test_workload();
    real stall_end;
    real lane_msps;
    scan_on = 1'b1;
    deadline_ns = 30000.0;
    run_case("workload", 1'b0);

    // steady backlog before the stall
    wait_stim_frame(140);
    lag_steady = lag_max;

    // About 60 frames of stall fill two thirds of the slice buffer.
    ready_plan = 1'b0;
    #(60 * 8 * adc_period);
    ready_plan = 1'b1;
    stall_end = $realtime;
    rate_from = stall_end + 200.0;
    rate_until = stall_end + 3000.0;
    rate_close_lag = lag_steady + 6;
    rate_state = 1;

    finish_case(2000.0);
    check(rate_state == 3 && rate_t1 > rate_t0 + 200.0, "lane rate window did not close during the drain");
    lane_msps = 6.0 * (rate_j1 - rate_j0) / (rate_t1 - rate_t0) * 1000.0;
    $display("lane rate: context 0 slots %0d to %0d from %0.1f to %0.1f ns, backlog %0d to %0d frames (steady %0d, peak %0d)",
             rate_j0, rate_j1, rate_t0, rate_t1, rate_lag0, rate_lag1, lag_steady, lag_max);
    check(rate_lag0 >= lag_steady + 20, "the stall left too small a backlog to measure the lane");
    $display("FIGURE lane_msps %0.1f", lane_msps);
    check(lane_msps >= 844.0, $sformatf("lane rate %0.1f MS/s is below the 844 MS/s capacity", lane_msps));

    // no drop and no gap
    queue_clear();
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    for (int k = 0; k < 6; k = k + 1)
      queue_read(context_addr(k, 4), 32'hFFFFFFFF, mirror[context_addr(k, 0) >> 2], X_OKAY);
    queue_read(ID_ADDR, 32'hFFFFFFFF, ID_VALUE, X_OKAY_NOW);
    queue_read(STATUS_ADDR, 32'hFFFFFFFF, 32'h10, X_OKAY_NOW);
    bus_run();

    finish_bench($sformatf("%0d samples bit-exact with a %0d-frame backlog, lane %0.1f MS/s, no drop, no gap",
                           matched, lag_max, lane_msps));
  endtask

  // =========================================================================
  // Test: adc reset
  // =========================================================================

  // The set-1 filter is copied into set 0, which is active after an adc
  // reset, so the workload stream can restart without a COEF_SET switch.
  task automatic copy_set1_to_set0();
    integer index;
    reg [11:0] addr;
    queue_clear();
    for (index = 0; index < regs_count; index = index + 1) begin
      addr = entry_addr(index);
      if (entry_cycle(index) == BEFORE_STIMULUS && addr < 12'hC00 && addr[8:7] == 2'd1)
        queue(1'b1, addr - 12'd128, entry_data(index), X_OKAY_NOW);
    end
    bus_run();
  endtask

  // Every slice buffer word is left with a frame tag. An enabled context
  // that is still waiting for its start would then start on any stale word
  // that the lane reads after a reset.
  task automatic fill_tagged_frames(input integer frames);
    stim_on = 1'b0;
    tag_mode = TAGS_EVERY;
    wait_adc_frames(frames);
    tag_mode = TAGS_NONE;
    wait_adc_frames(4);
  endtask

  // A transfer to a bank whose domain is reset meanwhile ends with OKAY or
  // ERROR. A read of that bank that ends OKAY was performed before the
  // reset, so it returns the value held then. Afterwards every register of
  // the domain reads its reset value, except that a write to it may have
  // landed after the reset. With verify clear, the caller makes that check
  // later.
  reg [11:0] either_addr  = 12'hFFF;
  reg [31:0] either_value = 32'd0;
  integer    pending_outcome = RESP_OKAY;

  task automatic pending_reset(input bit write, input [11:0] addr, input [31:0] data,
                               input integer domain, input real delay_ns, input real width_ns, input bit verify);
    real   error_ns;
    real   latest_ns;
    reg [31:0] held;
    string kind;
    if (write)
      kind = "write";
    else
      kind = "read";
    held = mirror[addr[11:2]];
    queue_clear();
    if (write)
      queue(1'b1, addr, data, domain == domain_of(addr) ? X_ANY : X_OKAY);
    else
      queue_read(addr, 32'd0, 32'd0, domain == domain_of(addr) ? X_ANY : X_OKAY);
    bus_run_with_reset(domain, delay_ns, width_ns);
    pending_outcome = xfer_resp[0];
    check(xfer_resp[0] == RESP_OKAY || xfer_resp[0] == RESP_ERROR,
          $sformatf("%s %h across a reset did not end", kind, addr));
    if (!write && xfer_resp[0] == RESP_OKAY && domain != domain_of(addr))
      check(xfer_rdata[0] == mirror[addr[11:2]], $sformatf("read %h across a reset of the other domain", addr));
    if (!write && xfer_resp[0] == RESP_OKAY && domain == domain_of(addr) && field_mask(addr) != 0)
      check(xfer_rdata[0] == held,
            $sformatf("read %h ended OKAY across a reset of its bank (reset at %0.1f ns) but returned %h, not %h",
                      addr, reset_fall_ns, xfer_rdata[0], held));

    // A reset longer than two hclk cycles shows in STATUS by the third hclk
    // edge after the second domain clock edge, and the ERROR follows within
    // two cycles of that.
    if (width_ns > 2.0 * hclk_period && domain == domain_of(addr) && xfer_resp[0] == RESP_ERROR) begin
      error_ns = xfer_taken[0] + (xfer_error_at[0] + 1) * hclk_period;
      latest_ns = reset_fall_ns + 2.0 * (domain == DOMAIN_ADC ? adc_period : dmd_period)
                  + (STATUS_EDGES + 2 + 1) * hclk_period;
      check(error_ns <= latest_ns,
            $sformatf("%s %h: ERROR at %0.1f ns, but the reset from %0.1f ns shows in STATUS by %0.1f ns",
                      kind, addr, error_ns, reset_fall_ns, latest_ns - 3.0 * hclk_period));
    end
    mirror_clear(domain);
    either_addr = write && domain == domain_of(addr) ? addr : 12'hFFF;
    either_value = data;
    wait_reset_over(domain);
    expect_status(2'b00);
    if (verify) begin
      check_registers(domain, either_addr, either_value, 1'b1);
      either_addr = 12'hFFF;
    end
  endtask

  task automatic test_reset_adc();
    reg [31:0] value;
    integer resets;
    deadline_ns = 40000.0;
    resets = 0;
    run_case("workload", 1'b0);
    copy_set1_to_set0();

    // traffic, then the contexts are stopped
    wait_stim_frame(200);
    bus_write(CTX_ENABLE_ADDR, 32'd0, X_OKAY);
    #300.0;
    match_mode = MATCH_NONE;
    check(match_index > 300, $sformatf("only %0d workload samples before the contexts were stopped", match_index));
    $display("reset_adc: %0d workload samples bit-exact before the resets", matched);
    fill_tagged_frames(90);

    // pending transfers across adc resets
    pending_reset(1'b1, SLICE_SEL_ADDR, 32'h00A5A5A5, DOMAIN_ADC, 2.0, 1.0, 1'b1);
    pending_reset(1'b1, COEF_SET_ADDR, 32'd3, DOMAIN_ADC, 9.0, 1.0, 1'b1);
    pending_reset(1'b0, SLICE_SEL_ADDR, 32'd0, DOMAIN_ADC, 2.0, 30.0, 1'b1);
    pending_reset(1'b0, DROP_COUNT_ADDR, 32'd0, DOMAIN_ADC, 9.0, 30.0, 1'b1);
    pending_reset(1'b1, context_addr(5, 8), 32'h0000BEEF, DOMAIN_ADC, 2.0, 30.0, 1'b1);
    pending_reset(1'b0, context_addr(5, 8), 32'd0, DOMAIN_ADC, 2.0, 1.0, 1'b1);
    resets = resets + 6;
    check_registers(DOMAIN_ADC | DOMAIN_DMD, 12'hFFF, 32'd0, 1'b0);

    // a long reset: the adc bank and the coefficients refuse, the rest works
    @(negedge adc_clk);
    adc_rst_n = 1'b0;
    mirror_clear(DOMAIN_ADC);
    wait_reset_seen(DOMAIN_ADC);
    queue_clear();
    queue_read(STATUS_ADDR, 32'hFFFFFFFF, 32'h1, X_OKAY_NOW);
    queue(1'b1, 12'd256, 32'd5, X_ERROR_NOW);
    queue(1'b1, 12'd4, 32'd5, X_ERROR_NOW);
    queue(1'b1, COEF_SET_ADDR, 32'd2, X_ERROR_NOW);
    queue_read(SLICE_SEL_ADDR, 32'd0, 32'd0, X_ERROR_NOW);
    queue(1'b1, context_addr(5, 8), 32'h00001234, X_OKAY);
    queue_read(context_addr(5, 8), 32'hFFFFFFFF, 32'h00001234, X_OKAY);
    queue_read(ID_ADDR, 32'hFFFFFFFF, ID_VALUE, X_OKAY_NOW);
    queue_read(STATUS_ADDR, 32'hFFFFFFFF, 32'h1, X_OKAY_NOW);
    bus_run();
    #200.0;
    @(negedge adc_clk);
    adc_rst_n = 1'b1;
    resets = resets + 1;

    // an access in the first cycle after the status clears
    wait_reset_over(DOMAIN_ADC);
    queue_clear();
    queue(1'b1, SLICE_SEL_ADDR, 32'h00123456, X_OKAY);
    queue_read(STATUS_ADDR, 32'hFFFFFFFF, 32'h0, X_OKAY_NOW);
    queue_read(SLICE_SEL_ADDR, 32'hFFFFFFFF, 32'h00123456, X_OKAY);
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(COEF_SET_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    bus_run();
    bus_write(12'd256, 32'd5, X_OKAY_NOW);

    // The workload's dmd settings enable every context, which then waits
    // for a tagged frame while the resets below clear the slice buffer.
    pre_writes(DOMAIN_DMD, 1'b1);
    wait_adc_frames(4);
    pulse_reset(DOMAIN_ADC, 1.0);
    mirror_clear(DOMAIN_ADC);
    wait_adc_frames(30);
    pulse_reset(DOMAIN_ADC, 1.0);
    mirror_clear(DOMAIN_ADC);
    wait_adc_frames(30);
    resets = resets + 2;

    // One more short reset, then the workload as the case protocol plays
    // it: SLICE_SEL before the stimulus, which starts at an even frame
    // counted from x[0] at E6. A stale word would start a context early.
    set_match(MATCH_EXPECT);
    pulse_reset(DOMAIN_ADC, 1.0);
    mirror_clear(DOMAIN_ADC);
    resets = resets + 1;
    wait_reset_over(DOMAIN_ADC);
    queue_clear();
    queue(1'b1, SLICE_SEL_ADDR, mirror_of_case(SLICE_SEL_ADDR), X_OKAY);
    queue_read(STATUS_ADDR, 32'hFFFFFFFF, 32'h0, X_OKAY_NOW);
    bus_run();
    start_stimulus();
    $display("reset_adc: stimulus restarts at pair %0d after the reset", stim_start);
    finish_case(2000.0);

    queue_clear();
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    bus_run();
    check_registers(DOMAIN_ADC | DOMAIN_DMD, 12'hFFF, 32'd0, 1'b0);
    clear_with_part_frame();
    resets = resets + CLEAR_PHASES;
    finish_bench($sformatf("%0d adc resets with no stale sample, %0d restarted samples bit-exact, contexts started together after %0d resets with part of a frame in the lane, %0d bus transfers",
                           resets, matched, CLEAR_PHASES, bus_transfers));
  endtask

  // Context 0 runs with STEP 0 while out_ready is low, so the lane stops
  // once its credits are spent, right after a context-0 slot and with the
  // rest of that frame still to come. An adc reset then empties the slice
  // buffer. Contexts 1 to 5 share one bin, one frequency word and STEP 0
  // and wait for a tag, and every frame after the reset is tagged. The
  // writer resumes with whole frames only, so all five start in the same
  // frame and give equal streams. dmd_clk pauses after the reset, so that
  // the clear handshake ends while the first frames after the reset are
  // written, at a different cycle of a frame in each pass.
  localparam integer CLEAR_PHASES  = 8;
  localparam integer CLEAR_SAMPLES = 12;
  localparam real    CLEAR_PAUSE   = 28.0;

  task automatic clear_with_part_frame();
    integer phase;
    integer k;
    integer n;
    integer signal;
    queue_clear();
    for (k = 0; k < 6; k = k + 1) begin
      queue(1'b1, context_addr(k, 12), 32'd0, X_OKAY);
      queue(1'b1, context_addr(k, 8), 32'd1, X_OKAY);
      queue(1'b1, context_addr(k, 0), 32'h16C16C17, X_OKAY);
    end
    queue(1'b1, SYNC_SOURCE_ADDR, 32'h3E, X_OKAY);
    queue(1'b1, CTX_ENABLE_ADDR, 32'h01, X_OKAY);
    queue(1'b1, SOFT_SYNC_ADDR, 32'h01, X_OKAY);
    bus_run();
    tag_mode = TAGS_NONE;
    stim_start = adc_edges - 5;
    stim_on = 1'b1;
    signal = 0;

    for (phase = 0; phase < CLEAR_PHASES; phase = phase + 1) begin
      bus_write(CTX_ENABLE_ADDR, 32'h3F, X_OKAY);
      ready_plan = 1'b0;
      wait_adc_frames(80);

      // the stimulus restarts at x[0] with the reset
      @(negedge adc_clk);
      #0.1;
      adc_rst_n = 1'b0;
      tag_mode = TAGS_EVERY;
      stim_start = 0;
      #1.0;
      adc_rst_n = 1'b1;
      mirror_clear(DOMAIN_ADC);
      wait (adc_edges >= 8);
      dmd_on = 1'b0;
      #(CLEAR_PAUSE + phase * adc_period);
      dmd_on = 1'b1;

      for (k = 0; k < 6; k = k + 1)
        twin_count[k] = 0;
      set_match(MATCH_TWINS);
      ready_plan = 1'b1;
      wait_adc_frames(2 * CLEAR_SAMPLES + 30);
      set_match(MATCH_OFF);
      tag_mode = TAGS_NONE;
      for (k = 1; k < 6; k = k + 1) begin
        check(twin_count[k] >= CLEAR_SAMPLES,
              $sformatf("adc reset at clear phase %0d: context %0d gave %0d samples", phase, k, twin_count[k]));
        for (n = 0; n < CLEAR_SAMPLES && n < twin_count[k] && n < twin_count[1]; n = n + 1) begin
          checks = checks + 1;
          if (twin_word[k][n] != twin_word[1][n])
            fail($sformatf("adc reset at clear phase %0d: context %0d sample %0d is %h, context 1 gave %h",
                           phase, k, n, twin_word[k][n], twin_word[1][n]));
          if (twin_word[k][n] != 24'd0)
            signal = signal + 1;
        end
      end
      // no tagged frame may still be on its way when they are enabled again
      bus_write(CTX_ENABLE_ADDR, 32'h01, X_OKAY);
      wait_adc_frames(10);
    end
    stim_on = 1'b0;
    check(signal > 0, "adc resets with part of a frame in the lane: every compared sample is 0");
  endtask

  // the last value that the case writes before the stimulus
  function automatic [31:0] mirror_of_case(input [11:0] addr);
    integer index;
    mirror_of_case = 32'd0;
    for (index = 0; index < regs_count; index = index + 1)
      if (entry_cycle(index) == BEFORE_STIMULUS && entry_addr(index) == addr)
        mirror_of_case = entry_data(index);
  endfunction

  // =========================================================================
  // Test: dmd reset
  // =========================================================================

  // After a dmd reset the contexts are enabled again at once, so that a
  // replay of stale words would start them. No context may then run, and
  // every other register reads its reset value.
  task automatic enable_again();
    wait_reset_over(DOMAIN_DMD);
    queue_clear();
    queue(1'b1, SYNC_SOURCE_ADDR, 32'h3F, X_OKAY);
    queue(1'b1, CTX_ENABLE_ADDR, 32'h3F, X_OKAY);
    bus_run();
    check_registers(DOMAIN_DMD, either_addr, either_value, 1'b1);
    either_addr = 12'hFFF;
  endtask

  // Reads of one dmd register with the reset falling at points around the
  // access. Those that still end OKAY must return the value written before.
  localparam integer READ_POINTS = 16;

  task automatic reads_across_reset(inout integer resets);
    integer point;
    integer okay;
    reg [31:0] value;
    okay = 0;
    for (point = 0; point < READ_POINTS; point = point + 1) begin
      value = 32'h00006100 + point;
      bus_write(context_addr(3, 8), value, X_OKAY);
      pending_reset(1'b0, context_addr(3, 8), 32'd0, DOMAIN_DMD, 8.0 + 0.75 * point, 30.0, 1'b0);
      if (pending_outcome == RESP_OKAY)
        okay = okay + 1;
    end
    resets = resets + READ_POINTS;
    $display("reset_dmd: %0d of %0d reads across a dmd reset ended OKAY with the value written before",
             okay, READ_POINTS);
    enable_again();
  endtask

  task automatic test_reset_dmd();
    integer resets;
    deadline_ns = 40000.0;
    resets = 0;
    run_case("workload", 1'b0);

    // traffic, then tagged frames with a stalled lane
    wait_stim_frame(200);
    check(mismatches == 0 && match_index > 300, "workload stream before the dmd resets");
    $display("reset_dmd: %0d workload samples bit-exact before the resets", matched);
    match_mode = MATCH_OFF;
    stim_on = 1'b0;
    tag_mode = TAGS_EVERY;
    wait_adc_frames(30);
    ready_plan = 1'b0;
    wait_adc_frames(60);
    tag_mode = TAGS_NONE;

    // The first reset meets a backlog of tagged frames. out_ready is low,
    // so nothing leaves before it.
    match_mode = MATCH_NONE;
    pending_reset(1'b1, context_addr(5, 8), 32'h0000BEEF, DOMAIN_DMD, 2.0, 1.0, 1'b0);
    ready_plan = 1'b1;
    enable_again();
    pending_reset(1'b1, context_addr(4, 12), 32'h00BEEF, DOMAIN_DMD, 9.0, 1.0, 1'b0);
    enable_again();
    pending_reset(1'b0, context_addr(0, 4), 32'd0, DOMAIN_DMD, 2.0, 30.0, 1'b0);
    enable_again();
    pending_reset(1'b0, LANE_STATUS_ADDR, 32'd0, DOMAIN_DMD, 9.0, 1.0, 1'b0);
    enable_again();
    pending_reset(1'b1, SLICE_SEL_ADDR, mirror[SLICE_SEL_ADDR >> 2], DOMAIN_DMD, 2.0, 30.0, 1'b0);
    enable_again();
    pending_reset(1'b0, SLICE_SEL_ADDR, 32'd0, DOMAIN_DMD, 2.0, 1.0, 1'b0);
    enable_again();
    resets = resets + 6;
    reads_across_reset(resets);
    check_registers(DOMAIN_ADC | DOMAIN_DMD, 12'hFFF, 32'd0, 1'b0);

    // a long reset: the dmd bank refuses, the rest works
    @(negedge dmd_clk);
    dmd_rst_n = 1'b0;
    mirror_clear(DOMAIN_DMD);
    wait_reset_seen(DOMAIN_DMD);
    queue_clear();
    queue_read(STATUS_ADDR, 32'hFFFFFFFF, {26'd0, mirror[COEF_SET_ADDR >> 2][1:0], 4'h2}, X_OKAY_NOW);
    queue(1'b1, CTX_ENABLE_ADDR, 32'h3F, X_ERROR_NOW);
    queue_read(context_addr(2, 0), 32'd0, 32'd0, X_ERROR_NOW);
    queue_read(SLICE_SEL_ADDR, 32'hFFFFFFFF, mirror[SLICE_SEL_ADDR >> 2], X_OKAY);
    queue(1'b1, 12'd768, 32'd7, X_OKAY_NOW);
    queue_read(ID_ADDR, 32'hFFFFFFFF, ID_VALUE, X_OKAY_NOW);
    queue_read(STATUS_ADDR, 32'hFFFFFFFF, {26'd0, mirror[COEF_SET_ADDR >> 2][1:0], 4'h2}, X_OKAY_NOW);
    bus_run();
    #200.0;
    @(negedge dmd_clk);
    dmd_rst_n = 1'b1;
    resets = resets + 1;

    // an access in the first cycle after the status clears
    enable_again();
    bus_expect(CTX_ENABLE_ADDR, 32'hFFFFFFFF, 32'h3F);

    // the workload again, from a clean filter-bank history
    pre_writes(DOMAIN_DMD, 1'b1);
    wait_adc_frames(20);
    set_match(MATCH_EXPECT);
    mismatches = 0;
    matched = 0;
    start_stimulus();
    finish_case(2000.0);

    // Frames that arrive while the buffer is being cleared are neither
    // written nor counted as drops.
    queue_clear();
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    bus_run();
    check_registers(DOMAIN_ADC | DOMAIN_DMD, 12'hFFF, 32'd0, 1'b0);
    finish_bench($sformatf("%0d dmd resets with no stale sample, %0d restarted samples bit-exact, %0d bus transfers",
                           resets, matched, bus_transfers));
  endtask

  // =========================================================================
  // Test: hclk reset
  // =========================================================================

  // hresetn low for the given hclk cycles from a falling edge. The next
  // bus_run drives its first address phase at once, so it is taken at E1.
  task automatic hclk_reset(input integer cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles)
      @(negedge hclk);
    hresetn = 1'b1;
    bus_now = 1'b1;
  endtask

  // The first address phase after hresetn is a coefficient write, and its
  // end is printed with the drain edge that the bench holds it to.
  task automatic coef_after_reset(input [11:0] addr, input [31:0] data, input integer outcome, input string label);
    string verb;
    queue_clear();
    queue(1'b1, addr, data, outcome);
    bus_run();
    if (xfer_resp[0] == RESP_OKAY)
      verb = "ends";
    else
      verb = "gives its first ERROR cycle";
    $display("hclk reset, %s: coefficient write %h %s at E%0d after an address phase at E%0d, %0.1f ns (latest E%0d)",
             label, addr, verb, xfer_edge[0] + 1 + (xfer_resp[0] == RESP_OKAY ? xfer_waits[0] : xfer_error_at[0]),
             xfer_edge[0], xfer_taken[0], drain_edge);
  endtask

  // An hclk reset that withdraws a transfer. The target register then holds
  // its old value or the new one, every other register is unchanged, and
  // the next access to the bank completes. With coef_addr below 0xC00, a
  // coefficient write takes the first address phase after the reset.
  task automatic pending_hclk_reset(input bit write, input [11:0] addr, input [31:0] data, input integer cycles,
                                    input integer length, input [11:0] coef_addr);
    reg [31:0] old;
    string     kind;
    old = mirror[addr[11:2]];
    if (write)
      kind = "write";
    else
      kind = "read";
    queue_clear();
    if (write)
      queue(1'b1, addr, data, X_ANY);
    else
      queue_read(addr, 32'd0, 32'd0, X_ANY);
    fork
      bus_run();
      begin
        xfer_accepted = 0;
        wait (xfer_accepted > 0);
        repeat (cycles)
          @(negedge hclk);
        hresetn = 1'b0;
        repeat (length)
          @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    wait (hresetn);
    bus_now = 1'b1;
    if (coef_addr < 12'hC00)
      coef_after_reset(coef_addr, 32'h0000007B, X_OKAY_NOW,
                       $sformatf("%s %h withdrawn after %0d cycles", kind, addr, cycles));
    check_registers(domain_of(addr), write ? addr : 12'hFFF, data, 1'b0);
    if (write && data != old) begin
      if (mirror[addr[11:2]] == old)
        $display("hclk reset %0d cycles into a write of %h: not written", cycles, addr);
      else
        $display("hclk reset %0d cycles into a write of %h: written", cycles, addr);
    end
  endtask

  task automatic test_reset_hclk();
    integer index;
    deadline_ns = 30000.0;
    run_case("workload", 1'b0);
    wait_stim_frame(30);

    // A write and its read-back in the first cycle after hresetn rises
    // (DR-03). DELAY is read only at a sync, and every context has
    // committed at its start, so these writes leave the stream alone.
    hclk_reset(3);
    queue_clear();
    queue(1'b1, context_addr(0, 8), 32'h00001234, X_OKAY);
    queue_read(context_addr(0, 8), 32'hFFFFFFFF, 32'h00001234, X_OKAY);
    bus_run();

    // Quiet adc channel. Set 1 is active in the workload, so sets 0, 2 and
    // 3 take writes and the stream shows that the active set took none.
    // The last adc transfer is a COEF_SET write that completes long before
    // hresetn, so it holds back no coefficient write after the reset.
    hclk_reset(2);
    queue_clear();
    queue_read(ID_ADDR, 32'hFFFFFFFF, ID_VALUE, X_OKAY_NOW);
    queue(1'b1, 12'd1024 + 12'd384, 32'd9, X_OKAY_NOW);
    queue_read(STATUS_ADDR, 32'hFFFFFFFF, 32'h10, X_OKAY_NOW);
    queue_read(SLICE_SEL_ADDR, 32'hFFFFFFFF, mirror[SLICE_SEL_ADDR >> 2], X_OKAY);
    queue(1'b1, COEF_SET_ADDR, 32'd1, X_OKAY);
    bus_run();
    bus_idle(JUST_ENDED_CYCLES + 2);
    hclk_reset(1);
    coef_after_reset(12'd256 + 12'd20, 32'h00000021, X_OKAY_NOW, "quiet channel");
    queue_clear();
    queue(1'b1, 12'd128 + 12'd20, 32'h00000155, X_ERROR_NOW);
    queue(1'b1, 12'd1536 + 12'd4, 32'h00000033, X_OKAY_NOW);
    bus_run();
    bus_idle(JUST_ENDED_CYCLES + 2);
    hclk_reset(2);
    coef_after_reset(12'd512 + 12'd128 + 12'd8, 32'h00000155, X_ERROR_NOW, "quiet channel, active set");

    // The first coefficient write after a reset that closely follows an
    // adc bank read goes to the active set and is refused.
    queue_clear();
    queue_read(SLICE_SEL_ADDR, 32'hFFFFFFFF, mirror[SLICE_SEL_ADDR >> 2], X_OKAY);
    bus_run();
    hclk_reset(1);
    coef_after_reset(12'd128 + 12'd36, 32'h00000155, X_ERROR_NOW, "adc read just ended");
    queue_clear();
    queue(1'b1, SLICE_SEL_ADDR, mirror[SLICE_SEL_ADDR >> 2], X_OKAY);
    queue_read(SLICE_SEL_ADDR, 32'hFFFFFFFF, mirror[SLICE_SEL_ADDR >> 2], X_OKAY);
    bus_run();

    // transfers withdrawn at several points of the handshake, two of them
    // followed by a coefficient write at E1
    bus_idle(JUST_ENDED_CYCLES + 2);
    pending_hclk_reset(1'b0, context_addr(2, 4), 32'd0, 3, 1, 12'd1024 + 12'd256 + 12'd12);
    pending_hclk_reset(1'b0, SLICE_SEL_ADDR, 32'd0, 3, 1, 12'd1024 + 12'd12);
    // COEF_SET writes of the active set 1, withdrawn one cycle after the
    // request rises, at several phases of the frame, so that some meet the
    // switch still pending
    for (index = 0; index < 4; index = index + 1) begin
      bus_idle(index + 1);
      pending_hclk_reset(1'b1, COEF_SET_ADDR, 32'd1, 2, 1, 12'hFFF);
    end
    pending_hclk_reset(1'b1, SLICE_SEL_ADDR, mirror[SLICE_SEL_ADDR >> 2], 0, 3, 12'hFFF);
    pending_hclk_reset(1'b1, context_addr(1, 8), 32'h0000BEEF, 1, 3, 12'hFFF);
    pending_hclk_reset(1'b1, context_addr(2, 8), 32'h000000AA, 2, 3, 12'hFFF);
    pending_hclk_reset(1'b0, context_addr(3, 4), 32'd0, 3, 3, 12'hFFF);
    pending_hclk_reset(1'b1, context_addr(3, 8), 32'h00005555, 4, 3, 12'hFFF);
    pending_hclk_reset(1'b0, DROP_COUNT_ADDR, 32'd0, 5, 3, 12'hFFF);
    pending_hclk_reset(1'b1, context_addr(4, 8), 32'h00007777, 7, 3, 12'hFFF);
    pending_hclk_reset(1'b1, context_addr(5, 8), 32'h00003333, 10, 3, 12'hFFF);
    check_registers(DOMAIN_ADC | DOMAIN_DMD, 12'hFFF, 32'd0, 1'b0);

    finish_case(2000.0);
    queue_clear();
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    bus_run();
    finish_bench($sformatf("19 hclk resets, %0d samples bit-exact across them, %0d bus transfers",
                           matched, bus_transfers));
  endtask

  // =========================================================================
  // Test: stopped clock
  // =========================================================================

  task automatic stop_and_restart(input integer domain, input [11:0] addr, input [31:0] first,
                                  input [31:0] second, input [11:0] other);
    integer point;
    reg [31:0] value;

    bus_write(addr, first, X_OKAY);

    // the clock stops before the request reaches the far side
    stop_at_address = domain;
    bus_write(addr, second, X_TIMEOUT);
    $display("stopped %s clock: write ERROR at data cycle %0d",
             domain == DOMAIN_ADC ? "adc" : "dmd", xfer_error_at[0]);

    // Only hresetn lets a coefficient write wait for the adc channel, so
    // one right after the time-out ends at once.
    queue_clear();
    queue(1'b1, 12'd1024 + 12'd260, 32'd6, X_OKAY_NOW);
    queue_read(addr, 32'd0, 32'd0, X_TIMEOUT);
    queue_read(other, 32'hFFFFFFFF, mirror[other[11:2]], X_OKAY);
    queue_read(ID_ADDR, 32'hFFFFFFFF, ID_VALUE, X_OKAY_NOW);
    queue(1'b1, 12'd1024 + 12'd256, 32'd3, X_OKAY_NOW);
    bus_run();
    if (domain == DOMAIN_ADC)
      adc_on = 1'b1;
    else
      dmd_on = 1'b1;
    #20.0;
    bus_expect(addr, 32'hFFFFFFFF, first & field_mask(addr));
    bus_write(addr, second, X_OKAY);
    bus_expect(addr, 32'hFFFFFFFF, second & field_mask(addr));

    // the clock stops at points inside a read
    for (point = 0; point < 4; point = point + 1) begin
      queue_clear();
      queue_read(addr, 32'd0, 32'd0, X_ANY);
      fork
        bus_run();
        begin
          xfer_accepted = 0;
          wait (xfer_accepted > 0);
          #(2.0 + 3.0 * point);
          if (domain == DOMAIN_ADC)
            adc_on = 1'b0;
          else
            dmd_on = 1'b0;
        end
      join
      check(xfer_resp[0] == RESP_OKAY || (xfer_resp[0] == RESP_ERROR && xfer_error_at[0] == TIMEOUT_CYCLE),
            $sformatf("read %h with its clock stopped after %0.1f ns", addr, 2.0 + 3.0 * point));
      if (domain == DOMAIN_ADC)
        adc_on = 1'b1;
      else
        dmd_on = 1'b1;
      #20.0;
      value = point * 32'h01010101 + 32'h00102030;
      queue_clear();
      queue(1'b1, addr, value, X_OKAY);
      queue_read(addr, 32'hFFFFFFFF, value & field_mask(addr), X_OKAY);
      queue_read(addr, 32'hFFFFFFFF, value & field_mask(addr), X_OKAY);
      bus_run();
    end
  endtask

  // The adc clock is stopped after an edge at each of the eight frame
  // phases in turn. A COEF_SET write then reaches the far side, which gets
  // five edges to take it, and a SLICE_SEL write follows while the clock
  // is still stopped. Both time out. The switch may still apply when the
  // clock runs again, so the set is the old one or the COEF_SET value, and
  // SLICE_SEL is the old value or the new one. No value of the SLICE_SEL
  // write may reach the set.
  task automatic switch_with_stopped_clock();
    integer phase;
    integer switched;
    reg [1:0]  old_set;
    reg [1:0]  new_set;
    reg [31:0] old_sel;
    reg [31:0] new_sel;
    reg [31:0] status;
    switched = 0;
    for (phase = 0; phase < 8; phase = phase + 1) begin
      old_set = mirror[COEF_SET_ADDR >> 2][1:0];
      new_set = old_set + 2'd1;
      old_sel = mirror[SLICE_SEL_ADDR >> 2];
      new_sel = 32'h00C3A500 + 16 * phase + {30'd0, old_set + 2'd2};

      // The channel is left quiet first, so that the five edges serve this
      // request and not the end of the last handshake.
      bus_idle(4);
      @(negedge adc_clk);
      while (adc_edges % 8 != phase)
        @(negedge adc_clk);
      adc_on = 1'b0;

      queue_clear();
      queue(1'b1, COEF_SET_ADDR, {30'd0, new_set}, X_TIMEOUT);
      fork
        bus_run();
        begin
          xfer_accepted = 0;
          wait (xfer_accepted > 0);
          #(2.0 * hclk_period);
          adc_on = 1'b1;
          repeat (5)
            @(posedge adc_clk);
          adc_on = 1'b0;
        end
      join
      bus_write(SLICE_SEL_ADDR, new_sel, X_TIMEOUT);
      adc_on = 1'b1;
      #40.0;

      queue_clear();
      queue_read(STATUS_ADDR, 32'd0, 32'd0, X_OKAY_NOW);
      queue_read(COEF_SET_ADDR, 32'd0, 32'd0, X_OKAY);
      queue_read(SLICE_SEL_ADDR, 32'd0, 32'd0, X_OKAY);
      bus_run();
      status = xfer_rdata[0];
      check(status[1:0] == 2'b00 && (status[5:4] == old_set || status[5:4] == new_set)
            && xfer_rdata[1] == {30'd0, status[5:4]},
            $sformatf("adc clock stopped at phase %0d: STATUS %h and COEF_SET %h after a switch from set %0d to %0d",
                      phase, status, xfer_rdata[1], old_set, new_set));
      check(xfer_rdata[2] == old_sel || xfer_rdata[2] == new_sel,
            $sformatf("adc clock stopped at phase %0d: SLICE_SEL %h, expected %h or %h",
                      phase, xfer_rdata[2], old_sel, new_sel));
      if (status[5:4] == new_set)
        switched = switched + 1;
      mirror[COEF_SET_ADDR >> 2] = {30'd0, status[5:4]};
      mirror[SLICE_SEL_ADDR >> 2] = xfer_rdata[2] & 32'hFFFFFF;
    end
    $display("stopped adc clock: %0d of 8 COEF_SET writes switched the set after their time-out", switched);
  endtask

  // Every read-write register takes all ones, a value of its own and then
  // zeros, and the read-only ones take all ones. A decode that reaches a
  // wrong register or field shows in the read-back. No sync comes, so the
  // FREQ writes leave every context armed and none running. The stopped
  // dmd_clk above has dropped frames, so the gap bit is cleared first.
  task automatic register_walk();
    integer pass;
    integer index;
    integer k;
    reg [11:0] addr;
    reg [31:0] value;
    reg [31:0] drops;
    bus_read(DROP_COUNT_ADDR, X_OKAY, drops);
    bus_write(LANE_STATUS_ADDR, 32'h01000000, X_OKAY);
    for (pass = 0; pass < 3; pass = pass + 1) begin
      queue_clear();
      for (index = 12'hD00 / 4; index < 1024; index = index + 1) begin
        addr = index * 4;
        value = pass == 0 ? 32'hFFFFFFFF : (pass == 1 ? {4'hA, addr, 4'h5, ~addr} : 32'd0);
        if (field_mask(addr) != 0)
          queue(1'b1, addr, value, X_OKAY);
        else if (status_register(addr) && addr != SOFT_SYNC_ADDR && addr != LANE_STATUS_ADDR)
          queue(1'b1, addr, 32'hFFFFFFFF, X_OKAY);
      end
      bus_run();
      check_registers(DOMAIN_ADC | DOMAIN_DMD, 12'hFFF, 32'd0, 1'b0);
      queue_clear();
      for (k = 0; k < 6; k = k + 1)
        queue_read(context_addr(k, 4), 32'hFFFFFFFF, 32'd0, X_OKAY);
      queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, drops, X_OKAY);
      queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h0000003F, X_OKAY);
      queue_read(SOFT_SYNC_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
      bus_run();
    end
  endtask

  task automatic test_stopped_clock();
    deadline_ns = 30000.0;
    reset_all();
    stop_and_restart(DOMAIN_DMD, context_addr(0, 0), 32'h11111111, 32'h22222222, SLICE_SEL_ADDR);
    stop_and_restart(DOMAIN_ADC, SLICE_SEL_ADDR, 32'h00111111, 32'h00222222, context_addr(0, 0));
    switch_with_stopped_clock();
    register_walk();
    check_registers(DOMAIN_ADC | DOMAIN_DMD, 12'hFFF, 32'd0, 1'b0);
    finish_bench($sformatf("dmd_clk and adc_clk stopped in 10 accesses, time-out ERROR and recovery, register walk, %0d bus transfers",
                           bus_transfers));
  endtask

  // =========================================================================
  // Test: stale request at a clock restart
  // =========================================================================

  // A write to a bank whose clock stops with the request on its way times
  // out. Once the channel has drained, a second access to the bank starts
  // and the clock runs again during it. The first request may still land
  // at the restart, but the second access must not end OKAY on that
  // acknowledgement: a write that ends OKAY has been made, and a read that
  // ends OKAY returns the register's value.
  localparam integer DRAIN_WAIT  = 12;
  localparam integer STALE_POINTS = 24;

  integer stale_okay   = 0;
  integer stale_landed = 0;

  task automatic set_clock(input integer domain, input bit on);
    if (domain == DOMAIN_ADC)
      adc_on = on;
    else
      dmd_on = on;
  endtask

  task automatic stale_request(input integer domain, input integer point, input real stop_ns, input real restart_ns,
                               input bit second_write);
    reg [11:0] first_addr;
    reg [11:0] second_addr;
    reg [31:0] first_old;
    reg [31:0] first_new;
    reg [31:0] second_old;
    reg [31:0] second_new;
    reg [31:0] second_mask;
    reg [31:0] first_mask;
    reg [31:0] second_rdata;
    reg [31:0] fresh;
    integer    first_resp;
    integer    second_resp;
    string     where;
    string     kind;

    first_addr  = domain == DOMAIN_ADC ? COEF_SET_ADDR : context_addr(1, 8);
    second_addr = domain == DOMAIN_ADC ? SLICE_SEL_ADDR : context_addr(2, 8);
    first_mask  = field_mask(first_addr);
    second_mask = field_mask(second_addr);
    first_old   = mirror[first_addr >> 2];
    second_old  = mirror[second_addr >> 2];
    if (domain == DOMAIN_ADC)
      first_new = {30'd0, first_old[1:0] + 2'd1};
    else
      first_new = 32'h00001100 + point;
    second_new = (32'h00A50000 | (point << 8) | (first_new[3:0] << 4) | 32'h3) & second_mask;
    fresh = (32'h005A0000 | (point << 4) | 32'hC) & second_mask;
    if (second_write)
      kind = "write";
    else
      kind = "read";
    // The wait below ends a quarter bus period before the address phase.
    where = $sformatf("%s clock stopped %0.1f ns after the address phase of a write of %h, restarted at %0.1f ns from that of a %s of %h",
                      domain == DOMAIN_ADC ? "adc" : "dmd", stop_ns - bus_quarter(), first_addr,
                      restart_ns - bus_quarter(), kind, second_addr);

    // the first request is caught on its way
    bus_idle(4);
    queue_clear();
    queue(1'b1, first_addr, first_new, X_ANY);
    fork
      bus_run();
      begin
        xfer_accepted = 0;
        wait (xfer_accepted > 0);
        #(stop_ns);
        set_clock(domain, 1'b0);
      end
    join
    first_resp = xfer_resp[0];
    check(first_resp == RESP_OKAY || (first_resp == RESP_ERROR && xfer_error_at[0] == TIMEOUT_CYCLE),
          $sformatf("%s: the first write neither ended OKAY nor timed out", where));

    // the second access once the channel has drained
    bus_idle(DRAIN_WAIT);
    queue_clear();
    if (second_write)
      queue(1'b1, second_addr, second_new, X_ANY);
    else
      queue_read(second_addr, 32'd0, 32'd0, X_ANY);
    fork
      bus_run();
      begin
        xfer_accepted = 0;
        wait (xfer_accepted > 0);
        #(restart_ns);
        set_clock(domain, 1'b1);
      end
    join
    second_resp = xfer_resp[0];
    second_rdata = xfer_rdata[0];
    check(second_resp == RESP_OKAY || second_resp == RESP_ERROR,
          $sformatf("%s: the second access did not end", where));
    if (second_resp == RESP_OKAY)
      stale_okay = stale_okay + 1;

    // Whatever was still on its way has landed by now.
    #40.0;
    queue_clear();
    queue_read(first_addr, 32'd0, 32'd0, X_OKAY);
    queue_read(second_addr, 32'd0, 32'd0, X_OKAY);
    queue_read(second_addr, 32'd0, 32'd0, X_OKAY);
    queue_read(STATUS_ADDR, 32'd0, 32'd0, X_OKAY_NOW);
    bus_run();

    check(xfer_rdata[0] == (first_old & first_mask) || xfer_rdata[0] == (first_new & first_mask),
          $sformatf("%s: %h reads %h, expected %h or %h", where, first_addr, xfer_rdata[0],
                    first_old & first_mask, first_new & first_mask));
    if (first_resp == RESP_OKAY)
      check(xfer_rdata[0] == (first_new & first_mask),
            $sformatf("%s: the first write ended OKAY but %h reads %h", where, first_addr, xfer_rdata[0]));
    else if (xfer_rdata[0] == (first_new & first_mask) && first_new != first_old)
      stale_landed = stale_landed + 1;
    if (domain == DOMAIN_ADC)
      check(xfer_rdata[3][5:4] == xfer_rdata[0][1:0] && xfer_rdata[3][1:0] == 2'b00,
            $sformatf("%s: STATUS %h with COEF_SET %h", where, xfer_rdata[3], xfer_rdata[0]));

    check(xfer_rdata[1] == xfer_rdata[2],
          $sformatf("%s: two reads of %h give %h and %h", where, second_addr, xfer_rdata[1], xfer_rdata[2]));
    if (second_write && second_resp == RESP_OKAY)
      check(xfer_rdata[1] == second_new,
            $sformatf("%s: the write ended OKAY but %h reads %h, not %h", where, second_addr, xfer_rdata[1], second_new));
    else if (second_write)
      check(xfer_rdata[1] == second_old || xfer_rdata[1] == second_new,
            $sformatf("%s: %h reads %h after an ERROR, expected %h or %h", where, second_addr, xfer_rdata[1],
                      second_old, second_new));
    else begin
      check(xfer_rdata[1] == second_old,
            $sformatf("%s: %h reads %h, expected %h", where, second_addr, xfer_rdata[1], second_old));
      if (second_resp == RESP_OKAY)
        check(second_rdata == second_old,
              $sformatf("%s: the read ended OKAY with %h, expected %h", where, second_rdata, second_old));
    end
    mirror[first_addr >> 2] = xfer_rdata[0];
    mirror[second_addr >> 2] = xfer_rdata[1];

    // the bank on a running clock
    queue_clear();
    queue(1'b1, second_addr, fresh, X_OKAY);
    queue_read(second_addr, 32'hFFFFFFFF, fresh, X_OKAY);
    queue_read(first_addr, 32'hFFFFFFFF, mirror[first_addr >> 2], X_OKAY);
    bus_run();
  endtask

  // The stop moves in steps of about half an adc_clk period through the
  // request's trip, and the restart in steps of one ns through the rise of
  // the second request.
  task automatic test_stale_request();
    integer point;
    deadline_ns = 40000.0;
    reset_all();
    match_mode = MATCH_NONE;
    for (point = 0; point < STALE_POINTS; point = point + 1)
      stale_request(DOMAIN_ADC, point, 1.5 + 0.5 * point, 1.5 * ((point * 5) % 8), point % 3 != 2);
    for (point = 0; point < 6; point = point + 1)
      stale_request(DOMAIN_DMD, point, 2.0 + 1.0 * point, 1.5 * ((point * 5) % 6), point % 2 == 0);
    check_registers(DOMAIN_ADC | DOMAIN_DMD, 12'hFFF, 32'd0, 1'b0);
    finish_bench($sformatf("%0d stopped-clock writes followed by an access at the restart, %0d of them OKAY, %0d first writes landed after their time-out, %0d bus transfers",
                           STALE_POINTS + 6, stale_okay, stale_landed, bus_transfers));
  endtask

  // =========================================================================
  // Test: domain reset with the other clock stopped
  // =========================================================================

  // The adc domain is reset while dmd_clk is stopped and the slice buffer
  // holds tagged frames that the lane has not read. The contexts wait for a
  // tag, so a word that survives the clear would start them. With
  // late_start, dmd_clk runs again while adc_rst_n is still low.
  task automatic adc_reset_dmd_stopped(input bit late_start);
    if (late_start)
      $display("stopped_reset: adc reset with dmd_clk stopped, clock started before the release, %0.1f ns", $realtime);
    else
      $display("stopped_reset: adc reset with dmd_clk stopped, clock started after the release, %0.1f ns", $realtime);
    tag_mode = TAGS_NONE;
    wait_adc_frames(4);
    dmd_on = 1'b0;
    tag_mode = TAGS_EVERY;
    wait_adc_frames(30);
    tag_mode = TAGS_NONE;
    wait_adc_frames(2);

    @(negedge adc_clk);
    #0.1;
    adc_rst_n = 1'b0;
    mirror_clear(DOMAIN_ADC);
    #30.0;
    if (late_start) begin
      dmd_on = 1'b1;
      #40.0;
    end
    @(negedge adc_clk);
    adc_rst_n = 1'b1;
    if (!late_start) begin
      wait_adc_frames(10);
      dmd_on = 1'b1;
    end
    wait_reset_over(DOMAIN_ADC);
    wait_adc_frames(40);
    bus_expect(LANE_STATUS_ADDR, 32'h003F0000, 32'd0);
  endtask

  // The mirror case: the dmd domain is reset while adc_clk is stopped and a
  // backlog of tagged frames waits behind a stalled lane. The contexts are
  // enabled again as soon as the reset status clears.
  task automatic dmd_reset_adc_stopped(input bit late_start);
    if (late_start)
      $display("stopped_reset: dmd reset with adc_clk stopped, clock started before the release, %0.1f ns", $realtime);
    else
      $display("stopped_reset: dmd reset with adc_clk stopped, clock started after the release, %0.1f ns", $realtime);
    match_mode = MATCH_OFF;
    stim_on = 1'b0;
    tag_mode = TAGS_EVERY;
    wait_adc_frames(30);
    ready_plan = 1'b0;
    wait_adc_frames(60);
    tag_mode = TAGS_NONE;
    wait_adc_frames(2);
    match_mode = MATCH_NONE;

    adc_on = 1'b0;
    #20.0;
    @(negedge dmd_clk);
    #0.1;
    dmd_rst_n = 1'b0;
    mirror_clear(DOMAIN_DMD);
    #30.0;
    ready_plan = 1'b1;
    if (late_start) begin
      adc_on = 1'b1;
      #40.0;
    end
    @(negedge dmd_clk);
    dmd_rst_n = 1'b1;
    if (!late_start) begin
      #60.0;
      adc_on = 1'b1;
    end
    enable_again();
    wait_adc_frames(40);
    bus_expect(LANE_STATUS_ADDR, 32'h003F0000, 32'd0);
  endtask

  task automatic test_stopped_reset();
    integer restarted;
    deadline_ns = 40000.0;
    restarted = 0;
    run_case("workload", 1'b0);
    copy_set1_to_set0();
    wait_stim_frame(150);
    check(mismatches == 0 && match_index > 200,
          $sformatf("workload stream before the resets: %0d samples, %0d wrong", match_index, mismatches));

    // contexts stopped, then armed again to wait for a tag
    bus_write(CTX_ENABLE_ADDR, 32'd0, X_OKAY);
    #300.0;
    match_mode = MATCH_NONE;
    stim_on = 1'b0;
    wait_adc_frames(10);
    pre_writes(DOMAIN_DMD, 1'b1);

    adc_reset_dmd_stopped(1'b0);
    adc_reset_dmd_stopped(1'b1);

    // the workload as the case protocol plays it after an adc reset
    set_match(MATCH_EXPECT);
    matched = 0;
    queue_clear();
    queue(1'b1, SLICE_SEL_ADDR, mirror_of_case(SLICE_SEL_ADDR), X_OKAY);
    queue_read(STATUS_ADDR, 32'hFFFFFFFF, 32'h0, X_OKAY_NOW);
    bus_run();
    start_stimulus();
    finish_case(2000.0);
    restarted = restarted + matched;
    queue_clear();
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    bus_run();

    dmd_reset_adc_stopped(1'b0);
    dmd_reset_adc_stopped(1'b1);

    // the workload again after a dmd reset
    pre_writes(DOMAIN_DMD, 1'b1);
    wait_adc_frames(20);
    set_match(MATCH_EXPECT);
    matched = 0;
    start_stimulus();
    finish_case(2000.0);
    restarted = restarted + matched;
    queue_clear();
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    bus_run();
    check_registers(DOMAIN_ADC | DOMAIN_DMD, 12'hFFF, 32'd0, 1'b0);
    finish_bench($sformatf("two adc resets with dmd_clk stopped and two dmd resets with adc_clk stopped, no stale sample, %0d restarted samples bit-exact",
                           restarted));
  endtask

  // =========================================================================
  // Test: coefficient sets
  // =========================================================================

  // Writes to the active set during the stimulus. Each gets ERROR at once,
  // and the stream shows that none of them landed.
  task automatic write_active_set(input integer active);
    integer tap;
    integer branch;
    queue_clear();
    for (tap = 0; tap < 6; tap = tap + 1)
      for (branch = 0; branch < 32; branch = branch + 7)
        queue(1'b1, 512 * tap + 128 * active + 4 * branch, 32'h000003FF - tap - branch, X_ERROR_NOW);
    bus_run();
  endtask

  // Accesses that the slave refuses at once, read-only registers and the
  // register fields. Contexts 4 and 5 are idle in the coefficient cases.
  task automatic bus_rules();
    reg [11:0] unmapped [0:7];
    integer index;
    unmapped[0] = 12'hC08;
    unmapped[1] = 12'hCFC;
    unmapped[2] = 12'hD0C;
    unmapped[3] = 12'hDFC;
    unmapped[4] = 12'hE70;
    unmapped[5] = 12'hEFC;
    unmapped[6] = 12'hF00;
    unmapped[7] = 12'hFFC;
    queue_clear();
    for (index = 0; index < 8; index = index + 1) begin
      queue(1'b1, unmapped[index], 32'hFFFFFFFF, X_ERROR_NOW);
      queue_read(unmapped[index], 32'd0, 32'd0, X_ERROR_NOW);
    end
    queue_read(12'h000, 32'd0, 32'd0, X_ERROR_NOW);
    queue_read(12'h204, 32'd0, 32'd0, X_ERROR_NOW);
    queue_read(12'hBFC, 32'd0, 32'd0, X_ERROR_NOW);
    bus_run();

    queue_clear();
    queue(1'b1, ID_ADDR, 32'h0, X_OKAY_NOW);
    queue(1'b1, STATUS_ADDR, 32'hFFFFFFFF, X_OKAY_NOW);
    queue_read(ID_ADDR, 32'hFFFFFFFF, ID_VALUE, X_OKAY_NOW);
    queue_read(STATUS_ADDR, 32'hFFFFFFFF, 32'h10, X_OKAY_NOW);
    queue(1'b1, context_addr(5, 8), 32'hFFFFFFFF, X_OKAY);
    queue_read(context_addr(5, 8), 32'hFFFFFFFF, 32'h0000FFFF, X_OKAY);
    queue(1'b1, context_addr(5, 12), 32'hFFFFFFFF, X_OKAY);
    queue_read(context_addr(5, 12), 32'hFFFFFFFF, 32'h00FFFFFF, X_OKAY);
    queue(1'b1, context_addr(4, 0), 32'hA5C3F00F, X_OKAY);
    queue_read(context_addr(4, 0), 32'hFFFFFFFF, 32'hA5C3F00F, X_OKAY);
    queue(1'b1, context_addr(4, 4), 32'hFFFFFFFF, X_OKAY);
    queue_read(context_addr(4, 4), 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'h01303030, 32'h00000010, X_OKAY);
    queue(1'b1, SOFT_SYNC_ADDR, 32'h00000030, X_OKAY);
    queue_read(SOFT_SYNC_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(COEF_SET_ADDR, 32'hFFFFFFFF, 32'd1, X_OKAY);
    queue(1'b1, context_addr(5, 8), 32'd0, X_OKAY);
    queue(1'b1, context_addr(5, 12), 32'd0, X_OKAY);
    bus_run();

    // only word transfers
    queue_clear();
    queue(1'b1, context_addr(5, 8), 32'h00000055, X_ERROR_NOW);
    xfer_size[0] = HSIZE_BYTE;
    queue_read(ID_ADDR, 32'd0, 32'd0, X_ERROR_NOW);
    xfer_size[1] = 3'b001;
    queue(1'b1, 12'd384 + 12'd8, 32'h0000007F, X_ERROR_NOW);
    xfer_size[2] = 3'b011;
    queue_read(SLICE_SEL_ADDR, 32'd0, 32'd0, X_ERROR_NOW);
    xfer_size[3] = 3'b001;
    queue_read(context_addr(5, 8), 32'hFFFFFFFF, 32'd0, X_OKAY);
    bus_run();
  endtask

  // Address phases that must start nothing: IDLE and BUSY, another slave
  // selected, and hready held low by another slave's data phase.
  task automatic bus_not_started();
    integer step;
    while (bus_busy)
      @(negedge bus_clk);
    bus_busy = 1'b1;
    for (step = 0; step < 7; step = step + 1) begin
      @(negedge bus_clk);
      hsel        = step < 4 && step != 2;
      htrans      = step == 0 ? HTRANS_IDLE : (step == 1 ? 2'b01 : HTRANS_NONSEQ);
      hwrite      = 1'b1;
      haddr       = context_addr(5, 8);
      hsize       = HSIZE_WORD;
      hwdata      = 32'h0000ABCD;
      other_ready = step != 3;
      if (step >= 4) begin
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
      end
      #(bus_quarter());
      check(hreadyout && !hresp, $sformatf("bus response after an address phase that starts nothing (step %0d)", step));
    end
    other_ready = 1'b1;
    bus_busy = 1'b0;
    bus_expect(context_addr(5, 8), 32'hFFFFFFFF, 32'd0);
  endtask

  // After an adc reset frames 0 to 2 give zero slices, and the filter-bank
  // history reads as zero, whatever the history files held. Each replay
  // resets the dmd domain, enables every context (all on bin 0, NCO word 0,
  // STEP 0), feeds 20 frames of zeros or of the saturation stimulus, then
  // resets the adc domain and plays the stimulus from the given pair with
  // tags in the given stimulus frames.
  localparam integer REPLAY_SAMPLES = 24;

  reg [23:0] replay_word  [0:5][0:REPLAY_SAMPLES-1];
  integer    replay_count [0:5];

  task automatic replay_after_reset(input bit residue, input integer first_pair, input integer first_tag,
                                    input integer last_tag);
    integer k;
    @(negedge dmd_clk);
    dmd_rst_n = 1'b0;
    #20.0;
    dmd_rst_n = 1'b1;
    mirror_clear(DOMAIN_DMD);
    wait_reset_over(DOMAIN_DMD);
    expect_status(2'b00);
    queue_clear();
    queue(1'b1, SYNC_SOURCE_ADDR, 32'h3F, X_OKAY);
    queue(1'b1, CTX_ENABLE_ADDR, 32'h3F, X_OKAY);
    bus_run();

    // zeros, or the stimulus from its frame 100, with no tag
    tag_mode = TAGS_NONE;
    stim_start = adc_edges - 5 - 800;
    stim_on = residue;
    wait_adc_frames(20);

    for (k = 0; k < 6; k = k + 1)
      twin_count[k] = 0;
    set_match(MATCH_TWINS);
    @(negedge adc_clk);
    #0.1;
    adc_rst_n = 1'b0;
    stim_start = first_pair;
    tag_from = first_tag;
    tag_to = last_tag;
    tag_mode = TAGS_RANGE;
    stim_on = 1'b1;
    #1.0;
    adc_rst_n = 1'b1;
    mirror_clear(DOMAIN_ADC);
    wait_adc_frames(first_pair / 8 + 2 * REPLAY_SAMPLES + 20);
    set_match(MATCH_OFF);
    stim_on = 1'b0;
    tag_mode = TAGS_CASE;
  endtask

  // A context that starts on frame 0 or 1 sees zero mixer outputs in its
  // first two slots, so its first two outputs are 0 and its third (5 times
  // the fourth mixer output over 2048, rounded twice) is within 4. A
  // context that starts on frame 4 gives the same samples whether the
  // stimulus begins at x[0], after a history full of other samples, or
  // eight frames later, after zeros.
  task automatic after_reset_checks();
    integer k;
    integer n;
    integer started;
    integer compared;
    reg signed [11:0] third_i;
    reg signed [11:0] third_q;
    replay_after_reset(1'b0, 0, 0, 1);
    started = 0;
    for (k = 0; k < 6; k = k + 1) begin
      if (twin_count[k] < 3)
        continue;
      started = started + 1;
      third_i = twin_word[k][2][23:12];
      third_q = twin_word[k][2][11:0];
      check(twin_word[k][0] == 24'd0 && twin_word[k][1] == 24'd0,
            $sformatf("context %0d after an adc reset: first outputs %h, %h, expected 0 from frames 0 to 2",
                      k, twin_word[k][0], twin_word[k][1]));
      check(third_i >= -4 && third_i <= 4 && third_q >= -4 && third_q <= 4,
            $sformatf("context %0d after an adc reset: third output (%0d, %0d) is too large for zero frames 0 to 2",
                      k, third_i, third_q));
    end

    replay_after_reset(1'b0, 64, 4, 4);
    for (k = 0; k < 6; k = k + 1) begin
      replay_count[k] = twin_count[k];
      for (n = 0; n < REPLAY_SAMPLES; n = n + 1)
        replay_word[k][n] = twin_word[k][n];
    end
    replay_after_reset(1'b1, 0, 4, 4);
    compared = 0;
    for (k = 0; k < 6; k = k + 1) begin
      check(twin_count[k] >= REPLAY_SAMPLES && replay_count[k] >= REPLAY_SAMPLES,
            $sformatf("context %0d after an adc reset: %0d and %0d samples, %0d expected",
                      k, twin_count[k], replay_count[k], REPLAY_SAMPLES));
      for (n = 0; n < REPLAY_SAMPLES && n < replay_count[k] && n < twin_count[k]; n = n + 1) begin
        compared = compared + 1;
        check(twin_word[k][n] == replay_word[k][n],
              $sformatf("context %0d sample %0d after an adc reset: %h from x[0], %h from frame 8",
                        k, n, twin_word[k][n], replay_word[k][n]));
      end
    end
    $display("adc reset replays: %0d contexts started on frame 0 or 1, %0d samples equal from x[0] and from frame 8",
             started, compared);
  endtask

  task automatic test_coef_sets();
    integer index;
    integer last_switch;
    reg [11:0] addr;
    integer refused;
    deadline_ns = 40000.0;

    // set 1 active
    run_case("coef_set1", 1'b0);
    wait_stim_frame(10);
    write_active_set(1);
    refused = xfer_count;
    bus_rules();
    bus_not_started();
    finish_case(2000.0);
    check_nco_end();
    $display("coef_set1: %0d samples bit-exact", matched);

    // Set 2 becomes active. A set-2 coefficient is rewritten just before
    // the switch (OKAY), set 2 refuses a write in the first cycle after it
    // (ERROR at once), and the old active set takes one (OKAY).
    reset_all();
    load_case("coef_set2");
    last_switch = -1;
    for (index = 0; index < regs_count; index = index + 1)
      if (entry_addr(index) == COEF_SET_ADDR)
        last_switch = index;
    queue_clear();
    queue_pre_range(WRITES_ALL, 1'b1, 0, last_switch);
    bus_run();
    queue_clear();
    queue_read(STATUS_ADDR, 32'hFFFFFFFF, 32'h10, X_OKAY_NOW);
    for (index = 0; index < regs_count; index = index + 1) begin
      addr = entry_addr(index);
      if (addr < 12'hC00 && addr[8:7] == 2'd2 && addr[6:2] == 5'd9)
        queue(1'b1, addr, entry_data(index), X_OKAY_NOW);
    end
    queue(1'b1, COEF_SET_ADDR, 32'd2, X_OKAY);
    queue(1'b1, 12'd256 + 12'd36, 32'h000002AA, X_ERROR_NOW);
    queue(1'b1, 12'd128 + 12'd36, 32'h00000155, X_OKAY_NOW);
    queue_read(COEF_SET_ADDR, 32'h3, 32'h2, X_OKAY);
    bus_run();
    check(xfer_waits[xfer_count - 4] > 0, "COEF_SET write ended with no wait state");
    $display("coef_set2: COEF_SET write took %0d wait states", xfer_waits[xfer_count - 4]);
    bus_idle(4);
    bus_expect(STATUS_ADDR, 32'hFFFFFFFF, 32'h20);
    pre_range_run(last_switch + 1);
    set_match(MATCH_EXPECT);
    start_stimulus();
    wait_stim_frame(10);
    write_active_set(2);
    refused = refused + xfer_count;
    finish_case(2000.0);
    check_nco_end();

    // Set 3 with every coefficient at full scale saturates the slices of
    // contexts 0 and 1. The case switches to it before the stimulus.
    run_case("saturation", 1'b1);
    bus_expect(STATUS_ADDR, 32'hFFFFFFFF, 32'h30);
    bus_expect(COEF_SET_ADDR, 32'hFFFFFFFF, 32'h3);
    wait_stim_frame(10);
    write_active_set(3);
    refused = refused + xfer_count;
    finish_case(2000.0);
    check_nco_end();
    after_reset_checks();
    finish_bench($sformatf("coef_set1, coef_set2 and saturation bit-exact (%0d samples), %0d writes to the active set refused, switch with writes around it, replays after an adc reset",
                           matched, refused + 1));
  endtask

  // =========================================================================
  // Test: NCO
  // =========================================================================

  // An out_ready stall of 50 frames from stimulus frame 100 leaves a backlog
  // that lasts past frame 300, across the timed writes and commits.
  task automatic stall_at(input integer frame);
    wait_stim_frame(frame);
    ready_plan = 1'b0;
    #(50 * 8 * adc_period);
    ready_plan = 1'b1;
  endtask

  task automatic nco_case(input string name, input bit backlog);
    run_case(name, 1'b1);
    if (backlog)
      stall_at(100);
    finish_case(2000.0);
    check_nco_end();
    check(!backlog || lag_max >= 30, $sformatf("%s: backlog only %0d frames", name, lag_max));
    $display("%s: %0d of %0d samples bit-exact, peak backlog %0d frames, %0d state reads so far",
             name, match_index - mismatches, expect_count, lag_max, state_checks);
  endtask

  // Six contexts on one bin with one frequency give six equal streams.
  // Contexts 2 and 4 then take a new word at one soft sync: they stay equal
  // to each other and depart from the rest within the window of the write.
  task automatic soft_sync_check();
    integer k;
    integer n;
    integer first_change;
    reg [31:0] word_one;
    reg [31:0] word_two;
    real taken;
    real done;
    real window_ns;
    word_one = 32'h16C16C17;
    word_two = 32'h36C16C17;
    reset_all();
    load_case("workload");
    pre_writes(WRITES_ALL, 1'b1);
    queue_clear();
    queue(1'b1, SLICE_SEL_ADDR, 32'h00333333, X_OKAY);
    for (k = 0; k < 6; k = k + 1)
      queue(1'b1, context_addr(k, 0), word_one, X_OKAY);
    bus_run();
    for (k = 0; k < 6; k = k + 1)
      twin_count[k] = 0;
    set_match(MATCH_TWINS);
    start_stimulus();

    wait_stim_frame(100);
    queue_clear();
    queue(1'b1, SYNC_SOURCE_ADDR, 32'h2B, X_OKAY);
    queue(1'b1, context_addr(2, 0), word_two, X_OKAY);
    queue(1'b1, context_addr(4, 0), word_two, X_OKAY);
    bus_run();
    bus_write(SOFT_SYNC_ADDR, 32'h14, X_OKAY);
    taken = xfer_taken[0];
    done = xfer_done[0];
    wait_stim_frame(240);
    set_match(MATCH_OFF);

    // The sync is taken at the next frame, and the first changed output
    // trails it by the Farrow and halfband delays and the lane latency.
    window_ns = 150.0;
    first_change = -1;
    for (n = 0; n < twin_count[0] && n < twin_count[2]; n = n + 1) begin
      for (k = 1; k < 6; k = k + 1)
        if (k != 2 && k != 4 && twin_word[k][n] != twin_word[0][n])
          fail($sformatf("context %0d sample %0d differs from context 0 with the same settings", k, n));
      if (twin_word[4][n] != twin_word[2][n])
        fail($sformatf("contexts 2 and 4 differ at sample %0d after one soft sync", n));
      if (first_change < 0 && twin_word[2][n] != twin_word[0][n])
        first_change = n;
    end
    checks = checks + twin_count[0];
    check(twin_count[0] > 100 && twin_count[2] == twin_count[0],
          $sformatf("soft-sync twins: %0d samples of context 0 and %0d of context 2", twin_count[0], twin_count[2]));
    check(first_change >= 0, "soft sync: the new word never reached the stream");
    if (first_change >= 0) begin
      $display("soft sync: write taken %0.1f ns, done %0.1f ns, first changed sample %0d leaves at %0.1f ns",
               taken, done, first_change, twin_time[2][first_change]);
      check(twin_time[2][first_change] > taken, "soft sync: the stream changed before the write");
      check(twin_time[2][first_change] < done + window_ns, "soft sync: the stream changed too late");
    end
    queue_clear();
    queue_read(context_addr(2, 4), 32'hFFFFFFFF, word_two, X_OKAY);
    queue_read(context_addr(4, 4), 32'hFFFFFFFF, word_two, X_OKAY);
    queue_read(context_addr(3, 4), 32'hFFFFFFFF, word_one, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    bus_run();

    // Armed again, contexts 2 and 4 commit at the next SOFT_SYNC write and
    // at nothing else, such as a write to LANE_STATUS.
    queue_clear();
    queue(1'b1, context_addr(2, 0), word_one, X_OKAY);
    queue(1'b1, context_addr(4, 0), word_one, X_OKAY);
    queue(1'b1, LANE_STATUS_ADDR, 32'h0100003F, X_OKAY);
    queue(1'b1, SYNC_SOURCE_ADDR, 32'h2B, X_OKAY);
    bus_run();
    wait_adc_frames(20);
    queue_clear();
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0014, X_OKAY);
    queue_read(context_addr(2, 4), 32'hFFFFFFFF, word_two, X_OKAY);
    queue_read(context_addr(4, 4), 32'hFFFFFFFF, word_two, X_OKAY);
    queue(1'b1, SOFT_SYNC_ADDR, 32'h14, X_OKAY);
    bus_run();
    wait_adc_frames(20);
    queue_clear();
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    queue_read(context_addr(2, 4), 32'hFFFFFFFF, word_one, X_OKAY);
    queue_read(context_addr(4, 4), 32'hFFFFFFFF, word_one, X_OKAY);
    bus_run();
  endtask

  // The selector samples SLICE_SEL once per frame, so every context moves
  // to its new bin in the same frame. The tones make bins 1 and 14 loud and
  // bins 6 and 8 quiet. Each of contexts 0 to 3 swaps a loud bin for a
  // quiet one or back, and the bins are placed so that a selection sampled
  // bin by bin would move some contexts a frame before the others. All
  // four run with NCO word 0 and STEP 0 from one soft sync, so output n of
  // each comes from the same frames, and the fraction of its step that each
  // output has made must be the same in every context.
  localparam [31:0] SELECT_ONE   = 32'h00001E68;
  localparam [31:0] SELECT_TWO   = 32'h0000681E;
  localparam integer SWITCHES    = 6;
  localparam integer SWITCH_GAP  = 32;
  localparam real    STEP_SPREAD = 0.1;

  task automatic slice_select_check();
    integer k;
    integer n;
    integer turn;
    integer mark [0:SWITCHES];
    integer worst_turn;
    real    start_i [0:3];
    real    start_q [0:3];
    real    step_i  [0:3];
    real    step_q  [0:3];
    real    size;
    real    made [0:3];
    real    spread;
    real    worst;
    reset_all();
    load_case("workload");
    pre_writes(WRITES_COEF | DOMAIN_ADC, 1'b1);
    queue_clear();
    queue(1'b1, SLICE_SEL_ADDR, SELECT_ONE, X_OKAY);
    queue(1'b1, CTX_ENABLE_ADDR, 32'h0F, X_OKAY);
    bus_run();
    tone_on = 1'b1;
    wait_adc_frames(20);
    for (k = 0; k < 6; k = k + 1)
      twin_count[k] = 0;
    set_match(MATCH_TWINS);
    bus_write(SOFT_SYNC_ADDR, 32'h0F, X_OKAY);
    wait_adc_frames(SWITCH_GAP);

    // the writes land at different points of a frame
    for (turn = 0; turn < SWITCHES; turn = turn + 1) begin
      mark[turn] = twin_count[0];
      bus_idle(turn % 3);
      bus_write(SLICE_SEL_ADDR, turn % 2 == 0 ? SELECT_TWO : SELECT_ONE, X_OKAY);
      wait_adc_frames(SWITCH_GAP);
    end
    set_match(MATCH_OFF);
    mark[SWITCHES] = twin_count[0];
    for (k = 1; k < 4; k = k + 1)
      if (twin_count[k] < mark[SWITCHES])
        mark[SWITCHES] = twin_count[k];
    tone_on = 1'b0;

    worst = 0.0;
    worst_turn = 0;
    for (turn = 0; turn < SWITCHES; turn = turn + 1) begin
      for (k = 0; k < 4; k = k + 1) begin
        check(twin_count[k] >= mark[turn + 1] && mark[turn] > 0,
              $sformatf("SLICE_SEL switch %0d: context %0d gave %0d samples", turn, k, twin_count[k]));
        start_i[k] = $itor($signed(twin_word[k][mark[turn] - 1][23:12]));
        start_q[k] = $itor($signed(twin_word[k][mark[turn] - 1][11:0]));
        step_i[k] = $itor($signed(twin_word[k][mark[turn + 1] - 1][23:12])) - start_i[k];
        step_q[k] = $itor($signed(twin_word[k][mark[turn + 1] - 1][11:0])) - start_q[k];
        size = step_i[k] * step_i[k] + step_q[k] * step_q[k];
        check(size > 100.0 * 100.0,
              $sformatf("SLICE_SEL switch %0d: context %0d steps by only (%0.0f, %0.0f)", turn, k, step_i[k], step_q[k]));
      end
      for (n = mark[turn]; n < mark[turn + 1]; n = n + 1) begin
        for (k = 0; k < 4; k = k + 1)
          made[k] = (($itor($signed(twin_word[k][n][23:12])) - start_i[k]) * step_i[k]
                     + ($itor($signed(twin_word[k][n][11:0])) - start_q[k]) * step_q[k])
                    / (step_i[k] * step_i[k] + step_q[k] * step_q[k]);
        for (k = 1; k < 4; k = k + 1) begin
          spread = made[k] - made[0];
          if (spread < 0.0)
            spread = -spread;
          if (spread > worst) begin
            worst = spread;
            worst_turn = turn;
          end
          checks = checks + 1;
          if (spread > STEP_SPREAD)
            fail($sformatf("SLICE_SEL switch %0d, sample %0d: context %0d has made %0.2f of its step, context 0 %0.2f",
                           turn, n, k, made[k], made[0]));
        end
      end
    end
    $display("SLICE_SEL switches: %0d, largest difference in step made %0.3f (switch %0d)",
             SWITCHES, worst, worst_turn);
  endtask

  task automatic test_nco(input bit backlog);
    deadline_ns = 60000.0;
    state_checks_on = !backlog;
    nco_case("nco_delay0", backlog);
    nco_case("nco_delay1", backlog);
    nco_case("nco_delay200", backlog);
    nco_case("nco_every_frame", backlog);
    nco_case("nco_shadow_update", backlog);
    nco_case("late_start", backlog);
    state_checks_on = 1'b0;
    check(backlog || state_checks >= 40, $sformatf("only %0d NCO state reads in quiet stretches", state_checks));
    if (!backlog) begin
      soft_sync_check();
      slice_select_check();
    end
    if (backlog)
      finish_bench("six NCO cases bit-exact with a slice-buffer backlog");
    else
      finish_bench($sformatf("six NCO cases bit-exact without a backlog, %0d NCO state reads, soft sync within its window, SLICE_SEL switches in whole frames",
                             state_checks));
  endtask

  // =========================================================================
  // Test: overflow
  // =========================================================================

  // With STEP 0 context 5 gives one output for every second slot, and
  // with no backlog each output leaves at a fixed delay after its frame.
  // The frames dropped between two such outputs are then the frames that
  // passed beyond two for each output, rounded, since the delay varies by
  // far less than a frame.
  integer mark_count;
  real    mark_time;

  task automatic mark_stream();
    mark_count = ctx_count[5];
    mark_time = ctx5_time;
  endtask

  task automatic dropped_since_mark(output integer whole);
    real frames;
    frames = (ctx5_time - mark_time) / (8.0 * adc_period) - 2.0 * (ctx_count[5] - mark_count);
    whole = $rtoi(frames + 0.5);
    check(frames > whole - 0.3 && frames < whole + 0.3,
          $sformatf("context 5 is not back at its steady delay (%0.2f frames dropped)", frames));
  endtask

  task automatic test_overflow();
    reg [31:0] drops;
    reg [31:0] more;
    integer counted;
    integer more_counted;
    integer k;
    deadline_ns = 30000.0;
    reset_all();
    load_case("workload");
    pre_writes(WRITES_ALL, 1'b1);

    // With STEP 0 every context emits at every second slot, so the outputs
    // come in groups 0 to 5 across a dropped frame.
    queue_clear();
    for (k = 0; k < 6; k = k + 1)
      queue(1'b1, context_addr(k, 12), 32'd0, X_OKAY);
    bus_run();
    for (k = 0; k < 6; k = k + 1)
      ctx_count[k] = 0;
    lock_next = 0;
    set_match(MATCH_LOCKSTEP);
    start_stimulus();
    wait_stim_frame(60);
    mark_stream();
    queue_clear();
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    bus_run();

    // A 1.2 us stall overflows the slice buffer. When out_ready rises, the
    // frame that carries the gap bit is not written yet, and the lane
    // needs six slots for each of the frames ahead of it.
    ready_plan = 1'b0;
    #1200.0;
    ready_plan = 1'b1;
    queue_clear();
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    bus_run();
    #1000.0;
    bus_read(DROP_COUNT_ADDR, X_OKAY, drops);
    check(drops > 0 && drops < 32'h10000, $sformatf("DROP_COUNT %0d after a 1.2 us stall", drops));

    // read-only fields ignore writes, and only a 1 in bit 24 clears the gap
    queue_clear();
    queue(1'b1, DROP_COUNT_ADDR, 32'd0, X_OKAY);
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, drops, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h013F0000, X_OKAY);
    queue(1'b1, LANE_STATUS_ADDR, 32'hFEFFFFFF, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h013F0000, X_OKAY);
    queue(1'b1, LANE_STATUS_ADDR, 32'h01000000, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    bus_run();

    // With the backlog drained, DROP_COUNT is exactly the frames missing
    // from the stream, and out_ready high drops nothing more.
    #3500.0;
    dropped_since_mark(counted);
    mark_stream();
    queue_clear();
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, counted, X_OKAY);
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h003F0000, X_OKAY);
    bus_run();
    $display("overflow: DROP_COUNT %0d, %0d frames missing from the stream", drops, counted);
    check(east_samples > 1000, $sformatf("only %0d samples in the overflow run", east_samples));

    // a second overflow, counted on top of the first
    ready_plan = 1'b0;
    #900.0;
    ready_plan = 1'b1;
    #4000.0;
    dropped_since_mark(more_counted);
    counted = counted + more_counted;
    bus_read(DROP_COUNT_ADDR, X_OKAY, more);
    $display("overflow: DROP_COUNT %0d after the second stall, %0d frames missing in all", more, counted);
    check(more == counted && more > drops,
          $sformatf("DROP_COUNT %0d after a second stall (%0d before), but %0d frames are missing", more, drops, counted));
    bus_expect(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'h013F0000);
    set_match(MATCH_OFF);

    @(negedge dmd_clk);
    dmd_rst_n = 1'b0;
    #40.0;
    dmd_rst_n = 1'b1;
    mirror_clear(DOMAIN_DMD);
    wait_reset_over(DOMAIN_DMD);
    queue_clear();
    queue_read(LANE_STATUS_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    for (k = 0; k < 6; k = k + 1)
      queue_read(context_addr(k, 4), 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, more, X_OKAY);
    bus_run();

    @(negedge adc_clk);
    adc_rst_n = 1'b0;
    #40.0;
    adc_rst_n = 1'b1;
    mirror_clear(DOMAIN_ADC);
    wait_reset_over(DOMAIN_ADC);
    queue_clear();
    queue_read(DROP_COUNT_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(COEF_SET_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    queue_read(SLICE_SEL_ADDR, 32'hFFFFFFFF, 32'd0, X_OKAY);
    bus_run();
    check_registers(DOMAIN_ADC | DOMAIN_DMD, 12'hFFF, 32'd0, 1'b0);
    finish_bench($sformatf("%0d and %0d frames dropped and counted, gap seen and cleared, %0d samples in context order, counters cleared by reset",
                           drops, more - drops, east_samples));
  endtask

  // =========================================================================
  // Test: on-chip clock controllers
  // =========================================================================

  // Shift turns every scan flop into a chain link, so the hclk logic leaves
  // it with scrambled state. hresetn is held low whenever scan_en is high,
  // and the bus is used only in capture, after hresetn has acted again.
  task automatic enter_shift();
    hresetn = 1'b0;
    scan_en = 1'b1;
  endtask

  // reads ID and STATUS on scan_clk while scan_en is low
  task automatic capture_status(output [31:0] value);
    scan_on = 1'b1;
    bus_idle(2);
    hresetn = 1'b1;
    bus_idle(STATUS_EDGES + 1);
    queue_clear();
    queue_read(ID_ADDR, 32'hFFFFFFFF, ID_VALUE, X_OKAY_NOW);
    queue_read(STATUS_ADDR, 32'd0, 32'd0, X_OKAY_NOW);
    bus_run();
    value = xfer_rdata[1];
    @(negedge scan_clk);
    scan_on = 1'b0;
  endtask

  // One reset release counted in capture pulses: the domain leaves reset
  // after edge E5, so it needs five single or three double captures.
  task automatic occ_count(input bit adc_double, input bit dmd_double, input integer shift_edges);
    integer adc_count;
    integer dmd_count;
    integer capture;
    reg [31:0] value;
    reg [1:0] expected;

    // Two captures assert both domain resets. Shift with scan_clk running
    // is kept short, because it also clocks the register files from the
    // scrambled flops.
    enter_shift();
    occ_adc_double = adc_double;
    occ_dmd_double = dmd_double;
    adc_rst_n = 1'b0;
    dmd_rst_n = 1'b0;
    repeat (2) begin
      #30.0;
      scan_en = 1'b0;
      #50.0;
      scan_en = 1'b1;
    end
    #30.0;

    // Released with no clock edge: 100 ns of shift with the scan clock
    // stopped must leave both domains in reset.
    adc_rst_n = 1'b1;
    dmd_rst_n = 1'b1;
    #100.0;
    scan_en = 1'b0;
    #50.0;
    adc_count = 1 + adc_double;
    dmd_count = 1 + dmd_double;
    for (capture = 1; capture <= 6; capture = capture + 1) begin
      capture_status(value);
      expected = {dmd_count < 5, adc_count < 5};
      check(value[1:0] == expected,
            $sformatf("OCC double %0d/%0d, capture %0d: STATUS reset bits %b, %0d adc and %0d dmd edges give %b",
                      adc_double, dmd_double, capture, value[1:0], adc_count, dmd_count, expected));
      enter_shift();
      #30.0;
      if (capture == 1 && shift_edges > 0) begin
        scan_on = 1'b1;
        repeat (shift_edges)
          @(posedge scan_clk);
        @(negedge scan_clk);
        scan_on = 1'b0;
        adc_count = adc_count + shift_edges;
        dmd_count = dmd_count + shift_edges;
        #20.0;
      end
      scan_en = 1'b0;
      #50.0;
      adc_count = adc_count + 1 + adc_double;
      dmd_count = dmd_count + 1 + dmd_double;
    end
  endtask

  task automatic test_occ();
    deadline_ns = 30000.0;
    reset_all();

    // test mode is entered with all three resets asserted
    adc_rst_n = 1'b0;
    dmd_rst_n = 1'b0;
    hresetn = 1'b0;
    #20.0;
    test_mode = 1'b1;
    enter_shift();

    occ_count(1'b0, 1'b1, 0);
    occ_count(1'b1, 1'b0, 0);
    occ_count(1'b1, 1'b1, 2);
    occ_count(1'b0, 1'b0, 2);

    // back to func under reset
    scan_on = 1'b1;
    scan_en = 1'b0;
    adc_rst_n = 1'b0;
    dmd_rst_n = 1'b0;
    hresetn = 1'b0;
    #40.0;
    test_mode = 1'b0;
    scan_on = 1'b0;
    reset_all();
    queue_clear();
    queue_read(ID_ADDR, 32'hFFFFFFFF, ID_VALUE, X_OKAY_NOW);
    queue(1'b1, context_addr(1, 12), 32'h00ABCDEF, X_OKAY);
    queue_read(context_addr(1, 12), 32'hFFFFFFFF, 32'h00ABCDEF, X_OKAY);
    queue(1'b1, SLICE_SEL_ADDR, 32'h00FEDCBA, X_OKAY);
    queue_read(SLICE_SEL_ADDR, 32'hFFFFFFFF, 32'h00FEDCBA, X_OKAY);
    bus_run();
    finish_bench("24 shift-to-capture switches, single and double pulses in both domains, no functional pulse in shift, ID and STATUS read in capture after hresetn");
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    integer index;
    for (index = 0; index < 768; index = index + 1) begin
      coef_known[index] = 1'b0;
      coef_image[index] = 11'd0;
    end
    mirror_clear(DOMAIN_ADC | DOMAIN_DMD | DOMAIN_HCLK);
    make_tones();
    for (index = 0; index < 6; index = index + 1) begin
      twin_count[index] = 0;
      ctx_count[index] = 0;
    end

    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", adc_period))
      adc_period = 0.8889;

    fork
      run_clock(0);
      run_clock(1);
      run_clock(2);
      run_clock(3);
    join_none

    if (test_name == "workload")
      test_workload();
    else if (test_name == "reset_adc")
      test_reset_adc();
    else if (test_name == "reset_dmd")
      test_reset_dmd();
    else if (test_name == "reset_hclk")
      test_reset_hclk();
    else if (test_name == "stopped_clock")
      test_stopped_clock();
    else if (test_name == "stale_request")
      test_stale_request();
    else if (test_name == "stopped_reset")
      test_stopped_reset();
    else if (test_name == "coef_sets")
      test_coef_sets();
    else if (test_name == "nco")
      test_nco(1'b0);
    else if (test_name == "nco_backlog")
      test_nco(1'b1);
    else if (test_name == "overflow")
      test_overflow();
    else if (test_name == "occ")
      test_occ();
    else begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench("nothing run");
    end
  end

endmodule
