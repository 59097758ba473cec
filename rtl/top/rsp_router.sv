// Response router above one partition

module rsp_router
  import sem_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tick_count,

  // Results from the lookup table
  input  logic        result_valid,
  input  logic [31:0] result_data,
  output logic        credit_return,

  // Timer events and ticks from the wheel
  input  logic        event_valid,
  output logic        event_ready,
  input  logic [31:0] event_data,

  // Response channel to the partition
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data
);

  localparam int PLACES = 4;

  // Result buffer holds kind, tag and both context indices
  logic [PLACES-1:0][27:0] buffer;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fill;
  logic       buffer_empty;
  logic       take_buffer;
  logic       take_result;
  logic       take_event;
  logic       take;
  logic       push;
  logic [31:0] next_word;

  // Output buffer: the channel register and a spare word behind it
  logic        room;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        head_free;
  logic        load;

  // Timer event in the channel, and a result to pass it
  logic        channel_timer;
  logic        swap;

  // Tick count in a held channel
  logic        stalled;
  logic        channel_counts;
  logic        spare_counts;
  logic        stamp;
  logic        park_held;
  logic        park;
  logic [31:0] new_word;
  // Keep both candidate words as nets so that rsp_ready stays the last select
  // Without the keep, synthesis folded rsp_ready into the choice of source, three gates deep ahead of a
  // select line with a fan-out of 32, and the port missed its 520 ps budget.
  (* keep *) logic [31:0] word_taken;
  (* keep *) logic [31:0] word_held;
  logic        tick_parity;
  logic        tick_owed;
  logic        parked_valid;
  logic [5:0]  parked_high;
  logic [15:0] parked_low;
  logic [15:0] spare_low;

  assign buffer_empty = fill == 3'd0;

  // Take a word only while the spare is empty
  // Room comes from registers alone, so rsp_ready reaches nothing but the output buffer.
  // A word taken while the partition stalls waits in the spare.
  assign room = !spare_valid;

  // Results go first, then events
  // An event waits while the channel holds a timer event, so the output buffer never holds two and a
  // result can always pass the one that the partition has no place for.
  assign channel_timer = rsp_valid && rsp_data[31:28] == RSP_TIMER_EVENT;
  assign take_buffer = room && !buffer_empty;
  assign take_result = room && buffer_empty && result_valid;
  assign event_ready = room && buffer_empty && !result_valid && !channel_timer;
  assign take_event = event_ready && event_valid;
  assign take = take_buffer || take_result || take_event;
  assign push = result_valid && !take_result;

  // Pick the word taken
  always_comb begin
    if (take_buffer) begin
      next_word = {buffer[read_pointer], 4'b0};
    end else if (take_result) begin
      next_word = result_data;
    end else begin
      next_word = event_data;
    end
  end

  // Result buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take_buffer) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + {2'b00, push} - {2'b00, take_buffer};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= result_data[31:4];
    end
  end

  // Return a credit for each result that leaves the result buffer or bypasses it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= take_buffer || take_result;
    end
  end

  // Output buffer
  // A word set aside for a tick word returns to the channel in the next cycle, before the spare.
  assign head_free = !rsp_valid || rsp_ready;
  assign load = head_free && !parked_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      spare_valid <= 1'b0;
      parked_valid <= 1'b0;
    end else begin
      if (load) begin
        rsp_valid <= spare_valid || take;
      end
      spare_valid <= !load && (spare_valid || take);
      parked_valid <= park;
    end
  end

  // Keep the tick count flowing while the partition holds the channel
  // The partition reads the count of a timer event or tick word that it has not taken, so a held one takes
  // each new count, and a held word of another kind gives its place to a tick word for a cycle after a tick.
  assign stalled = rsp_valid && !rsp_ready;
  assign channel_counts = rsp_data[31:28] == RSP_TIMER_EVENT || rsp_data[31:28] == RSP_TICK;
  assign spare_counts = spare_data[31:28] == RSP_TIMER_EVENT || spare_data[31:28] == RSP_TICK;
  assign park_held = rsp_valid && !parked_valid && !channel_counts && tick_owed;
  assign park = park_held && !rsp_ready;
  assign stamp = park || (stalled && channel_counts && !swap);
  assign spare_low = spare_counts ? tick_count : spare_data[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_parity <= 1'b0;
      tick_owed <= 1'b0;
    end else begin
      tick_parity <= tick_count[0];
      tick_owed <= (tick_owed || tick_count[0] != tick_parity) && !stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (park_held) begin
      parked_high <= rsp_data[31:26];
      parked_low <= rsp_data[15:0];
    end
  end

  // Move a result in the spare ahead of a timer event in the channel
  // The partition may hold a timer event for as long as its event buffer is full, but takes a result at once.
  assign swap = channel_timer && spare_valid;

  // Build the next word for a taken channel and for a held one
  // Both come from registers, and rsp_ready, which comes late from the partition, only picks between them.
  assign new_word = spare_valid ? {spare_data[31:16], spare_low} : next_word;

  always_comb begin
    if (parked_valid) begin
      word_taken = {parked_high, rsp_data[25:16], parked_low};
    end else if (spare_valid || take) begin
      word_taken = new_word;
    end else begin
      word_taken = rsp_data;
    end
  end

  always_comb begin
    if (parked_valid) begin
      word_held = {parked_high, rsp_data[25:16], parked_low};
    end else if (!rsp_valid && (spare_valid || take)) begin
      word_held = new_word;
    end else if (park_held) begin
      word_held = {RSP_TICK, 2'b00, rsp_data[25:16], tick_count};
    end else if (swap) begin
      word_held = new_word;
    end else if (rsp_valid && channel_counts) begin
      word_held = {rsp_data[31:16], tick_count};
    end else begin
      word_held = rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= rsp_ready ? word_taken : word_held;
  end

  // Copy every word taken into the spare, kept only when the channel stalls
  // A swap puts the channel's timer event there, which a taken channel leaves unused.
  always_ff @(posedge clk) begin
    if (swap) begin
      spare_data <= rsp_data;
    end else if (take) begin
      spare_data <= next_word;
    end
  end

endmodule
