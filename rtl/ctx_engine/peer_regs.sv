// Peer address registers

module peer_regs
  import sem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Register writes
  input  logic register_write,
  input  logic [11:0] register_address,
  input  logic [31:0] register_data,

  // Addresses learned from received frames
  input  logic learn_ac_valid,
  input  logic [MAC_W-1:0] learn_ac_mac,
  input  logic learn_server_valid,
  input  logic [31:0] learn_server_ip,
  input  logic [MAC_W-1:0] learn_server_mac,

  // Peer addresses
  output logic [MAC_W-1:0] ac_mac,
  output logic [31:0] server_ip,
  output logic [MAC_W-1:0] server_mac
);

  logic [MAC_W-1:0] ac_mac_q;
  logic [31:0] server_ip_q;
  logic [MAC_W-1:0] server_mac_q;

  logic write_ac_high;
  logic write_ac_low;
  logic write_server_ip;
  logic write_server_high;
  logic write_server_low;

  // Decode the register writes
  assign write_ac_high = register_write && register_address == REG_AC_MAC_HI;
  assign write_ac_low = register_write && register_address == REG_AC_MAC_LO;
  assign write_server_ip = register_write && register_address == REG_SERVER_IP;
  assign write_server_high = register_write && register_address == REG_SERVER_MAC_HI;
  assign write_server_low = register_write && register_address == REG_SERVER_MAC_LO;

  // Access concentrator MAC
  // A zero register is unset and learns from the next accepted frame, so writing zero restarts learning.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ac_mac_q <= '0;
    end else if (write_ac_high) begin
      ac_mac_q[47:32] <= register_data[15:0];
    end else if (write_ac_low) begin
      ac_mac_q[31:0] <= register_data;
    end else if (learn_ac_valid && ac_mac_q == '0) begin
      ac_mac_q <= learn_ac_mac;
    end
  end

  // Server address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      server_ip_q <= '0;
    end else if (write_server_ip) begin
      server_ip_q <= register_data;
    end else if (learn_server_valid && server_ip_q == '0) begin
      server_ip_q <= learn_server_ip;
    end
  end

  // Server MAC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      server_mac_q <= '0;
    end else if (write_server_high) begin
      server_mac_q[47:32] <= register_data[15:0];
    end else if (write_server_low) begin
      server_mac_q[31:0] <= register_data;
    end else if (learn_server_valid && server_mac_q == '0) begin
      server_mac_q <= learn_server_mac;
    end
  end

  assign ac_mac = ac_mac_q;
  assign server_ip = server_ip_q;
  assign server_mac = server_mac_q;

endmodule
