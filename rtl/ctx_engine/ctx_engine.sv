// Context engine partition

module ctx_engine
  import sem_pkg::*;
#(
  parameter int WINDOW_DEPTH = 5
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  // Scan chains are stitched by the flow after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  // Receive stream
  input  logic [127:0] rx_tdata,
  input  logic [15:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic rx_tuser,
  input  logic rx_tvalid,
  output logic rx_tready,

  // Transmit stream
  output logic [127:0] tx_tdata,
  output logic [15:0] tx_tkeep,
  output logic tx_tlast,
  output logic tx_tvalid,
  input  logic tx_tready,

  // Request channel
  output logic req_valid,
  input  logic req_ready,
  output logic [111:0] req_data,

  // Response channel
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic [31:0] rsp_data,

  // Command channel
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [31:0] cmd_data
);

  logic rst_n;
  logic sweep_done;
  logic receive_enable;
  logic parser_enable;

  logic desc_valid;
  frame_desc_t desc;
  logic desc_ready;

  logic lookup_valid;
  logic [TAG_W-1:0] lookup_tag;
  logic [1:0] lookup_type;
  logic [MAC_W-1:0] lookup_mac;
  logic lookup_ready;

  logic result_valid;
  logic [TAG_W-1:0] result_tag;
  logic result_hit;
  logic [CTX_W-1:0] result_ctx;

  logic event_valid;
  logic [3:0] event_kind;
  logic [CTX_W-1:0] event_ctx;
  logic [TICK_W-1:0] event_tick;
  logic event_ready;

  logic client_valid;
  logic [1:0] client_action;
  logic [CTX_W-1:0] client_ctx;
  logic [MAC_W-1:0] client_mac;
  logic client_ready;
  logic client_place;
  logic place_return;

  logic [TICK_W-1:0] now_tick;
  logic [7:0] retry_ticks;
  logic [2:0] max_retries;
  logic vlan_enable;
  logic [11:0] vlan_id;
  logic [7:0] ticks_per_second;

  logic update_valid;
  req_word_t update_word;
  logic update_ready;

  logic tx_valid;
  tx_req_t tx_req;
  logic tx_ready;

  logic learn_ac_valid;
  logic [MAC_W-1:0] learn_ac_mac;
  logic learn_server_valid;
  logic [31:0] learn_server_ip;
  logic [MAC_W-1:0] learn_server_mac;
  logic [MAC_W-1:0] ac_mac;
  logic [31:0] server_ip;
  logic [MAC_W-1:0] server_mac;

  logic read_valid;
  logic [31:0] read_data;
  logic [11:0] read_address;
  logic read_ready;

  logic register_write;
  logic [11:0] register_address;
  logic [31:0] register_data;

  logic count_rx_frame;
  logic count_rx_dropped;
  logic count_tx_frame;
  logic count_lookup_miss;
  logic count_mac_mismatch;
  logic count_insert_failed;
  logic count_session_up;
  logic count_retry;
  logic count_timeout;
  logic count_stale_event;
  logic [9:0][31:0] counts;

  // Register the partition reset
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Tie off the scan outputs
  assign scan_out = '0;

  // Receive parser
  assign parser_enable = sweep_done && receive_enable;

  rx_parser u_rx_parser (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(parser_enable),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .ticks_per_second(ticks_per_second),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_ready(desc_ready),
    .count_rx_frame(count_rx_frame),
    .count_rx_dropped(count_rx_dropped)
  );

  // Context pipeline
  ctx_pipe #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_ctx_pipe (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sweep_done(sweep_done),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_ready(desc_ready),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_type(lookup_type),
    .lookup_mac(lookup_mac),
    .lookup_ready(lookup_ready),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_ctx(result_ctx),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_ctx(event_ctx),
    .event_tick(event_tick),
    .event_ready(event_ready),
    .client_valid(client_valid),
    .client_action(client_action),
    .client_ctx(client_ctx),
    .client_mac(client_mac),
    .client_ready(client_ready),
    .client_place(client_place),
    .place_return(place_return),
    .now_tick(now_tick),
    .retry_ticks(retry_ticks),
    .max_retries(max_retries),
    .update_valid(update_valid),
    .update_word(update_word),
    .update_ready(update_ready),
    .tx_valid(tx_valid),
    .tx_req(tx_req),
    .tx_ready(tx_ready),
    .learn_ac_valid(learn_ac_valid),
    .learn_ac_mac(learn_ac_mac),
    .learn_server_valid(learn_server_valid),
    .learn_server_ip(learn_server_ip),
    .learn_server_mac(learn_server_mac),
    .count_lookup_miss(count_lookup_miss),
    .count_mac_mismatch(count_mac_mismatch),
    .count_insert_failed(count_insert_failed),
    .count_session_up(count_session_up),
    .count_retry(count_retry),
    .count_timeout(count_timeout),
    .count_stale_event(count_stale_event)
  );

  // Transmit builder
  tx_builder u_tx_builder (
    .clk(clk_core),
    .rst_n(rst_n),
    .tx_valid(tx_valid),
    .tx_req(tx_req),
    .tx_ready(tx_ready),
    .client_ac_mac(ac_mac),
    .server_mac(server_mac),
    .server_ip(server_ip),
    .vlan_enable(vlan_enable),
    .vlan_id(vlan_id),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .count_tx_frame(count_tx_frame)
  );

  // Request channel
  req_mux u_req_mux (
    .clk(clk_core),
    .rst_n(rst_n),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_type(lookup_type),
    .lookup_mac(lookup_mac),
    .lookup_ready(lookup_ready),
    .update_valid(update_valid),
    .update_word(update_word),
    .update_ready(update_ready),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_address(read_address),
    .read_ready(read_ready),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data)
  );

  // Response channel
  rsp_demux u_rsp_demux (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(sweep_done),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_ctx(result_ctx),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_ctx(event_ctx),
    .event_tick(event_tick),
    .event_ready(event_ready),
    .place_free(client_place),
    .place_claim(client_ready),
    .place_return(place_return),
    .now_tick(now_tick)
  );

  // Command channel and registers
  cmd_decode u_cmd_decode (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(sweep_done),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_address(read_address),
    .read_ready(read_ready),
    .client_valid(client_valid),
    .client_action(client_action),
    .client_ctx(client_ctx),
    .client_mac(client_mac),
    .client_ready(client_ready),
    .register_write(register_write),
    .register_address(register_address),
    .register_data(register_data),
    .ac_mac(ac_mac),
    .server_ip(server_ip),
    .server_mac(server_mac),
    .now_tick(now_tick),
    .counts(counts),
    .receive_enable(receive_enable),
    .retry_ticks(retry_ticks),
    .max_retries(max_retries),
    .vlan_enable(vlan_enable),
    .vlan_id(vlan_id),
    .ticks_per_second(ticks_per_second)
  );

  // Peer addresses
  peer_regs u_peer_regs (
    .clk(clk_core),
    .rst_n(rst_n),
    .register_write(register_write),
    .register_address(register_address),
    .register_data(register_data),
    .learn_ac_valid(learn_ac_valid),
    .learn_ac_mac(learn_ac_mac),
    .learn_server_valid(learn_server_valid),
    .learn_server_ip(learn_server_ip),
    .learn_server_mac(learn_server_mac),
    .ac_mac(ac_mac),
    .server_ip(server_ip),
    .server_mac(server_mac)
  );

  // Counters in register order
  stat_counters #(
    .COUNTERS(10)
  ) u_stat_counters (
    .clk(clk_core),
    .rst_n(rst_n),
    .increment({count_stale_event, count_timeout, count_retry, count_session_up, count_insert_failed,
                count_mac_mismatch, count_lookup_miss, count_tx_frame, count_rx_dropped, count_rx_frame}),
    .counts(counts)
  );

endmodule
