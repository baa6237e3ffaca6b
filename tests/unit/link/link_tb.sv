// Link receiver unit testbench
module link_tb;
  import ulc_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SLOT_SAMPLES = 15360;
  localparam int SLOT_CYCLES = 61440;
  localparam int MAX_SLOTS = 9;
  localparam int LANE_WORDS = MAX_SLOTS * SLOT_SAMPLES * 9;
  localparam int LINK_WORDS = MAX_SLOTS * SLOT_CYCLES;
  localparam longint START_CYCLE = 100;
  localparam int TRX_READ = 32'h800000;

  // Datapath half period, bit time and sample time are 390625/96, /192 and /12 ps
  function automatic longint half_period_time(longint n);
    return (n * 390625) / 96;
  endfunction

  function automatic longint bit_time(longint b);
    return (b * 390625) / 192;
  endfunction

  function automatic longint cycles_of_us(real us);
    return longint'(us * 122.88);
  endfunction

  function automatic longint at(int slot, real us);
    return START_CYCLE + longint'(slot) * SLOT_CYCLES + cycles_of_us(us);
  endfunction

  // Cases
  localparam int JOIN = 0, SPI_SHARED = 1, OFFSET = 2, CONTROL_RESET = 3, SHORT_LOSS = 4,
                 LONG_LOSS = 5, STRAY_MARKER = 6, SOFT_RESET = 7, SOFT_RESET_SPI = 8,
                 DATAPATH_RESET = 9, SPI_WORDS = 10, NARROW_EYE = 11, LATE_MARKER = 12,
                 JOIN_EDGE = 13, OFFSET_HIGH = 14, EYE_READ = 15, FRAME_CHECK = 16,
                 BAD_RUNS = 17, ROTATED_ALONE = 18, SHIFT_1 = 19, SHIFT_5 = 20, SHIFT_8 = 21,
                 SHIFT_BACK = 22, SHIFT_DATA = 23, SPI_CONFIG = 24, OFFSET_NEAR_READ = 25,
                 CASES = 26;

  string case_name [CASES];
  int    errors [CASES];
  int    checks [CASES];
  longint compared [CASES];
  bit    case_run [CASES];
  int    active = JOIN;

  initial begin
    case_name[JOIN]           = "both sides join from reset with skewed lanes and different eyes";
    case_name[SPI_SHARED]     = "SPI access while the training transaction runs, second start ignored";
    case_name[OFFSET]         = "per-side offsets, each taken at the side's next join";
    case_name[CONTROL_RESET]  = "control reset in mid-transaction and an SPI access in the first cycle after";
    case_name[SHORT_LOSS]     = "side L clock stopped for 0.5 us in mid-slot";
    case_name[LONG_LOSS]      = "side R clock stopped for 5 us in mid-slot";
    case_name[STRAY_MARKER]   = "slot marker out of place on side L";
    case_name[SOFT_RESET]     = "soft reset of link R alone in mid-traffic";
    case_name[SOFT_RESET_SPI] = "SPI access in the first cycle after the link R soft reset";
    case_name[DATAPATH_RESET] = "datapath reset in mid-traffic, slot start in the first cycle after";
    case_name[SPI_WORDS]      = "every SPI transaction is a whole word that the side should send";
    case_name[NARROW_EYE]     = "side L with a 15-tap eye on lane 3 never joins";
    case_name[LATE_MARKER]    = "offset too low sets marker_late, side R joins once it is raised";
    case_name[JOIN_EDGE]      = "zeros at every join until the marked sample leaves at 4 x offset + 4";
    case_name[OFFSET_HIGH]    = "offset 175 samples after the marker, side R waits until it is lowered";
    case_name[EYE_READ]       = "eye read-back of every lane after the join, none during and just after a soft reset";
    case_name[FRAME_CHECK]    = "one bad frame word on each side is counted once and the side stays joined";
    case_name[BAD_RUNS]       = "runs of 2, 3 and 8 bad frame words, none rotated, each counted once with data passed and the side joined";
    case_name[ROTATED_ALONE]  = "a rotated frame word alone or next to an unrotated bad word is counted and the side stays joined";
    case_name[SHIFT_1]        = "word boundary of side L shifted by 1 bit, side lost by its fill and rejoined, side R undisturbed";
    case_name[SHIFT_5]        = "word boundary of side R shifted by 5 bits, side lost by its fill and rejoined, side L undisturbed";
    case_name[SHIFT_8]        = "word boundary of side L shifted by 8 bits, side lost by its fill and rejoined, side R undisturbed";
    case_name[SHIFT_BACK]     = "word boundary of side R shifted back by 3 bits, side lost by its fill and rejoined, side L undisturbed";
    case_name[SHIFT_DATA]     = "no sample with a shifted word boundary is passed or counted as data of a joined side";
    case_name[SPI_CONFIG]     = "SPI length and divider written during a transaction keep its 24 bits and SCLK rate, the next one takes them";
    case_name[OFFSET_NEAR_READ] = "offset written 1 before and 1 and 2 cycles after a rejoin's read time, side R joins on one offset and stays joined";
  end

  function automatic void fail(int id, string text);
    errors[id]++;
    if (errors[id] <= 12) $display("  error [%0s] %0s", case_name[id], text);
  endfunction

  function automatic void check(int id, bit ok, string text);
    checks[id]++;
    if (!ok) fail(id, text);
  endfunction

  // Clocks
  logic   clk = 0;
  logic   control_clk = 0;
  longint cycle = -1;

  initial begin
    longint n = 0;
    forever begin
      n++;
      #(half_period_time(n) - $time);
      if (!clk) cycle++;
      clk = !clk;
    end
  end

  initial begin
    longint n = 0;
    forever begin
      n++;
      #(2 * half_period_time(n) + 1500 - $time);
      control_clk = !control_clk;
    end
  end

  // Unit under test
  logic                    rst = 1;
  logic                    control_rst = 1;
  logic [1:0]              pad_clk = '0;
  logic [1:0][8:0]         pins = '0;
  logic [1:0]              link_frame;
  logic [1:0][7:0]         link_data;
  logic [1:0]              soft_rst = '0;
  logic                    slot_start = 0;
  logic [1:0][9:0]         offset;
  logic signed [1:0][15:0] out_i;
  logic signed [1:0][15:0] out_q;
  logic [1:0][1:0]         out_path;
  logic [1:0][2:0]         state;
  logic [1:0]              clock_present;
  logic [1:0]              marker_late;
  logic [1:0][8:0]         lanes_aligned;
  logic [1:0]              joined;
  logic [1:0]              lost;
  logic [1:0]              rejoined;
  logic [1:0][5:0]         spi_length = {6'd24, 6'd24};
  logic [1:0][3:0]         spi_divider = {4'd3, 4'd3};
  logic [1:0][31:0]        train_on = {32'h000A01, 32'h000A01};
  logic [1:0][31:0]        train_off = {32'h000A00, 32'h000A00};
  logic [1:0]              spi_start = '0;
  logic [1:0][31:0]        spi_data = '0;
  logic [1:0]              spi_busy;
  logic [1:0]              spi_done;
  logic [1:0][31:0]        spi_received;
  logic [1:0]              trx_sclk;
  logic [1:0]              trx_mosi;
  logic [1:0]              trx_cs_n;
  logic [1:0]              trx_miso = '0;
  logic [1:0]              frame_error;
  logic [1:0]              eye_request = '0;
  logic [3:0]              eye_lane = '0;
  logic [1:0]              eye_done;
  logic [1:0][15:0]        eye_value;
  logic [1:0]              eye_up;

  for (genvar s = 0; s < 2; s++) begin : pin
    assign link_data[s] = pins[s][7:0];
    assign link_frame[s] = pins[s][8];
  end

  link_receiver dut (
    .clk, .rst, .control_clk, .control_rst,
    .link_clk(pad_clk), .link_frame, .link_data, .soft_rst,
    .slot_start, .offset,
    .out_i, .out_q, .out_path,
    .state, .clock_present, .marker_late, .lanes_aligned, .joined, .lost, .rejoined,
    .spi_length, .spi_divider, .train_on, .train_off, .spi_start, .spi_data,
    .spi_busy, .spi_done, .spi_received,
    .frame_error, .eye_request, .eye_lane, .eye_done, .eye_value, .eye_up,
    .trx_sclk, .trx_mosi, .trx_cs_n, .trx_miso);

  // Vectors
  string      folder;
  string      run;
  logic [15:0] lanes_l [LANE_WORDS];
  logic [15:0] lanes_r [LANE_WORDS];
  logic [33:0] expect_l [LINK_WORDS];
  logic [33:0] expect_r [LINK_WORDS];
  int          slot_count;

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Transceiver timing per side: bit grid phase, marker delay after the
  // slot start, lane skews in quarter bits (frame lane last) and the delay
  // from CS_N rising to the new pattern
  longint grid_phase [2] = '{777, 1913};
  longint marker_delay [2] = '{450_000, 800_000};
  int     skew_quarters [2][9] = '{'{1, 5, 11, 15, 20, 25, 29, 31, 16},
                                   '{29, 23, 3, 12, 9, 24, 4, 19, 16}};
  longint pattern_delay [2] = '{2_000_000, 9_000_000};
  longint first_sample [2];
  longint outage_from [2] = '{-1, -1};
  longint outage_to [2] = '{-1, -1};
  event   outage_event [2];
  logic   nominal_clk [2] = '{0, 0};

  // Rising edge of the forwarded clock at or after a time
  function automatic longint next_rise(int s, longint after);
    longint b;
    b = ((after - grid_phase[s]) * 192) / 390625;
    b = b - (b % 2);
    while (grid_phase[s] + bit_time(b) + 390625 / 384 < after) b += 2;
    return grid_phase[s] + bit_time(b) + 390625 / 384;
  endfunction

  // Training switches, as first sample and mode
  longint switch_sample [2][$];
  bit     switch_mode [2][$];

  function automatic bit training_at(int s, longint m);
    for (int k = switch_sample[s].size() - 1; k >= 0; k--)
      if (switch_sample[s][k] <= m) return switch_mode[s][k];
    return 0;
  endfunction

  // Frame-lane bits flipped, by sample
  logic [15:0] frame_flip [2][longint];

  function automatic logic [15:0] lane_word(int s, int lane, longint m);
    longint index;
    logic [15:0] flip;
    if (training_at(s, m)) return TRAIN_WORD;
    index = m * 9 + lane;
    flip = lane == 8 && frame_flip[s].exists(m) ? frame_flip[s][m] : 16'h0000;
    if (m >= 0 && index < longint'(slot_count) * SLOT_SAMPLES * 9)
      return (s == 0 ? lanes_l[index] : lanes_r[index]) ^ flip;
    if (lane != 8) return '0;
    return ((m % SLOT_SAMPLES) + SLOT_SAMPLES) % SLOT_SAMPLES == 0 ? MARKER_WORD : FRAME_WORD;
  endfunction

  // Bits dropped (positive) or sent twice (negative) from a bit on, the same
  // on every lane of the side
  longint slip_from [2][$];
  int     slip_bits [2][$];

  function automatic longint stream_bit(int s, longint b);
    longint position;
    position = b;
    foreach (slip_from[s][k]) if (b >= slip_from[s][k]) position += slip_bits[s][k];
    return position;
  endfunction

  // Place sample 0 of each side's slot 0 at the marker delay after the slot start
  initial begin
    longint slot_time;
    slot_time = half_period_time(2 * START_CYCLE + 1);
    for (int s = 0; s < 2; s++)
      first_sample[s] = ((slot_time + marker_delay[s] - grid_phase[s]) * 12 + 390624) / 390625;
  end

  // Drive the lanes MSB first, each with its own skew
  for (genvar s = 0; s < 2; s++) begin : transceiver
    for (genvar n = 0; n < 9; n++) begin : lane
      initial begin
        longint      b;
        longint      position;
        longint      word_index;
        logic [15:0] word;
        longint      skew;
        skew = (longint'(skew_quarters[s][n]) * 390625) / 768;
        b = 0;
        word_index = -1;
        word = '0;
        #1;
        forever begin
          #(grid_phase[s] + bit_time(b) + skew - $time);
          position = stream_bit(s, b);
          if (position / 16 != word_index) begin
            word_index = position / 16;
            word = lane_word(s, n, word_index - first_sample[s]);
          end
          pins[s][n] = word[15 - (position % 16)];
          b++;
        end
      end
    end

    // Forwarded clock, rising in the middle of every even bit
    initial begin
      longint b;
      b = 0;
      #1;
      forever begin
        #(grid_phase[s] + bit_time(b) + 390625 / 384 - $time);
        nominal_clk[s] = (b % 2 == 0);
        if ($time >= outage_from[s] && $time < outage_to[s]) pad_clk[s] = 1'b0;
        else pad_clk[s] = nominal_clk[s];
        b++;
      end
    end

    // Cut the clock and bring it back part way through a high phase
    initial begin
      forever begin
        @(outage_event[s]);
        #(outage_from[s] - $time);
        pad_clk[s] = 1'b0;
        #(outage_to[s] - $time);
        pad_clk[s] = nominal_clk[s];
      end
    end
  end

  // Transceiver SPI slaves. Register 0x0A bit 0 selects the training
  // pattern, register 0x00 reads the chip number.
  logic [7:0] chip_number [2] = '{8'h3C, 8'hC5};
  longint     spi_time [2][$];
  int         spi_bits [2][$];
  logic [23:0] spi_word [2][$];
  bit         abort_allowed [2] = '{0, 0};
  longint     user_words [2][$];
  longint     spi_fastest [2][$];
  longint     spi_slowest [2][$];
  int         short_length [2] = '{0, 0};
  logic [15:0] short_word [2];

  for (genvar s = 0; s < 2; s++) begin : slave
    initial begin
      int          count;
      logic [23:0] word;
      logic [23:0] reply;
      longint      last_rise;
      longint      period;
      longint      fastest;
      longint      slowest;
      forever begin
        @(negedge trx_cs_n[s]);
        count = 0;
        word = '0;
        reply = '0;
        fastest = -1;
        slowest = -1;
        trx_miso[s] = 1'b0;
        while (trx_cs_n[s] === 1'b0) begin
          @(posedge trx_sclk[s] or posedge trx_cs_n[s]);
          if (trx_cs_n[s] !== 1'b0) break;

          // Time the SCLK periods of the transaction
          if (count > 0) begin
            period = longint'($time) - last_rise;
            if (fastest < 0 || period < fastest) fastest = period;
            if (period > slowest) slowest = period;
          end
          last_rise = longint'($time);
          word = {word[22:0], trx_mosi[s]};
          count++;
          if (count == 16) reply = {16'h0, word[15] ? chip_number[s] : 8'h00};
          @(negedge trx_sclk[s] or posedge trx_cs_n[s]);
          if (trx_cs_n[s] !== 1'b0) break;
          #5000;
          if (count < 24) trx_miso[s] = reply[23 - count];
        end
        trx_miso[s] = 1'b0;
        spi_time[s].push_back($time);
        spi_bits[s].push_back(count);
        spi_word[s].push_back(word);
        spi_fastest[s].push_back(fastest);
        spi_slowest[s].push_back(slowest);
        note($sformatf("transceiver %s: SPI %0d bits, word %06h", s ? "R" : "L", count, word));
        word_check(s, count, word);
      end
    end
  end

  // Take training on and off, and judge each word against what the side may send
  function automatic void word_check(int s, int count, logic [23:0] word);
    longint effective;
    longint m;
    bit     expected;
    if (count != 24 && count == short_length[s]) begin
      check(SPI_CONFIG, word[15:0] == short_word[s],
            $sformatf("side %0d: %0d-bit word %04h, expected %04h", s, count, word[15:0], short_word[s]));
      return;
    end
    if (count != 24) begin
      check(abort_allowed[s] ? CONTROL_RESET : SPI_WORDS, abort_allowed[s],
            $sformatf("side %0d: transaction of %0d bits", s, count));
      return;
    end
    expected = word == train_on[s][23:0] || word == train_off[s][23:0];
    foreach (user_words[s][k]) if (user_words[s][k] == longint'(word)) expected = 1;
    check(SPI_WORDS, expected, $sformatf("side %0d: unexpected word %06h", s, word));
    if (word[23] || word[22:8] != 15'h0A) return;
    effective = $time + pattern_delay[s];
    m = ((effective - grid_phase[s]) * 12 + 390624) / 390625 - first_sample[s];
    switch_sample[s].push_back(m);
    switch_mode[s].push_back(word[0]);
    note($sformatf("transceiver %s: %s from sample %0d", s ? "R" : "L",
                   word[0] ? "training pattern" : "data", m));
  endfunction

  // Slot starts on the timer grid, withheld while the datapath is in reset
  logic   rst_next = 1;
  longint last_slot_start = -1;
  bit     path_valid [2] = '{0, 0};

  always @(posedge clk) begin
    slot_start <= !rst_next && cycle >= START_CYCLE && (cycle - START_CYCLE) % SLOT_CYCLES == 0;
  end

  // Events seen at the outputs
  int     frame_error_count [2] = '{0, 0};
  int     lost_count [2] = '{0, 0};
  int     join_count [2] = '{0, 0};
  int     rejoin_count [2] = '{0, 0};
  longint lost_cycle [2] = '{-1, -1};
  longint join_cycle [2] = '{-1, -1};
  int     join_offset [2];
  int     offset_before [2] = '{-1, -1};
  bit     join_first_ok [2];
  longint join_first_cycle [2] = '{-1, -1};
  int     max_state [2] = '{0, 0};
  logic [8:0] aligned_seen [2][$];
  int     state_trace [2][$];

  // Bad frame words seen at the outputs, by sample, while the count is watched
  bit     watch_count [2] = '{0, 0};
  int     counted [2][longint];
  int     stray_counts [2] = '{0, 0};

  // Case that takes each side's output mismatches, the active case when -1
  int     data_case [2] = '{-1, -1};

  // Expected stream per side
  bit     live [2] = '{0, 0};
  longint live_from [2];
  longint origin [2];
  longint zero_after [2] = '{-1, -1};

  function automatic logic [33:0] expected_word(int s, longint g);
    if (g < 0 || g >= longint'(slot_count) * SLOT_CYCLES) return '0;
    return s == 0 ? expect_l[g] : expect_r[g];
  endfunction

  always @(negedge clk) begin
    if (slot_start) last_slot_start = cycle;
    for (int s = 0; s < 2; s++) begin
      logic [33:0] expected;
      longint      g;
      bit          exact;
      bit          zero;
      int          id;

      // Track the state and the strobes
      if (int'(state[s]) > max_state[s]) max_state[s] = int'(state[s]);
      if (aligned_seen[s].size() == 0 || aligned_seen[s][$] != lanes_aligned[s])
        aligned_seen[s].push_back(lanes_aligned[s]);
      if (state_trace[s].size() == 0 || state_trace[s][$] != int'(state[s]))
        state_trace[s].push_back(int'(state[s]));
      if (rejoined[s]) rejoin_count[s]++;
      if (frame_error[s]) begin
        frame_error_count[s]++;
        note($sformatf("side %s: bad frame word counted", s ? "R" : "L"));
        if (watch_count[s]) begin
          g = cycle - origin[s];
          if (live[s] && cycle >= live_from[s] && g % 4 == 0) begin
            if (counted[s].exists(g / 4)) counted[s][g / 4]++;
            else counted[s][g / 4] = 1;
          end else begin
            stray_counts[s]++;
            note($sformatf("side %s: count strobe at cycle %0d is on no path-0 word", side_name(s), cycle));
          end
        end
      end
      if (rejoined[s] && !joined[s]) fail(active, $sformatf("side %0d: rejoin strobe alone", s));
      if (lost[s]) begin
        lost_count[s]++;
        lost_cycle[s] = cycle;
        zero_after[s] = cycle;
        note($sformatf("side %s lost", s ? "R" : "L"));
      end
      if (joined[s]) begin
        longint read_time;
        join_count[s]++;
        join_cycle[s] = cycle;
        join_offset[s] = int'(offset[s]);

        // Take the offset written just before the join if the side joined on it
        if (offset_before[s] >= 0 && cycle >= last_slot_start + 4 * longint'(offset_before[s])
            && cycle < last_slot_start + 4 * longint'(offset_before[s]) + 4)
          join_offset[s] = offset_before[s];
        offset_before[s] = -1;
        read_time = last_slot_start + 4 * longint'(join_offset[s]);
        live[s] = 1;
        live_from[s] = read_time + 4;
        origin[s] = START_CYCLE + 4 * longint'(join_offset[s]) + 4;
        join_first_cycle[s] = live_from[s];
        data_case[s] = -1;
        note($sformatf("side %s joined, %0d cycles after the slot start, offset %0d",
                       s ? "R" : "L", cycle - last_slot_start, join_offset[s]));
        check(active, last_slot_start >= 0 && cycle >= read_time && cycle < live_from[s],
              $sformatf("side %0d: join strobe at cycle %0d, read time %0d", s, cycle, read_time));
      end

      // Compare every output with the model's word or with zero
      id = data_case[s] >= 0 ? data_case[s] : active;
      if (rst && live[s]) zero_after[s] = cycle;
      zero = out_i[s] == 0 && out_q[s] == 0;
      if (live[s] && cycle >= live_from[s]) begin
        g = cycle - origin[s];
        expected = expected_word(s, g);
        exact = out_i[s] == expected[33:18] && out_q[s] == expected[17:2];
        if (cycle == join_first_cycle[s]) join_first_ok[s] = exact && expected[1] && expected[0];
        compared[id]++;
        if (!(exact || cycle == zero_after[s] && zero))
          fail(id, $sformatf("side %0d cycle %0d word %0d (slot %0d sample %0d path %0d): %04h %04h, expected %04h %04h",
                                 s, cycle, g, g / SLOT_CYCLES, (g % SLOT_CYCLES) / 4, g % 4,
                                 out_i[s], out_q[s], expected[33:18], expected[17:2]));
      end else if (live[s]) begin
        compared[JOIN_EDGE]++;
        if (!zero)
          fail(JOIN_EDGE, $sformatf("side %0d cycle %0d: %04h %04h, %0d cycles after the slot start",
                                    s, cycle, out_i[s], out_q[s], cycle - last_slot_start));
      end else begin
        compared[id]++;
        if (!zero)
          fail(id, $sformatf("side %0d cycle %0d: %04h %04h while not joined", s, cycle,
                                 out_i[s], out_q[s]));
      end
      if (lost[s] || rst) live[s] = 0;

      // Check the path index against the slot start in every state
      if (rst) path_valid[s] = 0;
      if (path_valid[s]) begin
        checks[active]++;
        if (out_path[s] != 2'((cycle - last_slot_start) % 4))
          fail(active, $sformatf("side %0d cycle %0d: path %0d, %0d cycles after the slot start",
                                 s, cycle, out_path[s], cycle - last_slot_start));
      end
      if (slot_start && !rst) path_valid[s] = 1;
    end
  end

  // Drive 100 ps after each edge, because Verilator runs a non-blocking
  // assignment in a task as a blocking one
  task automatic wait_cycle(longint n);
    while (cycle < n) @(posedge clk);
    #100;
  endtask

  task automatic control_cycles(int n);
    repeat (n) @(posedge control_clk);
    #100;
  endtask

  function automatic string side_name(int s);
    return s ? "R" : "L";
  endfunction

  function automatic void note(string text);
    $display("[%0.3f us] %0s", $time / 1.0e6, text);
    $fflush();
  endfunction

  function automatic void begin_case(int id);
    active = id;
    case_run[id] = 1;
    note($sformatf("case %0s", case_name[id]));
  endfunction

  // Eye windows and the taps that the alignment chose
  int eye_first [2][9];
  int eye_last [2][9];
  int tap [2][9];

  for (genvar s = 0; s < 2; s++) begin : eye
    for (genvar n = 0; n < 9; n++) begin : lane
      always @(negedge clk) begin
        eye_first[s][n] = dut.side[s].link.capture.lane[n].delay.eye_first;
        eye_last[s][n] = dut.side[s].link.capture.lane[n].delay.eye_last;
        tap[s][n] = dut.side[s].link.capture.lane[n].delay.tap;
      end
    end
  end

  // Check that a lane's own eye setting reached its DELAYF model
  task automatic check_eye(int id, int s, int n);
    string text;
    int    first;
    int    last;
    first = -1;
    last = -1;
    if ($value$plusargs($sformatf("eye_link_tb.dut.side[%0d].link.capture.lane[%0d].delay=%%s", s, n), text))
      void'($sscanf(text, "%d:%d", first, last));
    check(id, first >= 0 && first == eye_first[s][n] && last == eye_last[s][n],
          $sformatf("side %0d lane %0d: eye %0d to %0d in the model, %0d to %0d asked", s, n,
                    eye_first[s][n], eye_last[s][n], first, last));
  endtask

  task automatic check_centered(int id, int s);
    for (int n = 0; n < 9; n++) begin
      int middle = (eye_first[s][n] + eye_last[s][n]) / 2;
      check(id, tap[s][n] >= middle - 1 && tap[s][n] <= middle + 1,
            $sformatf("side %0d lane %0d: tap %0d, eye %0d to %0d", s, n, tap[s][n],
                      eye_first[s][n], eye_last[s][n]));
    end
  endtask

  // Ask a side for one lane's eye on the control clock, as control does
  task automatic read_eye(int s, int n, output logic [15:0] value, output bit answered);
    answered = 0;
    value = '0;
    eye_lane = 4'(n);
    eye_request[s] = 1'b1;
    control_cycles(1);
    eye_request[s] = 1'b0;
    for (int k = 0; k < 32 && !answered; k++) begin
      @(negedge control_clk);
      if (eye_done[s]) begin
        answered = 1;
        value = eye_value[s];
      end
    end

    // Leave the handshake time to return to idle, as QSPI word times do
    control_cycles(16);
  endtask

  // Check every lane's eye against the DELAYF model's tap and eye window
  task automatic check_eye_registers(int s);
    for (int n = 0; n < 9; n++) begin
      logic [15:0] value;
      bit          answered;
      int          run;
      read_eye(s, n, value, answered);
      run = (eye_last[s][n] > 127 ? 127 : eye_last[s][n]) - (eye_first[s][n] < 0 ? 0 : eye_first[s][n]) + 1;
      check(EYE_READ, answered && value[15] && int'(value[14:7]) == run && int'(value[6:0]) == tap[s][n],
            $sformatf("side %0d lane %0d: answered %0d, valid %0d, run %0d, tap %0d, expected run %0d, tap %0d",
                      s, n, answered, value[15], value[14:7], value[6:0], run, tap[s][n]));
    end
  endtask

  // Start one SPI transaction from the control side, in the cycle after the call
  task automatic spi_send(int s, logic [31:0] data, bit remember);
    spi_start[s] = 1'b1;
    spi_data[s] = data;
    if (remember) user_words[s].push_back(longint'(data));
    control_cycles(1);
    spi_start[s] = 1'b0;
    @(negedge control_clk);
  endtask

  // Wait for a user transaction to end and check what came back
  task automatic spi_finish(int id, int s, int limit_us, logic [31:0] reply);
    longint limit;
    limit = $time + longint'(limit_us) * 1_000_000;
    while (!spi_done[s] && $time < limit) @(negedge control_clk);
    check(id, spi_done[s], $sformatf("side %0d: SPI transaction not done", s));
    check(id, spi_received[s] == reply, $sformatf("side %0d: received %08h, expected %08h",
                                                  s, spi_received[s], reply));
    @(negedge control_clk);
    check(id, !spi_busy[s], $sformatf("side %0d: busy after done", s));
  endtask

  function automatic int spi_count(int s);
    return spi_word[s].size();
  endfunction

  // Check one loss within its bound
  task automatic expect_loss(int id, int s, longint from, longint latest);
    check(id, lost_count[s] == 1 && lost_cycle[s] >= from && lost_cycle[s] <= latest,
          $sformatf("side %0d: %0d losses, last at cycle %0d, expected one in %0d to %0d",
                    s, lost_count[s], lost_cycle[s], from, latest));
    if (lost_count[s] >= 1)
      note($sformatf("side %s declared lost %0d cycles after the fault", side_name(s),
                     lost_cycle[s] - from));
  endtask

  task automatic expect_rejoin(int id, int s, int slot, longint back, bit after_loss);
    longint read_time;
    int     trace;
    read_time = at(slot, 0) + 4 * longint'(offset[s]);
    check(id, join_count[s] == 1 && join_cycle[s] >= read_time && join_cycle[s] <= read_time + 4,
          $sformatf("side %0d: %0d joins, last at cycle %0d, expected one at the read time %0d of slot %0d",
                    s, join_count[s], join_cycle[s], read_time, slot));
    if (back >= 0) check(id, join_cycle[s] - back <= cycles_of_us(627.0),
          $sformatf("side %0d: rejoined %0.1f us after the clock returned", s,
                    (join_cycle[s] - back) / 122.88));
    check(id, rejoin_count[s] == (after_loss ? 1 : 0),
          $sformatf("side %0d: %0d rejoin strobes", s, rejoin_count[s]));
    trace = state_trace[s].size();
    check(id, trace >= 4 && state_trace[s][trace - 4] == 1 && state_trace[s][trace - 3] == 2
              && state_trace[s][trace - 2] == 3 && state_trace[s][trace - 1] == 4,
          $sformatf("side %0d: states %p", s, state_trace[s]));
    check(id, state[s] == 3'd4 && !marker_late[s] && lanes_aligned[s] == 9'h1FF,
          $sformatf("side %0d: state %0d, marker_late %0d, lanes %03h", s, state[s],
                    marker_late[s], lanes_aligned[s]));
  endtask

  task automatic clear_events();
    state_trace[0] = '{};
    state_trace[1] = '{};
    lost_count = '{0, 0};
    join_count = '{0, 0};
    rejoin_count = '{0, 0};
  endtask

  // Stop one forwarded clock and return with the side rejoined
  task automatic outage(int id, int s, int slot, real start_us, real length_us);
    longint from;
    longint back;
    longint fell;
    int     earlier;
    real    train_after;
    real    data_after;
    begin_case(id);
    train_after = -1.0;
    data_after = -1.0;
    clear_events();
    wait_cycle(at(slot, start_us));
    outage_from[s] = next_rise(s, $time) + 1000;
    outage_to[s] = next_rise(s, outage_from[s] + longint'(length_us * 1.0e6)) + 1500;
    -> outage_event[s];
    #(outage_from[s] - $time);
    from = cycle;
    note($sformatf("side %s forwarded clock stopped for %0.1f us", side_name(s), length_us));

    // Watch the clock flag through the outage
    fell = -1;
    while ($time < outage_to[s]) begin
      @(negedge clk);
      if (!clock_present[s] && fell < 0) fell = cycle;
    end
    back = cycle;

    // Allow 1 us of silence (123 cycles) and the synchronizer for the clock flag
    if (length_us > 1.0)
      check(id, fell >= 0 && fell <= from + 123 + 4,
            $sformatf("side %0d: clock flag cleared %0d cycles after the stop", s, fell - from));
    else
      check(id, fell < 0, $sformatf("side %0d: clock flag cleared by a %0.1f us stop", s, length_us));
    expect_loss(id, s, from, from + 11);
    wait_cycle(back + cycles_of_us(2.0));
    check(id, state[s] == 3'd0 && clock_present[s],
          $sformatf("side %0d: state %0d, clock %0d after the return", s, state[s], clock_present[s]));

    // Expect the join at the next slot marker
    earlier = spi_count(s);
    wait_cycle(at(slot + 1, 20.0));
    expect_rejoin(id, s, slot + 1, back, 1);

    // Bound the training words by the worst cases of the rejoin steps. The
    // training word comes after step 1 (16 windows, the first possibly
    // partial) and by the end of step 3, the data word by the end of the
    // off transaction in step 7.
    for (int k = earlier; k < spi_count(s); k++) begin
      real after;
      after = (spi_time[s][k] - outage_to[s]) / 1.0e6;
      if (spi_word[s][k] == train_on[s][23:0] && train_after < 0) train_after = after;
      if (spi_word[s][k] == train_off[s][23:0]) data_after = after;
    end
    note($sformatf("side %s: training word after %0.1f us, data word after %0.1f us",
                   side_name(s), train_after, data_after));
    check(id, train_after >= 15.0 && train_after <= 24.2,
          $sformatf("side %0d: training word %0.1f us after the clock returned", s, train_after));
    check(id, data_after >= train_after && data_after <= 115.1,
          $sformatf("side %0d: data word %0.1f us after the clock returned", s, data_after));
    check(id, lost_count[1 - s] == 0 && join_count[1 - s] == 0,
          $sformatf("side %0d disturbed: %0d losses", 1 - s, lost_count[1 - s]));
  endtask

  // Main run
  task automatic main_run();
    longint from;
    int     earlier;
    bit     busy_held;

    offset[0] = 10'd64;
    offset[1] = 10'd72;

    // Leave reset
    begin_case(JOIN);
    case_run[OFFSET] = 1;
    case_run[SPI_WORDS] = 1;
    case_run[JOIN_EDGE] = 1;
    control_cycles(10);
    control_rst = 0;
    wait_cycle(20);
    rst = 0;
    rst_next = 0;

    // Start a transaction of ours while side L sends the training word
    begin_case(SPI_SHARED);
    @(negedge trx_cs_n[0]);
    earlier = spi_count(0);
    control_cycles(4);
    spi_send(0, TRX_READ, 1);
    check(SPI_SHARED, spi_busy[0], "busy not set by the start");
    control_cycles(3);
    spi_start[0] = 1'b1;
    control_cycles(1);
    spi_start[0] = 1'b0;
    busy_held = 1;
    from = cycle;
    while (!spi_done[0] && cycle < from + cycles_of_us(20.0)) begin
      @(negedge control_clk);
      if (!spi_busy[0] && !spi_done[0]) busy_held = 0;
    end
    check(SPI_SHARED, spi_done[0], "our transaction did not end within 20 us");
    check(SPI_SHARED, busy_held, "busy fell before the transaction ended");
    check(SPI_SHARED, spi_received[0] == 32'h3C, $sformatf("received %08h", spi_received[0]));
    control_cycles(4);
    check(SPI_SHARED, spi_count(0) == earlier + 2
                      && spi_word[0][earlier] == train_on[0][23:0]
                      && spi_word[0][earlier + 1] == TRX_READ[23:0],
          $sformatf("%0d transactions after the training word", spi_count(0) - earlier));
    earlier = spi_count(0);
    #20_000_000;
    for (int k = earlier; k < spi_count(0); k++)
      check(SPI_SHARED, spi_word[0][k] != TRX_READ[23:0], "the start while busy was sent");

    // Both sides join at the marker of slot 1
    active = JOIN;
    wait_cycle(at(1, 20.0));
    for (int s = 0; s < 2; s++) begin
      expect_rejoin(JOIN, s, 1, 0, 0);
      check(JOIN, lost_count[s] == 0, $sformatf("side %0d lost", s));
      check_centered(JOIN, s);
      for (int n = 0; n < 9; n++) check_eye(JOIN, s, n);
    end
    case_run[EYE_READ] = 1;
    for (int s = 0; s < 2; s++) check_eye_registers(s);

    // Flip one frame-lane bit on each side late in slot 1
    case_run[FRAME_CHECK] = 1;
    frame_flip[0][SLOT_SAMPLES + 12288] = 16'h0010;
    frame_flip[1][SLOT_SAMPLES + 12902] = 16'h0010;
    check(OFFSET, join_offset[1] == 72 && join_first_ok[1] && join_offset[0] == 64 && join_first_ok[0],
          $sformatf("first words at offsets %0d, %0d: %0d, %0d", join_offset[0], join_offset[1],
                    join_first_ok[0], join_first_ok[1]));

    // Control reset while side L shifts a word of ours
    wait_cycle(at(1, 300.0));
    begin_case(CONTROL_RESET);
    clear_events();
    earlier = spi_count(0);
    spi_send(0, 32'h000B11, 1);
    #1_500_000;
    abort_allowed[0] = 1;
    control_cycles(1);
    control_rst = 1;
    control_cycles(3);
    check(CONTROL_RESET, trx_cs_n[0] && !spi_busy[0], "SPI still active in the control reset");
    spi_send(1, TRX_READ, 0);
    control_cycles(60);
    control_rst = 0;
    spi_send(0, TRX_READ, 1);
    check(CONTROL_RESET, spi_busy[0], "start in the first cycle after the reset not taken");
    spi_finish(CONTROL_RESET, 0, 10, 32'h3C);
    abort_allowed[0] = 0;
    control_cycles(8);
    check(CONTROL_RESET, spi_count(0) == earlier + 2 && spi_bits[0][earlier] < 24
                         && spi_word[0][earlier + 1] == TRX_READ[23:0],
          $sformatf("side L: %0d transactions", spi_count(0) - earlier));
    check(CONTROL_RESET, spi_count(1) == 2, $sformatf("side R: %0d transactions", spi_count(1)));
    wait_cycle(at(1, 320.0));
    check(CONTROL_RESET, lost_count[0] == 0 && lost_count[1] == 0 && state[0] == 3'd4 && state[1] == 3'd4,
          "a side was disturbed");
    earlier = lost_count[0] + lost_count[1];
    wait_cycle(at(2, 90.0));
    check(FRAME_CHECK, frame_error_count[0] == 1 && frame_error_count[1] == 1,
          $sformatf("bad frame words counted %0d, %0d", frame_error_count[0], frame_error_count[1]));
    check(FRAME_CHECK, lost_count[0] + lost_count[1] == earlier && state[0] == 3'd4 && state[1] == 3'd4,
          "a side was lost after its bad frame word");
    spi_config_change();

    // Write a new offset for side L while it is joined
    wait_cycle(at(2, 100.0));
    offset[0] = 10'd60;
    note("side L offset set to 60 while joined");

    // Short and long clock losses
    outage(SHORT_LOSS, 0, 2, 200.0, 0.5);
    check(OFFSET, join_offset[0] == 60 && join_first_ok[0],
          $sformatf("side L rejoined at offset %0d, first word %0d", join_offset[0], join_first_ok[0]));
    outage(LONG_LOSS, 1, 3, 150.0, 5.0);

    // A stray marker on side L in slot 4
    begin_case(STRAY_MARKER);
    clear_events();
    from = at(4, 0) + 4 * longint'(offset[0]) + 4 * 7000;
    wait_cycle(from + 200);
    expect_loss(STRAY_MARKER, 0, from, from + 8);
    wait_cycle(at(5, 20.0));
    expect_rejoin(STRAY_MARKER, 0, 5, from, 1);
    check(STRAY_MARKER, lost_count[1] == 0 && join_count[1] == 0, "side R disturbed");

    // Soft reset of link R, a new offset, and our access at its end
    wait_cycle(at(5, 100.0));
    begin_case(SOFT_RESET);
    clear_events();
    control_cycles(1);
    soft_rst[1] = 1;
    from = cycle;
    control_cycles(60);
    offset[1] = 10'd66;
    control_cycles(63);
    check(SOFT_RESET, state[1] == 3'd0, $sformatf("side R in state %0d during its reset", state[1]));
    check(EYE_READ, !eye_up[1], "side R eye read-back up during its soft reset");
    earlier = spi_count(1);
    soft_rst[1] = 0;
    spi_send(1, TRX_READ, 1);
    check(EYE_READ, !eye_up[1], "side R eye read-back up in the first cycle after its soft reset");
    active = SOFT_RESET_SPI;
    case_run[SOFT_RESET_SPI] = 1;
    check(SOFT_RESET_SPI, spi_busy[1], "start in the first cycle after the reset not taken");
    spi_finish(SOFT_RESET_SPI, 1, 10, 32'hC5);
    control_cycles(8);
    check(SOFT_RESET_SPI, spi_count(1) == earlier + 1 && spi_word[1][earlier] == TRX_READ[23:0]
                          && spi_time[1][earlier] < $time,
          $sformatf("side R: %0d transactions", spi_count(1) - earlier));
    active = SOFT_RESET;
    expect_loss(SOFT_RESET, 1, from, from + cycles_of_us(1.0));
    wait_cycle(at(6, 20.0));
    expect_rejoin(SOFT_RESET, 1, 6, from, 1);
    check(SOFT_RESET, lost_count[0] == 0 && join_count[0] == 0, "side L disturbed");
    check_eye_registers(1);
    check(OFFSET, join_offset[1] == 66 && join_first_ok[1],
          $sformatf("side R rejoined at offset %0d, first word %0d", join_offset[1], join_first_ok[1]));

    // Datapath reset to the last cycle earlier slot 7
    wait_cycle(at(6, 490.0));
    begin_case(DATAPATH_RESET);
    clear_events();
    rst = 1;
    rst_next = 1;
    wait_cycle(at(6, 495.0));
    check(DATAPATH_RESET, state[0] == 3'd0 && state[1] == 3'd0,
          $sformatf("states %0d, %0d in the datapath reset", state[0], state[1]));
    wait_cycle(at(7, 0) - 1);
    rst_next = 0;
    wait_cycle(at(7, 0));
    rst = 0;
    wait_cycle(at(8, 20.0));
    for (int s = 0; s < 2; s++) expect_rejoin(DATAPATH_RESET, s, 8, at(7, 0), 0);
    wait_cycle(at(8, 40.0));
  endtask

  // Check the bits and SCLK periods of one transaction, 8·(divider + 1) control cycles each
  function automatic void check_transaction(int s, int index, int bits, int divider);
    longint period;
    period = 2 * half_period_time(4 * (divider + 1));
    check(SPI_CONFIG, spi_count(s) > index && spi_bits[s][index] == bits,
          $sformatf("side %0d transaction %0d: %0d bits, expected %0d", s, index,
                    spi_count(s) > index ? spi_bits[s][index] : -1, bits));
    if (spi_count(s) > index)
      check(SPI_CONFIG, spi_fastest[s][index] >= period - 100 && spi_slowest[s][index] <= period + 100,
            $sformatf("side %0d transaction %0d: SCLK periods %0d to %0d ps, expected %0d", s, index,
                      spi_fastest[s][index], spi_slowest[s][index], period));
  endfunction

  // Write a new SPI length and divider 3 control cycles into a 24-bit
  // transaction at 7.68 MHz, before CS_N falls, and 1 us into another. Each
  // later transaction starts over 2 us after the last write, which leaves it
  // one value only.
  task automatic spi_config_change();
    int earlier;
    begin_case(SPI_CONFIG);
    earlier = spi_count(0);
    for (int k = 0; k < 2; k++) begin
      spi_send(0, TRX_READ, 1);
      if (k == 0) control_cycles(3);
      else #1_000_000;
      spi_length[0] = 6'd16;
      spi_divider[0] = 4'd1;
      note($sformatf("side L SPI length 16 and divider 1 written %0s", k == 0 ? "before CS_N falls" : "in mid-transaction"));
      spi_finish(SPI_CONFIG, 0, 10, 32'h3C);
      control_cycles(8);
      check_transaction(0, earlier + k, 24, 3);
      if (k == 0) begin
        spi_length[0] = 6'd24;
        spi_divider[0] = 4'd3;
      end
      #2_500_000;
    end

    // The next transaction has 16 bits at 15.36 MHz
    short_length[0] = 16;
    short_word[0] = 16'h1234;
    spi_send(0, 32'h1234, 0);
    spi_finish(SPI_CONFIG, 0, 10, 32'h0);
    control_cycles(8);
    check_transaction(0, earlier + 2, 16, 1);
    short_length[0] = 0;

    // Restore the reset values between transactions
    spi_length[0] = 6'd24;
    spi_divider[0] = 4'd3;
    #2_500_000;
    spi_send(0, TRX_READ, 1);
    spi_finish(SPI_CONFIG, 0, 10, 32'h3C);
    control_cycles(8);
    check_transaction(0, earlier + 3, 24, 3);
    check(SPI_CONFIG, spi_count(0) == earlier + 4,
          $sformatf("side L: %0d transactions, expected 4", spi_count(0) - earlier));
  endtask

  // Soft reset side R and write a new offset a few cycles from the read time
  // at which it rejoins. The side must join once, on the old or the new
  // offset, this slot or the next, and then stay joined over two markers.
  task automatic offset_near_read(int after, int value);
    int     slot;
    int     join_slot;
    longint read_time;
    clear_events();
    control_cycles(1);
    soft_rst[1] = 1;
    control_cycles(20);
    soft_rst[1] = 0;

    // Find the slot whose marker the waiting side will join on
    slot = int'((cycle - START_CYCLE) / SLOT_CYCLES) + 1;
    wait_cycle(at(slot, 0));
    while (state[1] != 3'd3 && slot < 20) begin
      slot++;
      wait_cycle(at(slot, 0));
    end
    read_time = at(slot, 0) + 4 * longint'(offset[1]);
    wait_cycle(read_time + after);
    offset_before[1] = int'(offset[1]);
    offset[1] = 10'(value);
    note($sformatf("side R offset %0d written %0d cycles after the read time of offset %0d in slot %0d",
                   value, after, offset_before[1], slot));

    // Allow the join to move to the next slot when the new read time has passed
    wait_cycle(at(slot + 1, 20.0));
    join_slot = slot;
    if (join_count[1] == 0) begin
      wait_cycle(at(slot + 2, 20.0));
      join_slot = slot + 1;
    end
    check(OFFSET_NEAR_READ, join_count[1] == 1 && join_cycle[1] >= at(join_slot, 0)
                            && join_cycle[1] < at(join_slot + 1, 0),
          $sformatf("side R: %0d joins, last at cycle %0d, expected one in slot %0d or %0d",
                    join_count[1], join_cycle[1], slot, slot + 1));
    wait_cycle(at(join_slot + 2, 20.0));
    check(OFFSET_NEAR_READ, lost_count[1] == 1 && lost_cycle[1] < at(slot, 0) && state[1] == 3'd4,
          $sformatf("side R: %0d losses, last at cycle %0d, state %0d after the join in slot %0d",
                    lost_count[1], lost_cycle[1], state[1], join_slot));
    note($sformatf("side R joined in slot %0d at offset %0d", join_slot,
                   join_offset[1]));
  endtask

  // Narrow eye run
  task automatic narrow_run();
    int  train_words;
    bit  other_lanes;

    offset[0] = 10'd64;
    offset[1] = 10'd8;
    case_name[SPI_WORDS] = {case_name[SPI_WORDS], ", narrow eye run"};
    case_name[JOIN_EDGE] = {case_name[JOIN_EDGE], ", narrow eye run"};
    begin_case(NARROW_EYE);
    case_run[LATE_MARKER] = 1;
    case_run[JOIN_EDGE] = 1;
    case_run[SPI_WORDS] = 1;
    control_cycles(10);
    control_rst = 0;
    wait_cycle(20);
    rst = 0;
    rst_next = 0;

    // Side R waits with its marker late, then far too early, then joins at slot 3
    wait_cycle(at(1, 20.0));
    check(LATE_MARKER, state[1] == 3'd3 && marker_late[1] && join_count[1] == 0,
          $sformatf("side R: state %0d, marker_late %0d, %0d joins", state[1], marker_late[1],
                    join_count[1]));
    offset[1] = 10'd200;
    note("side R offset raised to 200");
    active = OFFSET_HIGH;
    case_run[OFFSET_HIGH] = 1;
    wait_cycle(at(2, 20.0));
    check(OFFSET_HIGH, state[1] == 3'd3 && join_count[1] == 0,
          $sformatf("side R: state %0d, %0d joins", state[1], join_count[1]));
    offset[1] = 10'd72;
    note("side R offset lowered to 72");
    active = LATE_MARKER;
    wait_cycle(at(3, 20.0));
    expect_rejoin(LATE_MARKER, 1, 3, -1, 0);
    wait_cycle(at(3, 100.0));

    // Side L trains again and again and never joins
    active = NARROW_EYE;
    train_words = 0;
    foreach (spi_word[0][k]) if (spi_word[0][k] == train_on[0][23:0]) train_words++;
    other_lanes = 0;
    foreach (aligned_seen[0][k]) if (aligned_seen[0][k] == 9'h1F7) other_lanes = 1;
    foreach (aligned_seen[0][k])
      check(NARROW_EYE, !aligned_seen[0][k][3],
            $sformatf("lane 3 reported aligned (%03h)", aligned_seen[0][k]));
    check(NARROW_EYE, max_state[0] <= 2 && join_count[0] == 0,
          $sformatf("side L reached state %0d with %0d joins", max_state[0], join_count[0]));
    check(NARROW_EYE, train_words >= 3, $sformatf("side L trained %0d times", train_words));
    check(NARROW_EYE, other_lanes, "the other eight lanes never showed aligned");
    check_eye(NARROW_EYE, 0, 3);
    check(NARROW_EYE, eye_last[0][3] - eye_first[0][3] + 1 == 15,
          $sformatf("lane 3 eye is %0d taps wide", eye_last[0][3] - eye_first[0][3] + 1));
    note($sformatf("side L trained %0d times, lanes seen %p", train_words, aligned_seen[0]));

    // Offsets written next to side R's read time
    begin_case(OFFSET_NEAR_READ);
    offset_near_read(1, 76);
    offset_near_read(2, 70);
    offset_near_read(-1, 74);
  endtask

  // Frame word rotated left by 1 to 15 bits
  function automatic logic [15:0] rotated(int bits);
    logic [31:0] twice;
    twice = {FRAME_WORD, FRAME_WORD};
    return twice[31 - bits -: 16];
  endfunction

  // Send a word in place of the frame word of one sample, and remember the sample
  function automatic void plant(int s, longint m, logic [15:0] word, ref longint samples [2][$]);
    frame_flip[s][m] = word ^ FRAME_WORD;
    samples[s].push_back(m);
  endfunction

  function automatic void plant_run(int s, longint m, int length, logic [15:0] mask,
                                    ref longint samples [2][$]);
    for (int k = 0; k < length; k++) plant(s, m + k, FRAME_WORD ^ mask, samples);
  endfunction

  // Check that every planted sample was counted once, on its path-0 word, and nothing else
  function automatic void check_counts(int id, int s, longint samples [$]);
    int total;
    total = 0;
    foreach (samples[k]) begin
      int n;
      n = counted[s].exists(samples[k]) ? counted[s][samples[k]] : 0;
      total += n;
      check(id, n == 1, $sformatf("side %0d sample %0d counted %0d times", s, samples[k], n));
    end
    foreach (counted[s][m]) begin
      bit known;
      known = 0;
      foreach (samples[k]) if (samples[k] == m) known = 1;
      check(id, known, $sformatf("side %0d sample %0d counted, not planted", s, m));
    end
    check(id, stray_counts[s] == 0, $sformatf("side %0d: %0d count strobes on no path-0 word", s, stray_counts[s]));
    note($sformatf("side %s: %0d of %0d bad frame words counted", side_name(s), total, samples.size()));
    counted[s].delete();
    stray_counts[s] = 0;
  endfunction

  task automatic expect_joined(int id);
    for (int s = 0; s < 2; s++)
      check(id, lost_count[s] == 0 && join_count[s] == 0 && state[s] == 3'd4,
            $sformatf("side %0d: %0d losses, %0d joins, state %0d", s, lost_count[s], join_count[s], state[s]));
  endtask

  // Drop or repeat bits on every lane of one side from a word boundary plus a phase in bits
  task automatic shift(int id, int s, int slot, int bits, int phase);
    longint b;
    longint from;
    int     earlier [2];
    begin_case(id);
    case_run[SHIFT_DATA] = 1;
    clear_events();
    wait_cycle(at(slot, 100.0));
    earlier = frame_error_count;

    // Pick a bit 16 words ahead, past every lane's skew
    b = ((($time - grid_phase[s]) * 192) / 390625 / 16 + 16) * 16 + phase;
    slip_from[s].push_back(b);
    slip_bits[s].push_back(bits);
    data_case[s] = SHIFT_DATA;
    #(grid_phase[s] + bit_time(b) - $time);
    from = cycle;
    if (bits < 0) note($sformatf("side %s: %0d bits sent twice from bit %0d of a word", side_name(s), -bits, phase));
    else note($sformatf("side %s: %0d bits dropped from bit %0d of a word", side_name(s), bits, phase));

    // Expect the loss once the FIFO has drained, which takes at most the read offset
    wait_cycle(from + 4 * longint'(offset[s]) + 200);
    expect_loss(id, s, from, from + 4 * longint'(offset[s]) + 32);

    // Expect the side back at the next marker and the other side untouched
    wait_cycle(at(slot + 1, 20.0));
    expect_rejoin(id, s, slot + 1, from, 1);
    check(id, lost_count[1 - s] == 0 && join_count[1 - s] == 0 && state[1 - s] == 3'd4,
          $sformatf("side %0d disturbed: %0d losses, %0d joins", 1 - s, lost_count[1 - s], join_count[1 - s]));
    check(id, frame_error_count[1 - s] == earlier[1 - s],
          $sformatf("side %0d: %0d bad frame words counted", 1 - s, frame_error_count[1 - s] - earlier[1 - s]));
    check(SHIFT_DATA, frame_error_count[s] == earlier[s],
          $sformatf("side %0d: %0d shifted samples counted", s, frame_error_count[s] - earlier[s]));
  endtask

  // Shifted word boundary run
  task automatic shift_run();
    longint alone [2][$];
    longint runs [2][$];
    logic [15:0] masks [4] = '{16'h0001, 16'h0100, 16'h8000, 16'h00FF};

    offset[0] = 10'd64;
    offset[1] = 10'd72;
    case_name[JOIN] = {case_name[JOIN], ", shift run"};
    case_name[SPI_WORDS] = {case_name[SPI_WORDS], ", shift run"};
    case_name[JOIN_EDGE] = {case_name[JOIN_EDGE], ", shift run"};

    // Rotated words alone or beside unrotated ones in slot 1
    plant(0, SLOT_SAMPLES + 5000, rotated(1), alone);
    plant(0, SLOT_SAMPLES + 5500, rotated(8), alone);
    plant(0, SLOT_SAMPLES + 5501, FRAME_WORD ^ 16'h0001, alone);
    plant(0, SLOT_SAMPLES + 6000, FRAME_WORD ^ 16'h8000, alone);
    plant(0, SLOT_SAMPLES + 6001, rotated(4), alone);
    for (int k = 0; k < 8; k++)
      plant(0, SLOT_SAMPLES + 6500 + k, k % 2 ? FRAME_WORD ^ masks[k / 2] : rotated(2 * k + 3), alone);
    plant(1, SLOT_SAMPLES + 5200, rotated(15), alone);
    for (int k = 0; k < 6; k++)
      plant(1, SLOT_SAMPLES + 5700 + k, k % 2 ? rotated(k + 6) : FRAME_WORD ^ masks[k / 2], alone);
    plant(1, SLOT_SAMPLES + 6200, rotated(8), alone);
    plant(1, SLOT_SAMPLES + 6202, rotated(8), alone);

    // Runs of unrotated bad words later in slot 1 and around the marker of slot 2
    plant_run(0, SLOT_SAMPLES + 7500, 2, 16'h0001, runs);
    plant_run(0, SLOT_SAMPLES + 8000, 3, 16'h0100, runs);
    plant_run(0, SLOT_SAMPLES + 8500, 8, 16'h8000, runs);
    plant_run(0, SLOT_SAMPLES + 9000, 8, 16'h00FF, runs);
    for (int k = 0; k < 8; k++) plant_run(0, SLOT_SAMPLES + 9500 + k, 1, masks[k % 4], runs);
    plant_run(0, 2 * SLOT_SAMPLES - 3, 3, 16'h0100, runs);
    plant_run(0, 2 * SLOT_SAMPLES + 1, 8, 16'h8000, runs);
    plant_run(1, SLOT_SAMPLES + 7600, 2, 16'h00FF, runs);
    plant_run(1, SLOT_SAMPLES + 8100, 3, 16'h8000, runs);
    plant_run(1, SLOT_SAMPLES + 8600, 8, 16'h0100, runs);
    plant_run(1, SLOT_SAMPLES + 9100, 8, 16'h0001, runs);
    for (int k = 0; k < 8; k++) plant_run(1, SLOT_SAMPLES + 9600 + k, 1, masks[3 - k % 4], runs);
    plant_run(1, 2 * SLOT_SAMPLES - 8, 8, 16'h00FF, runs);
    plant_run(1, 2 * SLOT_SAMPLES + 1, 2, 16'h0001, runs);

    // Leave reset and join at the marker of slot 1
    begin_case(JOIN);
    case_run[SPI_WORDS] = 1;
    case_run[JOIN_EDGE] = 1;
    control_cycles(10);
    control_rst = 0;
    wait_cycle(20);
    rst = 0;
    rst_next = 0;
    wait_cycle(at(1, 20.0));
    for (int s = 0; s < 2; s++) begin
      expect_rejoin(JOIN, s, 1, 0, 0);
      check(JOIN, lost_count[s] == 0, $sformatf("side %0d lost", s));
    end

    // Count the lone rotated words
    begin_case(ROTATED_ALONE);
    clear_events();
    watch_count = '{1, 1};
    wait_cycle(at(1, 240.0));
    for (int s = 0; s < 2; s++) check_counts(ROTATED_ALONE, s, alone[s]);
    expect_joined(ROTATED_ALONE);

    // Count the runs
    begin_case(BAD_RUNS);
    clear_events();
    wait_cycle(at(2, 60.0));
    for (int s = 0; s < 2; s++) check_counts(BAD_RUNS, s, runs[s]);
    expect_joined(BAD_RUNS);
    watch_count = '{0, 0};

    // Shift each side's word boundary in turn
    shift(SHIFT_1, 0, 2, 1, 0);
    shift(SHIFT_5, 1, 3, 5, 7);
    shift(SHIFT_8, 0, 4, 8, 3);
    shift(SHIFT_BACK, 1, 5, -3, 12);
    wait_cycle(at(6, 40.0));
  endtask

  // Stop a scenario that hangs, and count it as a failure of the case in hand
  initial begin
    #10_000_000_000;
    fail(active, "scenario still running at 10 ms");
    report();
  end

  // Report each case of this run
  function automatic void report();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int id = 0; id < CASES; id++) begin
      if (!case_run[id]) continue;
      if (errors[id] == 0 && checks[id] + compared[id] > 0) begin
        passed++;
        $display("case %0s: passed (%0d checks, %0d output words)", case_name[id], checks[id], compared[id]);
      end else begin
        failed++;
        $display("case %0s: FAILED (%0d errors)", case_name[id], errors[id]);
      end
    end
    $display("unit %0s: %0d passed, %0d failed",
             run == "narrow" ? "link_narrow_eye" : run == "shift" ? "link_shift" : "link", passed, failed);
    $fflush();
    $finish;
  endfunction

  // Load the vectors and run
  initial begin
    int fd;

    if (!$value$plusargs("vectors=%s", folder)) folder = "vectors";
    if (!$value$plusargs("run=%s", run)) run = "main";
    fd = $fopen({folder, "/slots.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d", slot_count) != 1 || slot_count > MAX_SLOTS) begin
      $display("link: cannot read %0s/slots.txt", folder);
      $display("unit link: 0 passed, 1 failed");
      $finish;
    end
    $fclose(fd);
    if (!file_exists({folder, "/lanes_L.hex"}) || !file_exists({folder, "/expect_R.hex"})) begin
      $display("link: vectors missing in %0s", folder);
      $display("unit link: 0 passed, 1 failed");
      $finish;
    end
    $readmemh({folder, "/lanes_L.hex"}, lanes_l);
    $readmemh({folder, "/lanes_R.hex"}, lanes_r);
    $readmemh({folder, "/expect_L.hex"}, expect_l);
    $readmemh({folder, "/expect_R.hex"}, expect_r);
    note($sformatf("link: %0s run, %0d slots of vectors from %0s", run, slot_count, folder));

    if (run == "narrow") narrow_run();
    else if (run == "shift") shift_run();
    else main_run();
    report();
  end

endmodule
