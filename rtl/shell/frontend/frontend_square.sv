// Pipelined LUT squarer
module frontend_square (
  input  logic        clk,
  input  logic [15:0] magnitude,
  output logic [30:0] square
);

  // A magnitude of 32,768 is the only one with bit 15 set, and its square
  // is bit 30 alone
  logic [14:0] value;
  logic        top;

  assign value = magnitude[14:0];
  assign top   = magnitude[15];

  // Form the symmetric rows, row i = value[i] * {value[14:i+1], 0, 1} at bit 2i
  logic [14:0][15:0] row;

  always_comb
    for (int i = 0; i < 15; i++)
      row[i] = value[i] ? (16'(value >> (i + 1)) << 2) | 16'd1 : 16'd0;

  // Add row pairs, pair m at bit 4m, and pairs of pairs in the same cycle
  logic [7:0][17:0] pair;

  for (genvar m = 0; m < 7; m++) begin : pair_sum
    assign pair[m] = {16'(row[2 * m] >> 2) + 16'(row[2 * m + 1]), row[2 * m][1:0]};
  end

  assign pair[7] = {15'd0, top, 1'b0, row[14][0]};

  // Quad n at bit 8n
  logic [3:0][20:0] quad;

  for (genvar n = 0; n < 4; n++) begin : quad_sum
    always_ff @(posedge clk)
      quad[n] <= {17'(pair[2 * n] >> 4) + 17'(pair[2 * n + 1]), pair[2 * n][3:0]};
  end

  // Add quads, half h at bit 16h, and the halves in the same cycle
  logic [1:0][25:0] half;

  for (genvar h = 0; h < 2; h++) begin : half_sum
    assign half[h] = {18'(quad[2 * h] >> 8) + 18'(quad[2 * h + 1]), quad[2 * h][7:0]};
  end

  // The square is below 2^31, so the upper sum fits 15 bits
  always_ff @(posedge clk)
    square <= {15'(half[0] >> 16) + 15'(half[1]), half[0][15:0]};

endmodule
