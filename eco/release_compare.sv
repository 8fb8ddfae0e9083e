// ----------------------------------------------------------------------------
// release_compare.sv : release compare alone, for the spare-cell count
// ----------------------------------------------------------------------------

module release_compare (
  input  logic [63:0] now,
  input  logic [63:0] target,
  output logic        reached
);
  logic [63:0] since_target;
  assign since_target = now - target;
  assign reached      = !since_target[63];
endmodule
