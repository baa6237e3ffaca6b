// Path power filter and snapshot
module frontend_filter (
  input  logic        clk,
  input  logic        rst,

  // Each path's symbol totals from the front end, paths 0 to 3 on consecutive cycles
  input  logic        total_valid,
  input  logic [1:0]  total_path,
  input  logic [42:0] total_energy,
  input  logic [11:0] total_overload,
  input  logic        total_measured,

  // Filter shift, taken at each symbol end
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

  // Keep each path's symbol totals for the update after the symbol's end
  logic [54:0] totals [4];
  logic        symbol_end;
  logic        end_measured;

  always_ff @(posedge clk)
    if (in_valid) totals[in_path] <= {in_overload, in_energy};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      symbol_end   <= 1'b0;
      end_measured <= 1'b0;
    end else begin
      symbol_end   <= in_valid && in_path == 2'd3;
      end_measured <= in_measured;
    end

  // Sequence the work of a symbol end. The update takes five steps per
  // path, the copy two per word and the clear one per path. After a reset
  // the restart also zeroes the overload counts and the snapshot words,
  // which are held in distributed RAM without a reset.
  typedef enum logic [2:0] {IDLE, UPDATE, COPY, CLEAR, RESTART} phase_t;

  phase_t      phase;
  logic [3:0]  item;
  logic [2:0]  substep;
  logic        measured;
  logic        take_snapshot, take_clear;
  logic        want_snapshot, want_clear;
  logic        empty;
  logic [2:0]  symbol_shift;
  logic [31:0] symbols;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      want_snapshot <= 1'b0;
      want_clear    <= 1'b0;
    end else if (symbol_end && phase == IDLE) begin
      want_snapshot <= 1'b0;
      want_clear    <= 1'b0;
    end else begin
      want_snapshot <= want_snapshot || snapshot;
      want_clear    <= want_clear || clear;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase         <= RESTART;
      item          <= '0;
      substep       <= '0;
      measured      <= 1'b0;
      take_snapshot <= 1'b0;
      take_clear    <= 1'b0;
      empty         <= 1'b1;
      symbol_shift  <= '0;
      symbols       <= '0;
      copied        <= 1'b0;
    end else begin
      copied <= 1'b0;
      case (phase)
        IDLE:
          if (symbol_end) begin
            measured      <= end_measured;
            take_snapshot <= want_snapshot || snapshot;
            take_clear    <= want_clear || clear;
            symbol_shift  <= shift;
            item          <= '0;
            substep       <= '0;
            phase         <= UPDATE;
          end
        UPDATE:
          if (!measured || item == 4'd3 && substep == 3'd4) begin
            if (measured) begin
              empty   <= 1'b0;
              symbols <= symbols == '1 ? symbols : symbols + 32'd1;
            end
            item    <= '0;
            substep <= '0;
            if (take_snapshot)   phase <= COPY;
            else if (take_clear) phase <= CLEAR;
            else                 phase <= IDLE;
          end else if (substep == 3'd4) begin
            item    <= item + 4'd1;
            substep <= '0;
          end else begin
            substep <= substep + 3'd1;
          end
        COPY:
          if (item == 4'd8 && substep == 3'd1) begin
            symbols <= '0;
            item    <= '0;
            substep <= '0;
            if (take_clear) phase <= CLEAR;
            else            phase <= IDLE;
            copied  <= !take_clear;
          end else if (substep == 3'd1) begin
            item    <= item + 4'd1;
            substep <= '0;
          end else begin
            substep <= substep + 3'd1;
          end
        CLEAR:
          if (item == 4'd3) begin
            empty  <= 1'b1;
            item   <= '0;
            phase  <= IDLE;
            copied <= 1'b1;
          end else begin
            item <= item + 4'd1;
          end
        RESTART:
          if (item == 4'd8) begin
            item  <= '0;
            phase <= IDLE;
          end else begin
            item <= item + 4'd1;
          end
        default: phase <= IDLE;
      endcase
    end

  // State, overload count and snapshot words, each with one read and one write port
  logic [49:0] state [4];
  logic [31:0] overload [4];
  logic [31:0] snapshot_word [9];

  logic [1:0]  read_path;
  logic [49:0] state_read;
  logic [31:0] overload_read;

  assign read_path     = item[1:0];
  assign state_read    = state[read_path];
  assign overload_read = overload[read_path];

  // Update path p in its substeps 0 to 4
  logic [42:0] update_energy;
  logic [11:0] update_overload;
  logic [49:0] update_state;
  logic [31:0] update_count;
  logic [50:0] difference;
  logic [32:0] count_sum;
  logic [49:0] change;
  logic [49:0] next_state;
  logic [31:0] next_count;

  always_ff @(posedge clk)
    if (phase == UPDATE)
      case (substep)
        3'd0: begin
          update_energy   <= totals[read_path][42:0];
          update_overload <= totals[read_path][54:43];
          update_state    <= state_read;
          update_count    <= overload_read;
        end
        3'd1: begin
          difference <= 51'({update_energy, 7'd0}) - 51'(update_state);
          count_sum  <= 33'(update_count) + 33'(update_overload);
        end
        3'd2: change <= 50'($signed(difference) >>> symbol_shift);
        3'd3: begin
          next_state <= empty ? {update_energy, 7'd0} : update_state + change;
          next_count <= count_sum[32] ? '1 : count_sum[31:0];
        end
        default: ;
      endcase

  // Copy word w in its substeps 0 and 1
  logic [31:0] copy_value;

  always_ff @(posedge clk)
    if (phase == COPY && substep == 3'd0)
      case (item)
        4'd0, 4'd1, 4'd2, 4'd3: copy_value <= state_read[49:18];
        4'd4, 4'd5, 4'd6, 4'd7: copy_value <= overload_read;
        default:                copy_value <= symbols;
      endcase

  // Write the RAMs
  logic        state_write, overload_write, snapshot_write;
  logic [49:0] state_data;
  logic [31:0] overload_data, snapshot_data;

  always_comb begin
    state_write    = 1'b0;
    state_data     = '0;
    overload_write = 1'b0;
    overload_data  = '0;
    snapshot_write = 1'b0;
    snapshot_data  = '0;
    case (phase)
      UPDATE: begin
        state_write    = measured && substep == 3'd4;
        state_data     = next_state;
        overload_write = measured && substep == 3'd4;
        overload_data  = next_count;
      end
      COPY: begin
        snapshot_write = substep == 3'd1;
        snapshot_data  = copy_value;
        overload_write = substep == 3'd1 && item >= 4'd4 && item <= 4'd7;
      end
      CLEAR: state_write = 1'b1;
      RESTART: begin
        state_write    = item <= 4'd3;
        overload_write = item <= 4'd3;
        snapshot_write = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state_write)    state[read_path]    <= state_data;
    if (overload_write) overload[read_path] <= overload_data;
    if (snapshot_write) snapshot_word[item] <= snapshot_data;
  end

  // Read a snapshot word, 0 until the words are zeroed after a reset
  logic [3:0] read_select;
  logic       ready;

  always_ff @(posedge clk) read_select <= select;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ready <= 1'b0;
      word  <= '0;
    end else begin
      if (phase != RESTART) ready <= 1'b1;
      word <= ready && read_select <= 4'd8 ? snapshot_word[read_select] : '0;
    end

endmodule
