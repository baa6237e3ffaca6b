// Power meter unit testbench
`timescale 1ns / 1ps

// Pass the table path as a define, since Icarus cannot bind a parameter override here
`ifndef ROTATION_FILE
`define ROTATION_FILE "rtl/rom/rot.hex"
`endif

module meter_tb;
  import ulc_pkg::*;

  localparam int BEATS = 4 * NFFT;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_CASES = 40;
  localparam int SHOWN_ERRORS = 8;
  localparam int WORDS = 9;

  // Edges from a select to its word, as the read latency case measures them.
  // Control's meter bank takes the front end's word three edges after its
  // own select register, which leaves the meter two.
`ifdef FRONTEND
  localparam int READ_LATENCY = 3;
  localparam int READ_BUDGET = 3;
  localparam string RUN = "meter_frontend";
  localparam string PREFIX = "front end, ";
`else
  localparam int READ_LATENCY = 2;
  localparam int READ_BUDGET = 2;
  localparam string RUN = "meter";
  localparam string PREFIX = "";
`endif

  // Unit under test
  logic clk = 0;
  logic rst = 1;
  logic valid = 0;
  logic [12:0] beat = '0;
  logic [1:0] path = '0;
  logic signed [15:0] sample_i = '0, sample_q = '0;
  logic lost = 0;
  logic [1:0] bank3 = '0;
  logic [2:0] shift = 3'd4;
  logic [15:0] threshold = 16'h7FFF;
  logic snapshot = 0, clear = 0;
  logic copied;
  logic [3:0] select = '0;
  logic [31:0] word;

  always #4.069 clk = ~clk;

`ifdef FRONTEND
  // Both front ends, each with its own side's lost bit and noise on the other
  logic symbol_start = 0, realign = 0;
  logic noise_l = 0, noise_r = 0;
  sym_tag_t tag_l, tag_r;
  logic copied_r;
  logic [31:0] word_r;
  path_stream_t out_l, out_r;

  always_comb begin
    tag_l = '0;
    tag_l.bank3 = bank3;
    tag_l.lost_l = lost;
    tag_l.lost_r = noise_l;
    tag_r = tag_l;
    tag_r.lost_l = noise_r;
    tag_r.lost_r = lost;
  end

  frontend #(.ROT_FILE(`ROTATION_FILE)) side_l (
    .clk, .rst, .in_i(sample_i), .in_q(sample_q), .in_path(path), .slot_start(1'b0), .symbol_start, .realign,
    .tag(tag_l), .gain('0), .out(out_l), .side(1'b0), .meter_shift(shift),
    .meter_threshold(threshold), .meter_snapshot(snapshot), .meter_clear(clear),
    .meter_copied(copied), .meter_select(select), .meter_word(word));

  frontend #(.ROT_FILE(`ROTATION_FILE)) side_r (
    .clk, .rst, .in_i(sample_i), .in_q(sample_q), .in_path(path), .slot_start(1'b0), .symbol_start, .realign,
    .tag(tag_r), .gain('0), .out(out_r), .side(1'b1), .meter_shift(shift),
    .meter_threshold(threshold), .meter_snapshot(snapshot), .meter_clear(clear),
    .meter_copied(copied_r), .meter_select(select), .meter_word(word_r));
`else
  // The front end's meter and its filter, wired directly
  logic        total_valid, total_measured;
  logic [1:0]  total_path;
  logic [42:0] total_energy;
  logic [11:0] total_overload;

  frontend_meter dut (
    .clk, .rst, .valid, .beat, .path, .sample_i, .sample_q, .lost, .bank3, .threshold,
    .total_valid, .total_path, .total_energy, .total_overload, .total_measured);

  frontend_filter filter (
    .clk, .rst, .total_valid, .total_path, .total_energy, .total_overload, .total_measured, .shift,
    .snapshot, .clear, .copied, .select, .word);
`endif

  // Vectors
  string dir;
  logic [31:0] blocks [MAX_BLOCKS * BEATS];
  string case_names [MAX_CASES];
  int block_count, case_count;

  task automatic fail_setup(string message);
    $display("meter_tb: %s", message);
    $display("unit %s: 0 passed, 1 failed", RUN);
    $fatal(1);
  endtask

  task automatic load_vectors;
    int fd, code;
    string line;
    if (!$value$plusargs("vectors=%s", dir)) fail_setup("no +vectors= directory");
    fd = $fopen({dir, "/count.txt"}, "r");
    if (fd == 0) fail_setup({"missing ", dir, "/count.txt"});
    code = $fscanf(fd, "%d %d", block_count, case_count);
    $fclose(fd);
    if (code != 2 || block_count < 1 || block_count > MAX_BLOCKS || case_count < 1
        || case_count > MAX_CASES)
      fail_setup("count.txt is not two numbers in range");

    fd = $fopen({dir, "/cases.txt"}, "r");
    if (fd == 0) fail_setup({"missing ", dir, "/cases.txt"});
    for (int c = 0; c < case_count; c++) begin
      if ($fgets(line, fd) == 0) fail_setup("cases.txt is short");
      case_names[c] = line.substr(0, line.len() - 2);
    end
    $fclose(fd);

    blocks[block_count * BEATS - 1] = 'x;
    $readmemh({dir, "/blocks.hex"}, blocks, 0, block_count * BEATS - 1);
    if ((^blocks[block_count * BEATS - 1]) === 1'bx) fail_setup("blocks.hex is missing or short");
  endtask

  // Scoreboard
  int case_errors [MAX_CASES];
  int current_case = -1;
  int passed = 0, failed = 0;
  longint cycle = 0;
  longint last_beat_cycle = 0;
  longint copy_cycle = 0;
  int copies = 0;

  task automatic case_error(string message);
    case_errors[current_case]++;
    if (case_errors[current_case] <= SHOWN_ERRORS) $display("  %s", message);
  endtask

  // Count copied pulses, each at the edge that takes it
  always @(posedge clk) begin
    if (copied) begin
      copies++;
      copy_cycle = cycle;
      if (rst) case_error("copied during reset");
    end
  end

`ifdef FRONTEND
  // Side R must follow side L cycle by cycle
  always @(negedge clk)
    if (current_case >= 0 && (copied_r !== copied || word_r !== word))
      case_error($sformatf("sides differ: copied %b %b, word %h %h", copied, copied_r, word,
                           word_r));
`endif

  // Reads of every word while a copy runs, the select moving on each cycle
  logic watching = 0;
  logic [31:0] old_words [WORDS], new_words [WORDS];
  int watch_queue [$];
  bit seen_new [WORDS];
  int watch_reads, watch_old, watch_new;
  int watch_hold = 1, watch_offset = 0;
  longint changed_at [WORDS];
  longint earliest, latest;

  task automatic watch_check;
    int index;
    if (watch_queue.size() == READ_LATENCY) begin
      index = watch_queue.pop_front();
      watch_reads++;
      if (word === new_words[index] && !seen_new[index]) begin
        seen_new[index] = 1;
        changed_at[index] = cycle - last_beat_cycle;
      end
      if (word === new_words[index]) begin
        watch_new++;
      end else if (word === old_words[index] && !seen_new[index]) begin
        watch_old++;
      end else if (seen_new[index]) begin
        case_error($sformatf("watch: word %0d reads %h after the new word, old %h, new %h",
                             index, word, old_words[index], new_words[index]));
      end else begin
        case_error($sformatf("watch: word %0d reads %h, old %h, new %h", index, word,
                             old_words[index], new_words[index]));
      end
    end
    select = 4'((cycle / watch_hold + watch_offset) % WORDS);
    watch_queue.push_back(int'(select));
  endtask

  // Stimulus, applied just after each clock edge
  task automatic next_cycle;
    @(posedge clk);
    #0.1;
    cycle++;
    rst = 1'b0;
    valid = 1'b0;
    lost = 1'b0;
    snapshot = 1'b0;
    clear = 1'b0;
    sample_i = 16'($urandom);
    sample_q = 16'($urandom);
    beat = 13'($urandom);
    path = 2'($urandom);
`ifdef FRONTEND
    symbol_start = 1'b0;
    realign = 1'b0;
    {noise_l, noise_r} = 2'($urandom);
`endif
    if (watching) watch_check();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  // Events of the next symbol
  int event_beat [$], event_kind [$];
  longint event_value [$];

  task automatic play_symbol(int block, int symbol_bank3, int lost_first, int lost_last,
                             int cut_first);
    int reset_left;
    for (int b = 0; b < BEATS; b++) begin
      next_cycle();
      reset_left = 0;
      while (event_beat.size() > 0 && event_beat[0] == b) begin
        case (event_kind[0])
          1: {clear, snapshot} = 2'(event_value[0]);
          2: shift = 3'(event_value[0]);
          3: threshold = 16'(event_value[0]);
          4: reset_left = int'(event_value[0]);
          default: fail_setup($sformatf("event kind %0d", event_kind[0]));
        endcase
        void'(event_beat.pop_front());
        void'(event_kind.pop_front());
        void'(event_value.pop_front());
      end

      // Stop the symbol here for a reset
      if (reset_left > 0) begin
        $display("[%0t ns] reset for %0d cycles at beat %0d", $time / 1000, reset_left, b);
        rst = 1'b1;
        repeat (reset_left - 1) begin
          next_cycle();
          rst = 1'b1;
        end
        return;
      end

      valid = 1'b1;
      beat = 13'(b);
      path = 2'(b % 4);
      {sample_i, sample_q} = blocks[block * BEATS + b];
      lost = b >= lost_first && b <= lost_last;
`ifdef FRONTEND
      // Hold the link flag for whole samples, since the front end judges
      // each sample by the flag beside its path-3 word
      lost = b / 4 >= lost_first / 4 && b / 4 <= lost_last / 4;
`endif
      bank3 = b >= cut_first ? 2'd3 : 2'(symbol_bank3);
`ifdef FRONTEND
      // Start with the symbol's tag and cut it with a realign, which the
      // front end's input stage marks from the next beat on
      symbol_start = b == 0;
      realign = b > 0 && b == cut_first;
`endif
    end
    last_beat_cycle = cycle;
    if (event_beat.size() != 0) fail_setup("event beyond the last beat");
  endtask

  task automatic read_word(int index, longint expected);
    next_cycle();
    select = 4'(index);
    repeat (READ_LATENCY) next_cycle();
    if (word !== 32'(expected))
      case_error($sformatf("word %0d reads %0d (%h), expected %0d (%h)", index, word, word,
                           expected, 32'(expected)));
    next_cycle();
    if (word !== 32'(expected))
      case_error($sformatf("word %0d does not hold %h for a second cycle, reads %h", index,
                           32'(expected), word));
  endtask

  task automatic measure_latency(int first, int second, longint expected);
    int edges = 0;
    next_cycle();
    select = 4'(first);
    idle(8);
    select = 4'(second);
    while (word !== 32'(expected) && edges < 8) begin
      next_cycle();
      edges++;
    end
    if (word !== 32'(expected)) begin
      case_error($sformatf("word %0d never read %h after select %0d", second, 32'(expected),
                           second));
    end else begin
      $display("[%0t ns] word %0d follows select %0d edges after the select changes",
               $time / 1000, second, edges);
      if (edges != READ_LATENCY || edges > READ_BUDGET)
        case_error($sformatf("read latency %0d edges, testbench assumes %0d, control allows %0d",
                             edges, READ_LATENCY, READ_BUDGET));
    end
  endtask

  // Wait for the copied pulses owed since the last check, then make sure no more come
  task automatic wait_copies(int expected, int limit);
    int waited = 0;
    while ((expected == 0 || copies < expected) && waited < limit) begin
      next_cycle();
      waited++;
    end
    idle(16);
    if (copies != expected)
      case_error($sformatf("%0d copied pulses, expected %0d, within %0d cycles", copies,
                           expected, limit + 16));
    else if (expected > 0)
      $display("[%0t ns] copied, last pulse %0d cycles after the last beat", $time / 1000,
               copy_cycle - last_beat_cycle);
    copies = 0;
  endtask

  task automatic deposit(int index, longint value);
    next_cycle();
`ifdef FRONTEND
    if (index < 4) begin
      side_l.filter.overload[index] = 32'(value);
      side_r.filter.overload[index] = 32'(value);
    end else begin
      side_l.filter.symbols = 32'(value);
      side_r.filter.symbols = 32'(value);
    end
`else
    if (index < 4) filter.overload[index] = 32'(value);
    else filter.symbols = 32'(value);
`endif
    $display("[%0t ns] %s preloaded with %h", $time / 1000,
             index < 4 ? $sformatf("overload count of path %0d", index) : "symbol count",
             32'(value));
  endtask

  task automatic close_case;
    if (current_case < 0) return;
    if (case_errors[current_case] == 0) begin
      passed++;
      $display("case %s%s: passed", PREFIX, case_names[current_case]);
    end else begin
      failed++;
      $display("case %s%s: FAILED, %0d errors", PREFIX, case_names[current_case],
               case_errors[current_case]);
    end
  endtask

  // Script
  int fd, code, lines = 0, symbols = 0;
  string line, command;
  longint arg [10];

  initial begin
    load_vectors();
    $display("meter_tb: %0d blocks, %0d cases from %s", block_count, case_count, dir);
    fd = $fopen({dir, "/script.txt"}, "r");
    if (fd == 0) fail_setup({"missing ", dir, "/script.txt"});
    idle(8);

    while ($fgets(line, fd) != 0) begin
      lines++;
      // Pad the line, since Verilator's $sscanf gives -1 when the text runs out
      code = $sscanf({line, " 0 0 0 0 0 0 0 0 0 0"}, "%s %h %h %h %h %h %h %h %h %h %h", command,
                     arg[0], arg[1], arg[2], arg[3], arg[4], arg[5], arg[6], arg[7], arg[8],
                     arg[9]);
      if (code != 11) fail_setup($sformatf("script line %0d unreadable: %s", lines, line));

      case (command)
        "C": begin
          close_case();
          current_case = int'(arg[0]);
          copies = 0;
          $display("[%0t ns] case %0d: %s", $time / 1000, current_case, case_names[current_case]);
        end
        "R": begin
          repeat (int'(arg[0])) begin
            next_cycle();
            rst = 1'b1;
          end
          copies = 0;
        end
        "I": idle(int'(arg[0]));
        "K": begin
          next_cycle();
          shift = 3'(arg[0]);
        end
        "T": begin
          next_cycle();
          threshold = 16'(arg[0]);
        end
        "Q": begin
          next_cycle();
          {clear, snapshot} = 2'(arg[0]);
        end
        "E": begin
          event_beat.push_back(int'(arg[0]));
          event_kind.push_back(int'(arg[1]));
          event_value.push_back(arg[2]);
        end
        "S": begin
          if (int'(arg[0]) >= block_count) fail_setup($sformatf("script line %0d: no block %0d", lines, arg[0]));
          play_symbol(int'(arg[0]), int'(arg[1]), int'(arg[2]), int'(arg[3]), int'(arg[4]));
          symbols++;
        end
        "P": wait_copies(int'(arg[0]), int'(arg[1]));
        "W": read_word(int'(arg[0]), arg[1]);
        "M": measure_latency(int'(arg[0]), int'(arg[1]), arg[2]);
        "D": deposit(int'(arg[0]), arg[1]);
        "O": for (int w = 0; w < WORDS; w++) old_words[w] = 32'(arg[w]);
        "N": for (int w = 0; w < WORDS; w++) new_words[w] = 32'(arg[w]);
        "A": begin
          // Hold each select for a number of cycles, from an offset
          watch_hold = int'(arg[0]);
          watch_offset = int'(arg[1]);
          if (watch_hold < 1) fail_setup($sformatf("script line %0d: watch hold 0", lines));
          watch_queue = {};
          watch_reads = 0;
          watch_old = 0;
          watch_new = 0;
          for (int w = 0; w < WORDS; w++) begin
            seen_new[w] = old_words[w] === new_words[w];
            changed_at[w] = -1;
          end
          watching = 1'b1;
        end
        "Z": begin
          watching = 1'b0;
          earliest = 1 << 40;
          latest = -1;
          for (int w = 0; w < WORDS; w++) begin
            if (!seen_new[w]) case_error($sformatf("watch: word %0d never read its new value", w));
            if (changed_at[w] >= 0 && changed_at[w] < earliest) earliest = changed_at[w];
            if (changed_at[w] > latest) latest = changed_at[w];
          end
          $display("[%0t ns] %0d reads while watching, %0d old and %0d new, words changed %0d to %0d cycles after the last beat",
                   $time / 1000, watch_reads, watch_old, watch_new, earliest, latest);
        end
        default: fail_setup($sformatf("script line %0d: unknown command %s", lines, command));
      endcase
    end
    $fclose(fd);
    close_case();
    if (passed + failed != case_count) begin
      $display("meter_tb: %0d of %0d cases ran", passed + failed, case_count);
      failed += case_count - passed - failed;
    end
    $display("meter_tb: %0d script lines, %0d symbols", lines, symbols);
    $display("unit %s: %0d passed, %0d failed", RUN, passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #100ms;
    $display("meter_tb: time-out");
    $display("unit %s: 0 passed, 1 failed", RUN);
    $fatal(1);
  end

endmodule
