// Fronthaul transmit MAC
module fronthaul_tx_mac (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] du_mac,
  input  logic [47:0] own_mac,
  input  logic [15:0] ethertype,

  input  logic        token_valid,
  input  logic [66:0] token_data,
  output logic        token_ready,

  // When the crossing goes down or rst rises, the frame on the wire is cut
  // with an error byte, because its slot may be written again. The release
  // FIFO is deeper than the slot count, so it never refuses a release.
  input  logic        crossing_up,
  output logic        release_valid,

  // Frame store read port, data one cycle after the address
  output logic [11:0] store_addr,
  input  logic [17:0] store_data,

  // One byte per cycle toward the output DDR cells
  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_er,

  output logic        frame_sent,
  output logic        frame_aborted
);
  localparam int SLOT_WORDS = 625;
  localparam int GAP_CYCLES = 11;

  typedef enum logic [2:0] {
    TX_IDLE, TX_PREAMBLE, TX_ADDRESS, TX_HEADER, TX_PAIRS, TX_FCS, TX_GAP, TX_ABORT
  } tx_state_t;

  typedef enum logic [1:0] {KIND_IDLE, KIND_START, KIND_DATA, KIND_FCS} kind_t;

  tx_state_t state;
  logic [5:0]  count;
  logic [4:0]  pair;
  logic [63:0] header;
  logic [15:0] sequence_number, frame_sequence;
  logic [47:0] frame_du_mac, frame_own_mac;
  logic [15:0] frame_ethertype;
  logic        frame_active;

  assign frame_active = state != TX_IDLE && state != TX_GAP && state != TX_ABORT;
  assign token_ready  = state == TX_IDLE;

  // Slot base addresses, a table to keep the constant product out of a multiplier
  function automatic logic [11:0] slot_base(input logic [2:0] slot);
    case (slot)
      3'd0:    return 12'd0;
      3'd1:    return 12'd625;
      3'd2:    return 12'd1250;
      3'd3:    return 12'd1875;
      3'd4:    return 12'd2500;
      default: return 12'd3125;
    endcase
  endfunction

  // Word prefetch from the frame store
  logic [17:0] words [4];
  logic [1:0]  word_head, word_tail;
  logic [2:0]  word_count;
  logic [9:0]  words_issued;
  logic        issue, issued, pop;
  logic [11:0] read_addr;

  assign issue = frame_active && words_issued != 10'(SLOT_WORDS)
                 && word_count + 3'(issued) < 3'd4;
  assign store_addr = read_addr;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_head    <= '0;
      word_tail    <= '0;
      word_count   <= '0;
      words_issued <= '0;
      issued       <= 1'b0;
    end else if (state == TX_IDLE) begin
      word_head    <= '0;
      word_tail    <= '0;
      word_count   <= '0;
      words_issued <= '0;
      issued       <= 1'b0;
    end else begin
      issued <= issue;
      if (issue) words_issued <= words_issued + 1'b1;
      if (issued) word_tail <= word_tail + 1'b1;
      if (pop) word_head <= word_head + 1'b1;
      word_count <= word_count + 3'(issued) - 3'(pop);
    end

  always_ff @(posedge clk) begin
    if (issued) words[word_tail] <= store_data;
    if (state == TX_IDLE) read_addr <= slot_base(token_data[66:64]);
    else if (issue) read_addr <= read_addr + 1'b1;
  end

  wire [17:0] head_word = words[word_head];

  // Unpack mantissas, nine bytes from every four words
  logic [16:0] bits;
  logic [4:0]  bit_count;
  logic [24:0] merged;

  always_comb begin
    case (bit_count[2:1])
      2'd0:    merged = {head_word, 7'd0};
      2'd1:    merged = {bits[16:15], head_word, 5'd0};
      2'd2:    merged = {bits[16:13], head_word, 3'd0};
      default: merged = {bits[16:11], head_word, 1'd0};
    endcase
  end

  // Choose the next byte
  logic [7:0] next_byte;
  kind_t      next_kind;

  always_comb begin
    next_byte = 8'h00;
    next_kind = KIND_IDLE;
    pop = 1'b0;
    case (state)
      TX_PREAMBLE: begin
        next_byte = count == 6'd7 ? 8'hD5 : 8'h55;
        next_kind = KIND_START;
      end
      TX_ADDRESS: begin
        next_kind = KIND_DATA;
        if (count < 6'd6)
          next_byte = frame_du_mac[8 * (5 - count) +: 8];
        else if (count < 6'd12)
          next_byte = frame_own_mac[8 * (11 - count) +: 8];
        else
          next_byte = frame_ethertype[8 * (13 - count) +: 8];
      end
      TX_HEADER: begin
        next_kind = KIND_DATA;
        if (count < 6'd8)
          next_byte = header[8 * (7 - count) +: 8];
        else if (count == 6'd8)
          next_byte = frame_sequence[15:8];
        else if (count == 6'd9)
          next_byte = frame_sequence[7:0];
      end
      TX_PAIRS: begin
        next_kind = KIND_DATA;
        if (count == 6'd0) begin
          next_byte = head_word[7:0];
          pop = 1'b1;
        end else if (bit_count >= 5'd8) begin
          next_byte = bits[16:9];
        end else begin
          next_byte = merged[24:17];
          pop = 1'b1;
        end
      end
      TX_FCS:
        next_kind = KIND_FCS;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bits      <= '0;
      bit_count <= '0;
    end else if (state == TX_PAIRS && count != 6'd0) begin
      if (bit_count >= 5'd8) begin
        bits      <= bits << 8;
        bit_count <= bit_count - 5'd8;
      end else begin
        bits      <= merged[16:0];
        bit_count <= bit_count + 5'd10;
      end
    end else begin
      bits      <= '0;
      bit_count <= '0;
    end

  // Step through the frame
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= TX_GAP;
      count           <= '0;
      pair            <= '0;
      sequence_number <= '0;
      release_valid   <= 1'b0;
      frame_sent      <= 1'b0;
      frame_aborted   <= 1'b0;
    end else begin
      release_valid <= 1'b0;
      frame_sent    <= 1'b0;
      frame_aborted <= 1'b0;
      count <= count + 1'b1;

      if (frame_active && !crossing_up) begin
        state         <= TX_ABORT;
        frame_aborted <= 1'b1;
      end else
        case (state)
          TX_IDLE:
            if (token_valid) begin
              state <= TX_PREAMBLE;
              count <= '0;
              sequence_number <= sequence_number + 1'b1;
            end
          TX_PREAMBLE:
            if (count == 6'd7) begin
              state <= TX_ADDRESS;
              count <= '0;
            end
          TX_ADDRESS:
            if (count == 6'd13) begin
              state <= TX_HEADER;
              count <= '0;
            end
          TX_HEADER:
            if (count == 6'd11) begin
              state <= TX_PAIRS;
              count <= '0;
              pair  <= '0;
            end
          TX_PAIRS:
            if (count == 6'd54) begin
              count <= '0;
              pair  <= pair + 1'b1;
              if (pair == 5'd24) begin
                state         <= TX_FCS;
                release_valid <= 1'b1;
              end
            end
          TX_FCS:
            if (count == 6'd3) begin
              state      <= TX_GAP;
              count      <= '0;
              frame_sent <= 1'b1;
            end
          TX_ABORT: begin
            state <= TX_GAP;
            count <= '0;
          end
          default:
            if (count >= 6'(GAP_CYCLES - 1)) state <= TX_IDLE;
        endcase
    end

  // Take the addresses and EtherType with the header, so that a setting
  // that changes while a frame is on the wire waits for the next frame
  always_ff @(posedge clk)
    if (state == TX_IDLE) begin
      header          <= token_data[63:0];
      frame_sequence  <= sequence_number;
      frame_du_mac    <= du_mac;
      frame_own_mac   <= own_mac;
      frame_ethertype <= ethertype;
    end

  // Fold each byte into the FCS a cycle later
  logic [7:0]  stage_byte;
  kind_t       stage_kind;
  logic        stage_error;
  logic [1:0]  stage_fcs;
  logic [31:0] crc;

  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] c;
    c = value ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  // Hold stage_error high through a reset to cut the frame on the wire. It is
  // the only stage flop with a reset, so the output stage never samples a
  // reset that has reached some of its inputs and not others.
  always_ff @(posedge clk or posedge rst)
    if (rst) stage_error <= 1'b1;
    else stage_error <= state == TX_ABORT;

  always_ff @(posedge clk) begin
    stage_kind <= next_kind;
    stage_byte <= next_byte;
    stage_fcs  <= count[1:0];
    if (stage_kind == KIND_START) crc <= '1;
    else if (stage_kind == KIND_DATA) crc <= crc_byte(crc, stage_byte);
  end

  // Drive the output cells. These flops take no reset, because a reset in
  // mid-frame must still send one TX_ER byte before the outputs go idle. They
  // are idle from the second clock edge of a reset, as stage_error is high.
  logic frame_open;

  always_ff @(posedge clk)
    if (stage_error) begin
      tx_data    <= 8'h00;
      tx_en      <= frame_open;
      tx_er      <= frame_open;
      frame_open <= 1'b0;
    end else begin
      tx_en      <= stage_kind != KIND_IDLE;
      tx_er      <= 1'b0;
      frame_open <= stage_kind != KIND_IDLE && !(stage_kind == KIND_FCS && stage_fcs == 2'd3);
      case (stage_kind)
        KIND_FCS: tx_data <= ~crc[8 * stage_fcs +: 8];
        KIND_IDLE: tx_data <= 8'h00;
        default:  tx_data <= stage_byte;
      endcase
    end
endmodule
