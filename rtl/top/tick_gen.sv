// Tick generator

module tick_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tick_cycles,
  output logic [15:0] tick_count
);

  logic [15:0] low_cycles;
  logic [15:0] high_cycles;
  logic        low_full;
  logic        tick_due;

  // Compare with at least, so a smaller new period takes effect at once
  assign tick_due = {high_cycles, low_cycles} >= tick_cycles;

  // Count cycles within a tick, the upper half carried from a flag set one cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n || tick_due) begin
      low_cycles <= 16'd1;
      high_cycles <= '0;
      low_full <= 1'b0;
    end else begin
      low_cycles <= low_cycles + 16'd1;
      low_full <= low_cycles == 16'hFFFE;
      if (low_full) begin
        high_cycles <= high_cycles + 16'd1;
      end
    end
  end

  // Advance the tick count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else if (tick_due) begin
      tick_count <= tick_count + 16'd1;
    end
  end

endmodule
