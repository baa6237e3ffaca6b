// Control unit testbench
`timescale 1ns / 1ps

module control_tb;
  import ulc_pkg::*;

  localparam int MAX_CASES = 64;
  localparam int MAX_BYTES = 1 << 20;
  localparam int MAX_WORDS = 1 << 18;
  localparam int SOURCES = 20;
  localparam int SHOWN_ERRORS = 6;
  localparam longint SLOT_CYCLES_TB = 61440;
  localparam int SYNC_CYCLES = 16;
  localparam real SCK_HALF = 100.0;

  // Clocks
  logic clk = 0, dp_clk = 0, tx_clk = 0;
  logic [1:0] rx_clk, rx_clk_free = '0, rx_clk_stopped = '0;

  always #8.1385 clk = ~clk;
  always #4.069 dp_clk = ~dp_clk;
  always #4.0 tx_clk = ~tx_clk;
  always #4.001 rx_clk_free[0] = ~rx_clk_free[0];
  always #3.999 rx_clk_free[1] = ~rx_clk_free[1];

  // Gate RXC, which the script stops and starts only while it is low
  assign rx_clk = rx_clk_free & ~rx_clk_stopped;

  // Resets as the reset block makes them
  logic board_rst = 1, forced_rst = 0;
  logic rst, dp_rst, tx_rst;
  logic [1:0] rx_rst;
  logic [6:0] soft_reset;
  logic [6:0] in_reset;
  logic [2:0] dp_sync, tx_sync;

  assign rst = board_rst || forced_rst;

  always @(posedge dp_clk or posedge board_rst)
    if (board_rst) dp_sync <= '1;
    else           dp_sync <= {dp_sync[1:0], soft_reset[2]};

  always @(posedge tx_clk or posedge board_rst)
    if (board_rst) tx_sync <= '1;
    else           tx_sync <= {tx_sync[1:0], soft_reset[4]};

  for (genvar p = 0; p < 2; p++) begin : rx_reset
    logic [2:0] stages;

    // Assert at once, as the reset block does, so that a soft reset reaches a
    // receive domain whose RXC is stopped
    always @(posedge rx_clk[p] or posedge board_rst or posedge soft_reset[5 + p])
      if (board_rst || soft_reset[5 + p]) stages <= '1;
      else                                stages <= {stages[1:0], 1'b0};

    assign rx_rst[p] = board_rst || stages[2];
  end

  assign dp_rst = board_rst || dp_sync[2];
  assign tx_rst = board_rst || tx_sync[2];
  assign in_reset = {rx_rst[1], rx_rst[0], tx_rst, board_rst || soft_reset[3], dp_rst,
                     board_rst || soft_reset[1], board_rst || soft_reset[0]};

  // Unit under test
  logic        qspi_sck = 0, qspi_cs_n = 1;
  logic [3:0]  qspi_io_in, qspi_io_out, tb_io = '0;
  logic        qspi_io_oe, tb_drive = 0, irq_active;
  logic        mdc, mdio_out, mdio_oe;
  logic [1:0]  phy_rst_n, trx_rst_n, spi_start;
  logic [1:0][5:0]  spi_length;
  logic [1:0][3:0]  spi_divider;
  logic [1:0][31:0] train_on_word, train_off_word, spi_data;
  logic        status_read, status_valid = 0;
  logic [7:0]  status_address;
  logic [31:0] status_data = '0;
  logic        ref_lock = 1, osc_lock = 1;
  logic [1:0]  rx_clock_present;
  logic [1:0]  sender_valid = '0, message_valid, message_first = '0, message_last = '0;
  logic [1:0][7:0]  message_byte = '0;
  logic [1:0][10:0] message_length = '0;
  logic [1:0]  message_ready;
  table_wr_t   table_wr;
  logic        timer_running = 0, timer_slot_start = 0, timer_bank2 = 0;
  logic [9:0]  timer_frame = '0;
  logic [4:0]  timer_slot = '0;
  logic [1:0]  timer_bank3 = '0;
  logic [1:0][16:0] link_status = '0;
  logic [1:0]  side_lost = '0, side_joined = '0, frame_fifo_drop = '0, side_frame_error = '0;
  logic [1:0]  eye_request, eye_done = '0, eye_up = '0;
  logic [3:0]  eye_lane;
  logic [1:0][15:0] eye_value = '0;
  logic        realignment = 0, tables_missing = 0, slot_sync = 0;
  logic [7:0][15:0] path_gain;
  logic [1:0][9:0]  link_offset;
  logic        ext_cp_mode, active_port;
  logic [9:0]  timer_load_frame;
  logic [4:0]  timer_load_slot;
  logic [1:0]  frame_sent = '0, frame_aborted = '0;
  logic [1:0][47:0] tx_own_mac, tx_du_mac;
  logic [1:0][15:0] tx_ethertype, rx_ethertype;
  logic [1:0]  rx_frame_bad, rx_frame_wrong_type, rx_frame_seen, rx_frame_overflow;
  logic [1:0]  rx_link_up = 2'b11;
  logic [1:0][1:0] rx_link_speed = 4'b1010;
  logic [1:0]  rx_link_full_duplex = 2'b11;

  assign qspi_io_in = tb_drive ? tb_io : (qspi_io_oe ? qspi_io_out : 4'h0);

  // Variant A unless a case selects B
  logic variant_b = 0;

  // Front end stand-ins for the power meter: each side carries a request out
  // 1,024 cycles after it arrives, as a symbol end would, so a datapath reset
  // can meet it on its way, and answers a word select with {side, select}
  logic             meter_snapshot, meter_clear;
  logic [3:0]       meter_select;
  logic [1:0]       meter_copied;
  logic [1:0][31:0] meter_word;
  logic [10:0]      meter_delay;
  logic [3:0]       meter_select_q;

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst)                              meter_delay <= '0;
    else if (meter_snapshot || meter_clear)  meter_delay <= 11'd1;
    else if (meter_delay != '0)              meter_delay <= meter_delay + 11'd1;

  always_ff @(posedge dp_clk) begin
    meter_select_q <= meter_select;
    meter_word[0]  <= {16'h5A00, 12'd0, meter_select_q};
    meter_word[1]  <= {16'h5A01, 12'd0, meter_select_q};
  end

  assign meter_copied = {2{meter_delay == 11'd1024}};

  control dut (
    .clk, .rst, .variant_b,
    .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe, .irq_active,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1), .phy_rst_n,
    .trx_rst_n, .spi_length, .spi_divider, .train_on_word, .train_off_word, .spi_data,
    .spi_start, .spi_busy(2'b00), .spi_done(2'b00), .spi_received('0),
    .status_read, .status_address, .status_valid, .status_data,
    .soft_reset, .in_reset, .ref_lock, .osc_lock, .rx_clock_present, .slot_sync,
    .message_valid, .message_byte, .message_first, .message_last, .message_length,
    .message_ready, .table_wr,
    .dp_clk, .dp_rst, .timer_running, .timer_slot_start, .timer_frame, .timer_slot,
    .timer_bank3, .timer_bank2, .link_status,
    .side_lost, .side_joined, .realignment, .tables_missing, .frame_fifo_drop, .side_frame_error,
    .eye_request, .eye_lane, .eye_done, .eye_value, .eye_up,
    .path_gain, .link_offset, .ext_cp_mode, .timer_load_frame, .timer_load_slot, .active_port,
    .meter_shift(), .meter_threshold(), .meter_snapshot, .meter_clear, .meter_select, .meter_copied,
    .meter_word,
    .tx_clk, .tx_rst, .frame_sent, .frame_aborted, .tx_own_mac, .tx_du_mac, .tx_ethertype,
    .rx_clk, .rx_rst, .rx_frame_bad, .rx_frame_wrong_type, .rx_frame_seen, .rx_frame_overflow,
    .rx_link_up,
    .rx_link_speed, .rx_link_full_duplex, .rx_ethertype);

  // Vectors
  string dir;
  int script;
  logic [7:0]  message_bytes [MAX_BYTES];
  logic [31:0] expected_words [MAX_WORDS];
  string case_names [MAX_CASES];
  int case_count, byte_count, word_count, record_count;

  function automatic void fail_setup(string message);
    $display("control_tb: %s", message);
    $display("unit control: 0 passed, 1 failed");
    $fatal(1);
  endfunction

  task automatic load_vectors;
    int fd, code;
    string line;
    if (!$value$plusargs("vectors=%s", dir)) fail_setup("no +vectors= directory");
    fd = $fopen({dir, "/count.txt"}, "r");
    if (fd == 0) fail_setup({"missing ", dir, "/count.txt"});
    code = $fscanf(fd, "%d %d %d %d", case_count, byte_count, word_count, record_count);
    $fclose(fd);
    if (code != 4 || case_count > MAX_CASES || byte_count > MAX_BYTES || word_count > MAX_WORDS
        || byte_count < 1 || word_count < 1)
      fail_setup("count.txt is not four numbers in range");

    fd = $fopen({dir, "/cases.txt"}, "r");
    if (fd == 0) fail_setup({"missing ", dir, "/cases.txt"});
    for (int c = 0; c < case_count; c++) begin
      if ($fgets(line, fd) == 0) fail_setup("cases.txt is short");
      case_names[c] = line.substr(0, line.len() - 2);
    end
    $fclose(fd);

    message_bytes[byte_count - 1] = 'x;
    expected_words[word_count - 1] = 'x;
    $readmemh({dir, "/bytes.hex"}, message_bytes, 0, byte_count - 1);
    $readmemh({dir, "/tables.hex"}, expected_words, 0, word_count - 1);
    if ((^message_bytes[byte_count - 1]) === 1'bx || (^expected_words[word_count - 1]) === 1'bx)
      fail_setup("a vector file is missing or short");

    script = $fopen({dir, "/script.txt"}, "r");
    if (script == 0) fail_setup({"missing ", dir, "/script.txt"});
  endtask

  // Scoreboard
  int case_errors [MAX_CASES];
  bit case_closed [MAX_CASES];
  int current_case = 0;
  int ready_case = 0;
  int passed = 0, failed = 0;

  function automatic void error(int c, string message);
    case_errors[c]++;
    if (case_errors[c] <= SHOWN_ERRORS)
      $display("  [%0t ns] %s: %s", $time / 1000, case_names[c], message);
  endfunction

  function automatic void close_case(int c);
    if (case_closed[c]) return;
    case_closed[c] = 1;
    if (case_errors[c] == 0) begin
      passed++;
      $display("[%0t ns] case %s: passed", $time / 1000, case_names[c]);
    end else begin
      failed++;
      $display("[%0t ns] case %s: FAILED, %0d errors", $time / 1000, case_names[c],
               case_errors[c]);
    end
  endfunction

  // Board slot sync and the radio timer
  longint dp_cycle = 0;
  longint edge_zero = 0;
  int timer_slots = 0;
  logic [9:0] next_frame;
  logic [4:0] next_slot;

  always @(posedge dp_clk) begin
    dp_cycle <= dp_cycle + 1;
    if (dp_cycle >= edge_zero && (dp_cycle - edge_zero) % SLOT_CYCLES_TB == 0) begin
      slot_sync <= 1'b1;
    end else if (dp_cycle >= edge_zero && (dp_cycle - edge_zero) % SLOT_CYCLES_TB == SYNC_CYCLES) begin
      slot_sync <= 1'b0;
    end
  end

  // Start at the first edge after reset from TIMER_LOAD, then step one slot per edge
  always @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) begin
      timer_running    <= 1'b0;
      timer_slot_start <= 1'b0;
    end else begin
      timer_slot_start <= 1'b0;
      if (dp_cycle >= edge_zero && (dp_cycle - edge_zero) % SLOT_CYCLES_TB == 0) begin
        timer_running <= 1'b1;
        if (!timer_running) begin
          next_frame  <= timer_load_frame;
          next_slot   <= timer_load_slot;
          timer_slots <= 0;
        end else begin
          next_frame  <= timer_slot == 5'd19 ? timer_frame + 10'd1 : timer_frame;
          next_slot   <= timer_slot == 5'd19 ? 5'd0 : timer_slot + 5'd1;
          timer_slots <= timer_slots + 1;
        end
      end
      if (timer_running && (dp_cycle - edge_zero) % SLOT_CYCLES_TB == 1) begin
        timer_slot_start <= 1'b1;
        timer_frame      <= next_frame;
        timer_slot       <= next_slot;
        if (timer_slots == 0) begin
          timer_bank3 <= 2'd0;
          timer_bank2 <= 1'b0;
        end else begin
          timer_bank3 <= timer_bank3 == 2'd2 ? 2'd0 : timer_bank3 + 2'd1;
          timer_bank2 <= ~timer_bank2;
        end
      end
    end

  // Event sources: datapath 0 to 7, receive 8 to 11, 14 and 15, transmit 12, 13, 16 and 17
  int remaining [SOURCES];
  int spacing [SOURCES];
  int issued [SOURCES];
  int phase [SOURCES];

  initial for (int s = 0; s < SOURCES; s++) begin
    remaining[s] = 0;
    spacing[s] = 1;
    issued[s] = 0;
    phase[s] = 0;
  end

  function automatic bit fire(int s);
    if (remaining[s] == 0) return 0;
    if (phase[s] != 0) begin
      phase[s]--;
      return 0;
    end
    phase[s] = spacing[s] - 1;
    remaining[s]--;
    issued[s]++;
    return 1;
  endfunction

  always @(posedge dp_clk) begin
    logic [7:0] pulse;
    for (int s = 0; s < 8; s++) pulse[s] = fire(s);
    side_lost[0]       <= pulse[0];
    side_joined[0]     <= pulse[1];
    side_lost[1]       <= pulse[2];
    side_joined[1]     <= pulse[3];
    realignment        <= pulse[4];
    tables_missing     <= pulse[5];
    frame_fifo_drop[0] <= pulse[6];
    frame_fifo_drop[1] <= pulse[7];
    side_frame_error[0] <= fire(18);
    side_frame_error[1] <= fire(19);
  end

  // Link eye read-back: each side answers three cycles after a request, with
  // {valid, run, tap} made from the side and lane for lanes 0 to 8
  function automatic logic [15:0] eye_answer(int s, logic [3:0] lane);
    if (lane > 4'd8) return '0;
    return {1'b1, 8'(16 + 40 * s + 7 * lane), 7'(5 + 50 * s + 3 * lane)};
  endfunction

  for (genvar s = 0; s < 2; s++) begin : eye_side
    logic [2:0] delay = '0;
    logic [3:0] asked = '0;

    always @(posedge clk) begin
      eye_up[s]   <= !rst;
      eye_done[s] <= delay[2];
      delay       <= {delay[1:0], eye_request[s]};
      if (eye_request[s]) asked <= eye_lane;
      if (delay[2]) eye_value[s] <= eye_answer(s, asked);
    end
  end

  logic [1:0] seen_request = '0;
  logic rxc_running = 0;

  for (genvar p = 0; p < 2; p++) begin : rx_events
    logic [3:0] presence = '0;
    logic [1:0] seen_sync = '0;
    logic       seen_last = 0, present = 0, bad = 0, wrong_type = 0, overflow = 0, seen = 0;

    always @(posedge rx_clk[p]) begin
      presence   <= presence + 4'd1;
      if (rxc_running) present <= presence[3];
      bad        <= fire(8 + p);
      wrong_type <= fire(10 + p);
      overflow   <= fire(14 + p);
      seen_sync  <= {seen_sync[0], seen_request[p]};
      seen_last  <= seen_sync[1];
      seen       <= seen_sync[1] != seen_last;
    end

    assign rx_clock_present[p]    = present;
    assign rx_frame_bad[p]        = bad;
    assign rx_frame_wrong_type[p] = wrong_type;
    assign rx_frame_overflow[p]   = overflow;
    assign rx_frame_seen[p]       = seen;
  end

  always @(posedge tx_clk) begin
    frame_sent[0] <= fire(12);
    frame_sent[1] <= fire(13);
    frame_aborted[0] <= fire(16);
    frame_aborted[1] <= fire(17);
  end

  // Variant status read-back, silent while the datapath is in reset
  logic [1:0][31:0] variant_count = {32'd9, 32'd7};
  int status_delay = -1;
  logic [7:0] status_held;

  always @(posedge clk) begin
    status_valid <= 1'b0;
    if (status_read && !dp_rst) begin
      status_delay = 3;
      status_held  = status_address;
    end else if (status_delay > 0) begin
      status_delay--;
    end else if (status_delay == 0) begin
      status_delay = -1;
      if (!dp_rst) begin
        status_valid <= 1'b1;
        status_data  <= status_held < 8'd2 ? variant_count[status_held[0]]
                        : status_held == 8'd2 ? 32'd11 : 32'd0;
      end
    end
  end

  // Message senders, one fragment payload per item
  typedef struct {
    int offset;
    int length;
    int gap;
    int case_id;
    int planned_edge;
  } item_t;

  item_t port_queue [2][$];
  bit    sending [2] = '{0, 0};
  item_t current [2];
  int    position [2] = '{0, 0};
  logic [1:0][15:0] lfsr = {16'hACE1, 16'h1D2C};
  int    stride [2] = '{0, 0};
  logic  last_rst = 0;

  assign message_valid = sender_valid & ~rx_rst & {2{!rst}};

  function automatic bit gap_open(int p, int gap);
    lfsr[p] = {lfsr[p][14:0], lfsr[p][15] ^ lfsr[p][13] ^ lfsr[p][12] ^ lfsr[p][10]};
    stride[p] = (stride[p] + 1) % 4;
    if (gap == 0) return 1;
    if (gap == 1) return lfsr[p][0];
    return stride[p] == 0;
  endfunction

  task automatic flush_port(int p);
    port_queue[p].delete();
    sending[p] = 0;
  endtask

  task automatic check_completion(int p);
    longint since;
    since = dp_cycle - edge_zero - longint'(current[p].planned_edge) * SLOT_CYCLES_TB;
    if (current[p].planned_edge >= 0 && (since < 615 || since > SLOT_CYCLES_TB - 615))
      error(current[p].case_id, $sformatf("port %0d payload ended %0d cycles from edge %0d, outside its planned slot",
                                          p, since, current[p].planned_edge));
  endtask

  for (genvar p = 0; p < 2; p++) begin : sender
    always @(posedge clk) begin
      bit hold;
      if (rst && message_ready[p])
        error(ready_case, $sformatf("message_ready[%0d] high while control is in reset", p));

      if (rx_rst[p] && sending[p]) flush_port(p);

      // Step past an accepted beat
      hold = sender_valid[p] && sending[p];
      if (message_valid[p] && message_ready[p]) begin
        hold = 0;
        position[p]++;
        if (position[p] == current[p].length) begin
          check_completion(p);
          sending[p] = 0;
        end
      end

      // Load the next payload
      if (!sending[p] && port_queue[p].size() > 0 && !rx_rst[p]) begin
        current[p]  = port_queue[p].pop_front();
        position[p] = 0;
        sending[p]  = 1;
        seen_request[p] <= ~seen_request[p];
      end

      // Offer a beat and hold it until it is taken
      if (!sending[p]) begin
        sender_valid[p] <= 1'b0;
      end else if (!hold) begin
        if (gap_open(p, current[p].gap)) begin
          sender_valid[p]   <= 1'b1;
          message_byte[p]   <= message_bytes[current[p].offset + position[p]];
          message_first[p]  <= position[p] == 0;
          message_last[p]   <= position[p] == current[p].length - 1;
          message_length[p] <= 11'(current[p].length);
        end else begin
          sender_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Table write monitor
  int record = 0, record_base = 0, record_pointer = 0;
  logic [15:0] tag3 [3];
  logic [15:0] tag2 [2];
  logic [31:0] last_config = '0;
  bit record_open = 0;
  int rec_frame, rec_slot, rec_bank3, rec_bank2, rec_case, rec_allocations, rec_rbs, rec_writes;
  bit rec_untagged;
  int rec_writes_in_reset;
  logic [31:0] expect_map [100];
  logic [31:0] expect_w0 [128];
  logic [31:0] expect_w1 [128];
  logic [31:0] expect_sig [16];
  logic [31:0] expect_ref [1200];
  bit          ref_wanted [1200];
  logic [35:0] got_map [100];
  logic [35:0] got_w0 [128];
  logic [35:0] got_w1 [128];
  logic [35:0] got_sig [16];
  logic [35:0] got_ref [1200];
  bit written_map [100];
  bit written_w0 [128];
  bit written_w1 [128];
  bit written_sig [16];
  bit written_ref [1200];
  bit tag3_done, tag2_done;

  initial begin
    for (int b = 0; b < 3; b++) tag3[b] = '0;
    for (int b = 0; b < 2; b++) tag2[b] = '0;
  end

  // Load the next accepted message's tables
  task automatic open_record;
    int w;
    if (record >= record_count) return;
    w = record_pointer;
    rec_frame = int'(expected_words[w]);
    rec_slot = int'(expected_words[w + 1]);
    rec_bank3 = int'(expected_words[w + 2]);
    rec_bank2 = int'(expected_words[w + 3]);
    rec_case = int'(expected_words[w + 4][7:0]);
    rec_untagged = expected_words[w + 4][8];
    rec_allocations = int'(expected_words[w + 5]);
    rec_rbs = int'(expected_words[w + 6]);
    w += 7;
    for (int i = 0; i < 100; i++) begin
      expect_map[i] = expected_words[w++];
      written_map[i] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      written_w0[i] = 0;
      written_w1[i] = 0;
    end
    for (int i = 0; i < 8 * rec_allocations; i++) expect_w0[i] = expected_words[w++];
    for (int i = 0; i < 8 * rec_allocations; i++) expect_w1[i] = expected_words[w++];
    for (int i = 0; i < 16; i++) written_sig[i] = 0;
    for (int i = 0; i < rec_allocations; i++) expect_sig[i] = expected_words[w++];
    for (int i = 0; i < 1200; i++) begin
      ref_wanted[i] = 0;
      written_ref[i] = 0;
    end
    for (int r = 0; r < rec_rbs; r++) begin
      int rb;
      rb = int'(expected_words[w++]);
      for (int k = 0; k < 12; k++) begin
        ref_wanted[12 * rb + k] = 1;
        expect_ref[12 * rb + k] = expected_words[w++];
      end
    end
    record_pointer = w;
    record_open = 1;
    tag3_done = 0;
    tag2_done = 0;
    rec_writes = 0;
    rec_writes_in_reset = 0;
  endtask

  function automatic int check_entries(bit refs);
    int bad;
    bad = 0;
    if (!refs) begin
      for (int i = 0; i < 100; i++)
        if (!written_map[i] || got_map[i] != {4'd0, expect_map[i]}) begin
          bad++;
          if (bad <= 3) error(rec_case, $sformatf("TBL_MAP rb %0d: %s %h, expected %h", i,
                              written_map[i] ? "holds" : "not written, holds", got_map[i], expect_map[i]));
        end
      for (int i = 0; i < 8 * rec_allocations; i++) begin
        if (!written_w0[i] || got_w0[i] != {4'd0, expect_w0[i]}) begin
          bad++;
          if (bad <= 3) error(rec_case, $sformatf("TBL_W0 addr %0d: %s %h, expected %h", i,
                              written_w0[i] ? "holds" : "not written, holds", got_w0[i], expect_w0[i]));
        end
        if (!written_w1[i] || got_w1[i] != {4'd0, expect_w1[i]}) begin
          bad++;
          if (bad <= 3) error(rec_case, $sformatf("TBL_W1 addr %0d: %s %h, expected %h", i,
                              written_w1[i] ? "holds" : "not written, holds", got_w1[i], expect_w1[i]));
        end
      end
      for (int i = 0; i < rec_allocations; i++)
        if (!written_sig[i] || got_sig[i] != {4'd0, expect_sig[i]}) begin
          bad++;
          if (bad <= 3) error(rec_case, $sformatf("TBL_SIG addr %0d: %s %h, expected %h", i,
                              written_sig[i] ? "holds" : "not written, holds", got_sig[i], expect_sig[i]));
        end
    end else begin
      for (int i = 0; i < 1200; i++)
        if (ref_wanted[i] && (!written_ref[i] || got_ref[i] != {4'd0, expect_ref[i]})) begin
          bad++;
          if (bad <= 3) error(rec_case, $sformatf("TBL_REF addr %0d: %s %h, expected %h", i,
                              written_ref[i] ? "holds" : "not written, holds", got_ref[i], expect_ref[i]));
        end
    end
    return bad;
  endfunction

  task automatic data_write(table_wr_t w);
    int a;
    string name;
    a = int'(w.addr);
    name = w.table_id.name();
    if (!record_open) begin
      error(current_case, $sformatf("%s write (bank %0d addr %0d data %h) with no accepted message",
                                    name, w.bank, a, w.data));
      return;
    end
    rec_writes++;
    if (dp_rst) rec_writes_in_reset++;
    if (w.table_id == TBL_REF) begin
      if (int'(w.bank) != rec_bank2 || a >= 1200 || !ref_wanted[a] || tag2_done) begin
        error(rec_case, $sformatf("TBL_REF write to bank %0d addr %0d, expected bank %0d and an allocated RB before the tag",
                                  w.bank, a, rec_bank2));
        return;
      end
      got_ref[a] = w.data;
      written_ref[a] = 1;
      return;
    end
    if (int'(w.bank) != rec_bank3 || tag3_done) begin
      error(rec_case, $sformatf("%s write to bank %0d addr %0d, expected bank %0d before its tag",
                                name, w.bank, a, rec_bank3));
      return;
    end
    case (w.table_id)
      TBL_MAP:
        if (a < 100) begin
          got_map[a] = w.data;
          written_map[a] = 1;
        end else error(rec_case, $sformatf("TBL_MAP write to rb %0d", a));
      TBL_W0:
        if (a < 8 * rec_allocations) begin
          got_w0[a] = w.data;
          written_w0[a] = 1;
        end else error(rec_case, $sformatf("TBL_W0 write to addr %0d of %0d allocations", a, rec_allocations));
      TBL_W1:
        if (a < 8 * rec_allocations) begin
          got_w1[a] = w.data;
          written_w1[a] = 1;
        end else error(rec_case, $sformatf("TBL_W1 write to addr %0d of %0d allocations", a, rec_allocations));
      TBL_SIG:
        if (a < rec_allocations) begin
          got_sig[a] = w.data;
          written_sig[a] = 1;
        end else error(rec_case, $sformatf("TBL_SIG write to addr %0d of %0d allocations", a, rec_allocations));
      default:
        error(rec_case, $sformatf("write to table %0d", w.table_id));
    endcase
  endtask

  task automatic tag_write(table_wr_t w);
    logic [15:0] value;
    bit bank2;
    value = w.data[15:0];
    bank2 = w.addr == 12'd1;
    if (w.addr > 12'd1 || w.data[35:16] != '0 || (bank2 ? w.bank > 2'd1 : w.bank > 2'd2)) begin
      error(current_case, $sformatf("TBL_TAG write to bank %0d addr %0d data %h", w.bank, w.addr, w.data));
      return;
    end
    if (bank2) tag2[w.bank[0]] = value;
    else       tag3[w.bank] = value;
    if (!value[15]) return;

    // A valid tag closes its half of the open message
    if (!record_open) begin
      error(current_case, $sformatf("valid tag %h in bank %0d with no accepted message", value, w.bank));
      return;
    end
    if (int'(value[14:5]) != rec_frame || int'(value[4:0]) != rec_slot
        || int'(w.bank) != (bank2 ? rec_bank2 : rec_bank3) || (bank2 ? tag2_done : tag3_done)) begin
      error(rec_case, $sformatf("tag %h at addr %0d bank %0d, expected frame %0d slot %0d bank %0d",
                                value, w.addr, w.bank, rec_frame, rec_slot, bank2 ? rec_bank2 : rec_bank3));
      return;
    end
    if (rec_untagged) begin
      error(rec_case, $sformatf("tag %h written for a copy that met a datapath reset", value));
      return;
    end
    void'(check_entries(bank2));
    if (bank2) tag2_done = 1;
    else       tag3_done = 1;
    if (tag2_done && tag3_done) begin
      $display("[%0t ns] tables of frame %0d slot %0d in banks %0d and %0d: %0d writes checked",
               $time / 1000, rec_frame, rec_slot, rec_bank3, rec_bank2, rec_writes);
      record++;
      record_open = 0;
      open_record();
    end
  endtask

  longint control_cycle = 0, last_tag_cycle = -100;

  always @(posedge clk) begin
    control_cycle++;
    if (rst && table_wr.we) error(ready_case, "table write while control is in reset");
    if (!rst && table_wr.we) begin
      if (table_wr.table_id == TBL_TAG && control_cycle - last_tag_cycle < 8)
        error(current_case, $sformatf("two TBL_TAG writes %0d cycles apart", control_cycle - last_tag_cycle));
      if (table_wr.table_id == TBL_TAG) last_tag_cycle = control_cycle;
      if (table_wr.table_id == TBL_TAG) tag_write(table_wr);
      else if (table_wr.table_id == TBL_CFG) last_config = table_wr.data[31:0];
      else data_write(table_wr);
    end
  end

  // Clear the consumers' tag copies on a control or datapath reset
  always @(posedge rst or posedge dp_rst) begin
    for (int b = 0; b < 3; b++) tag3[b] = '0;
    for (int b = 0; b < 2; b++) tag2[b] = '0;
  end

  // Time each register read from control's request to its answer, and count
  // the counter bank requests that it sends
  typedef struct {
    longint requested;
    int     cycles;
    int     requests;
    int     bank;
    longint last_copy;
    int     ready_gap;
    bit     met_closing;
    int     held;
  } answer_t;

  answer_t answers [int];
  longint  read_cycle = 0, open_cycle = 0;
  longint  copy_cycle [7] = '{default: -1};
  bit      read_open = 0;
  int      open_word, open_requests;

  // Probe the request crossing of each counter bank, dp, tx, rx0 and rx1
  logic [3:0] crossing_ready, crossing_request, crossing_last = '0;

  assign crossing_ready   = {dut.rx_domain[1].rx_counters.request_ready,
                             dut.rx_domain[0].rx_counters.request_ready,
                             dut.tx_counters.request_ready, dut.dp_counters.request_ready};
  assign crossing_request = {dut.rx_domain[1].rx_counters.request_crossing.request,
                             dut.rx_domain[0].rx_counters.request_crossing.request,
                             dut.tx_counters.request_crossing.request,
                             dut.dp_counters.request_crossing.request};

  // Follow each bank's last copy until its request crossing is ready again,
  // and each bank request until the crossing takes it
  longint ready_cycle [4] = '{default: -1};
  longint open_copies [4];
  longint sent_cycle;
  int     open_bank, open_gap, open_held;
  bit     open_closing, open_waiting;

  // Mark the first copy of each bank after a window read is armed
  bit     window_armed [4] = '{default: 0};
  longint window_copy [4] = '{default: -1};
  longint window_ready [4] = '{default: -1};

  always @(posedge clk) begin
    read_cycle++;
    for (int b = 0; b < 7; b++) if (dut.bank_done[b]) copy_cycle[b] = read_cycle;
    for (int b = 0; b < 4; b++) begin
      if (dut.bank_done[b]) ready_cycle[b] = -1;
      if (crossing_ready[b] && ready_cycle[b] < 0) ready_cycle[b] = read_cycle;
      if (window_armed[b] && dut.bank_done[b] && window_copy[b] < 0) window_copy[b] = read_cycle;
      if (window_copy[b] >= 0 && window_ready[b] < 0 && crossing_ready[b]) window_ready[b] = read_cycle;
    end

    // The crossing took a request at the edge before its request is seen high
    if (open_waiting && crossing_request[open_bank] && !crossing_last[open_bank]) begin
      open_held    = int'(read_cycle - 1 - sent_cycle);
      open_waiting = 0;
    end
    crossing_last = crossing_request;

    if (read_open && dut.bank_request != '0) begin
      open_requests++;
      for (int b = 0; b < 4; b++)
        if (dut.bank_request[b]) begin
          open_bank    = b;
          sent_cycle   = read_cycle;
          open_closing = !crossing_ready[b];
          open_waiting = !crossing_ready[b];
          open_held    = crossing_ready[b] ? 0 : -1;
          open_gap     = ready_cycle[b] >= 0 && copy_cycle[b] >= 0 ? int'(ready_cycle[b] - copy_cycle[b]) : -1;
        end
    end
    if (read_open && dut.read_done) begin
      answers[open_word] = '{open_cycle, int'(read_cycle - open_cycle), open_requests, open_bank,
                             open_bank >= 0 ? open_copies[open_bank] : -1, open_gap, open_closing, open_held};
      read_open    = 0;
      open_waiting = 0;
    end
    if (dut.read_request) begin
      read_open     = 1;
      open_word     = int'(dut.read_addr);
      open_cycle    = read_cycle;
      open_requests = 0;
      open_bank     = -1;
      open_gap      = -1;
      open_closing  = 0;
      open_held     = 0;
      open_waiting  = 0;
      for (int b = 0; b < 4; b++) open_copies[b] = copy_cycle[b];
    end
  end

  // QSPI master
  logic [31:0] write_words [64];
  logic [31:0] read_words [256];
  logic [31:0] read_masks [256];
  logic [31:0] got_words [256];
  int fetch_issued [SOURCES];
  int first_issued [SOURCES];

  always @(posedge clk) if (tb_drive && qspi_io_oe) error(current_case, "QSPI IO driven by both sides");

  function automatic logic [3:0] out_nibble(logic [7:0] command, logic [15:0] address, int k);
    if (k < 2) return command[7 - 4 * k -: 4];
    if (k < 6) return address[15 - 4 * (k - 2) -: 4];
    return write_words[(k - 6) / 8][31 - 4 * ((k - 6) % 8) -: 4];
  endfunction

  // Run one transfer, cut after `cut` cycles when it is not negative
  task automatic qspi_transfer(int case_id, logic [7:0] command, logic [15:0] address, int words,
                               bit reading, int cut);
    int total;
    logic [3:0] early, sampled;
    total = reading ? 10 + 8 * words : 6 + 8 * words;
    if (cut >= 0) total = cut;
    for (int i = 0; i < words; i++) got_words[i] = '0;

    qspi_cs_n = 1'b0;
    tb_drive = 1'b1;
    tb_io = out_nibble(command, address, 0);
    #(SCK_HALF);
    for (int k = 0; k < total; k++) begin
      // Rising edge k
      if (reading && k >= 10) begin
        sampled = qspi_io_out;
        if (!qspi_io_oe) error(case_id, $sformatf("FPGA not driving IO at cycle %0d of a read", k));
        if (sampled !== early)
          error(case_id, $sformatf("IO changed later than 80 ns after the falling edge, cycle %0d", k));
        got_words[(k - 10) / 8] = {got_words[(k - 10) / 8][27:0], sampled};
      end else if (qspi_io_oe) begin
        error(case_id, $sformatf("FPGA drives IO at cycle %0d", k));
      end
      if (k == 5) for (int s = 0; s < SOURCES; s++) fetch_issued[s] = issued[s];
      qspi_sck = 1'b1;
      #(SCK_HALF);

      // Falling edge k
      qspi_sck = 1'b0;
      if (k == 9) for (int s = 0; s < SOURCES; s++) first_issued[s] = issued[s];
      if (reading && k == 5) tb_drive = 1'b0;
      else if (tb_drive && k + 1 < total) tb_io = out_nibble(command, address, k + 1);
      #(SCK_HALF * 0.8);
      early = qspi_io_out;
      if (reading && k >= 9 && k + 1 < total && !qspi_io_oe)
        error(case_id, $sformatf("FPGA not driving IO 80 ns after the falling edge of cycle %0d", k));
      #(SCK_HALF * 0.2);
    end
    qspi_cs_n = 1'b1;
    tb_drive = 1'b0;
    #(SCK_HALF * 3);
    if (qspi_io_oe) error(case_id, "FPGA still drives IO 300 ns after CS_N rose");
  endtask

  task automatic compare_reads(int case_id, int address, int words);
    for (int i = 0; i < words; i++)
      if ((got_words[i] & read_masks[i]) !== (read_words[i] & read_masks[i]))
        error(case_id, $sformatf("read of 0x%03h gave %h, expected %h (mask %h)", address + 4 * i,
                                 got_words[i], read_words[i], read_masks[i]));
  endtask

  // Script commands
  function automatic int next_number();
    int value, code;
    code = $fscanf(script, "%h", value);
    if (code != 1) fail_setup("unparsed number in script.txt");
    return value;
  endfunction

  function automatic longint edge_cycle(int edge_number);
    return edge_zero + longint'(edge_number) * SLOT_CYCLES_TB;
  endfunction

  task automatic wait_until(int c, int edge_number, int microseconds);
    longint target;
    target = edge_cycle(edge_number) + longint'(microseconds) * 12288 / 100;
    if (dp_cycle > target + 615)
      error(c, $sformatf("script behind its schedule by %0d cycles at edge %0d + %0d us",
                         dp_cycle - target, edge_number, microseconds));
    while (dp_cycle < target) @(posedge dp_clk);
  endtask

  int pulse_length;

  // Window sweep results, and a stop of RXC timed into a closing handshake
  string  bank_names [4] = '{"dp", "tx", "rx0", "rx1"};
  int     sweep_reads = 0, sweep_hits = 0, sweep_windows = 0, sweep_gap = -1;
  longint sweep_first = 0, sweep_last = 0;
  bit     stop_pending = 0, stopped_closing = 0;
  logic   rx0_reply_request, rx0_request_ack;

  assign rx0_reply_request = dut.rx_domain[0].rx_counters.reply_crossing.request;
  assign rx0_request_ack   = dut.rx_domain[0].rx_counters.request_crossing.dst_ack;

  function automatic string crossing_text(answer_t r);
    if (!r.met_closing) return "the crossing took it at once";
    if (r.held < 0) return "the crossing was closing and had not taken it by the answer";
    return $sformatf("the crossing was closing and took it %0d cycles later", r.held);
  endfunction

  task automatic run_script;
    string op;
    int c, a, n, code, value, mask, p;
    forever begin
      code = $fscanf(script, "%s", op);
      if (code != 1) fail_setup("script.txt ended without an end line");
      if (op == "end") break;
      c = next_number();
      current_case = c;
      case (op)
        "at": begin
          a = next_number();
          n = next_number();
          wait_until(c, a, n);
        end
        "wait": begin
          n = next_number();
          #(n);
        end
        "qw": begin
          a = next_number();
          n = next_number();
          for (int i = 0; i < n; i++) write_words[i] = next_number();
          qspi_transfer(c, 8'h02, 16'(a), n, 0, -1);
        end
        "qcut": begin
          a = next_number();
          n = next_number();
          value = next_number();
          for (int i = 0; i < n; i++) write_words[i] = next_number();
          qspi_transfer(c, 8'h02, 16'(a), n, 0, value);
        end
        "qrcut": begin
          a = next_number();
          value = next_number();
          qspi_transfer(c, 8'h0B, 16'(a), 1, 1, value);
        end
        "qcmd": begin
          value = next_number();
          a = next_number();
          write_words[0] = next_number();
          qspi_transfer(c, 8'(value), 16'(a), 1, 0, -1);
        end
        "qr": begin
          a = next_number();
          n = next_number();
          for (int i = 0; i < n; i++) begin
            read_words[i] = next_number();
            read_masks[i] = next_number();
          end
          qspi_transfer(c, 8'h0B, 16'(a), n, 1, -1);
          compare_reads(c, a, n);
        end
        "coherent": begin
          int source, reads, low, high;
          a = next_number();
          source = next_number();
          reads = next_number();
          for (int r = 0; r < reads; r++) begin
            qspi_transfer(c, 8'h0B, 16'(a), 1, 1, -1);
            low = fetch_issued[source] - 2;
            high = first_issued[source];
            if (int'(got_words[0]) < low || int'(got_words[0]) > high)
              error(c, $sformatf("counter at 0x%03h read %0d, outside %0d to %0d", a, got_words[0], low, high));
            else
              $display("[%0t ns] counter at 0x%03h read %0d while counting, within %0d to %0d",
                       $time / 1000, a, got_words[0], low, high);
            #(SCK_HALF * 4);
          end
        end
        "events": begin
          int source;
          source = next_number();
          remaining[source] = next_number();
          spacing[source] = next_number();
        end
        "quiet": begin
          for (int s = 0; s < SOURCES; s++)
            while (remaining[s] != 0) @(posedge dp_clk);
        end
        "send": begin
          item_t item;
          p = next_number();
          item.offset = next_number();
          item.length = next_number();
          item.gap = next_number();
          item.planned_edge = next_number();
          if (item.planned_edge == 'hFFFF) item.planned_edge = -1;
          item.case_id = c;
          port_queue[p].push_back(item);
        end
        "idle": begin
          p = next_number();
          while (sending[p] || port_queue[p].size() > 0) @(posedge clk);
        end
        "tags": begin
          int frame, slot, bank3, bank2, accepted;
          logic [15:0] wanted;
          frame = next_number();
          slot = next_number();
          bank3 = next_number();
          bank2 = next_number();
          accepted = next_number();
          wanted = {1'b1, 10'(frame), 5'(slot)};
          if (accepted != 0 && (tag3[bank3] != wanted || tag2[bank2] != wanted))
            error(c, $sformatf("frame %0d slot %0d: tags %h and %h in banks %0d and %0d, expected %h",
                               frame, slot, tag3[bank3], tag2[bank2], bank3, bank2, wanted));
          if (accepted == 0 && (tag3[bank3][15] || tag2[bank2][15]))
            error(c, $sformatf("frame %0d slot %0d has no message, but tags %h and %h in banks %0d and %0d are valid",
                               frame, slot, tag3[bank3], tag2[bank2], bank3, bank2));
          if (timer_frame != 10'(frame) || timer_slot != 5'(slot) || timer_bank3 != 2'(bank3)
              || timer_bank2 != 1'(bank2))
            error(c, $sformatf("timer is at frame %0d slot %0d banks %0d %0d, script expects %0d %0d %0d %0d",
                               timer_frame, timer_slot, timer_bank3, timer_bank2, frame, slot, bank3, bank2));
        end
        "settings": begin
          logic [31:0] word [16];
          for (int i = 0; i < 16; i++) word[i] = next_number();
          for (int g = 0; g < 8; g++)
            if (path_gain[g] != word[g][15:0])
              error(c, $sformatf("path_gain[%0d] is %h, expected %h", g, path_gain[g], word[g][15:0]));
          if (link_offset[0] != word[8][9:0] || link_offset[1] != word[9][9:0])
            error(c, $sformatf("link_offset %0d %0d, expected %0d %0d", link_offset[0], link_offset[1],
                               word[8][9:0], word[9][9:0]));
          if (ext_cp_mode != word[10][0]) error(c, "ext_cp_mode differs from CP_MODE");
          if (tx_ethertype[0] != word[11][15:0] || rx_ethertype[0] != word[11][15:0]
              || tx_ethertype[1] != word[12][15:0] || rx_ethertype[1] != word[12][15:0])
            error(c, $sformatf("EtherTypes %h %h %h %h, expected %h %h", tx_ethertype[0], rx_ethertype[0],
                               tx_ethertype[1], rx_ethertype[1], word[11][15:0], word[12][15:0]));
          if (tx_own_mac[0] != {word[13][15:0], word[14]} || tx_du_mac[0] != {word[15][15:0], 32'h0})
            error(c, $sformatf("port 0 MACs %h %h", tx_own_mac[0], tx_du_mac[0]));
        end
        "pins": begin
          value = next_number();
          mask = next_number();
          if (({irq_active, soft_reset, trx_rst_n, phy_rst_n} & 12'(mask)) != (12'(value) & 12'(mask)))
            error(c, $sformatf("irq, soft_reset, trx_rst_n, phy_rst_n are %b %b %b %b, expected %h mask %h",
                               irq_active, soft_reset, trx_rst_n, phy_rst_n, value, mask));
        end
        "config": begin
          value = next_number();
          if (last_config != 32'(value))
            error(c, $sformatf("last TBL_CFG write %h, expected %h", last_config, value));
        end
        "timer_load": begin
          int frame, slot;
          frame = next_number();
          slot = next_number();
          if (timer_load_frame != 10'(frame) || timer_load_slot != 5'(slot))
            error(c, $sformatf("timer_load is frame %0d slot %0d, expected %0d %0d",
                               timer_load_frame, timer_load_slot, frame, slot));
        end
        "rst_on": begin
          forced_rst = 1'b1;
          flush_port(0);
          flush_port(1);
        end
        "rst_off": begin
          @(posedge clk);
          #2;
          forced_rst = 1'b0;
        end
        "rst_pulse": begin
          pulse_length = next_number();
          forced_rst = 1'b1;
          flush_port(0);
          flush_port(1);
          fork
            begin
              #(pulse_length);
              forced_rst = 1'b0;
            end
          join_none
        end
        "untagged": begin
          if (!record_open || !rec_untagged) begin
            error(c, "no open copy that met a datapath reset");
          end else begin
            if (rec_writes_in_reset == 0)
              error(c, "no table write came while the datapath was in reset");
            if (check_entries(0) + check_entries(1) == 0)
              $display("[%0t ns] tables of frame %0d slot %0d: %0d writes, %0d of them in the datapath reset, no tags",
                       $time / 1000, rec_frame, rec_slot, rec_writes, rec_writes_in_reset);
            record++;
            record_open = 0;
            open_record();
          end
        end
        "variant": variant_b = 1'(next_number());
        "vcount": variant_count[0] = 32'(next_number());
        "ready_case": ready_case = c;
        "rxc": begin
          rxc_running = 1'b1;
        end
        "rxc_stop": begin
          p = next_number();
          @(negedge rx_clk_free[p]);
          rx_clk_stopped[p] = 1'b1;
        end
        "rxc_start": begin
          p = next_number();
          @(negedge rx_clk_free[p]);
          rx_clk_stopped[p] = 1'b0;
        end
        "rxc_start_in": begin
          p = next_number();
          n = next_number();
          fork
            begin
              automatic int port = p;
              automatic int delay = n;
              #(delay);
              @(negedge rx_clk_free[port]);
              rx_clk_stopped[port] = 1'b0;
            end
          join_none
        end
        "answer": begin
          int low, high, requests;
          a = next_number();
          low = next_number();
          high = next_number();
          requests = next_number();
          if (!answers.exists(a >> 2))
            error(c, $sformatf("no read of 0x%03h reached control", a));
          else if (answers[a >> 2].cycles < low || answers[a >> 2].cycles > high
                   || answers[a >> 2].requests != requests)
            error(c, $sformatf("read of 0x%03h answered after %0d cycles with %0d bank requests, expected %0d to %0d cycles and %0d",
                               a, answers[a >> 2].cycles, answers[a >> 2].requests, low, high, requests));
          else
            $display("[%0t ns] read of 0x%03h answered after %0d cycles with %0d bank requests", $time / 1000, a,
                     answers[a >> 2].cycles, answers[a >> 2].requests);
        end
        "late_copy": begin
          int bank, high;
          longint after;
          a = next_number();
          bank = next_number();
          high = next_number();
          after = answers.exists(a >> 2) ? copy_cycle[bank] - answers[a >> 2].requested : -1;
          if (after < 1 || after > high)
            error(c, $sformatf("bank %0d copy came %0d cycles after the request of the read of 0x%03h, not 1 to %0d",
                               bank, after, a, high));
          else
            $display("[%0t ns] bank %0d copy came %0d cycles after the request of the read of 0x%03h", $time / 1000,
                     bank, after, a);
        end
        "window_read": begin
          int own, bank, quick_low, quick_high, slow_low, slow_high, gap;
          longint after;
          answer_t r;
          a = next_number();
          own = next_number();
          bank = next_number();
          if (bank < 0 || bank > 3) fail_setup("window_read names no counter bank with a crossing");
          quick_low = next_number();
          quick_high = next_number();
          slow_low = next_number();
          slow_high = next_number();
          window_copy[bank] = -1;
          window_ready[bank] = -1;
          window_armed[bank] = 1;
          qspi_transfer(c, 8'h0B, 16'(a), 1, 1, -1);
          window_armed[bank] = 0;
          if (!answers.exists(a >> 2)) begin
            error(c, $sformatf("no read of 0x%03h reached control", a));
          end else if (window_copy[bank] < 0) begin
            error(c, $sformatf("no late copy came during the read of 0x%03h", a));
          end else begin
            r = answers[a >> 2];
            after = r.requested - window_copy[bank];
            gap = window_ready[bank] < 0 ? -1 : int'(window_ready[bank] - window_copy[bank]);
            if (sweep_reads == 0 || after < sweep_first) sweep_first = after;
            if (sweep_reads == 0 || after > sweep_last) sweep_last = after;
            sweep_reads++;
            if (gap > sweep_gap) sweep_gap = gap;
            // A read request seen d cycles after the copy reaches the crossing one cycle
            // later, so the crossing is still closing for it while d <= gap - 2
            if (gap < 0 || gap >= 3) sweep_windows++;
            if (after <= 0) begin
              if (got_words[0] != 0 || r.requests != 0 || r.cycles < quick_low || r.cycles > quick_high)
                error(c, $sformatf("read of 0x%03h %0d cycles before the late copy gave %0d after %0d cycles with %0d bank requests, expected 0 at once with none",
                                   a, -after, got_words[0], r.cycles, r.requests));
              else
                $display("[%0t ns] read of 0x%03h %0d cycles before the late copy, crossing ready %0d cycles after the copy, mark still set: 0 at once",
                         $time / 1000, a, -after, gap);
            end else begin
              if (r.met_closing) sweep_hits++;
              if (got_words[0] != 32'(own) || r.requests != 1 || r.cycles < slow_low || r.cycles > slow_high)
                error(c, $sformatf("read of 0x%03h %0d cycles after the late copy gave %0d after %0d cycles with %0d bank requests, expected %0d with one (%s)",
                                   a, after, got_words[0], r.cycles, r.requests, own, crossing_text(r)));
              else if (r.met_closing)
                $display("[%0t ns] read of 0x%03h %0d cycles after the late copy, crossing ready %0d cycles after the copy, in the window: %s, read %0d",
                         $time / 1000, a, after, gap, crossing_text(r), got_words[0]);
              else
                $display("[%0t ns] read of 0x%03h %0d cycles after the late copy, crossing ready %0d cycles after the copy, outside the window: %s, read %0d",
                         $time / 1000, a, after, gap, crossing_text(r), got_words[0]);
            end
          end
        end
        "window_summary": begin
          int first, last;
          first = next_number();
          last = next_number();
          $display("[%0t ns] window sweep: %0d reads from %0d to %0d cycles after the late copy, crossing ready at most %0d cycles after the copy, %0d steps with a window, %0d reads in a window",
                   $time / 1000, sweep_reads, sweep_first, sweep_last, sweep_gap, sweep_windows, sweep_hits);
          if (sweep_reads == 0 || sweep_first > first || sweep_last < last)
            error(c, $sformatf("the sweep did not cover %0d to %0d cycles after the late copy", first, last));
          if (sweep_windows > 0 && sweep_hits == 0)
            error(c, "a step had a window, but no read landed in one");
          sweep_reads = 0;
          sweep_hits = 0;
          sweep_windows = 0;
          sweep_gap = -1;
        end
        "closing": begin
          int must;
          answer_t r;
          a = next_number();
          must = next_number();
          if (!answers.exists(a >> 2) || answers[a >> 2].bank < 0) begin
            error(c, $sformatf("no read of 0x%03h sent a bank request", a));
          end else begin
            r = answers[a >> 2];
            $display("[%0t ns] read of 0x%03h: request %0d cycles after %s's last copy, %s, %s", $time / 1000, a,
                     r.requested - r.last_copy, bank_names[r.bank],
                     r.ready_gap < 0 ? "which was still closing its request crossing"
                                     : $sformatf("whose crossing was ready %0d cycles after that copy", r.ready_gap),
                     crossing_text(r));
            if (must != 0 && !r.met_closing)
              error(c, $sformatf("read of 0x%03h did not meet a closing request handshake", a));
          end
        end
        "rxc_stop_closing": begin
          p = next_number();
          if (p != 0) fail_setup("rxc_stop_closing probes port 0 only");
          stop_pending = 1;
          stopped_closing = 0;
          fork
            begin
              // Stop as the copy leaves the rx0 domain, while the request crossing
              // still acknowledges
              @(posedge rx0_reply_request);
              @(negedge rx_clk_free[0]);
              if (stop_pending) begin
                rx_clk_stopped[0] = 1'b1;
                stopped_closing = rx0_request_ack;
                stop_pending = 0;
              end
            end
          join_none
        end
        "stopped_closing": begin
          if (stop_pending)
            error(c, "RXC of port 0 did not stop, no copy left the rx0 domain");
          else if (!rx_clk_stopped[0])
            error(c, "RXC of port 0 is running, no stop was armed");
          else if (!stopped_closing)
            error(c, "RXC of port 0 stopped after the request crossing had closed");
          else
            $display("[%0t ns] RXC of port 0 stopped with its request crossing still acknowledging", $time / 1000);
          stop_pending = 0;
        end
        "close": close_case(c);
        default: fail_setup({"unknown script command ", op});
      endcase
    end
  endtask

  // Main sequence
  initial begin
    load_vectors();
    edge_zero = 2 * 122880;
    if (record_count > 0) open_record();
    $display("control_tb: %0d cases, %0d message bytes, %0d accepted messages", case_count,
             byte_count, record_count);
    #100;
    board_rst = 0;
    run_script();

    // Every expected message must have been written
    if (record < record_count)
      for (int r = record; r < record_count; r++) begin
        error(rec_case, $sformatf("tables of frame %0d slot %0d never written", rec_frame, rec_slot));
        record++;
        open_record();
      end
    for (int c = 0; c < case_count; c++) close_case(c);
    $display("unit control: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200ms;
    $display("control_tb: time-out at %0t", $time);
    for (int c = 0; c < case_count; c++) if (!case_closed[c]) error(c, "time-out");
    for (int c = 0; c < case_count; c++) close_case(c);
    $display("unit control: %0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

endmodule
