// Reorder buffer and read-out of one output channel
module reorder_channel
  import ulc_pkg::*;
#(
  parameter int OUT_DEPTH = 16
) (
  input  logic                clk,
  input  logic                rst,

  // Writes of {beam 1, beam 0} at bank · 1,200 + subcarrier
  input  logic                write_enable,
  input  logic [11:0]         write_address,
  input  logic [71:0]         write_data,

  // A whole symbol in a bank, its RBs and tag, held until the bank is free
  input  logic [1:0]          bank_ready,
  input  logic [1:0][NRB-1:0] present,
  input  sym_tag_t [1:0]      bank_tag,
  output logic [1:0]          bank_busy,

  output out_beat_t           out,
  input  logic                out_ready
);

  localparam int HALF = NRB / 2;

  // Two banks of 1,200 words in five rows of 512 words, with each beam in a
  // 36-bit column of one EBR. Every EBR output is registered on its own before
  // the row select, because the EBR output delay leaves no room for a
  // multiplexer in the same cycle.
  localparam int ROWS = 5;

  logic [11:0]           address;
  logic [ROWS-1:0][71:0] row_word;
  logic [2:0]            read_row, word_row;
  logic [71:0]           read_held;

  // Leave read-write collisions unchecked, because a bank is never read while
  // it is written. Yosys otherwise puts a bypass multiplexer behind every EBR
  // output, which is the slowest path of the unit.
  for (genvar row = 0; row < ROWS; row++) begin : rows
    for (genvar column = 0; column < 2; column++) begin : columns
      (* no_rw_check *) logic [35:0] bank [0:511];
      logic [35:0] bank_read, bank_word;

      always_ff @(posedge clk) begin
        if (write_enable && write_address[11:9] == 3'(row))
          bank[write_address[8:0]] <= write_data[36*column +: 36];
        bank_read <= bank[address[8:0]];
        bank_word <= bank_read;
      end

      assign row_word[row][36*column +: 36] = bank_word;
    end
  end

  always_ff @(posedge clk) begin
    read_row  <= address[11:9];
    word_row  <= read_row;
    read_held <= row_word[word_row];
  end

  // Take the banks in the order they were filled
  logic       read_bank;
  logic       loading, running;
  logic       release_bank;
  logic       lower_any, upper_any;
  logic [1:0] released;

  assign released = !release_bank ? 2'b00 : read_bank ? 2'b10 : 2'b01;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bank_busy <= '0;
      read_bank <= 1'b0;
    end else begin
      bank_busy <= (bank_busy | bank_ready) & ~released;
      if (release_bank) read_bank <= !read_bank;
    end

  logic [NRB-1:0] read_present;

  assign read_present = present[read_bank];

  always_ff @(posedge clk) begin
    lower_any <= read_present[HALF-1:0] != '0;
    upper_any <= read_present[NRB-1:HALF] != '0;
  end

  // Walk the half bands that are sent, 12 values of beam 0 and then the same
  // 12 of beam 1 per RB
  sym_tag_t           tag;
  logic [NRB-1:0]     allocated;
  logic               upper_sent;
  logic [6:0]         rb;
  logic               stream;
  logic [3:0]         sub;
  logic               final_rb;
  logic               room;
  logic               issue;
  logic               holding;

  assign final_rb = rb == (upper_sent ? 7'(NRB - 1) : 7'(HALF - 1));
  assign issue    = running && room;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loading    <= 1'b0;
      running    <= 1'b0;
      holding    <= 1'b0;
      tag        <= '0;
      upper_sent <= 1'b0;
      rb         <= '0;
      stream     <= 1'b0;
      sub        <= '0;
      address    <= '0;
    end else if (!holding && !loading && bank_busy[read_bank]) begin
      // Wait a cycle for the half-band flags of the bank
      loading <= 1'b1;
      holding <= 1'b1;
    end else if (loading) begin
      loading    <= 1'b0;
      running    <= 1'b1;
      tag        <= bank_tag[read_bank];
      upper_sent <= upper_any;
      stream     <= 1'b0;
      sub        <= '0;
      rb         <= lower_any ? 7'd0 : 7'(HALF);
      address    <= (read_bank ? 12'(NSC) : 12'd0) + (lower_any ? 12'd0 : 12'(NSC / 2));
    end else if (issue) begin
      sub     <= sub + 4'd1;
      address <= address + 12'd1;
      if (sub == 4'd11) begin
        sub    <= '0;
        stream <= !stream;
        if (!stream) begin
          address <= address - 12'd11;
        end else begin
          rb <= rb + 7'd1;
          if (final_rb) running <= 1'b0;
        end
      end
    end else if (release_bank) begin
      holding <= 1'b0;
    end

  always_ff @(posedge clk)
    if (loading)
      allocated <= lower_any ? read_present : read_present >> HALF;
    else if (issue && stream && sub == 4'd11)
      allocated <= allocated >> 1;

  // Carry each read along with its place in the stream
  localparam int LATENCY = 3;

  logic [LATENCY-1:0]       stage_valid;
  logic [LATENCY-1:0]       stage_stream, stage_zero, stage_last;
  logic [LATENCY-1:0][6:0]  stage_rb;
  logic [LATENCY-1:0][3:0]  stage_sub;

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_valid <= '0;
    else     stage_valid <= {stage_valid[LATENCY-2:0], issue};

  always_ff @(posedge clk) begin
    stage_stream <= {stage_stream[LATENCY-2:0], stream};
    stage_zero   <= {stage_zero[LATENCY-2:0], !allocated[0]};
    stage_last   <= {stage_last[LATENCY-2:0], final_rb && stream && sub == 4'd11};
    stage_rb     <= {stage_rb[LATENCY-2:0], rb};
    stage_sub    <= {stage_sub[LATENCY-2:0], sub};
  end

  // Free the bank once its last read is back
  assign release_bank = stage_valid[LATENCY-1] && stage_last[LATENCY-1];

  // Queue the beats for the framer
  localparam int POINTER = $clog2(OUT_DEPTH);

  out_beat_t              fifo [0:OUT_DEPTH-1];
  out_beat_t              entry;
  logic [POINTER-1:0]     write_pointer, read_pointer;
  logic [POINTER:0]       count, reserved;
  logic                   push, pop;
  cplx18_t                value;

  assign push  = stage_valid[LATENCY-1];
  assign value = stage_stream[LATENCY-1] ? read_held[71:36] : read_held[35:0];

  always_comb begin
    entry        = '0;
    entry.valid  = 1'b1;
    entry.stream = stage_stream[LATENCY-1];
    entry.rb     = stage_rb[LATENCY-1];
    entry.sub    = stage_sub[LATENCY-1];
    entry.last   = stage_last[LATENCY-1];
    entry.data   = stage_zero[LATENCY-1] ? '0 : value;
    entry.tag    = tag;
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
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_pointer + 1'b1;
      count    <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
      reserved <= reserved + (POINTER+1)'(issue) - (POINTER+1)'(pop);
      room     <= reserved + (POINTER+1)'(issue) - (POINTER+1)'(pop) < (POINTER+1)'(OUT_DEPTH);
      if (pop)            out <= fifo[read_pointer];
      else if (out_ready) out.valid <= 1'b0;
    end

  // Check that no read meets a write of the same word
  // synthesis translate_off
  always @(posedge clk)
    if (write_enable && issue && write_address == address)
      $error("reorder_channel: read and write of one word in one cycle");
  // synthesis translate_on

endmodule
