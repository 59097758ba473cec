// Access concentrator and DHCP server frames

package sem_peer_pkg;

  import sem_pkg::*;
  import sem_model_pkg::*;

  // Failure report of the testbench
  // A class method stays one routine in the built bench, where a module function is copied into every caller.
  class bench_report;
    static function void failure(string test, string message, longint at, bit stop);
      $display("BENCH FAIL: %s: %s (cycle %0d)", test, message, at);
      if (stop) begin
        $error("%s", message);
        $finish;
      end
    endfunction
  endclass

  // Frame to send with the descriptor the parser should form
  class rx_item;
    frame_item frame;
    sem_model_pkg::frame_desc_t desc;
    bit accepted;
    bit bad;
    longint start_cycle;
    int arm_ctx;
    int arm_serial;

    function new(frame_item frame, sem_model_pkg::frame_desc_t desc, bit accepted);
      this.frame = frame;
      this.desc = desc;
      this.accepted = accepted;
      this.bad = 0;
      this.start_cycle = -1;
      this.arm_ctx = -1;
      this.arm_serial = 0;
    endfunction
  endclass

  // Peer side of one port
  class peer_port;
    int port;
    logic [47:0] ac_mac;
    logic [47:0] server_mac;
    logic [31:0] server_ip;
    logic [7:0] ident;
    bit vlan_tag;
    logic [11:0] vlan_id;
    int ip_option_bytes;
    int lease_offset;

    function new(int port);
      this.port = port;
      ac_mac = 48'h0A_AC_00_00_00_00 | (port << 8) | 48'h11;
      server_mac = 48'h0A_5E_00_00_00_00 | (port << 8) | 48'h22;
      server_ip = 32'h0A_FE_00_01 | (port << 8);
      ident = 8'h40;
      vlan_tag = 0;
      vlan_id = 12'h000;
      ip_option_bytes = 0;
      lease_offset = 0;
    endfunction

    function sem_model_pkg::frame_desc_t blank_desc(logic [3:0] kind, logic [1:0] key_type, logic [47:0] client_mac, logic [47:0] peer_mac);
      sem_model_pkg::frame_desc_t desc;
      desc = '0;
      desc.kind = kind;
      desc.key_type = key_type;
      desc.client_mac = client_mac;
      desc.peer_mac = peer_mac;
      return desc;
    endfunction

    function frame_item header(string name, logic [47:0] destination, logic [47:0] source, logic [15:0] ethertype);
      frame_item frame;
      frame = new(name);
      frame.put_mac(destination);
      frame.put_mac(source);
      if (vlan_tag) begin
        frame.put16(16'h8100);
        frame.put16({4'h0, vlan_id});
      end
      frame.put16(ethertype);
      return frame;
    endfunction

    // Build PADO, PADS or PADT
    function rx_item discovery(logic [3:0] kind, logic [47:0] client_mac, logic [15:0] host_uniq, logic [15:0] session,
                               int cookie_len, int layout);
      frame_item frame;
      sem_model_pkg::frame_desc_t desc;
      rx_item item;
      logic [63:0] cookie;
      int length;
      int length_offset;
      logic [7:0] code;
      code = (kind == RX_PADO) ? 8'h07 : (kind == RX_PADS) ? 8'h65 : 8'hA7;
      frame = header((kind == RX_PADO) ? "PADO" : (kind == RX_PADS) ? "PADS" : "PADT", client_mac, ac_mac, 16'h8863);
      desc = blank_desc(kind, KEY_PPPOE, client_mac, ac_mac);
      desc.session = session;
      frame.put8(8'h11);
      frame.put8(code);
      frame.put16(session);
      length_offset = frame.data.size();
      frame.put16(16'h0000);
      cookie = '0;
      for (int i = 0; i < cookie_len && i < 8; i++) cookie[63 - 8 * i -: 8] = 8'hC0 + i[7:0] + client_mac[7:0];
      if (kind != RX_PADT) begin

        // Place the cookie first, after the Service-Name, last or after a long AC-Name
        if (layout == 0 && kind == RX_PADO) put_cookie(frame, cookie, cookie_len);
        frame.put16(16'h0101);
        frame.put16(16'h0000);
        if (layout == 3 && kind == RX_PADO) put_cookie(frame, cookie, cookie_len);
        if (layout == 2) begin
          frame.put16(16'h0102);
          frame.put16(16'd22);
          for (int i = 0; i < 22; i++) frame.put8(8'h61 + i[7:0]);
        end else begin
          frame.put16(16'h0102);
          frame.put16(16'd4);
          frame.put32(32'h5345_4D31);
        end
        frame.put16(16'h0103);
        frame.put16(16'd2);
        frame.put16(host_uniq);
        if ((layout == 1 || layout == 2) && kind == RX_PADO) put_cookie(frame, cookie, cookie_len);
      end
      length = frame.data.size() - length_offset - 2;
      frame.set16(length_offset, length[15:0]);
      frame.pad_to(MIN_FRAME_BYTES);
      if (kind == RX_PADO) describe_tags(desc, frame);
      item = new(frame, desc, 1);
      return item;
    endfunction

    // Describe the AC-Cookie and Relay-Session-Id tags that the receiver reads
    function void describe_tags(ref sem_model_pkg::frame_desc_t desc, input frame_item frame);
      int offset;
      offset = find_tag(frame, TAG_AC_COOKIE, 1);
      if (offset >= 0) begin
        desc.cookie_seen = 1'b1;
        desc.cookie_len = frame.get16(offset + 2);
        for (int i = 0; i < desc.cookie_len; i++) desc.cookie[8 * READ_BYTES - 1 - 8 * i -: 8] = frame.get8(offset + 4 + i);
      end
      offset = find_tag(frame, TAG_RELAY_SESSION_ID, 1);
      if (offset >= 0) begin
        desc.relay_seen = 1'b1;
        desc.relay_len = frame.get16(offset + 2);
        for (int i = 0; i < desc.relay_len; i++) desc.relay[8 * READ_BYTES - 1 - 8 * i -: 8] = frame.get8(offset + 4 + i);
      end
    endfunction

    // Build PADO, PADS or PADT with the given tag bytes
    function rx_item discovery_tags(logic [3:0] kind, logic [47:0] client_mac, logic [15:0] session, bytes_t tags);
      frame_item frame;
      sem_model_pkg::frame_desc_t desc;
      rx_item item;
      frame = header((kind == RX_PADO) ? "PADO" : (kind == RX_PADS) ? "PADS" : "PADT", client_mac, ac_mac, 16'h8863);
      desc = blank_desc(kind, KEY_PPPOE, client_mac, ac_mac);
      desc.session = session;
      frame.put8(8'h11);
      frame.put8((kind == RX_PADO) ? 8'h07 : (kind == RX_PADS) ? 8'h65 : 8'hA7);
      frame.put16(session);
      frame.put16(16'(tags.size()));
      foreach (tags[i]) frame.put8(tags[i]);
      frame.pad_to(MIN_FRAME_BYTES);
      if (kind == RX_PADO) describe_tags(desc, frame);
      item = new(frame, desc, 1);
      return item;
    endfunction

    function void put_cookie(frame_item frame, logic [63:0] cookie, int cookie_len);
      if (cookie_len == 0) return;
      frame.put16(16'h0104);
      frame.put16(cookie_len[15:0]);
      for (int i = 0; i < cookie_len; i++) frame.put8((i < 8) ? cookie[63 - 8 * i -: 8] : 8'hEE);
    endfunction

    // Build an LCP or IPCP frame in a session
    function rx_item ppp(logic [3:0] kind, logic [47:0] client_mac, logic [15:0] session, logic [15:0] protocol,
                         logic [7:0] code, logic [7:0] frame_ident, byte unsigned body[$]);
      frame_item frame;
      sem_model_pkg::frame_desc_t desc;
      rx_item item;
      int length;
      frame = header("PPP", client_mac, ac_mac, 16'h8864);
      desc = blank_desc(kind, KEY_PPPOE, client_mac, ac_mac);
      desc.session = session;
      desc.ident = frame_ident;
      length = 4 + body.size();
      frame.put8(8'h11);
      frame.put8(8'h00);
      frame.put16(session);
      frame.put16(length[15:0] + 16'd2);
      frame.put16(protocol);
      frame.put8(code);
      frame.put8(frame_ident);
      frame.put16(length[15:0]);
      foreach (body[i]) frame.put8(body[i]);
      frame.pad_to(MIN_FRAME_BYTES);
      item = new(frame, desc, 1);
      return item;
    endfunction

    function rx_item lcp_conf_req(logic [47:0] client_mac, logic [15:0] session, logic [15:0] mru, logic [31:0] magic);
      byte unsigned body[$];
      rx_item item;
      if (mru != 0) body = '{8'd1, 8'd4, mru[15:8], mru[7:0]};
      if (magic != 0) begin
        body.push_back(8'd5);
        body.push_back(8'd6);
        body.push_back(magic[31:24]);
        body.push_back(magic[23:16]);
        body.push_back(magic[15:8]);
        body.push_back(magic[7:0]);
      end
      ident++;
      item = ppp(RX_LCP_CONF_REQ, client_mac, session, 16'hC021, 8'd1, ident, body);
      item.desc.mru = mru;
      item.desc.magic = magic;
      item.frame.name = "LCP Conf-Req";
      return item;
    endfunction

    // Build an LCP or IPCP Configure-Request with the given option bytes
    function rx_item conf_request(bit ipcp, logic [47:0] client_mac, logic [15:0] session, logic [7:0] frame_ident,
                                  bytes_t options);
      rx_item item;
      int offset;
      item = ppp(ipcp ? RX_IPCP_CONF_REQ : RX_LCP_CONF_REQ, client_mac, session, ipcp ? 16'h8021 : 16'hC021, 8'd1,
                 frame_ident, options);
      item.frame.name = ipcp ? "IPCP Conf-Req" : "LCP Conf-Req";

      // Describe the options the parser takes
      offset = 0;
      while (offset + 1 < options.size() && options[offset + 1] >= 2) begin
        if (ipcp && options[offset] == 3 && offset + 6 <= options.size()) begin
          item.desc.address = {options[offset + 2], options[offset + 3], options[offset + 4], options[offset + 5]};
        end
        if (!ipcp && options[offset] == 1 && offset + 4 <= options.size()) item.desc.mru = {options[offset + 2], options[offset + 3]};
        if (!ipcp && options[offset] == 5 && offset + 6 <= options.size()) begin
          item.desc.magic = {options[offset + 2], options[offset + 3], options[offset + 4], options[offset + 5]};
        end
        offset += options[offset + 1];
      end
      return item;
    endfunction

    function rx_item lcp_simple(logic [3:0] kind, logic [47:0] client_mac, logic [15:0] session, logic [7:0] frame_ident,
                                byte unsigned body[$]);
      rx_item item;
      logic [7:0] code;
      code = (kind == RX_LCP_CONF_ACK) ? 8'd2 : (kind == RX_LCP_ECHO_REQ) ? 8'd9 : 8'd5;
      item = ppp(kind, client_mac, session, 16'hC021, code, frame_ident, body);
      item.frame.name = (kind == RX_LCP_CONF_ACK) ? "LCP Conf-Ack" : (kind == RX_LCP_ECHO_REQ) ? "LCP Echo-Req" : "LCP Term-Req";
      return item;
    endfunction

    function rx_item echo_request(logic [47:0] client_mac, logic [15:0] session);
      byte unsigned body[$];
      body = '{8'h0A, 8'hC0, 8'h00, 8'h01};
      ident++;
      return lcp_simple(RX_LCP_ECHO_REQ, client_mac, session, ident, body);
    endfunction

    function rx_item ipcp(logic [3:0] kind, logic [47:0] client_mac, logic [15:0] session, logic [7:0] frame_ident,
                          logic [31:0] address);
      byte unsigned body[$];
      rx_item item;
      logic [7:0] code;
      code = (kind == RX_IPCP_CONF_REQ) ? 8'd1 : (kind == RX_IPCP_CONF_NAK) ? 8'd3 : 8'd2;
      body = '{8'd3, 8'd6, address[31:24], address[23:16], address[15:8], address[7:0]};
      item = ppp(kind, client_mac, session, 16'h8021, code, frame_ident, body);
      item.desc.address = address;
      item.frame.name = (kind == RX_IPCP_CONF_REQ) ? "IPCP Conf-Req" : (kind == RX_IPCP_CONF_NAK) ? "IPCP Conf-Nak" : "IPCP Conf-Ack";
      return item;
    endfunction

    // Build OFFER, ACK or NAK; t1 and lease in seconds, negative when absent
    function rx_item dhcp(logic [3:0] kind, logic [47:0] client_mac, logic [31:0] xid, logic [31:0] address,
                          longint t1, longint lease, logic [7:0] ticks_per_second, bit unicast);
      frame_item frame;
      sem_model_pkg::frame_desc_t desc;
      rx_item item;
      int ip_offset;
      int options_offset;
      int length;
      longint renew;
      logic [7:0] message;
      message = (kind == RX_DHCP_OFFER) ? 8'd2 : (kind == RX_DHCP_ACK) ? 8'd5 : 8'd6;
      frame = header((kind == RX_DHCP_OFFER) ? "OFFER" : (kind == RX_DHCP_ACK) ? "ACK" : "NAK",
                     unicast ? client_mac : BROADCAST_MAC, server_mac, 16'h0800);
      desc = blank_desc(kind, KEY_DHCP, client_mac, server_mac);
      ip_offset = frame.data.size();

      // IPv4 and UDP headers, with options of Router Alert and then no-operations
      frame.put8(8'h45 + 8'(ip_option_bytes / 4));
      frame.put8(8'h00);
      frame.put16(16'(328 + ip_option_bytes));
      frame.put16(16'h1234);
      frame.put16(16'h0000);
      frame.put8(8'd128);
      frame.put8(8'd17);
      frame.put16(16'h0000);
      frame.put32(server_ip);
      frame.put32(unicast ? address : 32'hFFFF_FFFF);
      if (ip_option_bytes > 0) frame.put32(32'h9404_0000);
      for (int i = 4; i < ip_option_bytes; i++) frame.put8(8'h01);
      frame.set16(ip_offset + 10, ipv4_checksum(frame, ip_offset));
      frame.put16(16'd67);
      frame.put16(16'd68);
      frame.put16(16'd308);
      frame.put16(16'h0000);

      // BOOTP fixed part
      frame.put8(8'd2);
      frame.put8(8'd1);
      frame.put8(8'd6);
      frame.put8(8'd0);
      frame.put32(xid);
      frame.put16(16'h0000);
      frame.put16(16'h8000);
      frame.put32(32'h0);
      frame.put32((kind == RX_DHCP_NAK) ? 32'h0 : address);
      frame.put32(server_ip);
      frame.put32(32'h0);
      frame.put_mac(client_mac);
      frame.put_zero(10 + 64 + 128);
      frame.put32(32'h6382_5363);

      // Options, the server identifier after the others
      // With a lease offset the server identifier comes first, and a domain name fills the options up to the
      // offset, where the lease time starts.
      options_offset = frame.data.size();
      frame.put8(8'd53);
      frame.put8(8'd1);
      frame.put8(message);
      if (kind != RX_DHCP_NAK) begin
        frame.put8(8'd1);
        frame.put8(8'd4);
        frame.put32(32'hFFFF_FF00);
        if (lease_offset > 0) begin
          frame.put8(8'd54);
          frame.put8(8'd4);
          frame.put32(server_ip);
          length = options_offset + lease_offset - frame.data.size() - 2;
          frame.put8(8'd15);
          frame.put8(8'(length));
          while (frame.data.size() < options_offset + lease_offset) frame.put8(8'h61);
        end
        if (lease >= 0) begin
          frame.put8(8'd51);
          frame.put8(8'd4);
          frame.put32(lease[31:0]);
        end
        if (t1 >= 0) begin
          frame.put8(8'd58);
          frame.put8(8'd4);
          frame.put32(t1[31:0]);
        end
      end
      if (lease_offset == 0 || kind == RX_DHCP_NAK) begin
        frame.put8(8'd54);
        frame.put8(8'd4);
        frame.put32(server_ip);
      end
      frame.put8(8'd255);
      frame.pad_to(ip_offset + ip_option_bytes + 28 + BOOTP_BYTES);

      // Fit the IPv4 and UDP lengths to options that run past the BOOTP message's 300 bytes
      length = frame.data.size() - ip_offset;
      frame.set16(ip_offset + 2, 16'(length));
      frame.set16(ip_offset + ip_option_bytes + 24, 16'(length - ip_option_bytes - 20));
      frame.set16(ip_offset + 10, ipv4_checksum(frame, ip_offset));

      // Expected descriptor
      desc.magic = xid;
      desc.address = (kind == RX_DHCP_NAK) ? 32'h0 : address;
      desc.server = server_ip;
      renew = (t1 >= 0) ? t1 : (lease >= 0) ? lease / 2 : -1;
      if (renew < 0) desc.renew_ticks = 16'h7FFF;
      else if (renew * ticks_per_second > 32'h7FFF) desc.renew_ticks = 16'h7FFF;
      else desc.renew_ticks = renew * ticks_per_second;
      item = new(frame, desc, 1);
      return item;
    endfunction
  endclass

  // Classify a transmitted frame
  function automatic logic [3:0] tx_kind(frame_item frame);
    int offset;
    logic [15:0] ethertype;
    offset = frame.payload_offset();
    ethertype = frame.ethertype();
    if (ethertype == 16'h8863) begin
      case (frame.get8(offset + 1))
        8'h09: return TX_PADI;
        8'h19: return TX_PADR;
        8'hA7: return TX_PADT;
        default: return 4'd0;
      endcase
    end
    if (ethertype == 16'h8864) begin
      if (frame.get16(offset + 6) == 16'hC021) begin
        case (frame.get8(offset + 8))
          8'd1: return TX_LCP_CONF_REQ;
          8'd2: return TX_LCP_CONF_ACK;
          8'd10: return TX_LCP_ECHO_REPLY;
          8'd6: return TX_LCP_TERM_ACK;
          default: return 4'd0;
        endcase
      end
      if (frame.get16(offset + 6) == 16'h8021) begin
        case (frame.get8(offset + 8))
          8'd1: return TX_IPCP_CONF_REQ;
          8'd2: return TX_IPCP_CONF_ACK;
          default: return 4'd0;
        endcase
      end
      return 4'd0;
    end
    if (ethertype == 16'h0800) begin
      case (frame.get8(offset + 28 + 240 + 2))
        8'd1: return TX_DHCP_DISCOVER;
        8'd3: return (frame.get_mac(0) == BROADCAST_MAC) ? TX_DHCP_REQUEST : TX_DHCP_RENEW;
        8'd7: return TX_DHCP_RELEASE;
        default: return 4'd0;
      endcase
    end
    return 4'd0;
  endfunction

endpackage
