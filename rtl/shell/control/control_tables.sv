// Message judgement and per-slot table writes
module control_tables
  import ulc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Radio timer as seen in control
  input  logic        now_running,
  input  logic [9:0]  now_frame,
  input  logic [4:0]  now_slot,
  input  logic [1:0]  now_bank3,
  input  logic        now_bank2,
  input  logic        slot_started,

  // Complete messages of both ports
  input  logic [1:0]       complete,
  input  logic [1:0]       good,
  input  logic [1:0][9:0]  target_frame,
  input  logic [1:0][4:0]  target_slot,
  input  logic [1:0]       arrival_running,
  input  logic [1:0][9:0]  arrival_frame,
  input  logic [1:0][4:0]  arrival_slot,
  input  logic [1:0][1:0]  arrival_bank3,
  input  logic [1:0]       arrival_bank2,
  input  logic [1:0][4:0]  allocations,
  output logic [1:0]       release_message,

  // Staging reads, shared by both ports
  output logic [10:0]      stage_addr,
  input  logic [1:0][31:0] stage_data,
  output logic [3:0]       record_index,
  input  logic [1:0][6:0]  record_first,
  input  logic [1:0][6:0]  record_end,
  input  logic [1:0][31:0] record_signature,

  // Variant configuration register 0 (smoothing shift)
  input  logic        config_write,
  input  logic [31:0] config_data,

  // Message outcomes, one pulse each
  output logic        accepted,
  output logic        early,
  output logic        late,
  output logic        duplicate,
  output logic        malformed,

  // Table writes, at least TAG_GAP cycles between two tag writes
  output table_wr_t   table_wr
);

  localparam int TAG_GAP = 8;
  localparam logic [14:0] SLOTS = 15'd20480;
  localparam logic [14:0] HALF  = 15'd10240;

  typedef enum logic [3:0] {
    IDLE, JUDGE, DECIDE, CLEAR, MARK_LOAD, MARK_START, MARK, WEIGHTS, REFS, TAG3, TAG_WAIT,
    TAG2, DONE, SETTLE
  } state_t;
  state_t state;

  // Pick a complete port, port 0 first
  logic        port;
  logic        chosen_good;
  logic [9:0]  chosen_frame;
  logic [4:0]  chosen_slot;
  logic        chosen_running;
  logic [9:0]  chosen_arrival_frame;
  logic [4:0]  chosen_arrival_slot;

  assign chosen_good          = good[port];
  assign chosen_frame         = target_frame[port];
  assign chosen_slot          = target_slot[port];
  assign chosen_running       = arrival_running[port];
  assign chosen_arrival_frame = arrival_frame[port];
  assign chosen_arrival_slot  = arrival_slot[port];

  // Slot distance from the arrival slot to the target, modulo 20,480
  logic [14:0] target_absolute;
  logic [14:0] arrival_absolute;
  logic [15:0] difference;
  logic [14:0] distance;

  always_ff @(posedge clk) begin
    target_absolute  <= {chosen_frame, 4'd0} + {2'd0, chosen_frame, 2'd0} + 15'(chosen_slot);
    arrival_absolute <= {chosen_arrival_frame, 4'd0} + {2'd0, chosen_arrival_frame, 2'd0}
                        + 15'(chosen_arrival_slot);
  end

  assign difference = {1'b0, target_absolute} - {1'b0, arrival_absolute};
  assign distance = difference[15] ? difference[14:0] + SLOTS : difference[14:0];

  // Writer sequence state
  logic        taken_valid;
  logic [9:0]  taken_frame;
  logic [4:0]  taken_slot;
  logic [1:0]  write_bank3;
  logic        write_bank2;
  logic [9:0]  write_frame;
  logic [4:0]  write_slot;
  logic [6:0]  rb;
  logic [3:0]  allocation;
  logic [3:0]  word_in_group;
  logic        signature_step;
  logic [10:0] reference_base;
  logic [99:0] allocated;
  logic [3:0]  wait_count;

  // Issue one table write per cycle into the pipe
  logic        issue;
  logic        issue_from_stage;
  table_id_t   issue_table;
  logic [1:0]  issue_bank;
  logic [11:0] issue_addr;
  logic [31:0] issue_data;
  logic        others_pending;
  logic        tag_gap_open;
  logic        tags_in_time;

  logic [3:0]  tag_gap;
  logic        invalidate3, invalidate2, config_pending;
  logic [1:0]  invalidate3_bank;
  logic        invalidate2_bank;
  logic [31:0] config_value;

  logic        pipe_valid;
  logic        pipe_from_stage;
  table_id_t   pipe_table;
  logic [1:0]  pipe_bank;
  logic [11:0] pipe_addr;
  logic [31:0] pipe_data;
  logic        pipe_signature;

  assign others_pending = invalidate3 || invalidate2 || config_pending;
  assign tag_gap_open = tag_gap == 4'd0;

  // Write the tags while the timer is in the arrival slot or the target slot.
  // A copy that starts before the boundary ends about 27 us into the target
  // slot, long before the combiner checks the tags at 70 us.
  assign tags_in_time = now_running
                        && (now_frame == chosen_arrival_frame && now_slot == chosen_arrival_slot
                            || now_frame == write_frame && now_slot == write_slot);

  always_comb begin
    issue            = 1'b0;
    issue_from_stage = 1'b0;
    issue_table      = TBL_MAP;
    issue_bank       = write_bank3;
    issue_addr       = {5'd0, rb};
    issue_data       = '0;
    if (!others_pending) begin
      case (state)
        CLEAR:
          issue = 1'b1;
        MARK:
          begin
            issue      = 1'b1;
            issue_data = {27'd0, 1'b1, allocation};
          end
        WEIGHTS:
          begin
            issue            = 1'b1;
            issue_from_stage = !signature_step;
            issue_addr       = {5'd0, allocation, word_in_group[2:0]};
            issue_table      = TBL_W0;
            if (word_in_group[3]) issue_table = TBL_W1;
            if (signature_step) begin
              issue_table = TBL_SIG;
              issue_addr  = {8'd0, allocation};
            end
          end
        REFS:
          if (allocated[rb]) begin
            issue            = 1'b1;
            issue_from_stage = 1'b1;
            issue_table      = TBL_REF;
            issue_bank       = {1'b0, write_bank2};
            issue_addr       = {1'b0, reference_base} + {8'd0, word_in_group};
          end
        TAG3:
          if (tag_gap_open && tags_in_time) begin
            issue       = 1'b1;
            issue_table = TBL_TAG;
            issue_addr  = 12'd0;
            issue_data  = {16'd0, 1'b1, write_frame, write_slot};
          end
        TAG2:
          if (tag_gap_open && tags_in_time) begin
            issue       = 1'b1;
            issue_table = TBL_TAG;
            issue_bank  = {1'b0, write_bank2};
            issue_addr  = 12'd1;
            issue_data  = {16'd0, 1'b1, write_frame, write_slot};
          end
        default: ;
      endcase
    end
  end

  // Judge, then step through the tables
  logic accept;

  assign accept = chosen_good && chosen_running && distance == 15'd1
                  && !(taken_valid && taken_frame == chosen_frame && taken_slot == chosen_slot);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= IDLE;
      port            <= 1'b0;
      release_message <= '0;
      accepted        <= 1'b0;
      early           <= 1'b0;
      late            <= 1'b0;
      duplicate       <= 1'b0;
      malformed       <= 1'b0;
      taken_valid     <= 1'b0;
      taken_frame     <= '0;
      taken_slot      <= '0;
      write_bank3     <= '0;
      write_bank2     <= 1'b0;
      write_frame     <= '0;
      write_slot      <= '0;
      rb              <= '0;
      allocation      <= '0;
      word_in_group   <= '0;
      signature_step  <= 1'b0;
      reference_base  <= '0;
      allocated       <= '0;
      wait_count      <= '0;
      stage_addr      <= '0;
      record_index    <= '0;
    end else begin
      release_message <= '0;
      accepted        <= 1'b0;
      early           <= 1'b0;
      late            <= 1'b0;
      duplicate       <= 1'b0;
      malformed       <= 1'b0;

      // Keep the taken slot through a datapath reset. The other port's copy
      // may complete before the reset and be judged after it, and it is
      // still a duplicate.
      case (state)
        IDLE:
          if (complete[0] || complete[1]) begin
            port  <= !complete[0];
            state <= JUDGE;
          end
        JUDGE:
          state <= DECIDE;

        // Check the outcomes in the order of the interface
        DECIDE:
          if (accept) begin
            accepted    <= 1'b1;
            taken_valid <= 1'b1;
            taken_frame <= chosen_frame;
            taken_slot  <= chosen_slot;
            write_frame <= chosen_frame;
            write_slot  <= chosen_slot;
            write_bank3 <= arrival_bank3[port] == 2'd2 ? 2'd0 : arrival_bank3[port] + 2'd1;
            write_bank2 <= !arrival_bank2[port];
            allocated   <= '0;
            rb          <= '0;
            state       <= CLEAR;
          end else begin
            release_message[port] <= 1'b1;
            state <= SETTLE;
            if (!chosen_good)                              malformed <= 1'b1;
            else if (!chosen_running)                      early <= 1'b1;
            else if (distance == 15'd0 || distance >= HALF) late <= 1'b1;
            else if (distance != 15'd1)                    early <= 1'b1;
            else                                           duplicate <= 1'b1;
          end

        // Write every map entry as unallocated
        CLEAR:
          if (issue) begin
            rb <= rb + 7'd1;
            if (rb == 7'(NRB - 1)) begin
              allocation   <= '0;
              record_index <= '0;
              state        <= MARK_LOAD;
              if (allocations[port] == 5'd0) state <= REFS;
              rb           <= '0;
              stage_addr   <= 11'd1;
            end
          end

        // Mark the RBs of each allocation
        MARK_LOAD:
          state <= MARK_START;
        MARK_START: begin
          rb    <= record_first[port];
          state <= MARK;
        end
        MARK:
          if (issue) begin
            allocated[rb] <= 1'b1;
            rb <= rb + 7'd1;
            if (rb + 7'd1 == record_end[port]) begin
              allocation   <= allocation + 4'd1;
              record_index <= allocation + 4'd1;
              state        <= MARK_LOAD;
              if (5'(allocation) + 5'd1 == allocations[port]) begin
                allocation     <= '0;
                record_index   <= '0;
                word_in_group  <= '0;
                signature_step <= 1'b0;
                stage_addr     <= 11'd2;
                state          <= WEIGHTS;
              end
            end
          end

        // Beam 0 and beam 1 weights of each allocation, then its signature
        WEIGHTS:
          if (issue) begin
            if (signature_step) begin
              signature_step <= 1'b0;
              word_in_group  <= '0;
              allocation     <= allocation + 4'd1;
              record_index   <= allocation + 4'd1;
              stage_addr     <= stage_addr + 11'd1;
              if (5'(allocation) + 5'd1 == allocations[port]) begin
                rb             <= '0;
                reference_base <= '0;
                stage_addr     <= 11'd1 + {2'd0, allocations[port], 4'd0}
                                  + {6'd0, allocations[port]};
                state          <= REFS;
              end
            end else begin
              word_in_group <= word_in_group + 4'd1;
              stage_addr    <= stage_addr + 11'd1;
              if (word_in_group == 4'd15) signature_step <= 1'b1;
            end
          end

        // References of every allocated RB in ascending order
        REFS:
          if (!others_pending) begin
            if (!allocated[rb] || word_in_group == 4'd11) begin
              word_in_group  <= '0;
              rb             <= rb + 7'd1;
              reference_base <= reference_base + 11'd12;
              if (rb == 7'(NRB - 1)) state <= TAG3;
            end else begin
              word_in_group <= word_in_group + 4'd1;
            end
            if (allocated[rb]) stage_addr <= stage_addr + 11'd1;
          end

        // Tags last, and only while they are still in time
        TAG3:
          if (!tags_in_time) state <= DONE;
          else if (issue) begin
            wait_count <= 4'(TAG_GAP + 2);
            state      <= TAG_WAIT;
          end
        TAG_WAIT:
          if (wait_count == 4'd0) state <= TAG2;
          else wait_count <= wait_count - 4'd1;
        TAG2:
          if (!tags_in_time || issue) state <= DONE;
        DONE: begin
          release_message[port] <= 1'b1;
          state <= SETTLE;
        end

        // Let the port drop its complete flag before looking again
        SETTLE:
          state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  // Invalidate the next slot's tags at every slot start
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      invalidate3      <= 1'b0;
      invalidate2      <= 1'b0;
      invalidate3_bank <= '0;
      invalidate2_bank <= 1'b0;
      config_pending   <= 1'b0;
      config_value     <= '0;
    end else begin
      if (slot_started) begin
        invalidate3      <= 1'b1;
        invalidate2      <= 1'b1;
        invalidate3_bank <= now_bank3 == 2'd2 ? 2'd0 : now_bank3 + 2'd1;
        invalidate2_bank <= !now_bank2;
      end else if (!pipe_valid && tag_gap_open) begin
        if (invalidate3)      invalidate3 <= 1'b0;
        else if (invalidate2) invalidate2 <= 1'b0;
      end
      if (config_write) begin
        config_pending <= 1'b1;
        config_value   <= config_data;
      end else if (!pipe_valid && !invalidate3 && !invalidate2) begin
        config_pending <= 1'b0;
      end
    end

  // Hold each write while its staging word is read

  always_ff @(posedge clk or posedge rst)
    if (rst) pipe_valid <= 1'b0;
    else     pipe_valid <= issue;

  always_ff @(posedge clk) begin
    pipe_from_stage <= issue_from_stage;
    pipe_table      <= issue_table;
    pipe_bank       <= issue_bank;
    pipe_addr       <= issue_addr;
    pipe_data       <= issue_data;
    pipe_signature  <= issue && issue_table == TBL_SIG;
  end

  // Drive the bus, writer first, then invalidations, then configuration
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      table_wr <= '0;
      tag_gap  <= '0;
    end else begin
      table_wr.we <= 1'b0;
      if (tag_gap != 4'd0) tag_gap <= tag_gap - 4'd1;
      if (pipe_valid) begin
        table_wr.we       <= 1'b1;
        table_wr.table_id <= pipe_table;
        table_wr.bank     <= pipe_bank;
        table_wr.addr     <= pipe_addr;
        table_wr.data     <= {4'd0, pipe_signature ? record_signature[port]
                                    : pipe_from_stage ? stage_data[port] : pipe_data};
        if (pipe_table == TBL_TAG) tag_gap <= 4'(TAG_GAP);
      end else if ((invalidate3 || invalidate2) && tag_gap_open) begin
        table_wr.we       <= 1'b1;
        table_wr.table_id <= TBL_TAG;
        table_wr.bank     <= invalidate3 ? invalidate3_bank : {1'b0, invalidate2_bank};
        table_wr.addr     <= invalidate3 ? 12'd0 : 12'd1;
        table_wr.data     <= '0;
        tag_gap           <= 4'(TAG_GAP);
      end else if (config_pending && !invalidate3 && !invalidate2) begin
        table_wr.we       <= 1'b1;
        table_wr.table_id <= TBL_CFG;
        table_wr.bank     <= '0;
        table_wr.addr     <= '0;
        table_wr.data     <= {4'd0, config_value};
      end
    end

endmodule
