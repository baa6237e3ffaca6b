// Variant A behind the shell boundary
module variant_a
  import ulc_pkg::*;
#(
  parameter     RECIP_FILE     = "rtl/rom/recip.hex",
  parameter int COMPLETE_DELAY = 16
) (
  input  logic         dp_clk,
  input  logic         dp_rst,
  input  logic         solver_clk,
  input  logic         solver_rst,
  input  logic         ctrl_clk,
  input  logic         ctrl_rst,

  // Radio timer slot start on the datapath clock, with the slot's numbers
  // and CP mode held until the next strobe
  input  logic         timer_slot_start,
  input  logic [9:0]   timer_frame,
  input  logic [4:0]   timer_slot,
  input  logic         timer_ext_cp,

  // Shell streams
  input  path_stream_t fft_l,
  /* verilator lint_off UNUSEDSIGNAL */
  input  path_stream_t fft_r,
  /* verilator lint_on UNUSEDSIGNAL */
  input  port_stream_t port,

  // Table writes and status reads on the control clock. A read is answered
  // by one status_valid cycle, within 20 control cycles, and a read issued
  // while one is outstanding is ignored. Index 0 holds the deadline drops,
  // 1 the covariance skips and 2 the smoothing shift.
  input  table_wr_t    table_wr,
  input  logic         status_read,
  input  logic [7:0]   status_address,
  output logic         status_valid,
  output logic [31:0]  status_data,

  // Output channels, channel 1 unused
  output out_beat_t    out0,
  input  logic         out0_ready,
  output out_beat_t    out1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         out1_ready,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0]   mode,

  // Events for the shell's counters and interrupts, one cycle each
  output logic         deadline_drop,
  output logic         covariance_skip
);

  assign mode = 8'h00;
  assign out1 = '0;

  // Register the boundary, with reset on the valid bits and strobes only
  logic         slot_start_in;
  logic [9:0]   frame_in;
  logic [4:0]   slot_in;
  logic         ext_cp_in;
  path_stream_t fft_in, fft_held;
  port_stream_t port_in, port_held;
  table_wr_t    table_in, table_held;
  logic         fft_valid, port_valid, table_write;

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) begin
      slot_start_in <= 1'b0;
      fft_valid     <= 1'b0;
      port_valid    <= 1'b0;
    end else begin
      slot_start_in <= timer_slot_start;
      fft_valid     <= fft_l.valid;
      port_valid    <= port.valid;
    end

  always_ff @(posedge dp_clk) begin
    frame_in  <= timer_frame;
    slot_in   <= timer_slot;
    ext_cp_in <= timer_ext_cp;
    fft_held  <= fft_l;
    port_held <= port;
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) table_write <= 1'b0;
    else          table_write <= table_wr.we;

  always_ff @(posedge ctrl_clk)
    table_held <= table_wr;

  always_comb begin
    fft_in         = fft_held;
    fft_in.valid   = fft_valid;
    port_in        = port_held;
    port_in.valid  = port_valid;
    table_in       = table_held;
    table_in.we    = table_write;
  end

  // Configuration register 0, the smoothing shift. A write of 0 is ignored.
  logic [2:0] smoothing_shift;
  logic [2:0] solver_shift;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) smoothing_shift <= 3'd3;
    else if (table_in.we && table_in.table_id == TBL_CFG && table_in.addr == 12'd0
             && table_in.data[2:0] != 3'd0)
      smoothing_shift <= table_in.data[2:0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic shift_update, shift_up;
  /* verilator lint_on UNUSEDSIGNAL */

  setting_sync #(.WIDTH(3), .RESET(3'd3)) shift_crossing (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_data(smoothing_shift),
    .dst_clk(solver_clk), .dst_rst(solver_rst), .dst_data(solver_shift),
    .dst_update(shift_update), .dst_up(shift_up));

  // Estimator
  logic        dmrs_start, dmrs_finished;
  logic [2:0]  dmrs_region;
  sym_tag_t    dmrs_tag;
  logic        read_valid;
  logic [12:0] read_address;
  logic [71:0] read_data;
  logic        record_valid, record_ready;
  logic [35:0] record_data;

  estimator estimator_unit (
    .clk(dp_clk), .rst(dp_rst), .ctrl_clk, .ctrl_rst,
    .table_wr(table_in),
    .port(port_in),
    .start(dmrs_start), .start_region(dmrs_region), .start_tag(dmrs_tag),
    .finished(dmrs_finished),
    .read_valid, .read_address, .read_data,
    .record_valid, .record_ready, .record_data,
    .covariance_skip
  );

  // Solver
  logic [8:0]  weights_address;
  logic [77:0] weights_data;
  logic        solver_done_valid, solver_done_ready;
  logic [9:0]  solver_done_frame;
  logic [4:0]  solver_done_slot;
  logic        done_valid, done_ready;
  logic [9:0]  done_frame;
  logic [4:0]  done_slot;

  solver #(.RECIP_FILE(RECIP_FILE)) solver_unit (
    .datapath_clk(dp_clk), .datapath_rst(dp_rst),
    .solver_clk, .solver_rst,
    .smoothing_shift(solver_shift),
    .record_valid, .record_ready, .record_data,
    .weights_address, .weights_data,
    .done_valid(solver_done_valid), .done_ready(solver_done_ready),
    .done_frame(solver_done_frame), .done_slot(solver_done_slot)
  );

  // Register the done event on its way to the equalizer, which is placed
  // away from the solver's crossing
  skid_buffer #(.WIDTH(15)) done_stage (
    .clk(dp_clk), .rst(dp_rst),
    .in_valid(solver_done_valid), .in_ready(solver_done_ready),
    .in_data({solver_done_frame, solver_done_slot}),
    .out_valid(done_valid), .out_ready(done_ready), .out_data({done_frame, done_slot})
  );

  // Symbol buffer and equalizer, whose timer strobe passed a register on
  // each side of the boundary
  symbol_buffer #(.COMPLETE_DELAY(COMPLETE_DELAY), .TIMER_DELAY(2)) buffer_unit (
    .clk(dp_clk), .rst(dp_rst),
    .timer_slot_start(slot_start_in), .timer_frame(frame_in), .timer_slot(slot_in),
    .timer_ext_cp(ext_cp_in),
    .fft(fft_in), .port(port_in),
    .dmrs_start, .dmrs_region, .dmrs_tag, .dmrs_finished,
    .estimator_read_valid(read_valid), .estimator_read_address(read_address), .read_data,
    .done_valid, .done_ready, .done_frame, .done_slot,
    .weights_address, .weights_data,
    .out(out0), .out_ready(out0_ready),
    .deadline_drop
  );

  // Counters
  variant_a_status status (
    .clk(dp_clk), .rst(dp_rst), .ctrl_clk, .ctrl_rst,
    .deadline_drop, .covariance_skip,
    .smoothing_shift,
    .status_read, .status_address, .status_valid, .status_data
  );

endmodule
