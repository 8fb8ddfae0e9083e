// ----------------------------------------------------------------------------
// pdv_sram_512x32.sv : 512x32 two-port SRAM with read registers
// ----------------------------------------------------------------------------

module pdv_sram_512x32 (
  input  logic        clk,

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

  logic [31:0] dout0;
  logic [31:0] dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (port0_mask),
    .addr0  (port0_address),
    .din0   (port0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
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
