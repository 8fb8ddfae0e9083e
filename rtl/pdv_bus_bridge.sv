// ----------------------------------------------------------------------------
// pdv_bus_bridge.sv : AXI to core register bus bridge
// ----------------------------------------------------------------------------

module pdv_bus_bridge (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        rst_axi_sync_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_sync_n,

  input  logic        start,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  output logic        rb_valid,
  output logic        rb_write,
  output logic [15:0] rb_addr,
  output logic [31:0] rb_wdata,
  output logic [3:0]  rb_wstrb,
  input  logic        rb_ack,
  input  logic [31:0] rb_rdata
);

  // acknowledge time-out in core cycles
  localparam logic [5:0] TIMEOUT = 6'd63;

  logic        request;
  logic        pending;
  logic        raise;
  logic        waiting;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;

  // --------------------------------------------------------------------------
  // AXI side
  // --------------------------------------------------------------------------

  // A request is raised only while the core side is idle, so an access cut
  // by an AXI reset keeps its address and data until the core side is done.
  // rst_core_sync_n comes from a core_clk flop and is read here as a timed
  // signal that says the core domain is in reset. Nothing is raised once
  // rst_axi_sync_n is low, because the registers behind raise may then hold
  // values taken while they were clearing.
  assign raise = pending & ~request & ~core_done & ~waiting & rst_core_sync_n & rst_axi_sync_n;

  // held for the core side, never reset
  always_ff @(posedge clk_axi) begin
    if (raise) begin
      rb_write <= write;
      rb_addr  <= address;
      rb_wdata <= wdata;
      rb_wstrb <= wstrb;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_sync_n) begin
      request <= 1'b0;
    end else if (request && (core_done || !rst_core_sync_n)) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end
  end

  // Reset only on an edge, as it feeds raise, so that an AXI reset just
  // before an edge raises the access whole or not at all.
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_sync_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (pending && request && core_done) begin
      pending <= 1'b0;
    end else if (pending && !rst_core_sync_n) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!start && pending && request && core_done) begin
        done  <= 1'b1;
        error <= core_error;
      end else if (!start && pending && !rst_core_sync_n) begin
        done  <= 1'b1;
        error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (pending && request && core_done) begin
      rdata <= core_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic [5:0] timer;
  logic       finish;

  assign finish = waiting & (rb_ack | timer == TIMEOUT);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= ~waiting & request & ~core_done;
    end
  end

  // feeds finish, so reset only on an edge
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      timer <= 6'd0;
    end else if (waiting) begin
      timer <= timer + 6'd1;
    end else begin
      timer <= 6'd0;
    end
  end

  // drive the AXI side, so reset only on an edge
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      waiting    <= 1'b0;
      core_done  <= 1'b0;
      core_error <= 1'b0;
    end else begin
      if (!waiting && request && !core_done) begin
        waiting <= 1'b1;
      end else if (finish) begin
        waiting <= 1'b0;
      end

      if (finish) begin
        core_done  <= 1'b1;
        core_error <= ~rb_ack;
      end else if (!request) begin
        core_done <= 1'b0;
      end
    end
  end

  // Held for the AXI side, never reset. Nothing is taken once
  // rst_core_sync_n is low, because rb_ack and rb_rdata may then hold values
  // taken while the units were clearing.
  always_ff @(posedge clk_core) begin
    if (waiting && rb_ack && rst_core_sync_n) begin
      core_rdata <= rb_rdata;
    end
  end

endmodule
