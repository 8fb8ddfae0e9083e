// ----------------------------------------------------------------------------
// pdv_reset_sync.sv : reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module pdv_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_sync_n
);

  logic [1:0] release_stage;
  logic       sync_stage;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst_n = test_mode ? rst_in_n : release_stage[1];

  // assertion and release both on an edge
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    sync_stage <= rst_n;
  end
  /* verilator lint_on SYNCASYNCNET */

  assign rst_sync_n = test_mode ? rst_in_n : sync_stage;

endmodule
