// Capture bus register stage

module capture_stage (
  input  logic         clk,
  input  logic [511:0] data_in,
  input  logic [63:0]  side_in,
  output logic [511:0] data_out,
  output logic [63:0]  side_out
);

  // Register the bus without reset
  always_ff @(posedge clk) begin
    data_out <= data_in;
    side_out <= side_in;
  end

endmodule
