// ----------------------------------------------------------------------------
// pdv_rewriter.sv : correctionField, UDP checksum and FCS rewrite
// ----------------------------------------------------------------------------

module pdv_rewriter #(
  parameter int          FLOWS = 4,
  parameter logic [15:0] BASE  = 16'h1000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  // core time increment
  input  logic [32:0] increment,

  // read stream from the buffer
  input  logic        rd_valid,
  input  logic        rd_first,
  input  logic        rd_meta,
  input  logic [1:0]  rd_meta_index,
  input  logic [31:0] rd_data,
  output logic        tx_accept,

  // tx port
  output logic [31:0] tx_tdata,
  output logic [3:0]  tx_tkeep,
  output logic        tx_tlast,
  output logic        tx_tuser,
  output logic        tx_tvalid,
  input  logic        tx_tready,

  // register bus
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [31:0] rb_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] rb_addr,
  input  logic [3:0]  rb_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rb_ack,
  output logic [31:0] rb_rdata
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [7:0]  PAGE    = BASE[15:8] + 8'h03;
  localparam logic [31:0] LATENCY = 32'd17;
  localparam int          SKID    = 3;

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] carried;
    plain   = {1'b0, a} + {1'b0, b};
    carried = a + b + 16'd1;
    return plain[16] ? carried : plain[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Core time
  // --------------------------------------------------------------------------

  // One cycle behind the time base, as the direction's register of the core
  // time is, so that no 64-bit time value crosses the SRAM strip.
  logic [63:0] now;

  pdv_time_copy #(
    .LAG (1)
  ) u_time (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (increment),
    .now       (now)
  );

  // --------------------------------------------------------------------------
  // Metadata of the next frame
  // --------------------------------------------------------------------------

  logic [63:0] meta_stored_q;
  logic [15:0] meta_sum_q;
  logic [7:0]  meta_length_q;
  logic [6:0]  meta_cf_offset_q;
  logic [6:0]  meta_checksum_offset_q;
  logic [2:0]  meta_flow_q;
  logic        meta_event_q;
  logic        meta_patch_q;

  always_ff @(posedge clk) begin
    if (rd_meta) begin
      case (rd_meta_index)
        2'd0: meta_stored_q[31:0]  <= rd_data;
        2'd1: meta_stored_q[63:32] <= rd_data;
        2'd2: begin
          meta_sum_q    <= rd_data[15:0];
          meta_length_q <= rd_data[23:16];
        end
        default: begin
          meta_cf_offset_q       <= rd_data[6:0];
          meta_checksum_offset_q <= rd_data[14:8];
          meta_flow_q            <= rd_data[18:16];
          meta_event_q           <= rd_data[20];
          meta_patch_q           <= rd_data[21];
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Skid entries and tx entry
  // --------------------------------------------------------------------------

  logic [31:0] skid_data_q  [SKID];
  logic        skid_first_q [SKID];
  logic [1:0]  skid_count_q;
  logic        from_skid;
  logic        source_valid;
  logic [31:0] source_data;
  logic        source_first;
  logic        tx_load;
  logic        enter;
  logic        push;
  logic        pop;
  logic [1:0]  push_index;

  logic [31:0] tx_data_q;
  logic [3:0]  tx_keep_q;
  logic        tx_last_q;
  logic        tx_first_q;
  logic        tx_valid_q;

  assign from_skid    = (skid_count_q != 2'd0);
  assign source_valid = from_skid | rd_valid;
  assign source_data  = from_skid ? skid_data_q[0] : rd_data;
  assign source_first = from_skid ? skid_first_q[0] : rd_first;

  assign tx_load    = ~tx_valid_q | tx_tready;
  assign enter      = tx_load & source_valid;
  assign push       = rd_valid & ~(enter & ~from_skid);
  assign pop        = enter & from_skid;
  assign push_index = skid_count_q - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
    end else begin
      skid_count_q <= skid_count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID; i++) begin
      if (push && push_index == 2'(i)) begin
        skid_data_q[i]  <= rd_data;
        skid_first_q[i] <= rd_first;
      end else if (pop && i < SKID - 1) begin
        skid_data_q[i]  <= skid_data_q[(i + 1) % SKID];
        skid_first_q[i] <= skid_first_q[(i + 1) % SKID];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame in progress
  // --------------------------------------------------------------------------

  logic [5:0]  next_index_q;
  logic [5:0]  enter_index;
  logic [63:0] stored_q;
  logic [31:0] asym_q;
  logic [15:0] sum_q;
  logic [5:0]  last_index_q;
  logic [5:0]  fcs_word_q;
  logic [1:0]  fcs_lane_q;
  logic [6:0]  cf_offset_q;
  logic [6:0]  checksum_offset_q;
  logic        event_q;
  logic        patch_q;
  logic [31:0] asym_ns_q [FLOWS];

  logic [31:0] meta_asym;

  assign enter_index = source_first ? 6'd0 : next_index_q;

  always_comb begin
    meta_asym = 32'd0;
    for (int f = 0; f < FLOWS; f++) begin
      if (meta_flow_q == 3'(f)) begin
        meta_asym = asym_ns_q[f];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index_q <= 6'd0;
    end else if (enter) begin
      next_index_q <= enter_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (enter && source_first) begin
      stored_q          <= meta_stored_q;
      asym_q            <= meta_asym;
      sum_q             <= meta_sum_q;
      last_index_q      <= 6'((meta_length_q - 8'd1) >> 2);
      fcs_word_q        <= 6'((meta_length_q - 8'd4) >> 2);
      fcs_lane_q        <= meta_length_q[1:0];
      cf_offset_q       <= meta_cf_offset_q;
      checksum_offset_q <= meta_checksum_offset_q;
      event_q           <= meta_event_q;
      patch_q           <= meta_patch_q;
    end
  end

  // --------------------------------------------------------------------------
  // Lane selects for the next word
  // --------------------------------------------------------------------------

  // Computed one word ahead from the frame registers, so the tx entry path
  // sees only flops on its mux selects. Word 1 is taken as plain because the
  // frame registers load as word 0 enters; it lies in the MAC header, which
  // is never patched.
  logic [5:0] select_index;
  logic       select_plain;
  logic [3:0] lane_cf;
  logic [3:0] lane_checksum;
  logic [3:0] lane_fcs;
  logic [2:0] lane_cf_byte [4];
  logic [3:0] lane_checksum_high;
  logic       word_fold;
  logic       word_fcs;
  logic       word_last;
  logic [3:0] word_keep;

  logic [3:0] lane_cf_q;
  logic [3:0] lane_checksum_q;
  logic [3:0] lane_fcs_q;
  logic [2:0] lane_cf_byte_q [4];
  logic [3:0] lane_checksum_high_q;
  logic       word_fold_q;
  logic       word_fcs_q;
  logic       word_last_q;
  logic [3:0] word_keep_q;

  assign select_index = enter_index + 6'd1;
  assign select_plain = source_first | (enter_index == last_index_q);

  always_comb begin
    logic [7:0] position;
    logic [7:0] cf_delta;
    logic [7:0] checksum_delta;
    logic       fcs_here;
    logic       fcs_next_word;

    fcs_here      = (select_index == fcs_word_q);
    fcs_next_word = (select_index == fcs_word_q + 6'd1) & (fcs_lane_q != 2'd0);
    word_fold     = (select_index <= fcs_word_q);
    word_fcs      = fcs_here;
    word_last     = (select_index == last_index_q);
    word_keep     = (word_last && fcs_lane_q != 2'd0) ? ~(4'hF << fcs_lane_q) : 4'hF;

    for (int i = 0; i < 4; i++) begin
      position       = {select_index, 2'(i)};
      cf_delta       = position - {1'b0, cf_offset_q};
      checksum_delta = position - {1'b0, checksum_offset_q};

      lane_fcs[i]           = (fcs_here & (2'(i) >= fcs_lane_q)) | (fcs_next_word & (2'(i) < fcs_lane_q));
      lane_checksum[i]      = ~lane_fcs[i] & patch_q & (checksum_delta[7:1] == 7'd0);
      lane_cf[i]            = ~lane_fcs[i] & ~lane_checksum[i] & event_q & (cf_delta[7:3] == 5'd0);
      lane_checksum_high[i] = ~checksum_delta[0];
      lane_cf_byte[i]       = cf_delta[2:0];
    end

    if (select_plain) begin
      lane_fcs      = 4'd0;
      lane_checksum = 4'd0;
      lane_cf       = 4'd0;
      word_fold     = 1'b1;
      word_fcs      = 1'b0;
      word_last     = 1'b0;
      word_keep     = 4'hF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_cf_q       <= 4'd0;
      lane_checksum_q <= 4'd0;
      lane_fcs_q      <= 4'd0;
      word_fold_q     <= 1'b1;
      word_fcs_q      <= 1'b0;
      word_last_q     <= 1'b0;
      word_keep_q     <= 4'hF;
    end else if (enter) begin
      lane_cf_q       <= lane_cf;
      lane_checksum_q <= lane_checksum;
      lane_fcs_q      <= lane_fcs;
      word_fold_q     <= word_fold;
      word_fcs_q      <= word_fcs;
      word_last_q     <= word_last;
      word_keep_q     <= word_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      lane_cf_byte_q       <= lane_cf_byte;
      lane_checksum_high_q <= lane_checksum_high;
    end
  end

  // --------------------------------------------------------------------------
  // New correctionField and checksum key
  // --------------------------------------------------------------------------

  // S2 is the time value at the edge that accepts word 0 on tx. The three
  // operands are reduced to two at that edge, added in 32-bit halves and
  // joined two edges later; the earliest correctionField word enters tx
  // four edges after word 0 is accepted.
  logic        accept_first;
  logic [63:0] asym_wide;
  logic [63:0] csa_sum_q;
  logic [63:0] csa_carry_q;
  logic [32:0] low_q;
  logic [31:0] high_q;
  logic [63:0] new_cf_q;
  logic [17:0] word_total_q;
  logic [16:0] fold_q;
  logic [15:0] new_sum_q;
  logic [15:0] key_q;

  assign accept_first = tx_valid_q & tx_tready & tx_first_q;
  assign asym_wide    = {{16{asym_q[31]}}, asym_q, 16'd0};

  always_ff @(posedge clk) begin
    if (accept_first) begin
      csa_sum_q   <= stored_q ^ now ^ asym_wide;
      csa_carry_q <= {(stored_q[62:0] & now[62:0]) | (stored_q[62:0] & asym_wide[62:0]) | (now[62:0] & asym_wide[62:0]), 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    low_q        <= {1'b0, csa_sum_q[31:0]} + {1'b0, csa_carry_q[31:0]};
    high_q       <= csa_sum_q[63:32] + csa_carry_q[63:32];
    new_cf_q     <= {high_q + {31'd0, low_q[32]}, low_q[31:0]};
    word_total_q <= {2'd0, new_cf_q[63:48]} + {2'd0, new_cf_q[47:32]} + {2'd0, new_cf_q[31:16]} + {2'd0, new_cf_q[15:0]};
    fold_q       <= {1'b0, word_total_q[15:0]} + {15'd0, word_total_q[17:16]};
    new_sum_q    <= fold_q[15:0] + {15'd0, fold_q[16]};
    key_q        <= ones_add(~sum_q, event_q ? new_sum_q : sum_q);
  end

  // --------------------------------------------------------------------------
  // Checksum patch
  // --------------------------------------------------------------------------

  // The checksum sits at an even offset, so it never straddles two words.
  // A result of 0x0000 is sent as 0xFFFF, which UDP over IPv4 and IPv6 both
  // require. It is found from the operands, beside the adder rather than
  // after it.
  logic [15:0] checksum_old;
  logic [15:0] checksum_total;
  logic        checksum_zero;
  logic [15:0] checksum_new;

  assign checksum_old   = checksum_offset_q[1] ? {source_data[23:16], source_data[31:24]} : {source_data[7:0], source_data[15:8]};
  assign checksum_total = ones_add(~checksum_old, key_q);
  assign checksum_zero  = (checksum_old == key_q) | ((checksum_old == 16'h0000) & (key_q == 16'hFFFF));
  assign checksum_new   = checksum_zero ? 16'hFFFF : ~checksum_total;

  // --------------------------------------------------------------------------
  // FCS
  // --------------------------------------------------------------------------

  // The loop folds the word leaving the tx register, full data words only.
  // Bytes of a partial last data word go through a shorter step outside the
  // loop, in the cycle that word enters tx.
  logic [31:0] crc_q;
  logic [31:0] crc_next;
  logic [31:0] crc_partial [1:3];
  logic [31:0] fcs_now;
  logic [31:0] fcs_held_q;
  logic [31:0] fcs_value;

  pdv_crc_step #(.BITS(32)) u_crc_word (
    .state  (crc_q ^ tx_data_q),
    .result (crc_next)
  );

  pdv_crc_step #(.BITS(8)) u_crc_byte1 (
    .state  (crc_next ^ {24'd0, source_data[7:0]}),
    .result (crc_partial[1])
  );

  pdv_crc_step #(.BITS(16)) u_crc_byte2 (
    .state  (crc_next ^ {16'd0, source_data[15:0]}),
    .result (crc_partial[2])
  );

  pdv_crc_step #(.BITS(24)) u_crc_byte3 (
    .state  (crc_next ^ {8'd0, source_data[23:0]}),
    .result (crc_partial[3])
  );

  always_comb begin
    case (fcs_lane_q)
      2'd1:    fcs_now = ~crc_partial[1];
      2'd2:    fcs_now = ~crc_partial[2];
      2'd3:    fcs_now = ~crc_partial[3];
      default: fcs_now = ~crc_next;
    endcase
  end

  assign fcs_value = word_fcs_q ? fcs_now : fcs_held_q;

  always_ff @(posedge clk) begin
    if (enter && source_first) begin
      crc_q <= 32'hFFFFFFFF;
    end else if (enter && word_fold_q) begin
      crc_q <= crc_next;
    end
    if (enter && word_fcs_q) begin
      fcs_held_q <= fcs_now;
    end
  end

  // --------------------------------------------------------------------------
  // Lane output and tx register
  // --------------------------------------------------------------------------

  logic [31:0] word_out;

  always_comb begin
    logic [7:0] cf_byte;
    logic [7:0] checksum_byte;
    logic [7:0] fcs_byte;
    logic [1:0] fcs_index;
    for (int i = 0; i < 4; i++) begin
      cf_byte       = new_cf_q[8*(7 - lane_cf_byte_q[i]) +: 8];
      checksum_byte = lane_checksum_high_q[i] ? checksum_new[15:8] : checksum_new[7:0];
      fcs_index     = 2'(i) - fcs_lane_q;
      fcs_byte      = fcs_value[8*fcs_index +: 8];
      word_out[8*i +: 8] = ({8{lane_fcs_q[i]}} & fcs_byte) |
                           ({8{lane_checksum_q[i]}} & checksum_byte) |
                           ({8{lane_cf_q[i]}} & cf_byte) |
                           ({8{~(lane_fcs_q[i] | lane_checksum_q[i] | lane_cf_q[i])}} & source_data[8*i +: 8]);
    end
  end

  // The buffer's SRAM port 1 issue follows tx_valid_q through tx_accept, so
  // it resets only on an edge; tx_tvalid falls with rst_n at once.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tx_valid_q <= 1'b0;
    end else if (tx_load) begin
      tx_valid_q <= source_valid;
    end
  end

  // tkeep and tlast are reset so that no port output is unknown after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_keep_q <= 4'b0000;
      tx_last_q <= 1'b0;
    end else if (enter) begin
      tx_keep_q <= word_keep_q;
      tx_last_q <= word_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      tx_data_q  <= word_out;
      tx_first_q <= source_first;
    end
  end

  assign tx_tdata  = tx_data_q;
  assign tx_tkeep  = tx_keep_q;
  assign tx_tlast  = tx_last_q;
  assign tx_tuser  = 1'b0;
  assign tx_tvalid = tx_valid_q & rst_n;
  assign tx_accept = tx_valid_q & tx_tready;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        select;
  logic [31:0] frames_q;
  logic [31:0] read_value;
  logic [5:0]  word_offset;

  assign select      = rb_valid & (rb_addr[15:8] == PAGE);
  assign word_offset = rb_addr[7:2];

  always_comb begin
    read_value = 32'd0;
    case (word_offset)
      6'h00: read_value = frames_q;
      6'h01: read_value = LATENCY;
      default: begin
        for (int f = 0; f < FLOWS; f++) begin
          if (word_offset == 6'h10 + 6'(f)) begin
            read_value = asym_ns_q[f];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack   <= 1'b0;
      rb_rdata <= 32'd0;
      frames_q <= 32'd0;
      for (int f = 0; f < FLOWS; f++) begin
        asym_ns_q[f] <= 32'd0;
      end
    end else begin
      rb_ack   <= select;
      rb_rdata <= (select && !rb_write) ? read_value : 32'd0;
      if (select && rb_write && word_offset == 6'h00) begin
        frames_q <= 32'd0;
      end else if (tx_accept && tx_last_q) begin
        frames_q <= frames_q + 32'd1;
      end
      for (int f = 0; f < FLOWS; f++) begin
        if (select && rb_write && word_offset == 6'h10 + 6'(f)) begin
          asym_ns_q[f] <= rb_wdata;
        end
      end
    end
  end

endmodule
