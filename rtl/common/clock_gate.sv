// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic clk_gated
);

  // Open during reset so synchronous resets reach the gated flops
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable | reset_active),
    .SE(scan_en),
    .GCLK(clk_gated)
  );

endmodule
