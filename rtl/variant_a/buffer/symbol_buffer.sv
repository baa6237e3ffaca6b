// Symbol buffer and equalizer
module symbol_buffer
  import ulc_pkg::*;
#(
  // Cycles from the last FFT beat of a symbol here to its last buffer write,
  // at least
  parameter int COMPLETE_DELAY = 16,
  // Register stages between the radio timer's slot_start and
  // timer_slot_start here, which the deadline count makes up for
  parameter int TIMER_DELAY = 0
) (
  input  logic         clk,
  input  logic         rst,

  // Radio timer slot start, with the slot's numbers and CP mode held from
  // the strobe until the next one
  input  logic         timer_slot_start,
  input  logic [9:0]   timer_frame,
  input  logic [4:0]   timer_slot,
  input  logic         timer_ext_cp,

  // Left FFT stream for symbol ends, and the combined ports
  input  path_stream_t fft,
  input  port_stream_t port,

  // DMRS symbol for the estimator, returned by finished
  output logic         dmrs_start,
  output logic [2:0]   dmrs_region,
  output sym_tag_t     dmrs_tag,
  input  logic         dmrs_finished,

  // Estimator reads, which take the read port whenever they come, data three
  // cycles after the address
  input  logic         estimator_read_valid,
  input  logic [12:0]  estimator_read_address,
  output logic [71:0]  read_data,

  // Done events and weights of the solver. done_ready is low in reset and
  // rises in the first cycle after it.
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [9:0]   done_frame,
  input  logic [4:0]   done_slot,
  output logic [8:0]   weights_address,
  input  logic [77:0]  weights_data,

  output out_beat_t    out,
  input  logic         out_ready,

  // One cycle, the cycle after the deadline of a dropped slot
  output logic         deadline_drop
);

  localparam int REGIONS = 5;
  localparam logic [15:0] DEADLINE_NORMAL   = 16'd50381;
  localparam logic [15:0] DEADLINE_EXTENDED = 16'd51733;

  function automatic logic [12:0] region_base(input logic [2:0] region);
    case (region)
      3'd1:    return 13'd1200;
      3'd2:    return 13'd2400;
      3'd3:    return 13'd3600;
      3'd4:    return 13'd4800;
      default: return 13'd0;
    endcase
  endfunction

  function automatic logic same_slot(input logic [9:0] frame_a, input logic [4:0] slot_a,
                                     input logic [9:0] frame_b, input logic [4:0] slot_b);
    return frame_a == frame_b && slot_a == slot_b;
  endfunction

  // Mark the last FFT beat of each symbol
  logic fft_last;

  assign fft_last = fft.valid && fft.path == 2'd3 && fft.index == 11'(NFFT - 1);

  // Count the cycles of the slot from the timer's slot start, taking the
  // strobe's own cycle at the timer as cycle 0
  logic [15:0] slot_cycle;
  logic        deadline_armed;
  logic        deadline_ext_cp;
  logic [9:0]  deadline_frame;
  logic [4:0]  deadline_slot;
  logic        deadline_match;
  logic        deadline_now;

  // A slot that a realignment cuts before its deadline meets it at the next
  // slot start. Its symbols would otherwise wait for weights that never come
  // and hold their regions for good.
  assign deadline_now = deadline_armed && (timer_slot_start || deadline_match);

  // Compare the count with the deadline a cycle ahead, so that the drop and
  // weights enables, which are spread across the buffer, start at a flop
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_cycle      <= '0;
      deadline_armed  <= 1'b0;
      deadline_ext_cp <= 1'b0;
      deadline_frame  <= '0;
      deadline_slot   <= '0;
      deadline_match  <= 1'b0;
    end else if (timer_slot_start) begin
      slot_cycle      <= 16'(TIMER_DELAY + 1);
      deadline_armed  <= 1'b1;
      deadline_ext_cp <= timer_ext_cp;
      deadline_frame  <= timer_frame;
      deadline_slot   <= timer_slot;
      deadline_match  <= 16'(TIMER_DELAY + 1) == (timer_ext_cp ? DEADLINE_EXTENDED : DEADLINE_NORMAL);
    end else if (deadline_armed) begin
      slot_cycle     <= slot_cycle + 16'd1;
      deadline_match <= slot_cycle == (deadline_ext_cp ? DEADLINE_EXTENDED - 16'd1
                                                       : DEADLINE_NORMAL - 16'd1);
      if (deadline_now) deadline_armed <= 1'b0;
    end

  // Delay the end of each symbol until its last port beat is written
  logic [COMPLETE_DELAY-1:0] complete_delay;
  logic [9:0]                complete_frame;
  logic [4:0]                complete_slot;
  logic [2:0]                complete_sym;
  logic                      complete;

  always_ff @(posedge clk or posedge rst)
    if (rst) complete_delay <= '0;
    else     complete_delay <= {complete_delay[COMPLETE_DELAY-2:0], fft_last};

  always_ff @(posedge clk)
    if (fft_last) begin
      complete_frame <= fft.tag.frame;
      complete_slot  <= fft.tag.slot;
      complete_sym   <= fft.tag.sym;
    end

  assign complete = complete_delay[COMPLETE_DELAY-1];

  // Slots dropped at the deadline, and slots whose weights are in place
  logic       dropped_valid;
  logic [9:0] dropped_frame;
  logic [4:0] dropped_slot;
  logic [1:0]       weights_valid;
  logic [1:0][9:0]  weights_frame;
  logic [1:0][4:0]  weights_slot;
  logic       accept_valid;
  logic [9:0] accept_frame;
  logic [4:0] accept_slot;
  logic       active_valid;
  logic [9:0] active_frame;
  logic [4:0] active_slot;
  logic       weights_here;

  // Take an accepted done event that is not yet written in place of its entry
  assign weights_here = accept_valid && accept_slot[0] == deadline_slot[0]
                        ? same_slot(accept_frame, accept_slot, deadline_frame, deadline_slot)
                        : weights_valid[deadline_slot[0]]
                          && same_slot(weights_frame[deadline_slot[0]], weights_slot[deadline_slot[0]],
                                       deadline_frame, deadline_slot);

  // Accept done events once out of reset
  always_ff @(posedge clk or posedge rst)
    if (rst) done_ready <= 1'b0;
    else     done_ready <= 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dropped_valid <= 1'b0;
      dropped_frame <= '0;
      dropped_slot  <= '0;
      accept_valid  <= 1'b0;
      accept_frame  <= '0;
      accept_slot   <= '0;
      weights_valid <= '0;
      weights_frame <= '0;
      weights_slot  <= '0;
      deadline_drop <= 1'b0;
    end else begin
      deadline_drop <= 1'b0;

      // Drop a slot that has symbols here but no weights at its deadline
      if (deadline_now && !weights_here && active_valid
          && same_slot(deadline_frame, deadline_slot, active_frame, active_slot)) begin
        dropped_valid <= 1'b1;
        dropped_frame <= deadline_frame;
        dropped_slot  <= deadline_slot;
        deadline_drop <= 1'b1;
      end

      // Ignore a done event that comes after its slot's deadline
      accept_valid <= done_valid
                      && !(dropped_valid && dropped_frame == done_frame && dropped_slot == done_slot)
                      && !(deadline_now && same_slot(deadline_frame, deadline_slot, done_frame, done_slot));
      accept_frame <= done_frame;
      accept_slot  <= done_slot;

      // Write the accepted event a cycle later, so that the decision drives
      // one flop and not the enables of both entries
      if (accept_valid) begin
        weights_valid[accept_slot[0]] <= 1'b1;
        weights_frame[accept_slot[0]] <= accept_frame;
        weights_slot[accept_slot[0]]  <= accept_slot;
      end
    end

  // Register each beat with its symbol change and RB decoded
  logic           beat_valid;
  logic           beat_first;
  logic           beat_dropped;
  logic [10:0]    beat_sc;
  logic [NRB-1:0] beat_rb_bit;
  logic [71:0]    beat_data;
  sym_tag_t       beat_tag;
  logic           beat_seen;
  logic [9:0]     last_frame;
  logic [4:0]     last_slot;
  logic [2:0]     last_sym;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      beat_valid   <= 1'b0;
      beat_first   <= 1'b0;
      beat_dropped <= 1'b0;
      beat_seen    <= 1'b0;
      last_frame <= '0;
      last_slot  <= '0;
      last_sym   <= '0;
    end else begin
      beat_valid <= port.valid;
      if (port.valid) begin
        beat_first <= !beat_seen || port.tag.frame != last_frame || port.tag.slot != last_slot
                      || port.tag.sym != last_sym;
        beat_dropped <= dropped_valid
                        && same_slot(port.tag.frame, port.tag.slot, dropped_frame, dropped_slot);
        beat_seen  <= 1'b1;
        last_frame <= port.tag.frame;
        last_slot  <= port.tag.slot;
        last_sym   <= port.tag.sym;
      end
    end

  always_ff @(posedge clk) begin
    beat_sc     <= port.sc;
    beat_rb_bit <= port.rb < 7'(NRB) ? NRB'(1) << port.rb : '0;
    beat_data   <= {port.y_x, port.y_y};
    beat_tag    <= port.tag;
  end

  // Take a region from the free list at the first beat of a symbol. The
  // choice is registered a cycle ahead, which is safe because two symbols
  // never start within four cycles.
  logic [REGIONS-1:0] free;
  logic [REGIONS-1:0] returned;
  logic [2:0]         lowest_free;
  logic [2:0]         next_free;
  logic               any_free;
  logic               writing;
  logic               write_held;
  logic [2:0]         write_region;
  sym_tag_t           write_tag;
  logic               beat_new;
  logic               beat_held;
  logic [2:0]         beat_region;
  logic [NRB-1:0]     allocated [REGIONS];

  always_comb begin
    lowest_free = 3'd7;
    for (int r = REGIONS - 1; r >= 0; r--)
      if (free[r]) lowest_free = 3'(r);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_free <= '0;
      any_free  <= 1'b0;
    end else begin
      next_free <= lowest_free;
      any_free  <= free != '0;
    end

  assign beat_new = beat_valid && beat_first;
  assign beat_held = beat_new ? any_free && !beat_dropped : write_held;
  assign beat_region = beat_new ? next_free : write_region;

  // Queue of complete data symbols
  logic [2:0]  queue_region [0:7];
  sym_tag_t    queue_tag [0:7];
  logic [2:0]  queue_write, queue_read;
  logic [3:0]  queue_count;
  logic        queue_push, queue_pop;
  logic [2:0]  push_region;
  sym_tag_t    push_tag;
  logic        ending;

  assign ending = complete && writing && write_tag.frame == complete_frame
                  && write_tag.slot == complete_slot && write_tag.sym == complete_sym;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      writing      <= 1'b0;
      write_held   <= 1'b0;
      write_region <= '0;
      write_tag    <= '0;
      active_valid <= 1'b0;
      active_frame <= '0;
      active_slot  <= '0;
      dmrs_start   <= 1'b0;
      dmrs_region  <= '0;
      dmrs_tag     <= '0;
      queue_push   <= 1'b0;
      push_region  <= '0;
      push_tag     <= '0;
    end else begin
      dmrs_start <= 1'b0;
      queue_push <= 1'b0;

      if (beat_new) begin
        writing      <= 1'b1;
        write_held   <= beat_held;
        write_region <= beat_region;
        write_tag    <= beat_tag;
        active_valid <= 1'b1;
        active_frame <= beat_tag.frame;
        active_slot  <= beat_tag.slot;
        if (writing && write_held && !write_tag.dmrs) begin
          queue_push  <= 1'b1;
          push_region <= write_region;
          push_tag    <= write_tag;
        end
      end else if (ending) begin
        writing <= 1'b0;
        if (write_held && !write_tag.dmrs) begin
          queue_push  <= 1'b1;
          push_region <= write_region;
          push_tag    <= write_tag;
        end
      end

      // Start the estimator at the last FFT beat of the DMRS symbol. Its walk
      // reads RB b from cycle 24 b on, and the last port beat of every RB
      // leaves the FFT at least 96 cycles before that, so it need not wait for
      // the combiner to finish.
      if (fft_last && fft.tag.dmrs && writing && write_held && write_tag.dmrs
          && same_slot(write_tag.frame, write_tag.slot, fft.tag.frame, fft.tag.slot) && write_tag.sym == fft.tag.sym) begin
        dmrs_start  <= 1'b1;
        dmrs_region <= write_region;
        dmrs_tag    <= write_tag;
      end
    end

`ifndef SYNTHESIS
  // Check that a region is free at every symbol start
  always @(posedge clk)
    if (beat_new && !any_free)
      $error("symbol buffer: no free region for frame %0d slot %0d symbol %0d",
             beat_tag.frame, beat_tag.slot, beat_tag.sym);
`endif

  // Write the ports at their natural subcarrier address
  logic        write_enable;
  logic [12:0] write_address;
  logic [71:0] write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_enable <= 1'b0;
    else     write_enable <= beat_valid && beat_held && beat_sc < 11'(NSC);

  always_ff @(posedge clk) begin
    write_address <= region_base(beat_region) + 13'(beat_sc);
    write_data    <= beat_data;
  end

  // Note the allocated RBs of each region a cycle later, with one enable per
  // region from a register, since each drives 100 flops
  logic [REGIONS-1:0] note_enable;
  logic               note_clear;
  logic [NRB-1:0]     note_bit;

  always_ff @(posedge clk or posedge rst)
    if (rst) note_enable <= '0;
    else     note_enable <= (beat_valid && beat_held) ? REGIONS'(1) << beat_region : '0;

  always_ff @(posedge clk) begin
    note_clear <= beat_new;
    note_bit   <= beat_rb_bit;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int r = 0; r < REGIONS; r++) allocated[r] <= '0;
    end else begin
      for (int r = 0; r < REGIONS; r++)
        if (note_enable[r]) allocated[r] <= (note_clear ? '0 : allocated[r]) | note_bit;
    end

  // Read for the estimator first, then for the equalizer
  logic [12:0] equalizer_read_address;
  logic [12:0] read_address;

  assign read_address = estimator_read_valid ? estimator_read_address : equalizer_read_address;

  // Six rows of 1,024 words in 18-bit columns, one EBR each. Every EBR output
  // is registered on its own before the row select, because the EBR output
  // delay leaves no room for a multiplexer in the same cycle. No read that is
  // used meets the write of its word, which the checks below assert, so
  // no_rw_check spares the collision logic that synthesis would otherwise put
  // behind the EBR output.
  logic [5:0][71:0] row_word;
  logic [2:0]       read_row, word_row;

  for (genvar row = 0; row < 6; row++) begin : rows
    for (genvar column = 0; column < 4; column++) begin : columns
      (* no_rw_check *) logic [17:0] bank [0:1023];
      logic [17:0] bank_read, bank_word;

      always_ff @(posedge clk) begin
        if (write_enable && write_address[12:10] == 3'(row))
          bank[write_address[9:0]] <= write_data[18*column +: 18];
        bank_read <= bank[read_address[9:0]];
        bank_word <= bank_read;
      end

      assign row_word[row][18*column +: 18] = bank_word;
    end
  end

  always_ff @(posedge clk) begin
    read_row  <= read_address[12:10];
    word_row  <= read_row;
    read_data <= row_word[word_row];
  end

  // Queue storage
  always_ff @(posedge clk)
    if (queue_push) begin
      queue_region[queue_write] <= push_region;
      queue_tag[queue_write]    <= push_tag;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_write <= queue_write + 3'd1;
      if (queue_pop)  queue_read  <= queue_read + 3'd1;
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end

  // Register the head of the queue. It is stale for two cycles after the
  // queue changes, so it is ignored then.
  logic           head_valid;
  logic [2:0]     head_region;
  sym_tag_t       head_tag;
  sym_tag_t       send_tag;
  logic [NRB-1:0] head_allocated;
  logic [1:0]     head_settle;
  logic           head_ready;
  logic           head_dropped;
  logic           symbol_taken;
  logic           symbol_done;
  logic           sending;
  logic [2:0]     sending_region;
  logic           dmrs_skip;
  logic [9:0]     dmrs_frame;
  logic [4:0]     dmrs_slot;

  logic head_fresh;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_settle <= '0;
      head_fresh  <= 1'b1;
      head_valid  <= 1'b0;
    end else begin
      head_settle <= {head_settle[0], queue_push || queue_pop || symbol_taken};
      head_fresh  <= head_settle[1];
      head_valid  <= queue_count != '0 && !queue_push && !queue_pop && !symbol_taken
                     && head_settle == '0 && !head_fresh;
    end

  always_ff @(posedge clk) begin
    head_region    <= queue_region[queue_read];
    head_tag       <= queue_tag[queue_read];
    head_allocated <= allocated[queue_region[queue_read]];
  end

  // Compare the head with the weights and drops a cycle ahead
  logic head_weights, head_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_weights <= 1'b0;
      head_late    <= 1'b0;
    end else begin
      head_weights <= accept_valid && accept_slot[0] == head_tag.slot[0]
                      ? same_slot(accept_frame, accept_slot, head_tag.frame, head_tag.slot)
                      : weights_valid[head_tag.slot[0]]
                        && same_slot(weights_frame[head_tag.slot[0]], weights_slot[head_tag.slot[0]],
                                     head_tag.frame, head_tag.slot);
      head_late    <= dropped_valid
                      && same_slot(head_tag.frame, head_tag.slot, dropped_frame, dropped_slot);
    end

  assign head_ready   = head_valid && head_weights;
  assign head_dropped = head_valid && !sending && head_late;

  // Take the covariance bit of the slot from its DMRS symbol
  always_comb begin
    send_tag = head_tag;
    if (dmrs_frame == head_tag.frame && dmrs_slot == head_tag.slot) send_tag.skip_cov = dmrs_skip;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dmrs_skip  <= 1'b0;
      dmrs_frame <= '0;
      dmrs_slot  <= '0;
    end else if (dmrs_start) begin
      dmrs_skip  <= dmrs_tag.skip_cov;
      dmrs_frame <= dmrs_tag.frame;
      dmrs_slot  <= dmrs_tag.slot;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sending        <= 1'b0;
      sending_region <= '0;
    end else if (symbol_taken) begin
      sending        <= 1'b1;
      sending_region <= head_region;
    end else if (symbol_done) begin
      sending <= 1'b0;
    end

  assign queue_pop = symbol_done || head_dropped;

  equalizer equalize (
    .clk, .rst,
    .symbol_valid(head_ready && !sending && !head_dropped && !symbol_taken),
    .symbol_region(head_region),
    .symbol_tag(send_tag),
    .symbol_allocated(head_allocated),
    .symbol_taken,
    .symbol_done,
    .read_grant(!estimator_read_valid),
    .read_address(equalizer_read_address),
    .read_data,
    .weights_address,
    .weights_data,
    .out,
    .out_ready
  );

`ifndef SYNTHESIS
  // Check that no read in use meets the write of its word. The estimator reads
  // the DMRS region while it is still written, so its reads are checked by word.
  always @(posedge clk)
    if (write_enable && estimator_read_valid && read_address == write_address)
      $error("symbol buffer: estimator read of word %0d in the cycle of its write", write_address);
    else if (write_enable && sending && write_address - region_base(sending_region) < 13'(NSC))
      $error("symbol buffer: write of word %0d into region %0d while it is sent", write_address,
             sending_region);
`endif

  // Return regions to the free list
  always_comb begin
    returned = '0;
    if (dmrs_finished)             returned[dmrs_region]    = 1'b1;
    if (symbol_done)               returned[sending_region] = 1'b1;
    if (head_dropped)              returned[head_region]    = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) free <= '1;
    else if (beat_new && beat_held) free <= (free | returned) & ~(REGIONS'(1) << next_free);
    else                            free <= free | returned;

endmodule
