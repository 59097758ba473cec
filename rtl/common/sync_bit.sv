// Single-bit synchronizer

module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage_reg;

  // Shift the level through the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_reg <= '0;
    end else begin
      stage_reg <= {stage_reg[STAGES-2:0], data_in};
    end
  end

  assign data_out = stage_reg[STAGES-1];

endmodule
