// ----------------------------------------------------------------------------
// pdv_tod_bridge.sv : ToD register handshake, AXI side
// ----------------------------------------------------------------------------

module pdv_tod_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  input  logic        start,
  input  logic        write,
  input  logic [7:2]  address,
  input  logic [31:0] wdata,
  output logic        stale,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  output logic        tod_request,
  output logic        tod_write,
  output logic [7:2]  tod_address,
  output logic [31:0] tod_wdata,
  input  logic        tod_acknowledge,
  input  logic [31:0] tod_rdata
);

  // acknowledge time-out in AXI cycles, counted from the request
  localparam logic [6:0] TIMEOUT = 7'd64;

  logic       acknowledge_sync;
  logic       pending;
  logic       raise;
  logic [6:0] timer;

  pdv_sync u_acknowledge_sync (
    .clk (clk),
    .d   (tod_acknowledge),
    .q   (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Request and held access
  // --------------------------------------------------------------------------

  // A request is raised only once the previous acknowledge has fallen, and
  // is dropped only by its own acknowledge, in time or late. Nothing is
  // raised once rst_sync_n is low, because the registers behind raise may
  // then hold values taken while they were clearing.
  assign raise = pending & ~tod_request & ~acknowledge_sync & rst_sync_n;

  // held for the ts side, never reset
  always_ff @(posedge clk) begin
    if (raise) begin
      tod_write   <= write;
      tod_address <= address;
      tod_wdata   <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tod_request <= 1'b0;
    end else if (tod_request && acknowledge_sync) begin
      tod_request <= 1'b0;
    end else if (raise) begin
      tod_request <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Completion and time-out
  // --------------------------------------------------------------------------

  // Reset only on an edge, as it feeds raise, so that an AXI reset just
  // before an edge raises the access whole or not at all.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (pending && tod_request && acknowledge_sync) begin
      pending <= 1'b0;
    end else if (pending && timer == TIMEOUT) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 7'd0;
      stale <= 1'b0;
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        timer <= 7'd0;
      end else if (pending) begin
        timer <= timer + 7'd1;
        if (tod_request && acknowledge_sync) begin
          done  <= 1'b1;
          error <= 1'b0;
        end else if (timer == TIMEOUT) begin
          done  <= 1'b1;
          error <= 1'b1;
          stale <= 1'b1;
        end
      end else if (!tod_request && !acknowledge_sync) begin
        stale <= 1'b0;
      end
    end
  end

  // valid while the synchronized acknowledge is high
  always_ff @(posedge clk) begin
    if (pending && tod_request && acknowledge_sync) begin
      rdata <= tod_rdata;
    end
  end

endmodule
