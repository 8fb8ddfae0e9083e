// ----------------------------------------------------------------------------
// pdv_parser.sv : rx frame parser, flow match and drop counters
// ----------------------------------------------------------------------------

module pdv_parser #(
  parameter int          FLOWS = 4,
  parameter logic [15:0] BASE  = 16'h1000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  // rx port
  input  logic [31:0] rx_tdata,
  input  logic [3:0]  rx_tkeep,
  input  logic        rx_tlast,
  input  logic        rx_tuser,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  // core time increment
  input  logic [32:0] increment,

  // write stream to the buffer
  output logic        pw_valid,
  output logic [31:0] pw_data,
  output logic        pw_first,
  output logic        pw_last,
  output logic        pw_abort,

  // end of frame
  output logic        pm_valid,
  output logic        pm_error,
  output logic [31:0] pm_word60,
  output logic [31:0] pm_word61,
  output logic [31:0] pm_word62,
  output logic [31:0] pm_word63,
  output logic [2:0]  pm_flow,

  // word stamp event
  output logic        stamp_event,

  // slot allocation result
  input  logic        alloc_valid,
  input  logic        alloc_ok,

  // register bus
  input  logic        rb_valid,
  input  logic        rb_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  input  logic [3:0]  rb_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rb_ack,
  output logic [31:0] rb_rdata
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [1:0]  ENCAP_NONE = 2'd0;
  localparam logic [1:0]  ENCAP_L2   = 2'd1;
  localparam logic [1:0]  ENCAP_IPV4 = 2'd2;
  localparam logic [1:0]  ENCAP_IPV6 = 2'd3;

  localparam logic [15:0] TYPE_VLAN  = 16'h8100;
  localparam logic [15:0] TYPE_PTP   = 16'h88F7;
  localparam logic [15:0] TYPE_IPV4  = 16'h0800;
  localparam logic [15:0] TYPE_IPV6  = 16'h86DD;

  localparam logic [1:0]  OUTCOME_COMMIT   = 2'd0;
  localparam logic [1:0]  OUTCOME_OVERSIZE = 2'd1;
  localparam logic [1:0]  OUTCOME_ERROR    = 2'd2;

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
  // Stage 0: rx input register
  // --------------------------------------------------------------------------

  logic        ready_q;
  logic        synced_q;
  logic        in_frame_q;
  logic        accept;

  logic        word_valid_q;
  logic        word_first_q;
  logic        word_last_q;
  logic        word_user_q;
  logic [31:0] word_data_q;
  logic [3:0]  word_keep_q;
  logic [63:0] first_stamp_q;

  assign rx_tready = ready_q;

  // Words are taken only after an idle cycle has been seen since reset, so a
  // frame cut by the reset is never forwarded.
  assign accept = rx_tvalid & ready_q & synced_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      synced_q     <= 1'b0;
      in_frame_q   <= 1'b0;
      word_valid_q <= 1'b0;
      word_first_q <= 1'b0;
    end else begin
      ready_q      <= 1'b1;
      synced_q     <= synced_q | ~rx_tvalid;
      word_valid_q <= accept;
      word_first_q <= accept & ~in_frame_q;
      if (accept) begin
        in_frame_q <= ~rx_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_data_q <= rx_tdata;
    word_keep_q <= rx_tkeep;
    word_last_q <= rx_tlast;
    word_user_q <= rx_tuser;
  end

  // first word stamp
  always_ff @(posedge clk) begin
    if (accept && !in_frame_q) begin
      first_stamp_q <= now;
    end
  end

  // The delay generator takes the stamp of every word on this event, from
  // its own register of the core time. The event is not reset, so a word
  // taken in the cycle before a core reset still updates that stamp.
  always_ff @(posedge clk) begin
    stamp_event <= accept;
  end

  // --------------------------------------------------------------------------
  // Stage 1: word position
  // --------------------------------------------------------------------------

  // Byte h of the L3 header always sits in lane 2, with or without a VLAN
  // tag, so every field is found by a word index that skips the tag word.
  logic [5:0]  count_q;
  logic [5:0]  relative_count_q;
  logic [5:0]  index;
  logic [5:0]  relative;
  logic        vlan_q;
  logic [1:0]  encap_q;
  logic        vlan_tag;
  logic [15:0] ethertype;
  logic [7:0]  lane0;
  logic [7:0]  lane1;
  logic [7:0]  lane2;
  logic [7:0]  lane3;
  logic        keep_full;

  assign lane0     = word_data_q[7:0];
  assign lane1     = word_data_q[15:8];
  assign lane2     = word_data_q[23:16];
  assign lane3     = word_data_q[31:24];
  assign ethertype = {lane0, lane1};
  assign keep_full = &word_keep_q;

  assign index    = word_first_q ? 6'd0 : count_q;
  assign relative = word_first_q ? 6'd0 : relative_count_q;
  assign vlan_tag = (relative == 6'd3) && (ethertype == TYPE_VLAN) && !vlan_q;

  // PTP header start
  logic [5:0] ptp_start;
  logic [5:0] ptp_phase;

  always_comb begin
    case (encap_q)
      ENCAP_L2:   ptp_start = 6'd3;
      ENCAP_IPV4: ptp_start = 6'd10;
      ENCAP_IPV6: ptp_start = 6'd15;
      default:    ptp_start = 6'd63;
    endcase
  end

  assign ptp_phase = relative - ptp_start;

  // --------------------------------------------------------------------------
  // Stage 1: header checks and field capture
  // --------------------------------------------------------------------------

  logic        dropped_q;
  logic        user_q;
  logic        candidate_q;
  logic        long_enough_q;
  logic        checksum_nonzero_q;
  logic [3:0]  message_type_q;
  logic [7:0]  domain_q;
  logic [63:0] correction_q;
  logic        oversize_word;
  logic        candidate_fail;
  logic        long_enough_now;
  logic [15:0] udp_port;
  logic        udp_port_ok;

  assign oversize_word   = (index == 6'd60);
  assign udp_port        = {lane0, lane1};
  assign udp_port_ok     = (udp_port == 16'd319) || (udp_port == 16'd320);
  assign long_enough_now = long_enough_q | ((ptp_phase == 6'd9) & keep_full);

  always_comb begin
    candidate_fail = 1'b0;
    case (encap_q)
      ENCAP_IPV4: begin
        if (relative == 6'd5) begin
          candidate_fail = (({lane0, lane1} & 16'h3FFF) != 16'd0) || (lane3 != 8'd17);
        end
        if (relative == 6'd9) begin
          candidate_fail = !udp_port_ok;
        end
      end
      ENCAP_IPV6: begin
        if (relative == 6'd5) begin
          candidate_fail = (lane0 != 8'd17);
        end
        if (relative == 6'd14) begin
          candidate_fail = !udp_port_ok;
        end
      end
      default: candidate_fail = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q          <= 6'd0;
      relative_count_q <= 6'd0;
      vlan_q           <= 1'b0;
      encap_q          <= ENCAP_NONE;
      dropped_q        <= 1'b0;
      user_q           <= 1'b0;
      candidate_q      <= 1'b0;
      long_enough_q    <= 1'b0;
    end else if (word_valid_q) begin
      if (word_first_q) begin
        vlan_q        <= 1'b0;
        encap_q       <= ENCAP_NONE;
        dropped_q     <= 1'b0;
        user_q        <= word_user_q;
        candidate_q   <= 1'b0;
        long_enough_q <= 1'b0;
      end else begin
        user_q        <= user_q | word_user_q;
        long_enough_q <= long_enough_now;
        if (vlan_tag) begin
          vlan_q <= 1'b1;
        end else if (relative == 6'd3) begin
          case (ethertype)
            TYPE_PTP:  encap_q <= ENCAP_L2;
            TYPE_IPV4: encap_q <= ENCAP_IPV4;
            TYPE_IPV6: encap_q <= ENCAP_IPV6;
            default:   encap_q <= ENCAP_NONE;
          endcase
          candidate_q <= (ethertype == TYPE_PTP) || (ethertype == TYPE_IPV6) ||
                         ((ethertype == TYPE_IPV4) && (lane2 == 8'h45));
        end else if (candidate_fail) begin
          candidate_q <= 1'b0;
        end
        if (oversize_word) begin
          dropped_q <= 1'b1;
        end
      end
      if (!dropped_q || word_first_q) begin
        count_q          <= index + 6'd1;
        relative_count_q <= vlan_tag ? relative : relative + 6'd1;
      end
    end
  end

  // PTP fields, captured at fixed lanes
  always_ff @(posedge clk) begin
    if (word_valid_q) begin
      if (relative == 6'd3 || ptp_phase == 6'd0) begin
        message_type_q <= lane2[3:0];
      end
      if (ptp_phase == 6'd1) begin
        domain_q <= lane2;
      end
      if (ptp_phase == 6'd2) begin
        correction_q[63:48] <= {lane2, lane3};
      end
      if (ptp_phase == 6'd3) begin
        correction_q[47:16] <= {lane0, lane1, lane2, lane3};
      end
      if (ptp_phase == 6'd4) begin
        correction_q[15:0] <= {lane0, lane1};
      end
      if (encap_q == ENCAP_IPV4 && relative == 6'd10) begin
        checksum_nonzero_q <= ({lane0, lane1} != 16'd0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: correctionField sum and stored value
  // --------------------------------------------------------------------------

  // These run every cycle from the captured correctionField. A PTP frame ends
  // at least five words after its correctionField, so both results have
  // settled when its last word is taken.
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  logic [15:0] sum_high_q;
  logic [15:0] sum_low_q;
  logic [15:0] correction_sum_q;
  logic [31:0] stored_low_q;
  logic        stored_borrow_q;
  logic [31:0] stored_high_q;
  logic [32:0] low_difference;

  assign low_difference = {1'b0, correction_q[31:0]} - {1'b0, first_stamp_q[31:0]};

  always_ff @(posedge clk) begin
    sum_high_q       <= ones_add(correction_q[63:48], correction_q[47:32]);
    sum_low_q        <= ones_add(correction_q[31:16], correction_q[15:0]);
    correction_sum_q <= ones_add(sum_high_q, sum_low_q);
    stored_low_q     <= low_difference[31:0];
    stored_borrow_q  <= low_difference[32];
    stored_high_q    <= correction_q[63:32] - first_stamp_q[63:32] - {31'd0, stored_borrow_q};
  end

  // --------------------------------------------------------------------------
  // Stage 1: flow match
  // --------------------------------------------------------------------------

  logic        rule_enable_q  [1:FLOWS-1];
  logic [2:0]  rule_encap_q   [1:FLOWS-1];
  logic        rule_check_q   [1:FLOWS-1];
  logic [7:0]  rule_domain_q  [1:FLOWS-1];
  logic [15:0] rule_types_q   [1:FLOWS-1];
  logic [2:0]  encap_bit;
  logic [15:0] type_bit;
  logic [2:0]  match_flow;
  logic [2:0]  match_flow_q;

  assign encap_bit = {encap_q == ENCAP_IPV6, encap_q == ENCAP_IPV4, encap_q == ENCAP_L2};
  assign type_bit  = 16'd1 << message_type_q;

  always_comb begin
    match_flow = 3'd0;
    for (int f = FLOWS - 1; f >= 1; f--) begin
      if (rule_enable_q[f] &&
          ((rule_encap_q[f] & encap_bit) != 3'd0) &&
          ((rule_types_q[f] & type_bit) != 16'd0) &&
          (!rule_check_q[f] || rule_domain_q[f] == domain_q)) begin
        match_flow = 3'(f);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_flow_q <= 3'd0;
    end else begin
      match_flow_q <= match_flow;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: end of frame
  // --------------------------------------------------------------------------

  logic       is_ptp;
  logic       is_event;
  logic       patch;
  logic [7:0] length;
  logic [2:0] keep_count;
  logic       runt;
  logic       frame_error;
  logic [6:0] correction_offset;
  logic [6:0] checksum_offset;

  assign keep_count  = 3'(word_keep_q[0]) + 3'(word_keep_q[1]) + 3'(word_keep_q[2]) + 3'(word_keep_q[3]);
  assign length      = {index, 2'b00} + {5'd0, keep_count};
  assign runt        = (length < 8'd64);
  assign frame_error = user_q | word_user_q | runt;

  // A frame counts as PTP only when its whole 34-byte PTP header lies before
  // the FCS, so a truncated header is never rewritten.
  assign is_ptp   = candidate_q & long_enough_now;
  assign is_event = is_ptp & (message_type_q[3:2] == 2'b00);
  assign patch    = is_event & ((encap_q == ENCAP_IPV6) | ((encap_q == ENCAP_IPV4) & checksum_nonzero_q));

  always_comb begin
    case (encap_q)
      ENCAP_L2:   correction_offset = 7'd22;
      ENCAP_IPV4: correction_offset = 7'd50;
      default:    correction_offset = 7'd70;
    endcase
    case (encap_q)
      ENCAP_IPV4: checksum_offset = 7'd40;
      ENCAP_IPV6: checksum_offset = 7'd60;
      default:    checksum_offset = 7'd0;
    endcase
    if (!is_ptp) begin
      correction_offset = 7'd0;
      checksum_offset   = 7'd0;
    end else if (vlan_q) begin
      correction_offset = correction_offset + 7'd4;
      if (encap_q != ENCAP_L2) begin
        checksum_offset = checksum_offset + 7'd4;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: output register
  // --------------------------------------------------------------------------

  logic word_taken;
  logic frame_end;
  logic frame_abort;

  assign word_taken  = word_valid_q & (word_first_q | ~dropped_q);
  assign frame_abort = word_taken & oversize_word;
  assign frame_end   = word_taken & ~oversize_word & word_last_q;

  // The buffer takes the word flags onto its SRAM port 0 inputs, so they
  // reset only on an edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pw_valid <= 1'b0;
      pw_first <= 1'b0;
    end else begin
      pw_valid <= word_taken & ~oversize_word;
      pw_first <= word_first_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_last  <= 1'b0;
      pw_abort <= 1'b0;
      pm_valid <= 1'b0;
      pm_error <= 1'b0;
    end else begin
      pw_last  <= word_last_q;
      pw_abort <= frame_abort;
      pm_valid <= frame_end;
      pm_error <= frame_error;
    end
  end

  logic [7:0] length_q;
  logic [6:1] correction_offset_q;
  logic [6:2] checksum_offset_q;
  logic       event_q;
  logic       patch_q;

  always_ff @(posedge clk) begin
    pw_data <= word_data_q;
    if (frame_end) begin
      pm_word60           <= stored_low_q;
      pm_word61           <= stored_high_q;
      pm_word62[15:0]     <= correction_sum_q;
      length_q            <= length;
      correction_offset_q <= correction_offset[6:1];
      checksum_offset_q   <= checksum_offset[6:2];
    end
  end

  // metadata for SRAM port 0, so reset only on an edge
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pm_flow <= 3'd0;
      event_q <= 1'b0;
      patch_q <= 1'b0;
    end else if (frame_end) begin
      pm_flow <= is_ptp ? match_flow_q : 3'd0;
      event_q <= is_event;
      patch_q <= patch;
    end
  end

  assign pm_word62[31:16] = {8'd0, length_q};
  assign pm_word63        = {10'd0, patch_q, event_q, 1'b0, pm_flow, 1'b0, checksum_offset_q, 2'd0, 1'b0, correction_offset_q, 1'b0};

  // --------------------------------------------------------------------------
  // Frame outcome and slot result
  // --------------------------------------------------------------------------

  // A frame is counted once, by its first drop reason. A frame that found no
  // slot is counted by the buffer alone, and the slot result of a short runt
  // can arrive after its last word, so the outcome waits for it.
  logic       alloc_valid_q;
  logic       alloc_ok_q;
  logic       slot_known_q;
  logic       slot_ok_q;
  logic       outcome_pending_q;
  logic [1:0] outcome_q;
  logic       slot_known;
  logic       slot_ok;
  logic       count_frame;
  logic       count_oversize;
  logic       count_error;

  assign slot_known = slot_known_q | alloc_valid_q;
  assign slot_ok    = alloc_valid_q ? alloc_ok_q : slot_ok_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid_q     <= 1'b0;
      alloc_ok_q        <= 1'b0;
      slot_known_q      <= 1'b0;
      slot_ok_q         <= 1'b0;
      outcome_pending_q <= 1'b0;
      outcome_q         <= OUTCOME_COMMIT;
    end else begin
      alloc_valid_q <= alloc_valid;
      alloc_ok_q    <= alloc_ok;
      if (pw_first) begin
        slot_known_q <= 1'b0;
      end else if (alloc_valid_q) begin
        slot_known_q <= 1'b1;
        slot_ok_q    <= alloc_ok_q;
      end
      if (pm_valid) begin
        outcome_pending_q <= 1'b1;
        outcome_q         <= pm_error ? OUTCOME_ERROR : OUTCOME_COMMIT;
      end else if (pw_abort) begin
        outcome_pending_q <= 1'b1;
        outcome_q         <= OUTCOME_OVERSIZE;
      end else if (slot_known) begin
        outcome_pending_q <= 1'b0;
      end
    end
  end

  assign count_frame    = outcome_pending_q & slot_known & slot_ok & (outcome_q == OUTCOME_COMMIT);
  assign count_oversize = outcome_pending_q & slot_known & slot_ok & (outcome_q == OUTCOME_OVERSIZE);
  assign count_error    = outcome_pending_q & slot_known & slot_ok & (outcome_q == OUTCOME_ERROR);

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------

  logic        request_q;
  logic        request_write_q;
  logic [7:2]  request_offset_q;
  logic [23:0] request_data_q;
  logic [31:0] frames_q;
  logic [31:0] drop_oversize_q;
  logic [31:0] drop_error_q;
  logic [31:0] read_value;
  logic [2:0]  rule_flow;

  assign rule_flow = request_offset_q[5:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= rb_valid && (rb_addr[15:8] == BASE[15:8]);
    end
  end

  always_ff @(posedge clk) begin
    request_write_q  <= rb_write;
    request_offset_q <= rb_addr[7:2];
    request_data_q   <= rb_wdata[23:0];
  end

  always_comb begin
    read_value = 32'd0;
    case (request_offset_q[7:2])
      6'h00: read_value = frames_q;
      6'h01: read_value = drop_oversize_q;
      6'h02: read_value = drop_error_q;
      default: begin
        for (int f = 1; f < FLOWS; f++) begin
          if (request_offset_q[7:6] == 2'b01 && rule_flow == 3'(f)) begin
            if (request_offset_q[2]) begin
              read_value = {16'd0, rule_types_q[f]};
            end else begin
              read_value = {8'd0, rule_domain_q[f], 7'd0, rule_check_q[f], 4'd0, rule_encap_q[f], rule_enable_q[f]};
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack   <= 1'b0;
      rb_rdata <= 32'd0;
    end else begin
      rb_ack   <= request_q;
      rb_rdata <= request_q ? read_value : 32'd0;
    end
  end

  // counters, cleared by any write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_q        <= 32'd0;
      drop_oversize_q <= 32'd0;
      drop_error_q    <= 32'd0;
    end else begin
      if (request_q && request_write_q && request_offset_q[7:2] == 6'h00) begin
        frames_q <= 32'd0;
      end else if (count_frame) begin
        frames_q <= frames_q + 32'd1;
      end
      if (request_q && request_write_q && request_offset_q[7:2] == 6'h01) begin
        drop_oversize_q <= 32'd0;
      end else if (count_oversize) begin
        drop_oversize_q <= drop_oversize_q + 32'd1;
      end
      if (request_q && request_write_q && request_offset_q[7:2] == 6'h02) begin
        drop_error_q <= 32'd0;
      end else if (count_error) begin
        drop_error_q <= drop_error_q + 32'd1;
      end
    end
  end

  // flow rules
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 1; f < FLOWS; f++) begin
        rule_enable_q[f] <= 1'b0;
        rule_encap_q[f]  <= 3'd0;
        rule_check_q[f]  <= 1'b0;
        rule_domain_q[f] <= 8'd0;
        rule_types_q[f]  <= 16'd0;
      end
    end else if (request_q && request_write_q && request_offset_q[7:6] == 2'b01) begin
      for (int f = 1; f < FLOWS; f++) begin
        if (rule_flow == 3'(f)) begin
          if (request_offset_q[2]) begin
            rule_types_q[f] <= request_data_q[15:0];
          end else begin
            rule_enable_q[f] <= request_data_q[0];
            rule_encap_q[f]  <= request_data_q[3:1];
            rule_check_q[f]  <= request_data_q[8];
            rule_domain_q[f] <= request_data_q[23:16];
          end
        end
      end
    end
  end

endmodule
