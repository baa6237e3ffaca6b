// Variant B unit testbench
`timescale 1ns / 1ps

module variant_b_tb;
  import ulc_pkg::*;

  localparam int MAX_SLOTS = 24;
  localparam int MAX_SYMBOLS = 168;
  localparam int MAX_BEATS = 1376256;
  localparam int MAX_EXPECTED = 400000;
  localparam int TABLE_WORDS = 356;
  localparam int FFT_DEPTH = 8243;
  localparam int DATA_ORIGIN = 260;
  localparam int NORMAL = 0, WRONG_TAG = 1, NO_TAG = 2, SHELL_TAG_ONLY = 3, VARIANT_TAG_ONLY = 4;
  localparam int PLAIN = 0, DATAPATH_RESET = 1, FIRST_AFTER_RESET = 2, TAG_AFTER_RESET = 3;
  localparam int LEGAL_STALL = 4, OVERRUN = 5, CONTROL_RESET = 6, AFTER_CONTROL_RESET = 7;
  localparam int TAG_AFTER_CONTROL_RESET = 8;
  localparam int BANK_TURN = 9;
  localparam int BANK_TURN_STALL = 14000;
  localparam int TWO_FRAMES = 2801;
  localparam int OVERRUN_STALL = 30000;
  localparam int TAG_GAP = 10;
  localparam int STATUS_LIMIT = 20;
  localparam int RESET_SYMBOL = 2, RESET_BEATS = 1000;

  // Clocks
  logic clk = 0, ctrl_clk = 0, solver_clk = 0;

  always #4.069 clk = ~clk;
  always #8.138 ctrl_clk = ~ctrl_clk;
  always #5.425 solver_clk = ~solver_clk;

  // Shell combiner for beam 0
  logic         rst = 1, ctrl_rst = 1, solver_rst = 1;
  table_wr_t    table_wr;
  path_stream_t fft_l, fft_r;
  port_stream_t port;
  logic         tables_missing;
  logic         slot_start = 0;
  logic [9:0]   timer_frame = '0;
  logic [4:0]   timer_slot = '0;
  logic         timer_ext_cp = 0;

  // Either combiner can be kept from a tag write, so that the two tag checks disagree
  bit        hide_from_shell = 0, hide_from_variant = 0;
  table_wr_t shell_table_wr, variant_table_wr;

  always_comb begin
    shell_table_wr = table_wr;
    shell_table_wr.we = table_wr.we && !hide_from_shell;
    variant_table_wr = table_wr;
    variant_table_wr.we = table_wr.we && !hide_from_variant;
  end

  combiner shell_combiner (.clk, .rst, .ctrl_clk, .ctrl_rst, .table_wr(shell_table_wr), .fft_l, .fft_r,
                           .port, .tables_missing);

  // Register the boundary on the shell side, as the image top does
  path_stream_t boundary_fft_l, boundary_fft_r;
  port_stream_t boundary_port;
  table_wr_t    boundary_table_wr;
  logic         boundary_slot_start;
  logic [9:0]   boundary_frame;
  logic [4:0]   boundary_slot;
  logic         boundary_ext_cp;

  always_ff @(posedge clk) begin
    boundary_fft_l  <= fft_l;
    boundary_fft_r  <= fft_r;
    boundary_port   <= port;
    boundary_frame  <= timer_frame;
    boundary_slot   <= timer_slot;
    boundary_ext_cp <= timer_ext_cp;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) boundary_slot_start <= 1'b0;
    else     boundary_slot_start <= slot_start;

  always_ff @(posedge ctrl_clk) boundary_table_wr <= variant_table_wr;

  // Unit under test
  logic        status_read = 0;
  logic [7:0]  status_address = '0;
  logic        status_valid;
  logic [31:0] status_data;
  out_beat_t   out [2];
  logic        ready [2];
  logic [7:0]  mode;
  logic        deadline_drop, covariance_skip;

  variant_b dut (
    .dp_clk(clk), .dp_rst(rst), .solver_clk, .solver_rst, .ctrl_clk, .ctrl_rst,
    .timer_slot_start(boundary_slot_start), .timer_frame(boundary_frame),
    .timer_slot(boundary_slot), .timer_ext_cp(boundary_ext_cp),
    .fft_l(boundary_fft_l), .fft_r(boundary_fft_r), .port(boundary_port),
    .table_wr(boundary_table_wr),
    .status_read, .status_address, .status_valid, .status_data,
    .out0(out[0]), .out0_ready(ready[0]), .out1(out[1]), .out1_ready(ready[1]),
    .mode, .deadline_drop, .covariance_skip
  );

  // Vectors
  string dir;
  logic [28:0]  plan [MAX_SLOTS];
  logic [25:0]  symbol_tags [MAX_SYMBOLS];
  logic [71:0]  beats [MAX_BEATS];
  logic [31:0]  tables [MAX_SLOTS * TABLE_WORDS];
  logic [82:0]  expected0 [MAX_EXPECTED];
  logic [82:0]  expected1 [MAX_EXPECTED];
  logic [31:0]  starts0 [MAX_SLOTS + 1];
  logic [31:0]  starts1 [MAX_SLOTS + 1];
  logic [31:0]  counts [5];
  int slot_count, beat_count;
  int expected_count [2];
  int first_symbol [MAX_SLOTS + 1];
  longint first_beat [MAX_SLOTS + 8];

  function automatic int plan_frame(int s);   return int'(plan[s][28:19]); endfunction
  function automatic int plan_slot(int s);    return int'(plan[s][18:14]); endfunction
  function automatic int plan_bank(int s);    return int'(plan[s][13:12]); endfunction
  function automatic int plan_bank2(int s);   return int'(plan[s][11]); endfunction
  function automatic int plan_symbols(int s); return s < slot_count ? int'(plan[s][10:8]) : 7; endfunction
  function automatic bit plan_ext_cp(int s);  return s < slot_count ? plan[s][7] : 1'b0; endfunction
  function automatic int plan_mode(int s);    return int'(plan[s][6:4]); endfunction
  function automatic int plan_event(int s);   return int'(plan[s][3:0]); endfunction

  function automatic logic [82:0] expected_beat(int channel, int index);
    return channel == 0 ? expected0[index] : expected1[index];
  endfunction

  function automatic int expected_start(int channel, int s);
    return int'(channel == 0 ? starts0[s] : starts1[s]);
  endfunction

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic need(string name);
    if (!file_exists({dir, "/", name})) begin
      $display("variant_b_tb: missing vector file %s/%s", dir, name);
      $display("unit variant_b: 0 passed, 1 failed");
      $fatal(1);
    end
  endtask

  // Bookkeeping
  int passed = 0, failed = 0;
  int value_errors [MAX_SLOTS][2];
  int missing [MAX_SLOTS][2];
  int symbol_missing [MAX_SYMBOLS][2];
  int unexpected [MAX_SLOTS][2];
  int received [MAX_SLOTS][2];
  int pointer [2] = '{0, 0};
  int torn = 0, valid_in_reset = 0, mode_errors = 0, event_errors = 0;
  int missing_seen [MAX_SLOTS];
  int current_slot = 0;
  bit reset_done = 0, reset_request = 0;
  int reset_slot = -1, reset_point = 0;

  task automatic close_case(string name, int errors);
    if (errors == 0) begin
      passed++;
      $display("[%0d us] case %s: passed", $time / 1000, name);
    end else begin
      failed++;
      $display("[%0d us] case %s: FAILED, %0d errors", $time / 1000, name, errors);
    end
  endtask

  function automatic int slot_of_tag(sym_tag_t tag);
    for (int s = 0; s < slot_count; s++)
      if (plan_frame(s) == int'(tag.frame) && plan_slot(s) == int'(tag.slot)) return s;
    return current_slot;
  endfunction

  // Timeline cycle at which FFT input beat n enters; output beat g leaves with input beat g + FFT_DEPTH
  function automatic longint input_cycle(longint n);
    int k = 0;
    longint offset;
    int symbol, position, useful;
    while (first_beat[k + 1] <= n) k++;
    offset = n - first_beat[k];
    symbol = int'(offset / 8192);
    position = int'(offset % 8192);
    if (plan_ext_cp(k)) useful = 2560 * symbol + 512;
    else if (symbol == 0) useful = 160;
    else useful = 2208 + 2192 * (symbol - 1) + 144;
    return longint'(k) * SLOT_CYCLES + DATA_ORIGIN + 4 * useful + position;
  endfunction

  function automatic int slot_of_symbol(int symbol);
    for (int s = 0; s < slot_count; s++)
      if (symbol < first_symbol[s + 1]) return s;
    return slot_count;
  endfunction

  // Check the output channels
  int last_search_symbol [2] = '{-1, -1};

  function automatic bit same_place(logic [82:0] want, out_beat_t beat);
    sym_tag_t want_tag = sym_tag_t'(want[25:0]);
    return want_tag.frame == beat.tag.frame && want_tag.slot == beat.tag.slot
           && want_tag.sym == beat.tag.sym && want[73] == beat.stream && want[72:66] == beat.rb
           && want[65:62] == beat.sub;
  endfunction

  task automatic report_beat(int channel, int owner, string what, out_beat_t beat, logic [82:0] want);
    if (value_errors[owner][channel] + unexpected[owner][channel] < 6)
      $display("  channel %0d slot %0d %s: frame %0d slot %0d symbol %0d rb %0d stream %0d sub %0d last %0d (%0d, %0d), expected rb %0d stream %0d sub %0d last %0d (%0d, %0d)%s",
               channel, owner, what, beat.tag.frame, beat.tag.slot, beat.tag.sym, beat.rb,
               beat.stream, beat.sub, beat.last, beat.data.re, beat.data.im, want[72:66], want[73],
               want[65:62], want[74], $signed(want[61:44]), $signed(want[43:26]),
               beat.tag != sym_tag_t'(want[25:0]) ? ", tag differs" : "");
  endtask

  task automatic count_missing(int channel, logic [82:0] want);
    int owner = int'(want[82:75]);
    missing[owner][channel]++;
    symbol_missing[first_symbol[owner] + int'(want[10:8])][channel]++;
  endtask

  task automatic accept_beat(int channel, out_beat_t beat);
    logic [82:0] want;
    int owner, found, limit;
    owner = slot_of_tag(beat.tag);

    // Nothing of the reset slot may follow the reset
    if (reset_done && owner == reset_slot) begin
      torn++;
      if (torn < 4)
        $display("  channel %0d: beat of slot %0d symbol %0d after the datapath reset", channel, owner,
                 beat.tag.sym);
      return;
    end
    want = pointer[channel] < expected_count[channel] ? expected_beat(channel, pointer[channel]) : '0;

    // Skip ahead when beats were left out, and count them as missing
    if (pointer[channel] >= expected_count[channel] || !same_place(want, beat)) begin
      found = -1;
      limit = pointer[channel] + 60000;
      if (limit > expected_count[channel]) limit = expected_count[channel];
      if (last_search_symbol[channel] != int'({beat.tag.frame, beat.tag.slot, beat.tag.sym}))
        for (int i = pointer[channel]; i < limit; i++)
          if (same_place(expected_beat(channel, i), beat)) begin
            found = i;
            break;
          end
      if (found < 0) begin
        last_search_symbol[channel] = int'({beat.tag.frame, beat.tag.slot, beat.tag.sym});
        report_beat(channel, owner, "unexpected beat", beat, want);
        unexpected[owner][channel]++;
        return;
      end
      for (int i = pointer[channel]; i < found; i++) count_missing(channel, expected_beat(channel, i));
      $display("  channel %0d: %0d expected beats skipped before slot %0d symbol %0d rb %0d", channel,
               found - pointer[channel], owner, beat.tag.sym, beat.rb);
      pointer[channel] = found;
      want = expected_beat(channel, found);
    end
    last_search_symbol[channel] = -1;
    owner = int'(want[82:75]);
    received[owner][channel]++;
    if (beat.last != want[74] || beat.data != want[61:26] || beat.tag != sym_tag_t'(want[25:0])) begin
      report_beat(channel, owner, "wrong beat", beat, want);
      value_errors[owner][channel]++;
    end
    pointer[channel]++;
  endtask

  always @(negedge clk) begin
    if (mode !== 8'h01) mode_errors++;
    if (deadline_drop !== 1'b0 || covariance_skip !== 1'b0) event_errors++;
    if (tables_missing) missing_seen[current_slot]++;
    for (int channel = 0; channel < 2; channel++) begin
      if (rst && out[channel].valid) valid_in_reset++;
      if (!rst && out[channel].valid && ready[channel]) accept_beat(channel, out[channel]);
    end

    // Reset the datapath while channel 0 is part way through a symbol of the reset slot
    if (!reset_done && !reset_request && reset_slot >= 0 && received[reset_slot][0] >= reset_point)
      reset_request = 1;
  end

  // Ready of each channel, paced like a framer that takes 12 beats in 13 cycles
  int     stall [2] = '{0, 0};
  int     run [2] = '{0, 0};
  int     stalled_at [2] = '{-1, -1};
  bit     overrun_started = 0;
  int     overrun_slot = -1, legal_slot = -1, control_slot = -1, disagree_slot = -1;
  int     turn_slot = -1;
  bit     turn_started = 0;
  longint stall_cycles [2] = '{0, 0};

  initial begin
    ready[0] = 0;
    ready[1] = 0;
  end

  always @(posedge clk) begin
    #0.2;
    for (int channel = 0; channel < 2; channel++) begin
      logic [82:0] next;
      if (rst) begin
        ready[channel] = 0;
        continue;
      end
      if (out[channel].valid && ready[channel]) run[channel]++;
      next = pointer[channel] < expected_count[channel] ? expected_beat(channel, pointer[channel]) : '0;

      // Hold two frame times before each half band of the stall slot
      if (int'(next[82:75]) == legal_slot && next[73] == 0 && next[65:62] == 0
          && (next[72:66] == 0 || next[72:66] == 50) && stalled_at[channel] != pointer[channel]) begin
        stalled_at[channel] = pointer[channel];
        stall[channel] = TWO_FRAMES;
      end

      // Hold channel 1 far beyond the framer's limit from the first beat of the overrun slot
      if (channel == 1 && !overrun_started && overrun_slot >= 0
          && pointer[1] == expected_start(1, overrun_slot)) begin
        overrun_started = 1;
        stall[1] = OVERRUN_STALL;
        $display("[%0d us] channel 1 held for %0d cycles before the first beat of slot %0d",
                 $time / 1000, OVERRUN_STALL, overrun_slot);
      end

      // Hold channel 1 from its first read of the bank turn slot, so that symbol 2
      // finds its bank busy and symbol 3 finds the same bank free again
      if (channel == 1 && !turn_started && turn_slot >= 0 && out[1].valid
          && pointer[1] == expected_start(1, turn_slot)) begin
        turn_started = 1;
        stall[1] = BANK_TURN_STALL;
        $display("[%0d us] channel 1 held for %0d cycles at the first beat of slot %0d",
                 $time / 1000, BANK_TURN_STALL, turn_slot);
      end

      // Add short random holds now and then
      if (stall[channel] == 0 && $urandom_range(2999) == 0) stall[channel] = $urandom_range(300, 20);

      if (stall[channel] > 0) begin
        stall[channel]--;
        stall_cycles[channel]++;
        ready[channel] = 0;
      end else if (run[channel] >= 12) begin
        run[channel] = 0;
        ready[channel] = 0;
      end else begin
        ready[channel] = $urandom_range(9) != 0;
      end
    end
  end

  // Status answers on the control clock
  int          answers = 0;
  logic [31:0] answer_data;

  always @(negedge ctrl_clk)
    if (status_valid) begin
      answers++;
      answer_data = status_data;
    end

  // Read one status index and wait for its answer
  task automatic status_read_once(int index, output bit answered, output logic [31:0] value);
    int count_at_read, waited;
    @(posedge ctrl_clk);
    #0.1;
    status_read = 1;
    status_address = 8'(index);
    count_at_read = answers;
    @(posedge ctrl_clk);
    #0.1;
    status_read = 0;
    waited = 1;
    while (answers == count_at_read && waited < STATUS_LIMIT) begin
      @(posedge ctrl_clk);
      #0.1;
      waited++;
    end
    answered = answers > count_at_read;
    value = answer_data;
  endtask

  // Counters read 0 before any traffic, and index 3 names the image
  function automatic logic [31:0] status_expected(int index);
    return index == 3 ? 32'h0000_000B : 32'd0;
  endfunction

  int partial_losses = 0, overrun_symbols = 0, turn_errors = 0;
  int status_errors = 0, outstanding_errors = 0, first_read_errors = 0;
  int end_errors [4] = '{0, 0, 0, 0};

  task automatic check_status(int index, logic [31:0] want, string when, inout int errors);
    bit answered;
    logic [31:0] value;
    status_read_once(index, answered, value);
    if (!answered) begin
      errors++;
      $display("  status %0d %s: no answer within %0d control cycles", index, when, STATUS_LIMIT);
    end else if (value !== want) begin
      errors++;
      $display("  status %0d %s: read 0x%08h, expected 0x%08h", index, when, value, want);
    end
  endtask

  // Read every index, then keep reads coming while one is outstanding
  task automatic status_scan();
    int count_at_read, issued, got;
    for (int index = 0; index < 256; index++)
      check_status(index, status_expected(index), "after reset", status_errors);
    $display("[%0d us] status: 256 indices read, %0d errors", $time / 1000, status_errors);

    @(posedge ctrl_clk);
    #0.1;
    status_read = 1;
    status_address = 8'd1;
    count_at_read = answers;
    issued = 0;
    for (int waited = 0; waited < STATUS_LIMIT; waited++) begin
      @(posedge ctrl_clk);
      #0.1;
      status_read = 0;
      if (answers > count_at_read || status_valid) break;
      status_read = 1;
      status_address = 8'd3;
      issued++;
    end
    status_read = 0;
    repeat (2 * STATUS_LIMIT) @(posedge ctrl_clk);
    got = answers - count_at_read;
    if (issued == 0) begin
      outstanding_errors++;
      $display("  status: index 1 answered at once, so no read could be issued while it was outstanding");
    end
    if (got != 1 || answer_data !== 32'd0) begin
      outstanding_errors++;
      $display("  status: %0d answers to a read of index 1 followed by %0d reads of index 3, last 0x%08h",
               got, issued, answer_data);
    end
    $display("[%0d us] status: %0d reads issued while one was outstanding, %0d answers", $time / 1000,
             issued, got);
  endtask

  // Table writes on the control clock
  task automatic table_write(table_id_t id, int bank, int addr, logic [35:0] data);
    @(posedge ctrl_clk);
    #0.1;
    table_wr.we = 1;
    table_wr.table_id = id;
    table_wr.bank = 2'(bank);
    table_wr.addr = 12'(addr);
    table_wr.data = data;
  endtask

  task automatic table_idle(int cycles);
    repeat (cycles) begin
      @(posedge ctrl_clk);
      #0.1 table_wr.we = 0;
    end
  endtask

  task automatic write_tag(int bank, int address, bit valid, int frame, int slot);
    table_write(TBL_TAG, bank, address, 36'({valid, 10'(frame), 5'(slot)}));
    table_idle(TAG_GAP);
  endtask

  // Write a slot's entries: map, beam 1, then beam 0 over it, with writes that must be ignored
  task automatic write_entries(int s);
    int bank = plan_bank(s);
    int base = s * TABLE_WORDS;
    for (int rb = 0; rb < 100; rb++) table_write(TBL_MAP, bank, rb, 36'(tables[base + rb]));
    for (int rb = 100; rb < 128; rb++) table_write(TBL_MAP, bank, rb, 36'(5'h10 | 5'($urandom)));
    for (int word = 0; word < 128; word++) table_write(TBL_W1, bank, word, 36'(tables[base + 228 + word]));
    for (int word = 0; word < 128; word++) table_write(TBL_W0, bank, word, 36'(tables[base + 100 + word]));
    for (int rb = 0; rb < 100; rb += 7) table_write(TBL_MAP, 3, rb, 36'(5'h10 | 5'($urandom)));
    for (int word = 0; word < 128; word += 5) table_write(TBL_W1, 3, word, 36'($urandom));
    for (int allocation = 0; allocation < 16; allocation++) table_write(TBL_SIG, bank, allocation, 36'($urandom));
    for (int i = 0; i < 48; i++) table_write(TBL_REF, plan_bank2(s), i, 36'($urandom));
    table_write(TBL_CFG, 0, 0, 36'(3'($urandom_range(7, 1))));
    table_idle(TAG_GAP);
  endtask

  // Control's work for slot s, done in the slot before it
  task automatic prepare_slot(int s);
    if (s >= slot_count) return;
    write_tag(plan_bank(s), 0, 0, plan_frame(s), plan_slot(s));
    write_entries(s);
    case (plan_mode(s))
      NORMAL: write_tag(plan_bank(s), 0, 1, plan_frame(s), plan_slot(s));
      WRONG_TAG: write_tag(plan_bank(s), 0, 1, (plan_frame(s) + 5) % 1024, plan_slot(s));
      NO_TAG: write_tag(plan_bank(s), 1, 1, plan_frame(s), plan_slot(s));
      default: begin
        hide_from_shell = plan_mode(s) == VARIANT_TAG_ONLY;
        hide_from_variant = plan_mode(s) == SHELL_TAG_ONLY;
        write_tag(plan_bank(s), 0, 1, plan_frame(s), plan_slot(s));
        hide_from_shell = 0;
        hide_from_variant = 0;
      end
    endcase
  endtask

  // Drive both FFT streams on the timeline of a real FFT
  int     next_beat = 0;
  longint timeline = 0, shift = 0, emit = 0;
  bit     release_request = 0, finished = 0;
  bit     started [MAX_SLOTS];
  bit     first_driven [MAX_SLOTS];

  task automatic drive_beat(int g);
    logic [71:0] data = beats[g];
    int symbol = g / 8192;
    int position = g % 8192;
    fft_l.valid = 1;
    fft_l.path  = 2'(position % 4);
    fft_l.index = 11'(position / 4);
    fft_l.data  = data[71:36];
    fft_l.tag   = symbol_tags[symbol];
    fft_r.valid = 1;
    fft_r.path  = 2'(position % 4);
    fft_r.index = 11'(position / 4);
    fft_r.data  = data[35:0];
    fft_r.tag   = symbol_tags[symbol];
    if (position == 0) begin
      int s = slot_of_symbol(symbol);
      if (symbol == first_symbol[s]) begin
        first_driven[s] = 1;
        current_slot = s;
      end
    end
  endtask

  task automatic feed();
    bit in_reset = 0, release_next = 0;
    longint drained = 0;
    emit = input_cycle(FFT_DEPTH);
    forever begin
      @(posedge clk);
      #0.1;
      fft_l.valid = 0;
      fft_r.valid = 0;
      slot_start = 0;
      if (release_next) begin
        rst = 0;
        release_next = 0;
        $display("[%0d us] datapath reset released with a valid FFT beat at the boundary", $time / 1000);
      end

      // Reset the datapath when asked, and restart the FFT streams with the next slot
      if (reset_request && !reset_done) begin
        rst = 1;
        reset_done = 1;
        in_reset = 1;
        $display("[%0d us] datapath reset in slot %0d, FFT beat %0d of symbol %0d", $time / 1000,
                 reset_slot, next_beat % 8192, next_beat / 8192 - first_symbol[reset_slot]);
      end
      if (in_reset) begin
        if (!release_request) begin
          timeline++;
          continue;
        end
        in_reset = 0;
        release_next = 1;
        next_beat = first_symbol[reset_slot + 1] * 8192;
        shift = input_cycle(next_beat + FFT_DEPTH) - timeline;
        emit = timeline;
      end

      // Slot start of the radio timer
      if (!rst && (timeline + shift) % SLOT_CYCLES == 0) begin
        int s = int'((timeline + shift) / SLOT_CYCLES);
        if (s < slot_count) begin
          slot_start = 1;
          timer_frame = 10'(plan_frame(s));
          timer_slot = 5'(plan_slot(s));
          timer_ext_cp = plan_ext_cp(s);
          started[s] = 1;
          $display("[%0d us] slot %0d: frame %0d slot %0d bank %0d, %0d symbols, mode %0d, event %0d",
                   $time / 1000, s, plan_frame(s), plan_slot(s), plan_bank(s), plan_symbols(s),
                   plan_mode(s), plan_event(s));
        end
      end

      if (next_beat < beat_count && timeline == emit) begin
        drive_beat(next_beat);
        next_beat++;
        emit = input_cycle(longint'(next_beat) + FFT_DEPTH) - shift;
      end
      timeline++;

      // Let the outputs drain once every beat is in
      if (next_beat >= beat_count) begin
        drained++;
        if ((pointer[0] >= expected_count[0] && pointer[1] >= expected_count[1] && drained > 100)
            || drained > 40000) break;
      end
    end
    finished = 1;
  endtask

  // Control: tables one slot ahead, and the writes and reads around the datapath reset
  int late_tag_slot = -1;

  task automatic reset_sequence();
    int s = reset_slot + 2;
    int count_at_read, waited;

    // A counter read while the datapath is in reset returns 0
    if (!rst) begin
      first_read_errors++;
      $display("  the datapath left reset before the read that must fall inside it");
    end
    check_status(1, 32'd0, "during the datapath reset", first_read_errors);
    write_tag(plan_bank(s), 0, 0, plan_frame(s), plan_slot(s));
    write_entries(s);

    // Tag write and status read reach the variant in its first control cycle after the reset
    @(posedge ctrl_clk);
    #0.1;
    table_wr.we = 1;
    table_wr.table_id = TBL_TAG;
    table_wr.bank = 2'(plan_bank(s));
    table_wr.addr = 12'd0;
    table_wr.data = 36'({1'b1, 10'(plan_frame(s)), 5'(plan_slot(s))});
    @(posedge ctrl_clk);
    #0.1;
    table_wr.we = 0;
    status_read = 1;
    status_address = 8'd1;
    count_at_read = answers;
    release_request = 1;
    @(posedge ctrl_clk);
    #0.1;
    status_read = 0;
    if (rst) begin
      first_read_errors++;
      $display("  the datapath reset was still asserted at the first control edge after its release");
    end
    waited = 1;
    while (answers == count_at_read && waited < STATUS_LIMIT) begin
      @(posedge ctrl_clk);
      #0.1;
      waited++;
    end
    if (answers == count_at_read || answer_data !== 32'd0) begin
      first_read_errors++;
      $display("  status 1 in the first control cycle after the reset: %0d answers, 0x%08h",
               answers - count_at_read, answer_data);
    end
    $display("[%0d us] tag of slot %0d and a status read in the first control cycle after the reset",
             $time / 1000, s);
    table_idle(TAG_GAP);
  endtask

  // Reset control part way through a slot, with the slot after next written around it
  int control_reset_errors = 0, control_read_value = -1;

  task automatic control_reset_sequence(int s);
    int next = s + 2;
    int count_at_read, waited;
    wait (first_driven[s] || finished);
    repeat (15000) @(posedge ctrl_clk);
    write_tag(plan_bank(next), 0, 0, plan_frame(next), plan_slot(next));
    write_entries(next);
    @(posedge ctrl_clk);
    #0.1;
    ctrl_rst = 1;
    $display("[%0d us] control reset in slot %0d", $time / 1000, s);
    repeat (8) @(posedge ctrl_clk);

    // Tag write and status read in the first control cycle after the reset
    #0.1;
    ctrl_rst = 0;
    table_wr.we = 1;
    table_wr.table_id = TBL_TAG;
    table_wr.bank = 2'(plan_bank(next));
    table_wr.addr = 12'd0;
    table_wr.data = 36'({1'b1, 10'(plan_frame(next)), 5'(plan_slot(next))});
    status_read = 1;
    status_address = 8'd3;
    count_at_read = answers;
    @(posedge ctrl_clk);
    #0.1;
    table_wr.we = 0;
    status_read = 0;
    waited = 1;
    while (answers == count_at_read && waited < STATUS_LIMIT) begin
      @(posedge ctrl_clk);
      #0.1;
      waited++;
    end
    if (answers == count_at_read || answer_data !== 32'h0000_000B) begin
      control_reset_errors++;
      $display("  status 3 in the first control cycle after the control reset: %0d answers, 0x%08h",
               answers - count_at_read, answer_data);
    end
    $display("[%0d us] tag of slot %0d and a status read in the first control cycle after the control reset",
             $time / 1000, next);
    table_idle(TAG_GAP);
  endtask

  task automatic control_run();
    for (int s = 0; s < slot_count; s++) begin
      wait (started[s] || finished || (reset_done && s == reset_slot + 1));
      if (finished) return;
      if (reset_done && s == reset_slot + 1) begin
        reset_sequence();
        continue;
      end
      if (plan_event(s + 1) != TAG_AFTER_CONTROL_RESET) prepare_slot(s + 1);
      if (plan_event(s) == CONTROL_RESET) control_reset_sequence(s);

      // Write the right tag once symbol 0 has been checked
      if (plan_mode(s) == NO_TAG) begin
        wait (first_driven[s] || finished);
        repeat (40) @(posedge ctrl_clk);
        write_tag(plan_bank(s), 0, 1, plan_frame(s), plan_slot(s));
        late_tag_slot = s;
        $display("[%0d us] tag of slot %0d written after its symbol 0 began", $time / 1000, s);
      end
    end
  endtask

  // Sum the errors of a slot on both channels
  function automatic int slot_errors(int s);
    return value_errors[s][0] + value_errors[s][1] + unexpected[s][0] + unexpected[s][1]
           + missing[s][0] + missing[s][1];
  endfunction

  function automatic int silent(int s);
    return received[s][0] + received[s][1] + unexpected[s][0] + unexpected[s][1];
  endfunction

  // Overrun edges. Channel 1 is steered so that the first edge of symbol 2 of
  // the edge slot comes in the cycle of the last read of symbol 0's bank, the
  // edge of symbol 5 one cycle after the last read of symbol 3's bank, and
  // symbol 0 of the next slot, which has no beats, while symbol 5 is unread.
  localparam int OVERRUN_EDGE = 10, BEATLESS_AT_BUSY = 11;
  localparam int EDGE_ARM_BEATS = 40;

  // A pop reaches the bank's last read 4 cycles later, and the edge delay
  // register shows an edge 16 - index cycles ahead
  localparam int POP_TO_RELEASE = 4;
  localparam int EDGE_DELAY_TOP = 16;

  int     edge_slot = -1, edge_beats = 0, edge_phase = 0, edge_reads = 0;
  bit     edge_step = 0, edge_pop_empty = 0;
  longint edge_cycle = 0, beatless_opened_at = -1;
  longint edge_opened_at [8];
  longint edge_released_at [2][8];
  bit     beatless_busy = 0;
  logic [31:0] edge_counts [3];

  initial begin
    for (int j = 0; j < 8; j++) begin
      edge_opened_at[j] = -1;
      edge_released_at[0][j] = -1;
      edge_released_at[1][j] = -1;
    end
    wait (started[0]);
    for (int s = 0; s < slot_count; s++)
      if (plan_event(s) == OVERRUN_EDGE) edge_slot = s;
    if (edge_slot >= 0)
      edge_beats = (expected_start(1, edge_slot + 1) - expected_start(1, edge_slot)) / plan_symbols(edge_slot);
  end

  function automatic bit tag_in_slot(sym_tag_t tag, int s);
    return s >= 0 && s < slot_count && int'(tag.frame) == plan_frame(s) && int'(tag.slot) == plan_slot(s);
  endfunction

  function automatic int edge_last_index(int symbol);
    return expected_start(1, edge_slot) + (symbol + 1) * edge_beats - 1;
  endfunction

  // Note when each edge opens and when each channel takes the last word of a bank
  always @(posedge clk) edge_cycle++;

  always @(negedge clk)
    if (edge_slot >= 0 && !rst) begin
      if (dut.reorder.opening && tag_in_slot(dut.reorder.first_tag, edge_slot))
        edge_opened_at[dut.reorder.first_tag.sym] = edge_cycle;
      if (dut.reorder.opening && tag_in_slot(dut.reorder.first_tag, edge_slot + 1)
          && dut.reorder.first_tag.sym == 0) begin
        beatless_opened_at = edge_cycle;
        beatless_busy = dut.reorder.bank_busy[dut.reorder.write_bank];
      end
      if (dut.reorder.channel0.release_bank && tag_in_slot(dut.reorder.channel0.tag, edge_slot))
        edge_released_at[0][dut.reorder.channel0.tag.sym] = edge_cycle;
      if (dut.reorder.channel1.release_bank && tag_in_slot(dut.reorder.channel1.tag, edge_slot))
        edge_released_at[1][dut.reorder.channel1.tag.sym] = edge_cycle;
    end

  // Steer channel 1 after the pacing block has set its ready for the cycle
  wire edge_at_last = dut.reorder.channel1.running && dut.reorder.channel1.final_rb
                      && dut.reorder.channel1.stream && dut.reorder.channel1.sub == 4'd11;

  always @(posedge clk) begin
    int held, target, lead;
    #0.3;
    held = edge_phase < 4 ? 0 : 3;
    target = held + 2;
    lead = edge_phase < 4 ? 0 : 1;
    if (edge_slot >= 0 && !rst)
      case (edge_phase)
        // Wait until channel 1 is near the end of the held symbol
        0, 4:
          if (pointer[1] >= edge_last_index(held) - EDGE_ARM_BEATS) begin
            ready[1] = 0;
            edge_phase++;
          end

        // Let the output queue fill so that the read-out stops
        1, 5: begin
          ready[1] = 0;
          if (!dut.reorder.channel1.room) edge_phase++;
        end

        // Free one place every other cycle until only the last word is left
        2, 6:
          if (edge_at_last && !dut.reorder.channel1.room) begin
            ready[1] = 0;
            edge_phase++;
          end else begin
            edge_step = !edge_step;
            ready[1] = edge_step;
          end

        // Pop once so that the last read meets the target edge, or comes one cycle before it
        3, 7: begin
          ready[1] = 0;
          if (dut.reorder.first_delay[EDGE_DELAY_TOP - POP_TO_RELEASE - lead]
              && tag_in_slot(dut.reorder.first_tag, edge_slot) && dut.reorder.first_tag.sym == 3'(target)) begin
            ready[1] = 1;
            if (!out[1].valid) edge_pop_empty = 1;
            edge_phase++;
          end
        end

        // Hold symbol 5 unread past the first edge of the slot without beats
        8:
          if (pointer[1] >= expected_start(1, edge_slot) + 5 * edge_beats + 100) begin
            ready[1] = 0;
            edge_phase++;
          end
        9: begin
          ready[1] = 0;
          if (beatless_opened_at >= 0 && edge_cycle >= beatless_opened_at + 200) edge_phase++;
        end
        default: ;
      endcase
  end

  // Read the overrun counter before the edge slot, at symbol 6's edge and
  // before the next slot with beats. A symbol is counted at its last edge, so
  // each read follows the last edges of the symbols it covers.
  initial begin
    bit answered;
    logic [31:0] value;
    wait (edge_slot >= 0);
    wait (first_driven[edge_slot]);
    status_read_once(0, answered, value);
    edge_counts[0] = value;
    edge_reads += answered;
    wait (edge_opened_at[6] >= 0);
    status_read_once(0, answered, value);
    edge_counts[1] = value;
    edge_reads += answered;
    wait (first_driven[edge_slot + 2]);
    status_read_once(0, answered, value);
    edge_counts[2] = value;
    edge_reads += answered;
    $display("[%0d us] overrun counter %0d before the edge slot, %0d at the edge of symbol 6, %0d before the next slot with beats",
             $time / 1000, edge_counts[0], edge_counts[1], edge_counts[2]);
  end

  function automatic int overrun_edge_errors();
    int errors = 0, first;
    if (edge_slot < 0 || edge_slot + 2 >= slot_count || plan_event(edge_slot + 1) != BEATLESS_AT_BUSY
        || plan_mode(edge_slot + 1) == NORMAL || plan_symbols(edge_slot) != 7) begin
      $display("  overrun edges: the vectors do not hold the edge slot and a slot without beats after it");
      return 1;
    end
    first = first_symbol[edge_slot];

    // The steering must have placed every edge where intended
    $display("  overrun edges: symbol 2 opened at %0d, bank of symbol 0 last read at %0d and %0d",
             edge_opened_at[2], edge_released_at[0][0], edge_released_at[1][0]);
    $display("  overrun edges: symbol 5 opened at %0d, bank of symbol 3 last read at %0d and %0d",
             edge_opened_at[5], edge_released_at[0][3], edge_released_at[1][3]);
    $display("  overrun edges: slot without beats opened at %0d with its bank busy %0d, steering phase %0d",
             beatless_opened_at, beatless_busy, edge_phase);
    if (edge_opened_at[2] < 0 || edge_opened_at[2] != edge_released_at[1][0]
        || edge_released_at[0][0] < 0 || edge_released_at[0][0] >= edge_opened_at[2]) begin
      $display("  overrun edges: the edge of symbol 2 did not meet the last read of its bank");
      errors++;
    end
    if (edge_opened_at[5] < 0 || edge_opened_at[5] != edge_released_at[1][3] + 1
        || edge_released_at[0][3] < 0 || edge_released_at[0][3] >= edge_opened_at[5]) begin
      $display("  overrun edges: the edge of symbol 5 did not come one cycle after the last read of its bank");
      errors++;
    end
    if (beatless_opened_at < 0 || !beatless_busy || edge_phase != 10 || edge_pop_empty) begin
      $display("  overrun edges: the symbol without beats did not meet an unread bank");
      errors++;
    end

    // Only symbol 2 is lost, whole on both channels, and it is the only one counted
    for (int j = 0; j < 7; j++)
      for (int channel = 0; channel < 2; channel++)
        if (symbol_missing[first + j][channel] != (j == 2 ? edge_beats : 0)) begin
          $display("  overrun edges: symbol %0d: %0d of %0d beats not sent on channel %0d", j,
                   symbol_missing[first + j][channel], edge_beats, channel);
          errors++;
        end
    errors += value_errors[edge_slot][0] + value_errors[edge_slot][1] + unexpected[edge_slot][0]
              + unexpected[edge_slot][1] + silent(edge_slot + 1) + slot_errors(edge_slot + 2);
    if (edge_reads != 3 || edge_counts[1] - edge_counts[0] != 1 || edge_counts[2] != edge_counts[1]) begin
      $display("  overrun edges: %0d counter reads, counted %0d for symbols 0 to 5 and %0d for symbol 6 and the slot without beats, expected 1 and 0",
               edge_reads, edge_counts[1] - edge_counts[0], edge_counts[2] - edge_counts[1]);
      errors++;
    end
    return errors;
  endfunction

  // Main sequence
  initial begin
    int symbols, failures, disagreements;
    bit answered;
    logic [31:0] value;
    table_wr = '0;
    fft_l = '0;
    fft_r = '0;
    if (!$value$plusargs("vectors=%s", dir)) dir = "vectors";
    $display("variant_b_tb: vectors from %s", dir);
    need("plan.hex"); need("tags.hex"); need("beats.hex"); need("tables.hex");
    need("expected0.hex"); need("expected1.hex"); need("starts0.hex"); need("starts1.hex");
    need("counts.hex");
    $readmemh({dir, "/counts.hex"}, counts);
    slot_count = counts[0];
    beat_count = counts[2];
    expected_count[0] = counts[3];
    expected_count[1] = counts[4];
    $readmemh({dir, "/plan.hex"}, plan, 0, slot_count - 1);
    $readmemh({dir, "/tags.hex"}, symbol_tags, 0, counts[1] - 1);
    $readmemh({dir, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({dir, "/tables.hex"}, tables, 0, slot_count * TABLE_WORDS - 1);
    $readmemh({dir, "/expected0.hex"}, expected0, 0, expected_count[0] - 1);
    $readmemh({dir, "/expected1.hex"}, expected1, 0, expected_count[1] - 1);
    $readmemh({dir, "/starts0.hex"}, starts0, 0, slot_count);
    $readmemh({dir, "/starts1.hex"}, starts1, 0, slot_count);

    // Symbol and beat positions of every slot, with plain slots after the plan
    first_symbol[0] = 0;
    first_beat[0] = 0;
    for (int s = 0; s < slot_count; s++) begin
      first_symbol[s + 1] = first_symbol[s] + plan_symbols(s);
      started[s] = 0;
      first_driven[s] = 0;
      missing_seen[s] = 0;
      for (int channel = 0; channel < 2; channel++) begin
        value_errors[s][channel] = 0;
        missing[s][channel] = 0;
        unexpected[s][channel] = 0;
        received[s][channel] = 0;
      end
      if (plan_event(s) == DATAPATH_RESET) reset_slot = s;
      if (plan_event(s) == OVERRUN) overrun_slot = s;
      if (plan_event(s) == LEGAL_STALL) legal_slot = s;
      if (plan_event(s) == CONTROL_RESET) control_slot = s;
      if (plan_mode(s) == SHELL_TAG_ONLY) disagree_slot = s;
      if (plan_event(s) == BANK_TURN) turn_slot = s;
    end
    for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++) begin
      symbol_missing[symbol][0] = 0;
      symbol_missing[symbol][1] = 0;
    end
    for (int s = 0; s < slot_count + 7; s++)
      first_beat[s + 1] = first_beat[s] + 8192 * plan_symbols(s);
    if (first_symbol[slot_count] * 8192 != beat_count || reset_slot < 0 || overrun_slot < 0
        || legal_slot < 0 || plan_event(reset_slot + 1) != FIRST_AFTER_RESET
        || plan_event(reset_slot + 2) != TAG_AFTER_RESET || control_slot < 0
        || plan_event(control_slot + 1) != AFTER_CONTROL_RESET
        || plan_event(control_slot + 2) != TAG_AFTER_CONTROL_RESET || disagree_slot < 0
        || plan_mode(disagree_slot + 1) != VARIANT_TAG_ONLY) begin
      $display("variant_b_tb: the vectors do not hold the planned slots");
      $display("unit variant_b: 0 passed, 1 failed");
      $fatal(1);
    end
    symbols = (expected_start(0, reset_slot + 1) - expected_start(0, reset_slot)) / plan_symbols(reset_slot);
    reset_point = symbols * RESET_SYMBOL + RESET_BEATS;
    $display("variant_b_tb: %0d slots, %0d FFT beats, %0d and %0d expected beats", slot_count,
             beat_count, expected_count[0], expected_count[1]);

    // Release the resets, then read the status and write the first slot's tables
    repeat (4) @(posedge ctrl_clk);
    #0.1;
    ctrl_rst = 0;
    solver_rst = 0;
    @(posedge clk);
    #0.1 rst = 0;
    repeat (40) @(posedge ctrl_clk);
    status_scan();
    prepare_slot(0);

    fork
      feed();
      control_run();
    join

    // Beats never sent
    for (int channel = 0; channel < 2; channel++)
      for (int i = pointer[channel]; i < expected_count[channel]; i++)
        count_missing(channel, expected_beat(channel, i));

    // Symbols of the overrun slot must be lost whole
    symbols = (expected_start(1, overrun_slot + 1) - expected_start(1, overrun_slot)) / plan_symbols(overrun_slot);
    for (int j = 0; j < plan_symbols(overrun_slot); j++) begin
      int lost [2];
      for (int channel = 0; channel < 2; channel++) begin
        lost[channel] = symbol_missing[first_symbol[overrun_slot] + j][channel];
        if (lost[channel] != 0 && lost[channel] != symbols) partial_losses++;
      end
      if (lost[0] != lost[1]) partial_losses++;
      if (lost[0] == symbols || lost[1] == symbols) overrun_symbols++;
      if (lost[0] != 0 || lost[1] != 0)
        $display("  slot %0d symbol %0d: %0d and %0d of %0d beats not sent", overrun_slot, j, lost[0],
                 lost[1], symbols);
    end

    // Only symbol 2 of the bank turn slot may be lost, whole on both channels
    turn_errors = turn_slot < 0;
    if (turn_slot >= 0) begin
      symbols = (expected_start(1, turn_slot + 1) - expected_start(1, turn_slot)) / plan_symbols(turn_slot);
      for (int j = 0; j < plan_symbols(turn_slot); j++)
        for (int channel = 0; channel < 2; channel++) begin
          int lost;
          lost = symbol_missing[first_symbol[turn_slot] + j][channel];
          if (lost != (j == 2 ? symbols : 0)) begin
            turn_errors++;
            $display("  slot %0d symbol %0d: %0d of %0d beats not sent on channel %0d", turn_slot, j,
                     lost, symbols, channel);
          end
        end
      turn_errors += value_errors[turn_slot][0] + value_errors[turn_slot][1]
                     + unexpected[turn_slot][0] + unexpected[turn_slot][1];
    end

    // Counters at the end, which count from the datapath reset
    failures = 0;
    disagreements = 0;
    for (int s = reset_slot + 1; s < slot_count; s++) begin
      failures += (plan_mode(s) != NORMAL && plan_mode(s) != VARIANT_TAG_ONLY)
                  || plan_event(s) == FIRST_AFTER_RESET || plan_event(s) == AFTER_CONTROL_RESET;
      if (plan_mode(s) == SHELL_TAG_ONLY || plan_mode(s) == VARIANT_TAG_ONLY)
        disagreements += plan_symbols(s);
    end
    repeat (10) @(posedge ctrl_clk);
    check_status(0, 32'(overrun_symbols + (turn_slot >= 0) + (edge_slot >= 0)), "at the end", end_errors[0]);
    check_status(1, 32'(failures), "at the end", end_errors[1]);
    check_status(2, 32'(disagreements), "at the end", end_errors[2]);
    check_status(3, 32'h0000_000B, "at the end", end_errors[3]);
    for (int s = 0; s < slot_count; s++)
      $display("slot %0d: received %0d and %0d, wrong %0d and %0d, missing %0d and %0d, unexpected %0d and %0d, tables missing %0d",
               s, received[s][0], received[s][1], value_errors[s][0], value_errors[s][1],
               missing[s][0], missing[s][1], unexpected[s][0], unexpected[s][1], missing_seen[s]);
    $display("stalls: %0d and %0d cycles with ready held low", stall_cycles[0], stall_cycles[1]);

    // Judge the cases
    close_case("two allocations over both half bands, both beams on both channels", slot_errors(0));
    close_case("half band 1 unallocated and not sent, zeros for unallocated RBs", slot_errors(1));
    close_case("new allocations across the frame wrap", slot_errors(1) + slot_errors(2));
    close_case("half band 0 not sent, two frame times of stall before each half band",
               slot_errors(3) + (stall_cycles[0] < 7 * TWO_FRAMES));
    close_case("full-scale FFT outputs and weights saturate both beams", slot_errors(4));
    close_case("tag of another frame: no beats", silent(5));
    close_case("no tag, a DMRS tag decoy and a tag after symbol 0: no beats",
               silent(6) + (late_tag_slot != 6));
    close_case("extended CP slot of six symbols", slot_errors(7));
    close_case("datapath reset mid-symbol: exact prefix, no beat during or after it",
               value_errors[reset_slot][0] + value_errors[reset_slot][1] + unexpected[reset_slot][0]
               + unexpected[reset_slot][1] + torn + valid_in_reset
               + (received[reset_slot][0] < reset_point));
    close_case("valid FFT beat in the first cycle after the reset: tags cleared, no beats",
               silent(reset_slot + 1));
    close_case("tag written in the first control cycle after the reset is kept",
               slot_errors(reset_slot + 2));
    close_case("status reads during and in the first control cycle after the reset",
               first_read_errors);
    close_case("long stall on channel 1: symbols without a free bank are lost whole and counted",
               value_errors[overrun_slot][0] + value_errors[overrun_slot][1] + unexpected[overrun_slot][0]
               + unexpected[overrun_slot][1] + partial_losses + (overrun_symbols == 0) + end_errors[0]);
    close_case("slot after the long stall is exact", slot_errors(overrun_slot + 1));
    close_case("control reset mid-slot: the checked slot is sent whole", slot_errors(control_slot));
    close_case("control reset clears the tags: no beats in the next slot", silent(control_slot + 1));
    close_case("tag and status read in the first control cycle after a control reset",
               slot_errors(control_slot + 2) + control_reset_errors);
    close_case("tag checks that disagree: no beats, every symbol counted",
               silent(disagree_slot) + silent(disagree_slot + 1) + (missing_seen[disagree_slot] != 0)
               + (missing_seen[disagree_slot + 1] != 1) + end_errors[2]);
    close_case("status read-back of every index, tag failures counted from the datapath reset",
               status_errors + end_errors[1] + end_errors[3]);
    close_case("a status read while one is outstanding is ignored", outstanding_errors);
    close_case("mode word 0x01, no variant A events", mode_errors + event_errors);
    close_case("a discarded symbol takes no bank turn: a 14,000-cycle stall loses symbol 2 only",
               turn_errors + end_errors[0] + !turn_started);
    close_case("overrun edges: an edge in the cycle of the last read is discarded and counted, one a cycle later is kept, a symbol without beats at an unread bank is not counted",
               overrun_edge_errors());
    $display("unit variant_b: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("variant_b_tb: time-out");
    $display("unit variant_b: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end
endmodule
