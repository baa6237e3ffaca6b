// Column combiner for one polarization
module polarization_combiner
  import ulc_pkg::*;
#(
  parameter bit POL = 1'b0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               ctrl_clk,
  input  logic               ctrl_rst,

  input  table_wr_t          table_wr,

  // Only the left stream's valid, path, index and tag are used
  input  path_stream_t       fft_l,
  /* verilator lint_off UNUSEDSIGNAL */
  input  path_stream_t       fft_r,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               out_valid,
  output logic [10:0]        out_sc,
  output logic [6:0]         out_rb,
  output logic [3:0]         out_alloc,
  output cplx18_t            out_y,
  output sym_tag_t           out_tag,
  output logic               tables_missing
);

  // Table write register
  logic        write_enable;
  table_id_t   write_table;
  logic [1:0]  write_bank;
  logic [11:0] write_addr;
  logic [31:0] write_data;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) write_enable <= 1'b0;
    else          write_enable <= table_wr.we;

  always_ff @(posedge ctrl_clk) begin
    write_table <= table_wr.table_id;
    write_bank  <= table_wr.bank;
    write_addr  <= table_wr.addr;
    write_data  <= table_wr.data[31:0];
  end

  // Allocation map, bank and RB
  logic [4:0]  map_ram [0:511];
  logic        map_write;

  assign map_write = write_enable && write_table == TBL_MAP && write_bank != 2'd3
                     && write_addr[11:7] == 5'd0 && write_addr[6:0] < 7'(NRB);

  always_ff @(posedge ctrl_clk)
    if (map_write) map_ram[{write_bank, write_addr[6:0]}] <= write_data[4:0];

  // Weights of this polarization, bank, allocation and column
  logic [31:0] weight_ram [0:255];
  logic        weight_write;

  assign weight_write = write_enable && write_table == TBL_W0 && write_bank != 2'd3
                        && write_addr[11:7] == 5'd0 && write_addr[2] == POL;

  always_ff @(posedge ctrl_clk)
    if (weight_write)
      weight_ram[{write_bank, write_addr[6:3], write_addr[1:0]}] <= write_data[31:0];

  // Queue each bank's tag until the crossing takes it
  logic [2:0]       next_pending;
  logic [2:0][15:0] next_tag;
  logic [1:0]       send_bank;
  logic             tag_write;
  logic             tag_ready;
  logic             tag_send;

  assign tag_write = write_enable && write_table == TBL_TAG && write_bank != 2'd3
                     && write_addr == 12'd0;
  assign send_bank = next_pending[0] ? 2'd0 : next_pending[1] ? 2'd1 : 2'd2;
  assign tag_send = tag_ready && next_pending != '0;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      next_pending <= '0;
      next_tag     <= '0;
    end else begin
      if (tag_send) next_pending[send_bank] <= 1'b0;
      if (tag_write) begin
        next_pending[write_bank] <= 1'b1;
        next_tag[write_bank]     <= write_data[15:0];
      end
    end
  end

  // Hand over one bank and tag at a time
  logic        tags_up;
  logic        tag_arrived;
  logic [17:0] arrived;

  /* verilator lint_off PINCONNECTEMPTY */
  handshake_sync #(.WIDTH(18)) tag_crossing (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_send(tag_send),
    .src_data({send_bank, next_tag[send_bank]}), .src_ready(tag_ready), .src_up(), .src_held(),
    .dst_clk(clk), .dst_rst(rst), .dst_valid(tag_arrived), .dst_data(arrived), .dst_up(tags_up));
  /* verilator lint_on PINCONNECTEMPTY */

  // Keep the datapath bank tags, all missing while the crossing is down
  logic [2:0]       tag_valid;
  logic [2:0][9:0]  tag_frame;
  logic [2:0][4:0]  tag_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag_valid <= '0;
      tag_frame <= '0;
      tag_slot  <= '0;
    end else if (!tags_up) begin
      tag_valid <= '0;
    end else if (tag_arrived) begin
      tag_valid[arrived[17:16]] <= arrived[15];
      tag_frame[arrived[17:16]] <= arrived[14:5];
      tag_slot[arrived[17:16]]  <= arrived[4:0];
    end
  end

  // Input stage
  logic             in_valid;
  logic [1:0]       in_path;
  logic [10:0]      in_index;
  cplx18_t          in_left, in_right;
  sym_tag_t         in_tag;

  always_ff @(posedge clk or posedge rst)
    if (rst) in_valid <= 1'b0;
    else     in_valid <= fft_l.valid;

  always_ff @(posedge clk) begin
    in_path  <= fft_l.path;
    in_index <= fft_l.index;
    in_left  <= fft_l.data;
    in_right <= fft_r.data;
    in_tag   <= fft_l.tag;
  end

  // Check the bank tag once per slot, at the first beat of its first symbol
  logic       symbol_first;
  logic       slot_checked;
  logic       slot_seen;
  logic       tag_hit;
  logic       symbol_match;
  logic       match_now;
  logic [9:0] checked_frame;
  logic [4:0] checked_slot;

  assign symbol_first = in_valid && in_path == 2'd0 && in_index == 11'd0;
  assign slot_seen = slot_checked && checked_frame == in_tag.frame && checked_slot == in_tag.slot;
  assign tag_hit = in_tag.bank3 != 2'd3 && tag_valid[in_tag.bank3]
                   && tag_frame[in_tag.bank3] == in_tag.frame
                   && tag_slot[in_tag.bank3] == in_tag.slot;
  assign match_now = (symbol_first && !slot_seen) ? tag_hit : symbol_match;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      symbol_match   <= 1'b0;
      slot_checked   <= 1'b0;
      checked_frame  <= '0;
      checked_slot   <= '0;
      tables_missing <= 1'b0;
    end else begin
      tables_missing <= symbol_first && !slot_seen && !tag_hit;
      if (symbol_first && !slot_seen) begin
        symbol_match  <= tag_hit;
        slot_checked  <= 1'b1;
        checked_frame <= in_tag.frame;
        checked_slot  <= in_tag.slot;
      end
    end
  end

  // Schedule one column per cycle
  logic [1:0]  phase;
  logic        even_beat;
  logic        held_pending;
  cplx18_t     held_data;
  logic [1:0]  held_col;
  logic        held_last;
  logic [10:0] group_index;
  sym_tag_t    group_tag;
  logic        group_match;

  assign phase = in_path - 2'(POL);
  assign even_beat = in_valid && !phase[0];

  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [1:0]  operand_col;
  cplx18_t     operand_data;
  logic [10:0] operand_index;
  sym_tag_t    operand_tag;
  logic        operand_match;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      operand_valid <= 1'b0;
      held_pending  <= 1'b0;
    end else begin
      operand_valid <= even_beat || held_pending;
      held_pending  <= even_beat;
    end
  end

  // Take the left column now and hold the right one for the next cycle
  always_ff @(posedge clk) begin
    if (even_beat) begin
      operand_data  <= in_left;
      operand_col   <= {1'b0, phase[1]};
      operand_first <= !phase[1];
      operand_last  <= 1'b0;
      operand_index <= in_index;
      operand_tag   <= in_tag;
      operand_match <= match_now;
      held_data     <= in_right;
      held_col      <= {1'b1, phase[1]};
      held_last     <= phase[1];
      group_index   <= in_index;
      group_tag     <= in_tag;
      group_match   <= match_now;
    end else begin
      operand_data  <= held_data;
      operand_col   <= held_col;
      operand_first <= 1'b0;
      operand_last  <= held_last;
      operand_index <= group_index;
      operand_tag   <= group_tag;
      operand_match <= group_match;
    end
  end

  // Find the subcarrier of the bin
  logic        place_valid;
  logic        place_first, place_last;
  logic [1:0]  place_col;
  cplx18_t     place_data;
  logic [10:0] place_sc;
  logic        place_occupied;
  sym_tag_t    place_tag;
  logic        place_match;
  logic [10:0] bin;
  logic [10:0] subcarrier;

  always_comb
    for (int i = 0; i < 11; i++) bin[i] = operand_index[10 - i];

  assign subcarrier = bin + 11'd600;

  always_ff @(posedge clk) begin
    place_first    <= operand_first;
    place_last     <= operand_last;
    place_col      <= operand_col;
    place_data     <= operand_data;
    place_sc       <= subcarrier;
    place_occupied <= subcarrier < 11'(NSC);
    place_tag      <= operand_tag;
    place_match    <= operand_match;
  end

  // Divide by 12 as (sc / 4) * 683 / 2048
  logic        divide_first, divide_last;
  logic [1:0]  divide_col;
  cplx18_t     divide_data;
  logic [10:0] divide_sc;
  logic        divide_occupied;
  sym_tag_t    divide_tag;
  logic        divide_match;
  logic [18:0] divide_high, divide_low;
  logic [18:0] quarter;

  assign quarter = {10'd0, place_sc[10:2]};

  always_ff @(posedge clk) begin
    divide_high     <= (quarter << 9) + (quarter << 7) + (quarter << 5);
    divide_low      <= (quarter << 3) + (quarter << 1) + quarter;
    divide_first    <= place_first;
    divide_last     <= place_last;
    divide_col      <= place_col;
    divide_data     <= place_data;
    divide_sc       <= place_sc;
    divide_occupied <= place_occupied;
    divide_tag      <= place_tag;
    divide_match    <= place_match;
  end

  logic        block_first, block_last;
  logic [1:0]  block_col;
  cplx18_t     block_data;
  logic [10:0] block_sc;
  logic        block_occupied;
  sym_tag_t    block_tag;
  logic        block_match;
  logic [6:0]  block_rb;
  logic [6:0]  block_quotient;

  assign block_quotient = 7'((divide_high + divide_low) >> 11);

  always_ff @(posedge clk) begin
    block_rb       <= block_quotient;
    block_first    <= divide_first;
    block_last     <= divide_last;
    block_col      <= divide_col;
    block_data     <= divide_data;
    block_sc       <= divide_sc;
    block_occupied <= divide_occupied;
    block_tag      <= divide_tag;
    block_match    <= divide_match;
  end

  // Read the allocation map
  logic        owner_first, owner_last;
  logic [1:0]  owner_col;
  cplx18_t     owner_data;
  logic [10:0] owner_sc;
  logic [6:0]  owner_rb;
  logic        owner_occupied;
  sym_tag_t    owner_tag;
  logic        owner_match;
  logic [4:0]  owner_entry;

  always_ff @(posedge clk) begin
    owner_entry    <= map_ram[{block_tag.bank3, block_rb}];
    owner_first    <= block_first;
    owner_last     <= block_last;
    owner_col      <= block_col;
    owner_data     <= block_data;
    owner_sc       <= block_sc;
    owner_rb       <= block_rb;
    owner_occupied <= block_occupied;
    owner_tag      <= block_tag;
    owner_match    <= block_match;
  end

  // Register the map entry, since the block RAM has a slow output
  logic        select_first, select_last;
  logic [1:0]  select_col;
  cplx18_t     select_data;
  logic [10:0] select_sc;
  logic [6:0]  select_rb;
  logic        select_occupied;
  sym_tag_t    select_tag;
  logic        select_match;
  logic [4:0]  select_entry;

  always_ff @(posedge clk) begin
    select_entry    <= owner_entry;
    select_first    <= owner_first;
    select_last     <= owner_last;
    select_col      <= owner_col;
    select_data     <= owner_data;
    select_sc       <= owner_sc;
    select_rb       <= owner_rb;
    select_occupied <= owner_occupied;
    select_tag      <= owner_tag;
    select_match    <= owner_match;
  end

  // Read the column weight
  logic        weight_first, weight_last;
  cplx18_t     weight_data;
  logic [10:0] weight_sc;
  logic [6:0]  weight_rb;
  logic [3:0]  weight_alloc;
  logic        weight_keep;
  sym_tag_t    weight_tag;
  logic [31:0] weight_word;

  always_ff @(posedge clk) begin
    weight_word  <= weight_ram[{select_tag.bank3, select_entry[3:0], select_col}];
    weight_first <= select_first;
    weight_last  <= select_last;
    weight_data  <= select_data;
    weight_sc    <= select_sc;
    weight_rb    <= select_rb;
    weight_alloc <= select_entry[3:0];
    weight_keep  <= select_occupied && select_entry[4] && select_match && select_tag.bank3 != 2'd3;
    weight_tag   <= select_tag;
  end

  // Register the multiplier inputs
  logic               factor_first, factor_last;
  logic signed [17:0] factor_x_re, factor_x_im;
  logic signed [15:0] factor_w_re, factor_w_im;
  logic [10:0]        factor_sc;
  logic [6:0]         factor_rb;
  logic [3:0]         factor_alloc;
  logic               factor_keep;
  sym_tag_t           factor_tag;

  always_ff @(posedge clk) begin
    factor_x_re  <= weight_data.re;
    factor_x_im  <= weight_data.im;
    factor_w_re  <= weight_word[31:16];
    factor_w_im  <= weight_word[15:0];
    factor_first <= weight_first;
    factor_last  <= weight_last;
    factor_sc    <= weight_sc;
    factor_rb    <= weight_rb;
    factor_alloc <= weight_alloc;
    factor_keep  <= weight_keep;
    factor_tag   <= weight_tag;
  end

  // Keep the rest in step with the multiplier input registers
  logic               multiply_first, multiply_last;
  logic [10:0]        multiply_sc;
  logic [6:0]         multiply_rb;
  logic [3:0]         multiply_alloc;
  logic               multiply_keep;
  sym_tag_t           multiply_tag;

  always_ff @(posedge clk) begin
    multiply_first  <= factor_first;
    multiply_last   <= factor_last;
    multiply_sc     <= factor_sc;
    multiply_rb     <= factor_rb;
    multiply_alloc  <= factor_alloc;
    multiply_keep   <= factor_keep;
    multiply_tag    <= factor_tag;
  end

  // Multiply by the weight, with the operand and product registers in the DSPs
  logic               product_first, product_last;
  logic signed [33:0] product_rr, product_ii, product_ri, product_ir;
  logic [10:0]        product_sc;
  logic [6:0]         product_rb;
  logic [3:0]         product_alloc;
  logic               product_keep;
  sym_tag_t           product_tag;

  registered_multiplier #(.B_WIDTH(16)) multiply_rr (.clk, .a(factor_x_re), .b(factor_w_re), .product(product_rr));
  registered_multiplier #(.B_WIDTH(16)) multiply_ii (.clk, .a(factor_x_im), .b(factor_w_im), .product(product_ii));
  registered_multiplier #(.B_WIDTH(16)) multiply_ri (.clk, .a(factor_x_re), .b(factor_w_im), .product(product_ri));
  registered_multiplier #(.B_WIDTH(16)) multiply_ir (.clk, .a(factor_x_im), .b(factor_w_re), .product(product_ir));

  always_ff @(posedge clk) begin
    product_first <= multiply_first;
    product_last  <= multiply_last;
    product_sc    <= multiply_sc;
    product_rb    <= multiply_rb;
    product_alloc <= multiply_alloc;
    product_keep  <= multiply_keep;
    product_tag   <= multiply_tag;
  end

  // Form the complex product
  logic               term_first, term_last;
  logic signed [34:0] term_re, term_im;
  logic [10:0]        term_sc;
  logic [6:0]         term_rb;
  logic [3:0]         term_alloc;
  logic               term_keep;
  sym_tag_t           term_tag;

  always_ff @(posedge clk) begin
    term_re    <= 35'(product_rr) - 35'(product_ii);
    term_im    <= 35'(product_ri) + 35'(product_ir);
    term_first <= product_first;
    term_last  <= product_last;
    term_sc    <= product_sc;
    term_rb    <= product_rb;
    term_alloc <= product_alloc;
    term_keep  <= product_keep;
    term_tag   <= product_tag;
  end

  // Sum the four columns
  logic factor_valid, multiply_valid, product_valid, term_valid, sum_valid, round_valid;
  logic signed [36:0] sum_re, sum_im;
  logic [10:0]        sum_sc;
  logic [6:0]         sum_rb;
  logic [3:0]         sum_alloc;
  logic               sum_keep;
  sym_tag_t           sum_tag;

  always_ff @(posedge clk) begin
    if (term_valid && term_first) begin
      sum_re <= 37'(term_re);
      sum_im <= 37'(term_im);
    end else if (term_valid) begin
      sum_re <= sum_re + 37'(term_re);
      sum_im <= sum_im + 37'(term_im);
    end
    sum_sc    <= term_sc;
    sum_rb    <= term_rb;
    sum_alloc <= term_alloc;
    sum_keep  <= term_keep;
    sum_tag   <= term_tag;
  end

  // Round the sum
  logic signed [22:0] round_re, round_im;
  logic [10:0]        round_sc;
  logic [6:0]         round_rb;
  logic [3:0]         round_alloc;
  sym_tag_t           round_tag;

  always_ff @(posedge clk) begin
    round_re    <= 23'((sum_re + 37'sd8192) >>> 14);
    round_im    <= 23'((sum_im + 37'sd8192) >>> 14);
    round_sc    <= sum_sc;
    round_rb    <= sum_rb;
    round_alloc <= sum_alloc;
    round_tag   <= sum_tag;
  end

  // Carry the valid flags down the pipeline
  logic divide_valid, block_valid, owner_valid, select_valid, weight_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      place_valid    <= 1'b0;
      divide_valid   <= 1'b0;
      block_valid    <= 1'b0;
      owner_valid    <= 1'b0;
      select_valid   <= 1'b0;
      weight_valid   <= 1'b0;
      factor_valid   <= 1'b0;
      multiply_valid <= 1'b0;
      product_valid  <= 1'b0;
      term_valid     <= 1'b0;
      sum_valid      <= 1'b0;
      round_valid    <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      place_valid    <= operand_valid;
      divide_valid   <= place_valid;
      block_valid    <= divide_valid;
      owner_valid    <= block_valid;
      select_valid   <= owner_valid;
      weight_valid   <= select_valid;
      factor_valid   <= weight_valid;
      multiply_valid <= factor_valid;
      product_valid  <= multiply_valid;
      term_valid     <= product_valid;
      sum_valid      <= term_valid && term_last;
      round_valid    <= sum_valid && sum_keep;
      out_valid      <= round_valid;
    end
  end

  // Saturate to the output width
  always_ff @(posedge clk) begin
    out_y.re  <= sat18(48'(round_re));
    out_y.im  <= sat18(48'(round_im));
    out_sc    <= round_sc;
    out_rb    <= round_rb;
    out_alloc <= round_alloc;
    out_tag   <= round_tag;
  end

endmodule
