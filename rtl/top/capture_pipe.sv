// Capture bus pipeline

module capture_pipe (
  input  logic         clk,
  input  logic [511:0] capture_in_data,
  input  logic [63:0]  capture_in_side,
  output logic [511:0] capture_out_data,
  output logic [63:0]  capture_out_side
);

  logic [511:0] stage0_data;
  logic [63:0]  stage0_side;
  logic [511:0] stage1_data;
  logic [63:0]  stage1_side;

  // West edge
  capture_stage u_stage0 (
    .clk(clk),
    .data_in(capture_in_data),
    .side_in(capture_in_side),
    .data_out(stage0_data),
    .side_out(stage0_side)
  );

  // Middle of the die
  capture_stage u_stage1 (
    .clk(clk),
    .data_in(stage0_data),
    .side_in(stage0_side),
    .data_out(stage1_data),
    .side_out(stage1_side)
  );

  // East edge
  capture_stage u_stage2 (
    .clk(clk),
    .data_in(stage1_data),
    .side_in(stage1_side),
    .data_out(capture_out_data),
    .side_out(capture_out_side)
  );

endmodule
