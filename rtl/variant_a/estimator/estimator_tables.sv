// Estimator tables
module estimator_tables
  import ulc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  input  table_wr_t   table_wr,

  // Reference of one subcarrier at bank2 * 1200 + sc, data three cycles later
  input  logic        reference_read,
  input  logic [11:0] reference_address,
  output logic [31:0] reference_data,

  // Signature at {bank3, allocation}, data three cycles later
  input  logic [5:0]  signature_address,
  output logic [31:0] signature_data,

  // Tag check for the slot of a DMRS symbol
  input  sym_tag_t    check_tag,
  output logic        tags_match
);

  // Register the table write
  logic        write_enable;
  table_id_t   write_table;
  logic [1:0]  write_bank;
  logic [11:0] write_addr;
  logic [31:0] write_data;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) write_enable <= 1'b0;
    else          write_enable <= table_wr.we;

  always_ff @(posedge ctrl_clk) begin
    write_table <= table_wr.table_id;
    write_bank  <= table_wr.bank;
    write_addr  <= table_wr.addr;
    write_data  <= table_wr.data[31:0];
  end

  // References, both banks packed into 2,400 words in five EBR of 512. Each
  // EBR is a memory of its own, so that its output is registered before the
  // block select, because the EBR output delay leaves no room for the select.
  logic        reference_write;
  logic [11:0] reference_write_address;
  logic [31:0] reference_write_data;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) reference_write <= 1'b0;
    else          reference_write <= write_enable && write_table == TBL_REF && write_bank[1] == 1'b0
                                     && write_addr < 12'(NSC);

  always_ff @(posedge ctrl_clk) begin
    reference_write_address <= (write_bank[0] ? 12'(NSC) : 12'd0) + write_addr;
    reference_write_data    <= write_data;
  end

  logic [4:0][31:0] reference_word;
  logic [2:0]       read_block, word_block;

  for (genvar block = 0; block < 5; block++) begin : blocks
    logic [31:0] reference_ram [0:511];
    logic [31:0] block_read;
    logic        block_write_enable, block_read_enable;

    // Read only the block that holds a wanted reference. Every block reads
    // otherwise, and one that control writes at the same instant returns
    // undefined data in the device.
    assign block_write_enable = reference_write && reference_write_address[11:9] == 3'(block);
    assign block_read_enable  = reference_read && reference_address[11:9] == 3'(block);

    always_ff @(posedge ctrl_clk)
      if (block_write_enable) reference_ram[reference_write_address[8:0]] <= reference_write_data;

    always_ff @(posedge clk) begin
      if (block_read_enable) block_read <= reference_ram[reference_address[8:0]];
      reference_word[block] <= block_read;
    end

`ifndef SYNTHESIS
    // Fail on a read and a write of one word at one instant. Edges less than
    // 1 ns apart count as one instant, which also covers the whole nanoseconds
    // in which the netlist's block RAM model compares its ports. The times are
    // kept with blocking assignments, so that the second edge of an instant
    // sees the first.
    /* verilator lint_off BLKSEQ */
    localparam realtime INSTANT = 1ns;
    realtime    last_write_time, last_read_time;
    logic [8:0] last_write_word, last_read_word;

    initial begin
      last_write_time = -INSTANT;
      last_read_time  = -INSTANT;
    end

    always @(posedge ctrl_clk)
      if (block_write_enable) begin
        last_write_time = $realtime;
        last_write_word = reference_write_address[8:0];
        if ($realtime - last_read_time < INSTANT && last_read_word == last_write_word)
          $error("estimator_tables: block %0d word %0d read and written at one instant", block, last_write_word);
      end

    always @(posedge clk)
      if (block_read_enable) begin
        last_read_time = $realtime;
        last_read_word = reference_address[8:0];
        if ($realtime - last_write_time < INSTANT && last_read_word == last_write_word)
          $error("estimator_tables: block %0d word %0d read and written at one instant", block, last_read_word);
      end
    /* verilator lint_on BLKSEQ */
`endif
  end

  always_ff @(posedge clk) begin
    read_block     <= reference_address[11:9];
    word_block     <= read_block;
    reference_data <= reference_word[word_block];
  end

  // Signatures of three banks of 16 allocations, in distributed RAM
  (* syn_ramstyle = "distributed" *) logic [31:0] signature_ram [0:63];
  logic        signature_write;

  assign signature_write = write_enable && write_table == TBL_SIG && write_bank != 2'd3
                           && write_addr < 12'(NALLOC);

  always_ff @(posedge ctrl_clk)
    if (signature_write) signature_ram[{write_bank, write_addr[3:0]}] <= write_data;

  logic [31:0] signature_read, signature_word;

  always_ff @(posedge clk) begin
    signature_read <= signature_ram[signature_address];
    signature_word <= signature_read;
    signature_data <= signature_word;
  end

  // Queue the last tag written to each bank until the crossing takes it.
  // Entries 0 to 2 hold the bank3 tags (addr 0) and 3 to 4 the bank2 tags (addr 1).
  logic             tag_write;
  logic [2:0]       write_entry;
  logic [4:0]       pending;
  logic [4:0][15:0] queued;
  logic [2:0]       send_entry;
  logic             tag_ready;
  logic             tag_send;

  assign tag_write = write_enable && write_table == TBL_TAG && write_addr[11:1] == 11'd0
                     && (write_addr[0] ? write_bank[1] == 1'b0 : write_bank != 2'd3);
  assign write_entry = write_addr[0] ? 3'd3 + 3'(write_bank[0]) : 3'(write_bank);
  assign tag_send = tag_ready && pending != '0;

  always_comb begin
    send_entry = 3'd0;
    for (int entry = 4; entry >= 0; entry--)
      if (pending[entry]) send_entry = 3'(entry);
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      pending <= '0;
      queued  <= '0;
    end else begin
      if (tag_send) pending[send_entry] <= 1'b0;
      if (tag_write) begin
        pending[write_entry] <= 1'b1;
        queued[write_entry]  <= write_data[15:0];
      end
    end

  // Hand over one entry and tag at a time
  logic        tags_up;
  logic        tag_arrived;
  logic [18:0] arrived;

  /* verilator lint_off PINCONNECTEMPTY */
  handshake_sync #(.WIDTH(19)) tag_crossing (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_send(tag_send),
    .src_data({send_entry, queued[send_entry]}), .src_ready(tag_ready), .src_up(), .src_held(),
    .dst_clk(clk), .dst_rst(rst), .dst_valid(tag_arrived), .dst_data(arrived), .dst_up(tags_up));
  /* verilator lint_on PINCONNECTEMPTY */

  // Keep the datapath bank tags, all missing while the crossing is down
  logic [2:0]      tag3_valid;
  logic [2:0][9:0] tag3_frame;
  logic [2:0][4:0] tag3_slot;
  logic [1:0]      tag2_valid;
  logic [1:0][9:0] tag2_frame;
  logic [1:0][4:0] tag2_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag3_valid <= '0;
      tag3_frame <= '0;
      tag3_slot  <= '0;
      tag2_valid <= '0;
      tag2_frame <= '0;
      tag2_slot  <= '0;
    end else if (!tags_up) begin
      tag3_valid <= '0;
      tag2_valid <= '0;
    end else if (tag_arrived) begin
      if (arrived[18:16] >= 3'd3) begin
        tag2_valid[arrived[18:16] == 3'd4] <= arrived[15];
        tag2_frame[arrived[18:16] == 3'd4] <= arrived[14:5];
        tag2_slot[arrived[18:16] == 3'd4]  <= arrived[4:0];
      end else begin
        tag3_valid[arrived[17:16]] <= arrived[15];
        tag3_frame[arrived[17:16]] <= arrived[14:5];
        tag3_slot[arrived[17:16]]  <= arrived[4:0];
      end
    end

  // Compare both tags with the slot
  always_ff @(posedge clk)
    tags_match <= check_tag.bank3 != 2'd3
                  && tag3_valid[check_tag.bank3] && tag3_frame[check_tag.bank3] == check_tag.frame
                  && tag3_slot[check_tag.bank3] == check_tag.slot
                  && tag2_valid[check_tag.bank2] && tag2_frame[check_tag.bank2] == check_tag.frame
                  && tag2_slot[check_tag.bank2] == check_tag.slot;

endmodule
