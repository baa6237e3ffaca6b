// Receive ring collision check
module ring_check (
  input logic        clk,
  input logic        rst,
  input logic        ring_we,
  input logic [12:0] ring_addr,
  input logic [12:0] read_next,
  input logic [2:0]  copy_state,
  input logic        copy_push,
  input logic        copy_cut
);

  // The ring leaves out the collision logic, so a read of the word written in
  // the same cycle returns undefined data in the device. Follow that word
  // through ring_q and ring_data and fail if the copy takes it.
  localparam logic [2:0] LENGTH_HIGH = 3'd1, LENGTH_LOW = 3'd3, DATA = 3'd5;

  logic [1:0] spoiled;
  int         collisions = 0;

  always_ff @(posedge clk or posedge rst)
    if (rst) spoiled <= '0;
    else     spoiled <= {spoiled[0], ring_we && ring_addr == read_next};

  always @(posedge clk)
    if (!rst && ring_we && ring_addr == read_next) collisions++;

  always @(posedge clk)
    if (!rst && spoiled[1] && !copy_cut
        && (copy_state == LENGTH_HIGH || copy_state == LENGTH_LOW || copy_state == DATA && copy_push))
      $error("ring_check: %m: the copy takes a byte read in the cycle of its write");

  final $display("ring check: %m: %0d reads met a write of their byte", collisions);

endmodule

bind fronthaul_rx_mac ring_check ring_collisions (
  .clk, .rst, .ring_we, .ring_addr, .read_next, .copy_state, .copy_push, .copy_cut);
