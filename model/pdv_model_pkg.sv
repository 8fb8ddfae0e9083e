// ----------------------------------------------------------------------------
// pdv_model_pkg.sv : reference model of one emulator direction
// ----------------------------------------------------------------------------

package pdv_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int              SLOTS            = 24;
  localparam int              MIN_BYTES        = 64;
  localparam int              MAX_BYTES        = 240;
  localparam int              COMMIT_CYCLES    = 8;
  localparam int              RELEASE_CYCLES   = 9;
  localparam int              LATENCY_CYCLES   = 17;
  localparam int              PROFILE_ENTRIES  = 512;
  localparam longint unsigned RELEASE_OFFSET   = 64'h0000_0000_0060_0000;
  localparam int unsigned     TICK_INCR_RESET  = 32'h000A_0000;
  localparam int unsigned     CYCLE_INCR_RESET = 32'h000C_CCCD;
  localparam int unsigned     PRNG_TAPS        = 32'h8020_0003;

  // clock periods in units of 0.1 ns, for the tick window arithmetic
  localparam int              CORE_PERIOD_DNS  = 128;
  localparam int              TICK_PERIOD_DNS  = 100;

  typedef byte unsigned frame_t[$];

  typedef enum int {
    ENCAP_OTHER = 0,
    ENCAP_L2    = 1,
    ENCAP_IPV4  = 2,
    ENCAP_IPV6  = 3
  } encap_t;

  typedef struct {
    encap_t          encap;
    bit              vlan;
    int              ptp_offset;
    int              cf_offset;
    int              checksum_offset;
    int              message_type;
    int              domain;
    bit              event_message;
    bit              patch_checksum;
    longint unsigned cf;
  } parse_t;

  typedef struct {
    bit [31:0] match;
    bit [31:0] types;
  } flow_rule_t;

  // ==========================================================================
  // Byte access
  // ==========================================================================

  // Bytes past the end of the frame read as zero.
  function automatic int byte_at(frame_t frame, int index);
    if (index < 0 || index >= frame.size()) return 0;
    return int'(frame[index]);
  endfunction

  function automatic int half_at(frame_t frame, int index);
    return (byte_at(frame, index) << 8) | byte_at(frame, index + 1);
  endfunction

  function automatic longint unsigned wide_at(frame_t frame, int index);
    longint unsigned value = 0;
    for (int i = 0; i < 8; i++) value = (value << 8) | longint'(byte_at(frame, index + i));
    return value;
  endfunction

  function automatic frame_t put_wide(frame_t frame, int index, longint unsigned value);
    frame_t result = frame;
    for (int i = 0; i < 8; i++) result[index + i] = byte'(value >> (56 - 8 * i));
    return result;
  endfunction

  // ==========================================================================
  // CRC-32 and frame check sequence
  // ==========================================================================

  function automatic bit [31:0] crc32(frame_t frame, int count);
    /* verilator no_inline_task */
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= 32'(frame[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic frame_t put_fcs(frame_t frame);
    /* verilator no_inline_task */
    frame_t    result = frame;
    int        size   = frame.size();
    bit [31:0] fcs    = crc32(frame, size - 4);
    for (int i = 0; i < 4; i++) result[size - 4 + i] = fcs[8*i +: 8];
    return result;
  endfunction

  function automatic bit fcs_good(frame_t frame);
    /* verilator no_inline_task */
    int        size = frame.size();
    bit [31:0] fcs  = crc32(frame, size - 4);
    for (int i = 0; i < 4; i++) if (frame[size - 4 + i] != fcs[8*i +: 8]) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // One's-complement arithmetic
  // ==========================================================================

  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  function automatic bit [15:0] cf_sum(longint unsigned cf);
    bit [15:0] sum = 16'h0000;
    for (int i = 0; i < 4; i++) sum = ones_add(sum, cf[16*i +: 16]);
    return sum;
  endfunction

  function automatic bit [15:0] checksum_patch(bit [15:0] old_checksum, longint unsigned old_cf,
                                               longint unsigned new_cf);
    /* verilator no_inline_task */
    bit [15:0] result;
    result = ~ones_add(ones_add(~old_checksum, ~cf_sum(old_cf)), cf_sum(new_cf));
    if (result == 16'h0000) result = 16'hFFFF;
    return result;
  endfunction

  // Full UDP checksum over the pseudo-header and datagram, with the checksum
  // field taken as zero. Used to build frames and to cross-check a patch.
  function automatic bit [15:0] udp_checksum(frame_t frame, int l3_offset, bit ipv6);
    /* verilator no_inline_task */
    bit [15:0] sum = 16'h0000;
    int        udp_offset;
    int        udp_length;
    if (ipv6) begin
      udp_offset = l3_offset + 40;
      for (int i = 8; i < 40; i += 2) sum = ones_add(sum, 16'(half_at(frame, l3_offset + i)));
    end else begin
      udp_offset = l3_offset + 20;
      for (int i = 12; i < 20; i += 2) sum = ones_add(sum, 16'(half_at(frame, l3_offset + i)));
    end
    udp_length = half_at(frame, udp_offset + 4);
    sum = ones_add(sum, 16'd17);
    sum = ones_add(sum, 16'(udp_length));
    for (int i = 0; i < udp_length; i += 2) begin
      if (i == 6) continue;
      if (i + 1 < udp_length) sum = ones_add(sum, 16'(half_at(frame, udp_offset + i)));
      else                    sum = ones_add(sum, 16'(byte_at(frame, udp_offset + i) << 8));
    end
    return ~sum;
  endfunction

  function automatic bit [15:0] ipv4_header_checksum(frame_t frame, int l3_offset);
    /* verilator no_inline_task */
    bit [15:0] sum = 16'h0000;
    for (int i = 0; i < 20; i += 2) if (i != 10) sum = ones_add(sum, 16'(half_at(frame, l3_offset + i)));
    return ~sum;
  endfunction

  // ==========================================================================
  // Parser and flow match
  // ==========================================================================

  function automatic parse_t parse_frame(frame_t frame);
    /* verilator no_inline_task */
    parse_t parse;
    int     ethertype = half_at(frame, 12);
    int     h         = 14;
    int     port;

    parse.encap           = ENCAP_OTHER;
    parse.vlan            = 0;
    parse.ptp_offset      = 0;
    parse.cf_offset       = 0;
    parse.checksum_offset = 0;
    parse.message_type    = 0;
    parse.domain          = 0;
    parse.event_message   = 0;
    parse.patch_checksum  = 0;
    parse.cf              = 0;

    if (ethertype == 16'h8100) begin
      parse.vlan = 1;
      ethertype  = half_at(frame, 16);
      h          = 18;
    end

    // encapsulation
    if (ethertype == 16'h88F7) begin
      parse.encap      = ENCAP_L2;
      parse.ptp_offset = h;
    end else if (ethertype == 16'h0800) begin
      port = half_at(frame, h + 22);
      if (byte_at(frame, h) == 8'h45 && byte_at(frame, h + 9) == 17
          && (half_at(frame, h + 6) & 16'h3FFF) == 0 && (port == 319 || port == 320)) begin
        parse.encap           = ENCAP_IPV4;
        parse.ptp_offset      = h + 28;
        parse.checksum_offset = h + 26;
        parse.patch_checksum  = half_at(frame, h + 26) != 0;
      end
    end else if (ethertype == 16'h86DD) begin
      port = half_at(frame, h + 42);
      if (byte_at(frame, h + 6) == 17 && (port == 319 || port == 320)) begin
        parse.encap           = ENCAP_IPV6;
        parse.ptp_offset      = h + 48;
        parse.checksum_offset = h + 46;
        parse.patch_checksum  = 1;
      end
    end

    // a PTP frame carries its whole 34-byte common header ahead of the FCS
    if (parse.encap != ENCAP_OTHER && parse.ptp_offset + 34 > frame.size() - 4) begin
      parse.encap           = ENCAP_OTHER;
      parse.checksum_offset = 0;
      parse.patch_checksum  = 0;
    end

    // PTP header fields
    if (parse.encap != ENCAP_OTHER) begin
      parse.message_type  = byte_at(frame, parse.ptp_offset) & 4'hF;
      parse.domain        = byte_at(frame, parse.ptp_offset + 4);
      parse.cf_offset     = parse.ptp_offset + 8;
      parse.cf            = wide_at(frame, parse.cf_offset);
      parse.event_message = parse.message_type <= 3;
    end
    if (!parse.event_message) parse.patch_checksum = 0;
    return parse;
  endfunction

  function automatic int match_flow(parse_t parse, flow_rule_t rules[8], int flows);
    /* verilator no_inline_task */
    int encap_bit;
    if (parse.encap == ENCAP_OTHER) return 0;
    encap_bit = int'(parse.encap);
    for (int f = 1; f < flows; f++) begin
      if (!rules[f].match[0])                                              continue;
      if (!rules[f].match[encap_bit])                                      continue;
      if (!rules[f].types[parse.message_type])                             continue;
      if (rules[f].match[8] && int'(rules[f].match[23:16]) != parse.domain) continue;
      return f;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Rewriter
  // ==========================================================================

  function automatic longint unsigned new_correction(longint unsigned old_cf, longint unsigned residence,
                                                     int asymmetry_ns);
    longint signed asymmetry = longint'(asymmetry_ns);
    return old_cf + residence + longint'(asymmetry <<< 16);
  endfunction

  // The frame as it must leave, given the correctionField that it carries.
  function automatic frame_t rewrite_frame(frame_t frame, parse_t parse, longint unsigned new_cf);
    /* verilator no_inline_task */
    frame_t    result = frame;
    bit [15:0] checksum;
    if (parse.encap != ENCAP_OTHER && parse.event_message) begin
      result = put_wide(result, parse.cf_offset, new_cf);
      if (parse.patch_checksum) begin
        checksum = checksum_patch(16'(half_at(frame, parse.checksum_offset)), parse.cf, new_cf);
        result[parse.checksum_offset]     = checksum[15:8];
        result[parse.checksum_offset + 1] = checksum[7:0];
      end
    end
    return put_fcs(result);
  endfunction

  // ==========================================================================
  // Delay generator
  // ==========================================================================

  function automatic bit [31:0] prng_step(bit [31:0] state);
    return (state >> 1) ^ (state[0] ? PRNG_TAPS : 32'h0);
  endfunction

  class pdv_delay_model;
    int unsigned profile  [PROFILE_ENTRIES];
    bit          known    [PROFILE_ENTRIES];
    bit          used_unknown;
    bit [31:0]   mode     [8];
    bit [31:0]   base     [8];
    bit [31:0]   length   [8];
    bit [31:0]   state    [8];
    int unsigned position [8];

    function new();
      for (int i = 0; i < PROFILE_ENTRIES; i++) begin
        profile[i] = 0;
        known[i]   = 0;
      end
      used_unknown = 0;
      reset();
    endfunction

    // register state after a core reset; the profile SRAM keeps its contents
    function void reset();
      for (int f = 0; f < 8; f++) begin
        mode[f]     = 0;
        base[f]     = 0;
        length[f]   = 0;
        state[f]    = 1;
        position[f] = 0;
      end
    endfunction

    function void write_mode(int flow, bit [31:0] value);
      mode[flow]     = value;
      position[flow] = 0;
    endfunction

    function void write_seed(int flow, bit [31:0] value);
      state[flow] = (value == 0) ? 32'd1 : value;
    endfunction

    function void write_profile(int entry, bit [31:0] value, bit [3:0] strobe);
      bit [31:0] word = profile[entry];
      for (int lane = 0; lane < 4; lane++) if (strobe[lane]) word[8*lane +: 8] = value[8*lane +: 8];
      profile[entry] = word;
      known[entry]   = 1;
    endfunction

    function int unsigned effective_length(int flow);
      int unsigned value = length[flow][9:0];
      if (value == 0)   return 1;
      if (value > 512)  return 512;
      return value;
    endfunction

    function int unsigned table_bits(int flow);
      return (mode[flow][7:4] > 9) ? 9 : mode[flow][7:4];
    endfunction

    function int unsigned span(int flow);
      case (mode[flow][1:0])
        2'd1:    return effective_length(flow);
        2'd2:    return 32'd1 << table_bits(flow);
        default: return 0;
      endcase
    endfunction

    function int unsigned smallest_delay(int flow);
      int unsigned value = 32'hFFFF_FFFF;
      if (flow == 0 || span(flow) == 0) return 0;
      for (int i = 0; i < span(flow); i++) begin
        int entry = (base[flow][8:0] + i) % PROFILE_ENTRIES;
        if (!known[entry]) return 0;
        if (profile[entry] < value) value = profile[entry];
      end
      return value;
    endfunction

    function int unsigned largest_delay(int flow);
      int unsigned value = 0;
      if (flow == 0 || span(flow) == 0) return 0;
      for (int i = 0; i < span(flow); i++) begin
        int entry = (base[flow][8:0] + i) % PROFILE_ENTRIES;
        if (!known[entry]) return 32'hFFFF_FFFF;
        if (profile[entry] > value) value = profile[entry];
      end
      return value;
    endfunction

    // delay in ns of the next committed frame of a flow; steps the flow
    function int unsigned next_delay(int flow);
      int unsigned entry;
      int unsigned k = table_bits(flow);
      if (flow == 0) return 0;
      case (mode[flow][1:0])
        2'd1: begin
          entry          = (base[flow][8:0] + position[flow]) % PROFILE_ENTRIES;
          position[flow] = (position[flow] + 1) % effective_length(flow);
        end
        2'd2: begin
          state[flow] = prng_step(state[flow]);
          entry       = (base[flow][8:0] + (state[flow] & ((32'd1 << k) - 1))) % PROFILE_ENTRIES;
        end
        default: return 0;
      endcase
      if (!known[entry]) used_unknown = 1;
      return profile[entry];
    endfunction
  endclass

  // ==========================================================================
  // Timing windows
  // ==========================================================================

  // Ticks of ts_clk that a time base window of the given number of core
  // cycles can hold: the floor or the ceiling of its length over one tick.
  function automatic void ticks_in_window(int cycles, output int low, output int high);
    longint length = longint'(cycles) * CORE_PERIOD_DNS;
    low  = int'(length / TICK_PERIOD_DNS);
    high = int'((length + TICK_PERIOD_DNS - 1) / TICK_PERIOD_DNS);
  endfunction

  // Earliest and latest cycle, counted from the last rx word, at which a
  // committed frame can become eligible for release while ts_clk runs at
  // its nominal rate and the time base has its reset increments.
  function automatic void eligible_window(int unsigned delay_ns, output int earliest, output int latest);
    longint unsigned target = (longint'(delay_ns) << 16) + RELEASE_OFFSET;
    longint unsigned need   = (target + TICK_INCR_RESET - 1) / TICK_INCR_RESET;
    longint          first  = longint'(need - 1) * TICK_PERIOD_DNS / CORE_PERIOD_DNS + 1;
    longint          last   = (longint'(need) * TICK_PERIOD_DNS + CORE_PERIOD_DNS - 1) / CORE_PERIOD_DNS;
    earliest = (first < COMMIT_CYCLES) ? COMMIT_CYCLES : int'(first);
    latest   = (last  < COMMIT_CYCLES) ? COMMIT_CYCLES : int'(last);
  endfunction

  // ==========================================================================
  // Release compare
  // ==========================================================================

  // release target of a committed frame, modulo 2^64
  function automatic longint unsigned release_target(longint unsigned last_stamp, int unsigned delay_ns);
    return last_stamp + (longint'(delay_ns) << 16) + RELEASE_OFFSET;
  endfunction

  // The head frame of a flow is eligible once now - T, taken modulo 2^64 as
  // a signed value, is not negative. Release 1.0 compared now >= T unsigned,
  // which fails across the wrap of now.
  function automatic bit target_reached(longint unsigned now, longint unsigned target);
    longint signed since = longint'(now - target);
    return since >= 0;
  endfunction

endpackage
