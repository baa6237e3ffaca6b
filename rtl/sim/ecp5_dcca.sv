// DCCA simulation model
// The cell keeps the primitive's own name and port names.
`ifndef SYNTHESIS
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI && CE;

endmodule
`endif
