// ----------------------------------------------------------------------------
// controller_tb.sv : clock controllers from shift through capture and back
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module controller_tb;

  localparam int  ROOTS             = 3;
  localparam int  CORE              = 0;
  localparam int  TS                = 1;
  localparam int  AXI               = 2;
  localparam int  CAPTURES          = 32;
  localparam int  LAUNCH_EDGE       = 10;
  localparam int  SETTLE_CYCLES     = 16;
  localparam int  FUNCTIONAL_CYCLES = 24;
  localparam int  RESET_CYCLES      = 10;
  localparam int  REPORTED_FAILURES = 20;
  localparam real CORE_HALF_NS      = 6.4;
  localparam real TS_HALF_NS        = 5.0;
  localparam real AXI_HALF_NS       = 12.8;
  localparam real SCAN_HALF_NS      = 20.0;
  localparam real CORE_PERIOD_NS    = 12.8;
  localparam real TS_PHASE_NS       = 2.1;
  localparam real TS_STRETCH_NS     = 3.3;
  localparam real STROBE_NS         = 10.0;
  localparam real TOLERANCE_NS      = 0.001;
  localparam real SAMPLE_WINDOW_NS  = 0.5;
  localparam real MARGIN_NS         = 1.0;
  localparam int  ENABLE_CYCLES     = 2;
  localparam real SWITCH_NS         = 1.0;
  localparam real CUT_NS            = 2.0;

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
  // Root cells
  // ==========================================================================

  wire [ROOTS-1:0] root;
  wire [ROOTS-1:0] source = {axi_clk, ts_clk, core_clk};

  // Clock-control bits of each controller, {L, C}
  wire [1:0] held_bits[2];

  // The routed netlist is flat, with the hierarchy kept in escaped names
`ifdef ROUTED
  assign root[CORE]      = dut.\u_clk_core.u_mux.u_cell .X;
  assign root[TS]        = dut.\u_clk_ts.u_mux.u_cell .X;
  assign root[AXI]       = dut.\u_clk_axi.u_cell .X;
  assign held_bits[CORE] = {dut.\u_clk_core.launch , dut.\u_clk_core.capture };
  assign held_bits[TS]   = {dut.\u_clk_ts.launch , dut.\u_clk_ts.capture };
`else
  assign root[CORE]      = dut.u_clk_core.u_mux.u_cell.X;
  assign root[TS]        = dut.u_clk_ts.u_mux.u_cell.X;
  assign root[AXI]       = dut.u_clk_axi.u_cell.X;
  assign held_bits[CORE] = {dut.u_clk_core.launch, dut.u_clk_core.capture};
  assign held_bits[TS]   = {dut.u_clk_ts.launch, dut.u_clk_ts.capture};
`endif

  string root_name      [ROOTS] = '{"core", "ts", "axi"};
  real   functional_half[ROOTS] = '{CORE_HALF_NS, TS_HALF_NS, AXI_HALF_NS};

  // ==========================================================================
  // Gated leaves
  // ==========================================================================

  // Core leaves behind clock gates: a target table entry's registers and an
  // SRAM port. On the routed netlist the register and the gate that drives
  // it, original or copy, are read from the netlist (Makefile).
  localparam int GATED = 2;
  localparam int TABLE = 0;
  localparam int SRAM  = 1;

`ifdef ROUTED
`include "gated_leaves.vh"
`else
`define CORE_TABLE_LEAF      u_ab.u_delay.table_clk[5]
`define CORE_TABLE_NAME      "u_ab.u_delay.table_clk[5]"
`define CORE_TABLE_GATE      u_ab.u_delay.g_table[5].u_gate.u_cell
`define CORE_TABLE_GATE_NAME "u_ab.u_delay.g_table[5].u_gate.u_cell"
`define CORE_SRAM_LEAF       u_ab.u_buffer.u_bank0.u_macro.clk0
`define CORE_SRAM_NAME       "u_ab.u_buffer.u_bank0.u_macro/clk0"
`define CORE_SRAM_GATE       u_ab.u_buffer.u_bank0.u_port0_gate.u_cell
`define CORE_SRAM_GATE_NAME  "u_ab.u_buffer.u_bank0.u_port0_gate.u_cell"
`endif

  wire [GATED-1:0] gated_leaf;
  wire [GATED-1:0] gate_clock;

  assign gated_leaf[TABLE] = dut.`CORE_TABLE_LEAF ;
  assign gate_clock[TABLE] = dut.`CORE_TABLE_GATE .CLK;
  assign gated_leaf[SRAM]  = dut.`CORE_SRAM_LEAF ;
  assign gate_clock[SRAM]  = dut.`CORE_SRAM_GATE .CLK;

  string gated_name[GATED] = '{"core table leaf", "core SRAM leaf"};
  string gated_pin [GATED] = '{`CORE_TABLE_NAME, `CORE_SRAM_NAME};
  string gate_name [GATED] = '{`CORE_TABLE_GATE_NAME, `CORE_SRAM_GATE_NAME};

  // The bench forces each gate's enable over bounded windows: high in func
  // mode and at entry and exit, and in each capture one value for the launch
  // slot and one for the capture slot. The value is switched 1 ns after the
  // launch pulse falls at the gate, so that the latch takes it in the low
  // phase before the capture pulse. A force on the GATE pin holds the whole
  // net that drives it, and so every gate on that net.
  logic [GATED-1:0] gate_enable    = '1;
  logic [GATED-1:0] capture_enable = '0;
  bit   [GATED-1:0] switch_armed   = '0;
  logic [1:0]       slot_enables[GATED];
  string            gate_fault = "";
  bit               cut_armed  = 1'b0;

  task automatic force_enables();
    force dut.`CORE_TABLE_GATE .GATE = gate_enable[TABLE];
    force dut.`CORE_SRAM_GATE .GATE  = gate_enable[SRAM];
  endtask

  task automatic release_enables();
    switch_armed = '0;
    release dut.`CORE_TABLE_GATE .GATE;
    release dut.`CORE_SRAM_GATE .GATE;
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

  for (genvar leaf = 0; leaf < GATED; leaf++) begin : enable_switch
    always @(negedge gate_clock[leaf]) begin
      if (switch_armed[leaf]) begin
        switch_armed[leaf] = 1'b0;
        #(SWITCH_NS);
        gate_enable[leaf] = capture_enable[leaf];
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

  // Each rise of a root is kept with the high time that follows it and the
  // low time before it (-1 where there is none yet).
  real   root_rises  [ROOTS][$];
  real   pulse_highs [ROOTS][$];
  real   pulse_lows  [ROOTS][$];
  real   last_fall   [ROOTS];
  bit    seen_fall   [ROOTS];
  real   source_rises[ROOTS][$];
  real   scan_rises  [$];
  string stage = "reset";

  // Every high and low phase of every root, in every mode, is at least the
  // functional half period of its domain.
  function automatic void root_edge(int index, logic value);
    real now;
    real length;

    now = $realtime;
    if (value === 1'b1) begin
      length = seen_fall[index] ? now - last_fall[index] : -1.0;
      if (seen_fall[index] && length < functional_half[index] - TOLERANCE_NS) begin
        fail($sformatf("%s: glitch, %s root low for %0.3f ns before %0.3f ns", stage, root_name[index], length, now));
      end
      root_rises[index].push_back(now);
      pulse_highs[index].push_back(-1.0);
      pulse_lows[index].push_back(length);
    end else if (value === 1'b0) begin
      if (root_rises[index].size() > 0) begin
        length = now - root_rises[index][$];
        pulse_highs[index][$] = length;
        if (length < functional_half[index] - TOLERANCE_NS) begin
          fail($sformatf("%s: glitch, %s root high for %0.3f ns at %0.3f ns", stage, root_name[index], length, now));
        end
      end
      if (now > 0.0) begin
        last_fall[index] = now;
        seen_fall[index] = 1'b1;
      end
    end else if (now > 0.0) begin
      fail($sformatf("%s: %s root unknown (%b) at %0.3f ns", stage, root_name[index], value, now));
    end
  endfunction

  for (genvar index = 0; index < ROOTS; index++) begin : monitor
    always @(root[index]) begin
      root_edge(index, root[index]);
    end

    always @(posedge source[index]) begin
      source_rises[index].push_back($realtime);
    end
  end

  always @(posedge scan_clk) begin
    scan_rises.push_back($realtime);
  end

  // Gated leaves: each rise with the high time that follows it. No high or
  // low phase may be shorter than a functional phase of core_clk, whatever
  // the enable.
  real gated_rises[GATED][$];
  real gated_highs[GATED][$];
  real gated_fall [GATED];
  bit  gated_fell [GATED];

  function automatic void gated_edge(int leaf, logic value);
    real now;
    real length;

    now = $realtime;
    if (value === 1'b1) begin
      if (gated_fell[leaf] && now - gated_fall[leaf] < CORE_HALF_NS - TOLERANCE_NS) begin
        fail($sformatf("%s: glitch, %s low for %0.3f ns before %0.3f ns", stage, gated_name[leaf],
                       now - gated_fall[leaf], now));
      end
      gated_rises[leaf].push_back(now);
      gated_highs[leaf].push_back(-1.0);
    end else if (value === 1'b0) begin
      if (gated_rises[leaf].size() > 0) begin
        length = now - gated_rises[leaf][$];
        gated_highs[leaf][$] = length;
        if (length < CORE_HALF_NS - TOLERANCE_NS) begin
          fail($sformatf("%s: glitch, %s high for %0.3f ns at %0.3f ns", stage, gated_name[leaf], length, now));
        end
      end
      if (now > 0.0) begin
        gated_fall[leaf] = now;
        gated_fell[leaf] = 1'b1;
      end
    end else if (now > 0.0) begin
      fail($sformatf("%s: %s unknown (%b) at %0.3f ns", stage, gated_name[leaf], value, now));
    end
  endfunction

  for (genvar leaf = 0; leaf < GATED; leaf++) begin : gated_monitor
    always @(gated_leaf[leaf]) begin
      gated_edge(leaf, gated_leaf[leaf]);
    end
  end

  // ==========================================================================
  // Edges in a time window
  // ==========================================================================

  function automatic bit near(real first, real second);
    return (first > second ? first - second : second - first) <= TOLERANCE_NS;
  endfunction

  function automatic void select(ref real list[$], input real start, input real stop, output real found[$]);
    found = {};
    foreach (list[position]) begin
      if (list[position] > start && list[position] < stop) begin
        found.push_back(list[position]);
      end
    end
  endfunction

  function automatic bit same_times(real observed[$], real expected[$]);
    if (observed.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (observed[position]) begin
      if (!near(observed[position], expected[position])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Pulses of a root that rise within a window
  function automatic void pulses(int index, real start, real stop, output real rises[$], output real highs[$],
                                 output real lows[$]);
    rises = {};
    highs = {};
    lows  = {};
    for (int position = 0; position < root_rises[index].size(); position++) begin
      if (root_rises[index][position] > start && root_rises[index][position] < stop) begin
        rises.push_back(root_rises[index][position]);
        highs.push_back(pulse_highs[index][position]);
        lows.push_back(pulse_lows[index][position]);
      end
    end
  endfunction

  // Pulses of a gated leaf that rise within a window
  function automatic void gated_pulses(int leaf, real start, real stop, output real rises[$], output real highs[$]);
    rises = {};
    highs = {};
    for (int position = 0; position < gated_rises[leaf].size(); position++) begin
      if (gated_rises[leaf][position] > start && gated_rises[leaf][position] < stop) begin
        rises.push_back(gated_rises[leaf][position]);
        highs.push_back(gated_highs[leaf][position]);
      end
    end
  endfunction

  // Edge numbers of the given times on a clock's edges within a window, 0 for
  // a time on no edge
  function automatic void edge_numbers(real times[$], real edges[$], output int numbers[$]);
    numbers = {};
    foreach (times[position]) begin
      numbers.push_back(0);
      foreach (edges[edge_index]) begin
        if (near(times[position], edges[edge_index])) begin
          numbers[position] = edge_index + 1;
        end
      end
    end
  endfunction

  function automatic string time_list(real times[$]);
    string text;

    text = "";
    foreach (times[position]) begin
      text = {text, position == 0 ? "" : " ", $sformatf("%0.3f", times[position])};
    end
    return times.size() == 0 ? "none" : text;
  endfunction

  // Fast-clock edge numbers of the given times (1 is the first edge after
  // scan_en fell); 0 stands for a time on no edge.
  function automatic string edge_list(int edges[$]);
    string text;

    text = "";
    foreach (edges[position]) begin
      text = {text, position == 0 ? "" : " ", edges[position] == 0 ? "off-edge" : $sformatf("%0d", edges[position])};
    end
    return edges.size() == 0 ? "none" : text;
  endfunction

  function automatic string shortest(real times[$]);
    real least;

    if (times.size() == 0) begin
      return "-";
    end
    least = times[0];
    foreach (times[position]) begin
      if (times[position] < least) begin
        least = times[position];
      end
    end
    return $sformatf("%0.3f", least);
  endfunction

  // ==========================================================================
  // Window checks
  // ==========================================================================

  // Functional mode: each root rises exactly at the rising edges of its own
  // functional clock.
  function automatic void check_functional(string name, real start, real stop);
    real observed[$];
    real expected[$];

    for (int index = 0; index < ROOTS; index++) begin
      select(root_rises[index], start + MARGIN_NS, stop - MARGIN_NS, observed);
      select(source_rises[index], start + MARGIN_NS, stop - MARGIN_NS, expected);
      if (expected.size() == 0 || !same_times(observed, expected)) begin
        fail($sformatf("%s: %s root rose %0d times, its clock %0d times; first %s against %s", name,
                       root_name[index], observed.size(), expected.size(),
                       time_list(observed[0:2]), time_list(expected[0:2])));
      end
    end

    // gated leaves, enables forced high
    for (int leaf = 0; leaf < GATED; leaf++) begin
      select(gated_rises[leaf], start + MARGIN_NS, stop - MARGIN_NS, observed);
      select(source_rises[CORE], start + MARGIN_NS, stop - MARGIN_NS, expected);
      if (expected.size() == 0 || !same_times(observed, expected)) begin
        fail($sformatf("%s: %s rose %0d times, core_clk %0d times; first %s against %s", name, gated_name[leaf],
                       observed.size(), expected.size(), time_list(observed[0:2]), time_list(expected[0:2])));
      end
    end
    $display("%s: every root and gated leaf on its functional clock for %0d core cycles", name, FUNCTIONAL_CYCLES);
  endfunction

  // Shift: every root follows scan_clk, pulse for pulse.
  function automatic void check_shift(int number, real start, real stop, int length);
    real observed[$];
    real expected[$];
    real highs[$];
    real lows[$];

    select(scan_rises, start, stop, expected);
    if (expected.size() != length) begin
      fail($sformatf("shift %0d: %0d scan_clk pulses given, %0d meant", number, expected.size(), length));
    end
    for (int index = 0; index < ROOTS; index++) begin
      pulses(index, start, stop, observed, highs, lows);
      if (!same_times(observed, expected)) begin
        fail($sformatf("shift %0d: %s root pulses at %s ns, scan_clk at %s ns", number, root_name[index],
                       time_list(observed), time_list(expected)));
      end
      foreach (observed[position]) begin
        if (!near(highs[position], SCAN_HALF_NS)) begin
          fail($sformatf("shift %0d: %s root high for %0.3f ns at %0.3f ns, scan_clk for %0.3f ns", number,
                         root_name[index], highs[position], observed[position], SCAN_HALF_NS));
        end
      end
    end

    // The test enable holds every gate open, so the gated leaves take the
    // same pulses as the roots.
    for (int leaf = 0; leaf < GATED; leaf++) begin
      gated_pulses(leaf, start, stop, observed, highs);
      if (!same_times(observed, expected)) begin
        fail($sformatf("shift %0d: %s pulses at %s ns, scan_clk at %s ns", number, gated_name[leaf],
                       time_list(observed), time_list(expected)));
      end
      foreach (observed[position]) begin
        if (!near(highs[position], SCAN_HALF_NS)) begin
          fail($sformatf("shift %0d: %s high for %0.3f ns at %0.3f ns, scan_clk for %0.3f ns", number,
                         gated_name[leaf], highs[position], observed[position], SCAN_HALF_NS));
        end
      end
    end
  endfunction

  // The bits shift only while test_mode and scan_en are both high
  function automatic void check_bits(string name, logic [1:0] bits[2]);
    for (int index = CORE; index <= TS; index++) begin
      if (held_bits[index] !== bits[index]) begin
        fail($sformatf("%s: %s controller holds L/C %b%b, %b%b were shifted in", name, root_name[index],
                       held_bits[index][1], held_bits[index][0], bits[index][1], bits[index][0]));
      end
    end
  endfunction

  int distinct_phases[string];
  int core_slot;

  // Capture: on each fast root exactly the programmed pulses, each one full
  // high phase of its fast clock, launch in its slot and capture on the
  // next edge; on the axi root exactly the scan_clk pulse of step 5, if any.
  function automatic void check_capture(int number, logic [1:0] bits[2], bit axi_pulse, real start, real stop);
    real   observed[$];
    real   expected[$];
    real   edges[$];
    real   highs[$];
    real   lows[$];
    int    numbers[$];
    int    wanted[$];
    int    slot[2];
    int    counts[ROOTS];
    bit    late_allowed;
    bit    matched;
    string high_text;
    string low_text;
    string phase;

    high_text = "";
    low_text  = "";
    for (int index = 0; index < ROOTS; index++) begin
      pulses(index, start, stop, observed, highs, lows);
      counts[index] = observed.size();

      if (index == AXI) begin
        select(scan_rises, start, stop, expected);
        if (expected.size() != (axi_pulse ? 1 : 0) || !same_times(observed, expected)) begin
          fail($sformatf("capture %0d: axi root pulses at %s ns, step 5 pulse at %s ns", number,
                         time_list(observed), time_list(expected)));
        end
        foreach (highs[position]) begin
          if (!near(highs[position], SCAN_HALF_NS)) begin
            fail($sformatf("capture %0d: axi root high for %0.3f ns, the step 5 pulse for %0.3f ns", number,
                           highs[position], SCAN_HALF_NS));
          end
        end
      end else begin
        select(source_rises[index], start, stop, edges);
        numbers = {};
        foreach (observed[position]) begin
          numbers.push_back(0);
          foreach (edges[edge_index]) begin
            if (near(observed[position], edges[edge_index])) begin
              numbers[position] = edge_index + 1;
            end
          end
        end

        // In zero-delay simulation the synchronizer samples late only if
        // scan_en falls right at an edge, so slot 11 is taken only then.
        late_allowed = edges.size() > 0 && edges[0] - start < SAMPLE_WINDOW_NS;
        matched      = 1'b0;
        slot[index]  = 0;
        for (int launch = LAUNCH_EDGE; launch <= LAUNCH_EDGE + (late_allowed ? 1 : 0); launch++) begin
          wanted = {};
          if (bits[index][1]) begin
            wanted.push_back(launch);
          end
          if (bits[index][0]) begin
            wanted.push_back(launch + 1);
          end
          if (!matched && numbers == wanted) begin
            matched     = 1'b1;
            slot[index] = launch;
          end
        end
        if (index == CORE) begin
          core_slot = slot[CORE];
        end
        if (!matched) begin
          wanted = {};
          if (bits[index][1]) begin
            wanted.push_back(LAUNCH_EDGE);
          end
          if (bits[index][0]) begin
            wanted.push_back(LAUNCH_EDGE + 1);
          end
          fail($sformatf("capture %0d: %s root pulses at edges %s, expected %s (L %b, C %b)", number,
                         root_name[index], edge_list(numbers), edge_list(wanted), bits[index][1], bits[index][0]));
        end
        foreach (highs[position]) begin
          if (!near(highs[position], functional_half[index])) begin
            fail($sformatf("capture %0d: %s root high for %0.3f ns at edge %s, not one high phase of %0.3f ns",
                           number, root_name[index], highs[position], edge_list(numbers[position:position]),
                           functional_half[index]));
          end
        end
      end

      high_text = {high_text, " ", shortest(highs)};
      low_text  = {low_text, " ", shortest(lows)};
    end

    begin
      real core_edges[$];
      real ts_edges[$];

      select(source_rises[CORE], start, stop, core_edges);
      select(source_rises[TS], start, stop, ts_edges);
      phase = core_edges.size() > 0 && ts_edges.size() > 0
            ? $sformatf("%0.1f", ts_edges[0] - core_edges[0]) : "none";
      distinct_phases[phase] = 1;
    end

    $display("capture %2d: L/C core %b%b ts %b%b axi %0d | pulses %0d %0d %0d | slot %0d %0d | ts edge 1 - core edge 1 %s ns | shortest high%s ns, low%s ns",
             number, bits[CORE][1], bits[CORE][0], bits[TS][1], bits[TS][0], axi_pulse,
             counts[CORE], counts[TS], counts[AXI], slot[CORE], slot[TS], phase, high_text, low_text);
  endfunction

  // Gated leaves in capture: launch and capture pulses of the core root, each
  // passed whole where the gate's enable for its slot was high and not at all
  // where it was low. The first root pulse after scan_en fell is counted
  // apart, since it is the first that the gate takes without its test enable.
  int passed_pulses [GATED][2];
  int blocked_pulses[GATED][2];
  int first_passed  [GATED];
  int first_blocked [GATED];

  function automatic void check_gated_capture(int number, logic [1:0] bits, real start, real stop);
    real root_rises[$];
    real root_highs[$];
    real root_lows[$];
    real observed[$];
    real highs[$];
    real edges[$];
    int  numbers[$];
    int  root_numbers[$];
    int  wanted[$];
    int  counts[GATED];
    int  launch;
    int  first;
    int  kind;
    bit  passed;
    bit  whole;

    launch = core_slot > 0 ? core_slot : LAUNCH_EDGE;
    select(source_rises[CORE], start, stop, edges);
    pulses(CORE, start, stop, root_rises, root_highs, root_lows);
    edge_numbers(root_rises, edges, root_numbers);

    for (int leaf = 0; leaf < GATED; leaf++) begin
      gated_pulses(leaf, start, stop, observed, highs);
      edge_numbers(observed, edges, numbers);
      counts[leaf] = observed.size();

      // first root pulse after the fall of scan_en
      if (root_numbers.size() > 0) begin
        first  = root_numbers[0];
        kind   = first == launch ? 0 : 1;
        passed = numbers.size() > 0 && numbers[0] == first;
        whole  = passed && near(highs[0], CORE_HALF_NS);
        if (slot_enables[leaf][1 - kind] === 1'b1) begin
          first_passed[leaf]++;
          if (!whole) begin
            fail($sformatf("capture %0d: %s missed the first pulse after scan_en fell (edge %0d, enable high): pulses at edges %s, highs %s ns",
                           number, gated_name[leaf], first, edge_list(numbers), time_list(highs)));
          end
        end else begin
          first_blocked[leaf]++;
          if (numbers.size() > 0 && numbers[0] <= first) begin
            fail($sformatf("capture %0d: %s passed the first pulse after scan_en fell (edge %0d, enable low): pulses at edges %s",
                           number, gated_name[leaf], first, edge_list(numbers)));
          end
        end
      end

      wanted = {};
      for (int slot = 0; slot < 2; slot++) begin
        if (bits[1 - slot]) begin
          if (slot_enables[leaf][1 - slot] === 1'b1) begin
            wanted.push_back(launch + slot);
            passed_pulses[leaf][slot]++;
          end else begin
            blocked_pulses[leaf][slot]++;
          end
        end
      end
      if (numbers != wanted) begin
        fail($sformatf("capture %0d: %s pulses at edges %s, expected %s (L %b, C %b, enable %b at launch, %b at capture)",
                       number, gated_name[leaf], edge_list(numbers), edge_list(wanted), bits[1], bits[0],
                       slot_enables[leaf][1], slot_enables[leaf][0]));
      end
      foreach (highs[position]) begin
        if (!near(highs[position], CORE_HALF_NS)) begin
          fail($sformatf("capture %0d: %s high for %0.3f ns at edge %s, not one high phase of %0.3f ns", number,
                         gated_name[leaf], highs[position], edge_list(numbers[position:position]), CORE_HALF_NS));
        end
      end
    end

    $display("capture %2d: gated leaves | enables at launch/capture table %b%b SRAM %b%b | pulses %0d %0d", number,
             slot_enables[TABLE][1], slot_enables[TABLE][0], slot_enables[SRAM][1], slot_enables[SRAM][0],
             counts[TABLE], counts[SRAM]);
  endfunction

  // Exit: the first pulse of the core root after scan_en fell reaches each
  // gated leaf whole, enables forced high.
  function automatic void check_gated_exit(real start, real stop);
    real root_rises[$];
    real root_highs[$];
    real root_lows[$];
    real observed[$];
    real highs[$];

    pulses(CORE, start, stop, root_rises, root_highs, root_lows);
    if (root_rises.size() == 0) begin
      fail("exit: no core root pulse after scan_en fell");
      return;
    end
    for (int leaf = 0; leaf < GATED; leaf++) begin
      gated_pulses(leaf, start, stop, observed, highs);
      if (observed.size() == 0 || !near(observed[0], root_rises[0]) || !near(highs[0], CORE_HALF_NS)) begin
        fail($sformatf("exit: %s rises at %s ns, high for %s ns, after scan_en fell; core root first at %0.3f ns",
                       gated_name[leaf], time_list(observed[0:1]), time_list(highs[0:1]), root_rises[0]));
      end
    end
    $display("exit: first core pulse after scan_en fell at %0.3f ns, whole at both gated leaves", root_rises[0]);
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
    #(MARGIN_NS);
    check_shift(number, start, $realtime, length);
    check_bits(stage, bits);
  endtask

  // Steps 3 to 6
  task automatic capture(int number, logic [1:0] bits[2], bit axi_pulse);
    real start;

    stage = $sformatf("capture %0d", number);
    #(3.0 + 1.7 * (number % 5));
    scan_en = 1'b0;
    start   = $realtime;

    // Gate enables, a pair for each leaf that every setting of L and C meets
    // in some capture, held from two cycles after the fall of scan_en until
    // the pulses are over
    #(ENABLE_CYCLES * CORE_PERIOD_NS);
    for (int leaf = 0; leaf < GATED; leaf++) begin
      slot_enables[leaf]   = 2'((number / 4 + leaf) % 4);
      gate_enable[leaf]    = bits[CORE][1] ? slot_enables[leaf][1] : slot_enables[leaf][0];
      capture_enable[leaf] = slot_enables[leaf][0];
      switch_armed[leaf]   = bits[CORE][1];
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
  // and at the given delay after a rising edge of core_clk.
  bit mode_edge_in_axi_high;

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

    // Gates open from the start through entry
    gate_enable = '1;
    force_enables();

    // Functional mode after reset
    repeat (RESET_CYCLES) @(posedge axi_clk);
    #3.0;
    reset_n = 1'b1;
    start   = $realtime;
    stage   = "before entry";
    repeat (FUNCTIONAL_CYCLES) @(posedge core_clk);
    #3.0;
    check_functional(stage, start, $realtime);

    // Step 1: entry
    stage = "entry";
    wait_mode_edge(3.0);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (SETTLE_CYCLES + 4) @(posedge core_clk);
    #3.0;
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
    wait_mode_edge(CORE_HALF_NS + 3.0);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    start     = $realtime;
    repeat (RESET_CYCLES) @(posedge axi_clk);
    #3.0;
    check_gated_exit(start, $realtime);
    reset_n = 1'b1;
    start   = $realtime;
    stage   = "after exit";
    repeat (FUNCTIONAL_CYCLES) @(posedge core_clk);
    #3.0;
    check_functional(stage, start, $realtime);
    @(negedge core_clk);
    #3.0;
    release_enables();

    // ========================================================================
    // Verdict
    // ========================================================================

    if (distinct_phases.num() < 2) begin
      fail($sformatf("stimulus: ts_clk met core_clk at %0d phase only", distinct_phases.num()));
    end
    for (int leaf = 0; leaf < GATED; leaf++) begin
      $display("%s (%s, gate %s): launch pulses %0d passed, %0d held back; capture pulses %0d passed, %0d held back; first pulse after scan_en fell %0d passed, %0d held back",
               gated_name[leaf], gated_pin[leaf], gate_name[leaf], passed_pulses[leaf][0], blocked_pulses[leaf][0],
               passed_pulses[leaf][1], blocked_pulses[leaf][1], first_passed[leaf], first_blocked[leaf]);
      if (passed_pulses[leaf][0] == 0 || blocked_pulses[leaf][0] == 0 || passed_pulses[leaf][1] == 0
          || blocked_pulses[leaf][1] == 0 || first_passed[leaf] == 0 || first_blocked[leaf] == 0) begin
        fail($sformatf("stimulus: %s did not meet both enable values in both slots", gated_name[leaf]));
      end
    end
    $display("%0d captures at %0d phases of ts_clk against core_clk, %0d shifts", CAPTURES,
             distinct_phases.num(), CAPTURES + 1);
    if (failures == 0) begin
      $display("PASS controller: %0d captures", CAPTURES);
    end else begin
      $display("FAIL controller: %0d failures, the first: %s", failures, first_failure);
    end
    $finish;
  end

endmodule
