// Receive option walker

module rx_option_walker
  import sem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic record_valid,
  input  frame_desc_t record_desc,
  input  logic [2:0] record_mode,
  input  logic [6:0] record_remain,
  input  logic record_drop,
  input  logic [511:0] record_area,
  output logic record_take,
  output logic done_fire,
  output logic done_drop,
  output frame_desc_t done_desc,
  output logic [31:0] done_seconds,
  output logic done_seconds_valid,
  input  logic done_ready
);

  // Walk modes
  localparam logic [2:0] WALK_TAGS = 3'd1;
  localparam logic [2:0] WALK_LCP = 3'd2;
  localparam logic [2:0] WALK_IPCP = 3'd3;
  localparam logic [2:0] WALK_DHCP = 3'd4;

  // Walk state
  // The area doubles as the reply. Kept entries collect at its end, behind the bytes not yet walked, and the
  // last step turns them to byte 0.
  logic busy;
  logic [3:0] kind;
  logic [1:0] key_type;
  logic [MAC_W-1:0] client_mac;
  logic [MAC_W-1:0] peer_mac;
  logic [15:0] session;
  logic [7:0] ident;
  logic [63:0] dhcp_words;
  logic [2:0] mode;
  logic [6:0] remain;
  logic drop;
  logic [63:0][7:0] area;
  logic [7:0] message;
  logic [31:0] renewal;
  logic renewal_seen;
  logic [31:0] lease;
  logic lease_seen;
  logic [31:0] address;
  logic rejecting;
  logic cookie_taken;
  logic relay_taken;
  logic [6:0] fill;

  // Current entry
  logic [15:0] tag_type;
  logic [15:0] tag_length;
  logic [7:0] option_type;
  logic [7:0] option_length;
  logic [31:0] option_word;
  logic fits;
  logic entry_stop;
  logic [2:0] entry_fixed;
  logic [5:0] entry_variable;
  logic [6:0] consumed;
  logic done;

  // Reply of a Configure-Request, returned tags of a PADO
  logic request;
  logic recognised;
  logic option_fits;
  logic tag_wanted;
  logic option_rejected;
  logic restart;
  logic keep;
  logic [6:0] fill_base;

  // Rotator
  logic [5:0] turn;
  logic [63:0][7:0] turned;
  logic [63:0][7:0] area_next;

  // Results with the current entry
  logic [7:0] message_next;
  logic [31:0] renewal_next;
  logic renewal_seen_next;
  logic [31:0] lease_next;
  logic lease_seen_next;
  logic [31:0] address_next;
  logic rejecting_next;
  logic [6:0] fill_next;

  assign tag_type = {area[0], area[1]};
  assign tag_length = {area[2], area[3]};
  assign option_type = area[0];
  assign option_length = area[1];
  assign option_word = {area[2], area[3], area[4], area[5]};

  // Classify the option of a Configure-Request
  // Recognised options are LCP MRU, a non-zero LCP Magic-Number and the IPCP IP-Address. The reply keeps the
  // request's options while they are recognised, and the first other option turns it into a Configure-Reject.
  assign request = (mode == WALK_LCP && kind == RX_LCP_CONF_REQ) || (mode == WALK_IPCP && kind == RX_IPCP_CONF_REQ);
  assign recognised = (mode == WALK_LCP) ? ((option_type == 8'd1 && option_length == 8'd4)
                                            || (option_type == 8'd5 && option_length == 8'd6 && option_word != 32'd0))
                                         : (option_type == 8'd3 && option_length == 8'd6);
  assign option_fits = (remain >= 7'd2) && (option_length >= 8'd2) && (option_length[7] == 1'b0)
                       && (option_length[6:0] <= remain);

  // Choose the entries to keep
  // A PADO returns its first AC-Cookie and first Relay-Session-Id. A Configure-Reject restarts the reply at its
  // first option, over the recognised ones before it.
  assign tag_wanted = mode == WALK_TAGS && kind == RX_PADO
                      && ((tag_type == 16'h0104 && !cookie_taken) || (tag_type == 16'h0110 && !relay_taken));
  assign option_rejected = request && !recognised;
  assign restart = option_rejected && !rejecting;
  assign keep = busy && fits && (tag_wanted || option_rejected || (request && !rejecting));
  assign fill_base = restart ? 7'd0 : fill;

  // Size the current entry
  // Each entry is checked to lie inside the area; one that does not ends the walk. An option of 64 bytes fills the
  // area, so it ends the walk too unless it belongs to a request.
  always_comb begin
    fits = 1'b0;
    entry_stop = 1'b1;
    entry_fixed = 3'd0;
    entry_variable = 6'd0;
    case (mode)
      WALK_TAGS: begin
        fits = (remain >= 7'd4) && (tag_length[15:6] == 10'd0) && ({1'b0, tag_length[5:0]} + 7'd4 <= remain);
        entry_stop = !fits || (tag_type == 16'h0000);
        entry_fixed = 3'd4;
        entry_variable = tag_length[5:0];
      end
      WALK_LCP, WALK_IPCP: begin
        fits = option_fits;
        entry_stop = !fits || (option_length[6] && !request);
        entry_variable = option_length[5:0];
      end
      WALK_DHCP: begin
        if (option_type == 8'd0) begin
          fits = (remain >= 7'd1);
          entry_stop = !fits;
          entry_fixed = 3'd1;
        end else begin
          fits = (remain >= 7'd2) && (option_length[7:6] == 2'd0) && ({1'b0, option_length[5:0]} + 7'd2 <= remain);
          entry_stop = !fits || (option_type == 8'd255);
          entry_fixed = 3'd2;
          entry_variable = option_length[5:0];
        end
      end
      default: begin
        fits = 1'b0;
        entry_stop = 1'b1;
      end
    endcase
  end

  // Step over the current entry
  assign consumed = {4'd0, entry_fixed} + {1'b0, entry_variable};
  assign done = busy && (entry_stop || consumed == remain);

  // Turn the area by the step, or at the end by the reply's length back to byte 0
  // A step of 64 bytes turns by zero, which is right, since it ends the walk.
  assign turn = done ? -fill_base[5:0] : consumed[5:0];

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      turned[position] = area[6'(position) + turn];
    end
  end

  // Hold the kept bytes in place behind a skipped entry
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      area_next[position] = (keep || 7'(position) < 7'd64 - fill) ? turned[position] : area[position];
    end
  end

  // Take the values of the current entry
  always_comb begin
    message_next = message;
    renewal_next = renewal;
    renewal_seen_next = renewal_seen;
    lease_next = lease;
    lease_seen_next = lease_seen;
    address_next = address;
    rejecting_next = rejecting || (busy && fits && option_rejected);
    fill_next = keep ? fill_base + consumed : fill;

    if (busy && fits && mode == WALK_IPCP && !request && option_type == 8'd3 && option_length == 8'd6) begin
      address_next = option_word;
    end
    if (busy && fits && mode == WALK_DHCP) begin
      if (option_type == 8'd53 && option_length == 8'd1) begin
        message_next = area[2];
      end
      if (option_type == 8'd54 && option_length == 8'd4) begin
        address_next = option_word;
      end
      if (option_type == 8'd58 && option_length == 8'd4) begin
        renewal_next = option_word;
        renewal_seen_next = 1'b1;
      end
      if (option_type == 8'd51 && option_length == 8'd4) begin
        lease_next = option_word;
        lease_seen_next = 1'b1;
      end
    end
  end

  // Finish the descriptor
  // A DHCP reply keeps the server identifier in bytes 52 to 55 and xid and yiaddr behind it, and an IPCP packet
  // other than a request keeps its IP-Address in bytes 60 to 63.
  always_comb begin
    done_desc = '0;
    done_desc.kind = kind;
    done_desc.key_type = key_type;
    done_desc.client_mac = client_mac;
    done_desc.peer_mac = peer_mac;
    done_desc.session = session;
    done_desc.ident = ident;
    done_desc.data_length = fill_next;
    for (int position = 0; position < DATA_BYTES; position++) begin
      done_desc.data[8 * DATA_BYTES - 1 - 8 * position -: 8] = turned[position];
    end
    if (mode == WALK_DHCP) begin
      done_desc.data[95:0] = {address_next, dhcp_words};
    end
    if (mode == WALK_IPCP && !request) begin
      done_desc.data[31:0] = address_next;
    end
    if (request && rejecting_next) begin
      done_desc.kind = (mode == WALK_LCP) ? RX_LCP_CONF_REQ_REJECT : RX_IPCP_CONF_REQ_REJECT;
    end
    if (mode == WALK_DHCP) begin
      case (message_next)
        8'd2: done_desc.kind = RX_DHCP_OFFER;
        8'd5: done_desc.kind = RX_DHCP_ACK;
        8'd6: done_desc.kind = RX_DHCP_NAK;
        default: done_desc.kind = 4'd0;
      endcase
    end
  end

  assign done_drop = drop || (done_desc.kind == 4'd0);
  assign done_fire = done && (done_drop || done_ready);

  // Choose T1, else half the lease
  // A PPPoE frame passes zero seconds, so its renewal ticks are zero.
  assign done_seconds = renewal_seen_next ? renewal_next : {1'b0, lease_next[31:1]};
  assign done_seconds_valid = renewal_seen_next || lease_seen_next || (key_type != KEY_DHCP);

  assign record_take = record_valid && (!busy || done_fire);

  // Walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (record_take) begin
      busy <= 1'b1;
    end else if (done_fire) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      kind <= record_desc.kind;
      key_type <= record_desc.key_type;
      client_mac <= record_desc.client_mac;
      peer_mac <= record_desc.peer_mac;
      session <= record_desc.session;
      ident <= record_desc.ident;
      dhcp_words <= record_desc.data[63:0];
      mode <= record_mode;
      remain <= record_remain;
      drop <= record_drop;
      area <= record_area;
      message <= 8'd0;
      renewal <= 32'd0;
      renewal_seen <= 1'b0;
      lease <= 32'd0;
      lease_seen <= 1'b0;
      address <= 32'd0;
      rejecting <= 1'b0;
      cookie_taken <= 1'b0;
      relay_taken <= 1'b0;
      fill <= 7'd0;
    end else if (busy && !done) begin
      remain <= remain - consumed;
      area <= area_next;
      message <= message_next;
      renewal <= renewal_next;
      renewal_seen <= renewal_seen_next;
      lease <= lease_next;
      lease_seen <= lease_seen_next;
      address <= address_next;
      rejecting <= rejecting_next;
      cookie_taken <= cookie_taken || (keep && tag_wanted && tag_type == 16'h0104);
      relay_taken <= relay_taken || (keep && tag_wanted && tag_type == 16'h0110);
      fill <= fill_next;
    end
  end

endmodule
