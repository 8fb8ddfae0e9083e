// ----------------------------------------------------------------------------
// pdv_time_copy.sv : core time accumulator behind an increment delay
// ----------------------------------------------------------------------------

module pdv_time_copy #(
  parameter int LAG = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [32:0] increment,
  output logic [63:0] now
);

  // --------------------------------------------------------------------------
  // Increment delay
  // --------------------------------------------------------------------------

  // Every stage clears to zero, so the value stays at its reset value for the
  // first LAG cycles out of reset and then equals the time base LAG cycles
  // earlier, in every bit.
  logic [32:0] step;

  if (LAG == 0) begin : g_direct
    assign step = increment;
  end else begin : g_delay
    logic [LAG-1:0][32:0] stage_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_q <= '0;
      end else begin
        stage_q[0] <= increment;
        for (int i = 1; i < LAG; i++) begin
          stage_q[i] <= stage_q[i - 1];
        end
      end
    end

    assign step = stage_q[LAG-1];
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  logic [17:0] low_sum;
  logic [17:0] middle_sum;
  logic [17:0] middle_sum_carry;
  logic        low_carry;
  logic        upper_carry;
  logic [14:0] middle_next;
  logic [14:0] top_next;

  // Bits 16:0 and 33:17 are summed side by side, the second both ways. Above
  // bit 33 two 15-bit parts take their registered successors on the carry,
  // the top one when the middle one is all ones. The carry out of bit 33
  // never comes in two cycles running, because the increment is below 2^33,
  // so a successor is always up to date when it is taken.
  assign low_sum          = {1'b0, now[16:0]} + {1'b0, step[16:0]};
  assign middle_sum       = {1'b0, now[33:17]} + {1'b0, step[32:17]};
  assign middle_sum_carry = {1'b0, now[33:17]} + {1'b0, step[32:17]} + 18'd1;
  assign low_carry        = low_sum[17];
  assign upper_carry      = low_carry ? middle_sum_carry[17] : middle_sum[17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now         <= 64'd0;
      middle_next <= 15'd1;
      top_next    <= 15'd1;
    end else begin
      now[16:0]   <= low_sum[16:0];
      now[33:17]  <= low_carry ? middle_sum_carry[16:0] : middle_sum[16:0];
      middle_next <= now[48:34] + 15'd1;
      top_next    <= now[63:49] + 15'd1;
      if (upper_carry) begin
        now[48:34] <= middle_next;
      end
      if (upper_carry && now[48:34] == 15'h7FFF) begin
        now[63:49] <= top_next;
      end
    end
  end

endmodule
