// Control unit
module control
  import ulc_pkg::*;
(
  // Control domain
  input  logic              clk,
  input  logic              rst,
  input  logic              variant_b,

  // Board controller
  input  logic              qspi_sck,
  input  logic              qspi_cs_n,
  input  logic [3:0]        qspi_io_in,
  output logic [3:0]        qspi_io_out,
  output logic              qspi_io_oe,
  output logic              irq_active,

  // PHY management and resets
  output logic              mdc,
  output logic              mdio_out,
  output logic              mdio_oe,
  input  logic              mdio_in,
  output logic [1:0]        phy_rst_n,

  // Transceiver resets, and the LINK_x_SPI registers of the link unit's SPI
  // masters, index 0 is side L. spi_done pulses once spi_received is valid.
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

  // Variant status read-back, index 0 deadline drops or reorder overruns, 1
  // covariance skips or beam 1 tag failures, and 2 in variant B the beam
  // disagreements. status_read is a one-cycle pulse, never issued while a
  // read is open.
  output logic              status_read,
  output logic [7:0]        status_address,
  input  logic              status_valid,
  input  logic [31:0]       status_data,

  // Domain resets in SOFT_RESET bit order, and PLL locks, all asynchronous
  output logic [6:0]        soft_reset,
  input  logic [6:0]        in_reset,
  input  logic              ref_lock,
  input  logic              osc_lock,

  // Top bit of each RXC presence counter, asynchronous
  input  logic [1:0]        rx_clock_present,

  // Board slot sync pin, asynchronous
  input  logic              slot_sync,

  // Message FIFOs of the receive MACs, index 0 is port 0. message_ready is low
  // during control's reset or the port's receive reset and two cycles after.
  input  logic [1:0]        message_valid,
  input  logic [1:0][7:0]   message_byte,
  input  logic [1:0]        message_first,
  input  logic [1:0]        message_last,
  input  logic [1:0][10:0]  message_length,
  output logic [1:0]        message_ready,

  // Table writes, one word per cycle, with bank the bank3 index except for
  // TBL_REF and the references' tag, which use the bank2 index:
  //   TBL_MAP  addr RB 0 to 99, data {allocated, allocation[3:0]}, all 100 written
  //   TBL_W0   addr {allocation, polarization, column}, data {I[15:0], Q[15:0]}
  //   TBL_W1   as TBL_W0 for beam 1
  //   TBL_SIG  addr allocation, data the CRC-32 weight signature
  //   TBL_REF  addr 12 RB + subcarrier, data {layer 0 I, Q, layer 1 I, Q}, allocated RBs only
  //   TBL_TAG  addr 0 (bank3) or 1 (bank2), data {valid, frame[9:0], slot[4:0]}
  //   TBL_CFG  addr 0, data the smoothing shift
  // Two TBL_TAG writes are at least 8 cycles apart.
  output table_wr_t         table_wr,

  // Datapath domain, with frame, slot and banks valid while timer_slot_start is high
  input  logic              dp_clk,
  input  logic              dp_rst,
  input  logic              timer_running,
  input  logic              timer_slot_start,
  input  logic [9:0]        timer_frame,
  input  logic [4:0]        timer_slot,
  input  logic [1:0]        timer_bank3,
  input  logic              timer_bank2,

  // Link status in LINK_x_STATUS bit order (bits 16:8, 5:4 and 2:0 used)
  input  logic [1:0][16:0]  link_status,

  // One-cycle events counted by the datapath counters
  input  logic [1:0]        side_lost,
  input  logic [1:0]        side_joined,
  input  logic              realignment,
  input  logic              tables_missing,
  input  logic [1:0]        frame_fifo_drop,
  input  logic [1:0]        side_frame_error,

  // LINK_x_EYE read-back from the link unit on this clock, index 0 is side L.
  // eye_done pulses with eye_value as {valid, run[7:0], tap[6:0]}.
  output logic [1:0]        eye_request,
  output logic [3:0]        eye_lane,
  input  logic [1:0]        eye_done,
  input  logic [1:0][15:0]  eye_value,
  input  logic [1:0]        eye_up,

  // Datapath settings, with settings_up high once they have crossed after a reset
  output logic [7:0][15:0]  path_gain,
  output logic [1:0][9:0]   link_offset,
  output logic              ext_cp_mode,
  output logic [9:0]        timer_load_frame,
  output logic [4:0]        timer_load_slot,
  output logic              active_port,
  output logic              settings_up,
  output logic [2:0]        meter_shift,
  output logic [15:0]       meter_threshold,

  // Power meter requests and snapshot words of both front ends, index 0 is side L
  output logic              meter_snapshot,
  output logic              meter_clear,
  output logic [3:0]        meter_select,
  input  logic [1:0]        meter_copied,
  input  logic [1:0][31:0]  meter_word,

  // Transmit domain
  input  logic              tx_clk,
  input  logic              tx_rst,
  input  logic [1:0]        frame_sent,
  input  logic [1:0]        frame_aborted,
  output logic [1:0][47:0]  tx_own_mac,
  output logic [1:0][47:0]  tx_du_mac,
  output logic [1:0][15:0]  tx_ethertype,

  // Receive domains, index 0 is port 0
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

  localparam logic [15:0] ETHERTYPE_RESET = 16'h88B5;
  localparam int RXC_TIMEOUT     = 492;
  localparam int SILENCE_TIMEOUT = 46080;

  // Register file
  logic [31:0]       scratch;
  logic [6:0]        soft_reset_bits;
  logic [9:0]        load_frame;
  logic [4:0]        load_slot;
  logic              cp_extended;
  logic [2:0]        smoothing;
  logic [2:0]        filter_shift;
  logic [15:0]       overload_level;
  logic [7:0][15:0]  gain;
  logic [1:0][9:0]   offset;
  logic [1:0]        trx_reset;
  logic [1:0][47:0]  own_mac;
  logic [1:0][47:0]  du_mac;
  logic [1:0][15:0]  ethertype;
  logic [1:0]        phy_reset;
  logic [31:0]       mdio_command;
  logic [15:0]       irq_status;
  logic [15:0]       irq_enable;
  logic              active;
  logic [2:0]        failover_cause;
  logic              deadline_event;
  logic [7:0]        poll_timer;
  logic              polling;
  logic              variant_waiting;
  logic [31:0]       last_drops;

  // QSPI slave
  logic        read_request, read_done, write_request;
  logic [13:0] read_addr, write_addr;
  logic [31:0] read_data, write_data;
  logic        transfer_active;

  control_qspi qspi (
    .clk, .rst, .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe,
    .read_request, .read_addr, .read_done, .read_data,
    .write_request, .write_addr, .write_data, .transfer_active);

  // Synchronize reset status, locks and RXC presence
  logic [1:0][6:0] in_reset_sync;
  logic [1:0][1:0] lock_sync;
  logic [2:0][1:0] presence_sync;
  logic [3:0]      presence_filled;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_reset_sync   <= '1;
      lock_sync       <= '0;
      presence_sync   <= '0;
      presence_filled <= '0;
    end else begin
      in_reset_sync   <= {in_reset_sync[0], in_reset};
      lock_sync       <= {lock_sync[0], osc_lock, ref_lock};
      presence_sync   <= {presence_sync[1:0], rx_clock_present};
      presence_filled <= {presence_filled[2:0], 1'b1};
    end

  // Synchronize slot sync and find its rising edge
  logic [1:0] slot_sync_stages;
  logic       slot_sync_last;
  logic       slot_edge;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_sync_stages <= '0;
      slot_sync_last   <= 1'b0;
    end else begin
      slot_sync_stages <= {slot_sync_stages[0], slot_sync};
      slot_sync_last   <= slot_sync_stages[1];
    end

  assign slot_edge = slot_sync_stages[1] && !slot_sync_last;

  // Carry the timer and link state into control
  logic [46:0] dp_status_src, dp_status;
  logic        dp_status_up;
  logic        timer_seen;
  logic [17:0] timer_word;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        dp_status_update;
  /* verilator lint_on UNUSEDSIGNAL */

  // Publish the timer only from a slot start, so frame and slot agree
  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) begin
      timer_seen <= 1'b0;
      timer_word <= '0;
    end else if (!timer_running) begin
      timer_seen <= 1'b0;
    end else if (timer_slot_start) begin
      timer_seen <= 1'b1;
      timer_word <= {timer_frame, timer_slot, timer_bank3, timer_bank2};
    end

  assign dp_status_src = {timer_seen, timer_word,
                          link_status[1][16:8], link_status[1][5:4], link_status[1][2:0],
                          link_status[0][16:8], link_status[0][5:4], link_status[0][2:0]};

  // Mark a change of the word one cycle late, which keeps the wide compare
  // off the crossing's load enables
  logic [46:0] dp_status_last;
  logic        dp_status_changed;

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) dp_status_last <= '0;
    else        dp_status_last <= dp_status_src;

  assign dp_status_changed = dp_status_src != dp_status_last;

  control_setting_sync #(.WIDTH(47)) dp_status_crossing (
    .src_clk(dp_clk), .src_rst(dp_rst), .src_data(dp_status_src),
    .src_changed(dp_status_changed),
    .dst_clk(clk), .dst_rst(rst), .dst_data(dp_status), .dst_update(dp_status_update),
    .dst_up(dp_status_up));

  logic        now_running;
  logic [9:0]  now_frame;
  logic [4:0]  now_slot;
  logic [1:0]  now_bank3;
  logic        now_bank2;
  logic [1:0][13:0] link_word;

  assign now_running = dp_status_up && dp_status[46];
  assign {now_frame, now_slot, now_bank3, now_bank2} = dp_status[45:28];
  assign link_word[1] = dp_status[27:14];
  assign link_word[0] = dp_status[13:0];

  // Detect slot starts, ignoring a realignment that restarts the same slot
  logic        last_running;
  logic [9:0]  last_frame;
  logic [4:0]  last_slot;
  logic        slot_started;
  logic        timer_started;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_running  <= 1'b0;
      last_frame    <= '0;
      last_slot     <= '0;
      slot_started  <= 1'b0;
      timer_started <= 1'b0;
    end else begin
      last_running  <= now_running;
      last_frame    <= now_frame;
      last_slot     <= now_slot;
      slot_started  <= now_running && (!last_running || now_frame != last_frame
                                       || now_slot != last_slot);
      timer_started <= now_running && !last_running;
    end

  // Message assembly, one per port
  logic [1:0]       assembler_other_type, assembler_malformed, assembler_dropped;
  logic [1:0]       complete, good, arrival_running, arrival_bank2, release_message;
  logic [1:0][9:0]  target_frame, arrival_frame;
  logic [1:0][4:0]  target_slot, arrival_slot, allocations;
  logic [1:0][1:0]  arrival_bank3;
  logic [10:0]      stage_addr;
  logic [1:0][31:0] stage_data, record_signature;
  logic [3:0]       record_index;
  logic [1:0][6:0]  record_first, record_end;

  for (genvar p = 0; p < 2; p++) begin : port_assembly
    control_assembler assembler (
      .clk, .rst,
      .in_valid(message_valid[p]), .in_byte(message_byte[p]), .in_first(message_first[p]),
      .in_last(message_last[p]), .in_length(message_length[p]), .in_ready(message_ready[p]),
      .port_reset(in_reset_sync[1][5 + p]),
      .now_running, .now_frame, .now_slot, .now_bank3, .now_bank2,
      .other_type(assembler_other_type[p]), .malformed(assembler_malformed[p]),
      .dropped(assembler_dropped[p]),
      .complete(complete[p]), .good(good[p]), .target_frame(target_frame[p]),
      .target_slot(target_slot[p]), .arrival_running(arrival_running[p]),
      .arrival_frame(arrival_frame[p]), .arrival_slot(arrival_slot[p]),
      .arrival_bank3(arrival_bank3[p]), .arrival_bank2(arrival_bank2[p]),
      .allocations(allocations[p]), .release_message(release_message[p]),
      .stage_addr, .stage_data(stage_data[p]), .record_index,
      .record_first(record_first[p]), .record_end(record_end[p]),
      .record_signature(record_signature[p]));
  end

  // Judgement and table writes
  logic message_accepted, message_early, message_late, message_duplicate, message_malformed;
  logic config_write;

  control_tables tables (
    .clk, .rst, .now_running, .now_frame, .now_slot, .now_bank3, .now_bank2, .slot_started,
    .complete, .good, .target_frame, .target_slot, .arrival_running, .arrival_frame,
    .arrival_slot, .arrival_bank3, .arrival_bank2, .allocations, .release_message,
    .stage_addr, .stage_data, .record_index, .record_first, .record_end, .record_signature,
    .config_write, .config_data({29'd0, smoothing}),
    .accepted(message_accepted), .early(message_early), .late(message_late),
    .duplicate(message_duplicate), .malformed(message_malformed), .table_wr);

  // Count the control domain's events, COUNTER[5] to COUNTER[11] and COUNTER[19]
  logic [7:0][1:0]  control_step;
  logic             failover_event;

  assign control_step[0] = {1'b0, message_accepted};
  assign control_step[1] = {1'b0, message_early};
  assign control_step[2] = {1'b0, message_late};
  assign control_step[3] = {1'b0, message_duplicate};
  assign control_step[4] = 2'(assembler_malformed[0]) + 2'(assembler_malformed[1])
                           + 2'(message_malformed);
  assign control_step[5] = 2'(assembler_dropped[0]) + 2'(assembler_dropped[1]);
  assign control_step[6] = 2'(assembler_other_type[0]) + 2'(assembler_other_type[1]);
  assign control_step[7] = {1'b0, failover_event};

  // Count the other domains' events where they happen
  logic [9:0]  dp_events;

  // The transmit and frame-lane counters raise no interrupt
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  dp_seen;
  logic [3:0]  tx_seen;
  logic [3:0]  setting_update, setting_up;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]  rx_frame_event, rx_error_event;
  logic [7:0]  bank_request;
  logic [4:0]  bank_index;
  logic [7:0]  bank_done;
  logic [7:0][31:0] bank_value;
  logic [7:0]  bank_up;

  assign dp_events = {side_frame_error, frame_fifo_drop, tables_missing, realignment,
                      side_joined[1], side_lost[1], side_joined[0], side_lost[0]};

  control_counter_bank #(.COUNTERS(10), .EVENTS(10)) dp_counters (
    .clk(dp_clk), .rst(dp_rst), .events(dp_events),
    .ctl_clk(clk), .ctl_rst(rst), .copy_request(bank_request[0]), .copy_index(bank_index),
    .copy_done(bank_done[0]), .copy_value(bank_value[0]), .up(bank_up[0]), .seen(dp_seen));

  control_counter_bank #(.COUNTERS(4), .EVENTS(4)) tx_counters (
    .clk(tx_clk), .rst(tx_rst), .events({frame_aborted, frame_sent}),
    .ctl_clk(clk), .ctl_rst(rst), .copy_request(bank_request[1]), .copy_index(bank_index),
    .copy_done(bank_done[1]), .copy_value(bank_value[1]), .up(bank_up[1]), .seen(tx_seen));

  for (genvar p = 0; p < 2; p++) begin : rx_domain
    // A receive overflow raises no interrupt
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] seen;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rx_frame_event[p] = seen[3];
    assign rx_error_event[p] = seen[1] || seen[0];

    control_counter_bank #(.COUNTERS(3), .EVENTS(4)) rx_counters (
      .clk(rx_clk[p]), .rst(rx_rst[p]),
      .events({rx_frame_seen[p], rx_frame_overflow[p], rx_frame_wrong_type[p], rx_frame_bad[p]}),
      .ctl_clk(clk), .ctl_rst(rst), .copy_request(bank_request[2 + p]),
      .copy_index(bank_index), .copy_done(bank_done[2 + p]), .copy_value(bank_value[2 + p]),
      .up(bank_up[2 + p]), .seen(seen));
  end

  // Keep the control domain's counters as bank 4, which is always up
  control_counter_store #(.COUNTERS(8), .STEP(2)) control_counters (
    .clk, .rst, .steps(control_step), .copy_request(bank_request[4]), .copy_index(bank_index),
    .copy_done(bank_done[4]), .copy_value(bank_value[4]));

  assign bank_up[4] = 1'b1;

  // Read the eye registers of both links as banks 5 and 6
  assign eye_request = bank_request[6:5];
  assign eye_lane    = bank_index[3:0];

  for (genvar s = 0; s < 2; s++) begin : eye_bank
    assign bank_done[5 + s]  = eye_done[s];
    assign bank_value[5 + s] = {eye_value[s][15], 7'd0, eye_value[s][14:7], 9'd0, eye_value[s][6:0]};
    assign bank_up[5 + s]    = eye_up[s];
  end

  // Read the power meter's snapshot words as bank 7, index {side, word}
  logic        meter_pending;
  logic [15:0] meter_number;

  control_meter_bank meter_bank (
    .ctl_clk(clk), .ctl_rst(rst),
    .command_write(write_request && write_addr == 14'h0A0), .command(write_data[1:0]),
    .pending(meter_pending), .number(meter_number),
    .copy_request(bank_request[7]), .copy_index(bank_index), .copy_done(bank_done[7]),
    .copy_value(bank_value[7]), .up(bank_up[7]),
    .clk(dp_clk), .rst(dp_rst), .meter_snapshot, .meter_clear, .meter_select, .meter_copied,
    .meter_word);

  // Carry each port's in-band status, which reads 0 while its domain is in reset
  logic [1:0][3:0] rx_status;
  logic [1:0]      rx_status_up;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]      rx_status_update;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < 2; p++) begin : rx_status_domain
    setting_sync #(.WIDTH(4)) status_crossing (
      .src_clk(rx_clk[p]), .src_rst(rx_rst[p]),
      .src_data({rx_link_full_duplex[p], rx_link_speed[p], rx_link_up[p]}),
      .dst_clk(clk), .dst_rst(rst), .dst_data(rx_status[p]),
      .dst_update(rx_status_update[p]), .dst_up(rx_status_up[p]));
  end

  // Failover, with a missing RXC, link down or silence on a port
  logic [1:0] rxc_missing, rxc_toggles, link_down, silent, lost;
  logic       failover_back;

  for (genvar p = 0; p < 2; p++) begin : port_loss
    logic        presence_last;
    logic        presence_edge;
    logic        presence_seen;
    logic [8:0]  rxc_quiet;
    logic [15:0] silence;

    // Compare only once the synchronizer and presence_last hold real samples,
    // because their reset zeros would make a stopped counter's high bit look
    // like an edge
    assign presence_edge = presence_filled[3] && presence_sync[2][p] != presence_last;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        presence_last <= 1'b0;
        presence_seen <= 1'b0;
        rxc_quiet     <= '0;
        silence       <= '0;
      end else begin
        presence_last <= presence_sync[2][p];
        if (presence_edge) presence_seen <= 1'b1;

        if (presence_edge)        rxc_quiet <= '0;
        else if (!rxc_missing[p]) rxc_quiet <= rxc_quiet + 9'd1;

        // Count silence only while the timer runs, because no message is due otherwise
        if (rx_frame_event[p] || !now_running) silence <= '0;
        else if (!silent[p])                   silence <= silence + 16'd1;
      end

    assign rxc_missing[p] = rxc_quiet >= 9'(RXC_TIMEOUT);
    // Report RXC only after an edge, so it reads 0 from reset, while failover
    // still waits the full 8 us before it calls the clock missing
    assign rxc_toggles[p] = presence_seen && !rxc_missing[p];
    assign silent[p]      = silence >= 16'(SILENCE_TIMEOUT);
    // Ignore the in-band status while the port's domain is in reset, so that
    // only a reset longer than the silence timeout fails over
    assign link_down[p]   = rx_status_up[p] && !rx_status[p][0];
    assign lost[p]        = rxc_missing[p] || link_down[p] || silent[p];
  end

  assign failover_back = write_request && write_addr == 14'h051 && write_data[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active         <= 1'b0;
      failover_cause <= '0;
      failover_event <= 1'b0;
    end else begin
      failover_event <= 1'b0;
      if (!variant_b && !active && lost[0]) begin
        active         <= 1'b1;
        failover_cause <= {silent[0], rxc_missing[0], link_down[0]};
        failover_event <= 1'b1;
      end else if (failover_back && !variant_b && !lost[0]) begin
        active <= 1'b0;
      end
    end

  // MDIO master
  logic        mdio_busy, mdio_done;
  logic [15:0] mdio_read_data;
  logic        mdio_start;

  assign mdio_start = write_request && write_addr == 14'h054 && !mdio_busy;

  control_mdio mdio (
    .clk, .rst, .start(mdio_start), .read(write_data[31]), .phy(write_data[28:24]),
    .register_address(write_data[20:16]), .write_data(write_data[15:0]),
    .busy(mdio_busy), .done(mdio_done), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_oe, .mdio_in);

  // Start a transceiver SPI transaction
  for (genvar s = 0; s < 2; s++) begin : link_spi
    assign spi_start[s] = write_request && write_addr == 14'(14'h026 + 8 * s) && write_data[0];
  end

  // Register writes
  logic [1:0][31:0] link_read, port_read;
  logic [15:0] irq_set;
  logic        message_drop;
  logic        osc_lock_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scratch         <= '0;
      soft_reset_bits <= 7'b0000100;
      load_frame      <= '0;
      load_slot       <= '0;
      cp_extended     <= 1'b0;
      smoothing       <= 3'd3;
      filter_shift    <= 3'd4;
      overload_level  <= 16'h7FFF;
      config_write    <= 1'b0;
      mdio_command    <= '0;
      irq_enable      <= '0;
    end else begin
      config_write <= 1'b0;

      // Step TIMER_LOAD to the slot after each edge. A write in the same
      // cycle wins, because it names the slot at the next edge.
      if (write_request && write_addr == 14'h008) begin
        load_frame <= write_data[25:16];
        load_slot  <= write_data[4:0];
      end else if (slot_edge) begin
        if (load_slot >= 5'd19) begin
          load_slot  <= '0;
          load_frame <= load_frame + 10'd1;
        end else begin
          load_slot <= load_slot + 5'd1;
        end
      end

      if (write_request) begin
        case (write_addr)
          14'h002: scratch         <= write_data;
          14'h004: soft_reset_bits <= write_data[6:0];
          14'h00A: cp_extended <= write_data[0];
          14'h00C:
            if (write_data[2:0] != 3'd0) begin
              smoothing    <= write_data[2:0];
              config_write <= 1'b1;
            end
          14'h054: if (!mdio_busy) mdio_command <= write_data;
          14'h059: irq_enable <= write_data[15:0];
          14'h0A2: filter_shift   <= write_data[2:0];
          14'h0A3: overload_level <= write_data[15:0];
          default: ;
        endcase
      end
    end

  for (genvar g = 0; g < 8; g++) begin : gain_register
    logic [15:0] value;

    always_ff @(posedge clk or posedge rst)
      if (rst)                                         value <= 16'h4000;
      else if (write_request && write_addr == 14'(16 + g)) value <= write_data[15:0];

    assign gain[g] = value;
  end

  for (genvar s = 0; s < 2; s++) begin : link_registers
    localparam logic [13:0] BASE = 14'(32 + 8 * s);

    logic [9:0]  offset_value;
    logic [5:0]  length_value;
    logic [3:0]  divider_value;
    logic [31:0] on_value, off_value, data_value;
    logic        reset_value;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        offset_value  <= 10'd64;
        length_value  <= 6'd24;
        divider_value <= 4'd3;
        on_value      <= '0;
        off_value     <= '0;
        data_value    <= '0;
        reset_value   <= 1'b1;
      end else begin
        if (spi_done[s]) data_value <= spi_received[s];
        if (write_request) begin
          if (write_addr == BASE) offset_value <= write_data[9:0];
          if (write_addr == BASE + 14'd2) begin
            length_value  <= write_data[5:0];
            divider_value <= write_data[11:8];
          end
          if (write_addr == BASE + 14'd3) on_value  <= write_data;
          if (write_addr == BASE + 14'd4) off_value <= write_data;
          if (write_addr == BASE + 14'd5 && !spi_busy[s]) data_value <= write_data;
          if (write_addr == BASE + 14'd7) reset_value <= write_data[0];
        end
      end

    // Read the side's block
    always_comb begin
      case (read_addr[2:0])
        3'd0: link_read[s] = {22'd0, offset_value};
        3'd1: link_read[s] = dp_status_up ? {15'd0, link_word[s][13:5], 2'd0, link_word[s][4:3],
                                            1'b0, link_word[s][2:0]} : 32'd0;
        3'd2: link_read[s] = {20'd0, divider_value, 2'd0, length_value};
        3'd3: link_read[s] = on_value;
        3'd4: link_read[s] = off_value;
        3'd5: link_read[s] = data_value;
        3'd6: link_read[s] = {31'd0, spi_busy[s]};
        default: link_read[s] = {31'd0, reset_value};
      endcase
    end

    assign offset[s]         = offset_value;
    assign spi_length[s]     = length_value;
    assign spi_divider[s]    = divider_value;
    assign train_on_word[s]  = on_value;
    assign train_off_word[s] = off_value;
    assign spi_data[s]       = data_value;
    assign trx_reset[s]      = reset_value;
  end

  for (genvar p = 0; p < 2; p++) begin : port_registers
    localparam logic [13:0] BASE = 14'(64 + 8 * p);

    logic [47:0] own_value, du_value;
    logic [15:0] type_value;
    logic        reset_value;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        own_value   <= '0;
        du_value    <= '0;
        type_value  <= ETHERTYPE_RESET;
        reset_value <= 1'b1;
      end else if (write_request) begin
        if (write_addr == BASE)          own_value[47:32] <= write_data[15:0];
        if (write_addr == BASE + 14'd1)  own_value[31:0]  <= write_data;
        if (write_addr == BASE + 14'd2)  du_value[47:32]  <= write_data[15:0];
        if (write_addr == BASE + 14'd3)  du_value[31:0]   <= write_data;
        if (write_addr == BASE + 14'd4)  type_value       <= write_data[15:0];
        if (write_addr == BASE + 14'd6)  reset_value      <= write_data[0];
      end

    // Read the port's block
    always_comb begin
      case (read_addr[2:0])
        3'd0: port_read[p] = {16'd0, own_value[47:32]};
        3'd1: port_read[p] = own_value[31:0];
        3'd2: port_read[p] = {16'd0, du_value[47:32]};
        3'd3: port_read[p] = du_value[31:0];
        3'd4: port_read[p] = {16'd0, type_value};
        3'd5: port_read[p] = {26'd0, lost[p] && !variant_b, rxc_toggles[p],
                              rx_status_up[p] ? rx_status[p] : 4'd0};
        3'd6: port_read[p] = {31'd0, reset_value};
        default: port_read[p] = '0;
      endcase
    end

    assign own_mac[p]   = own_value;
    assign du_mac[p]    = du_value;
    assign ethertype[p] = type_value;
    assign phy_reset[p] = reset_value;
  end

  // Interrupt status, where a new event wins over a clear in the same cycle
  assign message_drop = |assembler_other_type || |assembler_malformed || |assembler_dropped
                        || message_early || message_late || message_duplicate
                        || message_malformed;

  always_comb begin
    irq_set     = '0;
    irq_set[0]  = dp_seen[0];
    irq_set[1]  = dp_seen[1];
    irq_set[2]  = dp_seen[2];
    irq_set[3]  = dp_seen[3];
    irq_set[4]  = dp_seen[4];
    irq_set[5]  = failover_event;
    irq_set[6]  = message_drop;
    irq_set[7]  = dp_seen[5];
    irq_set[8]  = deadline_event;
    irq_set[9]  = dp_seen[6] || dp_seen[7];
    irq_set[10] = |rx_error_event;
    irq_set[11] = spi_done[0];
    irq_set[12] = spi_done[1];
    irq_set[13] = mdio_done;
    irq_set[14] = osc_lock_last && !lock_sync[1][1];
    irq_set[15] = timer_started;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      irq_status    <= '0;
      irq_active    <= 1'b0;
      osc_lock_last <= 1'b0;
    end else begin
      osc_lock_last <= lock_sync[1][1];
      if (write_request && write_addr == 14'h058)
        irq_status <= (irq_status & ~write_data[15:0]) | irq_set;
      else
        irq_status <= irq_status | irq_set;
      irq_active <= |(irq_status & irq_enable);
    end

  // Register reads, and every counter through its copy handshake
  localparam logic [13:0] COUNTER_BASE = 14'h080;

  logic [31:0] register_value;
  logic [4:0]  counter_number;
  logic        counter_read;
  logic [2:0]  counter_bank;
  logic [4:0]  counter_slot;
  logic        counter_variant;
  logic        eye_read;
  logic        bank_read;
  logic [2:0]  read_bank;
  logic [4:0]  read_slot;
  logic        waiting;
  logic [2:0]  waiting_bank;
  logic [5:0]  waiting_time;
  logic [3:0]  owed;
  logic        meter_owed;
  logic        read_owed;
  logic        meter_read;
  logic [4:0]  meter_slot;
  logic        build_read;
  logic [31:0] build_word;

  // Read BUILD from its ROM one cycle after the request
  control_build build_rom (.clk, .address(read_addr[8:0]), .word(build_word));

  assign counter_number = read_addr[4:0];
  // COUNTER[28] exists in variant B only, because index 2 of variant A is a setting
  assign counter_read   = read_addr[13:5] == COUNTER_BASE[13:5] && counter_number != 5'd31
                          && (counter_number != 5'd28 || variant_b);

  // Find LINK_L_EYE at 0x180 and LINK_R_EYE at 0x1C0, nine lanes each
  assign eye_read = read_addr[13:5] == 9'h003 && read_addr[3:0] <= 4'd8;

  // Find METER_SYMBOLS_x at 0x290, PATH_POWER at 0x2A0 and PATH_OVERLOAD at
  // 0x2C0, each as {side, word} of the front ends' snapshot
  assign meter_read = read_addr == 14'h0A4 || read_addr == 14'h0A5
                      || read_addr >= 14'h0A8 && read_addr <= 14'h0B7;

  always_comb
    if (read_addr[13:3] == 11'h014) meter_slot = {read_addr[0], 4'd8};
    else                            meter_slot = {read_addr[2], 1'b0, read_addr[4], read_addr[1:0]};

  // Pick the bank and place of a read that waits for another domain
  assign bank_read = counter_read && !counter_variant || eye_read || meter_read;
  assign read_bank = meter_read ? 3'd7 : eye_read ? 3'd5 + {2'd0, read_addr[4]} : counter_bank;
  assign read_slot = meter_read ? meter_slot : eye_read ? {1'b0, read_addr[3:0]} : counter_slot;

  // Answer a bank that still owes a late copy with 0, and send it nothing
  assign read_owed = !read_bank[2] && owed[read_bank[1:0]] || read_bank == 3'd7 && meter_owed;

  // Map a counter number to its domain and place there
  always_comb begin
    counter_variant = 1'b0;
    counter_bank    = 3'd0;
    counter_slot  = '0;
    case (counter_number)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4: counter_slot = counter_number;
      5'd16:                        counter_slot = 5'd5;
      5'd22, 5'd23:                 counter_slot = counter_number - 5'd16;
      5'd17, 5'd18: begin
        counter_variant = 1'b1;
        counter_slot    = counter_number - 5'd17;
      end
      5'd28: begin
        counter_variant = 1'b1;
        counter_slot    = 5'd2;
      end
      5'd29, 5'd30:                 counter_slot = counter_number - 5'd21;
      5'd20, 5'd21: begin
        counter_bank = 3'd1;
        counter_slot = counter_number - 5'd20;
      end
      5'd26, 5'd27: begin
        counter_bank = 3'd1;
        counter_slot = counter_number - 5'd24;
      end
      5'd12, 5'd14: begin
        counter_bank = 3'd2;
        counter_slot = {4'd0, counter_number[1]};
      end
      5'd13, 5'd15: begin
        counter_bank = 3'd3;
        counter_slot = {4'd0, counter_number[1]};
      end
      5'd24, 5'd25: begin
        counter_bank = {2'b01, counter_number[0]};
        counter_slot = 5'd2;
      end
      default: begin
        counter_bank = 3'd4;
        counter_slot = counter_number == 5'd19 ? 5'd7 : counter_number - 5'd5;
      end
    endcase
  end

  always_comb begin
    register_value = '0;
    case (read_addr)
      14'h000: register_value = {16'h554C, 8'd0, variant_b ? 8'h0B : 8'h0A};
      14'h001: register_value = 32'h00000104;
      14'h002: register_value = scratch;
      14'h004: register_value = {25'd0, soft_reset_bits};
      14'h005: register_value = {22'd0, lock_sync[1][1], lock_sync[1][0], 1'b0, in_reset_sync[1]};
      14'h008: register_value = {6'd0, load_frame, 11'd0, load_slot};
      14'h009: register_value = {now_running, 5'd0, now_frame, 11'd0, now_slot};
      14'h00A: register_value = {31'd0, cp_extended};
      14'h00C: register_value = {29'd0, smoothing};
      14'h0A1: register_value = {meter_pending, 15'd0, meter_number};
      14'h0A2: register_value = {29'd0, filter_shift};
      14'h0A3: register_value = {16'd0, overload_level};
      14'h050: register_value = {25'd0, failover_cause, 3'd0, active};
      14'h054: register_value = mdio_command;
      14'h055: register_value = {mdio_busy, 15'd0, mdio_read_data};
      14'h058: register_value = {16'd0, irq_status};
      14'h059: register_value = {16'd0, irq_enable};
      default: ;
    endcase

    for (int g = 0; g < 8; g++)
      if (read_addr == 14'(14'h010 + g)) register_value = {16'd0, gain[g]};

    if (read_addr[13:4] == 10'h002) register_value = link_read[read_addr[3]];
    if (read_addr[13:4] == 10'h004) register_value = port_read[read_addr[3]];
  end

  // Poll the variant's deadline drops every 256 cycles between QSPI transfers,
  // because the variant boundary carries no event for them

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_done       <= 1'b0;
      read_data       <= '0;
      bank_request    <= '0;
      bank_index      <= '0;
      waiting         <= 1'b0;
      waiting_bank    <= '0;
      waiting_time    <= '0;
      owed            <= '0;
      meter_owed      <= 1'b0;
      build_read      <= 1'b0;
      variant_waiting <= 1'b0;
      polling         <= 1'b0;
      poll_timer      <= '0;
      last_drops      <= '0;
      deadline_event  <= 1'b0;
      status_read     <= 1'b0;
      status_address  <= '0;
    end else begin
      read_done      <= 1'b0;
      bank_request   <= '0;
      status_read    <= 1'b0;
      deadline_event <= 1'b0;
      build_read     <= 1'b0;
      if (!transfer_active && !polling && !waiting) poll_timer <= poll_timer + 8'd1;

      // Drop the late answer that a bank owes after a timeout. A reset on
      // either side of its crossing drops the request, so it clears the mark.
      for (int b = 0; b < 4; b++)
        if (bank_done[b] || !bank_up[b]) owed[b] <= 1'b0;
      if (bank_done[7] || !bank_up[7]) meter_owed <= 1'b0;

      if (build_read) begin
        read_done <= 1'b1;
        read_data <= build_word;
      end else if (polling) begin
        waiting_time <= waiting_time + 6'd1;
        if (status_valid || waiting_time == 6'd32) begin
          polling <= 1'b0;
          if (status_valid) begin
            last_drops     <= status_data;
            deadline_event <= status_data != last_drops && status_data != 32'd0;
          end
        end
      end else if (waiting) begin
        // A domain that enters reset meanwhile, or never answers, reads 0
        waiting_time <= waiting_time + 6'd1;
        if (variant_waiting) begin
          if (status_valid || waiting_time == 6'd32) begin
            waiting   <= 1'b0;
            read_done <= 1'b1;
            read_data <= status_valid ? status_data : 32'd0;
          end
        end else if (bank_done[waiting_bank] || !bank_up[waiting_bank] || waiting_time == 6'd32) begin
          waiting   <= 1'b0;
          read_done <= 1'b1;
          read_data <= bank_done[waiting_bank] ? bank_value[waiting_bank] : 32'd0;
          if (!bank_done[waiting_bank] && bank_up[waiting_bank] && !waiting_bank[2])
            owed[waiting_bank[1:0]] <= 1'b1;
          if (!bank_done[waiting_bank] && bank_up[waiting_bank] && waiting_bank == 3'd7)
            meter_owed <= 1'b1;
        end
      end else if (read_request) begin
        if (read_addr == 14'h003) begin
          build_read <= 1'b1;
        end else if (counter_read && counter_variant) begin
          waiting         <= 1'b1;
          variant_waiting <= 1'b1;
          waiting_time    <= '0;
          status_read     <= 1'b1;
          status_address  <= {3'd0, counter_slot};
        end else if (bank_read && bank_up[read_bank] && !read_owed) begin
          waiting                 <= 1'b1;
          variant_waiting         <= 1'b0;
          waiting_time            <= '0;
          waiting_bank            <= read_bank;
          bank_request[read_bank] <= 1'b1;
          bank_index              <= read_slot;
        end else begin
          read_done <= 1'b1;
          read_data <= bank_read ? 32'd0 : register_value;
        end
      end else if (poll_timer == 8'hFF && !transfer_active) begin
        polling        <= 1'b1;
        poll_timer     <= '0;
        waiting_time   <= '0;
        status_read    <= 1'b1;
        status_address <= 8'd0;
      end
    end

  // Drive the reset outputs
  assign soft_reset = soft_reset_bits;
  assign trx_rst_n  = ~trx_reset;
  assign phy_rst_n  = ~phy_reset;

  // Send the settings to the other domains after every register write. The
  // datapath's word also changes at each TIMER_LOAD step and failover.
  logic datapath_changed;

  assign datapath_changed = write_request || slot_edge || failover_event;

  control_setting_sync #(.WIDTH(184),
                         .RESET({3'd4, 16'h7FFF, {8{16'h4000}}, {2{10'd64}}, 1'b0, 10'd0, 5'd0, 1'b0}))
    datapath_settings (
      .src_clk(clk), .src_rst(rst),
      .src_data({filter_shift, overload_level, gain, offset, cp_extended, load_frame, load_slot, active}),
      .src_changed(datapath_changed),
      .dst_clk(dp_clk), .dst_rst(dp_rst),
      .dst_data({meter_shift, meter_threshold, path_gain, link_offset, ext_cp_mode, timer_load_frame,
                 timer_load_slot, active_port}),
      .dst_update(setting_update[0]), .dst_up(setting_up[0]));

  assign settings_up = setting_up[0];

  control_setting_sync #(.WIDTH(224),
                         .RESET({48'd0, 48'd0, ETHERTYPE_RESET, 48'd0, 48'd0, ETHERTYPE_RESET}))
    tx_settings (
      .src_clk(clk), .src_rst(rst),
      .src_data({own_mac[1], du_mac[1], ethertype[1], own_mac[0], du_mac[0], ethertype[0]}),
      .src_changed(write_request),
      .dst_clk(tx_clk), .dst_rst(tx_rst),
      .dst_data({tx_own_mac[1], tx_du_mac[1], tx_ethertype[1],
                 tx_own_mac[0], tx_du_mac[0], tx_ethertype[0]}),
      .dst_update(setting_update[1]), .dst_up(setting_up[1]));

  for (genvar p = 0; p < 2; p++) begin : rx_settings
    control_setting_sync #(.WIDTH(16), .RESET(ETHERTYPE_RESET)) ethertype_crossing (
      .src_clk(clk), .src_rst(rst), .src_data(ethertype[p]), .src_changed(write_request),
      .dst_clk(rx_clk[p]), .dst_rst(rx_rst[p]), .dst_data(rx_ethertype[p]),
      .dst_update(setting_update[2 + p]), .dst_up(setting_up[2 + p]));
  end

endmodule
