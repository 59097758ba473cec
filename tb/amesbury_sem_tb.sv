// Session emulator testbench

module amesbury_sem_tb;

  import sem_pkg::*;
  import sem_model_pkg::*;
  import sem_peer_pkg::*;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_TICK_CYCLES = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_LOOKUPS = 16'h0010;
  localparam logic [15:0] ADDR_INSERTS = 16'h0014;
  localparam logic [15:0] ADDR_INSERT_FULL = 16'h0018;
  localparam logic [15:0] ADDR_DELETES = 16'h001C;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0020;
  localparam logic [31:0] STATUS_READY = 32'h0000_01FF;
  localparam logic [31:0] ID_VALUE = 32'h5E0A_0100;
  localparam int APB_TIMEOUT = 2000;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_ACT_CYCLES = 8;

  // Answers to a constructed client
  localparam int SILENT = 0;
  localparam int TO_PADR = 1;
  localparam int SESSION = 2;

  // Clocks
  real period_ns;
  realtime half_core;
  logic clk_core;
  logic clk_apb;
  longint cycle;

  initial begin
    period_ns = 1.205;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_core = period_ns * 1ns / 2.0;
    clk_core = 1'b0;
    forever #(half_core) clk_core = ~clk_core;
  end

  initial begin
    clk_apb = 1'b0;
    #(2.3ns);
    forever #(5ns) clk_apb = ~clk_apb;
  end

  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  realtime core_rise_time;
  always @(posedge clk_core) core_rise_time = $realtime;

  // Design ports
  logic rst_core_n;
  logic rst_apb_n;
  logic [127:0] rx_tdata [4];
  logic [15:0] rx_tkeep [4];
  logic rx_tlast [4];
  logic rx_tuser [4];
  logic rx_tvalid [4];
  logic rx_tready [4];
  logic [127:0] tx_tdata [4];
  logic [15:0] tx_tkeep [4];
  logic tx_tlast [4];
  logic tx_tvalid [4];
  logic tx_tready [4];
  logic [511:0] capture_in_data;
  logic [63:0] capture_in_side;
  logic [511:0] capture_out_data;
  logic [63:0] capture_out_side;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [40:0] scan_in;
  logic [40:0] scan_out;

  amesbury_sem dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .rx0_tdata(rx_tdata[0]), .rx0_tkeep(rx_tkeep[0]), .rx0_tlast(rx_tlast[0]), .rx0_tuser(rx_tuser[0]),
    .rx0_tvalid(rx_tvalid[0]), .rx0_tready(rx_tready[0]),
    .rx1_tdata(rx_tdata[1]), .rx1_tkeep(rx_tkeep[1]), .rx1_tlast(rx_tlast[1]), .rx1_tuser(rx_tuser[1]),
    .rx1_tvalid(rx_tvalid[1]), .rx1_tready(rx_tready[1]),
    .rx2_tdata(rx_tdata[2]), .rx2_tkeep(rx_tkeep[2]), .rx2_tlast(rx_tlast[2]), .rx2_tuser(rx_tuser[2]),
    .rx2_tvalid(rx_tvalid[2]), .rx2_tready(rx_tready[2]),
    .rx3_tdata(rx_tdata[3]), .rx3_tkeep(rx_tkeep[3]), .rx3_tlast(rx_tlast[3]), .rx3_tuser(rx_tuser[3]),
    .rx3_tvalid(rx_tvalid[3]), .rx3_tready(rx_tready[3]),
    .tx0_tdata(tx_tdata[0]), .tx0_tkeep(tx_tkeep[0]), .tx0_tlast(tx_tlast[0]), .tx0_tvalid(tx_tvalid[0]),
    .tx0_tready(tx_tready[0]),
    .tx1_tdata(tx_tdata[1]), .tx1_tkeep(tx_tkeep[1]), .tx1_tlast(tx_tlast[1]), .tx1_tvalid(tx_tvalid[1]),
    .tx1_tready(tx_tready[1]),
    .tx2_tdata(tx_tdata[2]), .tx2_tkeep(tx_tkeep[2]), .tx2_tlast(tx_tlast[2]), .tx2_tvalid(tx_tvalid[2]),
    .tx2_tready(tx_tready[2]),
    .tx3_tdata(tx_tdata[3]), .tx3_tkeep(tx_tkeep[3]), .tx3_tlast(tx_tlast[3]), .tx3_tvalid(tx_tvalid[3]),
    .tx3_tready(tx_tready[3]),
    .capture_in_data(capture_in_data),
    .capture_in_side(capture_in_side),
    .capture_out_data(capture_out_data),
    .capture_out_side(capture_out_side),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Models and peers
  lookup_model table_model;
  port_model models [4];
  peer_port peers [4];
  wheel_model wheel;

  // Bench state
  string test_name;
  int error_count;
  bit keep_going;
  int tick_cycles;
  bit core_in_reset;
  bit apb_in_reset;
  bit reset_acted;
  bit port_block_check;
  longint port_block_until;
  rx_item rx_queue [4][$];
  rx_item rx_answers [4][$];
  bit answering;
  rx_item rx_current [4];
  int rx_beat [4];
  bit rx_ready_seen [4];
  bit rx_pause [4];
  bit rx_gaps [4];
  int rx_pace [4];
  longint rx_due [4];
  int rx_frames_sent [4];
  frame_item tx_partial [4];
  longint tx_start_cycle [4];
  longint kind_cycle [4][1024][16];
  int held_ctx [4];
  frame_item held_frames [4][$];
  longint held_cycles [4][$];
  bit tx_hold [4];
  bit tx_random [4];
  bit tx_prev_valid [4];
  bit tx_prev_ready [4];
  logic [144:0] tx_prev_beat [4];
  int tx_frames_seen [4];
  int ctx_of_key [4][logic [49:0]];
  int seen_kind [4][1024][16];
  int drop_answer [4][1024][16];
  bit answer_enable [4];
  bit lcp_ack_first [4][1024];
  bit nak_request [4][1024];
  int cookie_length [4][1024];
  int cookie_layout [4][1024];
  longint dhcp_t1 [4];
  longint dhcp_lease [4];
  longint client_t1 [4][int];
  longint client_lease [4][int];
  bit stray_replies [4][1024];
  int answers_dropped;
  longint mac_hi_cache [4];
  bit measure_on [4];
  longint measure_first [4];
  longint measure_last [4];
  int measure_count [4];
  logic [575:0] capture_history [8];
  int capture_cycles;
  int capture_latency;
  int capture_checked;
  longint watchdog_cycles;
  int next_ctx [4];
  bit shares_key [4][1024];
  int insert_results_checked;
  int present_results_checked;
  int moves_started;
  bit starting [4];
  logic [49:0] starting_key [4];
  frame_item starting_frames [4][$];

  // Report a failure and stop
  function automatic void fail(string message);
    error_count++;
    bench_report::failure(test_name, message, cycle, !keep_going || error_count >= 200);
  endfunction

  function automatic void phase(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic logic [47:0] client_mac(int port, int ctx);
    return 48'h02_00_5E_00_00_00 | (48'(port) << 16) | 48'(ctx);
  endfunction

  function automatic logic [31:0] offered_address(int port, int ctx);
    return 32'h6400_0000 | (32'(port) << 16) | 32'(ctx + 1);
  endfunction

  function automatic logic [15:0] session_of(int port, int ctx);
    return 16'h2000 + 16'(port * 1024 + ctx);
  endfunction

  // Queue a frame for a port and apply it to the model
  function automatic void send_rx(int port, rx_item item);
    models[port].last_armed = -1;
    if (item.accepted && !item.bad) models[port].receive(item.desc, cycle, item.frame);
    else models[port].counters[CNT_RX_DROPPED]++;
    if (models[port].last_armed >= 0) begin
      item.arm_ctx = models[port].last_armed;
      item.arm_serial = models[port].arm_serial[item.arm_ctx];
    end
    if (answering) rx_answers[port].push_back(item);
    else rx_queue[port].push_back(item);
  endfunction

  // Answer a frame as the access concentrator or DHCP server
  function automatic void respond(int port, int ctx, logic [3:0] kind, frame_item frame);
    int offset;
    logic [47:0] mac;
    logic [15:0] session;
    logic [7:0] ident;
    logic [31:0] address;
    logic [31:0] xid;
    rx_item ack;
    rx_item request;
    byte unsigned body[$];
    longint t1;
    longint lease;
    if (!answer_enable[port]) return;
    if (drop_answer[port][ctx][kind] > 0) begin
      drop_answer[port][ctx][kind]--;
      answers_dropped++;
      return;
    end
    offset = frame.payload_offset();
    mac = frame.get_mac(6);
    session = frame.get16(offset + 2);
    ident = frame.get8(offset + 9);

    // Take the client's own renewal times, else the port's
    t1 = client_t1[port].exists(ctx) ? client_t1[port][ctx] : dhcp_t1[port];
    lease = client_lease[port].exists(ctx) ? client_lease[port][ctx] : dhcp_lease[port];
    case (kind)
      TX_PADI: send_rx(port, peers[port].discovery(RX_PADO, mac, frame.get16(offset + 14 + 4), 16'h0,
                                                   cookie_length[port][ctx], cookie_layout[port][ctx]));
      TX_PADR: send_rx(port, peers[port].discovery(RX_PADS, mac, frame.get16(offset + 14 + 4), session_of(port, ctx), 0, 1));
      TX_LCP_CONF_REQ: begin
        for (int i = 0; i < frame.get16(offset + 10) - 4; i++) body.push_back(frame.get8(offset + 12 + i));
        ack = peers[port].lcp_simple(RX_LCP_CONF_ACK, mac, session, ident, body);
        request = peers[port].lcp_conf_req(mac, session, (ctx % 4 == 3) ? 16'h0 : 16'd1492 + 16'(ctx % 2) * 16'd8,
                                           32'hA5A5_0000 | 32'(ctx));
        if (lcp_ack_first[port][ctx]) begin
          send_rx(port, ack);
          send_rx(port, request);
        end else begin
          send_rx(port, request);
          send_rx(port, ack);
        end
      end
      TX_IPCP_CONF_REQ: begin
        address = frame.get32(offset + 14);
        if (address == 32'h0) begin
          send_rx(port, peers[port].ipcp(RX_IPCP_CONF_NAK, mac, session, ident, offered_address(port, ctx)));
        end else begin
          ack = peers[port].ipcp(RX_IPCP_CONF_ACK, mac, session, ident, address);
          peers[port].ident++;
          request = peers[port].ipcp(RX_IPCP_CONF_REQ, mac, session, peers[port].ident, 32'h0AFF_0001 | (32'(port) << 8));
          if (lcp_ack_first[port][ctx]) begin
            send_rx(port, request);
            send_rx(port, ack);
          end else begin
            send_rx(port, ack);
            send_rx(port, request);
          end
        end
      end
      TX_DHCP_DISCOVER: begin
        xid = frame.get32(offset + 32);
        if (stray_replies[port][ctx]) begin

          // Answer with replies a selecting client must ignore, so it retries
          stray_replies[port][ctx] = 0;
          send_rx(port, peers[port].dhcp(RX_DHCP_OFFER, mac, xid ^ 32'h0200_0000, offered_address(port, ctx), t1, lease,
                                         models[port].ticks_per_second, 0));
          send_rx(port, peers[port].dhcp(RX_DHCP_ACK, mac, xid, offered_address(port, ctx), t1, lease,
                                         models[port].ticks_per_second, 0));
          send_rx(port, peers[port].dhcp(RX_DHCP_NAK, mac, xid, 32'h0, -1, -1, models[port].ticks_per_second, 0));
        end else begin
          send_rx(port, peers[port].dhcp(RX_DHCP_OFFER, mac, xid, offered_address(port, ctx), t1, lease,
                                         models[port].ticks_per_second, ctx % 2));
        end
      end
      TX_DHCP_REQUEST, TX_DHCP_RENEW: begin
        xid = frame.get32(offset + 32);
        if (nak_request[port][ctx]) begin
          nak_request[port][ctx] = 0;
          send_rx(port, peers[port].dhcp(RX_DHCP_NAK, mac, xid, 32'h0, -1, -1, models[port].ticks_per_second, 0));
        end else begin
          send_rx(port, peers[port].dhcp(RX_DHCP_ACK, mac, xid, offered_address(port, ctx), t1, lease,
                                         models[port].ticks_per_second, kind == TX_DHCP_RENEW));
        end
      end
      default: ;
    endcase
  endfunction

  // Find the context that expects a frame among those started with one key, which send from the same MAC
  function automatic int sharer_of(int port, int ctx, frame_item frame);
    for (int other = 0; other < 1024; other++) begin
      if (shares_key[port][other] && models[port].contexts[other].mac == models[port].contexts[ctx].mac
          && models[port].expected[other].size() > 0 && models[port].expected[other][0].compare(frame) < 0) return other;
    end
    return ctx;
  endfunction

  // Check a transmitted frame and answer it
  function automatic void handle_tx(int port, frame_item frame);
    logic [3:0] kind;
    logic [1:0] key_type;
    logic [47:0] source;
    int ctx;
    kind = tx_kind(frame);
    key_type = (frame.ethertype() == 16'h0800) ? KEY_DHCP : KEY_PPPOE;
    source = frame.get_mac(6);

    // Keep the frames of a start whose write has not ended, for the model to see after the start
    if (starting[port] && starting_key[port] == {key_type, source}) begin
      starting_frames[port].push_back(frame);
      return;
    end
    tx_frames_seen[port]++;
    if (!ctx_of_key[port].exists({key_type, source})) begin
      fail($sformatf("port %0d: frame from unknown client %012x: %s", port, source, frame.hex(0, 64)));
      return;
    end
    ctx = ctx_of_key[port][{key_type, source}];
    if (shares_key[port][ctx]) ctx = sharer_of(port, ctx, frame);
    seen_kind[port][ctx][kind]++;
    kind_cycle[port][ctx][kind] = tx_start_cycle[port];

    // Keep the frames of a client whose order a test decides afterwards
    if (ctx == held_ctx[port]) begin
      held_frames[port].push_back(frame);
      held_cycles[port].push_back(cycle);
      return;
    end
    if (!models[port].check_frame(ctx, frame, cycle)) fail(models[port].last_error);
    answering = 1;
    respond(port, ctx, kind, frame);
    answering = 0;
  endfunction

  // Drive one receive stream
  function automatic void service_rx(int port);
    int first;
    if (rx_tvalid[port] && rx_ready_seen[port] && rx_current[port] != null) begin
      if (rx_beat[port] == 0) rx_current[port].start_cycle = cycle;
      if (rx_beat[port] == 0 && measure_on[port]) begin
        if (measure_count[port] == 0) measure_first[port] = cycle;
        measure_last[port] = cycle;
        measure_count[port]++;
      end
      if (rx_tlast[port]) begin
        if (rx_current[port].arm_ctx >= 0) models[port].confirm_arm(rx_current[port].arm_ctx, rx_current[port].arm_serial, cycle);
        rx_current[port] = null;
        rx_frames_sent[port]++;
      end else begin
        rx_beat[port]++;
      end
    end
    if (core_in_reset) rx_current[port] = null;
    if (rx_current[port] == null && !rx_pause[port] && !core_in_reset) begin
      if (rx_answers[port].size() > 0) begin
        rx_current[port] = rx_answers[port].pop_front();
      end else if (rx_queue[port].size() > 0 && (rx_pace[port] == 0 || cycle >= rx_due[port])) begin
        rx_current[port] = rx_queue[port].pop_front();
        rx_due[port] += rx_pace[port];
      end
      rx_beat[port] = 0;
    end
    if (rx_current[port] == null) begin
      rx_tvalid[port] = 1'b0;
      rx_tlast[port] = 1'b0;
      rx_tuser[port] = 1'b0;
      rx_tkeep[port] = '0;
      rx_tdata[port] = '0;
    end else begin
      first = 16 * rx_beat[port];
      for (int i = 0; i < 16; i++) begin
        rx_tdata[port][8 * i +: 8] = rx_current[port].frame.get8(first + i);
        rx_tkeep[port][i] = (first + i < rx_current[port].frame.data.size());
        if (rx_gaps[port] && !rx_tkeep[port][i]) rx_tdata[port][8 * i +: 8] = 8'($urandom());
      end
      rx_tlast[port] = (first + 16 >= rx_current[port].frame.data.size());
      rx_tuser[port] = rx_tlast[port] && rx_current[port].bad;
      rx_tvalid[port] = 1'b1;

      // Withhold a third of the beats, with junk on the data pins
      if (rx_gaps[port] && $urandom_range(2) == 0) begin
        rx_tvalid[port] = 1'b0;
        for (int i = 0; i < 4; i++) rx_tdata[port][32 * i +: 32] = $urandom();
        rx_tkeep[port] = 16'($urandom());
        rx_tlast[port] = 1'($urandom());
        rx_tuser[port] = 1'($urandom());
      end
    end
    if (port_block_check && rx_tready[port] === 1'b1 && cycle < port_block_until) begin
      fail($sformatf("port %0d: rx_tready high while the partition is in reset or sweeping", port));
    end
    rx_ready_seen[port] = (rx_tready[port] === 1'b1);
  endfunction

  // Watch one transmit stream
  function automatic void service_tx(int port);
    logic [144:0] beat;
    int kept;
    tx_tready[port] = tx_hold[port] ? 1'b0 : tx_random[port] ? ($urandom_range(3) != 0) : 1'b1;
    beat = {tx_tlast[port], tx_tkeep[port], tx_tdata[port]};
    if (!core_in_reset && tx_prev_valid[port] && !tx_prev_ready[port]) begin
      if (tx_tvalid[port] !== 1'b1 || beat !== tx_prev_beat[port]) fail($sformatf("port %0d: tx beat changed while stalled", port));
    end
    if (tx_tvalid[port] === 1'b1 && tx_tready[port] && !core_in_reset) begin
      if (tx_partial[port] == null) begin
        tx_partial[port] = new("tx");
        tx_start_cycle[port] = cycle;
      end
      kept = 0;
      for (int i = 0; i < 16; i++) begin
        if (tx_tkeep[port][i]) begin
          if (kept != i) fail($sformatf("port %0d: tx_tkeep not contiguous: %04x", port, tx_tkeep[port]));
          tx_partial[port].put8(tx_tdata[port][8 * i +: 8]);
          kept++;
        end
      end
      if (!tx_tlast[port] && kept != 16) fail($sformatf("port %0d: partial beat before tlast", port));
      if (tx_tlast[port]) begin
        handle_tx(port, tx_partial[port]);
        tx_partial[port] = null;
      end
    end
    if (core_in_reset) tx_partial[port] = null;
    if (port_block_check && tx_tvalid[port] === 1'b1 && cycle < port_block_until) begin
      fail($sformatf("port %0d: tx_tvalid high while the partition is in reset or sweeping", port));
    end
    tx_prev_valid[port] = (tx_tvalid[port] === 1'b1);
    tx_prev_ready[port] = tx_tready[port];
    tx_prev_beat[port] = beat;
  endfunction

  // Drive and check the capture bus
  function automatic void service_capture();
    logic [575:0] value;
    logic [575:0] seen;
    seen = {capture_out_side, capture_out_data};
    if (reset_acted && capture_cycles >= 8) begin
      if (capture_latency < 0) begin
        for (int delay = 1; delay < 8; delay++) if (seen === capture_history[delay - 1] && capture_latency < 0) capture_latency = delay;
        if (capture_latency < 0) fail("capture_out matches no recent capture_in");
      end
      if (seen !== capture_history[2]) fail($sformatf("capture_out differs from capture_in three cycles earlier"));
      capture_checked++;
    end
    for (int i = 0; i < 18; i++) value[32 * i +: 32] = $urandom();
    for (int i = 7; i > 0; i--) capture_history[i] = capture_history[i - 1];
    capture_history[0] = value;
    {capture_in_side, capture_in_data} = value;
    capture_cycles++;
  endfunction

  // Serve the streams on every falling edge
  task automatic serve_ports();
    forever begin
      @(negedge clk_core);
      service_capture();
      for (int port = 0; port < 4; port++) begin
        service_rx(port);
        service_tx(port);
      end
      if (cycle > watchdog_cycles) fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
    end
  endtask

  // Check each insert outcome that reaches a partition against the model, in the order of the port's inserts
  function automatic void check_insert_result(int port, logic [31:0] word);
    insert_result_t wanted;
    if (!(word[31:28] inside {RSP_INSERT_DONE, RSP_INSERT_PRESENT, RSP_INSERT_FULL})) return;
    if (models[port].insert_results.size() == 0) begin
      fail($sformatf("port %0d: insert outcome %0d with ctx %0d, and no insert outstanding", port, word[31:28], word[23:14]));
      return;
    end
    wanted = models[port].insert_results.pop_front();
    insert_results_checked++;
    if (wanted.kind == RSP_INSERT_PRESENT) present_results_checked++;
    if (word[31:28] != wanted.kind) begin
      fail($sformatf("port %0d: insert outcome %0d with ctx %0d, model %0d with ctx %0d", port, word[31:28], word[23:14],
                     wanted.kind, wanted.ctx));
    end else if (word[23:14] != wanted.ctx && wanted.kind == RSP_INSERT_PRESENT) begin
      fail($sformatf("port %0d: insert of a present key returns ctx %0d, stored index %0d", port, word[23:14], wanted.ctx));
    end else if (word[23:14] != wanted.ctx) begin
      fail($sformatf("port %0d: insert outcome %0d returns ctx %0d, request's %0d", port, word[31:28], word[23:14], wanted.ctx));
    end
  endfunction

`ifdef SEM_PROBES
  // Sample the response into each partition before the edge that transfers it
  // The probes reach inside the design, which sign-off's bench may not do, so they are built only where
  // SEM_PROBES is defined (tb/run_bench.sh). The response word is seen nowhere else: the partition acts only
  // on the failures of an insert, set full and a key present under another context.
  always @(negedge clk_core) begin
    if (reset_acted && !core_in_reset) begin
      if (dut.u_ctx0.rsp_valid === 1'b1 && dut.u_ctx0.rsp_ready === 1'b1) check_insert_result(0, dut.u_ctx0.rsp_data);
      if (dut.u_ctx1.rsp_valid === 1'b1 && dut.u_ctx1.rsp_ready === 1'b1) check_insert_result(1, dut.u_ctx1.rsp_data);
      if (dut.u_ctx2.rsp_valid === 1'b1 && dut.u_ctx2.rsp_ready === 1'b1) check_insert_result(2, dut.u_ctx2.rsp_data);
      if (dut.u_ctx3.rsp_valid === 1'b1 && dut.u_ctx3.rsp_ready === 1'b1) check_insert_result(3, dut.u_ctx3.rsp_data);
    end
  end

`endif

  // Watch the table's ingress for two keys: when a lookup and an insert of each are taken, and when an insert
  // first arrives and whether a move ran then
  bit watch_on [2];
  logic [1:0] watch_port [2];
  logic [23:0] watch_signature [2];
  logic [10:0] watch_set [2];
  longint watch_lookup_cycle [2];
  longint watch_insert_cycle [2];
  longint watch_arrival_cycle [2];
  bit watch_arrived_in_move [2];
  int watch_inserts [2];

  function automatic void watch(int index, int port, logic [47:0] mac);
    watch_on[index] = 1;
    watch_port[index] = port[1:0];
    watch_signature[index] = key_signature(port[1:0], KEY_PPPOE, mac);
    watch_set[index] = table_model.set_of(0, port[1:0], KEY_PPPOE, mac);
    watch_lookup_cycle[index] = -1;
    watch_insert_cycle[index] = -1;
    watch_arrival_cycle[index] = -1;
    watch_arrived_in_move[index] = 0;
    watch_inserts[index] = 0;
  endfunction

`ifdef SEM_PROBES
  always @(negedge clk_core) begin
    bit moving;
    moving = dut.u_lookup.move_state != MOVE_IDLE;
    if (reset_acted && !core_in_reset && dut.u_lookup.start_move === 1'b1) moves_started++;
    for (int index = 0; index < 2; index++) begin
      if (watch_on[index] && dut.ingress_valid === 1'b1 && dut.ingress_port == watch_port[index]
          && dut.ingress_key_type == KEY_PPPOE && dut.ingress_signature == watch_signature[index]
          && dut.ingress_sets[0] == watch_set[index]) begin
        if (dut.ingress_op == REQ_INSERT[1:0]) begin
          if (watch_arrival_cycle[index] < 0) begin
            watch_arrival_cycle[index] = cycle;
            watch_arrived_in_move[index] = moving;
          end
        end
        if (dut.ingress_take === 1'b1) begin
          if (dut.ingress_op == REQ_LOOKUP[1:0]) watch_lookup_cycle[index] = cycle;
          if (dut.ingress_op == REQ_INSERT[1:0]) begin
            watch_insert_cycle[index] = cycle;
            watch_inserts[index]++;
          end
        end
      end
    end
  end

`endif

  // APB master
  // Callers queue their accesses for one process that drives the bus, so the access sequence exists
  // once in the built bench.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    bit check;
    bit expect_error;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int apb_posted;
  int apb_served;
  event apb_posting;
  event apb_serving;
  logic [31:0] apb_read_data [16];
  bit apb_error [16];
  bit apb_completed [16];

  task automatic apb_transfer(input apb_request_t request, output logic [31:0] read_data, output bit error,
                              output bit completed);
    int ticket;
    ticket = apb_posted;
    apb_requests.push_back(request);
    apb_posted++;
    -> apb_posting;
    while (apb_served <= ticket) @(apb_serving);
    read_data = apb_read_data[ticket % 16];
    error = apb_error[ticket % 16];
    completed = apb_completed[ticket % 16];
  endtask

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit completed);
    apb_transfer('{write, address, write_data, 0, 0}, read_data, error, completed);
  endtask

  // Check pslverr in the serving process
  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bit completed;
    apb_transfer('{1, address, data, 1, expect_error}, unused, error, completed);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit completed;
    apb_transfer('{0, address, '0, 1, expect_error}, data, error, completed);
  endtask

  task automatic serve_apb();
    apb_request_t request;
    int waited;
    bit error;
    bit completed;
    logic [31:0] read_data;
    forever begin
      while (apb_posted == apb_served) @(apb_posting);
      request = apb_requests.pop_front();
      completed = 0;
      error = 0;
      read_data = '0;
      @(negedge clk_apb);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.data;
      @(negedge clk_apb);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        #(1ns);
        if (apb_in_reset) break;
        if (apb_pready === 1'b1) begin
          completed = 1;
          read_data = apb_prdata;
          error = (apb_pslverr === 1'b1);
          if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail($sformatf("apb_pslverr unknown at %04x", request.address));
          if (!request.write && !error && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown at %04x", request.address));
          if (error && apb_prdata !== '0) fail($sformatf("APB access to %04x ended with apb_pslverr and read data %08x, not zero", request.address, apb_prdata));
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) fail($sformatf("APB access to %04x never completed", request.address));
        @(negedge clk_apb);
      end
      @(negedge clk_apb);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (request.check && completed && error != request.expect_error) begin
        fail($sformatf("APB %s %04x: pslverr %0d, expected %0d", request.write ? string'("write") : string'("read"), request.address, error,
                       request.expect_error));
      end
      apb_read_data[apb_served % 16] = read_data;
      apb_error[apb_served % 16] = error;
      apb_completed[apb_served % 16] = completed;
      apb_served++;
      -> apb_serving;
    end
  endtask

  function automatic logic [15:0] port_address(int port, logic [11:0] word);
    return 16'h1000 * 16'(port + 1) + {2'b0, word, 2'b0};
  endfunction

  task automatic port_write(int port, logic [11:0] word, logic [31:0] data);
    apb_write(port_address(port, word), data);
  endtask

  task automatic port_read(int port, logic [11:0] word, output logic [31:0] data);
    apb_read(port_address(port, word), data);
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s at %04x reads %08x, expected %08x", name, address, data, expected));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Start and stop clients
  // Callers queue commands for one process, so the command sequence exists once in the built bench.
  typedef struct {
    int port;
    int ctx;
    logic [47:0] mac;
    logic [1:0] action;
    bit write_mac;
  } command_t;

  command_t commands[$];
  int commands_posted;
  int commands_served;
  event command_posting;
  event command_serving;

  task automatic post_command(int port, int ctx, logic [47:0] mac, logic [1:0] action, bit write_mac);
    int ticket;
    ticket = commands_posted;
    commands.push_back('{port, ctx, mac, action, write_mac});
    commands_posted++;
    -> command_posting;
    while (commands_served <= ticket) @(command_serving);
  endtask

  task automatic start_client(int port, int ctx, logic [47:0] mac, logic [1:0] action);
    post_command(port, ctx, mac, action, 1);
  endtask

  // Issue a start with the MAC already written
  task automatic client_command(int port, int ctx, logic [47:0] mac, logic [1:0] action);
    post_command(port, ctx, mac, action, 0);
  endtask

  task automatic stop_client(int port, int ctx);
    post_command(port, ctx, '0, CLIENT_STOP, 0);
  endtask

  task automatic write_client_mac(int port, logic [47:0] mac);
    if (mac_hi_cache[port] != longint'(mac[47:32])) begin
      port_write(port, REG_CLIENT_MAC_HI, {16'h0, mac[47:32]});
      mac_hi_cache[port] = mac[47:32];
    end
    port_write(port, REG_CLIENT_MAC_LO, mac[31:0]);
  endtask

  // Apply each command to the model, and date a start's deadline from its write
  task automatic serve_commands();
    command_t command;
    int serial;
    forever begin
      while (commands_posted == commands_served) @(command_posting);
      command = commands.pop_front();
      if (command.write_mac) write_client_mac(command.port, command.mac);
      if (command.action != CLIENT_STOP) begin
        ctx_of_key[command.port][{(command.action == CLIENT_START_DHCP) ? KEY_DHCP : KEY_PPPOE, command.mac}] = command.ctx;
      end
      models[command.port].last_armed = -1;
      models[command.port].command(command.action, command.ctx, command.mac, cycle);
      serial = models[command.port].arm_serial[command.ctx];
      port_write(command.port, REG_CLIENT_CMD, {command.action, 20'h0, command.ctx[9:0]});
      if (models[command.port].last_armed == command.ctx) models[command.port].confirm_arm(command.ctx, serial, cycle);
      commands_served++;
      -> command_serving;
    end
  endtask

  // Reset the bench state that follows rst_core_n
  function automatic void clear_core_state();
    table_model.clear();
    for (int port = 0; port < 4; port++) begin
      models[port].reset();
      models[port].tick_cycles = tick_cycles;
      models[port].late_tick_cycles = (tick_cycles > 1000) ? tick_cycles : 1000;
      rx_queue[port].delete();
      rx_answers[port].delete();
      rx_current[port] = null;
      tx_partial[port] = null;
      ctx_of_key[port].delete();
      mac_hi_cache[port] = 0;
      measure_on[port] = 0;
      tx_frames_seen[port] = 0;
      for (int ctx = 0; ctx < 1024; ctx++) begin
        for (int kind = 0; kind < 16; kind++) seen_kind[port][ctx][kind] = 0;
      end
    end
  endfunction

  // Wait until the sweeps are done
  task automatic wait_ready();
    logic [31:0] status;
    bit error;
    bit completed;
    int tries;
    tries = 0;
    forever begin
      apb_access(0, ADDR_STATUS, '0, status, error, completed);
      if (completed && !error && status == STATUS_READY) break;
      tries++;
      if (tries > 400) fail($sformatf("STATUS never ready, last %08x", status));
      wait_cycles(100);
    end
  endtask

  // Program the registers of every port
  task automatic configure(int ticks, int retry_interval, int retry_max);
    tick_cycles = ticks;
    apb_write(ADDR_TICK_CYCLES, ticks);
    for (int port = 0; port < 4; port++) begin
      models[port].tick_cycles = ticks;
      models[port].late_tick_cycles = ticks;
      models[port].retry_ticks = retry_interval;
      models[port].max_retries = retry_max;
      port_write(port, REG_RETRY, {21'h0, 3'(retry_max), 8'(retry_interval)});
      port_write(port, REG_CONTROL, 32'h1);
    end
  endtask

  task automatic set_tick_cycles(int ticks);
    apb_write(ADDR_TICK_CYCLES, ticks);
    tick_cycles = ticks;
    for (int port = 0; port < 4; port++) begin
      if (ticks < models[port].tick_cycles) models[port].tick_cycles = ticks;
      if (ticks > models[port].late_tick_cycles) models[port].late_tick_cycles = ticks;
    end
  endtask

  // Release both resets after power-up
  // Judge no output until the resets have acted: the flops start from any value.
  task automatic power_up();
    fork
      begin
        wait_cycles(RESET_ACT_CYCLES);
        reset_acted = 1;
        port_block_check = 1;
        port_block_until = 64'h7FFF_FFFF_FFFF;
        phase("resets have acted, outputs are judged from here");
      end
    join_none
    #(200ns);
    rst_apb_n = 1'b1;
    apb_in_reset = 0;
    #(13.7ns);
    rst_core_n = 1'b1;
    clear_core_state();
    core_in_reset = 0;
    port_block_until = cycle + SWEEP_CYCLES + 2;
    wait_ready();
    port_block_check = 0;
  endtask

  // Waits for calm traffic and for client states
  // Callers post a request to one process each, so that the built bench holds each loop once.
  bit quiet_request;
  event quiet_asked;
  event quiet_done;
  int quiet_limit;
  int quiet_calm;
  string quiet_what;
  bit state_request;
  event state_asked;
  event state_done;
  int state_port;
  int state_first;
  int state_count;
  logic [4:0] state_wanted;
  int state_limit;

  // Wait until every queued frame went out and every expected frame arrived
  task automatic wait_quiet(int limit, string what, int calm_cycles = 200);
    while (quiet_request) @(quiet_done);
    quiet_limit = limit;
    quiet_what = what;
    quiet_calm = calm_cycles;
    quiet_request = 1;
    -> quiet_asked;
    while (quiet_request) @(quiet_done);
  endtask

  task automatic serve_quiet();
    int calm;
    int waited;
    forever begin
      while (!quiet_request) @(quiet_asked);
      calm = 0;
      waited = 0;
      while (calm < quiet_calm) begin
        @(posedge clk_core);
        waited++;
        if (busy()) calm = 0;
        else calm++;
        if (waited > quiet_limit) begin
          report_pending();
          fail($sformatf("%s: traffic did not settle within %0d cycles", quiet_what, quiet_limit));
        end
      end
      quiet_request = 0;
      -> quiet_done;
    end
  endtask

  task automatic serve_state();
    int waited;
    bit done;
    forever begin
      while (!state_request) @(state_asked);
      waited = 0;
      forever begin
        done = 1;
        for (int ctx = state_first; ctx < state_first + state_count; ctx++) begin
          if (models[state_port].contexts[ctx].state != state_wanted) done = 0;
        end
        if (done) break;
        wait_cycles(50);
        waited += 50;
        if (waited > state_limit) begin
          for (int ctx = state_first; ctx < state_first + state_count; ctx++) begin
            if (models[state_port].contexts[ctx].state != state_wanted) begin
              report_pending();
              fail($sformatf("port %0d ctx %0d stays in %s, waiting for %s", state_port, ctx,
                             state_name(models[state_port].contexts[ctx].state), state_name(state_wanted)));
            end
          end
        end
      end
      state_request = 0;
      -> state_done;
    end
  endtask

  function automatic bit busy();
    for (int port = 0; port < 4; port++) begin
      if (rx_queue[port].size() > 0 || rx_answers[port].size() > 0 || rx_current[port] != null) return 1;
      if (models[port].pending_frames() > 0) return 1;
    end
    return 0;
  endfunction

  function automatic void report_pending();
    int shown;
    shown = 0;
    for (int port = 0; port < 4; port++) begin
      $display("  port %0d: %0d frames queued, %0d frames expected", port, rx_queue[port].size(), models[port].pending_frames());
      for (int ctx = 0; ctx < 1024 && shown < 12; ctx++) begin
        if (models[port].expected[ctx].size() > 0) begin
          $display("    ctx %0d waits for %s (state %s)", ctx, models[port].expected[ctx][0].name,
                   state_name(models[port].contexts[ctx].state));
          shown++;
        end
      end
    end
  endfunction

  // Wait for a set of clients to reach a state
  task automatic wait_state(int port, int first, int count, logic [4:0] state, int limit);
    while (state_request) @(state_done);
    state_port = port;
    state_first = first;
    state_count = count;
    state_wanted = state;
    state_limit = limit;
    state_request = 1;
    -> state_asked;
    while (state_request) @(state_done);
  endtask

  // Compare every counter with the model
  task automatic check_counters();
    logic [31:0] value;
    int accepted;
    int expected;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < COUNTERS; index++) begin
        port_read(port, REG_CNT_RX_FRAMES + 12'(index), value);
        expected = models[port].counters[index];
        if (index == CNT_RX_FRAMES) begin
          accepted = expected;
          if (value != accepted && value != accepted + models[port].counters[CNT_RX_DROPPED]) begin
            fail($sformatf("port %0d RX_FRAMES %0d, expected %0d accepted or %0d in all", port, value, accepted,
                           accepted + models[port].counters[CNT_RX_DROPPED]));
          end
        end else if (index == CNT_STALE) begin
          if (value != 0) phase($sformatf("port %0d STALE_EVENTS %0d", port, value));
        end else if (value != expected) begin
          fail($sformatf("port %0d %s counter %0d, model %0d", port, counter_name(index), value, expected));
        end
      end
      if (tx_frames_seen[port] != models[port].counters[CNT_TX_FRAMES]) begin
        fail($sformatf("port %0d: %0d frames seen, model sent %0d", port, tx_frames_seen[port], models[port].counters[CNT_TX_FRAMES]));
      end
    end
    expect_read(ADDR_LOOKUPS, table_model.lookups, "LOOKUPS");
    expect_read(ADDR_INSERTS, table_model.inserts, "INSERTS");
    expect_read(ADDR_INSERT_FULL, table_model.insert_full, "INSERT_FULL");
    expect_read(ADDR_DELETES, table_model.deletes, "DELETES");
    phase($sformatf("counters match: lookups %0d inserts %0d full %0d deletes %0d", table_model.lookups,
                    table_model.inserts, table_model.insert_full, table_model.deletes));
  endtask

  // Compare the learned peer registers with the model
  task automatic check_peer_registers(int port);
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] address;
    port_read(port, REG_AC_MAC_HI, high);
    port_read(port, REG_AC_MAC_LO, low);
    if ({high[15:0], low} != models[port].ac_mac) fail($sformatf("port %0d AC MAC %04x%08x, expected %012x", port, high[15:0], low, models[port].ac_mac));
    port_read(port, REG_SERVER_IP, address);
    port_read(port, REG_SERVER_MAC_HI, high);
    port_read(port, REG_SERVER_MAC_LO, low);
    if (address != models[port].server_ip) fail($sformatf("port %0d SERVER_IP %08x, expected %08x", port, address, models[port].server_ip));
    if ({high[15:0], low} != models[port].server_mac) fail($sformatf("port %0d SERVER_MAC %04x%08x, expected %012x", port, high[15:0], low, models[port].server_mac));
  endtask

  // Write the peer registers of a port
  task automatic write_ac_mac(int port, logic [47:0] mac);
    port_write(port, REG_AC_MAC_HI, {16'h0, mac[47:32]});
    port_write(port, REG_AC_MAC_LO, mac[31:0]);
    models[port].ac_mac = mac;
  endtask

  task automatic write_server(int port, logic [31:0] address, logic [47:0] mac);
    port_write(port, REG_SERVER_IP, address);
    port_write(port, REG_SERVER_MAC_HI, {16'h0, mac[47:32]});
    port_write(port, REG_SERVER_MAC_LO, mac[31:0]);
    models[port].server_ip = address;
    models[port].server_mac = mac;
  endtask

  // Bring clients up on every port
  task automatic start_range(int port, int first, int count, logic [1:0] action);
    for (int ctx = first; ctx < first + count; ctx++) start_client(port, ctx, client_mac(port, ctx), action);
  endtask

  // Send echo requests to up sessions at line rate
  task automatic echo_burst(int port, int first, int count, int frames);
    int ctx;
    ctx = first;
    for (int i = 0; i < frames; i++) begin
      if (i % 5 != 4) ctx = first + ($urandom() % count);
      send_rx(port, peers[port].echo_request(client_mac(port, ctx), session_of(port, ctx)));
    end
  endtask

  // Send frames for an unknown client, keeping the queue short
  task automatic miss_burst(int port, int frames);
    logic [47:0] mac;
    mac = 48'h02_77_00_00_00_00 | 48'(port);
    for (int i = 0; i < frames; i++) begin
      while (rx_queue[port].size() >= 16) @(posedge clk_core);
      send_rx(port, peers[port].echo_request(mac, 16'h0001));
    end
  endtask

  function automatic real measured_interval(int port);
    if (measure_count[port] < 2) return 0.0;
    return real'(measure_last[port] - measure_first[port]) / real'(measure_count[port] - 1);
  endfunction

  function automatic void measure(bit enable);
    for (int port = 0; port < 4; port++) begin
      measure_on[port] = enable;
      if (enable) measure_count[port] = 0;
    end
  endfunction

  // Workload: sessions, then line-rate control frames
  task automatic test_workload();
    real worst;
    real interval;
    phase("bring up 24 PPPoE and 8 DHCP clients per port");
    for (int port = 0; port < 4; port++) begin
      start_range(port, 0, 24, CLIENT_START_PPPOE);
      start_range(port, 100, 8, CLIENT_START_DHCP);
    end
    wait_state(3, 0, 24, ST_PPP_UP, 60000);
    wait_quiet(60000, "bring-up");
    for (int port = 0; port < 4; port++) wait_state(port, 100, 8, ST_DHCP_BOUND, 1000);
    for (int port = 0; port < 4; port++) begin
      for (int ctx = 0; ctx < 24; ctx++) if (models[port].contexts[ctx].state != ST_PPP_UP) fail("session not up");
    end
    phase("sustain line-rate echo requests on all four ports");
    measure(1);
    for (int port = 0; port < 4; port++) echo_burst(port, 0, 24, 1200);
    wait_quiet(40000, "sustained window");
    measure(0);
    worst = 0.0;
    for (int port = 0; port < 4; port++) begin
      interval = measured_interval(port);
      phase($sformatf("port %0d: %0d frames, %0.2f cycles per frame", port, measure_count[port], interval));
      if (interval > worst) worst = interval;
    end
    $display("FIGURE frame_interval_cycles %0.2f", worst);
    $display("FIGURE capture_latency_cycles %0d", capture_latency);
    if (worst > 5.0) fail($sformatf("frame interval %0.2f cycles exceeds 5", worst));
    if (capture_latency != 3) fail($sformatf("capture latency %0d cycles", capture_latency));
  endtask

  // Window mix: runs of frames to one context, with timer events and client commands
  task automatic test_window_mix();
    int ctx;
    int left;
    int next;
    int port;
    int starts;
    int reads;
    int retries;
    real worst;
    real interval;
    logic [31:0] value;
    phase("bring up 16 PPPoE clients per port");
    for (port = 0; port < 4; port++) start_range(port, 0, 16, CLIENT_START_PPPOE);
    wait_quiet(60000, "bring-up");
    for (port = 0; port < 4; port++) wait_state(port, 0, 16, ST_PPP_UP, 1000);

    // Queue line-rate echo requests in runs of 1 to 8 to one context
    phase("echo requests at line rate on all four ports, in runs to one context");
    for (port = 0; port < 4; port++) begin
      left = 0;
      for (int i = 0; i < 1200; i++) begin
        if (left == 0) begin
          ctx = $urandom_range(15);
          left = 1 + $urandom_range(7);
        end
        send_rx(port, peers[port].echo_request(client_mac(port, ctx), session_of(port, ctx)));
        left--;
      end
      for (ctx = 200; ctx < 240; ctx++) drop_answer[port][ctx][TX_PADI] = 1000;
    end
    measure(1);

    // Start unanswered clients and read counters while the frames flow
    // Each start is a command, and each unanswered client retries on its timer until it fails.
    phase("start unanswered clients and read counters meanwhile");
    next = 0;
    starts = 0;
    reads = 0;
    while (rx_queue[0].size() + rx_queue[1].size() + rx_queue[2].size() + rx_queue[3].size() > 0 && next < 160) begin
      port = next % 4;
      start_client(port, 200 + next / 4, client_mac(port, 200 + next / 4), CLIENT_START_PPPOE);
      starts++;
      if (next % 3 == 0) begin
        port_read(port, REG_CNT_RX_FRAMES, value);
        reads++;
      end
      next++;
    end
    while (rx_queue[0].size() + rx_queue[1].size() + rx_queue[2].size() + rx_queue[3].size() > 0) @(posedge clk_core);
    retries = 0;
    for (int n = 0; n < next; n++) retries += seen_kind[n % 4][200 + n / 4][TX_PADI] - 1;
    phase($sformatf("during the frames: %0d client commands, %0d counter reads, %0d timer retries", starts, reads, retries));
    worst = 0.0;
    for (port = 0; port < 4; port++) begin
      interval = measured_interval(port);
      phase($sformatf("port %0d: %0d frames, %0.2f cycles per frame", port, measure_count[port], interval));
      if (interval > worst) worst = interval;
    end
    measure(0);
    $display("FIGURE window_mix_interval_cycles %0.2f", worst);
    if (retries < 16) fail($sformatf("only %0d timer retries during the frames", retries));
    if (worst > 5.0) fail($sformatf("frame interval %0.2f cycles exceeds 5", worst));

    // Let the unanswered clients exhaust their retries
    phase("wait for the unanswered clients to fail");
    wait_cycles(models[0].retry_ticks * (models[0].max_retries + 2) * tick_cycles);
    wait_quiet(40000, "retries");
    for (int n = 0; n < next; n++) begin
      port = n % 4;
      ctx = 200 + n / 4;
      if (seen_kind[port][ctx][TX_PADI] != models[port].max_retries + 1) begin
        fail($sformatf("port %0d ctx %0d sent %0d PADI", port, ctx, seen_kind[port][ctx][TX_PADI]));
      end
      models[port].timeout(ctx, cycle);
    end
  endtask

  // Lost PADS and REQUEST, renewal, stop, failure after the last retry
  task automatic test_peers();
    logic [31:0] value;
    byte unsigned no_options[$];
    phase("lose a PADS and a DHCP REQUEST answer, retry, with tx_tready random on every port");
    for (int port = 0; port < 4; port++) tx_random[port] = 1;
    dhcp_t1[1] = 3;
    for (int ctx = 0; ctx < 4; ctx++) drop_answer[0][ctx][TX_PADR] = 1;
    drop_answer[0][4][TX_PADR] = 2;
    drop_answer[0][4][TX_PADI] = 1;
    for (int ctx = 0; ctx < 4; ctx++) drop_answer[1][ctx][TX_DHCP_REQUEST] = 1;
    nak_request[1][5] = 1;
    start_range(0, 0, 6, CLIENT_START_PPPOE);
    start_range(1, 0, 6, CLIENT_START_DHCP);
    wait_state(0, 0, 6, ST_PPP_UP, 80000);
    wait_state(1, 0, 6, ST_DHCP_BOUND, 80000);
    for (int ctx = 0; ctx < 4; ctx++) begin
      if (seen_kind[0][ctx][TX_PADI] != 2) fail($sformatf("port 0 ctx %0d: PADR timeout did not restart from PADI", ctx));
      if (seen_kind[1][ctx][TX_DHCP_REQUEST] != 2) fail($sformatf("port 1 ctx %0d: REQUEST not retried", ctx));
    end
    phase("renew at T1 by unicast to the server");
    wait_cycles(14 * tick_cycles);
    wait_quiet(40000, "renewal");
    for (int ctx = 0; ctx < 6; ctx++) if (seen_kind[1][ctx][TX_DHCP_RENEW] == 0) fail($sformatf("port 1 ctx %0d: no renewal", ctx));
    dhcp_t1[1] = 20000;
    wait_cycles(14 * tick_cycles);
    wait_quiet(40000, "last renewal");
    check_peer_registers(0);
    check_peer_registers(1);
    phase("stop sends PADT and RELEASE");
    stop_client(0, 1);
    stop_client(1, 1);
    stop_client(1, 2);
    wait_quiet(20000, "stop");
    if (seen_kind[0][1][TX_PADT] != 1) fail("no PADT after stop");
    if (seen_kind[1][1][TX_DHCP_RELEASE] != 1) fail("no RELEASE after stop");
    phase("terminate by LCP Term-Req and by PADT from the access concentrator");
    send_rx(0, peers[0].lcp_simple(RX_LCP_TERM_REQ, client_mac(0, 2), session_of(0, 2), 8'h77, no_options));
    send_rx(0, peers[0].discovery(RX_PADT, client_mac(0, 3), 16'h0, session_of(0, 3), 0, 0));
    wait_quiet(20000, "terminate");
    send_rx(0, peers[0].echo_request(client_mac(0, 2), session_of(0, 2)));
    send_rx(0, peers[0].echo_request(client_mac(0, 0), session_of(0, 0)));
    phase("exhaust the retries of a DHCP client and a PPPoE client");
    drop_answer[2][7][TX_DHCP_DISCOVER] = 8;
    drop_answer[2][8][TX_PADI] = 8;
    start_client(2, 7, client_mac(2, 7), CLIENT_START_DHCP);
    start_client(2, 8, client_mac(2, 8), CLIENT_START_PPPOE);
    wait_cycles(models[2].retry_ticks * (models[2].max_retries + 2) * tick_cycles);
    if (seen_kind[2][7][TX_DHCP_DISCOVER] != models[2].max_retries + 1) fail("DHCP client retried a wrong number of times");
    if (seen_kind[2][8][TX_PADI] != models[2].max_retries + 1) fail("PPPoE client retried a wrong number of times");
    models[2].timeout(7, cycle);
    models[2].timeout(8, cycle);
    phase("restart a failed client");
    drop_answer[2][8][TX_PADI] = 0;
    start_client(2, 8, client_mac(2, 8), CLIENT_START_PPPOE);
    wait_state(2, 8, 1, ST_PPP_UP, 40000);
    phase("send tagged frames and add a tag on transmit on every port");
    wait_quiet(40000, "before tags");
    for (int port = 0; port < 4; port++) begin
      port_write(port, REG_VLAN, 32'h0000_1000 | (32'd301 + 32'(port)));
      models[port].vlan_enable = 1;
      models[port].vlan_id = 12'd301 + 12'(port);
      peers[port].vlan_tag = 1;
      peers[port].vlan_id = 12'd77 + 12'(port);

      // Place full cookies across the tag area
      cookie_length[port][10] = 8;
      cookie_layout[port][10] = 0;
      cookie_length[port][11] = 8;
      cookie_layout[port][11] = 3;
      cookie_length[port][12] = 5;
      cookie_layout[port][12] = 3;
    end
    for (int port = 0; port < 4; port++) begin
      start_range(port, 10, 3, CLIENT_START_PPPOE);
      start_client(port, 13, client_mac(port, 13), CLIENT_START_DHCP);
    end
    for (int port = 0; port < 4; port++) begin
      wait_state(port, 10, 3, ST_PPP_UP, 40000);
      wait_state(port, 13, 1, ST_DHCP_BOUND, 40000);
      port_read(port, REG_VLAN, value);
      if (value != 32'h0000_1000 + 301 + port) fail($sformatf("port %0d VLAN register", port));
    end
    wait_quiet(40000, "peers");
  endtask

  // Deadline several wheel turns ahead, after a long idle time
  task automatic test_deadlines();
    logic [31:0] now_tick;
    int renew_ticks;
    int rule;
    int tps;
    phase("idle for more than four wheel turns");
    wait_cycles(1100 * tick_cycles);
    port_read(0, REG_CURRENT_TICK, now_tick);
    if (now_tick < 1000 || now_tick > 1200) fail($sformatf("CURRENT_TICK %0d after 1100 ticks", now_tick));
    phase($sformatf("start DHCP clients at tick %0d with T1 several turns ahead", now_tick));
    port_write(1, REG_TICKS_PER_SECOND, 1);
    models[1].ticks_per_second = 1;

    // Give each port one client of each renewal rule
    // The rules are T1 with a longer lease, lease alone, a saturating T1 with a short lease, and neither;
    // only the first two renew within the wait. The first client of each port first gets replies it must ignore.
    for (int port = 0; port < 4; port++) begin
      tps = models[port].ticks_per_second;
      for (int ctx = 0; ctx < 4; ctx++) begin
        rule = (ctx + port) % 4;
        case (rule)
          0: begin
            client_t1[port][ctx] = 800 / tps;
            client_lease[port][ctx] = 3600;
          end
          1: begin
            client_t1[port][ctx] = -1;
            client_lease[port][ctx] = 1700 / tps;
          end
          2: begin
            client_t1[port][ctx] = 100000;
            client_lease[port][ctx] = 1000 / tps;
          end
          default: begin
            client_t1[port][ctx] = -1;
            client_lease[port][ctx] = -1;
          end
        endcase
      end
      stray_replies[port][0] = 1;
    end
    for (int port = 0; port < 4; port++) start_range(port, 0, 4, CLIENT_START_DHCP);
    start_range(0, 4, 2, CLIENT_START_PPPOE);

    // Wait for the retry after the ignored replies
    phase("selecting clients ignore an ACK, a NAK and a stale OFFER, then retry");
    wait_quiet(20000, "bound");
    for (int port = 0; port < 4; port++) wait_state(port, 0, 4, ST_DHCP_BOUND, 2000);
    wait_quiet(20000, "bound");
    for (int port = 0; port < 4; port++) begin
      if (seen_kind[port][0][TX_DHCP_DISCOVER] != 2) fail($sformatf("port %0d: a stray reply changed a selecting client", port));
    end
    renew_ticks = 850;
    phase($sformatf("wait %0d ticks for the renewal", renew_ticks));
    wait_cycles((renew_ticks + 3) * tick_cycles);
    wait_quiet(20000, "renewal");

    // Check the renewals by rule
    for (int port = 0; port < 4; port++) begin
      for (int ctx = 0; ctx < 4; ctx++) begin
        rule = (ctx + port) % 4;
        if (rule < 2 && seen_kind[port][ctx][TX_DHCP_RENEW] != 1) begin
          fail($sformatf("port %0d ctx %0d: %0d renewals, expected one at %s", port, ctx, seen_kind[port][ctx][TX_DHCP_RENEW],
                         (rule == 0) ? "T1" : "lease/2"));
        end
        if (rule >= 2 && seen_kind[port][ctx][TX_DHCP_RENEW] != 0) begin
          fail($sformatf("port %0d ctx %0d: %s renewal fired early", port, ctx, (rule == 2) ? "saturated T1" : "absent T1"));
        end
      end
    end
    phase("renewals came no earlier than their deadlines");
    phase("stop the bound clients, each sends RELEASE");
    for (int port = 0; port < 4; port++) begin
      for (int ctx = 0; ctx < 4; ctx++) stop_client(port, ctx);
    end
    wait_quiet(20000, "release");
    for (int port = 0; port < 4; port++) begin
      for (int ctx = 0; ctx < 4; ctx++) if (seen_kind[port][ctx][TX_DHCP_RELEASE] != 1) fail($sformatf("port %0d ctx %0d: no RELEASE", port, ctx));
      check_peer_registers(port);
    end
  endtask

  // One MAC on two ports
  task automatic test_two_ports();
    logic [47:0] mac;
    mac = 48'h02_11_22_33_44_55;
    phase("bring up one MAC on ports 0, 1 and 2");
    for (int port = 0; port < 3; port++) begin
      ctx_of_key[port][{KEY_PPPOE, mac}] = 7;
      start_client(port, 7, mac, CLIENT_START_PPPOE);
    end
    ctx_of_key[3][{KEY_DHCP, mac}] = 9;
    start_client(3, 9, mac, CLIENT_START_DHCP);
    start_client(1, 8, mac, CLIENT_START_DHCP);
    wait_state(0, 7, 1, ST_PPP_UP, 40000);
    wait_state(1, 7, 1, ST_PPP_UP, 40000);
    wait_state(2, 7, 1, ST_PPP_UP, 40000);
    wait_quiet(20000, "two ports");
    phase("end the session on port 0 by PADT, stop port 2");
    send_rx(0, peers[0].discovery(RX_PADT, mac, 16'h0, session_of(0, 7), 0, 0));
    stop_client(2, 7);
    wait_quiet(20000, "end");
    phase("port 1 keeps running, ports 0 and 2 miss");
    for (int i = 0; i < 40; i++) begin
      send_rx(1, peers[1].echo_request(mac, session_of(1, 7)));
      send_rx(0, peers[0].echo_request(mac, session_of(0, 7)));
      send_rx(2, peers[2].echo_request(mac, session_of(2, 7)));
    end
    wait_quiet(20000, "echo");
    if (seen_kind[1][7][TX_LCP_ECHO_REPLY] != 40) fail("port 1 lost echo replies after port 0 ended");
    if (models[0].counters[CNT_LOOKUP_MISS] != 40) fail("model miss count");
    phase("restart on port 0 while port 1 runs");
    start_client(0, 7, mac, CLIENT_START_PPPOE);
    wait_state(0, 7, 1, ST_PPP_UP, 40000);
    for (int i = 0; i < 20; i++) begin
      send_rx(1, peers[1].echo_request(mac, session_of(1, 7)));
      send_rx(0, peers[0].echo_request(mac, session_of(0, 7)));
    end
    wait_quiet(20000, "restart");
  endtask

  // Full table: 4096 contiguous sessions, then a full set
  task automatic test_capacity();
    logic [47:0] mac;
    logic [31:0] value;
    lookup_entry_t entry;
    phase("start 1024 contiguous PPPoE clients per port, answer PADI only");
    for (int port = 0; port < 4; port++) begin
      for (int ctx = 0; ctx < 1024; ctx++) drop_answer[port][ctx][TX_PADR] = 1000;
    end

    // Carry the port 2 miss counters into their upper halves
    phase("send 66000 frames for an unknown client on port 2 meanwhile");
    fork
      miss_burst(2, 66000);
    join_none
    for (int ctx = 0; ctx < 1024; ctx++) begin
      for (int port = 0; port < 4; port++) start_client(port, ctx, client_mac(port, ctx), CLIENT_START_PPPOE);
      if (ctx % 256 == 255) phase($sformatf("%0d clients per port started", ctx + 1));
    end
    wait_quiet(200000, "capacity");
    for (int port = 0; port < 4; port++) wait_state(port, 0, 1024, ST_PADR_SENT, 1000);
    port_read(2, REG_CNT_LOOKUP_MISS, value);
    phase($sformatf("port 2 LOOKUP_MISS %0d after the miss burst", value));
    if (value != models[2].counters[CNT_LOOKUP_MISS] || value < 32'h0001_0000) begin
      fail($sformatf("port 2 LOOKUP_MISS %08x, model %08x", value, models[2].counters[CNT_LOOKUP_MISS]));
    end
    if (table_model.insert_full != 0) fail("model refused a contiguous key");
    expect_read(ADDR_INSERTS, 4096, "INSERTS");

    // Fill the four places of one key with four of its twins, which leaves no place to move to
    phase("free 5 contexts of port 3 and the four places of one key, and give the places to four of its twins");
    for (int ctx = 1015; ctx < 1020; ctx++) stop_client(3, ctx);
    mac = free_base(3, 4, 0);
    for (int way = 0; way < 4; way++) begin
      entry = table_model.way_entry[way][place_of(3, mac, way)];
      if (entry.valid) stop_client(entry.port, entry.ctx);
    end
    for (int twin = 1; twin <= 4; twin++) place_key(3, 1014 + twin, twin_mac(mac, twin), twin - 1, TO_PADR);
    if (table_model.would_fit(2'd3, KEY_PPPOE, mac)) fail("set-full construction left a way free");
    phase("insert a fifth key that shares all four places");
    start_client(3, 1019, mac, CLIENT_START_PPPOE);
    wait_quiet(40000, "set full");
    if (models[3].contexts[1019].state != ST_FAILED) fail("model did not refuse the fifth key");
    port_read(3, REG_CNT_INSERT_FAILED, value);
    if (value != 1) fail($sformatf("INSERT_FAILED reads %0d after a full set", value));
    expect_read(ADDR_INSERT_FULL, 1, "INSERT_FULL");
  endtask

  // Allocate a context of a port for a constructed key
  function automatic int take_ctx(int port);
    if (next_ctx[port] > 1023) fail($sformatf("port %0d has no context left", port));
    next_ctx[port]++;
    return next_ctx[port] - 1;
  endfunction

  function automatic logic [15:0] key_high(int port);
    return 16'h02CD + 16'(port);
  endfunction

  function automatic logic [10:0] place_of(int port, logic [47:0] mac, int way);
    return table_model.set_of(way, port[1:0], KEY_PPPOE, mac);
  endfunction

  function automatic bit place_taken(int port, logic [47:0] mac, int way);
    return table_model.way_entry[way][place_of(port, mac, way)].valid;
  endfunction

  function automatic bit known_key(int port, logic [47:0] mac);
    return ctx_of_key[port].exists({KEY_PPPOE, mac});
  endfunction

  // Twins: signatures that differ by a pattern repeated every six bits give the same offset in every way
  function automatic logic [23:0] twin_pattern(int index);
    logic [23:0] pattern;
    pattern = '0;
    for (int position = 0; position < 6; position++) if (index[position]) pattern |= 24'h041041 << position;
    return pattern;
  endfunction

  // A key of the same port that shares all four places, for index 1 to 63
  function automatic logic [47:0] twin_mac(logic [47:0] mac, int index);
    logic [23:0] pattern;
    pattern = twin_pattern(index);
    return mac ^ (48'(pattern) << 11) ^ 48'(way_set(0, 11'h0, pattern));
  endfunction

  // Random key of a port whose place in one way is a given set
  function automatic logic [47:0] key_at(int port, int way, logic [10:0] set);
    logic [47:0] mac;
    mac = {key_high(port), $urandom()};
    mac[10:0] = set ^ way_set(way, 11'h0, key_signature(port[1:0], KEY_PPPOE, mac));
    return mac;
  endfunction

  // Random key, with new keys for its first twins and, if asked, four free places
  function automatic logic [47:0] free_base(int port, int twins, bit free_places = 1);
    logic [47:0] mac;
    bit usable;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      mac = {key_high(port), $urandom()};
      usable = !known_key(port, mac);
      for (int way = 0; way < 4; way++) if (free_places && place_taken(port, mac, way)) usable = 0;
      for (int twin = 1; twin <= twins; twin++) if (known_key(port, twin_mac(mac, twin))) usable = 0;
      for (int way = 0; way < 4; way++) begin
        if (place_of(port, twin_mac(mac, 63), way) != place_of(port, mac, way)) fail("twin keys do not share their places");
      end
      if (usable) return mac;
    end
    fail("no key with four free places");
    return mac;
  endfunction

  // Start a constructed key, answered up to PADR, up to a session or not at all, and check its way
  task automatic place_key(int port, int ctx, logic [47:0] mac, int way, int answer);
    int found;
    int moves;
    drop_answer[port][ctx][TX_PADI] = (answer == SILENT) ? 1000 : 0;
    drop_answer[port][ctx][TX_PADR] = (answer == SESSION) ? 0 : 1000;
    moves = table_model.moved_once + table_model.moved_twice;
    start_client(port, ctx, mac, CLIENT_START_PPPOE);
    found = table_model.find_way(port[1:0], KEY_PPPOE, mac);
    if (found != way || table_model.moved_once + table_model.moved_twice != moves) begin
      fail($sformatf("construction: port %0d key %012x is in way %0d, not %0d, or moved another", port, mac, found, way));
    end
  endtask

  // Keys sharing the four places of a base key, and the occupant of way 0 that moves for them
  typedef struct {
    int key_port;
    int mover_port;
    int far_port;
    logic [47:0] base;
    logic [3:0][10:0] place;
    int next_twin;
    logic [47:0] mover;
    int mover_ctx;
    logic [47:0] far;
    int far_ctx;
  } move_set_t;

  // Place a way-0 occupant whose way-1 place is free and none of the base key's places
  task automatic one_move_occupant(inout move_set_t set, input bit session);
    logic [47:0] mac;
    logic [10:0] target;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      mac = key_at(set.mover_port, 0, set.place[0]);
      target = place_of(set.mover_port, mac, 1);
      if (!known_key(set.mover_port, mac) && !table_model.way_entry[1][target].valid && target != set.place[1]) break;
    end
    set.mover = mac;
    set.mover_ctx = take_ctx(set.mover_port);
    place_key(set.mover_port, set.mover_ctx, mac, 0, session ? SESSION : SILENT);
  endtask

  // Base key with an occupant in way 0 and three twins in ways 1 to 3
  task automatic one_move_set(output move_set_t set, input int key_port, input int mover_port, input bit session);
    set.key_port = key_port;
    set.mover_port = mover_port;
    set.far_port = mover_port;
    set.base = free_base(key_port, 63);
    for (int way = 0; way < 4; way++) set.place[way] = place_of(key_port, set.base, way);
    set.next_twin = 0;
    one_move_occupant(set, session);
    for (int way = 1; way < 4; way++) place_key(key_port, take_ctx(key_port), twin_mac(set.base, 60 + way), way, SILENT);
  endtask

  // Place the way-1 occupant of a two-move set, the far entry behind it in way 0 and two twins of the occupant
  // The occupant's first places then hold the far entry and the occupant's twins, so only the far entry can make room.
  task automatic two_move_occupant(inout move_set_t set, input bit session);
    logic [47:0] mac;
    logic [47:0] far;
    logic [47:0] key;
    int port;
    int ctx;
    logic [10:0] own [4];
    bit usable;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      mac = key_at(set.mover_port, 1, set.place[1]);
      for (int way = 0; way < 4; way++) own[way] = place_of(set.mover_port, mac, way);
      usable = !known_key(set.mover_port, mac) && !known_key(set.mover_port, twin_mac(mac, 1))
               && !known_key(set.mover_port, twin_mac(mac, 2));
      for (int way = 0; way < 4; way++) begin
        if (way != 1 && table_model.way_entry[way][own[way]].valid) usable = 0;
        if (way != 1 && own[way] == set.place[way]) usable = 0;
      end
      if (usable) break;
    end
    for (int attempt = 0; attempt < 100000; attempt++) begin
      far = key_at(set.far_port, 0, own[0]);
      usable = !known_key(set.far_port, far) && !place_taken(set.far_port, far, 1);
      for (int way = 1; way < 4; way++) if (place_of(set.far_port, far, way) == own[way] || place_of(set.far_port, far, way) == set.place[way]) usable = 0;
      if (usable) break;
    end
    set.far = far;
    set.far_ctx = take_ctx(set.far_port);
    set.mover = mac;
    set.mover_ctx = take_ctx(set.mover_port);

    // Place the far entry, the occupant and the occupant's twins in ways 0 to 3
    for (int way = 0; way < 4; way++) begin
      port = (way == 0) ? set.far_port : set.mover_port;
      ctx = (way == 0) ? set.far_ctx : (way == 1) ? set.mover_ctx : take_ctx(set.mover_port);
      key = (way == 0) ? far : (way == 1) ? mac : twin_mac(mac, way - 1);
      place_key(port, ctx, key, way, (way < 2 && session) ? SESSION : SILENT);
    end
  endtask

  // Base key with a twin in way 0, a two-move occupant in way 1 and twins in ways 2 and 3
  task automatic two_move_set(output move_set_t set, input int key_port, input int mover_port, input int far_port,
                              input bit session);
    set.key_port = key_port;
    set.mover_port = mover_port;
    set.far_port = far_port;
    set.base = free_base(key_port, 63);
    for (int way = 0; way < 4; way++) set.place[way] = place_of(key_port, set.base, way);
    set.next_twin = 0;
    for (int way = 0; way < 4; way++) begin
      if (way == 1) two_move_occupant(set, session);
      else place_key(key_port, take_ctx(key_port), twin_mac(set.base, (way == 0) ? 61 : 60 + way), way, SILENT);
    end
  endtask

  task automatic new_set(output move_set_t set, input bit two_moves, input int key_port, input bit session);
    if (two_moves) two_move_set(set, key_port, (key_port + 1) % 4, (key_port + 2) % 4, session);
    else one_move_set(set, key_port, (key_port + 1) % 4, session);
  endtask

  // Next key of a set, which needs a move to be placed
  function automatic logic [47:0] next_key(inout move_set_t set);
    logic [47:0] mac;
    if (set.next_twin > 60) fail("set has no twin left");
    mac = (set.next_twin == 0) ? set.base : twin_mac(set.base, set.next_twin);
    set.next_twin++;
    return mac;
  endfunction

  // Scattered keys: 4096 random MACs, every one placed, some only by moves
  task automatic test_reloc_fill();
    logic [47:0] keys [4][1024];
    logic [15:0] high [4][8];
    bit drawn [logic [49:0]];
    int moves;
    phase("draw 1024 random MACs per port, with eight random upper halves per port");
    for (int port = 0; port < 4; port++) begin
      for (int group = 0; group < 8; group++) high[port][group] = (16'($urandom()) & 16'hFCFF) | 16'h0200;
      for (int ctx = 0; ctx < 1024; ctx++) begin
        do keys[port][ctx] = {high[port][ctx / 128], $urandom()}; while (drawn.exists({port[1:0], keys[port][ctx]}));
        drawn[{port[1:0], keys[port][ctx]}] = 1;
        drop_answer[port][ctx][TX_PADI] = 1000;
        drop_answer[port][ctx][TX_PADR] = 1000;
      end
    end
    phase($sformatf("start 4096 clients, the ports in turn, first key %012x", keys[0][0]));
    for (int ctx = 0; ctx < 1024; ctx++) begin
      for (int port = 0; port < 4; port++) start_client(port, ctx, keys[port][ctx], CLIENT_START_PPPOE);
      if (ctx % 256 == 255) begin
        phase($sformatf("%0d keys placed, %0d after one move and %0d after two", 4 * (ctx + 1), table_model.moved_once,
                        table_model.moved_twice));
      end
    end
    wait_quiet(100000, "inserts");
    if (table_model.insert_full != 0) fail($sformatf("model refused %0d scattered keys", table_model.insert_full));
    expect_read(ADDR_INSERT_FULL, 0, "INSERT_FULL after 4096 scattered keys");
    expect_read(ADDR_INSERTS, 4096, "INSERTS after 4096 scattered keys");
    moves = table_model.moved_once + table_model.moved_twice;
    $display("FIGURE reloc_fill_moves %0d", moves);
    if (moves == 0) fail("no insert needed a move, so relocation went untested");

    // Look every key up after the last move
    phase("send a PADO to every client, each answered by a PADR");
    for (int ctx = 0; ctx < 1024; ctx++) begin
      for (int port = 0; port < 4; port++) send_rx(port, peers[port].discovery(RX_PADO, keys[port][ctx], 16'(ctx), 16'h0, 0, 1));
    end
    wait_quiet(100000, "lookups");
    for (int port = 0; port < 4; port++) wait_state(port, 0, 1024, ST_PADR_SENT, 1000);
  endtask

  // Insert a key that needs a move, and race a lookup or a delete of the moving entry against it
  // The racing frame starts the returned number of cycles after the first beat of the new client's PADI.
  task automatic race_insert(inout move_set_t set, input bit two_moves, input bit remove, input int lead, output int offset);
    logic [47:0] key;
    int key_ctx;
    int way;
    int replies;
    int far_replies;
    int once;
    int twice;
    int waited;
    rx_item item;
    longint started;
    logic [31:0] value;

    // Put a new occupant where the last inserted key went
    way = two_moves ? 1 : 0;
    if (!table_model.way_entry[way][set.place[way]].valid) begin
      if (two_moves) two_move_occupant(set, 1);
      else one_move_occupant(set, 1);
    end
    wait_state(set.mover_port, set.mover_ctx, 1, ST_PPP_UP, 20000);
    if (two_moves) wait_state(set.far_port, set.far_ctx, 1, ST_PPP_UP, 20000);
    wait_quiet(20000, "occupants", 32);

    // Start the key with its frame racing it
    key = next_key(set);
    key_ctx = take_ctx(set.key_port);
    drop_answer[set.key_port][key_ctx][TX_PADI] = 1000;
    drop_answer[set.key_port][key_ctx][TX_PADR] = 1000;
    write_client_mac(set.key_port, key);
    replies = seen_kind[set.mover_port][set.mover_ctx][TX_LCP_ECHO_REPLY];
    far_replies = seen_kind[set.far_port][set.far_ctx][TX_LCP_ECHO_REPLY];
    once = table_model.moved_once;
    twice = table_model.moved_twice;
    if (remove) item = peers[set.mover_port].discovery(RX_PADT, set.mover, 16'h0, session_of(set.mover_port, set.mover_ctx), 0, 0);
    else item = peers[set.mover_port].echo_request(set.mover, session_of(set.mover_port, set.mover_ctx));
    // Issue the command on an APB clock edge, so that its timing varies by a cycle at most
    @(negedge clk_apb);
    started = cycle;
    fork
      begin
        repeat (6) @(negedge clk_apb);
        client_command(set.key_port, key_ctx, key, CLIENT_START_PPPOE);
      end
      begin
        wait_cycles(lead);
        send_rx(set.mover_port, item);
        if (two_moves && !remove) send_rx(set.far_port, peers[set.far_port].echo_request(set.far, session_of(set.far_port, set.far_ctx)));
      end
    join
    waited = 0;
    while ((item.start_cycle < 0 || kind_cycle[set.key_port][key_ctx][TX_PADI] < started) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    offset = int'(item.start_cycle - kind_cycle[set.key_port][key_ctx][TX_PADI]);
    if (!remove && (table_model.moved_once != once + !two_moves || table_model.moved_twice != twice + two_moves)) begin
      fail($sformatf("construction: the model placed port %0d key %012x with %0d and %0d moves", set.key_port, key,
                     table_model.moved_once - once, table_model.moved_twice - twice));
    end
    wait_quiet(20000, "race", 32);

    // Check the racing operation and the insert
    if (!remove && seen_kind[set.mover_port][set.mover_ctx][TX_LCP_ECHO_REPLY] != replies + 1) begin
      fail($sformatf("offset %0d: lookup of the moving entry got no reply", offset));
    end
    if (two_moves && !remove && seen_kind[set.far_port][set.far_ctx][TX_LCP_ECHO_REPLY] != far_replies + 1) begin
      fail($sformatf("offset %0d: lookup of the far entry got no reply", offset));
    end
    for (int counter = 0; counter < (remove ? 2 : 1); counter++) begin
      apb_read(counter ? ADDR_DELETES : ADDR_INSERT_FULL, value);
      if (counter == 0 && value != table_model.insert_full) fail($sformatf("offset %0d: the insert was refused, INSERT_FULL %0d", offset, value));
      if (counter == 1 && value != table_model.deletes) fail($sformatf("offset %0d: DELETES %0d, expected %0d", offset, value, table_model.deletes));
    end

    // Look up the moved entry and the new key after the move
    send_rx(set.mover_port, peers[set.mover_port].echo_request(set.mover, session_of(set.mover_port, set.mover_ctx)));
    send_rx(set.key_port, peers[set.key_port].discovery(RX_PADO, key, 16'(key_ctx), 16'h0, 0, 1));
    wait_quiet(20000, "after the race", 32);
    if (seen_kind[set.key_port][key_ctx][TX_PADR] != 1) fail($sformatf("offset %0d: the new key was not found", offset));

    // Free the place for the next occupant, and after a delete the far entry, whose place depends on the order
    for (int key = 0; key < ((remove && two_moves) ? 2 : 1); key++) stop_client(key ? set.far_port : set.key_port, key ? set.far_ctx : key_ctx);
  endtask

  // Sweep the racing frame over a window of offsets, then fill the offsets the APB timing skipped
  // The frame's lead is the target less the most frequent delay seen, nudged by a cycle in later rounds,
  // since the command lands a cycle early or late with the phase of the two clocks.
  task automatic race_sweep(bit two_moves, bit remove, int low, int high, int step);
    move_set_t set;
    bit covered [int];
    int seen_shift [int];
    int shift;
    int offset;
    int lead;
    int missing;
    int target;
    int nudge;
    int best;
    string what;
    what = {remove ? string'("a delete") : string'("lookups"), " of the ",
            two_moves ? string'("two moving entries") : string'("moving entry")};
    set.next_twin = 61;
    for (int round = 0; round < 20; round++) begin
      missing = 0;
      nudge = (round % 3 == 1) ? -1 : (round % 3 == 2) ? 1 : 0;
      target = low;
      while (target <= high) begin
        if (!covered.exists(target)) begin
          missing++;
          if (set.next_twin > 60) new_set(set, two_moves, two_moves ? 2 : 0, 1);

          // Take the frame's lead from the races so far, or a guess at first
          shift = 0;
          best = 0;
          foreach (seen_shift[value]) begin
            if (seen_shift[value] > best) begin
              best = seen_shift[value];
              shift = value;
            end
          end
          lead = (seen_shift.size() > 0) ? target - shift + nudge : 80;
          if (lead < 0) lead = 0;
          race_insert(set, two_moves, remove, lead, offset);
          covered[offset] = 1;
          if (seen_shift.exists(offset - lead)) seen_shift[offset - lead]++;
          else seen_shift[offset - lead] = 1;
        end
        target += step;
      end
      phase($sformatf("%s: round %0d raced %0d offsets", what, round, missing));
      if (missing == 0) break;
    end
    missing = 0;
    for (target = low; target <= high; target += step) begin
      if (!covered.exists(target)) begin
        missing++;
        phase($sformatf("%s: offset %0d not reached", what, target));
      end
    end
    phase($sformatf("%s: %0d offsets from %0d to %0d cycles covered, %0d missed", what, covered.size(), low, high, missing));
    if (missing > 0) fail($sformatf("%s: %0d offsets not reached", what, missing));
  endtask

  // Lookups and deletes of entries that move, at every cycle offset around the insert
  task automatic test_reloc_race();
    for (int sweep = 0; sweep < 4; sweep++) begin
      phase({(sweep < 2) ? string'("one move, each offset") : string'("two moves, every third offset"), ": ",
             sweep[0] ? string'("a delete of the occupant that moves") : string'("lookups of the entries that move")});
      race_sweep(sweep >= 2, sweep[0], -48, 24, (sweep < 2) ? 1 : 3);
    end
    phase("one move of a way-3 occupant per port, signature bit 22 clear and set, then lookups of both keys");
    for (int port = 0; port < 4; port++) for (int bit_value = 0; bit_value < 2; bit_value++) way3_move(port, (port + 1) % 4, bit_value[0]);
    phase($sformatf("%0d inserts with one move and %0d with two", table_model.moved_once, table_model.moved_twice));
  endtask

  // Move a way-3 occupant: the base key's twins hold ways 0 to 2, so only the occupant of way 3 has a free place
  // The occupant's own twins hold its places in ways 0 to 2, and stopping the way-1 twin frees its way-1 place.
  task automatic way3_move(int key_port, int mover_port, bit signature_bit);
    logic [47:0] base;
    logic [47:0] mover;
    logic [10:0] place [4];
    logic [10:0] own [4];
    logic [23:0] signature;
    int mover_ctx;
    int twin_ctx [3];
    int base_ctx;
    bit usable;
    base = free_base(key_port, 63);
    for (int way = 0; way < 4; way++) place[way] = place_of(key_port, base, way);
    for (int attempt = 0; attempt < 100000; attempt++) begin
      mover = {(16'($urandom()) & 16'hFCFF) | 16'h0200, $urandom()};
      mover[10:0] = place[3] ^ way_set(3, 11'h0, key_signature(mover_port[1:0], KEY_PPPOE, mover));
      signature = key_signature(mover_port[1:0], KEY_PPPOE, mover);
      usable = signature[22] == signature_bit && !known_key(mover_port, mover);
      for (int twin = 1; twin <= 3; twin++) if (known_key(mover_port, twin_mac(mover, twin))) usable = 0;
      for (int way = 0; way < 3; way++) begin
        own[way] = place_of(mover_port, mover, way);
        if (table_model.way_entry[way][own[way]].valid || own[way] == place[way]) usable = 0;
      end
      if (usable) break;
    end
    if (!usable) fail("no way-3 occupant with free places");

    // Fill the occupant's places, then the base key's
    for (int way = 0; way < 3; way++) begin
      twin_ctx[way] = take_ctx(mover_port);
      place_key(mover_port, twin_ctx[way], twin_mac(mover, way + 1), way, SILENT);
    end
    mover_ctx = take_ctx(mover_port);
    place_key(mover_port, mover_ctx, mover, 3, SILENT);
    for (int way = 0; way < 3; way++) place_key(key_port, take_ctx(key_port), twin_mac(base, 61 + way), way, SILENT);
    stop_client(mover_port, twin_ctx[1]);
    wait_quiet(20000, "stop of the way-1 twin");

    // Insert the base key, which moves the occupant from way 3 to way 1
    base_ctx = take_ctx(key_port);
    drop_answer[key_port][base_ctx][TX_PADI] = 1000;
    drop_answer[key_port][base_ctx][TX_PADR] = 1000;
    start_client(key_port, base_ctx, base, CLIENT_START_PPPOE);
    wait_quiet(20000, "insert with a way-3 move");
    if (table_model.find_way(mover_port[1:0], KEY_PPPOE, mover) != 1) fail("reference table did not move the way-3 occupant to way 1");

    // Look up the moved occupant and the new key
    send_rx(mover_port, peers[mover_port].discovery(RX_PADO, mover, 16'(mover_ctx), 16'h0, 0, 1));
    send_rx(key_port, peers[key_port].discovery(RX_PADO, base, 16'(base_ctx), 16'h0, 0, 1));
    wait_quiet(20000, "lookups after the way-3 move");
    wait_state(mover_port, mover_ctx, 1, ST_PADR_SENT, 1000);
    wait_state(key_port, base_ctx, 1, ST_PADR_SENT, 1000);
  endtask

  // Frames paced at one every 5 cycles on every port while inserts move entries
  task automatic test_reloc_rate();
    move_set_t sets[$];
    move_set_t set;
    int targets [4][$];
    logic [47:0] target_macs [4][$];
    int once;
    int twice;
    int pick;
    int key_ctx;
    logic [47:0] key;
    real interval;
    real worst;
    phase("place 24 one-move and 8 two-move sets, their occupants as sessions on every port");
    for (int i = 0; i < 32; i++) begin
      new_set(set, i >= 24, i % 4, 1);
      sets.push_back(set);
      targets[set.mover_port].push_back(set.mover_ctx);
      target_macs[set.mover_port].push_back(set.mover);
      if (i >= 24) begin
        targets[set.far_port].push_back(set.far_ctx);
        target_macs[set.far_port].push_back(set.far);
      end
    end
    wait_quiet(40000, "sessions");
    for (int port = 0; port < 4; port++) begin
      foreach (targets[port][i]) wait_state(port, targets[port][i], 1, ST_PPP_UP, 1000);
    end

    // Pace the frames by schedule, so that a port that falls behind catches up only at line rate
    phase("echo requests every 5 cycles on all four ports, 32 inserts that move entries meanwhile");
    once = table_model.moved_once;
    twice = table_model.moved_twice;
    for (int port = 0; port < 4; port++) begin
      rx_pace[port] = 5;
      rx_due[port] = cycle + 1;
      for (int i = 0; i < 2400; i++) begin
        pick = $urandom_range(targets[port].size() - 1);
        send_rx(port, peers[port].echo_request(target_macs[port][pick], session_of(port, targets[port][pick])));
      end
    end
    measure(1);
    wait_cycles(200);
    foreach (sets[i]) begin
      key = next_key(sets[i]);
      key_ctx = take_ctx(sets[i].key_port);
      drop_answer[sets[i].key_port][key_ctx][TX_PADI] = 1000;
      start_client(sets[i].key_port, key_ctx, key, CLIENT_START_PPPOE);
      wait_cycles(60);
    end
    phase($sformatf("inserts done, %0d frames still queued on port 0", rx_queue[0].size()));
    while (rx_queue[0].size() + rx_queue[1].size() + rx_queue[2].size() + rx_queue[3].size() > 0) @(posedge clk_core);
    wait_quiet(20000, "paced frames");
    measure(0);
    worst = 0.0;
    for (int port = 0; port < 4; port++) begin
      interval = measured_interval(port);
      phase($sformatf("port %0d: %0d frames, %0.3f cycles per frame", port, measure_count[port], interval));
      if (interval > worst) worst = interval;
      rx_pace[port] = 0;
    end
    $display("FIGURE reloc_rate_interval_cycles %0.2f", worst);
    if (worst > 5.0) fail($sformatf("frame interval %0.3f cycles exceeds 5 while entries moved", worst));
    phase($sformatf("%0d inserts moved one entry, %0d moved two", table_model.moved_once - once, table_model.moved_twice - twice));
    if (table_model.moved_once - once + table_model.moved_twice - twice != 32) fail("construction: an insert placed its key without a move");
    expect_read(ADDR_INSERT_FULL, 0, "INSERT_FULL after the inserts that move");
  endtask

  // Timer moves of a restarted bound client and of an entry that passed a full slot
  // One tick stands for 100 ms. TICKS_PER_SECOND only converts T1 to whole ticks: with 64 on ports 0, 1 and 3
  // a T1 of 4 s is 256 ticks, and with 51 on port 2 a T1 of 2 s is 102 ticks. The set-up runs in long ticks,
  // stepped one at a time, with a retry interval of one tick while the clients bind. Each bound client's entry
  // has then reached its T1 slot whether or not the design moves entries. The restarted clients retry on an
  // interval of 20 ticks, and must do so within 40 ticks (4 s).
  task automatic test_timer_move();
    logic [31:0] first_tick;
    logic [31:0] tick_now;
    longint shrink;
    longint retry [4][4];
    longint overflow_retry;
    longint renewal;
    longint earliest;
    longint latest;
    int port;
    int ctx;
    int waited;
    bit done;
    real worst;
    for (int port = 0; port < 4; port++) begin
      port_write(port, REG_TICKS_PER_SECOND, (port == 2) ? 32'd51 : 32'd64);
      models[port].ticks_per_second = (port == 2) ? 8'd51 : 8'd64;
    end
    port_read(0, REG_CURRENT_TICK, first_tick);

    // Fill one slot, then pass it
    phase("first tick: bind five DHCP clients of port 2 with a T1 of 102 ticks, then a sixth, which passes their full slot");
    for (int ctx = 100; ctx < 106; ctx++) begin
      client_t1[2][ctx] = 2;
      client_lease[2][ctx] = 3600;
    end
    start_range(2, 100, 5, CLIENT_START_DHCP);
    wait_state(2, 100, 5, ST_DHCP_BOUND, 20000);
    wait_quiet(20000, "five bound");
    start_client(2, 105, client_mac(2, 105), CLIENT_START_DHCP);
    wait_state(2, 105, 1, ST_DHCP_BOUND, 20000);
    wait_quiet(20000, "sixth bound");
    step_tick();

    // Row 18 of the design review: a bound client restarted with its T1 entry 255 ticks ahead
    phase("second tick: bind four DHCP clients on ports 0, 1 and 3 with a T1 of 256 ticks");
    for (int port = 0; port < 4; port++) begin
      if (port == 2) continue;
      for (int ctx = 0; ctx < 4; ctx++) begin
        client_t1[port][ctx] = 4;
        client_lease[port][ctx] = 3600;
      end
      start_range(port, 0, 4, CLIENT_START_DHCP);
    end
    for (int port = 0; port < 4; port++) if (port != 2) wait_state(port, 0, 4, ST_DHCP_BOUND, 20000);
    wait_quiet(20000, "bound");
    step_tick();
    wait_quiet(20000, "third tick");
    phase("third tick: retry interval 20 ticks, then stop and restart them and the sixth port 2 client, every DISCOVER lost once");
    for (int port = 0; port < 4; port++) begin
      port_write(port, REG_RETRY, {21'h0, 3'd3, 8'd20});
      models[port].retry_ticks = 20;
    end
    for (int restart = 0; restart < 13; restart++) begin
      port = (restart < 12) ? restart / 4 + ((restart >= 8) ? 1 : 0) : 2;
      ctx = (restart < 12) ? restart % 4 : 105;
      stop_client(port, ctx);
      drop_answer[port][ctx][TX_DHCP_DISCOVER] = 1;
      start_client(port, ctx, client_mac(port, ctx), CLIENT_START_DHCP);
    end
    wait_quiet(20000, "restarts");
    port_read(0, REG_CURRENT_TICK, tick_now);
    if (tick_now != first_tick + 2) fail($sformatf("set-up ended in tick %0d, not two ticks after %0d", tick_now, first_tick));

    // Ticks now follow every 200 cycles, the first at once, so the deadline 20 ticks ahead is the 20th
    phase("shorten the tick to 200 cycles, each restarted client must retry 20 ticks after its restart");
    set_tick_cycles(200);
    shrink = cycle;
    waited = 0;
    do begin
      wait_cycles(200);
      waited++;
      done = 1;
      for (int restart = 0; restart < 13; restart++) begin
        port = (restart < 12) ? restart / 4 + ((restart >= 8) ? 1 : 0) : 2;
        ctx = (restart < 12) ? restart % 4 : 105;
        if (seen_kind[port][ctx][TX_DHCP_DISCOVER] < 3) done = 0;
      end
    end while (!done && waited < 40);
    earliest = shrink + 18 * 200;
    latest = shrink + 21 * 200 + 100;
    worst = 0.0;
    for (int restart = 0; restart < 13; restart++) begin
      port = (restart < 12) ? restart / 4 + ((restart >= 8) ? 1 : 0) : 2;
      ctx = (restart < 12) ? restart % 4 : 105;
      retry[port][ctx % 4] = kind_cycle[port][ctx][TX_DHCP_DISCOVER];
      if (seen_kind[port][ctx][TX_DHCP_DISCOVER] < 3) begin
        fail($sformatf("port %0d ctx %0d: no DISCOVER retry within 40 ticks (4 s) of its restart", port, ctx));
      end else if (retry[port][ctx % 4] < earliest || retry[port][ctx % 4] > latest) begin
        fail($sformatf("port %0d ctx %0d: retry %0d cycles after the shrink, outside %0d to %0d", port, ctx,
                       retry[port][ctx % 4] - shrink, earliest - shrink, latest - shrink));
      end
      if (real'(retry[port][ctx % 4] - shrink) / 200.0 > worst) worst = real'(retry[port][ctx % 4] - shrink) / 200.0;
    end
    overflow_retry = retry[2][105 % 4];
    $display("FIGURE timer_move_retry_ticks %0.2f", worst);

    // The five clients of the full slot renew 80 ticks after the moved sixth retried
    phase("the five clients of the full slot renew together, 80 ticks after the moved sixth retried");
    wait_cycles(int'(shrink + 101 * 200 - cycle));
    wait_quiet(20000, "renewals");
    for (int ctx = 100; ctx < 105; ctx++) begin
      renewal = kind_cycle[2][ctx][TX_DHCP_RENEW];
      if (seen_kind[2][ctx][TX_DHCP_RENEW] != 1) begin
        fail($sformatf("port 2 ctx %0d: %0d renewals at T1", ctx, seen_kind[2][ctx][TX_DHCP_RENEW]));
      end else if (renewal < overflow_retry + 80 * 200 - 150 || renewal > overflow_retry + 80 * 200 + 150) begin
        fail($sformatf("port 2 ctx %0d: renewal %0d cycles after the moved entry's retry, expected 80 ticks (%0d)", ctx,
                       renewal - overflow_retry, 80 * 200));
      end
    end
    if (seen_kind[2][105][TX_DHCP_RENEW] != 0) fail("port 2 ctx 105 renewed with the full slot");

    // The restarted clients bound again at their retry; each renews once, 256 ticks later
    phase("each restarted client renews once, 256 ticks after it bound again");
    wait_cycles(int'(shrink + 280 * 200 - cycle));
    wait_quiet(20000, "renewals after the restart");
    for (int restart = 0; restart < 12; restart++) begin
      port = restart / 4 + ((restart >= 8) ? 1 : 0);
      ctx = restart % 4;
      renewal = kind_cycle[port][ctx][TX_DHCP_RENEW];
      if (seen_kind[port][ctx][TX_DHCP_RENEW] != 1) begin
        fail($sformatf("port %0d ctx %0d: %0d renewals after the restart", port, ctx, seen_kind[port][ctx][TX_DHCP_RENEW]));
      end else if (renewal < retry[port][ctx] + 255 * 200 || renewal > retry[port][ctx] + 258 * 200) begin
        fail($sformatf("port %0d ctx %0d: renewal %0d cycles after the retry, expected 256 ticks", port, ctx, renewal - retry[port][ctx]));
      end
    end
  endtask

  // Advance the tick count by one while the tick is long
  task automatic step_tick();
    set_tick_cycles(300);
    set_tick_cycles(60000);
  endtask

  // A full wheel: every context of port 0 armed in one tick, some moved earlier and some later
  task automatic test_timer_full();
    wheel_model shadow;
    int deadline [1024];
    int predicted [1024];
    longint relative [1024];
    int retry_step [1024];
    longint base;
    logic [31:0] first_tick;
    logic [31:0] tick_now;
    logic [31:0] value;
    int events[$];
    int entries;
    int most;
    int late;
    int worst_late;
    int missed;
    int off;
    int waited;
    bit done;
    shadow = new();
    for (int ctx = 0; ctx < 1024; ctx++) begin
      drop_answer[0][ctx][TX_PADI] = 1000;
      drop_answer[0][ctx][TX_PADR] = 1000;
    end
    port_read(0, REG_CURRENT_TICK, first_tick);

    // Follow every arm and move in the reference wheel, in the order the port sends them
    phase("in one long tick: start 1024 PPPoE clients on port 0, each arming 40 ticks ahead");
    for (int ctx = 0; ctx < 1024; ctx++) begin
      start_client(0, ctx, client_mac(0, ctx), CLIENT_START_PPPOE);
      if (shadow.arm(ctx, 16'd40, 16'd0) < 0) fail("reference wheel: no place for an arm");
      deadline[ctx] = 40;
      if (ctx % 256 == 255) phase($sformatf("%0d clients started", ctx + 1));
    end
    wait_quiet(40000, "starts");
    most = 0;
    for (int slot = 0; slot < 256; slot++) most += shadow.slot_ctx[slot].size();
    phase("answer every eighth client with a PADO at a retry interval of 20 ticks, which moves its entry earlier");
    port_write(0, REG_RETRY, {21'h0, 3'd1, 8'd20});
    models[0].retry_ticks = 20;
    for (int ctx = 1; ctx < 1024; ctx += 8) begin
      send_rx(0, peers[0].discovery(RX_PADO, client_mac(0, ctx), 16'(ctx), 16'h0, 0, 1));
      if (shadow.move(ctx, 16'd40, 16'd20, 16'd0) < 0) missed++;
      deadline[ctx] = 20;
    end
    wait_quiet(100000, "earlier moves");
    phase("answer another eighth at 60 ticks, which moves their entries later");
    port_write(0, REG_RETRY, {21'h0, 3'd1, 8'd60});
    models[0].retry_ticks = 60;
    for (int ctx = 5; ctx < 1024; ctx += 8) begin
      send_rx(0, peers[0].discovery(RX_PADO, client_mac(0, ctx), 16'(ctx), 16'h0, 0, 1));
      if (shadow.move(ctx, 16'd40, 16'd60, 16'd0) < 0) missed++;
      deadline[ctx] = 60;
    end
    wait_quiet(100000, "later moves");

    // A cancel reads at most five slots, so a move whose old entry passed more filled slots misses it.
    // The old entry then fires at its own tick, and the client acts or re-arms for its deadline.
    phase($sformatf("reference wheel: %0d moves missed their entry past the cancel's bound", missed));

    // Re-arm a turn ahead, into the slot that has just fired, so that no re-arm passes a full slot
    port_write(0, REG_RETRY, {21'h0, 3'd1, 8'd255});
    models[0].retry_ticks = 255;
    port_read(0, REG_CURRENT_TICK, tick_now);
    if (tick_now != first_tick) fail($sformatf("set-up ran from tick %0d to %0d, not within one tick", first_tick, tick_now));
    entries = 0;
    for (int slot = 0; slot < 256; slot++) entries += shadow.slot_ctx[slot].size();
    if (entries > most) most = entries;
    phase($sformatf("reference wheel: %0d entries, at most %0d of the 1280 places in use", entries, most));
    if (most > 1280) fail("reference wheel holds more than 1280 entries");

    // Take the tick of every entry from the reference wheel
    for (int ctx = 0; ctx < 1024; ctx++) predicted[ctx] = -1;
    for (int tick = 1; tick < 256; tick++) begin
      events.delete();
      void'(shadow.fire(16'(tick), events));
      foreach (events[i]) begin
        if (deadline[events[i]] > tick) begin
          if (shadow.arm(events[i], 16'(deadline[events[i]]), 16'(tick)) < 0) fail("reference wheel: no place for a re-arm");
        end else begin
          predicted[events[i]] = tick;
        end
      end
    end
    worst_late = 0;
    late = 0;
    for (int ctx = 0; ctx < 1024; ctx++) begin
      if (predicted[ctx] < 0) fail($sformatf("reference wheel: ctx %0d fires after a turn", ctx));
      if (predicted[ctx] > deadline[ctx]) late++;
      if (predicted[ctx] - deadline[ctx] > worst_late) worst_late = predicted[ctx] - deadline[ctx];
    end
    phase($sformatf("%0d entries passed full slots, the farthest by %0d ticks", late, worst_late));
    $display("FIGURE timer_full_late_ticks %0d", worst_late);

    // Every client retries once, in the tick that the reference wheel gives
    // Step the tick one at a time and let each tick's work settle, so that every retry is counted in the
    // tick that sent it. A tick waits for the wheel's pipeline, and a re-arm that walks a long chain of
    // full slots holds it for hundreds of cycles, so a short fixed tick would slip.
    phase("step the tick one at a time, every client retries once in its tick");
    for (int ctx = 0; ctx < 1024; ctx++) retry_step[ctx] = -1;
    done = 0;
    for (int step = 1; step <= 300 && !done; step++) begin
      step_tick();
      wait_quiet(20000, "a tick's retries");
      done = 1;
      for (int ctx = 0; ctx < 1024; ctx++) begin
        if (seen_kind[0][ctx][TX_PADI] >= 2 && retry_step[ctx] < 0) retry_step[ctx] = step;
        if (retry_step[ctx] < 0) done = 0;
      end
      if (step % 64 == 0) phase($sformatf("%0d ticks stepped", step));
    end
    set_tick_cycles(128);
    base = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int ctx = 0; ctx < 1024; ctx++) begin
      if (seen_kind[0][ctx][TX_PADI] != 2) begin
        fail($sformatf("ctx %0d sent %0d PADI, one retry expected", ctx, seen_kind[0][ctx][TX_PADI]));
        relative[ctx] = 0;
      end else begin
        relative[ctx] = retry_step[ctx] - longint'(predicted[ctx]);
        if (relative[ctx] < base) base = relative[ctx];
      end
    end
    late = 0;
    for (int ctx = 0; ctx < 1024; ctx++) begin
      off = int'(relative[ctx] - base);
      if (seen_kind[0][ctx][TX_PADI] == 2 && off != 0) begin
        late++;
        if (late <= 8) fail($sformatf("ctx %0d retried %0d ticks after tick %0d, where the reference wheel places it", ctx, off, predicted[ctx]));
      end
    end
    phase($sformatf("%0d clients retried outside their tick", late));
    if (late > 8) fail($sformatf("%0d clients retried outside their tick", late));

    // The second timeouts fail every client
    phase("wait a turn for the second timeouts, which fail every client");
    wait_cycles(258 * 128);
    waited = 0;
    do begin
      port_read(0, REG_CNT_TIMEOUTS, value);
      if (value < 1024) wait_cycles(1280);
      waited++;
    end while (value < 1024 && waited < 40);
    if (value != 1024) fail($sformatf("TIMEOUTS %0d after the last retries, 1024 expected", value));
    for (int ctx = 0; ctx < 1024; ctx++) models[0].timeout(ctx, cycle);
    port_read(0, REG_CNT_STALE_EVENTS, value);
    if (value != 0) fail($sformatf("STALE_EVENTS %0d: an event came for a context without an entry", value));
  endtask

  // Moves out of a shared slot on every port, the moved entry ahead of a last entry with bit 8 of its context set
  // A cancel fills the moved entry's place with the slot's last entry, so that entry must keep its whole index,
  // and the old place must be gone, or it fires as a stale event after the moved client has failed.
  task automatic test_timer_cancel();
    localparam int STAY = 700;
    localparam int MOVER = 701;
    localparam int KEPT = 384;
    localparam int MOVER_PAIR = 702;
    localparam int LAST_PAIR = 385;
    int order [3];
    int pair [2];
    int movers [2];
    int ctx;
    longint shrink;
    longint retry;
    logic [31:0] first_tick;
    logic [31:0] tick_now;
    logic [31:0] stale [4];
    logic [31:0] timeouts [4];
    logic [31:0] value;
    order = '{STAY, KEPT, MOVER};
    pair = '{MOVER_PAIR, LAST_PAIR};
    movers = '{MOVER, MOVER_PAIR};
    for (int port = 0; port < 4; port++) begin
      port_read(port, REG_CNT_STALE_EVENTS, stale[port]);
      port_read(port, REG_CNT_TIMEOUTS, timeouts[port]);
    end

    // Arm three entries per port in one long tick
    phase("in one long tick: three PPPoE clients per port arm 8 ticks ahead, the middle with context 384");
    set_tick_cycles(60000);
    port_read(0, REG_CURRENT_TICK, first_tick);
    for (int port = 0; port < 4; port++) begin
      port_write(port, REG_RETRY, {21'h0, 3'd1, 8'd8});
      models[port].retry_ticks = 8;
      models[port].max_retries = 1;
      foreach (order[i]) begin
        drop_answer[port][order[i]][TX_PADI] = 1000;
        drop_answer[port][order[i]][TX_PADR] = 1000;
      end
      foreach (pair[i]) begin
        drop_answer[port][pair[i]][TX_PADI] = 1000;
        drop_answer[port][pair[i]][TX_PADR] = 1000;
      end
    end
    foreach (order[i]) for (int port = 0; port < 4; port++) start_client(port, order[i], client_mac(port, order[i]), CLIENT_START_PPPOE);
    wait_quiet(20000, "starts");

    // Arm two more per port 9 ticks ahead, so that a slot holds two entries, the last with context 385
    phase("in the same tick: two more clients per port arm 9 ticks ahead, the last with context 385");
    for (int port = 0; port < 4; port++) begin
      port_write(port, REG_RETRY, {21'h0, 3'd1, 8'd9});
      models[port].retry_ticks = 9;
    end
    foreach (pair[i]) for (int port = 0; port < 4; port++) start_client(port, pair[i], client_mac(port, pair[i]), CLIENT_START_PPPOE);
    wait_quiet(20000, "starts of the pairs");

    // Move the last entry of the first slot and the first of the second 2 ticks ahead
    phase("answer the last client and the pair's first client of every port at a retry interval of 2 ticks, which moves their entries earlier");
    for (int port = 0; port < 4; port++) begin
      port_write(port, REG_RETRY, {21'h0, 3'd1, 8'd2});
      models[port].retry_ticks = 2;
      foreach (movers[i]) send_rx(port, peers[port].discovery(RX_PADO, client_mac(port, movers[i]), 16'(movers[i]), 16'h0, 0, 1));
    end
    wait_quiet(20000, "moves");
    port_read(0, REG_CURRENT_TICK, tick_now);
    if (tick_now != first_tick) fail($sformatf("set-up ran from tick %0d to %0d, not within one tick", first_tick, tick_now));

    // Ticks follow every 200 cycles, the first at once
    phase("shorten the tick to 200 cycles, the moved clients retry in tick 2, the others in ticks 8 and 9");
    set_tick_cycles(200);
    shrink = cycle;
    wait_cycles(13 * 200);
    wait_quiet(20000, "timeouts");
    for (int port = 0; port < 4; port++) begin
      foreach (movers[m]) begin
        ctx = movers[m];
        retry = kind_cycle[port][ctx][TX_PADI];
        if (seen_kind[port][ctx][TX_PADI] != 2 || seen_kind[port][ctx][TX_PADR] != 1) begin
          fail($sformatf("port %0d ctx %0d: %0d PADI and %0d PADR, one PADI retry after the PADR expected", port, ctx,
                         seen_kind[port][ctx][TX_PADI], seen_kind[port][ctx][TX_PADR]));
        end else if (retry < shrink + 100 || retry > shrink + 2 * 200 + 100) begin
          fail($sformatf("port %0d ctx %0d: retry %0d cycles after the shrink, not in tick 2", port, ctx, retry - shrink));
        end
      end
      retry = kind_cycle[port][LAST_PAIR][TX_PADI];
      if (seen_kind[port][LAST_PAIR][TX_PADI] != 2) begin
        fail($sformatf("port %0d ctx %0d: %0d PADI, one retry expected in tick 9", port, LAST_PAIR, seen_kind[port][LAST_PAIR][TX_PADI]));
      end else if (retry < shrink + 7 * 200 + 100 || retry > shrink + 9 * 200 + 100) begin
        fail($sformatf("port %0d ctx %0d: PADI retry %0d cycles after the shrink, not in tick 9", port, LAST_PAIR, retry - shrink));
      end
      for (int i = 0; i < 2; i++) begin
        ctx = order[i];
        retry = kind_cycle[port][ctx][TX_PADI];
        if (seen_kind[port][ctx][TX_PADI] != 2) begin
          fail($sformatf("port %0d ctx %0d: %0d PADI, one retry expected in tick 8", port, ctx, seen_kind[port][ctx][TX_PADI]));
        end else if (retry < shrink + 6 * 200 + 100 || retry > shrink + 8 * 200 + 100) begin
          fail($sformatf("port %0d ctx %0d: PADI retry %0d cycles after the shrink, not in tick 8", port, ctx, retry - shrink));
        end
      end
      foreach (order[i]) models[port].timeout(order[i], cycle);
      foreach (pair[i]) models[port].timeout(pair[i], cycle);
      port_read(port, REG_CNT_TIMEOUTS, value);
      if (value != timeouts[port] + 5) fail($sformatf("port %0d: %0d timeouts, 5 expected", port, value - timeouts[port]));
      port_read(port, REG_CNT_STALE_EVENTS, value);
      if (value != stale[port]) fail($sformatf("port %0d: %0d stale events after the moves", port, value - stale[port]));
    end
    phase("every moved client retried once at its new tick, and every entry left in a slot kept its context");
  endtask

  // A move that meets the expiry of its old slot, at each cycle offset
  // A client waiting for PADO holds one entry, and a PADO received around the tick of that entry's slot
  // moves it to a later deadline. When the tick's event reaches the client before the PADO, the client
  // retries once and then takes the PADO, else it sends PADR at once. In either order it acts on one event
  // per deadline, and retries after the PADR within a tick of the new deadline.
  task automatic test_timer_expiry_race();
    localparam int TICK = 128;
    localparam int LOW = -80;
    localparam int HIGH = 16;
    longint grid;
    longint called;
    longint start_padi;
    longint old_slot;
    longint retry;
    int ctx;
    int latency;
    int shift;
    int offset;
    int first_retry;
    int order_padr;
    int order_retry;
    int waited;
    logic [47:0] mac;
    rx_item item;
    string kinds;
    logic [31:0] value;

    // Frames of a retry appear at a fixed delay after the tick of the entry
    phase("find the tick phase from a retry on port 1");
    drop_answer[1][0][TX_PADI] = 1000;
    start_client(1, 0, client_mac(1, 0), CLIENT_START_PPPOE);
    waited = 0;
    while (seen_kind[1][0][TX_PADI] < 2 && waited < 8 * TICK) begin
      @(posedge clk_core);
      waited++;
    end
    if (seen_kind[1][0][TX_PADI] < 2) fail("port 1 probe never retried");
    grid = kind_cycle[1][0][TX_PADI];
    stop_client(1, 0);
    phase($sformatf("PADO at %0d to %0d cycles from the old slot's retry, one client each", LOW, HIGH));
    latency = 40;
    shift = 0;
    first_retry = HIGH + 1;
    order_padr = 0;
    order_retry = 0;
    // Run one more client first, to find the delay from queueing a frame to its first beat
    for (int target = LOW - 1; target <= HIGH; target++) begin
      ctx = take_ctx(0);
      mac = client_mac(0, ctx);
      drop_answer[0][ctx][TX_PADI] = 1000;
      drop_answer[0][ctx][TX_PADR] = 1000;
      write_client_mac(0, mac);

      // Start in the middle of a tick, so that the entry's slot is known
      while ((cycle + latency - grid) % TICK != TICK / 2) @(posedge clk_core);
      called = cycle;
      client_command(0, ctx, mac, CLIENT_START_PPPOE);
      while (kind_cycle[0][ctx][TX_PADI] < called) @(posedge clk_core);
      start_padi = kind_cycle[0][ctx][TX_PADI];
      latency = int'(start_padi - called);
      old_slot = start_padi - (start_padi - grid) % TICK + 2 * TICK;

      // Send the PADO past the model, which takes it once the order is known
      held_ctx[0] = ctx;
      item = peers[0].discovery(RX_PADO, mac, 16'(ctx), 16'h0, 0, 1);
      wait_cycles(int'(old_slot + target - shift - cycle));
      rx_queue[0].push_back(item);
      wait_cycles(int'(old_slot + 80 - cycle));
      offset = int'(item.start_cycle - old_slot);
      shift = shift + offset - target;
      if (target >= LOW && offset != target) fail($sformatf("PADO meant for offset %0d started at %0d", target, offset));

      // Apply the frames to the model in the order seen
      kinds = "";
      foreach (held_frames[0][i]) kinds = {kinds, $sformatf(" kind %0d", tx_kind(held_frames[0][i]))};
      if (held_frames[0].size() == 1 && tx_kind(held_frames[0][0]) == TX_PADR) begin
        if (target >= LOW) order_padr++;
        models[0].receive(item.desc, item.start_cycle, item.frame);
      end else if (held_frames[0].size() == 2 && tx_kind(held_frames[0][0]) == TX_PADI && tx_kind(held_frames[0][1]) == TX_PADR) begin
        if (target >= LOW) order_retry++;
        if (target >= LOW && target < first_retry) first_retry = target;
        if (!models[0].check_frame(ctx, held_frames[0][0], held_cycles[0][0])) fail(models[0].last_error);
        models[0].receive(item.desc, item.start_cycle, item.frame);
        void'(held_frames[0].pop_front());
        void'(held_cycles[0].pop_front());
      end else begin
        fail($sformatf("offset %0d: ctx %0d sent%s after the PADO, PADR or a retry and PADR expected", offset, ctx,
                       (held_frames[0].size() == 0) ? " nothing" : kinds));
      end
      if (held_frames[0].size() > 0 && !models[0].check_frame(ctx, held_frames[0][held_frames[0].size() - 1], held_cycles[0][held_cycles[0].size() - 1])) begin
        fail(models[0].last_error);
      end
      held_frames[0].delete();
      held_cycles[0].delete();
      held_ctx[0] = -1;

      // One retry after the PADR, within a tick of its deadline, which the model checks too
      waited = seen_kind[0][ctx][TX_PADI];
      wait_cycles(int'(old_slot + 4 * TICK - cycle));
      retry = kind_cycle[0][ctx][TX_PADI];
      if (seen_kind[0][ctx][TX_PADI] != waited + 1) begin
        fail($sformatf("offset %0d: %0d PADI retries after the PADR, one expected", offset, seen_kind[0][ctx][TX_PADI] - waited));
      end else if (retry < old_slot + TICK - 16 || retry > old_slot + 3 * TICK + 48) begin
        fail($sformatf("offset %0d: retry %0d cycles after the old slot, not within a tick of the new deadline", offset, retry - old_slot));
      end

      // The next timeout fails the client without a frame
      wait_cycles(int'(old_slot + 6 * TICK - cycle));
      models[0].timeout(ctx, cycle);
    end
    phase($sformatf("%0d offsets sent PADR at once, %0d retried first; the first retry came at offset %0d", order_padr,
                    order_retry, first_retry));
    $display("FIGURE timer_expiry_race_first_retry_offset %0d", first_retry);
    if (order_padr == 0 || order_retry == 0 || first_retry < LOW + 32) begin
      fail("the sweep did not cross the expiry with 32 cycles to spare");
    end
    port_read(0, REG_CNT_STALE_EVENTS, value);
    if (value != 0) fail($sformatf("STALE_EVENTS %0d: an event came for a context without an entry", value));
  endtask

  // tx0 held while the other ports run at full rate
  task automatic test_stall();
    real interval;
    phase("bring up sessions on every port, DHCP clients on port 0 retrying");
    for (int port = 0; port < 4; port++) start_range(port, 0, 16, CLIENT_START_PPPOE);
    wait_quiet(60000, "bring-up");
    for (int ctx = 20; ctx < 28; ctx++) drop_answer[0][ctx][TX_DHCP_DISCOVER] = 1;
    start_range(0, 20, 8, CLIENT_START_DHCP);
    wait_cycles(100);
    phase("hold tx0_tready low across eight ticks");
    tx_hold[0] = 1;
    models[0].latency_cycles = 12 * tick_cycles;
    measure(1);
    for (int port = 0; port < 4; port++) echo_burst(port, 0, 16, (port == 0) ? 300 : 2000);
    wait_cycles(8 * tick_cycles);
    for (int port = 1; port < 4; port++) begin
      interval = measured_interval(port);
      phase($sformatf("port %0d: %0.2f cycles per frame during the stall", port, interval));
      if (interval > 5.0 || measure_count[port] < 8 * tick_cycles / 6) fail($sformatf("port %0d lost its rate during the stall", port));
    end
    phase($sformatf("port 0 accepted %0d frames before its window filled", measure_count[0]));
    measure(0);
    phase("release tx0_tready");
    tx_hold[0] = 0;
    wait_quiet(80000, "release");
    wait_state(0, 20, 8, ST_DHCP_BOUND, 40000);
    wait_quiet(40000, "after release");
    for (int ctx = 20; ctx < 28; ctx++) if (seen_kind[0][ctx][TX_DHCP_DISCOVER] != 2) fail("port 0 retry lost during the stall");
  endtask

  // 1024 clients of one port started in one tick
  task automatic test_one_tick();
    int retried;
    phase("start 1024 PPPoE clients on port 0 within one long tick, drop every fifth PADO");
    set_tick_cycles(150000);
    for (int ctx = 0; ctx < 1024; ctx += 5) drop_answer[0][ctx][TX_PADI] = 1;
    for (int ctx = 0; ctx < 1024; ctx++) begin
      start_client(0, ctx, client_mac(0, ctx), CLIENT_START_PPPOE);
      if (ctx % 256 == 255) phase($sformatf("%0d clients started", ctx + 1));
    end
    wait_quiet(40000, "answered clients");
    phase("shorten the tick to 64 cycles and wait for the retries");
    set_tick_cycles(64);
    wait_state(0, 0, 1024, ST_PPP_UP, 120000);
    wait_quiet(40000, "one tick");
    retried = 0;
    for (int ctx = 0; ctx < 1024; ctx++) begin
      if (seen_kind[0][ctx][TX_PADI] == 2) retried++;
      else if (ctx % 5 == 0 || seen_kind[0][ctx][TX_PADI] != 1) fail($sformatf("ctx %0d sent %0d PADI", ctx, seen_kind[0][ctx][TX_PADI]));
    end
    phase($sformatf("%0d clients retried after a dropped PADO", retried));
  endtask

  // Inserts meeting in one set, and an insert burst at full lookup load
  task automatic test_lookup_race();
    logic [47:0] mac_a;
    logic [47:0] mac_b;
    logic [10:0] set;
    phase("insert keys of ports 0 and 1 into one set, back to back");
    for (int pair = 0; pair < 8; pair++) begin
      mac_a = {16'h0233, $urandom()};
      set = table_model.set_of(0, 2'd0, KEY_PPPOE, mac_a);
      mac_b = {16'h0244, $urandom()};
      mac_b[10:0] = set ^ way_set(0, 11'h0, key_signature(2'd1, KEY_PPPOE, mac_b));
      start_client(0, 200 + pair, mac_a, CLIENT_START_PPPOE);
      start_client(1, 200 + pair, mac_b, CLIENT_START_PPPOE);
    end
    wait_state(0, 200, 8, ST_PPP_UP, 40000);
    wait_state(1, 200, 8, ST_PPP_UP, 40000);
    phase("end sessions on port 0 while port 1 inserts into the same sets");
    for (int pair = 0; pair < 8; pair++) begin
      mac_a = models[0].contexts[200 + pair].mac;
      set = table_model.set_of(0, 2'd0, KEY_PPPOE, mac_a);
      mac_b = {16'h0255, $urandom()};
      mac_b[10:0] = set ^ way_set(0, 11'h0, key_signature(2'd1, KEY_PPPOE, mac_b));
      fork
        begin
          wait_cycles(pair * 6);
          send_rx(0, peers[0].discovery(RX_PADT, mac_a, 16'h0, session_of(0, 200 + pair), 0, 0));
        end
        start_client(1, 300 + pair, mac_b, CLIENT_START_PPPOE);
      join
    end
    wait_state(1, 300, 8, ST_PPP_UP, 40000);
    wait_quiet(20000, "set race");
    phase("insert burst while all four ports run line-rate echo traffic");
    for (int port = 0; port < 4; port++) start_range(port, 0, 8, CLIENT_START_PPPOE);
    wait_state(3, 0, 8, ST_PPP_UP, 40000);
    wait_quiet(20000, "sessions");
    measure(1);
    for (int port = 0; port < 4; port++) echo_burst(port, 0, 8, 2500);
    for (int ctx = 400; ctx < 424; ctx++) start_client(ctx % 4, ctx, client_mac(ctx % 4, ctx), CLIENT_START_PPPOE);
    wait_quiet(60000, "burst");
    for (int port = 0; port < 4; port++) begin
      phase($sformatf("port %0d: %0.2f cycles per frame during the burst", port, measured_interval(port)));
      if (measured_interval(port) > 5.0) fail("lookup load slowed a port below its rate");
    end
    measure(0);
    for (int ctx = 400; ctx < 424; ctx++) if (models[ctx % 4].contexts[ctx].state != ST_PPP_UP) fail("burst session not up");
  endtask

  // Start a silent client with the key of a running one, which shares its frames' source MAC
  task automatic start_sharer(int port, logic [47:0] mac, output int ctx, input bit write_mac = 1);
    ctx = take_ctx(port);
    shares_key[port][ctx_of_key[port][{KEY_PPPOE, mac}]] = 1;
    shares_key[port][ctx] = 1;
    drop_answer[port][ctx][TX_PADI] = 1000;
    if (write_mac) start_client(port, ctx, mac, CLIENT_START_PPPOE);
    else client_command(port, ctx, mac, CLIENT_START_PPPOE);
  endtask

  // Start a present key so that its insert reaches the table in the cycle after a frame's lookup of the key
  // Each try moves the frame by the distance it missed, as the command lands within a cycle of the same
  // point after an APB clock edge.
  task automatic insert_after_lookup(int port, logic [47:0] mac);
    int owner;
    int ctx;
    int lead;
    int offset;
    int waited;
    rx_item item;
    owner = ctx_of_key[port][{KEY_PPPOE, mac}];
    lead = 60;
    for (int attempt = 0; attempt < 12; attempt++) begin
      write_client_mac(port, mac);
      watch(0, port, mac);
      item = peers[port].echo_request(mac, session_of(port, owner));
      @(negedge clk_apb);
      fork
        begin
          repeat (6) @(negedge clk_apb);
          start_sharer(port, mac, ctx, 0);
        end
        begin
          wait_cycles(lead);
          send_rx(port, item);
        end
      join
      waited = 0;
      while ((watch_inserts[0] == 0 || watch_lookup_cycle[0] < 0) && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      wait_quiet(20000, "insert after a lookup", 32);
      if (watch_inserts[0] != 1 || watch_lookup_cycle[0] < 0) begin
        fail($sformatf("port %0d: the table took %0d inserts and a lookup at %0d", port, watch_inserts[0], watch_lookup_cycle[0]));
        return;
      end
      offset = int'(watch_insert_cycle[0] - watch_lookup_cycle[0]);
      phase($sformatf("port %0d: frame %0d cycles after the APB edge, insert %0d cycles after the lookup", port, lead, offset));
      if (offset == 1) return;
      lead += offset - 1;
      if (lead < 0) lead = 0;
    end
    fail($sformatf("port %0d: no insert of a present key reached the table in the cycle after its lookup", port));
  endtask

  // Hold a present key's start in its partition behind a held transmit stream, and let it go so that its insert
  // arrives while another port's insert moves an entry
  // Starts of the key go in until one stays in the partition: its frame finds no room, so it waits there.
  task automatic insert_during_move(inout move_set_t set, input int port, input logic [47:0] mac, input int release_delay,
                                    output int arrival, output bit met);
    logic [47:0] key;
    int key_ctx;
    int ctx;
    bit held;
    int once;
    if (!table_model.way_entry[0][set.place[0]].valid) one_move_occupant(set, 0);
    wait_quiet(20000, "occupant", 32);
    tx_hold[port] = 1;
    held = 0;
    for (int start = 0; start < 12 && !held; start++) begin
      watch(0, port, mac);
      start_sharer(port, mac, ctx);
      wait_cycles(100);
      held = watch_inserts[0] == 0;
    end
    met = 0;
    arrival = 0;
    if (!held) begin
      fail($sformatf("port %0d: no start waited in the partition behind the held stream", port));
      tx_hold[port] = 0;
      return;
    end
    watch(0, port, mac);

    // Start the key that needs a move, and let the held start go the chosen delay after the command is posted
    key = next_key(set);
    key_ctx = take_ctx(set.key_port);
    drop_answer[set.key_port][key_ctx][TX_PADI] = 1000;
    write_client_mac(set.key_port, key);
    watch(1, set.key_port, key);
    once = table_model.moved_once;
    fork
      client_command(set.key_port, key_ctx, key, CLIENT_START_PPPOE);
      begin
        wait_cycles(release_delay);
        tx_hold[port] = 0;
      end
    join
    wait_quiet(20000, "insert during a move", 32);
    if (table_model.moved_once != once + 1) fail("construction: the insert moved no entry");
    if (watch_inserts[0] != 1 || watch_inserts[1] != 1) begin
      fail($sformatf("the table took %0d inserts of the present key and %0d of the new key", watch_inserts[0], watch_inserts[1]));
    end
    arrival = int'(watch_arrival_cycle[0] - watch_insert_cycle[1]);
    met = watch_arrived_in_move[0];
    phase($sformatf("port %0d's present key released %0d cycles after the command, arrived %0d cycles after the moving insert, %s",
                    port, release_delay, arrival, met ? string'("during its move") : string'("outside its move")));
    stop_client(set.key_port, key_ctx);
    wait_quiet(20000, "stop", 32);
  endtask

  // Inserts of keys already present, each checked at the partition's response input against the stored index
  task automatic test_insert_present();
    logic [47:0] owned [4];
    logic [47:0] group [4];
    move_set_t set;
    int checked;
    int ctx;
    int delay;
    int arrival;
    bit met;
    int moves;

`ifndef SEM_PROBES
    fail("insert_present checks the partitions' response inputs, which this build has no probes for (SEM_PROBES)");
`endif
    phase("one key per port, then a second client with the key on every port");
    checked = present_results_checked;
    for (int port = 0; port < 4; port++) begin
      owned[port] = free_base(port, 0);
      place_key(port, take_ctx(port), owned[port], 0, SILENT);
    end
    wait_quiet(20000, "owners", 32);
    for (int port = 0; port < 4; port++) start_sharer(port, owned[port], ctx);
    wait_quiet(20000, "present keys", 32);
    if (present_results_checked - checked != 4) fail($sformatf("%0d of 4 present-key outcomes checked", present_results_checked - checked));

    phase("present keys whose four places are taken, the hit in each way, on every port");
    checked = present_results_checked;
    moves = moves_started;
    for (int port = 0; port < 4; port++) begin
      group[port] = free_base(port, 3);
      for (int way = 0; way < 4; way++) place_key(port, take_ctx(port), (way == 0) ? group[port] : twin_mac(group[port], way), way, SILENT);
      if (table_model.would_fit(port[1:0], KEY_PPPOE, group[port])) fail("construction: a place of the key is free");
    end
    wait_quiet(20000, "full places", 32);
    for (int port = 0; port < 4; port++) begin
      for (int way = 0; way < 4; way++) start_sharer(port, (way == 0) ? group[port] : twin_mac(group[port], way), ctx);
    end
    wait_quiet(20000, "present keys in full places", 32);
    if (present_results_checked - checked != 16) fail($sformatf("%0d of 16 present-key outcomes checked", present_results_checked - checked));
    if (moves_started != moves) fail($sformatf("%0d moves started for keys that were present", moves_started - moves));

    phase("present keys inserted in the cycle after a lookup of the key, on every port");
    for (int port = 0; port < 4; port++) insert_after_lookup(port, owned[port]);

    // Aim the arrival at the fifth cycle after the moving insert, within the move's first reads
    phase("a present key of port 2 released to arrive while an insert of port 0 moves an entry");
    new_set(set, 0, 0, 0);
    delay = 40;
    met = 0;
    for (int attempt = 0; attempt < 8 && !met; attempt++) begin
      insert_during_move(set, 2, owned[2], delay, arrival, met);
      delay += 5 - arrival;
      if (delay < 0) delay = 0;
    end
    if (!met) fail("no present-key insert arrived while a move ran");
    phase($sformatf("%0d insert outcomes checked, %0d of them of present keys", insert_results_checked, present_results_checked));
  endtask

  // Client MACs with the group bit and high bits set
  function automatic logic [47:0] shaped_mac(int ctx);
    return 48'hA5_5A_C3_3C_96_00 | 48'(ctx);
  endfunction

  // Echo request of a given length, tagged or not
  function automatic rx_item shaped_echo(int ctx, int length, bit with_tag);
    rx_item item;
    peers[0].vlan_tag = with_tag;
    item = peers[0].echo_request(shaped_mac(ctx), session_of(0, ctx));
    item.frame.pad_to(length);
    peers[0].vlan_tag = 0;
    return item;
  endfunction

  // Frame of a few bytes, which the receiver drops
  function automatic rx_item runt(int length, bit bad);
    frame_item frame;
    rx_item item;
    frame = new("runt");
    for (int i = 0; i < length; i++) frame.put8(8'hC0 + 8'(i));
    item = new(frame, '0, 0);
    item.bad = bad;
    return item;
  endfunction

  // Receive path on port 0: tags, odd lengths, beat gaps, one context back to back, a full window
  task automatic test_frame_shapes();
    rx_item item;
    int accepted;
    int renewals [2];
    int length;
    int header;
    phase("bring up port 0 clients with group-bit MACs, tagged frames and rx_tvalid gaps");
    rx_gaps[0] = 1;
    peers[0].vlan_id = 12'hABC;
    for (int ctx = 40; ctx < 48; ctx++) begin
      peers[0].vlan_tag = ctx[0];
      start_client(0, ctx, shaped_mac(ctx), CLIENT_START_PPPOE);
    end
    wait_state(0, 40, 8, ST_PPP_UP, 40000);
    peers[0].vlan_tag = 0;
    wait_quiet(40000, "shaped bring-up");

    // Cover every last-beat size, with and without a tag
    phase("send echo requests of 60 to 100 bytes, tagged and untagged");
    for (length = 60; length <= 100; length++) send_rx(0, shaped_echo(40 + length % 8, length, length[0]));
    wait_quiet(40000, "frame lengths");

    // Drop a frame whose PPPoE length runs one byte past its end
    phase("send echo requests whose PPPoE length ends at the last byte and one past it");
    for (length = 64; length <= 100; length++) begin
      for (int over = 0; over < 2; over++) begin
        item = shaped_echo(40 + length % 8, length, length[1]);
        header = length[1] ? 18 : 14;
        item.frame.set16(header + 4, 16'(length - header - 6 + over));
        item.accepted = !over;
        send_rx(0, item);
      end
    end
    wait_quiet(40000, "PPPoE lengths");

    // Follow each tagged frame at once by a runt
    phase("send tagged echo requests, each followed back to back by a runt of 1 to 4 bytes");
    rx_gaps[0] = 0;
    for (int round = 0; round < 8; round++) begin
      send_rx(0, shaped_echo(40 + round, 64 + 16 * (round % 3), 1));
      send_rx(0, runt(1 + round % 4, round >= 4));
    end
    wait_quiet(20000, "runts");

    phase("send DHCP replies to UDP ports 66 and 67, which the receiver drops");
    for (int port_number = 66; port_number < 68; port_number++) begin
      item = peers[0].dhcp(RX_DHCP_ACK, shaped_mac(40), 32'h0BAD_0000, 32'h1, 5, 10, 8'd4, 0);
      item.frame.set16(36, 16'(port_number));
      item.accepted = 0;
      send_rx(0, item);
    end
    wait_quiet(20000, "UDP ports");

    phase("send 40 echo requests back to back to one context");
    for (int i = 0; i < 40; i++) send_rx(0, shaped_echo(43, 60, 0));
    wait_quiet(20000, "one context");
    if (seen_kind[0][43][TX_LCP_ECHO_REPLY] < 40) fail("port 0 ctx 43: echo replies missing");

    phase("hold tx0_tready until the window fills, with gaps, then release");
    rx_gaps[0] = 1;
    tx_hold[0] = 1;
    measure(1);
    for (int i = 0; i < 60; i++) send_rx(0, shaped_echo(40 + i % 8, 60 + i % 23, i[0]));
    wait_cycles(3000);
    accepted = measure_count[0];
    phase($sformatf("port 0 accepted %0d of 60 frames while tx0 was held", accepted));
    if (accepted >= 60) fail("port 0 accepted every frame while its window was full");
    measure(0);
    tx_hold[0] = 0;
    wait_quiet(40000, "window release");

    // Renew at T1 from an option that follows the lease time
    phase($sformatf("bring up two DHCP clients with T1 of %0d ticks and a long lease, tagged, with gaps",
                    models[0].ticks_per_second));
    peers[0].vlan_tag = 1;
    for (int ctx = 48; ctx < 50; ctx++) begin
      client_t1[0][ctx] = 1;
      client_lease[0][ctx] = 3600;
      start_client(0, ctx, shaped_mac(ctx), CLIENT_START_DHCP);
    end
    wait_state(0, 48, 2, ST_DHCP_BOUND, 40000);
    phase($sformatf("let them renew for %0d ticks", 9 * models[0].ticks_per_second));
    for (int i = 0; i < 2; i++) renewals[i] = seen_kind[0][48 + i][TX_DHCP_RENEW];
    wait_cycles(9 * models[0].ticks_per_second * tick_cycles);
    wait_quiet(20000, "renewals");
    for (int i = 0; i < 2; i++) begin
      renewals[i] = seen_kind[0][48 + i][TX_DHCP_RENEW] - renewals[i];
      phase($sformatf("port 0 ctx %0d renewed %0d times", 48 + i, renewals[i]));
      if (renewals[i] < 7) fail($sformatf("port 0 ctx %0d: %0d renewals in nine T1 periods", 48 + i, renewals[i]));
    end
    peers[0].vlan_tag = 0;
    rx_gaps[0] = 0;
  endtask

  // Register map, drops and counters
  task automatic test_registers();
    logic [31:0] value;
    logic [47:0] mac;
    logic [47:0] twin;
    logic [16:0] top_difference;
    logic [23:0] fold;
    rx_item item;
    bit error;
    bit completed;
    phase("read the top registers and their reset values");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_STATUS, STATUS_READY, "STATUS");
    expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH");
    apb_write(ADDR_SCRATCH, 32'hA5C3_0F96);
    expect_read(ADDR_SCRATCH, 32'hA5C3_0F96, "SCRATCH");
    apb_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_TICK_CYCLES, tick_cycles, "TICK_CYCLES");
    phase("unmapped addresses end with pslverr");
    apb_write(16'h0030, 32'h1, 1);
    apb_read(16'h0FFC, value, 1);
    apb_read(16'h5000, value, 1);
    apb_write(16'hF000, 32'h1, 1);
    phase("read and write the port registers");
    for (int port = 0; port < 4; port++) begin
      expect_read(port_address(port, REG_RETRY), {21'h0, 3'(models[port].max_retries), models[port].retry_ticks}, "RETRY");
      expect_read(port_address(port, REG_TICKS_PER_SECOND), 32'd4, "TICKS_PER_SECOND reset");
      expect_read(port_address(port, REG_VLAN), 32'd0, "VLAN reset");
      expect_read(port_address(port, REG_CONTROL), 32'd1, "CONTROL");
      port_write(port, REG_TICKS_PER_SECOND, 32'd10 + port);
      models[port].ticks_per_second = 10 + port;
      expect_read(port_address(port, REG_TICKS_PER_SECOND), 32'd10 + port, "TICKS_PER_SECOND");
      write_ac_mac(port, {16'h0A0C, 32'h1234_5600 + port});
      expect_read(port_address(port, REG_AC_MAC_LO), 32'h1234_5600 + port, "AC_MAC_LO");
      port_write(port, REG_CLIENT_MAC_LO, 32'hDEAD_BEEF);
      expect_read(port_address(port, REG_CLIENT_MAC_LO), 32'hDEAD_BEEF, "CLIENT_MAC_LO");
    end
    phase("bring up clients, the written AC MAC stays");
    for (int port = 0; port < 4; port++) start_range(port, 0, 4, CLIENT_START_PPPOE);
    start_range(2, 10, 2, CLIENT_START_DHCP);
    wait_quiet(40000, "bring-up");
    for (int port = 0; port < 4; port++) check_peer_registers(port);
    phase("send frames the receiver must drop");
    mac = client_mac(0, 1);
    item = peers[0].echo_request(mac, session_of(0, 1));
    item.bad = 1;
    send_rx(0, item);
    item = peers[0].echo_request(mac, session_of(0, 1));
    item.frame.set16(12, 16'h86DD);
    item.accepted = 0;
    send_rx(0, item);
    item = peers[2].dhcp(RX_DHCP_ACK, client_mac(2, 10), 32'h1, 32'h1, 5, 10, 8'd4, 0);
    item.frame.data[14 + 10] ^= 8'h01;
    item.accepted = 0;
    send_rx(2, item);
    item = peers[1].echo_request(client_mac(1, 1), session_of(1, 1));
    item.frame.data = item.frame.data[0:13];
    item.accepted = 0;
    send_rx(1, item);
    item = peers[1].echo_request(client_mac(1, 1), session_of(1, 1));
    item.frame.data[22] = 8'd12;
    item.accepted = 0;
    send_rx(1, item);
    phase("send a PADO with an AC-Cookie of 12 bytes to a client in PPP up, which ignores it");
    send_rx(0, peers[0].discovery(RX_PADO, mac, 16'h1, 16'h0, 12, 1));
    phase("send frames for unknown clients and a signature twin");
    send_rx(3, peers[3].echo_request(48'h02_99_99_99_99_99, 16'h1));
    send_rx(3, peers[3].dhcp(RX_DHCP_OFFER, 48'h02_99_99_99_99_98, 32'h5, 32'h1, 5, 10, 8'd13, 0));
    mac = client_mac(3, 2);
    top_difference = 17'h00001;
    fold = {top_difference, top_difference[16:10]} ^ {top_difference[6:0], top_difference};
    twin = mac ^ (48'(top_difference[12:0]) << 35) ^ (48'(fold) << 11);
    if (key_signature(2'd3, KEY_PPPOE, twin) != key_signature(2'd3, KEY_PPPOE, mac)) fail("twin construction");
    send_rx(3, peers[3].echo_request(twin, session_of(3, 2)));
    phase("send a stale DHCP reply and a reply to an idle client");
    send_rx(2, peers[2].dhcp(RX_DHCP_ACK, client_mac(2, 10), 32'h0BAD_0000, 32'h1, 5, 10, 8'd12, 0));
    stop_client(3, 3);
    wait_quiet(20000, "stop");
    send_rx(3, peers[3].echo_request(client_mac(3, 3), session_of(3, 3)));
    wait_quiet(20000, "drops");
    phase("write the server registers on every port, DHCP learning stops");
    for (int port = 0; port < 4; port++) begin
      write_server(port, 32'h0A0B_0C00 + 32'(port), 48'h8A0B_0C0D_0E00 + 48'(port * 16 + 15));
      dhcp_t1[port] = 2;
    end
    for (int port = 0; port < 4; port++) start_range(port, 20, 2, CLIENT_START_DHCP);
    for (int port = 0; port < 4; port++) wait_state(port, 20, 2, ST_DHCP_BOUND, 20000);
    for (int port = 0; port < 4; port++) dhcp_t1[port] = 20000;
    wait_cycles(30 * tick_cycles);
    for (int port = 0; port < 4; port++) begin
      for (int ctx = 20; ctx < 22; ctx++) if (seen_kind[port][ctx][TX_DHCP_RENEW] != 1) fail($sformatf("port %0d: no renewal to the written server", port));
    end
    wait_quiet(20000, "server");
    phase("stop a client on every port, RELEASE goes to the written server");
    for (int port = 0; port < 4; port++) stop_client(port, 21);
    wait_quiet(20000, "release");
    for (int port = 0; port < 4; port++) begin
      if (seen_kind[port][21][TX_DHCP_RELEASE] != 1) fail($sformatf("port %0d: no RELEASE after stop", port));
      check_peer_registers(port);
    end
    test_zero_peers();
    port_read(0, REG_CURRENT_TICK, value);
    phase($sformatf("CURRENT_TICK %0d", value));
    apb_access(0, ADDR_SCRATCH, '0, value, error, completed);
    if (value != 32'hA5C3_0F96) fail("SCRATCH lost its value");
  endtask

  // Peer registers written as zero learn again
  task automatic test_zero_peers();
    logic [47:0] first_ac;
    phase("write the port 0 AC MAC as zero, it reads back as zero");
    write_ac_mac(0, 48'h0);
    check_peer_registers(0);

    // Answer from another access concentrator
    first_ac = 48'h0A_AC_5E_00_30_01;
    peers[0].ac_mac = first_ac;
    phase("bring up a PPPoE client, its PADO sets the AC MAC");
    start_client(0, 30, client_mac(0, 30), CLIENT_START_PPPOE);
    wait_state(0, 30, 1, ST_PPP_UP, 20000);
    wait_quiet(20000, "learned AC MAC");
    if (models[0].ac_mac != first_ac) fail("model did not learn the AC MAC");
    if (seen_kind[0][30][TX_PADR] != 1 || seen_kind[0][30][TX_LCP_CONF_REQ] == 0 || seen_kind[0][30][TX_IPCP_CONF_REQ] == 0) begin
      fail("port 0 ctx 30: PADR, LCP or IPCP request missing");
    end
    check_peer_registers(0);

    // Keep the learned MAC against a later PADO
    phase("a PADO from a second access concentrator leaves the learned AC MAC");
    peers[0].ac_mac = 48'h0A_AC_5E_00_30_02;
    start_client(0, 31, client_mac(0, 31), CLIENT_START_PPPOE);
    wait_state(0, 31, 1, ST_PPP_UP, 20000);
    wait_quiet(20000, "second AC");
    if (models[0].ac_mac != first_ac) fail("model replaced the learned AC MAC");
    check_peer_registers(0);
    peers[0].ac_mac = first_ac;

    // Clear the server beside the bound port 1 client
    phase("write the port 1 server registers as zero beside a bound client");
    if (models[1].contexts[20].state != ST_DHCP_BOUND) fail("port 1 ctx 20 not bound");
    write_server(1, 32'h0, 48'h0);
    check_peer_registers(1);
    peers[1].server_ip = 32'h0A_FE_30_01;
    peers[1].server_mac = 48'h0A_5E_5E_00_30_01;
    phase("start a DHCP client, its OFFER sets the server registers");
    start_client(1, 30, client_mac(1, 30), CLIENT_START_DHCP);
    wait_state(1, 30, 1, ST_DHCP_BOUND, 20000);
    wait_quiet(20000, "learned server");
    if (models[1].server_ip != peers[1].server_ip || models[1].server_mac != peers[1].server_mac) fail("model did not learn the server");
    if (seen_kind[1][30][TX_DHCP_REQUEST] != 1) fail("port 1 ctx 30: no REQUEST to the learned server");
    check_peer_registers(1);
    phase("stop the client, RELEASE goes to the learned server");
    stop_client(1, 30);
    wait_quiet(20000, "release to learned server");
    if (seen_kind[1][30][TX_DHCP_RELEASE] != 1) fail("port 1 ctx 30: no RELEASE after stop");
    check_peer_registers(1);
  endtask

  // Frame rules of PPPoE, PPP and DHCP
  // A test holds the frames of one client per port and answers them itself, checking each before the model.
  localparam int SILENCE_CYCLES = 500;
  localparam int FRAME_WAIT_CYCLES = 2000;

  function automatic bit same_bytes(bytes_t first, bytes_t second);
    if (first.size() != second.size()) return 0;
    foreach (first[i]) if (first[i] != second[i]) return 0;
    return 1;
  endfunction

  function automatic string bytes_text(bytes_t data);
    string text;
    text = "";
    foreach (data[i]) text = {text, $sformatf("%02x", data[i]), (i + 1 < data.size()) ? string'(" ") : string'("")};
    return (data.size() == 0) ? "none" : text;
  endfunction

  function automatic string frame_text(frame_item frame);
    return $sformatf("frame of EtherType %04x, %s", frame.ethertype(), frame.hex(frame.payload_offset(), 40));
  endfunction

  function automatic logic [7:0] own_ident(int port, int ctx);
    return {1'b0, models[port].contexts[ctx].xact};
  endfunction

  function automatic bytes_t own_lcp_options(int port, int ctx);
    return ppp_options(models[port].lcp_conf_req(ctx));
  endfunction

  // Bring a PPPoE client to a state with the peer's answers, then hold its frames
  task automatic hold_at(int port, int ctx, logic [4:0] state);
    logic [3:0] unanswered;
    if (state == ST_PADI_SENT) begin
      held_ctx[port] = ctx;
      start_client(port, ctx, client_mac(port, ctx), CLIENT_START_PPPOE);
      return;
    end
    case (state)
      ST_PADR_SENT: unanswered = TX_PADR;
      ST_LCP_REQ_SENT: unanswered = TX_LCP_CONF_REQ;
      ST_IPCP_REQ_SENT: unanswered = TX_IPCP_CONF_REQ;
      default: unanswered = 4'd0;
    endcase
    drop_answer[port][ctx][unanswered] = 1000;
    start_client(port, ctx, client_mac(port, ctx), CLIENT_START_PPPOE);
    wait_state(port, ctx, 1, state, 20000);
    wait_quiet(20000, state_name(state), 32);
    held_ctx[port] = ctx;
    drop_answer[port][ctx][unanswered] = 0;
  endtask

  // Give the held client back to the model and stop it
  task automatic release_client(int port, int ctx);
    held_ctx[port] = -1;
    stop_client(port, ctx);
  endtask

  // Take the held client's next frame, or null after the limit
  task automatic take_frame(int port, int limit, output frame_item frame, output longint at);
    int waited;
    waited = 0;
    while (held_frames[port].size() == 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    frame = null;
    at = cycle;
    if (held_frames[port].size() == 0) return;
    frame = held_frames[port].pop_front();
    at = held_cycles[port].pop_front();
  endtask

  // Take a frame of one kind, or of any kind for kind 0, failing with the message otherwise
  task automatic expect_frame(int port, logic [3:0] kind, string message, output frame_item frame, output longint at,
                              input int limit = FRAME_WAIT_CYCLES);
    take_frame(port, limit, frame, at);
    if (frame == null) begin
      fail($sformatf("port %0d: %s, nothing sent", port, message));
    end else if (kind != 4'd0 && tx_kind(frame) != kind) begin
      fail($sformatf("port %0d: %s, sent %s", port, message, frame_text(frame)));
      frame = null;
    end
  endtask

  // Check a held frame against the model
  function automatic void model_frame(int port, frame_item frame, longint at);
    if (frame != null && !models[port].check_frame(held_ctx[port], frame, at)) fail(models[port].last_error);
  endfunction

  task automatic take_model_frame(int port, logic [3:0] kind, string message);
    frame_item frame;
    longint at;
    expect_frame(port, kind, message, frame, at);
    model_frame(port, frame, at);
  endtask

  // Check that the held client sends nothing once the port's frames are in
  task automatic expect_silence(int port, string message);
    while (rx_queue[port].size() > 0 || rx_current[port] != null) @(posedge clk_core);
    wait_cycles(SILENCE_CYCLES);
    if (held_frames[port].size() > 0) begin
      fail($sformatf("port %0d: %s, sent %s", port, message, frame_text(held_frames[port][0])));
      held_frames[port].delete();
      held_cycles[port].delete();
    end
  endtask

  task automatic read_counter(int port, int index, output logic [31:0] value);
    port_read(port, REG_CNT_RX_FRAMES + 12'(index), value);
  endtask

  // Check a Configure-Reject of the given options, then the model's bytes
  task automatic expect_reject(int port, bit ipcp, logic [7:0] ident, bytes_t wanted, string what);
    frame_item frame;
    longint at;
    int offset;
    int payload_end;
    expect_frame(port, 4'd0, {"no reply to ", what}, frame, at);
    if (frame == null) return;
    offset = frame.payload_offset();

    // Check the padding behind the PPPoE payload, which must be zero
    payload_end = offset + 6 + int'(frame.get16(offset + 4));
    for (int i = payload_end; i < frame.data.size(); i++) begin
      if (frame.data[i] != 8'h00) begin
        fail($sformatf("port %0d: the reply to %s has padding byte %0d of %0d set to %02x", port, what, i, frame.data.size(), frame.data[i]));
        break;
      end
    end
    if (frame.get16(offset + 6) != (ipcp ? 16'h8021 : 16'hC021) || frame.get8(offset + 8) != 8'd4
        || frame.get8(offset + 9) != ident || !same_bytes(ppp_options(frame), wanted)) begin
      fail($sformatf("port %0d: %s answered by code %0d identifier %02x with options %s, expected Configure-Reject %02x of %s",
                     port, what, frame.get8(offset + 8), frame.get8(offset + 9), bytes_text(ppp_options(frame)), ident,
                     bytes_text(wanted)));
    end
    model_frame(port, frame, at);
  endtask

  // An empty AC-Cookie and a Relay-Session-Id return in the PADR
  task automatic test_pado_tags();
    frame_item frame;
    longint at;
    bytes_t tags;
    bytes_t relay;
    int offset;
    phase("PADO with Service-Name, Host-Uniq and an AC-Cookie of length 0");
    hold_at(0, 1, ST_PADI_SENT);
    take_model_frame(0, TX_PADI, "no PADI after the start");
    tags = '{8'h01, 8'h01, 8'h00, 8'h00, 8'h01, 8'h03, 8'h00, 8'h02, 8'h00, 8'h01, 8'h01, 8'h04, 8'h00, 8'h00};
    send_rx(0, peers[0].discovery_tags(RX_PADO, client_mac(0, 1), 16'h0000, tags));
    expect_frame(0, TX_PADR, "no PADR for the PADO with an empty AC-Cookie", frame, at);
    if (frame != null) begin
      offset = find_tag(frame, TAG_AC_COOKIE);
      if (offset < 0 || frame.get16(offset + 2) != 16'h0000) begin
        fail($sformatf("PADR lacks the AC-Cookie of length 0 that the PADO carried, tags %s", frame.hex(frame.payload_offset() + 6, 40)));
      end
    end
    model_frame(0, frame, at);
    release_client(0, 1);

    phase("PADO with Service-Name, Host-Uniq and a Relay-Session-Id of 12 bytes");
    hold_at(1, 1, ST_PADI_SENT);
    take_model_frame(1, TX_PADI, "no PADI after the start");
    relay = '{8'h01, 8'h10, 8'h00, 8'h0C, 8'hB1, 8'h62, 8'h03, 8'hD4, 8'h95, 8'h06, 8'h77, 8'hE8, 8'h19, 8'h8A, 8'h2B, 8'hFC};
    tags = '{8'h01, 8'h01, 8'h00, 8'h00, 8'h01, 8'h03, 8'h00, 8'h02, 8'h00, 8'h01};
    foreach (relay[i]) tags.push_back(relay[i]);
    send_rx(1, peers[1].discovery_tags(RX_PADO, client_mac(1, 1), 16'h0000, tags));
    expect_frame(1, TX_PADR, "no PADR for the PADO with a Relay-Session-Id", frame, at);
    if (frame != null && !same_bytes(tag_bytes(frame, TAG_RELAY_SESSION_ID), relay)) begin
      fail($sformatf("PADR returns Relay-Session-Id %s, the PADO's is %s", bytes_text(tag_bytes(frame, TAG_RELAY_SESSION_ID)),
                     bytes_text(relay)));
    end
    model_frame(1, frame, at);
    release_client(1, 1);
  endtask

  // A PADS of session 0 refuses the session
  task automatic test_pads_refused();
    frame_item frame;
    longint at;
    bytes_t tags;
    phase("PADS with Host-Uniq, a refusal of the Service-Name (tag 0201) and session 0, in PADR sent");
    hold_at(0, 2, ST_PADR_SENT);
    tags = '{8'h01, 8'h03, 8'h00, 8'h02, 8'h00, 8'h02, 8'h02, 8'h01, 8'h00, 8'h00};
    send_rx(0, peers[0].discovery_tags(RX_PADS, client_mac(0, 2), 16'h0000, tags));
    expect_silence(0, "a PADS of session 0 with Service-Name-Error opened the session stage");
    phase("the PADR times out and the client restarts from PADI");
    expect_frame(0, TX_PADI, "no PADI retry after the refused PADR", frame, at, (models[0].retry_ticks + 2) * tick_cycles);
    model_frame(0, frame, at);
    release_client(0, 2);
  endtask

  // A PADT or Terminate-Request of another session leaves the session
  task automatic test_foreign_session();
    logic [31:0] deletes;
    logic [15:0] foreign;
    byte unsigned no_options[$];
    bytes_t address_option;
    phase("bring up one client on each port, in sessions 0001 to 0004");
    for (int port = 0; port < 4; port++) begin
      drop_answer[port][4][TX_PADR] = 1000;
      drop_answer[port][4][TX_IPCP_CONF_REQ] = 1000;
      start_client(port, 4, client_mac(port, 4), CLIENT_START_PPPOE);
    end
    for (int port = 0; port < 4; port++) wait_state(port, 4, 1, ST_PADR_SENT, 20000);
    wait_quiet(20000, "PADR sent", 32);
    for (int port = 0; port < 4; port++) begin
      drop_answer[port][4][TX_PADR] = 0;
      send_rx(port, peers[port].discovery(RX_PADS, client_mac(port, 4), 16'd4, 16'(port + 1), 0, 1));
    end
    for (int port = 0; port < 4; port++) wait_state(port, 4, 1, ST_IPCP_REQ_SENT, 20000);
    wait_quiet(20000, "IPCP request sent", 32);

    // Open IPCP without a Nak, acknowledging the client's request as sent
    address_option = '{8'h03, 8'h06, 8'h0A, 8'hFF, 8'h00, 8'h01};
    for (int port = 0; port < 4; port++) begin
      held_ctx[port] = 4;
      drop_answer[port][4][TX_IPCP_CONF_REQ] = 0;
      send_rx(port, peers[port].conf_request(1, client_mac(port, 4), 16'(port + 1), 8'h70, address_option));
      send_rx(port, peers[port].ipcp(RX_IPCP_CONF_ACK, client_mac(port, 4), 16'(port + 1), own_ident(port, 4),
                                     models[port].contexts[4].address));
    end
    for (int port = 0; port < 4; port++) take_model_frame(port, TX_IPCP_CONF_ACK, "no IPCP Configure-Ack for the peer's request");
    for (int port = 0; port < 4; port++) wait_state(port, 4, 1, ST_PPP_UP, 20000);
    wait_quiet(20000, "sessions up", 32);
    apb_read(ADDR_DELETES, deletes);

    phase("PADT of sessions 0101 and 0104, Terminate-Request of sessions 0102 and 0103");
    for (int port = 0; port < 4; port++) begin
      foreign = 16'h0101 + 16'(port);
      if (port == 0 || port == 3) send_rx(port, peers[port].discovery(RX_PADT, client_mac(port, 4), 16'h0, foreign, 0, 0));
      else send_rx(port, peers[port].lcp_simple(RX_LCP_TERM_REQ, client_mac(port, 4), foreign, 8'h60 + 8'(port), no_options));
    end
    for (int port = 0; port < 4; port++) begin
      expect_silence(port, $sformatf("a %s of session %04x was answered in session %04x", (port == 0 || port == 3) ? string'("PADT") : string'("Terminate-Request"),
                                     16'h0101 + 16'(port), 16'(port + 1)));
    end
    expect_read(ADDR_DELETES, deletes, "DELETES after a PADT or Terminate-Request of another session");

    phase("each session still answers an Echo-Request");
    for (int port = 0; port < 4; port++) send_rx(port, peers[port].echo_request(client_mac(port, 4), 16'(port + 1)));
    for (int port = 0; port < 4; port++) begin
      take_model_frame(port, TX_LCP_ECHO_REPLY, $sformatf("no Echo-Reply in session %04x after a %s of session %04x", port + 1,
                                                          (port == 0 || port == 3) ? string'("PADT") : string'("Terminate-Request"), 16'h0101 + 16'(port)));
    end
    for (int port = 0; port < 4; port++) release_client(port, 4);
  endtask

  // A Configure-Ack returns the request's options byte for byte
  task automatic test_config_ack_echo();
    frame_item frame;
    longint at;
    bytes_t options;
    phase("LCP Configure-Request with Magic-Number before MRU in LCP request sent");
    hold_at(0, 5, ST_LCP_REQ_SENT);
    options = '{8'h05, 8'h06, 8'hCA, 8'hFE, 8'hF0, 8'h0D, 8'h01, 8'h04, 8'h05, 8'hC8};
    send_rx(0, peers[0].conf_request(0, client_mac(0, 5), session_of(0, 5), 8'h31, options));
    expect_frame(0, TX_LCP_CONF_ACK, "no LCP Configure-Ack for a request of MRU and Magic-Number", frame, at);
    if (frame != null && (frame.get8(frame.payload_offset() + 9) != 8'h31 || !same_bytes(ppp_options(frame), options))) begin
      fail($sformatf("LCP Configure-Ack identifier %02x options %s, the request's 31 %s", frame.get8(frame.payload_offset() + 9),
                     bytes_text(ppp_options(frame)), bytes_text(options)));
    end
    model_frame(0, frame, at);
    release_client(0, 5);
  endtask

  // Options not recognised come back in a Configure-Reject
  task automatic test_config_reject();
    logic [31:0] sessions_up;
    logic [31:0] value;
    bytes_t request;
    bytes_t rejected;
    bytes_t address_option;
    logic [47:0] mac;
    logic [15:0] session;
    mac = client_mac(0, 6);
    session = session_of(0, 6);
    hold_at(0, 6, ST_LCP_REQ_SENT);
    phase("IPCP request with an unknown option before IPCP starts");
    request = '{8'h02, 8'h06, 8'h00, 8'h2D, 8'h0F, 8'h01};
    send_rx(0, peers[0].conf_request(1, mac, session, 8'h40, request));
    expect_silence(0, "an IPCP request to reject in LCP request sent was answered");
    phase("LCP request with an unknown option 1e in LCP request sent");
    request = '{8'h01, 8'h04, 8'h05, 8'hD4, 8'h1E, 8'h04, 8'hAA, 8'hBB, 8'h05, 8'h06, 8'h11, 8'h22, 8'h33, 8'h44};
    rejected = '{8'h1E, 8'h04, 8'hAA, 8'hBB};
    send_rx(0, peers[0].conf_request(0, mac, session, 8'h41, request));
    expect_reject(0, 0, 8'h41, rejected, "an LCP request with option 1e");
    phase("LCP request with a Magic-Number of zero");
    request = '{8'h01, 8'h04, 8'h05, 8'hD4, 8'h05, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00};
    rejected = '{8'h05, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00};
    send_rx(0, peers[0].conf_request(0, mac, session, 8'h42, request));
    expect_reject(0, 0, 8'h42, rejected, "an LCP request with a Magic-Number of zero");

    // Reject in LCP ack sent, then the client's own request acknowledged
    phase("a Reject in LCP ack sent returns to LCP request sent");
    request = '{8'h01, 8'h04, 8'h05, 8'hD4, 8'h05, 8'h06, 8'h11, 8'h22, 8'h33, 8'h44};
    send_rx(0, peers[0].conf_request(0, mac, session, 8'h43, request));
    take_model_frame(0, TX_LCP_CONF_ACK, "no LCP Configure-Ack for an acceptable request");
    request = '{8'h01, 8'h04, 8'h05, 8'hD4, 8'h1E, 8'h04, 8'hAA, 8'hBB, 8'h05, 8'h06, 8'h11, 8'h22, 8'h33, 8'h44};
    rejected = '{8'h1E, 8'h04, 8'hAA, 8'hBB};
    send_rx(0, peers[0].conf_request(0, mac, session, 8'h44, request));
    expect_reject(0, 0, 8'h44, rejected, "an LCP request with option 1e in LCP ack sent");
    send_rx(0, peers[0].lcp_simple(RX_LCP_CONF_ACK, mac, session, own_ident(0, 6), own_lcp_options(0, 6)));
    expect_silence(0, "a Configure-Ack after a Reject in LCP ack sent opened LCP");
    request = '{8'h01, 8'h04, 8'h05, 8'hD4, 8'h05, 8'h06, 8'h11, 8'h22, 8'h33, 8'h44};
    send_rx(0, peers[0].conf_request(0, mac, session, 8'h45, request));
    take_model_frame(0, TX_LCP_CONF_ACK, "no LCP Configure-Ack in LCP ack received");
    take_model_frame(0, TX_IPCP_CONF_REQ, "no IPCP Configure-Request once LCP opened");

    phase("IPCP request with an unknown option 2 in IPCP request sent");
    request = '{8'h02, 8'h06, 8'h00, 8'h2D, 8'h0F, 8'h01, 8'h03, 8'h06, 8'h0A, 8'h00, 8'h00, 8'h01};
    rejected = '{8'h02, 8'h06, 8'h00, 8'h2D, 8'h0F, 8'h01};
    send_rx(0, peers[0].conf_request(1, mac, session, 8'h46, request));
    expect_reject(0, 1, 8'h46, rejected, "an IPCP request with option 2");

    // Reject in IPCP ack sent, then the client's own request acknowledged
    phase("a Reject in IPCP ack sent returns to IPCP request sent");
    address_option = '{8'h03, 8'h06, 8'h0A, 8'h00, 8'h00, 8'h01};
    send_rx(0, peers[0].conf_request(1, mac, session, 8'h47, address_option));
    take_model_frame(0, TX_IPCP_CONF_ACK, "no IPCP Configure-Ack for an acceptable request");
    send_rx(0, peers[0].conf_request(1, mac, session, 8'h48, request));
    expect_reject(0, 1, 8'h48, rejected, "an IPCP request with option 2 in IPCP ack sent");
    read_counter(0, CNT_SESSIONS_UP, sessions_up);
    send_rx(0, peers[0].ipcp(RX_IPCP_CONF_ACK, mac, session, own_ident(0, 6), models[0].contexts[6].address));
    expect_silence(0, "an IPCP Configure-Ack after a Reject in IPCP ack sent");
    read_counter(0, CNT_SESSIONS_UP, value);
    if (value != sessions_up) fail("PPP up on an IPCP Configure-Ack after a Reject in IPCP ack sent");
    release_client(0, 6);
  endtask

  // The IPCP request for a Configure-Nak takes the next identifier
  task automatic test_ipcp_nak_ident();
    frame_item frame;
    longint at;
    logic [7:0] old_ident;
    logic [7:0] next_ident;
    phase("IPCP Configure-Nak with a new address for the client's request");
    hold_at(0, 7, ST_IPCP_REQ_SENT);
    old_ident = own_ident(0, 7);
    next_ident = {1'b0, old_ident[6:0] + 7'd1};
    send_rx(0, peers[0].ipcp(RX_IPCP_CONF_NAK, client_mac(0, 7), session_of(0, 7), old_ident, offered_address(0, 7)));
    expect_frame(0, TX_IPCP_CONF_REQ, "no IPCP Configure-Request after a Configure-Nak", frame, at);
    if (frame != null && frame.get8(frame.payload_offset() + 9) != next_ident) begin
      fail($sformatf("IPCP Configure-Request after a Configure-Nak has identifier %0d, expected the next one, %0d",
                     frame.get8(frame.payload_offset() + 9), next_ident));
    end
    model_frame(0, frame, at);
    phase("leave the new request unanswered until it is retried");
    expect_frame(0, TX_IPCP_CONF_REQ, "no retry of the IPCP Configure-Request sent for the Nak", frame, at,
                 (models[0].retry_ticks + 2) * tick_cycles);
    model_frame(0, frame, at);
    release_client(0, 7);
  endtask

  // A Configure-Ack of another identifier is discarded
  task automatic test_ack_ident();
    logic [31:0] sessions_up;
    logic [31:0] value;
    logic [47:0] mac;
    logic [15:0] session;
    bytes_t request;
    mac = client_mac(0, 8);
    session = session_of(0, 8);
    hold_at(0, 8, ST_LCP_REQ_SENT);
    phase("LCP Configure-Ack of identifier 101 with the request's options, then the peer's request");
    send_rx(0, peers[0].lcp_simple(RX_LCP_CONF_ACK, mac, session, 8'd101, own_lcp_options(0, 8)));
    request = '{8'h01, 8'h04, 8'h05, 8'hD4, 8'h05, 8'h06, 8'hA5, 8'hA5, 8'h00, 8'h08};
    send_rx(0, peers[0].conf_request(0, mac, session, 8'h51, request));
    take_model_frame(0, TX_LCP_CONF_ACK, "no LCP Configure-Ack for the peer's request");
    expect_silence(0, $sformatf("LCP opened on a Configure-Ack of identifier 101, the request's is %0d", own_ident(0, 8)));

    phase("IPCP Configure-Ack of identifier 101 with the request's options, then the peer's request");
    send_rx(0, peers[0].lcp_simple(RX_LCP_CONF_ACK, mac, session, own_ident(0, 8), own_lcp_options(0, 8)));
    take_model_frame(0, TX_IPCP_CONF_REQ, "no IPCP Configure-Request once LCP opened");
    read_counter(0, CNT_SESSIONS_UP, sessions_up);
    send_rx(0, peers[0].ipcp(RX_IPCP_CONF_ACK, mac, session, 8'd101, models[0].contexts[8].address));
    request = '{8'h03, 8'h06, 8'h0A, 8'hFF, 8'h00, 8'h01};
    send_rx(0, peers[0].conf_request(1, mac, session, 8'h52, request));
    take_model_frame(0, TX_IPCP_CONF_ACK, "no IPCP Configure-Ack for the peer's request");
    expect_silence(0, "an IPCP Configure-Ack of identifier 101");
    read_counter(0, CNT_SESSIONS_UP, value);
    if (value != sessions_up) fail($sformatf("PPP up on an IPCP Configure-Ack of identifier 101, the request's is %0d", own_ident(0, 8)));
    release_client(0, 8);
  endtask

  // Echo-Requests before LCP opens are discarded
  task automatic test_echo_before_open();
    bytes_t request;
    request = '{8'h01, 8'h04, 8'h05, 8'hD4, 8'h05, 8'h06, 8'h22, 8'h33, 8'h44, 8'h55};
    hold_at(0, 9, ST_LCP_REQ_SENT);
    hold_at(1, 9, ST_LCP_REQ_SENT);
    phase("port 0 client to LCP ack received, port 1 client to LCP ack sent");
    send_rx(0, peers[0].lcp_simple(RX_LCP_CONF_ACK, client_mac(0, 9), session_of(0, 9), own_ident(0, 9), own_lcp_options(0, 9)));
    send_rx(1, peers[1].conf_request(0, client_mac(1, 9), session_of(1, 9), 8'h61, request));
    take_model_frame(1, TX_LCP_CONF_ACK, "no LCP Configure-Ack for the peer's request");
    expect_silence(0, "LCP Configure-Ack in LCP request sent");

    phase("Echo-Request in LCP ack received and in LCP ack sent");
    send_rx(0, peers[0].echo_request(client_mac(0, 9), session_of(0, 9)));
    send_rx(1, peers[1].echo_request(client_mac(1, 9), session_of(1, 9)));
    expect_silence(0, "Echo-Request in LCP ack received");
    expect_silence(1, "Echo-Request in LCP ack sent");

    phase("LCP opens on both, then an Echo-Request is answered");
    send_rx(0, peers[0].conf_request(0, client_mac(0, 9), session_of(0, 9), 8'h62, request));
    send_rx(1, peers[1].lcp_simple(RX_LCP_CONF_ACK, client_mac(1, 9), session_of(1, 9), own_ident(1, 9), own_lcp_options(1, 9)));
    take_model_frame(0, TX_LCP_CONF_ACK, "no LCP Configure-Ack in LCP ack received");
    take_model_frame(0, TX_IPCP_CONF_REQ, "no IPCP Configure-Request once LCP opened");
    take_model_frame(1, TX_IPCP_CONF_REQ, "no IPCP Configure-Request once LCP opened");
    for (int port = 0; port < 2; port++) begin
      send_rx(port, peers[port].echo_request(client_mac(port, 9), session_of(port, 9)));
      take_model_frame(port, TX_LCP_ECHO_REPLY, "no Echo-Reply once LCP is open");
      release_client(port, 9);
    end
  endtask

  // A repeated IPCP request in IPCP ack sent is acknowledged again
  task automatic test_ipcp_reack();
    frame_item frame;
    longint at;
    logic [31:0] sessions_up;
    logic [31:0] value;
    bytes_t request;
    request = '{8'h03, 8'h06, 8'h0A, 8'hFF, 8'h00, 8'h01};
    hold_at(0, 11, ST_IPCP_REQ_SENT);
    phase("the peer's IPCP request, identifier 53, in IPCP request sent");
    send_rx(0, peers[0].conf_request(1, client_mac(0, 11), session_of(0, 11), 8'h53, request));
    take_model_frame(0, TX_IPCP_CONF_ACK, "no IPCP Configure-Ack for the peer's request");
    phase("the same request again in IPCP ack sent");
    send_rx(0, peers[0].conf_request(1, client_mac(0, 11), session_of(0, 11), 8'h53, request));
    expect_frame(0, TX_IPCP_CONF_ACK, "no IPCP Configure-Ack for the repeated request in IPCP ack sent", frame, at);
    if (frame != null && frame.get8(frame.payload_offset() + 9) != 8'h53) fail("IPCP Configure-Ack for the repeated request has another identifier");
    model_frame(0, frame, at);
    phase("the client's request acknowledged, PPP up");
    read_counter(0, CNT_SESSIONS_UP, sessions_up);
    send_rx(0, peers[0].ipcp(RX_IPCP_CONF_ACK, client_mac(0, 11), session_of(0, 11), own_ident(0, 11), models[0].contexts[11].address));
    expect_silence(0, "an IPCP Configure-Ack in IPCP ack sent");
    read_counter(0, CNT_SESSIONS_UP, value);
    if (value != sessions_up + 1) fail("no PPP up on the Configure-Ack after the repeated request: the client left IPCP ack sent");
    release_client(0, 11);
  endtask

  // IPv4 headers with options
  task automatic test_dhcp_ip_options();
    frame_item frame;
    longint at;
    rx_item item;
    logic [31:0] xid;
    logic [31:0] earlier;
    logic [31:0] value;
    logic [47:0] mac;
    mac = client_mac(2, 12);
    held_ctx[2] = 12;
    start_client(2, 12, mac, CLIENT_START_DHCP);
    expect_frame(2, TX_DHCP_DISCOVER, "no DISCOVER after the start", frame, at);
    if (frame == null) return;
    model_frame(2, frame, at);
    xid = frame.get32(frame.payload_offset() + 32);
    phase("OFFER whose IPv4 header has IHL 6, a Router Alert option");
    peers[2].ip_option_bytes = 4;
    send_rx(2, peers[2].dhcp(RX_DHCP_OFFER, mac, xid, offered_address(2, 12), -1, -1, models[2].ticks_per_second, 0));
    expect_frame(2, TX_DHCP_REQUEST, "no REQUEST for an OFFER with IHL 6", frame, at);
    model_frame(2, frame, at);
    phase("ACK whose IPv4 header has IHL 15");
    peers[2].ip_option_bytes = 40;
    read_counter(2, CNT_SESSIONS_UP, earlier);
    send_rx(2, peers[2].dhcp(RX_DHCP_ACK, mac, xid, offered_address(2, 12), -1, -1, models[2].ticks_per_second, 0));
    expect_silence(2, "an ACK with IHL 15");
    read_counter(2, CNT_SESSIONS_UP, value);
    if (value != earlier + 1) fail("an ACK with IHL 15 did not bind the client");
    phase("ACK whose IPv4 header has IHL 4 is dropped");
    peers[2].ip_option_bytes = 0;
    read_counter(2, CNT_RX_DROPPED, earlier);
    item = peers[2].dhcp(RX_DHCP_ACK, mac, xid, offered_address(2, 12), -1, -1, models[2].ticks_per_second, 0);
    item.frame.data[14] = 8'h44;
    item.accepted = 0;
    send_rx(2, item);
    expect_silence(2, "an ACK with IHL 4");
    read_counter(2, CNT_RX_DROPPED, value);
    if (value != earlier + 1) fail("an ACK with IHL 4 was not dropped");
    release_client(2, 12);
  endtask

  // An IPCP Configure-Nak of another identifier is discarded
  // In the crossing, the peer's Nak of the request and its Nak of the retry, which keeps the identifier, both
  // arrive: the first starts a new request, and the second names the request before it.
  task automatic test_ipcp_nak_other();
    bytes_t long_option;
    logic [31:0] sessions_up;
    logic [31:0] value;
    logic [47:0] mac;
    logic [15:0] session;
    logic [7:0] ident;
    logic [7:0] other;
    bytes_t request;
    frame_item frame;
    longint at;
    request = '{8'h03, 8'h06, 8'h0A, 8'hFF, 8'h00, 8'h01};
    mac = client_mac(0, 13);
    session = session_of(0, 13);
    hold_at(0, 13, ST_IPCP_REQ_SENT);
    ident = own_ident(0, 13);
    other = ident + 8'd50;
    phase($sformatf("IPCP Configure-Nak of identifier %0d in IPCP request sent, the request's is %0d", other, ident));
    read_counter(0, CNT_SESSIONS_UP, sessions_up);
    send_rx(0, peers[0].ipcp(RX_IPCP_CONF_NAK, mac, session, other, offered_address(0, 13)));
    expect_silence(0, $sformatf("an IPCP Configure-Nak of identifier %0d, the request's is %0d", other, ident));
    phase($sformatf("IPCP Configure-Ack of identifier %0d with one option of 64 bytes, which fills the option area", other));
    long_option = '{8'h80, 8'd64};
    for (int i = 0; i < 62; i++) long_option.push_back(8'h20 + 8'(i));
    send_rx(0, peers[0].ppp(RX_IPCP_CONF_ACK, mac, session, 16'h8021, 8'd2, other, long_option));
    expect_silence(0, $sformatf("an IPCP Configure-Ack of identifier %0d with an option of 64 bytes", other));
    phase($sformatf("the Configure-Ack of request %0d still opens IPCP", ident));
    send_rx(0, peers[0].ipcp(RX_IPCP_CONF_ACK, mac, session, ident, models[0].contexts[13].address));
    send_rx(0, peers[0].conf_request(1, mac, session, 8'h54, request));
    take_model_frame(0, TX_IPCP_CONF_ACK, "no IPCP Configure-Ack for the peer's request");
    expect_silence(0, "PPP up");
    read_counter(0, CNT_SESSIONS_UP, value);
    if (value != sessions_up + 1) fail($sformatf("no PPP up on the Configure-Ack of request %0d after a Nak of identifier %0d", ident, other));
    release_client(0, 13);

    // Crossing of a retry and the peer's Nak
    mac = client_mac(1, 13);
    session = session_of(1, 13);
    hold_at(1, 13, ST_IPCP_REQ_SENT);
    ident = own_ident(1, 13);
    phase($sformatf("leave IPCP request %0d unanswered until it is retried", ident));
    expect_frame(1, TX_IPCP_CONF_REQ, "no retry of the IPCP Configure-Request", frame, at, (models[1].retry_ticks + 2) * tick_cycles);
    model_frame(1, frame, at);
    phase($sformatf("Configure-Naks of the request and of its retry, both of identifier %0d", ident));
    send_rx(1, peers[1].ipcp(RX_IPCP_CONF_NAK, mac, session, ident, offered_address(1, 13)));
    send_rx(1, peers[1].ipcp(RX_IPCP_CONF_NAK, mac, session, ident, offered_address(1, 13)));
    take_model_frame(1, TX_IPCP_CONF_REQ, "no IPCP Configure-Request for the first Configure-Nak");
    expect_silence(1, $sformatf("a second Configure-Nak of identifier %0d after request %0d", ident, own_ident(1, 13)));
    phase($sformatf("the Configure-Ack of request %0d opens IPCP", own_ident(1, 13)));
    read_counter(1, CNT_SESSIONS_UP, sessions_up);
    send_rx(1, peers[1].ipcp(RX_IPCP_CONF_ACK, mac, session, own_ident(1, 13), models[1].contexts[13].address));
    send_rx(1, peers[1].conf_request(1, mac, session, 8'h55, request));
    take_model_frame(1, TX_IPCP_CONF_ACK, "no IPCP Configure-Ack for the peer's request");
    expect_silence(1, "PPP up");
    read_counter(1, CNT_SESSIONS_UP, value);
    if (value != sessions_up + 1) fail($sformatf("no PPP up on the Configure-Ack of request %0d after the crossing", own_ident(1, 13)));
    release_client(1, 13);
  endtask

  // A PPPoE tag of a given type and length, its bytes counting up from a first value
  function automatic bytes_t numbered_tag(logic [15:0] tag, int length, logic [7:0] first);
    bytes_t whole;
    whole = '{tag[15:8], tag[7:0], 8'(length >> 8), 8'(length)};
    for (int i = 0; i < length; i++) whole.push_back(first + 8'(i));
    return whole;
  endfunction

  // Send a PADO with the given AC-Cookie and Relay-Session-Id to a client in PADI sent, and check its PADR
  task automatic long_tags_trial(int port, int ctx, int cookie_length, int relay_length);
    frame_item frame;
    longint at;
    bytes_t cookie;
    bytes_t relay;
    bytes_t tags;
    logic [31:0] dropped;
    logic [31:0] value;
    string what;
    what = $sformatf("a PADO with an AC-Cookie of %0d bytes and a Relay-Session-Id of %0d bytes", cookie_length, relay_length);
    phase($sformatf("port %0d: %s", port, what));
    hold_at(port, ctx, ST_PADI_SENT);
    take_model_frame(port, TX_PADI, "no PADI after the start");
    cookie = numbered_tag(TAG_AC_COOKIE, cookie_length, 8'hC0);
    relay = numbered_tag(TAG_RELAY_SESSION_ID, relay_length, 8'h30);
    tags = '{8'h01, 8'h01, 8'h00, 8'h00, 8'h01, 8'h03, 8'h00, 8'h02, 8'h00, 8'(ctx)};
    foreach (cookie[i]) tags.push_back(cookie[i]);
    foreach (relay[i]) tags.push_back(relay[i]);
    read_counter(port, CNT_RX_DROPPED, dropped);
    send_rx(port, peers[port].discovery_tags(RX_PADO, client_mac(port, ctx), 16'h0000, tags));
    expect_frame(port, TX_PADR, {"no PADR for ", what}, frame, at);
    if (frame != null && (!same_bytes(tag_bytes(frame, TAG_AC_COOKIE), cookie) || !same_bytes(tag_bytes(frame, TAG_RELAY_SESSION_ID), relay))) begin
      fail($sformatf("PADR for %s returns AC-Cookie %s and Relay-Session-Id %s", what, bytes_text(tag_bytes(frame, TAG_AC_COOKIE)),
                     bytes_text(tag_bytes(frame, TAG_RELAY_SESSION_ID))));
    end
    model_frame(port, frame, at);
    read_counter(port, CNT_RX_DROPPED, value);
    if (value != dropped) fail($sformatf("RX_DROPPED counts %s", what));
    release_client(port, ctx);
  endtask

  // An AC-Cookie and a Relay-Session-Id of any length within the tags read return in the PADR
  task automatic test_pado_long_tags();
    long_tags_trial(0, 15, 8, 16);
    long_tags_trial(1, 15, 24, 16);
    long_tags_trial(2, 15, 12, 20);
    long_tags_trial(3, 15, 16, 24);
  endtask

  // A Configure-Reject or Configure-Ack of over 20 bytes of options
  task automatic test_config_reject_long();
    frame_item frame;
    longint at;
    bytes_t request;
    bytes_t rejected;
    bytes_t magic;
    logic [47:0] mac;
    logic [15:0] session;
    magic = '{8'h05, 8'h06, 8'h11, 8'h22, 8'h33, 8'h44};
    mac = client_mac(0, 16);
    session = session_of(0, 16);
    hold_at(0, 16, ST_LCP_REQ_SENT);
    phase("LCP request with MRU, CHAP, PFC, ACFC, MRRU, an Endpoint Discriminator of class 3 and Magic-Number");
    rejected = '{8'h03, 8'h05, 8'hC2, 8'h23, 8'h05, 8'h07, 8'h02, 8'h08, 8'h02, 8'h11, 8'h04, 8'h05, 8'hDC,
                 8'h13, 8'h09, 8'h03, mac[47:40], mac[39:32], mac[31:24], mac[23:16], mac[15:8], mac[7:0]};
    request = '{8'h01, 8'h04, 8'h05, 8'hD4};
    foreach (rejected[i]) request.push_back(rejected[i]);
    foreach (magic[i]) request.push_back(magic[i]);
    // Send it twice back to back, so that the second request waits in another window entry
    send_rx(0, peers[0].conf_request(0, mac, session, 8'h70, request));
    send_rx(0, peers[0].conf_request(0, mac, session, 8'h71, request));
    expect_reject(0, 0, 8'h70, rejected, "an LCP request with 22 bytes of options to reject");
    expect_reject(0, 0, 8'h71, rejected, "a second LCP request with 22 bytes of options to reject, right behind the first");

    // Fill all 64 bytes of options, 54 of them to reject, so that the reply is longer than 64 bytes
    phase("LCP request of 64 bytes of options, 54 of them to reject");
    request = '{8'h01, 8'h04, 8'h05, 8'hD4};
    rejected = '{8'h1E, 8'd40};
    for (int i = 0; i < 38; i++) rejected.push_back(8'h80 + 8'(i));
    rejected.push_back(8'h1F);
    rejected.push_back(8'd14);
    for (int i = 0; i < 12; i++) rejected.push_back(8'h40 + 8'(i));
    for (int i = 0; i < 40; i++) request.push_back(rejected[i]);
    foreach (magic[i]) request.push_back(magic[i]);
    for (int i = 40; i < 54; i++) request.push_back(rejected[i]);
    send_rx(0, peers[0].conf_request(0, mac, session, 8'h72, request));
    expect_reject(0, 0, 8'h72, rejected, "an LCP request with 54 bytes of options to reject");

    phase("LCP request of MRU, Magic-Number, MRU, Magic-Number and MRU, 24 bytes to acknowledge");
    request = '{8'h01, 8'h04, 8'h05, 8'hD4, 8'h05, 8'h06, 8'h11, 8'h22, 8'h33, 8'h44, 8'h01, 8'h04, 8'h05, 8'hDC,
                8'h05, 8'h06, 8'h11, 8'h22, 8'h33, 8'h44, 8'h01, 8'h04, 8'h05, 8'hD4};
    send_rx(0, peers[0].conf_request(0, mac, session, 8'h73, request));
    expect_frame(0, TX_LCP_CONF_ACK, "no LCP Configure-Ack for a request of 24 bytes of recognised options", frame, at);
    if (frame != null && (frame.get8(frame.payload_offset() + 9) != 8'h73 || !same_bytes(ppp_options(frame), request))) begin
      fail($sformatf("LCP Configure-Ack identifier %02x options %s, the request's 73 %s", frame.get8(frame.payload_offset() + 9),
                     bytes_text(ppp_options(frame)), bytes_text(request)));
    end
    model_frame(0, frame, at);
    release_client(0, 16);
  endtask

  // Lease time at bytes 56 to 61 of the DHCP options, behind IPv4 headers of IHL 5 on port 2 and IHL 6 on port 3
  task automatic test_dhcp_far_lease();
    localparam int CTX = 17;
    localparam int RENEW_TICKS = 20;
    longint acked [4];
    longint waited;
    longint gap;
    phase("DHCP clients on ports 2 and 3, ACK without T1, lease 40 s at bytes 56 to 61 of the options, TICKS_PER_SECOND 1");
    for (int port = 2; port < 4; port++) begin
      port_write(port, REG_TICKS_PER_SECOND, 32'd1);
      models[port].ticks_per_second = 8'd1;
      peers[port].lease_offset = 56;
      peers[port].ip_option_bytes = (port == 3) ? 4 : 0;
      client_t1[port][CTX] = -1;
      client_lease[port][CTX] = 40;
      start_client(port, CTX, client_mac(port, CTX), CLIENT_START_DHCP);
    end
    for (int port = 2; port < 4; port++) begin
      wait_state(port, CTX, 1, ST_DHCP_BOUND, 20000);
      acked[port] = models[port].arm_cycle[CTX];
    end

    // Wait for both renewals, then judge each
    phase($sformatf("wait for the renewals, %0d ticks after the ACKs", RENEW_TICKS));
    waited = 0;
    while ((seen_kind[2][CTX][TX_DHCP_RENEW] == 0 || seen_kind[3][CTX][TX_DHCP_RENEW] == 0) && waited < (RENEW_TICKS + 4) * tick_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    for (int port = 2; port < 4; port++) begin
      if (seen_kind[port][CTX][TX_DHCP_RENEW] == 0) begin
        fail($sformatf("port %0d: no renewal within %0d ticks of an ACK behind IHL %0d with option 51 at bytes 56 to 61, renewal due after %0d ticks",
                       port, RENEW_TICKS + 4, (port == 3) ? 6 : 5, RENEW_TICKS));
        continue;
      end
      gap = kind_cycle[port][CTX][TX_DHCP_RENEW] - acked[port];
      phase($sformatf("port %0d: renewal %0d cycles after the ACK behind IHL %0d", port, gap, (port == 3) ? 6 : 5));
      if (gap < (RENEW_TICKS - 1) * tick_cycles || gap > (RENEW_TICKS + 1) * tick_cycles) begin
        fail($sformatf("port %0d: renewal %0d cycles after an ACK behind IHL %0d, %0d ticks of %0d cycles expected", port, gap,
                       (port == 3) ? 6 : 5, RENEW_TICKS, tick_cycles));
      end
    end
    wait_quiet(20000, "renewals");
    for (int port = 2; port < 4; port++) stop_client(port, CTX);
    wait_quiet(20000, "releases");
  endtask

  // Transmit held while unanswered clients retry every tick and frames for no client keep coming
  // The unanswered clients start within one long tick, which then shortens, so that their timer events fill the
  // partition's event path during the hold. How results and timer events meet at the release depends on the hold's
  // offset from the tick, so the trials take offsets across a tick, each after a core reset. The short holds, with
  // one start and a counter read right after the release, load the request path otherwise than the long ones.
  localparam int HOLD_TICK = 300;
  localparam int HOLD_PAIRS = 12;
  localparam int HOLD_LATE_CYCLES = 400;
  localparam int HOLD_FRAME_GAP = 25;
  localparam int HOLD_RETRY_TICKS = 8;
  localparam int HOLD_SESSION = 70;
  localparam int HOLD_PRESENT = 100;
  localparam int HOLD_LONG_TRIALS = 4;
  localparam int HOLD_SHORT_TRIALS = 12;
  localparam logic [47:0] STRANGER_MAC = 48'h02_66_00_00_00_01;

  // Start a client of port 0 while tx0_tready is held
  // A start refused with pslverr has no effect, so only a start that ended without it goes to the model. Its insert
  // outcome is expected before the write ends, and taken back if the start is refused. Its frames wait for the model
  // until the write ends.
  task automatic hold_start(int ctx, logic [47:0] mac, logic [1:0] action, output bit started);
    logic [31:0] value;
    logic [1:0] key_type;
    insert_result_t wanted;
    frame_item frame;
    longint posted;
    int outcomes;
    int way;
    bit error;
    bit ended;
    started = 0;
    key_type = (action == CLIENT_START_DHCP) ? KEY_DHCP : KEY_PPPOE;
    timed_access(1, port_address(0, REG_CLIENT_MAC_LO), mac[31:0], APB_ACCESS_LIMIT, value, error, ended);
    if (!ended) begin
      fail($sformatf("port 0 CLIENT_MAC_LO write for client %0d did not end within 1 us", ctx));
      return;
    end
    if (error) begin
      phase($sformatf("port 0 refused the CLIENT_MAC_LO write for client %0d", ctx));
      return;
    end
    way = table_model.find_way(2'd0, key_type, mac);
    if (way >= 0) wanted = '{RSP_INSERT_PRESENT, table_model.way_entry[way][table_model.set_of(way, 2'd0, key_type, mac)].ctx};
    else if (table_model.would_fit(2'd0, key_type, mac)) wanted = '{RSP_INSERT_DONE, 10'(ctx)};
    else fail($sformatf("construction: client %0d's key has no free place", ctx));
    models[0].insert_results.push_back(wanted);
    outcomes = models[0].insert_results.size();
    posted = cycle;
    starting_key[0] = {key_type, mac};
    starting[0] = 1;
    timed_access(1, port_address(0, REG_CLIENT_CMD), {action, 20'h0, 10'(ctx)}, APB_ACCESS_LIMIT, value, error, ended);
    starting[0] = 0;
    if (!ended) begin
      fail($sformatf("port 0 CLIENT_CMD write starting client %0d did not end within 1 us", ctx));
    end else if (error) begin
      if (models[0].insert_results.size() == outcomes) void'(models[0].insert_results.pop_back());
      phase($sformatf("port 0 refused the start of client %0d", ctx));
    end else begin
      ctx_of_key[0][{key_type, mac}] = ctx;
      models[0].command(action, ctx, mac, posted);
      void'(models[0].insert_results.pop_back());
      models[0].confirm_arm(ctx, models[0].arm_serial[ctx], cycle);
      started = 1;
    end

    // Check the frames that came out during the write
    while (starting_frames[0].size() > 0) begin
      frame = starting_frames[0].pop_front();
      handle_tx(0, frame);
    end
  endtask

  // Wait until a port 0 counter reads the model's value
  // The counters of frames still in the window lag, so the read repeats for a while. Each read must end without
  // pslverr.
  task automatic settled_counter(int index, string what);
    logic [31:0] value;
    for (int tries = 0; tries < 20; tries++) begin
      bounded_access(0, port_address(0, REG_CNT_RX_FRAMES + 12'(index)), '0, APB_ACCESS_LIMIT,
                     $sformatf("%s: port 0 %s read after the release", what, counter_name(index)), value);
      if (value == models[0].counters[index] || error_count > 0) break;
      wait_cycles(100);
    end
    if (value != models[0].counters[index]) begin
      fail($sformatf("%s: port 0 %s %0d after the release, %0d expected", what, counter_name(index), value, models[0].counters[index]));
    end
  endtask

  // One hold of tx0_tready of a given length, at an offset from the tick, with starts written in its last cycles
  // With present set, each start takes the key of a bound DHCP client, so that its insert fails.
  task automatic hold_trial(int trial, int offset, int length, int starts, bit present);
    int started;
    int frames;
    int sent;
    int retried;
    int retriers;
    int requests_before [2 * HOLD_PAIRS];
    longint held;
    longint waited;
    string what;
    what = $sformatf("trial %0d, hold of %0d cycles from %0d cycles into a tick", trial, length, offset);
    if (trial > 0) begin
      core_reset(100ns, 0);
      wait_ready();
      port_block_check = 0;
      clear_test_state();
    end
    configure(60000, 64, 7);
    start_client(0, HOLD_SESSION, client_mac(0, HOLD_SESSION), CLIENT_START_PPPOE);
    wait_state(0, HOLD_SESSION, 1, ST_PPP_UP, 20000);
    if (present) begin
      start_range(0, HOLD_PRESENT, starts, CLIENT_START_DHCP);
      wait_state(0, HOLD_PRESENT, starts, ST_DHCP_BOUND, 20000);
    end

    // Start unanswered PPPoE and DHCP clients in pairs that share a MAC, retrying every tick
    port_write(0, REG_RETRY, 32'h0000_0701);
    models[0].retry_ticks = 8'd1;
    for (int ctx = 0; ctx < HOLD_PAIRS; ctx++) begin
      drop_answer[0][ctx][TX_PADI] = 1000;
      drop_answer[0][HOLD_PAIRS + ctx][TX_DHCP_DISCOVER] = 1000;
      start_client(0, ctx, client_mac(0, ctx), CLIENT_START_PPPOE);
      client_command(0, HOLD_PAIRS + ctx, client_mac(0, ctx), CLIENT_START_DHCP);
    end
    set_tick_cycles(HOLD_TICK);
    wait_cycles(HOLD_TICK + offset);

    // Hold, with a frame for no client every 25 cycles and a DHCP client starting on port 1
    phase($sformatf("%s: hold tx0_tready", what));
    models[0].latency_cycles = length + 4 * HOLD_TICK;
    tx_hold[0] = 1;
    held = cycle;
    frames = length / HOLD_FRAME_GAP;
    rx_pace[0] = HOLD_FRAME_GAP;
    rx_due[0] = cycle;
    for (int i = 0; i < frames; i++) send_rx(0, peers[0].echo_request(STRANGER_MAC, 16'h0001));
    start_client(1, 0, client_mac(1, 0), CLIENT_START_DHCP);
    wait_cycles(int'(held + length - HOLD_LATE_CYCLES - cycle));

    // Write the starts in the hold's last cycles, and release it on time
    started = 0;
    retriers = 0;
    fork
      begin
        bit one;
        for (int i = 0; i < starts; i++) begin
          if (present) begin
            shares_key[0][40 + i] = 1;
            shares_key[0][HOLD_PRESENT + i] = 1;
            drop_answer[0][40 + i][TX_DHCP_DISCOVER] = 1000;
            hold_start(40 + i, client_mac(0, HOLD_PRESENT + i), CLIENT_START_DHCP, one);
          end else begin
            drop_answer[0][30 + i][TX_PADI] = 1000;
            hold_start(30 + i, client_mac(0, 30 + i), CLIENT_START_PPPOE, one);
          end
          started += one;
        end
      end
      begin
        wait_cycles(int'(held + length - cycle));
        tx_hold[0] = 0;
        sent = tx_frames_seen[0];
        foreach (requests_before[ctx]) begin
          requests_before[ctx] = seen_kind[0][ctx][TX_PADI] + seen_kind[0][ctx][TX_DHCP_DISCOVER];
          if (models[0].contexts[ctx].retries < models[0].max_retries) retriers++;
          else requests_before[ctx] = -1;
        end
        phase("release tx0_tready");
      end
    join
    phase($sformatf("%0d of %0d starts in the hold taken", started, starts));

    // Receive: every frame for no client is taken
    waited = 0;
    while ((rx_queue[0].size() > 0 || rx_current[0] != null) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (rx_queue[0].size() > 0 || rx_current[0] != null) begin
      fail($sformatf("%s: rx0_tready stays low after the release, %0d of %0d frames for no client still queued", what,
                     rx_queue[0].size(), frames));
      return;
    end

    // Registers: accesses to the port end without pslverr, and find every miss and failed insert counted
    settled_counter(CNT_LOOKUP_MISS, what);
    if (present) settled_counter(CNT_INSERT_FAILED, what);

    // Transmit: the session answers an Echo-Request, and every unanswered client with retries left retries
    phase("send an Echo-Request in the session of port 0, and wait for the retries");
    send_rx(0, peers[0].echo_request(client_mac(0, HOLD_SESSION), session_of(0, HOLD_SESSION)));
    waited = 0;
    while (models[0].pending_frames() > 0 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (models[0].pending_frames() > 0) begin
      report_pending();
      fail($sformatf("%s: port 0 sent %0d frames since the release and leaves %0d frames unsent", what, tx_frames_seen[0] - sent,
                     models[0].pending_frames()));
      return;
    end
    wait_cycles(HOLD_RETRY_TICKS * HOLD_TICK);
    retried = 0;
    foreach (requests_before[ctx]) begin
      if (requests_before[ctx] >= 0 && seen_kind[0][ctx][TX_PADI] + seen_kind[0][ctx][TX_DHCP_DISCOVER] > requests_before[ctx]) retried++;
    end
    if (retried < retriers) begin
      fail($sformatf("%s: %0d of %0d unanswered clients with retries left retried within %0d ticks of the release", what, retried,
                     retriers, HOLD_RETRY_TICKS));
    end

    // Other ports: the DHCP client of port 1 is bound
    wait_state(1, 0, 1, ST_DHCP_BOUND, 20000);
  endtask

  // Holds of 3,000 cycles with eight starts in their last 400 cycles, then holds of 600 cycles with one start,
  // at offsets across the tick, every other one with starts whose inserts fail, then a core reset
  task automatic test_port_after_hold();
    for (int trial = 0; trial < HOLD_LONG_TRIALS; trial++) begin
      hold_trial(trial, trial * HOLD_TICK / HOLD_LONG_TRIALS, 3000, 8, trial[0]);
    end
    for (int trial = 0; trial < HOLD_SHORT_TRIALS; trial++) begin
      hold_trial(HOLD_LONG_TRIALS + trial, trial * HOLD_TICK / HOLD_SHORT_TRIALS, 600, 1, trial[0]);
    end
    phase("reset the core after the last trial");
    core_reset(100ns, 0);
    wait_ready();
    port_block_check = 0;
    clear_test_state();
  endtask

  // Peer register write in the cycle that an OFFER is learned
  localparam int RACE_CTX = 40;
  localparam int RACE_WRITE_DELAY = 100;
  localparam int RACE_LATEST = 127;
  localparam logic [31:0] RACE_LOW_WORD = 32'h1357_9BDF;
  int race_phase_ps;

  // Wait for a clk_apb edge at the reference distance after a clk_core edge
  // Trials that start here see the same clock phases throughout, so an OFFER sent at a given cycle of a trial
  // is learned at the same cycle relative to the write every time. At the simulated 1.206 ns the phases
  // repeat every 603 clk_apb cycles, so the wait can take 6 us.
  task automatic align_clocks();
    int distance;
    forever begin
      @(posedge clk_apb);
      distance = int'(($realtime - core_rise_time) * 1000.0);
      if (race_phase_ps < 0) race_phase_ps = distance;
      if (distance == race_phase_ps) break;
    end
  endtask

  // Clear the core, start a DHCP client on port 3 and race one register write against its OFFER
  task automatic race_trial(int delay, logic [11:0] word, logic [31:0] data, output logic [31:0] server_ip,
                            output logic [47:0] server_mac);
    frame_item discover;
    rx_item offer;
    logic [31:0] xid;
    logic [31:0] value;
    logic [31:0] high;
    logic [31:0] low;
    bit error;
    bit completed;
    int waited;
    align_clocks();
    core_reset(100ns, 0);
    wait_ready();
    port_block_check = 0;
    held_ctx[3] = RACE_CTX;
    held_frames[3].delete();
    held_cycles[3].delete();
    start_client(3, RACE_CTX, client_mac(3, RACE_CTX), CLIENT_START_DHCP);
    waited = 0;
    while (held_frames[3].size() == 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 5000) begin
        fail("port 3: no DISCOVER for the race client");
        return;
      end
    end
    discover = held_frames[3][0];
    xid = discover.get32(discover.payload_offset() + 32);
    offer = peers[3].dhcp(RX_DHCP_OFFER, client_mac(3, RACE_CTX), xid, offered_address(3, RACE_CTX), dhcp_t1[3],
                          dhcp_lease[3], models[3].ticks_per_second, 0);

    // Post the write and send the OFFER
    fork
      begin
        wait_cycles(RACE_WRITE_DELAY);
        apb_access(1, port_address(3, word), data, value, error, completed);
        if (error || !completed) fail($sformatf("port 3: write of word %03x failed", word));
      end
      begin
        wait_cycles(delay);
        send_rx(3, offer);
      end
    join
    wait_cycles(300);
    port_read(3, REG_SERVER_IP, server_ip);
    port_read(3, REG_SERVER_MAC_HI, high);
    port_read(3, REG_SERVER_MAC_LO, low);
    server_mac = {high[15:0], low};
    phase($sformatf("OFFER at cycle %0d, write of %08x to word %03x at cycle %0d: SERVER_IP %08x, server MAC %012x", delay,
                    data, word, RACE_WRITE_DELAY, server_ip, server_mac));
  endtask

  task automatic test_peer_write_race();
    logic [31:0] learned_ip;
    logic [47:0] learned_mac;
    logic [31:0] address;
    logic [47:0] mac;
    int early;
    int late;
    int middle;
    learned_ip = peers[3].server_ip;
    learned_mac = peers[3].server_mac;
    race_phase_ps = -1;

    // Find the OFFER time with zero writes of SERVER_IP
    // A zero write before the learning cycle leaves the register unset, so the OFFER sets it. A zero write in
    // the learning cycle or after it leaves zero. The latest OFFER that still ends in zero is therefore learned
    // in the write's own cycle.
    phase("find the OFFER learned in the cycle of a zero write to SERVER_IP on port 3");
    early = 0;
    late = RACE_LATEST;
    race_trial(early, REG_SERVER_IP, 32'h0, address, mac);
    if (address != 32'h0) fail($sformatf("SERVER_IP learned from an OFFER at cycle %0d, before the write", early));
    race_trial(late, REG_SERVER_IP, 32'h0, address, mac);
    if (address != learned_ip) fail($sformatf("SERVER_IP not learned from an OFFER at cycle %0d, after the write", late));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      race_trial(middle, REG_SERVER_IP, 32'h0, address, mac);
      if (address == 32'h0) early = middle;
      else if (address == learned_ip) late = middle;
      else fail($sformatf("SERVER_IP %08x, expected 0 or %08x", address, learned_ip));
    end
    phase($sformatf("an OFFER at cycle %0d is learned in the cycle of the write", early));

    // Write SERVER_MAC_LO in the learning cycle, then one cycle after it
    // A write takes precedence over learning in the same cycle, so the OFFER sets neither half of the MAC.
    phase("write SERVER_MAC_LO in the learning cycle: the write takes precedence and SERVER_MAC_HI stays zero");
    race_trial(early, REG_SERVER_MAC_LO, RACE_LOW_WORD, address, mac);
    if (mac != {16'h0, RACE_LOW_WORD}) fail($sformatf("server MAC %012x after a write in the learning cycle, expected %012x", mac,
                                                      {16'h0, RACE_LOW_WORD}));
    phase("write SERVER_MAC_LO one cycle after the learning cycle: the learned upper half stays");
    race_trial(early - 1, REG_SERVER_MAC_LO, RACE_LOW_WORD, address, mac);
    if (mac != {learned_mac[47:32], RACE_LOW_WORD}) fail($sformatf("server MAC %012x after a write behind the learning cycle, expected %012x",
                                                                   mac, {learned_mac[47:32], RACE_LOW_WORD}));

    // Leave a clean core for the counter check
    held_ctx[3] = -1;
    core_reset(100ns, 0);
    wait_ready();
    port_block_check = 0;
  endtask

  // Resets alone, together, at minimum length and during a crossing
  task automatic core_reset(realtime length, bit check_access);
    logic [31:0] value;
    bit error;
    bit completed;
    longint asserted;
    rst_core_n = 1'b0;
    asserted = cycle;
    core_in_reset = 1;
    fork
      begin
        wait_cycles(RESET_ACT_CYCLES);
        port_block_check = 1;
        port_block_until = 64'h7FFF_FFFF_FFFF;
      end
      begin
        if (check_access) begin
          apb_access(1, port_address(1, REG_TICKS_PER_SECOND), 32'd99, value, error, completed);
          if (completed && !error) fail("port write accepted during rst_core_n");
        end
      end
    join_none
    #(length);
    rst_core_n = 1'b1;
    clear_core_state();
    core_in_reset = 0;
    port_block_until = cycle + SWEEP_CYCLES + 2;
  endtask

  task automatic after_core_reset();
    logic [31:0] value;
    bit error;
    bit completed;
    phase("access in the first APB cycle after rst_core_n ends");
    apb_access(1, ADDR_TICK_CYCLES, 32'd777, value, error, completed);
    if (!error) fail("TICK_CYCLES write accepted while the core sweeps");
    apb_access(1, port_address(2, REG_TICKS_PER_SECOND), 32'd55, value, error, completed);
    if (!error) fail("port write accepted while the partition sweeps");
    wait_ready();
    port_block_check = 0;
    expect_read(ADDR_TICK_CYCLES, 32'd1000, "TICK_CYCLES after rst_core_n");
    expect_read(port_address(2, REG_TICKS_PER_SECOND), 32'd4, "TICKS_PER_SECOND after rst_core_n");
    expect_read(ADDR_SCRATCH, 32'h5C5C_0001, "SCRATCH after rst_core_n");
    expect_read(ADDR_INSERTS, 32'd0, "INSERTS after rst_core_n");
  endtask

  task automatic apb_reset(realtime length);
    rst_apb_n = 1'b0;
    apb_in_reset = 1;
    #(length);
    rst_apb_n = 1'b1;
    apb_in_reset = 0;
  endtask

  task automatic traffic_check(string what);
    for (int port = 0; port < 4; port++) begin
      start_range(port, 0, 4, CLIENT_START_PPPOE);
      start_client(port, 4, client_mac(port, 4), CLIENT_START_DHCP);
    end
    wait_state(3, 0, 4, ST_PPP_UP, 40000);
    wait_quiet(40000, what);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] read_value;
    bit error;
    bit completed;
    int length;
    realtime minimum;
    minimum = 40ns;
    apb_write(ADDR_SCRATCH, 32'h5C5C_0001);
    phase("rst_core_n alone in mid-traffic");
    traffic_check("sessions");
    for (int port = 0; port < 4; port++) echo_burst(port, 0, 4, 400);
    wait_cycles(300);
    core_reset(100ns, 1);
    after_core_reset();
    configure(tick_cycles, 4, 3);
    traffic_check("after rst_core_n");

    phase("rst_apb_n alone in mid-traffic");
    for (int port = 0; port < 4; port++) echo_burst(port, 0, 4, 600);
    wait_cycles(200);
    apb_reset(100ns);
    phase("access in the first APB cycle after rst_apb_n ends");
    apb_access(1, ADDR_SCRATCH, 32'h0000_BEEF, value, error, completed);
    apb_access(0, ADDR_SCRATCH, '0, read_value, error, completed);
    if (error || (read_value != 32'h0000_BEEF && read_value != 32'h0)) fail($sformatf("SCRATCH after rst_apb_n reads %08x", read_value));
    apb_access(1, port_address(0, REG_CLIENT_MAC_LO), 32'h0000_4321, value, error, completed);
    expect_read(port_address(0, REG_CLIENT_MAC_LO), error ? 32'h0 : 32'h0000_4321, "CLIENT_MAC_LO after rst_apb_n");
    apb_write(ADDR_SCRATCH, 32'h5C5C_0001);
    wait_quiet(40000, "after rst_apb_n");
    for (int port = 0; port < 4; port++) echo_burst(port, 0, 4, 20);
    wait_quiet(40000, "sessions kept running");

    phase("rst_core_n at its minimum length");
    core_reset(minimum, 0);
    after_core_reset();
    configure(tick_cycles, 4, 3);
    traffic_check("after minimum rst_core_n");
    phase("rst_apb_n at its minimum length");
    apb_reset(minimum);
    expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after rst_apb_n");
    apb_write(ADDR_SCRATCH, 32'h5C5C_0001);
    phase("both resets together at their minimum length");
    fork
      apb_reset(minimum);
      core_reset(minimum, 0);
    join
    wait_ready();
    port_block_check = 0;
    expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after both resets");
    apb_write(ADDR_SCRATCH, 32'h5C5C_0001);
    configure(tick_cycles, 4, 3);
    traffic_check("after both resets");

    phase("measure a crossing");
    port_write(0, REG_TICKS_PER_SECOND, 32'd21);
    port_write(0, REG_CLIENT_MAC_LO, 32'h0000_0C0C);
    length = 0;
    fork
      begin
        apb_read(port_address(0, REG_TICKS_PER_SECOND), value);
      end
      begin
        @(negedge clk_apb);
        while (!(apb_psel && apb_penable && apb_pready)) begin
          @(negedge clk_apb);
          length++;
        end
      end
    join
    phase($sformatf("a port read takes %0d APB cycles", length));
    for (int offset = 0; offset <= length + 2; offset++) begin
      phase($sformatf("rst_apb_n in cycle %0d of a port read", offset));
      for (int port = 0; port < 4; port++) echo_burst(port, 0, 4, 30);
      fork
        apb_access(0, port_address(0, REG_TICKS_PER_SECOND), '0, value, error, completed);
        begin
          repeat (offset + 1) @(negedge clk_apb);
          #(3ns);
          apb_reset(minimum);
        end
      join
      expect_read(port_address(0, REG_CLIENT_MAC_LO), 32'h0000_0C0C, "next read after an abandoned read");
      apb_access(1, port_address(0, REG_RETRY), {21'h0, 3'd3, 8'(offset + 4)}, value, error, completed);
      if (error) fail("write after an abandoned read failed");
      expect_read(port_address(0, REG_RETRY), {21'h0, 3'd3, 8'(offset + 4)}, "RETRY after an abandoned read");
      fork
        apb_access(1, port_address(1, REG_CLIENT_MAC_LO), 32'h0000_0D00 + offset, value, error, completed);
        begin
          repeat (offset + 1) @(negedge clk_apb);
          #(3ns);
          apb_reset(minimum);
        end
      join
      expect_read(port_address(0, REG_TICKS_PER_SECOND), 32'd21, "read after an abandoned write");
    end
    port_write(0, REG_RETRY, {21'h0, 3'd3, 8'd4});
    models[0].retry_ticks = 4;
    wait_quiet(40000, "crossing resets");
  endtask

  // Register accesses that must end within 1 us, and a transmitter held while clients start
  localparam realtime APB_ACCESS_LIMIT = 1us;
  localparam realtime APB_SETTLE_LIMIT = 2us;

  int held_refused;
  realtime held_refused_length;
  logic [31:0] held_mac_low;
  int held_started [$];
  string held_waiting;

  // Post an access and wait for its end at most the limit
  // An access that has not ended by then stays on the bus, for the caller to end by a reset or to report.
  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] data, input realtime limit,
                              output logic [31:0] read_data, output bit error, output bit ended);
    int ticket;
    realtime posted;
    ticket = apb_posted;
    apb_requests.push_back('{write, address, data, 0, 0});
    apb_posted++;
    -> apb_posting;
    posted = $realtime;
    while (apb_served <= ticket && $realtime - posted < limit) @(negedge clk_apb);
    ended = apb_served > ticket && apb_completed[ticket % 16];
    read_data = ended ? apb_read_data[ticket % 16] : '0;
    error = ended && apb_error[ticket % 16];
  endtask

  // Access a register that must answer within the limit and without pslverr
  task automatic bounded_access(input bit write, input logic [15:0] address, input logic [31:0] data, input realtime limit,
                                input string name, output logic [31:0] read_data);
    bit error;
    bit ended;
    timed_access(write, address, data, limit, read_data, error, ended);
    if (!ended) fail($sformatf("%s did not end within %0d ns", name, int'(limit / 1ns)));
    else if (error) fail($sformatf("%s ended with apb_pslverr", name));
  endtask

  // Access port 1, port 3, the top and SCRATCH between two starts
  task automatic other_accesses(int step);
    logic [31:0] value;
    bounded_access(0, port_address(1, REG_RETRY), '0, APB_ACCESS_LIMIT, "port 1 RETRY read", value);
    if (value != {21'h0, 3'(models[1].max_retries), models[1].retry_ticks}) fail($sformatf("port 1 RETRY reads %08x", value));
    bounded_access(0, ADDR_STATUS, '0, APB_ACCESS_LIMIT, "STATUS read", value);
    if (value != STATUS_READY) fail($sformatf("STATUS reads %08x", value));
    bounded_access(1, ADDR_SCRATCH, 32'h5C00_0000 + 32'(step), APB_ACCESS_LIMIT, "SCRATCH write", value);
    bounded_access(0, ADDR_SCRATCH, '0, APB_ACCESS_LIMIT, "SCRATCH read", value);
    if (value != 32'h5C00_0000 + 32'(step)) fail($sformatf("SCRATCH reads %08x", value));
    bounded_access(0, port_address(3, REG_CURRENT_TICK), '0, APB_ACCESS_LIMIT, "port 3 CURRENT_TICK read", value);
  endtask

  // Start clients on port 0 while tx0_tready is held, until an access to port 0 still waits at the limit
  // A refused access must have had no effect, so only the starts that ended without pslverr go to the model.
  // Without go_on the starts end at the first refusal too.
  task automatic held_starts(int first, int count, bit go_on, bit between, output bit waiting);
    logic [47:0] mac;
    logic [31:0] value;
    bit error;
    bit ended;
    longint posted;
    realtime began;
    int outcomes;
    waiting = 0;
    for (int ctx = first; ctx < first + count; ctx++) begin
      mac = client_mac(0, ctx);
      began = $realtime;
      timed_access(1, port_address(0, REG_CLIENT_MAC_LO), mac[31:0], APB_ACCESS_LIMIT, value, error, ended);
      if (!ended) begin
        waiting = 1;
        held_waiting = $sformatf("CLIENT_MAC_LO write for client %0d", ctx);
        break;
      end
      if (error) begin
        held_refused++;
        held_refused_length = $realtime - began;
        phase($sformatf("port 0 refused the CLIENT_MAC_LO write for client %0d after %0d ns", ctx, int'(held_refused_length / 1ns)));
        if (!go_on) break;
      end else begin
        held_mac_low = mac[31:0];
        posted = cycle;
        began = $realtime;

        // Expect the insert outcome before the write ends, and take it back if the start is refused
        if (!table_model.would_fit(2'd0, KEY_PPPOE, mac)) fail("construction: a held start's key has no free place");
        models[0].insert_results.push_back('{RSP_INSERT_DONE, 10'(ctx)});
        outcomes = models[0].insert_results.size();
        timed_access(1, port_address(0, REG_CLIENT_CMD), {CLIENT_START_PPPOE, 20'h0, 10'(ctx)}, APB_ACCESS_LIMIT, value, error,
                     ended);
        if (!ended) begin
          waiting = 1;
          held_waiting = $sformatf("CLIENT_CMD write starting client %0d", ctx);
          break;
        end
        if (error) begin
          if (models[0].insert_results.size() == outcomes) void'(models[0].insert_results.pop_back());
          held_refused++;
          held_refused_length = $realtime - began;
          phase($sformatf("port 0 refused the start of client %0d after %0d ns", ctx, int'(held_refused_length / 1ns)));
          if (!go_on) break;
        end else begin
          ctx_of_key[0][{KEY_PPPOE, mac}] = ctx;
          models[0].command(CLIENT_START_PPPOE, ctx, mac, posted);
          void'(models[0].insert_results.pop_back());
          models[0].confirm_arm(ctx, models[0].arm_serial[ctx], cycle);
          held_started.push_back(ctx);
        end
      end
      if (between) other_accesses(ctx);
    end
  endtask

  // Set up port 0 for starts under a held transmitter
  task automatic hold_port0();
    held_refused = 0;
    held_refused_length = 0;
    held_started.delete();
    held_mac_low = 32'h0;
    held_waiting = "";
    port_write(0, REG_CLIENT_MAC_HI, {16'h0, 16'h0200});
    mac_hi_cache[0] = 16'h0200;
    port_write(0, REG_CLIENT_MAC_LO, 32'h0);
    tx_hold[0] = 1;
  endtask

  // Release tx0_tready and wait for the accepted clients to come up
  task automatic release_port0(int skip);
    logic [31:0] value;
    phase("release tx0_tready");
    tx_hold[0] = 0;
    wait_quiet(40000, "release");
    port_read(0, REG_CLIENT_MAC_LO, value);
    if (value != held_mac_low) fail($sformatf("port 0 CLIENT_MAC_LO reads %08x, the last write that ended without pslverr was %08x", value,
                                              held_mac_low));
    foreach (held_started[i]) if (held_started[i] != skip) wait_state(0, held_started[i], 1, ST_PPP_UP, 40000);
    phase("commands to port 0 work again");
    start_client(0, 40, client_mac(0, 40), CLIENT_START_PPPOE);
    wait_state(0, 40, 1, ST_PPP_UP, 40000);
  endtask

  // Client starts on a port whose transmitter is held, with accesses to the other ports and the top between them
  task automatic test_apb_held_port();
    logic [31:0] value;
    bit waiting;
    bit error;
    bit ended;
    int stopped;
    longint posted;
    phase("hold tx0_tready, start ten clients on port 0, and access port 1, port 3, the top and SCRATCH after each");
    hold_port0();
    held_starts(0, 10, 1, 1, waiting);
    if (waiting) fail($sformatf("port 0 %s did not end within 1 us while tx0_tready was held", held_waiting));
    if (held_refused == 0) fail("no access to port 0 was refused while tx0_tready was held");
    phase($sformatf("%0d clients started, %0d accesses to port 0 refused", held_started.size(), held_refused));

    // Stop the first client while the transmitter is still held
    stopped = -1;
    if (held_started.size() > 0) begin
      posted = cycle;
      timed_access(1, port_address(0, REG_CLIENT_CMD), {CLIENT_STOP, 20'h0, 10'(held_started[0])}, APB_ACCESS_LIMIT, value, error,
                   ended);
      if (!ended) fail("port 0 CLIENT_CMD stop did not end within 1 us while tx0_tready was held");
      if (!error) begin
        stopped = held_started[0];
        models[0].command(CLIENT_STOP, stopped, '0, posted);
      end
      phase($sformatf("stop of client %0d %s", held_started[0], error ? string'("refused") : string'("taken")));
    end
    other_accesses(99);
    release_port0(stopped);
  endtask

  // Next access after rst_apb_n: a read of port 1 VLAN, a write and a read back, in either order
  task automatic after_apb_reset(inout logic [31:0] vlan, input bit write_first, input string when);
    logic [31:0] value;
    logic [31:0] next_vlan;
    next_vlan = 32'h0000_1000 | ((vlan + 32'h0000_0101) & 32'h0000_0FFF);
    if (!write_first) begin
      bounded_access(0, port_address(1, REG_VLAN), '0, APB_SETTLE_LIMIT, {"port 1 VLAN read ", when}, value);
      if (value != vlan) fail($sformatf("port 1 VLAN read %s returned %08x, the register holds %08x", when, value, vlan));
    end
    bounded_access(1, port_address(1, REG_VLAN), next_vlan, APB_SETTLE_LIMIT, {"port 1 VLAN write ", when}, value);
    bounded_access(0, port_address(1, REG_VLAN), '0, APB_SETTLE_LIMIT, {"port 1 VLAN read back ", when}, value);
    if (value != next_vlan) fail($sformatf("port 1 VLAN write %s of %08x was lost, it reads %08x", when, next_vlan, value));
    vlan = next_vlan;
    models[1].vlan_id = vlan[11:0];
  endtask

  // rst_apb_n while an access waits for a held port
  task automatic test_apb_reset_access();
    logic [31:0] vlan;
    logic [31:0] value;
    bit waiting;
    bit error;
    bit ended;
    int cycles;
    vlan = 32'h0000_1005;
    port_write(1, REG_VLAN, vlan);
    models[1].vlan_enable = 1;
    models[1].vlan_id = vlan[11:0];
    phase("hold tx0_tready and start clients on port 0 until an access to port 0 waits or is refused");
    hold_port0();
    held_starts(0, 12, 0, 0, waiting);
    if (waiting) begin
      phase($sformatf("port 0 %s waits: rst_apb_n for 40 ns", held_waiting));
      apb_reset(40ns);
      after_apb_reset(vlan, 0, "after rst_apb_n cut a waiting access");
    end else begin
      if (held_refused == 0) fail("construction: no access to port 0 waited or was refused while tx0_tready was held");

      // Cut accesses to the held port at every APB cycle of a refusal
      cycles = int'(held_refused_length / 10ns) + 2;
      phase($sformatf("a refusal takes %0d ns: rst_apb_n in each of %0d cycles of an access to port 0", int'(held_refused_length / 1ns),
                      cycles + 1));
      for (int offset = 0; offset <= cycles; offset++) begin
        fork
          begin
            if (offset % 2 == 0) apb_access(0, port_address(0, REG_RETRY), '0, value, error, ended);
            else apb_access(1, port_address(0, REG_CLIENT_MAC_LO), held_mac_low, value, error, ended);
          end
          begin
            repeat (offset + 1) @(negedge clk_apb);
            #(3ns);
            apb_reset(40ns);
          end
        join
        after_apb_reset(vlan, offset % 4 >= 2, $sformatf("after rst_apb_n in cycle %0d of an access to the held port", offset));
      end
    end
    release_port0(-1);
  endtask

  // rst_core_n at an offset from the setup phase of a read or write that crosses to clk_core
  task automatic core_reset_trial(int kind, int offset);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value;
    bit write;
    bit error;
    bit ended;
    string name;
    write = kind >= 2;
    case (kind)
      0: begin
        address = ADDR_STATUS;
        expected = STATUS_READY;
        name = "STATUS read";
      end
      1: begin
        address = port_address(2, REG_RETRY);
        expected = 32'h0000_0305;
        name = "port 2 RETRY read";
        port_write(2, REG_RETRY, expected);
      end
      2: begin
        address = ADDR_TICK_CYCLES;
        data = 32'd777;
        expected = 32'd1000;
        name = "TICK_CYCLES write";
      end
      default: begin
        address = port_address(2, REG_RETRY);
        data = 32'h0000_030A;
        expected = 32'h0000_0308;
        name = "port 2 RETRY write";
      end
    endcase
    fork
      timed_access(write, address, data, APB_SETTLE_LIMIT, value, error, ended);
      begin
        wait (apb_psel === 1'b1);
        #(offset * 1ns);
        core_reset(40ns, 0);
      end
    join
    if (!ended) begin
      fail($sformatf("%s with rst_core_n %0d ns after its setup did not end within 2 us", name, offset));
    end else if (!write && !error && value != expected) begin
      fail($sformatf("%s cut by rst_core_n %0d ns after its setup ended without apb_pslverr and returned %08x, the register holds %08x",
                     name, offset, value, expected));
    end
    wait_ready();
    port_block_check = 0;

    // A write ended before the reset or was refused, so the register holds its reset value
    if (write) expect_read(address, expected, $sformatf("%s cut by rst_core_n %0d ns after its setup", name, offset));
  endtask

  task automatic test_core_reset_access();
    for (int kind = 0; kind < 4; kind++) begin
      phase($sformatf("rst_core_n from %0d to %0d ns after the setup of a %s", (kind < 2) ? 24 : 27, (kind < 2) ? 63 : 57,
                      (kind == 0) ? string'("STATUS read") : (kind == 1) ? string'("port RETRY read") :
                      (kind == 2) ? string'("TICK_CYCLES write") : string'("port RETRY write")));
      for (int offset = (kind < 2) ? 24 : 27; offset <= ((kind < 2) ? 63 : 57); offset += (kind < 2) ? 3 : 10) core_reset_trial(kind, offset);
    end
  endtask

  // Transmit times of the unanswered clients' PADIs
  localparam int HOLD_CLIENTS = 20;
  bit padi_watch;
  int padi_seen [HOLD_CLIENTS];
  longint padi_cycles [HOLD_CLIENTS][16];
  int padi_count [HOLD_CLIENTS];

  always @(posedge clk_core) begin
    if (padi_watch) begin
      for (int ctx = 0; ctx < HOLD_CLIENTS; ctx++) begin
        if (seen_kind[0][ctx][TX_PADI] != padi_seen[ctx]) begin
          padi_seen[ctx] = seen_kind[0][ctx][TX_PADI];
          if (padi_count[ctx] < 16) padi_cycles[ctx][padi_count[ctx]] = kind_cycle[0][ctx][TX_PADI];
          padi_count[ctx]++;
        end
      end
    end
  end

  // Unanswered clients with tx0_tready held for 40 ticks
  // The clients start within one long tick, so that they retry together in ticks 4 and 8, and the hold covers
  // ticks 10 to 50. After it each retries once at once and then every 4 ticks, up to the seventh retry.
  task automatic test_retry_after_hold();
    localparam int TICK = 300;
    longint released;
    longint gap;
    int after;
    logic [31:0] value;
    for (int ctx = 0; ctx < HOLD_CLIENTS; ctx++) begin
      drop_answer[0][ctx][TX_PADI] = 1000;
      padi_seen[ctx] = 0;
      padi_count[ctx] = 0;
    end
    padi_watch = 1;
    phase("start 20 unanswered PPPoE clients on port 0 in one long tick");
    start_range(0, 0, HOLD_CLIENTS, CLIENT_START_PPPOE);
    phase("ticks of 300 cycles from here, retry interval 4 ticks, 7 retries; hold tx0_tready from tick 10 to tick 50");
    set_tick_cycles(TICK);
    wait_cycles(10 * TICK);
    tx_hold[0] = 1;
    wait_cycles(40 * TICK);
    released = cycle;

    // Date the frames that waited in the transmit path from before the hold
    models[0].latency_cycles = 41 * TICK;
    tx_hold[0] = 0;
    phase("release tx0_tready");
    wait_cycles(2 * TICK);
    models[0].latency_cycles = 400;
    port_read(0, REG_CNT_TIMEOUTS, value);
    if (value != 0) fail($sformatf("TIMEOUTS %0d two ticks after the release, while every client had retries left", value));
    wait_cycles(24 * TICK);
    wait_quiet(20000, "retries after the hold");
    padi_watch = 0;

    // Check each client's PADIs after the release
    for (int ctx = 0; ctx < HOLD_CLIENTS; ctx++) begin
      if (padi_count[ctx] != 8) begin
        fail($sformatf("ctx %0d sent %0d PADI, a start and 7 retries expected", ctx, padi_count[ctx]));
        continue;
      end
      after = 0;
      while (after < 8 && padi_cycles[ctx][after] < released) after++;

      // Skip a PADI that was built before the hold and waited in the transmit path
      if (after < 7 && padi_cycles[ctx][after + 1] - padi_cycles[ctx][after] < TICK) after++;
      if (after == 8 || padi_cycles[ctx][after] > released + 2 * TICK) begin
        fail($sformatf("ctx %0d sent no retry within two ticks of the release", ctx));
        continue;
      end
      // Allow a tick late for each full slot, since the twenty clients share four slots of five
      for (int i = after + 1; i < 8; i++) begin
        gap = padi_cycles[ctx][i] - padi_cycles[ctx][i - 1];
        if (gap < 3 * TICK - 100 || gap > (5 + HOLD_CLIENTS / 5) * TICK + 100) begin
          fail($sformatf("ctx %0d: retry %0d came %0d cycles after the one before, not 4 ticks (%0d cycles)", ctx, i, gap, 4 * TICK));
        end
      end
    end
    port_read(0, REG_CNT_TIMEOUTS, value);
    if (value != HOLD_CLIENTS) fail($sformatf("TIMEOUTS %0d after the last retries, %0d expected", value, HOLD_CLIENTS));
    for (int ctx = 0; ctx < HOLD_CLIENTS; ctx++) models[0].timeout(ctx, cycle);
    phase("every client retried at once after the release and then every 4 ticks");
  endtask

  // Commands among timer events
  // A waiting command is taken before a second timer event issues ahead of it. Ahead of it wait at most the frame
  // on the wire, the two build requests of the transmit queue and that one timer event, each a DISCOVER of 22 beats,
  // and then the command's own issue and write-back.
  localparam int TURN_DHCP_CLIENTS = 32;
  localparam int TURN_OTHER_CLIENTS = 8;
  localparam int TURN_OTHER_FIRST = 200;
  localparam int TURN_FRAME_BEATS = 22;
  localparam int TURN_FRAMES_AHEAD = 4;
  localparam int TURN_PIPELINE_CYCLES = 12;
  localparam int TURN_WAIT_LIMIT = TURN_FRAMES_AHEAD * TURN_FRAME_BEATS + TURN_PIPELINE_CYCLES;

  // An access to the port waits for the command before it, and crosses to clk_core and back in 8 clk_apb cycles
  localparam int TURN_CROSSING_CYCLES = 70;
  localparam int TURN_ACCESS_LIMIT = TURN_WAIT_LIMIT + TURN_CROSSING_CYCLES;
  // Every retry left when the last command ends, on the wire back to back, and the last deadline of 30 ticks
  localparam int TURN_TIMEOUT_LIMIT = 7 * TURN_DHCP_CLIENTS * TURN_FRAME_BEATS + 30 * 10 + 1000;
  int turn_access_longest;
  bit turn_watch;
  int turn_wait_longest;
  int turn_wait_events;
  int turn_waits;

`ifdef SEM_PROBES
  // Time each client command from its data word to the next word that the partition of port 0 can take
  bit turn_data_next;
  bit turn_command_word;
  bit turn_waiting;
  longint turn_since;
  int turn_events;

  always @(negedge clk_core) begin
    longint waited;
    if (!turn_watch || core_in_reset) begin
      turn_data_next = 0;
      turn_waiting = 0;
    end else begin
      if (turn_waiting) begin
        if (dut.u_ctx0.rsp_valid === 1'b1 && dut.u_ctx0.rsp_ready === 1'b1 && dut.u_ctx0.rsp_data[31:28] == RSP_TIMER_EVENT) turn_events++;
        if (dut.u_ctx0.cmd_ready === 1'b1) begin
          turn_waiting = 0;
          turn_waits++;
          waited = cycle - turn_since;
          if (waited > turn_wait_longest) begin
            turn_wait_longest = waited;
            turn_wait_events = turn_events;
          end
          if (waited > TURN_WAIT_LIMIT) begin
            fail($sformatf("port 0 client command waited %0d cycles in the partition, %0d timer events taken meanwhile; at most %0d (%0d frames of %0d beats ahead: the one on the wire, two build requests and one timer event, and %0d cycles of issue and write-back)",
                           waited, turn_events, TURN_WAIT_LIMIT, TURN_FRAMES_AHEAD, TURN_FRAME_BEATS, TURN_PIPELINE_CYCLES));
          end
        end
      end
      if (dut.u_ctx0.cmd_valid === 1'b1 && dut.u_ctx0.cmd_ready === 1'b1) begin
        if (turn_data_next && turn_command_word) begin
          turn_waiting = 1;
          turn_since = cycle;
          turn_events = 0;
        end
        turn_command_word = !turn_data_next && dut.u_ctx0.cmd_data[11:0] == REG_CLIENT_CMD;
        turn_data_next = !turn_data_next && dut.u_ctx0.cmd_data[31:28] == CMD_WRITE;
      end
    end
  end

`endif

  // Access a register of port 0, which must end without pslverr within the bound
  task automatic turn_access(logic [11:0] word, logic [31:0] data, string name, output bit taken);
    logic [31:0] value;
    longint began;
    longint length;
    bit error;
    bit ended;
    began = cycle;
    timed_access(1, port_address(0, word), data, APB_ACCESS_LIMIT, value, error, ended);
    length = cycle - began;
    taken = ended && !error;
    if (length > turn_access_longest) turn_access_longest = length;
    if (!ended) begin
      fail($sformatf("port 0 %s did not end within 1 us", name));
    end else if (error) begin
      fail($sformatf("port 0 %s ended with apb_pslverr after %0d cycles, while tx0_tready was high", name, length));
    end else if (length > TURN_ACCESS_LIMIT) begin
      fail($sformatf("port 0 %s took %0d cycles, at most %0d (a command wait of %0d and the crossing)", name, length, TURN_ACCESS_LIMIT,
                     TURN_WAIT_LIMIT));
    end
  endtask

  // Start or stop a client of port 0, as hold_start does, with every access bounded
  task automatic turn_command(int ctx, logic [1:0] action);
    logic [47:0] mac;
    frame_item frame;
    longint posted;
    int outcomes;
    bit taken;
    mac = client_mac(0, ctx);
    outcomes = -1;
    if (action != CLIENT_STOP) begin
      turn_access(REG_CLIENT_MAC_HI, {16'h0, mac[47:32]}, $sformatf("CLIENT_MAC_HI write for client %0d", ctx), taken);
      turn_access(REG_CLIENT_MAC_LO, mac[31:0], $sformatf("CLIENT_MAC_LO write for client %0d", ctx), taken);
      if (!table_model.would_fit(2'd0, KEY_PPPOE, mac)) fail($sformatf("construction: client %0d's key has no free place", ctx));
      models[0].insert_results.push_back('{RSP_INSERT_DONE, 10'(ctx)});
      outcomes = models[0].insert_results.size();
      starting_key[0] = {KEY_PPPOE, mac};
      starting[0] = 1;
    end
    posted = cycle;
    turn_access(REG_CLIENT_CMD, {action, 20'h0, 10'(ctx)}, $sformatf("CLIENT_CMD write %s client %0d",
                (action == CLIENT_STOP) ? string'("stopping") : string'("starting"), ctx), taken);
    starting[0] = 0;
    if (!taken) begin
      if (outcomes >= 0 && models[0].insert_results.size() == outcomes) void'(models[0].insert_results.pop_back());
    end else if (action == CLIENT_STOP) begin
      models[0].command(action, ctx, '0, posted);
    end else begin
      ctx_of_key[0][{KEY_PPPOE, mac}] = ctx;
      models[0].command(action, ctx, mac, posted);
      void'(models[0].insert_results.pop_back());
      models[0].confirm_arm(ctx, models[0].arm_serial[ctx], cycle);
    end

    // Check the frames that came out during the write
    while (starting_frames[0].size() > 0) begin
      frame = starting_frames[0].pop_front();
      handle_tx(0, frame);
    end
  endtask

  // Unanswered DHCP clients whose retries keep timer events waiting at the top, with starts and stops of other
  // clients written back to back meanwhile, and tx0_tready high throughout
  task automatic test_command_turn();
    logic [31:0] value;
    int sent;
    int waited;
    for (int ctx = 0; ctx < TURN_DHCP_CLIENTS; ctx++) drop_answer[0][ctx][TX_DHCP_DISCOVER] = 1000;
    for (int ctx = TURN_OTHER_FIRST; ctx < TURN_OTHER_FIRST + TURN_OTHER_CLIENTS; ctx++) drop_answer[0][ctx][TX_PADI] = 1000;
    turn_access_longest = 0;
    turn_wait_longest = 0;
    turn_wait_events = 0;
    turn_waits = 0;
    turn_watch = 1;
    phase($sformatf("start %0d unanswered DHCP clients on port 0 in ticks of 1,000 cycles, retry interval 30 ticks, 7 retries",
                    TURN_DHCP_CLIENTS));
    start_range(0, 0, TURN_DHCP_CLIENTS, CLIENT_START_DHCP);

    // Shorten the ticks, so that their DISCOVERs fall due faster than the transmitter sends them
    phase($sformatf("ticks of 10 cycles: %0d DISCOVERs of %0d beats fall due every 300 cycles", TURN_DHCP_CLIENTS, TURN_FRAME_BEATS));
    sent = tx_frames_seen[0];
    set_tick_cycles(10);
    while (seen_kind[0][0][TX_DHCP_DISCOVER] < 2) @(posedge clk_core);

    // Start and stop the other clients back to back
    phase($sformatf("first retries sent: start and stop %0d other clients back to back", TURN_OTHER_CLIENTS));
    for (int ctx = TURN_OTHER_FIRST; ctx < TURN_OTHER_FIRST + TURN_OTHER_CLIENTS; ctx++) begin
      turn_command(ctx, CLIENT_START_PPPOE);
      turn_command(ctx, CLIENT_STOP);
    end
    phase($sformatf("%0d of %0d DISCOVERs sent when the last command ended", tx_frames_seen[0] - sent, 7 * TURN_DHCP_CLIENTS));
    mac_hi_cache[0] = 0;

    // Wait for the last retries and the timeouts
    // The model expects no retry of an unanswered client, so a quiet bench does not mean that they are done.
    waited = 0;
    do begin
      wait_cycles(500);
      waited += 500;
      port_read(0, REG_CNT_TIMEOUTS, value);
    end while (value != TURN_DHCP_CLIENTS && waited < TURN_TIMEOUT_LIMIT);
    if (value != TURN_DHCP_CLIENTS) begin
      fail($sformatf("TIMEOUTS %0d within %0d cycles of the last command, %0d expected", value, TURN_TIMEOUT_LIMIT, TURN_DHCP_CLIENTS));
    end
    phase($sformatf("%0d clients timed out within %0d cycles of the last command", value, waited));
    wait_quiet(40000, "retries of the DHCP clients");
    for (int ctx = 0; ctx < TURN_DHCP_CLIENTS; ctx++) models[0].timeout(ctx, cycle);
    turn_watch = 0;
    phase($sformatf("longest port 0 access %0d cycles (at most %0d); longest command wait %0d cycles with %0d timer events taken meanwhile, of %0d commands (at most %0d: %0d frames of %0d beats and %0d cycles of issue)",
                    turn_access_longest, TURN_ACCESS_LIMIT, turn_wait_longest, turn_wait_events, turn_waits, TURN_WAIT_LIMIT,
                    TURN_FRAMES_AHEAD, TURN_FRAME_BEATS, TURN_PIPELINE_CYCLES));
  endtask

  // Wait until a client has sent a number of IPCP requests
  task automatic wait_ipcp_requests(int ctx, int count, int limit);
    int waited;
    waited = 0;
    while (seen_kind[0][ctx][TX_IPCP_CONF_REQ] < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (seen_kind[0][ctx][TX_IPCP_CONF_REQ] < count) begin
      fail($sformatf("ctx %0d sent %0d IPCP requests within %0d cycles, %0d expected", ctx, seen_kind[0][ctx][TX_IPCP_CONF_REQ], limit, count));
    end
  endtask

  // IPCP Configure-Nak after two retries: the new request sets a deadline and gets the full retries
  task automatic test_ipcp_nak_deadline();
    localparam int CTX = 5;
    logic [47:0] mac;
    logic [31:0] value;
    longint request_cycle;
    longint retry_cycle;
    mac = client_mac(0, CTX);
    drop_answer[0][CTX][TX_IPCP_CONF_REQ] = 1000;
    phase("bring a PPPoE client of port 0 to IPCP request sent, with its IPCP requests unanswered");
    start_client(0, CTX, mac, CLIENT_START_PPPOE);
    wait_ipcp_requests(CTX, 1, 8 * tick_cycles);
    phase("let it retry twice, then send a Configure-Nak two ticks after the second retry");
    wait_ipcp_requests(CTX, 3, 3 * 9 * tick_cycles);
    wait_cycles(2 * tick_cycles);
    send_rx(0, peers[0].ipcp(RX_IPCP_CONF_NAK, mac, session_of(0, CTX), {1'b0, models[0].contexts[CTX].xact}, offered_address(0, CTX)));
    wait_ipcp_requests(CTX, 4, 1000);
    request_cycle = kind_cycle[0][CTX][TX_IPCP_CONF_REQ];
    phase("the request after the Nak retries 8 ticks later");
    wait_ipcp_requests(CTX, 5, 10 * tick_cycles);
    retry_cycle = kind_cycle[0][CTX][TX_IPCP_CONF_REQ];
    if (retry_cycle - request_cycle < 7 * tick_cycles) begin
      fail($sformatf("the first retry came %0d cycles after the request sent for the Nak, whose deadline is 8 ticks (%0d cycles) ahead",
                     retry_cycle - request_cycle, 8 * tick_cycles));
    end
    phase("it gets three retries and then fails");
    wait_ipcp_requests(CTX, 7, 3 * 9 * tick_cycles);
    wait_cycles(10 * tick_cycles);
    if (seen_kind[0][CTX][TX_IPCP_CONF_REQ] != 7) begin
      fail($sformatf("ctx %0d sent %0d IPCP requests, 3 before the Nak and 4 after it expected", CTX, seen_kind[0][CTX][TX_IPCP_CONF_REQ]));
    end
    port_read(0, REG_CNT_TIMEOUTS, value);
    if (value != 1) fail($sformatf("TIMEOUTS %0d after the last retry", value));
    models[0].timeout(CTX, cycle);
  endtask

  // Keys that alias: the same mac[10:0] and signature
  localparam logic [47:0] ALIAS_A = 48'h0E_01_91_AC_06_43;
  localparam logic [47:0] ALIAS_B = 48'h0E_09_81_A8_0E_43;

  // A stop of a client whose start found its key under another client
  task automatic test_stop_alias();
    logic [31:0] value;
    if (key_signature(2'd0, KEY_PPPOE, ALIAS_A) != key_signature(2'd0, KEY_PPPOE, ALIAS_B)
        || table_model.set_of(0, 2'd0, KEY_PPPOE, ALIAS_A) != table_model.set_of(0, 2'd0, KEY_PPPOE, ALIAS_B)) begin
      fail("construction: the two MACs do not alias");
    end
    phase("start client 10 of port 0 with MAC A, then client 20 with MAC B, whose key aliases A's");
    drop_answer[0][10][TX_PADI] = 1000;
    drop_answer[0][20][TX_PADI] = 1000;
    start_client(0, 10, ALIAS_A, CLIENT_START_PPPOE);
    start_client(0, 20, ALIAS_B, CLIENT_START_PPPOE);
    wait_quiet(20000, "starts");
    phase("stop client 20, which leaves client 10's entry");
    stop_client(0, 20);
    wait_quiet(20000, "stop");
    apb_read(ADDR_DELETES, value);
    if (value != table_model.deletes) fail($sformatf("DELETES %0d after the stop of client 20, %0d expected: the stop removed client 10's entry",
                                                     value, table_model.deletes));
    phase("a PADO for MAC A reaches client 10");
    send_rx(0, peers[0].discovery(RX_PADO, ALIAS_A, 16'd10, 16'h0, 0, 1));
    wait_quiet(20000, "PADO");
    if (seen_kind[0][10][TX_PADR] != 1) fail("client 10 sent no PADR for its PADO after the stop of client 20");
    port_read(0, REG_CNT_INSERT_FAILED, value);
    if (value != models[0].counters[CNT_INSERT_FAILED]) begin
      fail($sformatf("port 0 INSERT_FAILED %0d, %0d expected for the start whose key was present", value, models[0].counters[CNT_INSERT_FAILED]));
    end
  endtask

  // A start with the MAC of a running client of the same port and type
  task automatic test_insert_present_other();
    logic [47:0] mac;
    logic [31:0] value;
    int replies;
    mac = client_mac(1, 10);
    phase("bring up client 10 of port 1");
    start_client(1, 10, mac, CLIENT_START_PPPOE);
    wait_state(1, 10, 1, ST_PPP_UP, 40000);
    wait_quiet(20000, "session");
    phase("start client 20 with client 10's MAC: it fails and INSERT_FAILED counts it");
    shares_key[1][10] = 1;
    shares_key[1][20] = 1;
    drop_answer[1][20][TX_PADI] = 1000;
    start_client(1, 20, mac, CLIENT_START_PPPOE);
    wait_quiet(20000, "start with a present key");
    port_read(1, REG_CNT_INSERT_FAILED, value);
    if (value != 1) fail($sformatf("port 1 INSERT_FAILED %0d after a start whose key another client holds, 1 expected", value));
    if (models[1].contexts[20].state != ST_FAILED) fail("model: client 20 did not fail");
    phase("client 10's session still answers, also after a stop of client 20");
    replies = seen_kind[1][10][TX_LCP_ECHO_REPLY];
    send_rx(1, peers[1].echo_request(mac, session_of(1, 10)));
    wait_quiet(20000, "echo");
    stop_client(1, 20);
    wait_quiet(20000, "stop");
    send_rx(1, peers[1].echo_request(mac, session_of(1, 10)));
    wait_quiet(20000, "echo after the stop");
    if (seen_kind[1][10][TX_LCP_ECHO_REPLY] != replies + 2) begin
      fail($sformatf("client 10 answered %0d of 2 echo requests around the stop of client 20", seen_kind[1][10][TX_LCP_ECHO_REPLY] - replies));
    end
    apb_read(ADDR_DELETES, value);
    if (value != table_model.deletes) fail($sformatf("DELETES %0d after the stop of client 20, %0d expected", value, table_model.deletes));
  endtask

  // A DHCP ACK without renewal options, taken after its REQUEST's deadline has fired and before that event
  // tx0_tready is held from the REQUEST on, and four starts fill the transmit path, so that nothing enters
  // the context pipeline and a command was the last to enter it. The REQUEST's entry fires in the hold, and
  // the ACK arrives in it. On the release the ACK goes first, two ticks after the event's tick, or the event
  // goes first and the client retries before it binds.
  task automatic test_renewal_saturated();
    localparam int CTX = 100;
    localparam int INTERVAL = 16;
    logic [47:0] mac;
    logic [31:0] xid;
    logic [3:0] kind;
    rx_item ack;
    longint requested;
    bit waiting;
    mac = client_mac(0, CTX);
    client_t1[0][CTX] = -1;
    client_lease[0][CTX] = -1;
    drop_answer[0][CTX][TX_DHCP_REQUEST] = 1000;
    for (int ctx = 200; ctx < 205; ctx++) drop_answer[0][ctx][TX_PADI] = 1000;
    phase($sformatf("start a DHCP client on port 0, its REQUEST unanswered, with a retry interval of %0d ticks", INTERVAL));
    start_client(0, CTX, mac, CLIENT_START_DHCP);
    while (seen_kind[0][CTX][TX_DHCP_REQUEST] == 0) @(posedge clk_core);
    requested = kind_cycle[0][CTX][TX_DHCP_REQUEST];
    xid = models[0].xid(CTX);
    held_ctx[0] = CTX;

    // Keep later deadlines out of the hold
    port_write(0, REG_RETRY, {21'h0, 3'(models[0].max_retries), 8'd255});
    models[0].retry_ticks = 255;
    phase("hold tx0_tready and fill the transmit path with five starts");
    hold_port0();
    held_starts(200, 5, 0, 0, waiting);
    if (waiting || held_started.size() < 4) fail($sformatf("construction: %0d of 5 starts ended in the hold", held_started.size()));
    phase("send the ACK without renewal options and let the REQUEST's deadline pass");
    ack = peers[0].dhcp(RX_DHCP_ACK, mac, xid, offered_address(0, CTX), -1, -1, models[0].ticks_per_second, 0);
    rx_queue[0].push_back(ack);
    wait_cycles(int'(requested + (INTERVAL + 3) * tick_cycles - cycle));
    phase("release tx0_tready");
    tx_hold[0] = 0;
    wait_quiet(20000, "release");
    wait_cycles(4 * tick_cycles);
    wait_quiet(20000, "after the release");

    // Apply the frames and the ACK to the model in the order seen
    if (held_frames[0].size() == 0) begin
      phase("the ACK went first, and the REQUEST's timer event sent nothing");
      models[0].receive(ack.desc, ack.start_cycle);
    end else begin
      kind = tx_kind(held_frames[0][0]);
      if (kind == TX_DHCP_RENEW) begin
        fail($sformatf("renewal REQUEST %0d ticks after the ACK, whose renewal time is 32,767 ticks",
                       (held_cycles[0][0] - ack.start_cycle) / tick_cycles));
      end else if (held_frames[0].size() == 1 && kind == TX_DHCP_REQUEST) begin
        fail("construction: the REQUEST's timer event went before the ACK");
      end else begin
        fail($sformatf("ctx %0d sent %0d frames after the release, the first of kind %0d", CTX, held_frames[0].size(), kind));
      end
    end
    held_frames[0].delete();
    held_cycles[0].delete();
    held_ctx[0] = -1;
    if (models[0].contexts[CTX].state != ST_DHCP_BOUND) fail("model: the client did not bind");
  endtask

  // Clear the bench state at time zero
  // Set every variable here, since a run may start from any value.
  function automatic void clear_bench_state();
    error_count = 0;
    reset_acted = 0;
    port_block_check = 0;
    port_block_until = 0;
    capture_cycles = 0;
    capture_checked = 0;
    capture_latency = -1;
    insert_results_checked = 0;
    present_results_checked = 0;
    moves_started = 0;
    for (int index = 0; index < 2; index++) watch_on[index] = 0;
    for (int i = 0; i < 8; i++) capture_history[i] = '0;
    for (int port = 0; port < 4; port++) begin
      rx_current[port] = null;
      rx_beat[port] = 0;
      rx_ready_seen[port] = 0;
      tx_partial[port] = null;
      tx_prev_valid[port] = 0;
      tx_prev_ready[port] = 0;
      tx_prev_beat[port] = '0;
    end
    clear_test_state();
  endfunction

  // Clear what one test sets up, before each test of a run
  function automatic void clear_test_state();
    answering = 0;
    turn_watch = 0;
    answers_dropped = 0;
    for (int port = 0; port < 4; port++) begin
      rx_queue[port].delete();
      rx_answers[port].delete();
      rx_pause[port] = 0;
      rx_gaps[port] = 0;
      rx_pace[port] = 0;
      rx_due[port] = 0;
      rx_frames_sent[port] = 0;
      tx_hold[port] = 0;
      tx_random[port] = 0;
      tx_start_cycle[port] = 0;
      tx_frames_seen[port] = 0;
      ctx_of_key[port].delete();
      starting[port] = 0;
      starting_frames[port].delete();
      client_t1[port].delete();
      client_lease[port].delete();
      mac_hi_cache[port] = 0;
      measure_on[port] = 0;
      measure_first[port] = 0;
      measure_last[port] = 0;
      measure_count[port] = 0;
      next_ctx[port] = 0;
      held_ctx[port] = -1;
      held_frames[port].delete();
      held_cycles[port].delete();
      answer_enable[port] = 1;
      dhcp_t1[port] = 2000;
      dhcp_lease[port] = 6000;
      peers[port] = new(port);
      for (int ctx = 0; ctx < 1024; ctx++) begin
        shares_key[port][ctx] = 0;
        nak_request[port][ctx] = 0;
        stray_replies[port][ctx] = 0;
        lcp_ack_first[port][ctx] = (ctx % 2 == 0);
        cookie_length[port][ctx] = (ctx + port) % 9;
        cookie_layout[port][ctx] = ctx % 4;
        for (int kind = 0; kind < 16; kind++) begin
          seen_kind[port][ctx][kind] = 0;
          drop_answer[port][ctx][kind] = 0;
          kind_cycle[port][ctx][kind] = -1;
        end
      end
    end
  endfunction

  // Reset the core between the tests of one run
  task automatic next_test();
    phase("reset the core for the next test");
    core_reset(100ns, 0);
    wait_ready();
    port_block_check = 0;
    clear_test_state();
  endtask

  // Check what every test must leave behind
  task automatic finish_test();
    int late;
    phase("check the counters");
    wait_quiet(40000, "end of run");
    for (int port = 0; port < 4; port++) begin
      late = models[port].overdue(cycle);
      if (late >= 0) fail(models[port].last_error);
    end
    check_counters();
    for (int port = 0; port < 4; port++) begin
`ifdef SEM_PROBES
      if (models[port].insert_results.size() != 0) fail($sformatf("port %0d: %0d insert outcomes never arrived", port, models[port].insert_results.size()));
`endif
    end
    if (capture_checked < 100) fail("capture bus checked too rarely");
    phase($sformatf("%0d cycles, %0d capture cycles checked, %0d answers withheld", cycle, capture_checked, answers_dropped));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": begin
        watchdog_cycles = cycle + 400_000;
        configure(2000, 16, 3);
        test_workload();
      end
      "window_mix": begin
        watchdog_cycles = cycle + 300_000;
        configure(100, 2, 3);
        test_window_mix();
      end
      "resets": begin
        watchdog_cycles = cycle + 600_000;
        configure(400, 4, 3);
        test_resets();
      end
      "peers": begin
        watchdog_cycles = cycle + 600_000;
        configure(300, 4, 3);
        test_peers();
      end
      "deadlines": begin
        watchdog_cycles = cycle + 400_000;
        configure(24, 8, 3);
        test_deadlines();
      end
      "two_ports": begin
        watchdog_cycles = cycle + 300_000;
        configure(1000, 8, 3);
        test_two_ports();
      end
      "capacity": begin
        watchdog_cycles = cycle + 1_500_000;
        configure(60000, 255, 3);
        test_capacity();
      end
      "stall": begin
        watchdog_cycles = cycle + 400_000;
        configure(400, 7, 3);
        test_stall();
      end
      "one_tick": begin
        watchdog_cycles = cycle + 600_000;
        configure(1000, 2, 3);
        test_one_tick();
      end
      "lookup_race": begin
        watchdog_cycles = cycle + 400_000;
        configure(2000, 16, 3);
        test_lookup_race();
      end
      "registers": begin
        watchdog_cycles = cycle + 300_000;
        configure(300, 5, 2);
        test_registers();
        test_frame_shapes();
      end
      "peer_write_race": begin
        watchdog_cycles = cycle + 200_000;
        configure(1000, 8, 3);
        test_peer_write_race();
      end
      "reloc_fill": begin
        watchdog_cycles = cycle + 1_500_000;
        configure(60000, 255, 3);
        test_reloc_fill();
      end
      "reloc_race": begin
        watchdog_cycles = cycle + 1_000_000;
        configure(60000, 255, 3);
        test_reloc_race();
      end
      "reloc_rate": begin
        watchdog_cycles = cycle + 400_000;
        configure(60000, 255, 3);
        test_reloc_rate();
      end
      "timer_move": begin
        watchdog_cycles = cycle + 400_000;
        configure(60000, 1, 3);
        test_timer_move();
      end
      "timer_full": begin
        watchdog_cycles = cycle + 900_000;
        configure(400000, 40, 1);
        test_timer_full();
      end
      "insert_present": begin
        watchdog_cycles = cycle + 400_000;
        configure(60000, 255, 3);
        test_insert_present();
      end
      "timer_expiry_race": begin
        watchdog_cycles = cycle + 600_000;
        configure(128, 2, 1);
        test_timer_expiry_race();
        test_timer_cancel();
      end
      "apb_held_port": begin
        watchdog_cycles = cycle + 200_000;
        configure(2000, 64, 3);
        test_apb_held_port();
      end
      "apb_reset_access": begin
        watchdog_cycles = cycle + 200_000;
        configure(2000, 64, 3);
        test_apb_reset_access();
      end
      "core_reset_access": begin
        watchdog_cycles = cycle + 300_000;
        configure(1000, 8, 3);
        test_core_reset_access();
      end
      "retry_after_hold": begin
        watchdog_cycles = cycle + 200_000;
        configure(60000, 4, 7);
        test_retry_after_hold();
      end
      "ipcp_nak_deadline": begin
        watchdog_cycles = cycle + 200_000;
        configure(200, 8, 3);
        test_ipcp_nak_deadline();
      end
      "renewal_saturated": begin
        watchdog_cycles = cycle + 200_000;
        configure(100, 16, 7);
        test_renewal_saturated();
      end
      "stop_alias": begin
        watchdog_cycles = cycle + 200_000;
        configure(2000, 16, 3);
        test_stop_alias();
      end
      "insert_present_other": begin
        watchdog_cycles = cycle + 200_000;
        configure(2000, 16, 3);
        test_insert_present_other();
      end
      "pado_tags": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 16, 3);
        test_pado_tags();
      end
      "pads_refused": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 16, 3);
        test_pads_refused();
      end
      "foreign_session": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 16, 3);
        test_foreign_session();
      end
      "config_ack_echo": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 16, 3);
        test_config_ack_echo();
      end
      "config_reject": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 16, 3);
        test_config_reject();
      end
      "ipcp_nak_ident": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 16, 3);
        test_ipcp_nak_ident();
      end
      "ack_ident": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 16, 3);
        test_ack_ident();
      end
      "echo_before_open": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 16, 3);
        test_echo_before_open();
      end
      "ipcp_reack": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 16, 3);
        test_ipcp_reack();
      end
      "dhcp_ip_options": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 16, 3);
        test_dhcp_ip_options();
      end
      "ipcp_nak_other": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 8, 3);
        test_ipcp_nak_other();
      end
      "pado_long_tags": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 64, 3);
        test_pado_long_tags();
      end
      "config_reject_long": begin
        watchdog_cycles = cycle + 200_000;
        configure(300, 64, 3);
        test_config_reject_long();
      end
      "dhcp_far_lease": begin
        watchdog_cycles = cycle + 200_000;
        configure(100, 16, 3);
        test_dhcp_far_lease();
      end
      "port_after_hold": begin
        watchdog_cycles = cycle + 400_000;
        configure(HOLD_TICK, 64, 7);
        test_port_after_hold();
      end
      "command_turn": begin
        watchdog_cycles = cycle + 200_000;
        configure(1000, 30, 7);
        test_command_turn();
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int seed;
    string run_name;
    string tests[$];
    int first;

    // Assert both resets before anything else
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    core_in_reset = 1;
    apb_in_reset = 1;
    table_model = new();
    wheel = new();
    for (int port = 0; port < 4; port++) models[port] = new(port, table_model);
    clear_bench_state();
    scan_en = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_posted = 0;
    apb_served = 0;
    commands_posted = 0;
    commands_served = 0;
    quiet_request = 0;
    state_request = 0;
    for (int port = 0; port < 4; port++) begin
      rx_tvalid[port] = 1'b0;
      rx_tdata[port] = '0;
      rx_tkeep[port] = '0;
      rx_tlast[port] = 1'b0;
      rx_tuser[port] = 1'b0;
      tx_tready[port] = 1'b1;
    end
    tick_cycles = 1000;
    watchdog_cycles = 2_000_000;
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    keep_going = $test$plusargs("keep_going");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Split a list of tests, which run one after the other with a core reset between them
    first = 0;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == ",") begin
        tests.push_back(run_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    test_name = tests[0];
    phase($sformatf("clk_core period %0.3f ns", period_ns));
    fork
      serve_ports();
      serve_apb();
      serve_quiet();
      serve_state();
      serve_commands();
    join_none

    phase("hold both resets");
    power_up();
    phase("design ready");
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) next_test();
      run_test(test_name);
      finish_test();
    end
    test_name = run_name;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d checks failed", test_name, error_count);
      $error("%0d checks failed", error_count);
    end
    $finish;
  end

endmodule
