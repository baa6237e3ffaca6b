// Symbol buffer collision check
module bank_check (
  input logic        clk,
  input logic        rst,
  input logic        write_enable,
  input logic [12:0] write_address,
  input logic [12:0] read_address,
  input logic [2:0]  word_row,
  input logic        estimator_read_valid,
  input logic        equalizer_take
);

  // The banks leave out the collision logic, and every row reads in every
  // cycle, so a row read at the word that it writes returns undefined data in
  // the device. Follow that word through the row select to read_data and fail
  // if the estimator or the equalizer takes it.
  logic [5:0] spoiled_read, spoiled_word;
  logic       spoiled_data;
  logic [2:0] estimator_reads;
  int         collisions = 0;
  int         selected = 0;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 6; row++)
      spoiled_read[row] <= write_enable && write_address[12:10] == 3'(row)
                           && write_address[9:0] == read_address[9:0];
    spoiled_word    <= spoiled_read;
    spoiled_data    <= spoiled_word[word_row];
    estimator_reads <= {estimator_reads[1:0], estimator_read_valid};
  end

  always @(posedge clk)
    if (!rst) begin
      if (write_enable && write_address[12:10] < 3'd6 && write_address[9:0] == read_address[9:0]) collisions++;
      if (spoiled_data) selected++;
      if (spoiled_data && (estimator_reads[2] || equalizer_take))
        $error("bank_check: %m: %s takes a collided bank word",
               estimator_reads[2] ? "the estimator" : "the equalizer");
    end

  final $display("bank check: %m: %0d collided reads, %0d of them selected", collisions, selected);

endmodule

bind symbol_buffer bank_check bank_collisions (
  .clk, .rst, .write_enable, .write_address, .read_address, .word_row, .estimator_read_valid,
  .equalizer_take(equalize.stage_valid[3] && !equalize.stage_stream[3] && !equalize.stage_zero[3]));
