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
  output logic done_ignore,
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
  logic too_long;
  logic [4:0] fill;
  logic [5:0] copy_left;
  logic copy_keep;

  // Current entry
  logic [15:0] tag_type;
  logic [15:0] tag_length;
  logic [7:0] option_type;
  logic [7:0] option_length;
  logic [31:0] option_word;
  logic fits;
  logic stop;
  logic [2:0] step_fixed;
  logic [5:0] step_variable;
  logic [6:0] consumed;
  logic done;
  logic [511:0] area_shifted;
  logic [511:0] area_next;

  // Reply of a Configure-Request
  logic request;
  logic recognised;
  logic copying;
  logic [4:0] reply_base;
  logic reply_room;
  logic option_fits;
  logic copy_start;
  logic copy_step;
  logic copy_write;
  logic [4:0] write_position;

  // Results with the current entry
  frame_desc_t desc_next;
  logic [7:0] message_next;
  logic [31:0] renewal_next;
  logic renewal_seen_next;
  logic [31:0] lease_next;
  logic lease_seen_next;
  logic rejecting_next;
  logic too_long_next;
  logic [4:0] fill_next;
  logic [5:0] copy_left_next;
  logic tag_long;
  logic [63:0] cookie_mask;
  logic [95:0] relay_mask;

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
  assign copying = (copy_left != 6'd0);
  assign reply_base = (rejecting || recognised) ? fill : 5'd0;
  assign reply_room = ({3'd0, reply_base} + option_length) <= 8'(DATA_BYTES);

  // Copy a rejected option one byte a cycle
  // The walk steps through every rejected option a byte at a time, even one without room, so that only the
  // option's type, length and value reach the area shifter's select. Only an option with room is written.
  assign copy_start = busy && request && !copying && option_fits && !recognised;
  assign copy_step = copying || (request && !recognised);
  assign copy_write = copying ? copy_keep : (copy_start && reply_room);
  assign write_position = copying ? fill : reply_base;

  // Size the current entry
  // Each entry is checked to lie inside the area; one that does not ends the walk.
  always_comb begin
    fits = 1'b0;
    stop = 1'b1;
    step_fixed = 3'd0;
    step_variable = 6'd0;
    case (mode)
      WALK_TAGS: begin
        fits = (remain >= 7'd4) && (tag_length[15:6] == 10'd0) && ({1'b0, tag_length[5:0]} + 7'd4 <= remain);
        stop = !fits || (tag_type == 16'h0000);
        step_fixed = 3'd4;
        step_variable = tag_length[5:0];
      end
      WALK_LCP, WALK_IPCP: begin
        fits = option_fits;
        stop = !fits && !copying;
        step_variable = option_length[5:0];
        if (copy_step) begin
          step_fixed = 3'd1;
          step_variable = 6'd0;
        end
      end
      WALK_DHCP: begin
        if (option_type == 8'd0) begin
          fits = (remain >= 7'd1);
          stop = !fits;
          step_fixed = 3'd1;
        end else begin
          fits = (remain >= 7'd2) && (option_length[7:6] == 2'd0) && ({1'b0, option_length[5:0]} + 7'd2 <= remain);
          stop = !fits || (option_type == 8'd255);
          step_fixed = 3'd2;
          step_variable = option_length[5:0];
        end
      end
      default: begin
        fits = 1'b0;
        stop = 1'b1;
      end
    endcase
  end

  assign consumed = {4'd0, step_fixed} + {1'b0, step_variable};
  assign done = busy && (stop || consumed == remain);

  // Step over the current entry
  assign area_shifted = area >> {step_variable, 3'd0};
  assign area_next = area_shifted >> {step_fixed, 3'd0};

  // Mask the cookie and the relay session to their lengths
  always_comb begin
    for (int position = 0; position < COOKIE_BYTES; position++) begin
      cookie_mask[63 - 8 * position -: 8] = (tag_length[3:0] > 4'(position)) ? 8'hFF : 8'h00;
    end
    for (int position = 0; position < RELAY_BYTES; position++) begin
      relay_mask[95 - 8 * position -: 8] = (tag_length[3:0] > 4'(position)) ? 8'hFF : 8'h00;
    end
  end

  // Take the values of the current entry
  always_comb begin
    desc_next = desc;
    message_next = message;
    renewal_next = renewal;
    renewal_seen_next = renewal_seen;
    lease_next = lease;
    lease_seen_next = lease_seen;
    rejecting_next = rejecting;
    too_long_next = too_long;
    fill_next = fill;
    copy_left_next = copy_left;
    tag_long = 1'b0;
    if (busy && mode == WALK_TAGS && remain >= 7'd4 && tag_type == 16'h0104) begin
      tag_long = (tag_length > 16'(COOKIE_BYTES));
      if (fits && !tag_long) begin
        desc_next.cookie_size = tag_length[3:0] + 4'd1;
        desc_next.data[159:96] = {area[4], area[5], area[6], area[7], area[8], area[9], area[10], area[11]} & cookie_mask;
      end
    end
    if (busy && mode == WALK_TAGS && desc.kind == RX_PADO && remain >= 7'd4 && tag_type == 16'h0110) begin
      tag_long = (tag_length > 16'(RELAY_BYTES));
      if (fits && !tag_long) begin
        desc_next.data_length = {1'b0, tag_length[3:0]} + 5'd1;
        desc_next.data[95:0] = {area[4], area[5], area[6], area[7], area[8], area[9], area[10], area[11], area[12], area[13],
                                area[14], area[15]} & relay_mask;
      end
    end

    // Build the reply of a Configure-Request
    // A recognised option lengthens the Configure-Ack until a rejected one appears. A reply that would pass
    // the data bytes makes the request ignored.
    if (busy && request && copying) begin
      fill_next = fill + {4'd0, copy_keep};
      copy_left_next = copy_left - 6'd1;
    end
    if (busy && request && !copying && option_fits && recognised && !rejecting) begin
      fill_next = fill + option_length[4:0];
      too_long_next = too_long || !reply_room;
    end
    if (busy && request && !copying && option_fits && !recognised) begin
      rejecting_next = 1'b1;
      too_long_next = (rejecting && too_long) || !reply_room;
      fill_next = reply_base + {4'd0, reply_room};
      copy_left_next = option_length[5:0] - 6'd1;
    end
    for (int position = 0; position < DATA_BYTES; position++) begin
      if (copy_write && write_position == 5'(position)) begin
        desc_next.data[8 * DATA_BYTES - 1 - 8 * position -: 8] = area[0];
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
    if (request) begin
      done_desc.data_length = fill_next;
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

  // Drop a request whose reply would not fit, without counting it in RX_DROPPED
  assign done_ignore = request && too_long_next;
  assign done_drop = drop || tag_long || done_ignore || (done_desc.kind == 4'd0);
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
      too_long <= 1'b0;
      fill <= 5'd0;
      copy_left <= 6'd0;
      copy_keep <= 1'b0;
    end else if (busy && !done) begin
      desc <= desc_next;
      remain <= remain - consumed;
      drop <= drop || tag_long;
      area <= area_next;
      message <= message_next;
      renewal <= renewal_next;
      renewal_seen <= renewal_seen_next;
      lease <= lease_next;
      lease_seen <= lease_seen_next;
      rejecting <= rejecting_next;
      too_long <= too_long_next;
      fill <= fill_next;
      copy_left <= copy_left_next;
      if (copy_start) begin
        copy_keep <= reply_room;
      end
    end
  end

endmodule
