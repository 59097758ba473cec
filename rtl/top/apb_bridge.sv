// Register bridge on the core clock

module apb_bridge
  import sem_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Crossing from the APB clock
  input  logic             crossing_request,
  input  logic             crossing_write,
  input  logic [2:0]       crossing_target,
  input  logic [11:0]      crossing_address,
  input  logic [31:0]      crossing_write_data,
  output logic             crossing_ack,
  output logic [31:0]      crossing_read_data,
  output logic             crossing_error,
  output logic             core_ready,

  // Top registers
  output logic [31:0]      tick_cycles,
  input  logic             lookup_sweep_done,
  input  logic [3:0]       wheel_sweep_done,
  input  logic [31:0]      lookup_count,
  input  logic [31:0]      insert_count,
  input  logic [31:0]      insert_full_count,
  input  logic [31:0]      delete_count,

  // Partition commands
  output logic             command_valid,
  output logic [1:0]       command_port,
  output logic [31:0]      command_word,
  input  logic             command_ready,
  input  logic             command_open,
  input  logic [3:0]       partition_ready,

  // Read data from the stations
  input  logic [3:0]       read_valid,
  input  logic [3:0][11:0] read_address,
  input  logic [3:0][31:0] read_data
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_SEND_DATA,
    STATE_WAIT_READ,
    STATE_ACK
  } state_t;

  // Refuse a port access not served within 512 cycles of taking its request
  localparam logic [8:0] WAIT_LIMIT = 9'd511;

  state_t state;

  logic        request_sync;
  logic        request_taken;
  logic        access_write;
  logic        access_top;
  logic [1:0]  access_port;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] top_read_data;
  logic [31:0] status;
  logic [3:0]  discard;
  logic        read_arrived;
  logic [8:0]  wait_count;
  logic        wait_over;
  logic        port_open;

  // Synchronize the request
  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(crossing_request),
    .data_out(request_sync)
  );

  // Report ready once the table and the wheels are swept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= lookup_sweep_done && (wheel_sweep_done == 4'b1111);
    end
  end

  // Read the top registers
  assign status = {23'd0, partition_ready, wheel_sweep_done, lookup_sweep_done};

  always_comb begin
    case (access_address)
      12'h001: top_read_data = tick_cycles;
      12'h002: top_read_data = status;
      12'h004: top_read_data = lookup_count;
      12'h005: top_read_data = insert_count;
      12'h006: top_read_data = insert_full_count;
      12'h007: top_read_data = delete_count;
      default: top_read_data = '0;
    endcase
  end

  // Match read data to the pending read
  assign read_arrived = read_valid[access_port]
                     && !discard[access_port]
                     && (read_address[access_port] == access_address);

  // Count the wait of the access
  always_ff @(posedge clk) begin
    if (!rst_n || (state == STATE_IDLE)) begin
      wait_count <= '0;
    end else if (!wait_over) begin
      wait_count <= wait_count + 9'd1;
    end
  end

  assign wait_over = wait_count == WAIT_LIMIT;

  // Send a word only to a channel that will take it, with no late read of its port outstanding
  assign port_open = command_open && !discard[access_port];

  // Run one access per request
  // A fall of the request is noted in any state, so an access abandoned by rst_apb_n ends without an
  // acknowledge and a request that is already high afterwards is taken as a new one. The read data
  // and error have no reset: they stay stable behind an acknowledge that rst_core_n cuts short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request_taken <= 1'b1;
      crossing_ack <= 1'b0;
      command_valid <= 1'b0;
      tick_cycles <= 32'd1000;
    end else begin
      if (!request_sync) begin
        request_taken <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          if (request_sync && !request_taken) begin
            request_taken <= 1'b1;
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (command_valid) begin
            // Finish a write once its address word is out, so the partition never keeps half a pair.
            if (command_ready) begin
              command_valid <= access_write;
              state <= access_write ? STATE_SEND_DATA : STATE_WAIT_READ;
            end
          end else if (!request_sync) begin
            state <= STATE_IDLE;
          end else if (access_top) begin
            if (access_write && (access_address == 12'h001)) begin
              tick_cycles <= access_write_data;
            end
            crossing_read_data <= top_read_data;
            crossing_error <= 1'b0;
            state <= STATE_ACK;
          end else if (!partition_ready[access_port] || wait_over) begin
            crossing_read_data <= '0;
            crossing_error <= 1'b1;
            state <= STATE_ACK;
          end else if (port_open) begin
            command_valid <= 1'b1;
          end
        end
        STATE_SEND_DATA: begin
          if (command_ready) begin
            command_valid <= 1'b0;
            crossing_read_data <= '0;
            crossing_error <= 1'b0;
            state <= (request_sync && request_taken) ? STATE_ACK : STATE_IDLE;
          end
        end
        STATE_WAIT_READ: begin
          if (read_arrived) begin
            crossing_read_data <= read_data[access_port];
            crossing_error <= 1'b0;
            state <= request_sync ? STATE_ACK : STATE_IDLE;
          end else if (!request_sync) begin
            state <= STATE_IDLE;
          end else if (wait_over) begin
            crossing_read_data <= '0;
            crossing_error <= 1'b1;
            state <= STATE_ACK;
          end
        end
        default: begin
          crossing_ack <= request_sync;
          if (!request_sync) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Drop the late answer of an abandoned or refused read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 4'b0000;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if ((state == STATE_WAIT_READ) && (!request_sync || wait_over) && !read_arrived && (access_port == port[1:0])) begin
          discard[port] <= 1'b1;
        end else if (read_valid[port]) begin
          discard[port] <= 1'b0;
        end
      end
    end
  end

  // Capture the request fields when the request is taken
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && request_sync && !request_taken) begin
      access_write <= crossing_write;
      access_top <= crossing_target == 3'd0;
      access_port <= crossing_target[1:0] - 2'd1;
      access_address <= crossing_address;
      access_write_data <= crossing_write_data;
    end
  end

  // Command words: address first, then data
  always_comb begin
    if (state == STATE_SEND_DATA) begin
      command_word = access_write_data;
    end else if (access_write) begin
      command_word = {CMD_WRITE, 16'd0, access_address};
    end else begin
      command_word = {CMD_READ, 16'd0, access_address};
    end
  end

  assign command_port = access_port;

endmodule
