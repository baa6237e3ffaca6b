// QSPI register slave
module control_qspi (
  input  logic        clk,
  input  logic        rst,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,

  // Register port, word addresses. read_done may come any number of cycles
  // after read_request, as long as it comes before the first nibble is due.
  output logic        read_request,
  output logic [13:0] read_addr,
  input  logic        read_done,
  input  logic [31:0] read_data,
  output logic        write_request,
  output logic [13:0] write_addr,
  output logic [31:0] write_data,
  output logic        transfer_active
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;

  // Synchronize all six inputs alike
  logic [1:0]       sck_sync;
  logic [1:0]       cs_sync;
  logic [1:0][3:0]  io_sync;
  logic             sck_last;
  logic             rise;
  logic             fall;
  logic             selected;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sck_sync <= 2'b00;
      io_sync  <= '0;
      sck_last <= 1'b0;
    end else begin
      sck_sync <= {sck_sync[0], qspi_sck};
      io_sync  <= {io_sync[0], qspi_io_in};
      sck_last <= sck_sync[1];
    end

  // Keep CS_N's stages out of reset, so that they hold the pin itself when
  // control leaves reset
  always_ff @(posedge clk)
    cs_sync <= {cs_sync[0], qspi_cs_n};

  // Serve a transfer only after CS_N has been high since the reset. A
  // transfer whose CS_N fell during the reset is then ignored to its end,
  // while one that starts in the first cycle after it is served.
  logic armed;

  always_ff @(posedge clk or posedge rst)
    if (rst)             armed <= 1'b0;
    else if (cs_sync[1]) armed <= 1'b1;

  assign rise     = sck_sync[1] && !sck_last;
  assign fall     = !sck_sync[1] && sck_last;
  assign selected = !cs_sync[1] && armed;
  assign transfer_active = selected;

  // Track the transfer phase
  typedef enum logic [2:0] {COMMAND, ADDRESS, DUMMY, DATA, IGNORE} phase_t;
  phase_t      phase;
  logic        reading;
  logic [2:0]  nibble;
  logic [27:0] shift_in;
  logic [13:0] address;
  logic [31:0] next_word;
  logic [31:0] shift_out;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase         <= COMMAND;
      reading       <= 1'b0;
      nibble        <= '0;
      shift_in      <= '0;
      address       <= '0;
      read_request  <= 1'b0;
      read_addr     <= '0;
      write_request <= 1'b0;
      write_addr    <= '0;
      write_data    <= '0;
      next_word     <= '0;
      shift_out     <= '0;
      qspi_io_out   <= '0;
      qspi_io_oe    <= 1'b0;
    end else begin
      read_request  <= 1'b0;
      write_request <= 1'b0;
      if (read_done) next_word <= read_data;

      if (!selected) begin
        phase      <= COMMAND;
        reading    <= 1'b0;
        nibble     <= '0;
        qspi_io_oe <= 1'b0;
      end else if (rise) begin
        shift_in <= {shift_in[23:0], io_sync[1]};
        nibble   <= nibble + 3'd1;
        case (phase)
          COMMAND:
            if (nibble == 3'd1) begin
              nibble  <= '0;
              reading <= {shift_in[3:0], io_sync[1]} == COMMAND_READ;
              if ({shift_in[3:0], io_sync[1]} == COMMAND_READ
                  || {shift_in[3:0], io_sync[1]} == COMMAND_WRITE)
                phase <= ADDRESS;
              else
                phase <= IGNORE;
            end
          ADDRESS:
            if (nibble == 3'd3) begin
              nibble  <= '0;
              address <= {shift_in[11:0], io_sync[1][3:2]};
              if (reading) begin
                read_request <= 1'b1;
                read_addr    <= {shift_in[11:0], io_sync[1][3:2]};
                phase        <= DUMMY;
              end else begin
                phase <= DATA;
              end
            end
          DUMMY:
            if (nibble == 3'd3) begin
              nibble <= '0;
              phase  <= DATA;
            end
          DATA:
            if (reading) begin
              // Fetch the next word while the first nibble of this one goes out
              if (nibble == 3'd0) begin
                read_request <= 1'b1;
                read_addr    <= address + 14'd1;
                address      <= address + 14'd1;
              end
            end else if (nibble == 3'd7) begin
              write_request <= 1'b1;
              write_addr    <= address;
              write_data    <= {shift_in[27:0], io_sync[1]};
              address       <= address + 14'd1;
            end
          default: ;
        endcase
      end else if (fall && phase == DATA && reading) begin
        qspi_io_oe <= 1'b1;
        if (nibble == 3'd0) begin
          shift_out   <= {next_word[27:0], 4'd0};
          qspi_io_out <= next_word[31:28];
        end else begin
          shift_out   <= {shift_out[27:0], 4'd0};
          qspi_io_out <= shift_out[31:28];
        end
      end
    end

endmodule
