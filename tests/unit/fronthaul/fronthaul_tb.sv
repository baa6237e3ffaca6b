// Fronthaul unit testbench
`timescale 1ns / 1ps

module fronthaul_tb;
  import ulc_pkg::*;

  localparam int WIRE_BYTES = 1413;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_RX_WIRE = 32768;
  localparam int MAX_RX_FRAMES = 32;
  localparam int RX_GOOD = 0, RX_FCS = 1, RX_TYPE = 2, RX_CUT = 3, RX_LOST = 4;
  localparam logic [47:0] DU_MAC = 48'h0211_2233_4455;
  localparam logic [47:0] OWN_MAC = 48'h02AA_BBCC_DDEE;
  localparam logic [15:0] ETHERTYPE = 16'h88B5;
  localparam logic [47:0] NEW_DU_MAC = 48'h0266_7788_99AA;
  localparam logic [47:0] NEW_OWN_MAC = 48'h02DD_EEFF_0011;
  localparam logic [15:0] NEW_ETHERTYPE = 16'h88B6;

  // Clocks
  logic clk = 0, tx_clk = 0, rx_clk = 0, ctl_clk = 0;

  always #4.069 clk = ~clk;
  always #4.000 tx_clk = ~tx_clk;
  always #4.002 rx_clk = ~rx_clk;
  always #8.138 ctl_clk = ~ctl_clk;

  // Unit under test
  out_beat_t   framer_beat;
  logic        rst = 1, tx_rst = 1, rx_rst = 1, ctl_rst = 1;
  logic        variant_b = 0;
  out_beat_t   in_beat;
  logic        in_ready, tx_frame_dropped;
  logic        tx_frame_sent, tx_frame_aborted;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic [3:0]  rgmii_rxd = 0;
  logic        rgmii_rx_ctl = 0;
  logic        rx_link_up, rx_link_full_duplex;
  logic [1:0]  rx_link_speed;
  logic        rx_frame_seen, rx_frame_bad, rx_frame_wrong_type, rx_frame_overflow;
  logic        message_valid, message_first, message_last, message_ready = 0;
  logic [7:0]  message_byte;
  logic [10:0] message_length;
  logic [47:0] du_mac = DU_MAC, own_mac = OWN_MAC;
  logic [15:0] tx_type = ETHERTYPE, rx_type = ETHERTYPE;

  fronthaul dut (
    .clk, .rst, .variant_b, .in_beat(framer_beat), .in_ready, .tx_frame_dropped,
    .du_mac, .own_mac, .ethertype(tx_type), .rx_ethertype(rx_type),
    .tx_clk, .tx_rst, .tx_frame_sent, .tx_frame_aborted, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .rx_clk, .rx_rst, .rgmii_rxd, .rgmii_rx_ctl, .rx_link_up, .rx_link_speed,
    .rx_link_full_duplex, .rx_frame_seen, .rx_frame_bad, .rx_frame_wrong_type, .rx_frame_overflow,
    .ctl_clk, .ctl_rst, .message_valid, .message_byte, .message_first, .message_last,
    .message_length, .message_ready);

  // Vectors
  string dir;
  logic [75:0] beats [MAX_BEATS];
  logic [3:0]  band_variant [64];
  logic [7:0]  tx_expected [MAX_FRAMES * WIRE_BYTES];
  logic [3:0]  tx_cut [MAX_FRAMES];
  logic [7:0]  rx_wire [MAX_RX_WIRE];
  logic [31:0] rx_index [MAX_RX_FRAMES];
  logic [3:0]  rx_outcome [MAX_RX_FRAMES];
  logic [11:0] rx_payload_length [MAX_RX_FRAMES];
  logic [7:0]  rx_payload [MAX_RX_WIRE];
  logic [31:0] counts [6];
  int band_count, frame_count, rx_frame_count, payload_count;

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load(string name);
    if (!file_exists({dir, "/", name})) begin
      $display("fronthaul_tb: missing vector file %s/%s", dir, name);
      $display("unit fronthaul: 0 passed, 1 failed");
      $fatal(1);
    end
  endtask

  // Case bookkeeping
  int passed = 0, failed = 0;
  int tx_errors = 0, rx_errors = 0;

  task automatic close_case(string name, int errors);
    if (errors == 0) begin
      passed++;
      $display("[%0t ns] case %s: passed", $time / 1000, name);
    end else begin
      failed++;
      $display("[%0t ns] case %s: FAILED, %0d errors", $time / 1000, name, errors);
    end
  endtask

  // Strobe counters
  int dropped = 0, sent = 0, aborted = 0;
  int rx_seen = 0, rx_bad = 0, rx_wrong = 0, rx_overflow = 0;
  int ready_low_cycles = 0, ready_in_reset = 0;

  always @(negedge clk) begin
    if (tx_frame_dropped) dropped++;
    if (!rst && !in_ready) ready_low_cycles++;
    if (rst && in_ready) ready_in_reset++;
  end

  always @(negedge tx_clk) begin
    if (tx_frame_sent) sent++;
    if (tx_frame_aborted) aborted++;
  end

  always @(negedge rx_clk) begin
    if (rx_frame_seen) rx_seen++;
    if (rx_frame_bad) rx_bad++;
    if (rx_frame_wrong_type) rx_wrong++;
    if (rx_frame_overflow) rx_overflow++;
  end

  // Capture the RGMII output, one byte per tx_clk cycle
  logic [7:0] captured [4096];
  int  captured_length = 0;
  bit  captured_error = 0, in_frame = 0, seen_frame = 0;
  int  gap = 0, expected_index = 0;
  int  frame_gap [MAX_FRAMES];
  int  txc_stopped = 0, txc_stopped_in_reset = 0, ctl_in_reset = 0, idle_errors = 0;
  int  ready_percent = 70;
  int  tx_reset_recent = 0, reset_bytes = 0;
  int  extra_frames = 0;
  logic [3:0] rise_data;
  logic rise_ctl, rise_txc;

  task automatic judge_frame();
    int errors = 0;
    if (expected_index >= frame_count) begin
      $display("  tx: unexpected frame %0d of %0d bytes", expected_index, captured_length);
      tx_errors++;
      extra_frames++;
      return;
    end
    if (tx_cut[expected_index] == 0) begin
      if (captured_length != WIRE_BYTES || captured_error) begin
        $display("  tx: frame %0d has %0d bytes, error %0d, expected %0d whole bytes",
                 expected_index, captured_length, captured_error, WIRE_BYTES);
        errors++;
      end
      for (int i = 0; i < captured_length && i < WIRE_BYTES; i++)
        if (captured[i] !== tx_expected[expected_index * WIRE_BYTES + i]) begin
          if (errors < 4)
            $display("  tx: frame %0d byte %0d is %02x, expected %02x", expected_index, i,
                     captured[i], tx_expected[expected_index * WIRE_BYTES + i]);
          errors++;
        end
    end else begin
      // A cut frame ends in one TX_ER byte after a prefix of the whole frame
      if (!captured_error || captured_length >= WIRE_BYTES) begin
        $display("  tx: frame %0d should be cut with TX_ER, has %0d bytes, error %0d",
                 expected_index, captured_length, captured_error);
        errors++;
      end
      for (int i = 0; i < captured_length - 1 && i < WIRE_BYTES; i++)
        if (captured[i] !== tx_expected[expected_index * WIRE_BYTES + i]) begin
          if (errors < 4)
            $display("  tx: cut frame %0d byte %0d is %02x, expected %02x", expected_index, i,
                     captured[i], tx_expected[expected_index * WIRE_BYTES + i]);
          errors++;
        end
    end
    $display("[%0t ns] tx: frame %0d, %0d bytes, TX_ER %0d, gap before %0d, %s", $time / 1000,
             expected_index, captured_length, captured_error, frame_gap[expected_index],
             errors ? "MISMATCH" : "as expected");
    tx_errors += errors;
    expected_index++;
  endtask

  always @(posedge tx_clk) begin
    #1;
    rise_data = rgmii_txd;
    rise_ctl  = rgmii_tx_ctl;
    rise_txc  = rgmii_txc;
  end

  always @(negedge tx_clk) begin
    logic [7:0] data;
    bit enable, error;
    #1;
    data   = {rgmii_txd, rise_data};
    enable = rise_ctl;
    error  = rise_ctl ^ rgmii_tx_ctl;

    // TXC must follow tx_clk, in reset too
    if (tx_rst) tx_reset_recent = 3;
    else if (tx_reset_recent != 0) tx_reset_recent--;
    if (!(rise_txc && !rgmii_txc)) begin
      if (tx_reset_recent != 0) txc_stopped_in_reset++;
      else txc_stopped++;
    end

    // Let the frame on the wire end in its TX_ER byte, at most the third byte of the reset
    reset_bytes = tx_rst ? reset_bytes + 1 : 0;
    if (tx_rst && (rise_ctl || rgmii_tx_ctl) && !(in_frame && reset_bytes <= 3)) ctl_in_reset++;

    if (enable) begin
      if (!in_frame) begin
        in_frame = 1;
        captured_length = 0;
        captured_error = 0;
        if (expected_index < MAX_FRAMES) frame_gap[expected_index] = seen_frame ? gap : 99999;
        if (seen_frame && gap < 12) begin
          $display("  tx: gap of %0d bytes before frame %0d", gap, expected_index);
          tx_errors++;
        end
      end
      if (captured_length < 4096) captured[captured_length] = data;
      captured_length++;
      if (error) captured_error = 1;
    end else begin
      if (error) idle_errors++;
      if (in_frame) begin
        in_frame = 0;
        seen_frame = 1;
        gap = 0;
        judge_frame();
      end
      gap++;
    end
  end

  // Drive beats, sampling acceptance at the falling edge
  int  beat_pointer = 0;
  bit  accepted;

  task automatic idle_input(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.1 in_beat = '0;
    end
  endtask

  task automatic send_beats(int first, int count, int gap_percent, int stop_after, bit at_once);
    for (int i = 0; i < count; i++) begin
      if (stop_after >= 0 && i == stop_after) return;
      if ($urandom_range(99) < gap_percent) idle_input($urandom_range(3, 1));

      // Present the first beat now when asked, else after the next edge
      if (!(at_once && i == 0)) begin
        @(posedge clk);
        #0.1;
      end
      in_beat = out_beat_t'(beats[first + i]);
      do begin
        @(negedge clk);
        accepted = in_ready;
        if (!accepted) @(posedge clk);
      end while (!accepted);
    end
    @(posedge clk);
    #0.1 in_beat = '0;
  endtask

  task automatic send_band(int band, int gap_percent, int stop_after = -1, bit at_once = 0);
    variant_b = band_variant[band][0];
    send_beats(1200 * band, 1200, gap_percent, stop_after, at_once);
  endtask

  task automatic wait_frames(int total);
    int guard = 0;
    while (expected_index < total && guard < 400000) begin
      @(posedge tx_clk);
      guard++;
    end
    if (expected_index < total) begin
      $display("  tx: time-out waiting for frame %0d", expected_index);
      tx_errors++;
    end
    repeat (40) @(posedge tx_clk);
  endtask

  task automatic wait_bytes_on_wire(int bytes);
    int guard = 0;
    while (!(in_frame && captured_length >= bytes) && guard < 400000) begin
      @(posedge tx_clk);
      guard++;
    end
  endtask

  // Transmit cases
  task automatic transmit_cases();
    int errors, cut_errors, dropped_before, sent_before, aborted_before, ready_before;

    // Compression at every exponent
    $display("[%0t ns] tx: compression at every exponent, variant B", $time / 1000);
    tx_errors = 0;
    sent_before = sent;
    send_band(0, 0);
    send_band(1, 0);
    wait_frames(4);
    if (sent - sent_before != 4) begin
      $display("  tx: %0d frames sent strobes, expected 4", sent - sent_before);
      tx_errors++;
    end
    close_case("compression exponents 0 to 9, variant B", tx_errors);

    // Variant A symbol with gaps in the input
    $display("[%0t ns] tx: variant A symbol, both half bands, random input gaps", $time / 1000);
    tx_errors = 0;
    send_band(2, 20);
    send_band(3, 20);
    wait_frames(8);
    close_case("frame order and header, variant A", tx_errors);

    $display("[%0t ns] tx: variant B upper half band, extended CP", $time / 1000);
    tx_errors = 0;
    send_band(4, 5);
    wait_frames(10);
    close_case("upper half band only, variant B", tx_errors);

    // Five half bands at full rate overfill the FIFO
    $display("[%0t ns] tx: five half bands back to back", $time / 1000);
    tx_errors = 0;
    dropped_before = dropped;
    ready_before = ready_low_cycles;
    for (int band = 5; band < 10; band++) send_band(band, 0);
    wait_frames(20);
    errors = tx_errors;
    if (ready_low_cycles == ready_before) begin
      $display("  tx: in_ready never went low");
      errors++;
    end
    if (dropped != dropped_before) begin
      $display("  tx: %0d frames dropped, expected none", dropped - dropped_before);
      errors++;
    end
    for (int i = 11; i < 20; i++)
      if (frame_gap[i] != 12) begin
        $display("  tx: gap before queued frame %0d is %0d bytes, expected 12", i, frame_gap[i]);
        errors++;
      end
    close_case("frame FIFO full: ready low, nothing lost, 12-byte gaps", errors);

    // Transmit reset while the first frame of a band is on the wire
    $display("[%0t ns] tx: transmit reset in mid-frame", $time / 1000);
    tx_errors = 0;
    dropped_before = dropped;
    aborted_before = aborted;
    sent_before = sent;
    txc_stopped_in_reset = 0;
    ctl_in_reset = 0;
    send_band(10, 0);
    wait_bytes_on_wire(300);
    @(posedge tx_clk);
    #0.1 tx_rst = 1;
    repeat (20) @(posedge tx_clk);
    wait_frames(21);
    cut_errors = tx_errors;
    tx_errors = 0;

    // Offer a band while the transmit side is in reset, then one in the first cycle after
    send_band(11, 0);
    @(posedge tx_clk);
    #0.1 tx_rst = 0;
    send_band(12, 0, -1, 1);
    repeat (200) @(posedge clk);
    send_band(13, 0);
    wait_frames(23);
    close_case("transmit reset: frame on the wire cut with TX_ER", cut_errors);
    close_case("transmit reset: next frames whole, numbered from 0", tx_errors);

    errors = 0;
    if (dropped - dropped_before != 6) begin
      $display("  tx: %0d frames counted as dropped, expected 6", dropped - dropped_before);
      errors++;
    end
    if (sent - sent_before != 2) begin
      $display("  tx: %0d frames sent strobes, expected 2", sent - sent_before);
      errors++;
    end
    close_case("transmit reset: six frames dropped whole and counted, two sent", errors);

    errors = 0;
    if (txc_stopped_in_reset != 0) begin
      $display("  tx: TXC stopped for %0d cycles during the transmit reset or just after",
               txc_stopped_in_reset);
      errors++;
    end
    if (ctl_in_reset != 0) begin
      $display("  tx: TX_CTL high in %0d cycles of the transmit reset", ctl_in_reset);
      errors++;
    end
    close_case("transmit reset: TXC keeps running and TX_CTL stays low", errors);

    // Datapath reset while the next band comes in
    $display("[%0t ns] tx: datapath reset in mid-band", $time / 1000);
    tx_errors = 0;
    aborted_before = aborted;
    ready_in_reset = 0;
    send_band(14, 0);
    send_band(15, 0, 600);
    @(posedge clk);
    #0.1 rst = 1;
    repeat (3) @(posedge clk);
    #0.1 in_beat = '0;
    repeat (30) @(posedge clk);
    dropped_before = dropped;
    #0.1 rst = 0;
    send_band(16, 0, -1, 1);
    repeat (200) @(posedge clk);
    send_band(17, 0);
    wait_frames(26);
    errors = tx_errors;
    if (aborted - aborted_before != 1) begin
      $display("  tx: %0d aborted strobes, expected 1", aborted - aborted_before);
      errors++;
    end
    if (dropped - dropped_before != 2) begin
      $display("  tx: %0d frames dropped after the reset, expected 2", dropped - dropped_before);
      errors++;
    end
    close_case("datapath reset: frame cut with TX_ER, first band after dropped, traffic resumes", errors);
    close_case("in_ready low while the datapath is in reset", ready_in_reset);

    // Addresses and EtherType written in the destination address of a frame
    $display("[%0t ns] tx: MAC addresses and EtherType written in mid-header", $time / 1000);
    tx_errors = 0;
    fork
      send_band(18, 0);
      begin
        wait_bytes_on_wire(10);
        du_mac = NEW_DU_MAC;
        own_mac = NEW_OWN_MAC;
        tx_type = NEW_ETHERTYPE;
        $display("[%0t ns] tx: new addresses and EtherType at byte %0d of frame %0d", $time / 1000,
                 captured_length, expected_index);
        if (captured_length > 12) begin
          $display("  tx: the write came after the destination address");
          tx_errors++;
        end
      end
    join
    wait_frames(28);
    du_mac = DU_MAC;
    own_mac = OWN_MAC;
    tx_type = ETHERTYPE;
    close_case("addresses and EtherType written in a frame's header apply from the next frame", tx_errors);
  endtask

  // Receive side

  task automatic rx_byte(logic [7:0] value, bit valid, bit error);
    @(negedge rx_clk);
    #2 rgmii_rxd = value[3:0];
    rgmii_rx_ctl = valid;
    @(posedge rx_clk);
    #2 rgmii_rxd = value[7:4];
    rgmii_rx_ctl = valid ^ error;
  endtask

  logic [3:0] status_nibble = 4'b1101;

  task automatic rx_idle(int bytes);
    repeat (bytes) rx_byte({status_nibble, status_nibble}, 0, 0);
  endtask

  task automatic rx_frame(int index, int reset_at = -1, int release_at = -1, int type_at = -1,
                         logic [15:0] new_type = ETHERTYPE);
    int start = rx_index[index][31:12];
    int length = rx_index[index][11:0];
    for (int i = 0; i < length; i++) begin
      if (i == type_at) rx_type = new_type;
      if (i == reset_at) begin
        @(posedge rx_clk);
        #0.1 rx_rst = 1;
      end
      if (i == release_at) begin
        @(posedge rx_clk);
        #0.1 rx_rst = 0;
      end
      rx_byte(rx_wire[start + i], 1, 0);
    end
  endtask

  // Consume messages with random back-pressure, judging whole payloads only
  int  payload_pointer = 0, payload_byte = 0;
  bit  in_payload = 0;
  int  payload_errors = 0, stray_beats = 0, payload_offset = 0;
  logic [7:0]  payload_buffer [2048];
  logic [10:0] payload_length_field;
  bit  length_field_steady;

  always @(posedge ctl_clk) #0.1 message_ready = ctl_rst ? 1'b0 : ($urandom_range(99) < ready_percent);

  task automatic judge_payload();
    int errors = 0;
    if (payload_pointer >= payload_count) begin
      $display("  rx: unexpected payload of %0d bytes", payload_offset);
      payload_errors++;
      return;
    end
    if (payload_offset != rx_payload_length[payload_pointer] || !length_field_steady
        || payload_length_field != 11'(rx_payload_length[payload_pointer])) begin
      $display("  rx: payload %0d has %0d bytes, length field %0d, expected %0d", payload_pointer,
               payload_offset, payload_length_field, rx_payload_length[payload_pointer]);
      errors++;
    end
    for (int i = 0; i < payload_offset && i < rx_payload_length[payload_pointer]; i++)
      if (payload_buffer[i] !== rx_payload[payload_byte + i]) begin
        if (errors < 4)
          $display("  rx: payload %0d byte %0d is %02x, expected %02x", payload_pointer, i,
                   payload_buffer[i], rx_payload[payload_byte + i]);
        errors++;
      end
    $display("[%0t ns] rx: payload %0d, %0d bytes, %s", $time / 1000, payload_pointer,
             payload_offset, errors ? "MISMATCH" : "as expected");
    payload_errors += errors;
    payload_byte += rx_payload_length[payload_pointer];
    payload_pointer++;
  endtask

  int  valid_in_control_reset = 0;

  always @(negedge ctl_clk) begin
    if (ctl_rst) begin
      if (message_valid) valid_in_control_reset++;
      in_payload = 0;
    end else if (message_valid && message_ready) begin
      if (message_first) begin
        if (in_payload) $display("  rx: payload cut after %0d bytes", payload_offset);
        in_payload = 1;
        payload_offset = 0;
        payload_length_field = message_length;
        length_field_steady = 1;
      end
      if (!in_payload) begin
        stray_beats++;
      end else begin
        if (message_length != payload_length_field) length_field_steady = 0;
        if (payload_offset < 2048) payload_buffer[payload_offset] = message_byte;
        payload_offset++;
        if (message_last) begin
          judge_payload();
          in_payload = 0;
        end
      end
    end
  end

  // Skip expected payloads that a failed case never delivered
  task automatic sync_payloads(int total);
    if (payload_pointer >= total) return;
    $display("  rx: payloads %0d to %0d never delivered", payload_pointer, total - 1);
    payload_errors += total - payload_pointer;
    payload_byte = 0;
    for (int i = 0; i < total; i++) payload_byte += rx_payload_length[i];
    payload_pointer = total;
  endtask

  task automatic wait_delivered(int total);
    int guard = 0;
    while (payload_pointer < total && guard < 200000) begin
      @(posedge ctl_clk);
      guard++;
    end
    if (payload_pointer < total) $display("  rx: time-out waiting for payload %0d", payload_pointer);
    sync_payloads(total);
  endtask

  // Count the payloads that the model delivers from the first frames
  function automatic int good_before(int frames);
    int total = 0;
    for (int i = 0; i < frames; i++) total += rx_outcome[i] == RX_GOOD;
    return total;
  endfunction

  int seen_mark, bad_mark, wrong_mark, overflow_mark, error_mark;

  task automatic mark_rx();
    seen_mark = rx_seen;
    bad_mark = rx_bad;
    wrong_mark = rx_wrong;
    overflow_mark = rx_overflow;
    error_mark = payload_errors;
  endtask

  task automatic check_rx_counts(string name, int seen, int bad, int wrong, ref int errors);
    errors = payload_errors - error_mark;
    if (rx_seen - seen_mark != seen || rx_bad - bad_mark != bad || rx_wrong - wrong_mark != wrong
        || rx_overflow != overflow_mark) begin
      $display("  rx: %s: strobes seen %0d bad %0d wrong type %0d overflow %0d, expected %0d %0d %0d 0",
               name, rx_seen - seen_mark, rx_bad - bad_mark, rx_wrong - wrong_mark,
               rx_overflow - overflow_mark, seen, bad, wrong);
      errors++;
    end
  endtask

  task automatic receive_cases();
    int errors, status_errors = 0;

    // Good frames, then one of each fault
    $display("[%0t ns] rx: good frames", $time / 1000);
    mark_rx();
    for (int f = 0; f < 3; f++) begin
      rx_idle(12);
      rx_frame(f);
    end
    rx_idle(40);
    wait_delivered(3);
    check_rx_counts("good", 3, 0, 0, errors);
    close_case("rx good frames, shortest, padded and longest", errors);

    mark_rx();
    rx_idle(12);
    rx_frame(3);
    rx_idle(40);
    check_rx_counts("bad FCS", 0, 1, 0, errors);
    close_case("rx bad FCS dropped and counted", errors);

    mark_rx();
    rx_idle(12);
    rx_frame(4);
    rx_idle(40);
    check_rx_counts("wrong EtherType", 0, 0, 1, errors);
    close_case("rx wrong EtherType dropped and counted", errors);

    // Runt, then a good frame after the shortest gap
    mark_rx();
    rx_idle(12);
    rx_frame(5);
    rx_idle(12);
    rx_frame(6);
    rx_idle(40);
    wait_delivered(4);
    check_rx_counts("runt", 1, 1, 0, errors);
    close_case("rx runt dropped and counted, next frame kept", errors);

    mark_rx();
    rx_idle(12);
    rx_frame(7);
    rx_idle(40);
    wait_delivered(good_before(8));
    check_rx_counts("oversize", rx_outcome[7] == RX_GOOD, rx_outcome[7] == RX_FCS, 0, errors);
    close_case("rx 1,522-byte frame with good FCS judged as the model does", errors);

    // Four full fragments back to back, status checked between frames
    mark_rx();
    ready_percent = 100;
    status_nibble = 4'b0101;
    for (int f = 8; f < 12; f++) begin
      rx_idle(12);
      if (rx_link_up !== status_nibble[0] || rx_link_speed !== status_nibble[2:1]
          || rx_link_full_duplex !== status_nibble[3]) status_errors++;
      rx_frame(f);
      status_nibble = f[0] ? 4'b0101 : 4'b1011;
    end
    rx_idle(40);
    wait_delivered(good_before(12));
    ready_percent = 70;
    check_rx_counts("back to back", 4, 0, 0, errors);
    close_case("rx four full fragments back to back", errors);
    if (status_errors) $display("  rx: in-band status wrong before %0d frames", status_errors);
    close_case("rx in-band status between frames", status_errors);

    // Receive reset in mid-frame, next frame in the first cycle after
    $display("[%0t ns] rx: receive reset in mid-frame", $time / 1000);
    mark_rx();
    rx_idle(12);
    rx_frame(12);
    rx_idle(40);
    wait_delivered(good_before(13));
    rx_idle(12);
    rx_frame(13, 300);
    rx_idle(12);
    @(posedge rx_clk);
    #0.1 rx_rst = 0;
    rx_frame(14);
    rx_idle(40);
    wait_delivered(good_before(15));
    check_rx_counts("receive reset", 2, 0, 0, errors);
    close_case("rx reset mid-frame, frame in the first cycle after kept", errors);

    // Control reset while a payload is copied out
    $display("[%0t ns] rx: control reset during a payload copy", $time / 1000);
    mark_rx();
    rx_idle(12);
    rx_frame(15);
    rx_idle(12);
    while (!(message_valid && message_first)) @(posedge ctl_clk);
    repeat (100) @(posedge ctl_clk);
    #0.1 ctl_rst = 1;
    repeat (10) @(posedge ctl_clk);
    #0.1 ctl_rst = 0;
    rx_idle(12);
    rx_frame(16);
    rx_idle(40);
    wait_delivered(good_before(17));
    repeat (3000) @(posedge ctl_clk);
    check_rx_counts("control reset", 2, 0, 0, errors);
    if (payload_pointer != good_before(17)) begin
      $display("  rx: %0d payloads delivered, expected %0d", payload_pointer, good_before(17));
      errors++;
    end
    if (valid_in_control_reset != 0) begin
      $display("  rx: message_valid high in %0d cycles of the control reset", valid_in_control_reset);
      errors++;
    end
    close_case("control reset mid-copy, next payload whole", errors);

    // Receive reset set and released inside one frame
    $display("[%0t ns] rx: receive reset inside a frame", $time / 1000);
    mark_rx();
    rx_idle(12);
    rx_frame(17, 300, 400);
    rx_idle(12);
    rx_frame(18);
    rx_idle(40);
    wait_delivered(good_before(19));
    check_rx_counts("receive reset inside a frame", 1, 0, 0, errors);
    if (payload_pointer != good_before(19)) begin
      $display("  rx: %0d payloads delivered, expected %0d", payload_pointer, good_before(19));
      errors++;
    end
    close_case("rx reset set and released inside a frame, no error counted", errors);

    // Receive EtherType written in the payload, which the frame start has
    // long passed, away and back
    $display("[%0t ns] rx: EtherType written inside a frame", $time / 1000);
    mark_rx();
    rx_idle(12);
    rx_frame(19, -1, -1, 100, NEW_ETHERTYPE);
    rx_idle(12);
    rx_frame(20);
    rx_idle(12);
    rx_frame(21, -1, -1, 100, ETHERTYPE);
    rx_idle(12);
    rx_frame(22);
    rx_idle(40);
    wait_delivered(good_before(23));
    check_rx_counts("EtherType written", 3, 0, 1, errors);
    if (payload_pointer != payload_count) begin
      $display("  rx: %0d payloads delivered, expected %0d", payload_pointer, payload_count);
      errors++;
    end
    close_case("rx EtherType written inside a frame judges that frame by the type set at its start", errors);
  endtask

  // Variant register, skid buffer and framer, joined as in the image top
  localparam int BEAT_BITS = $bits(out_beat_t) - 1;
  // Count as a full frame FIFO only stalls far longer than a band's close
  // (18 cycles). A frame FIFO without room holds ready low for up to a frame time.
  localparam int FULL_STALL = 200;

  bit        through_skid = 0;
  out_beat_t source_beat = '0, skid_beat;
  logic      source_ready;

  skid_buffer #(.WIDTH(BEAT_BITS)) skid (
    .clk, .rst,
    .in_valid(source_beat.valid), .in_ready(source_ready), .in_data(source_beat[BEAT_BITS-1:0]),
    .out_valid(skid_beat.valid), .out_ready(through_skid && in_ready),
    .out_data(skid_beat[BEAT_BITS-1:0]));

  assign framer_beat = through_skid ? skid_beat : in_beat;

  // Offer a new beat whenever the last one crossed, as the variant's output register does
  int source_next = 0, source_end = 0, source_sent = 0;
  bit source_moved;

  always @(negedge clk) source_moved = source_beat.valid && source_ready;

  always @(posedge clk) begin
    #0.1;
    if (rst) begin
      source_beat = '0;
    end else if (!source_beat.valid || source_moved) begin
      if (source_moved) source_sent++;
      if (source_next < source_end) begin
        source_beat = out_beat_t'(beats[source_next]);
        source_next++;
      end else begin
        source_beat = '0;
      end
    end
  end

  // Check every beat the framer takes against the band order
  int framer_next = 0, framer_taken = 0, framer_errors = 0;
  int ready_run = 0, pace_drops = 0, full_drops = 0, longest_drop = 0, spare_cycles = 0;

  always @(negedge clk) begin
    if (through_skid && !rst) begin
      if (framer_beat.valid && in_ready) begin
        if (framer_beat !== out_beat_t'(beats[framer_next])) begin
          if (framer_errors < 4)
            $display("  tx: framer took rb %0d stream %0d sub %0d of symbol %0d, expected beat %0d (rb %0d stream %0d sub %0d)",
                     framer_beat.rb, framer_beat.stream, framer_beat.sub, framer_beat.tag.sym,
                     framer_next, beats[framer_next][73:67], beats[framer_next][74],
                     beats[framer_next][66:63]);
          framer_errors++;
        end
        framer_next++;
        framer_taken++;
      end

      // Sort the framer's ready drops by length
      if (!in_ready) begin
        ready_run++;
      end else if (ready_run != 0) begin
        if (ready_run == 1) pace_drops++;
        if (ready_run >= FULL_STALL) full_drops++;
        if (ready_run > longest_drop) longest_drop = ready_run;
        ready_run = 0;
      end
      if (skid.spare_valid) spare_cycles++;
    end
  end

  task automatic ready_round_trip();
    int errors, dropped_before, first = 1200 * (band_count - 6), count = 6 * 1200;
    $display("[%0t ns] tx: six half bands at full rate through the skid buffer", $time / 1000);
    tx_errors = 0;
    dropped_before = dropped;

    // Switch the framer over to the skid buffer while both are idle
    @(posedge clk);
    #0.1;
    variant_b = band_variant[band_count - 6][0];
    through_skid = 1;
    framer_next = first;
    source_next = first;
    source_end = first + count;
    wait_frames(frame_count);

    errors = tx_errors + framer_errors;
    if (source_sent != count || framer_taken != count) begin
      $display("  tx: %0d beats left the source and %0d reached the framer, expected %0d",
               source_sent, framer_taken, count);
      errors++;
    end
    if (dropped != dropped_before) begin
      $display("  tx: %0d frames dropped, expected none", dropped - dropped_before);
      errors++;
    end
    $display("  tx: framer ready low for one cycle %0d times, for %0d cycles or more %0d times (longest %0d), skid entry two held %0d cycles",
             pace_drops, FULL_STALL, full_drops, longest_drop, spare_cycles);
    if (pace_drops == 0 || full_drops == 0 || spare_cycles == 0) begin
      $display("  tx: the framer's pace, a full frame FIFO and the skid buffer's second entry must all be seen");
      errors++;
    end
    through_skid = 0;
    close_case("ready round trip through the skid buffer: no beat lost or repeated at the framer's pace and with the frame FIFO full", errors);
  endtask

  // Main sequence
  initial begin
    in_beat = '0;
    if (!$value$plusargs("vectors=%s", dir)) dir = "vectors";
    $display("fronthaul_tb: vectors from %s", dir);
    load("beats.hex"); load("bands.hex"); load("tx_frames.hex"); load("tx_cut.hex");
    load("rx_wire.hex"); load("rx_index.hex"); load("rx_outcome.hex");
    load("rx_payload_length.hex"); load("rx_payload.hex"); load("counts.hex");
    $readmemh({dir, "/counts.hex"}, counts);
    $readmemh({dir, "/beats.hex"}, beats, 0, counts[5] - 1);
    $readmemh({dir, "/bands.hex"}, band_variant, 0, counts[0] - 1);
    $readmemh({dir, "/tx_frames.hex"}, tx_expected, 0, counts[1] * WIRE_BYTES - 1);
    $readmemh({dir, "/tx_cut.hex"}, tx_cut, 0, counts[1] - 1);
    $readmemh({dir, "/rx_wire.hex"}, rx_wire, 0, counts[4] - 1);
    $readmemh({dir, "/rx_index.hex"}, rx_index, 0, counts[2] - 1);
    $readmemh({dir, "/rx_outcome.hex"}, rx_outcome, 0, counts[2] - 1);
    $readmemh({dir, "/rx_payload_length.hex"}, rx_payload_length, 0, counts[3] - 1);
    $readmemh({dir, "/rx_payload.hex"}, rx_payload);
    band_count = counts[0];
    frame_count = counts[1];
    rx_frame_count = counts[2];
    payload_count = counts[3];
    $display("fronthaul_tb: %0d half bands, %0d expected frames, %0d receive frames",
             band_count, frame_count, rx_frame_count);

    // Release the resets on their own clocks
    repeat (10) @(posedge ctl_clk);
    fork
      begin @(posedge clk); #0.1 rst = 0; end
      begin @(posedge tx_clk); #0.1 tx_rst = 0; end
      begin @(posedge rx_clk); #0.1 rx_rst = 0; end
      begin @(posedge ctl_clk); #0.1 ctl_rst = 0; end
    join
    repeat (50) @(posedge clk);

    fork
      begin
        transmit_cases();
        ready_round_trip();
      end
      receive_cases();
    join

    // Let a frame still on the wire end, so that an extra last frame is judged
    repeat (1600) @(posedge tx_clk);
    while (in_frame) @(posedge tx_clk);

    // Whole-run checks
    if (expected_index != frame_count)
      $display("  tx: %0d of %0d expected frames seen", expected_index, frame_count);
    close_case("every expected frame seen, none extra",
               (expected_index != frame_count) + extra_frames + idle_errors);
    close_case("TXC running outside resets", txc_stopped);
    $display("unit fronthaul: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("fronthaul_tb: time-out");
    $display("unit fronthaul: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end
endmodule
