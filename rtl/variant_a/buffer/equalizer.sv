// Equalizer
module equalizer
  import ulc_pkg::*;
#(
  parameter int OUT_DEPTH = 32
) (
  input  logic           clk,
  input  logic           rst,

  // Symbol at the head of the queue, with its weights in place
  input  logic           symbol_valid,
  input  logic [2:0]     symbol_region,
  input  sym_tag_t       symbol_tag,
  input  logic [NRB-1:0] symbol_allocated,
  output logic           symbol_taken,
  output logic           symbol_done,

  // Buffer reads, data three cycles after the address, only when granted
  input  logic           read_grant,
  output logic [12:0]    read_address,
  input  logic [71:0]    read_data,

  // Weights RAM of the solver, data one cycle after the address
  output logic [8:0]     weights_address,
  input  logic [77:0]    weights_data,

  output out_beat_t      out,
  input  logic           out_ready
);

  localparam int LATENCY = 12;

  function automatic logic [12:0] region_offset(input logic [2:0] region);
    case (region)
      3'd1:    return 13'd1200;
      3'd2:    return 13'd2400;
      3'd3:    return 13'd3600;
      3'd4:    return 13'd4800;
      default: return 13'd0;
    endcase
  endfunction

  // Walk the half bands that are sent
  logic           running;
  logic [12:0]    region_base;
  sym_tag_t       tag;
  logic [NRB-1:0] allocated;
  logic           shift_pending;
  logic           rb_allocated;
  logic           upper_sent;
  logic [6:0]     rb;
  logic           stream;
  logic [3:0]     sub;
  logic [10:0]    sc;
  logic           final_rb;
  logic           need_read;
  logic           room;
  logic           rb_end;
  logic           issue;
  logic [5:0]     reserved;
  logic [LATENCY-1:0] stage_valid;
  logic           pop;

  assign final_rb   = rb == (upper_sent ? 7'(NRB - 1) : 7'(NRB / 2 - 1));
  assign rb_allocated = shift_pending ? allocated[1] : allocated[0];
  assign need_read  = !stream && rb_allocated;
  assign issue      = running && room && (!need_read || read_grant);
  // Take a symbol only once the last one has drained, since the beats carry
  // its tag. The take is registered, so the head must hold for a cycle.
  logic idle;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      idle         <= 1'b0;
      symbol_taken <= 1'b0;
    end else begin
      idle         <= !running && stage_valid == '0 && !symbol_taken && !issue;
      symbol_taken <= symbol_valid && idle && !symbol_taken;
    end

  // Reduce the allocation a cycle ahead, which is safe because the head
  // holds for the cycle before it is taken
  logic lower_allocated, upper_allocated;

  always_ff @(posedge clk) begin
    lower_allocated <= symbol_allocated[NRB/2-1:0] != '0;
    upper_allocated <= symbol_allocated[NRB-1:NRB/2] != '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running     <= 1'b0;
      region_base <= '0;
      tag         <= '0;
      upper_sent  <= 1'b0;
      rb          <= '0;
      stream      <= 1'b0;
      sub         <= '0;
      sc          <= '0;
      rb_end      <= 1'b0;
    end else if (symbol_taken) begin
      running     <= 1'b1;
      region_base <= region_offset(symbol_region);
      tag         <= symbol_tag;
      upper_sent  <= upper_allocated;
      stream      <= 1'b0;
      sub         <= '0;
      rb_end      <= 1'b0;

      // Skip the lower half band when none of its RBs is allocated
      if (lower_allocated) begin
        rb <= '0;
        sc <= '0;
      end else begin
        rb <= 7'(NRB / 2);
        sc <= 11'(NSC / 2);
      end
    end else if (issue) begin
      sub    <= sub + 4'd1;
      rb_end <= stream && sub == 4'd10;
      if (!stream) sc <= sc + 11'd1;
      if (sub == 4'd11) begin
        sub    <= '0;
        stream <= !stream;
        if (!stream) begin
          sc <= sc - 11'd11;
        end else begin
          sc <= sc + 11'd12;
          rb <= rb + 7'd1;
          if (final_rb) running <= 1'b0;
        end
      end
    end

  // Shift the allocation in the cycle after the last issue of each RB, from a
  // register because the enable reaches 100 flops. The RB's bit is taken one
  // place up until then. Two shifts are always at least 12 cycles apart.
  always_ff @(posedge clk or posedge rst)
    if (rst) shift_pending <= 1'b0;
    else     shift_pending <= issue && rb_end && !symbol_taken;

  always_ff @(posedge clk)
    if (symbol_taken) begin
      if (lower_allocated) allocated <= symbol_allocated;
      else                 allocated <= symbol_allocated >> (NRB / 2);
    end else if (shift_pending) begin
      allocated <= allocated >> 1;
    end

  // Issue the reads and follow each beat down the pipeline
  logic [LATENCY-1:0]       stage_zero;
  logic [LATENCY-1:0]       stage_stream;
  logic [LATENCY-1:0][6:0]  stage_rb;
  logic [LATENCY-1:0][3:0]  stage_sub;
  logic [LATENCY-1:0]       stage_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:0], issue};
    end

  always_ff @(posedge clk) begin
    read_address    <= region_base + 13'(sc);
    weights_address <= {tag.slot[0], rb, stream};
    stage_zero      <= {stage_zero[LATENCY-2:0], !rb_allocated};
    stage_stream    <= {stage_stream[LATENCY-2:0], stream};
    stage_rb        <= {stage_rb[LATENCY-2:0], rb};
    stage_sub       <= {stage_sub[LATENCY-2:0], sub};
    stage_last      <= {stage_last[LATENCY-2:0], final_rb && stream && sub == 4'd11};
  end

  // Return the region once its last read is back
  always_ff @(posedge clk or posedge rst)
    if (rst) symbol_done <= 1'b0;
    else     symbol_done <= stage_valid[4] && stage_last[4];

  // Keep port values of stream 0 for stream 1
  logic [71:0] port_cache [0:15];
  logic [71:0] port_word;

  always_ff @(posedge clk)
    if (stage_valid[3] && !stage_stream[3]) port_cache[stage_sub[3]] <= read_data;

  assign port_word = stage_stream[3] ? port_cache[stage_sub[3]] : read_data;

  // Multiply W and y in the DSPs' own registers
  logic [77:0]        weights_early, weights_word;
  logic signed [17:0] w0_re, w0_im, w1_re, w1_im;
  logic signed [17:0] yx_re, yx_im, yy_re, yy_im;
  logic signed [5:0]  shift_m, shift_p;
  logic signed [35:0] p0_rr, p0_ii, p0_ri, p0_ir, p1_rr, p1_ii, p1_ri, p1_ir;

  always_ff @(posedge clk) begin
    weights_early <= weights_data;
    weights_word  <= weights_early;
    shift_m       <= weights_word[5:0];
    shift_p       <= shift_m;
  end

  assign w0_re = weights_word[77:60];
  assign w0_im = weights_word[59:42];
  assign w1_re = weights_word[41:24];
  assign w1_im = weights_word[23:6];
  assign yx_re = port_word[71:54];
  assign yx_im = port_word[53:36];
  assign yy_re = port_word[35:18];
  assign yy_im = port_word[17:0];

  variant_multiply m0_rr (.clk, .a(w0_re), .b(yx_re), .product(p0_rr));
  variant_multiply m0_ii (.clk, .a(w0_im), .b(yx_im), .product(p0_ii));
  variant_multiply m0_ri (.clk, .a(w0_re), .b(yx_im), .product(p0_ri));
  variant_multiply m0_ir (.clk, .a(w0_im), .b(yx_re), .product(p0_ir));
  variant_multiply m1_rr (.clk, .a(w1_re), .b(yy_re), .product(p1_rr));
  variant_multiply m1_ii (.clk, .a(w1_im), .b(yy_im), .product(p1_ii));
  variant_multiply m1_ri (.clk, .a(w1_re), .b(yy_im), .product(p1_ri));
  variant_multiply m1_ir (.clk, .a(w1_im), .b(yy_re), .product(p1_ir));

  // Sum both ports
  logic signed [36:0] x0_re, x0_im, x1_re, x1_im;
  logic signed [37:0] x_re, x_im;
  logic signed [5:0]  shift_s;
  logic signed [38:0] half_x;
  logic [4:0]         right_x;
  logic [3:0]         left_x;

  always_ff @(posedge clk) begin
    x0_re   <= 37'(p0_rr) - 37'(p0_ii);
    x0_im   <= 37'(p0_ri) + 37'(p0_ir);
    x1_re   <= 37'(p1_rr) - 37'(p1_ii);
    x1_im   <= 37'(p1_ri) + 37'(p1_ir);
    shift_s <= shift_p;
    x_re    <= 38'(x0_re) + 38'(x1_re);
    x_im    <= 38'(x0_im) + 38'(x1_im);
    half_x  <= shift_s > 6'sd0 ? 39'sd1 <<< (shift_s - 6'sd1) : 39'sd0;
    right_x <= shift_s > 6'sd0 ? 5'(shift_s) : 5'd0;
    left_x  <= shift_s < 6'sd0 ? 4'(-shift_s) : 4'd0;
  end

  // Round, shift right or left by the layer shift and saturate
  logic signed [38:0] rounded_re, rounded_im;
  logic [4:0]         right_r;
  logic [3:0]         left_r, left_t;
  logic signed [38:0] trimmed_re, trimmed_im;
  logic signed [51:0] shifted_re, shifted_im;
  logic signed [15:0] result_re, result_im;

  function automatic logic signed [15:0] saturate(input logic signed [51:0] v);
    if (v > 52'sd32767)  return 16'sd32767;
    if (v < -52'sd32768) return -16'sd32768;
    return v[15:0];
  endfunction

  always_ff @(posedge clk) begin
    rounded_re <= 39'(x_re) + half_x;
    rounded_im <= 39'(x_im) + half_x;
    right_r    <= right_x;
    left_r     <= left_x;
    trimmed_re <= rounded_re >>> right_r;
    trimmed_im <= rounded_im >>> right_r;
    left_t     <= left_r;
    shifted_re <= 52'(trimmed_re) <<< left_t;
    shifted_im <= 52'(trimmed_im) <<< left_t;
    result_re  <= saturate(shifted_re);
    result_im  <= saturate(shifted_im);
  end

  // Queue the beats for the framer
  out_beat_t   fifo [0:OUT_DEPTH-1];
  out_beat_t   entry;
  logic [4:0]  write_pointer, read_pointer;
  logic [5:0]  count;
  logic        push;

  assign push = stage_valid[LATENCY-1];

  always_comb begin
    entry           = '0;
    entry.valid     = 1'b1;
    entry.stream    = stage_stream[LATENCY-1];
    entry.rb        = stage_rb[LATENCY-1];
    entry.sub       = stage_sub[LATENCY-1];
    entry.last      = stage_last[LATENCY-1];
    entry.data.re   = stage_zero[LATENCY-1] ? 18'sd0 : 18'(result_re);
    entry.data.im   = stage_zero[LATENCY-1] ? 18'sd0 : 18'(result_im);
    entry.tag       = tag;
  end

  always_ff @(posedge clk)
    if (push) fifo[write_pointer] <= entry;

  assign pop = count != '0 && (!out.valid || out_ready);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      reserved      <= '0;
      room          <= 1'b1;
      out           <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 5'd1;
      if (pop)  read_pointer  <= read_pointer + 5'd1;
      count    <= count + 6'(push) - 6'(pop);
      reserved <= reserved + 6'(issue) - 6'(pop);
      room     <= reserved + 6'(issue) - 6'(pop) < 6'(OUT_DEPTH);
      if (pop)            out <= fifo[read_pointer];
      else if (out_ready) out.valid <= 1'b0;
    end

endmodule
