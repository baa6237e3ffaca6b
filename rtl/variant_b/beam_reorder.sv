// Four-stream beam reorder
module beam_reorder
  import ulc_pkg::*;
#(
  // Cycles from a path 3 beat on fft to the port beat of its subcarrier,
  // which is the combiner's latency
  parameter int COMBINER_DELAY = 17
) (
  input  logic         clk,
  input  logic         rst,

  // The FFT stream that feeds the beam 1 combiner, for symbol edges only
  /* verilator lint_off UNUSEDSIGNAL */
  input  path_stream_t fft,
  /* verilator lint_on UNUSEDSIGNAL */

  // Beam 0 from the shell combiner and beam 1 from the copy, cycle aligned
  input  port_stream_t beam0,
  input  port_stream_t beam1,

  output out_beat_t    out0,
  input  logic         out0_ready,
  output out_beat_t    out1,
  input  logic         out1_ready,

  // One cycle per symbol discarded for want of a free bank, and per symbol
  // dropped because the two beams differ
  output logic         overrun,
  output logic         disagree
);

  // Mark the symbol edges where the combiner outputs them
  logic                      symbol_first, symbol_final;
  logic [COMBINER_DELAY-1:0] first_delay, final_delay;
  logic                      opening, closing;
  sym_tag_t                  first_tag, symbol_tag;

  assign symbol_first = fft.valid && fft.path == 2'd0 && fft.index == 11'd0;
  assign symbol_final = fft.valid && fft.path == 2'd3 && fft.index == 11'(NFFT - 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first_delay <= '0;
      final_delay <= '0;
    end else begin
      first_delay <= {first_delay[COMBINER_DELAY-2:0], symbol_first};
      final_delay <= {final_delay[COMBINER_DELAY-2:0], symbol_final};
    end

  assign opening = first_delay[COMBINER_DELAY-1];
  assign closing = final_delay[COMBINER_DELAY-1];

  always_ff @(posedge clk) begin
    if (symbol_first) first_tag  <= fft.tag;
    if (opening)      symbol_tag <= first_tag;
  end

  // Follow the symbol in progress. A symbol is written only into a bank that
  // both channels have finished, and is otherwise discarded whole, so a bank
  // being read is never overwritten.
  logic                writing, discarding, write_bank;
  logic                seen0, seen1, differ;
  logic                beat_differs;
  logic [1:0]          bank_busy, busy0, busy1;
  logic [1:0]          bank_ready;
  logic [1:0][NRB-1:0] present;
  sym_tag_t [1:0]      bank_tag;

  assign bank_busy = busy0 | busy1;
  assign beat_differs = beam0.valid != beam1.valid
                        || (beam0.valid && beam1.valid && beam0.sc != beam1.sc);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      writing    <= 1'b0;
      discarding <= 1'b0;
      write_bank <= 1'b0;
      seen0      <= 1'b0;
      seen1      <= 1'b0;
      differ     <= 1'b0;
      bank_ready <= '0;
      overrun    <= 1'b0;
      disagree   <= 1'b0;
    end else begin
      bank_ready <= '0;
      overrun    <= 1'b0;
      disagree   <= 1'b0;

      if (opening) begin
        seen0      <= 1'b0;
        seen1      <= 1'b0;
        differ     <= 1'b0;
        writing    <= !bank_busy[write_bank];
        discarding <= bank_busy[write_bank];
      end else if (closing) begin
        // Hand over a symbol that has beats in both beams on the same
        // subcarriers, and count one that could not be kept
        writing    <= 1'b0;
        discarding <= 1'b0;
        if (writing && (seen0 || beam0.valid) && !(differ || beat_differs)) begin
          bank_ready[write_bank] <= 1'b1;
          write_bank             <= !write_bank;
        end
        disagree <= writing && (differ || beat_differs);
        overrun  <= discarding && (seen0 || seen1 || beam0.valid || beam1.valid);
      end else begin
        seen0  <= seen0 || beam0.valid;
        seen1  <= seen1 || beam1.valid;
        differ <= differ || beat_differs;
      end
    end

  // Note the RBs of the symbol, which are the allocated RBs of its slot
  for (genvar b = 0; b < 2; b++) begin : bank
    always_ff @(posedge clk) begin
      if (opening && !bank_busy[b] && write_bank == 1'(b))
        present[b] <= '0;
      else if (writing && beam0.valid && write_bank == 1'(b))
        present[b][beam0.rb] <= 1'b1;
      if (closing && writing && write_bank == 1'(b))
        bank_tag[b] <= symbol_tag;
    end
  end

  // Write both beams of a subcarrier into one word per channel
  logic        write_enable;
  logic [11:0] write_address;
  logic [71:0] write_x, write_y;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_enable <= 1'b0;
    else     write_enable <= writing && beam0.valid;

  always_ff @(posedge clk) begin
    write_address <= 12'(beam0.sc) + (write_bank ? 12'(NSC) : 12'd0);
    write_x       <= {beam1.y_x, beam0.y_x};
    write_y       <= {beam1.y_y, beam0.y_y};
  end

  // Channel 0 carries polarization X, channel 1 polarization Y
  reorder_channel channel0 (
    .clk, .rst,
    .write_enable, .write_address, .write_data(write_x),
    .bank_ready, .present, .bank_tag, .bank_busy(busy0),
    .out(out0), .out_ready(out0_ready)
  );

  reorder_channel channel1 (
    .clk, .rst,
    .write_enable, .write_address, .write_data(write_y),
    .bank_ready, .present, .bank_tag, .bank_busy(busy1),
    .out(out1), .out_ready(out1_ready)
  );

  // Check that the two beams and the symbol edges line up
  // synthesis translate_off
  sym_tag_t final_tag;
  logic     opened;
  logic     both_passed;

  always_ff @(posedge clk)
    if (symbol_final) final_tag <= fft.tag;

  // Beats of a symbol cut by a reset may still arrive before the first edge
  always_ff @(posedge clk or posedge rst)
    if (rst)          opened <= 1'b0;
    else if (opening) opened <= 1'b1;

  // A beam carries beats only in a slot whose tag check it passed. One beam
  // alone is a legal outcome of a tag write that meets a datapath reset, but
  // beams that both carry beats must agree beat for beat.
  assign both_passed = (seen0 || beam0.valid) && (seen1 || beam1.valid);

  always @(posedge clk) begin
    if (beam0.valid && beam1.valid
        && (beam0.sc != beam1.sc || beam0.rb != beam1.rb || beam0.tag != beam1.tag))
      $error("beam_reorder: beams out of step");
    if (closing && (writing || discarding) && both_passed && (differ || beat_differs))
      $error("beam_reorder: beams differ in a symbol that passed both tag checks");
    if ((beam0.valid || beam1.valid) && opened && !writing && !discarding)
      $error("beam_reorder: beat outside a symbol");
    if (beam0.valid && (writing || discarding) && beam0.tag != symbol_tag)
      $error("beam_reorder: beat of another symbol");
    if (beam1.valid && (writing || discarding) && beam1.tag != symbol_tag)
      $error("beam_reorder: beam 1 beat of another symbol");
    if (closing && (writing || discarding) && final_tag != symbol_tag)
      $error("beam_reorder: symbol tag changed");
    if (opening && (writing || discarding))
      $error("beam_reorder: symbol opened before the last one closed");
  end
  // synthesis translate_on

endmodule
