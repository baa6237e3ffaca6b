// EHXPLLL simulation model
`ifndef SYNTHESIS
`timescale 1ns / 1fs
module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter int LOCK_CYCLES = 16
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP,
  input  logic PHASELOADREG, STDBY, PLLWAKESYNC, RST,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // Each output makes a whole number of cycles per input cycle and restarts
  // on every input edge, so it stays phase locked to CLKI. Only the CLKOP
  // feedback path with output ratios that divide evenly is modelled.
  localparam int VCO_PER_INPUT = CLKFB_DIV * CLKOP_DIV;
  localparam int OP_CYCLES  = VCO_PER_INPUT / (CLKI_DIV * CLKOP_DIV);
  localparam int OS_CYCLES  = VCO_PER_INPUT / (CLKI_DIV * CLKOS_DIV);
  localparam int OS2_CYCLES = VCO_PER_INPUT / (CLKI_DIV * CLKOS2_DIV);
  localparam int OS3_CYCLES = VCO_PER_INPUT / (CLKI_DIV * CLKOS3_DIV);

  realtime last_edge = 0.0;
  realtime period = 0.0;
  int edges = 0;

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
    LOCK = 1'b0;
    if (CLKI_DIV != 1 || FEEDBK_PATH != "CLKOP" ||
        (CLKOP_ENABLE == "ENABLED" && VCO_PER_INPUT % CLKOP_DIV != 0) ||
        (CLKOS_ENABLE == "ENABLED" && VCO_PER_INPUT % CLKOS_DIV != 0) ||
        (CLKOS2_ENABLE == "ENABLED" && VCO_PER_INPUT % CLKOS2_DIV != 0) ||
        (CLKOS3_ENABLE == "ENABLED" && VCO_PER_INPUT % CLKOS3_DIV != 0))
      $fatal(1, "EHXPLLL model: unsupported divider settings");
  end

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  // measure the input and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      edges = 0;
      LOCK <= 1'b0;
    end else begin
      // Keep the last period across a gap in the input, so that the outputs
      // restart at their own frequency while the lock count starts again
      if (last_edge > 0.0 && (edges > 0 || period == 0.0)) period = $realtime - last_edge;
      last_edge = $realtime;
      if (edges < LOCK_CYCLES) edges = edges + 1;
      LOCK <= (edges >= LOCK_CYCLES);
      if (period > 0.0) begin
        if (CLKOP_ENABLE == "ENABLED") fork burst_op(); join_none
        if (CLKOS_ENABLE == "ENABLED") fork burst_os(); join_none
        if (CLKOS2_ENABLE == "ENABLED") fork burst_os2(); join_none
        if (CLKOS3_ENABLE == "ENABLED") fork burst_os3(); join_none
      end
    end
  end

  // lose lock when the input misses two edges in a row
  always @(posedge LOCK)
    while (LOCK) begin
      #(2.0 * period);
      if ($realtime - last_edge > 1.5 * period) begin
        edges = 0;
        LOCK <= 1'b0;
      end
    end

  // one input period of each output
  task automatic burst_op();
    realtime half = period / (2.0 * OP_CYCLES);
    for (int i = 0; i < OP_CYCLES; i++) begin
      CLKOP = ENCLKOP; #(half); CLKOP = 1'b0; if (i < OP_CYCLES - 1) #(half);
    end
  endtask

  task automatic burst_os();
    realtime half = period / (2.0 * OS_CYCLES);
    for (int i = 0; i < OS_CYCLES; i++) begin
      CLKOS = ENCLKOS; #(half); CLKOS = 1'b0; if (i < OS_CYCLES - 1) #(half);
    end
  endtask

  task automatic burst_os2();
    realtime half = period / (2.0 * OS2_CYCLES);
    for (int i = 0; i < OS2_CYCLES; i++) begin
      CLKOS2 = ENCLKOS2; #(half); CLKOS2 = 1'b0; if (i < OS2_CYCLES - 1) #(half);
    end
  endtask

  task automatic burst_os3();
    realtime half = period / (2.0 * OS3_CYCLES);
    for (int i = 0; i < OS3_CYCLES; i++) begin
      CLKOS3 = ENCLKOS3; #(half); CLKOS3 = 1'b0; if (i < OS3_CYCLES - 1) #(half);
    end
  endtask

endmodule
`endif
