// Top-level testbench pins
`timescale 1ns / 1fs
`ifndef TOP_MODULE
`define TOP_MODULE ulc_top
`endif
module tb_top #(
  parameter bit VARIANT_B = 1'b0
) (
  input  logic       ref_clk,
  input  logic       osc_clk,
  input  logic       rst_n,
  input  logic       slot_sync,
  output logic       irq_n,
  input  logic       link_l_clk,
  input  logic       link_l_frame,
  input  logic [7:0] link_l_data,
  input  logic       link_r_clk,
  input  logic       link_r_frame,
  input  logic [7:0] link_r_data,
  output logic       trx_l_sclk,
  output logic       trx_l_mosi,
  input  logic       trx_l_miso,
  output logic       trx_l_cs_n,
  output logic       trx_l_rst_n,
  output logic       trx_r_sclk,
  output logic       trx_r_mosi,
  input  logic       trx_r_miso,
  output logic       trx_r_cs_n,
  output logic       trx_r_rst_n,
  output logic       rgmii0_txc,
  output logic       rgmii0_tx_ctl,
  output logic [3:0] rgmii0_txd,
  input  logic       rgmii0_rxc,
  input  logic       rgmii0_rx_ctl,
  input  logic [3:0] rgmii0_rxd,
  output logic       rgmii1_txc,
  output logic       rgmii1_tx_ctl,
  output logic [3:0] rgmii1_txd,
  input  logic       rgmii1_rxc,
  input  logic       rgmii1_rx_ctl,
  input  logic [3:0] rgmii1_rxd,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy0_rst_n,
  output logic       phy1_rst_n,
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,

  // Domain resets for the first-cycle checks
  output logic       probe_rst_tx,
  output logic       probe_rst_rx0,
  output logic       probe_rst_rx1,
  output logic       probe_rst_link_l,
  output logic       probe_rst_link_r,
  output logic       probe_rst_datapath,
  output logic       probe_rst_solver,
  output logic       probe_rst_control,

  // Solver done hold and message acceptance, for the design review cases
  input  logic       hold_done,
  output logic       probe_accepted
);

  // Relay both PLL inputs by 1 fs. Verilator 5.046 drops the LOCK update of
  // the PLL model when its input edge comes straight from a C++ pin.
  logic ref_relay;
  logic osc_relay;

  initial begin
    ref_relay = 1'b0;
    osc_relay = 1'b0;
  end

  always @(ref_clk) begin
    #0.000001;
    ref_relay = ref_clk;
  end

  always @(osc_clk) begin
    #0.000001;
    osc_relay = osc_clk;
  end

`ifdef NO_PROBES
  assign probe_rst_tx  = 1'b0;
  assign probe_rst_rx0 = 1'b0;
`else
  assign probe_rst_tx  = dut.rst_tx;
  assign probe_rst_rx0 = dut.rst_rx0;
`endif

  // Remaining domain resets, for the first-cycle accesses
`ifdef NO_PROBES
  assign probe_rst_rx1      = 1'b0;
  assign probe_rst_link_l   = 1'b0;
  assign probe_rst_link_r   = 1'b0;
  assign probe_rst_datapath = 1'b0;
  assign probe_rst_solver   = 1'b0;
  assign probe_rst_control  = 1'b0;
`else
  assign probe_rst_rx1      = dut.rst_rx1;
  assign probe_rst_link_l   = dut.u_link.side[0].link.core.link_rst;
  assign probe_rst_link_r   = dut.u_link.side[1].link.core.link_rst;
  assign probe_rst_datapath = dut.rst_datapath;
  assign probe_rst_solver   = dut.rst_solver;
  assign probe_rst_control  = dut.rst_control;
`endif

  `TOP_MODULE #(.VARIANT_B(VARIANT_B)) dut (
    .ref_clk(ref_relay), .osc_clk(osc_relay), .rst_n, .slot_sync, .irq_n,
    .link_l_clk, .link_l_frame, .link_l_data, .link_r_clk, .link_r_frame, .link_r_data,
    .trx_l_sclk, .trx_l_mosi, .trx_l_miso, .trx_l_cs_n, .trx_l_rst_n,
    .trx_r_sclk, .trx_r_mosi, .trx_r_miso, .trx_r_cs_n, .trx_r_rst_n,
    .rgmii0_txc, .rgmii0_tx_ctl, .rgmii0_txd, .rgmii0_rxc, .rgmii0_rx_ctl, .rgmii0_rxd,
    .rgmii1_txc, .rgmii1_tx_ctl, .rgmii1_txd, .rgmii1_rxc, .rgmii1_rx_ctl, .rgmii1_rxd,
    .mdc, .mdio, .phy0_rst_n, .phy1_rst_n, .qspi_sck, .qspi_cs_n, .qspi_io);

  // Hold variant A's done event in the solver while hold_done is high. Only
  // the crossing's write ready is forced, because the FIFO assigns it on every
  // solver cycle and so takes its own value again at once after the release.
`ifdef NO_PROBES
  assign probe_accepted = 1'b0;
`else
  assign probe_accepted = dut.u_control.message_accepted;

  if (!VARIANT_B) begin : done_hold
    always @(hold_done)
      if (hold_done) force dut.variant.u_variant.solver_unit.finish_ready = 1'b0;
      else           release dut.variant.u_variant.solver_unit.finish_ready;
  end
`endif

endmodule
