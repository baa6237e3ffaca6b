// Transceiver SPI master
module link_spi (
  input  logic        clk,
  input  logic        rst,

  // Settings from the registers
  input  logic [5:0]  length,
  input  logic [3:0]  divider,
  input  logic [31:0] train_on,
  input  logic [31:0] train_off,

  // Transactions started by control
  input  logic        start,
  input  logic [31:0] data,
  output logic        busy,
  output logic        done,
  output logic [31:0] received,

  // Requests from the link monitor, levels on the monitor's clock
  input  logic        monitor_clk,
  input  logic        monitor_rst,
  input  logic        request,
  input  logic        request_on,
  output logic        request_done,

  // Pins, mode 0
  output logic        sclk,
  output logic        mosi,
  output logic        cs_n,
  input  logic        miso
);

  // Take the monitor's request and its training choice as one word
  logic [1:0] request_word;
  logic       requested;
  logic       train;

  /* verilator lint_off PINCONNECTEMPTY */
  setting_sync #(.WIDTH(2)) request_crossing (
    .src_clk(monitor_clk), .src_rst(monitor_rst), .src_data({request, request_on}),
    .dst_clk(clk), .dst_rst(rst), .dst_data(request_word), .dst_update(), .dst_up());
  /* verilator lint_on PINCONNECTEMPTY */

  assign requested = request_word[1];
  assign train = request_word[0];

  // Return the done level to the monitor
  logic hardware_done;

  /* verilator lint_off PINCONNECTEMPTY */
  setting_sync #(.WIDTH(1)) done_crossing (
    .src_clk(clk), .src_rst(rst), .src_data(hardware_done),
    .dst_clk(monitor_clk), .dst_rst(monitor_rst), .dst_data(request_done), .dst_update(), .dst_up());
  /* verilator lint_on PINCONNECTEMPTY */

  // Queue one transaction of each kind
  logic        user_waiting;
  logic        running;
  logic        running_user;
  logic        running_hardware;
  logic        hardware_waiting;

  assign hardware_waiting = requested && !hardware_done && !running_hardware;
  assign busy = user_waiting || running_user;

  // Take the start strobe and MISO into kept nets of this module. Synthesis
  // would otherwise name the first LUTs after the unit's input ports, outside
  // the side's placement region. MISO is only sampled while CS_N is low.
  (* keep *) logic start_taken;
  (* keep *) logic miso_selected;

  assign start_taken = start && !busy;
  assign miso_selected = miso && !cs_n;

  // Count bits and half periods
  logic [5:0]  bits, bits_held;
  logic [5:0]  bit_count;
  logic [3:0]  divider_held;
  logic [3:0]  half;
  logic        last_half;
  logic [31:0] shift;
  logic        shifting;
  logic        closing;
  logic        gap;

  assign bits = length >= 6'd8 && length <= 6'd32 ? length : 6'd32;
  assign last_half = half == divider_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      user_waiting     <= 1'b0;
      running          <= 1'b0;
      running_user     <= 1'b0;
      running_hardware <= 1'b0;
      hardware_done    <= 1'b0;
      done             <= 1'b0;
      received         <= '0;
      bit_count        <= '0;
      bits_held        <= 6'd32;
      divider_held     <= '0;
      half             <= '0;
      shift            <= '0;
      shifting         <= 1'b0;
      closing          <= 1'b0;
      gap              <= 1'b0;
      sclk             <= 1'b0;
      mosi             <= 1'b0;
      cs_n             <= 1'b1;
    end else begin
      done <= 1'b0;
      if (start_taken) user_waiting <= 1'b1;
      if (!requested) hardware_done <= 1'b0;

      if (!running) begin
        // Take the word right aligned, the monitor's first
        if (hardware_waiting || user_waiting) begin
          running          <= 1'b1;
          running_hardware <= hardware_waiting;
          running_user     <= !hardware_waiting;
          if (!hardware_waiting) user_waiting <= 1'b0;
          shift     <= !hardware_waiting ? data : train ? train_on : train_off;
          bit_count <= 6'd32 - bits;
          half      <= '0;

          // Hold the length and divider for the whole transaction
          bits_held    <= bits;
          divider_held <= divider;

          shifting  <= 1'b1;
          closing   <= 1'b0;
          gap       <= 1'b0;
        end
      end else if (shifting) begin
        // Move the first bit to the top one place per cycle, which spares a
        // barrel shifter, then lower CS_N with the MSB on MOSI
        if (bit_count == 6'd0) begin
          shifting  <= 1'b0;
          bit_count <= bits_held;
          mosi      <= shift[31];
          cs_n      <= 1'b0;
        end else begin
          shift     <= {shift[30:0], 1'b0};
          bit_count <= bit_count - 6'd1;
        end
      end else begin
        half <= last_half ? 4'd0 : half + 4'd1;
        if (last_half) begin
          if (gap) begin
            // Keep CS_N high for half a period before the next transaction
            running          <= 1'b0;
            running_hardware <= 1'b0;
            running_user     <= 1'b0;
            if (running_hardware) hardware_done <= requested;
            if (running_user) begin
              done     <= 1'b1;
              received <= shift;
            end
          end else if (closing) begin
            cs_n <= 1'b1;
            gap  <= 1'b1;
          end else if (!sclk) begin
            // Rise and sample MISO on the same edge
            sclk  <= 1'b1;
            shift <= {shift[30:0], miso_selected};
          end else begin
            sclk      <= 1'b0;
            bit_count <= bit_count - 6'd1;
            mosi      <= shift[31];
            if (bit_count == 6'd1) closing <= 1'b1;
          end
        end
      end
    end
  end

endmodule
