// Timer wheel of one port

module timer_wheel
  import sem_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] tick_count,

  // Arms and moves from the station
  input  logic        arm_valid,
  output logic        arm_ready,
  input  logic        arm_move,
  input  logic [9:0]  arm_ctx,
  input  logic [15:0] arm_deadline,
  input  logic [15:0] arm_old_deadline,

  // Timer events and ticks to the router
  output logic        event_valid,
  input  logic        event_ready,
  output logic [31:0] event_data,

  output logic        sweep_done
);

  logic reset_active;
  logic [15:0] global_tick;
  logic [15:0] now;
  logic        tick_pending;

  // Sweep state
  logic       sweep_active;
  logic [7:0] sweep_address;

  // Probe kinds and slot stage phases
  localparam logic [1:0] PROBE_TICK = 2'd0;
  localparam logic [1:0] PROBE_INSERT = 2'd1;
  localparam logic [1:0] PROBE_CANCEL = 2'd2;
  localparam logic [1:0] PHASE_INSERT = 2'd0;
  localparam logic [1:0] PHASE_CANCEL = 2'd1;
  localparam logic [1:0] PHASE_WAIT = 2'd2;

  // Arm queue
  logic [3:0]       queue_move;
  logic [3:0][9:0]  queue_ctx;
  logic [3:0][15:0] queue_deadline;
  logic [3:0][15:0] queue_old_deadline;
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic [2:0] queue_fill;
  logic       queue_push;
  logic       queue_pop;
  logic       queue_clock;

  // Deadline difference stage
  logic        delta_valid;
  logic        delta_move;
  logic [15:0] delta;
  logic [15:0] delta_old;
  logic [7:0]  delta_deadline;
  logic [7:0]  delta_old_deadline;
  logic [9:0]  delta_ctx;

  // Slot stage
  logic       slot_valid;
  logic [1:0] slot_phase;
  logic [7:0] slot_address;
  logic [7:0] slot_cancel_address;
  logic [9:0] slot_ctx;
  logic [7:0] next_slot;
  logic [7:0] next_cancel_slot;

  // Read stage
  logic       read_valid;
  logic [1:0] read_kind;
  logic [7:0] read_slot;
  logic [9:0] read_ctx;
  logic [2:0] read_walk;
  logic       forward_hit;

  // Modify stage
  logic        modify_valid;
  logic [1:0]  modify_kind;
  logic [7:0]  modify_slot;
  logic [9:0]  modify_ctx;
  logic [2:0]  modify_walk;
  timer_slot_t modify_word;
  timer_slot_t write_word;
  logic        modify_insert;
  logic        modify_cancel;
  logic        room;
  logic [4:0]  match;
  logic        found;
  logic [9:0]  last_ctx;
  logic        walk_on;
  logic        modify_writes;
  logic        modify_retry;
  logic        cancel_found;
  logic        cancel_end;

  // Event queue
  logic             event_busy;
  logic [2:0]       event_count;
  logic [4:0][9:0]  event_ctx;
  logic [2:0]       event_index;
  logic [9:0]       event_next_ctx;
  logic             event_load;
  logic             event_clock;

  // Issue control
  logic block_arms;
  logic pins_free;
  logic slot_ready;
  logic slot_issue;
  logic slot_free;
  logic tick_issue;
  logic slot_load;
  logic delta_load;

  // SRAM pins
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  assign reset_active = !rst_n;

  // Sample the tick count from the generator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      global_tick <= '0;
    end else begin
      global_tick <= tick_count;
    end
  end

  assign tick_pending = global_tick != now;

  // Sweep every slot to zero after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      sweep_active <= sweep_address != 8'd255;
    end
  end

  assign sweep_done = !sweep_active;

  // Arm queue
  assign arm_ready = queue_fill != 3'd4;
  assign queue_push = arm_valid && arm_ready;
  assign queue_pop = delta_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_fill <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_fill <= queue_fill + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_push),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .clk_gated(queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (queue_push) begin
      queue_move[queue_write_pointer] <= arm_move;
      queue_ctx[queue_write_pointer] <= arm_ctx;
      queue_deadline[queue_write_pointer] <= arm_deadline;
      queue_old_deadline[queue_write_pointer] <= arm_old_deadline;
    end
  end

  // Hold new arms back while a tick waits for an empty pipeline
  assign block_arms = tick_pending && !event_busy;

  // Only a new read may use the pins when no write or retry is due
  // A move keeps the slot stage from its cancel until its insert issues, so the tick waits for the whole move.
  assign pins_free = !sweep_active && !modify_valid;
  assign slot_ready = slot_valid && (slot_phase != PHASE_WAIT);
  assign slot_issue = slot_ready && pins_free;
  assign slot_free = slot_issue && (slot_phase == PHASE_INSERT);
  assign tick_issue = tick_pending && !event_busy && pins_free && !slot_valid && !delta_valid && !read_valid;
  assign slot_load = !slot_valid || slot_free;
  assign delta_load = (queue_fill != 3'd0) && !block_arms && (!delta_valid || slot_load);

  // Subtract the current tick from the deadline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else if (delta_load) begin
      delta_valid <= 1'b1;
    end else if (slot_load) begin
      delta_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (delta_load) begin
      delta_move <= queue_move[queue_read_pointer];
      delta <= queue_deadline[queue_read_pointer] - now;
      delta_old <= queue_old_deadline[queue_read_pointer] - now;
      delta_deadline <= queue_deadline[queue_read_pointer][7:0];
      delta_old_deadline <= queue_old_deadline[queue_read_pointer][7:0];
      delta_ctx <= queue_ctx[queue_read_pointer];
    end
  end

  // Choose the slots: the deadline's own slot when ahead, else the next tick's
  // A deadline more than a turn ahead fires early in its own slot, and the partition re-arms it.
  always_comb begin
    if (delta[15] || (delta == 16'd0)) begin
      next_slot = now[7:0] + 8'd1;
    end else begin
      next_slot = delta_deadline;
    end
    if (delta_old[15] || (delta_old == 16'd0)) begin
      next_cancel_slot = now[7:0] + 8'd1;
    end else begin
      next_cancel_slot = delta_old_deadline;
    end
  end

  // Step a move through its cancel, the wait for the cancel's result, and its insert
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_phase <= PHASE_INSERT;
    end else if (slot_load) begin
      slot_valid <= delta_valid;
      slot_phase <= delta_move ? PHASE_CANCEL : PHASE_INSERT;
    end else if (slot_issue) begin
      slot_phase <= PHASE_WAIT;
    end else if (cancel_found) begin
      slot_phase <= PHASE_INSERT;
    end else if (cancel_end) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load && delta_valid) begin
      slot_address <= next_slot;
      slot_cancel_address <= next_cancel_slot;
      slot_ctx <= delta_ctx;
    end
  end

  // Advance the wheel when a tick is issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else if (tick_issue) begin
      now <= now + 16'd1;
    end
  end

  // Drive the slot SRAM
  always_comb begin
    sram_enable = sweep_active || modify_writes || modify_retry || slot_issue || tick_issue;
    sram_write = sweep_active || modify_writes;
    sram_write_data = sweep_active ? 64'd0 : write_word;
    if (sweep_active) begin
      sram_address = sweep_address;
    end else if (modify_retry) begin
      sram_address = modify_slot + 8'd1;
    end else if (modify_valid) begin
      sram_address = modify_slot;
    end else if (slot_issue && (slot_phase == PHASE_CANCEL)) begin
      sram_address = slot_cancel_address;
    end else if (slot_issue) begin
      sram_address = slot_address;
    end else begin
      sram_address = now[7:0] + 8'd1;
    end
  end

  sram_256x64 u_slots (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= modify_retry || slot_issue || tick_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_retry) begin
      read_kind <= modify_kind;
      read_slot <= modify_slot + 8'd1;
      read_ctx <= modify_ctx;
      read_walk <= modify_walk + 3'd1;
    end else if (slot_issue && (slot_phase == PHASE_CANCEL)) begin
      read_kind <= PROBE_CANCEL;
      read_slot <= slot_cancel_address;
      read_ctx <= slot_ctx;
      read_walk <= 3'd0;
    end else if (slot_issue) begin
      read_kind <= PROBE_INSERT;
      read_slot <= slot_address;
      read_ctx <= slot_ctx;
      read_walk <= 3'd0;
    end else if (tick_issue) begin
      read_kind <= PROBE_TICK;
      read_slot <= now[7:0] + 8'd1;
    end
  end

  // Forward the word written behind this read
  assign forward_hit = modify_writes && (modify_slot == read_slot);

  // Modify stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      modify_kind <= read_kind;
      modify_slot <= read_slot;
      modify_ctx <= read_ctx;
      modify_walk <= read_walk;
      modify_word <= forward_hit ? write_word : timer_slot_t'(sram_read_data);
    end
  end

  // Find the context among the valid entries of a cancel's slot
  // A removal leaves a stale index above the count, so only entries below it are compared.
  assign modify_insert = modify_kind == PROBE_INSERT;
  assign modify_cancel = modify_kind == PROBE_CANCEL;
  assign room = modify_word.count < 3'd5;

  always_comb begin
    for (int place = 0; place < 5; place++) begin
      match[place] = (place[2:0] < modify_word.count) && (modify_word.ctx[place] == modify_ctx);
    end
  end

  assign found = |match;

  always_comb begin
    case (modify_word.count)
      3'd2: last_ctx = modify_word.ctx[1];
      3'd3: last_ctx = modify_word.ctx[2];
      3'd4: last_ctx = modify_word.ctx[3];
      3'd5: last_ctx = modify_word.ctx[4];
      default: last_ctx = modify_word.ctx[0];
    endcase
  end

  // Walk on past a full slot, or past a filled one for at most four further cancel reads
  assign walk_on = modify_word.filled && (modify_walk != 3'd4);
  assign modify_writes = modify_valid && (modify_kind == PROBE_TICK || (modify_insert && room) || (modify_cancel && found));
  assign modify_retry = modify_valid && ((modify_insert && !room) || (modify_cancel && !found && walk_on));
  assign cancel_found = modify_valid && modify_cancel && found;
  assign cancel_end = modify_valid && modify_cancel && !found && !walk_on;

  // Add the context in the first free place, take it out for a cancel, or clear the slot for a tick
  // The write that fills the slot sets filled, and only the tick's clear takes it away.
  always_comb begin
    write_word = '0;
    if (modify_insert) begin
      write_word = modify_word;
      write_word.count = modify_word.count + 3'd1;
      write_word.filled = modify_word.filled || (modify_word.count == 3'd4);
      for (int place = 0; place < 5; place++) begin
        if (modify_word.count == place[2:0]) begin
          write_word.ctx[place] = modify_ctx;
        end
      end
    end else if (modify_cancel) begin
      write_word = modify_word;
      write_word.count = modify_word.count - 3'd1;
      for (int place = 0; place < 5; place++) begin
        if (match[place]) begin
          write_word.ctx[place] = last_ctx;
        end
      end
    end
  end

  // Event queue
  assign event_load = modify_valid && (modify_kind == PROBE_TICK);

  clock_gate u_event_gate (
    .clk(clk),
    .enable(event_load),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .clk_gated(event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (event_load) begin
      event_count <= modify_word.count;
      event_ctx <= modify_word.ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_busy <= 1'b0;
      event_index <= '0;
    end else if (event_load) begin
      event_busy <= 1'b1;
      event_index <= '0;
    end else if (event_valid && event_ready) begin
      if (event_index == event_count) begin
        event_busy <= 1'b0;
      end
      event_index <= event_index + 3'd1;
    end
  end

  // Send each context, then the tick, with the generator's count
  // The count is that of the cycle the word leaves, which after a held channel is ahead of the wheel's own.
  assign event_valid = event_busy;

  always_comb begin
    case (event_index)
      3'd0: event_next_ctx = event_ctx[0];
      3'd1: event_next_ctx = event_ctx[1];
      3'd2: event_next_ctx = event_ctx[2];
      3'd3: event_next_ctx = event_ctx[3];
      default: event_next_ctx = event_ctx[4];
    endcase
  end

  always_comb begin
    if (event_index == event_count) begin
      event_data = {RSP_TICK, 2'b00, 10'd0, global_tick};
    end else begin
      event_data = {RSP_TIMER_EVENT, 2'b00, event_next_ctx, global_tick};
    end
  end

endmodule
