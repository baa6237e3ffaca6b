// Reset guards and first-cycle watches
`timescale 1ns / 1fs

package reset_checks_pkg;
  import "DPI-C" function void reset_guard_failed(input string where, input string what);
  import "DPI-C" function void first_cycle_seen(input string where, input real started_ns, input int offered,
                                                input int accepted, input int detail);
endpackage

// Transfers of a gray-pointer FIFO. A side must not move a word while either
// reset is asserted or in the first cycle after it, since the FIFO is then closed.
module fifo_reset_guard (
  input logic wr_clk,
  input logic wr_rst,
  input logic wr_valid,
  input logic wr_ready,
  input logic rd_clk,
  input logic rd_rst,
  input logic rd_valid,
  input logic rd_ready
);
  import reset_checks_pkg::*;

  logic wr_was_reset = 1'b1;
  logic rd_was_reset = 1'b1;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready && (wr_rst || rd_rst || wr_was_reset))
      reset_guard_failed($sformatf("%m"), "write accepted while a side of the FIFO is in reset");
    wr_was_reset <= wr_rst || rd_rst;
  end

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready && (wr_rst || rd_rst || rd_was_reset))
      reset_guard_failed($sformatf("%m"), "read accepted while a side of the FIFO is in reset");
    rd_was_reset <= wr_rst || rd_rst;
  end
endmodule

// Words of a handshake crossing, with the same rule on both sides
module handshake_reset_guard (
  input logic src_clk,
  input logic src_rst,
  input logic src_send,
  input logic src_ready,
  input logic dst_clk,
  input logic dst_rst,
  input logic dst_valid
);
  import reset_checks_pkg::*;

  logic src_was_reset = 1'b1;
  logic dst_was_reset = 1'b1;

  always @(posedge src_clk) begin
    if (src_send && src_ready && (src_rst || dst_rst || src_was_reset))
      reset_guard_failed($sformatf("%m"), "word sent while a side of the handshake is in reset");
    src_was_reset <= src_rst || dst_rst;
  end

  always @(posedge dst_clk) begin
    if (dst_valid && (src_rst || dst_rst || dst_was_reset))
      reset_guard_failed($sformatf("%m"), "word delivered while a side of the handshake is in reset");
    dst_was_reset <= src_rst || dst_rst;
  end
endmodule

// QSPI transfers. A transfer whose CS_N fell while control was in reset
// must be ignored to its end.
module qspi_reset_guard (
  input logic clk,
  input logic rst,
  input logic qspi_cs_n,
  input logic read_request,
  input logic write_request
);
  import reset_checks_pkg::*;

  logic cs_last = 1'b1;
  logic began_in_reset = 1'b0;

  always @(posedge clk) begin
    if ((read_request || write_request) && (rst || began_in_reset))
      reset_guard_failed($sformatf("%m"), "register access served from a transfer that began in reset");
    if (qspi_cs_n) began_in_reset <= 1'b0;
    else if (cs_last && rst) began_in_reset <= 1'b1;
    cs_last <= qspi_cs_n;
  end
endmodule

// Report the first cycle of a domain after its reset: whether a transfer was
// offered at the port, whether it was taken within LOOK cycles, and a detail
module first_cycle_watch #(
  parameter int LOOK = 0
) (
  input logic        clk,
  input logic        rst,
  input logic        offered,
  input logic        accepted,
  input logic [31:0] detail
);
  import reset_checks_pkg::*;

  logic was_reset = 1'b1;
  int   left = -1;
  logic seen_offer = 1'b0;
  logic taken = 1'b0;
  logic [31:0] first_detail = '0;
  realtime     started = 0.0;

  always @(posedge clk) begin
    if (was_reset && !rst) begin
      seen_offer   = offered;
      taken        = accepted;
      first_detail = detail;
      started      = $realtime;
      left         = LOOK;
    end else if (left > 0 && !rst) begin
      taken = taken || accepted;
      left  = left - 1;
    end
    if (left == 0 && !rst) begin
      first_cycle_seen($sformatf("%m"), started, int'(seen_offer), int'(taken), int'(first_detail));
      left = -1;
    end
    was_reset <= rst;
  end
endmodule

// Crossings of the shared modules
bind async_fifo fifo_reset_guard reset_guard (
  .wr_clk, .wr_rst, .wr_valid, .wr_ready, .rd_clk, .rd_rst, .rd_valid, .rd_ready);

bind handshake_sync handshake_reset_guard reset_guard (
  .src_clk, .src_rst, .src_send, .src_ready, .dst_clk, .dst_rst, .dst_valid);

// Register port
bind control_qspi qspi_reset_guard reset_guard (.clk, .rst, .qspi_cs_n, .read_request, .write_request);

// First cycle of each domain. A link word is on the lanes in every link
// cycle, and the detail is the side's state.
bind link_core first_cycle_watch first_cycle (
  .clk(link_clk), .rst(link_rst), .offered(1'b1), .accepted(write_valid && write_ready),
  .detail({29'd0, state}));

// A record word that the estimator has to send, on the solver clock
bind variant_a first_cycle_watch solver_first_cycle (
  .clk(solver_clk), .rst(solver_rst), .offered(estimator_unit.send),
  .accepted(estimator_unit.record_valid && estimator_unit.record_ready), .detail(32'd0));

// Beats offered to the framer and a frame start on TX, on the transmit clock
bind fronthaul first_cycle_watch tx_first_cycle (
  .clk(tx_clk), .rst(tx_rst), .offered(in_beat.valid), .accepted(tx_en), .detail({31'd0, rgmii_tx_ctl}));

// A frame byte on RX_CTL
bind fronthaul first_cycle_watch rx_first_cycle (
  .clk(rx_clk), .rst(rx_rst), .offered(rgmii_rx_ctl), .accepted(1'b0), .detail(32'd0));

// CS_N low at the pin
bind control_qspi first_cycle_watch first_cycle (
  .clk, .rst, .offered(!qspi_cs_n), .accepted(1'b0), .detail(32'd0));

`ifndef NO_PROBES
// A slot_sync edge at the pin, and whether it started the timer within 8
// cycles, with the frame and slot it started from
bind `TOP_MODULE first_cycle_watch #(.LOOK(8)) datapath_first_cycle (
  .clk(clk_datapath), .rst(rst_datapath), .offered(slot_sync), .accepted(timer_running),
  .detail({17'd0, timer_load_frame, timer_load_slot}));
`endif
