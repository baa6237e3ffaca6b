// Handshake word crossing
module handshake_sync #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  // Source side
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  output logic             src_up,
  output logic [WIDTH-1:0] src_held,

  // Destination side, dst_data holds the last word received
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  (* keep *)
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_up
);

  // Clear both ends on either reset
  logic       either_rst;
  logic [1:0] src_hold;
  logic [1:0] dst_hold;
  logic       src_clear;
  logic       dst_clear;

  assign either_rst = src_rst || dst_rst;

  always_ff @(posedge src_clk or posedge either_rst)
    if (either_rst) src_hold <= 2'b11;
    else            src_hold <= {src_hold[0], 1'b0};

  always_ff @(posedge dst_clk or posedge either_rst)
    if (either_rst) dst_hold <= 2'b11;
    else            dst_hold <= {dst_hold[0], 1'b0};

  assign src_clear = src_hold[1];
  assign dst_clear = dst_hold[1];

  // Bring both sides up by a two-way handshake
  // Keep both ends of every crossing net and every synchronizer stage by
  // name, so that no optimization merges or renames them and the routed
  // crossing check can find them.
  (* keep *) logic       src_alive;
  (* keep *) logic [1:0] alive_sync;
  (* keep *) logic [1:0] answer_sync;

  always_ff @(posedge src_clk or posedge src_clear)
    if (src_clear) src_alive <= 1'b0;
    else           src_alive <= 1'b1;

  always_ff @(posedge dst_clk or posedge dst_clear)
    if (dst_clear) alive_sync <= 2'b00;
    else           alive_sync <= {alive_sync[0], src_alive};

  always_ff @(posedge src_clk or posedge src_clear)
    if (src_clear) answer_sync <= 2'b00;
    else           answer_sync <= {answer_sync[0], alive_sync[1]};

  assign dst_up = alive_sync[1];
  assign src_up = answer_sync[1];

  // Raise the request with the word held
  (* keep *) logic             request;
  (* keep *) logic [WIDTH-1:0] held;
  (* keep *) logic [1:0]       ack_sync;
  (* keep *) logic             dst_ack;
  (* keep *) logic [1:0]       request_sync;

  assign src_ready = src_up && !request && !ack_sync[1];
  assign src_held  = held;

  always_ff @(posedge src_clk or posedge src_clear)
    if (src_clear) begin
      request  <= 1'b0;
      held     <= RESET;
      ack_sync <= 2'b00;
    end else begin
      ack_sync <= {ack_sync[0], dst_ack};
      if (src_ready && src_send) begin
        request <= 1'b1;
        held    <= src_data;
      end else if (request && ack_sync[1]) begin
        request <= 1'b0;
      end
    end

  // Take the word and acknowledge
  always_ff @(posedge dst_clk or posedge dst_clear)
    if (dst_clear) begin
      request_sync <= 2'b00;
      dst_ack      <= 1'b0;
      dst_valid    <= 1'b0;
      dst_data     <= RESET;
    end else begin
      request_sync <= {request_sync[0], request};
      dst_valid    <= 1'b0;
      if (request_sync[1] && !dst_ack) begin
        dst_ack   <= 1'b1;
        dst_valid <= 1'b1;
        dst_data  <= held;
      end else if (!request_sync[1] && dst_ack) begin
        dst_ack <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  // Check that the word holds from the request until the acknowledge has fallen
  logic             was_busy;
  logic [WIDTH-1:0] was_held;

  always_ff @(posedge src_clk or posedge src_clear)
    if (src_clear) begin
      was_busy <= 1'b0;
      was_held <= RESET;
    end else begin
      if (was_busy && held != was_held)
        $error("handshake_sync: word changed from %h to %h between request and acknowledge",
               was_held, held);
      was_busy <= request || ack_sync[1];
      was_held <= held;
    end
`endif

endmodule
