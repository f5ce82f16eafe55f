// Header parser and two-byte shift between the FIFO reader and the scanner.
module rde_parser (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  udp_port,
  input  logic         fb_valid,
  input  logic [511:0] fb_data,
  input  logic         fb_sop,
  input  logic         fb_eop,
  input  logic         fb_err,
  input  logic [5:0]   fb_empty,
  input  logic         fb_abort,
  output logic         pb_valid,
  output logic [511:0] pb_data,
  output logic [3:0]   pb_first,
  output logic [3:0]   pb_last,
  output logic         pb_none,
  output logic         pb_end,
  output logic         pb_drop,
  output logic [2:0]   pb_reason,
  output logic         credit_parse
);

  localparam logic [2:0] REASON_MAC_ERR   = 3'd1;
  localparam logic [2:0] REASON_FILTER    = 3'd2;
  localparam logic [2:0] REASON_MALFORMED = 3'd3;
  localparam logic [2:0] REASON_ABORT     = 3'd4;

  // FIRST BEAT, ETHERNET TYPE AND TAGS
  logic [63:0][7:0] in_byte;
  logic [15:0]      type_field [3];  // after 0, 1 and 2 tags
  logic [1:0]       tag_tpid;
  logic [2:0]       tag_ip4;
  logic [2:0]       tag_ip6;

  assign in_byte = fb_data;

  for (genvar t = 0; t < 3; t++) begin : g_type
    assign type_field[t] = {in_byte[12+4*t], in_byte[13+4*t]};
    assign tag_ip4[t]    = type_field[t] == 16'h0800;
    assign tag_ip6[t]    = type_field[t] == 16'h86DD;
  end

  for (genvar t = 0; t < 2; t++) begin : g_tpid
    assign tag_tpid[t] = (type_field[t] == 16'h8100) | (type_field[t] == 16'h88A8);
  end

  // FIRST BEAT, IP FIELDS FOR EACH TAG COUNT
  // The seen flags compare a field's end with the bytes valid in the shifted
  // beat, which matters only in a first beat that is also the last.
  logic [6:0]  avail;
  logic [3:0]  ip_version    [3];
  logic [3:0]  ip_ihl        [3];
  logic [6:0]  ip4_rest_low  [3];  // total length less the header, bits 5:0 and borrow
  logic [9:0]  ip4_rest_high [3];
  logic [9:0]  ip4_rest_less [3];
  logic [15:0] ip6_payload   [3];
  logic [2:0]  ip4_frag;
  logic [2:0]  ip4_proto_bad;
  logic [2:0]  ip6_next_bad;
  logic [2:0]  seen_type;
  logic [2:0]  seen_frag;
  logic [2:0]  seen_proto;
  logic [2:0]  seen_next;

  assign avail = fb_eop ? 7'd66 - 7'(fb_empty) : 7'd66;

  // The header length is subtracted from the low six bits of the total
  // length only. The upper part and its decrement are kept apart until the
  // borrow picks one after the header register, to keep the carry chains short.
  for (genvar v = 0; v < 3; v++) begin : g_ip
    assign ip_version[v]    = in_byte[14+4*v][7:4];
    assign ip_ihl[v]        = in_byte[14+4*v][3:0];
    assign ip4_rest_low[v]  = {1'b0, in_byte[17+4*v][5:0]} - {1'b0, ip_ihl[v], 2'd0};
    assign ip4_rest_high[v] = {in_byte[16+4*v], in_byte[17+4*v][7:6]};
    assign ip4_rest_less[v] = ip4_rest_high[v] - 10'd1;
    assign ip6_payload[v]   = {in_byte[18+4*v], in_byte[19+4*v]};
    assign ip4_frag[v]      = in_byte[20+4*v][5] | (in_byte[20+4*v][4:0] != 5'd0) | (in_byte[21+4*v] != 8'd0);
    assign ip4_proto_bad[v] = in_byte[23+4*v] != 8'd17;
    assign ip6_next_bad[v]  = in_byte[20+4*v] != 8'd17;
    assign seen_type[v]     = avail >= 7'(16 + 4*v);
    assign seen_frag[v]     = avail >= 7'(24 + 4*v);
    assign seen_proto[v]    = avail >= 7'(26 + 4*v);
    assign seen_next[v]     = avail >= 7'(23 + 4*v);
  end

  // FIRST BEAT, UDP PLACEMENT FOR EACH HEADER LAYOUT
  // Dwords are counted in the shifted stream. UDP length, batch header and
  // region start follow the UDP header by one, two and four dwords. The end
  // limit is the UDP length in dwords up to which the region ends in the
  // beat that holds the length field.
  typedef struct packed {
    logic [4:0] udp;
    logic [4:0] len;
    logic [4:0] batch;
    logic [4:0] start;
    logic [3:0] last_base;
    logic [5:0] end_limit;
    logic [5:0] end_full;
  } place_t;

  function automatic place_t place_of(input logic [4:0] udp);
    place_t p;
    p.udp       = udp;
    p.len       = udp + 5'd1;
    p.batch     = udp + 5'd2;
    p.start     = udp + 5'd4;
    p.last_base = udp[3:0] - 4'd1;
    p.end_limit = (p.len[4] ? 6'd32 : 6'd16) - {1'b0, udp};
    p.end_full  = (p.len[4] ? 6'd48 : 6'd32) - {1'b0, udp};
    return p;
  endfunction

  place_t place4 [3];
  place_t place6 [3];

  for (genvar v = 0; v < 3; v++) begin : g_place
    assign place4[v] = place_of(5'd4 + 5'(v) + {1'b0, ip_ihl[v]});
    assign place6[v] = place_of(5'd14 + 5'(v));
  end

  // FIRST BEAT, DECODE
  logic [1:0]  vlan;
  logic        is_ip4;
  logic        is_ip6;
  logic [3:0]  version;
  logic [3:0]  ihl;
  logic        dec_udp_ok;
  logic        dec_filter;
  logic        dec_malformed;
  logic [6:0]  dec_ip_low;
  logic [9:0]  dec_ip_high;
  logic [9:0]  dec_ip_less;
  place_t      dec_place;

  assign vlan = ~tag_tpid[0] ? 2'd0 : ~tag_tpid[1] ? 2'd1 : 2'd2;

  // A third tag leaves a TPID as the type, which is neither IPv4 nor IPv6.
  assign is_ip4  = tag_ip4[vlan];
  assign is_ip6  = tag_ip6[vlan];
  assign version = ip_version[vlan];
  assign ihl     = ip_ihl[vlan];

  assign dec_udp_ok = (is_ip4 & (ihl >= 4'd5)) | is_ip6;

  assign dec_filter = (~is_ip4 & ~is_ip6 & seen_type[vlan])
                    | (is_ip4 & ip4_frag[vlan] & seen_frag[vlan])
                    | (is_ip4 & ip4_proto_bad[vlan] & seen_proto[vlan])
                    | (is_ip6 & ip6_next_bad[vlan] & seen_next[vlan]);

  assign dec_malformed = ~dec_udp_ok
                       | (is_ip4 & (version != 4'd4))
                       | (is_ip6 & (version != 4'd6));

  // IPv6 expects the payload length as it is, with no borrow.
  assign dec_ip_low  = is_ip6 ? {1'b0, ip6_payload[vlan][5:0]} : ip4_rest_low[vlan];
  assign dec_ip_high = is_ip6 ? ip6_payload[vlan][15:6] : ip4_rest_high[vlan];
  assign dec_ip_less = ip4_rest_less[vlan];
  assign dec_place  = is_ip6 ? place6[vlan] : place4[vlan];

  // HEADER REGISTER
  logic        hdr_udp_ok;
  logic        hdr_filter;
  logic        hdr_malformed;
  logic [6:0]  hdr_ip_low;
  logic [9:0]  hdr_ip_high;
  logic [9:0]  hdr_ip_less;
  logic [4:0]  hdr_udp;
  logic [4:0]  hdr_len;
  logic [4:0]  hdr_batch;
  logic [4:0]  hdr_start;
  logic [3:0]  hdr_last_base;
  logic [5:0]  hdr_end_limit;
  logic [5:0]  hdr_end_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_udp_ok    <= 1'b0;
      hdr_filter    <= 1'b0;
      hdr_malformed <= 1'b0;
      hdr_ip_low    <= '0;
      hdr_ip_high   <= '0;
      hdr_ip_less   <= '0;
      hdr_udp       <= '0;
      hdr_len       <= '0;
      hdr_batch     <= '0;
      hdr_start     <= '0;
      hdr_last_base <= '0;
      hdr_end_limit <= '0;
      hdr_end_full  <= '0;
    end else if (fb_valid & fb_sop) begin
      hdr_udp_ok    <= dec_udp_ok;
      hdr_filter    <= dec_filter;
      hdr_malformed <= dec_malformed;
      hdr_ip_low    <= dec_ip_low;
      hdr_ip_high   <= dec_ip_high;
      hdr_ip_less   <= dec_ip_less;
      hdr_udp       <= dec_place.udp;
      hdr_len       <= dec_place.len;
      hdr_batch     <= dec_place.batch;
      hdr_start     <= dec_place.start;
      hdr_last_base <= dec_place.last_base;
      hdr_end_limit <= dec_place.end_limit;
      hdr_end_full  <= dec_place.end_full;
    end
  end

  // STAGE 1 REGISTER AND TWO-BYTE HOLD
  logic         s1_valid;
  logic [495:0] s1_data;       // the top two bytes go to the hold
  logic         s1_eop;
  logic         s1_err;
  logic         s1_abort;
  logic [4:0]   s1_dwords;     // whole dwords of the shifted eop beat
  logic [15:0]  s1_hold;
  logic [1:0]   s1_beat;       // 0, 1, or 2 for any later beat
  logic [15:0]  tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid  <= 1'b0;
      s1_data   <= '0;
      s1_eop    <= 1'b0;
      s1_err    <= 1'b0;
      s1_abort  <= 1'b0;
      s1_dwords <= '0;
    end else begin
      s1_valid  <= fb_valid;
      s1_data   <= fb_data[495:0];
      s1_eop    <= fb_eop;
      s1_err    <= fb_err;
      s1_abort  <= fb_abort;
      s1_dwords <= avail[6:2];
    end
  end

  // Field positions for this beat, from the decode on a first beat and from
  // the header register after it. They are registered as one-hot picks and
  // flags so that the field multiplexers after the register stay shallow.
  logic [1:0]  beat_index;
  logic [4:0]  cur_udp;
  logic [4:0]  cur_len;
  logic [4:0]  cur_batch;
  logic        cur_start_beat;
  logic [15:0] s1_port_pick;
  logic [15:0] s1_len_pick;
  logic [15:0] s1_batch_pick;
  logic        s1_at_port;
  logic        s1_at_len;
  logic        s1_before_len;
  logic        s1_at_batch;
  logic        s1_at_start;
  logic        s1_before_start;

  assign beat_index     = fb_sop ? 2'd0 : (s1_beat == 2'd2) ? 2'd2 : s1_beat + 2'd1;
  assign cur_udp        = fb_sop ? dec_place.udp : hdr_udp;
  assign cur_len        = fb_sop ? dec_place.len : hdr_len;
  assign cur_batch      = fb_sop ? dec_place.batch : hdr_batch;
  assign cur_start_beat = fb_sop ? dec_place.start[4] : hdr_start[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_hold         <= '0;
      s1_beat         <= '0;
      tail            <= '0;
      s1_port_pick    <= '0;
      s1_len_pick     <= '0;
      s1_batch_pick   <= '0;
      s1_at_port      <= 1'b0;
      s1_at_len       <= 1'b0;
      s1_before_len   <= 1'b0;
      s1_at_batch     <= 1'b0;
      s1_at_start     <= 1'b0;
      s1_before_start <= 1'b0;
    end else if (fb_valid) begin
      s1_hold         <= fb_sop ? 16'd0 : tail;
      s1_beat         <= beat_index;
      tail            <= fb_data[511:496];
      s1_port_pick    <= 16'd1 << cur_udp[3:0];
      s1_len_pick     <= 16'd1 << cur_len[3:0];
      s1_batch_pick   <= 16'd1 << cur_batch[3:0];
      s1_at_port      <= beat_index == {1'b0, cur_udp[4]};
      s1_at_len       <= beat_index == {1'b0, cur_len[4]};
      s1_before_len   <= (beat_index == 2'd0) & cur_len[4];
      s1_at_batch     <= beat_index == {1'b0, cur_batch[4]};
      s1_at_start     <= beat_index == {1'b0, cur_start_beat};
      s1_before_start <= (beat_index == 2'd0) & cur_start_beat;
    end
  end

  // SHIFTED BEAT
  logic [511:0]      out_beat;
  logic [15:0][31:0] out_dword;

  assign out_beat  = {s1_data, s1_hold};
  assign out_dword = out_beat;

  // FIELDS AT UDP POSITIONS
  logic [15:0] port_word;
  logic [15:0] len_word;
  logic [23:0] batch_word;
  logic [15:0] udp_dst;
  logic [15:0] udp_len;
  logic [13:0] len_dwords;
  logic [15:0] magic;
  logic [7:0]  batch_version;

  logic [15:0][15:0] port_part;
  logic [15:0][15:0] len_part;
  logic [15:0][23:0] batch_part;

  for (genvar j = 0; j < 16; j++) begin : g_pick
    assign port_part[j]  = out_dword[j][31:16] & {16{s1_port_pick[j]}};
    assign len_part[j]   = out_dword[j][15:0] & {16{s1_len_pick[j]}};
    assign batch_part[j] = out_dword[j][23:0] & {24{s1_batch_pick[j]}};
  end

  always_comb begin
    port_word  = '0;
    len_word   = '0;
    batch_word = '0;
    for (int j = 0; j < 16; j++) begin
      port_word  = port_word | port_part[j];
      len_word   = len_word | len_part[j];
      batch_word = batch_word | batch_part[j];
    end
  end

  assign udp_dst       = {port_word[7:0], port_word[15:8]};
  assign udp_len       = {len_word[7:0], len_word[15:8]};
  assign len_dwords    = udp_len[15:2];
  assign magic         = {batch_word[7:0], batch_word[15:8]};
  assign batch_version = batch_word[23:16];

  // CHECKS OF THIS BEAT
  logic        port_seen;
  logic        port_bad;
  logic [16:0] ip_len;     // UDP length expected from the IP header, borrow in bit 16
  logic        len_bad;
  logic        batch_bad;

  // The port counts only when its bytes lie inside the frame.
  assign port_seen = ~s1_eop | ({1'b0, hdr_udp[3:0]} < s1_dwords);
  assign port_bad  = hdr_udp_ok & s1_at_port & port_seen & (udp_dst != udp_port);

  assign ip_len = hdr_ip_low[6] ? {hdr_ip_high == 10'd0, hdr_ip_less, hdr_ip_low[5:0]}
                               : {1'b0, hdr_ip_high, hdr_ip_low[5:0]};

  assign len_bad = s1_at_len & ((udp_len[15:4] == 12'd0)
                              | (udp_len[1:0] != 2'd0)
                              | ({1'b0, udp_len} != ip_len));

  assign batch_bad = s1_at_batch & ((magic != 16'h4B52) | (batch_version != 8'h01));

  // REGION END
  // After the beat of the length field, the region ends at len_left less the
  // end limit, in dwords from the start of the current beat. len_left drops
  // by 16 a beat and stops at 0, which keeps that difference negative once
  // the region is over and avoids a wide subtraction.
  logic [13:0] len_left;
  logic        ends_at_len;
  logic [3:0]  last_at_len;
  logic        ends_later;
  logic [3:0]  last_later;
  logic        region_ends;
  logic [3:0]  region_last;
  logic [3:0]  region_first;
  logic        region_any;
  logic        region_open;
  logic        has_region;

  assign ends_at_len = len_dwords <= 14'(hdr_end_limit);
  assign last_at_len = len_dwords[3:0] + hdr_last_base;
  assign ends_later  = len_left <= 14'(hdr_end_full);
  assign last_later  = len_left[3:0] + ~hdr_end_limit[3:0];

  assign region_ends  = s1_at_len ? ends_at_len : ends_later;
  assign region_last  = ~region_ends ? 4'd15 : s1_at_len ? last_at_len : last_later;
  assign region_first = s1_at_start ? hdr_start[3:0] : 4'd0;

  // At the start beat the region is empty exactly when the records take no
  // dword, which is a UDP length of 16 to 19.
  always_comb begin
    if (s1_before_start) begin
      region_any = 1'b0;
    end else if (s1_at_start & s1_at_len) begin
      region_any = len_dwords > 14'd4;
    end else if (s1_at_start) begin
      region_any = len_left > 14'd4;
    end else begin
      region_any = len_left > 14'(hdr_end_limit);
    end
  end

  // Region dwords stop once a check has failed on an earlier beat. Checks of
  // this beat act from the next beat on, and the end beat carries the drop.
  logic acc_filter;
  logic acc_malformed;

  assign region_open = hdr_udp_ok & ~hdr_filter & ~hdr_malformed & ~acc_filter & ~acc_malformed;
  assign has_region  = region_open & region_any;

  // FRAME LENGTH AT EOP
  // The frame is short when the region end, in dwords of this beat, lies
  // past the whole dwords of the shifted eop beat.
  logic [5:0] short_limit;
  logic       short_at_len;
  logic       short_later;
  logic       frame_short;

  assign short_limit  = {1'b0, s1_dwords} + hdr_end_limit;
  assign short_at_len = (len_dwords[13:6] != 8'd0) | (({1'b0, len_dwords[5:0]} + 7'd16) > {1'b0, short_limit});
  assign short_later  = len_left > 14'(short_limit);
  assign frame_short  = s1_before_len | (s1_at_len ? short_at_len : short_later);

  // DROP REASON
  logic       filter_any;
  logic       malformed_any;
  logic [2:0] reason;

  assign filter_any    = hdr_filter | acc_filter | port_bad;
  assign malformed_any = hdr_malformed | acc_malformed | len_bad | batch_bad | frame_short;

  always_comb begin
    if (s1_abort) begin
      reason = REASON_ABORT;
    end else if (s1_err) begin
      reason = REASON_MAC_ERR;
    end else if (filter_any) begin
      reason = REASON_FILTER;
    end else if (malformed_any) begin
      reason = REASON_MALFORMED;
    end else begin
      reason = 3'd0;
    end
  end

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_filter    <= 1'b0;
      acc_malformed <= 1'b0;
      len_left      <= '0;
    end else if (s1_valid) begin
      acc_filter    <= ~s1_eop & (acc_filter | port_bad);
      acc_malformed <= ~s1_eop & (acc_malformed | len_bad | batch_bad);
      if (s1_at_len) begin
        len_left <= len_dwords;
      end else if (len_left[13:4] != 10'd0) begin
        len_left <= len_left - 14'd16;
      end else begin
        len_left <= 14'd0;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      pb_valid     <= 1'b0;
      pb_data      <= '0;
      pb_first     <= '0;
      pb_last      <= '0;
      pb_none      <= 1'b0;
      pb_end       <= 1'b0;
      pb_drop      <= 1'b0;
      pb_reason    <= '0;
      credit_parse <= 1'b0;
    end else begin
      pb_valid     <= s1_valid & (has_region | s1_eop);
      pb_data      <= out_beat;
      pb_first     <= has_region ? region_first : 4'd0;
      pb_last      <= has_region ? region_last : 4'd0;
      pb_none      <= ~has_region;
      pb_end       <= s1_valid & s1_eop;
      pb_drop      <= s1_valid & s1_eop & (reason != 3'd0);
      pb_reason    <= (s1_valid & s1_eop) ? reason : 3'd0;
      credit_parse <= s1_valid & ~has_region & ~s1_eop;
    end
  end

endmodule
