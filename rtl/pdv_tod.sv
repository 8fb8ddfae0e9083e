// ----------------------------------------------------------------------------
// pdv_tod.sv : time-of-day counter and tick counter
// ----------------------------------------------------------------------------

module pdv_tod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  input  logic        tref_pps,
  input  logic        tref_load,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:2]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_acknowledge,
  output logic [31:0] reg_rdata,

  output logic [31:0] tick_gray
);

  // minus one second and minus half a second in 2^-16 ns, modulo 2^46
  localparam logic [45:0] MINUS_SECOND = 46'h0 - (46'd1_000_000_000 << 16);
  localparam logic [45:0] MINUS_HALF   = 46'h0 - (46'd500_000_000 << 16);
  localparam logic [31:0] INCR_DEFAULT = 32'h000A_0000;
  localparam logic [29:0] HALF_NS      = 30'd500_000_000;

  localparam logic [5:0] ADDR_CTRL         = 6'h00;
  localparam logic [5:0] ADDR_INCR         = 6'h01;
  localparam logic [5:0] ADDR_LOAD_SEC_HI  = 6'h02;
  localparam logic [5:0] ADDR_LOAD_SEC_LO  = 6'h03;
  localparam logic [5:0] ADDR_LOAD_NS      = 6'h04;
  localparam logic [5:0] ADDR_CMD          = 6'h05;
  localparam logic [5:0] ADDR_SNAP_SEC_HI  = 6'h06;
  localparam logic [5:0] ADDR_SNAP_SEC_LO  = 6'h07;
  localparam logic [5:0] ADDR_SNAP_NS      = 6'h08;
  localparam logic [5:0] ADDR_SNAP_FRAC    = 6'h09;

  // Whether parts + pending carries + offset reaches 2^46, for a count below
  // 2^46. Each part is summed with the offset on its own, and the carries
  // between parts (up to 2 into the middle, 3 into the top) are resolved by
  // comparing the part sums with their all-ones values, so no carry ripples
  // through more than 16 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic reaches(input logic [45:0] parts, input logic pending_frac,
                                   input logic pending_low, input logic [45:0] offset);
    logic [16:0] sum_frac;
    logic [15:0] sum_low;
    logic [15:0] sum_high;
    logic [1:0]  into_low;
    logic [1:0]  out_of_low;
    logic [1:0]  into_high;
    sum_frac   = {1'b0, parts[15:0]} + {1'b0, offset[15:0]};
    sum_low    = {1'b0, parts[30:16]} + {1'b0, offset[30:16]};
    sum_high   = {1'b0, parts[45:31]} + {1'b0, offset[45:31]};
    into_low   = {1'b0, sum_frac[16]} + {1'b0, pending_frac};
    out_of_low = {1'b0, sum_low[15]}
               + {1'b0, (into_low >= 2'd1 && sum_low[14:0] == 15'h7FFF) || (into_low == 2'd2 && sum_low[14:0] == 15'h7FFE)};
    into_high  = out_of_low + {1'b0, pending_low};
    return sum_high[15]
        || (into_high >= 2'd1 && sum_high[14:0] == 15'h7FFF)
        || (into_high >= 2'd2 && sum_high[14:0] == 15'h7FFE)
        || (into_high == 2'd3 && sum_high[14:0] == 15'h7FFD);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Register access from the handshake
  // --------------------------------------------------------------------------

  logic        request_sync;
  logic        access;
  logic        access_taken;
  logic        write_access;
  logic        pps_enable;
  logic        load_enable;
  logic [31:0] tod_incr;
  logic [47:0] load_sec;
  logic [29:0] load_ns;
  logic        load_round_up;
  logic        load_command;
  logic        snapshot_command;
  logic [47:0] snap_sec;
  logic [45:0] snap_parts;
  logic [1:0]  snap_carries;
  logic [31:0] read_value;
  logic [31:0] read_held;

  pdv_sync u_request_sync (
    .clk (clk),
    .d   (reg_request),
    .q   (request_sync)
  );

  // One access per request: the access is the first cycle of the
  // synchronized request, and the acknowledge rises a cycle after it, with
  // the read data, and then follows the synchronized request.
  assign access       = request_sync & ~access_taken & ~reg_acknowledge & rst_sync_n;
  assign write_access = access & reg_write;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_taken    <= 1'b0;
      reg_acknowledge <= 1'b0;
    end else begin
      access_taken    <= access;
      reg_acknowledge <= request_sync & (access_taken | reg_acknowledge);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_enable       <= 1'b0;
      load_enable      <= 1'b0;
      tod_incr         <= INCR_DEFAULT;
      load_sec         <= 48'd0;
      load_ns          <= 30'd0;
      load_round_up    <= 1'b0;
      load_command     <= 1'b0;
      snapshot_command <= 1'b0;
    end else begin
      load_command     <= 1'b0;
      snapshot_command <= 1'b0;
      if (write_access) begin
        case (reg_address)
          ADDR_CTRL: begin
            pps_enable  <= reg_wdata[0];
            load_enable <= reg_wdata[1];
          end
          ADDR_INCR:        tod_incr         <= reg_wdata;
          ADDR_LOAD_SEC_HI: load_sec[47:32]  <= reg_wdata[15:0];
          ADDR_LOAD_SEC_LO: load_sec[31:0]   <= reg_wdata;
          ADDR_LOAD_NS: begin
            load_ns       <= reg_wdata[29:0];
            load_round_up <= reg_wdata[29:0] >= HALF_NS;
          end
          ADDR_CMD: begin
            load_command     <= reg_wdata[0];
            snapshot_command <= reg_wdata[1];
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    case (reg_address)
      ADDR_CTRL:        read_value = {30'd0, load_enable, pps_enable};
      ADDR_INCR:        read_value = tod_incr;
      ADDR_LOAD_SEC_HI: read_value = {16'd0, load_sec[47:32]};
      ADDR_LOAD_SEC_LO: read_value = load_sec[31:0];
      ADDR_LOAD_NS:     read_value = {2'd0, load_ns};
      ADDR_SNAP_SEC_HI: read_value = {16'd0, snap_sec[47:32]};
      ADDR_SNAP_SEC_LO: read_value = snap_sec[31:0];
      ADDR_SNAP_NS:     read_value = {2'd0, snap_parts[45:16]};
      ADDR_SNAP_FRAC:   read_value = {16'd0, snap_parts[15:0]};
      default:          read_value = 32'd0;
    endcase
  end

  // The value is held at the access and passed to reg_rdata a cycle later,
  // so reg_rdata loads only from a register that changes on edges. It loads
  // nothing once rst_sync_n is low, because read_held may then hold a value
  // taken while the ToD registers were clearing.
  always_ff @(posedge clk) begin
    if (access) begin
      read_held <= read_value;
    end
  end

  // held for the other side, never reset
  always_ff @(posedge clk) begin
    if (access_taken && rst_sync_n) begin
      reg_rdata <= read_held;
    end
  end

  // --------------------------------------------------------------------------
  // Time reference inputs
  // --------------------------------------------------------------------------

  logic pps_sample;
  logic pps_previous;
  logic load_sample;
  logic load_previous;
  logic align;
  logic load;

  // Reset high, so that a rising edge needs a real low sample first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_sample    <= 1'b1;
      pps_previous  <= 1'b1;
      load_sample   <= 1'b1;
      load_previous <= 1'b1;
    end else begin
      pps_sample    <= tref_pps;
      pps_previous  <= pps_sample;
      load_sample   <= tref_load;
      load_previous <= load_sample;
    end
  end

  assign load  = load_command | (load_sample & ~load_previous & load_enable);
  assign align = pps_sample & ~pps_previous & pps_enable;

  // --------------------------------------------------------------------------
  // Increment pipeline
  // --------------------------------------------------------------------------

  // A new TOD_INCR reaches the adder four cycles after the write. Each offset
  // below is built from the increments of the cycle in which it is used, so
  // the wrap decision stays exact across a change of the increment.
  // Adding MINUS_SECOND and taking the carry out of bit 46 compares a sum
  // against one second without a subtraction in the loop.
  logic [31:0] incr_stage1;
  logic [31:0] incr_stage2;
  logic [31:0] incr_stage3;
  logic [31:0] incr_active;
  logic [16:0] pair_low;
  logic [16:0] pair_high;
  logic [32:0] incr_pair;
  logic [45:0] incr_wrapped;
  logic [45:0] wrap_offset;
  logic [45:0] load_offset;
  logic [45:0] half_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incr_stage1  <= INCR_DEFAULT;
      incr_stage2  <= INCR_DEFAULT;
      incr_stage3  <= INCR_DEFAULT;
      incr_active  <= INCR_DEFAULT;
      pair_low     <= {1'b0, INCR_DEFAULT[15:0]} + {1'b0, INCR_DEFAULT[15:0]};
      pair_high    <= {1'b0, INCR_DEFAULT[31:16]} + {1'b0, INCR_DEFAULT[31:16]};
      incr_pair    <= {1'b0, INCR_DEFAULT} + {1'b0, INCR_DEFAULT};
      incr_wrapped <= {14'd0, INCR_DEFAULT} + MINUS_SECOND;
      wrap_offset  <= {14'd0, INCR_DEFAULT} + {14'd0, INCR_DEFAULT} + MINUS_SECOND;
      load_offset  <= {14'd0, INCR_DEFAULT} + MINUS_SECOND;
      half_offset  <= {14'd0, INCR_DEFAULT} + MINUS_HALF;
    end else begin
      incr_stage1  <= tod_incr;
      incr_stage2  <= incr_stage1;
      incr_stage3  <= incr_stage2;
      incr_active  <= incr_stage3;
      pair_low     <= {1'b0, incr_stage1[15:0]} + {1'b0, tod_incr[15:0]};
      pair_high    <= {1'b0, incr_stage1[31:16]} + {1'b0, tod_incr[31:16]};
      incr_pair    <= {pair_high + {16'd0, pair_low[16]}, pair_low[15:0]};
      incr_wrapped <= {14'd0, incr_stage3} + MINUS_SECOND;
      wrap_offset  <= {13'd0, incr_pair} + MINUS_SECOND;
      load_offset  <= {14'd0, incr_stage2} + MINUS_SECOND;
      half_offset  <= {14'd0, incr_stage3} + MINUS_HALF;
    end
  end

  // --------------------------------------------------------------------------
  // Time of day
  // --------------------------------------------------------------------------

  // The sub-second count is held carry-save in three parts (bits 15:0, 30:16
  // and 45:31). The carries out of the lower two are kept in registers and
  // added to the next part a cycle later, so the loop is one 16-bit adder
  // deep. The count is the parts plus the pending carries, modulo 2^46.
  logic [15:0] part_frac;
  logic [14:0] part_low;
  logic [14:0] part_high;
  logic        carry_frac;
  logic        carry_low;
  logic [45:0] held_parts;
  logic        low_full;
  logic        held_over;
  logic        wrap;
  logic        round_up;
  logic [45:0] addend;
  logic [16:0] frac_sum;
  logic [15:0] low_sum;
  logic [14:0] high_sum;
  logic        wrap_step;
  logic        round_up_step;
  logic        load_wrap;

  assign held_parts = {part_high, part_low, part_frac};

  assign addend   = wrap ? incr_wrapped : {14'd0, incr_active};
  assign frac_sum = {1'b0, part_frac} + {1'b0, addend[15:0]};
  assign low_sum  = {1'b0, part_low} + {1'b0, addend[30:16]} + {15'd0, carry_frac};
  assign high_sum = part_high + addend[45:31] + {14'd0, carry_low};

  // Just after a wrap the parts and carries can add up to 2^46 + r, which is
  // r modulo 2^46. No decision fires then, because r is below 2^32 and every
  // offset is below 2^46 - 2^33.
  assign low_full  = carry_frac & (&part_low);
  assign held_over = ((carry_low ^ low_full) & (&part_high)) | (carry_low & low_full & (&part_high[14:1]));

  // decisions for the next cycle, from this cycle's registers
  assign wrap_step     = ~wrap & ~held_over & reaches(held_parts, carry_frac, carry_low, wrap_offset);
  assign round_up_step = ~wrap & ~held_over & reaches(held_parts, carry_frac, carry_low, half_offset);
  assign load_wrap     = reaches({load_ns, 16'd0}, 1'b0, 1'b0, load_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_frac  <= 16'd0;
      part_low   <= 15'd0;
      part_high  <= 15'd0;
      carry_frac <= 1'b0;
      carry_low  <= 1'b0;
      wrap       <= 1'b0;
      round_up   <= 1'b0;
    end else if (load) begin
      part_frac  <= 16'd0;
      part_low   <= load_ns[14:0];
      part_high  <= load_ns[29:15];
      carry_frac <= 1'b0;
      carry_low  <= 1'b0;
      wrap       <= load_wrap;
      round_up   <= load_round_up;
    end else if (align) begin
      part_frac  <= 16'd0;
      part_low   <= 15'd0;
      part_high  <= 15'd0;
      carry_frac <= 1'b0;
      carry_low  <= 1'b0;
      wrap       <= 1'b0;
      round_up   <= 1'b0;
    end else begin
      part_frac  <= frac_sum[15:0];
      part_low   <= low_sum[14:0];
      part_high  <= high_sum;
      carry_frac <= frac_sum[16];
      carry_low  <= low_sum[15];
      wrap       <= wrap_step;
      round_up   <= round_up_step;
    end
  end

  // Seconds count in 16-bit parts, each carrying on a registered all-ones
  // flag of the parts below, to keep the 48-bit increment out of the cycle.
  logic [47:0] seconds;
  logic        second_carry;
  logic        part0_full;
  logic        part1_full;

  assign second_carry = align ? round_up : wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds    <= 48'd0;
      part0_full <= 1'b0;
      part1_full <= 1'b0;
    end else if (load) begin
      seconds    <= load_sec;
      part0_full <= &load_sec[15:0];
      part1_full <= &load_sec[31:16];
    end else if (second_carry) begin
      seconds[15:0] <= seconds[15:0] + 16'd1;
      part0_full    <= seconds[15:0] == 16'hFFFE;
      if (part0_full) begin
        seconds[31:16] <= seconds[31:16] + 16'd1;
        part1_full     <= seconds[31:16] == 16'hFFFE;
      end
      if (part0_full && part1_full) begin
        seconds[47:32] <= seconds[47:32] + 16'd1;
      end
    end
  end

  // The snapshot takes the parts as they are and adds the pending carries
  // over the next two cycles, one 15-bit part at a time, well before a read
  // can reach it.
  logic [15:0] snap_low_sum;

  assign snap_low_sum = {1'b0, snap_parts[30:16]} + {15'd0, snap_carries[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_sec     <= 48'd0;
      snap_parts   <= 46'd0;
      snap_carries <= 2'd0;
    end else if (snapshot_command) begin
      snap_sec     <= seconds;
      snap_parts   <= held_parts;
      snap_carries <= {carry_low, carry_frac};
    end else if (snap_carries != 2'd0) begin
      snap_parts[30:16] <= snap_low_sum[14:0];
      snap_parts[45:31] <= snap_parts[45:31] + {14'd0, snap_carries[1]};
      snap_carries      <= {snap_low_sum[15], 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Tick counter
  // --------------------------------------------------------------------------

  logic [31:0] tick_count;
  logic [31:0] tick_next;
  logic        tick_low_full;

  assign tick_next[15:0]  = tick_count[15:0] + 16'd1;
  assign tick_next[31:16] = tick_low_full ? tick_count[31:16] + 16'd1 : tick_count[31:16];

  // The count resets only on an edge, as tick_gray loads it for the core
  // domain, and so starts an edge after the ToD. tick_gray takes the next
  // count, which makes up that edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tick_count    <= 32'd0;
      tick_low_full <= 1'b0;
    end else begin
      tick_count    <= tick_next;
      tick_low_full <= tick_count[15:0] == 16'hFFFE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tick_gray <= 32'd0;
    end else begin
      tick_gray <= tick_next ^ (tick_next >> 1);
    end
  end

endmodule
