// Lookup table unit testbench

module lookup_table_tb;

  import sem_pkg::*;
  import sem_model_pkg::*;

  localparam logic [1:0] OP_LOOKUP = REQ_LOOKUP[1:0];
  localparam logic [1:0] OP_INSERT = REQ_INSERT[1:0];
  localparam logic [1:0] OP_DELETE = REQ_DELETE[1:0];
  localparam int ROUND_TRIP = 3;
  localparam int ONE_MOVE_TRIP = 9;
  localparam int TWO_MOVE_TRIP = 15;
  localparam int REFUSED_TRIP = 13;
  localparam int LONGEST_WAIT = 15;

  typedef struct {
    logic [1:0]  op;
    logic [1:0]  port;
    logic [1:0]  key_type;
    logic [47:0] mac;
    logic [9:0]  ctx;
    int          gap;
  } request_t;

  typedef struct {
    bit          valid;
    logic [31:0] word;
    longint      due;
  } expected_t;

  typedef struct {
    logic [1:0]  port;
    logic [1:0]  key_type;
    logic [47:0] mac;
  } key_t;

  logic clk;
  logic rst_n;
  longint cycle;

  logic             ingress_valid;
  logic [1:0]       ingress_port;
  logic [1:0]       ingress_op;
  logic [3:0]       ingress_tag;
  logic [1:0]       ingress_key_type;
  logic [9:0]       ingress_ctx;
  logic [23:0]      ingress_signature;
  logic [3:0][10:0] ingress_sets;
  logic             ingress_take;
  logic [3:0]       result_valid;
  logic [31:0]      result_data;
  logic             sweep_done;
  logic [31:0]      lookup_count;
  logic [31:0]      insert_count;
  logic [31:0]      insert_full_count;
  logic [31:0]      delete_count;

  lookup_table dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .sweep_done(sweep_done),
    .lookup_count(lookup_count),
    .insert_count(insert_count),
    .insert_full_count(insert_full_count),
    .delete_count(delete_count)
  );

  lookup_model model;
  expected_t expected [4][16];
  int outstanding;
  request_t pending [$];
  key_t present [$];
  key_t by_entry [logic [27:0]];
  int errors;
  bit keep_going;
  int taken;
  int results;
  int one_moves;
  int two_moves;
  int refusals;
  int waited_lookups;
  bit waited;
  int wait_cycles_now;
  int longest_wait;
  int race_lookups;
  int lookups_during_move;
  int moving_key_hits;
  logic [3:0] last_state;
  logic [47:0] current_mac;
  int gap_left;
  bit ingress_new;
  bit arrived_in_move;
  longint last_take_cycle;
  logic [1:0] last_take_op;
  logic [51:0] last_take_key;
  int present_results;
  int present_other_ctx;
  int present_after_lookup;
  int present_in_move;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20 && !keep_going) begin
      $display("LOOKUP TABLE TB FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic logic [38:0] memory_word(int way, logic [10:0] set);
    case (way)
      0: return dut.u_way0.u_macro.memory[set];
      1: return dut.u_way1.u_macro.memory[set];
      2: return dut.u_way2.u_macro.memory[set];
      default: return dut.u_way3.u_macro.memory[set];
    endcase
  endfunction

  // Read the index stored for a key in the lowest way that holds it
  function automatic bit stored_ctx(request_t request, output logic [9:0] ctx);
    lookup_entry_t entry;
    logic [23:0] signature;
    signature = key_signature(request.port, request.key_type, request.mac);
    for (int way = 0; way < 4; way++) begin
      entry = memory_word(way, way_set(way, request.mac[10:0], signature));
      if (entry.valid && entry.port == request.port && entry.key_type == request.key_type && entry.signature == signature) begin
        ctx = entry.ctx;
        return 1;
      end
    end
    ctx = '0;
    return 0;
  endfunction

  // Apply a taken request to the model and expect its result
  function automatic void expect_result(request_t request, logic [3:0] tag, bit in_move, bit after_lookup);
    logic [3:0] kind;
    logic [9:0] ctx;
    logic [9:0] memory_ctx;
    int once;
    int twice;
    int trip;
    once = model.moved_once;
    twice = model.moved_twice;
    trip = ROUND_TRIP;
    ctx = request.ctx;
    case (request.op)
      OP_INSERT: begin
        kind = model.insert(request.port, request.key_type, request.mac, request.ctx, ctx);
        if (model.moved_once != once) trip = ONE_MOVE_TRIP;
        if (model.moved_twice != twice) trip = TWO_MOVE_TRIP;
        if (kind == RSP_INSERT_FULL) trip = REFUSED_TRIP;
        if (kind == RSP_INSERT_PRESENT) begin
          present_results++;
          if (ctx != request.ctx) present_other_ctx++;
          if (after_lookup) present_after_lookup++;
          if (in_move) present_in_move++;
          if (!stored_ctx(request, memory_ctx) || memory_ctx != ctx) begin
            fail($sformatf("port %0d key %012x: model stores index %0d, the table %0d", request.port, request.mac, ctx, memory_ctx));
          end
        end
        if (kind == RSP_INSERT_DONE) begin
          present.push_back('{request.port, request.key_type, request.mac});
          by_entry[{request.port, request.key_type, key_signature(request.port, request.key_type, request.mac)}]
            = '{request.port, request.key_type, request.mac};
        end
      end
      OP_DELETE: begin
        if (model.find_way(request.port, request.key_type, request.mac) >= 0
            && model_ctx('{request.port, request.key_type, request.mac}) != request.ctx) begin
          kind = RSP_DELETE_MISS;
        end else begin
          kind = model.remove(request.port, request.key_type, request.mac);
        end
      end
      default: begin
        kind = model.lookup(request.port, request.key_type, request.mac, ctx) ? RSP_LOOKUP_HIT : RSP_LOOKUP_MISS;
      end
    endcase
    if (expected[request.port][tag].valid) fail($sformatf("tag %0d of port %0d reused", tag, request.port));
    expected[request.port][tag] = '{1'b1, {kind, tag, ctx, request.ctx, 4'b0}, cycle + trip};
    outstanding++;
  endfunction

  function automatic int free_tag(logic [1:0] port);
    for (int tag = 0; tag < 16; tag++) begin
      if (!expected[port][tag].valid) return tag;
    end
    return -1;
  endfunction

  // Ingress register, as the arbiter drives it
  always @(posedge clk) begin
    int tag;
    request_t request;
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      gap_left = 0;
    end else begin
      // Note whether the word arrived during a move and whether a lookup of its key went just ahead
      if (ingress_valid && ingress_new) begin
        arrived_in_move = (dut.move_state != MOVE_IDLE);
        ingress_new = 0;
      end
      if (ingress_valid && ingress_take) begin
        request = '{ingress_op, ingress_port, ingress_key_type, current_mac, ingress_ctx, 0};
        expect_result(request, ingress_tag, arrived_in_move, last_take_cycle == cycle - 1 && last_take_op == OP_LOOKUP
                      && last_take_key == {ingress_port, ingress_key_type, current_mac});
        last_take_cycle = cycle;
        last_take_op = ingress_op;
        last_take_key = {ingress_port, ingress_key_type, current_mac};
        taken++;
        if (dut.move_state != MOVE_IDLE) fail("ingress taken during a move");
      end
      if (ingress_valid && !ingress_take && !dut.read_valid && !dut.data_valid && dut.write_way == 4'b0000
          && dut.move_state == MOVE_IDLE && sweep_done) begin
        fail("ingress word held by an idle table");
      end
      if (ingress_valid && !ingress_take) begin
        if (ingress_op == OP_LOOKUP && dut.move_state != MOVE_IDLE && !waited) waited_lookups++;
        waited = waited || (dut.move_state != MOVE_IDLE);
        wait_cycles_now++;
      end else begin
        waited = 1'b0;
        wait_cycles_now = 0;
      end
      if (wait_cycles_now > longest_wait) longest_wait = wait_cycles_now;
      if (wait_cycles_now > LONGEST_WAIT) fail($sformatf("ingress word waited %0d cycles", wait_cycles_now));
      if (!ingress_valid || ingress_take) begin
        ingress_valid <= 1'b0;
        if (gap_left > 0) begin
          gap_left--;
        end else if (pending.size() > 0) begin
          tag = free_tag(pending[0].port);
          if (tag >= 0) begin
            request = pending.pop_front();
            drive(request, tag[3:0]);
            gap_left = request.gap;
          end
        end
      end
    end
  end

  task automatic drive(request_t request, logic [3:0] tag);
    logic [23:0] signature;
    signature = key_signature(request.port, request.key_type, request.mac);
    ingress_valid <= 1'b1;
    ingress_new = 1;
    ingress_op <= request.op;
    ingress_port <= request.port;
    ingress_tag <= tag;
    ingress_key_type <= request.key_type;
    ingress_ctx <= request.ctx;
    ingress_signature <= signature;
    current_mac <= request.mac;
    for (int way = 0; way < 4; way++) ingress_sets[way] <= way_set(way, request.mac[10:0], signature);
  endtask

  // Check every result against the model, on time
  always @(posedge clk) begin
    logic [1:0] port;
    logic [3:0] tag;
    if (rst_n) begin
      if ($countones(result_valid) > 1) fail("two results in one cycle");
      for (int index = 0; index < 4; index++) begin
        if (result_valid[index]) begin
          port = index[1:0];
          tag = result_data[27:24];
          results++;
          if (!expected[port][tag].valid) begin
            fail($sformatf("unexpected result %08x on port %0d", result_data, port));
          end else begin
            if (result_data[31:28] == RSP_INSERT_PRESENT && expected[port][tag].word[31:28] == RSP_INSERT_PRESENT
                && result_data[23:14] != expected[port][tag].word[23:14]) begin
              fail($sformatf("port %0d tag %0d: insert of a present key returns ctx %0d, stored index %0d", port, tag,
                             result_data[23:14], expected[port][tag].word[23:14]));
            end else if (result_data != expected[port][tag].word) begin
              fail($sformatf("port %0d tag %0d result %08x, model %08x", port, tag, result_data, expected[port][tag].word));
            end
            if (cycle != expected[port][tag].due) begin
              fail($sformatf("port %0d tag %0d result %0d cycles late", port, tag, cycle - expected[port][tag].due));
            end
            expected[port][tag].valid = 1'b0;
            outstanding--;
          end
        end
      end
    end
  end

  // Count moves by state and check that no write falls between the move's first read and its pick
  always @(posedge clk) begin
    if (!rst_n) begin
      last_state <= MOVE_IDLE;
    end else begin
      last_state <= dut.move_state;
      if (dut.move_state == MOVE_COPY_FAR && last_state != MOVE_COPY_FAR) two_moves++;
      if (dut.move_state == MOVE_COPY && last_state == MOVE_PICK) one_moves++;
      if (dut.move_state == MOVE_IDLE && last_state == MOVE_PICK_FAR) refusals++;
      if (dut.move_state inside {MOVE_FIRST, MOVE_FIRST_DATA, MOVE_PICK, MOVE_FAR, MOVE_FAR_DATA, MOVE_PICK_FAR}
          && dut.write_way != 4'b0000) begin
        fail("write while a move reads");
      end
    end
  end

  // Check that a valid entry is overwritten by another only while a copy of it exists elsewhere
  always @(posedge clk) begin
    lookup_entry_t old_entry;
    lookup_entry_t new_entry;
    lookup_entry_t other_entry;
    logic [10:0] set;
    bit copied;
    if (rst_n && !dut.sweep_active) begin
      for (int way = 0; way < 4; way++) begin
        if (dut.way_write[way]) begin
          set = dut.way_address[way];
          old_entry = memory_word(way, set);
          new_entry = dut.write_entry;
          if (old_entry.valid && new_entry.valid) begin
            copied = 1'b0;
            for (int other = 0; other < 4; other++) begin
              if (other != way) begin
                other_entry = memory_word(other, other_way_set(way, set, old_entry.signature, other));
                if (other_entry == old_entry) copied = 1'b1;
              end
            end
            if (!copied) fail($sformatf("way %0d set %03x overwritten before its entry was copied", way, set));
          end
        end
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every request has its result
  task automatic drain();
    int limit;
    limit = 0;
    while ((pending.size() > 0 || outstanding > 0 || ingress_valid || dut.move_state != MOVE_IDLE) && limit < 100000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 100000) fail($sformatf("drain timed out with %0d outstanding", outstanding));
    wait_cycles(4);
  endtask

  // Compare all 8,192 places with the model, which keeps the rest of a deleted entry
  task automatic compare_table(string when);
    int mismatches;
    mismatches = 0;
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 2048; set++) begin
        if (memory_word(way, set[10:0]) != model.way_entry[way][set]
            && (memory_word(way, set[10:0]) & 39'h40_0000_0000 | model.way_entry[way][set] & 39'h40_0000_0000) != '0) begin
          if (mismatches < 4) fail($sformatf("%s: way %0d set %03x %010x, model %010x", when, way, set,
                                             memory_word(way, set[10:0]), model.way_entry[way][set]));
          mismatches++;
        end
      end
    end
    if (mismatches > 0) fail($sformatf("%s: %0d places differ from the model", when, mismatches));
  endtask

  task automatic check_counters(string when);
    if (lookup_count != model.lookups) fail($sformatf("%s: lookups %0d, model %0d", when, lookup_count, model.lookups));
    if (insert_count != model.inserts) fail($sformatf("%s: inserts %0d, model %0d", when, insert_count, model.inserts));
    if (insert_full_count != model.insert_full) fail($sformatf("%s: full %0d, model %0d", when, insert_full_count, model.insert_full));
    if (delete_count != model.deletes) fail($sformatf("%s: deletes %0d, model %0d", when, delete_count, model.deletes));
    if (one_moves != model.moved_once || two_moves != model.moved_twice) begin
      fail($sformatf("%s: moves %0d and %0d, model %0d and %0d", when, one_moves, two_moves, model.moved_once, model.moved_twice));
    end
    $display("%s: %0d requests, inserts %0d, refused %0d, deletes %0d, lookups %0d, one move %0d, two moves %0d, %0d errors",
             when, taken, insert_count, insert_full_count, delete_count, lookup_count, one_moves, two_moves, errors);
  endtask

  function automatic request_t make(logic [1:0] op, key_t key, int gap);
    return '{op, key.port, key.key_type, key.mac, 10'($urandom()), gap};
  endfunction

  function automatic key_t random_key();
    key_t key;
    key.port = 2'($urandom());
    key.key_type = $urandom_range(1) ? KEY_DHCP : KEY_PPPOE;
    key.mac = {16'($urandom()), 32'($urandom())};
    return key;
  endfunction

  function automatic int random_gap();
    int pick;
    pick = $urandom_range(99);
    if (pick < 50) return 0;
    if (pick < 75) return $urandom_range(1, 3);
    return $urandom_range(4, 16);
  endfunction

  // Find the key of an entry among the keys inserted so far
  function automatic bit key_of(lookup_entry_t entry, output key_t key);
    if (!entry.valid || !by_entry.exists({entry.port, entry.key_type, entry.signature})) return 0;
    key = by_entry[{entry.port, entry.key_type, entry.signature}];
    return 1;
  endfunction

  // Queue an insert, then requests for the entries it may move and for itself
  task automatic insert_with_races(key_t key);
    lookup_entry_t occupant;
    logic [23:0] signature;
    logic [10:0] set;
    key_t other;
    pending.push_back(make(OP_INSERT, key, random_gap() % 3));
    signature = key_signature(key.port, key.key_type, key.mac);
    for (int way = 0; way < 4; way++) begin
      set = way_set(way, key.mac[10:0], signature);
      occupant = model.way_entry[way][set];
      if ($urandom_range(3) == 0 && key_of(occupant, other)) begin
        race_lookups++;
        if ($urandom_range(9) == 0) pending.push_back(request_of(OP_DELETE, other, model_ctx(other), random_gap()));
        else pending.push_back(make(OP_LOOKUP, other, random_gap()));
      end
      occupant = model.way_entry[0][other_way_set(way, set, occupant.signature, 0)];
      if (way > 0 && $urandom_range(5) == 0 && key_of(occupant, other)) begin
        race_lookups++;
        pending.push_back(make(OP_LOOKUP, other, random_gap()));
      end
    end
    if ($urandom_range(1) == 0) pending.push_back(make(OP_LOOKUP, key, random_gap()));
  endtask

  // Random traffic: inserts with races, lookups and deletes of present keys, misses
  task automatic traffic(int count, int insert_share, int delete_share);
    int pick;
    int index;
    for (int step = 0; step < count; step++) begin
      while (pending.size() > 16) @(posedge clk);
      pick = $urandom_range(99);
      if (pick < insert_share) begin
        insert_with_races(random_key());
      end else if (pick < insert_share + delete_share && present.size() > 0) begin
        index = $urandom_range(present.size() - 1);
        pending.push_back(request_of(OP_DELETE, present[index], model_ctx(present[index]), random_gap()));
        present.delete(index);
      end else if (pick < 90 && present.size() > 0) begin
        index = $urandom_range(present.size() - 1);
        pending.push_back(make(($urandom_range(19) == 0) ? OP_INSERT : OP_LOOKUP, present[index], random_gap()));
      end else begin
        pending.push_back(make(OP_LOOKUP, random_key(), random_gap()));
      end
      if (step % 5000 == 4999) $display("  %0d of %0d requests queued, %0d keys, %0d errors", step + 1, count, present.size(), errors);
    end
  endtask

  // Twins: a signature change repeated every six bits moves no place, so a twin shares all four
  function automatic key_t twin(key_t key, int index);
    logic [23:0] pattern;
    pattern = '0;
    for (int position = 0; position < 6; position++) if (index[position]) pattern |= 24'h041041 << position;
    key.mac = key.mac ^ (48'(pattern) << 11) ^ 48'(way_set(0, 11'h0, pattern));
    return key;
  endfunction

  function automatic logic [10:0] place(key_t key, int way);
    return model.set_of(way, key.port, key.key_type, key.mac);
  endfunction

  function automatic bit place_free(key_t key, int way);
    return !model.way_entry[way][place(key, way)].valid;
  endfunction

  // Random PPPoE key of a port with four free places
  function automatic key_t free_key(logic [1:0] port);
    key_t key;
    bit usable;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = '{port, KEY_PPPOE, {16'($urandom()), 32'($urandom())}};
      usable = 1;
      for (int way = 0; way < 4; way++) if (!place_free(key, way)) usable = 0;
      if (usable) return key;
    end
    fail("no key with four free places");
    return key;
  endfunction

  // Random PPPoE key of a port whose place in one way is a given set
  function automatic key_t key_at(logic [1:0] port, int way, logic [10:0] set);
    key_t key;
    key = '{port, KEY_PPPOE, {16'($urandom()), 32'($urandom())}};
    key.mac[10:0] = set ^ way_set(way, 11'h0, key_signature(port, KEY_PPPOE, key.mac));
    return key;
  endfunction

  // Index stored for a key in the model, and another index for a new request
  function automatic logic [9:0] model_ctx(key_t key);
    int way;
    way = model.find_way(key.port, key.key_type, key.mac);
    if (way < 0) return '0;
    return model.way_entry[way][place(key, way)].ctx;
  endfunction

  function automatic logic [9:0] other_ctx(key_t key);
    return model_ctx(key) ^ 10'($urandom_range(1, 1023));
  endfunction

  function automatic request_t request_of(logic [1:0] op, key_t key, logic [9:0] ctx, int gap);
    return '{op, key.port, key.key_type, key.mac, ctx, gap};
  endfunction

  // Insert a key and check the way it went to
  task automatic place_key(key_t key, int way);
    pending.push_back(request_of(OP_INSERT, key, 10'($urandom()), 0));
    drain();
    if (model.find_way(key.port, key.key_type, key.mac) != way) begin
      fail($sformatf("construction: port %0d key %012x is not in way %0d", key.port, key.mac, way));
    end
  endtask

  // Fill the four places of a free key: an occupant of another port in way 0, whose other places are free,
  // and three twins in ways 1 to 3, so that inserting the key moves the occupant
  task automatic move_set(logic [1:0] port, output key_t base, output key_t twins [3]);
    key_t occupant;
    bit usable;
    base = free_key(port);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      occupant = key_at(port + 2'd1, 0, place(base, 0));
      usable = 1;
      for (int way = 0; way < 4; way++) if (!place_free(occupant, way)) usable = 0;
      for (int way = 1; way < 4; way++) if (place(occupant, way) == place(base, way)) usable = 0;
      if (usable) break;
    end
    if (!usable) fail("construction: no occupant with three free places");
    place_key(occupant, 0);
    for (int way = 1; way < 4; way++) begin
      twins[way - 1] = twin(base, way);
      place_key(twins[way - 1], way);
    end
  endtask

  // Inserts of present keys, each with another index than the stored one
  task automatic present_key_inserts();
    key_t lone [4];
    key_t group [4][4];
    key_t base;
    key_t twins [3];
    key_t key;
    int once;
    int in_move;
    int results;

    $display("present keys from each port, alone and with their four places taken");
    for (int port = 0; port < 4; port++) begin
      lone[port] = free_key(port[1:0]);
      place_key(lone[port], 0);
      group[port][0] = free_key(port[1:0]);
      for (int way = 0; way < 4; way++) place_key(way == 0 ? group[port][0] : twin(group[port][0], way), way);
      for (int way = 1; way < 4; way++) group[port][way] = twin(group[port][0], way);
    end
    results = present_results;
    for (int port = 0; port < 4; port++) begin
      pending.push_back(request_of(OP_INSERT, lone[port], other_ctx(lone[port]), 0));
      for (int way = 0; way < 4; way++) begin
        if (model.would_fit(group[port][way].port, group[port][way].key_type, group[port][way].mac)) fail("construction: a place is free");
        pending.push_back(request_of(OP_INSERT, group[port][way], other_ctx(group[port][way]), 0));
      end
    end
    drain();
    $display("  %0d present-key results, %0d errors", present_results - results, errors);
    if (present_results - results != 20) fail($sformatf("%0d of 20 inserts found their key present", present_results - results));

    $display("present keys inserted in the cycle after a lookup of the key");
    results = present_after_lookup;
    for (int port = 0; port < 4; port++) begin
      key = (port % 2 == 0) ? lone[port] : group[port][3];
      pending.push_back(request_of(OP_LOOKUP, key, '0, 0));
      pending.push_back(request_of(OP_INSERT, key, other_ctx(key), 0));
      drain();
    end
    $display("  %0d inserts right after the lookup, %0d errors", present_after_lookup - results, errors);
    if (present_after_lookup - results != 4) fail($sformatf("%0d of 4 inserts came in the cycle after the lookup", present_after_lookup - results));

    // Send the present key 0 to 13 cycles behind an insert that moves an entry
    $display("present keys inserted while another insert's move runs");
    in_move = present_in_move;
    for (int gap = 0; gap < 14; gap++) begin
      move_set(2'(gap % 4), base, twins);
      key = (gap % 2 == 0) ? twins[1] : lone[(gap + 2) % 4];
      once = model.moved_once;
      pending.push_back(request_of(OP_INSERT, base, 10'($urandom()), gap));
      pending.push_back(request_of(OP_INSERT, key, other_ctx(key), 0));
      drain();
      if (model.moved_once != once + 1) fail("construction: the insert moved no entry");
    end
    $display("  %0d present-key inserts arrived during a move, %0d errors", present_in_move - in_move, errors);
    if (present_in_move - in_move < 5) fail($sformatf("only %0d present-key inserts arrived during a move", present_in_move - in_move));
    compare_table("present keys");
    check_counters("present keys");
  endtask

  // Deletes of present keys with another index than the stored one, alone and with their four places taken
  task automatic foreign_deletes();
    key_t keys [4][2];
    key_t group;
    int deletes;

    $display("deletes of present keys with another index than the stored one");
    for (int port = 0; port < 4; port++) begin
      keys[port][0] = free_key(port[1:0]);
      place_key(keys[port][0], 0);
      group = free_key(port[1:0]);
      for (int way = 0; way < 4; way++) place_key(way == 0 ? group : twin(group, way), way);
      keys[port][1] = twin(group, 1 + port % 3);
    end
    deletes = model.deletes;
    for (int port = 0; port < 4; port++) begin
      for (int key = 0; key < 2; key++) pending.push_back(request_of(OP_DELETE, keys[port][key], other_ctx(keys[port][key]), 0));
    end
    drain();
    if (delete_count != deletes) fail($sformatf("%0d deletes with another index removed an entry", delete_count - deletes));
    for (int port = 0; port < 4; port++) begin
      for (int key = 0; key < 2; key++) begin
        if (model.find_way(keys[port][key].port, keys[port][key].key_type, keys[port][key].mac) < 0) fail("construction: a key is gone");
      end
    end
    compare_table("foreign deletes");

    $display("the same deletes with the stored index");
    for (int port = 0; port < 4; port++) begin
      for (int key = 0; key < 2; key++) pending.push_back(request_of(OP_DELETE, keys[port][key], model_ctx(keys[port][key]), 0));
    end
    drain();
    if (delete_count != deletes + 8) fail($sformatf("%0d of 8 deletes with the stored index removed their entry", delete_count - deletes));
    compare_table("own deletes");
    check_counters("deletes by index");
  endtask

  // Change the reset between clock edges, as the reset synchronizer would
  task automatic restart();
    @(negedge clk);
    rst_n <= 1'b0;
    wait_cycles(4);
    @(negedge clk);
    rst_n <= 1'b1;
    for (int port = 0; port < 4; port++) begin
      for (int tag = 0; tag < 16; tag++) expected[port][tag].valid = 1'b0;
    end
    outstanding = 0;
    pending.delete();
    present.delete();
    by_entry.delete();
    model.clear();
    one_moves = 0;
    two_moves = 0;
    refusals = 0;
    @(posedge clk iff sweep_done);
    wait_cycles(2);
  endtask

  // Reset in cycle D+6 of a one-move or D+12 of a two-move, with D the insert's compare cycle
  task automatic reset_during_move(int offset);
    int tries;
    for (tries = 0; tries < 20000; tries++) begin
      traffic(1, 100, 0);
      @(posedge clk iff (dut.move_state == MOVE_FIRST && dut.move_step == 2'd0) || (pending.size() == 0 && outstanding == 0));
      if (dut.move_state == MOVE_FIRST) begin
        wait_cycles(offset - 2);
        @(negedge clk);
        if (dut.move_state == MOVE_COPY) break;
      end
    end
    if (tries == 20000) begin
      fail($sformatf("no move to reset in D+%0d", offset));
      return;
    end
    $display("reset in D+%0d with move_state %0d after %0d inserts", offset, dut.move_state, tries + 1);
    restart();
    if (outstanding != 0 || result_valid != 4'b0000) fail("result after reset");
    compare_table($sformatf("after the reset in D+%0d", offset));
    check_counters($sformatf("after the reset in D+%0d", offset));
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    model = new();
    cycle = 0;
    errors = 0;
    outstanding = 0;
    ingress_valid = 1'b0;
    ingress_new = 0;
    last_take_cycle = -1;
    rst_n = 1'b0;
    $display("lookup table testbench, seed %0d", seed);
    wait_cycles(4);
    restart();

    present_key_inserts();
    foreign_deletes();
    restart();

    $display("fill the table to refusals with racing lookups and deletes");
    while (model.insert_full < 60) traffic(500, 60, 3);
    drain();
    compare_table("filled");
    check_counters("filled");

    $display("churn at the filled level");
    traffic(30000, 30, 28);
    drain();
    compare_table("churn");
    check_counters("churn");

    $display("reset during a move");
    reset_during_move(6);
    traffic(6000, 100, 0);
    drain();
    reset_during_move(12);

    $display("lookup round trip with the table idle");
    pending.push_back(make(OP_LOOKUP, random_key(), 0));
    drain();
    check_counters("idle lookup");

    if (waited_lookups == 0 || race_lookups == 0) fail("no lookup met a move");
    $display("%0d present-key results, %0d with another index than the request's", present_results, present_other_ctx);
    if (present_other_ctx == 0) fail("no insert of a present key had another index than the stored one");
    $display("%0d lookups waited for a move, %0d requests raced an insert, longest ingress wait %0d cycles",
             waited_lookups, race_lookups, longest_wait);
    if (errors == 0) $display("LOOKUP TABLE TB PASS");
    else $display("LOOKUP TABLE TB FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
