// Statistics counters

module stat_counters #(
  parameter int COUNTERS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [COUNTERS-1:0] increment,
  output logic [COUNTERS-1:0][31:0] counts
);

  logic [COUNTERS-1:0] increment_q;
  logic [COUNTERS-1:0] advance;
  logic [COUNTERS-1:0][15:0] low_q;
  logic [COUNTERS-1:0][15:0] high_q;
  logic [COUNTERS-1:0] low_full_q;
  logic [COUNTERS-1:0] saturated_q;

  // Register the count pulses
  // The pulses come from deep logic in other units, so each counter adds one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  // Count in two halves
  // A 32-bit carry and the saturation test do not fit one cycle together, so the carry into
  // the upper half and the saturation come from flags set one count ahead.
  assign advance = increment_q & ~saturated_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
      low_full_q <= '0;
      saturated_q <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (advance[index]) begin
          low_q[index] <= low_q[index] + 16'd1;
          low_full_q[index] <= low_q[index] == 16'hFFFE;
          saturated_q[index] <= low_q[index] == 16'hFFFE && high_q[index] == 16'hFFFF;
          if (low_full_q[index]) begin
            high_q[index] <= high_q[index] + 16'd1;
          end
        end
      end
    end
  end

  // Join the halves
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counts[index] = {high_q[index], low_q[index]};
    end
  end

endmodule
