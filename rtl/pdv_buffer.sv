// ----------------------------------------------------------------------------
// pdv_buffer.sv : slot buffer with allocator and sequencers
// ----------------------------------------------------------------------------

module pdv_buffer #(
  parameter logic [15:0] BASE = 16'h1000
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  // write stream from the parser
  input  logic        pw_valid,
  input  logic [31:0] pw_data,
  input  logic        pw_first,
  input  logic        pw_abort,
  input  logic        pm_valid,
  input  logic        pm_error,
  input  logic [31:0] pm_word60,
  input  logic [31:0] pm_word61,
  input  logic [31:0] pm_word62,
  input  logic [31:0] pm_word63,

  // slot allocation result
  output logic        alloc_valid,
  output logic        alloc_ok,
  output logic [4:0]  alloc_slot,

  // release from the delay generator
  input  logic        release_valid,
  input  logic [4:0]  release_slot,
  output logic        release_ready,

  // read stream to the rewriter
  output logic        rd_valid,
  output logic        rd_first,
  output logic        rd_meta,
  output logic [1:0]  rd_meta_index,
  output logic [31:0] rd_data,
  input  logic        tx_accept,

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

  localparam int         SLOTS       = 24;
  localparam logic [5:0] META_WORD   = 6'd60;
  localparam logic [2:0] OUTSTANDING = 3'd4;
  localparam logic [7:0] PAGE        = BASE[15:8] + 8'h02;

  // --------------------------------------------------------------------------
  // Slot allocator
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] free_q;
  logic [1:0]       previous_bank_q;
  logic [SLOTS-1:0] preferred;
  logic [SLOTS-1:0] candidates;
  logic             slot_found;
  logic [4:0]       slot_chosen;

  always_comb begin
    case (previous_bank_q)
      2'd0:    preferred = free_q & 24'hFFFF00;
      2'd1:    preferred = free_q & 24'hFF00FF;
      2'd2:    preferred = free_q & 24'h00FFFF;
      default: preferred = free_q;
    endcase
  end

  assign candidates = (preferred != '0) ? preferred : free_q;

  // lowest slot number
  always_comb begin
    slot_found  = 1'b0;
    slot_chosen = 5'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (candidates[s]) begin
        slot_found  = 1'b1;
        slot_chosen = 5'(s);
      end
    end
  end

  function automatic logic [1:0] bank_of(input logic [4:0] slot);
    return (slot < 5'd8) ? 2'd0 : ((slot < 5'd16) ? 2'd1 : 2'd2);
  endfunction

  function automatic logic [2:0] bank_select(input logic [4:0] slot);
    return 3'b001 << bank_of(slot);
  endfunction

  // --------------------------------------------------------------------------
  // Write sequencer
  // --------------------------------------------------------------------------

  logic        frame_start;
  logic        frame_open;
  logic [4:0]  frame_slot;
  logic        frame_word;
  logic        frame_commit;
  logic        frame_drop;
  logic        writing_q;
  logic [4:0]  write_slot_q;
  logic [5:0]  write_word_q;
  logic        meta_active_q;
  logic [1:0]  meta_index_q;
  logic [2:0]  write_enable_d;
  logic [8:0]  write_address_d;
  logic [31:0] write_data_d;
  logic [2:0]  write_enable_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [31:0] drop_full_q;

  // A one-word frame ends in the cycle of its first word, so the end of a
  // frame is judged against the slot that is being taken in that cycle too.
  assign frame_start  = pw_valid & pw_first;
  assign frame_open   = frame_start ? slot_found : writing_q;
  assign frame_slot   = frame_start ? slot_chosen : write_slot_q;
  assign frame_word   = pw_valid & ~pw_first & writing_q;
  assign frame_commit = frame_open & pm_valid & ~pm_error;
  assign frame_drop   = frame_open & ((pm_valid & pm_error) | pw_abort);

  // The MAC's gap of at least 4 idle cycles covers the 4 metadata writes, so
  // they never meet the next frame's first word on port 0.
  always_comb begin
    write_enable_d  = 3'b000;
    write_address_d = {write_slot_q[2:0], write_word_q};
    write_data_d    = pw_data;
    if (meta_active_q) begin
      write_enable_d  = bank_select(write_slot_q);
      write_address_d = {write_slot_q[2:0], META_WORD + {4'd0, meta_index_q}};
      case (meta_index_q)
        2'd0:    write_data_d = pm_word60;
        2'd1:    write_data_d = pm_word61;
        2'd2:    write_data_d = pm_word62;
        default: write_data_d = pm_word63;
      endcase
    end else if (frame_start) begin
      write_enable_d  = slot_found ? bank_select(slot_chosen) : 3'b000;
      write_address_d = {slot_chosen[2:0], 6'd0};
    end else if (frame_word) begin
      write_enable_d  = bank_select(write_slot_q);
    end
  end

  // The sequencer drives the SRAM port 0 inputs, so it resets only on an
  // edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      writing_q       <= 1'b0;
      write_slot_q    <= 5'd0;
      write_word_q    <= 6'd0;
      meta_active_q   <= 1'b0;
      meta_index_q    <= 2'd0;
      previous_bank_q <= 2'd3;
      alloc_valid     <= 1'b0;
      alloc_ok        <= 1'b0;
      alloc_slot      <= 5'd0;
    end else begin
      alloc_valid <= frame_start;
      writing_q   <= frame_open & ~frame_commit & ~frame_drop;
      if (frame_start) begin
        alloc_ok     <= slot_found;
        alloc_slot   <= slot_chosen;
        write_slot_q <= slot_chosen;
        write_word_q <= 6'd1;
        if (slot_found) begin
          previous_bank_q <= bank_of(slot_chosen);
        end
      end else if (frame_word) begin
        write_word_q <= write_word_q + 6'd1;
      end
      if (frame_commit) begin
        meta_active_q <= 1'b1;
        meta_index_q  <= 2'd0;
      end else if (meta_active_q) begin
        meta_active_q <= (meta_index_q != 2'd3);
        meta_index_q  <= meta_index_q + 2'd1;
      end
    end
  end

  // SRAM port 0 inputs
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_enable_q <= 3'b000;
    end else begin
      write_enable_q <= write_enable_d;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address_d;
    write_data_q    <= write_data_d;
  end

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------

  logic        transfer;
  logic        busy_q;
  logic        meta_phase_q;
  logic [1:0]  meta_next_q;
  logic [5:0]  word_next_q;
  logic [5:0]  last_word_q;
  logic [4:0]  read_slot_q;
  logic [2:0]  outstanding_q;
  logic        credit;
  logic        issue_word;
  logic        issue_last;
  logic        busy_d;

  // issue register, the SRAM port 1 inputs
  logic [2:0]  issue_enable_q;
  logic [8:0]  issue_address_q;
  logic        issue_frame_q;
  logic        issue_first_q;
  logic        issue_meta_q;
  logic [1:0]  issue_meta_index_q;

  // access in the SRAM
  logic        flight_frame_q;
  logic        flight_first_q;
  logic        flight_meta_q;
  logic [1:0]  flight_meta_index_q;
  logic [2:0]  flight_bank_q;

  // read register stage
  logic [2:0]  read_bank_q;
  logic [31:0] bank_rdata [3];

  assign transfer = release_valid & release_ready;

  // At most OUTSTANDING frame words are between the issue register and the
  // tx port, which is what the rewriter's tx register and skid entries hold.
  assign credit     = (outstanding_q != OUTSTANDING) | tx_accept;
  assign issue_word = busy_q & ~meta_phase_q & credit;
  assign issue_last = issue_word & (word_next_q == last_word_q);
  assign busy_d     = transfer | (busy_q & ~issue_last);

  // The sequencer drives the SRAM port 1 inputs, so it resets only on an
  // edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy_q        <= 1'b0;
      meta_phase_q  <= 1'b0;
      meta_next_q   <= 2'd0;
      word_next_q   <= 6'd0;
      last_word_q   <= 6'd63;
      read_slot_q   <= 5'd0;
      outstanding_q <= 3'd0;
      release_ready <= 1'b0;
    end else begin
      busy_q        <= busy_d;
      release_ready <= ~busy_d;
      outstanding_q <= outstanding_q + {2'd0, issue_word} - {2'd0, tx_accept};
      if (transfer) begin
        read_slot_q  <= release_slot;
        meta_phase_q <= 1'b1;
        meta_next_q  <= 2'd1;
        word_next_q  <= 6'd0;
        last_word_q  <= 6'd63;
      end else if (meta_phase_q) begin
        meta_phase_q <= (meta_next_q != 2'd3);
        meta_next_q  <= meta_next_q + 2'd1;
      end else if (issue_word) begin
        word_next_q <= word_next_q + 6'd1;
      end
      if (rd_meta && rd_meta_index == 2'd2) begin
        last_word_q <= 6'((rd_data[23:16] - 8'd1) >> 2);
      end
    end
  end

  // SRAM port 1 enables
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_enable_q <= 3'b000;
    end else if (transfer) begin
      issue_enable_q <= bank_select(release_slot);
    end else if (meta_phase_q || issue_word) begin
      issue_enable_q <= bank_select(read_slot_q);
    end else begin
      issue_enable_q <= 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      issue_address_q <= {release_slot[2:0], META_WORD};
    end else if (meta_phase_q) begin
      issue_address_q <= {read_slot_q[2:0], META_WORD + {4'd0, meta_next_q}};
    end else begin
      issue_address_q <= {read_slot_q[2:0], word_next_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_frame_q       <= 1'b0;
      issue_first_q       <= 1'b0;
      issue_meta_q        <= 1'b0;
      issue_meta_index_q  <= 2'd0;
      flight_frame_q      <= 1'b0;
      flight_first_q      <= 1'b0;
      flight_meta_q       <= 1'b0;
      flight_meta_index_q <= 2'd0;
      flight_bank_q       <= 3'b000;
      rd_valid            <= 1'b0;
      rd_first            <= 1'b0;
      rd_meta             <= 1'b0;
      rd_meta_index       <= 2'd0;
      read_bank_q         <= 3'b000;
    end else begin
      issue_frame_q       <= issue_word;
      issue_first_q       <= issue_word & (word_next_q == 6'd0);
      issue_meta_q        <= transfer | meta_phase_q;
      issue_meta_index_q  <= transfer ? 2'd0 : meta_next_q;
      flight_frame_q      <= issue_frame_q;
      flight_first_q      <= issue_first_q;
      flight_meta_q       <= issue_meta_q;
      flight_meta_index_q <= issue_meta_index_q;
      flight_bank_q       <= issue_enable_q;
      rd_valid            <= flight_frame_q;
      rd_first            <= flight_first_q;
      rd_meta             <= flight_meta_q;
      rd_meta_index       <= flight_meta_index_q;
      read_bank_q         <= flight_bank_q;
    end
  end

  assign rd_data = ({32{read_bank_q[0]}} & bank_rdata[0]) |
                   ({32{read_bank_q[1]}} & bank_rdata[1]) |
                   ({32{read_bank_q[2]}} & bank_rdata[2]);

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] returned;

  assign taken    = (frame_start & slot_found) ? (SLOTS'(1) << slot_chosen) : '0;
  assign returned = (issue_last ? (SLOTS'(1) << read_slot_q) : '0) |
                    (frame_drop ? (SLOTS'(1) << frame_slot) : '0);

  // chooses the slot and bank of a frame's first word, so reset only on an
  // edge
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      free_q <= '1;
    end else begin
      free_q <= (free_q & ~taken) | returned;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port0_rdata [3];
  /* verilator lint_on UNUSEDSIGNAL */

  pdv_sram_512x32 u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .port0_enable  (write_enable_q[0]),
    .port0_write   (1'b1),
    .port0_mask    (4'hF),
    .port0_address (write_address_q),
    .port0_wdata   (write_data_q),
    .port0_rdata   (port0_rdata[0]),
    .port1_enable  (issue_enable_q[0]),
    .port1_address (issue_address_q),
    .port1_rdata   (bank_rdata[0])
  );

  pdv_sram_512x32 u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .port0_enable  (write_enable_q[1]),
    .port0_write   (1'b1),
    .port0_mask    (4'hF),
    .port0_address (write_address_q),
    .port0_wdata   (write_data_q),
    .port0_rdata   (port0_rdata[1]),
    .port1_enable  (issue_enable_q[1]),
    .port1_address (issue_address_q),
    .port1_rdata   (bank_rdata[1])
  );

  pdv_sram_512x32 u_bank2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .port0_enable  (write_enable_q[2]),
    .port0_write   (1'b1),
    .port0_mask    (4'hF),
    .port0_address (write_address_q),
    .port0_wdata   (write_data_q),
    .port0_rdata   (port0_rdata[2]),
    .port1_enable  (issue_enable_q[2]),
    .port1_address (issue_address_q),
    .port1_rdata   (bank_rdata[2])
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        select;
  logic [4:0]  used;
  logic [31:0] read_value;

  assign select = rb_valid & (rb_addr[15:8] == PAGE);

  function automatic logic [3:0] count8(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  assign used = {1'b0, count8(~free_q[7:0])} + {1'b0, count8(~free_q[15:8])} + {1'b0, count8(~free_q[23:16])};

  always_comb begin
    case (rb_addr[7:2])
      6'h00:   read_value = {27'd0, used};
      6'h01:   read_value = drop_full_q;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack      <= 1'b0;
      rb_rdata    <= 32'd0;
      drop_full_q <= 32'd0;
    end else begin
      rb_ack   <= select;
      rb_rdata <= (select && !rb_write) ? read_value : 32'd0;
      if (select && rb_write && rb_addr[7:2] == 6'h01) begin
        drop_full_q <= 32'd0;
      end else if (frame_start && !slot_found) begin
        drop_full_q <= drop_full_q + 32'd1;
      end
    end
  end

endmodule
