// DU message assembly for one port
module control_assembler (
  input  logic        clk,
  input  logic        rst,

  // Receive MAC message beats, and its domain's reset as seen in control
  input  logic        in_valid,
  input  logic [7:0]  in_byte,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [10:0] in_length,
  output logic        in_ready,
  input  logic        port_reset,

  // Radio timer as seen in control, latched when a message completes
  input  logic        now_running,
  input  logic [9:0]  now_frame,
  input  logic [4:0]  now_slot,
  input  logic [1:0]  now_bank3,
  input  logic        now_bank2,

  // Fragment outcomes, one pulse each
  output logic        other_type,
  output logic        malformed,
  output logic        dropped,

  // Complete message, held until release. The port takes no beats meanwhile.
  output logic        complete,
  output logic        good,
  output logic [9:0]  target_frame,
  output logic [4:0]  target_slot,
  output logic        arrival_running,
  output logic [9:0]  arrival_frame,
  output logic [4:0]  arrival_slot,
  output logic [1:0]  arrival_bank3,
  output logic        arrival_bank2,
  output logic [4:0]  allocations,
  input  logic        release_message,

  // Staging reads for the table writer, one cycle of latency on stage_data
  input  logic [10:0] stage_addr,
  output logic [31:0] stage_data,
  input  logic [3:0]  record_index,
  output logic [6:0]  record_first,
  output logic [6:0]  record_end,
  output logic [31:0] record_signature
);

  localparam int STAGE_WORDS = 1536;
  localparam int MAX_BODY    = 1488;

  // Take one beat per cycle except around completion
  logic finish;
  logic take;

  // Refuse beats while the port reset is seen. Its synchronizer resets to
  // ones, so ready also stays low through control's reset and two cycles after.
  assign in_ready = !finish && !complete && !port_reset;
  assign take = in_valid && in_ready;

  // Frame position and fragment header
  typedef enum logic [1:0] {WAIT_FIRST, HEADER, BODY, SKIP} mode_t;
  mode_t       mode;
  logic [10:0] position;
  logic [3:0]  header_index;
  logic [3:0]  header_count;
  logic [15:0] header_target;
  logic [15:0] header_length;
  logic        header_reserved;
  logic [10:0] body_remaining;
  logic        final_fragment;

  logic        header_bad;
  logic        frame_appended;

  always_comb begin
    header_bad = header_count == 4'd0 || header_index >= header_count
                 || header_target[5:1] > 5'd19 || header_target[0] || header_reserved
                 || in_byte != 8'd0 || header_length == 16'd0
                 || header_length > 16'(MAX_BODY)
                 || header_length + 16'd8 > {5'd0, in_length};
  end

  // Message in progress
  logic        assembling;
  logic [3:0]  first_count;
  logic [15:0] first_target;
  logic [3:0]  expected_index;
  logic        order_bad;
  logic        mismatch;

  // Body parser state, with the body byte count kept as its staging position
  logic [15:0] stage_byte;
  logic [23:0] word_bytes;
  logic [4:0]  allocation_count;
  logic        in_records;
  logic [3:0]  record;
  logic [6:0]  record_byte;
  logic [7:0]  current_first;
  logic        body_bad;
  logic [10:0] rb_sum;
  logic [31:0] crc;
  logic        body_byte;

  logic [6:0]  interval_first [16];
  logic [6:0]  interval_end [16];
  logic [31:0] signature [16];

  assign body_byte = take && mode == BODY && !in_first;

  // Step the CRC of the beam 0 weights by one byte
  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] c;
    c = value ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  // Overlap check of the newest record against the earlier ones
  logic        checking;
  logic [3:0]  check_index;
  logic [3:0]  check_limit;
  logic [6:0]  check_first;
  logic [7:0]  check_end;
  logic        overlap;

  assign overlap = {1'b0, check_first} < {1'b0, interval_end[check_index]}
                   && {1'b0, interval_first[check_index]} < check_end;

  // Start a message at a good header with index 0
  logic        start_message;

  assign start_message = take && mode == HEADER && !in_first && position == 11'd7
                         && !header_bad && header_index == 4'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mode            <= WAIT_FIRST;
      position        <= '0;
      header_index    <= '0;
      header_count    <= '0;
      header_target   <= '0;
      header_length   <= '0;
      header_reserved <= 1'b0;
      body_remaining  <= '0;
      final_fragment  <= 1'b0;
      frame_appended  <= 1'b0;
      assembling      <= 1'b0;
      first_count     <= '0;
      first_target    <= '0;
      expected_index  <= '0;
      order_bad       <= 1'b0;
      mismatch        <= 1'b0;
      other_type      <= 1'b0;
      malformed       <= 1'b0;
      dropped         <= 1'b0;
      finish          <= 1'b0;
    end else begin
      other_type <= 1'b0;
      malformed  <= 1'b0;
      dropped    <= 1'b0;
      finish     <= 1'b0;

      if (port_reset) begin
        // Abandon a message cut by the receive reset
        mode <= WAIT_FIRST;
        if (assembling) dropped <= 1'b1;
        assembling <= 1'b0;
      end else if (take) begin
        position <= position + 11'd1;

        // Drop a frame cut short by a reset, and the message it belonged to
        if (in_first) begin
          position       <= 11'd1;
          mode           <= HEADER;
          final_fragment <= 1'b0;
          frame_appended <= 1'b0;
          if (mode != WAIT_FIRST && frame_appended && assembling) begin
            dropped    <= 1'b1;
            assembling <= 1'b0;
          end
        end

        case (mode)
          HEADER:
            if (!in_first) begin
              case (position)
                11'd1: {header_index, header_count} <= in_byte;
                11'd2: header_target[15:8] <= in_byte;
                11'd3: header_target[7:0] <= in_byte;
                11'd4: header_length[15:8] <= in_byte;
                11'd5: header_length[7:0] <= in_byte;
                11'd6: header_reserved <= in_byte != 8'd0;
                default: ;
              endcase
              if (position == 11'd7) begin
                body_remaining <= header_length[10:0];
                final_fragment <= header_index == header_count - 4'd1;
                if (header_bad) begin
                  malformed  <= 1'b1;
                  assembling <= 1'b0;
                  mode       <= SKIP;
                end else if (header_index == 4'd0) begin
                  if (assembling) dropped <= 1'b1;
                  assembling     <= 1'b1;
                  first_count    <= header_count;
                  first_target   <= header_target;
                  expected_index <= 4'd1;
                  order_bad      <= 1'b0;
                  mismatch       <= 1'b0;
                  frame_appended <= 1'b1;
                  mode           <= BODY;
                end else if (!assembling) begin
                  dropped <= 1'b1;
                  mode    <= SKIP;
                end else begin
                  order_bad      <= order_bad | (header_index != expected_index);
                  mismatch       <= mismatch | (header_count != first_count)
                                    | (header_target != first_target);
                  expected_index <= expected_index + 4'd1;
                  frame_appended <= 1'b1;
                  mode           <= BODY;
                end
              end
              if (in_last) begin
                // A payload shorter than its header cannot come from the MAC
                mode <= WAIT_FIRST;
                if (position != 11'd7 || header_bad) begin
                  malformed  <= 1'b1;
                  assembling <= 1'b0;
                end
              end
            end
          BODY:
            if (!in_first) begin
              body_remaining <= body_remaining - 11'd1;
              if (body_remaining == 11'd1) mode <= SKIP;
              if (in_last) begin
                mode <= WAIT_FIRST;
                if (final_fragment && assembling) finish <= 1'b1;
              end
            end
          SKIP:
            if (!in_first && in_last) begin
              mode <= WAIT_FIRST;
              if (final_fragment && assembling) finish <= 1'b1;
            end
          default: ;
        endcase

        // Read the type byte of a new frame
        if (in_first) begin
          if (in_byte != 8'h01) begin
            other_type <= 1'b1;
            mode       <= SKIP;
            if (in_last) mode <= WAIT_FIRST;
          end
        end
      end

      if (finish) assembling <= 1'b0;
    end

  // Parse the body as it arrives
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_byte       <= '0;
      allocation_count <= '0;
      in_records       <= 1'b0;
      record           <= '0;
      record_byte      <= '0;
      current_first    <= '0;
      body_bad         <= 1'b0;
      rb_sum           <= '0;
      crc              <= '1;
      checking         <= 1'b0;
      check_index      <= '0;
      check_limit      <= '0;
      check_first      <= '0;
      check_end        <= '0;
    end else begin
      if (start_message) begin
        stage_byte       <= 16'd2;
        allocation_count <= '0;
        in_records       <= 1'b0;
        record           <= '0;
        record_byte      <= '0;
        body_bad         <= 1'b0;
        rb_sum           <= '0;
        checking         <= 1'b0;
      end

      if (checking) begin
        if (overlap) body_bad <= 1'b1;
        check_index <= check_index + 4'd1;
        if (check_index == check_limit) checking <= 1'b0;
      end

      if (body_byte) begin
        // The count can wrap only in a message longer than 15 fragments,
        // which breaks the index order and is malformed whatever its length
        stage_byte <= stage_byte + 16'd1;

        if (stage_byte == 16'd2) begin
          allocation_count <= in_byte[4:0];
          if (in_byte > 8'd16) body_bad <= 1'b1;
        end else if (stage_byte == 16'd3) begin
          if (in_byte != 8'd0) body_bad <= 1'b1;
          in_records <= allocation_count != 5'd0;
        end else if (in_records) begin
          record_byte <= record_byte + 7'd1;
          case (record_byte)
            7'd0: current_first <= in_byte;
            7'd1: begin
              if (in_byte == 8'd0 || current_first > 8'd99
                  || {1'b0, current_first} + {1'b0, in_byte} > 9'd100)
                body_bad <= 1'b1;
              rb_sum         <= rb_sum + 11'(in_byte);
              check_first    <= current_first[6:0];
              check_end      <= current_first + in_byte;
              check_index    <= '0;
              check_limit    <= record - 4'd1;
              checking       <= record != 4'd0;
            end
            7'd2, 7'd3:
              if (in_byte != 8'd0) body_bad <= 1'b1;
            default: ;
          endcase
          if (record_byte == 7'd4) crc <= crc_step(32'hFFFFFFFF, in_byte);
          else if (record_byte > 7'd4 && record_byte < 7'd36) crc <= crc_step(crc, in_byte);
          if (record_byte == 7'd67) begin
            record_byte <= '0;
            record      <= record + 4'd1;
            if (5'(record) + 5'd1 == allocation_count) in_records <= 1'b0;
          end
        end
      end
    end

  // Keep each record's RBs and signature as it arrives
  always_ff @(posedge clk)
    if (body_byte && in_records && stage_byte > 16'd3) begin
      if (record_byte == 7'd1) begin
        interval_first[record] <= current_first[6:0];
        interval_end[record]   <= 7'(current_first + in_byte);
      end
      if (record_byte == 7'd35) signature[record] <= ~crc_step(crc, in_byte);
    end

  always_ff @(posedge clk) begin
    record_first     <= interval_first[record_index];
    record_end       <= interval_end[record_index];
    record_signature <= signature[record_index];
  end

  // Staging RAM, body byte o at byte 2 + o so that records and references
  // start on word boundaries. The RAM is split by hand into 1,024 and 512
  // words, because one 1,536-word array maps to three 512 x 36 blocks that
  // nextpnr's static placer never legalizes.
  logic [31:0] stage_low [1024];
  logic [31:0] stage_high [512];
  logic [31:0] low_data, high_data;
  logic        high_selected;
  logic        stage_write;

  assign stage_write = body_byte && stage_byte[1:0] == 2'd3
                       && stage_byte[15:2] < 14'(STAGE_WORDS);

  always_ff @(posedge clk) begin
    if (body_byte) begin
      case (stage_byte[1:0])
        2'd0: word_bytes[23:16] <= in_byte;
        2'd1: word_bytes[15:8]  <= in_byte;
        2'd2: word_bytes[7:0]   <= in_byte;
        default: ;
      endcase
    end
    if (stage_write && !stage_byte[12]) stage_low[stage_byte[11:2]] <= {word_bytes, in_byte};
    if (stage_write && stage_byte[12])  stage_high[stage_byte[10:2]] <= {word_bytes, in_byte};
    low_data      <= stage_low[stage_addr[9:0]];
    high_data     <= stage_high[stage_addr[8:0]];
    high_selected <= stage_addr[10];
  end

  assign stage_data = high_selected ? high_data : low_data;

  // Judge the message once its last fragment is in
  logic [16:0] expected_end;

  // Expect 2 + 68 N + 48 RBs bytes, which end at staging byte 4 + 68 N + 48 RBs
  assign expected_end = 17'd4 + {6'd0, allocation_count, 6'd0} + {10'd0, allocation_count, 2'd0}
                        + {1'b0, rb_sum, 5'd0} + {2'd0, rb_sum, 4'd0};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      complete        <= 1'b0;
      good            <= 1'b0;
      target_frame    <= '0;
      target_slot     <= '0;
      arrival_running <= 1'b0;
      arrival_frame   <= '0;
      arrival_slot    <= '0;
      arrival_bank3   <= '0;
      arrival_bank2   <= 1'b0;
      allocations     <= '0;
    end else if (finish) begin
      complete        <= 1'b1;
      good            <= !order_bad && !mismatch && !body_bad && !checking
                         && {1'b0, stage_byte} == expected_end;
      target_frame    <= first_target[15:6];
      target_slot     <= first_target[5:1];
      arrival_running <= now_running;
      arrival_frame   <= now_frame;
      arrival_slot    <= now_slot;
      arrival_bank3   <= now_bank3;
      arrival_bank2   <= now_bank2;
      allocations     <= allocation_count;
    end else if (release_message) begin
      complete <= 1'b0;
    end

endmodule
