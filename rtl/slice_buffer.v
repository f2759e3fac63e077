// ===========================================================================
// slice_buffer.v   Slice word FIFO from adc_clk to dmd_clk
// ===========================================================================

module slice_buffer (
  // write side, adc_clk
  input  wire        wr_clk,
  input  wire        wr_rst,
  input  wire        sw_valid,
  input  wire        sw_first,
  input  wire [63:0] sw_data,
  output reg  [15:0] drop_count,

  // read side, dmd_clk
  input  wire        rd_clk,
  input  wire        rd_rst,
  output reg         rd_valid,
  output reg  [63:0] rd_data,
  input  wire        rd_ready
);

  wire [8:0]  wr_count;
  wire [8:0]  wr_gray;
  wire        wr_reset_seen;
  wire        wr_flag_seen;
  wire [8:0]  wr_gray_seen;
  wire [8:0]  wr_base_next;
  reg  [8:0]  wr_base;
  reg  [2:0]  wr_hold;
  reg         wr_flag;
  reg         wr_flag_reset;
  reg         wr_run;
  wire        wr_lost;
  wire        wr_clear;
  wire        wr_push;

  wire [8:0]  rd_count;
  wire [8:0]  rd_gray;
  wire        rd_reset_seen;
  wire        rd_flag_seen;
  wire [8:0]  rd_gray_seen;
  wire [8:0]  rd_base_next;
  reg  [8:0]  rd_base;
  reg  [2:0]  rd_hold;
  reg         rd_flag;
  reg         rd_flag_reset;
  reg         rd_run;
  wire        rd_lost;
  wire        rd_clear;
  wire        rd_issue;

  wire [63:0] slice0_data;
  wire [63:0] slice1_data;

  // -------------------------------------------------------------------------
  // Crossings
  // -------------------------------------------------------------------------

  sync_bits #(
    .WIDTH  (11),
    .STAGES (3)
  ) u_read_state_sync (
    .clk (wr_clk),
    .d   ({rd_flag_reset, rd_flag, rd_gray}),
    .q   ({rd_reset_seen, rd_flag_seen, rd_gray_seen})
  );

  sync_bits #(
    .WIDTH  (11),
    .STAGES (3)
  ) u_write_state_sync (
    .clk (rd_clk),
    .d   ({wr_flag_reset, wr_flag, wr_gray}),
    .q   ({wr_reset_seen, wr_flag_seen, wr_gray_seen})
  );

  genvar position;

  generate
    for (position = 0; position < 9; position = position + 1) begin : g_gray_to_binary
      assign rd_base_next[position] = ^rd_gray_seen[8:position];
      assign wr_base_next[position] = ^wr_gray_seen[8:position];
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Write side clear handshake
  // -------------------------------------------------------------------------

  // The reset is held for the read side until its flag is seen low, because
  // a stopped read clock would miss the reset pulse itself.
  always @(posedge wr_clk) begin
    if (wr_rst)
      wr_flag_reset <= 1'b1;
    else if (!rd_flag_seen)
      wr_flag_reset <= 1'b0;
  end

  // The flag stays low for eight write cycles after either reset.
  always @(posedge wr_clk) begin
    if (wr_rst || wr_flag_reset || rd_reset_seen) begin
      wr_hold <= 3'd7;
      wr_flag <= 1'b0;
    end else begin
      if (wr_hold != 3'd0)
        wr_hold <= wr_hold - 3'd1;
      wr_flag <= (wr_hold == 3'd0);
    end
  end

  assign wr_lost  = wr_rst | rd_reset_seen | ~rd_flag_seen;
  assign wr_clear = wr_lost | ~wr_run;

  always @(posedge wr_clk) begin
    rd_base <= rd_base_next;
  end

  always @(posedge wr_clk) begin
    if (wr_lost)
      wr_run <= 1'b0;
    else if (wr_flag && rd_base == 9'd0)
      wr_run <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Whole-frame writes
  // -------------------------------------------------------------------------

  reg         room;
  reg         frame_active;
  reg         frame_gap;
  reg         gap_pending;
  wire        frame_open;
  wire [8:0]  used;
  wire        gap_bit;
  wire [63:0] wr_word;

  assign frame_open = wr_run & sw_valid & sw_first;
  assign wr_push    = wr_run & sw_valid & (sw_first ? room : frame_active);
  assign used       = wr_count - rd_base;

  // room for three more words after this cycle's write
  always @(posedge wr_clk) begin
    room <= wr_push ? (used < 9'd253) : (used < 9'd254);
  end

  always @(posedge wr_clk) begin
    if (wr_clear)
      frame_active <= 1'b0;
    else if (sw_valid && sw_first)
      frame_active <= room;
  end

  always @(posedge wr_clk) begin
    if (sw_valid && sw_first)
      frame_gap <= gap_pending;
  end

  always @(posedge wr_clk) begin
    if (wr_rst) begin
      gap_pending <= 1'b0;
      drop_count  <= 16'd0;
    end else if (frame_open) begin
      gap_pending <= ~room;
      if (!room && drop_count != 16'hffff)
        drop_count <= drop_count + 16'd1;
    end
  end

  assign gap_bit = sw_first ? gap_pending : frame_gap;
  assign wr_word = {sw_data[63], sw_data[62] | gap_bit, sw_data[61:0]};

  gray_pointer u_wr_pointer (
    .clk     (wr_clk),
    .clear   (wr_clear),
    .advance (wr_push),
    .count   (wr_count),
    .gray    (wr_gray)
  );

  // -------------------------------------------------------------------------
  // Slice banks, even words in bank 0
  // -------------------------------------------------------------------------

  rf_128x64 u_slice0 (
    .wclk  (wr_clk),
    .wen   (wr_push & ~wr_count[0]),
    .waddr (wr_count[7:1]),
    .wdata (wr_word),
    .wmask ({64{1'b1}}),
    .rclk  (rd_clk),
    .ren   (rd_issue & ~rd_count[0]),
    .raddr (rd_count[7:1]),
    .rdata (slice0_data)
  );

  rf_128x64 u_slice1 (
    .wclk  (wr_clk),
    .wen   (wr_push & wr_count[0]),
    .waddr (wr_count[7:1]),
    .wdata (wr_word),
    .wmask ({64{1'b1}}),
    .rclk  (rd_clk),
    .ren   (rd_issue & rd_count[0]),
    .raddr (rd_count[7:1]),
    .rdata (slice1_data)
  );

  // -------------------------------------------------------------------------
  // Read side clear handshake
  // -------------------------------------------------------------------------

  // reset held for the write side, as above
  always @(posedge rd_clk) begin
    if (rd_rst)
      rd_flag_reset <= 1'b1;
    else if (!wr_flag_seen)
      rd_flag_reset <= 1'b0;
  end

  always @(posedge rd_clk) begin
    if (rd_rst || rd_flag_reset || wr_reset_seen) begin
      rd_hold <= 3'd7;
      rd_flag <= 1'b0;
    end else begin
      if (rd_hold != 3'd0)
        rd_hold <= rd_hold - 3'd1;
      rd_flag <= (rd_hold == 3'd0);
    end
  end

  assign rd_lost  = rd_rst | wr_reset_seen | ~wr_flag_seen;
  assign rd_clear = rd_lost | ~rd_run;

  always @(posedge rd_clk) begin
    wr_base <= wr_base_next;
  end

  always @(posedge rd_clk) begin
    if (rd_lost)
      rd_run <= 1'b0;
    else if (rd_flag && wr_base == 9'd0)
      rd_run <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Reads
  // -------------------------------------------------------------------------

  // The register file output is the first stage and holds while its bank is
  // not read, so two stages give one word a cycle.
  reg  stage_valid;
  reg  stage_bank;
  wire stage_move;

  assign stage_move = stage_valid & (~rd_valid | rd_ready);
  assign rd_issue   = rd_run & (wr_base != rd_count) & (~stage_valid | stage_move);

  gray_pointer u_rd_pointer (
    .clk     (rd_clk),
    .clear   (rd_clear),
    .advance (rd_issue),
    .count   (rd_count),
    .gray    (rd_gray)
  );

  always @(posedge rd_clk) begin
    if (rd_clear) begin
      stage_valid <= 1'b0;
      rd_valid    <= 1'b0;
    end else begin
      stage_valid <= rd_issue | (stage_valid & ~stage_move);
      rd_valid    <= stage_move | (rd_valid & ~rd_ready);
    end
  end

  always @(posedge rd_clk) begin
    if (rd_issue)
      stage_bank <= rd_count[0];
  end

  always @(posedge rd_clk) begin
    if (stage_move)
      rd_data <= stage_bank ? slice1_data : slice0_data;
  end

endmodule
