// DMRS channel and residual estimator
module estimator
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         ctrl_clk,
  input  logic         ctrl_rst,

  input  table_wr_t    table_wr,

  // Combined ports, watched for the allocations of the DMRS symbol
  input  port_stream_t port,

  // DMRS symbol complete in the buffer. finished returns its region once
  // the last word has been read.
  input  logic         start,
  input  logic [2:0]   start_region,
  input  sym_tag_t     start_tag,
  output logic         finished,

  // Buffer reads, {y_x, y_y} three cycles after the address
  output logic         read_valid,
  output logic [12:0]  read_address,
  input  logic [71:0]  read_data,

  // Record crossing
  output logic         record_valid,
  input  logic         record_ready,
  output logic [35:0]  record_data,

  output logic         covariance_skip
);

  localparam int WALK_CYCLES = 24 * NRB;

  // Capture the allocations of each DMRS symbol
  logic [NRB-1:0] allocated;
  logic [3:0]     allocation_ram [0:127];
  logic           capture_valid;
  sym_tag_t       capture_tag;
  logic           capture_new;
  logic           note_valid, note_new;
  logic [6:0]     note_rb;

  assign capture_new = !capture_valid || port.tag.frame != capture_tag.frame
                       || port.tag.slot != capture_tag.slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      capture_valid <= 1'b0;
      capture_tag   <= '0;
      note_valid    <= 1'b0;
      note_new      <= 1'b0;
    end else begin
      note_valid <= port.valid && port.tag.dmrs && port.rb < 7'(NRB);
      if (port.valid && port.tag.dmrs && port.rb < 7'(NRB)) begin
        capture_valid <= 1'b1;
        capture_tag   <= port.tag;
        note_new      <= capture_new;
      end
    end

  // Note each RB a cycle after its beat, so that the tag compare drives one flop
  // rather than all 100. Every RB has a beat in the first eighth of the symbol,
  // long before the walk reads the allocations.
  always_ff @(posedge clk)
    note_rb <= port.rb;

  always_ff @(posedge clk or posedge rst)
    if (rst)             allocated <= '0;
    else if (note_valid) allocated <= (note_new ? '0 : allocated) | NRB'(1) << note_rb;

  always_ff @(posedge clk)
    if (port.valid && port.tag.dmrs) allocation_ram[port.rb] <= port.alloc;

  // Tables
  logic        reference_read;
  logic [11:0] reference_address;
  logic [31:0] reference_data;
  logic [5:0]  signature_address;
  logic [31:0] signature_data;
  logic        tags_match;

  estimator_tables tables (
    .clk, .rst, .ctrl_clk, .ctrl_rst, .table_wr,
    .reference_read, .reference_address, .reference_data,
    .signature_address, .signature_data,
    .check_tag(capture_tag), .tags_match
  );

  function automatic logic [12:0] region_offset(input logic [2:0] region);
    case (region)
      3'd1:    return 13'd1200;
      3'd2:    return 13'd2400;
      3'd3:    return 13'd3600;
      3'd4:    return 13'd4800;
      default: return 13'd0;
    endcase
  endfunction

  // Walk all RBs at 24 cycles each, reading in the first 12
  logic           walking;
  logic [11:0]    walk_cycle;
  logic [6:0]     rb;
  logic [4:0]     phase;
  logic [10:0]    sc;
  logic [12:0]    region_base;
  logic [NRB-1:0] walk_mask;
  sym_tag_t       tag;
  logic           issue;
  logic [2:0]     finish_delay;
  logic           begin_walk;
  logic           begin_ok;
  logic [2:0]     begin_region;

  assign issue = walking && phase < 5'd12 && walk_mask[0];

  // Check the tags in the cycle after the start, then walk
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      begin_walk   <= 1'b0;
      begin_ok     <= 1'b0;
      begin_region <= '0;
    end else begin
      begin_walk <= start;
      if (start) begin
        begin_ok     <= tags_match && capture_valid && capture_tag.frame == start_tag.frame
                        && capture_tag.slot == start_tag.slot;
        begin_region <= start_region;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      walking      <= 1'b0;
      walk_cycle   <= '0;
      rb           <= '0;
      phase        <= '0;
      sc           <= '0;
      region_base  <= '0;
      walk_mask    <= '0;
      tag          <= '0;
      read_valid   <= 1'b0;
      reference_read <= 1'b0;
      finish_delay <= '0;
      finished     <= 1'b0;
    end else begin
      read_valid   <= issue;
      reference_read <= issue;
      finish_delay <= {finish_delay[1:0], walking && walk_cycle == 12'(WALK_CYCLES - 1)};
      finished     <= finish_delay[2];

      if (start) tag <= start_tag;

      if (begin_walk) begin
        walking     <= 1'b1;
        walk_cycle  <= '0;
        rb          <= '0;
        phase       <= '0;
        sc          <= '0;
        region_base <= region_offset(begin_region);
        walk_mask   <= begin_ok ? allocated : '0;
      end else if (walking) begin
        walk_cycle <= walk_cycle + 12'd1;
        if (phase < 5'd12) sc <= sc + 11'd1;
        if (phase == 5'd23) begin
          phase     <= '0;
          rb        <= rb + 7'd1;
          walk_mask <= walk_mask >> 1;
          if (rb == 7'(NRB - 1)) walking <= 1'b0;
        end else begin
          phase <= phase + 5'd1;
        end
      end
    end

  always_ff @(posedge clk) begin
    read_address      <= region_base + 13'(sc);
    reference_address <= (tag.bank2 ? 12'(NSC) : 12'd0) + 12'(sc);
    signature_address <= {tag.bank3, allocation_ram[rb]};
  end

  // Count a skipped update
  logic started;

  always_ff @(posedge clk)
    started <= begin_walk;

  always_ff @(posedge clk or posedge rst)
    if (rst) covariance_skip <= 1'b0;
    else     covariance_skip <= started && walk_mask != '0 && tag.skip_cov;

  // Follow each read to its data, a cycle after it arrives
  logic [4:0]       fetch_valid;
  logic [4:0][3:0]  fetch_sc;
  logic [4:0][6:0]  fetch_rb;

  always_ff @(posedge clk or posedge rst)
    if (rst) fetch_valid <= '0;
    else     fetch_valid <= {fetch_valid[3:0], issue};

  always_ff @(posedge clk) begin
    fetch_sc <= {fetch_sc[3:0], phase[3:0]};
    fetch_rb <= {fetch_rb[3:0], rb};
  end

  // Register the word and the reference once more beside the correlation. Both
  // come from memories elsewhere in the unit, and the reference scaling leaves
  // no time for that distance in its cycle.
  logic [71:0] word_held;
  logic [31:0] reference_held;

  always_ff @(posedge clk) begin
    word_held      <= read_data;
    reference_held <= reference_data;
  end

  // Keep the words of two RBs for the second port and the residual
  logic [71:0] word_store [0:31];
  logic [31:0] reference_store [0:31];
  logic        arrive;
  logic [4:0]  arrive_slot;

  assign arrive = fetch_valid[4];
  assign arrive_slot = {fetch_rb[4][0], fetch_sc[4]};

  always_ff @(posedge clk)
    if (arrive) begin
      word_store[arrive_slot]      <= word_held;
      reference_store[arrive_slot] <= reference_held;
    end

  // Scale each reference by 683 ahead of the correlation
  function automatic logic signed [17:0] times683(input logic signed [7:0] r);
    logic signed [17:0] v;
    v = 18'(r);
    return (v <<< 9) + (v <<< 7) + (v <<< 5) + (v <<< 3) + (v <<< 1) + v;
  endfunction

  // Take port X as it arrives
  logic               first_valid;
  logic [4:0]         first_slot;
  cplx18_t            first_y;
  logic signed [17:0] first_scaled [4];

  always_ff @(posedge clk or posedge rst)
    if (rst) first_valid <= 1'b0;
    else     first_valid <= arrive;

  always_ff @(posedge clk) begin
    first_slot <= arrive_slot;
    first_y    <= word_held[71:36];
    for (int i = 0; i < 4; i++) first_scaled[i] <= times683(reference_held[31 - 8*i -: 8]);
  end

  // Replay each subcarrier 12 cycles later for port Y
  logic [11:0]        replay_valid;
  logic [11:0][4:0]   replay_slot;
  logic               second_valid;
  logic [4:0]         second_slot;
  cplx18_t            second_y;
  logic signed [17:0] second_scaled [4];
  cplx18_t            replay_y;
  logic [31:0]        replay_reference;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      replay_valid <= '0;
      second_valid <= 1'b0;
    end else begin
      replay_valid <= {replay_valid[10:0], arrive};
      second_valid <= replay_valid[11];
    end

  // Read the store a cycle ahead of the scaling
  always_ff @(posedge clk) begin
    replay_slot      <= {replay_slot[10:0], arrive_slot};
    replay_y         <= 36'(word_store[replay_slot[10]]);
    replay_reference <= reference_store[replay_slot[10]];
    second_slot      <= replay_slot[11];
    second_y         <= replay_y;
    for (int i = 0; i < 4; i++) second_scaled[i] <= times683(replay_reference[31 - 8*i -: 8]);
  end

  logic               feed_second;
  cplx18_t            feed_y;
  logic [4:0]         feed_slot;
  logic signed [17:0] feed_scaled [4];

  assign feed_second = second_valid;
  assign feed_y      = feed_second ? second_y : first_y;
  assign feed_slot   = feed_second ? second_slot : first_slot;

  always_comb
    for (int i = 0; i < 4; i++) feed_scaled[i] = feed_second ? second_scaled[i] : first_scaled[i];

  // Correlate one port of one subcarrier per cycle
  logic                    multiply_valid;
  logic                    multiply_port;
  logic [4:0]              multiply_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) multiply_valid <= 1'b0;
    else     multiply_valid <= first_valid || second_valid;

  always_ff @(posedge clk) begin
    multiply_port <= feed_second;
    multiply_slot <= feed_slot;
  end

  logic                    product_valid;
  logic                    product_port;
  logic [4:0]              product_slot;
  logic signed [35:0]      product_rr [2], product_ii [2], product_ir [2], product_ri [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) product_valid <= 1'b0;
    else     product_valid <= multiply_valid;

  always_ff @(posedge clk) begin
    product_port <= multiply_port;
    product_slot <= multiply_slot;
  end

  for (genvar l = 0; l < 2; l++) begin : correlate
    variant_multiply rr (.clk, .a(feed_y.re), .b(feed_scaled[2*l]), .product(product_rr[l]));
    variant_multiply ii (.clk, .a(feed_y.im), .b(feed_scaled[2*l+1]), .product(product_ii[l]));
    variant_multiply ir (.clk, .a(feed_y.im), .b(feed_scaled[2*l]), .product(product_ir[l]));
    variant_multiply ri (.clk, .a(feed_y.re), .b(feed_scaled[2*l+1]), .product(product_ri[l]));
  end

  // Multiply by the conjugate and accumulate over the RB
  logic                    term_valid;
  logic                    term_port;
  logic [4:0]              term_slot;
  logic signed [36:0] term_re [2], term_im [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) term_valid <= 1'b0;
    else     term_valid <= product_valid;

  always_ff @(posedge clk) begin
    term_port <= product_port;
    term_slot <= product_slot;
    for (int l = 0; l < 2; l++) begin
      term_re[l] <= 37'(product_rr[l]) + 37'(product_ii[l]);
      term_im[l] <= 37'(product_ir[l]) - 37'(product_ri[l]);
    end
  end

  logic                    sum_last;
  logic                    sum_port;
  logic                    sum_parity;
  logic signed [39:0] sum_re [2], sum_im [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) sum_last <= 1'b0;
    else     sum_last <= term_valid && term_slot[3:0] == 4'd11;

  // Start each sum at 2**19, which is the rounding of the channel below
  always_ff @(posedge clk) begin
    sum_port <= term_port;
    sum_parity <= term_slot[4];
    if (term_valid)
      for (int l = 0; l < 2; l++) begin
        sum_re[l] <= (term_slot[3:0] == 4'd0 ? 40'sd524288 : sum_re[l]) + 40'(term_re[l]);
        sum_im[l] <= (term_slot[3:0] == 4'd0 ? 40'sd524288 : sum_im[l]) + 40'(term_im[l]);
      end
  end

  // Round the channel of the port
  function automatic logic signed [17:0] channel(input logic signed [39:0] rounded);
    return sat18(48'(rounded >>> 20));
  endfunction

  logic                    channel_valid;
  logic                    channel_port;
  logic                    channel_parity;
  logic signed [17:0] h_x_re [2], h_x_im [2], h_y_re [2], h_y_im [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) channel_valid <= 1'b0;
    else     channel_valid <= sum_last;

  always_ff @(posedge clk) begin
    channel_port   <= sum_port;
    channel_parity <= sum_parity;
    if (sum_last)
      for (int l = 0; l < 2; l++) begin
        if (sum_port) begin
          h_y_re[l] <= channel(sum_re[l]);
          h_y_im[l] <= channel(sum_im[l]);
        end else begin
          h_x_re[l] <= channel(sum_re[l]);
          h_x_im[l] <= channel(sum_im[l]);
        end
      end
  end

  // Step through the residual of a port once its channel is known
  logic       residual_active;
  logic       residual_port;
  logic [4:0] residual_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      residual_active <= 1'b0;
      residual_port   <= 1'b0;
      residual_slot   <= '0;
    end else if (channel_valid) begin
      residual_active <= 1'b1;
      residual_port   <= channel_port;
      residual_slot   <= {channel_parity, 4'd0};
    end else if (residual_active) begin
      residual_slot <= residual_slot + 5'd1;
      if (residual_slot[3:0] == 4'd11) residual_active <= 1'b0;
    end

  // Rebuild both layers from the channel
  logic                    rebuild_valid;
  logic                    rebuild_port;
  logic                    rebuild_parity;
  logic [3:0]              rebuild_sc;
  cplx18_t                 rebuild_y;
  logic signed [17:0]      rebuild_h_re [2], rebuild_h_im [2];
  logic signed [17:0]      rebuild_r_re [2], rebuild_r_im [2];
  logic [71:0]             residual_word;
  logic [31:0]             residual_reference;

  assign residual_word      = word_store[residual_slot];
  assign residual_reference = reference_store[residual_slot];

  always_ff @(posedge clk or posedge rst)
    if (rst) rebuild_valid <= 1'b0;
    else     rebuild_valid <= residual_active;

  always_ff @(posedge clk) begin
    rebuild_port   <= residual_port;
    rebuild_parity <= residual_slot[4];
    rebuild_sc     <= residual_slot[3:0];
    rebuild_y      <= residual_port ? residual_word[35:0] : residual_word[71:36];
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      rebuild_h_re[l] = residual_port ? h_y_re[l] : h_x_re[l];
      rebuild_h_im[l] = residual_port ? h_y_im[l] : h_x_im[l];
    end
    rebuild_r_re[0] = 18'($signed(residual_reference[31:24]));
    rebuild_r_im[0] = 18'($signed(residual_reference[23:16]));
    rebuild_r_re[1] = 18'($signed(residual_reference[15:8]));
    rebuild_r_im[1] = 18'($signed(residual_reference[7:0]));
  end

  logic                    layer_valid;
  logic                    layer_port;
  logic                    layer_parity;
  logic [3:0]              layer_sc;
  cplx18_t                 layer_y;
  logic signed [35:0]      layer_rr [2], layer_ii [2], layer_ri [2], layer_ir [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) layer_valid <= 1'b0;
    else     layer_valid <= rebuild_valid;

  always_ff @(posedge clk) begin
    layer_port   <= rebuild_port;
    layer_parity <= rebuild_parity;
    layer_sc     <= rebuild_sc;
    layer_y      <= rebuild_y;
  end

  for (genvar l = 0; l < 2; l++) begin : rebuild
    variant_multiply rr (.clk, .a(rebuild_h_re[l]), .b(rebuild_r_re[l]), .product(layer_rr[l]));
    variant_multiply ii (.clk, .a(rebuild_h_im[l]), .b(rebuild_r_im[l]), .product(layer_ii[l]));
    variant_multiply ri (.clk, .a(rebuild_h_re[l]), .b(rebuild_r_im[l]), .product(layer_ri[l]));
    variant_multiply ir (.clk, .a(rebuild_h_im[l]), .b(rebuild_r_re[l]), .product(layer_ir[l]));
  end

  logic                    part_valid;
  logic                    part_port;
  logic                    part_parity;
  logic [3:0]              part_sc;
  cplx18_t                 part_y;
  logic signed [26:0] part_re [2], part_im [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) part_valid <= 1'b0;
    else     part_valid <= layer_valid;

  always_ff @(posedge clk) begin
    part_port <= layer_port;
    part_parity <= layer_parity;
    part_sc   <= layer_sc;
    part_y    <= layer_y;
    for (int l = 0; l < 2; l++) begin
      part_re[l] <= 27'(layer_rr[l]) - 27'(layer_ii[l]);
      part_im[l] <= 27'(layer_ri[l]) + 27'(layer_ir[l]);
    end
  end

  logic                    rebuilt_valid;
  logic                    rebuilt_port;
  logic                    rebuilt_parity;
  logic [3:0]              rebuilt_sc;
  cplx18_t                 rebuilt_y;
  logic signed [27:0]      t_re, t_im;

  always_ff @(posedge clk or posedge rst)
    if (rst) rebuilt_valid <= 1'b0;
    else     rebuilt_valid <= part_valid;

  always_ff @(posedge clk) begin
    rebuilt_port <= part_port;
    rebuilt_parity <= part_parity;
    rebuilt_sc   <= part_sc;
    rebuilt_y    <= part_y;
    t_re <= 28'(part_re[0]) + 28'(part_re[1]);
    t_im <= 28'(part_im[0]) + 28'(part_im[1]);
  end

  // Subtract the rebuilt layers, then saturate
  logic               difference_valid;
  logic               difference_port;
  logic               difference_parity;
  logic [3:0]         difference_sc;
  logic signed [21:0] difference_re, difference_im;

  always_ff @(posedge clk or posedge rst)
    if (rst) difference_valid <= 1'b0;
    else     difference_valid <= rebuilt_valid;

  always_ff @(posedge clk) begin
    difference_port   <= rebuilt_port;
    difference_parity <= rebuilt_parity;
    difference_sc     <= rebuilt_sc;
    difference_re     <= 22'(rebuilt_y.re) - 22'((29'(t_re) + 29'sd64) >>> 7);
    difference_im     <= 22'(rebuilt_y.im) - 22'((29'(t_im) + 29'sd64) >>> 7);
  end

  logic        error_valid;
  logic        error_port;
  logic        error_parity;
  logic        error_last;
  logic [3:0]  error_sc;
  cplx18_t     error;
  logic [35:0] error_x_store [0:15];
  logic [35:0] error_x;

  always_ff @(posedge clk or posedge rst)
    if (rst) error_valid <= 1'b0;
    else     error_valid <= difference_valid;

  always_ff @(posedge clk) begin
    error_port   <= difference_port;
    error_parity <= difference_parity;
    error_sc     <= difference_sc;
    error_last   <= difference_sc == 4'd11;
    error.re     <= sat18(48'(difference_re));
    error.im     <= sat18(48'(difference_im));
  end

  assign error_x = error_x_store[error_sc];

  always_ff @(posedge clk)
    if (error_valid && !error_port) error_x_store[error_sc] <= error;

  // Multiply the residuals, one port per cycle
  logic               square_valid;
  logic               square_port;
  logic               square_parity;
  logic               square_last;
  logic               square_first;

  always_ff @(posedge clk or posedge rst)
    if (rst) square_valid <= 1'b0;
    else     square_valid <= error_valid;

  always_ff @(posedge clk) begin
    square_port   <= error_port;
    square_parity <= error_parity;
    square_last   <= error_last;
    square_first  <= error_sc == 4'd0;
  end

  logic               power_valid;
  logic               power_port;
  logic               power_parity;
  logic               power_last;
  logic               power_first;
  logic signed [35:0] power_re, power_im, cross_rr, cross_ii, cross_ir, cross_ri;
  logic signed [17:0] ex_re, ex_im;

  assign ex_re = error_x[35:18];
  assign ex_im = error_x[17:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) power_valid <= 1'b0;
    else     power_valid <= square_valid;

  always_ff @(posedge clk) begin
    power_port   <= square_port;
    power_parity <= square_parity;
    power_last   <= square_last;
    power_first  <= square_first;
  end

  variant_multiply power_real (.clk, .a(error.re), .b(error.re), .product(power_re));
  variant_multiply power_imag (.clk, .a(error.im), .b(error.im), .product(power_im));
  variant_multiply cross_1 (.clk, .a(ex_re), .b(error.re), .product(cross_rr));
  variant_multiply cross_2 (.clk, .a(ex_im), .b(error.im), .product(cross_ii));
  variant_multiply cross_3 (.clk, .a(ex_im), .b(error.re), .product(cross_ir));
  variant_multiply cross_4 (.clk, .a(ex_re), .b(error.im), .product(cross_ri));

  logic               pair_valid;
  logic               pair_port;
  logic               pair_parity;
  logic               pair_last;
  logic               pair_first;
  logic signed [36:0] pair_power, pair_cross_re, pair_cross_im;

  always_ff @(posedge clk or posedge rst)
    if (rst) pair_valid <= 1'b0;
    else     pair_valid <= power_valid;

  always_ff @(posedge clk) begin
    pair_port     <= power_port;
    pair_parity   <= power_parity;
    pair_last     <= power_last;
    pair_first    <= power_first;
    pair_power    <= 37'(power_re) + 37'(power_im);
    pair_cross_re <= 37'(cross_rr) + 37'(cross_ii);
    pair_cross_im <= 37'(cross_ir) - 37'(cross_ri);
  end

  // Sum the residual covariance of the RB
  logic               s11_done, s22_done;
  logic               s11_parity, s22_parity;
  logic signed [39:0] s11, s22, s12_re, s12_im;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s11_done <= 1'b0;
      s22_done <= 1'b0;
    end else begin
      s11_done <= pair_valid && pair_last && !pair_port;
      s22_done <= pair_valid && pair_last && pair_port;
    end

  always_ff @(posedge clk)
    if (pair_valid) begin
      if (pair_port) s22_parity <= pair_parity;
      else           s11_parity <= pair_parity;
      if (!pair_port) begin
        s11 <= (pair_first ? 40'sd0 : s11) + 40'(pair_power);
      end else begin
        s22    <= (pair_first ? 40'sd0 : s22) + 40'(pair_power);
        s12_re <= (pair_first ? 40'sd0 : s12_re) + 40'(pair_cross_re);
        s12_im <= (pair_first ? 40'sd0 : s12_im) + 40'(pair_cross_im);
      end
    end

  // Scale each sum by 3277 / 65536, one per cycle in record order
  logic [3:0]         scale_request;
  logic               scale_valid;
  logic [1:0]         scale_index;
  logic               scale_parity;
  logic signed [39:0] scale_input;

  always_ff @(posedge clk or posedge rst)
    if (rst) scale_request <= '0;
    else     scale_request <= {scale_request[2:1], s22_done, s11_done};

  always_comb begin
    scale_valid = scale_request != '0;
    scale_index = 2'd0;
    scale_parity = scale_request[0] ? s11_parity : s22_parity;
    scale_input = s11;
    if (scale_request[1]) begin
      scale_index = 2'd1;
      scale_input = s22;
    end else if (scale_request[2]) begin
      scale_index = 2'd2;
      scale_input = s12_re;
    end else if (scale_request[3]) begin
      scale_index = 2'd3;
      scale_input = s12_im;
    end
  end

  localparam logic signed [17:0] COVARIANCE_FACTOR = 18'sd3277;

  logic               factor_valid;
  logic [1:0]         factor_index;
  logic               factor_parity;
  logic signed [17:0] factor_high, factor_middle, factor_low;

  always_ff @(posedge clk or posedge rst)
    if (rst) factor_valid <= 1'b0;
    else     factor_valid <= scale_valid;

  always_ff @(posedge clk) begin
    factor_index  <= scale_index;
    factor_parity <= scale_parity;
  end

  assign factor_high   = 18'($signed(scale_input[39:34]));
  assign factor_middle = {1'b0, scale_input[33:17]};
  assign factor_low    = {1'b0, scale_input[16:0]};

  logic               scaled_valid;
  logic [1:0]         scaled_index;
  logic               scaled_parity;
  logic signed [35:0] scaled_high, scaled_middle, scaled_low;

  always_ff @(posedge clk or posedge rst)
    if (rst) scaled_valid <= 1'b0;
    else     scaled_valid <= factor_valid;

  always_ff @(posedge clk) begin
    scaled_index  <= factor_index;
    scaled_parity <= factor_parity;
  end

  variant_multiply scale_high (.clk, .a(factor_high), .b(COVARIANCE_FACTOR), .product(scaled_high));
  variant_multiply scale_middle (.clk, .a(factor_middle), .b(COVARIANCE_FACTOR), .product(scaled_middle));
  variant_multiply scale_low (.clk, .a(factor_low), .b(COVARIANCE_FACTOR), .product(scaled_low));

  logic               partial_valid;
  logic [1:0]         partial_index;
  logic               partial_parity;
  logic signed [51:0] partial_high;
  logic signed [35:0] partial_low;

  always_ff @(posedge clk or posedge rst)
    if (rst) partial_valid <= 1'b0;
    else     partial_valid <= scaled_valid;

  always_ff @(posedge clk) begin
    partial_index  <= scaled_index;
    partial_parity <= scaled_parity;
    partial_high   <= (52'(scaled_high) <<< 34) + (52'(scaled_middle) <<< 17);
    partial_low    <= scaled_low + 36'sd32768;
  end

  logic               covariance_valid;
  logic [1:0]         covariance_index;
  logic               covariance_parity;
  logic signed [35:0] covariance;
  logic signed [35:0] covariance_next;

  assign covariance_next = 36'((partial_high + 52'(partial_low)) >>> 16);

  always_ff @(posedge clk or posedge rst)
    if (rst) covariance_valid <= 1'b0;
    else     covariance_valid <= partial_valid;

  always_ff @(posedge clk) begin
    covariance_index  <= partial_index;
    covariance_parity <= partial_parity;
    covariance        <= covariance_next;
  end

  // Collect each record in one of two sets, opened when the channel of port Y is known
  logic [1:0][6:0]       record_rb;
  logic [1:0][31:0]      record_signature;
  logic [35:0]           record_channel [0:7];
  logic [35:0]           record_covariance [0:7];
  logic [1:0][3:0]       record_level;
  logic                  open_record;
  logic                  open_parity;

  assign open_record = channel_valid && channel_port;
  assign open_parity = channel_parity;

  // Note the RB, signature and last flag of each parity while it is walked
  logic [1:0] record_last;
  logic [6:0] fetch_signature_rb;
  logic [3:0] signature_wait;

  always_ff @(posedge clk) begin
    signature_wait <= {signature_wait[2:0], walking && phase == 5'd1};
    if (walking && phase == 5'd0) record_last[rb[0]] <= walk_mask[NRB-1:1] == '0;
    fetch_signature_rb <= rb;
    if (signature_wait[3]) begin
      record_rb[fetch_signature_rb[0]]        <= fetch_signature_rb;
      record_signature[fetch_signature_rb[0]] <= signature_data;
    end
  end

  // Send the words of the oldest open record as they become ready
  logic [1:0] queue_parity;
  logic [1:0] queue_count;
  logic       send_parity;
  logic [3:0] send_word;
  logic       send;
  logic       send_end;
  logic       cut;
  logic       sent_any;

  assign send_parity = queue_parity[0];
  assign send = queue_count != 2'd0 && send_word < record_level[send_parity];
  assign send_end = send && send_word == 4'd9;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_parity <= '0;
      queue_count  <= '0;
      send_word    <= '0;
      record_level <= '0;
    end else begin
      if (open_record) record_level[open_parity] <= 4'd6;
      if (covariance_valid) record_level[covariance_parity] <= 4'd7 + 4'(covariance_index);
      if (send_end) record_level[send_parity] <= '0;

      if (send) send_word <= send_end ? 4'd0 : send_word + 4'd1;

      case ({open_record, send_end})
        2'b10: begin
          if (queue_count == 2'd0) queue_parity[0] <= open_parity;
          else                     queue_parity[1] <= open_parity;
          queue_count <= queue_count + 2'd1;
        end
        2'b01: begin
          queue_parity[0] <= queue_parity[1];
          queue_count     <= queue_count - 2'd1;
        end
        2'b11: begin
          if (queue_count == 2'd1) queue_parity[0] <= open_parity;
          else begin
            queue_parity[0] <= queue_parity[1];
            queue_parity[1] <= open_parity;
          end
        end
        default: ;
      endcase
    end

  always_ff @(posedge clk) begin
    if (open_record) begin
      record_channel[{open_parity, 2'd0}] <= {h_x_re[0], h_x_im[0]};
      record_channel[{open_parity, 2'd1}] <= {h_x_re[1], h_x_im[1]};
      record_channel[{open_parity, 2'd2}] <= {h_y_re[0], h_y_im[0]};
      record_channel[{open_parity, 2'd3}] <= {h_y_re[1], h_y_im[1]};
    end
    if (covariance_valid)
      record_covariance[{covariance_parity, covariance_index}] <= covariance;
  end

  // Cut the slot's records at any cycle in which the crossing is not ready
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cut          <= 1'b0;
      sent_any     <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (start) cut <= !record_ready;
      else if (!record_ready) cut <= 1'b1;

      if (start) sent_any <= 1'b0;
      else if (send && send_word == 4'd0 && !cut && record_ready) sent_any <= 1'b1;

      record_valid <= send && !cut && record_ready;
    end

  always_ff @(posedge clk)
    if (send)
      case (send_word)
        4'd0: record_data <= {tag.frame, tag.slot, tag.bank3, tag.skip_cov,
                              record_rb[send_parity], !sent_any,
                              record_last[send_parity], 9'd0};
        4'd1: record_data <= {4'd0, record_signature[send_parity]};
        4'd2, 4'd3, 4'd4, 4'd5:
              record_data <= record_channel[{send_parity, 2'(send_word - 4'd2)}];
        default:
              record_data <= record_covariance[{send_parity, 2'(send_word - 4'd6)}];
      endcase

endmodule
