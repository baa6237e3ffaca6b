// Register setting crossing
module control_setting_sync #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  // src_changed is high in the cycle at whose edge src_data changes, or in
  // the cycle after
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_changed,

  // dst_data keeps RESET, and dst_up stays low, until the first word
  // arrives after a reset
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update,
  output logic             dst_up
);

  logic ready;
  logic up;
  logic sent;
  logic stale;
  logic send;
  logic crossing_up;
  logic received;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] held;
  /* verilator lint_on UNUSEDSIGNAL */

  // Send again after every reset, and after every change. A change in the
  // cycle of a send leaves the word stale, because the send takes the old value.
  assign send = ready && (!sent || stale);

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      sent  <= 1'b0;
      stale <= 1'b0;
    end else begin
      if (!up)       sent <= 1'b0;
      else if (send) sent <= 1'b1;
      stale <= src_changed || (stale && !send);
    end

  handshake_sync #(.WIDTH(WIDTH), .RESET(RESET)) crossing (
    .src_clk, .src_rst, .src_send(send), .src_data, .src_ready(ready), .src_up(up),
    .src_held(held),
    .dst_clk, .dst_rst, .dst_valid(dst_update), .dst_data, .dst_up(crossing_up));

  // Report the setting up only once a word has arrived
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst)           received <= 1'b0;
    else if (!crossing_up) received <= 1'b0;
    else if (dst_update)   received <= 1'b1;

  assign dst_up = crossing_up && received;

endmodule
