// Power meter requests and snapshot reads
module control_meter_bank (
  // Control side
  input  logic             ctl_clk,
  input  logic             ctl_rst,
  input  logic             command_write,
  input  logic [1:0]       command,
  output logic             pending,
  output logic [15:0]      number,
  input  logic             copy_request,
  input  logic [4:0]       copy_index,
  output logic             copy_done,
  output logic [31:0]      copy_value,
  output logic             up,

  // Datapath side, index 0 is side L. Every output is a register, and every
  // input is registered here, because the front ends sit in the outer strips.
  input  logic             clk,
  input  logic             rst,
  output logic             meter_snapshot,
  output logic             meter_clear,
  output logic [3:0]       meter_select,
  input  logic [1:0]       meter_copied,
  input  logic [1:0][31:0] meter_word
);

  // Hold written requests until the crossing takes them, and send them again
  // when a datapath reset drops them on the way
  logic [1:0] wanted;
  logic [1:0] flying;
  logic       command_ready, command_up;
  logic       command_send;
  logic       done_valid;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] command_held;
  logic       command_received_up;
  logic       done_src_up, done_up, done_data;
  logic       done_held;
  /* verilator lint_on UNUSEDSIGNAL */

  assign command_send = command_up && command_ready && wanted != 2'b00 && flying == 2'b00;

  always_ff @(posedge ctl_clk or posedge ctl_rst)
    if (ctl_rst) begin
      wanted <= '0;
      flying <= '0;
      number <= '0;
    end else begin
      if (!command_up) begin
        wanted <= wanted | flying | (command_write ? command : 2'b00);
        flying <= '0;
      end else if (command_send) begin
        wanted <= command_write ? command : 2'b00;
        flying <= wanted;
      end else begin
        wanted <= wanted | (command_write ? command : 2'b00);
        if (done_valid) begin
          flying <= '0;
          number <= number + 16'd1;
        end
      end
    end

  assign pending = wanted != 2'b00 || flying != 2'b00;

  logic       command_valid;
  logic [1:0] command_word;

  handshake_sync #(.WIDTH(2)) command_crossing (
    .src_clk(ctl_clk), .src_rst(ctl_rst), .src_send(command_send), .src_data(wanted),
    .src_ready(command_ready), .src_up(command_up), .src_held(command_held),
    .dst_clk(clk), .dst_rst(rst), .dst_valid(command_valid), .dst_data(command_word),
    .dst_up(command_received_up));

  // Pass each request to both front ends, and answer once both have copied
  logic [1:0] copied_in;
  logic [1:0] copied_seen;
  logic       done_send, done_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meter_snapshot <= 1'b0;
      meter_clear    <= 1'b0;
      copied_in      <= '0;
      copied_seen    <= '0;
      done_send      <= 1'b0;
    end else begin
      meter_snapshot <= command_valid && command_word[0];
      meter_clear    <= command_valid && command_word[1];
      copied_in      <= meter_copied;
      if (copied_seen == 2'b11) begin
        copied_seen <= '0;
        done_send   <= 1'b1;
      end else begin
        copied_seen <= copied_seen | copied_in;
        if (done_ready) done_send <= 1'b0;
      end
    end

  handshake_sync #(.WIDTH(1)) done_crossing (
    .src_clk(clk), .src_rst(rst), .src_send(done_send), .src_data(1'b1),
    .src_ready(done_ready), .src_up(done_src_up), .src_held(done_held),
    .dst_clk(ctl_clk), .dst_rst(ctl_rst), .dst_valid(done_valid), .dst_data(done_data),
    .dst_up(done_up));

  // Hold a read request and its index until the crossing takes it, as the
  // counter banks do
  logic       request_ready, request_up;
  logic       request_waiting;
  logic       request_send;
  logic [4:0] waiting_index;
  logic [4:0] request_index;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] request_held;
  logic       index_up, reply_src_up;
  logic [31:0] reply_held;
  /* verilator lint_on UNUSEDSIGNAL */

  assign request_send  = copy_request || request_waiting;
  assign request_index = request_waiting ? waiting_index : copy_index;

  always_ff @(posedge ctl_clk or posedge ctl_rst)
    if (ctl_rst) begin
      request_waiting <= 1'b0;
      waiting_index   <= '0;
    end else if (!request_up || request_ready) begin
      request_waiting <= 1'b0;
    end else if (copy_request) begin
      request_waiting <= 1'b1;
      waiting_index   <= copy_index;
    end

  logic       index_valid;
  logic [4:0] index;

  handshake_sync #(.WIDTH(5)) request_crossing (
    .src_clk(ctl_clk), .src_rst(ctl_rst), .src_send(request_send), .src_data(request_index),
    .src_ready(request_ready), .src_up(request_up), .src_held(request_held),
    .dst_clk(clk), .dst_rst(rst), .dst_valid(index_valid), .dst_data(index), .dst_up(index_up));

  // Select the word in both front ends and take it five cycles later: one
  // register here, the select and word registers there, and one here again
  logic [1:0][31:0] word_in;
  logic [4:0]       fetch;
  logic             fetch_side;
  logic             reply_send, reply_ready;
  logic [31:0]      reply_value;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meter_select <= '0;
      fetch        <= '0;
      fetch_side   <= 1'b0;
      reply_send   <= 1'b0;
      reply_value  <= '0;
    end else begin
      fetch <= {fetch[3:0], index_valid};
      if (index_valid) begin
        meter_select <= index[3:0];
        fetch_side   <= index[4];
      end
      if (fetch[4]) begin
        reply_send  <= 1'b1;
        reply_value <= word_in[fetch_side];
      end else if (reply_ready) begin
        reply_send <= 1'b0;
      end
    end

  always_ff @(posedge clk) word_in <= meter_word;

  handshake_sync #(.WIDTH(32)) reply_crossing (
    .src_clk(clk), .src_rst(rst), .src_send(reply_send), .src_data(reply_value),
    .src_ready(reply_ready), .src_up(reply_src_up), .src_held(reply_held),
    .dst_clk(ctl_clk), .dst_rst(ctl_rst), .dst_valid(copy_done), .dst_data(copy_value),
    .dst_up(up));

endmodule
