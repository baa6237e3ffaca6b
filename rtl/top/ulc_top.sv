// Image top
module ulc_top
  import ulc_pkg::*;
#(
  parameter bit VARIANT_B = 1'b0
) (
  input  logic       ref_clk,
  input  logic       osc_clk,
  input  logic       rst_n,
  input  logic       slot_sync,
  output logic       irq_n,

  // Transceiver links
  input  logic       link_l_clk,
  input  logic       link_l_frame,
  input  logic [7:0] link_l_data,
  input  logic       link_r_clk,
  input  logic       link_r_frame,
  input  logic [7:0] link_r_data,

  // Transceiver SPI and resets
  output logic       trx_l_sclk,
  output logic       trx_l_mosi,
  input  logic       trx_l_miso,
  output logic       trx_l_cs_n,
  output logic       trx_l_rst_n,
  output logic       trx_r_sclk,
  output logic       trx_r_mosi,
  input  logic       trx_r_miso,
  output logic       trx_r_cs_n,
  output logic       trx_r_rst_n,

  // Fronthaul ports
  output logic       rgmii0_txc,
  output logic       rgmii0_tx_ctl,
  output logic [3:0] rgmii0_txd,
  input  logic       rgmii0_rxc,
  input  logic       rgmii0_rx_ctl,
  input  logic [3:0] rgmii0_rxd,
  output logic       rgmii1_txc,
  output logic       rgmii1_tx_ctl,
  output logic [3:0] rgmii1_txd,
  input  logic       rgmii1_rxc,
  input  logic       rgmii1_rx_ctl,
  input  logic [3:0] rgmii1_rxd,

  // PHY management
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy0_rst_n,
  output logic       phy1_rst_n,

  // Board controller
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io
);

  logic clk_datapath, clk_solver, clk_control, clk_tx;
  logic rst_datapath, rst_solver, rst_control, rst_tx, rst_rx0, rst_rx1;
  logic ref_lock, osc_lock;
  logic [6:0] soft_reset;
  logic [1:0] phy_rst_n, rx_clock_present;

  // Clocks and resets
  clock_reset u_clock_reset (
    .ref_clk, .osc_clk, .board_rst_n(rst_n),
    .soft_datapath(soft_reset[2]), .soft_solver(soft_reset[3]), .soft_tx(soft_reset[4]),
    .soft_rx0(soft_reset[5]), .soft_rx1(soft_reset[6]),
    .phy_rst_n,
    .rx0_clk(rgmii0_rxc), .rx1_clk(rgmii1_rxc),
    .clk_datapath, .clk_solver, .clk_control, .clk_tx, .ref_lock, .osc_lock,
    .rst_control, .rst_datapath, .rst_solver, .rst_tx, .rst_rx0, .rst_rx1, .rx_clock_present
  );

  // Radio timer
  logic       timer_running, timer_slot_start, timer_slot_last, timer_realign;
  logic [9:0] timer_frame;
  logic [4:0] timer_slot;
  logic [1:0] timer_bank3;
  logic       timer_bank2, symbol_start;
  sym_tag_t   symbol_tag;
  logic [1:0][2:0] link_state;
  logic       ext_cp_mode, settings_up;
  logic [9:0] timer_load_frame;
  logic [4:0] timer_load_slot;
  logic       boundary_slot_start, boundary_ext_cp;
  logic [9:0] boundary_frame;
  logic [4:0] boundary_slot;

  timer_block u_timer (
    .clk(clk_datapath), .rst(rst_datapath), .slot_sync, .settings_up, .ext_cp_mode,
    .start_frame(timer_load_frame), .start_slot(timer_load_slot), .link_state,
    .running(timer_running), .slot_start(timer_slot_start), .slot_last(timer_slot_last),
    .realign(timer_realign), .slot_frame(timer_frame), .slot_number(timer_slot),
    .slot_bank3(timer_bank3), .slot_bank2(timer_bank2),
    .symbol_start, .tag(symbol_tag),
    .boundary_slot_start, .boundary_frame, .boundary_slot, .boundary_ext_cp
  );

  // Link receivers of both sides
  logic signed [1:0][15:0] link_i, link_q;
  logic [1:0][1:0]   link_path;
  logic [1:0]        link_clock_present, link_marker_late, link_joined, link_lost, link_rejoined;
  logic [1:0][8:0]   link_lanes;
  logic [1:0][9:0]   link_offset;
  logic [1:0][5:0]   spi_length;
  logic [1:0][3:0]   spi_divider;
  logic [1:0][31:0]  train_on_word, train_off_word, spi_data, spi_received;
  logic [1:0]        spi_start, spi_busy, spi_done;
  logic [1:0]        link_frame_error, eye_request, eye_done, eye_up;
  logic [3:0]        eye_lane;
  logic [1:0][15:0]  eye_value;
  logic [1:0]        trx_sclk, trx_mosi, trx_cs_n, trx_rst_n;

  link_receiver u_link (
    .clk(clk_datapath), .rst(rst_datapath),
    .control_clk(clk_control), .control_rst(rst_control),
    .link_clk({link_r_clk, link_l_clk}),
    .link_frame({link_r_frame, link_l_frame}),
    .link_data({link_r_data, link_l_data}),
    .soft_rst(soft_reset[1:0]),
    .slot_start(timer_slot_start), .offset(link_offset),
    .out_i(link_i), .out_q(link_q), .out_path(link_path),
    .state(link_state), .clock_present(link_clock_present), .marker_late(link_marker_late),
    .lanes_aligned(link_lanes), .joined(link_joined), .lost(link_lost), .rejoined(link_rejoined),
    .frame_error(link_frame_error), .eye_request, .eye_lane, .eye_done, .eye_value, .eye_up,
    .spi_length, .spi_divider, .train_on(train_on_word), .train_off(train_off_word),
    .spi_start, .spi_data, .spi_busy, .spi_done, .spi_received,
    .trx_sclk, .trx_mosi, .trx_cs_n, .trx_miso({trx_r_miso, trx_l_miso})
  );

  assign {trx_r_sclk, trx_l_sclk} = trx_sclk;
  assign {trx_r_mosi, trx_l_mosi} = trx_mosi;
  assign {trx_r_cs_n, trx_l_cs_n} = trx_cs_n;
  assign {trx_r_rst_n, trx_l_rst_n} = trx_rst_n;

  // Front ends and FFTs
  logic [7:0][15:0] path_gain;
  path_stream_t frontend_l_out, frontend_r_out, fft_l_out, fft_r_out;
  path_stream_t boundary_fft_l, boundary_fft_r;
  logic [2:0]       meter_shift;
  logic [15:0]      meter_threshold;
  logic             meter_snapshot, meter_clear;
  logic [3:0]       meter_select;
  logic [1:0]       meter_copied;
  logic [1:0][31:0] meter_word;

  frontend u_frontend_l (
    .clk(clk_datapath), .rst(rst_datapath),
    .in_i(link_i[0]), .in_q(link_q[0]), .in_path(link_path[0]),
    .slot_start(timer_slot_start), .symbol_start, .realign(timer_realign), .tag(symbol_tag), .gain(path_gain[3:0]), .out(frontend_l_out),
    .side(1'b0), .meter_shift, .meter_threshold, .meter_snapshot, .meter_clear,
    .meter_copied(meter_copied[0]), .meter_select, .meter_word(meter_word[0])
  );

  frontend u_frontend_r (
    .clk(clk_datapath), .rst(rst_datapath),
    .in_i(link_i[1]), .in_q(link_q[1]), .in_path(link_path[1]),
    .slot_start(timer_slot_start), .symbol_start, .realign(timer_realign), .tag(symbol_tag), .gain(path_gain[7:4]), .out(frontend_r_out),
    .side(1'b1), .meter_shift, .meter_threshold, .meter_snapshot, .meter_clear,
    .meter_copied(meter_copied[1]), .meter_select, .meter_word(meter_word[1])
  );

  fft2048 u_fft_l (
    .clk(clk_datapath), .rst(rst_datapath), .in_stream(frontend_l_out), .out_stream(fft_l_out),
    .boundary_stream(boundary_fft_l)
  );

  fft2048 u_fft_r (
    .clk(clk_datapath), .rst(rst_datapath), .in_stream(frontend_r_out), .out_stream(fft_r_out),
    .boundary_stream(boundary_fft_r)
  );

  // Column combiner
  table_wr_t    table_wr, boundary_table_wr;
  port_stream_t combined, boundary_port;
  logic         tables_missing;

  combiner u_combiner (
    .clk(clk_datapath), .rst(rst_datapath), .ctrl_clk(clk_control), .ctrl_rst(rst_control),
    .table_wr, .fft_l(fft_l_out), .fft_r(fft_r_out), .port(combined), .tables_missing,
    .boundary_port
  );

  // Variant A or B, both with the same port list
  out_beat_t  variant_out0, variant_out1;
  logic       variant_out0_ready, variant_out1_ready;
  logic [7:0] variant_mode;
  logic       status_read, status_valid;
  logic [7:0] status_address;
  logic [31:0] status_data;
  logic       deadline_drop, covariance_skip;

  if (VARIANT_B) begin : variant
    variant_b u_variant (
      .dp_clk(clk_datapath), .dp_rst(rst_datapath),
      .solver_clk(clk_solver), .solver_rst(rst_solver),
      .ctrl_clk(clk_control), .ctrl_rst(rst_control),
      .timer_slot_start(boundary_slot_start), .timer_frame(boundary_frame),
      .timer_slot(boundary_slot), .timer_ext_cp(boundary_ext_cp),
      .fft_l(boundary_fft_l), .fft_r(boundary_fft_r), .port(boundary_port),
      .table_wr(boundary_table_wr),
      .status_read, .status_address, .status_valid, .status_data,
      .out0(variant_out0), .out0_ready(variant_out0_ready),
      .out1(variant_out1), .out1_ready(variant_out1_ready),
      .mode(variant_mode), .deadline_drop, .covariance_skip
    );
  end else begin : variant
    variant_a u_variant (
      .dp_clk(clk_datapath), .dp_rst(rst_datapath),
      .solver_clk(clk_solver), .solver_rst(rst_solver),
      .ctrl_clk(clk_control), .ctrl_rst(rst_control),
      .timer_slot_start(boundary_slot_start), .timer_frame(boundary_frame),
      .timer_slot(boundary_slot), .timer_ext_cp(boundary_ext_cp),
      .fft_l(boundary_fft_l), .fft_r(boundary_fft_r), .port(boundary_port),
      .table_wr(boundary_table_wr),
      .status_read, .status_address, .status_valid, .status_data,
      .out0(variant_out0), .out0_ready(variant_out0_ready),
      .out1(variant_out1), .out1_ready(variant_out1_ready),
      .mode(variant_mode), .deadline_drop, .covariance_skip
    );
  end

  // Output channels and failover
  logic       active_port, variant_b;
  logic [1:0] port_ready;
  out_beat_t  port_beat0, port_beat1;

  assign variant_b = variant_mode[0];

  port_select u_port_select (
    .clk(clk_datapath), .rst(rst_datapath), .variant_b, .active_port,
    .channel0_in(variant_out0), .channel0_in_ready(variant_out0_ready),
    .channel1_in(variant_out1), .channel1_in_ready(variant_out1_ready),
    .port_beat0, .port_beat1, .port_ready
  );

  // Fronthaul ports
  logic [1:0][47:0] tx_own_mac, tx_du_mac;
  logic [1:0][15:0] tx_ethertype, rx_ethertype;
  logic [1:0] frame_dropped, frame_sent, frame_aborted;
  logic [1:0] rx_link_up, rx_link_full_duplex, rx_frame_seen, rx_frame_bad, rx_frame_wrong_type, rx_frame_overflow;
  logic [1:0][1:0] rx_link_speed;
  logic [1:0] message_valid, message_first, message_last, message_ready;
  logic [1:0][7:0] message_byte;
  logic [1:0][10:0] message_length;
  logic [1:0] rx_clk;
  logic [1:0] rx_rst;

  assign rx_clk = {rgmii1_rxc, rgmii0_rxc};
  assign rx_rst = {rst_rx1, rst_rx0};

  fronthaul u_fronthaul_0 (
    .clk(clk_datapath), .rst(rst_datapath), .variant_b,
    .in_beat(port_beat0), .in_ready(port_ready[0]), .tx_frame_dropped(frame_dropped[0]),
    .du_mac(tx_du_mac[0]), .own_mac(tx_own_mac[0]), .ethertype(tx_ethertype[0]),
    .rx_ethertype(rx_ethertype[0]),
    .tx_clk(clk_tx), .tx_rst(rst_tx), .tx_frame_sent(frame_sent[0]), .tx_frame_aborted(frame_aborted[0]),
    .rgmii_txc(rgmii0_txc), .rgmii_txd(rgmii0_txd), .rgmii_tx_ctl(rgmii0_tx_ctl),
    .rx_clk(rgmii0_rxc), .rx_rst(rst_rx0), .rgmii_rxd(rgmii0_rxd), .rgmii_rx_ctl(rgmii0_rx_ctl),
    .rx_link_up(rx_link_up[0]), .rx_link_speed(rx_link_speed[0]), .rx_link_full_duplex(rx_link_full_duplex[0]),
    .rx_frame_seen(rx_frame_seen[0]), .rx_frame_bad(rx_frame_bad[0]),
    .rx_frame_wrong_type(rx_frame_wrong_type[0]), .rx_frame_overflow(rx_frame_overflow[0]),
    .ctl_clk(clk_control), .ctl_rst(rst_control),
    .message_valid(message_valid[0]), .message_byte(message_byte[0]), .message_first(message_first[0]),
    .message_last(message_last[0]), .message_length(message_length[0]), .message_ready(message_ready[0])
  );

  fronthaul u_fronthaul_1 (
    .clk(clk_datapath), .rst(rst_datapath), .variant_b,
    .in_beat(port_beat1), .in_ready(port_ready[1]), .tx_frame_dropped(frame_dropped[1]),
    .du_mac(tx_du_mac[1]), .own_mac(tx_own_mac[1]), .ethertype(tx_ethertype[1]),
    .rx_ethertype(rx_ethertype[1]),
    .tx_clk(clk_tx), .tx_rst(rst_tx), .tx_frame_sent(frame_sent[1]), .tx_frame_aborted(frame_aborted[1]),
    .rgmii_txc(rgmii1_txc), .rgmii_txd(rgmii1_txd), .rgmii_tx_ctl(rgmii1_tx_ctl),
    .rx_clk(rgmii1_rxc), .rx_rst(rst_rx1), .rgmii_rxd(rgmii1_rxd), .rgmii_rx_ctl(rgmii1_rx_ctl),
    .rx_link_up(rx_link_up[1]), .rx_link_speed(rx_link_speed[1]), .rx_link_full_duplex(rx_link_full_duplex[1]),
    .rx_frame_seen(rx_frame_seen[1]), .rx_frame_bad(rx_frame_bad[1]),
    .rx_frame_wrong_type(rx_frame_wrong_type[1]), .rx_frame_overflow(rx_frame_overflow[1]),
    .ctl_clk(clk_control), .ctl_rst(rst_control),
    .message_valid(message_valid[1]), .message_byte(message_byte[1]), .message_first(message_first[1]),
    .message_last(message_last[1]), .message_length(message_length[1]), .message_ready(message_ready[1])
  );

  // Control
  control_block u_control (
    .clk(clk_control), .rst(rst_control), .variant_b,
    .qspi_sck, .qspi_cs_n, .qspi_io, .irq_n, .mdc, .mdio, .phy_rst_n,
    .trx_rst_n, .spi_length, .spi_divider, .train_on_word, .train_off_word, .spi_data,
    .spi_start, .spi_busy, .spi_done, .spi_received,
    .eye_request, .eye_lane, .eye_done, .eye_value, .eye_up,
    .status_read, .status_address, .status_valid, .status_data,
    .soft_reset, .domain_reset({rst_rx1, rst_rx0, rst_tx, rst_solver, rst_datapath}),
    .ref_lock, .osc_lock, .rx_clock_present, .slot_sync,
    .message_valid, .message_byte, .message_first, .message_last, .message_length, .message_ready,
    .table_wr, .boundary_table_wr,
    .dp_clk(clk_datapath), .dp_rst(rst_datapath),
    .timer_running, .timer_slot_start, .timer_frame, .timer_slot, .timer_bank3, .timer_bank2,
    .link_state, .link_clock_present, .link_marker_late, .link_lanes,
    .side_lost(link_lost), .side_joined(link_joined),
    .realignment(timer_realign), .tables_missing, .frame_fifo_drop(frame_dropped),
    .side_frame_error(link_frame_error),
    .path_gain, .link_offset, .ext_cp_mode, .timer_load_frame, .timer_load_slot, .active_port, .settings_up,
    .meter_shift, .meter_threshold, .meter_snapshot, .meter_clear, .meter_select, .meter_copied, .meter_word,
    .tx_clk(clk_tx), .tx_rst(rst_tx), .frame_sent, .frame_aborted, .tx_own_mac, .tx_du_mac, .tx_ethertype,
    .rx_clk, .rx_rst, .rx_frame_bad, .rx_frame_wrong_type, .rx_frame_seen, .rx_frame_overflow, .rx_link_up,
    .rx_link_speed, .rx_link_full_duplex, .rx_ethertype
  );

  assign {phy1_rst_n, phy0_rst_n} = phy_rst_n;

endmodule
