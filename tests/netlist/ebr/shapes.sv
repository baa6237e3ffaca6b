// Block RAM shapes of the images
module ebr_ram #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 2048
) (
  input  logic                     write_clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_clk,
  input  logic                     read,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge write_clk) if (write) memory[write_address] <= write_data;

  always_ff @(posedge read_clk) if (read) read_data <= memory[read_address];

endmodule

module ebr_shapes (
  input  logic        clk_a,
  input  logic        clk_b,

  // Link FIFO, 512 x 34 across two clocks
  input  logic        fifo_write,
  input  logic [8:0]  fifo_write_address,
  input  logic [33:0] fifo_write_data,
  input  logic        fifo_read,
  input  logic [8:0]  fifo_read_address,
  output logic [33:0] fifo_read_data,

  // Table with two byte enables, 1024 x 18
  input  logic [1:0]  table_write,
  input  logic [9:0]  table_write_address,
  input  logic [17:0] table_write_data,
  input  logic        table_read,
  input  logic [9:0]  table_read_address,
  output logic [17:0] table_read_data,

  // Narrow RAMs of 9, 4 and 2 bits, one write and one read address
  input  logic        narrow_write,
  input  logic [12:0] narrow_write_address,
  input  logic [8:0]  narrow_write_data,
  input  logic        narrow_read,
  input  logic [12:0] narrow_read_address,
  output logic [8:0]  byte_read_data,
  output logic [3:0]  nibble_read_data,
  output logic [1:0]  pair_read_data,

  // Staging and covariance RAMs, 1024 x 32 and 512 x 36, read in every cycle
  input  logic        word_write,
  input  logic [9:0]  word_write_address,
  input  logic [35:0] word_write_data,
  input  logic [9:0]  word_read_address,
  output logic [31:0] word_read_data,
  output logic [35:0] wide_read_data,

  // ROMs of 2048 x 9 and 512 x 36
  input  logic        rom_read,
  input  logic [10:0] rom_address,
  output logic [8:0]  rom_narrow_data,
  output logic [35:0] rom_wide_data
);

  ebr_ram #(.WIDTH(34), .DEPTH(512)) fifo (
    .write_clk(clk_a), .write(fifo_write), .write_address(fifo_write_address), .write_data(fifo_write_data),
    .read_clk(clk_b), .read(fifo_read), .read_address(fifo_read_address), .read_data(fifo_read_data));

  ebr_ram #(.WIDTH(9), .DEPTH(2048)) bytes (
    .write_clk(clk_a), .write(narrow_write), .write_address(narrow_write_address[10:0]),
    .write_data(narrow_write_data), .read_clk(clk_a), .read(narrow_read),
    .read_address(narrow_read_address[10:0]), .read_data(byte_read_data));

  ebr_ram #(.WIDTH(4), .DEPTH(4096)) nibbles (
    .write_clk(clk_a), .write(narrow_write), .write_address(narrow_write_address[11:0]),
    .write_data(narrow_write_data[3:0]), .read_clk(clk_a), .read(narrow_read),
    .read_address(narrow_read_address[11:0]), .read_data(nibble_read_data));

  ebr_ram #(.WIDTH(2), .DEPTH(8192)) pairs (
    .write_clk(clk_a), .write(narrow_write), .write_address(narrow_write_address),
    .write_data(narrow_write_data[1:0]), .read_clk(clk_a), .read(narrow_read),
    .read_address(narrow_read_address), .read_data(pair_read_data));

  // Write each byte of the table on its own enable
  logic [17:0] table_memory [1024];

  always_ff @(posedge clk_a) begin
    if (table_write[0]) table_memory[table_write_address][8:0] <= table_write_data[8:0];
    if (table_write[1]) table_memory[table_write_address][17:9] <= table_write_data[17:9];
    if (table_read) table_read_data <= table_memory[table_read_address];
  end

  // Write and read the staging and covariance shapes as control and the solver do
  logic [31:0] words [1024];
  logic [35:0] wide [512];

  always_ff @(posedge clk_a) begin
    if (word_write) words[word_write_address] <= word_write_data[31:0];
    if (word_write) wide[word_write_address[8:0]] <= word_write_data;
    word_read_data <= words[word_read_address];
    wide_read_data <= wide[word_read_address[8:0]];
  end

  // Fill the ROMs with a pattern that differs in every byte
  logic [8:0]  rom_narrow [2048];
  logic [35:0] rom_wide [512];

  initial begin
    for (int n = 0; n < 2048; n++) rom_narrow[n] = 9'((n * 7 + 3) ^ (n >> 5));
    for (int n = 0; n < 512; n++) rom_wide[n] = {9'(n * 5 + 1), 9'(n ^ 9'h1A5), 9'(n * 3), 9'(~n)};
  end

  always_ff @(posedge clk_a) begin
    if (rom_read) begin
      rom_narrow_data <= rom_narrow[rom_address];
      rom_wide_data   <= rom_wide[rom_address[8:0]];
    end
  end

endmodule
