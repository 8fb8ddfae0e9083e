// ----------------------------------------------------------------------------
// pdv_timebase.sv : core time accumulator from the tick count
// ----------------------------------------------------------------------------

module pdv_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  input  logic [31:0] tick_gray,
  output logic [63:0] now,
  output logic [32:0] increment,

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [15:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata
);

  localparam logic [31:0] TICK_INCR_DEFAULT  = 32'h000A_0000;
  localparam logic [31:0] CYCLE_INCR_DEFAULT = 32'h000C_CCCD;

  localparam logic [5:0] ADDR_TICK_INCR  = 6'h00;
  localparam logic [5:0] ADDR_CYCLE_INCR = 6'h01;
  localparam logic [5:0] ADDR_STATUS     = 6'h02;
  localparam logic [5:0] ADDR_NOW_LO     = 6'h03;
  localparam logic [5:0] ADDR_NOW_HI     = 6'h04;

  logic [31:0] tick_incr;
  logic [31:0] cycle_incr;
  logic        discontinuity;

  // --------------------------------------------------------------------------
  // Tick count from the ts domain
  // --------------------------------------------------------------------------

  logic [31:0]  gray_sync;
  logic [31:16] upper_binary;
  logic [15:0]  lower_gray;
  logic [31:0]  tick_binary;

  for (genvar i = 0; i < 32; i++) begin : g_tick_sync
    pdv_sync u_sync (
      .clk (clk),
      .d   (tick_gray[i]),
      .q   (gray_sync[i])
    );
  end

  // Gray to binary in two stages of 16 bits each, because synthesis may
  // build the XOR prefix as a chain.
  always_ff @(posedge clk) begin
    upper_binary <= gray_to_binary(gray_sync[31:16], 1'b0);
    lower_gray   <= gray_sync[15:0];
    tick_binary  <= {upper_binary, gray_to_binary(lower_gray, upper_binary[16])};
  end

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray, input logic above);
    logic [15:0] binary;
    binary[15] = gray[15] ^ above;
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Step check
  // --------------------------------------------------------------------------

  // The step is taken in 16-bit halves: it is 1 or 2 when the lower half
  // difference is, and the upper half difference equals the lower borrow.
  logic [31:0] tick_previous;
  logic [16:0] step_low;
  logic [15:0] step_high;
  logic        upper_same;
  logic        reference_taken;
  logic        step_one;
  logic        step_two;
  logic        step_other;

  always_ff @(posedge clk) begin
    tick_previous <= tick_binary;
    step_low      <= {1'b0, tick_binary[15:0]} - {1'b0, tick_previous[15:0]};
    step_high     <= tick_binary[31:16] - tick_previous[31:16];
  end

  assign upper_same = step_high == {15'd0, step_low[16]};

  // The first step after reset is taken as the reference alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_taken <= 1'b0;
      step_one        <= 1'b0;
      step_two        <= 1'b0;
      step_other      <= 1'b0;
    end else begin
      reference_taken <= 1'b1;
      step_one        <= reference_taken & upper_same & (step_low[15:0] == 16'd1);
      step_two        <= reference_taken & upper_same & (step_low[15:0] == 16'd2);
      step_other      <= reference_taken & ~(upper_same & (step_low[15:0] == 16'd1 || step_low[15:0] == 16'd2));
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  // Until the first step is known after a core reset, the value advances by
  // the nominal core cycle, so that frames taken in from the first cycle out
  // of reset get stamps that advance with time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= {1'b0, CYCLE_INCR_DEFAULT};
    end else if (step_one) begin
      increment <= {1'b0, tick_incr};
    end else if (step_two) begin
      increment <= {tick_incr, 1'b0};
    end else begin
      increment <= {1'b0, cycle_incr};
    end
  end

  // The copies beside the parsers and rewriters share this structure, so
  // each equals this value a fixed number of cycles later.
  pdv_time_copy #(
    .LAG (0)
  ) u_accumulator (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (increment),
    .now       (now)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        in_range;
  logic        write_access;
  logic [5:0]  word;
  logic [31:0] now_hi_held;
  logic [31:0] read_value;

  assign in_range     = rb_valid & (rb_addr[15:8] == 8'h02);
  assign write_access = in_range & rb_write;
  assign word         = rb_addr[7:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_incr     <= TICK_INCR_DEFAULT;
      cycle_incr    <= CYCLE_INCR_DEFAULT;
      discontinuity <= 1'b0;
      now_hi_held   <= 32'd0;
    end else begin
      if (write_access && word == ADDR_TICK_INCR) begin
        tick_incr <= rb_wdata;
      end
      if (write_access && word == ADDR_CYCLE_INCR) begin
        cycle_incr <= rb_wdata;
      end

      // a new discontinuity wins over a clear in the same cycle
      if (step_other) begin
        discontinuity <= 1'b1;
      end else if (write_access && word == ADDR_STATUS && rb_wdata[0]) begin
        discontinuity <= 1'b0;
      end

      if (in_range && !rb_write && word == ADDR_NOW_LO) begin
        now_hi_held <= now[63:32];
      end
    end
  end

  always_comb begin
    case (word)
      ADDR_TICK_INCR:  read_value = tick_incr;
      ADDR_CYCLE_INCR: read_value = cycle_incr;
      ADDR_STATUS:     read_value = {31'd0, discontinuity};
      ADDR_NOW_LO:     read_value = now[31:0];
      ADDR_NOW_HI:     read_value = now_hi_held;
      default:         read_value = 32'd0;
    endcase
  end

  // The response feeds the bridge's completion and read data, which load for
  // the AXI side, so it resets only on an edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rb_ack   <= 1'b0;
      rb_rdata <= 32'd0;
    end else begin
      rb_ack   <= in_range;
      rb_rdata <= (in_range && !rb_write) ? read_value : 32'd0;
    end
  end

endmodule
