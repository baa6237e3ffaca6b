// Covariance smoothing and MMSE solver
module solver_core #(
  parameter        RECIP_FILE = "rtl/rom/recip.hex"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  smoothing_shift,

  // Record words from the crossing
  input  logic        record_up,
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [35:0] record_data,

  // Weights RAM write port
  output logic        weights_write,
  output logic [8:0]  weights_address,
  output logic [77:0] weights_data,

  // Done event toward the crossing
  input  logic        done_up,
  output logic        done_valid,
  input  logic        done_ready,
  output logic [14:0] done_tag
);

  import solver_pkg::*;

  // The whole record follows one fixed schedule counted from step[0], the
  // cycle in which it is complete. Records start at least 16 cycles apart,
  // so a register written in one step may be read for the next 16 cycles.
  localparam int LAST_STEP = 64;
  localparam int SPACING = 16;

  logic [LAST_STEP:0] step;

  // Record assembly
  logic [3:0]  word_index;
  logic [3:0]  holdoff;
  logic        running;
  logic        take;
  logic        take_last;
  logic [35:0] incoming [9];

  assign record_ready = running && record_up && (word_index != 4'd9 || holdoff == 4'd0);
  assign take = record_valid && record_ready;
  assign take_last = take && word_index == 4'd9;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running <= 1'b0;
      word_index <= 4'd0;
      holdoff <= 4'd0;
      step <= '0;
    end else begin
      running <= 1'b1;
      step <= {step[LAST_STEP-1:0], take_last};

      if (!record_up)    word_index <= 4'd0;
      else if (take_last) word_index <= 4'd0;
      else if (take)      word_index <= word_index + 4'd1;

      if (take_last)            holdoff <= 4'(SPACING - 1);
      else if (holdoff != 4'd0) holdoff <= holdoff - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !take_last) incoming[word_index] <= record_data;
  end

  // Record fields
  logic [9:0]         record_frame;
  logic [4:0]         record_slot;
  logic               record_skip;
  logic [6:0]         record_rb;
  logic               record_first;
  logic               record_last;
  logic [31:0]        record_signature;
  logic signed [17:0] h_re [4];
  logic signed [17:0] h_im [4];
  logic signed [35:0] fresh [4];

  always_ff @(posedge clk) begin
    if (take_last) begin
      record_frame <= incoming[0][35:26];
      record_slot <= incoming[0][25:21];
      record_skip <= incoming[0][18];
      record_rb <= incoming[0][17:11];
      record_first <= incoming[0][10];
      record_last <= incoming[0][9];
      record_signature <= incoming[1][31:0];
      for (int k = 0; k < 4; k++) begin
        h_re[k] <= incoming[2 + k][35:18];
        h_im[k] <= incoming[2 + k][17:0];
      end
      for (int k = 0; k < 3; k++) fresh[k] <= incoming[6 + k];
      fresh[3] <= record_data;
    end
  end

  // Covariance state
  // Word k of an RB is kept at {rb, k} and its signature at 400 + rb. A
  // record for an RB above 99 is solved from R_new and never stored, because
  // its words would overwrite signatures.
  logic [35:0] covariance [512];
  logic [99:0] state_valid;
  logic [8:0]  read_address;
  logic [35:0] read_data;
  logic [35:0] stored;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [35:0] write_data;
  logic [2:0]  shift;
  logic        legal;
  logic        update;
  logic        valid_bit;
  logic        keep;

  assign legal = record_rb < 7'd100;
  assign update = legal && !record_skip;

  always_ff @(posedge clk) begin
    read_data <= covariance[read_address];
    if (write_enable) covariance[write_address] <= write_data;
  end

  // Take the smoothing shift with a slot's first record only, so that every
  // RB of a slot smooths with one shift
  always_ff @(posedge clk or posedge rst)
    if (rst)                          shift <= 3'd3;
    else if (step[0] && record_first) shift <= smoothing_shift;

  // Read the signature, then the four words
  always_ff @(posedge clk) begin
    stored <= read_data;

    if (step[0]) read_address <= 9'd400 + 9'(record_rb);
    for (int k = 0; k < 4; k++) begin
      if (step[1 + k]) read_address <= {record_rb, 2'(k)};
    end

    if (step[3]) keep <= valid_bit && stored[31:0] == record_signature;
  end

  // Reset the valid bit too, so that it is never unknown after a reset
  always_ff @(posedge clk or posedge rst)
    if (rst)          valid_bit <= 1'b0;
    else if (step[0]) valid_bit <= legal && state_valid[record_rb];

  // Smooth one word per cycle
  logic signed [36:0] difference;
  logic signed [35:0] previous;
  logic signed [35:0] previous_d;
  logic signed [36:0] addend;
  logic               carry;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (step[4 + k]) difference <= 37'(fresh[k]) - 37'($signed(stored));
    end
    previous <= stored;

    if (record_skip || shift == 3'd0) begin
      addend <= (record_skip) ? '0 : difference;
      carry <= 1'b0;
    end else begin
      addend <= difference >>> shift;
      carry <= difference[6'(shift) - 6'd1];
    end
    previous_d <= previous;
  end

  // Write back the words, then the signature
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_enable <= 1'b0;
      state_valid <= '0;
    end else begin
      write_enable <= update && (|step[9:6]);
      if (step[10] && update) begin
        write_enable <= 1'b1;
        state_valid[record_rb] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (step[6 + k]) begin
        write_address <= {record_rb, 2'(k)};
        if (keep) write_data <= 36'(37'(previous_d) + addend + 37'(carry));
        else      write_data <= fresh[k];
      end
    end
    if (step[10]) begin
      write_address <= 9'd400 + 9'(record_rb);
      write_data <= {4'd0, record_signature};
    end
  end

  // Form A, one part per cycle
  logic [3:0][17:0]   matrix_a;
  logic [3:0][17:0]   matrix_b;
  logic [3:0][35:0]   matrix_product;
  logic [1:0]         matrix_negate;
  logic signed [36:0] matrix_pair [2];
  logic signed [37:0] matrix_h;
  logic signed [38:0] matrix_sum;

  solver_multiply #(.COUNT(4)) matrix_multipliers (
    .clk(clk),
    .a(matrix_a),
    .b(matrix_b),
    .product(matrix_product)
  );

  // Select A11, A22, re A12 and im A12 in turn
  assign matrix_a = step[4] ? {h_im[3], h_re[3], h_im[2], h_re[2]}
                  : step[6] ? {h_re[1], h_im[1], h_re[0], h_im[0]}
                  :           {h_im[1], h_re[1], h_im[0], h_re[0]};
  assign matrix_b = (step[4] || step[5] || step[6]) ? {h_im[3], h_re[3], h_im[2], h_re[2]}
                  :                                   {h_im[1], h_re[1], h_im[0], h_re[0]};

  always_ff @(posedge clk) begin
    matrix_negate <= {matrix_negate[0], step[6]};

    for (int i = 0; i < 2; i++) begin
      if (matrix_negate[1]) matrix_pair[i] <= 37'($signed(matrix_product[2*i])) - 37'($signed(matrix_product[2*i+1]));
      else                  matrix_pair[i] <= 37'($signed(matrix_product[2*i])) + 37'($signed(matrix_product[2*i+1]));
    end

    matrix_h <= 38'(matrix_pair[0]) + 38'(matrix_pair[1]);

    // Add the covariance used, which is the word being written back
    matrix_sum <= 39'(matrix_h) + (39'($signed(write_data)) <<< 1);
  end

  // Normalize A by its larger diagonal
  logic signed [38:0] matrix_delay [4];
  logic signed [38:0] diagonal_max;
  logic [4:0][3:0]    diagonal_bytes;
  logic [4:0]         matrix_shift;
  logic signed [17:0] matrix_normal;
  logic signed [17:0] a11;
  logic signed [17:0] a22;
  logic signed [17:0] a12_re;
  logic signed [17:0] a12_im;

  always_ff @(posedge clk) begin
    matrix_delay[0] <= matrix_sum;
    for (int i = 1; i < 4; i++) matrix_delay[i] <= matrix_delay[i - 1];

    // A negative maximum cannot occur with R11 and R22 at or above zero, and
    // it is measured as an unsigned value here rather than rejected
    if (step[9]) diagonal_max <= (matrix_delay[0] > matrix_sum) ? matrix_delay[0] : matrix_sum;
    diagonal_bytes <= byte_lengths(40'(diagonal_max));
    if (step[11]) matrix_shift <= excess17(total_length(diagonal_bytes));

    if (step[15]) a11 <= matrix_normal;
    if (step[16]) a22 <= matrix_normal;
    if (step[17]) a12_re <= matrix_normal;
    if (step[18]) a12_im <= matrix_normal;
  end

  solver_normalize #(.WIDTH(39)) matrix_normalize (
    .clk(clk),
    .value(matrix_delay[3]),
    .shift(matrix_shift),
    .result(matrix_normal)
  );

  // Carry the channel and tags forward
  logic signed [17:0] h2_re [4];
  logic signed [17:0] h2_im [4];
  logic signed [17:0] h3_re [4];
  logic signed [17:0] h3_im [4];
  logic [23:0]        tag1;
  logic [23:0]        tag2;
  logic [23:0]        tag3;

  always_ff @(posedge clk) begin
    if (step[15]) begin
      for (int k = 0; k < 4; k++) begin
        h2_re[k] <= h_re[k];
        h2_im[k] <= h_im[k];
      end
      tag1 <= {record_frame, record_slot, record_rb, record_first, record_last};
    end
    if (step[31]) begin
      for (int k = 0; k < 4; k++) begin
        h3_re[k] <= h2_re[k];
        h3_im[k] <= h2_im[k];
      end
      tag2 <= tag1;
    end
    if (step[47]) tag3 <= tag2;
  end

  // Form rows of H' adj(A), one part per cycle
  logic [2:0]         g_index;
  logic               g_layer;
  logic [1:0]         g_part;
  logic [2:0][17:0]   g_a;
  logic [2:0][17:0]   g_b;
  logic [2:0][35:0]   g_product;
  logic [1:0]         g_negate;
  logic [1:0]         g_negate_d;
  logic [1:0]         g_negate_2d;
  logic               g_negate_3d;
  logic signed [36:0] g_pair;
  logic signed [35:0] g_third;
  logic signed [36:0] g_sum;
  logic signed [17:0] xr;
  logic signed [17:0] xi;
  logic signed [17:0] yr;
  logic signed [17:0] yi;

  solver_multiply #(.COUNT(3)) row_multipliers (
    .clk(clk),
    .a(g_a),
    .b(g_b),
    .product(g_product)
  );

  // Select G0 re, G0 im, G1 re, G1 im of each layer in turn
  assign g_index = one_hot_index(step[26:19]);
  assign g_layer = g_index[2];
  assign g_part = g_index[1:0];
  assign xr = h2_re[{1'b0, g_layer}];
  assign xi = h2_im[{1'b0, g_layer}];
  assign yr = h2_re[{1'b1, g_layer}];
  assign yi = h2_im[{1'b1, g_layer}];

  always_comb begin
    case (g_part)
      2'd0: begin
        g_a = {yi, yr, xr};
        g_b = {a12_im, a12_re, a22};
        g_negate = 2'b01;
      end
      2'd1: begin
        g_a = {xi, yi, yr};
        g_b = {a22, a12_re, a12_im};
        g_negate = 2'b10;
      end
      2'd2: begin
        g_a = {xi, xr, yr};
        g_b = {a12_im, a12_re, a11};
        g_negate = 2'b11;
      end
      default: begin
        g_a = {xr, yi, xi};
        g_b = {a12_im, a11, a12_re};
        g_negate = 2'b11;
      end
    endcase
  end

  // Sum three products
  always_ff @(posedge clk) begin
    g_negate_d <= g_negate;
    g_negate_2d <= g_negate_d;

    if (g_negate_2d[0]) g_pair <= 37'($signed(g_product[0])) - 37'($signed(g_product[1]));
    else                g_pair <= 37'($signed(g_product[0])) + 37'($signed(g_product[1]));
    g_third <= $signed(g_product[2]);
    g_negate_3d <= g_negate_2d[1];

    if (g_negate_3d) g_sum <= g_pair - 37'(g_third);
    else             g_sum <= g_pair + 37'(g_third);
  end

  // Normalize each row by its largest part
  logic signed [36:0] g_delay [5];
  logic [36:0]        g_magnitude;
  logic [36:0]        g_last;
  logic [4:0][3:0]    g_bytes;
  logic [4:0]         g_shift;
  logic signed [17:0] g_normal;
  logic signed [17:0] g_prime [8];
  logic signed [17:0] g_keep [8];

  assign g_last = g_sum[36] ? ~g_sum : g_sum;

  always_ff @(posedge clk) begin
    g_delay[0] <= g_sum;
    for (int i = 1; i < 5; i++) g_delay[i] <= g_delay[i - 1];

    // OR the magnitudes, which has the bit length of their maximum
    if (step[23] || step[27]) g_magnitude <= g_last;
    else                      g_magnitude <= g_magnitude | g_last;
    g_bytes <= byte_lengths(40'(g_magnitude | g_last));
    if (step[27] || step[31]) g_shift <= excess17(total_length(g_bytes));

    for (int j = 0; j < 8; j++) begin
      if (step[31 + j]) g_prime[j] <= g_normal;
    end
    for (int j = 0; j < 8; j++) begin
      if (step[47]) g_keep[j] <= g_prime[j];
    end
  end

  solver_normalize #(.WIDTH(37)) row_normalize (
    .clk(clk),
    .value(g_delay[4]),
    .shift(g_shift),
    .result(g_normal)
  );

  // Form the layer gains
  logic [1:0][17:0]   q_a;
  logic [1:0][17:0]   q_b;
  logic [1:0][35:0]   q_product;
  logic signed [36:0] q_difference;
  logic signed [36:0] q_previous;
  logic signed [37:0] gain;

  solver_multiply #(.COUNT(2)) gain_multipliers (
    .clk(clk),
    .a(q_a),
    .b(q_b),
    .product(q_product)
  );

  assign q_a = step[34] ? {g_prime[1], g_prime[0]}
             : step[35] ? {g_prime[3], g_prime[2]}
             : step[38] ? {g_prime[5], g_prime[4]}
             :            {g_prime[7], g_prime[6]};
  assign q_b = step[34] ? {h3_im[0], h3_re[0]}
             : step[35] ? {h3_im[2], h3_re[2]}
             : step[38] ? {h3_im[1], h3_re[1]}
             :            {h3_im[3], h3_re[3]};

  // Add the X and Y halves on consecutive cycles
  always_ff @(posedge clk) begin
    q_difference <= 37'($signed(q_product[0])) - 37'($signed(q_product[1]));
    q_previous <= q_difference;
    gain <= 38'(q_previous) + 38'(q_difference);
  end

  // Reciprocal of each gain
  logic [16:0] reciprocal;
  logic        positive;
  logic [5:0]  length;

  solver_reciprocal #(.RECIP_FILE(RECIP_FILE)) gain_reciprocal (
    .clk(clk),
    .gain(gain),
    .reciprocal(reciprocal),
    .positive(positive),
    .length(length)
  );

  // Scale the rows into weights
  logic [2:0]         w_index;
  logic [0:0][17:0]   w_a;
  logic [0:0][17:0]   w_b;
  logic [0:0][35:0]   w_product;
  logic signed [18:0] w_rounded;
  logic signed [17:0] w_value;
  logic signed [17:0] w_parts [3];
  logic [1:0]         layer_positive;
  logic [5:0]         layer_shift [2];
  logic [16:0]        layer_reciprocal [2];
  logic [7:0]         finish_address;
  logic [14:0]        finish_tag;
  logic               finish_first;
  logic               finish_last;

  solver_multiply #(.COUNT(1)) weight_multiplier (
    .clk(clk),
    .a(w_a),
    .b(w_b),
    .product(w_product)
  );

  assign w_index = one_hot_index(step[60:53]);
  assign w_a[0] = g_keep[w_index];
  assign w_b[0] = {1'b0, layer_reciprocal[w_index[2]]};

  // Round, saturate and collect the four parts
  always_ff @(posedge clk) begin
    w_rounded <= 19'($signed(w_product[0][35:17])) + 19'(w_product[0][16]);
    w_value <= ulc_pkg::sat18(48'(w_rounded));
    w_parts[0] <= w_value;
    w_parts[1] <= w_parts[0];
    w_parts[2] <= w_parts[1];

    // Hold the tag and each layer's results until their writes
    if (step[52]) begin
      finish_address <= {tag3[9], tag3[8:2]};
      finish_tag <= tag3[23:9];
      finish_first <= tag3[1];
      finish_last <= tag3[0];
    end

    for (int l = 0; l < 2; l++) begin
      if (step[52 + 4*l]) begin
        layer_positive[l] <= positive;
        layer_shift[l] <= length - 6'd13;
        layer_reciprocal[l] <= reciprocal;
      end
    end
  end

  // Write one layer per RAM word
  always_ff @(posedge clk or posedge rst) begin
    if (rst) weights_write <= 1'b0;
    else     weights_write <= step[60] || step[64];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (step[60 + 4*l]) begin
        weights_address <= {finish_address, 1'(l)};
        if (layer_positive[l]) weights_data <= {w_parts[2], w_parts[1], w_parts[0], w_value, layer_shift[l]};
        else                   weights_data <= '0;
      end
    end
  end

  // Send done once a whole slot has been seen
  logic        armed;
  logic [14:0] armed_tag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      armed <= 1'b0;
      armed_tag <= '0;
      done_valid <= 1'b0;
      done_tag <= '0;
    end else begin
      if (done_ready || !done_up) done_valid <= 1'b0;

      if (!record_up) begin
        armed <= 1'b0;
      end else if (step[64]) begin
        if (finish_first) begin
          armed <= !finish_last;
          armed_tag <= finish_tag;
        end else if (finish_last) begin
          armed <= 1'b0;
        end
        if (finish_last && (finish_first || (armed && armed_tag == finish_tag))) begin
          done_valid <= 1'b1;
          done_tag <= finish_tag;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Check the read-modify-write hazard
  localparam int HAZARD_WINDOW = 11 + SPACING;

  longint     cycle;
  longint     recent_cycle [2];
  logic [6:0] recent_rb [2];

  initial begin
    cycle = 0;
    recent_cycle[0] = -1000;
    recent_cycle[1] = -1000;
    recent_rb[0] = '0;
    recent_rb[1] = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (step[0]) begin
      for (int i = 0; i < 2; i++) begin
        if (recent_rb[i] == record_rb && cycle - recent_cycle[i] < longint'(HAZARD_WINDOW))
          $error("solver: two records for RB %0d within %0d cycles", record_rb, HAZARD_WINDOW);
      end
      recent_rb[1] <= recent_rb[0];
      recent_cycle[1] <= recent_cycle[0];
      recent_rb[0] <= record_rb;
      recent_cycle[0] <= cycle;
    end
  end
`endif

endmodule
