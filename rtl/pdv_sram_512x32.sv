// ----------------------------------------------------------------------------
// pdv_sram_512x32.sv : 512x32 two-port SRAM with read registers
// ----------------------------------------------------------------------------

module pdv_sram_512x32 #(
  parameter bit PORT1 = 1'b1
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,

  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_rdata
);

  logic        port0_clk;
  logic        port1_clk;
  logic [31:0] dout0;
  logic [31:0] dout1;

  // Port clocks
  // Each port is clocked only in cycles that access it. The macro's clock
  // energy is the same with the port selected or not.
  pdv_scan_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  // An unused port 1 is clocked with port 0, so that its clock pin stays on
  // a clock and takes an edge only when port 0 is accessed. It has a gate of
  // its own beside its pin, on the far edge of the macro from port 0's.
  pdv_scan_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (PORT1 ? port1_enable : port0_enable),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (port0_mask),
    .addr0  (port0_address),
    .din0   (port0_wdata),
    .dout0  (dout0),
    .clk1   (port1_clk),
    .csb1   (~port1_enable),
    .addr1  (port1_address),
    .dout1  (dout1)
  );

  // Read data settles after the falling edge, so it is taken on the next
  // rising edge by registers placed over the data pins, with nothing between.
  always_ff @(posedge clk) begin
    port0_rdata <= dout0;
    port1_rdata <= dout1;
  end

endmodule
