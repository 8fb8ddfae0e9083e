// ----------------------------------------------------------------------------
// pdv_frame_pkg.sv : test frame builder for the emulator testbench
// ----------------------------------------------------------------------------

package pdv_frame_pkg;

  import pdv_model_pkg::*;

  // ==========================================================================
  // Frame description
  // ==========================================================================

  typedef enum int {
    KIND_PTP_L2    = 0,
    KIND_PTP_IPV4  = 1,
    KIND_PTP_IPV6  = 2,
    KIND_ARP       = 3,
    KIND_IPV4_TCP  = 4,
    KIND_IPV4_UDP  = 5,
    KIND_IPV4_OPTS = 6,
    KIND_IPV4_FRAG = 7,
    KIND_IPV6_TCP  = 8,
    KIND_IPV6_UDP  = 9,
    KIND_DOUBLE_VLAN = 10
  } kind_t;

  typedef struct {
    kind_t           kind;
    bit              vlan;
    int              length;
    int              message_type;
    int              domain;
    longint unsigned cf;
    int              udp_port;
    bit              zero_checksum;
    bit              bad_fcs;
    int unsigned     serial;
  } frame_spec_t;

  function automatic frame_spec_t default_spec(kind_t kind, bit vlan, int length, int unsigned serial);
    frame_spec_t spec;
    spec.kind          = kind;
    spec.vlan          = vlan;
    spec.length        = length;
    spec.message_type  = 0;
    spec.domain        = 0;
    spec.cf            = 0;
    spec.udp_port      = 319;
    spec.zero_checksum = 0;
    spec.bad_fcs       = 0;
    spec.serial        = serial;
    return spec;
  endfunction

  // shortest frame that holds the whole PTP common header ahead of the FCS
  function automatic int min_length(kind_t kind, bit vlan);
    int h = vlan ? 18 : 14;
    case (kind)
      KIND_PTP_L2:   return (h + 38 > MIN_BYTES) ? h + 38 : MIN_BYTES;
      KIND_PTP_IPV4: return h + 28 + 38;
      KIND_PTP_IPV6: return h + 48 + 38;
      default:       return MIN_BYTES;
    endcase
  endfunction

  function automatic frame_t put_half(frame_t frame, int index, int value);
    frame_t result = frame;
    result[index]     = byte'(value >> 8);
    result[index + 1] = byte'(value);
    return result;
  endfunction

  // ==========================================================================
  // Builder
  // ==========================================================================

  // The source MAC carries the frame's serial number (bytes 8 to 11), which
  // the rewriter never touches, so a frame on tx is found by it.
  function automatic frame_t build_frame(frame_spec_t spec);
    /* verilator no_inline_task */
    frame_t frame;
    int     h         = (spec.vlan || spec.kind == KIND_DOUBLE_VLAN) ? 18 : 14;
    int     data_end  = spec.length - 4;
    int     ethertype;
    int     udp_at    = -1;
    int     l3_at     = h;
    bit     ipv6      = 0;
    int     ptp_at    = -1;

    for (int i = 0; i < spec.length; i++) frame.push_back(byte'($urandom));

    // Ethernet header
    frame[0] = 8'h01;
    frame[1] = 8'h1B;
    frame[2] = 8'h19;
    frame[3] = 8'h00;
    frame[4] = 8'h00;
    frame[5] = 8'h00;
    frame[6] = 8'h02;
    frame[7] = 8'h00;
    for (int i = 0; i < 4; i++) frame[8 + i] = byte'(spec.serial >> (24 - 8 * i));
    if (h == 18) begin
      frame = put_half(frame, 12, 16'h8100);
      frame = put_half(frame, 14, 16'h2000 | (spec.serial & 12'hFFF));
    end

    case (spec.kind)
      KIND_PTP_L2:                                          ethertype = 16'h88F7;
      KIND_PTP_IPV4, KIND_IPV4_TCP, KIND_IPV4_UDP,
      KIND_IPV4_OPTS, KIND_IPV4_FRAG:                       ethertype = 16'h0800;
      KIND_PTP_IPV6, KIND_IPV6_TCP, KIND_IPV6_UDP:          ethertype = 16'h86DD;
      KIND_ARP:                                             ethertype = 16'h0806;
      KIND_DOUBLE_VLAN:                                     ethertype = 16'h8100;
      default:                                              ethertype = 16'h0800;
    endcase
    frame = put_half(frame, h - 2, ethertype);

    // inner tag of a double-tagged PTP frame
    if (spec.kind == KIND_DOUBLE_VLAN) begin
      frame = put_half(frame, h, 16'h3000);
      frame = put_half(frame, h + 2, 16'h88F7);
      ptp_at = h + 4;
    end

    // IPv4 header
    if (spec.kind inside {KIND_PTP_IPV4, KIND_IPV4_TCP, KIND_IPV4_UDP, KIND_IPV4_OPTS, KIND_IPV4_FRAG}) begin
      int header = (spec.kind == KIND_IPV4_OPTS) ? 24 : 20;
      frame[h]     = (spec.kind == KIND_IPV4_OPTS) ? 8'h46 : 8'h45;
      frame[h + 1] = 8'h00;
      frame        = put_half(frame, h + 2, data_end - h);
      frame        = put_half(frame, h + 6, (spec.kind == KIND_IPV4_FRAG) ? 16'h2000 | (spec.serial & 16'hFF) : 16'h4000);
      frame[h + 8] = 8'd1;
      frame[h + 9] = (spec.kind == KIND_IPV4_TCP) ? 8'd6 : 8'd17;
      frame        = put_half(frame, h + 10, 0);
      frame        = put_half(frame, h + 10, ipv4_header_checksum(frame, h));
      udp_at = h + header;
    end

    // IPv6 header
    if (spec.kind inside {KIND_PTP_IPV6, KIND_IPV6_TCP, KIND_IPV6_UDP}) begin
      ipv6         = 1;
      frame[h]     = 8'h60;
      frame        = put_half(frame, h + 4, data_end - h - 40);
      frame[h + 6] = (spec.kind == KIND_IPV6_TCP) ? 8'd6 : 8'd17;
      frame[h + 7] = 8'd1;
      udp_at       = h + 40;
    end

    // UDP header
    if (spec.kind inside {KIND_PTP_IPV4, KIND_IPV4_UDP, KIND_IPV4_OPTS, KIND_IPV4_FRAG,
                          KIND_PTP_IPV6, KIND_IPV6_UDP}) begin
      frame = put_half(frame, udp_at, spec.udp_port);
      frame = put_half(frame, udp_at + 2,
                       (spec.kind inside {KIND_IPV4_UDP, KIND_IPV6_UDP}) ? 16'd1234 : spec.udp_port);
      frame = put_half(frame, udp_at + 4, data_end - udp_at);
      frame = put_half(frame, udp_at + 6, 0);
      ptp_at = udp_at + 8;
    end
    if (spec.kind == KIND_PTP_L2) ptp_at = h;

    // PTP header, as far as the frame reaches
    if (ptp_at >= 0 && spec.kind != KIND_IPV4_UDP && spec.kind != KIND_IPV6_UDP) begin
      frame[ptp_at]     = byte'(spec.message_type & 4'hF);
      frame[ptp_at + 1] = 8'h02;
      if (ptp_at + 3 < data_end) frame = put_half(frame, ptp_at + 2, 34);
      if (ptp_at + 4 < data_end) frame[ptp_at + 4] = byte'(spec.domain);
      if (ptp_at + 15 < data_end) frame = put_wide(frame, ptp_at + 8, spec.cf);
    end

    // UDP checksum over the finished datagram
    if (udp_at >= 0 && spec.kind != KIND_IPV4_OPTS) begin
      if (spec.zero_checksum && !ipv6) frame = put_half(frame, udp_at + 6, 0);
      else begin
        bit [15:0] checksum = udp_checksum(frame, l3_at, ipv6);
        frame = put_half(frame, udp_at + 6, (checksum == 16'h0000) ? 16'hFFFF : checksum);
      end
    end

    frame = put_fcs(frame);
    if (spec.bad_fcs) frame[spec.length - 1] = frame[spec.length - 1] ^ 8'h5A;
    return frame;
  endfunction

  function automatic int unsigned serial_of(frame_t frame);
    int unsigned serial = 0;
    for (int i = 0; i < 4; i++) serial = (serial << 8) | int'(byte_at(frame, 8 + i));
    return serial;
  endfunction

  // A datagram whose checksum verifies sums to all ones with its checksum in.
  function automatic bit udp_checksum_valid(frame_t frame, parse_t parse);
    /* verilator no_inline_task */
    bit [15:0] computed;
    bit [15:0] carried;
    int        l3_at;
    if (!parse.patch_checksum) return 1;
    l3_at    = parse.vlan ? 18 : 14;
    computed = udp_checksum(frame, l3_at, parse.encap == ENCAP_IPV6);
    carried  = 16'(half_at(frame, parse.checksum_offset));
    return (computed == carried) || (computed == 16'h0000 && carried == 16'hFFFF)
        || (computed == 16'hFFFF && carried == 16'h0000);
  endfunction

endpackage
