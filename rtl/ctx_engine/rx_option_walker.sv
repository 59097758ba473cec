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

  // Results with the current entry
  frame_desc_t desc_next;
  logic [7:0] message_next;
  logic [31:0] renewal_next;
  logic renewal_seen_next;
  logic [31:0] lease_next;
  logic lease_seen_next;
  logic cookie_long;
  logic [63:0] cookie_mask;

  assign tag_type = {area[0], area[1]};
  assign tag_length = {area[2], area[3]};
  assign option_type = area[0];
  assign option_length = area[1];
  assign option_word = {area[2], area[3], area[4], area[5]};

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
        fits = (remain >= 7'd2) && (option_length >= 8'd2) && (option_length[7] == 1'b0) && (option_length[6:0] <= remain);
        stop = !fits;
        step_variable = option_length[5:0];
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

  // Mask the cookie to its length
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      cookie_mask[63 - 8 * position -: 8] = (tag_length[3:0] > 4'(position)) ? 8'hFF : 8'h00;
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
    cookie_long = 1'b0;
    if (busy && mode == WALK_TAGS && remain >= 7'd4 && tag_type == 16'h0104) begin
      cookie_long = (tag_length > 16'd8);
      if (fits && !cookie_long) begin
        desc_next.cookie_len = tag_length[3:0];
        desc_next.cookie = {area[4], area[5], area[6], area[7], area[8], area[9], area[10], area[11]} & cookie_mask;
      end
    end
    if (busy && fits && mode == WALK_LCP) begin
      if (option_type == 8'd1 && option_length == 8'd4) begin
        desc_next.mru = {area[2], area[3]};
      end
      if (option_type == 8'd5 && option_length == 8'd6) begin
        desc_next.magic = option_word;
      end
    end
    if (busy && fits && mode == WALK_IPCP && option_type == 8'd3 && option_length == 8'd6) begin
      desc_next.address = option_word;
    end
    if (busy && fits && mode == WALK_DHCP) begin
      if (option_type == 8'd53 && option_length == 8'd1) begin
        message_next = area[2];
      end
      if (option_type == 8'd54 && option_length == 8'd4) begin
        desc_next.server = option_word;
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
    if (mode == WALK_DHCP) begin
      case (message_next)
        8'd2: done_desc.kind = RX_DHCP_OFFER;
        8'd5: done_desc.kind = RX_DHCP_ACK;
        8'd6: done_desc.kind = RX_DHCP_NAK;
        default: done_desc.kind = 4'd0;
      endcase
    end
  end

  assign done_drop = drop || cookie_long || (done_desc.kind == 4'd0);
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
      mode <= record_mode;
      remain <= record_remain;
      drop <= record_drop;
      area <= record_area;
      message <= 8'd0;
      renewal <= 32'd0;
      renewal_seen <= 1'b0;
      lease <= 32'd0;
      lease_seen <= 1'b0;
    end else if (busy && !done) begin
      desc <= desc_next;
      remain <= remain - consumed;
      drop <= drop || cookie_long;
      area <= area_next;
      message <= message_next;
      renewal <= renewal_next;
      renewal_seen <= renewal_seen_next;
      lease <= lease_next;
      lease_seen <= lease_seen_next;
    end
  end

endmodule
