// Block RAM model testbench
module ebr_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CYCLES = 60000;

  logic clk_a = 0;
  logic clk_b = 0;

  always #4000 clk_a = !clk_a;
  always #5450 clk_b = !clk_b;

  // Drive the RTL and its netlist from the same inputs
  logic        fifo_write = 0, fifo_read = 0;
  logic [8:0]  fifo_write_address = '0, fifo_read_address = '0;
  logic [33:0] fifo_write_data = '0;
  logic [1:0]  table_write = '0;
  logic        table_read = 0;
  logic [9:0]  table_write_address = '0, table_read_address = '0;
  logic [17:0] table_write_data = '0;
  logic        narrow_write = 0, narrow_read = 0;
  logic [12:0] narrow_write_address = '0, narrow_read_address = '0;
  logic [8:0]  narrow_write_data = '0;
  logic        word_write = 0;
  logic [9:0]  word_write_address = '0, word_read_address = '0;
  logic [35:0] word_write_data = '0;
  logic        rom_read = 0;
  logic [10:0] rom_address = '0;

  logic [1:0][33:0] fifo_read_data;
  logic [1:0][17:0] table_read_data;
  logic [1:0][8:0]  byte_read_data;
  logic [1:0][3:0]  nibble_read_data;
  logic [1:0][1:0]  pair_read_data;
  logic [1:0][31:0] word_read_data;
  logic [1:0][35:0] wide_read_data;
  logic [1:0][8:0]  rom_narrow_data;
  logic [1:0][35:0] rom_wide_data;

  ebr_shapes rtl (
    .clk_a, .clk_b,
    .fifo_write, .fifo_write_address, .fifo_write_data, .fifo_read, .fifo_read_address,
    .fifo_read_data(fifo_read_data[0]),
    .table_write, .table_write_address, .table_write_data, .table_read, .table_read_address,
    .table_read_data(table_read_data[0]),
    .narrow_write, .narrow_write_address, .narrow_write_data, .narrow_read, .narrow_read_address,
    .byte_read_data(byte_read_data[0]), .nibble_read_data(nibble_read_data[0]), .pair_read_data(pair_read_data[0]),
    .word_write, .word_write_address, .word_write_data, .word_read_address,
    .word_read_data(word_read_data[0]), .wide_read_data(wide_read_data[0]),
    .rom_read, .rom_address, .rom_narrow_data(rom_narrow_data[0]), .rom_wide_data(rom_wide_data[0]));

  ebr_shapes_netlist netlist (
    .clk_a, .clk_b,
    .fifo_write, .fifo_write_address, .fifo_write_data, .fifo_read, .fifo_read_address,
    .fifo_read_data(fifo_read_data[1]),
    .table_write, .table_write_address, .table_write_data, .table_read, .table_read_address,
    .table_read_data(table_read_data[1]),
    .narrow_write, .narrow_write_address, .narrow_write_data, .narrow_read, .narrow_read_address,
    .byte_read_data(byte_read_data[1]), .nibble_read_data(nibble_read_data[1]), .pair_read_data(pair_read_data[1]),
    .word_write, .word_write_address, .word_write_data, .word_read_address,
    .word_read_data(word_read_data[1]), .wide_read_data(wide_read_data[1]),
    .rom_read, .rom_address, .rom_narrow_data(rom_narrow_data[1]), .rom_wide_data(rom_wide_data[1]));

  // Count compares and report the first mismatches
  int compares = 0;
  int mismatches = 0;
  int reads_nonzero = 0;

  function automatic void compare(string name, logic [35:0] rtl_value, logic [35:0] netlist_value);
    compares++;
    if (rtl_value != 36'd0) reads_nonzero++;
    if (rtl_value !== netlist_value) begin
      mismatches++;
      if (mismatches <= 10)
        $display("ebr: %0s at %0t: RTL %h, netlist %h", name, $time, rtl_value, netlist_value);
    end
  endfunction

  // Sweep every address in order first, then take random ones
  int cycle = 0;

  always @(negedge clk_a) begin
    if (cycle > 0) begin
      compare("table", 36'(table_read_data[0]), 36'(table_read_data[1]));
      compare("9-bit RAM", 36'(byte_read_data[0]), 36'(byte_read_data[1]));
      compare("4-bit RAM", 36'(nibble_read_data[0]), 36'(nibble_read_data[1]));
      compare("2-bit RAM", 36'(pair_read_data[0]), 36'(pair_read_data[1]));
      compare("32-bit RAM", 36'(word_read_data[0]), 36'(word_read_data[1]));
      compare("36-bit RAM", wide_read_data[0], wide_read_data[1]);
      compare("9-bit ROM", 36'(rom_narrow_data[0]), 36'(rom_narrow_data[1]));
      compare("36-bit ROM", rom_wide_data[0], rom_wide_data[1]);
    end
    cycle++;
    if (cycle < 8192) begin
      narrow_write <= 1;
      narrow_write_address <= 13'(cycle);
      table_write <= 2'b11;
      table_write_address <= 10'(cycle);
      fifo_write <= 1;
      fifo_write_address <= 9'(cycle);
      rom_address <= 11'(cycle);
      word_write <= 1;
      word_write_address <= 10'(cycle);
      word_read_address <= 10'(cycle - 1);
      narrow_read <= cycle > 1;
      narrow_read_address <= 13'(cycle - 1);
      table_read <= cycle > 1;
      table_read_address <= 10'(cycle - 1);
    end else begin
      narrow_write <= 1'($urandom);
      narrow_write_address <= 13'($urandom);
      table_write <= 2'($urandom);
      table_write_address <= 10'($urandom);
      fifo_write <= 1'($urandom);
      fifo_write_address <= 9'($urandom);
      rom_address <= 11'($urandom);
      word_write <= 1'($urandom);
      word_write_address <= 10'($urandom);
      word_read_address <= 10'($urandom);
      narrow_read <= 1'($urandom);
      narrow_read_address <= 13'($urandom);
      table_read <= 1'($urandom);
      table_read_address <= 10'($urandom);
    end
    narrow_write_data <= 9'($urandom);
    table_write_data <= 18'($urandom);
    fifo_write_data <= 34'({$urandom, $urandom});
    word_write_data <= 36'({$urandom, $urandom});
    rom_read <= cycle < 8192 || 1'($urandom);
    if (cycle == CYCLES) begin
      $display("ebr: %0d cycles, %0d compares, %0d of them nonzero, %0d mismatches", cycle, compares, reads_nonzero,
               mismatches);
      if (mismatches != 0 || reads_nonzero < compares / 2) $display("ebr: FAILED");
      else $display("ebr: passed");
      $finish;
    end
  end

  always @(negedge clk_b) begin
    if (cycle > 1) compare("link FIFO", 36'(fifo_read_data[0]), 36'(fifo_read_data[1]));
    fifo_read <= cycle > 2 && (cycle < 8192 || 1'($urandom));
    fifo_read_address <= cycle < 8192 ? 9'(cycle - 2) : 9'($urandom);
  end

endmodule
