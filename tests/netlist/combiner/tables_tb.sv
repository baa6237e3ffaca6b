// Combiner table timing testbench
`timescale 1ns / 1ps

module tables_tb;
  import ulc_pkg::*;

  localparam realtime DATAPATH_HALF = 4.069ns;
  localparam int FIRST_EDGE = 400;
  localparam int EARLY_CYCLES = 2;
  localparam int DUPLICATE_CYCLES = 100;
  localparam int ASSEMBLY_CYCLES = 64;
  localparam int LATE_CYCLES = 200;
  localparam int LAST_CYCLES = 24;
  localparam int RESET_AT = 14746;
  localparam int RESET_CYCLES = 400;
  localparam int COPY_LEAD = 1229;
  localparam int TAIL_CYCLES = 30000;
  localparam int PRINT_LIMIT = 8;

  // Message timing within the arrival slot
  typedef enum int { NONE, EARLY, LATE, LAST, RESET_IF_BANK1 } timing_t;

  typedef struct {
    int      edge_shift;
    timing_t timing;
    bit      ext_cp;
    int      allocations;
  } board_slot_t;

  // Board slots. A negative shift brings the slot's edge forward, to 20
  // cycles after the middle of the slot before (-30,700) or to 28 us into it
  // (-58,000), which gives a realignment in each half.
  board_slot_t plan [16] = '{
    '{0,      EARLY,          0, 16},
    '{0,      LATE,           0, 16},
    '{0,      LAST,           0, 16},
    '{0,      LATE,           0, 5},
    '{-30700, EARLY,          0, 16},
    '{0,      LAST,           0, 16},
    '{-58000, LATE,           0, 16},
    '{0,      LATE,           1, 16},
    '{0,      EARLY,          1, 3},
    '{0,      LATE,           0, 16},
    '{0,      RESET_IF_BANK1, 0, 16},
    '{0,      RESET_IF_BANK1, 0, 16},
    '{0,      EARLY,          0, 16},
    '{0,      LATE,           0, 16},
    '{0,      EARLY,          0, 16},
    '{0,      NONE,           0, 16}
  };

  // Clocks, control locked to every other datapath edge unless
  // +control_half_ps sets another half period
  logic    clk = 1'b0;
  logic    ctrl_clk = 1'b0;
  realtime control_half = 2 * DATAPATH_HALF;
  int      control_half_ps;

  initial forever #(DATAPATH_HALF) clk = ~clk;

  initial begin
    if ($value$plusargs("control_half_ps=%d", control_half_ps)) control_half = control_half_ps * 1ps;
    #(DATAPATH_HALF);
    forever #(control_half) ctrl_clk = ~ctrl_clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Resets
  logic rst = 1'b1;
  logic ctrl_rst = 1'b1;

  // Board slot sync and TIMER_LOAD
  logic       slot_sync = 1'b0;
  logic       ext_cp_mode = 1'b0;
  logic [9:0] load_frame = 10'd1023;
  logic [4:0] load_slot = 5'd14;
  int         board_index = -1;
  longint     next_edge = FIRST_EDGE;
  bit         board_done = 1'b0;

  function automatic void step_load();
    if (load_slot == 5'd19) begin
      load_slot = '0;
      load_frame = load_frame + 10'd1;
    end else begin
      load_slot = load_slot + 5'd1;
    end
  endfunction

  // Drive and sample 0.1 ns after an edge, away from the flops
  task automatic datapath_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic control_cycles(int count);
    repeat (count) begin
      @(posedge ctrl_clk);
      #0.1;
    end
  endtask

  initial begin
    for (int n = 0; n < $size(plan); n++) begin
      next_edge = next_edge + longint'(plan[n].edge_shift);
      while (cycle < next_edge) datapath_cycles(1);
      ext_cp_mode = plan[n].ext_cp;
      slot_sync = 1'b1;
      board_index = n;
      if (plan[n].edge_shift != 0)
        $display("[%0.3f us] board edge %0d: frame %0d slot %0d, early, a realignment", $realtime / 1us, n,
                 load_frame, load_slot);
      else
        $display("[%0.3f us] board edge %0d: frame %0d slot %0d", $realtime / 1us, n, load_frame, load_slot);
      datapath_cycles(8);
      slot_sync = 1'b0;
      step_load();
      next_edge = next_edge + SLOT_CYCLES;
    end
    while (cycle < next_edge - SLOT_CYCLES + TAIL_CYCLES) datapath_cycles(1);
    board_done = 1'b1;
  end

  // Radio timer
  logic       running, slot_start, slot_last, realign, timer_bank2, timer_ext_cp, symbol_start;
  logic [9:0] timer_frame;
  logic [4:0] timer_slot;
  logic [1:0] timer_bank3;
  sym_tag_t   timer_tag;

  radio_timer timer (
    .clk, .rst, .slot_sync, .ext_cp_mode, .start_frame(load_frame), .start_slot(load_slot),
    .skip_cov(1'b0), .lost_l(1'b0), .lost_r(1'b0),
    .running, .slot_start, .slot_last, .realign, .slot_frame(timer_frame), .slot_number(timer_slot),
    .slot_bank3(timer_bank3), .slot_bank2(timer_bank2), .slot_ext_cp(timer_ext_cp),
    .symbol_start, .tag(timer_tag));

  // Link reader stand-in, one path per cycle counted from each slot start
  logic signed [15:0] link_i, link_q;
  logic [1:0]         link_path;
  logic [1:0]         path_count = '0;

  assign link_path = slot_start ? 2'd0 : path_count;

  always @(posedge clk) begin
    path_count <= link_path + 2'd1;
    link_i <= 16'($urandom);
    link_q <= 16'($urandom);
  end

  // Front end and FFT, whose output feeds both sides of the combiner
  path_stream_t frontend_out, fft_out, fft_boundary, fft_right;

  frontend front (
    .clk, .rst, .in_i(link_i), .in_q(link_q), .in_path(link_path), .slot_start, .symbol_start, .realign,
    .tag(timer_tag), .gain({4{16'd16384}}), .out(frontend_out));

  fft2048 fft (.clk, .rst, .in_stream(frontend_out), .out_stream(fft_out), .boundary_stream(fft_boundary));

  always_comb begin
    fft_right = fft_out;
    fft_right.data = '{re: fft_out.data.im, im: -fft_out.data.re};
  end

  // Timer view of control, as control builds it from the status crossing
  logic        timer_seen;
  logic [17:0] timer_word;
  logic [18:0] status_source, status_last, status;
  logic        status_up, status_update;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      timer_seen <= 1'b0;
      timer_word <= '0;
    end else if (!running) begin
      timer_seen <= 1'b0;
    end else if (slot_start) begin
      timer_seen <= 1'b1;
      timer_word <= {timer_frame, timer_slot, timer_bank3, timer_bank2};
    end

  assign status_source = {timer_seen, timer_word};

  always_ff @(posedge clk or posedge rst)
    if (rst) status_last <= '0;
    else     status_last <= status_source;

  control_setting_sync #(.WIDTH(19)) status_crossing (
    .src_clk(clk), .src_rst(rst), .src_data(status_source), .src_changed(status_source != status_last),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_data(status), .dst_update(status_update), .dst_up(status_up));

  logic       now_running;
  logic [9:0] now_frame;
  logic [4:0] now_slot;
  logic [1:0] now_bank3;
  logic       now_bank2;
  logic       last_running, slot_started;
  logic [9:0] last_frame;
  logic [4:0] last_slot;

  assign now_running = status_up && status[18];
  assign {now_frame, now_slot, now_bank3, now_bank2} = status[17:0];

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      last_running <= 1'b0;
      last_frame   <= '0;
      last_slot    <= '0;
      slot_started <= 1'b0;
    end else begin
      last_running <= now_running;
      last_frame   <= now_frame;
      last_slot    <= now_slot;
      slot_started <= now_running && (!last_running || now_frame != last_frame || now_slot != last_slot);
    end

  // Message assembly stand-in for both ports
  logic [1:0]       complete = '0;
  logic [1:0]       good = '0;
  logic [1:0][9:0]  target_frame, arrival_frame;
  logic [1:0][4:0]  target_slot, arrival_slot, allocations;
  logic [1:0]       arrival_running, arrival_bank2, release_message;
  logic [1:0][1:0]  arrival_bank3;
  logic [10:0]      stage_addr;
  logic [1:0][31:0] stage_data, record_signature;
  logic [3:0]       record_index;
  logic [1:0][6:0]  record_first, record_end;

  logic [31:0] stage [2][2048];
  logic [6:0]  interval_first [2][16];
  logic [6:0]  interval_end [2][16];
  logic [31:0] signature [2][16];

  always @(posedge ctrl_clk)
    for (int p = 0; p < 2; p++) begin
      stage_data[p]       <= stage[p][stage_addr];
      record_first[p]     <= interval_first[p][record_index];
      record_end[p]       <= interval_end[p][record_index];
      record_signature[p] <= signature[p][record_index];
    end

  // Fill a port's staging with random words and RB intervals, every RB
  // allocated when the count is 16
  task automatic stage_message(int p, int count);
    int rb = 0;
    for (int i = 0; i < 2048; i++) stage[p][i] = $urandom;
    for (int a = 0; a < count; a++) begin
      int width = count == 16 ? (a < 4 ? 7 : 6) : 1 + $urandom_range(100 / count - 2);
      if (count != 16 && a == 0) rb = $urandom_range(3);
      interval_first[p][a] = 7'(rb);
      interval_end[p][a] = 7'(rb + width);
      signature[p][a] = $urandom;
      rb = rb + width + (count == 16 ? 0 : 1);
    end
  endtask

  // Complete a message once the port is free, and hold it until control
  // releases it, as an assembler does. Assembly takes a byte per cycle, so a
  // port never completes again in the two cycles in which control settles.
  bit busy [2] = '{0, 0};

  task automatic send_message(int p, int count, logic [9:0] frame, logic [4:0] slot);
    while (busy[p]) control_cycles(1);
    busy[p] = 1'b1;
    stage_message(p, count);
    complete[p]        = 1'b1;
    good[p]            = 1'b1;
    target_frame[p]    = frame;
    target_slot[p]     = slot;
    arrival_running[p] = now_running;
    arrival_frame[p]   = now_frame;
    arrival_slot[p]    = now_slot;
    arrival_bank3[p]   = now_bank3;
    arrival_bank2[p]   = now_bank2;
    allocations[p]     = 5'(count);
    do control_cycles(1); while (!release_message[p]);
    complete[p] = 1'b0;
    control_cycles(ASSEMBLY_CYCLES);
    busy[p] = 1'b0;
  endtask

  // Send a message on port 0 and its copy on port 1 a little later
  task automatic send_copies(int count, logic [9:0] frame, logic [4:0] slot);
    fork
      send_message(0, count, frame, slot);
      begin
        control_cycles(DUPLICATE_CYCLES);
        send_message(1, count, frame, slot);
      end
    join
  endtask

  // Send each slot's message at its planned time, and in the first slot of
  // bank 1 from slot 10 on, 10 us before a datapath reset
  bit         reset_done = 1'b0;
  longint     reset_cycle = -1;
  logic [1:0] rest_bank = 2'd3;

  initial begin
    timing_t timing;
    longint copy_cycle;
    for (int p = 0; p < 2; p++)
      for (int a = 0; a < 16; a++) begin
        interval_first[p][a] = '0;
        interval_end[p][a] = '0;
      end
    target_frame = '0;
    target_slot = '0;
    arrival_frame = '0;
    arrival_slot = '0;
    arrival_running = '0;
    arrival_bank3 = '0;
    arrival_bank2 = '0;
    allocations = '0;
    forever begin
      do control_cycles(1); while (!slot_started);
      timing = plan[board_index].timing;
      if (timing == RESET_IF_BANK1 && (reset_done || now_bank3 != 2'd1)) timing = EARLY;
      case (timing)
        EARLY: control_cycles(EARLY_CYCLES);
        LATE, LAST: while (cycle < next_edge - (timing == LATE ? LATE_CYCLES : LAST_CYCLES)) control_cycles(1);
        RESET_IF_BANK1: begin
          reset_cycle = cycle - longint'(timer.cycle) + RESET_AT;
          copy_cycle = reset_cycle - COPY_LEAD;
          while (cycle < copy_cycle) control_cycles(1);
        end
        default: ;
      endcase
      if (timing != NONE) begin
        logic [9:0] frame;
        logic [4:0] slot;
        int count;
        frame = now_slot == 5'd19 ? now_frame + 10'd1 : now_frame;
        slot = now_slot == 5'd19 ? 5'd0 : now_slot + 5'd1;
        count = plan[board_index].allocations;
        $display("[%0.3f us] message for frame %0d slot %0d complete, %0d allocations, timer cycle %0d",
                 $realtime / 1us, frame, slot, count, timer.cycle);
        fork
          send_copies(count, frame, slot);
        join_none
      end
    end
  end

  // Reset the datapath during the copy, with the read address resting in bank 1
  initial begin
    wait (reset_cycle >= 0);
    while (cycle < reset_cycle) datapath_cycles(1);
    rst = 1'b1;
    rest_bank = rtl_combiner.x_combiner.block_tag.bank3;
    $display("[%0.3f us] datapath reset, read address of the X combiner resting at bank %0d RB %0d",
             $realtime / 1us, rest_bank, rtl_combiner.x_combiner.block_rb);
    datapath_cycles(RESET_CYCLES);
    rst = 1'b0;
    reset_done = 1'b1;
    $display("[%0.3f us] datapath reset released", $realtime / 1us);
  end

  // Control's table writer
  table_wr_t table_wr;
  logic      accepted, early, late, duplicate, malformed;

  control_tables tables (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .now_running, .now_frame, .now_slot, .now_bank3, .now_bank2, .slot_started,
    .complete, .good, .target_frame, .target_slot, .arrival_running, .arrival_frame, .arrival_slot,
    .arrival_bank3, .arrival_bank2, .allocations, .release_message,
    .stage_addr, .stage_data, .record_index, .record_first, .record_end, .record_signature,
    .config_write(1'b0), .config_data('0),
    .accepted, .early, .late, .duplicate, .malformed, .table_wr);

  // Combiner RTL and netlist side by side
  port_stream_t rtl_port, rtl_boundary, netlist_port, netlist_boundary;
  logic         rtl_missing, netlist_missing;

  combiner rtl_combiner (
    .clk, .rst, .ctrl_clk, .ctrl_rst, .table_wr, .fft_l(fft_out), .fft_r(fft_right),
    .port(rtl_port), .tables_missing(rtl_missing), .boundary_port(rtl_boundary));

  combiner_netlist netlist_combiner (
    .clk, .rst, .ctrl_clk, .ctrl_rst, .table_wr, .fft_l(fft_out), .fft_r(fft_right),
    .port(netlist_port), .tables_missing(netlist_missing), .boundary_port(netlist_boundary));

  // Compare the two in every cycle once out of the first reset. The fields
  // of a beat without valid are not compared, because they are not used.
  bit comparing = 1'b0;
  int mismatches = 0;
  int beats = 0;
  int missing = 0;
  int realigns = 0;
  int accepted_count = 0, late_count = 0, duplicate_count = 0, other_count = 0;

  function automatic bit same_beat(port_stream_t a, port_stream_t b);
    return a.valid == b.valid && (!a.valid || a == b);
  endfunction

  always @(negedge clk) begin
    if (rtl_port.valid) beats++;
    if (rtl_missing) missing++;
    if (realign) realigns++;
    if (comparing && (!same_beat(rtl_port, netlist_port) || !same_beat(rtl_boundary, netlist_boundary)
                      || rtl_missing != netlist_missing)) begin
      mismatches++;
      if (mismatches <= PRINT_LIMIT)
        $display("[%0.3f us] netlist differs: valid %0d/%0d sc %0d/%0d rb %0d/%0d alloc %0d/%0d x (%0d, %0d)/(%0d, %0d) missing %0d/%0d",
                 $realtime / 1us, rtl_port.valid, netlist_port.valid, rtl_port.sc, netlist_port.sc,
                 rtl_port.rb, netlist_port.rb, rtl_port.alloc, netlist_port.alloc, rtl_port.y_x.re, rtl_port.y_x.im,
                 netlist_port.y_x.re, netlist_port.y_x.im, rtl_missing, netlist_missing);
    end
  end

  always @(posedge ctrl_clk) begin
    if (accepted) $display("[%0.3f us] port %0d: accepted for frame %0d slot %0d into bank %0d", $realtime / 1us,
                           tables.port, tables.write_frame, tables.write_slot, tables.write_bank3);
    if (late) $display("[%0.3f us] port %0d: late", $realtime / 1us, tables.port);
    if (duplicate) $display("[%0.3f us] port %0d: duplicate", $realtime / 1us, tables.port);
    if (early || malformed) $display("[%0.3f us] port %0d: early or malformed", $realtime / 1us, tables.port);
    if (accepted) accepted_count++;
    if (late) late_count++;
    if (duplicate) duplicate_count++;
    if (early || malformed) other_count++;
  end

  // Run the plan and judge it
  int passed = 0, failed = 0;

  task automatic judge(string name, bit ok, string detail);
    if (ok) passed++;
    else failed++;
    $display("tables: %s: %s, %s", name, ok ? "passed" : "FAILED", detail);
  endtask

  initial begin
    $display("tables: control half period %.3f ns", control_half / 1ns);
    control_cycles(4);
    ctrl_rst = 1'b0;
    datapath_cycles(8);
    rst = 1'b0;
    comparing = 1'b1;
    wait (board_done);
    judge("netlist equal to RTL in every valid beat", mismatches == 0, $sformatf("%0d cycles differ", mismatches));
    judge("combined beats sent", beats > 0, $sformatf("%0d beats", beats));
    judge("two realignments", realigns == 2, $sformatf("%0d realignments", realigns));
    judge("datapath reset with the read address in bank 1", reset_done && rest_bank == 2'd1,
          reset_done ? $sformatf("resting in bank %0d", rest_bank) : "no slot of bank 1");
    judge("messages accepted", accepted_count >= 12,
          $sformatf("%0d accepted, %0d late, %0d duplicate, %0d other, %0d slots without tables",
                    accepted_count, late_count, duplicate_count, other_count, missing));
    $display("tables: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
