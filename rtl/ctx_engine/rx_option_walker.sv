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
  logic busy;
  frame_desc_t desc;
  logic [2:0] mode;
  logic [6:0] remain;
  logic drop;
  logic [63:0][7:0] area;
  logic [7:0] message;
  logic [31:0] renewal;
  logic renewal_seen;
  logic [31:0] lease;
  logic lease_seen;
  logic rejecting;
  logic cookie_taken;
  logic relay_taken;
  logic [6:0] fill;
  logic [5:0] copy_left;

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
  logic stop;
  logic [2:0] step_fixed;
  logic [5:0] step_variable;
  logic [6:0] consumed;
  logic done;
  logic [511:0] area_shifted;
  logic [511:0] area_next;

  // Reply of a Configure-Request, returned tags of a PADO
  logic request;
  logic recognised;
  logic option_fits;
  logic tag_wanted;
  logic option_rejected;
  logic copying;
  logic entry_copy;
  logic [6:0] entry_size;
  logic entry_long;
  logic long_step;

  // Packer
  logic pack;
  logic [6:0] pack_at;
  logic [3:0] pack_count;
  logic [7:0] count_mask;
  logic [15:0] lane_mask;
  logic [2:0] first_word;
  logic [2:0] second_word;
  logic [7:0][7:0] lane_bytes;

  // Results with the current entry
  frame_desc_t desc_next;
  logic [7:0] message_next;
  logic [31:0] renewal_next;
  logic renewal_seen_next;
  logic [31:0] lease_next;
  logic lease_seen_next;
  logic rejecting_next;
  logic [6:0] fill_next;
  logic [5:0] copy_left_next;

  assign tag_type = {area[0], area[1]};
  assign tag_length = {area[2], area[3]};
  assign option_type = area[0];
  assign option_length = area[1];
  assign option_word = {area[2], area[3], area[4], area[5]};

  // Classify the option of a Configure-Request
  // Recognised options are LCP MRU, a non-zero LCP Magic-Number and the IPCP IP-Address. The reply starts as the
  // request's own options, already in the data bytes, and the first other option turns it into a Configure-Reject.
  assign request = (mode == WALK_LCP && desc.kind == RX_LCP_CONF_REQ) || (mode == WALK_IPCP && desc.kind == RX_IPCP_CONF_REQ);
  assign recognised = (mode == WALK_LCP) ? ((option_type == 8'd1 && option_length == 8'd4)
                                            || (option_type == 8'd5 && option_length == 8'd6 && option_word != 32'd0))
                                         : (option_type == 8'd3 && option_length == 8'd6);
  assign option_fits = (remain >= 7'd2) && (option_length >= 8'd2) && (option_length[7] == 1'b0)
                       && (option_length[6:0] <= remain);

  // Choose the entries to copy
  // A PADO returns its first AC-Cookie and first Relay-Session-Id, and a Configure-Request's reply turns into a
  // Configure-Reject at its first option not recognised. An entry of more than 8 bytes is copied 8 bytes a cycle.
  assign copying = (copy_left != 6'd0);
  assign tag_wanted = mode == WALK_TAGS && desc.kind == RX_PADO
                      && ((tag_type == 16'h0104 && !cookie_taken) || (tag_type == 16'h0110 && !relay_taken));
  assign option_rejected = request && !recognised;
  assign entry_copy = busy && !copying && fits && (tag_wanted || option_rejected);
  assign entry_size = (mode == WALK_TAGS) ? {1'b0, tag_length[5:0]} + 7'd4 : option_length[6:0];
  assign entry_long = (mode == WALK_TAGS) ? (tag_length[5:0] > 6'd4) : (option_length[6:0] > 7'd8);

  // Find a long entry to copy
  // The step leaves out the entry's fit, since an entry that does not fit ends the walk.
  assign long_step = !copying && entry_long && (tag_wanted || option_rejected);

  // Place the copied bytes
  // The first option to reject restarts the reply at byte 0, over the recognised options.
  assign pack = copying || entry_copy;
  assign pack_at = (copying || mode == WALK_TAGS || rejecting) ? fill : 7'd0;
  assign pack_count = copying ? ((copy_left > 6'd8) ? 4'd8 : copy_left[3:0])
                              : (entry_long ? 4'd8 : entry_size[3:0]);

  // Size the current entry
  // Each entry is checked to lie inside the area; one that does not ends the walk. An option of 64 bytes fills the
  // area, so it ends the walk too unless its request copies it.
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

  // Step over the entry, or over the next bytes of one to copy
  assign stop = entry_stop && !copying;
  assign step_fixed = (copying || long_step) ? 3'd0 : entry_fixed;
  assign step_variable = copying ? {2'd0, pack_count} : (long_step ? 6'd8 : entry_variable);

  assign consumed = {4'd0, step_fixed} + {1'b0, step_variable};
  assign done = busy && (stop || consumed == remain);

  // Step over the current entry
  assign area_shifted = area >> {step_variable, 3'd0};
  assign area_next = area_shifted >> {step_fixed, 3'd0};

  // Rotate the next 8 bytes to the lanes of the reply offset
  // The two aligned words at the offset take them under byte enables. The second word never wraps, since a
  // copy ends by byte 64.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_bytes[lane] = area[3'(lane) - pack_at[2:0]];
      count_mask[lane] = (pack_count > 4'(lane));
    end
  end

  assign lane_mask = {8'd0, count_mask} << pack_at[2:0];
  assign first_word = pack_at[5:3];
  assign second_word = pack_at[5:3] + 3'd1;

  // Take the values of the current entry
  always_comb begin
    desc_next = desc;
    message_next = message;
    renewal_next = renewal;
    renewal_seen_next = renewal_seen;
    lease_next = lease;
    lease_seen_next = lease_seen;
    rejecting_next = rejecting;
    fill_next = fill;
    copy_left_next = copy_left;

    // Lengthen the Configure-Ack by each recognised option until one is rejected
    if (busy && !copying && request && option_fits && recognised && !rejecting) begin
      fill_next = fill + option_length[6:0];
    end
    if (entry_copy && option_rejected) begin
      rejecting_next = 1'b1;
    end

    // Copy through the packer
    if (pack) begin
      fill_next = pack_at + {3'd0, pack_count};
    end
    if (copying) begin
      copy_left_next = copy_left - {2'd0, pack_count};
    end else if (entry_copy && entry_long) begin
      copy_left_next = entry_size[5:0] - 6'd8;
    end
    for (int position = 0; position < DATA_BYTES; position++) begin
      if (pack && ((first_word == 3'(position / 8) && lane_mask[position % 8])
                   || (second_word == 3'(position / 8) && lane_mask[8 + position % 8]))) begin
        desc_next.data[8 * DATA_BYTES - 1 - 8 * position -: 8] = lane_bytes[position % 8];
      end
    end

    if (busy && fits && mode == WALK_IPCP && !request && option_type == 8'd3 && option_length == 8'd6) begin
      desc_next.data[31:0] = option_word;
    end
    if (busy && fits && mode == WALK_DHCP) begin
      if (option_type == 8'd53 && option_length == 8'd1) begin
        message_next = area[2];
      end
      if (option_type == 8'd54 && option_length == 8'd4) begin
        desc_next.data[95:64] = option_word;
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
  always_comb begin
    done_desc = desc_next;
    done_desc.data_length = fill_next;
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
  assign done_seconds_valid = renewal_seen_next || lease_seen_next || (desc.key_type != KEY_DHCP);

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
      desc <= record_desc;
      if (record_desc.kind == RX_LCP_CONF_REQ || record_desc.kind == RX_IPCP_CONF_REQ) begin
        for (int position = 0; position < DATA_BYTES; position++) begin
          desc.data[8 * DATA_BYTES - 1 - 8 * position -: 8] <= record_area[8 * position +: 8];
        end
      end
      mode <= record_mode;
      remain <= record_remain;
      drop <= record_drop;
      area <= record_area;
      message <= 8'd0;
      renewal <= 32'd0;
      renewal_seen <= 1'b0;
      lease <= 32'd0;
      lease_seen <= 1'b0;
      rejecting <= 1'b0;
      cookie_taken <= 1'b0;
      relay_taken <= 1'b0;
      fill <= 7'd0;
      copy_left <= 6'd0;
    end else if (busy && !done) begin
      desc <= desc_next;
      remain <= remain - consumed;
      area <= area_next;
      message <= message_next;
      renewal <= renewal_next;
      renewal_seen <= renewal_seen_next;
      lease <= lease_next;
      lease_seen <= lease_seen_next;
      rejecting <= rejecting_next;
      cookie_taken <= cookie_taken || (entry_copy && tag_wanted && tag_type == 16'h0104);
      relay_taken <= relay_taken || (entry_copy && tag_wanted && tag_type == 16'h0110);
      fill <= fill_next;
      copy_left <= copy_left_next;
    end
  end

endmodule
