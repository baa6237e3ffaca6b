// FFT radix-2 squared stage
module fft_stage #(
  parameter int SPAN = 1024,
  parameter TWIDDLE_FILE = "rtl/rom/twiddle.hex"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic [12:0]        label_in,
  input  logic signed [17:0] x_re,
  input  logic signed [17:0] x_im,
  output logic [12:0]        label_out,
  output logic signed [17:0] y_re,
  output logic signed [17:0] y_im
);

  import fft_pkg::*;

  localparam int SPAN_BITS = $clog2(SPAN);

  logic               first_en, second_en, scale_en, twiddle_en;
  logic [12:0]        first_label, second_label, scaled_label;
  logic signed [18:0] first_re, first_im;
  logic signed [20:0] second_re, second_im;
  logic signed [17:0] scaled_re, scaled_im;
  logic [1:0]         quarter;
  logic [SPAN_BITS-2:0] offset;
  logic [SPAN_BITS:0] product;
  // The last stage reads only k[9:8]
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]        k;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the valid once for each block of the stage, which moves on the same beats
  // as the rest of the pipeline. keep stops Yosys from merging the copies, so every
  // enable net stays inside its own block.
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst)
      first_en <= 1'b0;
    else
      first_en <= valid;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst)
      second_en <= 1'b0;
    else
      second_en <= valid;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst)
      scale_en <= 1'b0;
    else
      scale_en <= valid;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst)
      twiddle_en <= 1'b0;
    else
      twiddle_en <= valid;

  // Butterfly over the span, with -j on the last quarter
  fft_butterfly #(
    .WIDTH(18),
    .DEPTH(4 * SPAN),
    .TRIVIAL_ROTATION(1'b1)
  ) first (
    .clk,
    .rst,
    .en       (first_en),
    .label_in,
    .x_re,
    .x_im,
    .label_out(first_label),
    .y_re     (first_re),
    .y_im     (first_im)
  );

  // Butterfly over half the span
  fft_butterfly #(
    .WIDTH(19),
    .DEPTH(2 * SPAN),
    .TRIVIAL_ROTATION(1'b0),
    .ROUNDING(1'b1)
  ) second (
    .clk,
    .rst,
    .en       (second_en),
    .label_in (first_label),
    .x_re     (first_re),
    .x_im     (first_im),
    .label_out(second_label),
    .y_re     (second_re),
    .y_im     (second_im)
  );

  // Find k = offset * m * (1024 / SPAN) with m = (0, 2, 1, 3)[quarter]
  assign quarter = second_label[SPAN_BITS+2:SPAN_BITS+1];
  assign offset  = second_label[SPAN_BITS:2];
  assign product = (quarter[1] ? (SPAN_BITS+1)'(offset) : '0)
                 + (quarter[0] ? (SPAN_BITS+1)'(offset) << 1 : '0);

  // Scale by one half
  always_ff @(posedge clk)
    if (scale_en) begin
      scaled_re    <= clamp18(22'(second_re >>> 1));
      scaled_im    <= clamp18(22'(second_im >>> 1));
      scaled_label <= second_label;
      k            <= 11'(product) << (10 - SPAN_BITS);
    end

  // Twiddle
  if (SPAN > 4) begin : rotate
    fft_twiddle #(
      .TWIDDLE_FILE(TWIDDLE_FILE)
    ) twiddle (
      .clk,
      .en       (twiddle_en),
      .label_in (scaled_label),
      .k,
      .x_re     (scaled_re),
      .x_im     (scaled_im),
      .label_out,
      .y_re,
      .y_im
    );
  end else begin : rotate
    fft_twiddle_fixed twiddle (
      .clk,
      .en       (twiddle_en),
      .label_in (scaled_label),
      .eighths  (k[9:8]),
      .x_re     (scaled_re),
      .x_im     (scaled_im),
      .label_out,
      .y_re,
      .y_im
    );
  end

endmodule
