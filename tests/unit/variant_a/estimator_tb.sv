// Estimator unit testbench
`timescale 1ps / 1ps

module estimator_tb;
  import ulc_pkg::*;

  localparam int DATAPATH_HALF = 4069;
  localparam int CONTROL_HALF = 8138;
  localparam int WALK_WAIT = 2800;
  localparam int PRINT_LIMIT = 12;

  // Datapath and control clocks, control drifting
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  int   ctrl_half = CONTROL_HALF;
  int   drift = 0;
  int   drift_step = 1;

  initial forever #(DATAPATH_HALF) clk = ~clk;

  // Lock control's rising edges onto datapath edges with +locked_clocks, as
  // the PLL gives them in the top-level harness
  bit locked = 1'b0;

  initial begin
    locked = $test$plusargs("locked_clocks");
    if (locked) #(DATAPATH_HALF);
    forever #(ctrl_half) ctrl_clk = ~ctrl_clk;
  end

  always @(posedge ctrl_clk) begin
    if (drift >= 80) drift_step = -1;
    if (drift <= -80) drift_step = 1;
    if (!locked) drift = drift + drift_step;
    ctrl_half = CONTROL_HALF + drift;
  end

  // Unit under test
  logic         rst = 1'b1;
  logic         ctrl_rst = 1'b1;
  table_wr_t    table_wr = '0;
  port_stream_t port = '0;
  logic         start = 1'b0;
  logic [2:0]   start_region = '0;
  sym_tag_t     start_tag = '0;
  logic         finished;
  logic         read_valid;
  logic [12:0]  read_address;
  logic [71:0]  read_data;
  logic         record_valid;
  logic         record_ready = 1'b1;
  logic [35:0]  record_data;
  logic         covariance_skip;

  estimator dut (
    .clk, .rst, .ctrl_clk, .ctrl_rst, .table_wr, .port,
    .start, .start_region, .start_tag, .finished,
    .read_valid, .read_address, .read_data,
    .record_valid, .record_ready, .record_data,
    .covariance_skip
  );

  // Symbol buffer with its data three cycles after the address, as the
  // buffer unit gives it. The estimator's port comment says two cycles.
  logic [71:0] buffer_memory [6000];
  logic [71:0] buffer_read;
  logic [71:0] buffer_word;

  always @(posedge clk) begin
    buffer_read <= buffer_memory[read_address];
    buffer_word <= buffer_read;
    read_data <= buffer_word;
  end

  // Case bookkeeping, with the latency limit of the last record if set
  string case_name = "";
  int    latency_limit = 0;
  int    case_errors = 0;
  int    case_checks = 0;
  int    case_records = 0;
  int    cases_passed = 0;
  int    cases_failed = 0;

  function automatic void miss(string text);
    case_errors++;
    if (case_errors <= PRINT_LIMIT) $display("  MISS %s: %s", case_name, text);
  endfunction

  // Collect record words as they are accepted
  logic [35:0] accepted [$];
  int          finished_count = 0;
  int          skip_count = 0;

  always @(negedge clk) begin
    if (rst) begin
      if (record_valid) miss("record_valid high during a reset");
    end else begin
      if (record_valid && record_ready) accepted.push_back(record_data);
      if (finished) finished_count++;
      if (covariance_skip) skip_count++;
    end
  end

  // Reset one domain in mid-cycle, released on its own clock
  string first_cycle = "";

  task automatic apply_reset(string which);
    #(1111);
    if (which == "datapath" || which == "both") rst = 1'b1;
    if (which == "control" || which == "both") ctrl_rst = 1'b1;
    table_wr = '0;
    port = '0;
    start = 1'b0;
    repeat (5) @(posedge ctrl_clk);
    if (ctrl_rst) begin
      @(posedge ctrl_clk);
      #(100);
      ctrl_rst = 1'b0;
    end
    if (rst) begin
      @(posedge clk);
      #(100);
      rst = 1'b0;
    end
    if (which == "control") begin
      @(negedge ctrl_clk);
      first_cycle = "control";
    end else begin
      @(negedge clk);
      first_cycle = "datapath";
    end
  endtask

  // Write one table word on the control clock
  task automatic table_write(int id, int bank, int address, logic [31:0] data);
    if (first_cycle != "control") @(negedge ctrl_clk);
    first_cycle = "";
    table_wr.we = 1'b1;
    table_wr.table_id = table_id_t'(id);
    table_wr.bank = 2'(bank);
    table_wr.addr = 12'(address);
    table_wr.data = 36'(data);
    @(negedge ctrl_clk);
    table_wr = '0;

    // Keep tag writes apart, as control does
    if (id == int'(TBL_TAG)) repeat (10) @(negedge ctrl_clk);
  endtask

  function automatic sym_tag_t make_tag(int frame, int slot, int bank3, int bank2, int skip);
    sym_tag_t tag = '0;
    tag.frame = 10'(frame);
    tag.slot = 5'(slot);
    tag.sym = 3'd3;
    tag.bank3 = 2'(bank3);
    tag.bank2 = 1'(bank2);
    tag.dmrs = 1'b1;
    tag.skip_cov = 1'(skip);
    return tag;
  endfunction

  // Drive the DMRS symbol's beats, one every four cycles
  task automatic drive_port(sym_tag_t tag, int rbs [$], int allocations [$]);
    if (first_cycle != "datapath") @(negedge clk);
    first_cycle = "";
    foreach (rbs[i]) begin
      for (int k = 0; k < 12; k++) begin
        port = '0;
        port.valid = 1'b1;
        port.sc = 11'(12 * rbs[i] + k);
        port.rb = 7'(rbs[i]);
        port.alloc = 4'(allocations[i]);
        port.tag = tag;
        @(negedge clk);
        port.valid = 1'b0;
        repeat (3) @(negedge clk);
      end
    end

    // Follow with beats of a data symbol on other RBs, which must not count
    for (int rb = 3; rb < 100; rb += 7) begin
      if (rb inside {rbs}) continue;
      port = '0;
      port.valid = 1'b1;
      port.sc = 11'(12 * rb);
      port.rb = 7'(rb);
      port.tag = tag;
      port.tag.sym = 3'd2;
      port.tag.dmrs = 1'b0;
      @(negedge clk);
      port.valid = 1'b0;
      repeat (3) @(negedge clk);
    end
    port = '0;
  endtask

  // Run one walk and compare the record words
  task automatic walk(int region, sym_tag_t tag, int drop, int reset, logic [35:0] expected [$]);
    int cut_at = -1;
    int words;
    int last_word = 0;
    if (accepted.size() != 0) miss($sformatf("%0d record words sent outside a walk", accepted.size()));
    accepted.delete();
    finished_count = 0;
    skip_count = 0;
    repeat (20) @(negedge clk);
    start = 1'b1;
    start_region = 3'(region);
    start_tag = tag;
    @(negedge clk);
    start = 1'b0;
    for (int cycle = 1; cycle < WALK_WAIT; cycle++) begin
      if (drop > 0 && cycle == drop) begin
        record_ready = 1'b0;
        cut_at = accepted.size();
      end
      if (drop > 0 && cycle == drop + 50) record_ready = 1'b1;
      if (accepted.size() > 0 && accepted.size() % 10 == 0 && last_word == 0 && accepted.size() == expected.size())
        last_word = cycle;
      if (reset > 0 && cycle == reset) begin
        cut_at = accepted.size();
        apply_reset("datapath");
        break;
      end
      @(negedge clk);
    end

    // Compare every word, or a prefix when the walk was cut
    case_checks++;
    if (cut_at < 0 && accepted.size() != expected.size())
      miss($sformatf("%0d record words, expected %0d", accepted.size(), expected.size()));
    if (cut_at >= 0 && accepted.size() != cut_at)
      miss($sformatf("%0d record words after the cut at word %0d", accepted.size() - cut_at, cut_at));
    if (cut_at >= 0 && (cut_at == 0 || cut_at >= expected.size()))
      miss($sformatf("the cut at word %0d did not fall inside the slot's %0d words", cut_at, expected.size()));
    foreach (accepted[i]) begin
      case_checks++;
      if (i >= expected.size())
        miss($sformatf("extra record word %0d: %09h", i, accepted[i]));
      else if (accepted[i] !== expected[i])
        miss($sformatf("record %0d word %0d: expected %09h, got %09h", i / 10, i % 10, expected[i], accepted[i]));
    end
    case_records += accepted.size() / 10;

    words = accepted.size();
    accepted.delete();

    // Check the last record against the estimator's latency
    if (latency_limit > 0 && cut_at < 0 && expected.size() > 0) begin
      case_checks++;
      if (last_word == 0 || last_word > latency_limit)
        miss($sformatf("last record word at cycle %0d after the start, limit %0d", last_word, latency_limit));
    end

    // One finished pulse per walk, and a skip event only when records were due
    if (reset == 0) begin
      case_checks += 2;
      if (finished_count != 1) miss($sformatf("%0d finished pulses", finished_count));
      if (skip_count != ((tag.skip_cov && expected.size() > 0) ? 1 : 0))
        miss($sformatf("%0d covariance skip events", skip_count));
    end
    $display("  %s: frame %0d slot %0d, %0d of %0d record words%s%s", case_name, tag.frame, tag.slot,
             words, expected.size(), cut_at >= 0 ? $sformatf(", cut at word %0d", cut_at) : "",
             last_word > 0 ? $sformatf(", last at cycle %0d", last_word) : "");
  endtask

  // Command interpreter
  initial begin
    int          fd;
    int          count;
    string       op;
    string       folder;
    int          values [10];
    logic [71:0] word;
    logic [35:0] expected [$];
    int          rbs [$];
    int          allocations [$];
    sym_tag_t    tag;

    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "estimator_tb: +vectors=FOLDER is missing");
    fd = $fopen({folder, "/commands.txt"}, "r");
    if (fd == 0) $fatal(1, "estimator_tb: cannot open %s/commands.txt", folder);

    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s", op);
      if (count != 1) break;

      if (op == "case") begin
        void'($fscanf(fd, "%s", case_name));
        case_errors = 0;
        case_checks = 0;
        case_records = 0;
        latency_limit = 0;
        $display("case %s: begins", case_name);

      end else if (op == "latency") begin
        void'($fscanf(fd, "%d", latency_limit));

      end else if (op == "reset") begin
        void'($fscanf(fd, "%s", op));
        apply_reset(op);
        $display("  %s: %s reset released", case_name, op);

      end else if (op == "write") begin
        count = $fscanf(fd, "%d %d %d %h", values[0], values[1], values[2], word);
        if (count != 4) $fatal(1, "estimator_tb: bad write line");
        table_write(values[0], values[1], values[2], word[31:0]);

      end else if (op == "buffer") begin
        void'($fscanf(fd, "%d", values[0]));
        for (int sc = 0; sc < 1200; sc++) begin
          count = $fscanf(fd, "%h", word);
          if (count != 1) $fatal(1, "estimator_tb: bad buffer line");
          buffer_memory[values[0] * 1200 + sc] = word;
        end

      end else if (op == "port") begin
        count = $fscanf(fd, "%d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4], values[5]);
        if (count != 6) $fatal(1, "estimator_tb: bad port line");
        tag = make_tag(values[0], values[1], values[2], values[3], values[4]);
        rbs.delete();
        allocations.delete();
        for (int i = 0; i < values[5]; i++) begin
          count = $fscanf(fd, "%d %d", values[6], values[7]);
          rbs.push_back(values[6]);
          allocations.push_back(values[7]);
        end
        drive_port(tag, rbs, allocations);

      end else if (op == "start") begin
        count = $fscanf(fd, "%d %d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                        values[4], values[5], values[6], values[7], values[8]);
        if (count != 9) $fatal(1, "estimator_tb: bad start line");
        expected.delete();
        for (int i = 0; i < values[8]; i++) begin
          count = $fscanf(fd, "%h", word);
          expected.push_back(word[35:0]);
        end
        tag = make_tag(values[1], values[2], values[3], values[4], values[5]);
        walk(values[0], tag, values[6], values[7], expected);

      end else if (op == "end_case") begin
        if (case_errors == 0) begin
          cases_passed++;
          $display("case %s: passed, %0d records, %0d checks", case_name, case_records, case_checks);
        end else begin
          cases_failed++;
          $display("case %s: FAILED, %0d misses in %0d checks", case_name, case_errors, case_checks);
        end

      end else begin
        $fatal(1, "estimator_tb: unknown command %s", op);
      end
    end

    $display("unit estimator: %0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd20_000_000_000);
    $display("unit estimator: %0d passed, %0d failed", cases_passed, cases_failed + 1);
    $fatal(1, "estimator_tb: time limit in case %s", case_name);
  end

endmodule
