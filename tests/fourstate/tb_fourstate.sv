// Four-state reset testbench
`timescale 1ns / 1ps

module tb_fourstate;

  parameter bit VARIANT_B = 1'b0;

  // Board pins
  logic       ref_clk = 1'b0;
  logic       osc_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       slot_sync = 1'b0;
  wire        irq_n;
  logic       link_l_clk = 1'b0;
  logic       link_l_frame = 1'b0;
  logic [7:0] link_l_data = '0;
  logic       link_r_clk = 1'b0;
  logic       link_r_frame = 1'b0;
  logic [7:0] link_r_data = '0;
  wire        trx_l_sclk, trx_l_mosi, trx_l_cs_n, trx_l_rst_n;
  wire        trx_r_sclk, trx_r_mosi, trx_r_cs_n, trx_r_rst_n;
  logic       trx_l_miso = 1'b1;
  logic       trx_r_miso = 1'b1;
  wire        rgmii0_txc, rgmii0_tx_ctl, rgmii1_txc, rgmii1_tx_ctl;
  wire  [3:0] rgmii0_txd, rgmii1_txd;
  logic       rgmii0_rxc = 1'b0;
  logic       rgmii1_rxc = 1'b0;
  logic       rgmii0_rx_ctl = 1'b0;
  logic       rgmii1_rx_ctl = 1'b0;
  logic [3:0] rgmii0_rxd = '0;
  logic [3:0] rgmii1_rxd = '0;
  wire        mdc, mdio, phy0_rst_n, phy1_rst_n;
  logic       qspi_sck = 1'b0;
  logic       qspi_cs_n = 1'b1;
  wire  [3:0] qspi_io;

  // Pull up both tristate pins. A released pin then reads 1, and an unknown
  // enable or an unknown driven value reads X, so checking the pin checks
  // the enable as well.
  logic       qspi_driving = 1'b0;
  logic [3:0] qspi_drive = '0;

  assign qspi_io = qspi_driving ? qspi_drive : 4'bzzzz;
  pullup (mdio);
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);

  ulc_top #(.VARIANT_B(VARIANT_B)) dut (
    .ref_clk, .osc_clk, .rst_n, .slot_sync, .irq_n,
    .link_l_clk, .link_l_frame, .link_l_data, .link_r_clk, .link_r_frame, .link_r_data,
    .trx_l_sclk, .trx_l_mosi, .trx_l_miso, .trx_l_cs_n, .trx_l_rst_n,
    .trx_r_sclk, .trx_r_mosi, .trx_r_miso, .trx_r_cs_n, .trx_r_rst_n,
    .rgmii0_txc, .rgmii0_tx_ctl, .rgmii0_txd, .rgmii0_rxc, .rgmii0_rx_ctl, .rgmii0_rxd,
    .rgmii1_txc, .rgmii1_tx_ctl, .rgmii1_txd, .rgmii1_rxc, .rgmii1_rx_ctl, .rgmii1_rxd,
    .mdc, .mdio, .phy0_rst_n, .phy1_rst_n, .qspi_sck, .qspi_cs_n, .qspi_io);

  // Board clocks, each stopped while its run flag is low
  logic ref_run = 1'b1;
  logic osc_run = 1'b1;

  always #16.276 if (ref_run) ref_clk = !ref_clk;
  always #20.000 if (osc_run) osc_clk = !osc_clk;
  always #4.000 rgmii0_rxc = !rgmii0_rxc;
  always #4.100 rgmii1_rxc = !rgmii1_rxc;

  // Idle RGMII receive: no frame, in-band status of a 1000 Mb/s full-duplex link
  initial begin
    rgmii0_rxd = 4'b1101;
    rgmii1_rxd = 4'b1101;
  end

  // Idle link words at 491.52 Mb/s: the framing word on the frame lane and
  // zero samples, MSB first, each bit centred on a forwarded clock edge
  localparam real BIT_NS = 1.0e3 / 491.52;
  localparam logic [15:0] FRAME_WORD = 16'hFF00;

  initial begin
    int bit_index = 15;
    forever begin
      link_l_frame = FRAME_WORD[bit_index];
      link_r_frame = FRAME_WORD[bit_index];
      #(BIT_NS / 2.0);
      link_l_clk = !link_l_clk;
      link_r_clk = !link_r_clk;
      #(BIT_NS / 2.0);
      bit_index = bit_index == 0 ? 15 : bit_index - 1;
    end
  end

  // Slot sync every 10 us. The extended CP windows space the pulses 25 us
  // apart, because the first useful sample of an extended slot comes 18.8 us
  // after its start and a closer pulse would realign the timer before it.
  realtime sync_gap = 10000.0;

  always begin
    #(sync_gap) slot_sync = 1'b1;
    #100.0 slot_sync = 1'b0;
  end

  // Unknown bits seen on pins and registers
  int   unknown_events = 0;
  int   register_events = 0;
  int   pin_events = 0;
  logic registers_armed = 1'b0;
  logic pins_armed = 1'b0;
  string window_name = "start";

  `include "fourstate_registers.svh"

  function automatic void report(input string what);
    unknown_events++;
    if (unknown_events <= 40) $display("fourstate: FAIL at %0.3f us in window %s: %s", $realtime / 1000.0,
                                       window_name, what);
    if (unknown_events == 40) $display("fourstate: further failures are counted but not printed");
  endfunction

  function automatic void register_unknown(input int index);
    register_events++;
    report($sformatf("register %s unknown", register_name[index]));
  endfunction

  // Sample every output pin twice a nanosecond
  wire [28:0] pins = {irq_n, trx_l_sclk, trx_l_mosi, trx_l_cs_n, trx_l_rst_n, trx_r_sclk, trx_r_mosi,
                      trx_r_cs_n, trx_r_rst_n, rgmii0_txc, rgmii0_tx_ctl, rgmii0_txd, rgmii1_txc, rgmii1_tx_ctl,
                      rgmii1_txd, mdc, mdio, phy0_rst_n, phy1_rst_n, qspi_io};
  logic [28:0] pins_reported = '0;

  function automatic string pin_name(input int index);
    case (index)
      0: return "irq_n";
      1: return "trx_l_sclk";
      2: return "trx_l_mosi";
      3: return "trx_l_cs_n";
      4: return "trx_l_rst_n";
      5: return "trx_r_sclk";
      6: return "trx_r_mosi";
      7: return "trx_r_cs_n";
      8: return "trx_r_rst_n";
      9: return "rgmii0_txc";
      10: return "rgmii0_tx_ctl";
      15: return "rgmii1_txc";
      16: return "rgmii1_tx_ctl";
      21: return "mdc";
      22: return "mdio";
      23: return "phy0_rst_n";
      24: return "phy1_rst_n";
      default:
        if (index < 15) return $sformatf("rgmii0_txd[%0d]", 14 - index);
        else if (index < 21) return $sformatf("rgmii1_txd[%0d]", 20 - index);
        else return $sformatf("qspi_io[%0d]", 28 - index);
    endcase
  endfunction

  // Compare each bit with 0 and 1, because Icarus 13 gives a wrong
  // $isunknown of a bit selected by a variable
  always #0.5 if (pins_armed && $isunknown(pins))
    for (int i = 0; i < 29; i++) begin
      logic value;
      value = pins[28 - i];
      if (value !== 1'b0 && value !== 1'b1 && !pins_reported[i]) begin
        pins_reported[i] = 1'b1;
        pin_events++;
        report($sformatf("pin %s is %b", pin_name(i), value));
      end
    end

  // Clear the pin reports at the start of each window, so that each window
  // reports a pin once
  task automatic start_window(input string name);
    window_name = name;
    pins_reported = '0;
    $display("fourstate: window %s at %0.3f us", name, $realtime / 1000.0);
  endtask

  // QSPI master: 100 ns phases, IO set 30 ns after each falling edge and
  // sampled by the FPGA on the rising edge
  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] READ = 8'h0B;

  task automatic qspi_transfer(input logic [7:0] command, input logic [15:0] address, input logic [31:0] value,
                               output logic [31:0] received);
    logic [55:0] sent;
    int cycles;
    sent = {command, address, value};
    cycles = command == READ ? 18 : 14;
    received = '0;
    qspi_cs_n = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #30.0;
      if (command == WRITE || cycle < 6) begin
        qspi_driving = 1'b1;
        qspi_drive = sent[55 - 4 * cycle -: 4];
      end else begin
        qspi_driving = 1'b0;
      end
      #70.0 qspi_sck = 1'b1;
      if (command == READ && cycle >= 10) received = {received[27:0], qspi_io};
      #100.0 qspi_sck = 1'b0;
    end
    #30.0 qspi_driving = 1'b0;
    #100.0 qspi_cs_n = 1'b1;
    #250.0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    qspi_transfer(WRITE, address, value, unused);
  endtask

  // Read a register and check it under a mask
  int reads = 0;
  int read_failures = 0;

  task automatic read_register(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] seen;
    qspi_transfer(READ, address, 32'd0, seen);
    reads++;
    if ($isunknown(seen) || (seen & mask) !== (want & mask)) begin
      read_failures++;
      report($sformatf("register 0x%03X read 0x%08X, expected 0x%08X under 0x%08X", address, seen, want, mask));
    end else begin
      $display("fourstate: read 0x%03X = 0x%08X at %0.3f us", address, seen, $realtime / 1000.0);
    end
  endtask

  // Registers of the interface
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] SCRATCH = 16'h008;
  localparam logic [15:0] SOFT_RESET = 16'h010;
  localparam logic [15:0] TIMER_STATUS = 16'h024;
  localparam logic [15:0] CP_MODE = 16'h028;
  localparam logic [15:0] LINK_L_TRX = 16'h09C;
  localparam logic [15:0] LINK_R_TRX = 16'h0BC;
  localparam logic [15:0] PORT0_PHY = 16'h118;
  localparam logic [15:0] PORT1_PHY = 16'h138;
  localparam logic [31:0] ID_VALUE = VARIANT_B ? 32'h554C000B : 32'h554C000A;
  localparam logic [31:0] ID_MASK = 32'hFFFF00FF;
  localparam logic [31:0] PATTERN = 32'h5A5AC3C3;
  localparam real WINDOW_NS = 4000.0;

  function automatic string soft_name(input int bit_index);
    case (bit_index)
      0: return "link_l";
      1: return "link_r";
      2: return "datapath";
      3: return "solver";
      4: return "tx";
      5: return "rx0";
      default: return "rx1";
    endcase
  endfunction

  // Bring the board up after a reset of control: check the ID, release the
  // transceivers and PHYs, and take the datapath out of reset
  task automatic bring_up;
    read_register(ID, ID_VALUE, ID_MASK);
    write_register(SCRATCH, PATTERN);
    write_register(LINK_L_TRX, 32'd0);
    write_register(LINK_R_TRX, 32'd0);
    write_register(PORT0_PHY, 32'd0);
    write_register(PORT1_PHY, 32'd0);
    write_register(SOFT_RESET, 32'd0);
    #(WINDOW_NS);
    read_register(SCRATCH, PATTERN, '1);
    if (registers_armed) sweep_registers();
  endtask

  int windows = 0;

  // Count the symbols that the radio timer starts in extended CP
  int extended_symbols = 0;

  always @(posedge dut.u_timer.core.symbol_start)
    if (dut.u_timer.core.ext_cp === 1'b1) extended_symbols++;

  // Check that the radio timer runs slots in extended CP and starts their symbols
  task automatic check_extended(input string when);
    if (dut.u_timer.core.running !== 1'b1 || dut.u_timer.core.slot_ext_cp !== 1'b1 || extended_symbols == 0)
      report($sformatf("radio timer %s: running %b, slot_ext_cp %b, %0d extended CP symbols started", when,
                       dut.u_timer.core.running, dut.u_timer.core.slot_ext_cp, extended_symbols));
    else
      $display("fourstate: radio timer in extended CP %s at %0.3f us, %0d symbols started", when,
               $realtime / 1000.0, extended_symbols);
  endtask

  // Assert one soft reset for 2 us in mid-traffic
  task automatic soft_reset_window(input int domain, input string suffix);
    start_window({"SOFT_RESET ", soft_name(domain), suffix});
    write_register(SOFT_RESET, 32'd1 << domain);
    #2000.0;
    write_register(SOFT_RESET, 32'd0);
    read_register(SCRATCH, PATTERN, '1);
    #(WINDOW_NS);
    sweep_registers();
  endtask

  initial begin
    realtime started;
    started = $realtime;
    $display("fourstate: variant %s, %0d registers", VARIANT_B ? "B" : "A", REGISTER_COUNT);

    // Board reset from power-up, with the registers armed once every
    // register without a reset has had time to take a value
    start_window("board reset");
    #2000.0 rst_n = 1'b1;
    pins_armed = 1'b1;
    #200.0;
    registers_armed = 1'b1;
    $display("fourstate: checks armed at %0.3f us", $realtime / 1000.0);
    sweep_registers();
    bring_up();
    windows++;

    // Each soft reset alone, asserted for 2 us in mid-traffic
    for (int domain = 0; domain < 7; domain++) begin
      soft_reset_window(domain, "");
      windows++;
    end

    // Loss of lock of the reference PLL, which resets control and the
    // domains behind it
    start_window("ref_clk stopped");
    ref_run = 1'b0;
    #1000.0 ref_run = 1'b1;
    #2000.0;
    bring_up();
    windows++;

    // Loss of lock of the oscillator PLL, which resets tx
    start_window("osc_clk stopped");
    osc_run = 1'b0;
    #1000.0 osc_run = 1'b1;
    #2000.0;
    read_register(SCRATCH, PATTERN, '1);
    #(WINDOW_NS);
    sweep_registers();
    windows++;

    // Board reset in mid-traffic
    start_window("board reset in traffic");
    rst_n = 1'b0;
    #1000.0 rst_n = 1'b1;
    #500.0;
    bring_up();
    windows++;

    // Switch to extended CP just after a slot start. The setting crosses to
    // the datapath within 2 us, so the timer takes it at the next slot start.
    start_window("extended CP");
    sync_gap = 25000.0;
    @(posedge slot_sync);
    write_register(CP_MODE, 32'd1);
    @(posedge slot_sync);
    #20000.0;
    check_extended("after the switch");
    read_register(CP_MODE, 32'd1, 32'd1);
    read_register(TIMER_STATUS, 32'h80000000, 32'h80000000);
    sweep_registers();
    windows++;

    // Each soft reset alone again, now in extended CP
    for (int domain = 0; domain < 7; domain++) begin
      soft_reset_window(domain, ", extended CP");
      windows++;
    end
    extended_symbols = 0;
    @(posedge slot_sync);
    #20000.0;
    check_extended("after the resets");

    $display("fourstate: %0d windows in %0.1f us, %0d registers and %0d pins checked, %0d register reads",
             windows, ($realtime - started) / 1000.0, REGISTER_COUNT, 29, reads);
    $display("fourstate: %0d unknown events, %0d on registers, %0d on pins, %0d failed reads", unknown_events,
             register_events, pin_events, read_failures);
    $display("fourstate: %s", unknown_events == 0 ? "passed" : "FAILED");
    $finish;
  end

endmodule
