// Timer wheel and move check

module timer_check;
  import sem_model_pkg::*;

  localparam int CONTEXTS = 1024;
  localparam int PLACES = 1280;
  localparam int RANDOM_ACTIONS = 400000;
  localparam int PACED_TICKS = 4000;
  localparam int CANCEL_READS = 5;

  typedef struct {
    timer_request_e kind;
    int ctx;
    int deadline;
    int old_deadline;
    int sent;
  } request_t;

  typedef struct {
    bit tick_word;
    int ctx;
    int tick;
    int passed;
    bit stranded;
  } event_t;

  wheel_model wheel;
  int wheel_tick;
  int partition_tick;
  request_t requests[$];
  event_t events[$];
  bit paced;
  bit draining;
  int contexts_used;
  int errors;

  // Partition side: armed bit and deadline of every context
  bit armed[CONTEXTS];
  int deadline[CONTEXTS];

  // Requests, events and entries of each context in flight
  int arms_queued[CONTEXTS];
  int requests_queued[CONTEXTS];
  int events_queued[CONTEXTS];
  int entry_passed[CONTEXTS];
  bit entry_early[CONTEXTS];
  bit entry_stranded[CONTEXTS];
  bit placed_valid[CONTEXTS];
  int placed_tick[CONTEXTS];
  int placed_deadline[CONTEXTS];

  // Figures
  int arms;
  int arms_far;
  int moves;
  int moves_found_home;
  int moves_found_walked;
  int moves_missed_event;
  int moves_missed_rearm;
  int moves_missed_done;
  int moves_missed_outstanding;
  int moves_missed_bound;
  int moves_full;
  int moves_next_tick;
  int moves_earlier;
  int moves_later;
  int resets_with_moves;
  int expiries;
  int expiries_passed;
  int expiries_stranded;
  int early_events;
  int max_cancel_probes;
  int max_passed;
  int max_in_use;
  int max_late;
  int max_late_passed;
  int max_late_stranded;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("ERROR timer_check: %s", text);
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Choose how far ahead a step sets its deadline
  function automatic int pick_ahead(bit allow_zero);
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 4 && allow_zero) return 0;
    if (choice < 45) return $urandom_range(1, 16);
    if (choice < 60) return 8;
    if (choice < 80) return $urandom_range(17, 255);
    if (choice < 93) return $urandom_range(256, 2000);
    return $urandom_range(2001, 32000);
  endfunction

  // Send a wheel request from the partition
  function automatic void send(timer_request_e kind, int ctx, int next_deadline);
    request_t item;
    item.kind = kind;
    item.ctx = ctx;
    item.deadline = next_deadline;
    item.old_deadline = deadline[ctx];
    item.sent = partition_tick;
    requests.push_back(item);
    requests_queued[ctx]++;
    if (kind == TIMER_ARM) arms_queued[ctx]++;
    placed_valid[ctx] = 0;
  endfunction

  // Apply a session step that sets a deadline
  function automatic void partition_step(int ctx, int ahead);
    int next_deadline;
    timer_request_e kind;
    next_deadline = partition_tick + ahead;
    kind = timer_request(1'b1, armed[ctx], 1'b0, deadline[ctx][15:0], next_deadline[15:0]);
    if (kind == TIMER_MOVE) begin
      if (next_deadline < deadline[ctx]) moves_earlier++;
      else moves_later++;
    end
    if (kind != TIMER_KEEP) send(kind, ctx, next_deadline);
    armed[ctx] = 1'b1;
    deadline[ctx] = next_deadline;
  endfunction

  // Apply the oldest event at the partition
  function automatic void apply_event();
    event_t item;
    int ctx;
    int bound;
    item = events.pop_front();
    if (item.tick_word) return;
    ctx = item.ctx;
    events_queued[ctx]--;
    if (!armed[ctx]) begin
      fail($sformatf("context %0d: timer event at tick %0d without an outstanding entry", ctx, item.tick));
      return;
    end

    // Re-arm an early event for the same deadline
    // The partition's count follows the generator while events wait, so the due test uses that count.
    if (before_deadline(deadline[ctx][15:0], partition_tick[15:0])) begin
      early_events++;
      send(timer_request(1'b1, 1'b1, 1'b1, deadline[ctx][15:0], deadline[ctx][15:0]), ctx, deadline[ctx]);
      return;
    end

    // Check the expiry against the tick at which the wheel took the deadline
    // An entry that a move's cancel missed at its bound fires at its old time, so it has no bound here.
    expiries++;
    if (item.passed > 0) expiries_passed++;
    if (item.stranded) begin
      expiries_stranded++;
      max_late_stranded = maximum(max_late_stranded, item.tick - deadline[ctx]);
    end else if (requests_queued[ctx] == 0 && placed_valid[ctx] && placed_deadline[ctx] == deadline[ctx]) begin
      bound = maximum(deadline[ctx], placed_tick[ctx] + 1) + item.passed;
      if (item.tick > bound) begin
        fail($sformatf("context %0d: deadline %0d placed at tick %0d fired at tick %0d, after tick %0d",
                       ctx, deadline[ctx], placed_tick[ctx], item.tick, bound));
      end
    end
    if (paced && !item.stranded && item.tick > deadline[ctx] + 1 + item.passed) begin
      fail($sformatf("context %0d: deadline %0d fired at tick %0d, %0d slots passed", ctx, deadline[ctx],
                     item.tick, item.passed));
    end
    if (!item.stranded && item.passed == 0) max_late = maximum(max_late, item.tick - deadline[ctx]);
    if (!item.stranded && item.passed > 0) max_late_passed = maximum(max_late_passed, item.tick - deadline[ctx]);

    // Retry or renew on some expiries, stop on the others
    if (!draining && $urandom_range(0, 99) < 60) begin
      int next_deadline;
      next_deadline = partition_tick + pick_ahead(!paced);
      send(timer_request(1'b1, 1'b1, 1'b1, deadline[ctx][15:0], next_deadline[15:0]), ctx, next_deadline);
      deadline[ctx] = next_deadline;
    end else begin
      armed[ctx] = 1'b0;
    end
  endfunction

  // Find the slot of a context's wheel entry, or -1
  function automatic int entry_slot(int ctx);
    for (int slot = 0; slot < 256; slot++) begin
      for (int place = 0; place < wheel.slot_ctx[slot].size(); place++) if (wheel.slot_ctx[slot][place] == ctx) return slot;
    end
    return -1;
  endfunction

  // Tell whether a cancel for this old deadline stops at its bound before the entry's slot
  // The start is where an arm for the old deadline goes now, and every slot up to the entry must be filled.
  function automatic bit beyond_bound(int old_deadline, int slot);
    logic signed [15:0] ahead;
    int start;
    int distance;
    ahead = old_deadline[15:0] - wheel_tick[15:0];
    start = (ahead > 0) ? (old_deadline & 255) : ((wheel_tick + 1) & 255);
    distance = (slot - start) & 255;
    if (distance < CANCEL_READS) return 0;
    for (int step = 0; step < distance; step++) if (!wheel.filled[(start + step) & 255]) return 0;
    return 1;
  endfunction

  // Tell whether an entry fires before its deadline: placed more than a turn ahead, or past the current tick's slot
  function automatic bit fires_early(int ahead, int passed);
    int distance;
    if (ahead > 256) return 1;
    distance = (ahead > 0) ? ahead : 1;
    return distance + passed > 256;
  endfunction

  // Take the oldest request into the wheel
  function automatic void wheel_request();
    request_t item;
    int ctx;
    int slot;
    int old_slot;
    logic [15:0] now;
    item = requests.pop_front();
    ctx = item.ctx;
    now = wheel_tick[15:0];
    requests_queued[ctx]--;
    if (item.kind == TIMER_ARM) begin
      arms_queued[ctx]--;
      arms++;
      if (item.deadline - wheel_tick > 255) arms_far++;
      slot = wheel.arm(ctx, item.deadline[15:0], now);
    end else begin
      moves++;
      old_slot = entry_slot(ctx);
      slot = wheel.move(ctx, item.old_deadline[15:0], item.deadline[15:0], now);
      max_cancel_probes = maximum(max_cancel_probes, wheel.probes);
      if (wheel.probes > CANCEL_READS) fail($sformatf("context %0d: cancel read %0d slots", ctx, wheel.probes));
      if (slot >= 0) begin
        if (wheel.probes == 1) moves_found_home++;
        else moves_found_walked++;
        if (wheel.passed > 0) moves_full++;
        if (item.deadline - wheel_tick <= 0) moves_next_tick++;
      end else if (events_queued[ctx] > 0) begin
        moves_missed_event++;
      end else if (arms_queued[ctx] > 0) begin
        moves_missed_rearm++;
      end else if (old_slot >= 0 && beyond_bound(item.old_deadline, old_slot)) begin
        moves_missed_bound++;
        entry_stranded[ctx] = 1;
      end else if (old_slot >= 0) begin
        moves_missed_outstanding++;
        if (!entry_early[ctx] && !entry_stranded[ctx]) begin
          fail($sformatf("context %0d: move at tick %0d missed an entry that fires at its deadline", ctx, wheel_tick));
        end
      end else begin
        moves_missed_done++;
      end
    end
    if (slot >= 0) begin
      entry_passed[ctx] = wheel.passed;
      entry_early[ctx] = fires_early(item.deadline - wheel_tick, wheel.passed);
      entry_stranded[ctx] = 0;
      max_passed = maximum(max_passed, wheel.passed);
    end
    if (requests_queued[ctx] == 0) begin
      placed_valid[ctx] = 1;
      placed_tick[ctx] = wheel_tick;
      placed_deadline[ctx] = item.deadline;
    end
  endfunction

  // Fire the next slot and send its events and the tick
  function automatic void wheel_fire();
    int fired[$];
    event_t item;
    wheel_tick++;
    partition_tick = wheel_tick;
    void'(wheel.fire(wheel_tick[15:0], fired));
    foreach (fired[i]) begin
      item.tick_word = 0;
      item.ctx = fired[i];
      item.tick = wheel_tick;
      item.passed = entry_passed[fired[i]];
      item.stranded = entry_stranded[fired[i]];
      entry_stranded[fired[i]] = 0;
      events.push_back(item);
      events_queued[fired[i]]++;
    end
    item.tick_word = 1;
    item.ctx = 0;
    item.tick = wheel_tick;
    item.passed = 0;
    item.stranded = 0;
    events.push_back(item);
  endfunction

  // Drop everything in flight and clear both sides
  function automatic void reset_all();
    foreach (requests[i]) if (requests[i].kind == TIMER_MOVE) begin
      resets_with_moves++;
      break;
    end
    wheel.clear();
    requests.delete();
    events.delete();
    wheel_tick = 0;
    partition_tick = 0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      armed[ctx] = 0;
      deadline[ctx] = 0;
      arms_queued[ctx] = 0;
      requests_queued[ctx] = 0;
      events_queued[ctx] = 0;
      entry_passed[ctx] = 0;
      entry_early[ctx] = 0;
      entry_stranded[ctx] = 0;
      placed_valid[ctx] = 0;
    end
  endfunction

  // Check one entry, event or arm for each armed context, none for the others
  function automatic void check_entries();
    int count[CONTEXTS];
    int total;
    int outstanding;
    total = 0;
    for (int slot = 0; slot < 256; slot++) begin
      if (wheel.slot_ctx[slot].size() > 5) fail($sformatf("slot %0d holds %0d entries", slot, wheel.slot_ctx[slot].size()));
      for (int place = 0; place < wheel.slot_ctx[slot].size(); place++) begin
        count[wheel.slot_ctx[slot][place]]++;
        total++;
      end
    end
    if (total > PLACES) fail($sformatf("%0d places in use", total));
    max_in_use = maximum(max_in_use, total);
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      outstanding = count[ctx] + events_queued[ctx] + arms_queued[ctx];
      if (outstanding != int'(armed[ctx])) begin
        fail($sformatf("context %0d: armed %0d with %0d entries, %0d events and %0d arms in flight", ctx, armed[ctx],
                       count[ctx], events_queued[ctx], arms_queued[ctx]));
      end
    end
  endfunction

  // Clear the figures of a phase
  function automatic void clear_figures();
    arms = 0;
    arms_far = 0;
    moves = 0;
    moves_found_home = 0;
    moves_found_walked = 0;
    moves_missed_event = 0;
    moves_missed_rearm = 0;
    moves_missed_done = 0;
    moves_missed_outstanding = 0;
    moves_missed_bound = 0;
    moves_full = 0;
    moves_next_tick = 0;
    moves_earlier = 0;
    moves_later = 0;
    resets_with_moves = 0;
    expiries = 0;
    expiries_passed = 0;
    expiries_stranded = 0;
    early_events = 0;
    max_cancel_probes = 0;
    max_passed = 0;
    max_in_use = 0;
    max_late = 0;
    max_late_passed = 0;
    max_late_stranded = 0;
  endfunction

  // Let every deadline fire and expect no context armed afterwards
  function automatic void drain();
    int left;
    draining = 1;
    while (events.size() > 0) apply_event();
    while (requests.size() > 0) wheel_request();
    for (int tick = 0; tick < 33000; tick++) begin
      wheel_fire();
      while (events.size() > 0) apply_event();
      while (requests.size() > 0) wheel_request();
    end
    check_entries();
    left = 0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) left += armed[ctx];
    if (left != 0) fail($sformatf("%0d contexts still armed after every deadline has passed", left));
    draining = 0;
  endfunction

  // Report the figures of a phase
  function automatic void report(string name);
    $display("FIGURE timer_%s_arms %0d, %0d more than a turn ahead", name, arms, arms_far);
    $display("FIGURE timer_%s_moves %0d, %0d earlier and %0d later", name, moves, moves_earlier, moves_later);
    $display("FIGURE timer_%s_moves_found %0d at home, %0d after walking", name, moves_found_home, moves_found_walked);
    $display("FIGURE timer_%s_moves_missed %0d with the event on its way, %0d with the re-arm on its way, %0d fired and done, %0d left to fire, %0d beyond the cancel bound",
             name, moves_missed_event, moves_missed_rearm, moves_missed_done, moves_missed_outstanding, moves_missed_bound);
    $display("FIGURE timer_%s_moves_into_full_slots %0d, to the next tick %0d", name, moves_full, moves_next_tick);
    $display("FIGURE timer_%s_resets_with_moves_queued %0d", name, resets_with_moves);
    $display("FIGURE timer_%s_expiries %0d, %0d from passed slots, %0d of entries left by a move, early events %0d", name,
             expiries, expiries_passed, expiries_stranded, early_events);
    $display("FIGURE timer_%s_most_places_in_use %0d of %0d", name, max_in_use, PLACES);
    $display("FIGURE timer_%s_longest_cancel %0d slots, most slots passed %0d", name, max_cancel_probes, max_passed);
    $display("FIGURE timer_%s_latest_expiry %0d ticks, %0d after passing full slots, %0d from an entry left by a move", name,
             max_late, max_late_passed, max_late_stranded);
  endfunction

  // Arbitrary order of steps, requests, events, ticks and resets
  task automatic run_random(int used);
    int choice;
    int ahead;
    int first;
    int length;
    $display("timer_check: %0d actions in random order over %0d contexts", RANDOM_ACTIONS, used);
    reset_all();
    clear_figures();
    contexts_used = used;
    paced = 0;
    for (int action = 0; action < RANDOM_ACTIONS; action++) begin
      choice = $urandom_range(0, 999);
      if (events.size() > 64) choice = 700;
      else if (requests.size() > 64) choice = 400;
      if (choice < 330) begin
        partition_step($urandom_range(0, contexts_used - 1), pick_ahead(1));
      end else if (choice < 340) begin
        ahead = pick_ahead(1);
        first = $urandom_range(0, contexts_used - 1);
        length = $urandom_range(6, 24);
        for (int i = 0; i < length; i++) partition_step((first + 37 * i) % contexts_used, ahead);
      end else if (choice < 640) begin
        if (requests.size() > 0) wheel_request();
      end else if (choice < 900) begin
        if (events.size() > 0) apply_event();
      end else if (choice < 999) begin
        wheel_fire();
      end else if (action % 7 == 0) begin
        reset_all();
      end
      if (action % 101 == 0) check_entries();
    end
    drain();
  endtask

  // Every request reaches the wheel in the tick it was sent or the next one
  task automatic run_paced(int used);
    int steps;
    int ahead;
    int first;
    int length;
    int keep;
    $display("timer_check: %0d ticks over %0d contexts with every request placed within a tick", PACED_TICKS, used);
    reset_all();
    clear_figures();
    contexts_used = used;
    paced = 1;
    for (int tick = 0; tick < PACED_TICKS; tick++) begin
      wheel_fire();

      // Place the requests held over the tick, before or after its events
      if ($urandom_range(0, 1) == 0) begin
        while (requests.size() > 0 && requests[0].sent < wheel_tick) wheel_request();
        while (events.size() > 0) apply_event();
      end else begin
        while (events.size() > 0) apply_event();
        while (requests.size() > 0 && requests[0].sent < wheel_tick) wheel_request();
      end

      // Take steps, with the wheel following behind
      steps = $urandom_range(0, 40);
      for (int step = 0; step < steps; step++) begin
        if ($urandom_range(0, 19) == 0) begin
          ahead = pick_ahead(0);
          first = $urandom_range(0, contexts_used - 1);
          length = $urandom_range(6, 24);
          for (int i = 0; i < length; i++) partition_step((first + 37 * i) % contexts_used, ahead);
        end else begin
          partition_step($urandom_range(0, contexts_used - 1), pick_ahead(0));
        end
        if ($urandom_range(0, 2) == 0) while (requests.size() > 0) wheel_request();
      end

      // Hold some requests over the next tick
      keep = ($urandom_range(0, 3) == 0) ? $urandom_range(0, requests.size()) : 0;
      while (requests.size() > keep) wheel_request();
      check_entries();
    end

    drain();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    wheel = new();
    run_random(CONTEXTS);
    report("random_all");
    run_random(160);
    report("random_few");
    run_paced(CONTEXTS);
    report("paced_all");
    run_paced(160);
    report("paced_few");
    if (errors == 0) begin
      $display("timer_check: PASS");
    end else begin
      $display("timer_check: FAIL %0d errors", errors);
      $fatal(1, "timer_check failed");
    end
    $finish;
  end

endmodule
