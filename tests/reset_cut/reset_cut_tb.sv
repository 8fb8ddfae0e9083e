// ----------------------------------------------------------------------------
// reset_cut_tb.sv : resets asserted against a transfer's loading edge
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`include "transfer_points.vh"

module reset_cut_tb;

  localparam int  CORE              = 0;
  localparam int  TS                = 1;
  localparam int  AXI               = 2;
  localparam int  DOMAINS           = 3;
  localparam int  AXI_WRITE         = 0;
  localparam int  AXI_TOD           = 1;
  localparam int  CORE_PROFILE      = 2;
  localparam int  CORE_READ         = 3;
  localparam int  TS_TOD            = 4;
  localparam int  CASES             = 5;
  localparam real CORE_HALF_NS      = 6.4;
  localparam real TS_HALF_NS        = 5.0;
  localparam real TS_PHASE_NS       = 2.1;
  localparam real PATTERN_NS        = 640.0;
  localparam int  MINIMUM_CYCLES    = 8;
  localparam int  SETTLE_CYCLES     = 12;
  localparam int  AXI_PATIENCE      = 400;
  localparam int  TS_SHIFTS         = 10;
  localparam int  REPORTED_FAILURES = 200;

  // A ToD read's acknowledge, cut by a ts reset, can be high for one ts
  // cycle only, and the axi synchronizer takes it where an axi edge falls
  // inside that cycle. The ToD read's trials start at the ts phase that puts
  // the next axi edge at least this far inside it, where one does.
  localparam real ACK_MARGIN_NS = 1.0;

  localparam int NO_RESPONSE = -1;
  localparam int OKAY        = 0;
  localparam int SLVERR      = 2;
  localparam int DECERR      = 3;

  // ==========================================================================
  // Register map and values
  // ==========================================================================

  localparam logic [15:0] PARAMS           = 16'h0004;
  localparam logic [15:0] TOD_CTRL         = 16'h0100;
  localparam logic [15:0] TOD_INCR         = 16'h0104;
  localparam logic [15:0] TOD_LOAD_SEC_HI  = 16'h0108;
  localparam logic [15:0] TOD_LOAD_SEC_LO  = 16'h010C;
  localparam logic [15:0] TOD_CMD          = 16'h0114;
  localparam logic [15:0] TOD_SNAP_SEC_LO  = 16'h011C;
  localparam logic [15:0] RX_FRAMES        = 16'h1000;
  localparam logic [15:0] RX_DROP_OVERSIZE = 16'h1004;
  localparam logic [15:0] FLOW_MODE_2      = 16'h1140;
  localparam logic [15:0] FLOW_BASE_2      = 16'h1144;
  localparam logic [15:0] TX_FRAMES        = 16'h1300;
  localparam logic [15:0] FLOW_ASYM_0      = 16'h1340;
  localparam logic [15:0] FLOW_ASYM_1      = 16'h1344;
  localparam logic [15:0] PROFILE          = 16'h1800;

  // Each new word and entry is the complement of the old one, so that a
  // word or an entry number mixed from both is neither.
  localparam logic [31:0] OLD_WORD       = 32'hFFFF_FF9B;
  localparam logic [31:0] NEW_WORD       = 32'h0000_0064;
  localparam logic [31:0] READ_WORD      = 32'hFFFF_FFFF;
  localparam logic [8:0]  OLD_ENTRY      = 9'h155;
  localparam logic [8:0]  NEW_ENTRY      = 9'h0AA;
  localparam logic [31:0] OLD_ENTRY_WORD = 32'hC369_F096;
  localparam logic [31:0] NEW_ENTRY_WORD = 32'h3C96_0F69;
  localparam logic [3:0]  OLD_MASK       = 4'b0101;
  localparam logic [3:0]  NEW_MASK       = 4'b1111;
  localparam logic [31:0] MODE_2_WORD    = 32'h0000_0032;
  localparam logic [31:0] BASE_2_WORD    = 32'h0000_00F0;
  localparam logic [31:0] SEC_HI_WORD    = 32'h0000_1234;
  localparam logic [31:0] INCR_RESET     = 32'h000A_0000;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        core_clk     = 1'b0;
  logic        ts_clk       = 1'b0;
  logic        axi_clk      = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        ts_rst_n     = 1'b0;
  logic        axi_rst_n    = 1'b0;
  logic [15:0] axil_awaddr  = '0;
  logic        axil_awvalid = 1'b0;
  wire         axil_awready;
  logic [31:0] axil_wdata   = '0;
  logic [3:0]  axil_wstrb   = '0;
  logic        axil_wvalid  = 1'b0;
  wire         axil_wready;
  wire  [1:0]  axil_bresp;
  wire         axil_bvalid;
  logic        axil_bready  = 1'b0;
  logic [15:0] axil_araddr  = '0;
  logic        axil_arvalid = 1'b0;
  wire         axil_arready;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;
  wire         axil_rvalid;
  logic        axil_rready  = 1'b0;
  logic [31:0] rx_tdata     = '0;
  logic [3:0]  rx_tkeep     = '0;
  logic        rx_tlast     = 1'b0;
  logic        rx_tvalid    = 1'b0;
  wire         rx_tready;
  wire  [7:0]  scan_out;

  // axi_clk is core_clk divided by two, rising edges aligned
  initial begin
    forever begin
      #(CORE_HALF_NS);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(CORE_HALF_NS);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(TS_PHASE_NS);
    forever begin
      #(TS_HALF_NS);
      ts_clk = 1'b1;
      #(TS_HALF_NS);
      ts_clk = 1'b0;
    end
  end

  inkster_pdv dut (
    .core_clk     (core_clk),
    .ts_clk       (ts_clk),
    .axi_clk      (axi_clk),
    .scan_clk     (1'b0),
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
    .a_rx_tuser   (1'b0),
    .a_rx_tvalid  (rx_tvalid),
    .a_rx_tready  (rx_tready),
    .a_tx_tdata   (),
    .a_tx_tkeep   (),
    .a_tx_tlast   (),
    .a_tx_tuser   (),
    .a_tx_tvalid  (),
    .a_tx_tready  (1'b1),
    .b_rx_tdata   (32'd0),
    .b_rx_tkeep   (4'd0),
    .b_rx_tlast   (1'b0),
    .b_rx_tuser   (1'b0),
    .b_rx_tvalid  (1'b0),
    .b_rx_tready  (),
    .b_tx_tdata   (),
    .b_tx_tkeep   (),
    .b_tx_tlast   (),
    .b_tx_tuser   (),
    .b_tx_tvalid  (),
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
  // Failures
  // ==========================================================================

  int    failures = 0;
  string first_failure;
  bit    watching = 1'b0;

  function automatic void fail(string message);
    if (failures < REPORTED_FAILURES) begin
      $error("%s", message);
    end
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
  endfunction

  function automatic longint picoseconds(real value);
    return longint'(value * 1000.0);
  endfunction

  // ==========================================================================
  // Port edges and transfer markers
  // ==========================================================================

  real   period     [DOMAINS] = '{2.0 * CORE_HALF_NS, 2.0 * TS_HALF_NS, 4.0 * CORE_HALF_NS};
  real   last_edge  [DOMAINS] = '{-1.0, -1.0, -1.0};
  string domain_name[DOMAINS] = '{"core", "ts", "axi"};

  always @(posedge core_clk) last_edge[CORE] = $realtime;
  always @(posedge ts_clk)   last_edge[TS]   = $realtime;
  always @(posedge axi_clk)  last_edge[AXI]  = $realtime;

  string case_name  [CASES] = '{"axi_write", "axi_tod", "core_profile", "core_read", "ts_tod"};
  int    case_domain[CASES] = '{AXI, AXI, CORE, CORE, TS};
  string marker_name[CASES] = '{`AXI_WRITE_MARKER_NAME, `AXI_TOD_MARKER_NAME, `CORE_PROFILE_MARKER_NAME,
                                `CORE_READ_MARKER_NAME, `TS_TOD_MARKER_NAME};

  // Each case's marker register rises at the edge that loads the transfer.
  // Its first rise after the access starts gives the port edge before it.
  bit  marker_armed[CASES];
  real marker_time [CASES];
  real marker_edge [CASES];

  function automatic void marker_rise(int kind);
    if (marker_armed[kind] && marker_time[kind] < 0.0) begin
      marker_time[kind] = $realtime;
      marker_edge[kind] = last_edge[case_domain[kind]];
    end
  endfunction

  function automatic void arm_marker(int kind);
    marker_armed[kind] = 1'b1;
    marker_time[kind]  = -1.0;
    marker_edge[kind]  = -1.0;
  endfunction

  always @(posedge dut.`AXI_WRITE_MARKER)    marker_rise(AXI_WRITE);
  always @(posedge dut.`AXI_TOD_MARKER)      marker_rise(AXI_TOD);
  always @(posedge dut.`CORE_PROFILE_MARKER) marker_rise(CORE_PROFILE);
  always @(posedge dut.`CORE_READ_MARKER)    marker_rise(CORE_READ);
  always @(posedge dut.`TS_TOD_MARKER)       marker_rise(TS_TOD);

  // ==========================================================================
  // SRAM pins
  // ==========================================================================

  // One watch for each macro, on its pins as the model sees them
  `define RESET_CUT_WATCH(instance, macro, name) \
    sram_watch #(.NAME (name)) instance ( \
      .watching (watching), \
      .clk0     (dut.macro .clk0), \
      .csb0     (dut.macro .csb0), \
      .web0     (dut.macro .web0), \
      .wmask0   (dut.macro .wmask0), \
      .addr0    (dut.macro .addr0), \
      .din0     (dut.macro .din0), \
      .clk1     (dut.macro .clk1), \
      .csb1     (dut.macro .csb1), \
      .addr1    (dut.macro .addr1) \
    );

  `RESET_CUT_WATCH(u_watch_ab_profile, `AB_PROFILE_MACRO, `AB_PROFILE_MACRO_NAME)
  `RESET_CUT_WATCH(u_watch_ab_bank0,   `AB_BANK0_MACRO,   `AB_BANK0_MACRO_NAME)
  `RESET_CUT_WATCH(u_watch_ab_bank1,   `AB_BANK1_MACRO,   `AB_BANK1_MACRO_NAME)
  `RESET_CUT_WATCH(u_watch_ab_bank2,   `AB_BANK2_MACRO,   `AB_BANK2_MACRO_NAME)
  `RESET_CUT_WATCH(u_watch_ba_profile, `BA_PROFILE_MACRO, `BA_PROFILE_MACRO_NAME)
  `RESET_CUT_WATCH(u_watch_ba_bank0,   `BA_BANK0_MACRO,   `BA_BANK0_MACRO_NAME)
  `RESET_CUT_WATCH(u_watch_ba_bank1,   `BA_BANK1_MACRO,   `BA_BANK1_MACRO_NAME)
  `RESET_CUT_WATCH(u_watch_ba_bank2,   `BA_BANK2_MACRO,   `BA_BANK2_MACRO_NAME)

  function automatic int sram_violations();
    return u_watch_ab_profile.violations + u_watch_ab_bank0.violations + u_watch_ab_bank1.violations
         + u_watch_ab_bank2.violations + u_watch_ba_profile.violations + u_watch_ba_bank0.violations
         + u_watch_ba_bank1.violations + u_watch_ba_bank2.violations;
  endfunction

  // ==========================================================================
  // Profile contents
  // ==========================================================================

  // Every entry of both profiles starts from a known word, set in the macro
  // models as if it had been written, and the bench keeps a copy.
  logic [31:0] profile_copy[2][512];

  function automatic logic [31:0] start_word(int direction, int entry);
    return 32'h5EED_0000 ^ (32'(entry) * 32'h9E37_79B1) ^ (direction == 0 ? 32'h0 : 32'hFFFF_0000);
  endfunction

  function automatic logic [31:0] profile_entry(int direction, int entry);
    return direction == 0 ? dut.`AB_PROFILE_MACRO .memory[entry] : dut.`BA_PROFILE_MACRO .memory[entry];
  endfunction

  initial begin
    for (int entry = 0; entry < 512; entry++) begin
      profile_copy[0][entry] = start_word(0, entry);
      profile_copy[1][entry] = start_word(1, entry);
      dut.`AB_PROFILE_MACRO .memory[entry] = profile_copy[0][entry];
      dut.`BA_PROFILE_MACRO .memory[entry] = profile_copy[1][entry];
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Signals change on the falling edge of core_clk in the high phase of
  // axi_clk. The slave's outputs are sampled at the rising edge of axi_clk,
  // before they move.
  bit axi_abort = 1'b0;

  task automatic axi_drive_point();
    @(negedge core_clk iff axi_clk === 1'b1);
  endtask

  function automatic void axi_drop();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready  = 1'b0;
    axil_rready  = 1'b0;
  endfunction

  // An axi reset aborts the access, which then has no response
  task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output int response, output logic [31:0] rdata);
    bit address_done;
    bit data_done;

    response = NO_RESPONSE;
    rdata    = 32'hx;
    axi_drive_point();
    if (axi_abort) begin
      return;
    end
    if (write) begin
      axil_awaddr  = address;
      axil_wdata   = data;
      axil_wstrb   = strobe;
      axil_awvalid = 1'b1;
      axil_wvalid  = 1'b1;
      axil_bready  = 1'b1;
    end else begin
      axil_araddr  = address;
      axil_arvalid = 1'b1;
      axil_rready  = 1'b1;
    end
    address_done = 1'b0;
    data_done    = !write;
    for (int cycle = 0; cycle < AXI_PATIENCE; cycle++) begin
      @(posedge axi_clk);
      if (axi_abort) begin
        break;
      end
      if (write) begin
        address_done |= axil_awvalid && axil_awready;
        data_done    |= axil_wvalid && axil_wready;
        if (axil_bvalid && axil_bready) begin
          response = int'(axil_bresp);
        end
      end else begin
        address_done |= axil_arvalid && axil_arready;
        if (axil_rvalid && axil_rready) begin
          response = int'(axil_rresp);
          rdata    = axil_rdata;
        end
      end
      @(negedge core_clk);
      if (address_done) begin
        axil_awvalid = 1'b0;
        axil_arvalid = 1'b0;
      end
      if (data_done) begin
        axil_wvalid = 1'b0;
      end
      if (response != NO_RESPONSE) begin
        break;
      end
    end
    axi_drop();
  endtask

  function automatic string response_name(int response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      DECERR:  return "DECERR";
      default: return "none";
    endcase
  endfunction

  // Accesses outside the cut expect OKAY
  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int          response;
    logic [31:0] rdata;

    axi_access(1'b1, address, data, strobe, response, rdata);
    if (response != OKAY) begin
      fail($sformatf("write of %08h to %04h answered %s", data, address, response_name(response)));
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    int response;

    axi_access(1'b0, address, 32'd0, 4'd0, response, data);
    if (response != OKAY) begin
      fail($sformatf("read of %04h answered %s", address, response_name(response)));
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  // A frame of 64 bytes, which is committed and sent, and one of 244 bytes,
  // which is dropped as oversize, leave counts in the counters that a write
  // at a mixed address could clear.
  task automatic send_frame(int words);
    for (int word = 0; word < words; word++) begin
      @(negedge core_clk);
      rx_tvalid = 1'b1;
      rx_tdata  = 32'hA500_0000 | 32'(word);
      rx_tkeep  = 4'hF;
      rx_tlast  = word == words - 1;
    end
    @(negedge core_clk);
    rx_tvalid = 1'b0;
    rx_tlast  = 1'b0;
    repeat (8) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void set_reset(int domain, logic value);
    case (domain)
      CORE:    core_rst_n = value;
      TS:      ts_rst_n   = value;
      default: axi_rst_n  = value;
    endcase
  endfunction

  task automatic wait_falling(int domain);
    case (domain)
      CORE:    @(negedge core_clk);
      TS:      @(negedge ts_clk);
      default: @(negedge axi_clk);
    endcase
  endtask

  task automatic wait_cycles(int domain, int cycles);
    repeat (cycles) begin
      case (domain)
        CORE:    @(posedge core_clk);
        TS:      @(posedge ts_clk);
        default: @(posedge axi_clk);
      endcase
    end
  endtask

  // The reset is held for its minimum length and released in the low phase
  // of its clock, away from the release stages' edges
  real released_at;

  task automatic cut_reset(int domain, real at);
    #(at - $realtime);
    set_reset(domain, 1'b0);
    if (domain == AXI) begin
      axi_abort = 1'b1;
    end
    #(MINIMUM_CYCLES * period[domain]);
    wait_falling(domain);
    set_reset(domain, 1'b1);
    released_at = $realtime;
    wait_cycles(domain, 3);
    axi_abort = 1'b0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  int          flows;
  logic [31:0] kept_value  [logic [15:0]];
  real         edge_offset [CASES];
  real         marker_delay[CASES];
  real         trial_shift [CASES];
  int          trials      [CASES];
  int          outcomes    [CASES][string];
  real         first_ns = -8.0;
  real         last_ns  = 4.0;
  real         step_ns  = 0.05;
  string       only     = "";
  int          swept    = 0;
  real         trial_start;
  real         trial_begin;

  // Registers that a cut access may reach at a mixed address, with the
  // values that they must keep
  function automatic void keep(logic [15:0] address, logic [31:0] value);
    kept_value[address] = value;
  endfunction

  task automatic check_kept(string label, inout string outcome);
    logic [31:0] data;

    foreach (kept_value[address]) begin
      read_register(address, data);
      if (data !== kept_value[address]) begin
        fail($sformatf("%s: %04h reads %08h, it held %08h", label, address, data, kept_value[address]));
        outcome = {outcome, $sformatf(", %04h changed", address)};
        kept_value[address] = data;
      end
    end
  endtask

  // The access before the cut one leaves its address and data in the held
  // registers, so that a mixed word shows.
  task automatic prepare(int kind);
    logic [31:0] data;

    case (kind)
      AXI_WRITE: begin
        write_register(FLOW_ASYM_1, OLD_WORD);
        write_register(FLOW_ASYM_0, OLD_WORD);
        read_register(RX_FRAMES, data);
      end
      AXI_TOD: begin
        write_register(TOD_LOAD_SEC_LO, OLD_WORD);
        read_register(TOD_CMD, data);
      end
      CORE_PROFILE: begin
        write_register(PROFILE + 16'(4 * NEW_ENTRY), OLD_ENTRY_WORD);
        profile_copy[0][NEW_ENTRY] = OLD_ENTRY_WORD;
        write_register(PROFILE + 16'(4 * OLD_ENTRY), OLD_ENTRY_WORD, OLD_MASK);
        for (int lane = 0; lane < 4; lane++) begin
          if (OLD_MASK[lane]) begin
            profile_copy[0][OLD_ENTRY][8*lane +: 8] = OLD_ENTRY_WORD[8*lane +: 8];
          end
        end
      end
      CORE_READ: begin
        write_register(FLOW_ASYM_1, READ_WORD);
      end
      default: begin
        write_register(TOD_LOAD_SEC_LO, OLD_WORD);
      end
    endcase
  endtask

  task automatic cut_access(int kind, output int response, output logic [31:0] rdata);
    case (kind)
      AXI_WRITE:    axi_access(1'b1, FLOW_ASYM_1, NEW_WORD, 4'hF, response, rdata);
      AXI_TOD:      axi_access(1'b1, TOD_LOAD_SEC_LO, NEW_WORD, 4'hF, response, rdata);
      CORE_PROFILE: axi_access(1'b1, PROFILE + 16'(4 * NEW_ENTRY), NEW_ENTRY_WORD, NEW_MASK, response, rdata);
      CORE_READ:    axi_access(1'b0, FLOW_ASYM_1, 32'd0, 4'd0, response, rdata);
      default:      axi_access(1'b0, TOD_LOAD_SEC_LO, 32'd0, 4'd0, response, rdata);
    endcase
  endtask

  // Whole or nothing, and the outcome named for the trial line. Without a
  // cut, only the whole access passes.
  task automatic check_outcome(int kind, bit cut, int response, logic [31:0] rdata, string label,
                               output string outcome);
    logic [31:0] data;
    logic [31:0] entry;
    logic [31:0] held;

    outcome = "";
    case (kind)
      AXI_WRITE: begin
        if (!cut && response != OKAY) begin
          fail($sformatf("%s: the write answered %s", label, response_name(response)));
        end
        read_register(FLOW_ASYM_1, data);
        outcome = data === NEW_WORD ? "written" : data === OLD_WORD ? "not written"
                                    : $sformatf("FLOW_ASYM 1 %08h", data);
        if (data !== NEW_WORD && !(cut && data === OLD_WORD)) begin
          fail($sformatf("%s: FLOW_ASYM of flow 1 reads %08h after a write of %08h over %08h", label, data, NEW_WORD,
                         OLD_WORD));
        end
        check_kept(label, outcome);
      end

      AXI_TOD: begin
        if (!cut && response != OKAY) begin
          fail($sformatf("%s: the ToD write answered %s", label, response_name(response)));
        end
        read_register(TOD_LOAD_SEC_LO, data);
        outcome = data === NEW_WORD ? "written" : data === OLD_WORD ? "not written"
                                    : $sformatf("TOD_LOAD_SEC_LO %08h", data);
        if (data !== NEW_WORD && !(cut && data === OLD_WORD)) begin
          fail($sformatf("%s: TOD_LOAD_SEC_LO reads %08h after a write of %08h over %08h", label, data, NEW_WORD,
                         OLD_WORD));
        end

        // The snapshot's seconds move only where a write reached TOD_CMD
        // with LOAD set
        write_register(TOD_CMD, 32'h2);
        check_kept(label, outcome);
      end

      CORE_PROFILE: begin
        entry   = profile_entry(0, NEW_ENTRY);
        held    = profile_copy[0][NEW_ENTRY];
        outcome = entry === NEW_ENTRY_WORD ? "written" : entry === held ? "not written"
                                           : $sformatf("entry %03h %08h", NEW_ENTRY, entry);
        if (response != OKAY && response != SLVERR) begin
          fail($sformatf("%s: the profile write answered %s", label, response_name(response)));
        end else if (entry !== NEW_ENTRY_WORD && !(cut && response == SLVERR && entry === held)) begin
          fail($sformatf("%s: profile entry %03h holds %08h after a write of %08h over %08h, answered %s", label,
                         NEW_ENTRY, entry, NEW_ENTRY_WORD, held, response_name(response)));
        end
        profile_copy[0][NEW_ENTRY] = entry;

        // Every other entry of both profiles is kept
        for (int direction = 0; direction < 2; direction++) begin
          for (int index = 0; index < 512; index++) begin
            if (profile_entry(direction, index) !== profile_copy[direction][index]) begin
              fail($sformatf("%s: profile entry %03h of %s holds %08h, it held %08h", label, index,
                             direction == 0 ? "AB" : "BA", profile_entry(direction, index),
                             profile_copy[direction][index]));
              outcome = {outcome, $sformatf(", %s entry %03h changed", direction == 0 ? "AB" : "BA", index)};
              profile_copy[direction][index] = profile_entry(direction, index);
            end
          end
        end

        // The register path reads what the macro holds
        read_register(PROFILE + 16'(4 * NEW_ENTRY), data);
        if (data !== profile_copy[0][NEW_ENTRY]) begin
          fail($sformatf("%s: profile entry %03h reads %08h, the macro holds %08h", label, NEW_ENTRY, data,
                         profile_copy[0][NEW_ENTRY]));
        end
      end

      CORE_READ: begin
        outcome = $sformatf("%s %08h", response_name(response), rdata);
        if (!(response == OKAY && rdata === READ_WORD) && !(cut && response == SLVERR && rdata === 32'd0)) begin
          fail($sformatf("%s: read of FLOW_ASYM of flow 1 (%08h) answered %s with %08h", label, READ_WORD,
                         response_name(response), rdata));
        end
      end

      // A ToD read that waits out the reset reads the reset value, 0, and
      // one that times out gets SLVERR
      default: begin
        outcome = $sformatf("%s %08h", response_name(response), rdata);
        if (!(response == OKAY && rdata === OLD_WORD) && !(cut && response == OKAY && rdata === 32'd0)
            && !(cut && response == SLVERR && rdata === 32'd0)) begin
          fail($sformatf("%s: read of TOD_LOAD_SEC_LO (%08h, reset value 0) answered %s with %08h", label, OLD_WORD,
                         response_name(response), rdata));
        end
      end
    endcase
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  // Every trial's cut access starts at the same point of the 640 ns pattern
  // of the three clocks, so that its loading edge lies at the same offset
  // from the start. A shift of whole axi_clk cycles moves the start against
  // ts_clk.
  task automatic align(real shift);
    real start;

    start = ($floor($realtime / PATTERN_NS) + 1.0) * PATTERN_NS + shift;
    #(start - $realtime);
    trial_start = $realtime;
  endtask

  task automatic trial(int kind, int number, bit cut, real offset);
    int          response;
    logic [31:0] rdata;
    string       label;
    string       outcome;
    real         reset_at;
    real         loading_edge;
    int          domain;

    domain      = case_domain[kind];
    label       = cut ? $sformatf("%s %0d at %0.3f ns", case_name[kind], number, offset)
                      : $sformatf("%s calibration", case_name[kind]);
    trial_begin = $realtime;
    prepare(kind);
    align(trial_shift[kind]);
    arm_marker(kind);
    loading_edge = trial_start + edge_offset[kind];
    reset_at     = loading_edge + offset;
    fork
      cut_access(kind, response, rdata);
      if (cut) begin
        cut_reset(domain, reset_at);
      end
    join
    marker_armed[kind] = 1'b0;
    wait_cycles(AXI, SETTLE_CYCLES);

    if (cut && marker_time[kind] >= 0.0 && marker_edge[kind] < loading_edge - 0.001) begin
      fail($sformatf("%s: transfer loaded at %0d ps, before the calibrated edge at %0d ps", label,
                     picoseconds(marker_edge[kind]), picoseconds(loading_edge)));
    end
    check_outcome(kind, cut, response, rdata, label, outcome);
    if (cut) begin
      outcomes[kind][outcome]++;
      trials[kind]++;
      $display("cut %-12s %4d %7.3f ns | reset %s at %0d ps, released at %0d ps, edge %0d ps | trial %0d-%0d ps | %s",
               case_name[kind], number, offset, domain_name[domain], picoseconds(reset_at), picoseconds(released_at),
               picoseconds(loading_edge), picoseconds(trial_begin), picoseconds($realtime), outcome);
    end
  endtask

  // A trial without a reset finds the loading edge
  task automatic calibrate(int kind);
    trial(kind, 0, 1'b0, 0.0);
    if (marker_time[kind] < 0.0) begin
      fail($sformatf("%s calibration: %s never rose", case_name[kind], marker_name[kind]));
      edge_offset[kind] = 0.0;
      return;
    end
    edge_offset[kind]  = marker_edge[kind] - trial_start;
    marker_delay[kind] = marker_time[kind] - marker_edge[kind];
    $display("calibration %s: loading edge at %0d ps, %0.3f ns into the trial, %s rose %0.3f ns after the %s port edge",
             case_name[kind], picoseconds(marker_edge[kind]), edge_offset[kind], marker_name[kind], marker_delay[kind],
             domain_name[case_domain[kind]]);
  endtask

  // axi port edges lie at CORE_HALF_NS and every axi_clk period after it
  function automatic real next_axi_edge(real after);
    return CORE_HALF_NS + period[AXI] * $ceil((after - CORE_HALF_NS) / period[AXI]);
  endfunction

  // The ToD read's start moves against ts_clk so that the next axi port edge
  // after the loading edge reaches the acknowledge synchronizer while the
  // acknowledge of a cut read is high, where some start does. The clock
  // latencies come from the markers, each of which adds a clock-to-output
  // delay. Where no start does, as when the acknowledge rises an edge after
  // the access, a cut read's data never reach the AXI side, and its trials
  // check the read that follows the reset.
  task automatic calibrate_tod_read();
    real gap;
    real low;
    real high;
    real middle;
    real best_gap;
    real best_shift;

    low        = marker_delay[TS_TOD] - marker_delay[AXI_TOD] + ACK_MARGIN_NS;
    high       = marker_delay[TS_TOD] - marker_delay[AXI_TOD] + period[TS] - ACK_MARGIN_NS;
    middle     = (low + high) / 2.0;
    best_gap   = 1.0e9;
    best_shift = 0.0;
    for (int shift = 0; shift < TS_SHIFTS; shift++) begin
      trial_shift[TS_TOD] = shift * period[AXI];
      calibrate(TS_TOD);
      gap = next_axi_edge(marker_edge[TS_TOD]) - marker_edge[TS_TOD];
      $display("calibration ts_tod: start shifted %0.1f ns, next axi port edge %0.3f ns after the loading edge, wanted %0.3f to %0.3f ns",
               trial_shift[TS_TOD], gap, low, high);
      if ((gap > middle ? gap - middle : middle - gap) < (best_gap > middle ? best_gap - middle : middle - best_gap)) begin
        best_gap   = gap;
        best_shift = trial_shift[TS_TOD];
      end
    end
    trial_shift[TS_TOD] = best_shift;
    if (best_gap >= low && best_gap <= high) begin
      $display("calibration ts_tod: start shifted %0.1f ns, a cut read's acknowledge reaches the AXI side", best_shift);
    end else begin
      $display("calibration ts_tod: a cut read's acknowledge reaches the AXI side at no start, the nearest axi port edge %0.3f ns after the loading edge",
               best_gap);
    end
    calibrate(TS_TOD);
  endtask

  // +case=NAME sweeps that case alone, for the bad inputs
  task automatic sweep(int kind);
    int count;

    if (only != "" && only != case_name[kind]) begin
      $display("window %s: not swept, +case=%s", case_name[kind], only);
      return;
    end
    swept++;
    count = int'($floor((last_ns - first_ns) / step_ns + 0.5)) + 1;
    $display("window %s: %s reset from %0.3f ns to %0.3f ns of the %s port edge that loads the transfer, every %0.3f ns, %0d instants",
             case_name[kind], domain_name[case_domain[kind]], first_ns, last_ns, domain_name[case_domain[kind]],
             step_ns, count);
    for (int number = 0; number < count; number++) begin
      trial(kind, number, 1'b1, first_ns + number * step_ns);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    string       summary;
    int          total;

    void'($value$plusargs("first_ns=%f", first_ns));
    void'($value$plusargs("last_ns=%f", last_ns));
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("case=%s", only));
    foreach (trial_shift[kind]) begin
      trial_shift[kind] = 0.0;
    end

    // Power-up
    repeat (MINIMUM_CYCLES + 2) @(posedge axi_clk);
    #3.0;
    ts_rst_n   = 1'b1;
    axi_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge axi_clk);
    #3.0;
    watching = 1'b1;
    $display("watching from %0d ps", picoseconds($realtime));

    read_register(PARAMS, data);
    flows = int'(data[3:0]);
    $display("FLOWS %0d", flows);
    send_frame(16);
    send_frame(61);
    wait_cycles(CORE, 200);

    // Register write cut by an axi reset, with the core registers at the
    // addresses that it can reach mixed
    write_register(FLOW_ASYM_0, OLD_WORD);
    keep(RX_FRAMES, 32'd1);
    keep(RX_DROP_OVERSIZE, 32'd1);
    keep(TX_FRAMES, 32'd1);
    keep(FLOW_ASYM_0, OLD_WORD);
    if (flows > 2) begin
      write_register(FLOW_MODE_2, MODE_2_WORD);
      write_register(FLOW_BASE_2, BASE_2_WORD);
      keep(FLOW_MODE_2, MODE_2_WORD);
      keep(FLOW_BASE_2, BASE_2_WORD);
    end
    check_kept("start", summary);
    calibrate(AXI_WRITE);
    sweep(AXI_WRITE);

    // ToD write cut by an axi reset, with the ToD registers and the seconds
    kept_value.delete();
    write_register(TOD_LOAD_SEC_HI, SEC_HI_WORD);
    write_register(TOD_CMD, 32'h2);
    keep(TOD_CTRL, 32'd0);
    keep(TOD_INCR, INCR_RESET);
    keep(TOD_LOAD_SEC_HI, SEC_HI_WORD);
    keep(TOD_SNAP_SEC_LO, 32'd0);
    calibrate(AXI_TOD);
    sweep(AXI_TOD);

    // ToD read cut by a ts reset
    kept_value.delete();
    calibrate_tod_read();
    sweep(TS_TOD);

    // Profile write and register read cut by a core reset
    calibrate(CORE_PROFILE);
    sweep(CORE_PROFILE);
    calibrate(CORE_READ);
    sweep(CORE_READ);

    // ========================================================================
    // Summary
    // ========================================================================

    $display("");
    total = 0;
    for (int kind = 0; kind < CASES; kind++) begin
      summary = "";
      foreach (outcomes[kind][outcome]) begin
        summary = {summary, summary == "" ? "" : "; ", $sformatf("%0d %s", outcomes[kind][outcome], outcome)};
      end
      $display("%-12s %4d trials: %s", case_name[kind], trials[kind], summary);
      total += trials[kind];
    end
    $display("SRAM pin window violations: %0d", sram_violations());
    $display("");
    if (swept == 0) begin
      fail($sformatf("no case swept, +case=%s", only));
    end
    if (failures == 0) begin
      $display("PASS reset cut: %0d cases, %0d trials, resets from %0.3f to %0.3f ns of each loading edge every %0.3f ns",
               swept, total, first_ns, last_ns, step_ns);
    end else begin
      $display("FAIL reset cut: %0d failures in %0d trials, the first: %s", failures, total, first_failure);
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Setup window of one macro's input pins
// ----------------------------------------------------------------------------

module sram_watch #(
  parameter string NAME = ""
) (
  input logic        watching,
  input logic        clk0,
  input logic        csb0,
  input logic        web0,
  input logic [3:0]  wmask0,
  input logic [8:0]  addr0,
  input logic [31:0] din0,
  input logic        clk1,
  input logic        csb1,
  input logic [8:0]  addr1
);

  // Setup and hold of every input pin at its clock, from the Liberty
  // sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib. The hold is negative,
  // so the window closes 56 ps before the edge and a pin may change after
  // that. +sram_setup_ns= widens the window for a bad input of the check.
  localparam real HOLD_NS = -0.056;

  real   setup_ns    = 0.103;
  int    violations  = 0;
  real   changed [7] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9, -1.0e9, -1.0e9, -1.0e9};
  string pin_name[7] = '{"csb0", "web0", "wmask0", "addr0", "din0", "csb1", "addr1"};

  initial begin
    void'($value$plusargs("sram_setup_ns=%f", setup_ns));
  end

  function automatic void report(string message);
    violations++;
    reset_cut_tb.fail({NAME, ": ", message});
  endfunction

  always @(csb0)   changed[0] = $realtime;
  always @(web0)   changed[1] = $realtime;
  always @(wmask0) changed[2] = $realtime;
  always @(addr0)  changed[3] = $realtime;
  always @(din0)   changed[4] = $realtime;
  always @(csb1)   changed[5] = $realtime;
  always @(addr1)  changed[6] = $realtime;

  // At an edge where the port is selected, or its select moved inside the
  // window, no pin may have moved inside the window, and none may be unknown
  function automatic void clock_edge(int port, logic selected);
    int  first_pin;
    int  last_pin;
    real since;

    first_pin = port == 0 ? 0 : 5;
    last_pin  = port == 0 ? 4 : 6;
    if (!watching || (selected !== 1'b1 && $realtime - changed[first_pin] > setup_ns)) begin
      return;
    end
    for (int pin = first_pin; pin <= last_pin; pin++) begin
      since = $realtime - changed[pin];
      if (since <= setup_ns && since >= -HOLD_NS) begin
        report($sformatf("%s changed %0.3f ns before the clk%0d edge at %0d ps", pin_name[pin], since, port,
                         longint'($realtime * 1000.0)));
      end
    end
    if (port == 0 && selected === 1'b1
        && ($isunknown(web0) || $isunknown(addr0) || (web0 === 1'b0 && ($isunknown(wmask0) || $isunknown(din0))))) begin
      report($sformatf("unknown pins at the clk0 edge at %0d ps", longint'($realtime * 1000.0)));
    end
    if (port == 1 && selected === 1'b1 && $isunknown(addr1)) begin
      report($sformatf("unknown addr1 at the clk1 edge at %0d ps", longint'($realtime * 1000.0)));
    end
  endfunction

  always @(posedge clk0) clock_edge(0, csb0 === 1'b0);
  always @(posedge clk1) clock_edge(1, csb1 === 1'b0);

endmodule
