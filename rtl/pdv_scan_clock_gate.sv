// ----------------------------------------------------------------------------
// pdv_scan_clock_gate.sv : latch-based clock gate with test enable
// ----------------------------------------------------------------------------

module pdv_scan_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The enable is latched while clk is low. test_enable (scan_en) holds the
  // gate open in shift, so every register behind it takes the chain.
  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
