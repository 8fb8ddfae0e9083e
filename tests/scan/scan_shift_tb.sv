// ----------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS         = 8;
  localparam int  SHIFT_CYCLES   = 4096;
  localparam int  SETTLE_CYCLES  = 16;
  localparam real CORE_HALF_NS   = 6.4;
  localparam real TS_HALF_NS     = 5.0;
  localparam real TS_PHASE_NS    = 2.1;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real STROBE_NS      = 10.0;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic core_clk  = 1'b0;
  logic ts_clk    = 1'b0;
  logic axi_clk   = 1'b0;
  logic scan_clk  = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en   = 1'b1;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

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
  initial begin
    #(TS_PHASE_NS);
    forever #(TS_HALF_NS) ts_clk = ~ts_clk;
  end

  // Functional inputs are held still; resets stay high so that flip-flops
  // with an asynchronous reset shift too (test_mode bypasses the synchronizers).
  inkster_pdv dut (
    .core_clk     (core_clk),
    .ts_clk       (ts_clk),
    .axi_clk      (axi_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (1'b1),
    .ts_rst_n     (1'b1),
    .axi_rst_n    (1'b1),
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
  // Patterns
  // ==========================================================================

  int unsigned             expected_length [CHAINS];
  logic [31:0]             lfsr            [CHAINS];
  logic [SHIFT_CYCLES-1:0] applied         [CHAINS];
  logic [SHIFT_CYCLES-1:0] observed        [CHAINS];

  // PRBS31 (x^31 + x^28 + 1), one generator per chain from its own seed
  function automatic logic next_bit(inout logic [31:0] state);
    logic feedback;
    feedback = state[30] ^ state[27];
    state    = {1'b0, state[29:0], feedback};
    return feedback;
  endfunction

  // Smallest delay d at which every observed bit from d on is the bit applied
  // d cycles before; SHIFT_CYCLES if there is none.
  function automatic int measured_length(int chain);
    logic [SHIFT_CYCLES-1:0] window;
    for (int delay = 1; delay < SHIFT_CYCLES - 64; delay++) begin
      window = {SHIFT_CYCLES{1'b1}} << delay;
      if (((observed[chain] ^ (applied[chain] << delay)) & window) === '0) begin
        return delay;
      end
    end
    return SHIFT_CYCLES;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int failed;
    int compared;
    int mismatches;
    int found;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain])
          || expected_length[chain] < 1 || expected_length[chain] > SHIFT_CYCLES / 2) begin
        $error("chain %0d: no length given, or one out of range (+chain_length_%0d)", chain, chain);
        $display("FAIL scan shift: chain lengths");
        $finish;
      end
      lfsr[chain] = 32'h1 + 32'h2545_F491 * (chain + 1);
    end

    // Each controller's sequencer sees scan_en through its synchronizer and
    // turns its mux to scan_clk, which stays low meanwhile.
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #1;

    // Inputs change and outputs are taken in the low phase, STROBE_NS before
    // the rising edge.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      #(SCAN_PERIOD_NS / 2 - STROBE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        applied[chain][cycle]  = next_bit(lfsr[chain]);
        scan_in[chain]         = applied[chain][cycle];
      end
      #(STROBE_NS);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b0;
    end

    // ========================================================================
    // Check
    // ========================================================================

    failed   = 0;
    compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int cycle = expected_length[chain]; cycle < SHIFT_CYCLES; cycle++) begin
        if (observed[chain][cycle] !== applied[chain][cycle - expected_length[chain]]) begin
          mismatches++;
        end
      end
      compared += SHIFT_CYCLES - expected_length[chain];
      if (mismatches == 0) begin
        $display("chain %0d: length %0d, %0d bits back in order", chain, expected_length[chain],
                 SHIFT_CYCLES - expected_length[chain]);
      end else begin
        failed++;
        found = measured_length(chain);
        if (found == SHIFT_CYCLES) begin
          $error("chain %0d: %0d of %0d bits wrong, the pattern never comes back whole (length %0d expected)",
                 chain, mismatches, SHIFT_CYCLES - expected_length[chain], expected_length[chain]);
        end else begin
          $error("chain %0d: %0d of %0d bits wrong, the pattern comes back after %0d cycles, not %0d",
                 chain, mismatches, SHIFT_CYCLES - expected_length[chain], found, expected_length[chain]);
        end
      end
    end

    if (failed == 0) begin
      $display("PASS scan shift: %0d chains, %0d bits compared", CHAINS, compared);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains broken", failed, CHAINS);
    end
    $finish;
  end

endmodule
