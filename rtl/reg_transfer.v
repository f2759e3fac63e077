// ===========================================================================
// reg_transfer.v   Four-phase register request channel, hclk to bank
// ===========================================================================

module reg_transfer #(
  parameter ADDR_WIDTH = 2,
  parameter DATA_WIDTH = 24,
  parameter READ_WIDTH = 24
) (
  // bus side, hclk
  input  wire                  hclk,
  input  wire                  hclk_rst,
  input  wire                  issue,
  input  wire                  withdraw,
  input  wire [ADDR_WIDTH-1:0] issue_addr,
  input  wire [DATA_WIDTH-1:0] issue_data,
  input  wire                  issue_write,
  output wire                  ready,
  output wire                  settled,
  output wire                  acked,
  output wire [READ_WIDTH-1:0] read_data,

  // bank side
  input  wire                  bank_clk,
  input  wire                  bank_rst,
  output reg                   bank_strobe,
  output wire                  bank_write,
  output wire [ADDR_WIDTH-1:0] bank_addr,
  output wire [DATA_WIDTH-1:0] bank_data,
  output wire                  bank_cancel,
  input  wire                  bank_done,
  input  wire [READ_WIDTH-1:0] bank_read
);

  reg                   request;
  reg                   request_tag;
  reg                   closed;
  reg  [3:0]            drain;
  reg  [ADDR_WIDTH-1:0] hold_addr;
  reg  [DATA_WIDTH-1:0] hold_data;
  reg                   hold_write;
  wire                  ack_seen;
  wire                  tag_echo;
  wire                  released;
  wire                  drained;

  reg                   armed;
  reg                   busy;
  reg                   ack;
  reg                   ack_tag;
  reg  [READ_WIDTH-1:0] read_hold;
  wire                  request_seen;
  wire                  tag_seen;
  wire                  start;

  // -------------------------------------------------------------------------
  // Bus side
  // -------------------------------------------------------------------------

  // Hold registers keep their value through hresetn, so that a request
  // withdrawn by the reset never shows the bank a changing address or data.
  always @(posedge hclk) begin
    if (issue) begin
      hold_addr  <= issue_addr;
      hold_data  <= issue_data;
      hold_write <= issue_write;
    end
  end

  // request, clean close
  always @(posedge hclk) begin
    if (hclk_rst) begin
      request <= 1'b0;
      closed  <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
      closed  <= 1'b0;
    end else if (acked) begin
      request <= 1'b0;
      closed  <= 1'b1;
    end else if (withdraw && request) begin
      request <= 1'b0;
      closed  <= 1'b0;
    end
  end

  // A request dropped without its acknowledgement may still reach the bank.
  // The channel waits until the acknowledgement has read low for eight cycles.
  always @(posedge hclk) begin
    if (hclk_rst || request || ack_seen)
      drain <= 4'd0;
    else if (!drained)
      drain <= drain + 4'd1;
  end

  assign drained = drain[3];

  // A stopped bank clock can hold the dropped request in its synchronizer
  // past any count. Every fall of the request therefore flips the tag, and
  // the channel stays closed until the bank, idle with the request low,
  // echoes the new tag.
  always @(posedge hclk) begin
    if (hclk_rst || acked || (withdraw && request))
      request_tag <= ~tag_echo;
  end

  sync_bits #(
    .WIDTH  (2),
    .STAGES (3)
  ) u_ack_sync (
    .clk (hclk),
    .d   ({ack_tag, ack}),
    .q   ({tag_echo, ack_seen})
  );

  assign released = (tag_echo == request_tag);
  assign acked    = request & ack_seen;
  assign settled  = ~request & (closed | (drained & released));
  assign ready    = settled & released & ~ack_seen;

  // -------------------------------------------------------------------------
  // Bank side
  // -------------------------------------------------------------------------

  sync_bits #(
    .WIDTH  (2),
    .STAGES (3)
  ) u_request_sync (
    .clk (bank_clk),
    .d   ({request_tag, request}),
    .q   ({tag_seen, request_seen})
  );

  assign start       = request_seen & armed & ~busy;
  assign bank_cancel = busy & ~bank_strobe & ~ack & ~bank_done & ~request_seen;

  // Only a request seen low since the bank's own reset is served.
  always @(posedge bank_clk) begin
    if (bank_rst) begin
      armed       <= 1'b0;
      busy        <= 1'b0;
      bank_strobe <= 1'b0;
      ack         <= 1'b0;
      ack_tag     <= 1'b0;
    end else begin
      if (!request_seen)
        armed <= 1'b1;
      if (!busy && !request_seen)
        ack_tag <= tag_seen;
      bank_strobe <= start;
      if (start)
        busy <= 1'b1;
      else if (bank_cancel)
        busy <= 1'b0;
      else if (ack && !request_seen)
        busy <= 1'b0;
      if (ack && !request_seen)
        ack <= 1'b0;
      else if (busy && bank_done)
        ack <= 1'b1;
    end
  end

  // read data, held while the acknowledgement is high
  always @(posedge bank_clk) begin
    if (bank_strobe)
      read_hold <= bank_read;
  end

  assign bank_write = hold_write;
  assign bank_addr  = hold_addr;
  assign bank_data  = hold_data;
  assign read_data  = read_hold;

endmodule
