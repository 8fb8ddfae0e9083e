// ----------------------------------------------------------------------------
// controller_timed_tb.sv : clock controllers with the routed delays
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`include "leaves.vh"

module controller_timed_tb;

  localparam int  DOMAINS           = 3;
  localparam int  CORE              = 0;
  localparam int  TS                = 1;
  localparam int  AXI               = 2;
  localparam int  POSITIONS         = 3;
  localparam int  ROOT              = 0;
  localparam int  EARLY             = 1;
  localparam int  LATE              = 2;
  localparam int  UNGATED           = DOMAINS * POSITIONS;
  localparam int  GATED             = 4;
  localparam int  TABLE             = UNGATED;
  localparam int  SRAM              = UNGATED + 1;
  localparam int  GATED_EARLY       = UNGATED + 2;
  localparam int  GATED_LATE        = UNGATED + 3;
  localparam int  POINTS            = UNGATED + GATED;
  localparam int  CAPTURES          = 32;
  localparam int  LAUNCH_EDGE       = 10;
  localparam int  SETTLE_CYCLES     = 16;
  localparam int  FUNCTIONAL_CYCLES = 24;
  localparam int  RESET_CYCLES      = 10;
  localparam int  REPORTED_FAILURES = 20;
  localparam real CORE_HALF_NS      = 6.4;
  localparam real TS_HALF_NS        = 5.0;
  localparam real SCAN_HALF_NS      = 20.0;
  localparam real CORE_PERIOD_NS    = 12.8;
  localparam real TS_PHASE_NS       = 2.1;
  localparam real TS_STRETCH_NS     = 3.3;
  localparam real STROBE_NS         = 10.0;
  localparam real MARGIN_NS         = 1.0;
  localparam real LATENCY_MAX_NS    = 5.0;
  localparam int  ENABLE_CYCLES     = 2;
  localparam real SWITCH_NS         = 1.0;
  localparam real CUT_NS            = 2.0;

  // Pulses through the same cells keep their width to the picosecond, since
  // the annotated delays do not depend on the edge rate. The bands around a
  // synchronizer edge cover its setup and hold at either corner.
  localparam real TOLERANCE_NS      = 0.010;
  localparam real EDGE_TOLERANCE_NS = 0.020;
  localparam real SETUP_BAND_NS     = 0.500;
  localparam real HOLD_BAND_NS      = 0.100;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic       core_clk  = 1'b0;
  logic       ts_clk    = 1'b0;
  logic       axi_clk   = 1'b0;
  logic       scan_clk  = 1'b0;
  logic       reset_n   = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [7:0] scan_in   = '0;
  wire  [7:0] scan_out;

  // axi_clk is core_clk divided by two, both changed in one process so that
  // their rising edges fall in one time step.
  initial begin
    forever begin
      #(CORE_HALF_NS);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(CORE_HALF_NS);
      core_clk = 1'b0;
    end
  end

  // A shift may stretch one low phase of ts_clk, which moves ts_clk against
  // core_clk for the next capture. The ts root is on scan_clk then.
  real ts_stretch_ns = 0.0;

  initial begin
    #(TS_PHASE_NS);
    forever begin
      #(TS_HALF_NS);
      ts_clk = 1'b1;
      #(TS_HALF_NS);
      ts_clk = 1'b0;
      if (ts_stretch_ns > 0.0) begin
        #(ts_stretch_ns);
        ts_stretch_ns = 0.0;
      end
    end
  end

  inkster_pdv dut (
    .core_clk     (core_clk),
    .ts_clk       (ts_clk),
    .axi_clk      (axi_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (reset_n),
    .ts_rst_n     (reset_n),
    .axi_rst_n    (reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .a_rx_tdata   (32'd0),
    .a_rx_tkeep   (4'd0),
    .a_rx_tlast   (1'b0),
    .a_rx_tuser   (1'b0),
    .a_rx_tvalid  (1'b0),
    .a_rx_tready  (),
    .a_tx_tdata   (),
    .a_tx_tkeep   (),
    .a_tx_tlast   (),
    .a_tx_tuser   (),
    .a_tx_tvalid  (),
    .a_tx_tready  (1'b0),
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
    .b_tx_tready  (1'b0),
    .axil_awaddr  (16'd0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_bresp   (),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_araddr  (16'd0),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .tref_pps     (1'b0),
    .tref_load    (1'b0)
  );

  // ==========================================================================
  // Watched points
  // ==========================================================================

  // Each domain at its root and at the clock pins of its earliest and latest
  // register, which the timer chose on the same layout and corner, and the
  // core domain also behind its clock gates: a register behind a target
  // table gate, an SRAM clock pin behind a port gate, and the earliest and
  // latest gated registers.
  wire [POINTS-1:0] point;

  assign point[CORE * POSITIONS + ROOT]  = dut.\u_clk_core.u_mux.u_cell .X;
  assign point[CORE * POSITIONS + EARLY] = dut.`CORE_EARLY_LEAF ;
  assign point[CORE * POSITIONS + LATE]  = dut.`CORE_LATE_LEAF ;
  assign point[TS * POSITIONS + ROOT]    = dut.\u_clk_ts.u_mux.u_cell .X;
  assign point[TS * POSITIONS + EARLY]   = dut.`TS_EARLY_LEAF ;
  assign point[TS * POSITIONS + LATE]    = dut.`TS_LATE_LEAF ;
  assign point[AXI * POSITIONS + ROOT]   = dut.\u_clk_axi.u_cell .X;
  assign point[AXI * POSITIONS + EARLY]  = dut.`AXI_EARLY_LEAF ;
  assign point[AXI * POSITIONS + LATE]   = dut.`AXI_LATE_LEAF ;
  assign point[TABLE]                    = dut.`CORE_TABLE_LEAF ;
  assign point[SRAM]                     = dut.`CORE_SRAM_LEAF ;
  assign point[GATED_EARLY]              = dut.`CORE_GATED_EARLY_LEAF ;
  assign point[GATED_LATE]               = dut.`CORE_GATED_LATE_LEAF ;

  string point_name[POINTS] = '{
    "core root", "core early leaf", "core late leaf",
    "ts root", "ts early leaf", "ts late leaf",
    "axi root", "axi early leaf", "axi late leaf",
    "core table leaf", "core SRAM leaf", "core gated early", "core gated late"
  };
  string pin_name[POINTS] = '{
    "u_clk_core.u_mux.u_cell/X", `CORE_EARLY_NAME, `CORE_LATE_NAME,
    "u_clk_ts.u_mux.u_cell/X", `TS_EARLY_NAME, `TS_LATE_NAME,
    "u_clk_axi.u_cell/X", `AXI_EARLY_NAME, `AXI_LATE_NAME,
    `CORE_TABLE_NAME, `CORE_SRAM_NAME, `CORE_GATED_EARLY_NAME, `CORE_GATED_LATE_NAME
  };
  real timer_delay[POINTS] = '{
    0.0, `CORE_EARLY_DELAY, `CORE_LATE_DELAY,
    0.0, `TS_EARLY_DELAY, `TS_LATE_DELAY,
    0.0, `AXI_EARLY_DELAY, `AXI_LATE_DELAY,
    `CORE_TABLE_DELAY, `CORE_SRAM_DELAY, `CORE_GATED_EARLY_DELAY, `CORE_GATED_LATE_DELAY
  };
  string domain_name[DOMAINS] = '{"core", "ts", "axi"};

  function automatic int domain_of(int index);
    return index < UNGATED ? index / POSITIONS : CORE;
  endfunction

  // First stage of each controller's scan_en synchronizer
  wire [1:0] sync_data;
  wire [1:0] sync_clock;

  assign sync_data[CORE]  = dut.`CORE_SYNC_FLOP .D;
  assign sync_clock[CORE] = dut.`CORE_SYNC_FLOP .CLK;
  assign sync_data[TS]    = dut.`TS_SYNC_FLOP .D;
  assign sync_clock[TS]   = dut.`TS_SYNC_FLOP .CLK;

  // Clock-control bits of each controller, {L, C}
  wire [1:0] held_bits[2];

  assign held_bits[CORE] = {dut.\u_clk_core.launch , dut.\u_clk_core.capture };
  assign held_bits[TS]   = {dut.\u_clk_ts.launch , dut.\u_clk_ts.capture };

  wire [DOMAINS-1:0] functional_source = {axi_clk, ts_clk, core_clk};

  // ==========================================================================
  // Gate enables
  // ==========================================================================

  // Gate in front of each gated point, the net on its enable pin, and the
  // clock at the gate
  string gate_name[GATED] = '{
    `CORE_TABLE_GATE_NAME, `CORE_SRAM_GATE_NAME, `CORE_GATED_EARLY_GATE_NAME, `CORE_GATED_LATE_GATE_NAME
  };
  string enable_name[GATED] = '{
    `CORE_TABLE_ENABLE_NAME, `CORE_SRAM_ENABLE_NAME, `CORE_GATED_EARLY_ENABLE_NAME, `CORE_GATED_LATE_ENABLE_NAME
  };
  wire [GATED-1:0] gate_clock;

  assign gate_clock[0] = dut.`CORE_TABLE_GATE .CLK;
  assign gate_clock[1] = dut.`CORE_SRAM_GATE .CLK;
  assign gate_clock[2] = dut.`CORE_GATED_EARLY_GATE .CLK;
  assign gate_clock[3] = dut.`CORE_GATED_LATE_GATE .CLK;

  // The bench forces each gate's enable over bounded windows: high in func
  // mode and at entry and exit, and in each capture one value for the launch
  // slot and one for the capture slot. The value is switched 1 ns after the
  // launch pulse falls at the gate, in the low phase before the capture
  // pulse, well clear of the latch's setup and hold. A force on the GATE pin
  // holds the whole net that drives it, so points whose gates share an
  // enable net share one enable: each takes that of the first such point
  // (its leader).
  logic [GATED-1:0] gate_enable    = '1;
  logic [GATED-1:0] capture_enable = '0;
  bit   [GATED-1:0] switch_armed   = '0;
  logic [1:0]       slot_enables[GATED];
  int               leader      [GATED];
  string            gate_fault = "";
  bit               cut_armed  = 1'b0;

  function automatic void find_leaders();
    for (int gated = 0; gated < GATED; gated++) begin
      leader[gated] = gated;
      for (int other = gated - 1; other >= 0; other--) begin
        if (enable_name[other] == enable_name[gated]) begin
          leader[gated] = leader[other];
        end
      end
    end
  endfunction

  task automatic force_enables();
    force dut.`CORE_TABLE_GATE .GATE = gate_enable[leader[0]];
    force dut.`CORE_SRAM_GATE .GATE = gate_enable[leader[1]];
    force dut.`CORE_GATED_EARLY_GATE .GATE = gate_enable[leader[2]];
    force dut.`CORE_GATED_LATE_GATE .GATE = gate_enable[leader[3]];
  endtask

  task automatic release_enables();
    switch_armed = '0;
    release dut.`CORE_TABLE_GATE .GATE;
    release dut.`CORE_SRAM_GATE .GATE;
    release dut.`CORE_GATED_EARLY_GATE .GATE;
    release dut.`CORE_GATED_LATE_GATE .GATE;
  endtask

  // Bad inputs of the gated-leaf check, on the table leaf's gate in capture
  // (+gate_fault=): held open (open) or shut (shut) whatever its enable, or
  // shut 2 ns into the first pulse that it passes (cut). The force acts on
  // the cell model's latched enable (m0n), because a force on SCE would hold
  // scan_en itself.
  task automatic inject_fault();
    case (gate_fault)
      "open": force dut.`CORE_TABLE_GATE .m0n = 1'b1;
      "shut": force dut.`CORE_TABLE_GATE .m0n = 1'b0;
      "cut":  cut_armed = 1'b1;
      "":     ;
      default: fail($sformatf("unknown gate fault %s", gate_fault));
    endcase
  endtask

  task automatic clear_fault();
    cut_armed = 1'b0;
    if (gate_fault != "") begin
      release dut.`CORE_TABLE_GATE .m0n;
    end
  endtask

  always @(posedge dut.`CORE_TABLE_GATE .GCLK) begin
    if (cut_armed) begin
      cut_armed = 1'b0;
      #(CUT_NS);
      force dut.`CORE_TABLE_GATE .m0n = 1'b0;
    end
  end

  for (genvar gated = 0; gated < GATED; gated++) begin : enable_switch
    always @(negedge gate_clock[gated]) begin
      if (switch_armed[gated]) begin
        switch_armed[gated] = 1'b0;
        #(SWITCH_NS);
        gate_enable[gated] = capture_enable[gated];
      end
    end
  end

  // ==========================================================================
  // Failures
  // ==========================================================================

  int    failures = 0;
  string first_failure;

  function automatic void fail(string message);
    if (failures < REPORTED_FAILURES) begin
      $error("%s", message);
    end
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
  endfunction

  // ==========================================================================
  // Edge records
  // ==========================================================================

  real   point_rises [POINTS][$];
  real   point_highs [POINTS][$];
  real   last_rise   [POINTS];
  real   last_fall   [POINTS];
  bit    seen_rise   [POINTS];
  bit    seen_fall   [POINTS];
  real   source_rises[DOMAINS][$];
  real   scan_rises  [$];
  real   sync_clock_rises[2][$];
  real   sync_data_falls [2][$];
  string stage    = "reset";
  bit    watching = 1'b0;
  bit    in_test  = 1'b0;

  // Phases of the functional window, which set each point's reference
  real   window_highs[POINTS][$];
  real   window_lows [POINTS][$];
  bit    reference_set = 1'b0;
  real   reference_high[POINTS];
  real   reference_low [POINTS];

  // Shortest phases from entry to exit, with where they were seen
  real   test_high      [POINTS];
  real   test_low       [POINTS];
  string test_high_stage[POINTS];
  string test_low_stage [POINTS];

  initial begin
    foreach (test_high[index]) begin
      test_high[index] = 1.0e9;
      test_low[index]  = 1.0e9;
    end
  end

  // Every high and low phase once the functional window has set the
  // reference: none shorter than the same point's functional phase.
  function automatic void phase(int index, bit high, real length, real now);
    string kind;

    kind = high ? "high" : "low";
    if (!reference_set) begin
      if (high) begin
        window_highs[index].push_back(length);
      end else begin
        window_lows[index].push_back(length);
      end
      return;
    end
    if (in_test) begin
      if (high && length < test_high[index]) begin
        test_high[index]       = length;
        test_high_stage[index] = stage;
      end
      if (!high && length < test_low[index]) begin
        test_low[index]       = length;
        test_low_stage[index] = stage;
      end
    end
    if (length < (high ? reference_high[index] : reference_low[index]) - TOLERANCE_NS) begin
      fail($sformatf("%s: short pulse, %s %s for %0.3f ns until %0.3f ns, its functional %s phase is %0.3f ns",
                     stage, point_name[index], kind, length, now, kind,
                     high ? reference_high[index] : reference_low[index]));
    end
  endfunction

  function automatic void point_edge(int index, logic value);
    real now;

    now = $realtime;
    if (!watching) begin
      return;
    end
    if (value === 1'b1) begin
      if (seen_fall[index]) begin
        phase(index, 1'b0, now - last_fall[index], now);
      end
      point_rises[index].push_back(now);
      point_highs[index].push_back(-1.0);
      last_rise[index] = now;
      seen_rise[index] = 1'b1;
    end else if (value === 1'b0) begin
      if (seen_rise[index]) begin
        phase(index, 1'b1, now - last_rise[index], now);
        point_highs[index][$] = now - last_rise[index];
      end
      last_fall[index] = now;
      seen_fall[index] = 1'b1;
    end else begin
      fail($sformatf("%s: %s unknown (%b) at %0.3f ns", stage, point_name[index], value, now));
    end
  endfunction

  for (genvar index = 0; index < POINTS; index++) begin : monitor
    always @(point[index]) begin
      point_edge(index, point[index]);
    end
  end

  for (genvar index = 0; index < DOMAINS; index++) begin : source_monitor
    always @(posedge functional_source[index]) begin
      source_rises[index].push_back($realtime);
    end
  end

  for (genvar index = 0; index < 2; index++) begin : sync_monitor
    always @(posedge sync_clock[index]) begin
      sync_clock_rises[index].push_back($realtime);
    end

    always @(negedge sync_data[index]) begin
      sync_data_falls[index].push_back($realtime);
    end
  end

  always @(posedge scan_clk) begin
    scan_rises.push_back($realtime);
  end

  // ==========================================================================
  // Edges in a time window
  // ==========================================================================

  function automatic bit near(real first, real second, real tolerance);
    return (first > second ? first - second : second - first) <= tolerance;
  endfunction

  function automatic void select(ref real list[$], input real start, input real stop, output real found[$]);
    found = {};
    foreach (list[position]) begin
      if (list[position] > start && list[position] < stop) begin
        found.push_back(list[position]);
      end
    end
  endfunction

  function automatic void shifted(real times[$], real offset, output real moved[$]);
    moved = {};
    foreach (times[position]) begin
      moved.push_back(times[position] - offset);
    end
  endfunction

  function automatic bit same_times(real observed[$], real expected[$]);
    if (observed.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (observed[position]) begin
      if (!near(observed[position], expected[position], EDGE_TOLERANCE_NS)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string time_list(real times[$]);
    string text;

    text = "";
    foreach (times[position]) begin
      text = {text, position == 0 ? "" : " ", $sformatf("%0.3f", times[position])};
    end
    return times.size() == 0 ? "none" : text;
  endfunction

  function automatic string edge_list(int edges[$]);
    string text;

    text = "";
    foreach (edges[position]) begin
      text = {text, position == 0 ? "" : " ", edges[position] == 0 ? "off-edge" : $sformatf("%0d", edges[position])};
    end
    return edges.size() == 0 ? "none" : text;
  endfunction

  // Latest rise of a list at or before a time, -1 where there is none
  function automatic real latest_before(ref real list[$], input real moment);
    real found;

    found = -1.0;
    foreach (list[position]) begin
      if (list[position] <= moment) begin
        found = list[position];
      end
    end
    return found;
  endfunction

  // Number of the source edge that a time stands on, counted from 1 after
  // start; 0 for a time on no edge
  function automatic int edge_number(ref real edges[$], input real moment);
    foreach (edges[position]) begin
      if (near(moment, edges[position], EDGE_TOLERANCE_NS)) begin
        return position + 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Latencies
  // ==========================================================================

  // From each source edge to the point, through the functional path and
  // through the scan_clk path
  real functional_latency[POINTS];
  real shift_latency     [POINTS];
  bit  shift_latency_set [POINTS];
  real sync_latency      [2];

  // Offset from the first rise after a time to the latest source edge before it
  function automatic real first_offset(ref real rises[$], ref real sources[$], input real start, output bit found);
    real observed[$];
    real source;

    found = 1'b0;
    select(rises, start, start + 1.0e6, observed);
    if (observed.size() == 0) begin
      return 0.0;
    end
    source = latest_before(sources, observed[0]);
    if (source < 0.0 || observed[0] - source > LATENCY_MAX_NS) begin
      return 0.0;
    end
    found = 1'b1;
    return observed[0] - source;
  endfunction

  // ==========================================================================
  // Window checks
  // ==========================================================================

  // Functional mode: each point rises at every rising edge of its own
  // functional clock, one latency later, with steady phases.
  function automatic void check_functional(string name, real start, real stop, bit first);
    real observed[$];
    real expected[$];
    real moved[$];
    real latency;
    bit  found;

    for (int index = 0; index < POINTS; index++) begin
      int domain;

      domain  = domain_of(index);
      latency = first_offset(point_rises[index], source_rises[domain], start + MARGIN_NS, found);
      if (!found) begin
        fail($sformatf("%s: %s never follows its clock", name, point_name[index]));
        continue;
      end
      select(source_rises[domain], start + MARGIN_NS, stop - LATENCY_MAX_NS, expected);
      if (expected.size() == 0) begin
        fail($sformatf("%s: no %s_clk edges", name, domain_name[domain]));
        continue;
      end

      // The point's rises are taken from 1 ns before the first edge to 1 ns
      // after the last, so that no edge stands at a bound of the window.
      select(point_rises[index], expected[0] + latency - MARGIN_NS, expected[$] + latency + MARGIN_NS, observed);
      shifted(observed, latency, moved);
      if (!same_times(moved, expected)) begin
        fail($sformatf("%s: %s rose %0d times, its clock %0d times, at a latency of %0.3f ns", name,
                       point_name[index], observed.size(), expected.size(), latency));
      end
      if (first) begin
        functional_latency[index] = latency;
      end else if (!near(latency, functional_latency[index], EDGE_TOLERANCE_NS)) begin
        fail($sformatf("%s: %s latency %0.3f ns, %0.3f ns before entry", name, point_name[index], latency,
                       functional_latency[index]));
      end
    end

    for (int index = CORE; index <= TS; index++) begin
      sync_latency[index] = first_offset(sync_clock_rises[index], source_rises[index], start + MARGIN_NS, found);
      if (!found) begin
        fail($sformatf("%s: %s synchronizer clock never follows its clock", name, domain_name[index]));
      end
    end
    $display("%s: every point on its functional clock for %0d core cycles", name, FUNCTIONAL_CYCLES);
  endfunction

  // The first functional window sets each point's reference phases, which
  // must be steady there.
  function automatic void set_reference();
    for (int index = 0; index < POINTS; index++) begin
      real least_high;
      real most_high;
      real least_low;
      real most_low;

      if (window_highs[index].size() < 2 || window_lows[index].size() < 2) begin
        fail($sformatf("before entry: %s has too few phases", point_name[index]));
        continue;
      end
      least_high = window_highs[index].min()[0];
      most_high  = window_highs[index].max()[0];
      least_low  = window_lows[index].min()[0];
      most_low   = window_lows[index].max()[0];
      if (most_high - least_high > TOLERANCE_NS || most_low - least_low > TOLERANCE_NS) begin
        fail($sformatf("before entry: %s unsteady, high %0.3f to %0.3f ns, low %0.3f to %0.3f ns",
                       point_name[index], least_high, most_high, least_low, most_low));
      end
      reference_high[index] = least_high;
      reference_low[index]  = least_low;
    end
    reference_set = 1'b1;
  endfunction

  // Shift: every point follows scan_clk, pulse for pulse, at the same
  // latency in every shift.
  function automatic void check_shift(int number, real start, real stop, int length);
    real observed[$];
    real expected[$];
    real moved[$];
    real latency;
    bit  found;

    select(scan_rises, start, stop, expected);
    if (expected.size() != length) begin
      fail($sformatf("shift %0d: %0d scan_clk pulses given, %0d meant", number, expected.size(), length));
    end
    for (int index = 0; index < POINTS; index++) begin
      latency = first_offset(point_rises[index], scan_rises, start, found);
      select(point_rises[index], start, stop + LATENCY_MAX_NS, observed);
      if (!found) begin
        fail($sformatf("shift %0d: %s pulses at %s ns, scan_clk at %s ns", number, point_name[index],
                       time_list(observed), time_list(expected)));
        continue;
      end
      shifted(observed, latency, moved);
      if (!same_times(moved, expected)) begin
        fail($sformatf("shift %0d: %s pulses at %s ns, scan_clk at %s ns", number, point_name[index],
                       time_list(observed), time_list(expected)));
      end
      if (!shift_latency_set[index]) begin
        shift_latency[index]     = latency;
        shift_latency_set[index] = 1'b1;
      end else if (!near(latency, shift_latency[index], EDGE_TOLERANCE_NS)) begin
        fail($sformatf("shift %0d: %s follows scan_clk at %0.3f ns, at %0.3f ns in shift 0", number,
                       point_name[index], latency, shift_latency[index]));
      end
    end
  endfunction

  // The bits shift only while test_mode and scan_en are both high
  function automatic void check_bits(string name, logic [1:0] bits[2]);
    for (int index = CORE; index <= TS; index++) begin
      if (held_bits[index] !== bits[index]) begin
        fail($sformatf("%s: %s controller holds L/C %b%b, %b%b were shifted in", name, domain_name[index],
                       held_bits[index][1], held_bits[index][0], bits[index][1], bits[index][0]));
      end
    end
  endfunction

  // Longest way of scan_en from its pin to each synchronizer, and the
  // captures in which either slot was allowed
  real scan_en_delay[2] = '{0.0, 0.0};
  int  either_slot  [2] = '{0, 0};

  // Launch slots that the synchronizer allows: its first stage samples the
  // fall of scan_en at the first clock edge that reaches it past the fall.
  // An edge within the band of the fall may sample it or leave it to the next.
  function automatic void allowed_slots(int index, real start, ref real edges[$], output int slots[$]);
    real fall[$];
    real clocks[$];
    int  number;

    slots = {};
    select(sync_data_falls[index], start, start + 3.0 * CORE_PERIOD_NS, fall);
    if (fall.size() != 1) begin
      fail($sformatf("%s: scan_en fell %0d times at the %s synchronizer", stage, fall.size(), domain_name[index]));
      return;
    end
    if (fall[0] - start > scan_en_delay[index]) begin
      scan_en_delay[index] = fall[0] - start;
    end
    select(sync_clock_rises[index], fall[0] - HOLD_BAND_NS, fall[0] + 3.0 * CORE_PERIOD_NS, clocks);
    foreach (clocks[position]) begin
      number = edge_number(edges, clocks[position] - sync_latency[index]);
      slots.push_back(LAUNCH_EDGE - 1 + number);
      if (number == 0 || clocks[position] - fall[0] >= SETUP_BAND_NS) begin
        break;
      end
    end
    if (slots.size() > 1) begin
      either_slot[index]++;
    end
    foreach (slots[position]) begin
      if (slots[position] < LAUNCH_EDGE || slots[position] > LAUNCH_EDGE + 1) begin
        fail($sformatf("%s: the %s synchronizer samples scan_en at edge %0d, outside the protocol's slots", stage,
                       domain_name[index], slots[position] - LAUNCH_EDGE + 1));
      end
    end
  endfunction

  int distinct_phases[string];
  int core_slot;

  // Capture: on each fast domain exactly the programmed pulses, launch in
  // its slot and capture on the next edge, the same at the root and at both
  // leaves; on the axi domain exactly the scan_clk pulse of step 5, if any.
  function automatic void check_capture(int number, logic [1:0] bits[2], bit axi_pulse, real start, real stop);
    real   observed[$];
    real   expected[$];
    real   edges[$];
    int    numbers[$];
    int    wanted[$];
    int    slots[$];
    int    slot[2];
    bit    matched;
    string counts[DOMAINS];
    string phase_text;

    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (domain != AXI) begin
        select(source_rises[domain], start, stop, edges);
        allowed_slots(domain, start, edges, slots);
        slot[domain] = 0;
      end
      for (int position = 0; position < POSITIONS; position++) begin
        int index;

        index = domain * POSITIONS + position;
        select(point_rises[index], start, stop, observed);
        counts[domain] = {counts[domain], position == 0 ? "" : "/", $sformatf("%0d", observed.size())};

        if (domain == AXI) begin
          real moved[$];

          select(scan_rises, start, stop, expected);
          shifted(observed, shift_latency[index], moved);
          if (expected.size() != (axi_pulse ? 1 : 0) || !same_times(moved, expected)) begin
            fail($sformatf("capture %0d: %s pulses at %s ns, step 5 pulse at %s ns", number, point_name[index],
                           time_list(observed), time_list(expected)));
          end
          continue;
        end

        numbers = {};
        foreach (observed[rise]) begin
          numbers.push_back(edge_number(edges, observed[rise] - functional_latency[index]));
        end
        matched = 1'b0;
        foreach (slots[choice]) begin
          wanted = {};
          if (bits[domain][1]) begin
            wanted.push_back(slots[choice]);
          end
          if (bits[domain][0]) begin
            wanted.push_back(slots[choice] + 1);
          end
          if (!matched && numbers == wanted) begin
            matched      = 1'b1;
            slot[domain] = slots[choice];
          end
        end
        if (!matched) begin
          wanted = {};
          if (slots.size() > 0) begin
            if (bits[domain][1]) begin
              wanted.push_back(slots[0]);
            end
            if (bits[domain][0]) begin
              wanted.push_back(slots[0] + 1);
            end
          end
          fail($sformatf("capture %0d: %s pulses at edges %s, expected %s (L %b, C %b, slots %s)", number,
                         point_name[index], edge_list(numbers), edge_list(wanted), bits[domain][1],
                         bits[domain][0], edge_list(slots)));
        end
      end
    end

    begin
      real core_edges[$];
      real ts_edges[$];

      select(source_rises[CORE], start, stop, core_edges);
      select(source_rises[TS], start, stop, ts_edges);
      phase_text = core_edges.size() > 0 && ts_edges.size() > 0
                 ? $sformatf("%0.1f", ts_edges[0] - core_edges[0]) : "none";
      distinct_phases[phase_text] = 1;
    end

    core_slot = slot[CORE];
    $display("capture %2d: L/C core %b%b ts %b%b axi %0d | pulses root/early/late core %s ts %s axi %s | slot %0d %0d | ts edge 1 - core edge 1 %s ns",
             number, bits[CORE][1], bits[CORE][0], bits[TS][1], bits[TS][0], axi_pulse,
             counts[CORE], counts[TS], counts[AXI], slot[CORE], slot[TS], phase_text);
  endfunction

  // Gated points in capture: launch and capture pulses of the core root, each
  // passed whole where the gate's enable for its slot was high and not at all
  // where it was low. The first root pulse after scan_en fell is counted
  // apart, since it is the first that the gate takes without its test enable.
  int passed_pulses [GATED][2];
  int blocked_pulses[GATED][2];
  int first_passed  [GATED];
  int first_blocked [GATED];

  function automatic bit whole(int index, real high);
    return high >= reference_high[index] - TOLERANCE_NS;
  endfunction

  function automatic void check_gated_capture(int number, logic [1:0] bits, real start, real stop);
    real   edges[$];
    real   root_rises[$];
    real   observed[$];
    real   highs[$];
    int    root_numbers[$];
    int    numbers[$];
    int    wanted[$];
    int    launch;
    int    first;
    int    kind;
    bit    passed;
    string counts;

    launch = core_slot > 0 ? core_slot : LAUNCH_EDGE;
    select(source_rises[CORE], start, stop, edges);
    select(point_rises[CORE * POSITIONS + ROOT], start, stop, root_rises);
    root_numbers = {};
    foreach (root_rises[rise]) begin
      root_numbers.push_back(edge_number(edges, root_rises[rise] - functional_latency[CORE * POSITIONS + ROOT]));
    end

    counts = "";
    for (int gated = 0; gated < GATED; gated++) begin
      int         index;
      logic [1:0] enables;

      index   = UNGATED + gated;
      enables = slot_enables[gated];
      observed = {};
      highs    = {};
      numbers  = {};
      for (int rise = 0; rise < point_rises[index].size(); rise++) begin
        if (point_rises[index][rise] > start && point_rises[index][rise] < stop) begin
          observed.push_back(point_rises[index][rise]);
          highs.push_back(point_highs[index][rise]);
          numbers.push_back(edge_number(edges, point_rises[index][rise] - functional_latency[index]));
        end
      end
      counts = {counts, gated == 0 ? "" : "/", $sformatf("%0d", observed.size())};

      // first root pulse after the fall of scan_en
      if (root_numbers.size() > 0) begin
        first  = root_numbers[0];
        kind   = first == launch ? 0 : 1;
        passed = numbers.size() > 0 && numbers[0] == first;
        if (enables[1 - kind] === 1'b1) begin
          first_passed[gated]++;
          if (!passed || !whole(index, highs[0])) begin
            fail($sformatf("capture %0d: %s missed the first pulse after scan_en fell (edge %0d, enable high): pulses at edges %s, highs %s ns",
                           number, point_name[index], first, edge_list(numbers), time_list(highs)));
          end
        end else begin
          first_blocked[gated]++;
          if (numbers.size() > 0 && numbers[0] <= first) begin
            fail($sformatf("capture %0d: %s passed the first pulse after scan_en fell (edge %0d, enable low): pulses at edges %s",
                           number, point_name[index], first, edge_list(numbers)));
          end
        end
      end

      wanted = {};
      for (int slot = 0; slot < 2; slot++) begin
        if (bits[1 - slot]) begin
          if (enables[1 - slot] === 1'b1) begin
            wanted.push_back(launch + slot);
            passed_pulses[gated][slot]++;
          end else begin
            blocked_pulses[gated][slot]++;
          end
        end
      end
      if (numbers != wanted) begin
        fail($sformatf("capture %0d: %s pulses at edges %s, expected %s (L %b, C %b, enable %b at launch, %b at capture)",
                       number, point_name[index], edge_list(numbers), edge_list(wanted), bits[1], bits[0], enables[1],
                       enables[0]));
      end
      foreach (highs[position]) begin
        if (!whole(index, highs[position])) begin
          fail($sformatf("capture %0d: %s high for %0.3f ns at edge %0d, its functional high phase is %0.3f ns",
                         number, point_name[index], highs[position], numbers[position], reference_high[index]));
        end
      end
    end

    $display("capture %2d: gated table/SRAM/early/late | enables at launch and capture %b%b %b%b %b%b %b%b | pulses %s",
             number, slot_enables[0][1], slot_enables[0][0], slot_enables[1][1], slot_enables[1][0],
             slot_enables[2][1], slot_enables[2][0], slot_enables[3][1], slot_enables[3][0], counts);
  endfunction

  // Exit: the first pulse of the core root after scan_en fell reaches every
  // gated point from the same core_clk edge, whole, enables forced high.
  function automatic void check_gated_exit(real start, real stop);
    real root_rises[$];
    real observed[$];
    real source;
    int  root;

    root = CORE * POSITIONS + ROOT;
    select(point_rises[root], start, stop, root_rises);
    if (root_rises.size() == 0) begin
      fail("exit: no core root pulse after scan_en fell");
      return;
    end
    source = root_rises[0] - functional_latency[root];
    for (int index = UNGATED; index < POINTS; index++) begin
      int position;

      select(point_rises[index], start, stop, observed);
      position = -1;
      for (int rise = 0; rise < point_rises[index].size(); rise++) begin
        if (position < 0 && point_rises[index][rise] > start) begin
          position = rise;
        end
      end
      if (observed.size() == 0 || !near(observed[0] - functional_latency[index], source, EDGE_TOLERANCE_NS)
          || position < 0 || !whole(index, point_highs[index][position])) begin
        fail($sformatf("exit: %s rises at %s ns, high for %0.3f ns, after scan_en fell; core_clk edge at %0.3f ns",
                       point_name[index], time_list(observed[0:0]), position < 0 ? 0.0 : point_highs[index][position],
                       source));
      end
    end
    $display("exit: first core pulse after scan_en fell from the core_clk edge at %0.3f ns, whole at every gated point",
             source);
  endfunction

  // Fast edges that still reach the domains after scan_en rises at entry,
  // while scan_en settles at the scan cells. The window ends 1 ns after the
  // last rise at any point, and the run's timing checks inside it are put
  // down to entry.
  function automatic void entry_edges(real start, real stop);
    real observed[$];
    real last;
    int  counts[DOMAINS];

    last = -1.0;
    for (int index = 0; index < POINTS; index++) begin
      select(point_rises[index], start, stop, observed);
      if (index < UNGATED && index % POSITIONS == LATE) begin
        counts[index / POSITIONS] = observed.size();
      end
      if (observed.size() > 0 && observed[$] > last) begin
        last = observed[$];
      end
    end
    if (last < 0.0) begin
      fail("entry: no clock edge after scan_en rose");
      return;
    end
    $display("entry edges from %0d ps to %0d ps", longint'(start * 1000.0), longint'((last + MARGIN_NS) * 1000.0));
    $display("entry: %0d core, %0d ts and %0d axi edges at the late leaves after scan_en rose", counts[CORE],
             counts[TS], counts[AXI]);
  endfunction

  // ==========================================================================
  // Protocol steps
  // ==========================================================================

  // Step 2: the last bit shifted into chains 0 and 6 is L, the one before C
  task automatic shift(int number, logic [1:0] bits[2]);
    int  length;
    real start;

    length = 2 + number % 3;
    start  = $realtime;
    stage  = $sformatf("shift %0d", number);
    ts_stretch_ns = TS_STRETCH_NS;
    for (int position = 0; position < length; position++) begin
      #(SCAN_HALF_NS - STROBE_NS);
      scan_in = 8'($urandom);
      if (position >= length - 2) begin
        scan_in[0] = bits[CORE][position - length + 2];
        scan_in[6] = bits[TS][position - length + 2];
      end
      #(STROBE_NS);
      scan_clk = 1'b1;
      #(SCAN_HALF_NS);
      scan_clk = 1'b0;
    end
    #(LATENCY_MAX_NS);
    check_shift(number, start, $realtime - LATENCY_MAX_NS, length);
    check_bits(stage, bits);
  endtask

  // Steps 3 to 6
  task automatic capture(int number, logic [1:0] bits[2], bit axi_pulse);
    real start;

    stage = $sformatf("capture %0d", number);
    #(3.0 + 1.7 * (number % 5));
    scan_en = 1'b0;
    start   = $realtime;

    // Gate enables, a pair for each enable net that every setting of L and C
    // meets in some capture, held from two cycles after the fall of scan_en,
    // when the root is low and the test enable is down at every gate, until
    // the pulses are over
    #(ENABLE_CYCLES * CORE_PERIOD_NS);
    for (int gated = 0; gated < GATED; gated++) begin
      slot_enables[gated]   = 2'((number / 4 + leader[gated]) % 4);
      gate_enable[gated]    = bits[CORE][1] ? slot_enables[gated][1] : slot_enables[gated][0];
      capture_enable[gated] = slot_enables[gated][0];
      switch_armed[gated]   = bits[CORE][1] && leader[gated] == gated;
    end
    force_enables();
    inject_fault();
    #((SETTLE_CYCLES - ENABLE_CYCLES) * CORE_PERIOD_NS);
    release_enables();
    clear_fault();

    #(10.0);
    if (axi_pulse) begin
      scan_clk = 1'b1;
      #(SCAN_HALF_NS);
      scan_clk = 1'b0;
    end else begin
      #(SCAN_HALF_NS);
    end

    #(2.0 * SCAN_HALF_NS + 5.0);
    scan_en = 1'b1;
    #(SETTLE_CYCLES * CORE_PERIOD_NS + 5.0);
    check_capture(number, bits, axi_pulse, start, $realtime);
    check_gated_capture(number, bits[CORE], start, $realtime);
    check_bits(stage, bits);
  endtask

  // test_mode changes in the low phase of axi_clk, unless asked otherwise,
  // and at the given delay after a rising edge of core_clk. At exit that
  // delay is 9.4 ns unless +exit_delay_ns= gives another.
  bit  mode_edge_in_axi_high;
  real exit_delay_ns = CORE_HALF_NS + 3.0;

  task automatic wait_mode_edge(real delay);
    if (mode_edge_in_axi_high) begin
      @(posedge axi_clk);
    end else begin
      @(negedge axi_clk);
    end
    #(delay);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [1:0] bits[2];
    real        start;

    mode_edge_in_axi_high = $test$plusargs("mode_edge_in_axi_high");
    void'($value$plusargs("gate_fault=%s", gate_fault));
    void'($value$plusargs("exit_delay_ns=%f", exit_delay_ns));

    // Gates open from the start through entry
    find_leaders();
    gate_enable = '1;
    force_enables();

    // Functional mode after reset
    repeat (RESET_CYCLES) @(posedge axi_clk);
    #3.0;
    reset_n = 1'b1;
    repeat (2) @(posedge axi_clk);
    #3.0;
    start    = $realtime;
    stage    = "before entry";
    watching = 1'b1;
    $display("watching from %0d ps", longint'(start * 1000.0));
    repeat (FUNCTIONAL_CYCLES) @(posedge core_clk);
    #3.0;
    check_functional(stage, start, $realtime, 1'b1);
    set_reference();

    // Step 1: entry
    stage   = "entry";
    in_test = 1'b1;
    wait_mode_edge(3.0);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    start     = $realtime;
    repeat (SETTLE_CYCLES + 4) @(posedge core_clk);
    #3.0;
    entry_edges(start, $realtime);
    release_enables();

    // Shift and capture, every pair of bits on both controllers
    for (int number = 0; number < CAPTURES; number++) begin
      bits[CORE] = 2'(number);
      bits[TS]   = 2'(number / 4);
      shift(number, bits);
      capture(number, bits, number / 16 == 1);
    end
    bits = '{2'b00, 2'b00};
    shift(CAPTURES, bits);

    // Step 7: exit
    #(SCAN_HALF_NS);
    stage   = "exit";
    gate_enable = '1;
    force_enables();
    reset_n = 1'b0;
    wait_mode_edge(exit_delay_ns);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    start     = $realtime;
    repeat (RESET_CYCLES) @(posedge axi_clk);
    #3.0;
    check_gated_exit(start, $realtime);
    $display("exit edges from %0d ps to %0d ps", longint'(start * 1000.0), longint'($realtime * 1000.0));
    in_test = 1'b0;
    reset_n = 1'b1;
    start   = $realtime;
    stage   = "after exit";
    repeat (FUNCTIONAL_CYCLES) @(posedge core_clk);
    #3.0;
    check_functional(stage, start, $realtime, 1'b0);

    // The enables go back to the design in a low phase of every gate's clock
    @(negedge core_clk);
    #3.0;
    release_enables();

    // ========================================================================
    // Summary
    // ========================================================================

    $display("");
    $display("%-16s %-58s %8s %8s %8s %8s %8s %8s %8s", "point", "pin", "timer", "latency", "scan",
             "high", "low", "min high", "min low");
    for (int index = 0; index < POINTS; index++) begin
      $display("%-16s %-58s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f", point_name[index], pin_name[index],
               timer_delay[index], functional_latency[index], shift_latency[index], reference_high[index],
               reference_low[index], test_high[index], test_low[index]);
    end
    for (int index = 0; index < POINTS; index++) begin
      $display("shortest in test mode: %s high in %s, low in %s", point_name[index], test_high_stage[index],
               test_low_stage[index]);
    end
    for (int index = CORE; index <= TS; index++) begin
      $display("scan_en fall reaches the %s synchronizer %0.3f ns after the pin, at most; %0d of %0d captures allowed either slot",
               domain_name[index], scan_en_delay[index], either_slot[index], CAPTURES);
    end
    for (int gated = 0; gated < GATED; gated++) begin
      $display("%s behind %s, enable %s (as %s): launch pulses %0d passed, %0d held back; capture pulses %0d passed, %0d held back; first pulse after scan_en fell %0d passed, %0d held back",
               point_name[UNGATED + gated], gate_name[gated], enable_name[gated], point_name[UNGATED + leader[gated]],
               passed_pulses[gated][0], blocked_pulses[gated][0], passed_pulses[gated][1], blocked_pulses[gated][1],
               first_passed[gated], first_blocked[gated]);
    end
    $display("");
    for (int gated = 0; gated < GATED; gated++) begin
      if (passed_pulses[gated][0] == 0 || blocked_pulses[gated][0] == 0 || passed_pulses[gated][1] == 0
          || blocked_pulses[gated][1] == 0 || first_passed[gated] == 0 || first_blocked[gated] == 0) begin
        fail($sformatf("stimulus: %s did not meet both enable values in both slots", point_name[UNGATED + gated]));
      end
    end

    if (distinct_phases.num() < 2) begin
      fail($sformatf("stimulus: ts_clk met core_clk at %0d phase only", distinct_phases.num()));
    end
    $display("%0d captures at %0d phases of ts_clk against core_clk, %0d shifts", CAPTURES,
             distinct_phases.num(), CAPTURES + 1);
    if (failures == 0) begin
      $display("PASS controller timed: %0d captures, %0d points", CAPTURES, POINTS);
    end else begin
      $display("FAIL controller timed: %0d failures, the first: %s", failures, first_failure);
    end
    $finish;
  end

endmodule
