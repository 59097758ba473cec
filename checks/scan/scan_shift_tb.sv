// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 41;
`else
  localparam int PORTS = 8;
`endif
  localparam int PATTERN = 96;
  localparam int MAX_LENGTH = 4096;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;
  int chains;
  int length [PORTS];
  int invert [PORTS];
  bit stream [PORTS][MAX_LENGTH + PATTERN];

  // Level under test, every functional input held at 0
`ifdef SCAN_TOP
  amesbury_sem dut (
    .clk_core(clk_core), .clk_apb(clk_apb), .rst_core_n(1'b0), .rst_apb_n(1'b0),
    .rx0_tdata('0), .rx0_tkeep('0), .rx0_tlast(1'b0), .rx0_tuser(1'b0), .rx0_tvalid(1'b0), .rx0_tready(), .tx0_tdata(), .tx0_tkeep(), .tx0_tlast(), .tx0_tvalid(), .tx0_tready(1'b0),
    .rx1_tdata('0), .rx1_tkeep('0), .rx1_tlast(1'b0), .rx1_tuser(1'b0), .rx1_tvalid(1'b0), .rx1_tready(), .tx1_tdata(), .tx1_tkeep(), .tx1_tlast(), .tx1_tvalid(), .tx1_tready(1'b0),
    .rx2_tdata('0), .rx2_tkeep('0), .rx2_tlast(1'b0), .rx2_tuser(1'b0), .rx2_tvalid(1'b0), .rx2_tready(), .tx2_tdata(), .tx2_tkeep(), .tx2_tlast(), .tx2_tvalid(), .tx2_tready(1'b0),
    .rx3_tdata('0), .rx3_tkeep('0), .rx3_tlast(1'b0), .rx3_tuser(1'b0), .rx3_tvalid(1'b0), .rx3_tready(), .tx3_tdata(), .tx3_tkeep(), .tx3_tlast(), .tx3_tvalid(), .tx3_tready(1'b0),
    .capture_in_data('0), .capture_in_side('0), .capture_out_data(), .capture_out_side(),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0), .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));
`else
  ctx_engine dut (
    .clk_core(clk_core), .rst_core_n(1'b0), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .rx_tdata('0), .rx_tkeep('0), .rx_tlast(1'b0), .rx_tuser(1'b0), .rx_tvalid(1'b0), .rx_tready(),
    .tx_tdata(), .tx_tkeep(), .tx_tlast(), .tx_tvalid(), .tx_tready(1'b0),
    .req_valid(), .req_ready(1'b0), .req_data(), .rsp_valid(1'b0), .rsp_ready(), .rsp_data('0),
    .cmd_valid(1'b0), .cmd_ready(), .cmd_data('0));
`endif

  // Shift clocks, both domains together
  always #5 clk_core = ~clk_core;
  always #5 clk_apb = ~clk_apb;

  initial begin
    int longest;
    int cycles;
    int failed;
    int mismatches [PORTS];
    int unknown [PORTS];

    // Read the chain table
    if (!$value$plusargs("chains=%d", chains) || chains != PORTS) begin
      $error("scan_shift: chain table missing or for %0d chains, not %0d", chains, PORTS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < PORTS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("scan_shift: no usable length for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    cycles = longest + PATTERN;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles from an unknown state", chains, longest, cycles);

    // Draw each chain's input stream
    void'($urandom(7));
    for (int chain = 0; chain < PORTS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream[chain][cycle] = $urandom_range(1, 0);
      end
    end

    // Shift, comparing each output with the input one chain length earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < PORTS; chain++) begin
        int source;
        source = cycle - length[chain];
        if (source >= 0 && source < PATTERN + longest - length[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            mismatches[chain]++;
          end else if (scan_out[chain] !== (stream[chain][source] ^ invert[chain][0])) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
      if (cycle % 512 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < PORTS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
        $display("scan_shift: chain %0d (%0d flops) FAIL: %0d of %0d bits wrong, %0d unknown", chain, length[chain],
                 mismatches[chain], cycles - length[chain], unknown[chain]);
      end
    end
    $display("FIGURE scan_chains_failing %0d", failed);
    if (failed != 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains do not shift", failed, PORTS);
    end else begin
      $display("scan_shift: PASS, %0d chains shift their length", PORTS);
    end
    $finish;
  end

endmodule
