// ----------------------------------------------------------------------------
// xcheck_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF_NS  = 6.4;
  localparam real TS_HALF_NS    = 5.0;
  localparam real TS_PHASE_NS   = 2.1;
  localparam real SCAN_HALF_NS  = 20.0;
  localparam int  RESET_CYCLES  = 8;
  localparam int  IDLE_CYCLES   = 24;
  localparam int  AXI_PATIENCE  = 400;
  localparam int  REPORT_LIMIT  = 20;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic core_clk = 1'b0;
  logic ts_clk   = 1'b0;
  logic axi_clk  = 1'b0;
  logic scan_clk = 1'b0;

  // axi_clk is core_clk divided by two. Both change in one process, so that
  // their rising edges fall in the same time step with no race between them.
  initial begin
    forever begin
      #(CORE_HALF_NS);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(CORE_HALF_NS);
      core_clk = 1'b0;
    end
  end
  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;
  initial begin
    #(TS_PHASE_NS);
    forever #(TS_HALF_NS) ts_clk = ~ts_clk;
  end

  logic core_rst_n = 1'b0;
  logic ts_rst_n   = 1'b0;
  logic axi_rst_n  = 1'b0;

  logic [31:0] a_rx_tdata   = '0;
  logic [3:0]  a_rx_tkeep   = '0;
  logic        a_rx_tlast   = 1'b0;
  logic        a_rx_tvalid  = 1'b0;
  logic [31:0] b_rx_tdata   = '0;
  logic [3:0]  b_rx_tkeep   = '0;
  logic        b_rx_tlast   = 1'b0;
  logic        b_rx_tvalid  = 1'b0;

  logic [15:0] axil_awaddr  = '0;
  logic        axil_awvalid = 1'b0;
  logic [31:0] axil_wdata   = '0;
  logic [3:0]  axil_wstrb   = '0;
  logic        axil_wvalid  = 1'b0;
  logic        axil_bready  = 1'b0;
  logic [15:0] axil_araddr  = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_rready  = 1'b0;

  wire  [7:0]  scan_out;
  wire         a_rx_tready;
  wire  [31:0] a_tx_tdata;
  wire  [3:0]  a_tx_tkeep;
  wire         a_tx_tlast;
  wire         a_tx_tuser;
  wire         a_tx_tvalid;
  wire         b_rx_tready;
  wire  [31:0] b_tx_tdata;
  wire  [3:0]  b_tx_tkeep;
  wire         b_tx_tlast;
  wire         b_tx_tuser;
  wire         b_tx_tvalid;
  wire         axil_awready;
  wire         axil_wready;
  wire  [1:0]  axil_bresp;
  wire         axil_bvalid;
  wire         axil_arready;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;
  wire         axil_rvalid;

  inkster_pdv dut (
    .core_clk     (core_clk),
    .ts_clk       (ts_clk),
    .axi_clk      (axi_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .ts_rst_n     (ts_rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .a_rx_tdata   (a_rx_tdata),
    .a_rx_tkeep   (a_rx_tkeep),
    .a_rx_tlast   (a_rx_tlast),
    .a_rx_tuser   (1'b0),
    .a_rx_tvalid  (a_rx_tvalid),
    .a_rx_tready  (a_rx_tready),
    .a_tx_tdata   (a_tx_tdata),
    .a_tx_tkeep   (a_tx_tkeep),
    .a_tx_tlast   (a_tx_tlast),
    .a_tx_tuser   (a_tx_tuser),
    .a_tx_tvalid  (a_tx_tvalid),
    .a_tx_tready  (1'b1),
    .b_rx_tdata   (b_rx_tdata),
    .b_rx_tkeep   (b_rx_tkeep),
    .b_rx_tlast   (b_rx_tlast),
    .b_rx_tuser   (1'b0),
    .b_rx_tvalid  (b_rx_tvalid),
    .b_rx_tready  (b_rx_tready),
    .b_tx_tdata   (b_tx_tdata),
    .b_tx_tkeep   (b_tx_tkeep),
    .b_tx_tlast   (b_tx_tlast),
    .b_tx_tuser   (b_tx_tuser),
    .b_tx_tvalid  (b_tx_tvalid),
    .b_tx_tready  (1'b1),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .tref_pps     (1'b0),
    .tref_load    (1'b0)
  );

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Each domain's outputs are checked at every falling edge of its clock from
  // the end of its first reset on; data buses only while their valid is high.
  logic core_checked = 1'b0;
  logic axi_checked  = 1'b0;
  int   samples      = 0;
  int   unknown      = 0;
  int   unknown_count [string];
  real  first_unknown [string];

  task automatic expect_known(string name, logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
      if (unknown <= REPORT_LIMIT) begin
        $error("%s is %b at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      expect_known("scan_out", 32'(scan_out));
      expect_known("a_rx_tready", 32'(a_rx_tready));
      expect_known("b_rx_tready", 32'(b_rx_tready));
      expect_known("a_tx_tvalid", 32'(a_tx_tvalid));
      expect_known("a_tx_tlast", 32'(a_tx_tlast));
      expect_known("a_tx_tuser", 32'(a_tx_tuser));
      expect_known("a_tx_tkeep", 32'(a_tx_tkeep));
      expect_known("b_tx_tvalid", 32'(b_tx_tvalid));
      expect_known("b_tx_tlast", 32'(b_tx_tlast));
      expect_known("b_tx_tuser", 32'(b_tx_tuser));
      expect_known("b_tx_tkeep", 32'(b_tx_tkeep));
      if (a_tx_tvalid === 1'b1) begin
        expect_known("a_tx_tdata", a_tx_tdata);
      end
      if (b_tx_tvalid === 1'b1) begin
        expect_known("b_tx_tdata", b_tx_tdata);
      end
    end
  end

  always @(negedge axi_clk) begin
    if (axi_checked) begin
      expect_known("axil_awready", 32'(axil_awready));
      expect_known("axil_wready", 32'(axil_wready));
      expect_known("axil_bvalid", 32'(axil_bvalid));
      expect_known("axil_bresp", 32'(axil_bresp));
      expect_known("axil_arready", 32'(axil_arready));
      expect_known("axil_rvalid", 32'(axil_rvalid));
      expect_known("axil_rresp", 32'(axil_rresp));
      if (axil_rvalid === 1'b1) begin
        expect_known("axil_rdata", axil_rdata);
      end
    end
  end

  // ==========================================================================
  // Resets and register accesses
  // ==========================================================================

  int failures = 0;

  // The reset is held for its minimum length, counted in its own clock's
  // rising edges, and released half a cycle after the last of them.
  task automatic hold_core_reset();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic hold_ts_reset();
    ts_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ts_clk);
    @(negedge ts_clk);
    ts_rst_n = 1'b1;
  endtask

  task automatic hold_axi_reset();
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge axi_clk);
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
  endtask

  // Handshakes are judged at the falling edge, where the outputs of the
  // last rising edge have settled, and take effect at the next rising edge.
  task automatic write_register(logic [15:0] address, logic [31:0] value);
    int waited;
    logic address_taken;
    logic data_taken;
    logic response_taken;
    @(posedge axi_clk);
    #1;
    axil_awaddr  = address;
    axil_awvalid = 1'b1;
    axil_wdata   = value;
    axil_wstrb   = 4'hF;
    axil_wvalid  = 1'b1;
    axil_bready  = 1'b1;
    waited = 0;
    while (axil_awvalid || axil_wvalid || axil_bready) begin
      @(negedge axi_clk);
      address_taken  = axil_awvalid && axil_awready === 1'b1;
      data_taken     = axil_wvalid && axil_wready === 1'b1;
      response_taken = axil_bready && axil_bvalid === 1'b1;
      if (response_taken) begin
        $display("write 0x%04h = 0x%08h: response %b at %0.1f ns", address, value, axil_bresp, $realtime);
      end
      if (++waited > AXI_PATIENCE) begin
        $error("write 0x%04h: no response within %0d axi_clk cycles", address, AXI_PATIENCE);
        failures++;
        {address_taken, data_taken, response_taken} = 3'b111;
      end
      @(posedge axi_clk);
      #1;
      if (address_taken) axil_awvalid = 1'b0;
      if (data_taken) axil_wvalid = 1'b0;
      if (response_taken) axil_bready = 1'b0;
    end
  endtask

  task automatic read_register(logic [15:0] address);
    int waited;
    logic address_taken;
    logic response_taken;
    @(posedge axi_clk);
    #1;
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    axil_rready  = 1'b1;
    waited = 0;
    while (axil_arvalid || axil_rready) begin
      @(negedge axi_clk);
      address_taken  = axil_arvalid && axil_arready === 1'b1;
      response_taken = axil_rready && axil_rvalid === 1'b1;
      if (response_taken) begin
        $display("read 0x%04h = 0x%08h: response %b at %0.1f ns", address, axil_rdata, axil_rresp, $realtime);
      end
      if (++waited > AXI_PATIENCE) begin
        $error("read 0x%04h: no response within %0d axi_clk cycles", address, AXI_PATIENCE);
        failures++;
        {address_taken, response_taken} = 2'b11;
      end
      @(posedge axi_clk);
      #1;
      if (address_taken) axil_arvalid = 1'b0;
      if (response_taken) axil_rready = 1'b0;
    end
  endtask

  // A 64-byte frame of flow 0 into each rx port at once. Each must come out
  // whole on the other side's tx port, so that every tx output is driven.
  localparam int FRAME_WORDS    = 16;
  localparam int FRAME_PATIENCE = 200;

  int a_tx_words = 0;
  int b_tx_words = 0;

  always @(posedge core_clk) begin
    if (a_tx_tvalid === 1'b1) a_tx_words++;
    if (b_tx_tvalid === 1'b1) b_tx_words++;
  end

  function automatic logic [31:0] frame_word(int index);
    logic [31:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[8*lane +: 8] = 8'(4 * index + lane + 16);
    end
    // ethertype 0x88B5 in bytes 12 and 13: not PTP
    if (index == 3) word[15:0] = 16'hB588;
    return word;
  endfunction

  task automatic send_frames();
    int a_before;
    int b_before;
    int waited;
    a_before = a_tx_words;
    b_before = b_tx_words;
    for (int index = 0; index < FRAME_WORDS; index++) begin
      @(posedge core_clk);
      #1;
      a_rx_tdata  = frame_word(index);
      a_rx_tkeep  = 4'hF;
      a_rx_tlast  = index == FRAME_WORDS - 1;
      a_rx_tvalid = 1'b1;
      b_rx_tdata  = ~frame_word(index) ^ 32'h0000_FFFF;
      b_rx_tkeep  = 4'hF;
      b_rx_tlast  = index == FRAME_WORDS - 1;
      b_rx_tvalid = 1'b1;
    end
    @(posedge core_clk);
    #1;
    a_rx_tvalid = 1'b0;
    a_rx_tlast  = 1'b0;
    b_rx_tvalid = 1'b0;
    b_rx_tlast  = 1'b0;

    waited = 0;
    while ((a_tx_words - a_before < FRAME_WORDS || b_tx_words - b_before < FRAME_WORDS) && waited < FRAME_PATIENCE) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (4) @(posedge core_clk);
    $display("frames sent: %0d words out on a_tx, %0d on b_tx at %0.1f ns", a_tx_words - a_before,
             b_tx_words - b_before, $realtime);
    if (a_tx_words - a_before != FRAME_WORDS || b_tx_words - b_before != FRAME_WORDS) begin
      $error("a frame of %0d words gave %0d words on a_tx and %0d on b_tx", FRAME_WORDS,
             a_tx_words - a_before, b_tx_words - b_before);
      failures++;
    end
  endtask

  // Global, time-of-day, time base and direction registers, one of each
  // domain and bridge, and a frame each way
  task automatic exercise();
    repeat (IDLE_CYCLES) @(posedge axi_clk);
    write_register(16'h0008, 32'hA5C3_0F96);
    read_register(16'h0008);
    read_register(16'h0000);
    read_register(16'h0104);
    read_register(16'h0200);
    read_register(16'h1304);
    read_register(16'h2304);
    send_frames();
    repeat (IDLE_CYCLES) @(posedge axi_clk);
  endtask

  initial begin
    // all three from an unknown start, each at its minimum length
    fork
      begin
        hold_core_reset();
        core_checked = 1'b1;
      end
      hold_ts_reset();
      begin
        hold_axi_reset();
        axi_checked = 1'b1;
      end
    join
    $display("resets released together at %0.1f ns", $realtime);
    exercise();

    // then each alone, asserted between clock edges
    #(TS_PHASE_NS);
    hold_core_reset();
    $display("core reset alone released at %0.1f ns", $realtime);
    exercise();
    #(TS_PHASE_NS);
    hold_ts_reset();
    $display("ts reset alone released at %0.1f ns", $realtime);
    exercise();
    #(TS_PHASE_NS);
    hold_axi_reset();
    $display("axi reset alone released at %0.1f ns", $realtime);
    exercise();

    foreach (unknown_count[name]) begin
      $display("unknown: %s in %0d samples, first at %0.1f ns", name, unknown_count[name], first_unknown[name]);
    end
    if (unknown == 0 && failures == 0) begin
      $display("PASS xcheck: %0d output samples, 0 unknown", samples);
    end else begin
      $display("FAIL xcheck: %0d of %0d output samples unknown, %0d transfers unanswered", unknown, samples, failures);
    end
    $finish;
  end

endmodule
