// Receive header fields

module rx_header_fields
  import sem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic beat_valid,
  input  logic [127:0] beat_data,
  input  logic beat_last,
  input  logic beat_user,
  input  logic beat_tagged,
  input  logic [11:0] beat_length,
  output logic beat_hold,
  output logic record_valid,
  output frame_desc_t record_desc,
  output logic [2:0] record_mode,
  output logic [6:0] record_remain,
  output logic record_drop,
  output logic [511:0] record_area,
  input  logic record_take
);

  // Walk modes
  localparam logic [2:0] WALK_NONE = 3'd0;
  localparam logic [2:0] WALK_TAGS = 3'd1;
  localparam logic [2:0] WALK_LCP = 3'd2;
  localparam logic [2:0] WALK_IPCP = 3'd3;
  localparam logic [2:0] WALK_DHCP = 3'd4;

  // Beat bytes and position
  logic [15:0][7:0] bytes;
  logic [4:0] beat_index;
  logic accept;

  // Ethernet fields
  logic [MAC_W-1:0] destination;
  logic [MAC_W-1:0] source;
  logic discovery;
  logic session_frame;
  logic ipv4;
  logic [3:0] discovery_kind;

  // PPPoE fields
  logic [15:0] session;
  logic [16:0] pppoe_need;
  logic [6:0] tags_remain;
  logic [6:0] options_remain;
  logic lcp_bad;
  logic [3:0] ppp_kind;
  logic [2:0] ppp_mode;
  logic [7:0] ident;

  // IPv4, UDP and BOOTP fields
  // The fields behind the IPv4 header sit ip_shift bytes later than with a 20-byte header.
  logic [3:0] ip_words;
  logic [8:0] ip_shift;
  logic [8:0] port_at;
  logic [8:0] op_at;
  logic [8:0] xid_at;
  logic [8:0] your_at;
  logic [8:0] hardware_at;
  logic [8:0] cookie_at;
  logic udp_protocol;
  logic udp_port;
  logic bootp_reply;
  logic [31:0] xid;
  logic [31:0] your_address;
  logic [MAC_W-1:0] hardware_address;
  logic [1:0] magic_half;
  logic [1:0] magic_half_next;
  logic magic_cookie_next;

  // Header checksum
  logic [5:0] header_end;
  logic [7:0] word_inside;
  logic [3:0][16:0] pair_sum;
  logic pair_valid;
  logic [1:0][17:0] quad_sum;
  logic quad_valid;
  logic [21:0] total_sum;
  logic [16:0] folded_sum;
  logic checksum_good;

  // Option area capture
  localparam int AREA_STARTS [5] = '{2, 4, 6, 10, 14};
  logic [63:0][7:0] area;
  logic [8:0] area_at;
  logic [4:0] start_select;
  logic [15:0][7:0] lined;
  logic [15:0] wrapped;
  logic [4:0] capture_step;
  logic [4:0] step_hit;
  logic capture_active;

  // Record
  logic frame_short;
  logic pppoe_short;
  logic dhcp_long;
  logic [11:0] dhcp_options;
  logic [6:0] dhcp_remain;
  frame_desc_t desc_next;
  logic [3:0] record_kind;
  logic [1:0] record_key_type;
  logic [MAC_W-1:0] record_client_mac;
  logic [MAC_W-1:0] record_peer_mac;
  logic [15:0] record_session;
  logic [7:0] record_ident;
  logic [63:0] record_words;
  logic [2:0] mode_next;
  logic [6:0] remain_next;
  logic drop_next;

  assign bytes = beat_data;

  // Stall every beat but a frame's first while the record waits
  // The first beat only writes header fields, which the record has copied.
  assign beat_hold = record_valid && (beat_index != 5'd0 || beat_last);
  assign accept = beat_valid && !beat_hold;

  // Beat position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 5'd0;
    end else if (accept) begin
      if (beat_last) begin
        beat_index <= 5'd0;
      end else if (beat_index != 5'd31) begin
        beat_index <= beat_index + 5'd1;
      end
    end
  end

  // Beat 0: addresses and type
  always_ff @(posedge clk) begin
    if (accept && beat_index == 5'd0) begin
      destination <= {bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5]};
      source <= {bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11]};
      discovery <= ({bytes[12], bytes[13]} == 16'h8863) && (bytes[14] == 8'h11);
      session_frame <= ({bytes[12], bytes[13]} == 16'h8864) && (bytes[14] == 8'h11) && (bytes[15] == 8'h00);
      ipv4 <= ({bytes[12], bytes[13]} == 16'h0800) && (bytes[14][7:4] == 4'd4) && (bytes[14][3:0] >= 4'd5);
      ip_words <= bytes[14][3:0] - 4'd5;
      case (bytes[15])
        8'h07: discovery_kind <= RX_PADO;
        8'h65: discovery_kind <= RX_PADS;
        8'hA7: discovery_kind <= RX_PADT;
        default: discovery_kind <= 4'd0;
      endcase
    end
  end

  // Beat 1: PPPoE and PPP headers, IPv4 protocol
  always_ff @(posedge clk) begin
    if (accept && beat_index == 5'd1) begin
      session <= {bytes[0], bytes[1]};
      pppoe_need <= {1'b0, bytes[2], bytes[3]} + 17'd20;
      tags_remain <= ({bytes[2], bytes[3][7:6]} != 10'd0) ? 7'd64 : {1'b0, bytes[3][5:0]};
      lcp_bad <= ({bytes[8], bytes[9]} < 16'd4) || ({1'b0, bytes[2], bytes[3]} < {1'b0, bytes[8], bytes[9]} + 17'd2);
      ident <= bytes[7];
      udp_protocol <= (bytes[7] == 8'd17);
    end
  end

  // Clip the option length to the area
  always_ff @(posedge clk) begin
    if (accept && beat_index == 5'd1) begin
      if ({bytes[8], bytes[9]} < 16'd4) begin
        options_remain <= 7'd0;
      end else if ({bytes[8], bytes[9]} >= 16'd68) begin
        options_remain <= 7'd64;
      end else begin
        options_remain <= bytes[9][6:0] - 7'd4;
      end
    end
  end

  // Decode the PPP protocol and code
  always_ff @(posedge clk) begin
    if (accept && beat_index == 5'd1) begin
      ppp_kind <= 4'd0;
      ppp_mode <= WALK_NONE;
      if ({bytes[4], bytes[5]} == 16'hC021) begin
        case (bytes[6])
          8'd1: ppp_kind <= RX_LCP_CONF_REQ;
          8'd2: ppp_kind <= RX_LCP_CONF_ACK;
          8'd9: ppp_kind <= RX_LCP_ECHO_REQ;
          8'd5: ppp_kind <= RX_LCP_TERM_REQ;
          default: ppp_kind <= 4'd0;
        endcase
        if (bytes[6] == 8'd1) begin
          ppp_mode <= WALK_LCP;
        end
      end
      if ({bytes[4], bytes[5]} == 16'h8021) begin
        case (bytes[6])
          8'd1: ppp_kind <= RX_IPCP_CONF_REQ;
          8'd3: ppp_kind <= RX_IPCP_CONF_NAK;
          8'd2: ppp_kind <= RX_IPCP_CONF_ACK;
          default: ppp_kind <= 4'd0;
        endcase
        if (bytes[6] == 8'd1 || bytes[6] == 8'd2 || bytes[6] == 8'd3) begin
          ppp_mode <= WALK_IPCP;
        end
      end
    end
  end

  // Place the UDP and BOOTP fields behind the IPv4 options
  // Every field starts at an even byte, so each 16-bit half lies within one beat.
  assign ip_shift = {3'd0, ip_words, 2'b00};
  assign port_at = 9'd36 + ip_shift;
  assign op_at = 9'd42 + ip_shift;
  assign xid_at = 9'd46 + ip_shift;
  assign your_at = 9'd58 + ip_shift;
  assign hardware_at = 9'd70 + ip_shift;
  assign cookie_at = 9'd278 + ip_shift;

  // Take the UDP port, BOOTP op, transaction ID, offered and hardware addresses
  always_ff @(posedge clk) begin
    if (accept) begin
      if (beat_index == port_at[8:4]) udp_port <= {bytes[port_at[3:0]], bytes[port_at[3:0] + 4'd1]} == 16'd68;
      if (beat_index == op_at[8:4]) bootp_reply <= bytes[op_at[3:0]] == 8'd2;
      for (int half = 0; half < 2; half++) begin
        if (beat_index == 5'((xid_at + 9'(2 * half)) >> 4)) begin
          xid[31 - 16 * half -: 16] <= {bytes[4'(xid_at + 9'(2 * half))], bytes[4'(xid_at + 9'(2 * half + 1))]};
        end
        if (beat_index == 5'((your_at + 9'(2 * half)) >> 4)) begin
          your_address[31 - 16 * half -: 16] <= {bytes[4'(your_at + 9'(2 * half))], bytes[4'(your_at + 9'(2 * half + 1))]};
        end
      end
      for (int half = 0; half < 3; half++) begin
        if (beat_index == 5'((hardware_at + 9'(2 * half)) >> 4)) begin
          hardware_address[47 - 16 * half -: 16] <= {bytes[4'(hardware_at + 9'(2 * half))], bytes[4'(hardware_at + 9'(2 * half + 1))]};
        end
      end
    end
  end

  // Check the magic cookie by halves, which the options can put in two beats
  always_comb begin
    magic_half_next = magic_half;
    if (beat_index == cookie_at[8:4]) begin
      magic_half_next[1] = {bytes[cookie_at[3:0]], bytes[cookie_at[3:0] + 4'd1]} == 16'h6382;
    end
    if (beat_index == 5'((cookie_at + 9'd2) >> 4)) begin
      magic_half_next[0] = {bytes[4'(cookie_at + 9'd2)], bytes[4'(cookie_at + 9'd3)]} == 16'h5363;
    end
  end

  assign magic_cookie_next = &magic_half_next;

  always_ff @(posedge clk) begin
    if (accept) begin
      magic_half <= magic_half_next;
    end
  end

  // Add the header words, IHL * 2 of them from byte 14, beat by beat
  // Words past the header are masked, so beats 1 to 4 hold every word after the first.
  assign header_end = 6'd17 + {1'b0, ip_words, 1'b0};

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      word_inside[word] = {beat_index, 3'(word)} < {2'b0, header_end};
    end
  end

  always_ff @(posedge clk) begin
    if (accept && beat_index >= 5'd1 && beat_index <= 5'd4) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_sum[pair] <= {1'b0, {bytes[4 * pair], bytes[4 * pair + 1]} & {16{word_inside[2 * pair]}}}
                          + {1'b0, {bytes[4 * pair + 2], bytes[4 * pair + 3]} & {16{word_inside[2 * pair + 1]}}};
      end
    end
  end

  // Start the sum at byte 14 of a new frame, and drop the last beats of the one before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      pair_valid <= accept && beat_index >= 5'd1 && beat_index <= 5'd4;
      quad_valid <= pair_valid && !(accept && beat_index == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    quad_sum[0] <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    quad_sum[1] <= {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
    if (accept && beat_index == 5'd0) begin
      total_sum <= {6'd0, bytes[14], bytes[15]};
    end else if (quad_valid) begin
      total_sum <= total_sum + {4'd0, quad_sum[0]} + {4'd0, quad_sum[1]};
    end
    folded_sum <= {1'b0, total_sum[15:0]} + {11'd0, total_sum[21:16]};
    checksum_good <= (folded_sum[15:0] + {15'd0, folded_sum[16]}) == 16'hFFFF;
  end

  // Locate the option area
  // Tags start at byte 20, PPP options at 26 and DHCP options at 282 plus the IPv4 options, so the area
  // starts at one of five even bytes of a beat.
  assign area_at = discovery ? 9'd20 : session_frame ? 9'd26 : 9'd282 + ip_shift;

  always_comb begin
    for (int choice = 0; choice < 5; choice++) begin
      start_select[choice] = area_at[3:0] == 4'(AREA_STARTS[choice]);
    end
  end

  // Turn each beat to the area's start
  // In step k, column j holds area byte 16 k + j, or byte 16 (k - 1) + j where it wrapped past the beat end.
  always_comb begin
    for (int column = 0; column < 16; column++) begin
      lined[column] = 8'd0;
      wrapped[column] = 1'b0;
      for (int choice = 0; choice < 5; choice++) begin
        lined[column] |= bytes[(column + AREA_STARTS[choice]) % 16] & {8{start_select[choice]}};
        wrapped[column] |= start_select[choice] && (column + AREA_STARTS[choice] >= 16);
      end
    end
  end

  // Capture the option area
  assign capture_step = beat_index - area_at[8:4];
  assign capture_active = accept && (discovery || session_frame || ipv4);

  always_comb begin
    for (int step = 0; step < 5; step++) begin
      step_hit[step] = capture_step == 5'(step);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 64; position++) begin
      if (capture_active && (wrapped[position % 16] ? step_hit[position / 16 + 1] : step_hit[position / 16])) begin
        area[position] <= lined[position % 16];
      end
    end
  end

  assign record_area = area;

  // Check the frame length
  assign frame_short = beat_length < (beat_tagged ? 12'd56 : 12'd60);
  assign pppoe_short = {5'd0, beat_length} < pppoe_need;
  assign dhcp_long = beat_length >= 12'd282 + {3'd0, ip_shift};
  assign dhcp_options = beat_length - 12'd282 - {3'd0, ip_shift};
  assign dhcp_remain = (dhcp_options >= 12'd64) ? 7'd64 : dhcp_options[6:0];

  // Classify the frame
  always_comb begin
    desc_next = '0;
    desc_next.peer_mac = source;
    mode_next = WALK_NONE;
    remain_next = 7'd0;
    drop_next = 1'b1;
    if (discovery) begin
      desc_next.kind = discovery_kind;
      desc_next.key_type = KEY_PPPOE;
      desc_next.client_mac = destination;
      desc_next.session = session;
      mode_next = WALK_TAGS;
      remain_next = tags_remain;
      drop_next = (discovery_kind == 4'd0) || pppoe_short;
    end
    if (session_frame) begin
      desc_next.kind = ppp_kind;
      desc_next.key_type = KEY_PPPOE;
      desc_next.client_mac = destination;
      desc_next.session = session;
      desc_next.ident = ident;
      mode_next = ppp_mode;
      remain_next = options_remain;
      drop_next = (ppp_kind == 4'd0) || pppoe_short || lcp_bad;
    end
    if (ipv4) begin
      desc_next.key_type = KEY_DHCP;
      desc_next.client_mac = hardware_address;
      desc_next.data[63:0] = {xid, your_address};
      mode_next = WALK_DHCP;
      remain_next = dhcp_remain;
      drop_next = !(udp_protocol && udp_port && bootp_reply && magic_cookie_next && dhcp_long && checksum_good);
    end
    if (beat_user || frame_short) begin
      drop_next = 1'b1;
    end
  end

  // Record register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (accept && beat_last) begin
      record_valid <= 1'b1;
    end else if (record_take) begin
      record_valid <= 1'b0;
    end
  end

  // Hold the header fields, and of the data bytes only xid and yiaddr, the rest being zero
  always_ff @(posedge clk) begin
    if (accept && beat_last) begin
      record_kind <= desc_next.kind;
      record_key_type <= desc_next.key_type;
      record_client_mac <= desc_next.client_mac;
      record_peer_mac <= desc_next.peer_mac;
      record_session <= desc_next.session;
      record_ident <= desc_next.ident;
      record_words <= desc_next.data[63:0];
      record_mode <= drop_next ? WALK_NONE : mode_next;
      record_remain <= drop_next ? 7'd0 : remain_next;
      record_drop <= drop_next;
    end
  end

  // Present the record as a descriptor
  always_comb begin
    record_desc = '0;
    record_desc.kind = record_kind;
    record_desc.key_type = record_key_type;
    record_desc.client_mac = record_client_mac;
    record_desc.peer_mac = record_peer_mac;
    record_desc.session = record_session;
    record_desc.ident = record_ident;
    record_desc.data[63:0] = record_words;
  end

endmodule
