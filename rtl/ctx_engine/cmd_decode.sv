// Command decoder and partition registers

module cmd_decode
  import sem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  // Command channel
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [31:0] cmd_data,

  // Read data to the request channel
  output logic read_valid,
  output logic [31:0] read_data,
  output logic [11:0] read_address,
  input  logic read_ready,

  // Client commands
  output logic client_valid,
  output logic [1:0] client_action,
  output logic [CTX_W-1:0] client_ctx,
  output logic [MAC_W-1:0] client_mac,
  input  logic client_ready,

  // Register writes to the peer registers
  output logic register_write,
  output logic [11:0] register_address,
  output logic [31:0] register_data,

  // Values to read
  input  logic [MAC_W-1:0] ac_mac,
  input  logic [31:0] server_ip,
  input  logic [MAC_W-1:0] server_mac,
  input  logic [TICK_W-1:0] now_tick,
  input  logic [9:0][31:0] counts,

  // Settings
  output logic receive_enable,
  output logic [7:0] retry_ticks,
  output logic [2:0] max_retries,
  output logic vlan_enable,
  output logic [11:0] vlan_id,
  output logic [7:0] ticks_per_second
);

  logic ready_q;
  logic ready_next;
  logic word_valid_q;
  logic [31:0] word_q;
  logic [3:0] command_op;
  logic [11:0] command_address;
  logic data_expected_q;
  logic [11:0] write_address_q;

  logic start_read;
  logic write_strobe;
  logic read_valid_q;
  logic read_valid_next;
  logic [31:0] read_data_q;
  logic [11:0] read_address_q;
  logic [31:0] read_value;

  logic client_valid_q;
  logic client_valid_next;
  logic [1:0] client_action_q;
  logic [CTX_W-1:0] client_ctx_q;
  logic [MAC_W-1:0] client_mac_q;

  logic receive_enable_q;
  logic [7:0] retry_ticks_q;
  logic [2:0] max_retries_q;
  logic vlan_enable_q;
  logic [11:0] vlan_id_q;
  logic [7:0] ticks_per_second_q;

  // Register the command word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= cmd_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    word_q <= cmd_data;
  end

  // Classify the word
  // The word after a write address word is always its data word, whatever its upper bits.
  assign command_op = word_q[31:28];
  assign command_address = word_q[11:0];
  assign write_strobe = word_valid_q && data_expected_q;
  assign start_read = word_valid_q && !data_expected_q && command_op == CMD_READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_expected_q <= 1'b0;
    end else if (word_valid_q) begin
      data_expected_q <= !data_expected_q && command_op == CMD_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid_q && !data_expected_q) begin
      write_address_q <= command_address;
    end
  end

  // Share the write with the peer registers
  assign register_write = write_strobe;
  assign register_address = write_address_q;
  assign register_data = word_q;

  // Settings registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_enable_q <= 1'b1;
      client_mac_q <= '0;
      retry_ticks_q <= 8'd8;
      max_retries_q <= 3'd3;
      vlan_enable_q <= 1'b0;
      vlan_id_q <= '0;
      ticks_per_second_q <= 8'd4;
    end else if (write_strobe) begin
      case (write_address_q)
        REG_CONTROL: receive_enable_q <= word_q[0];
        REG_CLIENT_MAC_HI: client_mac_q[47:32] <= word_q[15:0];
        REG_CLIENT_MAC_LO: client_mac_q[31:0] <= word_q;
        REG_RETRY: begin
          retry_ticks_q <= word_q[7:0];
          max_retries_q <= word_q[10:8];
        end
        REG_VLAN: begin
          vlan_enable_q <= word_q[12];
          vlan_id_q <= word_q[11:0];
        end
        REG_TICKS_PER_SECOND: ticks_per_second_q <= word_q[7:0];
        default: ;
      endcase
    end
  end

  // Client command
  // The command waits until the pipeline takes it, and the channel takes no word meanwhile,
  // so the client MAC registers stay stable behind it.
  assign client_valid_next = client_valid_q ? !client_ready : (write_strobe && write_address_q == REG_CLIENT_CMD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_valid_q <= 1'b0;
      client_action_q <= '0;
      client_ctx_q <= '0;
    end else begin
      client_valid_q <= client_valid_next;
      if (write_strobe && write_address_q == REG_CLIENT_CMD) begin
        client_action_q <= word_q[31:30];
        client_ctx_q <= word_q[CTX_W-1:0];
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (command_address)
      REG_CONTROL: read_value[0] = receive_enable_q;
      REG_CLIENT_MAC_HI: read_value[15:0] = client_mac_q[47:32];
      REG_CLIENT_MAC_LO: read_value = client_mac_q[31:0];
      REG_CLIENT_CMD: begin
        read_value[31:30] = client_action_q;
        read_value[CTX_W-1:0] = client_ctx_q;
      end
      REG_AC_MAC_HI: read_value[15:0] = ac_mac[47:32];
      REG_AC_MAC_LO: read_value = ac_mac[31:0];
      REG_SERVER_IP: read_value = server_ip;
      REG_SERVER_MAC_HI: read_value[15:0] = server_mac[47:32];
      REG_SERVER_MAC_LO: read_value = server_mac[31:0];
      REG_RETRY: begin
        read_value[7:0] = retry_ticks_q;
        read_value[10:8] = max_retries_q;
      end
      REG_VLAN: begin
        read_value[12] = vlan_enable_q;
        read_value[11:0] = vlan_id_q;
      end
      REG_TICKS_PER_SECOND: read_value[7:0] = ticks_per_second_q;
      REG_CURRENT_TICK: read_value[TICK_W-1:0] = now_tick;
      REG_CNT_RX_FRAMES: read_value = counts[0];
      REG_CNT_RX_DROPPED: read_value = counts[1];
      REG_CNT_TX_FRAMES: read_value = counts[2];
      REG_CNT_LOOKUP_MISS: read_value = counts[3];
      REG_CNT_MAC_MISMATCH: read_value = counts[4];
      REG_CNT_INSERT_FAILED: read_value = counts[5];
      REG_CNT_SESSIONS_UP: read_value = counts[6];
      REG_CNT_RETRIES: read_value = counts[7];
      REG_CNT_TIMEOUTS: read_value = counts[8];
      REG_CNT_STALE_EVENTS: read_value = counts[9];
      default: ;
    endcase
  end

  // Hold the read data until the request channel takes it
  assign read_valid_next = read_valid_q ? !read_ready : start_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      read_data_q <= read_value;
      read_address_q <= command_address;
    end
  end

  // Take one word every other cycle at most
  // Ready drops after each offered cycle, so the word taken has left the input register before
  // the next offer, and a waiting read or client command stops the channel.
  assign ready_next = enable && !ready_q && !read_valid_next && !client_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Drive the outputs
  assign cmd_ready = ready_q;
  assign read_valid = read_valid_q;
  assign read_data = read_data_q;
  assign read_address = read_address_q;
  assign client_valid = client_valid_q;
  assign client_action = client_action_q;
  assign client_ctx = client_ctx_q;
  assign client_mac = client_mac_q;
  assign receive_enable = receive_enable_q;
  assign retry_ticks = retry_ticks_q;
  assign max_retries = max_retries_q;
  assign vlan_enable = vlan_enable_q;
  assign vlan_id = vlan_id_q;
  assign ticks_per_second = ticks_per_second_q;

endmodule
