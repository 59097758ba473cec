// Transmit beat generator

module tx_beat_generator (
  input  logic clk,
  input  logic rst_n,
  input  logic header_valid,
  input  logic [767:0] header_head,
  input  logic [127:0] header_options,
  input  logic header_dhcp,
  input  logic [4:0] header_last,
  input  logic [15:0] header_keep,
  input  logic header_tagged,
  input  logic [15:0] header_tag,
  output logic header_take,
  output logic push_valid,
  output logic [127:0] push_data,
  output logic [15:0] push_keep,
  output logic push_last,
  input  logic push_ready,
  output logic count_tx_frame
);

  // Beat position
  logic [4:0] beat_index;
  logic last_beat;
  logic [5:0][127:0] head_beats;
  logic [127:0] plain_beat;
  logic [31:0] carry;

  assign head_beats = header_head;
  assign last_beat = (beat_index == header_last);
  assign push_valid = header_valid && push_ready;
  assign header_take = push_valid && last_beat;

  // Select the untagged beat
  // DHCP beats 4, 17 and 18 carry the hardware address, cookie and options; the rest is zero.
  always_comb begin
    plain_beat = 128'd0;
    if (beat_index < 5'd6) begin
      plain_beat = head_beats[beat_index[2:0]];
    end
    if (header_dhcp && beat_index == 5'd4) begin
      plain_beat[95:48] = header_head[95:48];
    end
    if (header_dhcp && beat_index == 5'd17) begin
      plain_beat[79:48] = 32'h6353_8263;
      plain_beat[127:80] = header_options[47:0];
    end
    if (header_dhcp && beat_index == 5'd18) begin
      plain_beat[79:0] = header_options[127:48];
    end
  end

  // Insert the VLAN tag
  // Tagged beats lag by four bytes, carried over from the previous beat.
  always_comb begin
    push_data = plain_beat;
    if (header_tagged && beat_index == 5'd0) begin
      push_data = {header_tag[7:0], header_tag[15:8], 16'h0081, plain_beat[95:0]};
    end
    if (header_tagged && beat_index != 5'd0) begin
      push_data = {plain_beat[95:0], carry};
    end
  end

  assign push_keep = last_beat ? header_keep : 16'hFFFF;

  assign push_last = last_beat;

  // Advance the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 5'd0;
      count_tx_frame <= 1'b0;
    end else begin
      if (push_valid) begin
        beat_index <= last_beat ? 5'd0 : beat_index + 5'd1;
      end
      count_tx_frame <= header_take;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      carry <= plain_beat[127:96];
    end
  end

endmodule
