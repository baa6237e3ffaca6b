// Front end unit testbench
`timescale 1ns / 1ps

// Pass the table path as a define, since Icarus cannot bind a parameter override here
`ifndef ROTATION_FILE
`define ROTATION_FILE "rtl/rom/rot.hex"
`endif

module frontend_tb;
  import ulc_pkg::*;

  localparam int BEATS = 4 * NFFT;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_CASES = 16;
  localparam int MAX_EVENTS = 128;
  localparam int MAX_SYMBOLS = 96;
  localparam int MAX_CYCLES = 1048576;
  localparam int MAX_GAIN_SETS = 24;
  localparam int DATA_ORIGIN = 260;
  localparam int PULSE_CYCLES = 8;
  localparam int PAUSE = 40;
  localparam int SHOWN_ERRORS = 6;

  // The reader takes 4 of the 32 cycles from read time to FFT input
  localparam int LATENCY_LIMIT = 28;
  localparam int START = 0, RESET = 1, FLAGS = 2, REALIGN = 3, GAIN = 4, SLOT = 5;

  // Clock and units under test, one per side
  logic clk = 0;
  logic rst = 1;
  logic signed [15:0] in_i [2], in_q [2];
  logic [1:0] in_path;
  logic symbol_start;
  logic slot_start;
  logic realign;
  sym_tag_t tag;
  logic [3:0][15:0] gain [2];
  path_stream_t out_l, out_r;

  always #4.069 clk = ~clk;

  // Radio timer, which gives the symbol starts and tags of some segments
  logic timer_rst = 1, use_timer = 0;
  logic slot_sync = 0, ext_cp_mode = 0;
  logic timer_skip_cov = 0, timer_lost_l = 0, timer_lost_r = 0;
  logic [9:0] start_frame = '0;
  logic [4:0] start_slot = '0;
  logic timer_slot_start, timer_symbol_start;
  sym_tag_t timer_tag;
  logic start_in, slot_in;
  sym_tag_t tag_in;

  radio_timer timer (
    .clk, .rst(timer_rst), .slot_sync, .ext_cp_mode, .start_frame, .start_slot,
    .skip_cov(timer_skip_cov), .lost_l(timer_lost_l), .lost_r(timer_lost_r), .running(),
    .slot_start(timer_slot_start),
    .slot_last(), .realign(), .slot_frame(), .slot_number(), .slot_bank3(), .slot_bank2(),
    .slot_ext_cp(), .symbol_start(timer_symbol_start), .tag(timer_tag));

  assign start_in = use_timer ? timer_symbol_start : symbol_start;
  assign slot_in  = use_timer ? timer_slot_start : slot_start;
  assign tag_in   = use_timer ? timer_tag : tag;

  frontend #(.ROT_FILE(`ROTATION_FILE)) dut_l (
    .clk, .rst, .in_i(in_i[0]), .in_q(in_q[0]), .in_path, .slot_start(slot_in), .symbol_start(start_in), .realign, .tag(tag_in),
    .gain(gain[0]), .out(out_l), .side(1'b0), .meter_shift(3'd4),
    .meter_threshold(16'h7FFF), .meter_snapshot(1'b0), .meter_clear(1'b0), .meter_copied(),
    .meter_select(4'd0), .meter_word());

  frontend #(.ROT_FILE(`ROTATION_FILE)) dut_r (
    .clk, .rst, .in_i(in_i[1]), .in_q(in_q[1]), .in_path, .slot_start(slot_in), .symbol_start(start_in), .realign, .tag(tag_in),
    .gain(gain[1]), .out(out_r), .side(1'b1), .meter_shift(3'd4),
    .meter_threshold(16'h7FFF), .meter_snapshot(1'b0), .meter_clear(1'b0), .meter_copied(),
    .meter_select(4'd0), .meter_word());

  // Vectors
  string dir;
  logic [92:0] segments [MAX_SEGMENTS];
  logic [48:0] events [MAX_EVENTS];
  logic [15:0] gains [MAX_GAIN_SETS * 8];
  logic [20:0] meta [MAX_SYMBOLS];
  logic [31:0] samples_l [MAX_CYCLES], samples_r [MAX_CYCLES];
  logic [63:0] expected_l [MAX_SYMBOLS * BEATS], expected_r [MAX_SYMBOLS * BEATS];
  string case_names [MAX_CASES];
  int segment_count, case_count, event_count, symbol_count, cycle_count, gain_set_count;

  function automatic bit segment_timed(int g);  return segments[g][92]; endfunction
  function automatic bit segment_ext_cp(int g); return segments[g][91]; endfunction
  function automatic int segment_frame(int g);  return int'(segments[g][90:81]); endfunction
  function automatic int segment_slot(int g);   return int'(segments[g][80:76]); endfunction
  function automatic int segment_case(int g);   return int'(segments[g][75:68]); endfunction
  function automatic int segment_cycles(int g); return int'(segments[g][67:48]); endfunction
  function automatic int first_event(int g);    return int'(segments[g][47:32]); endfunction
  function automatic int events_of(int g);      return int'(segments[g][31:24]); endfunction
  function automatic int first_symbol(int g);   return int'(segments[g][23:8]); endfunction
  function automatic int symbols_of(int g);     return int'(segments[g][7:0]); endfunction

  function automatic int event_cycle(int e); return int'(events[e][48:29]); endfunction
  function automatic int event_kind(int e);  return int'(events[e][28:26]); endfunction

  task automatic fail_setup(string message);
    $display("frontend_tb: %s", message);
    $display("unit frontend: 0 passed, 1 failed");
    $fatal(1);
  endtask

  task automatic load_vectors;
    int fd, code;
    string line;
    if (!$value$plusargs("vectors=%s", dir)) fail_setup("no +vectors= directory");
    fd = $fopen({dir, "/count.txt"}, "r");
    if (fd == 0) fail_setup({"missing ", dir, "/count.txt"});
    code = $fscanf(fd, "%d %d %d %d %d %d", segment_count, case_count, event_count, symbol_count,
                   cycle_count, gain_set_count);
    $fclose(fd);
    if (code != 6 || segment_count > MAX_SEGMENTS || case_count > MAX_CASES
        || event_count > MAX_EVENTS || symbol_count > MAX_SYMBOLS || cycle_count > MAX_CYCLES
        || gain_set_count < segment_count || gain_set_count > MAX_GAIN_SETS)
      fail_setup("count.txt is not six numbers in range");

    fd = $fopen({dir, "/cases.txt"}, "r");
    if (fd == 0) fail_setup({"missing ", dir, "/cases.txt"});
    for (int c = 0; c < case_count; c++) begin
      if ($fgets(line, fd) == 0) fail_setup("cases.txt is short");
      case_names[c] = line.substr(0, line.len() - 2);
    end
    $fclose(fd);

    samples_l[cycle_count - 1] = 'x;
    samples_r[cycle_count - 1] = 'x;
    expected_l[symbol_count * BEATS - 1] = 'x;
    expected_r[symbol_count * BEATS - 1] = 'x;
    segments[segment_count - 1] = 'x;
    events[event_count - 1] = 'x;
    meta[symbol_count - 1] = 'x;
    gains[gain_set_count * 8 - 1] = 'x;
    $readmemh({dir, "/segments.hex"}, segments, 0, segment_count - 1);
    $readmemh({dir, "/events.hex"}, events, 0, event_count - 1);
    $readmemh({dir, "/gains.hex"}, gains, 0, gain_set_count * 8 - 1);
    $readmemh({dir, "/meta.hex"}, meta, 0, symbol_count - 1);
    $readmemh({dir, "/samples_l.hex"}, samples_l, 0, cycle_count - 1);
    $readmemh({dir, "/samples_r.hex"}, samples_r, 0, cycle_count - 1);
    $readmemh({dir, "/expected_l.hex"}, expected_l, 0, symbol_count * BEATS - 1);
    $readmemh({dir, "/expected_r.hex"}, expected_r, 0, symbol_count * BEATS - 1);
    if ((^segments[segment_count - 1]) === 1'bx || (^events[event_count - 1]) === 1'bx
        || (^meta[symbol_count - 1]) === 1'bx || (^gains[gain_set_count * 8 - 1]) === 1'bx
        || (^samples_l[cycle_count - 1]) === 1'bx || (^samples_r[cycle_count - 1]) === 1'bx
        || (^expected_l[symbol_count * BEATS - 1]) === 1'bx
        || (^expected_r[symbol_count * BEATS - 1]) === 1'bx)
      fail_setup("a vector file is missing or short");
  endtask

  // Scoreboard
  int pointer [2];
  int seen [2][MAX_SYMBOLS];
  int errors [2][MAX_SYMBOLS];
  longint first_out [MAX_SYMBOLS];
  int case_errors [MAX_CASES];
  int current_case = 0;
  int last_symbol = 0;
  longint cycle = 0, segment_origin = 0;

  always @(posedge clk) cycle++;

  task automatic case_error(string message);
    case_errors[current_case]++;
    if (case_errors[current_case] <= SHOWN_ERRORS) $display("  %s", message);
  endtask

  // Check every output beat of both sides
  int s, position;
  logic [63:0] want;
  path_stream_t beat;

  always @(negedge clk) begin
    if (out_l.valid != out_r.valid || (out_l.valid && (out_l.path != out_r.path
        || out_l.index != out_r.index)))
      case_error($sformatf("sides out of step: valid %b %b, path %0d %0d, index %0d %0d",
                           out_l.valid, out_r.valid, out_l.path, out_r.path, out_l.index,
                           out_r.index));
    for (int side = 0; side < 2; side++) begin
      beat = side == 0 ? out_l : out_r;
      if (beat.valid && rst) begin
        case_error($sformatf("side %0d: output beat during reset", side));
      end else if (beat.valid) begin
        s = pointer[side];
        if (s >= last_symbol) begin
          case_error($sformatf("side %0d: beat with nothing expected, path %0d index %0d tag %h",
                               side, beat.path, beat.index, beat.tag));
        end else begin
          position = seen[side][s];
          want = side == 0 ? expected_l[s * BEATS + position] : expected_r[s * BEATS + position];
          if (position == 0 && side == 0) first_out[s] = cycle - segment_origin;
          // Hold the last beat to the symbol's flags and the earlier ones under them
          if (beat.path != 2'(position % 4) || beat.index != 11'(position / 4)
              || beat.data != want[35:0] || beat.tag[25:3] != want[61:39]
              || (position == BEATS - 1 ? beat.tag[2:0] != want[38:36]
                                        : (beat.tag[2:0] & ~want[38:36]) != 3'b000)) begin
            errors[side][s]++;
            if (errors[side][s] <= SHOWN_ERRORS)
              $display("  side %0d symbol %0d beat %0d: path %0d index %0d (%0d, %0d) tag %h, expected path %0d index %0d (%0d, %0d) tag %h",
                       side, s, position, beat.path, beat.index, beat.data.re,
                       beat.data.im, beat.tag, position % 4, position / 4,
                       $signed(want[35:18]), $signed(want[17:0]), want[61:36]);
          end
          seen[side][s]++;
          if (seen[side][s] == BEATS) pointer[side]++;
        end
      end
    end
  end

  // Stimulus, applied just after the clock edge
  int offset = 0;

  task automatic next_cycle;
    @(posedge clk);
    #0.1;
    symbol_start = 1'b0;
    slot_start = 1'b0;
    realign = 1'b0;
  endtask

  task automatic pause(int cycles);
    repeat (cycles) begin
      next_cycle();
      for (int side = 0; side < 2; side++) begin
        in_i[side] = 16'($urandom);
        in_q[side] = 16'($urandom);
      end
      in_path = 2'($urandom);
    end
  endtask

  // Start the timer and wait for the data origin, slot start plus 260 cycles
  int waited;
  longint origin;

  task automatic start_timer(int g);
    ext_cp_mode = segment_ext_cp(g);
    start_frame = 10'(segment_frame(g));
    start_slot = 5'(segment_slot(g));
    timer_rst = 1'b0;
    use_timer = 1'b1;
    pause(4);
    slot_sync = 1'b1;
    waited = 0;
    while (!timer_slot_start && waited < 100) begin
      pause(1);
      waited++;
    end
    if (!timer_slot_start) case_error("no slot start from the radio timer");
    $display("[%0t ns] radio timer slot start, data origin %0d cycles later", $time / 1000,
             DATA_ORIGIN);

    // End the pulse at its full width and stop one cycle before the origin
    origin = cycle + DATA_ORIGIN;
    while (cycle < origin - 1) begin
      pause(1);
      waited++;
      if (waited >= PULSE_CYCLES) slot_sync = 1'b0;
    end
  endtask

  task automatic play_segment(int g);
    int e = first_event(g);
    int reset_left = 0;
    $display("[%0t ns] segment %0d: %s", $time / 1000, g, case_names[segment_case(g)]);

    // Set the gains while the front ends are idle
    for (int side = 0; side < 2; side++)
      for (int p = 0; p < 4; p++) gain[side][p] = gains[8 * g + 4 * side + p];
    pause(PAUSE);
    current_case = segment_case(g);
    pointer[0] = first_symbol(g);
    pointer[1] = first_symbol(g);
    last_symbol = first_symbol(g) + symbols_of(g);
    if (segment_timed(g)) start_timer(g);

    for (int c = 0; c < segment_cycles(g); c++) begin
      next_cycle();
      if (c == 0) segment_origin = cycle;
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) rst = 1'b0;
      end
      in_i[0] = samples_l[offset + c][31:16];
      in_q[0] = samples_l[offset + c][15:0];
      in_i[1] = samples_r[offset + c][31:16];
      in_q[1] = samples_r[offset + c][15:0];
      in_path = 2'(c % 4);
      while (e < first_event(g) + events_of(g) && event_cycle(e) == c) begin
        case (event_kind(e))
          START: begin
            if (!use_timer) begin
              symbol_start = 1'b1;
              tag = sym_tag_t'(events[e][25:0]);
            end
          end
          RESET: begin
            // Expect the symbol that starts after the reset next
            rst = 1'b1;
            reset_left = int'(events[e][9:0]);
            pointer[0] = int'(events[e][25:10]);
            pointer[1] = int'(events[e][25:10]);
            $display("[%0t ns] reset for %0d cycles", $time / 1000, reset_left);
          end
          REALIGN: realign = 1'b1;
          GAIN: begin
            for (int side = 0; side < 2; side++)
              for (int p = 0; p < 4; p++) gain[side][p] = gains[8 * int'(events[e][25:0]) + 4 * side + p];
            $display("[%0t ns] gains changed at cycle %0d", $time / 1000, c);
          end
          SLOT: slot_start = 1'b1;
          default: begin
            // The timer's tag takes its link flags one cycle later
            if (use_timer) {timer_skip_cov, timer_lost_l, timer_lost_r} = events[e][2:0];
            else {tag.skip_cov, tag.lost_l, tag.lost_r} = events[e][2:0];
          end
        endcase
        e++;
      end
    end
    offset += segment_cycles(g);

    // Clear the link flags, since every sample up to the next symbol counts
    {tag.skip_cov, tag.lost_l, tag.lost_r} = 3'b000;
    {timer_skip_cov, timer_lost_l, timer_lost_r} = 3'b000;
    pause(PAUSE);
    timer_rst = 1'b1;
    use_timer = 1'b0;
  endtask

  // Sequence
  int passed = 0, failed = 0;
  int owner;
  longint latency, first_latency;

  initial begin
    load_vectors();
    $display("frontend_tb: %0d segments, %0d expected symbols from %s", segment_count, symbol_count, dir);
    tag = '0;
    symbol_start = 1'b0;
    slot_start = 1'b0;
    realign = 1'b0;
    gain[0] = '0;
    gain[1] = '0;
    pause(8);
    rst = 1'b0;

    for (int g = 0; g < segment_count; g++) play_segment(g);

    // Close every case
    for (int k = 0; k < symbol_count; k++) begin
      owner = 0;
      for (int g = 0; g < segment_count; g++)
        if (k >= first_symbol(g) && k < first_symbol(g) + symbols_of(g)) owner = segment_case(g);
      for (int side = 0; side < 2; side++) begin
        case_errors[owner] += errors[side][k];
        if (!meta[k][20] && seen[side][k] != BEATS) begin
          $display("  side %0d symbol %0d: %0d of %0d beats seen", side, k, seen[side][k], BEATS);
          case_errors[owner]++;
        end
      end
      latency = first_out[k] - longint'(meta[k][19:0]);
      $display("  symbol %0d: %0d beats, first output %0d cycles after its start, %0d and %0d errors",
               k, seen[0][k], latency, errors[0][k], errors[1][k]);

      // Hold the latency budget and keep it the same for every symbol
      if (seen[0][k] > 0 && (latency > LATENCY_LIMIT || (k > 0 && latency != first_latency))) begin
        $display("  symbol %0d: first beat %0d cycles after its start, limit %0d, first symbol %0d",
                 k, latency, LATENCY_LIMIT, first_latency);
        case_errors[case_count - 1]++;
      end
      if (k == 0) first_latency = latency;
    end
    for (int c = 0; c < case_count; c++) begin
      if (case_errors[c] == 0) begin
        passed++;
        $display("case %s: passed", case_names[c]);
      end else begin
        failed++;
        $display("case %s: FAILED, %0d errors", case_names[c], case_errors[c]);
      end
    end
    $display("unit frontend: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("frontend_tb: time-out");
    $display("unit frontend: 0 passed, 1 failed");
    $fatal(1);
  end

endmodule
