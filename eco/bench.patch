--- a/model/sem_model_pkg.sv
+++ b/model/sem_model_pkg.sv
@@ -216,10 +216,18 @@
     endfunction
 
     // Insert into the lowest free way, else relocate
-    function logic [3:0] insert(logic [1:0] port, logic [1:0] key_type, logic [47:0] mac, logic [9:0] ctx);
+    // The result carries the stored index of a present key, else the request's.
+    function logic [3:0] insert(logic [1:0] port, logic [1:0] key_type, logic [47:0] mac, logic [9:0] ctx,
+                                output logic [9:0] result_ctx);
       logic [3:0][10:0] place;
       lookup_entry_t entry;
-      if (find_way(port, key_type, mac) >= 0) return RSP_INSERT_PRESENT;
+      int found;
+      result_ctx = ctx;
+      found = find_way(port, key_type, mac);
+      if (found >= 0) begin
+        result_ctx = way_entry[found][set_of(found, port, key_type, mac)].ctx;
+        return RSP_INSERT_PRESENT;
+      end
       entry = '{valid: 1'b1, key_type: key_type, port: port, ctx: ctx, signature: key_signature(port, key_type, mac)};
       for (int way = 0; way < 4; way++) begin
         place[way] = set_of(way, port, key_type, mac);
@@ -431,6 +439,12 @@
     longint due;
   } deadline_mark_t;
 
+  // Outcome of an insert as the response word gives it
+  typedef struct {
+    logic [3:0] kind;
+    logic [9:0] ctx;
+  } insert_result_t;
+
   // Client contexts of one port
   class port_model;
     int port;
@@ -463,6 +477,7 @@
 
     int counters[COUNTERS];
     int inserts_sent;
+    insert_result_t insert_results[$];
     int deletes_sent;
     int early_timeouts;
     int late_timeouts;
@@ -500,6 +515,7 @@
       latency_cycles = 400;
       for (int i = 0; i < COUNTERS; i++) counters[i] = 0;
       inserts_sent = 0;
+      insert_results.delete();
       deletes_sent = 0;
       early_timeouts = 0;
       late_timeouts = 0;
@@ -754,6 +770,7 @@
     // Apply a client command
     function void command(logic [1:0] action, int ctx, logic [47:0] mac, longint now_cycle);
       logic [3:0] outcome;
+      logic [9:0] outcome_ctx;
       logic [4:0] state;
       state = contexts[ctx].state;
       if (action == CLIENT_START_PPPOE || action == CLIENT_START_DHCP) begin
@@ -764,8 +781,10 @@
         contexts[ctx].address = '0;
         contexts[ctx].xact = contexts[ctx].xact + 7'd1;
         contexts[ctx].retries = '0;
-        outcome = table_model.insert(port[1:0], (action == CLIENT_START_PPPOE) ? KEY_PPPOE : KEY_DHCP, mac, ctx[9:0]);
+        outcome = table_model.insert(port[1:0], (action == CLIENT_START_PPPOE) ? KEY_PPPOE : KEY_DHCP, mac, ctx[9:0],
+                                     outcome_ctx);
         inserts_sent++;
+        insert_results.push_back('{outcome, outcome_ctx});
         send_kind(ctx, (action == CLIENT_START_PPPOE) ? TX_PADI : TX_DHCP_DISCOVER);
         arm(ctx, retry_ticks, now_cycle);
         if (outcome == RSP_INSERT_FULL) begin
--- a/tb/amesbury_sem_tb.sv
+++ b/tb/amesbury_sem_tb.sv
@@ -184,6 +184,10 @@
   int capture_checked;
   longint watchdog_cycles;
   int next_ctx [4];
+  bit shares_key [4][1024];
+  int insert_results_checked;
+  int present_results_checked;
+  int moves_started;
 
   // Report a failure and stop
   function automatic void fail(string message);
@@ -311,6 +315,15 @@
     endcase
   endfunction
 
+  // Find the context that expects a frame among those started with one key, which send from the same MAC
+  function automatic int sharer_of(int port, int ctx, frame_item frame);
+    for (int other = 0; other < 1024; other++) begin
+      if (shares_key[port][other] && models[port].contexts[other].mac == models[port].contexts[ctx].mac
+          && models[port].expected[other].size() > 0 && models[port].expected[other][0].compare(frame) < 0) return other;
+    end
+    return ctx;
+  endfunction
+
   // Check a transmitted frame and answer it
   function automatic void handle_tx(int port, frame_item frame);
     logic [3:0] kind;
@@ -326,6 +339,7 @@
       return;
     end
     ctx = ctx_of_key[port][{key_type, source}];
+    if (shares_key[port][ctx]) ctx = sharer_of(port, ctx, frame);
     seen_kind[port][ctx][kind]++;
     kind_cycle[port][ctx][kind] = tx_start_cycle[port];
 
@@ -471,6 +485,95 @@
     end
   endtask
 
+  // Check each insert outcome that reaches a partition against the model, in the order of the port's inserts
+  function automatic void check_insert_result(int port, logic [31:0] word);
+    insert_result_t wanted;
+    if (!(word[31:28] inside {RSP_INSERT_DONE, RSP_INSERT_PRESENT, RSP_INSERT_FULL})) return;
+    if (models[port].insert_results.size() == 0) begin
+      fail($sformatf("port %0d: insert outcome %0d with ctx %0d, and no insert outstanding", port, word[31:28], word[23:14]));
+      return;
+    end
+    wanted = models[port].insert_results.pop_front();
+    insert_results_checked++;
+    if (wanted.kind == RSP_INSERT_PRESENT) present_results_checked++;
+    if (word[31:28] != wanted.kind) begin
+      fail($sformatf("port %0d: insert outcome %0d with ctx %0d, model %0d with ctx %0d", port, word[31:28], word[23:14],
+                     wanted.kind, wanted.ctx));
+    end else if (word[23:14] != wanted.ctx && wanted.kind == RSP_INSERT_PRESENT) begin
+      fail($sformatf("port %0d: insert of a present key returns ctx %0d, stored index %0d", port, word[23:14], wanted.ctx));
+    end else if (word[23:14] != wanted.ctx) begin
+      fail($sformatf("port %0d: insert outcome %0d returns ctx %0d, request's %0d", port, word[31:28], word[23:14], wanted.ctx));
+    end
+  endfunction
+
+`ifdef SEM_PROBES
+  // Sample the response into each partition before the edge that transfers it
+  // The probes reach inside the design, which sign-off's bench may not do, so they are built only where
+  // SEM_PROBES is defined (tb/run_bench.sh). The response word is seen nowhere else: the partition uses only
+  // the set-full outcome of an insert.
+  always @(negedge clk_core) begin
+    if (reset_acted && !core_in_reset) begin
+      if (dut.u_ctx0.rsp_valid === 1'b1 && dut.u_ctx0.rsp_ready === 1'b1) check_insert_result(0, dut.u_ctx0.rsp_data);
+      if (dut.u_ctx1.rsp_valid === 1'b1 && dut.u_ctx1.rsp_ready === 1'b1) check_insert_result(1, dut.u_ctx1.rsp_data);
+      if (dut.u_ctx2.rsp_valid === 1'b1 && dut.u_ctx2.rsp_ready === 1'b1) check_insert_result(2, dut.u_ctx2.rsp_data);
+      if (dut.u_ctx3.rsp_valid === 1'b1 && dut.u_ctx3.rsp_ready === 1'b1) check_insert_result(3, dut.u_ctx3.rsp_data);
+    end
+  end
+
+`endif
+
+  // Watch the table's ingress for two keys: when a lookup and an insert of each are taken, and when an insert
+  // first arrives and whether a move ran then
+  bit watch_on [2];
+  logic [1:0] watch_port [2];
+  logic [23:0] watch_signature [2];
+  logic [10:0] watch_set [2];
+  longint watch_lookup_cycle [2];
+  longint watch_insert_cycle [2];
+  longint watch_arrival_cycle [2];
+  bit watch_arrived_in_move [2];
+  int watch_inserts [2];
+
+  function automatic void watch(int index, int port, logic [47:0] mac);
+    watch_on[index] = 1;
+    watch_port[index] = port[1:0];
+    watch_signature[index] = key_signature(port[1:0], KEY_PPPOE, mac);
+    watch_set[index] = table_model.set_of(0, port[1:0], KEY_PPPOE, mac);
+    watch_lookup_cycle[index] = -1;
+    watch_insert_cycle[index] = -1;
+    watch_arrival_cycle[index] = -1;
+    watch_arrived_in_move[index] = 0;
+    watch_inserts[index] = 0;
+  endfunction
+
+`ifdef SEM_PROBES
+  always @(negedge clk_core) begin
+    bit moving;
+    moving = dut.u_lookup.move_state != MOVE_IDLE;
+    if (reset_acted && !core_in_reset && dut.u_lookup.start_move === 1'b1) moves_started++;
+    for (int index = 0; index < 2; index++) begin
+      if (watch_on[index] && dut.ingress_valid === 1'b1 && dut.ingress_port == watch_port[index]
+          && dut.ingress_key_type == KEY_PPPOE && dut.ingress_signature == watch_signature[index]
+          && dut.ingress_sets[0] == watch_set[index]) begin
+        if (dut.ingress_op == REQ_INSERT[1:0]) begin
+          if (watch_arrival_cycle[index] < 0) begin
+            watch_arrival_cycle[index] = cycle;
+            watch_arrived_in_move[index] = moving;
+          end
+        end
+        if (dut.ingress_take === 1'b1) begin
+          if (dut.ingress_op == REQ_LOOKUP[1:0]) watch_lookup_cycle[index] = cycle;
+          if (dut.ingress_op == REQ_INSERT[1:0]) begin
+            watch_insert_cycle[index] = cycle;
+            watch_inserts[index]++;
+          end
+        end
+      end
+    end
+  end
+
+`endif
+
   // APB master
   // Callers queue their accesses for one process that drives the bus, so the access sequence exists
   // once in the built bench.
@@ -2457,6 +2560,177 @@
     for (int ctx = 400; ctx < 424; ctx++) if (models[ctx % 4].contexts[ctx].state != ST_PPP_UP) fail("burst session not up");
   endtask
 
+  // Start a silent client with the key of a running one, which shares its frames' source MAC
+  task automatic start_sharer(int port, logic [47:0] mac, output int ctx, input bit write_mac = 1);
+    ctx = take_ctx(port);
+    shares_key[port][ctx_of_key[port][{KEY_PPPOE, mac}]] = 1;
+    shares_key[port][ctx] = 1;
+    drop_answer[port][ctx][TX_PADI] = 1000;
+    if (write_mac) start_client(port, ctx, mac, CLIENT_START_PPPOE);
+    else client_command(port, ctx, mac, CLIENT_START_PPPOE);
+  endtask
+
+  // Start a present key so that its insert reaches the table in the cycle after a frame's lookup of the key
+  // Each try moves the frame by the distance it missed, as the command lands within a cycle of the same
+  // point after an APB clock edge.
+  task automatic insert_after_lookup(int port, logic [47:0] mac);
+    int owner;
+    int ctx;
+    int lead;
+    int offset;
+    int waited;
+    rx_item item;
+    owner = ctx_of_key[port][{KEY_PPPOE, mac}];
+    lead = 60;
+    for (int attempt = 0; attempt < 12; attempt++) begin
+      write_client_mac(port, mac);
+      watch(0, port, mac);
+      item = peers[port].echo_request(mac, session_of(port, owner));
+      @(negedge clk_apb);
+      fork
+        begin
+          repeat (6) @(negedge clk_apb);
+          start_sharer(port, mac, ctx, 0);
+        end
+        begin
+          wait_cycles(lead);
+          send_rx(port, item);
+        end
+      join
+      waited = 0;
+      while ((watch_inserts[0] == 0 || watch_lookup_cycle[0] < 0) && waited < 4000) begin
+        @(posedge clk_core);
+        waited++;
+      end
+      wait_quiet(20000, "insert after a lookup", 32);
+      if (watch_inserts[0] != 1 || watch_lookup_cycle[0] < 0) begin
+        fail($sformatf("port %0d: the table took %0d inserts and a lookup at %0d", port, watch_inserts[0], watch_lookup_cycle[0]));
+        return;
+      end
+      offset = int'(watch_insert_cycle[0] - watch_lookup_cycle[0]);
+      phase($sformatf("port %0d: frame %0d cycles after the APB edge, insert %0d cycles after the lookup", port, lead, offset));
+      if (offset == 1) return;
+      lead += offset - 1;
+      if (lead < 0) lead = 0;
+    end
+    fail($sformatf("port %0d: no insert of a present key reached the table in the cycle after its lookup", port));
+  endtask
+
+  // Hold a present key's start in its partition behind a held transmit stream, and let it go so that its insert
+  // arrives while another port's insert moves an entry
+  // Starts of the key go in until one stays in the partition: its frame finds no room, so it waits there.
+  task automatic insert_during_move(inout move_set_t set, input int port, input logic [47:0] mac, input int release_delay,
+                                    output int arrival, output bit met);
+    logic [47:0] key;
+    int key_ctx;
+    int ctx;
+    bit held;
+    int once;
+    if (!table_model.way_entry[0][set.place[0]].valid) one_move_occupant(set, 0);
+    wait_quiet(20000, "occupant", 32);
+    tx_hold[port] = 1;
+    held = 0;
+    for (int start = 0; start < 12 && !held; start++) begin
+      watch(0, port, mac);
+      start_sharer(port, mac, ctx);
+      wait_cycles(100);
+      held = watch_inserts[0] == 0;
+    end
+    met = 0;
+    arrival = 0;
+    if (!held) begin
+      fail($sformatf("port %0d: no start waited in the partition behind the held stream", port));
+      tx_hold[port] = 0;
+      return;
+    end
+    watch(0, port, mac);
+
+    // Start the key that needs a move, and let the held start go the chosen delay after the command is posted
+    key = next_key(set);
+    key_ctx = take_ctx(set.key_port);
+    drop_answer[set.key_port][key_ctx][TX_PADI] = 1000;
+    write_client_mac(set.key_port, key);
+    watch(1, set.key_port, key);
+    once = table_model.moved_once;
+    fork
+      client_command(set.key_port, key_ctx, key, CLIENT_START_PPPOE);
+      begin
+        wait_cycles(release_delay);
+        tx_hold[port] = 0;
+      end
+    join
+    wait_quiet(20000, "insert during a move", 32);
+    if (table_model.moved_once != once + 1) fail("construction: the insert moved no entry");
+    if (watch_inserts[0] != 1 || watch_inserts[1] != 1) begin
+      fail($sformatf("the table took %0d inserts of the present key and %0d of the new key", watch_inserts[0], watch_inserts[1]));
+    end
+    arrival = int'(watch_arrival_cycle[0] - watch_insert_cycle[1]);
+    met = watch_arrived_in_move[0];
+    phase($sformatf("port %0d's present key released %0d cycles after the command, arrived %0d cycles after the moving insert, %s",
+                    port, release_delay, arrival, met ? string'("during its move") : string'("outside its move")));
+    stop_client(set.key_port, key_ctx);
+    wait_quiet(20000, "stop", 32);
+  endtask
+
+  // Inserts of keys already present, each checked at the partition's response input against the stored index
+  task automatic test_insert_present();
+    logic [47:0] owned [4];
+    logic [47:0] group [4];
+    move_set_t set;
+    int checked;
+    int ctx;
+    int delay;
+    int arrival;
+    bit met;
+    int moves;
+
+`ifndef SEM_PROBES
+    fail("insert_present checks the partitions' response inputs, which this build has no probes for (SEM_PROBES)");
+`endif
+    phase("one key per port, then a second client with the key on every port");
+    checked = present_results_checked;
+    for (int port = 0; port < 4; port++) begin
+      owned[port] = free_base(port, 0);
+      place_key(port, take_ctx(port), owned[port], 0, SILENT);
+    end
+    wait_quiet(20000, "owners", 32);
+    for (int port = 0; port < 4; port++) start_sharer(port, owned[port], ctx);
+    wait_quiet(20000, "present keys", 32);
+    if (present_results_checked - checked != 4) fail($sformatf("%0d of 4 present-key outcomes checked", present_results_checked - checked));
+
+    phase("present keys whose four places are taken, the hit in each way, on every port");
+    checked = present_results_checked;
+    moves = moves_started;
+    for (int port = 0; port < 4; port++) begin
+      group[port] = free_base(port, 3);
+      for (int way = 0; way < 4; way++) place_key(port, take_ctx(port), (way == 0) ? group[port] : twin_mac(group[port], way), way, SILENT);
+      if (table_model.would_fit(port[1:0], KEY_PPPOE, group[port])) fail("construction: a place of the key is free");
+    end
+    wait_quiet(20000, "full places", 32);
+    for (int port = 0; port < 4; port++) begin
+      for (int way = 0; way < 4; way++) start_sharer(port, (way == 0) ? group[port] : twin_mac(group[port], way), ctx);
+    end
+    wait_quiet(20000, "present keys in full places", 32);
+    if (present_results_checked - checked != 16) fail($sformatf("%0d of 16 present-key outcomes checked", present_results_checked - checked));
+    if (moves_started != moves) fail($sformatf("%0d moves started for keys that were present", moves_started - moves));
+
+    phase("present keys inserted in the cycle after a lookup of the key, on every port");
+    for (int port = 0; port < 4; port++) insert_after_lookup(port, owned[port]);
+
+    // Aim the arrival at the fifth cycle after the moving insert, within the move's first reads
+    phase("a present key of port 2 released to arrive while an insert of port 0 moves an entry");
+    new_set(set, 0, 0, 0);
+    delay = 40;
+    met = 0;
+    for (int attempt = 0; attempt < 8 && !met; attempt++) begin
+      insert_during_move(set, 2, owned[2], delay, arrival, met);
+      delay += 5 - arrival;
+      if (delay < 0) delay = 0;
+    end
+    if (!met) fail("no present-key insert arrived while a move ran");
+    phase($sformatf("%0d insert outcomes checked, %0d of them of present keys", insert_results_checked, present_results_checked));
+  endtask
+
   // Client MACs with the group bit and high bits set
   function automatic logic [47:0] shaped_mac(int ctx);
     return 48'hA5_5A_C3_3C_96_00 | 48'(ctx);
@@ -3037,6 +3311,10 @@
     capture_cycles = 0;
     capture_checked = 0;
     capture_latency = -1;
+    insert_results_checked = 0;
+    present_results_checked = 0;
+    moves_started = 0;
+    for (int index = 0; index < 2; index++) watch_on[index] = 0;
     for (int i = 0; i < 8; i++) capture_history[i] = '0;
     for (int port = 0; port < 4; port++) begin
       rx_current[port] = null;
@@ -3083,6 +3361,7 @@
       dhcp_lease[port] = 6000;
       peers[port] = new(port);
       for (int ctx = 0; ctx < 1024; ctx++) begin
+        shares_key[port][ctx] = 0;
         nak_request[port][ctx] = 0;
         stray_replies[port][ctx] = 0;
         lcp_ack_first[port][ctx] = (ctx % 2 == 0);
@@ -3116,6 +3395,11 @@
       if (late >= 0) fail(models[port].last_error);
     end
     check_counters();
+    for (int port = 0; port < 4; port++) begin
+`ifdef SEM_PROBES
+      if (models[port].insert_results.size() != 0) fail($sformatf("port %0d: %0d insert outcomes never arrived", port, models[port].insert_results.size()));
+`endif
+    end
     if (capture_checked < 100) fail("capture bus checked too rarely");
     phase($sformatf("%0d cycles, %0d capture cycles checked, %0d answers withheld", cycle, capture_checked, answers_dropped));
   endtask
@@ -3208,6 +3492,11 @@
         configure(400000, 40, 1);
         test_timer_full();
       end
+      "insert_present": begin
+        watchdog_cycles = cycle + 400_000;
+        configure(60000, 255, 3);
+        test_insert_present();
+      end
       "timer_expiry_race": begin
         watchdog_cycles = cycle + 600_000;
         configure(128, 2, 1);
--- a/tb/lookup_table_tb.sv
+++ b/tb/lookup_table_tb.sv
@@ -85,6 +85,7 @@
   key_t present [$];
   key_t by_entry [logic [27:0]];
   int errors;
+  bit keep_going;
   int taken;
   int results;
   int one_moves;
@@ -100,6 +101,15 @@
   logic [3:0] last_state;
   logic [47:0] current_mac;
   int gap_left;
+  bit ingress_new;
+  bit arrived_in_move;
+  longint last_take_cycle;
+  logic [1:0] last_take_op;
+  logic [51:0] last_take_key;
+  int present_results;
+  int present_other_ctx;
+  int present_after_lookup;
+  int present_in_move;
 
   initial begin
     clk = 1'b0;
@@ -111,7 +121,7 @@
   function automatic void fail(string text);
     errors++;
     $display("ERROR cycle %0d: %s", cycle, text);
-    if (errors > 20) begin
+    if (errors > 20 && !keep_going) begin
       $display("LOOKUP TABLE TB FAIL (%0d errors)", errors);
       $finish;
     end
@@ -126,10 +136,27 @@
     endcase
   endfunction
 
+  // Read the index stored for a key in the lowest way that holds it
+  function automatic bit stored_ctx(request_t request, output logic [9:0] ctx);
+    lookup_entry_t entry;
+    logic [23:0] signature;
+    signature = key_signature(request.port, request.key_type, request.mac);
+    for (int way = 0; way < 4; way++) begin
+      entry = memory_word(way, way_set(way, request.mac[10:0], signature));
+      if (entry.valid && entry.port == request.port && entry.key_type == request.key_type && entry.signature == signature) begin
+        ctx = entry.ctx;
+        return 1;
+      end
+    end
+    ctx = '0;
+    return 0;
+  endfunction
+
   // Apply a taken request to the model and expect its result
-  function automatic void expect_result(request_t request, logic [3:0] tag);
+  function automatic void expect_result(request_t request, logic [3:0] tag, bit in_move, bit after_lookup);
     logic [3:0] kind;
     logic [9:0] ctx;
+    logic [9:0] memory_ctx;
     int once;
     int twice;
     int trip;
@@ -139,10 +166,19 @@
     ctx = request.ctx;
     case (request.op)
       OP_INSERT: begin
-        kind = model.insert(request.port, request.key_type, request.mac, request.ctx);
+        kind = model.insert(request.port, request.key_type, request.mac, request.ctx, ctx);
         if (model.moved_once != once) trip = ONE_MOVE_TRIP;
         if (model.moved_twice != twice) trip = TWO_MOVE_TRIP;
         if (kind == RSP_INSERT_FULL) trip = REFUSED_TRIP;
+        if (kind == RSP_INSERT_PRESENT) begin
+          present_results++;
+          if (ctx != request.ctx) present_other_ctx++;
+          if (after_lookup) present_after_lookup++;
+          if (in_move) present_in_move++;
+          if (!stored_ctx(request, memory_ctx) || memory_ctx != ctx) begin
+            fail($sformatf("port %0d key %012x: model stores index %0d, the table %0d", request.port, request.mac, ctx, memory_ctx));
+          end
+        end
         if (kind == RSP_INSERT_DONE) begin
           present.push_back('{request.port, request.key_type, request.mac});
           by_entry[{request.port, request.key_type, key_signature(request.port, request.key_type, request.mac)}]
@@ -176,9 +212,18 @@
       ingress_valid <= 1'b0;
       gap_left = 0;
     end else begin
+      // Note whether the word arrived during a move and whether a lookup of its key went just ahead
+      if (ingress_valid && ingress_new) begin
+        arrived_in_move = (dut.move_state != MOVE_IDLE);
+        ingress_new = 0;
+      end
       if (ingress_valid && ingress_take) begin
         request = '{ingress_op, ingress_port, ingress_key_type, current_mac, ingress_ctx, 0};
-        expect_result(request, ingress_tag);
+        expect_result(request, ingress_tag, arrived_in_move, last_take_cycle == cycle - 1 && last_take_op == OP_LOOKUP
+                      && last_take_key == {ingress_port, ingress_key_type, current_mac});
+        last_take_cycle = cycle;
+        last_take_op = ingress_op;
+        last_take_key = {ingress_port, ingress_key_type, current_mac};
         taken++;
         if (dut.move_state != MOVE_IDLE) fail("ingress taken during a move");
       end
@@ -216,6 +261,7 @@
     logic [23:0] signature;
     signature = key_signature(request.port, request.key_type, request.mac);
     ingress_valid <= 1'b1;
+    ingress_new = 1;
     ingress_op <= request.op;
     ingress_port <= request.port;
     ingress_tag <= tag;
@@ -240,7 +286,11 @@
           if (!expected[port][tag].valid) begin
             fail($sformatf("unexpected result %08x on port %0d", result_data, port));
           end else begin
-            if (result_data != expected[port][tag].word) begin
+            if (result_data[31:28] == RSP_INSERT_PRESENT && expected[port][tag].word[31:28] == RSP_INSERT_PRESENT
+                && result_data[23:14] != expected[port][tag].word[23:14]) begin
+              fail($sformatf("port %0d tag %0d: insert of a present key returns ctx %0d, stored index %0d", port, tag,
+                             result_data[23:14], expected[port][tag].word[23:14]));
+            end else if (result_data != expected[port][tag].word) begin
               fail($sformatf("port %0d tag %0d result %08x, model %08x", port, tag, result_data, expected[port][tag].word));
             end
             if (cycle != expected[port][tag].due) begin
@@ -417,6 +467,151 @@
     end
   endtask
 
+  // Twins: a signature change repeated every six bits moves no place, so a twin shares all four
+  function automatic key_t twin(key_t key, int index);
+    logic [23:0] pattern;
+    pattern = '0;
+    for (int position = 0; position < 6; position++) if (index[position]) pattern |= 24'h041041 << position;
+    key.mac = key.mac ^ (48'(pattern) << 11) ^ 48'(way_set(0, 11'h0, pattern));
+    return key;
+  endfunction
+
+  function automatic logic [10:0] place(key_t key, int way);
+    return model.set_of(way, key.port, key.key_type, key.mac);
+  endfunction
+
+  function automatic bit place_free(key_t key, int way);
+    return !model.way_entry[way][place(key, way)].valid;
+  endfunction
+
+  // Random PPPoE key of a port with four free places
+  function automatic key_t free_key(logic [1:0] port);
+    key_t key;
+    bit usable;
+    for (int attempt = 0; attempt < 1000; attempt++) begin
+      key = '{port, KEY_PPPOE, {16'($urandom()), 32'($urandom())}};
+      usable = 1;
+      for (int way = 0; way < 4; way++) if (!place_free(key, way)) usable = 0;
+      if (usable) return key;
+    end
+    fail("no key with four free places");
+    return key;
+  endfunction
+
+  // Random PPPoE key of a port whose place in one way is a given set
+  function automatic key_t key_at(logic [1:0] port, int way, logic [10:0] set);
+    key_t key;
+    key = '{port, KEY_PPPOE, {16'($urandom()), 32'($urandom())}};
+    key.mac[10:0] = set ^ way_set(way, 11'h0, key_signature(port, KEY_PPPOE, key.mac));
+    return key;
+  endfunction
+
+  // Index stored for a key in the model, and another index for a new request
+  function automatic logic [9:0] model_ctx(key_t key);
+    int way;
+    way = model.find_way(key.port, key.key_type, key.mac);
+    if (way < 0) return '0;
+    return model.way_entry[way][place(key, way)].ctx;
+  endfunction
+
+  function automatic logic [9:0] other_ctx(key_t key);
+    return model_ctx(key) ^ 10'($urandom_range(1, 1023));
+  endfunction
+
+  function automatic request_t request_of(logic [1:0] op, key_t key, logic [9:0] ctx, int gap);
+    return '{op, key.port, key.key_type, key.mac, ctx, gap};
+  endfunction
+
+  // Insert a key and check the way it went to
+  task automatic place_key(key_t key, int way);
+    pending.push_back(request_of(OP_INSERT, key, 10'($urandom()), 0));
+    drain();
+    if (model.find_way(key.port, key.key_type, key.mac) != way) begin
+      fail($sformatf("construction: port %0d key %012x is not in way %0d", key.port, key.mac, way));
+    end
+  endtask
+
+  // Fill the four places of a free key: an occupant of another port in way 0, whose other places are free,
+  // and three twins in ways 1 to 3, so that inserting the key moves the occupant
+  task automatic move_set(logic [1:0] port, output key_t base, output key_t twins [3]);
+    key_t occupant;
+    bit usable;
+    base = free_key(port);
+    for (int attempt = 0; attempt < 1000; attempt++) begin
+      occupant = key_at(port + 2'd1, 0, place(base, 0));
+      usable = 1;
+      for (int way = 0; way < 4; way++) if (!place_free(occupant, way)) usable = 0;
+      for (int way = 1; way < 4; way++) if (place(occupant, way) == place(base, way)) usable = 0;
+      if (usable) break;
+    end
+    if (!usable) fail("construction: no occupant with three free places");
+    place_key(occupant, 0);
+    for (int way = 1; way < 4; way++) begin
+      twins[way - 1] = twin(base, way);
+      place_key(twins[way - 1], way);
+    end
+  endtask
+
+  // Inserts of present keys, each with another index than the stored one
+  task automatic present_key_inserts();
+    key_t lone [4];
+    key_t group [4][4];
+    key_t base;
+    key_t twins [3];
+    key_t key;
+    int once;
+    int in_move;
+    int results;
+
+    $display("present keys from each port, alone and with their four places taken");
+    for (int port = 0; port < 4; port++) begin
+      lone[port] = free_key(port[1:0]);
+      place_key(lone[port], 0);
+      group[port][0] = free_key(port[1:0]);
+      for (int way = 0; way < 4; way++) place_key(way == 0 ? group[port][0] : twin(group[port][0], way), way);
+      for (int way = 1; way < 4; way++) group[port][way] = twin(group[port][0], way);
+    end
+    results = present_results;
+    for (int port = 0; port < 4; port++) begin
+      pending.push_back(request_of(OP_INSERT, lone[port], other_ctx(lone[port]), 0));
+      for (int way = 0; way < 4; way++) begin
+        if (model.would_fit(group[port][way].port, group[port][way].key_type, group[port][way].mac)) fail("construction: a place is free");
+        pending.push_back(request_of(OP_INSERT, group[port][way], other_ctx(group[port][way]), 0));
+      end
+    end
+    drain();
+    $display("  %0d present-key results, %0d errors", present_results - results, errors);
+    if (present_results - results != 20) fail($sformatf("%0d of 20 inserts found their key present", present_results - results));
+
+    $display("present keys inserted in the cycle after a lookup of the key");
+    results = present_after_lookup;
+    for (int port = 0; port < 4; port++) begin
+      key = (port % 2 == 0) ? lone[port] : group[port][3];
+      pending.push_back(request_of(OP_LOOKUP, key, '0, 0));
+      pending.push_back(request_of(OP_INSERT, key, other_ctx(key), 0));
+      drain();
+    end
+    $display("  %0d inserts right after the lookup, %0d errors", present_after_lookup - results, errors);
+    if (present_after_lookup - results != 4) fail($sformatf("%0d of 4 inserts came in the cycle after the lookup", present_after_lookup - results));
+
+    // Send the present key 0 to 13 cycles behind an insert that moves an entry
+    $display("present keys inserted while another insert's move runs");
+    in_move = present_in_move;
+    for (int gap = 0; gap < 14; gap++) begin
+      move_set(2'(gap % 4), base, twins);
+      key = (gap % 2 == 0) ? twins[1] : lone[(gap + 2) % 4];
+      once = model.moved_once;
+      pending.push_back(request_of(OP_INSERT, base, 10'($urandom()), gap));
+      pending.push_back(request_of(OP_INSERT, key, other_ctx(key), 0));
+      drain();
+      if (model.moved_once != once + 1) fail("construction: the insert moved no entry");
+    end
+    $display("  %0d present-key inserts arrived during a move, %0d errors", present_in_move - in_move, errors);
+    if (present_in_move - in_move < 5) fail($sformatf("only %0d present-key inserts arrived during a move", present_in_move - in_move));
+    compare_table("present keys");
+    check_counters("present keys");
+  endtask
+
   // Change the reset between clock edges, as the reset synchronizer would
   task automatic restart();
     @(negedge clk);
@@ -466,17 +661,23 @@
     int seed;
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    keep_going = $test$plusargs("keep_going");
     void'($urandom(seed));
     model = new();
     cycle = 0;
     errors = 0;
     outstanding = 0;
     ingress_valid = 1'b0;
+    ingress_new = 0;
+    last_take_cycle = -1;
     rst_n = 1'b0;
     $display("lookup table testbench, seed %0d", seed);
     wait_cycles(4);
     restart();
 
+    present_key_inserts();
+    restart();
+
     $display("fill the table to refusals with racing lookups and deletes");
     while (model.insert_full < 60) traffic(500, 60, 3);
     drain();
@@ -501,6 +702,8 @@
     check_counters("idle lookup");
 
     if (waited_lookups == 0 || race_lookups == 0) fail("no lookup met a move");
+    $display("%0d present-key results, %0d with another index than the request's", present_results, present_other_ctx);
+    if (present_other_ctx == 0) fail("no insert of a present key had another index than the stored one");
     $display("%0d lookups waited for a move, %0d requests raced an insert, longest ingress wait %0d cycles",
              waited_lookups, race_lookups, longest_wait);
     if (errors == 0) $display("LOOKUP TABLE TB PASS");
