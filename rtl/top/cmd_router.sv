// Command router to the partitions

module cmd_router (
  input  logic             clk,
  input  logic             rst_n,

  // Command words from the bridge
  input  logic             command_valid,
  input  logic [1:0]       command_port,
  input  logic [31:0]      command_word,
  output logic             command_ready,

  // Command channels to the partitions
  output logic [3:0]       cmd_valid,
  input  logic [3:0]       cmd_ready,
  output logic [3:0][31:0] cmd_data,

  // Partitions that have left reset and finished their sweep
  output logic [3:0]       partition_ready
);

  // Take a word only into an empty station
  assign command_ready = !cmd_valid[command_port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 4'b0000;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (command_valid && command_ready && (command_port == port[1:0])) begin
          cmd_valid[port] <= 1'b1;
        end else if (cmd_ready[port]) begin
          cmd_valid[port] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (command_valid && command_ready && (command_port == port[1:0])) begin
        cmd_data[port] <= command_word;
      end
    end
  end

  // Note the first ready of each partition after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_ready <= 4'b0000;
    end else begin
      partition_ready <= partition_ready | cmd_ready;
    end
  end

endmodule
