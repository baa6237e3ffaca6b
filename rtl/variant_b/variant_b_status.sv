// Variant B counters and status reads
module variant_b_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  // Events on the datapath clock
  input  logic        overrun,
  input  logic        beam1_missing,
  input  logic        disagree,

  // Control side register read by index, one at a time
  input  logic        status_read,
  input  logic [7:0]  status_address,
  output logic        status_valid,
  output logic [31:0] status_data
);

  localparam logic [31:0] IMAGE = 32'h0000_000B;

  // Count on the datapath clock
  logic [31:0] overruns;
  logic [31:0] missing;
  logic [31:0] disagreements;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      overruns      <= '0;
      missing       <= '0;
      disagreements <= '0;
    end else begin
      if (overrun)       overruns      <= overruns + 32'd1;
      if (beam1_missing) missing       <= missing + 32'd1;
      if (disagree)      disagreements <= disagreements + 32'd1;
    end

  // Carry the index across and copy the counter when it arrives
  logic        request_send;
  logic        request_ready;
  logic        request_up;
  logic        index_valid;
  logic [1:0]  index;
  logic        reply_send;
  logic        reply_ready;
  logic [31:0] reply_value;
  logic        reply_valid;
  logic [31:0] reply_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        index_up, reply_up, reply_src_up;
  logic [1:0]  request_held;
  logic [31:0] reply_held;
  /* verilator lint_on UNUSEDSIGNAL */

  handshake_sync #(.WIDTH(2)) request_crossing (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_send(request_send), .src_data(status_address[1:0]),
    .src_ready(request_ready), .src_up(request_up), .src_held(request_held),
    .dst_clk(clk), .dst_rst(rst), .dst_valid(index_valid), .dst_data(index), .dst_up(index_up));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reply_send  <= 1'b0;
      reply_value <= '0;
    end else if (index_valid) begin
      reply_send <= 1'b1;
      case (index)
        2'd0:    reply_value <= overruns;
        2'd1:    reply_value <= missing;
        default: reply_value <= disagreements;
      endcase
    end else if (reply_ready) begin
      reply_send <= 1'b0;
    end

  handshake_sync #(.WIDTH(32)) reply_crossing (
    .src_clk(clk), .src_rst(rst), .src_send(reply_send), .src_data(reply_value),
    .src_ready(reply_ready), .src_up(reply_src_up), .src_held(reply_held),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_valid(reply_valid), .dst_data(reply_data),
    .dst_up(reply_up));

  // Answer at once unless a counter must be fetched, and read 0 while the
  // datapath side is down
  logic waiting;
  logic counter;

  assign counter = status_address < 8'd3;
  assign request_send = status_read && !waiting && counter && request_ready;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      waiting      <= 1'b0;
      status_valid <= 1'b0;
      status_data  <= '0;
    end else begin
      status_valid <= 1'b0;
      if (waiting) begin
        if (reply_valid || !request_up) begin
          waiting      <= 1'b0;
          status_valid <= 1'b1;
          status_data  <= reply_valid ? reply_data : '0;
        end
      end else if (status_read) begin
        if (request_send) begin
          waiting <= 1'b1;
        end else begin
          status_valid <= 1'b1;
          status_data  <= status_address == 8'd3 ? IMAGE : '0;
        end
      end
    end

endmodule
