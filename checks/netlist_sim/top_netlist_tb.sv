// Top netlist testbench

`timescale 1ns/1ps

module top_netlist_tb;

  localparam realtime CORE_HALF = 0.6025;
  localparam realtime APB_HALF = 5.0;
  localparam int RESET_CYCLES = 34;
  localparam int SWEEP_CYCLES = 2048;
  localparam int ROUND_TRIP_LIMIT = 11;
  localparam int CAPTURE_STAGES = 3;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [127:0] rx_tdata [4];
  logic [15:0] rx_tkeep [4];
  logic rx_tlast [4];
  logic rx_tvalid [4];
  wire rx_tready [4];
  wire [127:0] tx_tdata [4];
  wire [15:0] tx_tkeep [4];
  wire tx_tlast [4];
  wire tx_tvalid [4];
  logic [511:0] capture_in_data = '0;
  logic [63:0] capture_in_side = '0;
  wire [511:0] capture_out_data;
  wire [63:0] capture_out_side;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [40:0] scan_out;
  longint unsigned cycle = 0;
  int errors = 0;
  string test;

  // Top netlist with its partition netlists, scan held off
  amesbury_sem dut (
    .clk_core(clk_core), .clk_apb(clk_apb), .rst_core_n(rst_core_n), .rst_apb_n(rst_apb_n),
    .rx0_tdata(rx_tdata[0]), .rx0_tkeep(rx_tkeep[0]), .rx0_tlast(rx_tlast[0]), .rx0_tuser(1'b0), .rx0_tvalid(rx_tvalid[0]), .rx0_tready(rx_tready[0]),
    .tx0_tdata(tx_tdata[0]), .tx0_tkeep(tx_tkeep[0]), .tx0_tlast(tx_tlast[0]), .tx0_tvalid(tx_tvalid[0]), .tx0_tready(1'b1),
    .rx1_tdata(rx_tdata[1]), .rx1_tkeep(rx_tkeep[1]), .rx1_tlast(rx_tlast[1]), .rx1_tuser(1'b0), .rx1_tvalid(rx_tvalid[1]), .rx1_tready(rx_tready[1]),
    .tx1_tdata(tx_tdata[1]), .tx1_tkeep(tx_tkeep[1]), .tx1_tlast(tx_tlast[1]), .tx1_tvalid(tx_tvalid[1]), .tx1_tready(1'b1),
    .rx2_tdata(rx_tdata[2]), .rx2_tkeep(rx_tkeep[2]), .rx2_tlast(rx_tlast[2]), .rx2_tuser(1'b0), .rx2_tvalid(rx_tvalid[2]), .rx2_tready(rx_tready[2]),
    .tx2_tdata(tx_tdata[2]), .tx2_tkeep(tx_tkeep[2]), .tx2_tlast(tx_tlast[2]), .tx2_tvalid(tx_tvalid[2]), .tx2_tready(1'b1),
    .rx3_tdata(rx_tdata[3]), .rx3_tkeep(rx_tkeep[3]), .rx3_tlast(rx_tlast[3]), .rx3_tuser(1'b0), .rx3_tvalid(rx_tvalid[3]), .rx3_tready(rx_tready[3]),
    .tx3_tdata(tx_tdata[3]), .tx3_tkeep(tx_tkeep[3]), .tx3_tlast(tx_tlast[3]), .tx3_tvalid(tx_tvalid[3]), .tx3_tready(1'b1),
    .capture_in_data(capture_in_data), .capture_in_side(capture_in_side),
    .capture_out_data(capture_out_data), .capture_out_side(capture_out_side),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out));

  // Clocks and cycle count
  always #(CORE_HALF) clk_core = ~clk_core;
  always #(APB_HALF) clk_apb = ~clk_apb;
  always @(posedge clk_core) cycle <= cycle + 1;

  // Partition boundary ports inside the netlist hierarchy
  wire req_valid [4] = '{dut.u_ctx0.req_valid, dut.u_ctx1.req_valid, dut.u_ctx2.req_valid, dut.u_ctx3.req_valid};
  wire [111:0] req_data [4] = '{dut.u_ctx0.req_data, dut.u_ctx1.req_data, dut.u_ctx2.req_data, dut.u_ctx3.req_data};
  wire rsp_valid [4] = '{dut.u_ctx0.rsp_valid, dut.u_ctx1.rsp_valid, dut.u_ctx2.rsp_valid, dut.u_ctx3.rsp_valid};
  wire rsp_ready [4] = '{dut.u_ctx0.rsp_ready, dut.u_ctx1.rsp_ready, dut.u_ctx2.rsp_ready, dut.u_ctx3.rsp_ready};
  wire [31:0] rsp_data [4] = '{dut.u_ctx0.rsp_data, dut.u_ctx1.rsp_data, dut.u_ctx2.rsp_data, dut.u_ctx3.rsp_data};

  // Control outputs, each by name
  function automatic string unknown_controls();
    string found;
    found = "";
    for (int port = 0; port < 4; port++) begin
      if ($isunknown(rx_tready[port])) found = {found, $sformatf(" rx%0d_tready", port)};
      if ($isunknown(tx_tvalid[port])) found = {found, $sformatf(" tx%0d_tvalid", port)};
    end
    if ($isunknown(apb_pready)) found = {found, " apb_pready"};
    if ($isunknown(apb_pslverr)) found = {found, " apb_pslverr"};
    return found;
  endfunction

  // Count the scan outputs that are unknown
  // In functional mode a scan output shows the last flop of its chain, a data register without
  // reset, so it is reported and not judged.
  function automatic int unknown_scan_outputs();
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 41; bit_index++) begin
      if ($isunknown(scan_out[bit_index])) count++;
    end
    return count;
  endfunction

  // Read a register over APB
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) break;
    end
    data = apb_prdata;
    error = (apb_pready !== 1'b1) || (apb_pslverr !== 1'b0);
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Send one PADT to a partition: 60 bytes in four beats
  task automatic send_padt(input int port, input logic [47:0] client_mac);
    logic [7:0] frame [64];
    for (int index = 0; index < 64; index++) frame[index] = 8'h00;
    for (int index = 0; index < 6; index++) begin
      frame[index] = client_mac[47 - 8 * index -: 8];
      frame[6 + index] = 8'h0A;
    end
    frame[12] = 8'h88;
    frame[13] = 8'h63;
    frame[14] = 8'h11;
    frame[15] = 8'hA7;
    frame[17] = 8'h01;
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk_core);
      for (int lane = 0; lane < 16; lane++) rx_tdata[port][8 * lane +: 8] = frame[16 * beat + lane];
      rx_tkeep[port] = (beat == 3) ? 16'h0FFF : 16'hFFFF;
      rx_tlast[port] = (beat == 3);
      rx_tvalid[port] = 1'b1;
      do @(posedge clk_core); while (rx_tready[port] !== 1'b1);
    end
    @(negedge clk_core);
    rx_tvalid[port] = 1'b0;
    rx_tlast[port] = 1'b0;
  endtask

  // Measure one lookup round trip at the partition's boundary
  task automatic round_trip(input int port, output int cycles);
    longint unsigned sent;
    logic [3:0] tag;
    cycles = -1;
    fork
      send_padt(port, 48'h02_00_00_00_10_00 | port);
      begin
        for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
          @(negedge clk_core);
          if (req_valid[port] === 1'b1 && req_data[port][111:108] === 4'd1) break;
        end
        if (req_valid[port] !== 1'b1 || req_data[port][111:108] !== 4'd1) begin
          $error("round trip: partition %0d sent no lookup", port);
        end else begin
          sent = cycle;
          tag = req_data[port][107:104];
          for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
            @(negedge clk_core);
            if (rsp_valid[port] === 1'b1 && rsp_ready[port] === 1'b1 && rsp_data[port][31:28] inside {4'd1, 4'd2}
                && rsp_data[port][27:24] === tag) begin
              cycles = int'(cycle - sent) + 1;
              break;
            end
          end
          if (cycles < 0) $error("round trip: no lookup result reached partition %0d", port);
        end
      end
    join
  endtask

  // Drive the capture bus and check it three cycles later
  logic [575:0] capture_history [$];
  int capture_checked = 0;
  int capture_match [1:6];
  initial begin
    for (int delay = 1; delay <= 6; delay++) capture_match[delay] = 0;
    forever begin
      @(negedge clk_core);
      if (capture_history.size() >= 6) begin
        for (int delay = 1; delay <= 6; delay++) begin
          if ({capture_out_data, capture_out_side} === capture_history[capture_history.size() - delay]) capture_match[delay]++;
        end
        capture_checked++;
      end
      capture_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                         $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      capture_in_side = {$urandom, $urandom};
      capture_history.push_back({capture_in_data, capture_in_side});
      if (capture_history.size() > 8) void'(capture_history.pop_front());
    end
  end

  initial begin
    logic [31:0] data;
    logic error;
    int apb_edges;
    int worst;
    int cycles;
    string unknown;
    int unknown_cycles;
    int count;

    if (!$value$plusargs("test=%s", test)) test = "xcheck";
    for (int port = 0; port < 4; port++) begin
      rx_tdata[port] = '0;
      rx_tkeep[port] = '0;
      rx_tlast[port] = 1'b0;
      rx_tvalid[port] = 1'b0;
    end

    // Hold both resets for the minimum length, from an unknown state
    apb_edges = 0;
    fork
      repeat (RESET_CYCLES) @(posedge clk_core);
      forever begin
        @(posedge clk_apb);
        apb_edges++;
      end
    join_any
    disable fork;
    @(negedge clk_core);
    $display("netlist: reset held %0d clk_core and %0d clk_apb cycles (%.1f ns)", RESET_CYCLES, apb_edges, $realtime);
    if (apb_edges < 4) $error("netlist: reset shorter than four clk_apb cycles");
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;

    // Watch the control outputs through the sweeps
    unknown_cycles = 0;
    unknown = "";
    for (int wait_cycles = 0; wait_cycles < SWEEP_CYCLES + 64; wait_cycles++) begin
      @(negedge clk_core);
      if (unknown_controls() != "") begin
        unknown_cycles++;
        unknown = unknown_controls();
      end
      if (wait_cycles % 512 == 0) $display("netlist: cycle %0d after reset", wait_cycles);
    end
    $display("netlist: sweeps over, %0d cycles after reset", SWEEP_CYCLES + 64);

    // Check the control outputs after the sweeps and one register read
    apb_read(16'h0000, data, error);
    $display("netlist: ID reads 0x%08h%s", data, error ? " with an error" : "");
    if (error || data !== 32'h5E0A_0100) begin
      $error("netlist: ID read gave 0x%08h, error %0b", data, error);
    end
    if (test == "xcheck") begin
      unknown = unknown_controls();
      count = 0;
      foreach (unknown[index]) count += (unknown[index] == " ");
      $display("FIGURE xcheck_unknown_controls %0d", count);
      $display("FIGURE xcheck_unknown_scan_outputs %0d", unknown_scan_outputs());
      if (unknown != "") begin
        $error("xcheck: FAIL, control outputs unknown after reset and sweeps:%s", unknown);
      end else begin
        $display("xcheck: PASS, every control output known after reset and the sweeps");
      end
      if (unknown_cycles != 0) begin
        $display("xcheck: note, control outputs were unknown in %0d cycles during the sweeps", unknown_cycles);
      end
      $finish;
    end

    // Measure the lookup round trip of each partition alone
    worst = 0;
    for (int port = 0; port < 4; port++) begin
      round_trip(port, cycles);
      $display("latency: partition %0d lookup round trip %0d cycles", port, cycles);
      if (cycles < 0) cycles = 1000;
      worst = (cycles > worst) ? cycles : worst;
      repeat (40) @(negedge clk_core);
    end
    $display("FIGURE lookup_round_trip_cycles %0d", worst);
    if (worst > ROUND_TRIP_LIMIT) begin
      $error("latency: FAIL, lookup round trip %0d cycles, limit %0d", worst, ROUND_TRIP_LIMIT);
    end

    // Report the capture bus delay that matches in every cycle
    cycles = -1;
    for (int delay = 1; delay <= 6; delay++) begin
      if (capture_checked > 0 && capture_match[delay] == capture_checked) cycles = delay;
    end
    $display("latency: capture bus checked in %0d cycles", capture_checked);
    $display("FIGURE capture_latency_cycles %0d", cycles);
    if (cycles != CAPTURE_STAGES) begin
      $error("latency: FAIL, capture bus delay %0d cycles, not %0d", cycles, CAPTURE_STAGES);
    end else if (worst <= ROUND_TRIP_LIMIT) begin
      $display("latency: PASS, round trip %0d cycles (limit %0d), capture bus %0d cycles", worst, ROUND_TRIP_LIMIT, cycles);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50us;
    $error("netlist: watchdog expired");
    $finish;
  end

endmodule
