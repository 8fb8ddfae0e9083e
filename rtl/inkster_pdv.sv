// ----------------------------------------------------------------------------
// inkster_pdv.sv : packet delay variation emulator, top level
// ----------------------------------------------------------------------------

module inkster_pdv #(
  parameter int FLOWS = 4
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        ts_clk,
  input  logic        axi_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        ts_rst_n,
  input  logic        axi_rst_n,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // port A, from MAC A
  input  logic [31:0] a_rx_tdata,
  input  logic [3:0]  a_rx_tkeep,
  input  logic        a_rx_tlast,
  input  logic        a_rx_tuser,
  input  logic        a_rx_tvalid,
  output logic        a_rx_tready,

  // port A, to MAC A
  output logic [31:0] a_tx_tdata,
  output logic [3:0]  a_tx_tkeep,
  output logic        a_tx_tlast,
  output logic        a_tx_tuser,
  output logic        a_tx_tvalid,
  input  logic        a_tx_tready,

  // port B, from MAC B
  input  logic [31:0] b_rx_tdata,
  input  logic [3:0]  b_rx_tkeep,
  input  logic        b_rx_tlast,
  input  logic        b_rx_tuser,
  input  logic        b_rx_tvalid,
  output logic        b_rx_tready,

  // port B, to MAC B
  output logic [31:0] b_tx_tdata,
  output logic [3:0]  b_tx_tkeep,
  output logic        b_tx_tlast,
  output logic        b_tx_tuser,
  output logic        b_tx_tvalid,
  input  logic        b_tx_tready,

  // AXI4-Lite slave
  input  logic [15:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [15:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // time reference
  input  logic        tref_pps,
  input  logic        tref_load
);

endmodule
