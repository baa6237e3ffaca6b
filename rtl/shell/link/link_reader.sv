// Link FIFO reader
module link_reader
  import ulc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Radio timer and the side's offset in samples
  input  logic               slot_start,
  input  logic [9:0]         offset,

  // Monitor: enable is high in the waiting and joined states, and a join is
  // tried only while attempt is high
  input  logic               enable,
  input  logic               attempt,
  output logic               join_seen,
  output logic               join_missed,
  output logic               fault,
  output logic               marker_late,
  output logic               flush,

  // FIFO read side, with the write count for the fill level
  input  logic               fifo_clear,
  input  logic               read_valid,
  input  link_word_t         read_word,
  output logic               read_ready,
  input  logic [9:0]         write_gray,

  // One path per cycle to the front end, zero while not joined
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic [1:0]         out_path,

  // Bad frame word among the samples passed to the front end
  output logic               frame_error
);

  // Count the slot phase and flag the cycle after the read time, so that
  // the FIFO pop waits on a register instead of the offset compare
  logic [1:0]  phase;
  logic [11:0] elapsed;
  logic [11:0] target;
  logic        read_due, due_next;
  logic [1:0]  marker_left;
  logic        marker_due;
  logic        live;

  assign marker_due = read_due || marker_left != 2'd0;
  assign due_next   = slot_start ? target == 12'd0 : elapsed == target;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase       <= '0;
      elapsed     <= '1;
      target      <= 12'd256;
      read_due    <= 1'b0;
      marker_left <= '0;
    end else begin
      phase <= slot_start ? 2'd1 : phase + 2'd1;
      if (slot_start) elapsed <= 12'd1;
      else if (elapsed != '1) elapsed <= elapsed + 12'd1;
      read_due <= due_next;

      // Keep the read time that a join is judged on until live freezes it
      if (!live && !due_next && !read_due) target <= {offset, 2'b00};
      marker_left <= read_due ? 2'd3 : marker_left - 2'(marker_left != 2'd0);
    end
  end

  // Measure the fill from the synchronized write count
  logic [1:0][9:0] write_sync;
  logic [9:0]      write_binary;
  logic [9:0]      write_count;
  logic [9:0]      read_count;
  logic [9:0]      read_count_late;
  logic [9:0]      fill;
  logic            pop;

  for (genvar b = 0; b < 10; b++) begin : gray
    assign write_binary[b] = ^(write_sync[1] >> b);
  end

  always_ff @(posedge clk or posedge fifo_clear) begin
    if (fifo_clear) begin
      write_sync      <= '0;
      write_count     <= '0;
      read_count      <= '0;
      read_count_late <= '0;
      fill            <= '0;
    end else begin
      write_sync <= {write_sync[0], write_gray};
      write_count <= write_binary;
      if (pop) read_count <= read_count + 10'd1;
      read_count_late <= read_count;
      fill <= write_count - read_count_late;
    end
  end

  // Keep the FIFO head in a register, so that no decision waits on the EBR
  logic       head_valid;
  link_word_t head;
  logic       take;

  assign read_ready = !head_valid || take;

  always_ff @(posedge clk or posedge fifo_clear) begin
    if (fifo_clear)      head_valid <= 1'b0;
    else if (read_ready) head_valid <= read_valid;
  end

  always_ff @(posedge clk) if (read_ready) head <= read_word;

  // Hold a marked path-0 head for the read time and drop any other word.
  // A head that waits while the fill passes the limit is flushed with the
  // whole FIFO, because dropping one word per cycle would never catch up.
  logic head_start;
  logic join_now;
  logic fill_low;
  logic fill_high;
  logic fill_good;

  assign head_start = head_valid && head.marker && head.path0;

  // Test the join window of 16 to 496 words bit by bit, off the carry chain
  assign fill_low = fill[9:4] == 6'd0;
  assign fill_high = fill[9] || fill[8:4] == 5'h1F && fill[3:0] != 4'd0;
  assign fill_good = !fill_low && !fill_high;
  assign join_now = enable && attempt && !live && read_due && head_start && fill_good;

  always_comb begin
    take = 1'b0;
    if (live) take = 1'b1;
    else if (enable && attempt)
      take = head_valid && (!head_start || read_due);
  end

  assign pop = take && head_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      marker_late <= 1'b0;
      flush       <= 1'b0;
      join_seen   <= 1'b0;
      join_missed <= 1'b0;
    end else begin
      join_seen   <= join_now;
      join_missed <= enable && attempt && !live && read_due && !(head_start && fill_good);
      flush <= enable && attempt && !live && !flush && head_start && fill_high;
      if (enable && attempt && !live && read_due) marker_late <= !head_start || fill_low;
    end
  end

  // Check each word taken while joined
  logic       checked;
  logic       empty;
  logic       marker_wrong;
  logic       path_wrong;
  logic       drift;
  logic [3:0] level_wait;
  logic [9:0] join_level;
  logic [9:0] difference;

  assign difference = fill - join_level;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      live         <= 1'b0;
      checked      <= 1'b0;
      empty        <= 1'b0;
      marker_wrong <= 1'b0;
      path_wrong   <= 1'b0;
      drift        <= 1'b0;
      level_wait   <= '0;
      join_level   <= '0;
      fault        <= 1'b0;
    end else begin
      if (join_now) live <= 1'b1;
      else if (!enable || fault) live <= 1'b0;

      checked      <= live && !fault;
      empty        <= !head_valid;
      marker_wrong <= head_valid && head.marker != marker_due;
      path_wrong   <= head_valid && head.path0 != (phase == 2'd1);

      // Take the join level once the fill pipeline has settled
      if (join_now) level_wait <= 4'd1;
      else if (level_wait != 4'd0) level_wait <= level_wait + 4'd1;
      if (level_wait == 4'd6) join_level <= fill;
      drift <= level_wait == 4'd0 && live
               && difference[9:2] != 8'h00 && !(difference[9:2] == 8'hFF && difference[1:0] != 2'd0);

      fault <= live && !fault && (checked && (empty || marker_wrong || path_wrong) || drift);
    end
  end

  // Hand the word over three cycles after it is taken, which is four after
  // the read time, and zero it while not joined
  logic [1:0][31:0] stage;
  logic             settled;
  logic             pass;

  // Open the output one cycle after live rises. The held marked head sits
  // in both stages before the join, so opening with live would put it out
  // one cycle early.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) settled <= 1'b0;
    else     settled <= live;
  end

  assign pass = live && settled && !fault;

  always_ff @(posedge clk) begin
    stage    <= {stage[0], head.i, head.q};
    out_i    <= pass ? stage[1][31:16] : '0;
    out_q    <= pass ? stage[1][15:0] : '0;
    out_path <= slot_start ? 2'd1 : phase + 2'd1;
  end

  // Count a flagged sample once, on its path-0 word
  logic [1:0] stage_wrong;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_wrong <= '0;
      frame_error <= 1'b0;
    end else begin
      stage_wrong <= {stage_wrong[0], head_valid && head.frame_bad && head.path0};
      frame_error <= pass && stage_wrong[1];
    end

endmodule
