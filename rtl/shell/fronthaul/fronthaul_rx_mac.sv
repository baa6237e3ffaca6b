// Fronthaul receive MAC
module fronthaul_rx_mac (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] ethertype,

  // One byte per cycle from the input DDR cells
  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,

  // Message beats {first, last, length, byte}, where length is the payload
  // length in bytes and is the same on every beat of a frame
  output logic        message_valid,
  output logic [20:0] message_data,
  input  logic        message_ready,
  input  logic        message_up,

  // In-band status from the last inter-frame period
  output logic        link_up,
  output logic [1:0]  link_speed,
  output logic        link_full_duplex,

  output logic        frame_seen,
  output logic        frame_bad,
  output logic        frame_wrong_type,
  output logic        frame_overflow
);
  localparam int RING_BYTES = 8192;
  localparam int POINTER_BITS = $clog2(RING_BYTES);
  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1518;
  localparam int ROOM_NEEDED = MAX_FRAME - 14 + 2;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // Register the input bytes. These flops take no reset, because RXC runs
  // through a receive reset and the resync state must see the line as it is
  // in the first cycle after it. A reset value of 0 there would end a frame
  // that is still on the wire and count its tail as an error.
  logic [7:0] in_data;
  logic       in_dv, in_er;

  always_ff @(posedge clk) begin
    in_dv   <= rx_dv;
    in_er   <= rx_er;
    in_data <= rx_data;
  end

  // Frame reception
  typedef enum logic [2:0] {RX_IDLE, RX_PREAMBLE, RX_FRAME, RX_DISCARD, RX_RESYNC} rx_state_t;
  rx_state_t state;

  logic [10:0] byte_count;
  logic [31:0] crc;
  logic        frame_error, has_room;
  logic [15:0] frame_type, frame_ethertype;
  logic [POINTER_BITS-1:0] frame_base, write_ptr, commit_ptr, read_ptr;
  logic [1:0]  commit_step;
  logic [10:0] commit_length;

  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] c;
    c = value ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  wire [POINTER_BITS-1:0] ring_used = frame_base - read_ptr;
  logic       in_payload, long_enough, too_long;

  wire        store = state == RX_FRAME && in_dv && in_payload && has_room;
  wire        frame_end = state == RX_FRAME && !in_dv;

  // Judge the frame a cycle after its end
  logic       end_pending, end_error, end_length_ok, end_crc_ok, end_type_ok, end_room;

  always_ff @(posedge clk or posedge rst)
    if (rst) end_pending <= 1'b0;
    else end_pending <= frame_end;

  always_ff @(posedge clk) begin
    end_error     <= frame_error;
    end_length_ok <= long_enough && !too_long;
    end_crc_ok    <= crc == CRC_RESIDUE;
    end_type_ok   <= frame_type == frame_ethertype;
    end_room      <= has_room;
  end

  wire frame_good = end_pending && !end_error && end_length_ok && end_crc_ok;
  wire type_ok = end_type_ok;

  always_ff @(posedge clk or posedge rst)
    // Leave reset waiting for the end of any frame the reset cut, and report
    // the link up until the first status byte, so a short receive reset is
    // neither an FCS error nor a link loss
    if (rst) begin
      state            <= RX_RESYNC;
      byte_count       <= '0;
      frame_error      <= 1'b0;
      in_payload       <= 1'b0;
      long_enough      <= 1'b0;
      too_long         <= 1'b0;
      has_room         <= 1'b0;
      link_up          <= 1'b1;
      link_speed       <= '0;
      link_full_duplex <= 1'b0;
      frame_seen       <= 1'b0;
      frame_bad        <= 1'b0;
      frame_wrong_type <= 1'b0;
      frame_overflow   <= 1'b0;
    end else begin
      frame_seen       <= frame_good && type_ok;
      frame_bad        <= (end_pending && !frame_good) || (state == RX_DISCARD && !in_dv)
                          || (state == RX_PREAMBLE && !in_dv);
      frame_wrong_type <= frame_good && !type_ok;
      frame_overflow   <= frame_good && type_ok && !end_room;

      case (state)
        RX_IDLE:
          if (in_dv) begin
            if (in_er || (in_data != 8'h55 && in_data != 8'hD5)) state <= RX_DISCARD;
            else if (in_data == 8'h55) state <= RX_PREAMBLE;
            else state <= RX_FRAME;
          end else if (!in_er) begin
            // Take the in-band status between frames
            link_up          <= in_data[0];
            link_speed       <= in_data[2:1];
            link_full_duplex <= in_data[3];
          end
        RX_PREAMBLE:
          if (!in_dv) state <= RX_IDLE;
          else if (in_er || (in_data != 8'h55 && in_data != 8'hD5)) state <= RX_DISCARD;
          else if (in_data == 8'hD5) state <= RX_FRAME;
        RX_FRAME:
          if (!in_dv) state <= RX_IDLE;
        RX_RESYNC:
          if (!in_dv) state <= RX_IDLE;
        default:
          if (!in_dv) state <= RX_IDLE;
      endcase

      // Restart the counts at the start delimiter
      if (state != RX_FRAME) begin
        byte_count  <= '0;
        frame_error <= 1'b0;
        in_payload  <= 1'b0;
        long_enough <= 1'b0;
        too_long    <= 1'b0;
        has_room    <= ring_used <= POINTER_BITS'(RING_BYTES - ROOM_NEEDED);
      end else if (in_dv) begin
        if (byte_count != 11'h7FF) byte_count <= byte_count + 1'b1;
        frame_error <= frame_error | in_er;

        // Flag the length windows a byte ahead
        if (byte_count == 11'd13) in_payload <= 1'b1;
        if (byte_count == 11'(MAX_FRAME - 1)) in_payload <= 1'b0;
        if (byte_count == 11'(MIN_FRAME - 1)) long_enough <= 1'b1;
        if (byte_count == 11'(MAX_FRAME)) too_long <= 1'b1;
      end
    end

  // Judge a frame by the EtherType set when it started
  always_ff @(posedge clk)
    if (state != RX_FRAME) frame_ethertype <= ethertype;

  always_ff @(posedge clk) begin
    if (state != RX_FRAME) crc <= '1;
    else if (in_dv) crc <= crc_byte(crc, in_data);
    if (state == RX_FRAME && in_dv && byte_count == 11'd12) frame_type[15:8] <= in_data;
    if (state == RX_FRAME && in_dv && byte_count == 11'd13) frame_type[7:0] <= in_data;
  end

  // Ring of payloads, each behind its two length bytes. The copy never uses
  // a read that met a write to the same address, so skip the collision logic.
  (* no_rw_check *)
  logic [7:0]  ring [RING_BYTES];
  logic        ring_we;
  logic [POINTER_BITS-1:0] ring_addr;
  logic [7:0]  ring_wdata, ring_q;

  always_comb begin
    ring_we    = store;
    ring_addr  = write_ptr;
    ring_wdata = in_data;
    if (commit_step == 2'd1) begin
      ring_we    = 1'b1;
      ring_addr  = frame_base;
      ring_wdata = {5'd0, commit_length[10:8]};
    end else if (commit_step == 2'd2) begin
      ring_we    = 1'b1;
      ring_addr  = frame_base + 1'b1;
      ring_wdata = commit_length[7:0];
    end
  end

  // Read ahead of the copy state and register the RAM output once more,
  // because the two RAM blocks meet in a multiplexer behind a slow output
  logic [POINTER_BITS-1:0] read_next;
  logic [7:0]  ring_data;

  always_ff @(posedge clk) begin
    if (ring_we) ring[ring_addr] <= ring_wdata;
    ring_q    <= ring[read_next];
    ring_data <= ring_q;
  end

  // Commit a good frame by writing its length, then moving the commit pointer.
  // The next frame stores its first byte at least 22 cycles later.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr   <= POINTER_BITS'(2);
      frame_base  <= '0;
      commit_ptr  <= '0;
      commit_step <= '0;
    end else begin
      if (store) write_ptr <= write_ptr + 1'b1;

      case (commit_step)
        2'd0:
          if (frame_good && type_ok && end_room) commit_step <= 2'd1;
          else if (state == RX_IDLE) write_ptr <= frame_base + POINTER_BITS'(2);
        2'd1:
          commit_step <= 2'd2;
        2'd2: begin
          commit_step <= 2'd0;
          frame_base  <= frame_base + POINTER_BITS'(2) + POINTER_BITS'(commit_length);
          commit_ptr  <= frame_base + POINTER_BITS'(2) + POINTER_BITS'(commit_length);
          write_ptr   <= frame_base + POINTER_BITS'(4) + POINTER_BITS'(commit_length);
        end
        default:
          commit_step <= 2'd0;
      endcase
    end

  always_ff @(posedge clk)
    if (frame_end) commit_length <= byte_count - 11'd18;

  // Copy committed payloads into the message FIFO, one byte every two cycles
  typedef enum logic [2:0] {
    COPY_IDLE, COPY_LENGTH_HIGH, COPY_LENGTH_WAIT, COPY_LENGTH_LOW, COPY_WAIT, COPY_DATA
  } copy_state_t;
  copy_state_t copy_state;

  logic [10:0] copy_length, copy_remaining;
  logic        copy_first;

  // Skip the rest of a payload when the crossing goes down under it, so that
  // the far side never sees a first and a last beat with a gap between them
  wire copy_cut = !message_up && (copy_state == COPY_WAIT || copy_state == COPY_DATA);
  wire copy_push = copy_state == COPY_DATA && (!message_valid || message_ready);

  always_comb begin
    read_next = read_ptr;
    if (copy_cut)
      read_next = read_ptr + POINTER_BITS'(copy_remaining);
    else if (copy_state == COPY_LENGTH_HIGH || copy_state == COPY_LENGTH_LOW || copy_push)
      read_next = read_ptr + 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      copy_state     <= COPY_IDLE;
      read_ptr       <= '0;
      copy_length    <= '0;
      copy_remaining <= '0;
      copy_first     <= 1'b0;
      message_valid  <= 1'b0;
      message_data   <= '0;
    end else if (copy_cut) begin
      message_valid <= 1'b0;
      read_ptr      <= read_next;
      copy_state    <= COPY_IDLE;
    end else begin
      read_ptr <= read_next;
      if (message_ready) message_valid <= 1'b0;

      case (copy_state)
        COPY_IDLE:
          if (read_ptr != commit_ptr) copy_state <= COPY_LENGTH_HIGH;
        COPY_LENGTH_HIGH: begin
          copy_length[10:8] <= ring_data[2:0];
          copy_state <= COPY_LENGTH_WAIT;
        end
        COPY_LENGTH_WAIT:
          copy_state <= COPY_LENGTH_LOW;
        COPY_LENGTH_LOW: begin
          copy_length[7:0] <= ring_data;
          copy_remaining   <= {copy_length[10:8], ring_data};
          copy_first       <= 1'b1;
          copy_state <= COPY_WAIT;
        end
        COPY_WAIT:
          copy_state <= COPY_DATA;
        COPY_DATA:
          if (copy_push) begin
            message_valid  <= 1'b1;
            message_data   <= {copy_first, copy_remaining == 11'd1, copy_length, ring_data};
            copy_first     <= 1'b0;
            copy_remaining <= copy_remaining - 1'b1;
            if (copy_remaining == 11'd1) copy_state <= COPY_IDLE;
            else copy_state <= COPY_WAIT;
          end
        default:
          copy_state <= COPY_IDLE;
      endcase
    end
endmodule
