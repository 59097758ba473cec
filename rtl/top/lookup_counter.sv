// Gated event counter

module lookup_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic        count_clock;
  logic [15:0] low_count;
  logic [15:0] high_count;
  logic        low_full;

  clock_gate u_gate (
    .clk(clk),
    .enable(increment),
    .reset_active(!rst_n),
    .scan_en(scan_en),
    .clk_gated(count_clock)
  );

  // Carry into the upper half from a flag set one count ahead, to keep the adder short
  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      low_count <= '0;
      high_count <= '0;
      low_full <= 1'b0;
    end else begin
      low_count <= low_count + 16'd1;
      low_full <= low_count == 16'hFFFE;
      if (low_full) begin
        high_count <= high_count + 16'd1;
      end
    end
  end

  assign count = {high_count, low_count};

endmodule
