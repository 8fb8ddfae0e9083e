// ----------------------------------------------------------------------------
// reset_values_tb.sv : register values across a core reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_values_tb;

  localparam real CORE_HALF_NS   = 6.4;
  localparam real TS_HALF_NS     = 5.0;
  localparam real TS_PHASE_NS    = 2.1;
  localparam real SCAN_HALF_NS   = 20.0;
  localparam int  RESET_CYCLES   = 8;
  localparam int  RELEASE_CYCLES = 8;
  localparam int  IDLE_CYCLES    = 24;
  localparam int  AXI_PATIENCE   = 400;
  localparam int  FRAME_PATIENCE = 2000;
  localparam int  FRAME_GAP      = 6;
  localparam int  SILENT_CYCLES  = 64;
  localparam int  NEXT_FRAME_MAX = 5;

  // flow 1 delay in ns, far beyond the end of the run
  localparam logic [31:0] HELD_DELAY_NS = 32'd1_000_000;
  localparam logic [8:0]  HELD_ENTRY    = 9'h040;

  localparam logic [15:0] DIRECTION_BASE [2] = '{16'h1000, 16'h2000};
  localparam string       DIRECTION_NAME [2] = '{"AB", "BA"};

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

  // Both rx ports take the same frames, and both tx ports share one tready.
  logic [31:0] rx_tdata     = '0;
  logic [3:0]  rx_tkeep     = '0;
  logic        rx_tlast     = 1'b0;
  logic        rx_tuser     = 1'b0;
  logic        rx_tvalid    = 1'b0;
  logic        tx_tready    = 1'b1;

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
    .a_rx_tdata   (rx_tdata),
    .a_rx_tkeep   (rx_tkeep),
    .a_rx_tlast   (rx_tlast),
    .a_rx_tuser   (rx_tuser),
    .a_rx_tvalid  (rx_tvalid),
    .a_rx_tready  (a_rx_tready),
    .a_tx_tdata   (a_tx_tdata),
    .a_tx_tkeep   (a_tx_tkeep),
    .a_tx_tlast   (a_tx_tlast),
    .a_tx_tuser   (a_tx_tuser),
    .a_tx_tvalid  (a_tx_tvalid),
    .a_tx_tready  (tx_tready),
    .b_rx_tdata   (rx_tdata),
    .b_rx_tkeep   (rx_tkeep),
    .b_rx_tlast   (rx_tlast),
    .b_rx_tuser   (rx_tuser),
    .b_rx_tvalid  (rx_tvalid),
    .b_rx_tready  (b_rx_tready),
    .b_tx_tdata   (b_tx_tdata),
    .b_tx_tkeep   (b_tx_tkeep),
    .b_tx_tlast   (b_tx_tlast),
    .b_tx_tuser   (b_tx_tuser),
    .b_tx_tvalid  (b_tx_tvalid),
    .b_tx_tready  (tx_tready),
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
  // Mismatches
  // ==========================================================================

  int    mismatches = 0;
  string first_mismatch;

  function automatic void mismatch(string message);
    if (mismatches == 0) first_mismatch = message;
    mismatches++;
    $display("mismatch: %s", message);
  endfunction

  // ==========================================================================
  // Resets and register accesses
  // ==========================================================================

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
    int waited = 0;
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
    while (axil_awvalid || axil_wvalid || axil_bready) begin
      @(negedge axi_clk);
      address_taken  = axil_awvalid && axil_awready === 1'b1;
      data_taken     = axil_wvalid && axil_wready === 1'b1;
      response_taken = axil_bready && axil_bvalid === 1'b1;
      if (response_taken && axil_bresp !== 2'b00) begin
        mismatch($sformatf("write 0x%04h: response %b, expected 00", address, axil_bresp));
      end
      if (++waited > AXI_PATIENCE) begin
        mismatch($sformatf("write 0x%04h: no response within %0d axi_clk cycles", address, AXI_PATIENCE));
        {address_taken, data_taken, response_taken} = 3'b111;
      end
      @(posedge axi_clk);
      #1;
      if (address_taken) axil_awvalid = 1'b0;
      if (data_taken) axil_wvalid = 1'b0;
      if (response_taken) axil_bready = 1'b0;
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    int waited = 0;
    logic address_taken;
    logic response_taken;
    value = 'x;
    @(posedge axi_clk);
    #1;
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    axil_rready  = 1'b1;
    while (axil_arvalid || axil_rready) begin
      @(negedge axi_clk);
      address_taken  = axil_arvalid && axil_arready === 1'b1;
      response_taken = axil_rready && axil_rvalid === 1'b1;
      if (response_taken) begin
        value = axil_rdata;
        if (axil_rresp !== 2'b00) begin
          mismatch($sformatf("read 0x%04h: response %b, expected 00", address, axil_rresp));
        end
      end
      if (++waited > AXI_PATIENCE) begin
        mismatch($sformatf("read 0x%04h: no response within %0d axi_clk cycles", address, AXI_PATIENCE));
        {address_taken, response_taken} = 2'b11;
      end
      @(posedge axi_clk);
      #1;
      if (address_taken) axil_arvalid = 1'b0;
      if (response_taken) axil_rready = 1'b0;
    end
  endtask

  // ==========================================================================
  // Register table
  // ==========================================================================

  // SETTING    written, then its reset value after the core reset
  // COUNT      counted by the traffic, then its reset value
  // BUSY       any nonzero value, then its reset value
  // KEPT       written, and still the written value after the core reset
  // FIXED      read only, the same value throughout
  // HELD       read only, the value read before the core reset
  typedef enum {SETTING, COUNT, BUSY, KEPT, FIXED, HELD} kind_t;

  typedef struct {
    string       name;
    logic [15:0] address;
    kind_t       kind;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] seen;
  } register_t;

  register_t registers [$];

  function automatic void add(string name, logic [15:0] address, kind_t kind, logic [31:0] value,
                              logic [31:0] reset_value);
    registers.push_back('{name, address, kind, value, reset_value, 32'd0});
  endfunction

  // Reset values as the register tables of the Inkster-PDV interface
  // specification give them (section 9), and what a core reset keeps as its
  // section 11.1 gives it.
  function automatic void build_table();
    logic [31:0] match  [2] = '{32'h0037_010F, 32'h00C8_010B};
    logic [31:0] types  [2] = '{32'h0000_BEEF, 32'h0000_1357};
    logic [31:0] mode   [2] = '{32'h0000_00A2, 32'h0000_0053};
    logic [31:0] base   [2] = '{32'h0000_01A5, 32'h0000_00C3};
    logic [31:0] length [2] = '{32'h0000_02F1, 32'h0000_013C};
    logic [31:0] seed   [2] = '{32'h1234_5678, 32'h9ABC_DEF0};
    logic [31:0] asym0  [2] = '{32'hFFFF_FC18, 32'h8000_0001};
    logic [31:0] asym1  [2] = '{32'h0000_1388, 32'h7FFF_FFFE};
    logic [31:0] entry0 [2] = '{32'h0000_2710, 32'h0001_86A0};
    logic [31:0] entry1 [2] = '{32'hFFFF_FFFF, 32'h5A5A_A5A5};

    // global
    add("ID",              16'h0000, FIXED,   32'h5044_5631, 32'h5044_5631);
    add("PARAMS",          16'h0004, FIXED,   32'h0000_1802, 32'h0000_1802);
    add("SCRATCH",         16'h0008, KEPT,    32'hC0DE_5A17, 32'h0);
    add("REVISION",        16'h000C, FIXED,   32'h0000_0002, 32'h0000_0002);

    // time of day
    add("TOD_CTRL",        16'h0100, KEPT,    32'h0000_0003, 32'h0);
    add("TOD_INCR",        16'h0104, KEPT,    32'h000B_1234, 32'h0);
    add("TOD_LOAD_SEC_HI", 16'h0108, KEPT,    32'h0000_1234, 32'h0);
    add("TOD_LOAD_SEC_LO", 16'h010C, KEPT,    32'h89AB_CDEF, 32'h0);
    add("TOD_LOAD_NS",     16'h0110, KEPT,    32'h1234_5678, 32'h0);
    add("TOD_SNAP_SEC_HI", 16'h0118, HELD,    32'h0,         32'h0);
    add("TOD_SNAP_SEC_LO", 16'h011C, HELD,    32'h0,         32'h0);
    add("TOD_SNAP_NS",     16'h0120, HELD,    32'h0,         32'h0);
    add("TOD_SNAP_FRAC",   16'h0124, HELD,    32'h0,         32'h0);

    // time base
    add("TB_TICK_INCR",    16'h0200, SETTING, 32'hF000_0000, 32'h000A_0000);
    add("TB_CYCLE_INCR",   16'h0204, SETTING, 32'h0123_4567, 32'h000C_CCCD);
    add("TB_STATUS",       16'h0208, COUNT,   32'h0000_0001, 32'h0);

    // directions
    for (int d = 0; d < 2; d++) begin
      string       name   = DIRECTION_NAME[d];
      logic [15:0] offset = DIRECTION_BASE[d];
      add({name, " RX_FRAMES"},        offset + 16'h000, COUNT,   32'd29,        32'h0);
      add({name, " RX_DROP_OVERSIZE"}, offset + 16'h004, COUNT,   32'd1,         32'h0);
      add({name, " RX_DROP_ERROR"},    offset + 16'h008, COUNT,   32'd1,         32'h0);
      add({name, " FLOW_MATCH 1"},     offset + 16'h048, SETTING, match[d],      32'h0);
      add({name, " FLOW_TYPES 1"},     offset + 16'h04C, SETTING, types[d],      32'h0);
      add({name, " DG_QUEUED"},        offset + 16'h100, BUSY,    32'h0,         32'h0);
      add({name, " FLOW_MODE 1"},      offset + 16'h120, SETTING, mode[d],       32'h0);
      add({name, " FLOW_BASE 1"},      offset + 16'h124, SETTING, base[d],       32'h0);
      add({name, " FLOW_LENGTH 1"},    offset + 16'h128, SETTING, length[d],     32'h0);
      add({name, " FLOW_SEED 1"},      offset + 16'h12C, SETTING, seed[d],       32'h1);
      add({name, " BUF_USED"},         offset + 16'h200, COUNT,   32'd24,        32'h0);
      add({name, " RX_DROP_FULL"},     offset + 16'h204, COUNT,   32'd1,         32'h0);
      add({name, " TX_FRAMES"},        offset + 16'h300, COUNT,   32'd5,         32'h0);
      add({name, " LATENCY"},          offset + 16'h304, FIXED,   32'd17,        32'd17);
      add({name, " FLOW_ASYM 0"},      offset + 16'h340, SETTING, asym0[d],      32'h0);
      add({name, " FLOW_ASYM 1"},      offset + 16'h344, SETTING, asym1[d],      32'h0);
      add({name, " profile 0x000"},    offset + 16'h800, KEPT,    entry0[d],     32'h0);
      add({name, " profile 0x040"},    offset + 16'h900, KEPT,    HELD_DELAY_NS, 32'h0);
      add({name, " profile 0x1FF"},    offset + 16'h9FC, KEPT,    entry1[d],     32'h0);
    end
  endfunction

  task automatic write_table();
    foreach (registers[i]) begin
      if (registers[i].kind inside {SETTING, KEPT}) begin
        write_register(registers[i].address, registers[i].value);
      end
    end
  endtask

  task automatic check_before_reset();
    logic [31:0] value;
    logic        wrong;
    foreach (registers[i]) begin
      read_register(registers[i].address, value);
      registers[i].seen = value;
      case (registers[i].kind)
        BUSY:    wrong = value === 32'd0 || $isunknown(value);
        HELD:    wrong = $isunknown(value);
        default: wrong = value !== registers[i].value;
      endcase
      if (wrong) begin
        mismatch($sformatf("%s before core reset: 0x%08h, expected %s", registers[i].name, value,
                           registers[i].kind == BUSY ? "nonzero" :
                           registers[i].kind == HELD ? "a known value" : $sformatf("0x%08h", registers[i].value)));
      end
    end
  endtask

  task automatic check_after_reset();
    logic [31:0] value;
    logic [31:0] expected;
    foreach (registers[i]) begin
      read_register(registers[i].address, value);
      case (registers[i].kind)
        KEPT, FIXED: expected = registers[i].value;
        HELD:        expected = registers[i].seen;
        default:     expected = registers[i].reset_value;
      endcase
      if (value !== expected) begin
        mismatch($sformatf("%s after core reset: 0x%08h, expected 0x%08h", registers[i].name, value, expected));
      end
    end
  endtask

  // ==========================================================================
  // Core time value
  // ==========================================================================

  realtime released_at;

  task automatic check_now_before_reset();
    logic [31:0] low;
    logic [31:0] high;
    read_register(16'h020C, low);
    read_register(16'h0210, high);
    if (high === 32'd0 || $isunknown(high)) begin
      mismatch($sformatf("TB_NOW_HI before core reset: 0x%08h, expected nonzero", high));
    end
  endtask

  // now counts 65,536 units a ns from 0 at the release, at the reset
  // increments; 100 ns of margin covers the first cycles before the tick
  // reference.
  task automatic check_now_after_reset();
    logic [31:0] held;
    logic [31:0] low;
    logic [31:0] high;
    real         limit;
    read_register(16'h0210, held);
    read_register(16'h020C, low);
    limit = ($realtime - released_at + 100.0) * 65536.0;
    read_register(16'h0210, high);
    if (held !== 32'd0) begin
      mismatch($sformatf("TB_NOW_HI after core reset: 0x%08h, expected 0x00000000", held));
    end
    if ($isunknown(low) || real'(low) > limit || high !== 32'd0) begin
      mismatch($sformatf("TB_NOW_LO after core reset: 0x%08h with TB_NOW_HI 0x%08h, expected below 0x%08h",
                         low, high, longint'(limit)));
    end
  endtask

  function automatic logic [31:0] seen_before(string name);
    foreach (registers[i]) begin
      if (registers[i].name == name) return registers[i].seen;
    end
    return 'x;
  endfunction

  // The ToD must run on from the loaded time: a new snapshot keeps the
  // loaded seconds and has later ns than the first one.
  task automatic check_tod_running();
    logic [31:0] seconds_high;
    logic [31:0] seconds_low;
    logic [31:0] ns;
    logic [31:0] first_ns;
    first_ns = seen_before("TOD_SNAP_NS");
    write_register(16'h0114, 32'h2);
    read_register(16'h0118, seconds_high);
    read_register(16'h011C, seconds_low);
    read_register(16'h0120, ns);
    if (seconds_high !== 32'h1234 || seconds_low !== 32'h89AB_CDEF || $isunknown(ns) || ns <= first_ns) begin
      mismatch($sformatf("ToD after core reset: snapshot 0x%04h_%08h s %0d ns, expected 0x1234_89abcdef s above %0d ns",
                         seconds_high[15:0], seconds_low, ns, first_ns));
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Bytes 12 and 13 hold 0x88F7 for a PTP Follow_Up over L2, which flow 1's
  // rule takes, or 0x88B5, which is not PTP. Byte 48 is the frame's marker.
  function automatic logic [7:0] frame_byte(bit ptp, logic [7:0] marker, int index);
    case (index)
      12:      return 8'h88;
      13:      return ptp ? 8'hF7 : 8'hB5;
      14:      return 8'h08;
      15:      return 8'h02;
      48:      return marker;
      default: return 8'(index);
    endcase
  endfunction

  task automatic send_frame(bit ptp, logic [7:0] marker, int words, bit error = 1'b0);
    for (int w = 0; w < words; w++) begin
      @(posedge core_clk);
      #1;
      for (int lane = 0; lane < 4; lane++) begin
        rx_tdata[8*lane +: 8] = frame_byte(ptp, marker, 4 * w + lane);
      end
      rx_tkeep  = 4'hF;
      rx_tlast  = w == words - 1;
      rx_tuser  = error && w == words - 1;
      rx_tvalid = 1'b1;
    end
    @(posedge core_clk);
    #1;
    rx_tvalid = 1'b0;
    rx_tlast  = 1'b0;
    rx_tuser  = 1'b0;
    repeat (FRAME_GAP) @(posedge core_clk);
  endtask

  // tx of AB is port b, tx of BA is port a. Each frame is logged by its
  // marker, with the cycles of its first and last words.
  int         cycle = 0;
  int         tx_words    [2] = '{0, 0};
  int         word_index  [2] = '{0, 0};
  int         start_cycle [2];
  int         first_word  [2][256];
  int         last_word   [2][256];
  logic [7:0] marker_seen [2];

  initial begin
    for (int d = 0; d < 2; d++) begin
      for (int m = 0; m < 256; m++) begin
        first_word[d][m] = -1;
        last_word[d][m]  = -1;
      end
    end
  end

  function automatic void watch_tx(int d, logic accepted, logic [31:0] data, logic last);
    if (accepted !== 1'b1) return;
    tx_words[d]++;
    if (word_index[d] == 0) start_cycle[d] = cycle;
    if (word_index[d] == 12) begin
      marker_seen[d]                = data[7:0];
      first_word[d][marker_seen[d]] = start_cycle[d];
    end
    word_index[d]++;
    if (last) begin
      if (word_index[d] > 12) last_word[d][marker_seen[d]] = cycle;
      word_index[d] = 0;
    end
  endfunction

  always @(posedge core_clk) cycle++;

  always @(negedge core_clk) begin
    watch_tx(0, b_tx_tvalid && tx_tready, b_tx_tdata, b_tx_tlast);
    watch_tx(1, a_tx_tvalid && tx_tready, a_tx_tdata, a_tx_tlast);
  end

  task automatic wait_for_frame(ref int times [2][256], input logic [7:0] marker);
    for (int waited = 0; waited < FRAME_PATIENCE; waited++) begin
      if (times[0][marker] >= 0 && times[1][marker] >= 0) return;
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic set_up_flows();
    for (int d = 0; d < 2; d++) begin
      write_register(DIRECTION_BASE[d] + 16'h048, 32'h0000_0003);
      write_register(DIRECTION_BASE[d] + 16'h04C, 32'h0000_0100);
      write_register(DIRECTION_BASE[d] + 16'h120, 32'h0000_0001);
      write_register(DIRECTION_BASE[d] + 16'h124, 32'(HELD_ENTRY));
      write_register(DIRECTION_BASE[d] + 16'h128, 32'h0000_0001);
      write_register(DIRECTION_BASE[d] + 16'h800 + 16'(HELD_ENTRY) * 16'd4, HELD_DELAY_NS);
    end
  endtask

  // The allocator takes the lowest free slot outside the bank of the last
  // one taken, so 17 held flow 1 frames fill slots 0 to 16 and the flow 0
  // frames 0x51 to 0x55 take slots 17 to 21, queued behind a stopped tx.
  // Once 0x51 has left, frame 0x60 of flow 1 can only take slot 17, and it
  // commits while 0x55 still waits behind 0x52 to 0x54. The target of slot
  // 21 must stay that of 0x55, which is then due at once and follows 0x54
  // within the bound of the interface specification, section 5.3. A new
  // allocator can move these slots: reset-values-fails then shows it.
  task automatic queue_behind_slot();
    int gap;
    for (int k = 0; k < 17; k++) begin
      send_frame(1'b1, 8'h10 + 8'(k), 16);
    end

    #1;
    tx_tready = 1'b0;
    send_frame(1'b0, 8'h51, 16);
    send_frame(1'b0, 8'h52, 60);
    send_frame(1'b0, 8'h53, 60);
    send_frame(1'b0, 8'h54, 60);
    send_frame(1'b0, 8'h55, 16);
    repeat (16) @(posedge core_clk);
    @(posedge core_clk);
    #1;
    tx_tready = 1'b1;

    wait_for_frame(last_word, 8'h51);
    repeat (10) @(posedge core_clk);
    send_frame(1'b1, 8'h60, 16);
    wait_for_frame(first_word, 8'h55);

    for (int d = 0; d < 2; d++) begin
      gap = first_word[d][8'h55] - last_word[d][8'h54];
      if (last_word[d][8'h54] < 0) begin
        mismatch($sformatf("%s queued frame: 0x54 not sent", DIRECTION_NAME[d]));
      end else if (first_word[d][8'h55] < 0) begin
        mismatch($sformatf("%s queued frame: 0x55 not sent within %0d cycles", DIRECTION_NAME[d], FRAME_PATIENCE));
      end else if (gap < 1 || gap > NEXT_FRAME_MAX) begin
        mismatch($sformatf("%s queued frame: 0x55 starts %0d cycles after the last word of 0x54, expected 1 to %0d",
                           DIRECTION_NAME[d], gap, NEXT_FRAME_MAX));
      end else begin
        $display("%s queued frame: 0x55 starts %0d cycles after the last word of 0x54", DIRECTION_NAME[d], gap);
      end
    end
  endtask

  // One frame of each drop, then six held flow 1 frames fill the last free
  // slots and one more is dropped as full.
  task automatic count_drops();
    send_frame(1'b0, 8'h70, 61);
    send_frame(1'b0, 8'h71, 16, 1'b1);
    for (int k = 0; k < 7; k++) begin
      send_frame(1'b1, 8'h20 + 8'(k), 16);
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int words_before [2];

    build_table();
    fork
      hold_core_reset();
      hold_ts_reset();
      hold_axi_reset();
    join
    repeat (IDLE_CYCLES) @(posedge axi_clk);

    // DISCONTINUITY from a ts reset alone
    #(TS_PHASE_NS);
    hold_ts_reset();
    repeat (IDLE_CYCLES) @(posedge axi_clk);

    set_up_flows();
    queue_behind_slot();
    count_drops();

    // tx stopped, so that the frames stay held once the written
    // TB_TICK_INCR makes them due
    @(posedge core_clk);
    #1;
    tx_tready = 1'b0;
    write_table();
    write_register(16'h0114, 32'h1);
    write_register(16'h0114, 32'h2);
    check_before_reset();
    check_now_before_reset();
    $display("registers written and read at %0.1f ns: %0d mismatches", $realtime, mismatches);

    #(TS_PHASE_NS);
    hold_core_reset();
    released_at = $realtime;
    repeat (RELEASE_CYCLES) @(posedge core_clk);
    check_now_after_reset();
    check_after_reset();
    check_tod_running();
    $display("registers read after the core reset at %0.1f ns", $realtime);

    // no frame may be left to send
    words_before = tx_words;
    @(posedge core_clk);
    #1;
    tx_tready = 1'b1;
    repeat (SILENT_CYCLES) @(posedge core_clk);
    for (int d = 0; d < 2; d++) begin
      if (tx_words[d] != words_before[d]) begin
        mismatch($sformatf("%s tx after core reset: %0d words sent, expected none", DIRECTION_NAME[d],
                           tx_words[d] - words_before[d]));
      end
    end

    if (mismatches == 0) begin
      $display("PASS reset values: %0d registers", registers.size() + 2);
    end else begin
      $display("FAIL reset values: %0d %s, the first: %s", mismatches, mismatches == 1 ? "mismatch" : "mismatches",
               first_mismatch);
    end
    $finish;
  end

endmodule
