// ----------------------------------------------------------------------------
// pdv_direction.sv : one direction, parser to rewriter
// ----------------------------------------------------------------------------

module pdv_direction #(
  parameter int          FLOWS = 4,
  parameter logic [15:0] BASE  = 16'h1000
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic [63:0] now,
  input  logic [32:0] increment,

  // rx port
  input  logic [31:0] rx_tdata,
  input  logic [3:0]  rx_tkeep,
  input  logic        rx_tlast,
  input  logic        rx_tuser,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  // tx port
  output logic [31:0] tx_tdata,
  output logic [3:0]  tx_tkeep,
  output logic        tx_tlast,
  output logic        tx_tuser,
  output logic        tx_tvalid,
  input  logic        tx_tready,

  // register bus
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  input  logic [3:0]  rb_wstrb,
  output logic        rb_ack,
  output logic [31:0] rb_rdata
);

  // --------------------------------------------------------------------------
  // Time
  // --------------------------------------------------------------------------

  // The parser and rewriter keep their own copies of the core time, built
  // from the increment, because they stand across the SRAM strips.
  logic [63:0] now_q;

  always_ff @(posedge clk) begin
    now_q <= now;
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic        pw_valid;
  logic [31:0] pw_data;
  logic        pw_first;
  logic        pw_abort;
  logic        pm_valid;
  logic        pm_error;
  logic [31:0] pm_word60;
  logic [31:0] pm_word61;
  logic [31:0] pm_word62;
  logic [31:0] pm_word63;
  logic [2:0]  pm_flow;
  logic        stamp_event;
  logic        alloc_valid;
  logic        alloc_ok;
  logic [4:0]  alloc_slot;
  logic        release_valid;
  logic [4:0]  release_slot;
  logic        release_ready;
  logic        rd_valid;
  logic        rd_first;
  logic        rd_meta;
  logic [1:0]  rd_meta_index;
  logic [31:0] rd_data;
  logic        tx_accept;

  logic        parser_ack;
  logic        delay_ack;
  logic        buffer_ack;
  logic        rewriter_ack;
  logic [31:0] parser_rdata;
  logic [31:0] delay_rdata;
  logic [31:0] buffer_rdata;
  logic [31:0] rewriter_rdata;

  // pw_last is left open because the buffer ends a frame on pm_valid or
  // pw_abort.
  pdv_parser #(
    .FLOWS (FLOWS),
    .BASE  (BASE)
  ) u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_sync_n    (rst_sync_n),
    .rx_tdata      (rx_tdata),
    .rx_tkeep      (rx_tkeep),
    .rx_tlast      (rx_tlast),
    .rx_tuser      (rx_tuser),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready),
    .increment     (increment),
    .pw_valid      (pw_valid),
    .pw_data       (pw_data),
    .pw_first      (pw_first),
    /* verilator lint_off PINCONNECTEMPTY */
    .pw_last       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .pw_abort      (pw_abort),
    .pm_valid      (pm_valid),
    .pm_error      (pm_error),
    .pm_word60     (pm_word60),
    .pm_word61     (pm_word61),
    .pm_word62     (pm_word62),
    .pm_word63     (pm_word63),
    .pm_flow       (pm_flow),
    .stamp_event   (stamp_event),
    .alloc_valid   (alloc_valid),
    .alloc_ok      (alloc_ok),
    .rb_valid      (rb_valid),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_wstrb      (rb_wstrb),
    .rb_ack        (parser_ack),
    .rb_rdata      (parser_rdata)
  );

  pdv_delay #(
    .FLOWS (FLOWS),
    .BASE  (BASE)
  ) u_delay (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .rst_sync_n    (rst_sync_n),
    .now           (now_q),
    .pm_valid      (pm_valid),
    .pm_error      (pm_error),
    .pm_flow       (pm_flow),
    .stamp_event   (stamp_event),
    .alloc_valid   (alloc_valid),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_ready (release_ready),
    .rb_valid      (rb_valid),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_wstrb      (rb_wstrb),
    .rb_ack        (delay_ack),
    .rb_rdata      (delay_rdata)
  );

  pdv_buffer #(
    .BASE (BASE)
  ) u_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .rst_sync_n    (rst_sync_n),
    .pw_valid      (pw_valid),
    .pw_data       (pw_data),
    .pw_first      (pw_first),
    .pw_abort      (pw_abort),
    .pm_valid      (pm_valid),
    .pm_error      (pm_error),
    .pm_word60     (pm_word60),
    .pm_word61     (pm_word61),
    .pm_word62     (pm_word62),
    .pm_word63     (pm_word63),
    .alloc_valid   (alloc_valid),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_ready (release_ready),
    .rd_valid      (rd_valid),
    .rd_first      (rd_first),
    .rd_meta       (rd_meta),
    .rd_meta_index (rd_meta_index),
    .rd_data       (rd_data),
    .tx_accept     (tx_accept),
    .rb_valid      (rb_valid),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_wstrb      (rb_wstrb),
    .rb_ack        (buffer_ack),
    .rb_rdata      (buffer_rdata)
  );

  pdv_rewriter #(
    .FLOWS (FLOWS),
    .BASE  (BASE)
  ) u_rewriter (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_sync_n    (rst_sync_n),
    .increment     (increment),
    .rd_valid      (rd_valid),
    .rd_first      (rd_first),
    .rd_meta       (rd_meta),
    .rd_meta_index (rd_meta_index),
    .rd_data       (rd_data),
    .tx_accept     (tx_accept),
    .tx_tdata      (tx_tdata),
    .tx_tkeep      (tx_tkeep),
    .tx_tlast      (tx_tlast),
    .tx_tuser      (tx_tuser),
    .tx_tvalid     (tx_tvalid),
    .tx_tready     (tx_tready),
    .rb_valid      (rb_valid),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_wstrb      (rb_wstrb),
    .rb_ack        (rewriter_ack),
    .rb_rdata      (rewriter_rdata)
  );

  // --------------------------------------------------------------------------
  // Register bus response
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack   <= 1'b0;
      rb_rdata <= 32'd0;
    end else begin
      rb_ack   <= parser_ack | delay_ack | buffer_ack | rewriter_ack;
      rb_rdata <= parser_rdata | delay_rdata | buffer_rdata | rewriter_rdata;
    end
  end

endmodule
