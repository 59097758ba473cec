// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_en,
  output logic rst_sync_n
);

  logic stage1_reg;
  logic stage2_reg;

  // Sample the raw reset
  always_ff @(posedge clk) begin
    stage1_reg <= rst_async_n;
    stage2_reg <= stage1_reg;
  end

  // Hold reset released during shift, so chain data passing through stage2 does not toggle the whole reset tree.
  assign rst_sync_n = stage2_reg | scan_en;

endmodule
