// Path power and overload meter
module frontend_meter
  import ulc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Useful samples in the front end's input stage, beat 0 being path 0 of
  // sample 0, with the side's lost bit and the symbol's bank3
  input  logic               valid,
  input  logic [12:0]        beat,
  input  logic [1:0]         path,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic               lost,
  input  logic [1:0]         bank3,

  // Overload threshold, taken at each symbol start
  input  logic [15:0]        threshold,

  // Each path's totals after the symbol's last beat, paths 0 to 3 on
  // consecutive cycles, every output a register
  output logic               total_valid,
  output logic [1:0]         total_path,
  output logic [42:0]        total_energy,
  output logic [11:0]        total_overload,
  output logic               total_measured
);

  localparam int BEATS = 4 * NFFT;

  // Register the inputs, with the beat as the flags that the meter needs
  logic               in_valid;
  logic               in_start, in_first, in_final, in_end;
  logic [1:0]         in_path;
  logic signed [15:0] in_i, in_q;
  logic               in_lost, in_cut;

  always_ff @(posedge clk or posedge rst)
    if (rst) in_valid <= 1'b0;
    else     in_valid <= valid;

  always_ff @(posedge clk) begin
    in_start <= beat == 13'd0;
    in_first <= beat[12:2] == 11'd0;
    in_final <= beat[12:2] == 11'(NFFT - 1);
    in_end   <= beat == 13'(BEATS - 1);
    in_path  <= path;
    in_i     <= sample_i;
    in_q     <= sample_q;
    in_lost  <= lost;
    in_cut   <= bank3 == 2'd3;
  end

  // Form the magnitudes
  logic        magnitude_valid;
  logic        magnitude_start, magnitude_first, magnitude_final;
  logic [1:0]  magnitude_path;
  logic [15:0] magnitude_i, magnitude_q;
  logic        magnitude_lost, magnitude_cut;

  always_ff @(posedge clk or posedge rst)
    if (rst) magnitude_valid <= 1'b0;
    else     magnitude_valid <= in_valid;

  // Take the threshold between symbols
  logic [15:0] level;
  logic        magnitude_end;

  always_ff @(posedge clk or posedge rst)
    if (rst)                                  level <= 16'h7FFF;
    else if (!magnitude_valid || magnitude_end) level <= threshold;

  always_ff @(posedge clk) begin
    magnitude_start <= in_start;
    magnitude_first <= in_first;
    magnitude_final <= in_final;
    magnitude_end   <= in_end;
    magnitude_path  <= in_path;
    magnitude_i     <= in_i[15] ? 16'(-32'(in_i)) : 16'(in_i);
    magnitude_q     <= in_q[15] ? 16'(-32'(in_q)) : 16'(in_q);
    magnitude_lost  <= in_lost;
    magnitude_cut   <= in_cut;
  end

  // Square both parts in two stages, and carry the sample's flags beside them
  localparam int SQUARE_STAGES = 2;

  logic [30:0] square_i, square_q;

  frontend_square square_of_i (.clk, .magnitude(magnitude_i), .square(square_i));
  frontend_square square_of_q (.clk, .magnitude(magnitude_q), .square(square_q));

  logic [SQUARE_STAGES-1:0]      stage_valid;
  logic [SQUARE_STAGES-1:0]      stage_start, stage_first, stage_final;
  logic [SQUARE_STAGES-1:0][1:0] stage_path;
  logic [SQUARE_STAGES-1:0]      stage_over, stage_lost, stage_cut;

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_valid <= '0;
    else     stage_valid <= {stage_valid[SQUARE_STAGES-2:0], magnitude_valid};

  always_ff @(posedge clk) begin
    stage_start <= {stage_start[SQUARE_STAGES-2:0], magnitude_start};
    stage_first <= {stage_first[SQUARE_STAGES-2:0], magnitude_first};
    stage_final <= {stage_final[SQUARE_STAGES-2:0], magnitude_final};
    stage_path  <= {stage_path[SQUARE_STAGES-2:0], magnitude_path};
    stage_over  <= {stage_over[SQUARE_STAGES-2:0], magnitude_i >= level || magnitude_q >= level};
    stage_lost  <= {stage_lost[SQUARE_STAGES-2:0], magnitude_lost};
    stage_cut   <= {stage_cut[SQUARE_STAGES-2:0], magnitude_cut};
  end

  // Add the parts
  logic        power_valid;
  logic        power_start, power_first, power_final;
  logic [1:0]  power_path;
  logic [31:0] power;
  logic        power_over, power_lost, power_cut;

  always_ff @(posedge clk or posedge rst)
    if (rst) power_valid <= 1'b0;
    else     power_valid <= stage_valid[SQUARE_STAGES-1];

  always_ff @(posedge clk) begin
    power       <= 32'(square_i) + 32'(square_q);
    power_start <= stage_start[SQUARE_STAGES-1];
    power_first <= stage_first[SQUARE_STAGES-1];
    power_final <= stage_final[SQUARE_STAGES-1];
    power_path  <= stage_path[SQUARE_STAGES-1];
    power_over  <= stage_over[SQUARE_STAGES-1];
    power_lost  <= stage_lost[SQUARE_STAGES-1];
    power_cut   <= stage_cut[SQUARE_STAGES-1];
  end

  // Sum each path's symbol in a loop of four registers, which the four
  // paths pass in turn on consecutive beats
  logic [3:0][42:0] energy_loop;
  logic [3:0][11:0] overload_loop;
  logic             sum_valid;
  logic             sum_last;
  logic [1:0]       sum_path;
  logic             symbol_lost, symbol_cut;

  always_ff @(posedge clk) begin
    energy_loop[0]     <= (power_first ? 43'd0 : energy_loop[3]) + 43'(power);
    energy_loop[3:1]   <= energy_loop[2:0];
    overload_loop[0]   <= (power_first ? 12'd0 : overload_loop[3]) + 12'(power_over);
    overload_loop[3:1] <= overload_loop[2:0];
    sum_path <= power_path;
    sum_last <= power_final;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sum_valid   <= 1'b0;
      symbol_lost <= 1'b0;
      symbol_cut  <= 1'b0;
    end else begin
      sum_valid <= power_valid;
      if (power_valid) begin
        symbol_lost <= (!power_start && symbol_lost) || power_lost;
        symbol_cut  <= power_cut;
      end
    end

  // Send each path's totals as they leave the loop in the four cycles from
  // the symbol's last beat on, path 0 first. The loop turns every cycle, so
  // they leave in that order whether the next symbol follows at once or not.
  logic       last_beat;
  logic       taking;
  logic [1:0] take_path;
  logic       measured;
  logic       measured_now;

  assign last_beat    = sum_valid && sum_last && sum_path == 2'd3;
  assign measured_now = last_beat ? !symbol_lost && !symbol_cut : measured;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taking    <= 1'b0;
      take_path <= '0;
      measured  <= 1'b0;
    end else if (last_beat) begin
      taking    <= 1'b1;
      take_path <= 2'd1;
      measured  <= measured_now;
    end else if (taking) begin
      taking    <= take_path != 2'd3;
      take_path <= take_path + 2'd1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) total_valid <= 1'b0;
    else     total_valid <= last_beat || taking;

  always_ff @(posedge clk) begin
    total_path     <= last_beat ? 2'd0 : take_path;
    total_energy   <= energy_loop[3];
    total_overload <= overload_loop[3];
    total_measured <= measured_now;
  end

endmodule
