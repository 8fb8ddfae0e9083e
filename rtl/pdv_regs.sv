// ----------------------------------------------------------------------------
// pdv_regs.sv : AXI4-Lite slave, global registers, bridges
// ----------------------------------------------------------------------------

module pdv_regs #(
  parameter int FLOWS = 4
) (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        rst_axi_sync_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_sync_n,

  // AXI4-Lite slave, word addresses
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // ToD handshake
  output logic        tod_request,
  output logic        tod_write,
  output logic [7:2]  tod_address,
  output logic [31:0] tod_wdata,
  input  logic        tod_acknowledge,
  input  logic [31:0] tod_rdata,

  // register bus, core domain
  output logic        rb_valid,
  output logic        rb_write,
  output logic [15:0] rb_addr,
  output logic [31:0] rb_wdata,
  output logic [3:0]  rb_wstrb,
  input  logic        rb_ack,
  input  logic [31:0] rb_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] ID     = 32'h5044_5631;
  localparam logic [31:0] PARAMS = {16'd0, 8'd24, 4'd0, 4'(FLOWS)};

  // revision 2 adds MODE 3, sequence once
  localparam logic [31:0] REVISION = 32'd2;

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    WAIT_TOD = 2'd1,
    WAIT_BUS = 2'd2,
    RESPOND  = 2'd3
  } dispatch_state_t;

  // --------------------------------------------------------------------------
  // Address, data and read channels
  // --------------------------------------------------------------------------

  logic        accepting;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:2] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic [15:2] ar_address;
  logic        write_finished;
  logic        read_finished;

  // Every channel is held in its own register until the response has been
  // taken, so no ready is high again before then.
  assign axil_awready = accepting & ~aw_held;
  assign axil_wready  = accepting & ~w_held;
  assign axil_arready = accepting & ~ar_held;

  assign write_finished = axil_bvalid & axil_bready;
  assign read_finished  = axil_rvalid & axil_rready;

  // the readies fall at once with accepting
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  // The held flags select the access that the bridges take, so they reset
  // only on an edge, like the bridges' own registers.
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_sync_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        aw_held <= 1'b1;
      end else if (write_finished) begin
        aw_held <= 1'b0;
      end

      if (axil_wvalid && axil_wready) begin
        w_held <= 1'b1;
      end else if (write_finished) begin
        w_held <= 1'b0;
      end

      if (axil_arvalid && axil_arready) begin
        ar_held <= 1'b1;
      end else if (read_finished) begin
        ar_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axil_awvalid && axil_awready) begin
      aw_address <= axil_awaddr[15:2];
    end
    if (axil_wvalid && axil_wready) begin
      w_data   <= axil_wdata;
      w_strobe <= axil_wstrb;
    end
    if (axil_arvalid && axil_arready) begin
      ar_address <= axil_araddr[15:2];
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  dispatch_state_t state;
  logic            serving_write;
  logic            start;
  logic            write_ready;
  logic            select_write;
  logic [15:0]     address;
  logic            in_global;
  logic            in_tod;
  logic            in_bus;
  logic            in_direction;
  logic            tod_stale;
  logic            tod_start;
  logic            tod_done;
  logic            tod_error;
  logic [31:0]     tod_response;
  logic            bus_start;
  logic            bus_done;
  logic            bus_error;
  logic [31:0]     bus_response;
  logic [31:0]     scratch;
  logic [31:0]     global_value;

  // A complete write goes ahead of a read held with it. Once started, the
  // access keeps its own channel even if the other one fills meanwhile.
  assign write_ready  = aw_held & w_held;
  assign start        = (state == IDLE) & (write_ready | ar_held);
  assign select_write = (state == IDLE) ? write_ready : serving_write;
  assign address      = select_write ? {aw_address, 2'b00} : {ar_address, 2'b00};

  // 0x0400-0x07FF of a direction block is unmapped
  assign in_global    = address[15:8] == 8'h00;
  assign in_tod       = address[15:8] == 8'h01;
  assign in_direction = (address[15:12] == 4'h1 || address[15:12] == 4'h2) && address[11:10] != 2'b01;
  assign in_bus       = address[15:8] == 8'h02 || in_direction;

  assign tod_start = start & in_tod & ~tod_stale;
  assign bus_start = start & in_bus;

  always_comb begin
    case (address[7:2])
      6'h00:   global_value = ID;
      6'h01:   global_value = PARAMS;
      6'h02:   global_value = scratch;
      6'h03:   global_value = REVISION;
      default: global_value = 32'd0;
    endcase
  end

  // The state and serving_write select the access that the bridges take, so
  // they reset only on an edge. The responses reset at once.
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_sync_n) begin
      state         <= IDLE;
      serving_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            serving_write <= write_ready;
            if (tod_start) begin
              state <= WAIT_TOD;
            end else if (bus_start) begin
              state <= WAIT_BUS;
            end else begin
              state <= RESPOND;
            end
          end
        end

        WAIT_TOD: begin
          if (tod_done) begin
            state <= RESPOND;
          end
        end

        WAIT_BUS: begin
          if (bus_done) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (write_finished || read_finished) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      scratch       <= 32'd0;
      axil_bvalid   <= 1'b0;
      axil_bresp    <= RESP_OKAY;
      axil_rvalid   <= 1'b0;
      axil_rresp    <= RESP_OKAY;
      axil_rdata    <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start && in_global) begin
            if (write_ready && address[7:2] == 6'h02) begin
              scratch <= w_data;
            end
            axil_bvalid <= write_ready;
            axil_bresp  <= RESP_OKAY;
            axil_rvalid <= ~write_ready;
            axil_rresp  <= RESP_OKAY;
            axil_rdata  <= global_value;
          end else if (start && !tod_start && !bus_start) begin
            axil_bvalid <= write_ready;
            axil_bresp  <= in_tod ? RESP_SLVERR : RESP_DECERR;
            axil_rvalid <= ~write_ready;
            axil_rresp  <= in_tod ? RESP_SLVERR : RESP_DECERR;
            axil_rdata  <= 32'd0;
          end
        end

        WAIT_TOD: begin
          if (tod_done) begin
            axil_bvalid <= serving_write;
            axil_bresp  <= tod_error ? RESP_SLVERR : RESP_OKAY;
            axil_rvalid <= ~serving_write;
            axil_rresp  <= tod_error ? RESP_SLVERR : RESP_OKAY;
            axil_rdata  <= tod_error ? 32'd0 : tod_response;
          end
        end

        WAIT_BUS: begin
          if (bus_done) begin
            axil_bvalid <= serving_write;
            axil_bresp  <= bus_error ? RESP_SLVERR : RESP_OKAY;
            axil_rvalid <= ~serving_write;
            axil_rresp  <= bus_error ? RESP_SLVERR : RESP_OKAY;
            axil_rdata  <= bus_error ? 32'd0 : bus_response;
          end
        end

        RESPOND: begin
          if (write_finished) begin
            axil_bvalid <= 1'b0;
          end
          if (read_finished) begin
            axil_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bridges
  // --------------------------------------------------------------------------

  pdv_tod_bridge u_tod_bridge (
    .clk             (clk_axi),
    .rst_n           (rst_axi_n),
    .rst_sync_n      (rst_axi_sync_n),
    .start           (tod_start),
    .write           (select_write),
    .address         (address[7:2]),
    .wdata           (w_data),
    .stale           (tod_stale),
    .done            (tod_done),
    .error           (tod_error),
    .rdata           (tod_response),
    .tod_request     (tod_request),
    .tod_write       (tod_write),
    .tod_address     (tod_address),
    .tod_wdata       (tod_wdata),
    .tod_acknowledge (tod_acknowledge),
    .tod_rdata       (tod_rdata)
  );

  pdv_bus_bridge u_bus_bridge (
    .clk_axi         (clk_axi),
    .rst_axi_n       (rst_axi_n),
    .rst_axi_sync_n  (rst_axi_sync_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_core_sync_n (rst_core_sync_n),
    .start           (bus_start),
    .write           (select_write),
    .address         (address),
    .wdata           (w_data),
    .wstrb           (w_strobe),
    .done            (bus_done),
    .error           (bus_error),
    .rdata           (bus_response),
    .rb_valid        (rb_valid),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_wstrb        (rb_wstrb),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata)
  );

endmodule
