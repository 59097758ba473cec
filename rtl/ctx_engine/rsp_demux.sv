// Response channel demultiplexer

module rsp_demux
  import sem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  // Response channel
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic [31:0] rsp_data,

  // Lookup results
  output logic result_valid,
  output logic [TAG_W-1:0] result_tag,
  output logic result_hit,
  output logic [CTX_W-1:0] result_ctx,

  // Timer events and insert failures
  output logic event_valid,
  output logic [3:0] event_kind,
  output logic [CTX_W-1:0] event_ctx,
  output logic [TICK_W-1:0] event_tick,
  input  logic event_ready,

  // Event places held for the outcomes of client commands
  output logic place_free,
  input  logic place_claim,
  input  logic place_return,

  // Tick count
  output logic [TICK_W-1:0] now_tick
);

  // Event queue: the head register and three entries behind it
  localparam int STORE_DEPTH = 3;

  typedef struct packed {
    logic [3:0] kind;
    logic [CTX_W-1:0] ctx;
    logic [TICK_W-1:0] tick;
  } event_entry_t;

  logic ready_q;
  logic ready_next;
  logic word_offered_q;
  logic word_valid_q;
  logic [31:0] word_q;
  logic [3:0] kind;
  logic [TAG_W-1:0] word_tag;
  logic [CTX_W-1:0] word_result_ctx;
  logic [CTX_W-1:0] word_request_ctx;
  logic [CTX_W-1:0] word_timer_ctx;
  logic [TICK_W-1:0] word_tick;

  logic is_result;
  logic is_timer_event;
  logic is_insert_full;
  logic is_insert_foreign;
  logic is_insert_outcome;
  logic carries_tick;
  logic held_untimed;

  event_entry_t push_entry;
  logic push;
  logic pop;
  logic head_valid_q;
  event_entry_t head_q;
  logic head_take;
  logic store_out;
  event_entry_t [STORE_DEPTH-1:0] store_q;
  event_entry_t store_head;
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [1:0] store_count_q;
  logic [2:0] claimed_q;
  logic [2:0] count_filled;
  logic [TICK_W-1:0] now_tick_q;

  // Register the response word, taken or not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_offered_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      word_offered_q <= rsp_valid;
      word_valid_q <= rsp_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    word_q <= rsp_data;
  end

  // Split the word by its result and timer layouts
  assign kind = word_q[31:28];
  assign word_tag = word_q[27:24];
  assign word_result_ctx = word_q[23:14];
  assign word_request_ctx = word_q[13:4];
  assign word_timer_ctx = word_q[25:16];
  assign word_tick = word_q[15:0];

  // Decode the response kind
  assign is_result = word_valid_q && (kind == RSP_LOOKUP_HIT || kind == RSP_LOOKUP_MISS);
  assign is_timer_event = word_valid_q && kind == RSP_TIMER_EVENT;
  assign is_insert_full = word_valid_q && kind == RSP_INSERT_FULL;
  assign is_insert_foreign = word_valid_q && kind == RSP_INSERT_PRESENT && word_result_ctx != word_request_ctx;
  assign is_insert_outcome = word_valid_q && (kind == RSP_INSERT_DONE || kind == RSP_INSERT_PRESENT || kind == RSP_INSERT_FULL);
  assign carries_tick = word_offered_q && (kind == RSP_TICK || kind == RSP_TIMER_EVENT);

  // Pass lookup results straight on
  assign result_valid = is_result;
  assign result_tag = word_tag;
  assign result_hit = kind == RSP_LOOKUP_HIT;
  assign result_ctx = word_result_ctx;

  // Normalize the event entry
  // The two words place the context index differently; an insert failure carries its tag as the tick.
  // A key present under another context fails the insert as set full does.
  always_comb begin
    push_entry.kind = kind;
    if (kind == RSP_TIMER_EVENT) begin
      push_entry.ctx = word_timer_ctx;
      push_entry.tick = word_tick;
    end else begin
      push_entry.kind = RSP_INSERT_FULL;
      push_entry.ctx = word_request_ctx;
      push_entry.tick = TICK_W'(word_tag);
    end
  end

  // Queue the events
  // The head sits in its own register so that the pipeline sees the event straight from flops.
  // New events always enter the store, which keeps the late ready off the store's enables.
  assign push = is_timer_event || is_insert_full || is_insert_foreign;
  assign pop = head_valid_q && event_ready;
  assign head_take = !head_valid_q || pop;
  assign store_out = head_take && store_count_q != 2'd0;

  // Append the new event
  always_ff @(posedge clk) begin
    if (push) begin
      store_q[write_pointer_q] <= push_entry;
    end
  end

  // Advance the pointers modulo the store depth
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      store_count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == 2'(STORE_DEPTH - 1)) ? 2'd0 : write_pointer_q + 2'd1;
      end
      if (store_out) begin
        read_pointer_q <= (read_pointer_q == 2'(STORE_DEPTH - 1)) ? 2'd0 : read_pointer_q + 2'd1;
      end
      store_count_q <= store_count_q + {1'b0, push} - {1'b0, store_out};
    end
  end

  // Load the head from the store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_take) begin
      head_valid_q <= store_count_q != 2'd0;
    end
  end

  // Select the oldest stored entry
  // The pointer never reaches 3, so the last entry also serves that code and no unknown value is read.
  always_comb begin
    case (read_pointer_q)
      2'd0: store_head = store_q[0];
      2'd1: store_head = store_q[1];
      default: store_head = store_q[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (store_out) begin
      head_q <= store_head;
    end
  end

  assign event_valid = head_valid_q;
  assign event_kind = head_q.kind;
  assign event_ctx = head_q.ctx;
  assign event_tick = head_q.tick;

  // Hold a place for each client command until its insert's outcome arrives
  // A command that sends no insert gives its place back after write-back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed_q <= '0;
    end else begin
      claimed_q <= claimed_q + {2'b00, place_claim} - {2'b00, is_insert_outcome} - {2'b00, place_return};
    end
  end

  // Count the places taken
  // A failed insert outcome counts in its command's claimed place until it enters the store.
  // The count ignores this cycle's pop, which comes late from the pipeline's event selection
  // and would not fit the cycle with it.
  assign count_filled = {2'b00, head_valid_q} + {1'b0, store_count_q} + {2'b00, is_timer_event} + claimed_q;

  // Take a held word that needs no free place in the next cycle
  // Results, outcomes and ticks never wait for a timer event's place: a failed insert already
  // holds its place. Ready pulses for one cycle only, since the word behind it is not yet known.
  assign held_untimed = word_offered_q && !word_valid_q && !ready_q && kind != RSP_TIMER_EVENT;

  // Keep one place free of timer events for the next command
  // A word accepted now is queued one cycle later, so ready stays high only while the places
  // taken, that word and one more still leave a place free.
  assign ready_next = enable && ((ready_q ? count_filled <= 3'd1 : count_filled <= 3'd2) || held_untimed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Let a command claim the place kept from timer events
  // Timer words in flight at a claim can take the places that the rule keeps for them, and a
  // claim never follows a claim in the next cycle, since a command holds the reserved entry.
  assign place_free = count_filled <= 3'd3;

  assign rsp_ready = ready_q;

  // Follow the tick count of every timer event and tick word offered
  // A word held back by a full queue still carries the current count, which the router keeps up to date.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_tick_q <= '0;
    end else if (carries_tick) begin
      now_tick_q <= word_tick;
    end
  end

  assign now_tick = now_tick_q;

endmodule
