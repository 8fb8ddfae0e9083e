// ----------------------------------------------------------------------------
// inkster_pdv_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module inkster_pdv_tb;

  import pdv_model_pkg::*;
  import pdv_frame_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD_NS   = 12.8;
  localparam real TS_PHASE_NS      = 2.1;
  localparam int  AXI_PATIENCE     = 400;
  localparam int  ERROR_LIMIT      = 40;
  localparam real LIMIT_NS         = 25.0;

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;
  localparam bit [1:0] NO_ANSWER = 2'b01;

  // global, ToD and time base registers
  localparam bit [15:0] REG_ID           = 16'h0000;
  localparam bit [15:0] REG_PARAMS       = 16'h0004;
  localparam bit [15:0] REG_SCRATCH      = 16'h0008;
  localparam bit [15:0] REG_REVISION     = 16'h000C;
  localparam bit [15:0] TOD_CTRL         = 16'h0100;
  localparam bit [15:0] TOD_INCR         = 16'h0104;
  localparam bit [15:0] TOD_LOAD_SEC_HI  = 16'h0108;
  localparam bit [15:0] TOD_LOAD_SEC_LO  = 16'h010C;
  localparam bit [15:0] TOD_LOAD_NS      = 16'h0110;
  localparam bit [15:0] TOD_CMD          = 16'h0114;
  localparam bit [15:0] TOD_SNAP_SEC_HI  = 16'h0118;
  localparam bit [15:0] TOD_SNAP_SEC_LO  = 16'h011C;
  localparam bit [15:0] TOD_SNAP_NS      = 16'h0120;
  localparam bit [15:0] TOD_SNAP_FRAC    = 16'h0124;
  localparam bit [15:0] TB_TICK_INCR     = 16'h0200;
  localparam bit [15:0] TB_CYCLE_INCR    = 16'h0204;
  localparam bit [15:0] TB_STATUS        = 16'h0208;
  localparam bit [15:0] TB_NOW_LO        = 16'h020C;
  localparam bit [15:0] TB_NOW_HI        = 16'h0210;

  // direction block offsets
  localparam bit [15:0] RX_FRAMES        = 16'h0000;
  localparam bit [15:0] RX_DROP_OVERSIZE = 16'h0004;
  localparam bit [15:0] RX_DROP_ERROR    = 16'h0008;
  localparam bit [15:0] FLOW_RULES       = 16'h0040;
  localparam bit [15:0] DG_QUEUED        = 16'h0100;
  localparam bit [15:0] FLOW_CONFIG      = 16'h0100;
  localparam bit [15:0] BUF_USED         = 16'h0200;
  localparam bit [15:0] RX_DROP_FULL     = 16'h0204;
  localparam bit [15:0] TX_FRAMES        = 16'h0300;
  localparam bit [15:0] LATENCY          = 16'h0304;
  localparam bit [15:0] FLOW_ASYM        = 16'h0340;
  localparam bit [15:0] PROFILE          = 16'h0800;

  // frame record states
  localparam int RECEIVING = 0;
  localparam int WAITING   = 1;
  localparam int SENT      = 2;
  localparam int DROPPED   = 3;

  // admission at the first word, from the slots that can be in use
  localparam int ADMIT_MUST   = 0;
  localparam int ADMIT_EITHER = 1;
  localparam int ADMIT_NEVER  = 2;

  localparam int CAUSE_NONE     = 0;
  localparam int CAUSE_OVERSIZE = 1;
  localparam int CAUSE_ERROR    = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic axi_clk    = 1'b0;
  logic ts_clk     = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ts_rst_n   = 1'b0;
  logic axi_rst_n  = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  bit   ts_clock_run = 1'b1;

  // axi_clk toggles in the same step as each core_clk rise, so their rising
  // edges coincide without a delta between them
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      if (core_clk) axi_clk = ~axi_clk;
    end
  end

  // ts_clk is offset by a phase that never lands on a core_clk edge
  initial begin
    #(TS_PHASE_NS);
    forever begin
      #5.0;
      if (ts_clock_run || ts_clk) ts_clk = ~ts_clk;
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [31:0] rx_tdata  [2];
  logic [3:0]  rx_tkeep  [2];
  logic        rx_tlast  [2];
  logic        rx_tuser  [2];
  logic        rx_tvalid [2];
  logic        rx_tready [2];
  logic [31:0] tx_tdata  [2];
  logic [3:0]  tx_tkeep  [2];
  logic        tx_tlast  [2];
  logic        tx_tuser  [2];
  logic        tx_tvalid [2];
  logic        tx_tready [2];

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

  logic        tref_pps  = 1'b0;
  logic        tref_load = 1'b0;

  initial begin
    for (int p = 0; p < 2; p++) begin
      rx_tdata[p]  = 32'h0;
      rx_tkeep[p]  = 4'h0;
      rx_tlast[p]  = 1'b0;
      rx_tuser[p]  = 1'b0;
      rx_tvalid[p] = 1'b0;
      tx_tready[p] = 1'b1;
    end
  end

  inkster_pdv dut (
    .core_clk     (core_clk),
    .ts_clk       (ts_clk),
    .axi_clk      (axi_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .ts_rst_n     (ts_rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .a_rx_tdata   (rx_tdata[0]),
    .a_rx_tkeep   (rx_tkeep[0]),
    .a_rx_tlast   (rx_tlast[0]),
    .a_rx_tuser   (rx_tuser[0]),
    .a_rx_tvalid  (rx_tvalid[0]),
    .a_rx_tready  (rx_tready[0]),
    .a_tx_tdata   (tx_tdata[0]),
    .a_tx_tkeep   (tx_tkeep[0]),
    .a_tx_tlast   (tx_tlast[0]),
    .a_tx_tuser   (tx_tuser[0]),
    .a_tx_tvalid  (tx_tvalid[0]),
    .a_tx_tready  (tx_tready[0]),
    .b_rx_tdata   (rx_tdata[1]),
    .b_rx_tkeep   (rx_tkeep[1]),
    .b_rx_tlast   (rx_tlast[1]),
    .b_rx_tuser   (rx_tuser[1]),
    .b_rx_tvalid  (rx_tvalid[1]),
    .b_rx_tready  (rx_tready[1]),
    .b_tx_tdata   (tx_tdata[1]),
    .b_tx_tkeep   (tx_tkeep[1]),
    .b_tx_tlast   (tx_tlast[1]),
    .b_tx_tuser   (tx_tuser[1]),
    .b_tx_tvalid  (tx_tvalid[1]),
    .b_tx_tready  (tx_tready[1]),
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
    .tref_pps     (tref_pps),
    .tref_load    (tref_load)
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string  test_name     = "workload";
  int     errors        = 0;
  longint cycle         = 0;
  longint watchdog      = 0;
  bit     finished      = 1'b0;
  longint core_release  = 0;
  bit     checks_armed  = 1'b0;
  int     flow_count    = 0;

  function automatic string port_name(int port);
    return port ? "B" : "A";
  endfunction

  function automatic string direction_name(int direction);
    return direction ? "BA" : "AB";
  endfunction

  function automatic string response_name(bit [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      DECERR:  return "DECERR";
      default: return "no answer";
    endcase
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL (%0d errors in run %s)", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
  endfunction

  bit verbose = 1'b0;

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Reference model state, per direction
  // ==========================================================================

  pdv_delay_model delay_model [2];
  flow_rule_t     rules       [2][8];
  int             asymmetry   [2][8];

  // time base windows in which ts_clk or its reset upset the nominal rate
  longint disturb_from [$];
  longint disturb_to   [$];

  function automatic void disturb_begin();
    disturb_from.push_back(cycle);
    disturb_to.push_back(-1);
  endfunction

  function automatic void disturb_end();
    if (disturb_to.size() > 0 && disturb_to[disturb_to.size() - 1] < 0)
      disturb_to[disturb_to.size() - 1] = cycle;
  endfunction

  // Settling margin after a disturbance: the synchronizer and the first
  // normal tick steps.
  function automatic bit disturbed_between(longint from, longint to);
    for (int i = 0; i < disturb_from.size(); i++) begin
      if (disturb_from[i] <= to && (disturb_to[i] < 0 || disturb_to[i] + 40 >= from)) return 1;
    end
    return 0;
  endfunction

  // The time base starts from its reference sample after a core reset, and
  // frames within the settling margin of that are held to the limits only.
  function automatic void time_base_restart();
    disturb_begin();
    disturb_end();
  endfunction

  function automatic void reset_model_registers();
    for (int d = 0; d < 2; d++) begin
      delay_model[d].reset();
      for (int f = 0; f < 8; f++) begin
        rules[d][f].match = 0;
        rules[d][f].types = 0;
        asymmetry[d][f]   = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class frame_record;
    int unsigned serial;
    int          direction;
    frame_t      bytes;
    bit          tuser;
    parse_t      parse;
    int          flow;
    int          cause;
    int          admission;
    int          state;
    longint      rx_first;
    longint      rx_last;
    longint      tx_first;
    longint      tx_last;
    longint      drop_cycle;
    bit          optional;
    bit          tx_started;
    int          words_sent;
    int unsigned least_delay;
    int unsigned most_delay;
  endclass

  frame_record active  [2][$];
  int          retired [int unsigned];

  int     expect_rx_frames [2];
  int     expect_oversize  [2];
  int     expect_error     [2];
  int     expect_full      [2];
  int     expect_tx_frames [2];
  bit     counters_exact   [2];
  longint words_in         [2];
  longint words_out        [2];
  longint prev_tx_last     [2];
  longint ready_low_last   [2];
  longint tx_active_last   = 0;

  // figures
  int  latency_max         = -1;
  int  latency_low  [4];
  int  latency_high [4];
  real delay_error_max     = 0.0;
  int  delay_samples       = 0;
  real correction_max      = 0.0;
  int  correction_samples  = 0;
  int  frames_scored       = 0;
  int  flow_frames  [2][8];

  function automatic void clear_expectations(int direction);
    expect_rx_frames[direction] = 0;
    expect_oversize[direction]  = 0;
    expect_error[direction]     = 0;
    expect_full[direction]      = 0;
    expect_tx_frames[direction] = 0;
    counters_exact[direction]   = 1;
  endfunction

  function automatic void retire(frame_record record);
    retired[record.serial] = record.state;
  endfunction

  function automatic void cleanup(int direction);
    for (int i = active[direction].size() - 1; i >= 0; i--) begin
      frame_record record = active[direction][i];
      bit done = 0;
      if (record.state == SENT && cycle > record.tx_last + 8)                             done = 1;
      if (record.state == DROPPED && record.cause != CAUSE_NONE && cycle > record.drop_cycle + 8) done = 1;
      if (record.state == DROPPED && record.cause == CAUSE_NONE)                      done = 1;
      if (done) begin
        retire(record);
        active[direction].delete(i);
      end
    end
  endfunction

  // The slot rule at a frame's first word: with fewer than 24 frames held,
  // counting those that finished in the last 8 cycles, it must be taken; with
  // 24 held that each have more than 8 words still to send, it must be
  // dropped. A frame whose sending has begun but is not yet identified on tx
  // is allowed two words sent.
  function automatic int admission_now(int direction);
    int held     = 0;
    int sure     = 0;
    int recent   = 0;
    bit all_long = 1;
    cleanup(direction);
    for (int i = 0; i < active[direction].size(); i++) begin
      frame_record record = active[direction][i];
      int          words  = (record.bytes.size() + 3) / 4;
      if (record.admission == ADMIT_NEVER) continue;
      case (record.state)
        RECEIVING, WAITING: begin
          held++;
          if (record.admission == ADMIT_MUST || record.tx_started) sure++;
          if (record.state == RECEIVING) words = MAX_BYTES / 4;
          if (record.tx_started ? (words - record.words_sent <= 8) : (words <= 10)) all_long = 0;
        end
        SENT: begin
          if (cycle <= record.tx_last + 8) recent++;
        end
        DROPPED: begin
          if (record.cause != CAUSE_NONE && cycle <= record.drop_cycle + 8) recent++;
        end
        default: ;
      endcase
    end
    if (held + recent < SLOTS) return ADMIT_MUST;
    if (sure >= SLOTS && all_long) return ADMIT_NEVER;
    return ADMIT_EITHER;
  endfunction

  function automatic frame_record open_record(int direction, bit optional);
    frame_record record = new();
    record.optional  = optional;
    record.direction = direction;
    record.state     = RECEIVING;
    record.rx_first  = cycle;
    record.admission  = admission_now(direction);
    record.cause      = CAUSE_NONE;
    record.tx_started = 0;
    record.words_sent = 0;
    active[direction].push_back(record);
    return record;
  endfunction

  function automatic void forget_record(frame_record record);
    int direction = record.direction;
    for (int i = 0; i < active[direction].size(); i++) begin
      if (active[direction][i] == record) begin
        active[direction].delete(i);
        return;
      end
    end
  endfunction

  function automatic void close_record(frame_record record, frame_t bytes, bit tuser);
    int direction = record.direction;
    int length    = bytes.size();
    record.bytes   = bytes;
    record.serial  = serial_of(bytes);
    record.tuser   = tuser;
    record.rx_last = cycle;
    record.parse   = parse_frame(bytes);
    record.flow    = match_flow(record.parse, rules[direction], flow_count);
    if (length > MAX_BYTES)                  record.cause = CAUSE_OVERSIZE;
    else if (tuser || length < MIN_BYTES)    record.cause = CAUSE_ERROR;
    record.drop_cycle = (record.cause == CAUSE_OVERSIZE) ? record.rx_first + MAX_BYTES / 4 : cycle;
    record.least_delay = delay_model[direction].smallest_delay(record.flow);
    record.most_delay  = delay_model[direction].largest_delay(record.flow);

    if (verbose)
      note($sformatf("rx %s frame %0d: flow %0d, %0d bytes, admission %0d, cycles %0d-%0d", direction_name(direction),
                     record.serial, record.flow, length, record.admission, record.rx_first, cycle));
    if (record.admission == ADMIT_NEVER) begin
      record.state = DROPPED;
      expect_full[direction]++;
    end else if (record.cause != CAUSE_NONE) begin
      record.state = DROPPED;
      if (record.admission == ADMIT_EITHER || record.optional) counters_exact[direction] = 0;
      else if (record.cause == CAUSE_OVERSIZE)       expect_oversize[direction]++;
      else                                           expect_error[direction]++;
    end else begin
      record.state = WAITING;
      if (record.admission == ADMIT_MUST && !record.optional) expect_rx_frames[direction]++;
    end
  endfunction

  function automatic void first_difference(frame_t expected, frame_t seen, output int index);
    index = -1;
    for (int i = 0; i < expected.size() && i < seen.size(); i++) begin
      if (expected[i] != seen[i]) begin
        index = i;
        return;
      end
    end
    if (expected.size() != seen.size()) index = (expected.size() < seen.size()) ? expected.size() : seen.size();
  endfunction

  function automatic void score_frame(int direction, frame_t seen, longint first, longint last);
    int unsigned     serial = serial_of(seen);
    frame_record     record = null;
    int              position = -1;
    int unsigned     delay;
    int              earliest;
    int              latest;
    bit              clear;
    bit              disturbed;
    real             applied;
    real             error_ns;
    frame_t          expected;
    longint unsigned seen_cf;
    longint unsigned residence;
    longint unsigned expected_low;
    longint unsigned expected_high;
    int              ticks_low;
    int              ticks_high;
    real             residence_ns;
    real             true_ns;
    int              index;
    string           tag;

    expect_tx_frames[direction]++;
    frames_scored++;
    for (int i = 0; i < active[direction].size(); i++) begin
      if (active[direction][i].serial == serial && active[direction][i].state != RECEIVING) begin
        record   = active[direction][i];
        position = i;
        break;
      end
    end
    if (record == null) begin
      if (retired.exists(serial))
        fail($sformatf("tx %s: frame %0d left again or after it was dropped (length %0d)",
                       port_name(1 - direction), serial, seen.size()));
      else
        fail($sformatf("tx %s: frame with no match (serial field %08h, length %0d, bytes 0-3 %02h %02h %02h %02h)",
                       port_name(1 - direction), serial, seen.size(), byte_at(seen, 0), byte_at(seen, 1),
                       byte_at(seen, 2), byte_at(seen, 3)));
      return;
    end
    tag = $sformatf("%s frame %0d (flow %0d, %0d bytes)", direction_name(direction), serial, record.flow,
                    record.bytes.size());
    if (verbose) note($sformatf("tx %s: cycles %0d-%0d", tag, first, last));

    // frames that must never leave
    if (record.state == SENT) begin
      fail({tag, " left twice"});
      return;
    end
    if (record.cause == CAUSE_OVERSIZE) fail({tag, " was oversize and must have been dropped"});
    if (record.cause == CAUSE_ERROR)    fail({tag, " had tuser set or was a runt and must have been dropped"});
    if (record.admission == ADMIT_NEVER) fail({tag, " arrived with every slot in use and must have been dropped"});
    if (record.state == DROPPED) begin
      fail({tag, " left after a later frame of its flow (taken as dropped)"});
      return;
    end

    // order within the flow; an undecided frame passed over was dropped
    for (int i = 0; i < position; i++) begin
      frame_record other = active[direction][i];
      if (other.flow != record.flow || other.state != WAITING) continue;
      if (other.admission == ADMIT_EITHER || other.optional) begin
        other.state = DROPPED;
        if (!other.optional) expect_full[direction]++;
        if (verbose) note($sformatf("%s frame %0d taken as dropped for want of a slot", direction_name(direction), other.serial));
        continue;
      end
      fail($sformatf("%s left ahead of frame %0d of the same flow", tag, other.serial));
      other.state = DROPPED;
    end
    if (record.admission == ADMIT_EITHER || record.optional) expect_rx_frames[direction]++;
    record.state    = SENT;
    record.tx_first = first;
    record.tx_last  = last;
    flow_frames[direction][record.flow]++;

    // applied delay
    delay = delay_model[direction].next_delay(record.flow);
    if (delay_model[direction].used_unknown) begin
      fail({tag, " drew an unprogrammed profile entry: testbench setup fault"});
      delay_model[direction].used_unknown = 0;
    end
    eligible_window(delay, earliest, latest);
    disturbed = disturbed_between(record.rx_first, first);
    clear     = prev_tx_last[direction] < record.rx_last + earliest
             && ready_low_last[direction] < record.rx_last + earliest;
    applied   = real'(first - record.rx_last - LATENCY_CYCLES) * CORE_PERIOD_NS;
    error_ns  = applied - real'(delay);
    if (clear && !disturbed) begin
      if (first < record.rx_last + earliest + RELEASE_CYCLES || first > record.rx_last + latest + RELEASE_CYCLES)
        fail($sformatf("%s: delay %0d ns, nothing ahead, first word %0d cycles after the last rx word, expected %0d to %0d",
                       tag, delay, first - record.rx_last, earliest + RELEASE_CYCLES, latest + RELEASE_CYCLES));
    end
    if (clear && (error_ns > LIMIT_NS || error_ns < -LIMIT_NS))
      fail($sformatf("%s: delay %0d ns applied as %0.1f ns with nothing ahead", tag, delay, applied));
    if (!clear && error_ns < -LIMIT_NS)
      fail($sformatf("%s: delay %0d ns applied as %0.1f ns, early", tag, delay, applied));
    if (!clear && !disturbed && record.rx_last + latest + RELEASE_CYCLES <= prev_tx_last[direction]
        && ready_low_last[direction] < prev_tx_last[direction] && first > prev_tx_last[direction] + 5)
      fail($sformatf("%s: eligible by cycle %0d, first word %0d cycles after the previous frame's last word",
                     tag, record.rx_last + latest, first - prev_tx_last[direction]));
    if (clear) begin
      if (error_ns < 0.0) error_ns = -error_ns;
      if (error_ns > delay_error_max) delay_error_max = error_ns;
      delay_samples++;
      if (delay == 0) begin
        int latency = int'(first - record.rx_last) - COMMIT_CYCLES;
        int encap   = int'(record.parse.encap);
        if (latency > latency_max) latency_max = latency;
        if (latency_low[encap] < 0 || latency < latency_low[encap])  latency_low[encap]  = latency;
        if (latency > latency_high[encap])                           latency_high[encap] = latency;
      end
    end

    // correctionField
    seen_cf = record.parse.cf;
    if (record.parse.encap != ENCAP_OTHER && record.parse.event_message) begin
      seen_cf   = wide_at(seen, record.parse.cf_offset);
      residence = seen_cf - record.parse.cf - longint'(longint'(asymmetry[direction][record.flow]) <<< 16);
      ticks_in_window(int'(first - record.rx_first), ticks_low, ticks_high);
      expected_low  = longint'(ticks_low)  * TICK_INCR_RESET;
      expected_high = longint'(ticks_high) * TICK_INCR_RESET;
      residence_ns  = real'(longint'(residence)) / 65536.0;
      true_ns       = real'(first - record.rx_first) * CORE_PERIOD_NS;
      error_ns      = residence_ns - true_ns;
      if (!disturbed && residence != expected_low && residence != expected_high)
        fail($sformatf("%s: residence written as %0.4f ns, expected %0d or %0d ticks for %0.1f ns",
                       tag, residence_ns, ticks_low, ticks_high, true_ns));
      if (error_ns > LIMIT_NS || error_ns < -LIMIT_NS)
        fail($sformatf("%s: correction error %0.1f ns (residence %0.1f ns over %0.1f ns, first rx word %0d cycles after the core reset release)",
                       tag, error_ns, residence_ns, true_ns, record.rx_first - core_release));
      if (error_ns < 0.0) error_ns = -error_ns;
      if (error_ns > correction_max) correction_max = error_ns;
      correction_samples++;
    end

    // bytes
    expected = rewrite_frame(record.bytes, record.parse, seen_cf);
    first_difference(expected, seen, index);
    if (index >= 0) begin
      if (expected.size() != seen.size())
        fail($sformatf("%s: %0d bytes sent, expected %0d", tag, seen.size(), expected.size()));
      else
        fail($sformatf("%s: byte %0d is %02h, expected %02h (cf at %0d, checksum at %0d)", tag, index,
                       seen[index], expected[index], record.parse.cf_offset, record.parse.checksum_offset));
    end else if (record.parse.patch_checksum && udp_checksum_valid(record.bytes, record.parse)
                 && !udp_checksum_valid(seen, record.parse)) begin
      fail({tag, ": UDP checksum after the patch does not verify"});
    end
  endfunction

  // ==========================================================================
  // MAC transmitters into the rx ports
  // ==========================================================================

  class rx_item;
    frame_t frame;
    int     tuser_word;
    int     gap;
    longint start_cycle;
  endclass

  rx_item rx_queue   [2][$];
  rx_item rx_current [2];
  int     rx_word    [2];
  int     rx_idle    [2];
  int     rx_carry   [2];
  int     rx_previous_length [2];
  int unsigned next_serial = 1;

  // Gap after the previous frame as a 2.5GbE MAC leaves it: 12 bytes of
  // inter-frame gap and 8 of preamble, with the deficit carried over.
  function automatic int line_rate_gap(int port, int length);
    int pad  = (4 - rx_previous_length[port] % 4) % 4;
    int owed = 20 - pad + rx_carry[port];
    int gap  = owed / 4;
    rx_carry[port]           = owed - 4 * gap;
    rx_previous_length[port] = length;
    return gap;
  endfunction

  function automatic void push_frame(int port, frame_t frame, int tuser_word = -1, int gap = -1,
                                     longint start_cycle = 0);
    rx_item item = new();
    item.frame       = frame;
    item.tuser_word  = tuser_word;
    item.gap         = (gap < 0) ? line_rate_gap(port, frame.size()) : gap;
    item.start_cycle = start_cycle;
    if (gap >= 0) begin
      rx_carry[port]           = 0;
      rx_previous_length[port] = frame.size();
    end
    rx_queue[port].push_back(item);
  endfunction

  function automatic bit rx_busy(int port);
    return rx_queue[port].size() > 0 || rx_word[port] >= 0;
  endfunction

  function automatic void drive_rx(int port);
    rx_item    item;
    int        words;
    int        word;
    bit [31:0] data;
    bit [3:0]  keep;
    if (rx_word[port] < 0 && rx_queue[port].size() > 0) begin
      item = rx_queue[port][0];
      if (rx_idle[port] >= item.gap && cycle >= item.start_cycle) begin
        rx_current[port] = rx_queue[port].pop_front();
        rx_word[port]    = 0;
      end
    end
    if (rx_word[port] >= 0) begin
      item  = rx_current[port];
      words = (item.frame.size() + 3) / 4;
      word  = rx_word[port];
      data  = $urandom;
      keep  = 4'h0;
      for (int i = 0; i < 4; i++) begin
        if (4 * word + i < item.frame.size()) begin
          data[8*i +: 8] = item.frame[4 * word + i];
          keep[i]        = 1'b1;
        end
      end
      rx_tdata[port]  = data;
      rx_tkeep[port]  = keep;
      rx_tlast[port]  = (word == words - 1);
      rx_tuser[port]  = (word == item.tuser_word);
      rx_tvalid[port] = 1'b1;
      if (word == words - 1) begin
        rx_word[port] = -1;
        rx_idle[port] = 0;
      end else begin
        rx_word[port]++;
      end
    end else begin
      rx_tdata[port]  = $urandom;
      rx_tkeep[port]  = 4'($urandom);
      rx_tlast[port]  = 1'($urandom);
      rx_tuser[port]  = 1'($urandom);
      rx_tvalid[port] = 1'b0;
      rx_idle[port]++;
    end
  endfunction

  // ==========================================================================
  // rx monitors
  // ==========================================================================

  bit          rx_armed     [2];
  bit          rx_idle_low  [2];
  bit          rx_ready_was [2];
  bit          wire_open    [2];
  bit          wire_intact  [2];
  bit          wire_tuser   [2];
  frame_t      wire_bytes   [2];
  frame_record wire_record  [2];
  int          frames_cut   [2];

  function automatic void watch_rx(int port);
    int direction = port;
    bit valid     = rx_tvalid[port];
    bit ready     = rx_tready[port];

    if (checks_armed && !core_rst_n && ready)
      fail($sformatf("rx %s: tready high while core_rst_n is low", port_name(port)));
    if (checks_armed && core_rst_n && !test_mode && !ready && cycle > core_release + 3)
      fail($sformatf("rx %s: tready low at edge %0d after core_rst_n rose, expected high from edge 4", port_name(port),
                     cycle - core_release));
    if (checks_armed && core_rst_n && !test_mode && ready && cycle <= core_release + 3)
      fail($sformatf("rx %s: tready high at edge %0d after core_rst_n rose, expected low until edge 4", port_name(port),
                     cycle - core_release));
    if (valid && ready) words_in[direction]++;

    // A frame whose only idle sample since the reset came at the edge where
    // tready rose may be forwarded or discarded.
    if (valid) begin
      if (!wire_open[port]) begin
        bit optional      = ready && !rx_armed[port] && !rx_ready_was[port] && rx_idle_low[port];
        wire_open[port]   = 1;
        wire_intact[port] = ready && (rx_armed[port] || optional);
        wire_tuser[port]  = 0;
        wire_bytes[port].delete();
        wire_record[port] = wire_intact[port] ? open_record(direction, optional) : null;
      end
      if (!ready && wire_intact[port]) begin
        wire_intact[port] = 0;
        if (wire_record[port] != null) forget_record(wire_record[port]);
        wire_record[port] = null;
      end
      for (int i = 0; i < 4; i++) if (rx_tkeep[port][i]) wire_bytes[port].push_back(rx_tdata[port][8*i +: 8]);
      wire_tuser[port] |= rx_tuser[port];
      if (rx_tlast[port]) begin
        wire_open[port] = 0;
        if (wire_intact[port]) close_record(wire_record[port], wire_bytes[port], wire_tuser[port]);
        else                   frames_cut[port]++;
        wire_record[port] = null;
      end
    end else if (ready) begin
      rx_armed[port] = 1;
    end
    if (!ready) begin
      rx_armed[port]    = 0;
      rx_idle_low[port] = !valid;
    end
    rx_ready_was[port] = ready;
  endfunction

  // ==========================================================================
  // tx monitors and ready
  // ==========================================================================

  int        ready_mode     [2];
  int        ready_permille [2];
  bit        tx_watch       [2];
  bit        tx_open        [2];
  frame_t    tx_bytes       [2];
  longint    tx_first       [2];
  int        tx_stalls      [2];
  int        tx_bubbles     [2];
  bit        tx_held        [2];
  bit [31:0] tx_held_data   [2];
  bit [3:0]  tx_held_keep   [2];
  bit        tx_held_last   [2];
  longint    tx_words_seen  [2];

  function automatic void drive_tx_ready(int port);
    case (ready_mode[port])
      READY_HOLD:   tx_tready[port] = 1'b0;
      READY_RANDOM: tx_tready[port] = ($urandom_range(999, 0) >= ready_permille[port]);
      default:      tx_tready[port] = 1'b1;
    endcase
  endfunction

  function automatic void mark_progress(int direction, frame_t bytes);
    int unsigned serial;
    if (bytes.size() < 12) return;
    serial = serial_of(bytes);
    foreach (active[direction][i]) begin
      if (active[direction][i].serial == serial && active[direction][i].state == WAITING) begin
        active[direction][i].tx_started = 1;
        active[direction][i].words_sent = (bytes.size() + 3) / 4;
        return;
      end
    end
  endfunction

  function automatic void watch_tx(int port);
    int direction = 1 - port;
    bit valid     = tx_tvalid[port];
    bit ready     = tx_tready[port];
    bit [3:0] keep = tx_tkeep[port];

    if (!core_rst_n) begin
      if (checks_armed && valid) fail($sformatf("tx %s: tvalid high while core_rst_n is low", port_name(port)));
      tx_open[port] = 0;
      tx_held[port] = 0;
      return;
    end
    if (!checks_armed) return;

    if (valid && tx_tuser[port]) fail($sformatf("tx %s: tuser set", port_name(port)));
    if (tx_held[port]) begin
      if (!valid)
        fail($sformatf("tx %s: tvalid withdrawn before tready", port_name(port)));
      else if (tx_tdata[port] != tx_held_data[port] || keep != tx_held_keep[port] || tx_tlast[port] != tx_held_last[port])
        fail($sformatf("tx %s: word changed while waiting for tready", port_name(port)));
    end
    if (!ready) ready_low_last[direction] = cycle;
    if (valid) tx_active_last = cycle;

    if (valid && ready) begin
      words_out[direction]++;
      if (!tx_open[port]) begin
        tx_open[port]    = 1;
        tx_first[port]   = cycle;
        tx_stalls[port]  = 0;
        tx_bubbles[port] = 0;
        tx_bytes[port].delete();
      end
      if (!tx_tlast[port] && keep != 4'hF)
        fail($sformatf("tx %s: tkeep %h inside a frame", port_name(port), keep));
      if (tx_tlast[port] && !(keep inside {4'h1, 4'h3, 4'h7, 4'hF}))
        fail($sformatf("tx %s: tkeep %h on the last word", port_name(port), keep));
      for (int i = 0; i < 4; i++) if (keep[i]) tx_bytes[port].push_back(tx_tdata[port][8*i +: 8]);
      mark_progress(direction, tx_bytes[port]);
      if (tx_tlast[port]) begin
        tx_open[port] = 0;
        score_frame(direction, tx_bytes[port], tx_first[port], cycle);
        prev_tx_last[direction] = cycle;
      end
    end else if (tx_open[port]) begin
      if (!ready) tx_stalls[port]++;
      if (!valid) begin
        tx_bubbles[port]++;
        if (tx_bubbles[port] > tx_stalls[port])
          fail($sformatf("tx %s: tvalid low inside a frame without backpressure", port_name(port)));
      end
    end
    tx_held[port]      = valid && !ready;
    tx_held_data[port] = tx_tdata[port];
    tx_held_keep[port] = keep;
    tx_held_last[port] = tx_tlast[port];
  endfunction

  // ==========================================================================
  // Core cycle
  // ==========================================================================

  // Everything at the ports happens on the falling edge of core_clk: ready is
  // chosen, rx words are driven and both are recorded for the rising edge that
  // follows, whose number is cycle.
  always @(negedge core_clk) begin
    cycle++;
    for (int p = 0; p < 2; p++) drive_tx_ready(p);
    for (int p = 0; p < 2; p++) drive_rx(p);
    for (int p = 0; p < 2; p++) watch_rx(p);
    for (int p = 0; p < 2; p++) if (tx_watch[p]) watch_tx(p);
    if (watchdog > 0 && cycle > watchdog) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog));
      finish_run();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_rx_idle();
    while (rx_busy(0) || rx_busy(1)) @(negedge core_clk);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam int ACCESS_WRITE      = 0;
  localparam int ACCESS_READ       = 1;
  localparam int ACCESS_WRITE_READ = 2;

  class axi_access;
    int        kind;
    bit [15:0] address;
    bit [15:0] read_address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        address_lag;
    int        response_lag;
    bit [1:0]  response;
    bit [1:0]  read_response;
    bit [31:0] read_data;
    int        latency;
    bit        done;
  endclass

  axi_access axi_queue [$];
  bit        axi_abort = 1'b0;

  // Signals are driven and sampled mid-way through the axi_clk high phase,
  // on the core_clk falling edge, away from every rising edge.
  task automatic axi_tick();
    @(negedge core_clk iff axi_clk === 1'b1);
  endtask

  function automatic void axi_drop();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready  = 1'b0;
    axil_rready  = 1'b0;
  endfunction

  // One process carries out every access, one at a time. A write may have
  // its address and data phases offset by address_lag ticks (negative: data
  // first) and bready or rready held off for response_lag ticks.
  initial begin
    forever begin
      axi_access access;
      int        waited;
      bit        address_done;
      bit        data_done;
      bit        read_address_done;
      bit        write_done;
      bit        read_done;
      bit        writes;
      bit        reads;

      while (axi_queue.size() == 0) axi_tick();
      access   = axi_queue.pop_front();
      writes   = access.kind != ACCESS_READ;
      reads    = access.kind != ACCESS_WRITE;
      waited   = 0;
      address_done      = !writes;
      data_done         = !writes;
      write_done        = !writes;
      read_address_done = !reads;
      read_done         = !reads;
      access.response      = NO_ANSWER;
      access.read_response = NO_ANSWER;
      access.read_data     = 32'h0;
      access.latency       = -1;
      axil_awaddr = access.address;
      axil_wdata  = access.data;
      axil_wstrb  = access.strobe;
      axil_araddr = (access.kind == ACCESS_READ) ? access.address : access.read_address;

      while (!(write_done && read_done)) begin
        bit aw_fire;
        bit w_fire;
        bit b_fire;
        bit ar_fire;
        bit r_fire;
        if (!address_done && waited >= ((access.address_lag > 0) ? access.address_lag : 0))   axil_awvalid = 1'b1;
        if (!data_done && waited >= ((access.address_lag < 0) ? -access.address_lag : 0))     axil_wvalid  = 1'b1;
        if (!read_address_done)                                                                axil_arvalid = 1'b1;
        axil_bready = writes && !write_done && waited >= access.response_lag;
        axil_rready = reads && !read_done && waited >= access.response_lag;
        aw_fire = axil_awvalid && axil_awready;
        w_fire  = axil_wvalid && axil_wready;
        b_fire  = axil_bvalid && axil_bready;
        ar_fire = axil_arvalid && axil_arready;
        r_fire  = axil_rvalid && axil_rready;
        if (axil_bvalid && writes && !write_done && (!address_done || !data_done))
          fail($sformatf("AXI write %04h: bvalid before the address and data handshakes", access.address));
        if (axil_rvalid && reads && !read_done && !read_address_done)
          fail($sformatf("AXI read %04h: rvalid before the address handshake", axil_araddr));
        if (b_fire) access.response = axil_bresp;
        if (r_fire) begin
          access.read_response = axil_rresp;
          access.read_data     = axil_rdata;
        end
        axi_tick();
        waited++;
        if (aw_fire) begin
          axil_awvalid = 1'b0;
          address_done = 1;
        end
        if (w_fire) begin
          axil_wvalid = 1'b0;
          data_done   = 1;
        end
        if (ar_fire) begin
          axil_arvalid      = 1'b0;
          read_address_done = 1;
        end
        if (b_fire) begin
          axil_bready = 1'b0;
          write_done  = 1;
        end
        if (r_fire) begin
          axil_rready = 1'b0;
          read_done   = 1;
        end
        if (axi_abort || waited > AXI_PATIENCE) begin
          axi_drop();
          break;
        end
      end
      if (write_done && read_done) access.latency = waited;
      access.done = 1;
    end
  end

  task automatic axi_run(axi_access access);
    access.done = 0;
    axi_queue.push_back(access);
    while (!access.done) @(negedge core_clk);
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output int latency,
                           input int address_lag = 0, input int response_lag = 0);
    axi_access access = new();
    access.kind         = ACCESS_WRITE;
    access.address      = address;
    access.data         = data;
    access.strobe       = strobe;
    access.address_lag  = address_lag;
    access.response_lag = response_lag;
    axi_run(access);
    response = access.response;
    latency  = access.latency;
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          output int latency, input int response_lag = 0);
    axi_access access = new();
    access.kind         = ACCESS_READ;
    access.address      = address;
    access.response_lag = response_lag;
    axi_run(access);
    response = access.read_response;
    data     = access.read_data;
    latency  = access.latency;
  endtask

  // a write and a read presented in the same cycle
  task automatic axi_write_read(input bit [15:0] write_address, input bit [31:0] data,
                                input bit [15:0] read_address, output bit [31:0] read_data,
                                output bit [1:0] write_response, output bit [1:0] read_response);
    axi_access access = new();
    access.kind         = ACCESS_WRITE_READ;
    access.address      = write_address;
    access.read_address = read_address;
    access.data         = data;
    access.strobe       = 4'hF;
    axi_run(access);
    write_response = access.response;
    read_response  = access.read_response;
    read_data      = access.read_data;
  endtask

  // No AXI channel may accept or answer while the axi domain is in reset.
  always @(negedge core_clk) begin
    if (checks_armed && axi_clk && !axi_rst_n && !test_mode
        && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail("AXI4-Lite port active while axi_rst_n is low");
  end

  // Register steps are queued by plain functions and carried out in order by
  // run_steps, so that each test holds few timed calls.
  class reg_step;
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit [1:0]  response;
    bit        compare;
    bit [31:0] expected;
    string     what;
  endclass

  reg_step reg_steps [$];

  function automatic void queue_step(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe,
                                     bit [1:0] response, bit compare, bit [31:0] expected, string what);
    reg_step step = new();
    step.write    = write;
    step.address  = address;
    step.data     = data;
    step.strobe   = strobe;
    step.response = response;
    step.compare  = compare;
    step.expected = expected;
    step.what     = what;
    reg_steps.push_back(step);
  endfunction

  function automatic void queue_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    queue_step(1, address, data, strobe, OKAY, 0, 0, "");
  endfunction

  function automatic void queue_expect(bit [15:0] address, bit [31:0] expected, string what);
    queue_step(0, address, 0, 4'hF, OKAY, 1, expected, what);
  endfunction

  // an access that must get an error; a read then carries rdata 0
  function automatic void queue_answer(bit write, bit [15:0] address, bit [1:0] response, string what);
    queue_step(write, address, 32'h5A5A_A5A5, 4'hF, response, !write, 0, what);
  endfunction

  function automatic void check_step(reg_step step, axi_access access);
    bit [1:0] response = step.write ? access.response : access.read_response;
    string    action   = step.write ? $sformatf("write of %08h to %04h", step.data, step.address)
                                    : $sformatf("read of %04h", step.address);
    if (response != step.response)
      fail($sformatf("%s (%s) answered %s, expected %s", action, step.what, response_name(response),
                     response_name(step.response)));
    else if (access.latency > 75)
      fail($sformatf("%s (%s) answered after %0d axi_clk cycles", action, step.what, access.latency));
    else if (step.compare && access.read_data != step.expected)
      fail($sformatf("%04h %s reads %08h, expected %08h", step.address, step.what, access.read_data, step.expected));
  endfunction

  task automatic run_steps();
    while (reg_steps.size() > 0) begin
      reg_step   step   = reg_steps.pop_front();
      axi_access access = new();
      access.kind         = step.write ? ACCESS_WRITE : ACCESS_READ;
      access.address      = step.address;
      access.data         = step.data;
      access.strobe       = step.strobe;
      access.address_lag  = 0;
      access.response_lag = 0;
      axi_run(access);
      check_step(step, access);
    end
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    queue_write(address, data, strobe);
    run_steps();
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, string what = "");
    queue_expect(address, expected, what);
    run_steps();
  endtask

  task automatic reg_touch(bit [15:0] address, string what);
    queue_step(0, address, 0, 4'hF, OKAY, 0, 0, what);
    run_steps();
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    axi_access access = new();
    reg_step   step   = new();
    access.kind    = ACCESS_READ;
    access.address = address;
    step.write     = 0;
    step.address   = address;
    step.response  = OKAY;
    step.compare   = 0;
    step.what      = "";
    axi_run(access);
    check_step(step, access);
    data = access.read_data;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Assertion lands just after a rising edge of the domain's own clock, so the
  // ports see it before the next sampling point.
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    flush_for_core_reset();
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n   = 1'b1;
    core_release = cycle;
    time_base_restart();
  endtask

  task automatic ts_reset(int cycles);
    @(posedge ts_clk);
    #1;
    ts_rst_n = 1'b0;
    disturb_begin();
    repeat (cycles) @(posedge ts_clk);
    #1;
    ts_rst_n = 1'b1;
    disturb_end();
  endtask

  task automatic axi_reset(int cycles);
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b0;
    axi_abort = 1'b1;
    axi_drop();
    repeat (cycles) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    axi_abort = 1'b0;
  endtask

  // A core reset loses every frame in the block and clears its registers.
  function automatic void flush_for_core_reset();
    for (int d = 0; d < 2; d++) begin
      foreach (active[d][i]) begin
        active[d][i].state = DROPPED;
        retire(active[d][i]);
      end
      active[d].delete();
      clear_expectations(d);
      prev_tx_last[d] = cycle;
    end
    for (int p = 0; p < 2; p++) begin
      if (wire_open[p]) wire_intact[p] = 0;
      wire_record[p] = null;
      rx_armed[p]    = 0;
      tx_open[p]     = 0;
      tx_held[p]     = 0;
    end
    reset_model_registers();
  endfunction

  task automatic power_up();
    core_rst_n = 1'b0;
    ts_rst_n   = 1'b0;
    axi_rst_n  = 1'b0;
    repeat (10) @(posedge ts_clk);
    #1;
    ts_rst_n = 1'b1;
    repeat (10) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    @(posedge core_clk);
    #1;
    core_rst_n   = 1'b1;
    core_release = cycle;
    wait_cycles(4);
    checks_armed = 1'b1;
    wait_cycles(20);
    reg_write(TB_STATUS, 32'h1);
    read_flow_count();
  endtask

  // Every run takes the flow count from PARAMS. A count outside 2 to 6 ends
  // the run, because every flow loop of the testbench is bounded by it.
  task automatic read_flow_count();
    bit [31:0] data;
    reg_read(REG_PARAMS, data);
    if (data[3:0] < 4'd2 || data[3:0] > 4'd6) begin
      fail($sformatf("PARAMS reads %08h, a flow count outside 2 to 6, so the run cannot go on", data));
      finish_run();
    end
    flow_count = int'(data[3:0]);
    note($sformatf("%0d flows per direction", flow_count));
  endtask

  // ==========================================================================
  // Configuration, mirrored into the model
  // ==========================================================================

  function automatic bit [15:0] block(int direction);
    return direction ? 16'h2000 : 16'h1000;
  endfunction

  // a flow that the block lacks is a testbench fault, never a skipped setting
  function automatic void check_flow(int flow, int lowest);
    if (flow < lowest || flow >= flow_count)
      fail($sformatf("testbench setup fault: flow %0d set up in a block of %0d flows", flow, flow_count));
  endfunction

  function automatic int flow_or_last(int flow);
    return (flow < flow_count) ? flow : flow_count - 1;
  endfunction

  function automatic void set_rule(int direction, int flow, bit [31:0] match, bit [31:0] types);
    check_flow(flow, 1);
    queue_write(block(direction) + FLOW_RULES + 16'(8 * flow), match);
    queue_write(block(direction) + FLOW_RULES + 16'(8 * flow) + 16'h4, types);
    rules[direction][flow].match = match;
    rules[direction][flow].types = types;
  endfunction

  function automatic void set_mode(int direction, int flow, bit [31:0] mode);
    check_flow(flow, 1);
    queue_write(block(direction) + FLOW_CONFIG + 16'(32 * flow), mode);
    delay_model[direction].write_mode(flow, mode);
  endfunction

  function automatic void set_base(int direction, int flow, bit [31:0] base);
    check_flow(flow, 1);
    queue_write(block(direction) + FLOW_CONFIG + 16'(32 * flow) + 16'h4, base);
    delay_model[direction].base[flow] = base;
  endfunction

  function automatic void set_length(int direction, int flow, bit [31:0] length);
    check_flow(flow, 1);
    queue_write(block(direction) + FLOW_CONFIG + 16'(32 * flow) + 16'h8, length);
    delay_model[direction].length[flow] = length;
  endfunction

  function automatic void set_seed(int direction, int flow, bit [31:0] seed);
    check_flow(flow, 1);
    queue_write(block(direction) + FLOW_CONFIG + 16'(32 * flow) + 16'hC, seed);
    delay_model[direction].write_seed(flow, seed);
  endfunction

  function automatic void set_asymmetry(int direction, int flow, int value_ns);
    check_flow(flow, 0);
    queue_write(block(direction) + FLOW_ASYM + 16'(4 * flow), value_ns);
    asymmetry[direction][flow] = value_ns;
  endfunction

  function automatic void set_profile(int direction, int entry, bit [31:0] value, bit [3:0] strobe = 4'hF);
    queue_write(block(direction) + PROFILE + 16'(4 * entry), value, strobe);
    delay_model[direction].write_profile(entry, value, strobe);
  endfunction

  // a flow in sequence mode over the given delays
  function automatic void set_sequence(int direction, int flow, int base, int unsigned delays [$]);
    for (int i = 0; i < delays.size(); i++) set_profile(direction, (base + i) % PROFILE_ENTRIES, delays[i]);
    set_base(direction, flow, base);
    set_length(direction, flow, delays.size());
    set_mode(direction, flow, 32'h1);
  endfunction

  // a flow in inverse-CDF mode over 2^k entries
  function automatic void set_table(int direction, int flow, int base, int k, bit [31:0] seed, int unsigned delays [$]);
    for (int i = 0; i < (1 << k); i++) set_profile(direction, (base + i) % PROFILE_ENTRIES, delays[i % delays.size()]);
    set_base(direction, flow, base);
    set_seed(direction, flow, seed);
    set_mode(direction, flow, 32'h2 | (k << 4));
  endfunction

  // Message types by flow: {0, 1}, {2, 3}, {8, 9}, {10, 11} and 12 to 15, the
  // last flow taking every group left over. With general_last, the last of
  // flows 1 to 3 carries general messages only, so that its FLOW_ASYM can be
  // written under traffic; with two flows the event messages stay on flow 0.
  function automatic bit [31:0] message_types(int flow, bit general_last = 0);
    bit [31:0] groups [5] = '{32'h0003, 32'h000C, 32'h0300, 32'h0C00, 32'hF000};
    bit [31:0] types;
    if (general_last && flow_count == 2) return 32'hFF00;
    if (general_last && flow_count == 3) return (flow == 1) ? 32'h000F : 32'hFF00;
    types = groups[flow - 1];
    if (flow == flow_count - 1)
      for (int g = flow; g < 5; g++) types |= groups[g];
    return types;
  endfunction

  // Encapsulations by flow: L2, IPv4 and IPv6 on flows 1 to 3, the last flow
  // taking those left over. Flows 4 and 5 take the event messages of L2 and
  // IPv4, which flows 1 and 2 then leave to them.
  function automatic void encapsulation_rule(int flow, output bit [31:0] match, output bit [31:0] types);
    int last = (flow_count < 4) ? flow_count - 1 : 3;
    if (flow > 3) begin
      match = 32'h1 | (32'h1 << (flow - 3));
      types = 32'h0000_000F;
      return;
    end
    match = 32'h1 | (32'h1 << flow);
    if (flow == last)
      for (int e = flow + 1; e <= 3; e++) match |= 32'h1 << e;
    types = (flow + 3 < flow_count) ? 32'h0000_FFF0 : 32'h0000_FFFF;
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic frame_t make_frame(kind_t kind, bit vlan, int length, int message_type = 0,
                                        int domain = 0, longint unsigned cf = 0);
    frame_spec_t spec = default_spec(kind, vlan, length, next_serial++);
    spec.message_type = message_type;
    spec.domain       = domain;
    spec.cf           = cf;
    return build_frame(spec);
  endfunction

  function automatic kind_t random_ptp_kind();
    case ($urandom_range(2, 0))
      0:       return KIND_PTP_L2;
      1:       return KIND_PTP_IPV4;
      default: return KIND_PTP_IPV6;
    endcase
  endfunction

  function automatic longint unsigned random_cf();
    case ($urandom_range(5, 0))
      0:       return 64'h0;
      1:       return {$urandom, $urandom};
      2:       return 64'hFFFF_FFFF_FFFF_0000 | 64'($urandom_range(65535, 0));
      3:       return 64'(1000) << 16;
      default: return 64'($urandom) << 4;
    endcase
  endfunction

  // a random frame of any encapsulation; message types span events and
  // general messages, domains cover the rules' values
  function automatic frame_t random_frame(int max_length = MAX_BYTES, int ptp_permille = 800);
    frame_spec_t spec;
    kind_t       kind;
    bit          vlan = $urandom_range(1, 0);
    int          types [8] = '{0, 1, 2, 3, 8, 9, 11, 12};
    int          domains [4] = '{0, 24, 5, 0};
    int          low;
    if ($urandom_range(999, 0) < ptp_permille) begin
      kind = random_ptp_kind();
    end else begin
      case ($urandom_range(5, 0))
        0:       kind = KIND_ARP;
        1:       kind = KIND_IPV4_TCP;
        2:       kind = KIND_IPV4_UDP;
        3:       kind = KIND_IPV4_FRAG;
        4:       kind = KIND_IPV6_UDP;
        default: kind = KIND_IPV6_TCP;
      endcase
    end
    low  = min_length(kind, vlan);
    spec = default_spec(kind, vlan, $urandom_range(max_length, low), next_serial++);
    if ($urandom_range(3, 0) == 0) spec.length = low;
    spec.message_type  = types[$urandom_range(7, 0)];
    spec.domain        = domains[$urandom_range(3, 0)];
    spec.cf            = random_cf();
    spec.udp_port      = $urandom_range(1, 0) ? 319 : 320;
    spec.zero_checksum = ($urandom_range(7, 0) == 0);
    spec.bad_fcs       = ($urandom_range(15, 0) == 0);
    return build_frame(spec);
  endfunction

  // ==========================================================================
  // Drain and counters
  // ==========================================================================

  function automatic bit must_outstanding();
    for (int d = 0; d < 2; d++)
      foreach (active[d][i])
        if (active[d][i].admission == ADMIT_MUST && !active[d][i].optional
            && active[d][i].state inside {RECEIVING, WAITING}) return 1;
    return 0;
  endfunction

  function automatic longint settle_point();
    longint point = 0;
    int     earliest;
    int     latest;
    for (int d = 0; d < 2; d++)
      foreach (active[d][i]) begin
        frame_record record = active[d][i];
        if (record.state != WAITING) continue;
        eligible_window((record.most_delay > 32'd100_000_000) ? 32'd100_000_000 : record.most_delay, earliest, latest);
        if (record.rx_last + latest + 100 > point) point = record.rx_last + latest + 100;
      end
    return point;
  endfunction

  // Frames that must leave and have not count as lost; frames that were
  // free to be dropped and have not left by their latest time count as
  // dropped.
  function automatic void conclude_drain();
    for (int d = 0; d < 2; d++) begin
      foreach (active[d][i]) begin
        frame_record record = active[d][i];
        if (record.state != WAITING) continue;
        if (record.admission == ADMIT_EITHER || record.optional) begin
          record.state = DROPPED;
          if (!record.optional) expect_full[d]++;
        end else begin
          fail($sformatf("%s frame %0d (flow %0d, %0d bytes, rx cycles %0d-%0d) never left",
                         direction_name(d), record.serial, record.flow, record.bytes.size(),
                         record.rx_first, record.rx_last));
          record.state = DROPPED;
        end
      end
      cleanup(d);
    end
  endfunction

  // waits until every frame due to leave has left and tx has been quiet
  task automatic drain(int limit = 20000);
    longint deadline = cycle + limit;
    while ((rx_busy(0) || rx_busy(1) || must_outstanding() || cycle < settle_point()
            || cycle < tx_active_last + 200) && cycle < deadline)
      @(negedge core_clk);
    wait_cycles(40);
    conclude_drain();
  endtask

  function automatic void queue_counter_checks(bit clear);
    for (int d = 0; d < 2; d++) begin
      bit [15:0] base = block(d);
      string     name = direction_name(d);
      queue_expect(base + BUF_USED,  0, {name, " BUF_USED after draining"});
      queue_expect(base + DG_QUEUED, 0, {name, " DG_QUEUED after draining"});
      if (counters_exact[d]) begin
        queue_expect(base + RX_FRAMES,        expect_rx_frames[d], {name, " RX_FRAMES"});
        queue_expect(base + RX_DROP_OVERSIZE, expect_oversize[d],  {name, " RX_DROP_OVERSIZE"});
        queue_expect(base + RX_DROP_ERROR,    expect_error[d],     {name, " RX_DROP_ERROR"});
        queue_expect(base + RX_DROP_FULL,     expect_full[d],      {name, " RX_DROP_FULL"});
        queue_expect(base + TX_FRAMES,        expect_tx_frames[d], {name, " TX_FRAMES"});
      end else begin
        note({name, " counters not compared: a frame was both free to be dropped for want of a slot and due to be dropped for another cause"});
      end
      if (clear) begin
        queue_write(base + RX_FRAMES, 0);
        queue_write(base + RX_DROP_OVERSIZE, 0);
        queue_write(base + RX_DROP_ERROR, 0);
        queue_write(base + RX_DROP_FULL, 0);
        queue_write(base + TX_FRAMES, 0);
        clear_expectations(d);
      end
    end
  endfunction

  task automatic check_counters(bit clear = 1);
    queue_counter_checks(clear);
    run_steps();
  endtask

  function automatic void report_latency();
    string names [4] = '{"other", "L2", "UDP/IPv4", "UDP/IPv6"};
    for (int e = 0; e < 4; e++)
      if (latency_low[e] >= 0)
        note($sformatf("release latency %s: %0d to %0d cycles (zero delay, nothing ahead)", names[e],
                       latency_low[e], latency_high[e]));
  endfunction

  // ==========================================================================
  // Model self-check
  // ==========================================================================

  // Known values, so that a fault in the model shows before any frame does.
  function automatic void check_model();
    frame_t          text;
    frame_t          frame;
    frame_t          sent;
    parse_t          parse;
    frame_spec_t     spec;
    bit [31:0]       state;
    int              earliest;
    int              latest;
    int              low;
    int              high;
    longint unsigned new_cf;
    string           digits = "123456789";
    int              cf_offsets [6] = '{22, 26, 50, 54, 70, 74};
    int              sum_offsets [6] = '{0, 0, 40, 44, 60, 64};
    kind_t           kinds [3] = '{KIND_PTP_L2, KIND_PTP_IPV4, KIND_PTP_IPV6};

    // CRC-32 check value and the frame check sequence
    for (int i = 0; i < digits.len(); i++) text.push_back(digits[i]);
    if (crc32(text, text.size()) != 32'hCBF4_3926) fail("model: CRC-32 of 123456789 is not cbf43926");
    for (int i = 0; i < 4; i++) text.push_back(8'h00);
    text = put_fcs(text);
    if (!fcs_good(text) || text[9] != 8'h26 || text[12] != 8'hCB) fail("model: FCS not placed least significant byte first");

    // one's-complement sums
    if (ones_add(16'hFFFF, 16'h0001) != 16'h0001) fail("model: end-around carry");
    if (cf_sum(64'h0001_0002_0003_0004) != 16'h000A) fail("model: correctionField word sum");

    // PRNG sequence from the reset state
    state = prng_step(32'h1);
    if (state != 32'h8020_0003) fail("model: PRNG first step");
    state = prng_step(state);
    if (state != 32'hC030_0002) fail("model: PRNG second step");
    state = prng_step(state);
    if (state != 32'h6018_0001) fail("model: PRNG third step");

    // release and residence windows
    eligible_window(0, earliest, latest);
    if (earliest != 8 || latest != 8) fail("model: zero-delay window");
    eligible_window(10, earliest, latest);
    if (earliest != 8 || latest != 9) fail("model: one-tick window");
    ticks_in_window(5, low, high);
    if (low != 6 || high != 7) fail("model: tick window of 5 cycles");
    ticks_in_window(25, low, high);
    if (low != 32 || high != 32) fail("model: tick window of 25 cycles");

    // parser offsets per encapsulation
    for (int k = 0; k < 3; k++)
      for (int v = 0; v < 2; v++) begin
        spec  = default_spec(kinds[k], v, 120, 32'hFFFF_0000);
        frame = build_frame(spec);
        parse = parse_frame(frame);
        if (int'(parse.encap) != k + 1 || parse.vlan != v || parse.cf_offset != cf_offsets[2 * k + v]
            || (k > 0 && parse.checksum_offset != sum_offsets[2 * k + v]))
          fail($sformatf("model: parse of kind %0d vlan %0d gives encapsulation %0d, cf at %0d", k, v,
                         parse.encap, parse.cf_offset));
      end
    spec = default_spec(KIND_IPV4_FRAG, 0, 100, 32'hFFFF_0001);
    if (parse_frame(build_frame(spec)).encap != ENCAP_OTHER) fail("model: a fragment is taken as PTP");
    spec = default_spec(KIND_DOUBLE_VLAN, 1, 100, 32'hFFFF_0002);
    if (parse_frame(build_frame(spec)).encap != ENCAP_OTHER) fail("model: a double tag is taken as PTP");

    // The incremental patch must match a full recompute, carry cases of the
    // design review among them (received 1000 ns, then -700 ns net).
    for (int n = 0; n < 300; n++) begin
      spec              = default_spec((n % 2) ? KIND_PTP_IPV6 : KIND_PTP_IPV4, n % 4 >= 2, 130, 32'hFFFE_0000 + n);
      spec.message_type = 0;
      spec.cf           = (n < 20) ? (64'(1000) << 16) : random_cf();
      frame             = build_frame(spec);
      parse             = parse_frame(frame);
      new_cf            = (n < 20) ? new_correction(parse.cf, 64'(300 + n) << 16, -1000)
                                   : new_correction(parse.cf, 64'($urandom), int'($urandom));
      sent              = rewrite_frame(frame, parse, new_cf);
      if (!udp_checksum_valid(frame, parse) || !udp_checksum_valid(sent, parse) || !fcs_good(sent))
        fail($sformatf("model: checksum patch case %0d does not verify", n));
    end
  endfunction

  // ==========================================================================
  // Frame plans
  // ==========================================================================

  // Frames of one group go in together, one per port, and the group after
  // them waits until nothing is ahead of it.
  class planned_frame;
    frame_t frame;
    int     port;
    int     tuser_word;
    int     group;
  endclass

  planned_frame plan [$];
  int           plan_group = 0;

  function automatic void plan_frame(int port, frame_t frame, int tuser_word = -1, bit same_group = 0);
    planned_frame item = new();
    if (!same_group) plan_group++;
    item.frame      = frame;
    item.port       = port;
    item.tuser_word = tuser_word;
    item.group      = plan_group;
    plan.push_back(item);
  endfunction

  task automatic send_plan();
    while (plan.size() > 0) begin
      int group   = plan[0].group;
      int longest = 0;
      while (plan.size() > 0 && plan[0].group == group) begin
        planned_frame item = plan.pop_front();
        push_frame(item.port, item.frame, item.tuser_word, 4);
        if (item.frame.size() > longest) longest = item.frame.size();
      end
      while (rx_busy(0) || rx_busy(1)) @(negedge core_clk);
      wait_cycles(longest / 4 + 14);
    end
  endtask

  // ==========================================================================
  // Test: encapsulations, flows, lengths and errors
  // ==========================================================================

  // Rules of the matrix in priority order, with the asymmetry of their flow.
  // Beyond three flows come a rule for domain 5 and a last rule that leaves
  // IPv6 and message type 12 to flow 0.
  function automatic int frame_rule_count();
    return (flow_count > 4) ? flow_count - 1 : 3;
  endfunction

  // With fewer than four flows the matrix is sent once for each group of
  // rules that fits, so that the priority between rules is seen only within
  // a group.
  task automatic install_frame_rules(int pass);
    bit [31:0] match_words [5] = '{32'h0000_0103, 32'h0000_000D, 32'h0018_010F, 32'h0005_010F, 32'h0000_0007};
    bit [31:0] type_words  [5] = '{32'h0000_000F, 32'h0000_0003, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_0FFF};
    int        values      [5] = '{100, -1000, 7, -55, 260};
    for (int d = 0; d < 2; d++) begin
      set_asymmetry(d, 0, 0);
      for (int f = 1; f < flow_count; f++) begin
        int rule = pass * (flow_count - 1) + f - 1;
        if (rule < frame_rule_count()) begin
          set_asymmetry(d, f, values[rule] + ((rule == 0) ? d : 0));
          set_rule(d, f, match_words[rule], type_words[rule]);
        end else begin
          set_asymmetry(d, f, 0);
          set_rule(d, f, 32'h0, 32'h0);
        end
      end
    end
    run_steps();
  endtask

  task automatic test_frames();
    kind_t           kinds   [3] = '{KIND_PTP_L2, KIND_PTP_IPV4, KIND_PTP_IPV6};
    int              types   [7] = '{0, 1, 2, 3, 8, 11, 12};
    int              domains [3] = '{0, 24, 5};
    kind_t           others  [8] = '{KIND_ARP, KIND_IPV4_TCP, KIND_IPV4_UDP, KIND_IPV4_OPTS, KIND_IPV4_FRAG,
                                     KIND_IPV6_TCP, KIND_IPV6_UDP, KIND_DOUBLE_VLAN};
    longint unsigned extremes [5] = '{64'h0, 64'hFFFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF,
                                      64'h8000_0000_0000_0000, 64'h0000_FFFF_FFFF_0000};
    frame_spec_t     spec;
    int              passes = (frame_rule_count() + flow_count - 2) / (flow_count - 1);

    watchdog = 60000 + 25000 * (passes - 1);
    install_frame_rules(0);

    // every encapsulation, tag, message type and domain
    note("encapsulation matrix");
    for (int pass = 0; pass < passes; pass++) begin
      if (pass > 0) begin
        drain();
        install_frame_rules(pass);
      end
      for (int k = 0; k < 3; k++)
        for (int v = 0; v < 2; v++)
          for (int t = 0; t < 7; t++)
            for (int m = 0; m < 3; m++) begin
              int low    = min_length(kinds[k], v);
              int length = (m == 0) ? low : $urandom_range(MAX_BYTES, low);
              plan_frame(0, make_frame(kinds[k], v, length, types[t], domains[m], random_cf()));
              plan_frame(1, make_frame(kinds[k], v, length, types[t], domains[(m + 1) % 3], random_cf()), -1, 1);
            end
      send_plan();
    end
    if (passes > 1) begin
      drain();
      install_frame_rules(0);
    end

    // other traffic, never rewritten, and one byte short of a whole PTP header
    note("other traffic");
    for (int i = 0; i < 8; i++)
      for (int v = 0; v < 2; v++) begin
        spec = default_spec(others[i], v[0], $urandom_range(160, 64), next_serial++);
        plan_frame(i % 2, build_frame(spec));
      end
    for (int v = 0; v < 2; v++) begin
      spec = default_spec(KIND_PTP_IPV4, v, 100, next_serial++);
      spec.udp_port = 321;
      plan_frame(0, build_frame(spec));
      spec = default_spec(KIND_PTP_IPV6, v, 120, next_serial++);
      spec.udp_port = 318;
      plan_frame(1, build_frame(spec), -1, 1);
      spec = default_spec(KIND_PTP_IPV4, v, 100, next_serial++);
      spec.udp_port = 320;
      plan_frame(0, build_frame(spec));
    end
    foreach (kinds[k])
      for (int v = 0; v < 2; v++)
        if (min_length(kinds[k], v) > MIN_BYTES)
          plan_frame(v, make_frame(kinds[k], v, min_length(kinds[k], v) - 1, 0, 0, random_cf()));

    // lengths at the limits
    foreach (kinds[k]) begin
      for (int length = min_length(kinds[k], 1); length < min_length(kinds[k], 1) + 4; length++)
        plan_frame(length % 2, make_frame(kinds[k], 1, length, 0, 0, random_cf()));
      plan_frame(0, make_frame(kinds[k], 0, 239, 1, 0, random_cf()));
      plan_frame(1, make_frame(kinds[k], 1, 240, 0, 0, random_cf()));
      plan_frame(0, make_frame(kinds[k], 0, 240, 8, 0, random_cf()));
      plan_frame(1, make_frame(kinds[k], 1, 241, 0, 0, random_cf()));
      plan_frame(0, make_frame(kinds[k], 0, 244, 0, 0, random_cf()));
      plan_frame(1, make_frame(kinds[k], 0, 301, 1, 0, random_cf()));
      plan_frame(k % 2, make_frame(KIND_PTP_L2, k[0], 63, 0, 0, random_cf()));
      plan_frame(k % 2, make_frame(KIND_ARP, k[0], 60));
      plan_frame(k % 2, make_frame(KIND_PTP_L2, 0, 48 + 4 * k, 0));
    end
    plan_frame(0, make_frame(KIND_IPV4_UDP, 0, 1500));
    plan_frame(1, make_frame(KIND_PTP_L2, 0, 1518));

    // tuser on the first, a middle and the last word; tuser with oversize
    for (int p = 0; p < 2; p++)
      foreach (kinds[k]) begin
        plan_frame(p, make_frame(kinds[k], 0, 120, 0, 0, random_cf()), 0);
        plan_frame(p, make_frame(kinds[k], 1, 240, 0, 0, random_cf()), 30);
        plan_frame(p, make_frame(kinds[k], 0, min_length(kinds[k], 0), 0, 0, random_cf()),
                   (min_length(kinds[k], 0) + 3) / 4 - 1);
        plan_frame(p, make_frame(KIND_IPV4_TCP, 1, 237), 59);
        plan_frame(p, make_frame(kinds[k], 0, 260, 0, 0, random_cf()), 10);
      end

    // received FCS in error, and IPv4 without a UDP checksum
    for (int i = 0; i < 6; i++) begin
      spec         = default_spec(kinds[i % 3], i / 3, 150, next_serial++);
      spec.bad_fcs = 1;
      spec.cf      = random_cf();
      plan_frame(i % 2, build_frame(spec));
      spec               = default_spec(KIND_PTP_IPV4, i % 2, 90, next_serial++);
      spec.zero_checksum = 1;
      spec.cf            = random_cf();
      spec.message_type  = i % 4;
      plan_frame(i % 2, build_frame(spec));
    end
    note("lengths, errors and other traffic");
    send_plan();

    // Carry through the checksum: received +1000 ns, asymmetry -1000 ns.
    // FLOW_ASYM may apply to a frame until its last word on tx, so every
    // frame before the change must have left.
    drain();
    note("received correctionField with negative asymmetry");
    for (int d = 0; d < 2; d++)
      for (int f = 0; f < flow_count; f++) set_asymmetry(d, f, -1000);
    run_steps();
    foreach (kinds[k])
      for (int v = 0; v < 2; v++) begin
        plan_frame(0, make_frame(kinds[k], v, 100, 0, 0, 64'(1000) << 16));
        plan_frame(1, make_frame(kinds[k], v, 100, 1, 24, 64'(1000) << 16), -1, 1);
        foreach (extremes[e]) plan_frame(e % 2, make_frame(kinds[k], v, 110, e % 4, 0, extremes[e]));
      end
    send_plan();

    // a disabled rule passes its frames to the next match
    note("disabled rule");
    for (int d = 0; d < 2; d++) set_rule(d, 1, 32'h0000_0102, 32'h0000_000F);
    run_steps();
    foreach (kinds[k]) begin
      plan_frame(0, make_frame(kinds[k], 0, 100, 0, 0, random_cf()));
      plan_frame(1, make_frame(kinds[k], 1, 100, 1, 24, random_cf()), -1, 1);
    end
    send_plan();

    // back to back at line rate
    note("line rate");
    for (int d = 0; d < 2; d++) set_rule(d, 1, 32'h0000_0103, 32'h0000_000F);
    run_steps();
    for (int i = 0; i < 120; i++)
      for (int p = 0; p < 2; p++) push_frame(p, random_frame());
    drain();
    check_counters();
    report_latency();
    for (int e = 1; e < 4; e++)
      if (latency_low[e] < 0) fail($sformatf("no zero-delay frame of encapsulation %0d left with nothing ahead", e));
  endtask

  // ==========================================================================
  // Test: delay modes
  // ==========================================================================

  // Delay settings, one per flow and pass: a sequence across the end of the
  // profile, inverse CDF tables of 16 entries and of one entry with a zero
  // seed, a table of 4 entries and a short sequence.
  function automatic void delay_setting(int direction, int flow, int setting, int unsigned steps [$],
                                        int unsigned entries [$]);
    case (setting)
      0: set_sequence(direction, flow, 500, steps);
      1: set_table(direction, flow, 100, 4, 32'h0000_ACE1 + direction, entries);
      2: begin
        set_table(direction, flow, 200, 0, 32'h0, '{777});
        queue_expect(block(direction) + FLOW_CONFIG + 16'(32 * flow) + 16'hC, 1,
                     {direction_name(direction), " FLOW_SEED written with 0"});
      end
      3: set_table(direction, flow, 320, 2, 32'h0000_D00D + direction, '{0, 260, 520, 1300});
      4: set_sequence(direction, flow, 400, '{0, 610, 30});
      default: set_mode(direction, flow, 32'h0);
    endcase
  endfunction

  // Changes of each setting: a mode write mid-sequence, length zero, K above
  // 9, length 513 and K of 9. Length 513 is taken as 512, so the sequence
  // must step, where a 9-bit length would hold it on its first entry.
  function automatic void delay_change(int direction, int flow, int setting);
    case (setting)
      0: set_mode(direction, flow, 32'h1);
      1: begin
        set_length(direction, flow, 0);
        set_mode(direction, flow, 32'h1);
      end
      2: begin
        set_seed(direction, flow, 32'h0BAD_CAFE);
        set_mode(direction, flow, 32'h2 | (12 << 4));
      end
      3: begin
        set_length(direction, flow, 513);
        set_mode(direction, flow, 32'h1);
      end
      4: begin
        set_seed(direction, flow, 32'h1357_9BDF);
        set_mode(direction, flow, 32'h2 | (9 << 4));
      end
      default: ;
    endcase
  endfunction

  task automatic test_delay();
    int unsigned steps    [$];
    int unsigned entries  [$];
    int unsigned long_set [$] = '{0, 10, 40000};
    int          values   [6] = '{0, 11, -23, 37, -5, 19};
    int          delayed  = flow_count - 1;
    int          passes   = (delayed < 3) ? (delayed + 2) / delayed : 1;
    int          long_flow [2];
    bit [31:0]   match;
    bit [31:0]   types;

    watchdog = 80000 + 40000 * (passes - 1);
    for (int d = 0; d < 2; d++)
      for (int f = 1; f < flow_count; f++) begin
        set_asymmetry(d, f, values[f]);
        encapsulation_rule(f, match, types);
        set_rule(d, f, match, types);
      end

    // the long set goes to the flow of each direction's frames
    long_flow[0] = match_flow(parse_frame(make_frame(KIND_PTP_L2, 0, MIN_BYTES, 0)), rules[0], flow_count);
    long_flow[1] = match_flow(parse_frame(make_frame(KIND_PTP_IPV4, 0, MAX_BYTES, 1)), rules[1], flow_count);
    for (int d = 0; d < 2; d++) begin
      if (long_flow[d] == 0) fail("testbench setup fault: the frames of the long delays match no rule");
      else                   set_sequence(d, long_flow[d], 300, long_set);
    end
    run_steps();

    // zero, one tick and long, on the shortest and longest frames
    note("delays of zero, one tick and long");
    for (int i = 0; i < 6; i++) begin
      int length = (i < 3) ? MIN_BYTES : MAX_BYTES;
      push_frame(0, make_frame(KIND_PTP_L2, 0, length, 0, 0, random_cf()), -1, 4);
      push_frame(1, make_frame(KIND_PTP_IPV4, 0, (i < 3) ? min_length(KIND_PTP_IPV4, 0) : MAX_BYTES, 1, 0, random_cf()), -1, 4);
      drain(8000);
    end

    // Each setting goes to one flow, so with fewer flows than settings the
    // parts below repeat in passes.
    for (int i = 0; i < 20; i++) steps.push_back(100 * i + 13 * (i % 3));
    for (int i = 0; i < 16; i++) entries.push_back(90 * i + 5);
    for (int pass = 0; pass < passes; pass++) begin
      int first_setting = pass * delayed;

      // sequence across the end of the profile, and inverse CDF tables
      note($sformatf("sequence and inverse CDF, pass %0d", pass));
      for (int d = 0; d < 2; d++)
        for (int f = 1; f < flow_count; f++) delay_setting(d, f, first_setting + f - 1, steps, entries);
      run_steps();
      for (int i = 0; i < 160; i++)
        for (int p = 0; p < 2; p++) push_frame(p, random_frame(160), -1, $urandom_range(40, 4));
      drain();

      // state read back; a mode write restarts a sequence; K above 9 is 9
      for (int d = 0; d < 2; d++)
        for (int f = 1; f < flow_count; f++)
          queue_expect(block(d) + FLOW_CONFIG + 16'(32 * f) + 16'hC, delay_model[d].state[f],
                       $sformatf("%s FLOW_SEED %0d", direction_name(d), f));
      note("mode write mid-sequence, length zero, zero delay mode, K above 9");
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < PROFILE_ENTRIES; i++) set_profile(d, i, 3 * i + d);
        for (int f = 1; f < flow_count; f++) delay_change(d, f, first_setting + f - 1);
      end
      run_steps();
      for (int i = 0; i < 60; i++)
        for (int p = 0; p < 2; p++) push_frame(p, random_frame(120), -1, $urandom_range(40, 4));
      drain();

      // mode 3 on the flow whose K was above 9
      if (first_setting <= 2 && first_setting + delayed > 2) begin
        for (int d = 0; d < 2; d++) set_mode(d, 3 - first_setting, 32'h3);
        run_steps();
        for (int i = 0; i < 30; i++)
          for (int p = 0; p < 2; p++) push_frame(p, random_frame(120), -1, $urandom_range(40, 4));
        drain();
      end
    end
    check_counters();
    report_latency();
  endtask

  // ==========================================================================
  // Test: full buffer, bank choice and tx backpressure
  // ==========================================================================

  task automatic test_buffer();
    watchdog = 60000;

    // every slot taken by a long delay, then six more frames
    note("full buffer");
    set_sequence(0, 1, 0, '{30000});
    set_rule(0, 1, 32'h0000_0103, 32'h0000_000F);
    run_steps();
    for (int i = 0; i < 30; i++) push_frame(0, make_frame(KIND_PTP_L2, 0, 64, 0, 0, random_cf()));
    for (int i = 0; i < 30; i++) push_frame(1, random_frame(100, 300));
    wait_rx_idle();
    wait_cycles(20);
    queue_expect(block(0) + BUF_USED,  SLOTS, "AB BUF_USED with every slot taken");
    queue_expect(block(0) + DG_QUEUED, SLOTS, "AB DG_QUEUED with every slot taken");
    run_steps();
    drain();
    check_counters();

    // flows 1, 2 and 0 in turn with 7 us delays fill two banks; the third
    // bank must still take frames. With two flows, flow 1 takes the frames of
    // flow 2 as well, so that two frames in three are still held.
    note("two banks full, third in use");
    for (int d = 0; d < 2; d++) begin
      set_sequence(d, 1, 10, '{7000});
      if (flow_count > 2) set_sequence(d, 2, 20, '{7000});
      set_rule(d, 1, (flow_count > 2) ? 32'h0000_0103 : 32'h0000_010F, 32'h0000_000F);
      if (flow_count > 2) set_rule(d, 2, 32'h0000_000D, 32'h0000_0003);
    end
    run_steps();
    for (int i = 0; i < 90; i++)
      for (int p = 0; p < 2; p++)
        case (i % 3)
          0:       push_frame(p, make_frame(KIND_PTP_L2, p[0], 64, 0, 0, random_cf()));
          1:       push_frame(p, make_frame(KIND_PTP_IPV4, 0, min_length(KIND_PTP_IPV4, 0), 1, 0, random_cf()));
          default: push_frame(p, make_frame(KIND_ARP, p[0], 64));
        endcase
    drain();
    check_counters();

    // random backpressure, then tx held long enough to fill the buffer
    note("tx backpressure");
    for (int d = 0; d < 2; d++) begin
      set_sequence(d, 1, 30, '{0, 50, 120, 300, 20});
      if (flow_count > 2) set_table(d, 2, 40, 3, 32'h0000_1234 + d, '{0, 10, 100, 200, 400, 30, 60, 90});
      if (flow_count > 3) set_rule(d, 3, 32'h0000_0109, 32'h0000_FFFF);

      // flows beyond 3 take domains 24 and 5
      if (flow_count > 4) begin
        set_sequence(d, 4, 50, '{320, 0, 40});
        set_rule(d, 4, 32'h0018_010F, 32'h0000_FFFF);
      end
      if (flow_count > 5) begin
        set_sequence(d, 5, 54, '{0, 150, 500});
        set_rule(d, 5, 32'h0005_010F, 32'h0000_FFFF);
      end
    end
    run_steps();
    for (int p = 0; p < 2; p++) begin
      ready_mode[p]     = READY_RANDOM;
      ready_permille[p] = 400;
    end
    for (int i = 0; i < 150; i++)
      for (int p = 0; p < 2; p++) push_frame(p, random_frame(), -1, $urandom_range(30, 4));
    wait_rx_idle();
    for (int p = 0; p < 2; p++) ready_mode[p] = READY_HOLD;
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 2; p++) push_frame(p, random_frame(120), -1, $urandom_range(12, 4));
    wait_rx_idle();
    wait_cycles(200);
    for (int p = 0; p < 2; p++) ready_mode[p] = READY_RANDOM;
    drain();
    for (int p = 0; p < 2; p++) ready_mode[p] = READY_ALWAYS;
    check_counters();
  endtask

  // ==========================================================================
  // Test: register map
  // ==========================================================================

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h0123_4567};
    bit [15:0] unmapped [10] = '{16'h0300, 16'h0FFC, 16'h3000, 16'h7FFC, 16'h8000, 16'hFFFC,
                                 16'h1400, 16'h17FC, 16'h2400, 16'h27FC};
    bit [15:0] reserved [$] = '{16'h0010, 16'h00FC, 16'h0128, 16'h01FC, 16'h0214, 16'h02FC,
                                16'h100C, 16'h103C, 16'h1040, 16'h1044, 16'h10FC, 16'h1104,
                                16'h1208, 16'h1308};
    bit [1:0]  write_response;
    bit [1:0]  read_response;
    int        latency;
    longint unsigned now_first;
    longint unsigned now_second;
    realtime   time_first;
    realtime   time_second;

    watchdog = 40000;

    // global block, unmapped and reserved addresses
    queue_expect(REG_ID, 32'h5044_5631, "ID");
    queue_expect(REG_PARAMS, {16'h0, 8'(SLOTS), 4'h0, 4'(flow_count)}, "PARAMS");
    queue_expect(REG_SCRATCH, 0, "SCRATCH after reset");
    foreach (patterns[i]) begin
      queue_write(REG_SCRATCH, patterns[i]);
      queue_expect(REG_SCRATCH, patterns[i], "SCRATCH");
    end
    queue_write(REG_SCRATCH, 32'h1234_5678, 4'h0);
    queue_expect(REG_SCRATCH, 32'h1234_5678, "SCRATCH written with no strobes");
    queue_write(REG_ID, 32'h0);
    queue_expect(REG_ID, 32'h5044_5631, "ID after a write");
    queue_expect(REG_REVISION, 32'd1, "REVISION");
    queue_write(REG_REVISION, 32'hFFFF_FFFF);
    queue_expect(REG_REVISION, 32'd1, "REVISION after a write");
    foreach (unmapped[i]) begin
      queue_answer(0, unmapped[i], DECERR, "unmapped");
      queue_answer(1, unmapped[i], DECERR, "unmapped");
    end

    // Per-flow registers from flow FLOWS up to flow 7 are reserved. With those
    // of the lower flows, which must hold what is written, they tie PARAMS to
    // the flows that the block has.
    for (int f = flow_count; f < 8; f++) begin
      reserved.push_back(16'h1000 + FLOW_RULES + 16'(8 * f));
      reserved.push_back(16'h1000 + FLOW_RULES + 16'(8 * f) + 16'h4);
      for (int r = 0; r < 4; r++) reserved.push_back(16'h1000 + FLOW_CONFIG + 16'(32 * f) + 16'(4 * r));
      reserved.push_back(16'h1000 + FLOW_ASYM + 16'(4 * f));
    end
    foreach (reserved[i])
      for (int d = 0; d < 2; d++) begin
        bit [15:0] address = (reserved[i] >= 16'h1000) ? (reserved[i] + 16'(d * 16'h1000)) : reserved[i];
        queue_write(address, 32'hFFFF_FFFF);
        queue_expect(address, 0, "reserved");
      end

    // ToD block
    queue_expect(TOD_CTRL, 0, "TOD_CTRL after reset");
    queue_expect(TOD_INCR, 32'h000A_0000, "TOD_INCR after reset");
    queue_expect(TOD_CMD, 0, "TOD_CMD");
    queue_write(TOD_LOAD_SEC_HI, 32'hFFFF_BEEF);
    queue_expect(TOD_LOAD_SEC_HI, 32'h0000_BEEF, "TOD_LOAD_SEC_HI");
    queue_write(TOD_LOAD_SEC_LO, 32'hDEAD_0001);
    queue_expect(TOD_LOAD_SEC_LO, 32'hDEAD_0001, "TOD_LOAD_SEC_LO");
    queue_write(TOD_LOAD_NS, 32'hFFFF_FFFF);
    queue_expect(TOD_LOAD_NS, 32'h3FFF_FFFF, "TOD_LOAD_NS");
    queue_write(TOD_CTRL, 32'hFFFF_FFFF);
    queue_expect(TOD_CTRL, 32'h3, "TOD_CTRL");
    queue_write(TOD_CTRL, 32'h0);
    queue_write(TOD_INCR, 32'hFEDC_BA98);
    queue_expect(TOD_INCR, 32'hFEDC_BA98, "TOD_INCR");
    queue_write(TOD_INCR, 32'h000A_0000);

    // time base
    queue_expect(TB_TICK_INCR, TICK_INCR_RESET, "TB_TICK_INCR after reset");
    queue_expect(TB_CYCLE_INCR, CYCLE_INCR_RESET, "TB_CYCLE_INCR after reset");
    queue_expect(TB_STATUS, 0, "TB_STATUS with ts_clk running");
    run_steps();
    disturb_begin();
    queue_write(TB_TICK_INCR, 32'h0012_3456);
    queue_expect(TB_TICK_INCR, 32'h0012_3456, "TB_TICK_INCR");
    queue_write(TB_TICK_INCR, TICK_INCR_RESET);
    queue_write(TB_CYCLE_INCR, 32'h0000_1111);
    queue_expect(TB_CYCLE_INCR, 32'h0000_1111, "TB_CYCLE_INCR");
    queue_write(TB_CYCLE_INCR, CYCLE_INCR_RESET);
    run_steps();
    disturb_end();
    for (int i = 0; i < 2; i++) begin
      if (i == 1) wait_cycles(400);
      time_second = $realtime;
      reg_read(TB_NOW_LO, data);
      now_second[31:0] = data;
      reg_read(TB_NOW_HI, data);
      now_second[63:32] = data;
      if (i == 0) begin
        time_first = time_second;
        now_first  = now_second;
      end
    end
    begin
      real elapsed = real'(longint'(now_second - now_first)) / 65536.0;
      real wall    = time_second - time_first;
      if (elapsed < wall - 60.0 || elapsed > wall + 60.0)
        fail($sformatf("TB_NOW advanced %0.1f ns over %0.1f ns", elapsed, wall));
    end

    // direction blocks
    for (int d = 0; d < 2; d++) begin
      bit [15:0] base = block(d);
      string     name = direction_name(d);
      queue_expect(base + DG_QUEUED, 0, {name, " DG_QUEUED"});
      queue_expect(base + BUF_USED, 0, {name, " BUF_USED"});
      queue_expect(base + LATENCY, LATENCY_CYCLES, {name, " LATENCY"});
      queue_write(base + LATENCY, 32'h0);
      queue_expect(base + LATENCY, LATENCY_CYCLES, {name, " LATENCY after a write"});
      for (int f = 1; f < flow_count; f++) begin
        bit [15:0] rule    = base + FLOW_RULES + 16'(8 * f);
        bit [15:0] setting = base + FLOW_CONFIG + 16'(32 * f);
        queue_expect(rule, 0, {name, " FLOW_MATCH after reset"});
        queue_expect(rule + 4, 0, {name, " FLOW_TYPES after reset"});
        queue_write(rule, 32'h00A5_010F ^ f);
        queue_expect(rule, (32'h00A5_010F ^ f) & 32'h00FF_010F, {name, " FLOW_MATCH"});
        queue_write(rule + 4, 32'hFFFF_C3A5 + f);
        queue_expect(rule + 4, 32'h0000_C3A5 + f, {name, " FLOW_TYPES"});
        queue_write(setting, 32'hFFFF_FF92);
        queue_expect(setting, 32'h0000_0092, {name, " FLOW_MODE"});
        queue_write(setting + 4, 32'hFFFF_FE00 | (100 * f));
        queue_expect(setting + 4, 100 * f, {name, " FLOW_BASE"});
        queue_write(setting + 8, 32'hFFFF_FC00 | (32'h0000_0155 + f));
        queue_expect(setting + 8, 32'h0000_0155 + f, {name, " FLOW_LENGTH"});
        queue_expect(setting + 12, 1, {name, " FLOW_SEED after reset"});
        queue_write(setting + 12, 32'h1234_5678 + f);
        queue_expect(setting + 12, 32'h1234_5678 + f, {name, " FLOW_SEED"});
        queue_write(setting + 12, 0);
        queue_expect(setting + 12, 1, {name, " FLOW_SEED written with zero"});
        set_rule(d, f, 0, 0);
        set_mode(d, f, 0);
        set_seed(d, f, 1);
      end
      for (int f = 0; f < flow_count; f++) begin
        queue_expect(base + FLOW_ASYM + 16'(4 * f), 0, {name, " FLOW_ASYM after reset"});
        set_asymmetry(d, f, -1000 * (f + 1) + d);
        queue_expect(base + FLOW_ASYM + 16'(4 * f), -1000 * (f + 1) + d, {name, " FLOW_ASYM"});
      end

      // profile entries take byte strobes
      set_profile(d, 0, 32'hAABB_CCDD);
      set_profile(d, 1, 32'h0102_0304);
      set_profile(d, 0, 32'h1122_3344, 4'b0101);
      queue_expect(base + PROFILE, 32'hAA22_CC44, {name, " profile 0 after a strobed write"});
      set_profile(d, 0, 32'h9900_0000, 4'b1000);
      queue_expect(base + PROFILE, 32'h9922_CC44, {name, " profile 0 after a strobed write"});
      set_profile(d, 511, 32'h5555_AAAA);
      queue_expect(base + PROFILE + 16'h7FC, 32'h5555_AAAA, {name, " profile 511"});
      queue_expect(base + PROFILE + 16'h4, 32'h0102_0304, {name, " profile 1"});
    end
    run_steps();

    // counters count and clear on any write
    push_frame(0, make_frame(KIND_ARP, 0, 80));
    push_frame(1, make_frame(KIND_ARP, 1, 80));
    push_frame(1, make_frame(KIND_ARP, 0, 300));
    push_frame(1, make_frame(KIND_ARP, 0, 64), 2);
    drain();
    queue_counter_checks(0);
    for (int d = 0; d < 2; d++) begin
      queue_write(block(d) + RX_FRAMES, 32'h5555_5555);
      queue_write(block(d) + RX_DROP_OVERSIZE, 32'h1);
      queue_write(block(d) + RX_DROP_ERROR, 32'hFFFF_FFFF);
      queue_write(block(d) + TX_FRAMES, 32'h0000_0100);
      clear_expectations(d);
    end
    queue_counter_checks(0);
    run_steps();

    // a write and a read together: the write is served first
    for (int i = 0; i < 4; i++) begin
      bit [15:0] address = (i == 0) ? REG_SCRATCH : (i == 1) ? block(0) + FLOW_ASYM + 16'h4
                         : (i == 2) ? block(1) + PROFILE + 16'h14 : TOD_LOAD_NS;
      bit [31:0] value   = 32'h0000_2220 + i;
      axi_write_read(address, value, address, data, write_response, read_response);
      if (write_response != OKAY || read_response != OKAY || data != value)
        fail($sformatf("%04h written and read together: %s and %s, read %08h", address,
                       response_name(write_response), response_name(read_response), data));
    end
    asymmetry[0][1] = 32'h2221;
    delay_model[1].write_profile(5, 32'h2222, 4'hF);

    // channel order and response stalls
    for (int i = 0; i < 3; i++) begin
      bit [15:0] address = (i == 0) ? REG_SCRATCH : (i == 1) ? block(1) + FLOW_ASYM : TOD_LOAD_SEC_LO;
      bit [31:0] value   = 32'h0000_0120 + i;
      axi_write(address, value, 4'hF, write_response, latency, (i == 0) ? 3 : -3, 2 * i);
      axi_read(address, data, read_response, latency, 3 * i);
      if (write_response != OKAY || read_response != OKAY || data != value)
        fail($sformatf("%04h with the channels offset: %s and %s, read %08h", address,
                       response_name(write_response), response_name(read_response), data));
      note($sformatf("%04h read answered after %0d axi_clk cycles", address, latency));
    end
    asymmetry[1][0] = 32'h121;

    // traffic through the asymmetries just written
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 2; p++) push_frame(p, random_frame(), -1, $urandom_range(20, 4));
    drain();
  endtask

  // ==========================================================================
  // Test: time of day
  // ==========================================================================

  realtime snapshot_time;

  task automatic tod_snapshot(output longint unsigned seconds, output bit [31:0] ns, output bit [31:0] fraction);
    bit [31:0] high;
    bit [31:0] low;
    reg_write(TOD_CMD, 32'h2);
    snapshot_time = $realtime;
    reg_read(TOD_SNAP_SEC_HI, high);
    reg_read(TOD_SNAP_SEC_LO, low);
    reg_read(TOD_SNAP_NS, ns);
    reg_read(TOD_SNAP_FRAC, fraction);
    seconds = {high[15:0], low};
  endtask

  function automatic void queue_load_values(longint unsigned seconds, bit [31:0] ns);
    queue_write(TOD_LOAD_SEC_HI, 32'(seconds >> 32));
    queue_write(TOD_LOAD_SEC_LO, 32'(seconds));
    queue_write(TOD_LOAD_NS, ns);
  endfunction

  task automatic tod_load(longint unsigned seconds, bit [31:0] ns);
    queue_load_values(seconds, ns);
    queue_write(TOD_CMD, 32'h1);
    run_steps();
  endtask

  // ToD in units of 2^-16 ns
  function automatic longint unsigned tod_value(longint unsigned seconds, bit [31:0] ns, bit [31:0] fraction);
    return ((seconds * 64'd1_000_000_000 + ns) << 16) + fraction[15:0];
  endfunction

  // One case with the increment at zero: the load values and control, then a
  // load by command or pin, then the pins given, then the expected time.
  class tod_case;
    longint unsigned load_seconds;
    bit [31:0]       load_ns;
    bit [31:0]       control;
    bit              command_load;
    bit              pin_load;
    bit              pin_pps;
    longint unsigned seconds;
    bit [31:0]       ns;
    string           what;
  endclass

  tod_case tod_cases [$];

  function automatic void add_tod_case(longint unsigned load_seconds, bit [31:0] load_ns, bit [31:0] control,
                                       bit command_load, bit pin_load, bit pin_pps, longint unsigned seconds,
                                       bit [31:0] ns, string what);
    tod_case item = new();
    item.load_seconds = load_seconds;
    item.load_ns      = load_ns;
    item.control      = control;
    item.command_load = command_load;
    item.pin_load     = pin_load;
    item.pin_pps      = pin_pps;
    item.seconds      = seconds;
    item.ns           = ns;
    item.what         = what;
    tod_cases.push_back(item);
  endfunction

  task automatic test_tod();
    longint unsigned seconds;
    longint unsigned seconds_first;
    bit [31:0]       ns;
    bit [31:0]       ns_first;
    bit [31:0]       fraction;
    bit [31:0]       fraction_first;
    bit [31:0]       data;
    bit [1:0]        response;
    int              latency;
    realtime         start;
    longint unsigned delta;

    watchdog = 40000;

    // rate with a fractional increment, then across a second
    note("increment and wrap");
    for (int i = 0; i < 2; i++) begin
      queue_write(TOD_INCR, (i == 0) ? 32'h000A_8000 : 32'h000A_0000);
      queue_load_values((i == 0) ? 3 : 4, (i == 0) ? 0 : 999_999_500);
      queue_write(TOD_CMD, 32'h1);
      run_steps();
      tod_snapshot(seconds_first, ns_first, fraction_first);
      start = snapshot_time;
      wait_cycles(300);
      tod_snapshot(seconds, ns, fraction);
      delta = tod_value(seconds, ns, fraction) - tod_value(seconds_first, ns_first, fraction_first);
      if (delta % ((i == 0) ? 32'h000A_8000 : 32'h000A_0000) != 0)
        fail($sformatf("ToD advanced by %0d units, not a whole number of increments", delta));
      if (delta / ((i == 0) ? 32'h000A_8000 : 32'h000A_0000) < longint'((snapshot_time - start) / 10.0) - 10
          || delta / ((i == 0) ? 32'h000A_8000 : 32'h000A_0000) > longint'((snapshot_time - start) / 10.0) + 10)
        fail($sformatf("ToD advanced %0d units over %0.1f ns", delta, snapshot_time - start));
      if (seconds != ((i == 0) ? 3 : 5))
        fail($sformatf("ToD %0d s %0d ns, %0.1f ns after a load", seconds, ns, snapshot_time - start));
    end

    // exact loads and 1PPS with the increment at zero
    note("loads and 1PPS");
    add_tod_case(9, 123_456_789, 0, 1, 0, 0, 9, 123_456_789, "load by command");
    add_tod_case(48'hFFFF_FFFF_FFFF, 999_999_999, 0, 1, 0, 0, 48'hFFFF_FFFF_FFFF, 999_999_999, "load of the largest time");
    add_tod_case(11, 5, 2, 0, 1, 0, 11, 5, "load by tref_load");
    add_tod_case(12, 0, 0, 0, 1, 0, 11, 5, "tref_load with LOAD_ENABLE clear");
    add_tod_case(7, 999_999_990, 1, 1, 0, 1, 8, 0, "1PPS at 7 s 999,999,990 ns");
    add_tod_case(8, 10, 1, 1, 0, 1, 8, 0, "1PPS at 8 s 10 ns");
    add_tod_case(8, 0, 1, 1, 0, 1, 8, 0, "1PPS at 8 s 0 ns");
    add_tod_case(5, 499_999_999, 1, 1, 0, 1, 5, 0, "1PPS at 5 s 499,999,999 ns");
    add_tod_case(5, 500_000_000, 1, 1, 0, 1, 6, 0, "1PPS at 5 s 500,000,000 ns");
    add_tod_case(5, 700, 0, 1, 0, 1, 5, 700, "1PPS with PPS_ENABLE clear");
    add_tod_case(21, 333, 3, 0, 1, 1, 21, 333, "tref_load and 1PPS in one cycle");
    queue_write(TOD_INCR, 32'h0);
    run_steps();
    while (tod_cases.size() > 0) begin
      tod_case item = tod_cases.pop_front();
      queue_write(TOD_CTRL, item.control);
      queue_load_values(item.load_seconds, item.load_ns);
      if (item.command_load) queue_write(TOD_CMD, 32'h1);
      run_steps();
      @(negedge ts_clk);
      tref_load = item.pin_load;
      tref_pps  = item.pin_pps;
      repeat (4) @(negedge ts_clk);
      tref_load = 1'b0;
      tref_pps  = 1'b0;
      repeat (3) @(negedge ts_clk);
      tod_snapshot(seconds, ns, fraction);
      if (seconds != item.seconds || ns != item.ns || fraction != 0)
        fail($sformatf("%s: ToD %0d s %0d ns %04h, expected %0d s %0d ns", item.what, seconds, ns, fraction,
                       item.seconds, item.ns));
    end

    // LOAD and SNAPSHOT in one command: the snapshot takes the time before the load
    queue_write(TOD_CTRL, 32'h0);
    queue_load_values(13, 1300);
    queue_write(TOD_CMD, 32'h1);
    queue_load_values(14, 1400);
    queue_write(TOD_CMD, 32'h3);
    queue_expect(TOD_SNAP_SEC_LO, 13, "TOD_SNAP_SEC_LO after LOAD and SNAPSHOT together");
    queue_expect(TOD_SNAP_NS, 1300, "TOD_SNAP_NS after LOAD and SNAPSHOT together");
    run_steps();
    tod_snapshot(seconds, ns, fraction);
    if (seconds != 14 || ns != 1400) fail($sformatf("ToD %0d s %0d ns after LOAD and SNAPSHOT together", seconds, ns));

    // 1PPS clears the fraction, and a held pin acts once
    queue_write(TOD_CTRL, 32'h1);
    queue_write(TOD_INCR, 32'h0000_8000);
    queue_load_values(2, 999_999_999);
    queue_write(TOD_CMD, 32'h1);
    run_steps();
    @(negedge ts_clk);
    tref_pps = 1'b1;
    repeat (60) @(negedge ts_clk);
    tref_pps = 1'b0;
    tod_snapshot(seconds, ns, fraction);
    if (seconds != 3 || ns < 28 || ns > 400 || fraction % 32'h8000 != 0)
      fail($sformatf("ToD %0d s %0d ns %04h after 1PPS held 60 cycles at 0.5 ns steps", seconds, ns, fraction));

    // 1PPS in the cycles around a wrap that the counter has already decided
    note("1PPS around the wrap");
    queue_write(TOD_INCR, 32'h000A_0000);
    queue_write(TOD_CTRL, 32'h3);
    run_steps();
    for (int j = 0; j < 16; j++) begin
      bit [31:0] start_ns = 999_999_995 - 10 * (j / 2) - 5 * (j % 2);
      queue_load_values(30, start_ns);
      run_steps();
      @(negedge ts_clk);
      tref_load = 1'b1;
      repeat (2) @(negedge ts_clk);
      tref_pps = 1'b1;
      repeat (4) @(negedge ts_clk);
      tref_load = 1'b0;
      tref_pps  = 1'b0;
      repeat (20) @(negedge ts_clk);
      tod_snapshot(seconds, ns, fraction);
      if (seconds != 31 || ns > 3000)
        fail($sformatf("1PPS two cycles after a load of 30 s %0d ns gives %0d s %0d ns", start_ns, seconds, ns));
    end

    // 1PPS above half a second, in the cycles around the carry into ns bit 15
    // at 500,006,912 ns
    note("1PPS above half a second");
    for (int d = 2; d <= 9; d++) begin
      queue_load_values(30, 500_006_880);
      run_steps();
      @(negedge ts_clk);
      tref_load = 1'b1;
      repeat (d) @(negedge ts_clk);
      tref_pps = 1'b1;
      repeat (4) @(negedge ts_clk);
      tref_load = 1'b0;
      tref_pps  = 1'b0;
      repeat (20) @(negedge ts_clk);
      tod_snapshot(seconds, ns, fraction);
      if (seconds != 31 || ns > 3000)
        fail($sformatf("1PPS %0d cycles after a load of 30 s 500,006,880 ns gives %0d s %0d ns", d, seconds, ns));
    end

    // count through the last 120 us of a second at 100 ns a cycle
    note("approach to a second");
    queue_write(TOD_CTRL, 32'h0);
    queue_write(TOD_INCR, 32'h0064_0000);
    queue_load_values(40, 999_880_000);
    queue_write(TOD_CMD, 32'h1);
    run_steps();
    tod_snapshot(seconds_first, ns_first, fraction_first);
    for (int i = 0; i < 40 && seconds_first == 40; i++) begin
      start = snapshot_time;
      tod_snapshot(seconds, ns, fraction);
      delta = tod_value(seconds, ns, fraction) - tod_value(seconds_first, ns_first, fraction_first);
      if (ns >= 1_000_000_000 || fraction != 0 || !(seconds inside {40, 41})
          || delta % 32'h0064_0000 != 0
          || delta / 32'h0064_0000 < longint'((snapshot_time - start) / 10.0) - 10
          || delta / 32'h0064_0000 > longint'((snapshot_time - start) / 10.0) + 10)
        fail($sformatf("ToD %0d s %0d ns %04h, %0.1f ns after %0d s %0d ns at 100 ns a cycle", seconds, ns, fraction,
                       snapshot_time - start, seconds_first, ns_first));
      seconds_first  = seconds;
      ns_first       = ns;
      fraction_first = fraction;
    end
    if (seconds_first != 41) fail($sformatf("ToD still at %0d s %0d ns after the approach to a second", seconds_first, ns_first));
    queue_write(TOD_INCR, 32'h000A_0000);
    queue_write(TOD_CTRL, 32'h3);
    run_steps();

    // snapshot registers ignore writes
    tod_snapshot(seconds, ns, fraction);
    queue_write(TOD_SNAP_NS, 32'h1);
    queue_expect(TOD_SNAP_NS, ns, "TOD_SNAP_NS after a write");
    run_steps();

    // time-out with ts_clk stopped, then the late acknowledge
    note("time-out");
    reg_write(TOD_LOAD_NS, 32'h0111_1111);
    disturb_begin();
    for (int i = 0; i < 2; i++) begin
      ts_clock_run = 1'b0;
      wait_cycles(4);
      if (i == 0) axi_write(TOD_LOAD_NS, 32'h0222_2222, 4'hF, response, latency);
      else        axi_read(TOD_LOAD_NS, data, response, latency);
      if (response != SLVERR || latency < 64 || latency > 75)
        fail($sformatf("ToD access with ts_clk stopped: %s after %0d cycles, expected SLVERR after 64",
                       response_name(response), latency));
      axi_read(TOD_INCR, data, response, latency);
      if (response != SLVERR || latency > 10 || data != 0)
        fail($sformatf("ToD read behind a timed-out access: %s after %0d cycles, data %08h, expected SLVERR at once",
                       response_name(response), latency, data));
      queue_step(0, REG_SCRATCH, 0, 4'hF, OKAY, 0, 0, "SCRATCH with ts_clk stopped");
      queue_expect(block(0) + LATENCY, LATENCY_CYCLES, "LATENCY with ts_clk stopped");
      run_steps();
      ts_clock_run = 1'b1;
      for (int n = 0; n < 30; n++) begin
        axi_read(TOD_INCR, data, response, latency);
        if (response == OKAY && data != 32'h000A_0000)
          fail($sformatf("ToD read after the late acknowledge returned %08h", data));
        if (response != OKAY && response != SLVERR)
          fail($sformatf("ToD read after the time-out answered %s", response_name(response)));
        if (n == 29 && response != OKAY) fail("ToD bridge still busy 30 reads after ts_clk restarted");
      end
    end
    reg_read(TOD_LOAD_NS, data);
    if (data != 32'h0111_1111 && data != 32'h0222_2222)
      fail($sformatf("TOD_LOAD_NS reads %08h after a timed-out write", data));
    queue_write(TOD_LOAD_SEC_LO, 32'h0000_0077);
    queue_expect(TOD_LOAD_SEC_LO, 32'h0000_0077, "TOD_LOAD_SEC_LO once the bridge is idle");
    run_steps();
    disturb_end();
  endtask

  // ==========================================================================
  // Shared setup for the reset and clock tests
  // ==========================================================================

  bit traffic_on = 1'b0;

  task automatic start_traffic(int max_length = MAX_BYTES, int gap_low = 6, int gap_high = 40);
    traffic_on = 1'b1;
    fork
      begin
        while (traffic_on) begin
          for (int p = 0; p < 2; p++)
            if (rx_queue[p].size() < 2) push_frame(p, random_frame(max_length), -1, $urandom_range(gap_high, gap_low));
          @(negedge core_clk);
        end
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_rx_idle();
  endtask

  // Rules for every encapsulation, by message type, with delays unless zero.
  // Settings go in ahead of the rules, and only while no frame of the flows is
  // in the block, because a write that meets a frame's window may or may not
  // apply to it.
  task automatic configure_flows(bit delays = 1);
    for (int d = 0; d < 2; d++) begin
      for (int f = 1; f < flow_count; f++) set_asymmetry(d, f, traffic_asymmetry(f));
      if (delays)
        for (int f = 1; f < flow_count; f++)
          case (f)
            1:       set_sequence(d, 1, 0, '{200, 800, 1500, 0, 50});
            2:       set_table(d, 2, 8, 2, 32'h0000_0BAD + d, '{0, 300, 600, 1000});
            3:       set_sequence(d, 3, 16, '{100, 2500});
            4:       set_table(d, 4, 20, 1, 32'h0000_0F0F + d, '{40, 900});
            default: set_sequence(d, 5, 24, '{0, 350, 1200});
          endcase
      for (int f = 1; f < flow_count; f++) set_rule(d, f, 32'h0000_000F, message_types(f, 1));
    end
    run_steps();
  endtask

  function automatic int traffic_asymmetry(int flow);
    int values [6] = '{0, 13, -29, 5, -17, 41};
    return values[flow];
  endfunction

  // flow whose FLOW_ASYM is written under traffic, with general messages only
  function automatic int quiet_flow();
    return flow_or_last(3);
  endfunction

  // reconfiguration after a core reset, with rx paused until every frame
  // received so far has its flow
  task automatic reconfigure_after_reset(bit delays = 1);
    bit was_on = traffic_on;
    stop_traffic();
    wait_cycles(12);
    configure_flows(delays);
    if (was_on) start_traffic();
  endtask

  // Polls a ToD register until the bridge answers, after a time-out or reset.
  task automatic tod_wait_idle();
    bit [31:0] data;
    bit [1:0]  response;
    int        latency;
    for (int i = 0; i < 40; i++) begin
      axi_read(TOD_CTRL, data, response, latency);
      if (response == OKAY) return;
    end
    fail("ToD bridge still answers SLVERR after 40 reads");
  endtask

  task automatic clear_discontinuity(string what);
    wait_cycles(50);
    reg_write(TB_STATUS, 32'h1);
    wait_cycles(300);
    reg_expect(TB_STATUS, 0, what);
  endtask

  // ==========================================================================
  // Test: ts_clk stopped and ts_rst_n held in mid-traffic
  // ==========================================================================

  task automatic test_ts_stop();
    bit [31:0] data;
    bit [1:0]  response;
    int        latency;

    watchdog = 50000;
    configure_flows();
    start_traffic();
    wait_cycles(600);

    note("ts_clk stopped");
    disturb_begin();
    ts_clock_run = 1'b0;
    wait_cycles(100);
    reg_expect(REG_SCRATCH, 0, "SCRATCH with ts_clk stopped");
    reg_expect(block(1) + LATENCY, LATENCY_CYCLES, "LATENCY with ts_clk stopped");
    axi_read(TOD_INCR, data, response, latency);
    if (response != SLVERR) fail($sformatf("ToD read with ts_clk stopped answered %s", response_name(response)));
    reg_expect(TB_STATUS, 1, "DISCONTINUITY with ts_clk stopped");
    wait_cycles(600);
    ts_clock_run = 1'b1;
    wait_cycles(10);
    disturb_end();
    tod_wait_idle();
    clear_discontinuity("DISCONTINUITY once ts_clk runs again");

    note("ts_rst_n held");
    reg_write(TOD_INCR, 32'h0012_0000);
    fork
      ts_reset(600);
      begin
        wait_cycles(100);
        axi_read(TOD_INCR, data, response, latency);
        if (response != SLVERR) fail($sformatf("ToD read in ts reset answered %s", response_name(response)));
        reg_expect(block(0) + LATENCY, LATENCY_CYCLES, "LATENCY in ts reset");
        reg_expect(TB_STATUS, 1, "DISCONTINUITY in ts reset");
      end
    join
    tod_wait_idle();
    reg_expect(TOD_INCR, 32'h000A_0000, "TOD_INCR after a ts reset");
    clear_discontinuity("DISCONTINUITY after a ts reset");

    note("ts_clk stopped and ts_rst_n held");
    disturb_begin();
    ts_clock_run = 1'b0;
    wait_cycles(5);
    ts_rst_n = 1'b0;
    wait_cycles(50);
    axi_read(TOD_INCR, data, response, latency);
    if (response != SLVERR) fail($sformatf("ToD read with ts_clk stopped in reset answered %s", response_name(response)));
    reg_touch(block(1) + DG_QUEUED, "DG_QUEUED with ts_clk stopped in reset");
    wait_cycles(600);
    ts_clock_run = 1'b1;
    repeat (10) @(posedge ts_clk);
    #1;
    ts_rst_n = 1'b1;
    wait_cycles(10);
    disturb_end();
    tod_wait_idle();
    clear_discontinuity("DISCONTINUITY after ts_clk stopped in reset");

    stop_traffic();
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================

  task automatic core_reset_at(longint reset_edge, int cycles);
    while (cycle < reset_edge) @(negedge core_clk);
    core_reset(cycles);
  endtask

  task automatic expect_core_reset_values(string what);
    for (int d = 0; d < 2; d++) begin
      for (int f = 1; f < flow_count; f++) begin
        queue_expect(block(d) + FLOW_RULES + 16'(8 * f), 0, $sformatf("%s FLOW_MATCH %0d %s", direction_name(d), f, what));
        queue_expect(block(d) + FLOW_CONFIG + 16'(32 * f), 0, $sformatf("%s FLOW_MODE %0d %s", direction_name(d), f, what));
      end
      for (int f = 0; f < flow_count; f++)
        queue_expect(block(d) + FLOW_ASYM + 16'(4 * f), 0, $sformatf("%s FLOW_ASYM %0d %s", direction_name(d), f, what));
    end
    run_steps();
    reg_expect(TB_TICK_INCR, TICK_INCR_RESET, {"TB_TICK_INCR ", what});
    reg_expect(TB_STATUS, 0, {"DISCONTINUITY ", what});
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    bit [1:0]  response;
    int        latency;
    int        outcomes [2];

    watchdog = 60000;
    configure_flows();
    start_traffic();
    wait_cycles(700);

    // minimum length, then an access in the first cycle after it
    note("core reset of minimum length in mid-traffic");
    core_reset(8);
    axi_read(block(0) + LATENCY, data, response, latency);
    if (!(response == SLVERR || (response == OKAY && data == LATENCY_CYCLES)))
      fail($sformatf("LATENCY read in the first cycle after a core reset: %s %08h", response_name(response), data));
    wait_cycles(150);
    expect_core_reset_values("after a core reset");
    reconfigure_after_reset();
    wait_cycles(800);

    // long, with accesses inside it
    note("long core reset in mid-traffic");
    fork
      core_reset(80);
      begin
        wait_cycles(10);
        axi_read(block(1) + LATENCY, data, response, latency);
        if (response != SLVERR || latency > 8)
          fail($sformatf("LATENCY read in core reset: %s after %0d cycles, expected SLVERR at once", response_name(response), latency));
        axi_write(block(0) + FLOW_ASYM, 32'h55, 4'hF, response, latency);
        if (response != SLVERR)
          fail($sformatf("FLOW_ASYM write in core reset answered %s", response_name(response)));
        reg_touch(REG_SCRATCH, "SCRATCH in core reset");
        reg_expect(TOD_INCR, 32'h000A_0000, "TOD_INCR in core reset");
      end
    join
    wait_cycles(150);
    expect_core_reset_values("after a long core reset");
    stop_traffic();
    drain();
    check_counters();

    // the release falls on each word of an rx frame in turn
    note("core reset released at each word of an rx frame");
    for (int j = -3; j <= 24; j++) begin
      longint reset_edge = cycle + 20;
      push_frame(0, make_frame(KIND_PTP_L2, 0, 84, 0, 0, random_cf()), -1, 4, reset_edge + 11 - j);
      push_frame(1, make_frame(KIND_IPV4_TCP, 1, 82), -1, 4, reset_edge + 12 - j);
      core_reset_at(reset_edge, 8);
      for (int p = 0; p < 2; p++) push_frame(p, make_frame(KIND_PTP_IPV6, p[0], 96, 1, 0, random_cf()), -1, 4);
      wait_rx_idle();
      drain(1000);
    end
    note($sformatf("frames cut by the core reset: %0d on A, %0d on B", frames_cut[0], frames_cut[1]));
    if (frames_cut[0] < 20 || frames_cut[1] < 20) fail("the release sweep cut fewer frames than it should");
    check_counters();

    // a core reset falling in each cycle of a time base read
    note("core reset in each cycle of a time base read");
    outcomes = '{0, 0};
    for (int k = 0; k <= 24; k++) begin
      axi_tick();
      fork
        axi_read(TB_CYCLE_INCR, data, response, latency);
        begin
          wait_cycles(k);
          core_reset(8);
        end
      join
      if (!((response == SLVERR && data == 0) || (response == OKAY && data == CYCLE_INCR_RESET)))
        fail($sformatf("TB_CYCLE_INCR read with a core reset %0d cycles in: %s with %08h", k, response_name(response), data));
      outcomes[response == OKAY]++;
      wait_cycles(20);
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail($sformatf("the time base read sweep gave %0d SLVERR and %0d OKAY, so it missed the end of the access",
                     outcomes[0], outcomes[1]));
  endtask

  // ==========================================================================
  // Test: ts and axi resets alone
  // ==========================================================================

  task automatic test_reset_domains();
    bit [31:0]       data;
    bit [1:0]        response;
    int              latency;
    longint unsigned seconds;
    bit [31:0]       ns;
    bit [31:0]       fraction;

    watchdog = 80000;
    configure_flows();
    start_traffic();
    wait_cycles(600);

    note("ts reset of minimum length in mid-traffic");
    reg_write(TOD_INCR, 32'h0001_0000);
    ts_reset(8);
    axi_read(TOD_INCR, data, response, latency);
    if (!(response == SLVERR || (response == OKAY && data == 32'h000A_0000)))
      fail($sformatf("TOD_INCR read in the first cycle after a ts reset: %s %08h", response_name(response), data));
    tod_wait_idle();
    reg_expect(TOD_INCR, 32'h000A_0000, "TOD_INCR after a ts reset");
    clear_discontinuity("DISCONTINUITY after a ts reset");

    note("long ts reset in mid-traffic");
    fork
      ts_reset(400);
      begin
        wait_cycles(40);
        axi_read(TOD_CTRL, data, response, latency);
        if (response != SLVERR) fail($sformatf("ToD read in ts reset answered %s", response_name(response)));
      end
    join
    tod_wait_idle();

    note("axi reset of minimum length in mid-traffic");
    reg_write(REG_SCRATCH, 32'h7777_0000);
    axi_reset(8);
    axi_read(block(0) + FLOW_RULES + 16'h8, data, response, latency);
    if (response != OKAY || data != rules[0][1].match)
      fail($sformatf("FLOW_MATCH read in the first cycle after an axi reset: %s %08h", response_name(response), data));
    reg_expect(REG_SCRATCH, 0, "SCRATCH after an axi reset");

    note("long axi reset in mid-traffic");
    axi_reset(200);
    reg_expect(block(1) + FLOW_ASYM + 16'(4 * flow_or_last(2)), asymmetry[1][flow_or_last(2)], "FLOW_ASYM over an axi reset");

    // axi reset in each cycle of a ToD write, a ToD load and a register bus write
    note("axi reset in each cycle of a transfer");
    reg_write(TOD_INCR, 32'h0);
    for (int k = 0; k < 20; k++) begin
      bit [31:0] old_value = 32'h0111_1111;
      bit [31:0] new_value = 32'h0222_2200 + k;

      reg_write(TOD_LOAD_NS, old_value);
      axi_tick();
      fork
        axi_write(TOD_LOAD_NS, new_value, 4'hF, response, latency);
        begin
          repeat (k) axi_tick();
          axi_reset(8);
        end
      join
      wait_cycles(10);
      tod_wait_idle();
      reg_read(TOD_LOAD_NS, data);
      if (data != old_value && data != new_value)
        fail($sformatf("TOD_LOAD_NS %08h after an axi reset %0d cycles into a write of %08h over %08h",
                       data, k, new_value, old_value));

      tod_load(40, 400);
      queue_load_values(50 + k, 500 + k);
      run_steps();
      axi_tick();
      fork
        axi_write(TOD_CMD, 32'h1, 4'hF, response, latency);
        begin
          repeat (k) axi_tick();
          axi_reset(8);
        end
      join
      wait_cycles(10);
      tod_wait_idle();
      tod_snapshot(seconds, ns, fraction);
      if (!((seconds == 40 && ns == 400) || (seconds == 50 + k && ns == 500 + k)))
        fail($sformatf("ToD %0d s %0d ns after an axi reset %0d cycles into a load of %0d s %0d ns",
                       seconds, ns, k, 50 + k, 500 + k));

      reg_write(block(0) + FLOW_ASYM + 16'(4 * quiet_flow()), old_value);
      axi_tick();
      fork
        axi_write(block(0) + FLOW_ASYM + 16'(4 * quiet_flow()), new_value, 4'hF, response, latency);
        begin
          repeat (k) axi_tick();
          axi_reset(8);
        end
      join
      wait_cycles(10);
      reg_read(block(0) + FLOW_ASYM + 16'(4 * quiet_flow()), data);
      if (data != old_value && data != new_value)
        fail($sformatf("FLOW_ASYM %08h after an axi reset %0d cycles into a write of %08h over %08h",
                       data, k, new_value, old_value));
      set_asymmetry(0, quiet_flow(), traffic_asymmetry(quiet_flow()));
      run_steps();
    end

    note("ts reset in each cycle of a ToD write");
    for (int k = 0; k < 16; k++) begin
      bit [31:0] new_value = 32'h0333_3300 + k;
      reg_write(TOD_LOAD_NS, 32'h0111_1111);
      axi_tick();
      fork
        axi_write(TOD_LOAD_NS, new_value, 4'hF, response, latency);
        begin
          repeat (k) axi_tick();
          ts_reset(8);
        end
      join
      wait_cycles(10);
      tod_wait_idle();
      reg_read(TOD_LOAD_NS, data);
      if (data != 0 && data != new_value)
        fail($sformatf("TOD_LOAD_NS %08h after a ts reset %0d cycles into a write of %08h", data, k, new_value));
    end

    stop_traffic();
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Test: minimum-length resets from a random start
  // ==========================================================================

  localparam int RESET_CORE = 0;
  localparam int RESET_TS   = 1;
  localparam int RESET_AXI  = 2;
  localparam int RESET_ALL  = 3;

  // every reset asserted in one instant, each released at its own minimum
  task automatic reset_all_together();
    @(posedge axi_clk);
    #1;
    core_rst_n = 1'b0;
    ts_rst_n   = 1'b0;
    axi_rst_n  = 1'b0;
    axi_abort  = 1'b1;
    axi_drop();
    flush_for_core_reset();
    disturb_begin();
    fork
      begin
        repeat (8) @(posedge core_clk);
        #1;
        core_rst_n   = 1'b1;
        core_release = cycle;
        time_base_restart();
      end
      begin
        repeat (8) @(posedge ts_clk);
        #1;
        ts_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge axi_clk);
        #1;
        axi_rst_n = 1'b1;
        axi_abort = 1'b0;
      end
    join
    disturb_end();
  endtask

  task automatic apply_reset(int kind);
    case (kind)
      RESET_CORE: core_reset(8);
      RESET_TS:   ts_reset(8);
      RESET_AXI:  axi_reset(8);
      default:    reset_all_together();
    endcase
  endtask

  task automatic reset_in_transfer(int kind, bit tod, int k);
    bit [15:0] address   = tod ? TOD_LOAD_NS : (block(0) + FLOW_ASYM + 16'(4 * quiet_flow()));
    bit [31:0] old_value = 32'h0000_1100 + k;
    bit [31:0] new_value = 32'h0000_2200 + k;
    bit [31:0] data;
    bit [1:0]  response;
    int        latency;
    bit        own_domain = (kind == RESET_ALL) || (tod ? kind == RESET_TS : kind == RESET_CORE);
    string     names [4] = '{"core", "ts", "axi", "every"};

    reg_write(address, old_value);
    axi_tick();
    fork
      axi_write(address, new_value, 4'hF, response, latency);
      begin
        repeat (k) axi_tick();
        apply_reset(kind);
      end
    join
    wait_cycles(30);
    tod_wait_idle();
    axi_read(address, data, response, latency);
    if (response != OKAY)
      fail($sformatf("%04h read after a %s reset %0d cycles into a write answered %s", address, names[kind], k,
                     response_name(response)));
    else if (!(data == new_value || (own_domain && data == 0) || (kind == RESET_AXI && data == old_value)))
      fail($sformatf("%04h reads %08h after a %s reset %0d cycles into a write of %08h over %08h", address, data,
                     names[kind], k, new_value, old_value));
    if (!tod) asymmetry[0][quiet_flow()] = data;
    if (kind == RESET_CORE || kind == RESET_ALL) reg_write(TB_STATUS, 32'h1);
  endtask

  task automatic test_reset_min();
    bit [1:0] response;
    int       latency;
    int       tod_latency;
    int       bus_latency;

    // every reset at its minimum length from the random start
    watchdog = 120000;
    fork
      begin
        repeat (8) @(posedge core_clk);
        #1;
        core_rst_n   = 1'b1;
        core_release = cycle;
        time_base_restart();
      end
      begin
        repeat (8) @(posedge ts_clk);
        #1;
        ts_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge axi_clk);
        #1;
        axi_rst_n = 1'b1;
      end
    join
    wait_cycles(4);
    checks_armed = 1'b1;
    wait_cycles(30);
    reg_write(TB_STATUS, 32'h1);
    read_flow_count();
    reg_expect(REG_ID, 32'h5044_5631, "ID after resets of minimum length");
    expect_core_reset_values("after resets of minimum length");
    reg_expect(TOD_INCR, 32'h000A_0000, "TOD_INCR after resets of minimum length");
    configure_flows(0);
    for (int i = 0; i < 10; i++)
      for (int p = 0; p < 2; p++) push_frame(p, random_frame(), -1, 6);
    drain();
    check_counters();

    // length of each transfer, to sweep a reset across it
    axi_write(TOD_LOAD_NS, 32'h1, 4'hF, response, tod_latency);
    axi_write(block(0) + FLOW_ASYM + 16'(4 * quiet_flow()), traffic_asymmetry(quiet_flow()), 4'hF, response, bus_latency);
    note($sformatf("ToD write takes %0d axi_clk cycles, register bus write %0d", tod_latency, bus_latency));

    start_traffic(MAX_BYTES, 8, 30);
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 0; k <= tod_latency + 1; k++) reset_in_transfer(kind, 1, k);
      for (int k = 0; k <= bus_latency + 1; k++) reset_in_transfer(kind, 0, k);
    end
    stop_traffic();
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Test: clock controllers from shift through capture and back
  // ==========================================================================

  // Each pulse of the core domain clock moves one word of a frame stalled on
  // port B while tready is high, so the changes of its tdata count and time
  // the pulses. The ts domain is reset in shift, which leaves the controllers'
  // clock-control bits as shifted in, and its pulses are counted by the ToD,
  // which then steps 10 ns on each and is read after the exit. Both counts
  // rest on the block keeping its state through shift, which the RTL does and
  // a scan netlist does not; the core count is taken as exact only while the
  // port shows the frame's words in order.
  bit        scan_watch = 1'b0;
  realtime   scan_times  [$];
  bit [31:0] scan_values [$];
  realtime   scan_rises  [$];
  wire [31:0] port_b_data = tx_tdata[1];

  always @(port_b_data) begin
    if (scan_watch) begin
      scan_times.push_back($realtime);
      scan_values.push_back(port_b_data);
    end
  end

  task automatic scan_shift(bit core_bit, bit ts_bit);
    scan_in[0] = core_bit;
    scan_in[6] = ts_bit;
    #10;
    scan_clk = 1'b1;
    scan_rises.push_back($realtime);
    #20;
    scan_clk = 1'b0;
    #10;
  endtask

  function automatic int changes_between(realtime from, realtime to);
    int count = 0;
    foreach (scan_times[i]) if (scan_times[i] > from && scan_times[i] <= to) count++;
    return count;
  endfunction

  function automatic bit on_core_edge(realtime moment);
    real phase = (moment - CORE_PERIOD_NS / 2.0) / CORE_PERIOD_NS;
    return (phase - $floor(phase)) < 1.0e-4 || (phase - $floor(phase)) > 1.0 - 1.0e-4;
  endfunction

  function automatic bit same_time(realtime a, realtime b);
    return a > b - 1.0e-3 && a < b + 1.0e-3;
  endfunction

  function automatic bit on_scan_edge(realtime moment);
    foreach (scan_rises[i]) if (scan_rises[i] > moment - 1.0e-3 && scan_rises[i] < moment + 1.0e-3) return 1;
    return 0;
  endfunction

  // a 240-byte frame of distinct words, stalled with its first word on port B
  task automatic stall_frame(output bit [31:0] words [$]);
    frame_t frame;
    bit     distinct;
    do begin
      frame    = make_frame(KIND_IPV4_UDP, 0, MAX_BYTES);
      distinct = 1;
      words.delete();
      for (int w = 0; w < MAX_BYTES / 4; w++) begin
        bit [31:0] value = {frame[4 * w + 3], frame[4 * w + 2], frame[4 * w + 1], frame[4 * w]};
        foreach (words[i]) if (words[i] == value) distinct = 0;
        words.push_back(value);
      end
    end while (!distinct);
    ready_mode[1] = READY_HOLD;
    push_frame(0, frame, -1, 4);
    wait_rx_idle();
    for (int i = 0; i < 200 && !(tx_tvalid[1] && tx_tdata[1] == words[0]); i++) wait_cycles(1);
    if (!(tx_tvalid[1] && tx_tdata[1] == words[0])) fail("scan: the frame did not stall on port B with its first word");
    tx_watch[1] = 1'b0;
    scan_times.delete();
    scan_values.delete();
    scan_rises.delete();
    scan_watch = 1'b1;
  endtask

  task automatic scan_experiment(bit capture_phase, bit launch, bit capture, bit shift_out,
                                 output bit [31:0] tod_ns, output realtime first_pulse,
                                 output realtime second_pulse, output bit intact);
    bit [31:0] words [$];
    realtime   entry;
    realtime   shift_start;
    realtime   shift_end;
    realtime   fall;
    realtime   rise;
    realtime   back_start;
    realtime   back_end;
    bit [31:0] fraction;
    int        pulses = capture_phase ? launch + capture : 0;
    int        seen;
    string     name = capture_phase ? $sformatf("L%0d C%0d", launch, capture) : "without capture";

    stall_frame(words);

    // Entry, at a fixed phase of every clock. The tx ports carry chain data
    // from here until the exit reset ends, and neither is watched meanwhile.
    do @(negedge core_clk); while (cycle % 50 != 0);
    #1;
    tx_watch  = '{0, 0};
    entry     = $realtime;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    wait_cycles(20);
    ready_mode[1] = READY_ALWAYS;
    wait_cycles(2);

    // Eight shift edges with ts_rst_n low reset the ts domain for its minimum
    // length (ToD 0, 10 ns per pulse). It is released before the last two,
    // which load the clock-control bits (capture first): its synchronizer must
    // see edges with the reset high, or the domain falls back into reset when
    // test_mode drops and its bypass ends.
    ts_rst_n    = 1'b0;
    shift_start = $realtime;
    for (int i = 0; i < 8; i++) scan_shift(1'b0, 1'b0);
    ts_rst_n = 1'b1;
    scan_shift(capture, capture);
    scan_shift(launch, launch);
    shift_end = $realtime;

    // capture, or the same time spent in shift
    @(negedge core_clk);
    #1;
    fall = $realtime;
    if (capture_phase) scan_en = 1'b0;
    wait_cycles(40);
    #1;
    rise    = $realtime;
    scan_en = 1'b1;
    wait_cycles(20);

    // back in shift; the ts count must not see these pulses
    back_start = $realtime;
    if (shift_out) begin
      scan_shift(1'b0, 1'b0);
      scan_shift(1'b0, 1'b0);
    end
    back_end = $realtime;
    ready_mode[1] = READY_HOLD;
    wait_cycles(2);
    ts_clock_run = 1'b0;
    wait_cycles(3);

    // exit with the core and axi resets; ts_clk stays stopped to hold the ToD
    @(negedge core_clk iff axi_clk === 1'b0);
    scan_watch = 1'b0;
    #1;
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    axi_abort  = 1'b1;
    flush_for_core_reset();
    #1;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    repeat (8) @(posedge axi_clk);
    #1;
    core_rst_n   = 1'b1;
    axi_rst_n    = 1'b1;
    axi_abort    = 1'b0;
    core_release = cycle;
    tx_watch     = '{1, 1};
    time_base_restart();
    wait_cycles(10);

    // core pulses
    intact = 1;
    foreach (scan_values[i]) if (i + 1 >= words.size() || scan_values[i] != words[i + 1]) intact = 0;
    seen = changes_between(shift_start, shift_end);
    if (intact ? seen != 10 : seen > 10) fail($sformatf("scan %s: %0d core pulses while shifting in ten bits", name, seen));
    seen = changes_between(shift_end, back_start);
    if (intact ? seen != pulses : seen > pulses)
      fail($sformatf("scan %s: %0d core capture pulses, expected %0d", name, seen, pulses));
    seen = changes_between(back_start, back_end);
    if (intact ? seen != (shift_out ? 2 : 0) : seen > (shift_out ? 2 : 0))
      fail($sformatf("scan %s: %0d core pulses while shifting out", name, seen));
    if (!intact) note($sformatf("scan %s: the stalled frame did not keep its words, so core pulses are bounded only", name));
    first_pulse  = -1.0;
    second_pulse = -1.0;
    foreach (scan_times[i]) begin
      if (scan_times[i] > back_end) break;
      if (scan_times[i] > shift_end && scan_times[i] <= back_start) begin
        if (!on_core_edge(scan_times[i]))
          fail($sformatf("scan %s: capture pulse at %0.3f ns is not on a core_clk edge", name, scan_times[i]));
        if (scan_times[i] > rise)
          fail($sformatf("scan %s: capture pulse at %0.3f ns after scan_en rose", name, scan_times[i]));
        if (first_pulse < 0.0) first_pulse  = scan_times[i] - fall;
        else                   second_pulse = scan_times[i] - fall;
      end else if (scan_times[i] <= entry + 16 * CORE_PERIOD_NS) begin
        // A netlist shifts on the core_clk edges that still pass while the
        // controller switches to scan_clk, which entry allows for 16 cycles.
        if (!on_core_edge(scan_times[i]))
          fail($sformatf("scan %s: entry pulse at %0.3f ns is not on a core_clk edge", name, scan_times[i]));
      end else if (!on_scan_edge(scan_times[i])) begin
        fail($sformatf("scan %s: core pulse at %0.3f ns is on no scan_clk edge", name, scan_times[i]));
      end
    end
    if (second_pulse >= 0.0 && (second_pulse - first_pulse < CORE_PERIOD_NS - 1.0e-3
                                || second_pulse - first_pulse > CORE_PERIOD_NS + 1.0e-3))
      fail($sformatf("scan %s: capture pulses %0.3f ns apart", name, second_pulse - first_pulse));

    // ts pulses, read with ts_clk restarted at a fixed phase
    do @(negedge core_clk); while (cycle % 50 != 25);
    ts_clock_run = 1'b1;
    reg_write(TOD_CMD, 32'h2);
    reg_read(TOD_SNAP_NS, tod_ns);
    reg_read(TOD_SNAP_FRAC, fraction);
    note($sformatf("scan %s: core capture pulses %0.1f and %0.1f ns after scan_en fell, ToD %0d ns",
                   name, first_pulse, second_pulse, tod_ns));
    reg_write(TB_STATUS, 32'h1);
  endtask

  task automatic test_scan();
    bit [31:0] tod_ns  [8];
    bit        intact  [8];
    bit        kept    = 1;
    realtime   first   [8];
    realtime   second  [8];
    bit        phases   [8] = '{0, 0, 1, 1, 1, 1, 0, 1};
    bit        launches [8] = '{0, 0, 0, 1, 0, 1, 0, 1};
    bit        captures [8] = '{0, 0, 0, 0, 1, 1, 0, 1};
    realtime   edge_one;

    watchdog = 40000;
    disturb_begin();
    for (int e = 0; e < 8; e++)
      scan_experiment(phases[e], launches[e], captures[e], e == 7, tod_ns[e], first[e], second[e], intact[e]);
    ready_mode[1] = READY_ALWAYS;
    foreach (intact[e]) kept &= intact[e];

    // ts pulses against the runs without capture, which must agree; the
    // first run only settles the phase of ts_clk
    if (!kept) begin
      note("scan: state was not kept through shift, so the ts pulses were not counted");
    end else begin
      if (tod_ns[6] != tod_ns[1])
        fail($sformatf("scan: ToD of the runs without capture differ, %0d and %0d ns", tod_ns[1], tod_ns[6]));
      for (int e = 2; e < 6; e++)
        if (tod_ns[e] != tod_ns[1] + 10 * (int'(launches[e]) + int'(captures[e])))
          fail($sformatf("scan L%0d C%0d: ToD %0d ns against %0d ns without capture, expected %0d ts pulses",
                         launches[e], captures[e], tod_ns[e], tod_ns[1], int'(launches[e]) + int'(captures[e])));
    end

    // launch on fast edge 10 (or 11) after scan_en fell, capture on the next
    edge_one = CORE_PERIOD_NS / 2.0 - 1.0;
    if (kept) begin
      if (first[3] < 0.0 || first[4] < 0.0 || first[5] < 0.0 || second[5] < 0.0)
        fail("scan: a programmed core capture pulse is missing");
      else if ((!same_time(first[3], edge_one + 9 * CORE_PERIOD_NS) && !same_time(first[3], edge_one + 10 * CORE_PERIOD_NS))
               || !same_time(first[4], first[3] + CORE_PERIOD_NS) || !same_time(first[5], first[3])
               || !same_time(second[5], first[4]))
        fail($sformatf("scan: launch alone at %0.1f, capture alone at %0.1f, both at %0.1f and %0.1f ns after scan_en fell",
                       first[3], first[4], first[5], second[5]));
    end
    disturb_end();
    reg_write(TB_STATUS, 32'h1);

    // the block works on in functional mode
    configure_flows();
    for (int i = 0; i < 30; i++)
      for (int p = 0; p < 2; p++) push_frame(p, random_frame(), -1, $urandom_range(20, 4));
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Test: random configuration and traffic
  // ==========================================================================

  task automatic test_random();
    int domains [3] = '{0, 24, 5};

    watchdog = 60000;
    for (int d = 0; d < 2; d++)
      for (int f = 1; f < flow_count; f++) begin
        bit [31:0]   match = 32'h1 | ($urandom_range(7, 1) << 1);
        int unsigned delays [$];
        if ($urandom_range(2, 0) == 0) match |= 32'h100 | (domains[$urandom_range(2, 0)] << 16);
        set_rule(d, f, match, ($urandom_range(3, 0) == 0) ? 32'($urandom) : 32'($urandom_range(15, 1)));
        set_asymmetry(d, f, $urandom_range(4000, 0) - 2000);
        for (int i = 0; i < 8; i++) delays.push_back($urandom_range(2000, 0));
        case ($urandom_range(2, 0))
          0: set_mode(d, f, 32'h0);
          1: set_sequence(d, f, 64 * f + $urandom_range(40, 0), delays[0:$urandom_range(7, 0)]);
          default: set_table(d, f, 64 * f + $urandom_range(40, 0), $urandom_range(3, 0), $urandom, delays);
        endcase
      end
    run_steps();
    for (int p = 0; p < 2; p++) begin
      ready_mode[p]     = READY_RANDOM;
      ready_permille[p] = $urandom_range(300, 0);
    end

    for (int i = 0; i < 220; i++)
      for (int p = 0; p < 2; p++) begin
        int choice = $urandom_range(99, 0);
        if (choice < 4)       push_frame(p, random_frame(), $urandom_range(15, 0), $urandom_range(30, 4));
        else if (choice < 7)  push_frame(p, make_frame(random_ptp_kind(), 0, $urandom_range(300, 241), 0, 0, random_cf()), -1, 4);
        else if (choice < 10) push_frame(p, make_frame(KIND_PTP_L2, 1, $urandom_range(63, 40), 0, 0, random_cf()), -1, 4);
        else                  push_frame(p, random_frame(), -1, $urandom_range(30, 4));
        if (i == 110) begin
          wait_rx_idle();
          ready_mode[p] = READY_HOLD;
          wait_cycles(300);
          ready_mode[p] = READY_RANDOM;
        end
      end
    drain();
    for (int p = 0; p < 2; p++) ready_mode[p] = READY_ALWAYS;
    check_counters();
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  function automatic frame_t workload_frame();
    frame_spec_t spec;
    kind_t       kind;
    bit          vlan = $urandom_range(1, 0);
    int          types [8] = '{0, 1, 2, 3, 8, 9, 11, 12};
    kind_t       others [4] = '{KIND_ARP, KIND_IPV4_TCP, KIND_IPV4_UDP, KIND_IPV6_UDP};
    if ($urandom_range(9, 0) < 3) kind = others[$urandom_range(3, 0)];
    else                          kind = random_ptp_kind();
    spec               = default_spec(kind, vlan, $urandom_range(MAX_BYTES, min_length(kind, vlan)), next_serial++);
    spec.message_type  = types[$urandom_range(7, 0)];
    spec.domain        = $urandom_range(3, 0);
    spec.cf            = random_cf();
    spec.udp_port      = $urandom_range(1, 0) ? 319 : 320;
    return build_frame(spec);
  endfunction

  task automatic test_workload();
    int unsigned entries [$];
    int          values  [3] = '{0, 25, -40};
    longint      start;
    longint      throughput;
    longint      lowest = 1000000;
    string       counts;

    watchdog = 60000;
    for (int i = 0; i < 16; i++) entries.push_back($urandom_range(1500, 0));
    for (int d = 0; d < 2; d++) begin
      for (int f = 1; f < flow_count; f++)
        case (f)
          1:       set_sequence(d, 1, 0, '{0, 10, 20, 100, 250, 500, 800, 1200, 40, 60, 90, 130, 170, 330, 640, 1000});
          2:       set_table(d, 2, 32, 4, 32'h0000_5EED + d, entries);
          3:       set_sequence(d, 3, 64, '{0, 300, 600, 900});
          4:       set_table(d, 4, 80, 2, 32'h0000_7A11 + d, '{150, 0, 700, 1100});
          default: set_sequence(d, 5, 96, '{400, 0, 1300});
        endcase
      for (int f = 1; f < flow_count && f < 3; f++) set_asymmetry(d, f, values[f]);
      for (int f = 1; f < flow_count; f++) set_rule(d, f, 32'h0000_000F, message_types(f));
    end
    run_steps();
    for (int d = 0; d < 2; d++) begin
      words_in[d]  = 0;
      words_out[d] = 0;
      for (int f = 0; f < 8; f++) flow_frames[d][f] = 0;
    end

    // both rx ports at line rate for 20,000 cycles
    start = cycle;
    while (cycle < start + 20000) begin
      for (int p = 0; p < 2; p++) while (rx_queue[p].size() < 3) push_frame(p, workload_frame());
      @(negedge core_clk);
    end
    for (int p = 0; p < 2; p++) rx_queue[p].delete();
    note($sformatf("line rate for %0d cycles: %0d and %0d words in", cycle - start, words_in[0], words_in[1]));
    drain();
    check_counters();
    report_latency();

    for (int d = 0; d < 2; d++) begin
      if (words_in[d] == 0) begin
        fail("workload: no words received");
        continue;
      end
      throughput = (1000 * words_out[d]) / words_in[d];
      if (throughput < lowest) lowest = throughput;
    end
    if (lowest < 1000) fail($sformatf("workload: throughput %0d permille", lowest));
    for (int d = 0; d < 2; d++) begin
      counts = "";
      for (int f = 0; f < flow_count; f++) begin
        counts = {counts, $sformatf(" %0d", flow_frames[d][f])};
        if (flow_frames[d][f] == 0) fail($sformatf("workload: no frame of %s flow %0d was sent", direction_name(d), f));
      end
      note({"workload: frames sent on ", direction_name(d), " by flow from 0:", counts});
    end
    if (latency_max < 0) fail("workload: no zero-delay frame left with nothing ahead, so latency was not measured");
    if (delay_samples == 0 || correction_samples == 0) fail("workload: no delay or correction samples");
    $display("FIGURE throughput_permille %0d", lowest);
    if (latency_max >= 0) $display("FIGURE release_latency_cycles %0d", latency_max);
    if (delay_samples > 0) $display("FIGURE delay_error_ns %0d", int'($ceil(delay_error_max)));
    if (correction_samples > 0) $display("FIGURE correction_error_ns %0d", int'($ceil(correction_max)));
    note($sformatf("workload: %0d frames scored, %0d delay samples with nothing ahead, %0d corrections",
                   frames_scored, delay_samples, correction_samples));
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    int unsigned seed = 1;

    for (int d = 0; d < 2; d++) begin
      delay_model[d] = new();
      active[d].delete();
      clear_expectations(d);
      words_in[d]       = 0;
      words_out[d]      = 0;
      prev_tx_last[d]   = 0;
      ready_low_last[d] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      rx_queue[p].delete();
      rx_word[p]            = -1;
      rx_idle[p]            = 100;
      rx_carry[p]           = 0;
      rx_previous_length[p] = 0;
      rx_armed[p]           = 0;
      rx_idle_low[p]        = 0;
      rx_ready_was[p]       = 0;
      wire_open[p]          = 0;
      wire_intact[p]        = 0;
      wire_tuser[p]         = 0;
      wire_record[p]        = null;
      frames_cut[p]         = 0;
      ready_mode[p]         = READY_ALWAYS;
      ready_permille[p]     = 0;
      tx_watch[p]           = 1;
      tx_open[p]            = 0;
      tx_held[p]            = 0;
    end
    for (int e = 0; e < 4; e++) begin
      latency_low[e]  = -1;
      latency_high[e] = -1;
    end
    reset_model_registers();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    note($sformatf("run %s, seed %0d", test_name, seed));
    check_model();

    if (test_name != "reset_min") power_up();
    test_started = 1'b1;
    wait (test_done);
    note($sformatf("%0d frames scored in %0d cycles", frames_scored, cycle));
    finish_run();
  end

  // one process per run keeps each simulated process small
  bit test_started = 1'b0;
  bit test_done    = 1'b0;
  bit test_known   = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_known = 1'b1;
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "frames") begin
      test_known = 1'b1;
      test_frames();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "delay") begin
      test_known = 1'b1;
      test_delay();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "buffer") begin
      test_known = 1'b1;
      test_buffer();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_known = 1'b1;
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tod") begin
      test_known = 1'b1;
      test_tod();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ts_stop") begin
      test_known = 1'b1;
      test_ts_stop();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_known = 1'b1;
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_domains") begin
      test_known = 1'b1;
      test_reset_domains();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_min") begin
      test_known = 1'b1;
      test_reset_min();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "scan") begin
      test_known = 1'b1;
      test_scan();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_known = 1'b1;
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    #1;
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
  end

endmodule
