// Context engine partition testbench

module ctx_engine_tb;

  import sem_pkg::*;

  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int ANSWER_CYCLES = 300;
  localparam int SETTLE_CYCLES = 60;
  localparam int RESET_CYCLES = 40;
  localparam logic [CTX_W-1:0] CLIENT = 10'd100;
  localparam logic [47:0] FIRST_MAC = 48'h02_5E_01_64_00_01;
  localparam logic [47:0] SECOND_MAC = 48'h02_5E_02_64_00_02;
  localparam logic [47:0] CONCENTRATOR_MAC = 48'h0A_AC_00_00_00_11;
  localparam logic [47:0] BROADCAST_MAC = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [7:0] CODE_PADO = 8'h07;
  localparam logic [7:0] CODE_PADI = 8'h09;
  localparam logic [7:0] CODE_PADR = 8'h19;
  localparam logic [7:0] CODE_PADS = 8'h65;
  localparam int RATE_CLIENTS = 16;
  localparam int RATE_FRAMES = 1200;
  localparam int RATE_DEPTH = 12;
  localparam int SHALLOW_DEPTH = 4;
  localparam int LOOKUP_CYCLES = 7;
  localparam real RATE_LIMIT = 5.0;
  localparam real SHALLOW_RATE_LIMIT = 7.0;

  // Partitions the bench can drive
  localparam int DEFAULT_DUT = 0;
  localparam int DEEP_DUT = 1;
  localparam int SHALLOW_DUT = 2;

  // Frame taken from the transmit stream
  class sent_frame;
    logic [7:0] data [$];
    longint cycle;

    function logic [47:0] field48(int offset);
      logic [47:0] value;
      value = '0;
      for (int i = 0; i < 6; i++) value = {value[39:0], data[offset + i]};
      return value;
    endfunction

    function logic [15:0] field16(int offset);
      return {data[offset], data[offset + 1]};
    endfunction

    // Return the value of a two-byte tag, or -1 when the frame has none
    function int tag_value(logic [15:0] tag_type);
      int offset;
      int last;
      offset = 20;
      last = 20 + field16(18);
      while (offset + 4 <= last && offset + 4 <= data.size()) begin
        if (field16(offset) == tag_type && field16(offset + 2) == 16'd2) return field16(offset + 4);
        offset += 4 + field16(offset + 2);
      end
      return -1;
    endfunction

    // Return the offset of a tag, or -1 when the frame has none
    function int tag_offset(logic [15:0] tag_type);
      int offset;
      int last;
      offset = 20;
      last = 20 + field16(18);
      while (offset + 4 <= last && offset + 4 <= data.size()) begin
        if (field16(offset) == tag_type) return offset;
        offset += 4 + field16(offset + 2);
      end
      return -1;
    endfunction

    function bit is_discovery(logic [7:0] code, logic [47:0] destination, logic [47:0] source, logic [CTX_W-1:0] ctx);
      if (data.size() < 20) return 0;
      return field48(0) == destination && field48(6) == source && field16(12) == 16'h8863 && data[14] == 8'h11
             && data[15] == code && field16(16) == 16'h0000 && tag_value(16'h0103) == int'(ctx);
    endfunction
  endclass

  logic clk;
  logic rst_core_n;
  longint cycle;
  int errors;
  string phase;

  logic [127:0] rx_tdata;
  logic [15:0] rx_tkeep;
  logic rx_tlast;
  logic rx_tuser;
  logic rx_tvalid;
  logic rx_tready;
  logic [127:0] tx_tdata;
  logic [15:0] tx_tkeep;
  logic tx_tlast;
  logic tx_tvalid;
  logic tx_tready;
  logic req_valid;
  logic req_ready;
  logic [111:0] req_data;
  logic rsp_valid;
  logic rsp_ready;
  logic [31:0] rsp_data;
  logic cmd_valid;
  logic cmd_ready;
  logic [31:0] cmd_data;
  logic [7:0] scan_out;

  // Partitions at the default depth, at WINDOW_DEPTH 12 and at WINDOW_DEPTH 4
  // The bench drives the one that chosen names, and holds the others in reset.
  int chosen;
  logic [2:0] rst_of;
  logic rx_tready_of [3];
  logic [127:0] tx_tdata_of [3];
  logic [15:0] tx_tkeep_of [3];
  logic tx_tlast_of [3];
  logic tx_tvalid_of [3];
  logic req_valid_of [3];
  logic [111:0] req_data_of [3];
  logic rsp_ready_of [3];
  logic cmd_ready_of [3];
  logic [7:0] scan_out_of [3];

  assign rst_of = {rst_core_n && chosen == SHALLOW_DUT, rst_core_n && chosen == DEEP_DUT, rst_core_n && chosen == DEFAULT_DUT};
  assign rx_tready = rx_tready_of[chosen];
  assign tx_tdata = tx_tdata_of[chosen];
  assign tx_tkeep = tx_tkeep_of[chosen];
  assign tx_tlast = tx_tlast_of[chosen];
  assign tx_tvalid = tx_tvalid_of[chosen];
  assign req_valid = req_valid_of[chosen];
  assign req_data = req_data_of[chosen];
  assign rsp_ready = rsp_ready_of[chosen];
  assign cmd_ready = cmd_ready_of[chosen];
  assign scan_out = scan_out_of[chosen];

  ctx_engine dut (
    .clk_core(clk),
    .rst_core_n(rst_of[0]),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out_of[0]),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready_of[0]),
    .tx_tdata(tx_tdata_of[0]),
    .tx_tkeep(tx_tkeep_of[0]),
    .tx_tlast(tx_tlast_of[0]),
    .tx_tvalid(tx_tvalid_of[0]),
    .tx_tready(tx_tready),
    .req_valid(req_valid_of[0]),
    .req_ready(req_ready),
    .req_data(req_data_of[0]),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready_of[0]),
    .rsp_data(rsp_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready_of[0]),
    .cmd_data(cmd_data)
  );

  ctx_engine #(
    .WINDOW_DEPTH(RATE_DEPTH)
  ) deep_dut (
    .clk_core(clk),
    .rst_core_n(rst_of[1]),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out_of[1]),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready_of[1]),
    .tx_tdata(tx_tdata_of[1]),
    .tx_tkeep(tx_tkeep_of[1]),
    .tx_tlast(tx_tlast_of[1]),
    .tx_tvalid(tx_tvalid_of[1]),
    .tx_tready(tx_tready),
    .req_valid(req_valid_of[1]),
    .req_ready(req_ready),
    .req_data(req_data_of[1]),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready_of[1]),
    .rsp_data(rsp_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready_of[1]),
    .cmd_data(cmd_data)
  );

  ctx_engine #(
    .WINDOW_DEPTH(SHALLOW_DEPTH)
  ) shallow_dut (
    .clk_core(clk),
    .rst_core_n(rst_of[2]),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out_of[2]),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready_of[2]),
    .tx_tdata(tx_tdata_of[2]),
    .tx_tkeep(tx_tkeep_of[2]),
    .tx_tlast(tx_tlast_of[2]),
    .tx_tvalid(tx_tvalid_of[2]),
    .tx_tready(tx_tready),
    .req_valid(req_valid_of[2]),
    .req_ready(req_ready),
    .req_data(req_data_of[2]),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready_of[2]),
    .rsp_data(rsp_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready_of[2]),
    .cmd_data(cmd_data)
  );

  req_word_t requests [$];
  logic [31:0] answers [$];
  bit answer_offered;

  // Answers given by the bench itself after a lookup round trip without contention
  bit auto_answer;
  logic [31:0] delayed_answers [$];
  longint delayed_due [$];
  int ctx_of_mac [logic [47:0]];
  longint first_beat_cycles [$];
  logic [7:0] building [$];
  sent_frame frames [$];

  // Timer wheel of the top, for the phases that let deadlines fire
  // Each tick fires every armed context whose deadline names it or an earlier tick, and a timer event
  // waits for rsp_ready behind results, carrying the tick count while it waits.
  bit timers_on;
  int tick_low;
  int tick_high;
  longint next_tick;
  logic [TICK_W-1:0] tick_count;
  bit tick_owed;
  logic [TICK_W-1:0] deadline_of [int];
  logic [CTX_W-1:0] timer_events [$];
  bit timer_offered;
  bit tick_offered;
  int timer_events_taken;

  // Timer events of unarmed contexts of bank 1, one always offered while the flood is on
  localparam int FLOOD_TIMER_BASE = 256;
  localparam int FLOOD_TIMER_CONTEXTS = 16;
  bit timer_flood;
  int timer_flood_next;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Count cycles and stop a hung run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog in phase %s", cycle, phase);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s: %s (cycle %0d)", phase, text, cycle);
  endfunction

  // Play the top's side of the channels
  // Inputs change on the falling edge, so a handshake seen there completes on the next rising edge.
  always @(negedge clk) begin
    if (req_valid && req_ready) begin
      if (timers_on) keep_deadline(req_word_t'(req_data));
      if (auto_answer) answer_later(req_word_t'(req_data));
      else requests.push_back(req_word_t'(req_data));
    end
    if (timers_on && cycle >= next_tick) begin
      int fired [$];
      fired.delete();
      tick_count++;
      tick_owed = 1;
      next_tick = cycle + $urandom_range(tick_high, tick_low);
      foreach (deadline_of[ctx]) begin
        if (!before_tick(deadline_of[ctx], tick_count)) fired.push_back(ctx);
      end
      foreach (fired[i]) begin
        timer_events.push_back(CTX_W'(fired[i]));
        deadline_of.delete(fired[i]);
      end
    end
    while (delayed_due.size() != 0 && delayed_due[0] <= cycle) begin
      answers.push_back(delayed_answers.pop_front());
      void'(delayed_due.pop_front());
    end
    if (rx_tvalid && rx_tready && rx_first_beat) first_beat_cycles.push_back(cycle);

    if (tx_tvalid && tx_tready) begin
      for (int i = 0; i < 16; i++) begin
        if (tx_tkeep[i]) building.push_back(tx_tdata[8 * i +: 8]);
      end
      if (tx_tlast) begin
        sent_frame frame;
        frame = new();
        frame.data = building;
        frame.cycle = cycle;
        frames.push_back(frame);
        building.delete();
      end
    end

    if (answer_offered) void'(answers.pop_front());
    if (timer_offered) begin
      void'(timer_events.pop_front());
      timer_events_taken++;
    end
    if (timer_flood && timer_events.size() == 0) begin
      timer_events.push_back(CTX_W'(FLOOD_TIMER_BASE + timer_flood_next));
      timer_flood_next = (timer_flood_next + 1) % FLOOD_TIMER_CONTEXTS;
    end
    if (tick_offered) tick_owed = 0;
    if (!rst_core_n) begin
      answers.delete();
      delayed_answers.delete();
      delayed_due.delete();
      timer_events.delete();
      deadline_of.delete();
      tick_owed = 0;
    end

    // Offer results first, then timer events, then a tick word
    answer_offered = 0;
    timer_offered = 0;
    tick_offered = 0;
    rsp_valid = 1'b1;
    if (answers.size() != 0) begin
      rsp_data = answers[0];
      answer_offered = rsp_ready;
    end else if (timer_events.size() != 0) begin
      rsp_data = {RSP_TIMER_EVENT, 2'b00, timer_events[0], tick_count};
      timer_offered = rsp_ready;
      tick_owed = 0;
    end else if (tick_owed) begin
      rsp_data = {RSP_TICK, 2'b00, CTX_W'(0), tick_count};
      tick_offered = rsp_ready;
    end else begin
      rsp_valid = 1'b0;
      rsp_data = '0;
    end
  end

  // Keep the deadline of each timer arm and move
  function automatic void keep_deadline(req_word_t request);
    if (request.op == REQ_TIMER_ARM || request.op == REQ_TIMER_MOVE) deadline_of[int'(request.ctx)] = request.data[TICK_W-1:0];
  endfunction

  function automatic bit before_tick(logic [TICK_W-1:0] deadline, logic [TICK_W-1:0] tick);
    logic [TICK_W-1:0] distance;
    distance = deadline - tick;
    return !distance[TICK_W-1] && distance != '0;
  endfunction

  // Queue response words
  function automatic logic [31:0] outcome_word(logic [3:0] kind, req_word_t request, logic [CTX_W-1:0] ctx);
    return {kind, request.tag, ctx, request.ctx, 4'b0000};
  endfunction

  // Answer a lookup with a hit on the context that holds its MAC, and an insert as done
  // Timer arms and moves need no answer.
  function automatic void answer_later(req_word_t request);
    logic [31:0] word;
    if (request.op == REQ_LOOKUP) begin
      if (ctx_of_mac.exists(request.mac)) word = outcome_word(RSP_LOOKUP_HIT, request, CTX_W'(ctx_of_mac[request.mac]));
      else word = outcome_word(RSP_LOOKUP_MISS, request, '0);
    end else if (request.op == REQ_INSERT) begin
      word = outcome_word(RSP_INSERT_DONE, request, request.ctx);
    end else begin
      return;
    end
    delayed_answers.push_back(word);
    delayed_due.push_back(cycle + LOOKUP_CYCLES - 1);
  endfunction

  task automatic answer(logic [3:0] kind, req_word_t request, logic [CTX_W-1:0] ctx, string what);
    $display("  cycle %0d: answer %s (tag %0d)", cycle, what, request.tag);
    answers.push_back(outcome_word(kind, request, ctx));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Reset the partition and wait for its sweep
  task automatic reset_partition();
    int waited;
    rst_core_n = 1'b0;
    idle(RESET_CYCLES);
    rst_core_n = 1'b1;
    requests.delete();
    frames.delete();
    building.delete();
    waited = 0;
    while (!cmd_ready) begin
      idle(1);
      waited++;
      if (waited > 1000) begin
        fail("the command channel never became ready after reset");
        return;
      end
    end
    $display("  cycle %0d: partition ready after %0d cycles", cycle, waited);
  endtask

  // Command channel
  task automatic command_word(logic [31:0] word);
    int waited;
    cmd_valid = 1'b1;
    cmd_data = word;
    waited = 0;
    while (!cmd_ready) begin
      idle(1);
      waited++;
      if (waited > ANSWER_CYCLES) begin
        fail($sformatf("command word %08h not taken", word));
        break;
      end
    end
    idle(1);
    cmd_valid = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    command_word({CMD_WRITE, 16'h0000, address});
    command_word(value);
  endtask

  task automatic client_command(logic [1:0] action, logic [47:0] mac, logic [CTX_W-1:0] ctx);
    if (action != CLIENT_STOP) begin
      write_register(REG_CLIENT_MAC_HI, {16'h0000, mac[47:32]});
      write_register(REG_CLIENT_MAC_LO, mac[31:0]);
    end
    write_register(REG_CLIENT_CMD, {action, 20'h00000, ctx});
    if (action == CLIENT_STOP) $display("  cycle %0d: stop client %0d", cycle, ctx);
    else $display("  cycle %0d: start client %0d with MAC %012h", cycle, ctx, mac);
  endtask

  // Request channel
  function automatic bit request_matches(req_word_t request, logic [3:0] op, logic [47:0] mac, logic [11:0] address);
    if (request.op != op) return 0;
    if (op == REQ_READ_DATA) return request.addr == address;
    return request.mac == mac && request.key_type == KEY_PPPOE;
  endfunction

  task automatic await_request(logic [3:0] op, logic [47:0] mac, logic [11:0] address, string what,
                               output req_word_t request, output bit found);
    found = 0;
    for (int waited = 0; waited <= ANSWER_CYCLES && !found; waited++) begin
      foreach (requests[i]) begin
        if (!found && request_matches(requests[i], op, mac, address)) begin
          request = requests[i];
          requests.delete(i);
          found = 1;
        end
      end
      if (!found) idle(1);
    end
    if (!found) fail($sformatf("no %s request", what));
    else if (op != REQ_READ_DATA) $display("  cycle %0d: %s request, ctx %0d, tag %0d", cycle, what, request.ctx, request.tag);
  endtask

  function automatic bit request_seen(logic [3:0] op, logic [47:0] mac);
    foreach (requests[i]) begin
      if (request_matches(requests[i], op, mac, 12'h000)) return 1;
    end
    return 0;
  endfunction

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    req_word_t request;
    bit found;
    command_word({CMD_READ, 16'h0000, address});
    await_request(REQ_READ_DATA, '0, address, $sformatf("read data of word %03h", address), request, found);
    value = found ? request.data : 32'hxxxx_xxxx;
  endtask

  task automatic expect_register(logic [11:0] address, string name, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    else $display("  cycle %0d: %s = %0d", cycle, name, value);
  endtask

  // Transmit stream
  function automatic int frame_index(logic [7:0] code, logic [47:0] destination, logic [47:0] source);
    foreach (frames[i]) begin
      if (frames[i].is_discovery(code, destination, source, CLIENT)) return i;
    end
    return -1;
  endfunction

  task automatic await_frame(logic [7:0] code, logic [47:0] destination, logic [47:0] source, string what);
    int index;
    index = -1;
    for (int waited = 0; waited <= ANSWER_CYCLES && index < 0; waited++) begin
      index = frame_index(code, destination, source);
      if (index < 0) idle(1);
    end
    if (index < 0) fail($sformatf("no %s from %012h with Host-Uniq %0d", what, source, CLIENT));
    else $display("  cycle %0d: %s from %012h with Host-Uniq %0d left in cycle %0d", cycle, what, source, CLIENT,
                  frames[index].cycle);
  endtask

  // Receive stream
  bit rx_first_beat;

  task automatic send_frame(logic [7:0] data [$]);
    int beats;
    int waited;
    while (data.size() < 60) data.push_back(8'h00);
    beats = (data.size() + 15) / 16;
    for (int beat = 0; beat < beats; beat++) begin
      rx_first_beat = beat == 0;
      rx_tdata = '0;
      rx_tkeep = '0;
      for (int i = 0; i < 16 && 16 * beat + i < data.size(); i++) begin
        rx_tdata[8 * i +: 8] = data[16 * beat + i];
        rx_tkeep[i] = 1'b1;
      end
      rx_tlast = beat == beats - 1;
      rx_tvalid = 1'b1;
      waited = 0;
      while (!rx_tready && waited <= ANSWER_CYCLES) begin
        idle(1);
        waited++;
      end
      if (!rx_tready) fail("receive stream not ready");
      idle(1);
    end
    rx_tvalid = 1'b0;
    rx_tlast = 1'b0;
  endtask

  function automatic void put16(ref logic [7:0] data [$], input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put_mac(ref logic [7:0] data [$], input logic [47:0] mac);
    for (int i = 5; i >= 0; i--) data.push_back(mac[8 * i +: 8]);
  endfunction

  // Send a PADO to a client, answer its lookup with a hit on the client and wait for the PADR
  task automatic offer(logic [47:0] client_mac);
    logic [7:0] data [$];
    req_word_t lookup;
    bit found;
    put_mac(data, client_mac);
    put_mac(data, CONCENTRATOR_MAC);
    put16(data, 16'h8863);
    data.push_back(8'h11);
    data.push_back(CODE_PADO);
    put16(data, 16'h0000);
    put16(data, 16'd12);
    put16(data, 16'h0101);
    put16(data, 16'h0000);
    put16(data, 16'h0102);
    put16(data, 16'd4);
    put16(data, 16'h5345);
    put16(data, 16'h4D31);
    $display("  cycle %0d: PADO to %012h", cycle, client_mac);
    send_frame(data);
    await_request(REQ_LOOKUP, client_mac, 12'h000, "lookup", lookup, found);
    if (found) answer(RSP_LOOKUP_HIT, lookup, CLIENT, $sformatf("lookup hit on client %0d", CLIENT));
    await_frame(CODE_PADR, CONCENTRATOR_MAC, client_mac, "PADR");
  endtask

  // Check that a set full for an earlier start, answered after the restart's insert, is ignored
  task automatic late_set_full();
    req_word_t first_insert;
    req_word_t first_delete;
    req_word_t second_insert;
    req_word_t last_delete;
    bit found_first;
    bit found_delete;
    bit found_second;
    bit found;
    logic [31:0] sent;

    phase = "late_set_full";
    $display("phase %s", phase);
    reset_partition();

    // Start, stop and start again back to back
    client_command(CLIENT_START_PPPOE, FIRST_MAC, CLIENT);
    client_command(CLIENT_STOP, '0, CLIENT);
    client_command(CLIENT_START_PPPOE, SECOND_MAC, CLIENT);
    await_request(REQ_INSERT, FIRST_MAC, 12'h000, "first start's insert", first_insert, found_first);
    await_request(REQ_DELETE, FIRST_MAC, 12'h000, "stop's delete", first_delete, found_delete);
    await_request(REQ_INSERT, SECOND_MAC, 12'h000, "second start's insert", second_insert, found_second);
    await_frame(CODE_PADI, BROADCAST_MAC, SECOND_MAC, "PADI");

    // Answer the restart's insert before the first one's set full
    if (found_delete) answer(RSP_DELETE_MISS, first_delete, CLIENT, "delete missed");
    if (found_second) answer(RSP_INSERT_DONE, second_insert, CLIENT, "second insert done");
    idle(SETTLE_CYCLES);
    if (found_first) answer(RSP_INSERT_FULL, first_insert, CLIENT, "first insert set full");
    idle(SETTLE_CYCLES);

    // Check that the client is not failed and runs with the second MAC
    expect_register(REG_CNT_INSERT_FAILED, "INSERT_FAILED", 32'd0);
    offer(SECOND_MAC);
    read_register(REG_CNT_TX_FRAMES, sent);
    if (sent != 32'(frames.size())) fail($sformatf("TX_FRAMES reads %0d, %0d frames left", sent, frames.size()));

    // Check that a stop removes the key that the client holds
    client_command(CLIENT_STOP, '0, CLIENT);
    await_request(REQ_DELETE, SECOND_MAC, 12'h000, "last stop's delete", last_delete, found);
    if (found && last_delete.ctx != CLIENT) fail($sformatf("delete names client %0d", last_delete.ctx));
  endtask

  // Check that a set full answered before the restart fails the client and counts
  task automatic set_full_in_order();
    req_word_t first_insert;
    req_word_t second_insert;
    bit found;

    phase = "set_full_in_order";
    $display("phase %s", phase);
    reset_partition();

    // Fail the first start
    client_command(CLIENT_START_PPPOE, FIRST_MAC, CLIENT);
    await_request(REQ_INSERT, FIRST_MAC, 12'h000, "first start's insert", first_insert, found);
    if (found) answer(RSP_INSERT_FULL, first_insert, CLIENT, "first insert set full");
    idle(SETTLE_CYCLES);
    expect_register(REG_CNT_INSERT_FAILED, "INSERT_FAILED", 32'd1);

    // Stop the failed client, which removes no key
    client_command(CLIENT_STOP, '0, CLIENT);
    idle(SETTLE_CYCLES);
    if (request_seen(REQ_DELETE, FIRST_MAC)) fail("the failed client's stop sent a delete");

    // Start again and run
    client_command(CLIENT_START_PPPOE, SECOND_MAC, CLIENT);
    await_request(REQ_INSERT, SECOND_MAC, 12'h000, "second start's insert", second_insert, found);
    if (found) answer(RSP_INSERT_DONE, second_insert, CLIENT, "second insert done");
    await_frame(CODE_PADI, BROADCAST_MAC, SECOND_MAC, "PADI");
    idle(SETTLE_CYCLES);
    expect_register(REG_CNT_INSERT_FAILED, "INSERT_FAILED", 32'd1);
    offer(SECOND_MAC);
  endtask

  // Header of a PPPoE discovery or session frame from the access concentrator
  function automatic void pppoe_header(ref logic [7:0] data [$], input logic [47:0] client_mac, input logic [7:0] code,
                                       input logic [15:0] session, input int length);
    put_mac(data, client_mac);
    put_mac(data, CONCENTRATOR_MAC);
    put16(data, (code == 8'h00) ? 16'h8864 : 16'h8863);
    data.push_back(8'h11);
    data.push_back(code);
    put16(data, session);
    put16(data, 16'(length));
  endfunction

  // Wait for one more transmitted frame
  task automatic await_next(int sent, string what);
    for (int waited = 0; waited <= ANSWER_CYCLES && frames.size() == sent; waited++) idle(1);
    if (frames.size() == sent) fail($sformatf("no frame sent for %s", what));
  endtask

  // Bring a client to LCP request sent with the bench's answers
  task automatic client_to_lcp(logic [CTX_W-1:0] ctx, logic [47:0] mac, logic [15:0] session);
    logic [7:0] data [$];
    logic [7:0] code;
    int sent;
    ctx_of_mac[mac] = ctx;
    sent = frames.size();
    client_command(CLIENT_START_PPPOE, mac, ctx);
    await_next(sent, $sformatf("the start of client %0d", ctx));
    for (int step = 0; step < 2; step++) begin
      code = (step == 0) ? CODE_PADO : CODE_PADS;
      data.delete();
      pppoe_header(data, mac, code, (code == CODE_PADS) ? session : 16'h0000, 4);
      put16(data, 16'h0101);
      put16(data, 16'h0000);
      sent = frames.size();
      send_frame(data);
      await_next(sent, $sformatf("the frame of code %02h to client %0d", code, ctx));
    end
  endtask

  // Configure-Requests of the given options to 16 clients in LCP request sent, in runs of 1 to 8 to one client,
  // each answered by a Configure-Reject of the rejected option
  // The last option is a Magic-Number, whose last byte the request sets to the client's index.
  task automatic reject_trial(string name, int dut, int depth, real limit, logic [7:0] options [$], logic [7:0] rejected [$],
                              bit figure);
    logic [7:0] data [$];
    logic [7:0] ident;
    logic [47:0] macs [RATE_CLIENTS];
    logic [47:0] expected_mac [$];
    logic [7:0] expected_ident [$];
    int ctx;
    int left;
    int first;
    int rejects;
    bit same;
    real interval;
    sent_frame frame;

    phase = name;
    $display("phase %s", phase);
    chosen = dut;
    auto_answer = 1;
    reset_partition();
    for (int i = 0; i < RATE_CLIENTS; i++) begin
      macs[i] = FIRST_MAC + 48'(i << 8);
      client_to_lcp(CTX_W'(i), macs[i], 16'h0100 + 16'(i));
    end
    idle(SETTLE_CYCLES);
    $display("  cycle %0d: %0d clients in LCP request sent, %0d frames sent", cycle, RATE_CLIENTS, frames.size());

    // Send the requests back to back
    first = frames.size();
    first_beat_cycles.delete();
    left = 0;
    ctx = 0;
    for (int i = 0; i < RATE_FRAMES; i++) begin
      if (left == 0) begin
        ctx = $urandom_range(RATE_CLIENTS - 1);
        left = 1 + $urandom_range(7);
      end
      ident = 8'(i);
      data.delete();
      pppoe_header(data, macs[ctx], 8'h00, 16'h0100 + 16'(ctx), 6 + options.size());
      put16(data, 16'hC021);
      data.push_back(8'h01);
      data.push_back(ident);
      put16(data, 16'(4 + options.size()));
      foreach (options[j]) data.push_back(options[j]);
      data[$] = 8'(ctx);
      send_frame(data);
      expected_mac.push_back(macs[ctx]);
      expected_ident.push_back(ident);
      left--;
    end
    idle(ANSWER_CYCLES);

    // Measure from the first beat of the first frame to that of the last
    interval = real'(first_beat_cycles[$] - first_beat_cycles[0]) / real'(first_beat_cycles.size() - 1);
    $display("  cycle %0d: %0d Configure-Requests of %0d option bytes at %0.3f cycles per frame", cycle, first_beat_cycles.size(),
             options.size(), interval);
    if (figure) $display("FIGURE reject_interval_cycles %0.3f", interval);
    if (first_beat_cycles.size() != RATE_FRAMES) fail($sformatf("%0d first beats seen for %0d frames", first_beat_cycles.size(), RATE_FRAMES));
    if (interval > limit) begin
      fail($sformatf("%0.3f cycles per Configure-Request with %0d option bytes to reject at WINDOW_DEPTH %0d, at most %0.1f", interval,
                     rejected.size(), depth, limit));
    end

    // Check each Configure-Reject in order
    rejects = 0;
    for (int i = first; i < frames.size(); i++) begin
      frame = frames[i];
      same = rejects < RATE_FRAMES && frame.data.size() >= 26 + rejected.size() && frame.field48(0) == CONCENTRATOR_MAC
             && frame.field48(6) == expected_mac[rejects] && frame.field16(20) == 16'hC021 && frame.data[22] == 8'h04
             && frame.data[23] == expected_ident[rejects] && frame.field16(24) == 16'(4 + rejected.size());
      foreach (rejected[j]) if (same && frame.data[26 + j] != rejected[j]) same = 0;
      if (!same) begin
        fail($sformatf("frame %0d after the requests is not the Configure-Reject for request %0d", i - first, rejects));
        break;
      end
      rejects++;
    end
    $display("  cycle %0d: %0d Configure-Rejects", cycle, rejects);
    if (rejects != RATE_FRAMES) fail($sformatf("%0d Configure-Rejects for %0d requests", rejects, RATE_FRAMES));
    auto_answer = 0;
  endtask

  // Configure-Requests of MRU, Authentication-Protocol PAP and Magic-Number at WINDOW_DEPTH 12
  task automatic reject_rate();
    logic [7:0] options [$] = '{8'h01, 8'h04, 8'h05, 8'hD4, 8'h03, 8'h04, 8'hC0, 8'h23, 8'h05, 8'h06, 8'hA5, 8'h5A, 8'h00, 8'h00};
    logic [7:0] rejected [$] = '{8'h03, 8'h04, 8'hC0, 8'h23};
    reject_trial("reject_rate", DEEP_DUT, RATE_DEPTH, RATE_LIMIT, options, rejected, 1);
  endtask

  // Configure-Requests of MRU, a 12-byte Endpoint-Discriminator, a 16-byte Callback and Magic-Number, 64 bytes in all
  task automatic reject_long_rate(string name, int dut, int depth, real limit);
    logic [7:0] rejected [$] = '{8'h13, 8'h0C, 8'h01, 8'h45, 8'h4E, 8'h44, 8'h50, 8'h4F, 8'h49, 8'h4E, 8'h54, 8'h31,
                                 8'h0D, 8'h10, 8'h01, 8'h2B, 8'h34, 8'h34, 8'h32, 8'h30, 8'h37, 8'h39, 8'h34, 8'h36, 8'h30, 8'h30, 8'h30, 8'h31};
    logic [7:0] magic [$] = '{8'h05, 8'h06, 8'hA5, 8'h5A, 8'h00, 8'h00};
    logic [7:0] options [$];
    options = '{8'h01, 8'h04, 8'h05, 8'hD4};
    foreach (rejected[i]) options.push_back(rejected[i]);
    foreach (magic[i]) options.push_back(magic[i]);
    reject_trial(name, dut, depth, limit, options, rejected, 0);
  endtask

  // Bytes of the AC-Cookie and Relay-Session-Id of each PADO
  function automatic logic [7:0] cookie_byte(int pado, int index);
    return 8'(pado * 5 + index * 29 + 8'h3C);
  endfunction

  function automatic logic [7:0] relay_byte(int pado, int index);
    return 8'(pado * 11 + index * 17 + 8'hA1);
  endfunction

  // Minimum-size PADOs with Service-Name, Host-Uniq, an 8-byte AC-Cookie and a 12-byte Relay-Session-Id (58 bytes
  // sent as 64) to 16 clients in PADI sent, in runs of 1 to 8 to one client
  // The first PADO to a client is answered by a PADR that returns its AC-Cookie and Relay-Session-Id, and the
  // client ignores the later ones.
  task automatic pado_rate(string name, int dut, int depth, real limit);
    logic [7:0] data [$];
    logic [47:0] macs [RATE_CLIENTS];
    int first_pado [RATE_CLIENTS];
    bit answered [RATE_CLIENTS];
    int ctx;
    int left;
    int first;
    int sent;
    int offered;
    int padrs;
    int cookie;
    int relay;
    bit same;
    real interval;
    sent_frame frame;

    phase = name;
    $display("phase %s", phase);
    chosen = dut;
    auto_answer = 1;
    reset_partition();
    for (int i = 0; i < RATE_CLIENTS; i++) begin
      macs[i] = FIRST_MAC + 48'(i << 8);
      ctx_of_mac[macs[i]] = i;
      first_pado[i] = -1;
      answered[i] = 0;
      sent = frames.size();
      client_command(CLIENT_START_PPPOE, macs[i], CTX_W'(i));
      await_next(sent, $sformatf("the start of client %0d", i));
    end
    idle(SETTLE_CYCLES);
    $display("  cycle %0d: %0d clients in PADI sent, %0d frames sent", cycle, RATE_CLIENTS, frames.size());

    // Send the PADOs back to back
    first = frames.size();
    first_beat_cycles.delete();
    left = 0;
    ctx = 0;
    for (int i = 0; i < RATE_FRAMES; i++) begin
      if (left == 0) begin
        ctx = $urandom_range(RATE_CLIENTS - 1);
        left = 1 + $urandom_range(7);
      end
      if (first_pado[ctx] < 0) first_pado[ctx] = i;
      data.delete();
      pppoe_header(data, macs[ctx], CODE_PADO, 16'h0000, 38);
      put16(data, 16'h0101);
      put16(data, 16'h0000);
      put16(data, 16'h0103);
      put16(data, 16'd2);
      put16(data, 16'(ctx));
      put16(data, 16'h0104);
      put16(data, 16'd8);
      for (int j = 0; j < 8; j++) data.push_back(cookie_byte(i, j));
      put16(data, 16'h0110);
      put16(data, 16'd12);
      for (int j = 0; j < 12; j++) data.push_back(relay_byte(i, j));
      while (data.size() < 64) data.push_back(8'h00);
      send_frame(data);
      left--;
    end
    idle(ANSWER_CYCLES);

    // Measure from the first beat of the first frame to that of the last
    interval = real'(first_beat_cycles[$] - first_beat_cycles[0]) / real'(first_beat_cycles.size() - 1);
    $display("  cycle %0d: %0d PADOs at %0.3f cycles per frame", cycle, first_beat_cycles.size(), interval);
    if (first_beat_cycles.size() != RATE_FRAMES) fail($sformatf("%0d first beats seen for %0d frames", first_beat_cycles.size(), RATE_FRAMES));
    if (interval > limit) begin
      fail($sformatf("%0.3f cycles per PADO with an 8-byte AC-Cookie and a 12-byte Relay-Session-Id at WINDOW_DEPTH %0d, at most %0.1f",
                     interval, depth, limit));
    end

    // Check one PADR for each client offered, returning the tags of its first PADO
    padrs = 0;
    for (int i = first; i < frames.size(); i++) begin
      frame = frames[i];
      ctx = -1;
      foreach (macs[j]) if (frame.data.size() >= 20 && frame.field48(6) == macs[j]) ctx = j;
      same = ctx >= 0 && frame.data[15] == CODE_PADR && frame.field48(0) == CONCENTRATOR_MAC && !answered[ctx];
      cookie = frame.tag_offset(16'h0104);
      relay = frame.tag_offset(16'h0110);
      same = same && cookie >= 0 && relay >= 0 && frame.field16(cookie + 2) == 16'd8 && frame.field16(relay + 2) == 16'd12
             && relay + 16 <= frame.data.size();
      for (int j = 0; j < 8 && same; j++) if (frame.data[cookie + 4 + j] != cookie_byte(first_pado[ctx], j)) same = 0;
      for (int j = 0; j < 12 && same; j++) if (frame.data[relay + 4 + j] != relay_byte(first_pado[ctx], j)) same = 0;
      if (!same) begin
        fail($sformatf("frame %0d after the PADOs is not the one PADR of a client returning its first PADO's tags", i - first));
        break;
      end
      answered[ctx] = 1;
      padrs++;
    end
    offered = 0;
    foreach (first_pado[i]) if (first_pado[i] >= 0) offered++;
    $display("  cycle %0d: %0d PADRs for %0d clients offered", cycle, padrs, offered);
    if (padrs != offered) fail($sformatf("%0d PADRs for %0d clients offered", padrs, offered));
    auto_answer = 0;
  endtask

  // Client commands among timer events
  // A waiting command is taken before a second timer event issues ahead of it. Ahead of it wait at most the frame
  // on the wire, the two build requests of the transmit queue and that one timer event, each a DISCOVER of 22 beats,
  // and then the command's own issue and write-back.
  localparam int TURN_CLIENTS = 20;
  localparam int TURN_OTHERS = 12;
  localparam int TURN_FRAME_BEATS = 22;
  localparam int TURN_FRAMES_AHEAD = 4;
  localparam int TURN_PIPELINE_CYCLES = 12;
  localparam int TURN_WAIT_LIMIT = TURN_FRAMES_AHEAD * TURN_FRAME_BEATS + TURN_PIPELINE_CYCLES;
  localparam int TURN_WAIT_CAP = 2000;
  int turn_longest;
  int turn_longest_events;
  string turn_longest_command;
  int turn_late;

  // Write a client command and time it from its data word to the next word the channel takes
  // A command that the partition has not taken by the cap ends the phase, since the channel is still held.
  task automatic timed_command(logic [1:0] action, logic [47:0] mac, logic [CTX_W-1:0] ctx, output bit held);
    int waited;
    int events;
    if (action != CLIENT_STOP) begin
      write_register(REG_CLIENT_MAC_HI, {16'h0000, mac[47:32]});
      write_register(REG_CLIENT_MAC_LO, mac[31:0]);
    end
    command_word({CMD_WRITE, 16'h0000, REG_CLIENT_CMD});
    events = timer_events_taken;
    command_word({action, 20'h00000, ctx});
    waited = 1;
    while (!cmd_ready && waited < TURN_WAIT_CAP) begin
      idle(1);
      waited++;
    end
    events = timer_events_taken - events;
    if (waited > turn_longest) begin
      turn_longest = waited;
      turn_longest_events = events;
      turn_longest_command = $sformatf("%s of client %0d", (action == CLIENT_STOP) ? string'("stop") : string'("start"), ctx);
    end
    if (waited > TURN_WAIT_LIMIT) turn_late++;
    held = waited >= TURN_WAIT_CAP;
    if (held) fail($sformatf("the partition took no word for %0d cycles after a client command", TURN_WAIT_CAP));
  endtask

  // Unanswered DHCP clients retrying every tick (RETRY interval 0) in ticks of 50 to 150 cycles, so that their
  // timer events keep waiting for rsp_ready, with starts and stops of other clients and restarts of the failed ones
  task automatic command_turn();
    logic [47:0] mac;
    bit held;
    phase = "command_turn";
    $display("phase %s", phase);
    chosen = DEFAULT_DUT;
    auto_answer = 1;
    reset_partition();
    turn_longest = 0;
    turn_longest_events = 0;
    timer_events_taken = 0;
    tick_low = 50;
    tick_high = 150;
    next_tick = cycle + tick_low;
    timers_on = 1;
    write_register(REG_RETRY, 32'h0000_0700);

    // Start the unanswered clients
    held = 0;
    turn_late = 0;
    for (int i = 0; i < TURN_CLIENTS && !held; i++) timed_command(CLIENT_START_DHCP, SECOND_MAC + 48'(i << 8), CTX_W'(i), held);
    $display("  cycle %0d: %0d DHCP clients started, %0d timer events taken", cycle, TURN_CLIENTS, timer_events_taken);

    // Start and stop the others back to back, restarting an unanswered client after each
    for (int i = 0; i < TURN_OTHERS && !held; i++) begin
      mac = FIRST_MAC + 48'((200 + i) << 8);
      timed_command(CLIENT_START_PPPOE, mac, CTX_W'(200 + i), held);
      if (!held) timed_command(CLIENT_STOP, '0, CTX_W'(200 + i), held);
      if (!held) timed_command(CLIENT_START_DHCP, SECOND_MAC + 48'((i % TURN_CLIENTS) << 8), CTX_W'(i % TURN_CLIENTS), held);
    end
    $display("  cycle %0d: longest command wait %0d cycles (%s) with %0d timer events taken meanwhile, at most %0d; %0d timer events taken, %0d frames sent",
             cycle, turn_longest, turn_longest_command, turn_longest_events, TURN_WAIT_LIMIT, timer_events_taken, frames.size());
    if (turn_late > 0) begin
      fail($sformatf("%0d client commands waited longer than %0d cycles, the %s %0d cycles with %0d timer events taken meanwhile (%0d frames of %0d beats ahead: the one on the wire, two build requests and one timer event, and %0d cycles of issue and write-back)",
                     turn_late, TURN_WAIT_LIMIT, turn_longest_command, turn_longest, turn_longest_events, TURN_FRAMES_AHEAD, TURN_FRAME_BEATS,
                     TURN_PIPELINE_CYCLES));
    end
    if (!held && timer_events_taken < 2 * TURN_CLIENTS) fail($sformatf("construction: only %0d timer events taken", timer_events_taken));
    timers_on = 0;
    timer_events.delete();
    deadline_of.delete();
    auto_answer = 0;
  endtask

  // Client commands among frames at line rate and timer events
  // The commands and the frames go to contexts of bank 0, so a frame's write-back can block a command in the cycle
  // that the reserved entry comes free, and the timer events go to unarmed contexts of bank 1, which that write-back
  // does not block. The frames are PADS of session 0 to clients in PADI sent, 4 beats each, which send nothing.
  localparam int FLOOD_CLIENTS = 8;
  localparam int FLOOD_PAIRS = 24;
  localparam int FLOOD_COMMAND_BASE = 200;
  localparam real FLOOD_FRAME_LIMIT = 6.0;
  bit flood_done;
  int flood_frames;

  // Send PADS to the started clients back to back until told to stop
  task automatic pads_flood(logic [47:0] macs [FLOOD_CLIENTS]);
    logic [7:0] data [$];
    int ctx;
    flood_frames = 0;
    while (!flood_done) begin
      ctx = $urandom_range(FLOOD_CLIENTS - 1);
      data.delete();
      pppoe_header(data, macs[ctx], CODE_PADS, 16'h0000, 4);
      put16(data, 16'h0101);
      put16(data, 16'h0000);
      while (data.size() < 64) data.push_back(8'h00);
      send_frame(data);
      flood_frames++;
    end
  endtask

  task automatic command_turn_frames();
    logic [47:0] macs [FLOOD_CLIENTS];
    logic [47:0] mac;
    longint start;
    int sent;
    int events;
    bit held;
    real interval;

    phase = "command_turn_frames";
    $display("phase %s", phase);
    chosen = DEFAULT_DUT;
    auto_answer = 1;
    reset_partition();
    turn_longest = 0;
    turn_longest_events = 0;
    turn_longest_command = "none";
    turn_late = 0;

    // Start the clients that receive the frames
    for (int i = 0; i < FLOOD_CLIENTS; i++) begin
      macs[i] = FIRST_MAC + 48'(i << 8);
      ctx_of_mac[macs[i]] = i;
      sent = frames.size();
      client_command(CLIENT_START_PPPOE, macs[i], CTX_W'(i));
      await_next(sent, $sformatf("the start of client %0d", i));
    end
    idle(SETTLE_CYCLES);

    // Offer timer events throughout and send frames at line rate
    timer_flood_next = 0;
    timer_events_taken = 0;
    first_beat_cycles.delete();
    flood_done = 0;
    timer_flood = 1;
    start = cycle;
    $display("  cycle %0d: timer events of bank 1 and PADS to %0d clients of bank 0 at line rate", cycle, FLOOD_CLIENTS);
    fork
      pads_flood(macs);
      begin
        idle(SETTLE_CYCLES);

        // Start and stop other clients of bank 0 back to back
        held = 0;
        for (int i = 0; i < FLOOD_PAIRS && !held; i++) begin
          mac = SECOND_MAC + 48'(i << 8);
          timed_command(CLIENT_START_PPPOE, mac, CTX_W'(FLOOD_COMMAND_BASE + i), held);
          if (!held) timed_command(CLIENT_STOP, '0, CTX_W'(FLOOD_COMMAND_BASE + i), held);
        end
        flood_done = 1;
      end
    join
    timer_flood = 0;
    events = timer_events_taken;
    interval = (first_beat_cycles.size() > 1)
               ? real'(first_beat_cycles[$] - first_beat_cycles[0]) / real'(first_beat_cycles.size() - 1) : 0.0;
    $display("  cycle %0d: longest command wait %0d cycles (%s) with %0d timer events taken meanwhile, at most %0d",
             cycle, turn_longest, turn_longest_command, turn_longest_events, TURN_WAIT_LIMIT);
    $display("  cycle %0d: %0d PADS at %0.3f cycles per frame and %0d timer events taken in %0d cycles", cycle, flood_frames,
             interval, events, cycle - start);
    if (turn_late > 0) begin
      fail($sformatf("%0d client commands waited longer than %0d cycles among frames at line rate and timer events, the %s %0d cycles with %0d timer events taken meanwhile",
                     turn_late, TURN_WAIT_LIMIT, turn_longest_command, turn_longest, turn_longest_events));
    end

    // Check that frames and timer events kept coming
    if (interval > FLOOD_FRAME_LIMIT) fail($sformatf("construction: PADS taken at %0.3f cycles per frame, at most %0.1f", interval, FLOOD_FRAME_LIMIT));
    if (events < FLOOD_PAIRS) fail($sformatf("construction: only %0d timer events taken", events));
    idle(SETTLE_CYCLES);
    timer_events.delete();
    auto_answer = 0;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    chosen = DEFAULT_DUT;
    auto_answer = 0;
    timers_on = 0;
    tick_count = '0;
    tick_owed = 0;
    timer_offered = 0;
    tick_offered = 0;
    timer_events_taken = 0;
    timer_flood = 0;
    timer_flood_next = 0;
    rx_first_beat = 0;
    phase = "reset";
    rst_core_n = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    rx_tuser = 1'b0;
    rx_tvalid = 1'b0;
    tx_tready = 1'b1;
    req_ready = 1'b1;
    rsp_valid = 1'b0;
    rsp_data = '0;
    answer_offered = 0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    @(negedge clk);

    late_set_full();
    set_full_in_order();
    reject_rate();
    reject_long_rate("reject_long_rate", DEEP_DUT, RATE_DEPTH, RATE_LIMIT);
    pado_rate("pado_rate", DEEP_DUT, RATE_DEPTH, RATE_LIMIT);
    reject_long_rate("reject_long_rate_depth4", SHALLOW_DUT, SHALLOW_DEPTH, SHALLOW_RATE_LIMIT);
    pado_rate("pado_rate_depth4", SHALLOW_DUT, SHALLOW_DEPTH, SHALLOW_RATE_LIMIT);
    command_turn();
    command_turn_frames();

    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
