// Subscriber session emulator top

module amesbury_sem (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  // Port 0 streams
  input  logic [127:0] rx0_tdata,
  input  logic [15:0]  rx0_tkeep,
  input  logic         rx0_tlast,
  input  logic         rx0_tuser,
  input  logic         rx0_tvalid,
  output logic         rx0_tready,
  output logic [127:0] tx0_tdata,
  output logic [15:0]  tx0_tkeep,
  output logic         tx0_tlast,
  output logic         tx0_tvalid,
  input  logic         tx0_tready,

  // Port 1 streams
  input  logic [127:0] rx1_tdata,
  input  logic [15:0]  rx1_tkeep,
  input  logic         rx1_tlast,
  input  logic         rx1_tuser,
  input  logic         rx1_tvalid,
  output logic         rx1_tready,
  output logic [127:0] tx1_tdata,
  output logic [15:0]  tx1_tkeep,
  output logic         tx1_tlast,
  output logic         tx1_tvalid,
  input  logic         tx1_tready,

  // Port 2 streams
  input  logic [127:0] rx2_tdata,
  input  logic [15:0]  rx2_tkeep,
  input  logic         rx2_tlast,
  input  logic         rx2_tuser,
  input  logic         rx2_tvalid,
  output logic         rx2_tready,
  output logic [127:0] tx2_tdata,
  output logic [15:0]  tx2_tkeep,
  output logic         tx2_tlast,
  output logic         tx2_tvalid,
  input  logic         tx2_tready,

  // Port 3 streams
  input  logic [127:0] rx3_tdata,
  input  logic [15:0]  rx3_tkeep,
  input  logic         rx3_tlast,
  input  logic         rx3_tuser,
  input  logic         rx3_tvalid,
  output logic         rx3_tready,
  output logic [127:0] tx3_tdata,
  output logic [15:0]  tx3_tkeep,
  output logic         tx3_tlast,
  output logic         tx3_tvalid,
  input  logic         tx3_tready,

  // Capture bus
  input  logic [511:0] capture_in_data,
  input  logic [63:0]  capture_in_side,
  output logic [511:0] capture_out_data,
  output logic [63:0]  capture_out_side,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out
);

  logic rst_core_sync_n;
  logic rst_apb_sync_n;
  logic [3:0] partition_reset_n;

  // Partition channels
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][111:0] req_data;
  logic [3:0]        rsp_valid;
  logic [3:0]        rsp_ready;
  logic [3:0][31:0]  rsp_data;
  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_ready;
  logic [3:0][31:0]  cmd_data;

  // Stations to the arbiter
  logic [3:0]             table_valid;
  logic [3:0][1:0]        table_op;
  logic [3:0][3:0]        table_tag;
  logic [3:0][1:0]        table_key_type;
  logic [3:0][9:0]        table_ctx;
  logic [3:0][23:0]       table_signature;
  logic [3:0][3:0][10:0]  table_sets;
  logic [3:0]             table_grant;

  // Stations to the wheels and the bridge
  logic [3:0]        arm_valid;
  logic [3:0]        arm_ready;
  logic [3:0]        arm_move;
  logic [3:0][9:0]   arm_ctx;
  logic [3:0][15:0]  arm_deadline;
  logic [3:0][15:0]  arm_old_deadline;
  logic [3:0]        read_valid;
  logic [3:0][11:0]  read_address;
  logic [3:0][31:0]  read_data;

  // Arbiter to the lookup table
  logic             ingress_valid;
  logic [1:0]       ingress_port;
  logic [1:0]       ingress_op;
  logic [3:0]       ingress_tag;
  logic [1:0]       ingress_key_type;
  logic [9:0]       ingress_ctx;
  logic [23:0]      ingress_signature;
  logic [3:0][10:0] ingress_sets;
  logic             ingress_take;

  // Results and events
  logic [3:0]       result_valid;
  logic [31:0]      result_data;
  logic [3:0]       credit_return;
  logic [3:0]       event_valid;
  logic [3:0]       event_ready;
  logic [3:0][31:0] event_data;

  // Status and registers
  logic        lookup_sweep_done;
  logic [3:0]  wheel_sweep_done;
  logic [31:0] lookup_count;
  logic [31:0] insert_count;
  logic [31:0] insert_full_count;
  logic [31:0] delete_count;
  logic [31:0] tick_cycles;
  logic [15:0] tick_count;
  logic        core_ready;
  logic [3:0]  partition_ready;

  // Register crossing
  logic        crossing_request;
  logic        crossing_write;
  logic [2:0]  crossing_target;
  logic [11:0] crossing_address;
  logic [31:0] crossing_write_data;
  logic        crossing_ack;
  logic [31:0] crossing_read_data;
  logic        crossing_error;
  logic        command_valid;
  logic [1:0]  command_port;
  logic [31:0] command_word;
  logic        command_ready;
  logic        command_open;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .scan_en(scan_en),
    .rst_sync_n(rst_core_sync_n)
  );

  reset_sync u_apb_reset (
    .clk(clk_apb),
    .rst_async_n(rst_apb_n),
    .scan_en(scan_en),
    .rst_sync_n(rst_apb_sync_n)
  );

  // Register the partition resets, one flop each to place beside its partition
  always_ff @(posedge clk_core) begin
    partition_reset_n <= {4{rst_core_sync_n}};
  end

  // Chains of the top are stitched in the flow
  assign scan_out[40:32] = '0;

  // Partition 0
  ctx_engine u_ctx0 (
    .clk_core(clk_core),
    .rst_core_n(partition_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .rx_tdata(rx0_tdata),
    .rx_tkeep(rx0_tkeep),
    .rx_tlast(rx0_tlast),
    .rx_tuser(rx0_tuser),
    .rx_tvalid(rx0_tvalid),
    .rx_tready(rx0_tready),
    .tx_tdata(tx0_tdata),
    .tx_tkeep(tx0_tkeep),
    .tx_tlast(tx0_tlast),
    .tx_tvalid(tx0_tvalid),
    .tx_tready(tx0_tready),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_data(req_data[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_ready(rsp_ready[0]),
    .rsp_data(rsp_data[0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_ready(cmd_ready[0]),
    .cmd_data(cmd_data[0])
  );

  req_station #(
    .PORT(2'd0)
  ) u_station0 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .enable(core_ready),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_data(req_data[0]),
    .table_valid(table_valid[0]),
    .table_op(table_op[0]),
    .table_tag(table_tag[0]),
    .table_key_type(table_key_type[0]),
    .table_ctx(table_ctx[0]),
    .table_signature(table_signature[0]),
    .table_sets(table_sets[0]),
    .table_grant(table_grant[0]),
    .arm_valid(arm_valid[0]),
    .arm_move(arm_move[0]),
    .arm_ctx(arm_ctx[0]),
    .arm_deadline(arm_deadline[0]),
    .arm_old_deadline(arm_old_deadline[0]),
    .arm_ready(arm_ready[0]),
    .read_valid(read_valid[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0])
  );

  timer_wheel u_wheel0 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .tick_count(tick_count),
    .arm_valid(arm_valid[0]),
    .arm_ready(arm_ready[0]),
    .arm_move(arm_move[0]),
    .arm_ctx(arm_ctx[0]),
    .arm_deadline(arm_deadline[0]),
    .arm_old_deadline(arm_old_deadline[0]),
    .event_valid(event_valid[0]),
    .event_ready(event_ready[0]),
    .event_data(event_data[0]),
    .sweep_done(wheel_sweep_done[0])
  );

  rsp_router u_router0 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .tick_count(tick_count),
    .result_valid(result_valid[0]),
    .result_data(result_data),
    .credit_return(credit_return[0]),
    .event_valid(event_valid[0]),
    .event_ready(event_ready[0]),
    .event_data(event_data[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_ready(rsp_ready[0]),
    .rsp_data(rsp_data[0])
  );

  // Partition 1
  ctx_engine u_ctx1 (
    .clk_core(clk_core),
    .rst_core_n(partition_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .rx_tdata(rx1_tdata),
    .rx_tkeep(rx1_tkeep),
    .rx_tlast(rx1_tlast),
    .rx_tuser(rx1_tuser),
    .rx_tvalid(rx1_tvalid),
    .rx_tready(rx1_tready),
    .tx_tdata(tx1_tdata),
    .tx_tkeep(tx1_tkeep),
    .tx_tlast(tx1_tlast),
    .tx_tvalid(tx1_tvalid),
    .tx_tready(tx1_tready),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_data(req_data[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_ready(rsp_ready[1]),
    .rsp_data(rsp_data[1]),
    .cmd_valid(cmd_valid[1]),
    .cmd_ready(cmd_ready[1]),
    .cmd_data(cmd_data[1])
  );

  req_station #(
    .PORT(2'd1)
  ) u_station1 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .enable(core_ready),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_data(req_data[1]),
    .table_valid(table_valid[1]),
    .table_op(table_op[1]),
    .table_tag(table_tag[1]),
    .table_key_type(table_key_type[1]),
    .table_ctx(table_ctx[1]),
    .table_signature(table_signature[1]),
    .table_sets(table_sets[1]),
    .table_grant(table_grant[1]),
    .arm_valid(arm_valid[1]),
    .arm_move(arm_move[1]),
    .arm_ctx(arm_ctx[1]),
    .arm_deadline(arm_deadline[1]),
    .arm_old_deadline(arm_old_deadline[1]),
    .arm_ready(arm_ready[1]),
    .read_valid(read_valid[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1])
  );

  timer_wheel u_wheel1 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .tick_count(tick_count),
    .arm_valid(arm_valid[1]),
    .arm_ready(arm_ready[1]),
    .arm_move(arm_move[1]),
    .arm_ctx(arm_ctx[1]),
    .arm_deadline(arm_deadline[1]),
    .arm_old_deadline(arm_old_deadline[1]),
    .event_valid(event_valid[1]),
    .event_ready(event_ready[1]),
    .event_data(event_data[1]),
    .sweep_done(wheel_sweep_done[1])
  );

  rsp_router u_router1 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .tick_count(tick_count),
    .result_valid(result_valid[1]),
    .result_data(result_data),
    .credit_return(credit_return[1]),
    .event_valid(event_valid[1]),
    .event_ready(event_ready[1]),
    .event_data(event_data[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_ready(rsp_ready[1]),
    .rsp_data(rsp_data[1])
  );

  // Partition 2
  ctx_engine u_ctx2 (
    .clk_core(clk_core),
    .rst_core_n(partition_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .rx_tdata(rx2_tdata),
    .rx_tkeep(rx2_tkeep),
    .rx_tlast(rx2_tlast),
    .rx_tuser(rx2_tuser),
    .rx_tvalid(rx2_tvalid),
    .rx_tready(rx2_tready),
    .tx_tdata(tx2_tdata),
    .tx_tkeep(tx2_tkeep),
    .tx_tlast(tx2_tlast),
    .tx_tvalid(tx2_tvalid),
    .tx_tready(tx2_tready),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_data(req_data[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_ready(rsp_ready[2]),
    .rsp_data(rsp_data[2]),
    .cmd_valid(cmd_valid[2]),
    .cmd_ready(cmd_ready[2]),
    .cmd_data(cmd_data[2])
  );

  req_station #(
    .PORT(2'd2)
  ) u_station2 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .enable(core_ready),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_data(req_data[2]),
    .table_valid(table_valid[2]),
    .table_op(table_op[2]),
    .table_tag(table_tag[2]),
    .table_key_type(table_key_type[2]),
    .table_ctx(table_ctx[2]),
    .table_signature(table_signature[2]),
    .table_sets(table_sets[2]),
    .table_grant(table_grant[2]),
    .arm_valid(arm_valid[2]),
    .arm_move(arm_move[2]),
    .arm_ctx(arm_ctx[2]),
    .arm_deadline(arm_deadline[2]),
    .arm_old_deadline(arm_old_deadline[2]),
    .arm_ready(arm_ready[2]),
    .read_valid(read_valid[2]),
    .read_address(read_address[2]),
    .read_data(read_data[2])
  );

  timer_wheel u_wheel2 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .tick_count(tick_count),
    .arm_valid(arm_valid[2]),
    .arm_ready(arm_ready[2]),
    .arm_move(arm_move[2]),
    .arm_ctx(arm_ctx[2]),
    .arm_deadline(arm_deadline[2]),
    .arm_old_deadline(arm_old_deadline[2]),
    .event_valid(event_valid[2]),
    .event_ready(event_ready[2]),
    .event_data(event_data[2]),
    .sweep_done(wheel_sweep_done[2])
  );

  rsp_router u_router2 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .tick_count(tick_count),
    .result_valid(result_valid[2]),
    .result_data(result_data),
    .credit_return(credit_return[2]),
    .event_valid(event_valid[2]),
    .event_ready(event_ready[2]),
    .event_data(event_data[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_ready(rsp_ready[2]),
    .rsp_data(rsp_data[2])
  );

  // Partition 3
  ctx_engine u_ctx3 (
    .clk_core(clk_core),
    .rst_core_n(partition_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .rx_tdata(rx3_tdata),
    .rx_tkeep(rx3_tkeep),
    .rx_tlast(rx3_tlast),
    .rx_tuser(rx3_tuser),
    .rx_tvalid(rx3_tvalid),
    .rx_tready(rx3_tready),
    .tx_tdata(tx3_tdata),
    .tx_tkeep(tx3_tkeep),
    .tx_tlast(tx3_tlast),
    .tx_tvalid(tx3_tvalid),
    .tx_tready(tx3_tready),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_data(req_data[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_ready(rsp_ready[3]),
    .rsp_data(rsp_data[3]),
    .cmd_valid(cmd_valid[3]),
    .cmd_ready(cmd_ready[3]),
    .cmd_data(cmd_data[3])
  );

  req_station #(
    .PORT(2'd3)
  ) u_station3 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .enable(core_ready),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_data(req_data[3]),
    .table_valid(table_valid[3]),
    .table_op(table_op[3]),
    .table_tag(table_tag[3]),
    .table_key_type(table_key_type[3]),
    .table_ctx(table_ctx[3]),
    .table_signature(table_signature[3]),
    .table_sets(table_sets[3]),
    .table_grant(table_grant[3]),
    .arm_valid(arm_valid[3]),
    .arm_move(arm_move[3]),
    .arm_ctx(arm_ctx[3]),
    .arm_deadline(arm_deadline[3]),
    .arm_old_deadline(arm_old_deadline[3]),
    .arm_ready(arm_ready[3]),
    .read_valid(read_valid[3]),
    .read_address(read_address[3]),
    .read_data(read_data[3])
  );

  timer_wheel u_wheel3 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .tick_count(tick_count),
    .arm_valid(arm_valid[3]),
    .arm_ready(arm_ready[3]),
    .arm_move(arm_move[3]),
    .arm_ctx(arm_ctx[3]),
    .arm_deadline(arm_deadline[3]),
    .arm_old_deadline(arm_old_deadline[3]),
    .event_valid(event_valid[3]),
    .event_ready(event_ready[3]),
    .event_data(event_data[3]),
    .sweep_done(wheel_sweep_done[3])
  );

  rsp_router u_router3 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .tick_count(tick_count),
    .result_valid(result_valid[3]),
    .result_data(result_data),
    .credit_return(credit_return[3]),
    .event_valid(event_valid[3]),
    .event_ready(event_ready[3]),
    .event_data(event_data[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_ready(rsp_ready[3]),
    .rsp_data(rsp_data[3])
  );

  // Shared lookup
  req_arbiter u_arbiter (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .enable(lookup_sweep_done),
    .station_valid(table_valid),
    .station_op(table_op),
    .station_tag(table_tag),
    .station_key_type(table_key_type),
    .station_ctx(table_ctx),
    .station_signature(table_signature),
    .station_sets(table_sets),
    .station_grant(table_grant),
    .credit_return(credit_return),
    .ingress_valid(ingress_valid),
    .ingress_port(ingress_port),
    .ingress_op(ingress_op),
    .ingress_tag(ingress_tag),
    .ingress_key_type(ingress_key_type),
    .ingress_ctx(ingress_ctx),
    .ingress_signature(ingress_signature),
    .ingress_sets(ingress_sets),
    .ingress_take(ingress_take)
  );

  lookup_table u_lookup (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .ingress_valid(ingress_valid),
    .ingress_port(ingress_port),
    .ingress_op(ingress_op),
    .ingress_tag(ingress_tag),
    .ingress_key_type(ingress_key_type),
    .ingress_ctx(ingress_ctx),
    .ingress_signature(ingress_signature),
    .ingress_sets(ingress_sets),
    .ingress_take(ingress_take),
    .result_valid(result_valid),
    .result_data(result_data),
    .sweep_done(lookup_sweep_done),
    .lookup_count(lookup_count),
    .insert_count(insert_count),
    .insert_full_count(insert_full_count),
    .delete_count(delete_count)
  );

  // Tick for the wheels
  tick_gen u_tick (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .tick_cycles(tick_cycles),
    .tick_count(tick_count)
  );

  // Registers
  apb_regs u_apb_regs (
    .clk(clk_apb),
    .rst_n(rst_apb_sync_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .crossing_request(crossing_request),
    .crossing_write(crossing_write),
    .crossing_target(crossing_target),
    .crossing_address(crossing_address),
    .crossing_write_data(crossing_write_data),
    .crossing_ack(crossing_ack),
    .crossing_read_data(crossing_read_data),
    .crossing_error(crossing_error),
    .core_ready(core_ready)
  );

  apb_bridge u_bridge (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .crossing_request(crossing_request),
    .crossing_write(crossing_write),
    .crossing_target(crossing_target),
    .crossing_address(crossing_address),
    .crossing_write_data(crossing_write_data),
    .crossing_ack(crossing_ack),
    .crossing_read_data(crossing_read_data),
    .crossing_error(crossing_error),
    .core_ready(core_ready),
    .tick_cycles(tick_cycles),
    .lookup_sweep_done(lookup_sweep_done),
    .wheel_sweep_done(wheel_sweep_done),
    .lookup_count(lookup_count),
    .insert_count(insert_count),
    .insert_full_count(insert_full_count),
    .delete_count(delete_count),
    .command_valid(command_valid),
    .command_port(command_port),
    .command_word(command_word),
    .command_ready(command_ready),
    .command_open(command_open),
    .partition_ready(partition_ready),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data(read_data)
  );

  cmd_router u_cmd (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .command_valid(command_valid),
    .command_port(command_port),
    .command_word(command_word),
    .command_ready(command_ready),
    .command_open(command_open),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .partition_ready(partition_ready)
  );

  // Capture bus
  capture_pipe u_capture (
    .clk(clk_core),
    .capture_in_data(capture_in_data),
    .capture_in_side(capture_in_side),
    .capture_out_data(capture_out_data),
    .capture_out_side(capture_out_side)
  );

endmodule
