// Shift, CP removal and gain
module frontend
  import ulc_pkg::*;
#(
  parameter string ROT_FILE = "rtl/rom/rot.hex",
  parameter int    DATA_ORIGIN = 260
)
// Path 0 of useful sample 0 must be on in_i, in_q and in_path in the cycle in
// which symbol_start is asserted, and the other 8,191 words of the symbol must
// follow on consecutive cycles. Sample n of path p leaves 12 cycles after it
// arrives. A symbol_start while a symbol is still entering is ignored. A
// realign before the last word of a symbol has entered sets its bank3 to 3.
// The gains that slot_start finds apply to every symbol that starts after
// it.
(
  input  logic                    clk,
  input  logic                    rst,

  // One path per cycle from the link FIFO reader
  input  logic signed [15:0]      in_i,
  input  logic signed [15:0]      in_q,
  input  logic [1:0]              in_path,

  // Timer, with path 0 of useful sample 0 on the in_* ports
  input  logic                    slot_start,
  input  logic                    symbol_start,
  input  logic                    realign,
  input  sym_tag_t                tag,

  // Per-path gain, 16384 is unity
  input  logic [3:0][15:0]        gain,

  output path_stream_t            out,

  // Power meter, with side selecting the lost bit of the tag (0 for L)
  input  logic                    side,
  input  logic [2:0]              meter_shift,
  input  logic [15:0]             meter_threshold,
  input  logic                    meter_snapshot,
  input  logic                    meter_clear,
  output logic                    meter_copied,
  input  logic [3:0]              meter_select,
  output logic [31:0]             meter_word
);

  localparam int BEATS = 4 * NFFT;

  logic [35:0] rot_rom [0:NFFT-1];

  initial $readmemh(ROT_FILE, rot_rom);

  // Input stage
  logic                    in_valid;
  logic [12:0]             beat;
  logic signed [15:0]      in_i_q, in_q_q;
  logic [1:0]              in_path_q;
  sym_tag_t                in_tag;
  sym_tag_t                symbol_tag;
  logic                    link_skip, link_lost_l, link_lost_r;
  logic                    symbol_taken, symbol_done;
  logic [3:0][15:0]        gain_next, gain_q;

  // Table read stage
  logic                    read_valid;
  logic                    read_bypass;
  logic [1:0]              read_path;
  logic [10:0]             read_index;
  logic signed [15:0]      read_i, read_q;
  sym_tag_t                read_tag;
  logic [35:0]             rot_word;

  // Rotation multiplier inputs
  logic                    rot_valid;
  logic                    rot_bypass;
  logic [1:0]              rot_path;
  logic [10:0]             rot_index;
  logic signed [15:0]      rot_x_re, rot_x_im;
  logic signed [17:0]      rot_c_re, rot_c_im;
  sym_tag_t                rot_tag;

  // Rotation multiplier operands, one pair per multiplier
  logic                    operand_valid;
  logic                    operand_bypass;
  logic [1:0]              operand_path;
  logic [10:0]             operand_index;
  logic signed [15:0]      operand_x_re, operand_x_im;
  sym_tag_t                operand_tag;

  // Rotation products
  logic                    prod_valid;
  logic                    prod_bypass;
  logic [1:0]              prod_path;
  logic [10:0]             prod_index;
  logic signed [15:0]      prod_x_re, prod_x_im;
  logic signed [33:0]      prod_rr, prod_ii, prod_ri, prod_ir;
  sym_tag_t                prod_tag;

  // Rotation sums
  logic                    sum_valid;
  logic                    sum_bypass;
  logic [1:0]              sum_path;
  logic [10:0]             sum_index;
  logic signed [15:0]      sum_x_re, sum_x_im;
  logic signed [34:0]      sum_re, sum_im;
  sym_tag_t                sum_tag;

  // Gain multiplier inputs
  logic                    gain_valid;
  logic [1:0]              gain_path;
  logic [10:0]             gain_index;
  logic signed [17:0]      gain_y_re, gain_y_im;
  logic signed [16:0]      gain_factor;
  sym_tag_t                gain_tag;

  // Gain multiplier operands
  logic                    factor_valid;
  logic [1:0]              factor_path;
  logic [10:0]             factor_index;
  sym_tag_t                factor_tag;

  // Gain products
  logic                    scaled_valid;
  logic [1:0]              scaled_path;
  logic [10:0]             scaled_index;
  logic signed [34:0]      scaled_re, scaled_im;
  sym_tag_t                scaled_tag;

  // Output stage
  logic                    out_valid;
  logic [1:0]              out_path;
  logic [10:0]             out_index;
  cplx18_t                 out_data;
  sym_tag_t                out_tag;

  // Rounded gain products
  logic                    round_valid;
  logic [1:0]              round_path;
  logic [10:0]             round_index;
  logic signed [21:0]      round_re, round_im;
  sym_tag_t                round_tag;

  // Register the timer's signals and the samples at this end of their wires.
  // The timer sits in the bottom band, and the right front end's beat count
  // missed its cycle by the wire alone.
  logic                    slot_q, start_q, realign_q;
  sym_tag_t                tag_q;
  logic signed [15:0]      arrive_i, arrive_q;
  logic [1:0]              arrive_path;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_q    <= 1'b0;
      start_q   <= 1'b0;
      realign_q <= 1'b0;
    end else begin
      slot_q    <= slot_start;
      start_q   <= symbol_start;
      realign_q <= realign;
    end

  always_ff @(posedge clk) begin
    tag_q       <= tag;
    arrive_i    <= in_i;
    arrive_q    <= in_q;
    arrive_path <= in_path;
  end

  // Count the useful beats of a symbol, so the FFT only ever gets whole ones
  assign symbol_taken = start_q && (!in_valid || beat == 13'(BEATS - 1));
  assign symbol_done  = in_valid && beat == 13'(BEATS - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_valid   <= 1'b0;
      beat       <= '0;
      symbol_tag <= '0;
    end else if (symbol_taken) begin
      in_valid   <= 1'b1;
      beat       <= '0;
      symbol_tag <= tag_q;
    end else if (in_valid) begin
      in_valid   <= beat != 13'(BEATS - 1);
      beat       <= beat + 13'd1;

      // Mark a symbol that a realignment splits with bank3 3, which no table
      // bank holds, so that the combiners send nothing for it
      if (realign_q && beat != 13'(BEATS - 1))
        symbol_tag.bank3 <= 2'd3;
    end
  end

  // Register the sample and the link flags
  always_ff @(posedge clk) begin
    in_i_q      <= arrive_i;
    in_q_q      <= arrive_q;
    in_path_q   <= arrive_path;
    link_skip   <= tag_q.skip_cov;
    link_lost_l <= tag_q.lost_l;
    link_lost_r <= tag_q.lost_r;
  end

  // Take the gains at the timer's slot start and hand them to the symbols
  // that start after it. The last symbol of the slot before is still
  // entering at that slot start.
  always_ff @(posedge clk) begin
    if (slot_q)       gain_next <= gain;
    if (symbol_taken) gain_q    <= gain_next;
  end

  // Mark the cycle in which the last sample of the slot before is here, the
  // radio timer's DATA_ORIGIN cycles after its slot start. After a reset or
  // a realignment no symbol of the slot before has ended there.
  logic [9:0] slot_wait;
  logic       slot_end;

  assign slot_end = slot_wait == 10'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst)                    slot_wait <= '0;
    else if (slot_q)            slot_wait <= 10'(DATA_ORIGIN);
    else if (slot_wait != '0)   slot_wait <= slot_wait - 10'd1;

  // Gather the link flags over every sample since the last symbol or slot
  // ended, the cyclic prefix included, and skip_cov over the slot's symbols
  // so far. The flags trail the samples by one cycle at a join and two at a
  // drop, so each sample is judged by the flag in the cycle of its path 3.
  logic window_l, window_r, window_skip, slot_skip;
  logic sample_end, window_end;
  logic lost_l_now, lost_r_now, skip_now;

  assign window_end = symbol_done || slot_end;

  assign sample_end = in_path_q == 2'd3;
  assign lost_l_now = window_l || sample_end && link_lost_l;
  assign lost_r_now = window_r || sample_end && link_lost_r;
  assign skip_now   = symbol_tag.sym != 3'd0 && slot_skip || window_skip || sample_end && link_skip;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_l    <= 1'b0;
      window_r    <= 1'b0;
      window_skip <= 1'b0;
      slot_skip   <= 1'b0;
    end else begin
      window_l    <= lost_l_now && !window_end;
      window_r    <= lost_r_now && !window_end;
      window_skip <= (window_skip || sample_end && link_skip) && !window_end;
      if (symbol_done) slot_skip <= skip_now;
    end

  // Keep the symbol's own fields with the flags gathered so far
  always_comb begin
    in_tag          = symbol_tag;
    in_tag.skip_cov = skip_now;
    in_tag.lost_l   = lost_l_now;
    in_tag.lost_r   = lost_r_now;
  end

  // Read the rotation table
  always_ff @(posedge clk)
    rot_word <= rot_rom[beat[12:2]];

  always_ff @(posedge clk) begin
    read_bypass <= beat[12:2] == 11'd0;
    read_path   <= in_path_q;
    read_index  <= beat[12:2];
    read_i      <= in_i_q;
    read_q      <= in_q_q;
    read_tag    <= in_tag;
  end

  // Register the multiplier inputs
  always_ff @(posedge clk) begin
    rot_bypass <= read_bypass;
    rot_path   <= read_path;
    rot_index  <= read_index;
    rot_x_re   <= read_i;
    rot_x_im   <= read_q;
    rot_c_re   <= rot_word[35:18];
    rot_c_im   <= rot_word[17:0];
    rot_tag    <= read_tag;
  end

  always_ff @(posedge clk) begin
    operand_bypass <= rot_bypass;
    operand_path   <= rot_path;
    operand_index  <= rot_index;
    operand_x_re   <= rot_x_re;
    operand_x_im   <= rot_x_im;
    operand_tag    <= rot_tag;
  end

  // Multiply by the rotation, with the operand and product registers in the DSPs
  registered_multiplier #(.A_WIDTH(16)) multiply_rr (.clk, .a(rot_x_re), .b(rot_c_re), .product(prod_rr));
  registered_multiplier #(.A_WIDTH(16)) multiply_ii (.clk, .a(rot_x_im), .b(rot_c_im), .product(prod_ii));
  registered_multiplier #(.A_WIDTH(16)) multiply_ri (.clk, .a(rot_x_re), .b(rot_c_im), .product(prod_ri));
  registered_multiplier #(.A_WIDTH(16)) multiply_ir (.clk, .a(rot_x_im), .b(rot_c_re), .product(prod_ir));

  always_ff @(posedge clk) begin
    prod_bypass <= operand_bypass;
    prod_path   <= operand_path;
    prod_index  <= operand_index;
    prod_x_re   <= operand_x_re;
    prod_x_im   <= operand_x_im;
    prod_tag    <= operand_tag;
  end

  // Form the complex product
  always_ff @(posedge clk) begin
    sum_re     <= 35'(prod_rr) - 35'(prod_ii);
    sum_im     <= 35'(prod_ri) + 35'(prod_ir);
    sum_bypass <= prod_bypass;
    sum_path   <= prod_path;
    sum_index  <= prod_index;
    sum_x_re   <= prod_x_re;
    sum_x_im   <= prod_x_im;
    sum_tag    <= prod_tag;
  end

  // Round the rotation, bypassed for sample 0
  always_ff @(posedge clk) begin
    if (sum_bypass) begin
      gain_y_re <= 18'(sum_x_re);
      gain_y_im <= 18'(sum_x_im);
    end else begin
      gain_y_re <= 18'((sum_re + 35'sd65536) >>> 17);
      gain_y_im <= 18'((sum_im + 35'sd65536) >>> 17);
    end
    gain_factor <= {1'b0, gain_q[sum_path]};
    gain_path   <= sum_path;
    gain_index  <= sum_index;
    gain_tag    <= sum_tag;
  end

  // Apply the path gain, with the operand and product registers in the DSPs
  registered_multiplier #(.B_WIDTH(17)) multiply_re (.clk, .a(gain_y_re), .b(gain_factor), .product(scaled_re));
  registered_multiplier #(.B_WIDTH(17)) multiply_im (.clk, .a(gain_y_im), .b(gain_factor), .product(scaled_im));

  always_ff @(posedge clk) begin
    factor_path  <= gain_path;
    factor_index <= gain_index;
    factor_tag   <= gain_tag;
  end

  always_ff @(posedge clk) begin
    scaled_path  <= factor_path;
    scaled_index <= factor_index;
    scaled_tag   <= factor_tag;
  end

  // Round the gain product
  always_ff @(posedge clk) begin
    round_re    <= 22'((scaled_re + 35'sd8192) >>> 14);
    round_im    <= 22'((scaled_im + 35'sd8192) >>> 14);
    round_path  <= scaled_path;
    round_index <= scaled_index;
    round_tag   <= scaled_tag;
  end

  // Carry the valid flags down the pipeline
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_valid    <= 1'b0;
      rot_valid     <= 1'b0;
      operand_valid <= 1'b0;
      prod_valid    <= 1'b0;
      sum_valid     <= 1'b0;
      gain_valid    <= 1'b0;
      factor_valid  <= 1'b0;
      scaled_valid  <= 1'b0;
      round_valid   <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      read_valid    <= in_valid;
      rot_valid     <= read_valid;
      operand_valid <= rot_valid;
      prod_valid    <= operand_valid;
      sum_valid     <= prod_valid;
      gain_valid    <= sum_valid;
      factor_valid  <= gain_valid;
      scaled_valid  <= factor_valid;
      round_valid   <= scaled_valid;
      out_valid     <= round_valid;
    end
  end

  // Saturate to the output width
  always_ff @(posedge clk) begin
    out_path    <= round_path;
    out_index   <= round_index;
    out_data.re <= sat18(48'(round_re));
    out_data.im <= sat18(48'(round_im));
    out_tag     <= round_tag;
  end

  assign out = {out_valid, out_path, out_index, out_data, out_tag};

  // Register the meter's settings and requests at this end of their long
  // wires from control
  logic [2:0]  shift_q;
  logic [15:0] threshold_q;
  logic        snapshot_q, clear_q;
  logic [3:0]  select_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      shift_q     <= 3'd4;
      threshold_q <= 16'h7FFF;
      snapshot_q  <= 1'b0;
      clear_q     <= 1'b0;
      select_q    <= '0;
    end else begin
      shift_q     <= meter_shift;
      threshold_q <= meter_threshold;
      snapshot_q  <= meter_snapshot;
      clear_q     <= meter_clear;
      select_q    <= meter_select;
    end

  logic        total_valid, total_measured;
  logic [1:0]  total_path;
  logic [42:0] total_energy;
  logic [11:0] total_overload;

  frontend_meter meter (
    .clk, .rst, .valid(in_valid), .beat, .path(in_path_q), .sample_i(in_i_q), .sample_q(in_q_q),
    .lost(side ? in_tag.lost_r : in_tag.lost_l), .bank3(in_tag.bank3), .threshold(threshold_q),
    .total_valid, .total_path, .total_energy, .total_overload, .total_measured);

  frontend_filter filter (
    .clk, .rst, .total_valid, .total_path, .total_energy, .total_overload, .total_measured,
    .shift(shift_q), .snapshot(snapshot_q), .clear(clear_q), .copied(meter_copied),
    .select(select_q), .word(meter_word));

endmodule
