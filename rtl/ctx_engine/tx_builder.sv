// Transmit frame builder

module tx_builder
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
  output logic [127:0] tx_tdata,
  output logic [15:0] tx_tkeep,
  output logic tx_tlast,
  output logic tx_tvalid,
  input  logic tx_tready,
  output logic count_tx_frame
);

  // Header register
  logic header_valid;
  logic [767:0] header_head;
  logic [127:0] header_options;
  logic header_dhcp;
  logic [4:0] header_last;
  logic [15:0] header_keep;
  logic header_tagged;
  logic [15:0] header_tag;
  logic header_take;

  // Beats to the buffer
  logic push_valid;
  logic [127:0] push_data;
  logic [15:0] push_keep;
  logic push_last;
  logic push_ready;

  tx_frame_header u_frame_header (
    .clk(clk),
    .rst_n(rst_n),
    .tx_valid(tx_valid),
    .tx_req(tx_req),
    .tx_ready(tx_ready),
    .client_ac_mac(client_ac_mac),
    .server_mac(server_mac),
    .server_ip(server_ip),
    .vlan_enable(vlan_enable),
    .vlan_id(vlan_id),
    .header_valid(header_valid),
    .header_head(header_head),
    .header_options(header_options),
    .header_dhcp(header_dhcp),
    .header_last(header_last),
    .header_keep(header_keep),
    .header_tagged(header_tagged),
    .header_tag(header_tag),
    .header_take(header_take)
  );

  tx_beat_generator u_beat_generator (
    .clk(clk),
    .rst_n(rst_n),
    .header_valid(header_valid),
    .header_head(header_head),
    .header_options(header_options),
    .header_dhcp(header_dhcp),
    .header_last(header_last),
    .header_keep(header_keep),
    .header_tagged(header_tagged),
    .header_tag(header_tag),
    .header_take(header_take),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_keep(push_keep),
    .push_last(push_last),
    .push_ready(push_ready),
    .count_tx_frame(count_tx_frame)
  );

  tx_output_buffer u_output_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_keep(push_keep),
    .push_last(push_last),
    .push_ready(push_ready),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready)
  );

endmodule
