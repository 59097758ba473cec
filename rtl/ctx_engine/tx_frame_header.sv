// Transmit frame header

module tx_frame_header
  import sem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tx_valid,
  input  tx_req_t tx_req,
  output logic tx_ready,
  input  logic [47:0] client_ac_mac,
  input  logic [47:0] server_mac,
  input  logic [31:0] server_ip,
  input  logic vlan_enable,
  input  logic [11:0] vlan_id,
  output logic header_valid,
  output logic [767:0] header_head,
  output logic [127:0] header_options,
  output logic header_dhcp,
  output logic [4:0] header_last,
  output logic [15:0] header_keep,
  output logic header_tagged,
  output logic [15:0] header_tag,
  input  logic header_take
);

  // Request register
  logic request_valid;
  tx_req_t request;
  logic [47:0] request_ac_mac;
  logic [31:0] request_server;
  logic [47:0] peer_mac;
  logic request_tagged;
  logic [11:0] request_vid;
  logic second_frame;
  logic [2:0] age;

  // Header checksum
  logic [31:0] ip_source;
  logic [31:0] ip_destination;
  logic [16:0] source_sum;
  logic [16:0] destination_sum;
  logic [18:0] total_sum;
  logic [16:0] folded_sum;
  logic [15:0] checksum;

  // Frame image
  logic [3:0] kind;
  logic known_kind;
  logic dhcp_kind;
  logic unicast_dhcp;
  logic [47:0] destination;
  logic [31:0] our_magic;
  logic [31:0] xid;
  logic [7:0] our_ident;
  logic [95:0][7:0] head;
  logic [15:0][7:0] options;
  logic [15:0] reply_protocol;
  logic [7:0] reply_code;
  logic [6:0] reply_length;
  logic [DATA_BYTES-1:0][7:0] reply_options;
  logic transfer;

  // Frame length
  logic [8:0] frame_bytes;
  logic [8:0] wire_bytes;
  logic [8:0] final_byte;

  assign tx_ready = !request_valid;

  // Pick the frame of a double request
  assign kind = (request.kind == TX_LCP_ACK_IPCP_REQ) ? (second_frame ? TX_IPCP_CONF_REQ : TX_LCP_CONF_ACK) : request.kind;
  assign known_kind = (request.kind != 4'd0) && (request.kind != 4'd15);
  assign dhcp_kind = (kind == TX_DHCP_DISCOVER) || (kind == TX_DHCP_REQUEST) || (kind == TX_DHCP_RENEW) || (kind == TX_DHCP_RELEASE);
  assign unicast_dhcp = (kind == TX_DHCP_RENEW) || (kind == TX_DHCP_RELEASE);

  // Move a request on once its checksum has settled
  assign transfer = request_valid && (!header_valid || header_take) && (!dhcp_kind || age == 3'd4);

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      second_frame <= 1'b0;
      age <= 3'd0;
    end else begin
      if (tx_valid && tx_ready) begin
        request_valid <= 1'b1;
        second_frame <= 1'b0;
        age <= 3'd0;
      end else begin
        if (transfer) begin
          request_valid <= (request.kind == TX_LCP_ACK_IPCP_REQ) && !second_frame;
          second_frame <= 1'b1;
        end
        if (age != 3'd4) begin
          age <= age + 3'd1;
        end
      end
    end
  end

  // Choose the AC MAC and the server address
  // An unset register gives way to the peer that the request carries, because the register learns
  // from a PADO or OFFER only after the PADR or REQUEST made from it is taken here.
  assign request_ac_mac = (client_ac_mac != 48'd0) ? client_ac_mac : tx_req.peer_mac;
  assign request_server = (server_ip != 32'd0) ? server_ip : tx_req.data[95:64];

  always_ff @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      request <= tx_req;
      request.peer_mac <= request_ac_mac;
      if (tx_req.kind == TX_DHCP_REQUEST || tx_req.kind == TX_DHCP_RENEW || tx_req.kind == TX_DHCP_RELEASE) begin
        request.data[95:64] <= request_server;
      end
      peer_mac <= server_mac;
      request_tagged <= vlan_enable;
      request_vid <= vlan_id;
    end
  end

  // Add the header words
  // The constant words sum to 8659h; the four cycles are counted by age.
  assign ip_source = unicast_dhcp ? request.address : 32'h0000_0000;
  assign ip_destination = unicast_dhcp ? request.data[95:64] : 32'hFFFF_FFFF;

  always_ff @(posedge clk) begin
    source_sum <= {1'b0, ip_source[31:16]} + {1'b0, ip_source[15:0]};
    destination_sum <= {1'b0, ip_destination[31:16]} + {1'b0, ip_destination[15:0]};
    total_sum <= {2'b0, source_sum} + {2'b0, destination_sum} + 19'h08659;
    folded_sum <= {1'b0, total_sum[15:0]} + {14'd0, total_sum[18:16]};
    checksum <= ~(folded_sum[15:0] + {15'd0, folded_sum[16]});
  end

  // Derived fields
  assign our_magic = {16'h5E5E, 6'd0, request.ctx};
  assign our_ident = {1'b0, request.xact};
  assign xid = {request.xact, request.ctx, 15'd0};

  // Choose the destination
  always_comb begin
    destination = request.peer_mac;
    if (kind == TX_PADI || kind == TX_DHCP_DISCOVER || kind == TX_DHCP_REQUEST) begin
      destination = 48'hFFFF_FFFF_FFFF;
    end
    if (unicast_dhcp) begin
      destination = peer_mac;
    end
  end

  // Take the reply's options or the PADO's returned tags
  // Zero the bytes past them, where the data bytes of a Configure-Request still hold the rest of the request.
  assign reply_protocol = (kind == TX_LCP_CONF_ACK) ? 16'hC021 : 16'h8021;
  assign reply_code = request.reject ? 8'h04 : 8'h02;
  assign reply_length = request.data_length;

  always_comb begin
    for (int position = 0; position < DATA_BYTES; position++) begin
      reply_options[position] = (reply_length > 7'(position)) ? request.data[8 * DATA_BYTES - 1 - 8 * position -: 8] : 8'h00;
    end
  end

  // Size the frame
  // Only a PADR, a reply and a DHCP frame can pass 56 bytes; padding makes every frame at least 60 bytes long.
  always_comb begin
    frame_bytes = 9'd0;
    if (kind == TX_PADR) begin
      frame_bytes = 9'd30 + {2'd0, reply_length};
    end
    if (kind == TX_LCP_CONF_ACK || kind == TX_IPCP_CONF_ACK) begin
      frame_bytes = 9'd26 + {2'd0, reply_length};
    end
    if (dhcp_kind) begin
      frame_bytes = 9'd342;
    end
  end

  assign wire_bytes = frame_bytes + (request_tagged ? 9'd4 : 9'd0);
  assign final_byte = (wire_bytes < 9'd60) ? 9'd59 : wire_bytes - 9'd1;

  // Build the first 96 bytes
  always_comb begin
    head = '0;
    {head[0], head[1], head[2], head[3], head[4], head[5]} = destination;
    {head[6], head[7], head[8], head[9], head[10], head[11]} = request.client_mac;
    head[14] = 8'h11;
    {head[16], head[17]} = request.session;
    case (kind)
      TX_PADI, TX_PADR: begin
        {head[12], head[13]} = 16'h8863;
        head[15] = (kind == TX_PADI) ? 8'h09 : 8'h19;
        {head[16], head[17]} = 16'h0000;
        {head[18], head[19]} = 16'd10;
        {head[20], head[21], head[22], head[23]} = 32'h0101_0000;
        {head[24], head[25], head[26], head[27]} = 32'h0103_0002;
        {head[28], head[29]} = {6'd0, request.ctx};
        if (kind == TX_PADR) begin
          {head[18], head[19]} = 16'd10 + {9'd0, reply_length};
          for (int position = 0; position < DATA_BYTES; position++) begin
            head[30 + position] = reply_options[position];
          end
        end
      end
      TX_PADT: begin
        {head[12], head[13]} = 16'h8863;
        head[15] = 8'hA7;
      end
      TX_LCP_CONF_REQ: begin
        {head[12], head[13]} = 16'h8864;
        {head[18], head[19], head[20], head[21]} = 32'h0010_C021;
        {head[22], head[23], head[24], head[25]} = {8'h01, our_ident, 16'd14};
        {head[26], head[27], head[28], head[29]} = 32'h0104_05D4;
        {head[30], head[31]} = 16'h0506;
        {head[32], head[33], head[34], head[35]} = our_magic;
      end
      TX_LCP_CONF_ACK, TX_IPCP_CONF_ACK: begin
        {head[12], head[13]} = 16'h8864;
        {head[18], head[19], head[20], head[21]} = {8'h00, {1'b0, reply_length} + 8'd6, reply_protocol};
        {head[22], head[23], head[24], head[25]} = {reply_code, request.ident, 8'h00, {1'b0, reply_length} + 8'd4};
        for (int position = 0; position < DATA_BYTES; position++) begin
          head[26 + position] = reply_options[position];
        end
      end
      TX_LCP_ECHO_REPLY: begin
        {head[12], head[13]} = 16'h8864;
        {head[18], head[19], head[20], head[21]} = 32'h000A_C021;
        {head[22], head[23], head[24], head[25]} = {8'h0A, request.ident, 16'd8};
        {head[26], head[27], head[28], head[29]} = our_magic;
      end
      TX_LCP_TERM_ACK: begin
        {head[12], head[13]} = 16'h8864;
        {head[18], head[19], head[20], head[21]} = 32'h0006_C021;
        {head[22], head[23], head[24], head[25]} = {8'h06, request.ident, 16'd4};
      end
      TX_IPCP_CONF_REQ: begin
        {head[12], head[13]} = 16'h8864;
        {head[18], head[19], head[20], head[21]} = 32'h000C_8021;
        {head[22], head[23], head[24], head[25]} = {8'h01, our_ident, 16'd10};
        {head[26], head[27], head[28], head[29], head[30], head[31]} = {16'h0306, request.address};
      end
      default: begin
        {head[12], head[13]} = 16'h0800;
        {head[14], head[15], head[16], head[17]} = 32'h4500_0148;
        {head[22], head[23]} = 16'h4011;
        {head[24], head[25]} = checksum;
        {head[26], head[27], head[28], head[29]} = ip_source;
        {head[30], head[31], head[32], head[33]} = ip_destination;
        {head[34], head[35], head[36], head[37]} = 32'h0044_0043;
        {head[38], head[39]} = 16'd308;
        {head[42], head[43], head[44], head[45]} = 32'h0101_0600;
        {head[46], head[47], head[48], head[49]} = xid;
        if (!unicast_dhcp) begin
          {head[52], head[53]} = 16'h8000;
        end else begin
          {head[54], head[55], head[56], head[57]} = request.address;
        end
      end
    endcase
  end

  // Build the DHCP options
  always_comb begin
    options = '0;
    {options[0], options[1]} = 16'h3501;
    options[3] = 8'hFF;
    case (kind)
      TX_DHCP_DISCOVER: options[2] = 8'h01;
      TX_DHCP_REQUEST: begin
        options[2] = 8'h03;
        {options[3], options[4]} = 16'h3204;
        {options[5], options[6], options[7], options[8]} = request.address;
        {options[9], options[10]} = 16'h3604;
        {options[11], options[12], options[13], options[14]} = request.data[95:64];
        options[15] = 8'hFF;
      end
      TX_DHCP_RELEASE: begin
        options[2] = 8'h07;
        {options[3], options[4]} = 16'h3604;
        {options[5], options[6], options[7], options[8]} = request.data[95:64];
        options[9] = 8'hFF;
      end
      default: options[2] = 8'h03;
    endcase
  end

  // Header register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else if (transfer) begin
      header_valid <= known_kind;
    end else if (header_take) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      header_head <= head;
      header_options <= options;
      header_dhcp <= dhcp_kind;
      header_last <= final_byte[8:4];
      header_keep <= 16'hFFFF >> (4'd15 - final_byte[3:0]);
      header_tagged <= request_tagged;
      header_tag <= {4'd0, request_vid};
    end
  end

endmodule
