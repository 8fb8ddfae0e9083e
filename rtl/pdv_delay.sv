// ----------------------------------------------------------------------------
// pdv_delay.sv : delay generator, release targets and release arbiter
// ----------------------------------------------------------------------------

module pdv_delay #(
  parameter int          FLOWS = 4,
  parameter logic [15:0] BASE  = 16'h1000
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  // core time
  input  logic [63:0] now,

  // end of frame from the parser
  input  logic        pm_valid,
  input  logic        pm_error,
  input  logic [2:0]  pm_flow,
  input  logic        stamp_event,

  // slot allocation from the buffer
  input  logic        alloc_valid,
  input  logic        alloc_ok,
  input  logic [4:0]  alloc_slot,

  // release to the buffer
  output logic        release_valid,
  output logic [4:0]  release_slot,
  input  logic        release_ready,

  // register bus
  input  logic        rb_valid,
  input  logic        rb_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] rb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] rb_wdata,
  input  logic [3:0]  rb_wstrb,
  output logic        rb_ack,
  output logic [31:0] rb_rdata
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int          SLOTS        = 24;
  localparam logic [1:0]  MODE_SEQ     = 2'd1;
  localparam logic [1:0]  MODE_CDF     = 2'd2;
  localparam logic [1:0]  MODE_ONCE    = 2'd3;
  localparam logic [31:0] PRNG_TAPS    = 32'h80200003;
  localparam logic [47:0] OFFSET_HIGH  = 48'h60;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        eof_valid_q;
  logic        eof_error_q;
  logic [2:0]  eof_flow_q;
  logic [63:0] eof_stamp_q;
  logic [63:0] stamp_time_q;
  logic        alloc_valid_q;
  logic        alloc_ok_q;
  logic [4:0]  alloc_slot_q;
  logic        frame_slot_ok_q;
  logic [4:0]  frame_slot_q;

  // The input register decides what takes the profile port, a frame or a
  // register access, so it resets only on an edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      eof_valid_q     <= 1'b0;
      eof_error_q     <= 1'b0;
      alloc_valid_q   <= 1'b0;
      frame_slot_ok_q <= 1'b0;
    end else begin
      eof_valid_q   <= pm_valid;
      eof_error_q   <= pm_error;
      alloc_valid_q <= alloc_valid;
      if (alloc_valid_q) begin
        frame_slot_ok_q <= alloc_ok_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    eof_flow_q   <= pm_flow;
    alloc_ok_q   <= alloc_ok;
    alloc_slot_q <= alloc_slot;
    if (alloc_valid_q) begin
      frame_slot_q <= alloc_slot_q;
    end
  end

  // The parser stamps a word with the same core time as now here and sends
  // the event one cycle later, so eof_stamp_q follows its word stamp one
  // cycle behind.
  always_ff @(posedge clk) begin
    stamp_time_q <= now;
    if (stamp_event) begin
      eof_stamp_q <= stamp_time_q;
    end
  end

  // --------------------------------------------------------------------------
  // Flow configuration and draw state
  // --------------------------------------------------------------------------

  logic [1:0]  mode_q     [1:FLOWS-1];
  logic [3:0]  order_q    [1:FLOWS-1];
  logic [8:0]  base_q     [1:FLOWS-1];
  logic [9:0]  length_q   [1:FLOWS-1];
  logic [31:0] state_q    [1:FLOWS-1];
  logic [8:0]  position_q [1:FLOWS-1];

  logic [31:0] step_state    [1:FLOWS-1];
  logic [8:0]  next_position [1:FLOWS-1];
  logic        last_position [1:FLOWS-1];
  logic [8:0]  draw_offset   [1:FLOWS-1];
  logic        draw_read     [1:FLOWS-1];

  always_comb begin
    for (int f = 1; f < FLOWS; f++) begin
      logic [8:0] mask;
      mask             = (order_q[f] >= 4'd9) ? 9'h1FF : 9'((10'd1 << order_q[f]) - 10'd1);
      step_state[f]    = {1'b0, state_q[f][31:1]} ^ (state_q[f][0] ? PRNG_TAPS : 32'd0);
      last_position[f] = ({1'b0, position_q[f]} + 10'd1 >= length_q[f]) || (position_q[f] == 9'd511);
      next_position[f] = last_position[f] ? 9'd0 : position_q[f] + 9'd1;
      draw_read[f]     = (mode_q[f] != 2'd0);
      draw_offset[f]   = (mode_q[f] == MODE_CDF) ? (step_state[f][8:0] & mask) : position_q[f];
    end
  end

  // --------------------------------------------------------------------------
  // D1: draw and profile address
  // --------------------------------------------------------------------------

  logic        commit;
  logic        read_needed;
  logic [8:0]  draw_base;
  logic [8:0]  draw_index;

  assign commit = eof_valid_q & ~eof_error_q & frame_slot_ok_q;

  always_comb begin
    read_needed = 1'b0;
    draw_base   = 9'd0;
    draw_index  = 9'd0;
    for (int f = 1; f < FLOWS; f++) begin
      if (eof_flow_q == 3'(f)) begin
        read_needed = draw_read[f];
        draw_base   = base_q[f];
        draw_index  = draw_offset[f];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register bus decode
  // --------------------------------------------------------------------------

  logic        request_own;
  logic        request_profile;
  logic        pending_q;
  logic        pending_profile_q;
  logic        pending_write_q;
  logic [8:0]  pending_offset_q;
  logic [31:0] pending_data_q;
  logic [3:0]  pending_mask_q;
  logic        perform;
  logic [2:0]  register_flow;
  logic [2:0]  register_field;
  logic        register_flow_ok;
  logic        own_write;

  assign request_own      = rb_valid && (rb_addr[15:12] == BASE[15:12]) && (rb_addr[11:8] == 4'h1);
  assign request_profile  = rb_valid && (rb_addr[15:12] == BASE[15:12]) && rb_addr[11];

  // Register accesses step aside in the cycle in which a frame draws, so the
  // frame always sees the flow state and profile entry from before the write.
  assign perform          = pending_q & ~eof_valid_q;
  assign register_flow    = pending_offset_q[5:3];
  assign register_field   = pending_offset_q[2:0];
  assign register_flow_ok = (register_flow >= 3'd1) && (32'(register_flow) < FLOWS);
  assign own_write        = perform && !pending_profile_q && pending_write_q && register_flow_ok;

  // Resets only on an edge, as it decides a register access to the profile
  // port: a core reset just before an edge writes the entry whole or not at
  // all.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending_q <= 1'b0;
    end else if (request_own || request_profile) begin
      pending_q <= 1'b1;
    end else if (perform) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_valid) begin
      pending_profile_q <= rb_addr[11];
      pending_write_q   <= rb_write;
      pending_offset_q  <= rb_addr[11] ? rb_addr[10:2] : {3'd0, rb_addr[7:2]};
      pending_data_q    <= rb_wdata;
      pending_mask_q    <= rb_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Flow registers
  // --------------------------------------------------------------------------

  // A frame's draw takes them onto the profile port, so they reset only on
  // an edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int f = 1; f < FLOWS; f++) begin
        mode_q[f]     <= 2'd0;
        order_q[f]    <= 4'd0;
        base_q[f]     <= 9'd0;
        length_q[f]   <= 10'd0;
        state_q[f]    <= 32'd1;
        position_q[f] <= 9'd0;
      end
    end else begin
      for (int f = 1; f < FLOWS; f++) begin
        if (own_write && register_flow == 3'(f)) begin
          case (register_field)
            3'd0: begin
              mode_q[f]     <= pending_data_q[1:0];
              order_q[f]    <= pending_data_q[7:4];
              position_q[f] <= 9'd0;
            end
            3'd1: base_q[f]   <= pending_data_q[8:0];
            3'd2: length_q[f] <= pending_data_q[9:0];
            3'd3: state_q[f]  <= (pending_data_q == 32'd0) ? 32'd1 : pending_data_q;
            default: ;
          endcase
        end else if (commit && eof_flow_q == 3'(f)) begin
          if (mode_q[f] == MODE_SEQ) begin
            position_q[f] <= next_position[f];
          end
          if (mode_q[f] == MODE_ONCE && !last_position[f]) begin
            position_q[f] <= next_position[f];
          end
          if (mode_q[f] == MODE_CDF) begin
            state_q[f] <= step_state[f];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Profile SRAM
  // --------------------------------------------------------------------------

  logic        profile_enable_q;
  logic        profile_write_q;
  logic [3:0]  profile_mask_q;
  logic [8:0]  profile_address_q;
  logic [31:0] profile_wdata_q;
  logic [31:0] profile_rdata;
  logic        profile_frame;
  logic        profile_register;

  assign profile_frame    = commit & read_needed;
  assign profile_register = perform & pending_profile_q;

  // enable and write use the synchronous reset, as the SRAM control pins must
  // never change between edges
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      profile_enable_q <= 1'b0;
      profile_write_q  <= 1'b0;
    end else begin
      profile_enable_q <= profile_frame | profile_register;
      profile_write_q  <= profile_register & pending_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (profile_frame) begin
      profile_address_q <= draw_base + draw_index;
    end else if (profile_register) begin
      profile_address_q <= pending_offset_q;
      profile_wdata_q   <= pending_data_q;
      profile_mask_q    <= pending_mask_q;
    end
  end

  pdv_sram_512x32 #(
    .PORT1 (1'b0)
  ) u_profile (
    .clk           (clk),
    .scan_en       (scan_en),
    .port0_enable  (profile_enable_q),
    .port0_write   (profile_write_q),
    .port0_mask    (profile_mask_q),
    .port0_address (profile_address_q),
    .port0_wdata   (profile_wdata_q),
    .port0_rdata   (profile_rdata),
    .port1_enable  (1'b0),
    .port1_address (9'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .port1_rdata   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // --------------------------------------------------------------------------
  // D1 to D4: release target
  // --------------------------------------------------------------------------

  logic [3:0]  pipe_valid_q;
  logic        commit_zero_q;
  logic [2:0]  commit_flow_q;
  logic [4:0]  commit_slot_q;
  logic [47:0] stamp_offset_q;
  logic [15:0] stamp_fraction_q;
  logic [63:0] target_q;
  logic [31:0] delay_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_q <= 4'd0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[2:0], commit};
    end
  end

  always_ff @(posedge clk) begin
    if (eof_valid_q) begin
      commit_zero_q    <= ~read_needed;
      commit_flow_q    <= eof_flow_q;
      commit_slot_q    <= frame_slot_q;
      stamp_offset_q   <= eof_stamp_q[63:16] + OFFSET_HIGH;
      stamp_fraction_q <= eof_stamp_q[15:0];
    end
  end

  assign delay_value = commit_zero_q ? 32'd0 : profile_rdata;

  always_ff @(posedge clk) begin
    target_q <= {stamp_offset_q + {16'd0, delay_value}, stamp_fraction_q};
  end

  // --------------------------------------------------------------------------
  // D5: target table and flow queues
  // --------------------------------------------------------------------------

  // The target and head-target registers are packed, since each entry is
  // written on a clock of its own, which a reader takes for a memory with one
  // write port a clock if the array is unpacked.
  logic [SLOTS-1:0][63:0] target_table_q;
  logic [4:0]  next_table_q   [SLOTS];
  logic        nonempty_q     [FLOWS];
  logic        head_ready_q   [FLOWS];
  logic [4:0]  head_q         [FLOWS];
  logic [4:0]  tail_q         [FLOWS];
  logic [FLOWS-1:0][63:0] head_target_q;

  logic        commit_valid;
  logic        transfer;
  logic [2:0]  release_flow_q;
  logic        refill_valid_q;
  logic [2:0]  refill_flow_q;
  logic [4:0]  refill_slot_q;
  logic [63:0] refill_target;
  logic        link_write;
  logic [4:0]  link_slot;
  logic [4:0]  popped_next;

  assign commit_valid  = pipe_valid_q[3];
  assign transfer      = release_valid & release_ready;

  always_comb begin
    refill_target = 64'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (refill_slot_q == 5'(s)) begin
        refill_target = target_table_q[s];
      end
    end
  end

  always_comb begin
    link_write  = 1'b0;
    link_slot   = 5'd0;
    popped_next = 5'd0;
    for (int f = 0; f < FLOWS; f++) begin
      if (commit_flow_q == 3'(f)) begin
        link_write = commit_valid && nonempty_q[f] &&
                     !(transfer && release_flow_q == 3'(f) && head_q[f] == tail_q[f]);
        link_slot  = tail_q[f];
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (release_flow_q == 3'(f) && head_q[f] == 5'(s)) begin
          popped_next = next_table_q[s];
        end
      end
    end
  end

  // Each target table entry is clocked only when a frame commits to its slot.
  logic [SLOTS-1:0] table_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_table
    pdv_scan_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_valid && commit_slot_q == 5'(s)),
      .test_enable (scan_en),
      .gated_clk   (table_clk[s])
    );

    always_ff @(posedge table_clk[s]) begin
      target_table_q[s] <= target_q;
    end
  end

  always_ff @(posedge clk) begin
    if (link_write) begin
      next_table_q[link_slot] <= commit_slot_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_valid_q <= 1'b0;
      refill_flow_q  <= 3'd0;
      refill_slot_q  <= 5'd0;
      for (int f = 0; f < FLOWS; f++) begin
        nonempty_q[f]   <= 1'b0;
        head_ready_q[f] <= 1'b0;
        head_q[f]       <= 5'd0;
        tail_q[f]       <= 5'd0;
      end
    end else begin
      refill_valid_q <= 1'b0;
      for (int f = 0; f < FLOWS; f++) begin
        logic push;
        logic pop;
        logic single;
        push   = commit_valid && commit_flow_q == 3'(f);
        pop    = transfer && release_flow_q == 3'(f);
        single = head_q[f] == tail_q[f];
        if (refill_valid_q && refill_flow_q == 3'(f)) begin
          head_ready_q[f] <= 1'b1;
        end
        if (pop && single) begin
          if (push) begin
            head_q[f]       <= commit_slot_q;
            tail_q[f]       <= commit_slot_q;
            head_ready_q[f] <= 1'b1;
          end else begin
            nonempty_q[f]   <= 1'b0;
            head_ready_q[f] <= 1'b0;
          end
        end else if (pop) begin
          head_q[f]       <= popped_next;
          head_ready_q[f] <= 1'b0;
          refill_valid_q  <= 1'b1;
          refill_flow_q   <= 3'(f);
          refill_slot_q   <= popped_next;
          if (push) begin
            tail_q[f] <= commit_slot_q;
          end
        end else if (push) begin
          if (!nonempty_q[f]) begin
            head_q[f]       <= commit_slot_q;
            head_ready_q[f] <= 1'b1;
            nonempty_q[f]   <= 1'b1;
          end
          tail_q[f] <= commit_slot_q;
        end
      end
    end
  end

  // Head target copies, each clocked only when its flow's head changes
  logic [FLOWS-1:0] head_commit;
  logic [FLOWS-1:0] head_load;
  logic [FLOWS-1:0] head_clk;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      head_commit[f] = commit_valid && commit_flow_q == 3'(f) &&
                       (!nonempty_q[f] || (transfer && release_flow_q == 3'(f) && head_q[f] == tail_q[f]));
      head_load[f]   = head_commit[f] || (refill_valid_q && refill_flow_q == 3'(f));
    end
  end

  for (genvar f = 0; f < FLOWS; f++) begin : g_head
    pdv_scan_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_load[f]),
      .test_enable (scan_en),
      .gated_clk   (head_clk[f])
    );

    always_ff @(posedge head_clk[f]) begin
      head_target_q[f] <= head_commit[f] ? target_q : refill_target;
    end
  end

  // --------------------------------------------------------------------------
  // Release compare and round-robin pick
  // --------------------------------------------------------------------------

  logic [FLOWS-1:0] eligible;
  logic [63:0]      since_target [FLOWS];
  logic [FLOWS-1:0] after_start;
  logic [2:0]       last_flow_q;
  logic [2:0]       start_flow;
  logic             pick_valid;
  logic [2:0]       pick_flow;
  logic [4:0]       pick_slot;
  logic [4:0]       queued_q;

  assign start_flow = transfer ? release_flow_q : last_flow_q;

  // The target is reached when now - T, modulo 2^64, is not negative as a
  // signed value, so that the compare holds across the wrap of now.
  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      since_target[f] = now - head_target_q[f];
      eligible[f]     = head_ready_q[f] && !since_target[f][63] &&
                        !(transfer && release_flow_q == 3'(f));
      after_start[f]  = 3'(f) > start_flow;
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_flow  = 3'd0;
    for (int f = FLOWS - 1; f >= 0; f--) begin
      if (eligible[f]) begin
        pick_valid = 1'b1;
        pick_flow  = 3'(f);
      end
    end
    for (int f = FLOWS - 1; f >= 0; f--) begin
      if (eligible[f] && after_start[f]) begin
        pick_flow = 3'(f);
      end
    end
    pick_slot = 5'd0;
    for (int f = 0; f < FLOWS; f++) begin
      if (pick_flow == 3'(f)) begin
        pick_slot = head_q[f];
      end
    end
  end

  // The release drives the buffer's SRAM port 1 issue, so it resets only on
  // an edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_valid  <= 1'b0;
      release_slot   <= 5'd0;
      release_flow_q <= 3'd0;
      last_flow_q    <= 3'(FLOWS - 1);
      queued_q       <= 5'd0;
    end else begin
      release_valid  <= pick_valid;
      release_slot   <= pick_slot;
      release_flow_q <= pick_flow;
      if (transfer) begin
        last_flow_q <= release_flow_q;
      end
      if (commit_valid && !transfer) begin
        queued_q <= queued_q + 5'd1;
      end else if (transfer && !commit_valid) begin
        queued_q <= queued_q - 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register bus response
  // --------------------------------------------------------------------------

  logic [2:0]  profile_read_q;
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (pending_offset_q[5:0] == 6'd0) begin
      read_value = {27'd0, queued_q};
    end
    for (int f = 1; f < FLOWS; f++) begin
      if (register_flow == 3'(f)) begin
        case (register_field)
          3'd0:    read_value = {24'd0, order_q[f], 2'd0, mode_q[f]};
          3'd1:    read_value = {23'd0, base_q[f]};
          3'd2:    read_value = {22'd0, length_q[f]};
          3'd3:    read_value = state_q[f];
          default: read_value = 32'd0;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_read_q <= 3'd0;
      rb_ack         <= 1'b0;
      rb_rdata       <= 32'd0;
    end else begin
      profile_read_q <= {profile_read_q[1:0], profile_register & ~pending_write_q};
      if (profile_read_q[2]) begin
        rb_ack   <= 1'b1;
        rb_rdata <= profile_rdata;
      end else if (perform && !(pending_profile_q && !pending_write_q)) begin
        rb_ack   <= 1'b1;
        rb_rdata <= (pending_profile_q || pending_write_q) ? 32'd0 : read_value;
      end else begin
        rb_ack   <= 1'b0;
        rb_rdata <= 32'd0;
      end
    end
  end

endmodule
