// ----------------------------------------------------------------------------
// pdv_clock_controller.sv : at-speed capture clock controller
// ----------------------------------------------------------------------------

module pdv_clock_controller (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic ccb_in,
  output logic ccb_out,
  output logic clk_out
);

  typedef enum logic [1:0] {
    RUN      = 2'd0,
    SHIFT    = 2'd1,
    SEQUENCE = 2'd2,
    DONE     = 2'd3
  } sequencer_state_t;

  logic             scan_en_sync;
  sequencer_state_t state;
  logic [2:0]       step;
  logic             gate_enable_q;
  logic             select_scan_q;
  logic             gate_enable;
  logic             select_scan;
  logic             gated_clk;
  logic             launch;
  logic             capture;

  // --------------------------------------------------------------------------
  // Pulse sequencer
  // --------------------------------------------------------------------------

  pdv_sync u_scan_en_sync (
    .clk (fast_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // The mux select moves only at an edge that follows a closed low phase
  // (gate_enable_q low), so the gate output and scan_clk are both low then.
  always_ff @(posedge fast_clk) begin
    if (!test_mode) begin
      state         <= RUN;
      step          <= 3'd0;
      gate_enable_q <= 1'b1;
      select_scan_q <= 1'b0;
    end else if (scan_en_sync) begin
      state         <= SHIFT;
      step          <= 3'd0;
      gate_enable_q <= 1'b0;
      if (!gate_enable_q) begin
        select_scan_q <= 1'b1;
      end
    end else begin
      case (state)
        RUN: begin
        end

        SHIFT: begin
          state <= SEQUENCE;
          step  <= 3'd1;
        end

        SEQUENCE: begin
          step <= step + 3'd1;
          if (step == 3'd4) begin
            select_scan_q <= 1'b0;
          end
          if (step == 3'd6) begin
            gate_enable_q <= launch;
          end
          if (step == 3'd7) begin
            gate_enable_q <= capture;
            state         <= DONE;
          end
        end

        DONE: begin
          gate_enable_q <= 1'b0;
        end
      endcase
    end
  end

  // Functional mode forces the gate open and the mux to the fast clock,
  // whatever state the unreset sequencer holds.
  assign gate_enable = gate_enable_q | ~test_mode;
  assign select_scan = select_scan_q & test_mode;

  // --------------------------------------------------------------------------
  // Clock path
  // --------------------------------------------------------------------------

  pdv_clock_gate u_gate (
    .clk       (fast_clk),
    .enable    (gate_enable),
    .gated_clk (gated_clk)
  );

  pdv_clock_mux u_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (select_scan),
    .clk_out (clk_out)
  );

  // --------------------------------------------------------------------------
  // Clock-control bits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_out) begin
    if (test_mode && scan_en) begin
      launch  <= ccb_in;
      capture <= launch;
    end
  end

  assign ccb_out = capture;

endmodule
