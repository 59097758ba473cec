// Command router to the partitions

module cmd_router (
  input  logic             clk,
  input  logic             rst_n,

  // Command words from the bridge
  input  logic             command_valid,
  input  logic [1:0]       command_port,
  input  logic [31:0]      command_word,
  output logic             command_ready,
  output logic             command_open,

  // Command channels to the partitions
  output logic [3:0]       cmd_valid,
  input  logic [3:0]       cmd_ready,
  output logic [3:0][31:0] cmd_data,

  // Partitions that have left reset and finished their sweep
  output logic [3:0]       partition_ready
);

  logic [3:0] load;
  logic [3:0] open;

  // Take a word only into an empty station
  assign command_ready = !cmd_valid[command_port];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      load[port] = command_valid && command_ready && (command_port == port[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 4'b0000;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (load[port]) begin
          cmd_valid[port] <= 1'b1;
        end else if (cmd_ready[port]) begin
          cmd_valid[port] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (load[port]) begin
        cmd_data[port] <= command_word;
      end
    end
  end

  // Mark each channel that offers ready with its station empty
  // A partition stops offering ready while a read or a client command waits, and only a word from
  // the station can start such a wait, so a channel marked open takes the next word within a few
  // cycles. The mark clears when a word is loaded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 4'b0000;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (load[port]) begin
          open[port] <= 1'b0;
        end else if (cmd_ready[port] && !cmd_valid[port]) begin
          open[port] <= 1'b1;
        end
      end
    end
  end

  assign command_open = open[command_port];

  // Note the first ready of each partition after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_ready <= 4'b0000;
    end else begin
      partition_ready <= partition_ready | cmd_ready;
    end
  end

endmodule
