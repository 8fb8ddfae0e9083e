// ----------------------------------------------------------------------------
// wrap_tb.sv : release compare across the wrap of the core time value
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module wrap_tb;

  import pdv_model_pkg::*;
  import pdv_frame_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 12.8;
  localparam real TS_PHASE_NS    = 2.1;
  localparam real LIMIT_NS       = 25.0;
  localparam int  AXI_PATIENCE   = 100;
  localparam int  REPORTED       = 30;
  localparam int  END_CYCLES     = 700;

  localparam longint unsigned UNITS_PER_NS = 64'd65536;
  localparam longint unsigned CYCLE_UNITS  = 64'd838861;

  // Every step of the time base is a whole number of 10 ns ticks. With
  // (delay + 96) mod 10 = 5 ns, the values of now nearest the wrap lie 8 ns
  // before it and 2 ns after it, whatever the pattern of steps, so a target
  // 3 ns before the wrap lies above the last value of now before it.
  localparam int unsigned LAST_STEP_DELAY_NS  = 4999;
  localparam int unsigned LAST_STEP_MARGIN_NS = 3;

  // global, time base and direction registers
  localparam bit [15:0] REG_PARAMS   = 16'h0004;
  localparam bit [15:0] REG_REVISION = 16'h000C;
  localparam bit [15:0] TB_STATUS    = 16'h0208;
  localparam bit [15:0] RX_FRAMES    = 16'h0000;
  localparam bit [15:0] FLOW_MATCH   = 16'h0048;
  localparam bit [15:0] FLOW_TYPES   = 16'h004C;
  localparam bit [15:0] DG_QUEUED    = 16'h0100;
  localparam bit [15:0] FLOW_MODE    = 16'h0120;
  localparam bit [15:0] FLOW_BASE    = 16'h0124;
  localparam bit [15:0] FLOW_LENGTH  = 16'h0128;
  localparam bit [15:0] BUF_USED     = 16'h0200;
  localparam bit [15:0] TX_FRAMES    = 16'h0300;
  localparam bit [15:0] FLOW_ASYM    = 16'h0340;
  localparam bit [15:0] PROFILE      = 16'h0800;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic axi_clk    = 1'b0;
  logic ts_clk     = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ts_rst_n   = 1'b0;
  logic axi_rst_n  = 1'b0;
  logic [7:0] scan_out;

  // axi_clk changes in the step of each core_clk rise, so their rising edges
  // coincide with no delta between them
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      if (core_clk) axi_clk = ~axi_clk;
    end
  end

  initial begin
    #(TS_PHASE_NS);
    forever #5.0 ts_clk = ~ts_clk;
  end

  logic [31:0] rx_tdata  [2] = '{32'h0, 32'h0};
  logic [3:0]  rx_tkeep  [2] = '{4'h0, 4'h0};
  logic        rx_tlast  [2] = '{1'b0, 1'b0};
  logic        rx_tvalid [2] = '{1'b0, 1'b0};
  logic        rx_tready [2];
  logic [31:0] tx_tdata  [2];
  logic [3:0]  tx_tkeep  [2];
  logic        tx_tlast  [2];
  logic        tx_tuser  [2];
  logic        tx_tvalid [2];

  logic [15:0] axil_awaddr  = 16'h0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata   = 32'h0;
  logic [3:0]  axil_wstrb   = 4'h0;
  logic        axil_wvalid  = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready  = 1'b0;
  logic [15:0] axil_araddr  = 16'h0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready  = 1'b0;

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
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .a_rx_tdata   (rx_tdata[0]),
    .a_rx_tkeep   (rx_tkeep[0]),
    .a_rx_tlast   (rx_tlast[0]),
    .a_rx_tuser   (1'b0),
    .a_rx_tvalid  (rx_tvalid[0]),
    .a_rx_tready  (rx_tready[0]),
    .a_tx_tdata   (tx_tdata[0]),
    .a_tx_tkeep   (tx_tkeep[0]),
    .a_tx_tlast   (tx_tlast[0]),
    .a_tx_tuser   (tx_tuser[0]),
    .a_tx_tvalid  (tx_tvalid[0]),
    .a_tx_tready  (1'b1),
    .b_rx_tdata   (rx_tdata[1]),
    .b_rx_tkeep   (rx_tkeep[1]),
    .b_rx_tlast   (rx_tlast[1]),
    .b_rx_tuser   (1'b0),
    .b_rx_tvalid  (rx_tvalid[1]),
    .b_rx_tready  (rx_tready[1]),
    .b_tx_tdata   (tx_tdata[1]),
    .b_tx_tkeep   (tx_tkeep[1]),
    .b_tx_tlast   (tx_tlast[1]),
    .b_tx_tuser   (tx_tuser[1]),
    .b_tx_tvalid  (tx_tvalid[1]),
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
  // Time registers
  // ==========================================================================

  // The bench moves the core time by one shift, the same for the time base
  // and every copy of it, so that each copy still equals the time base its
  // lag earlier and every increment pipeline is left as it is. Each
  // accumulator's successors (middle_next, top_next) are set from its new
  // value. Stamps and targets of frames in the block are not moved, so the
  // shift is made while none waits for release.
`ifdef NETLIST
  // A flat netlist keeps the register names of the RTL on its flops. The
  // include, generated from the netlist, forces the D pin of every flop of
  // these registers to its own next value plus the shift for one rising edge.
  `include "time_registers.svh"
`else
  localparam int TIME_REGISTERS = 9;

  string time_register_name [TIME_REGISTERS] = '{
    "u_timebase.u_accumulator.now", "u_ab.u_parser.u_time.now", "u_ab.u_rewriter.u_time.now", "u_ab.now_q",
    "u_ab.u_delay.stamp_time_q", "u_ba.u_parser.u_time.now", "u_ba.u_rewriter.u_time.now", "u_ba.now_q",
    "u_ba.u_delay.stamp_time_q"};
  int    time_register_lag  [TIME_REGISTERS] = '{0, 1, 1, 1, 2, 1, 1, 1, 2};

  function automatic logic [63:0] time_register(int index);
    case (index)
      0:       return dut.u_timebase.u_accumulator.now;
      1:       return dut.u_ab.u_parser.u_time.now;
      2:       return dut.u_ab.u_rewriter.u_time.now;
      3:       return dut.u_ab.now_q;
      4:       return dut.u_ab.u_delay.stamp_time_q;
      5:       return dut.u_ba.u_parser.u_time.now;
      6:       return dut.u_ba.u_rewriter.u_time.now;
      7:       return dut.u_ba.now_q;
      8:       return dut.u_ba.u_delay.stamp_time_q;
      default: return 'x;
    endcase
  endfunction

  function automatic logic [63:0] time_base_next();
    return dut.u_timebase.u_accumulator.now + 64'(dut.u_timebase.increment);
  endfunction

  logic [63:0] shifted [TIME_REGISTERS];

  // On the RTL each register is deposited between two rising edges with its
  // present value plus the shift, so it takes its next value plus the shift
  // at the following edge.
  task automatic shift_time(logic [63:0] shift);
    for (int r = 0; r < TIME_REGISTERS; r++) shifted[r] = time_register(r) + shift;

    force dut.u_timebase.u_accumulator.now         = shifted[0];
    force dut.u_timebase.u_accumulator.middle_next = shifted[0][48:34] + 15'd1;
    force dut.u_timebase.u_accumulator.top_next    = shifted[0][63:49] + 15'd1;
    force dut.u_ab.u_parser.u_time.now             = shifted[1];
    force dut.u_ab.u_parser.u_time.middle_next     = shifted[1][48:34] + 15'd1;
    force dut.u_ab.u_parser.u_time.top_next        = shifted[1][63:49] + 15'd1;
    force dut.u_ab.u_rewriter.u_time.now           = shifted[2];
    force dut.u_ab.u_rewriter.u_time.middle_next   = shifted[2][48:34] + 15'd1;
    force dut.u_ab.u_rewriter.u_time.top_next      = shifted[2][63:49] + 15'd1;
    force dut.u_ab.now_q                           = shifted[3];
    force dut.u_ab.u_delay.stamp_time_q            = shifted[4];
    force dut.u_ba.u_parser.u_time.now             = shifted[5];
    force dut.u_ba.u_parser.u_time.middle_next     = shifted[5][48:34] + 15'd1;
    force dut.u_ba.u_parser.u_time.top_next        = shifted[5][63:49] + 15'd1;
    force dut.u_ba.u_rewriter.u_time.now           = shifted[6];
    force dut.u_ba.u_rewriter.u_time.middle_next   = shifted[6][48:34] + 15'd1;
    force dut.u_ba.u_rewriter.u_time.top_next      = shifted[6][63:49] + 15'd1;
    force dut.u_ba.now_q                           = shifted[7];
    force dut.u_ba.u_delay.stamp_time_q            = shifted[8];

    release dut.u_timebase.u_accumulator.now;
    release dut.u_timebase.u_accumulator.middle_next;
    release dut.u_timebase.u_accumulator.top_next;
    release dut.u_ab.u_parser.u_time.now;
    release dut.u_ab.u_parser.u_time.middle_next;
    release dut.u_ab.u_parser.u_time.top_next;
    release dut.u_ab.u_rewriter.u_time.now;
    release dut.u_ab.u_rewriter.u_time.middle_next;
    release dut.u_ab.u_rewriter.u_time.top_next;
    release dut.u_ab.now_q;
    release dut.u_ab.u_delay.stamp_time_q;
    release dut.u_ba.u_parser.u_time.now;
    release dut.u_ba.u_parser.u_time.middle_next;
    release dut.u_ba.u_parser.u_time.top_next;
    release dut.u_ba.u_rewriter.u_time.now;
    release dut.u_ba.u_rewriter.u_time.middle_next;
    release dut.u_ba.u_rewriter.u_time.top_next;
    release dut.u_ba.now_q;
    release dut.u_ba.u_delay.stamp_time_q;
  endtask

  task automatic shift_time_end();
  endtask
`endif

  // ==========================================================================
  // Failures
  // ==========================================================================

  int    failures = 0;
  string first_failure;

  function automatic void fail(string message);
    if (failures < REPORTED) $error("%s", message);
    if (failures == 0) first_failure = message;
    failures++;
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Time line
  // ==========================================================================

  // cycle is the number of the coming rising edge of core_clk. time_seen[k]
  // is the time base after edge k. A stamp or release compare at cycle c
  // reads the time base of edge c - 2, as the parser and the delay generator
  // take it through their copies.
  longint          cycle        = 0;
  longint          core_release = -1;
  logic [63:0]     time_seen    [longint];
  longint          shift_cycle  = -1;
  longint unsigned shift_to;
  longint unsigned shift_by;
  longint          wrap_edge    = -1;
  int              copy_errors  = 0;

  function automatic longint unsigned now_at(longint c);
    if (!time_seen.exists(c - 2)) begin
      fail($sformatf("setup: no time base recorded for edge %0d", c - 2));
      return 0;
    end
    return time_seen[c - 2];
  endfunction

  function automatic real units_ns(longint signed units);
    return real'(units) / 65536.0;
  endfunction

  // Every copy must equal the time base its lag earlier, across the shift
  // and the wrap alike.
  function automatic void check_copies(longint last_edge);
    for (int r = 1; r < TIME_REGISTERS; r++) begin
      longint      from = last_edge - time_register_lag[r];
      logic [63:0] seen = time_register(r);
      if (from < core_release + 1 || !time_seen.exists(from)) continue;
      if (seen !== time_seen[from]) begin
        copy_errors++;
        if (copy_errors <= 4)
          fail($sformatf("copy: %s is %h after edge %0d, the time base was %h after edge %0d",
                         time_register_name[r], seen, last_edge, time_seen[from], from));
      end
    end
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  class frame_record;
    string           name;
    int              direction;
    frame_t          bytes;
    parse_t          parse;
    int              flow;
    longint          start_cycle;
    longint          rx_first;
    longint          rx_last;
    int unsigned     delay;
    longint unsigned target;
    bit              received;
    bit              sent;
    longint          tx_first;
  endclass

  frame_record     records       [$];
  frame_record     rx_queue      [2][$];
  frame_record     rx_current    [2];
  int              rx_word       [2];
  int unsigned     next_serial   = 1;

  pdv_delay_model  delay_model   [2];
  flow_rule_t      rules         [2][8];
  int              asymmetry     [2][8];
  int              flow_count    = 0;

  // tx side, by direction (tx port B carries AB)
  bit              tx_open       [2];
  frame_t          tx_bytes      [2];
  longint          tx_first      [2];
  longint          prev_tx_last  [2] = '{-1000, -1000};

  // figures
  real             delay_error_max      = 0.0;
  real             correction_error_max = 0.0;
  int              on_time              = 0;
  int              corrections          = 0;

  function automatic string direction_name(int direction);
    return direction ? "BA" : "AB";
  endfunction

  function automatic string tag(frame_record record);
    return $sformatf("%s frame %s (flow %0d, delay %0d ns)", direction_name(record.direction), record.name,
                     record.flow, record.delay);
  endfunction

  function automatic frame_record plan_frame(string name, int direction, kind_t kind, int length, int message_type,
                                             longint last_cycle);
    frame_record record = new();
    frame_spec_t spec   = default_spec(kind, 0, length, next_serial++);
    spec.message_type   = message_type;
    spec.cf             = 64'h0000_0123_4560_0000 + 64'(spec.serial);
    record.name         = name;
    record.direction    = direction;
    record.bytes        = build_frame(spec);
    record.parse        = parse_frame(record.bytes);
    record.start_cycle  = last_cycle - (length + 3) / 4 + 1;
    records.push_back(record);
    rx_queue[direction].push_back(record);
    return record;
  endfunction

  // ==========================================================================
  // rx ports
  // ==========================================================================

  // A frame starts exactly at its planned cycle, since the shift of the time
  // and the place of each target against the wrap depend on it.
  function automatic void drive_rx(int port);
    frame_record record;
    int          words;
    if (rx_current[port] == null && rx_queue[port].size() > 0 && rx_queue[port][0].start_cycle <= cycle) begin
      record = rx_queue[port].pop_front();
      if (record.start_cycle < cycle)
        fail($sformatf("setup: %s planned to start at cycle %0d, started at %0d", record.name, record.start_cycle,
                       cycle));
      rx_current[port] = record;
      rx_word[port]    = 0;
      record.rx_first  = cycle;
    end
    if (rx_current[port] == null) begin
      rx_tvalid[port] = 1'b0;
      rx_tlast[port]  = 1'b0;
      rx_tkeep[port]  = 4'h0;
      rx_tdata[port]  = 32'h0;
      return;
    end
    record = rx_current[port];
    words  = (record.bytes.size() + 3) / 4;
    for (int i = 0; i < 4; i++) begin
      int index = 4 * rx_word[port] + i;
      rx_tdata[port][8*i +: 8] = (index < record.bytes.size()) ? record.bytes[index] : 8'h00;
      rx_tkeep[port][i]        = index < record.bytes.size();
    end
    rx_tvalid[port] = 1'b1;
    rx_tlast[port]  = rx_word[port] == words - 1;
    if (rx_word[port] == words - 1) begin
      record.rx_last   = cycle;
      rx_current[port] = null;
      commit(record);
    end else begin
      rx_word[port]++;
    end
  endfunction

  // The delay is drawn in arrival order within the direction, as the block
  // draws it at the commit.
  function automatic void commit(frame_record record);
    int d = record.direction;
    record.flow     = match_flow(record.parse, rules[d], flow_count);
    record.delay    = delay_model[d].next_delay(record.flow);
    record.target   = release_target(now_at(record.rx_last), record.delay);
    record.received = 1;
    if (delay_model[d].used_unknown) fail({tag(record), " drew an unprogrammed profile entry: setup fault"});
  endfunction

  // ==========================================================================
  // tx ports
  // ==========================================================================

  // First cycle, from the commit on, at which the model's compare holds
  // against the recorded time, searched up to cycle limit; -1 if none.
  function automatic longint eligible_cycle(frame_record record, longint limit);
    for (longint c = record.rx_last + COMMIT_CYCLES; c <= limit; c++)
      if (target_reached(now_at(c), record.target)) return c;
    return -1;
  endfunction

  function automatic void watch_tx(int port);
    int direction = 1 - port;
    if (tx_tvalid[port] !== 1'b1) return;
    if (!tx_open[direction]) begin
      tx_open[direction]  = 1;
      tx_first[direction] = cycle;
      tx_bytes[direction].delete();
    end
    for (int i = 0; i < 4; i++) if (tx_tkeep[port][i]) tx_bytes[direction].push_back(tx_tdata[port][8*i +: 8]);
    if (tx_tlast[port] === 1'b1) begin
      tx_open[direction] = 0;
      score(direction, tx_bytes[direction], tx_first[direction]);
      prev_tx_last[direction] = cycle;
    end
  endfunction

  function automatic void score(int direction, frame_t seen, longint first);
    frame_record     record = null;
    longint          eligible;
    bit              clear;
    real             applied;
    real             error_ns;
    longint unsigned seen_cf;
    longint unsigned residence;
    longint unsigned expected_residence;
    frame_t          expected;

    foreach (records[i])
      if (records[i].direction == direction && records[i].received && !records[i].sent
          && serial_of(records[i].bytes) == serial_of(seen)) record = records[i];
    if (record == null) begin
      fail($sformatf("tx %s: a frame with no match, serial field %08h", direction_name(direction), serial_of(seen)));
      return;
    end
    record.sent     = 1;
    record.tx_first = first;

    // order within the flow
    foreach (records[i])
      if (records[i] != record && records[i].direction == direction && records[i].flow == record.flow
          && records[i].received && !records[i].sent && records[i].rx_last < record.rx_last)
        fail($sformatf("order: %s left ahead of frame %s of its flow", tag(record), records[i].name));

    // release against the model's compare on the recorded time
    applied  = real'(first - record.rx_last - LATENCY_CYCLES) * CORE_PERIOD_NS;
    error_ns = applied - real'(record.delay);
    eligible = eligible_cycle(record, first - RELEASE_CYCLES);
    note($sformatf("tx %s: last rx word at cycle %0d, eligible at %0d by the model, first tx word at %0d, delay applied as %0.1f ns",
                   tag(record), record.rx_last, eligible, first, applied));
    if (eligible < 0) begin
      longint signed ahead = longint'(record.target - now_at(first - RELEASE_CYCLES));
      fail($sformatf("early release: %s left at cycle %0d, %0.1f ns before its target (delay applied as %0.1f ns)",
                     tag(record), first, units_ns(ahead), applied));
    end else begin
      clear = prev_tx_last[direction] < eligible;
      if (clear && first != eligible + RELEASE_CYCLES)
        fail($sformatf("release: %s with nothing ahead has its first word at cycle %0d, expected %0d", tag(record),
                       first, eligible + RELEASE_CYCLES));
      if (clear && (error_ns > LIMIT_NS || error_ns < -LIMIT_NS))
        fail($sformatf("delay: %s applied as %0.1f ns with nothing ahead", tag(record), applied));
      if (clear) begin
        on_time++;
        if (error_ns < 0.0) error_ns = -error_ns;
        if (error_ns > delay_error_max) delay_error_max = error_ns;
      end
    end

    // correctionField: the residence from first word to first word
    seen_cf = record.parse.cf;
    if (record.parse.encap != ENCAP_OTHER && record.parse.event_message) begin
      seen_cf            = wide_at(seen, record.parse.cf_offset);
      residence          = seen_cf - record.parse.cf - longint'(longint'(asymmetry[direction][record.flow]) <<< 16);
      expected_residence = now_at(first) - now_at(record.rx_first);
      error_ns           = units_ns(longint'(residence)) - real'(first - record.rx_first) * CORE_PERIOD_NS;
      if (residence != expected_residence)
        fail($sformatf("correction: %s carries a residence of %0.4f ns, the time line gives %0.4f ns", tag(record),
                       units_ns(longint'(residence)), units_ns(longint'(expected_residence))));
      if (error_ns > LIMIT_NS || error_ns < -LIMIT_NS)
        fail($sformatf("correction: %s is off by %0.1f ns", tag(record), error_ns));
      if (error_ns < 0.0) error_ns = -error_ns;
      if (error_ns > correction_error_max) correction_error_max = error_ns;
      corrections++;
    end

    expected = rewrite_frame(record.bytes, record.parse, seen_cf);
    if (expected.size() != seen.size())
      fail($sformatf("bytes: %s has %0d bytes, expected %0d", tag(record), seen.size(), expected.size()));
    else
      foreach (expected[i])
        if (expected[i] != seen[i]) begin
          fail($sformatf("bytes: %s has %02h at byte %0d, expected %02h", tag(record), seen[i], i, expected[i]));
          break;
        end
  endfunction

  // ==========================================================================
  // Core cycle
  // ==========================================================================

  // Ports are driven and sampled on the falling edge of core_clk, for the
  // rising edge that follows. The time base is recorded first.
  always @(negedge core_clk) begin
    if (cycle == shift_cycle) shift_time_end();
    if (core_rst_n === 1'b1) begin
      time_seen[cycle] = time_register(0);
      if (time_seen.exists(cycle - 1) && time_seen[cycle] < time_seen[cycle - 1] && wrap_edge < 0)
        wrap_edge = cycle;
      check_copies(cycle);
    end
    cycle++;

    if (cycle == shift_cycle) begin
      shift_by = shift_to - time_base_next();
      shift_time(shift_by);
      // the history moves with the time, so that the copies still compare
      for (longint k = cycle - 3; k < cycle; k++) if (time_seen.exists(k)) time_seen[k] += shift_by;
    end

    for (int p = 0; p < 2; p++) drive_rx(p);
    for (int p = 0; p < 2; p++) watch_tx(p);
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Driven and sampled half way through the axi_clk high phase
  task automatic axi_tick();
    @(negedge core_clk iff axi_clk === 1'b1);
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit address_done = 0;
    bit data_done    = 0;
    bit done         = 0;
    int waited       = 0;
    axi_tick();
    axil_awaddr  = address;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_bready  = 1'b1;
    while (!done && waited < AXI_PATIENCE) begin
      bit aw_fire = axil_awvalid && axil_awready;
      bit w_fire  = axil_wvalid && axil_wready;
      bit b_fire  = axil_bvalid && axil_bready;
      if (b_fire && axil_bresp != 2'b00) fail($sformatf("write of %04h answered %b", address, axil_bresp));
      axi_tick();
      waited++;
      if (aw_fire) axil_awvalid = 1'b0;
      if (w_fire)  axil_wvalid  = 1'b0;
      if (b_fire) begin
        axil_bready = 1'b0;
        done        = 1;
      end
    end
    if (!done) fail($sformatf("write of %04h: no response", address));
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit done   = 0;
    int waited = 0;
    data = 32'h0;
    axi_tick();
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    axil_rready  = 1'b1;
    while (!done && waited < AXI_PATIENCE) begin
      bit ar_fire = axil_arvalid && axil_arready;
      bit r_fire  = axil_rvalid && axil_rready;
      if (r_fire) begin
        data = axil_rdata;
        if (axil_rresp != 2'b00) fail($sformatf("read of %04h answered %b", address, axil_rresp));
      end
      axi_tick();
      waited++;
      if (ar_fire) axil_arvalid = 1'b0;
      if (r_fire) begin
        axil_rready = 1'b0;
        done        = 1;
      end
    end
    if (!done) fail($sformatf("read of %04h: no response", address));
    axil_arvalid = 1'b0;
    axil_rready  = 1'b0;
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %0d, expected %0d", what, data, expected));
  endtask

  // ==========================================================================
  // Setup
  // ==========================================================================

  function automatic bit [15:0] block(int direction);
    return direction ? 16'h2000 : 16'h1000;
  endfunction

  // Flow 1 takes L2 Sync and Follow_Up frames with a delay sequence; UDP
  // frames stay on flow 0.
  task automatic configure(int direction, int unsigned delays [$], int asymmetry_ns [2]);
    bit [15:0] base = block(direction);
    foreach (delays[i]) begin
      reg_write(base + PROFILE + 16'(4 * i), delays[i]);
      delay_model[direction].write_profile(i, delays[i], 4'hF);
    end
    reg_write(base + FLOW_BASE, 0);
    reg_write(base + FLOW_LENGTH, delays.size());
    reg_write(base + FLOW_MODE, 1);
    delay_model[direction].base[1]   = 0;
    delay_model[direction].length[1] = delays.size();
    delay_model[direction].write_mode(1, 1);
    for (int f = 0; f < 2; f++) begin
      reg_write(base + FLOW_ASYM + 16'(4 * f), asymmetry_ns[f]);
      asymmetry[direction][f] = asymmetry_ns[f];
    end
    reg_write(base + FLOW_TYPES, 32'h0000_0101);
    reg_write(base + FLOW_MATCH, 32'h0000_0003);
    rules[direction][1].match = 32'h0000_0003;
    rules[direction][1].types = 32'h0000_0101;
  endtask

  task automatic power_up();
    repeat (10) @(posedge ts_clk);
    #1;
    ts_rst_n = 1'b1;
    repeat (10) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n   = 1'b1;
    core_release = cycle;
    repeat (24) @(negedge core_clk);
    reg_write(TB_STATUS, 32'h1);
  endtask

  // Known values of the model's release compare
  function automatic void check_model();
    if (!target_reached(64'd7, 64'd7)) fail("model: a target is not reached at its own value");
    if (!target_reached(64'd5, -64'd3)) fail("model: a target before the wrap is not reached after it");
    if (target_reached(-64'd3, 64'd5)) fail("model: a target after the wrap is reached before it");
    if (target_reached(64'h7FFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF))
      fail("model: a target 2^63 units ahead is taken as reached");
    if (release_target(-(64'd100 << 16), 4) != 64'd0) fail("model: release target across the wrap");
  endfunction

  // ==========================================================================
  // Scenario
  // ==========================================================================

  // Frame B1 on flow 1 of BA is the frame whose target lies in the last step
  // before the wrap. The time is shifted at the edge of its stamp, two
  // cycles before its last word, so that its stamp is exactly the value
  // set. Its first word is stamped before the shift, so B1 is a Follow_Up,
  // which carries no correction. The other frames are placed against the
  // wrap, at cycle wrap:
  //
  //   AB flow 1  A1 target 3 us before the wrap, A2 target 0.5 us beyond
  //              it, A3 target before it but queued behind A2, A4 after it
  //   BA flow 1  B1 last step, B2 target 0.3 us beyond the wrap, B3 after it
  //   flow 0     UDP Sync frames whose residence spans the wrap
  task automatic run_scenario();
    int unsigned     ab_delays [$] = '{1000, 3000, 1000, 500};
    int unsigned     ba_delays [$] = '{LAST_STEP_DELAY_NS, 500, 2000};
    longint unsigned last_step_target;
    longint          b1_last;
    longint          wrap;
    frame_record     b1;

    configure(0, ab_delays, '{-40, 150});
    configure(1, ba_delays, '{30, -200});
    wait_cycles(20);

    last_step_target = -(64'(LAST_STEP_MARGIN_NS) * UNITS_PER_NS);
    shift_to         = last_step_target - (64'(LAST_STEP_DELAY_NS) << 16) - RELEASE_OFFSET;
    b1_last          = cycle + 40;
    shift_cycle      = b1_last - 2;
    wrap             = shift_cycle + 2 + longint'((-shift_to) / CYCLE_UNITS);

    b1 = plan_frame("B1", 1, KIND_PTP_L2, 64, 8, b1_last);
    void'(plan_frame("B0a", 1, KIND_PTP_IPV4, 100, 0, wrap - 60));
    void'(plan_frame("B2", 1, KIND_PTP_L2, 90, 0, wrap - 10));
    void'(plan_frame("B0b", 1, KIND_PTP_IPV4, 100, 0, wrap + 100));
    void'(plan_frame("B3", 1, KIND_PTP_L2, 90, 0, wrap + 160));
    void'(plan_frame("A1", 0, KIND_PTP_L2, 90, 0, wrap - 330));
    void'(plan_frame("A2", 0, KIND_PTP_L2, 90, 0, wrap - 200));
    void'(plan_frame("A3", 0, KIND_PTP_L2, 90, 0, wrap - 100));
    void'(plan_frame("A0a", 0, KIND_PTP_IPV4, 100, 0, wrap - 6));
    void'(plan_frame("A0b", 0, KIND_PTP_IPV4, 100, 0, wrap + 90));
    void'(plan_frame("A4", 0, KIND_PTP_L2, 90, 0, wrap + 150));
    note($sformatf("time shifted at cycle %0d to %h, the wrap expected near cycle %0d", shift_cycle, shift_to, wrap));

    while (cycle < wrap + END_CYCLES && !(all_sent() && cycle > wrap + 400)) wait_cycles(1);

    if (time_seen.exists(shift_cycle) && time_seen[shift_cycle] != shift_to)
      fail($sformatf("setup: the time base reads %h after the shift, expected %h", time_seen[shift_cycle], shift_to));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit all_sent();
    foreach (records[i]) if (!records[i].sent) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Conclusion
  // ==========================================================================

  int beyond_wrap = 0;
  int last_step   = 0;

  // Each frame's target is placed against the recorded wrap: the scenario
  // must hold a target beyond the wrap committed before it, and a target
  // above the last value of now before the wrap.
  function automatic void classify();
    longint unsigned last_before;
    if (wrap_edge < 0) begin
      fail("setup: the time base did not wrap");
      return;
    end
    last_before = time_seen[wrap_edge - 1];
    note($sformatf("the time base wraps at edge %0d, from %h to %h", wrap_edge, last_before, time_seen[wrap_edge]));
    foreach (records[i]) begin
      frame_record     record = records[i];
      longint unsigned stamp;
      if (!record.received || record.flow == 0) continue;
      stamp = now_at(record.rx_last);
      if (record.rx_last - 2 >= wrap_edge) continue;
      if (record.target < stamp) begin
        beyond_wrap++;
        note($sformatf("%s: target %0.1f ns beyond the wrap", tag(record), units_ns(longint'(record.target))));
      end else if (record.target > last_before) begin
        last_step++;
        note($sformatf("%s: target %0.1f ns before the wrap, %0.1f ns above the last value of now before it",
                       tag(record), units_ns(longint'(-record.target)), units_ns(longint'(record.target - last_before))));
      end
    end
    if (beyond_wrap == 0) fail("setup: no frame has its target beyond the wrap");
    if (last_step == 0) fail("setup: no frame has its target in the last step before the wrap");
  endfunction

  // Frames still held at the end stalled; each flow's stall is reported
  // once, from its first frame that was due.
  function automatic void report_stalls();
    for (int d = 0; d < 2; d++)
      for (int f = 0; f < 8; f++) begin
        int          held  = 0;
        frame_record first = null;
        foreach (records[i])
          if (records[i].received && !records[i].sent && records[i].direction == d && records[i].flow == f) begin
            held++;
            if (first == null) first = records[i];
          end
        if (held > 0) begin
          longint due = eligible_cycle(first, cycle);
          if (due < 0)
            fail($sformatf("stall: %s flow %0d, %0d frames not sent, the first (%s) not yet due by the model",
                           direction_name(d), f, held, first.name));
          else
            fail($sformatf("stall: %s flow %0d stopped at %s, due on tx at cycle %0d: %0d frames not sent by the end, %0d cycles (%0.1f ns) later",
                           direction_name(d), f, tag(first), due + RELEASE_CYCLES, held, cycle - due - RELEASE_CYCLES,
                           real'(cycle - due - RELEASE_CYCLES) * CORE_PERIOD_NS));
        end
      end
    foreach (records[i])
      if (!records[i].received) fail($sformatf("setup: %s was never received", records[i].name));
  endfunction

  task automatic check_counters();
    for (int d = 0; d < 2; d++) begin
      int committed = 0;
      int sent      = 0;
      foreach (records[i]) if (records[i].direction == d) begin
        committed += records[i].received;
        sent      += records[i].sent;
      end
      reg_expect(block(d) + RX_FRAMES, committed, {direction_name(d), " RX_FRAMES"});
      reg_expect(block(d) + TX_FRAMES, sent, {direction_name(d), " TX_FRAMES"});
      reg_expect(block(d) + DG_QUEUED, committed - sent, {direction_name(d), " DG_QUEUED"});
      reg_expect(block(d) + BUF_USED, committed - sent, {direction_name(d), " BUF_USED"});
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    bit [31:0] data;
    for (int d = 0; d < 2; d++) begin
      delay_model[d] = new();
      for (int f = 0; f < 8; f++) begin
        rules[d][f].match = 0;
        rules[d][f].types = 0;
        asymmetry[d][f]   = 0;
      end
    end
    check_model();
    power_up();

    reg_read(REG_PARAMS, data);
    flow_count = int'(data[3:0]);
    if (flow_count < 2 || flow_count > 6) begin
      fail($sformatf("PARAMS reads %08h, a flow count outside 2 to 6", data));
      flow_count = 2;
    end
    reg_read(REG_REVISION, data);
    note($sformatf("REVISION reads %0d", data));

    run_scenario();
    classify();
    report_stalls();
    check_counters();

    note($sformatf("%0d frames on time with nothing ahead, delay error at most %0.1f ns", on_time, delay_error_max));
    note($sformatf("%0d corrections, error at most %0.1f ns", corrections, correction_error_max));
    if (failures == 0)
      $display("PASS wrap: %0d frames, %0d targets beyond the wrap and %0d in the last step before it, delay error at most %0.1f ns, correction error at most %0.1f ns",
               records.size(), beyond_wrap, last_step, delay_error_max, correction_error_max);
    else
      $display("FAIL wrap: %0d failures, the first: %s", failures, first_failure);
    $finish;
  end

  // a run that hangs ends with a verdict
  initial begin
    #(200_000.0);
    fail("time-out: the run did not end within 200 us");
    $display("FAIL wrap: %0d failures, the first: %s", failures, first_failure);
    $finish;
  end

endmodule
