// Path power filter and snapshot of one side
module control_meter_side (
  input  logic        clk,
  input  logic        rst,

  // Each path's symbol totals from the front end, paths 0 to 3 on consecutive cycles
  input  logic        total_valid,
  input  logic [1:0]  total_path,
  input  logic [42:0] total_energy,
  input  logic [11:0] total_overload,
  input  logic        total_measured,

  // Filter shift, taken with path 0's totals
  input  logic [2:0]  shift,

  // Requests, carried out at the next symbol end
  input  logic        snapshot,
  input  logic        clear,
  output logic        copied,

  // Snapshot words: power of paths 0 to 3, overload of paths 0 to 3, symbol count
  input  logic [3:0]  select,
  output logic [31:0] word
);

  // Register the totals at this end of their wires from the outer strip
  logic        in_valid;
  logic [1:0]  in_path;
  logic [42:0] in_energy;
  logic [11:0] in_overload;
  logic        in_measured;

  always_ff @(posedge clk or posedge rst)
    if (rst) in_valid <= 1'b0;
    else     in_valid <= total_valid;

  always_ff @(posedge clk) begin
    in_path     <= total_path;
    in_energy   <= total_energy;
    in_overload <= total_overload;
    in_measured <= total_measured;
  end

  // Filter state and overload count of each path, and the side's symbol count
  logic [3:0][49:0] state;
  logic [3:0][31:0] overload;
  logic [31:0]      symbols;
  logic             empty;
  logic [2:0]       symbol_shift;

  always_ff @(posedge clk or posedge rst)
    if (rst)                            symbol_shift <= '0;
    else if (in_valid && in_path == '0) symbol_shift <= shift;

  // Fetch the path's state and count
  logic        fetch_valid;
  logic [1:0]  fetch_path;
  logic [42:0] fetch_energy;
  logic [11:0] fetch_overload;
  logic        fetch_measured;
  logic [49:0] fetch_state;
  logic [31:0] fetch_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) fetch_valid <= 1'b0;
    else     fetch_valid <= in_valid;

  always_ff @(posedge clk) begin
    fetch_path     <= in_path;
    fetch_energy   <= in_energy;
    fetch_overload <= in_overload;
    fetch_measured <= in_measured;
    fetch_state    <= state[in_path];
    fetch_count    <= overload[in_path];
  end

  // Form the difference, which an empty filter takes whole
  logic        difference_valid;
  logic [1:0]  difference_path;
  logic        difference_measured;
  logic [50:0] difference;
  logic [49:0] difference_base;
  logic [32:0] count_sum;

  assign count_sum = 33'(fetch_count) + 33'(fetch_overload);

  always_ff @(posedge clk or posedge rst)
    if (rst) difference_valid <= 1'b0;
    else     difference_valid <= fetch_valid;

  always_ff @(posedge clk) begin
    difference_path     <= fetch_path;
    difference_measured <= fetch_measured;
    difference          <= 51'({fetch_energy, 7'd0}) - (empty ? 51'd0 : 51'(fetch_state));
    difference_base     <= empty ? 50'd0 : fetch_state;
  end

  // Shift the difference
  logic        change_valid;
  logic [1:0]  change_path;
  logic        change_measured;
  logic [49:0] change;
  logic [49:0] change_base;

  always_ff @(posedge clk or posedge rst)
    if (rst) change_valid <= 1'b0;
    else     change_valid <= difference_valid;

  always_ff @(posedge clk) begin
    change_path     <= difference_path;
    change_measured <= difference_measured;
    change          <= 50'($signed(difference) >>> (empty ? 3'd0 : symbol_shift));
    change_base     <= difference_base;
  end

  // Write each path back, then at the symbol end copy, restart the counts and clear
  logic             symbol_end;
  logic             symbol_measured;
  logic             want_snapshot, want_clear;
  logic             take_snapshot, take_clear;
  logic [3:0][31:0] readings;
  logic [3:0][31:0] snapshot_power;
  logic [3:0][31:0] snapshot_overload;
  logic [31:0]      snapshot_symbols;

  // Each reading is its state's integer part
  for (genvar p = 0; p < 4; p++) begin : reading
    assign readings[p] = state[p][49:18];
  end

  assign take_snapshot = symbol_end && (want_snapshot || snapshot);
  assign take_clear    = symbol_end && (want_clear || clear);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state             <= '0;
      overload          <= '0;
      symbols           <= '0;
      empty             <= 1'b1;
      symbol_end        <= 1'b0;
      symbol_measured   <= 1'b0;
      want_snapshot     <= 1'b0;
      want_clear        <= 1'b0;
      copied            <= 1'b0;
      snapshot_power    <= '0;
      snapshot_overload <= '0;
      snapshot_symbols  <= '0;
    end else begin
      symbol_end      <= change_valid && change_path == 2'd3;
      symbol_measured <= change_measured;
      want_snapshot   <= !symbol_end && (want_snapshot || snapshot);
      want_clear      <= !symbol_end && (want_clear || clear);
      copied          <= take_snapshot || take_clear;

      if (fetch_valid && fetch_measured)
        overload[fetch_path] <= count_sum[32] ? '1 : count_sum[31:0];

      if (change_valid && change_measured) begin
        state[change_path] <= change_base + change;
        if (change_path == 2'd3 && symbols != '1)
          symbols <= symbols + 32'd1;
      end

      if (symbol_end && symbol_measured) empty <= 1'b0;

      if (take_snapshot) begin
        snapshot_power    <= readings;
        snapshot_overload <= overload;
        snapshot_symbols  <= symbols;
        overload          <= '0;
        symbols           <= '0;
      end

      if (take_clear) begin
        state <= '0;
        empty <= 1'b1;
      end
    end

  // Read a snapshot word
  logic [3:0] read_select;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_select <= '0;
      word        <= '0;
    end else begin
      read_select <= select;
      case (read_select)
        4'd0, 4'd1, 4'd2, 4'd3: word <= snapshot_power[read_select[1:0]];
        4'd4, 4'd5, 4'd6, 4'd7: word <= snapshot_overload[read_select[1:0]];
        4'd8:                   word <= snapshot_symbols;
        default:                word <= '0;
      endcase
    end

endmodule
