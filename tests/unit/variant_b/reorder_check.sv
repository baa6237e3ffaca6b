// Reorder bank collision check
module reorder_check (
  input logic        clk,
  input logic        rst,
  input logic        write_enable,
  input logic [11:0] write_address,
  input logic [11:0] address,
  input logic [2:0]  word_row,
  input logic        push
);

  // The banks leave out the collision logic, and every row reads in every
  // cycle, so a row read at the word that it writes returns undefined data in
  // the device. Follow that word through the row select and fail if the
  // read-out pushes it.
  logic [4:0] spoiled_read, spoiled_word;
  logic       spoiled_held;
  int         collisions = 0;
  int         selected = 0;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 5; row++)
      spoiled_read[row] <= write_enable && write_address[11:9] == 3'(row) && write_address[8:0] == address[8:0];
    spoiled_word <= spoiled_read;
    spoiled_held <= spoiled_word[word_row];
  end

  always @(posedge clk)
    if (!rst) begin
      if (write_enable && write_address[11:9] < 3'd5 && write_address[8:0] == address[8:0]) collisions++;
      if (spoiled_held) selected++;
      if (spoiled_held && push) $error("reorder_check: %m: the read-out pushes a collided bank word");
    end

  final $display("reorder check: %m: %0d collided reads, %0d of them selected", collisions, selected);

endmodule

bind reorder_channel reorder_check bank_collisions (
  .clk, .rst, .write_enable, .write_address, .address, .word_row, .push);
