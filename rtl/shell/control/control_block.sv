// Control with its pin buffers and datapath input registers
module control_block
  import ulc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              variant_b,

  // Board controller and PHY management pins
  input  logic              qspi_sck,
  input  logic              qspi_cs_n,
  inout  wire  [3:0]        qspi_io,
  output logic              irq_n,
  output logic              mdc,
  inout  wire               mdio,
  output logic [1:0]        phy_rst_n,

  // Transceiver resets and SPI masters
  output logic [1:0]        trx_rst_n,
  output logic [1:0][5:0]   spi_length,
  output logic [1:0][3:0]   spi_divider,
  output logic [1:0][31:0]  train_on_word,
  output logic [1:0][31:0]  train_off_word,
  output logic [1:0][31:0]  spi_data,
  output logic [1:0]        spi_start,
  input  logic [1:0]        spi_busy,
  input  logic [1:0]        spi_done,
  input  logic [1:0][31:0]  spi_received,

  // Eye read-back of the link unit
  output logic [1:0]        eye_request,
  output logic [3:0]        eye_lane,
  input  logic [1:0]        eye_done,
  input  logic [1:0][15:0]  eye_value,
  input  logic [1:0]        eye_up,

  // Variant status port
  output logic              status_read,
  output logic [7:0]        status_address,
  input  logic              status_valid,
  input  logic [31:0]       status_data,

  // Resets and clock status
  output logic [6:0]        soft_reset,
  input  logic [4:0]        domain_reset,
  input  logic              ref_lock,
  input  logic              osc_lock,
  input  logic [1:0]        rx_clock_present,
  input  logic              slot_sync,

  // DU messages from the fronthaul ports
  input  logic [1:0]        message_valid,
  input  logic [1:0][7:0]   message_byte,
  input  logic [1:0]        message_first,
  input  logic [1:0]        message_last,
  input  logic [1:0][10:0]  message_length,
  output logic [1:0]        message_ready,

  // Table writes to the combiner, and a registered copy for the variant
  output table_wr_t         table_wr,
  output table_wr_t         boundary_table_wr,

  // Datapath status, taken into registers here
  input  logic              dp_clk,
  input  logic              dp_rst,
  input  logic              timer_running,
  input  logic              timer_slot_start,
  input  logic [9:0]        timer_frame,
  input  logic [4:0]        timer_slot,
  input  logic [1:0]        timer_bank3,
  input  logic              timer_bank2,
  input  logic [1:0][2:0]   link_state,
  input  logic [1:0]        link_clock_present,
  input  logic [1:0]        link_marker_late,
  input  logic [1:0][8:0]   link_lanes,
  input  logic [1:0]        side_lost,
  input  logic [1:0]        side_joined,
  input  logic              realignment,
  input  logic              tables_missing,
  input  logic [1:0]        frame_fifo_drop,
  input  logic [1:0]        side_frame_error,

  // Settings
  output logic [7:0][15:0]  path_gain,
  output logic [1:0][9:0]   link_offset,
  output logic              ext_cp_mode,
  output logic [9:0]        timer_load_frame,
  output logic [4:0]        timer_load_slot,
  output logic              active_port,
  output logic              settings_up,
  output logic [2:0]        meter_shift,
  output logic [15:0]       meter_threshold,

  // Power meter of both front ends, index 0 is side L
  output logic              meter_snapshot,
  output logic              meter_clear,
  output logic [3:0]        meter_select,
  input  logic [1:0]        meter_copied,
  input  logic [1:0][31:0]  meter_word,

  // Transmit side of the fronthaul ports
  input  logic              tx_clk,
  input  logic              tx_rst,
  input  logic [1:0]        frame_sent,
  input  logic [1:0]        frame_aborted,
  output logic [1:0][47:0]  tx_own_mac,
  output logic [1:0][47:0]  tx_du_mac,
  output logic [1:0][15:0]  tx_ethertype,

  // Receive side of the fronthaul ports
  input  logic [1:0]        rx_clk,
  input  logic [1:0]        rx_rst,
  input  logic [1:0]        rx_frame_bad,
  input  logic [1:0]        rx_frame_wrong_type,
  input  logic [1:0]        rx_frame_seen,
  input  logic [1:0]        rx_frame_overflow,
  input  logic [1:0]        rx_link_up,
  input  logic [1:0][1:0]   rx_link_speed,
  input  logic [1:0]        rx_link_full_duplex,
  output logic [1:0][15:0]  rx_ethertype
);

  // Register the lost flags that control synchronizes, so that no decode
  // glitch reaches its synchronizer
  logic [1:0] lost_status;

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) lost_status <= 2'b11;
    else        lost_status <= {link_state[1] != 3'd4, link_state[0] != 3'd4};

  // Pack LINK_x_STATUS
  logic [1:0][16:0] link_status;

  for (genvar side = 0; side < 2; side++) begin : status
    assign link_status[side] = {link_lanes[side], 2'b00, link_marker_late[side],
                                link_clock_present[side], 1'b0, link_state[side]};
  end

  // Register the datapath inputs, so status from units across the device
  // does not meet the crossing logic in the same cycle
  logic             held_running, held_slot_start, held_bank2;
  logic [9:0]       held_frame;
  logic [4:0]       held_slot;
  logic [1:0]       held_bank3;
  logic [1:0][16:0] held_link_status;
  logic [1:0]       held_side_lost, held_side_joined, held_frame_dropped, held_frame_error;
  logic             held_realign, held_tables_missing;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      held_running        <= 1'b0;
      held_slot_start     <= 1'b0;
      held_side_lost      <= '0;
      held_side_joined    <= '0;
      held_realign        <= 1'b0;
      held_tables_missing <= 1'b0;
      held_frame_dropped  <= '0;
      held_frame_error    <= '0;
    end else begin
      held_running        <= timer_running;
      held_slot_start     <= timer_slot_start;
      held_side_lost      <= side_lost;
      held_side_joined    <= side_joined;
      held_realign        <= realignment;
      held_tables_missing <= tables_missing;
      held_frame_dropped  <= frame_fifo_drop;
      held_frame_error    <= side_frame_error;
    end
  end

  always_ff @(posedge dp_clk) begin
    held_frame       <= timer_frame;
    held_slot        <= timer_slot;
    held_bank3       <= timer_bank3;
    held_bank2       <= timer_bank2;
    held_link_status <= link_status;
  end

  logic [3:0] qspi_io_out;
  logic       qspi_io_oe, irq_active, mdio_out, mdio_oe;

  control core (
    .clk, .rst, .variant_b,
    .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out, .qspi_io_oe, .irq_active,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio), .phy_rst_n,
    .trx_rst_n, .spi_length, .spi_divider, .train_on_word, .train_off_word, .spi_data,
    .spi_start, .spi_busy, .spi_done, .spi_received,
    .eye_request, .eye_lane, .eye_done, .eye_value, .eye_up,
    .status_read, .status_address, .status_valid, .status_data,
    .soft_reset, .in_reset({domain_reset, lost_status}),
    .ref_lock, .osc_lock, .rx_clock_present, .slot_sync,
    .message_valid, .message_byte, .message_first, .message_last, .message_length, .message_ready,
    .table_wr,
    .dp_clk, .dp_rst,
    .timer_running(held_running), .timer_slot_start(held_slot_start),
    .timer_frame(held_frame), .timer_slot(held_slot), .timer_bank3(held_bank3), .timer_bank2(held_bank2),
    .link_status(held_link_status), .side_lost(held_side_lost), .side_joined(held_side_joined),
    .realignment(held_realign), .tables_missing(held_tables_missing),
    .frame_fifo_drop(held_frame_dropped), .side_frame_error(held_frame_error),
    .path_gain, .link_offset, .ext_cp_mode, .timer_load_frame, .timer_load_slot, .active_port, .settings_up,
    .meter_shift, .meter_threshold, .meter_snapshot, .meter_clear, .meter_select, .meter_copied, .meter_word,
    .tx_clk, .tx_rst, .frame_sent, .frame_aborted, .tx_own_mac, .tx_du_mac, .tx_ethertype,
    .rx_clk, .rx_rst, .rx_frame_bad, .rx_frame_wrong_type, .rx_frame_seen, .rx_frame_overflow, .rx_link_up,
    .rx_link_speed, .rx_link_full_duplex, .rx_ethertype
  );

  // Register the table writes for the variant boundary
  always_ff @(posedge clk) boundary_table_wr <= table_wr;

  // Pin buffers
  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;
  assign mdio = mdio_oe ? mdio_out : 1'bz;
  assign irq_n = !irq_active;

endmodule
