// ----------------------------------------------------------------------------
// inkster_pdv.sv : packet delay variation emulator, top level
// ----------------------------------------------------------------------------

module inkster_pdv #(
  parameter int FLOWS = 2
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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk_core;
  logic clk_ts;
  logic clk_axi;

  // Chains 0 and 6 start at the clock-control bits, whose tails the scan
  // stitcher joins to the rest of each chain.
  /* verilator lint_off PINCONNECTEMPTY */
  pdv_clock_controller u_clk_core (
    .fast_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ccb_in    (scan_in[0]),
    .ccb_out   (),
    .clk_out   (clk_core)
  );

  pdv_clock_controller u_clk_ts (
    .fast_clk  (ts_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ccb_in    (scan_in[6]),
    .ccb_out   (),
    .clk_out   (clk_ts)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pdv_clock_mux u_clk_axi (
    .clk0    (axi_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_axi)
  );

  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_core_n;
  logic rst_core_sync_n;
  logic rst_ts_n;
  logic rst_ts_sync_n;
  logic rst_axi_n;
  logic rst_axi_sync_n;

  pdv_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_core_sync_n)
  );

  pdv_reset_sync u_rst_ts (
    .clk        (clk_ts),
    .rst_in_n   (ts_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_ts_n),
    .rst_sync_n (rst_ts_sync_n)
  );

  pdv_reset_sync u_rst_axi (
    .clk        (clk_axi),
    .rst_in_n   (axi_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_axi_n),
    .rst_sync_n (rst_axi_sync_n)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        tod_request;
  logic        tod_write;
  logic [7:2]  tod_address;
  logic [31:0] tod_wdata;
  logic        tod_acknowledge;
  logic [31:0] tod_rdata;

  logic        rb_valid;
  logic        rb_write;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata;
  logic [3:0]  rb_wstrb;
  logic        rb_ack;
  logic [31:0] rb_rdata;

  pdv_regs #(
    .FLOWS (FLOWS)
  ) u_regs (
    .clk_axi         (clk_axi),
    .rst_axi_n       (rst_axi_n),
    .rst_axi_sync_n  (rst_axi_sync_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_core_sync_n (rst_core_sync_n),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .tod_request     (tod_request),
    .tod_write       (tod_write),
    .tod_address     (tod_address),
    .tod_wdata       (tod_wdata),
    .tod_acknowledge (tod_acknowledge),
    .tod_rdata       (tod_rdata),
    .rb_valid        (rb_valid),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_wstrb        (rb_wstrb),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata)
  );

  // --------------------------------------------------------------------------
  // Time
  // --------------------------------------------------------------------------

  logic [31:0] tick_gray;
  logic [63:0] now;
  logic [32:0] increment;
  logic        tb_ack;
  logic [31:0] tb_rdata;

  pdv_tod u_tod (
    .clk             (clk_ts),
    .rst_n           (rst_ts_n),
    .rst_sync_n      (rst_ts_sync_n),
    .tref_pps        (tref_pps),
    .tref_load       (tref_load),
    .reg_request     (tod_request),
    .reg_write       (tod_write),
    .reg_address     (tod_address),
    .reg_wdata       (tod_wdata),
    .reg_acknowledge (tod_acknowledge),
    .reg_rdata       (tod_rdata),
    .tick_gray       (tick_gray)
  );

  pdv_timebase u_timebase (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_core_sync_n),
    .tick_gray  (tick_gray),
    .now        (now),
    .increment  (increment),
    .rb_valid   (rb_valid),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr[15:2]),
    .rb_wdata   (rb_wdata),
    .rb_ack     (tb_ack),
    .rb_rdata   (tb_rdata)
  );

  // --------------------------------------------------------------------------
  // Register bus to the directions
  // --------------------------------------------------------------------------

  // One register stage each way at the direction boundary, because the
  // directions stand across the SRAM strips from the bridge.
  logic        dir_valid;
  logic        dir_write;
  logic [15:0] dir_addr;
  logic [31:0] dir_wdata;
  logic [3:0]  dir_wstrb;
  logic        ab_ack;
  logic [31:0] ab_rdata;
  logic        ba_ack;
  logic [31:0] ba_rdata;
  logic        dir_ack;
  logic [31:0] dir_rdata;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dir_valid <= 1'b0;
    end else begin
      dir_valid <= rb_valid;
    end
  end

  // The response feeds the bridge's completion and read data, which load for
  // the AXI side, so it resets only on an edge.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      dir_ack   <= 1'b0;
      dir_rdata <= 32'd0;
    end else begin
      dir_ack   <= ab_ack | ba_ack;
      dir_rdata <= ab_rdata | ba_rdata;
    end
  end

  always_ff @(posedge clk_core) begin
    dir_write <= rb_write;
    dir_addr  <= rb_addr;
    dir_wdata <= rb_wdata;
    dir_wstrb <= rb_wstrb;
  end

  assign rb_ack   = tb_ack | dir_ack;
  assign rb_rdata = tb_rdata | dir_rdata;

  // --------------------------------------------------------------------------
  // Directions
  // --------------------------------------------------------------------------

  pdv_direction #(
    .FLOWS (FLOWS),
    .BASE  (16'h1000)
  ) u_ab (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_core_sync_n),
    .now        (now),
    .increment  (increment),
    .rx_tdata   (a_rx_tdata),
    .rx_tkeep   (a_rx_tkeep),
    .rx_tlast   (a_rx_tlast),
    .rx_tuser   (a_rx_tuser),
    .rx_tvalid  (a_rx_tvalid),
    .rx_tready  (a_rx_tready),
    .tx_tdata   (b_tx_tdata),
    .tx_tkeep   (b_tx_tkeep),
    .tx_tlast   (b_tx_tlast),
    .tx_tuser   (b_tx_tuser),
    .tx_tvalid  (b_tx_tvalid),
    .tx_tready  (b_tx_tready),
    .rb_valid   (dir_valid),
    .rb_write   (dir_write),
    .rb_addr    (dir_addr),
    .rb_wdata   (dir_wdata),
    .rb_wstrb   (dir_wstrb),
    .rb_ack     (ab_ack),
    .rb_rdata   (ab_rdata)
  );

  pdv_direction #(
    .FLOWS (FLOWS),
    .BASE  (16'h2000)
  ) u_ba (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_core_sync_n),
    .now        (now),
    .increment  (increment),
    .rx_tdata   (b_rx_tdata),
    .rx_tkeep   (b_rx_tkeep),
    .rx_tlast   (b_rx_tlast),
    .rx_tuser   (b_rx_tuser),
    .rx_tvalid  (b_rx_tvalid),
    .rx_tready  (b_rx_tready),
    .tx_tdata   (a_tx_tdata),
    .tx_tkeep   (a_tx_tkeep),
    .tx_tlast   (a_tx_tlast),
    .tx_tuser   (a_tx_tuser),
    .tx_tvalid  (a_tx_tvalid),
    .tx_tready  (a_tx_tready),
    .rb_valid   (dir_valid),
    .rb_write   (dir_write),
    .rb_addr    (dir_addr),
    .rb_wdata   (dir_wdata),
    .rb_wstrb   (dir_wstrb),
    .rb_ack     (ba_ack),
    .rb_rdata   (ba_rdata)
  );

endmodule
