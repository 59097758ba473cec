// Shared four-way lookup table

module lookup_table
  import sem_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Ingress register from the arbiter
  input  logic             ingress_valid,
  input  logic [1:0]       ingress_port,
  input  logic [1:0]       ingress_op,
  input  logic [3:0]       ingress_tag,
  input  logic [1:0]       ingress_key_type,
  input  logic [9:0]       ingress_ctx,
  input  logic [23:0]      ingress_signature,
  input  logic [3:0][10:0] ingress_sets,
  output logic             ingress_take,

  // Results, one valid per port
  output logic [3:0]       result_valid,
  output logic [31:0]      result_data,

  // Status and counters
  output logic             sweep_done,
  output logic [31:0]      lookup_count,
  output logic [31:0]      insert_count,
  output logic [31:0]      insert_full_count,
  output logic [31:0]      delete_count
);

  localparam logic [1:0] OP_LOOKUP = REQ_LOOKUP[1:0];
  localparam logic [1:0] OP_INSERT = REQ_INSERT[1:0];
  localparam logic [1:0] OP_DELETE = REQ_DELETE[1:0];

  logic reset_active;

  // Sweep state
  logic        sweep_active;
  logic [10:0] sweep_address;

  // Read issue stage
  logic             read_valid;
  logic [1:0]       read_port;
  logic [1:0]       read_op;
  logic [3:0]       read_tag;
  logic [1:0]       read_key_type;
  logic [9:0]       read_ctx;
  logic [23:0]      read_signature;
  logic [3:0][10:0] read_sets;

  // Read data stage
  logic             data_valid;
  logic [1:0]       data_port;
  logic [1:0]       data_op;
  logic [3:0]       data_tag;
  logic [1:0]       data_key_type;
  logic [9:0]       data_ctx;
  logic [23:0]      data_signature;
  logic [3:0][10:0] data_sets;
  logic [3:0][38:0] data_entries;

  // Result and write stage
  logic             ingress_closed;
  logic [3:0]       write_way;
  logic [3:0]       read_way;
  logic [3:0][10:0] write_sets;
  logic [38:0]      write_entry;
  logic             count_lookup;
  logic             count_insert;
  logic             count_insert_full;
  logic             count_delete;
  logic [3:0]       next_write_way;
  logic [3:0]       next_read_way;
  logic [3:0][10:0] next_write_sets;
  logic [38:0]      next_write_entry;

  // Relocation registers
  logic [3:0]       move_state;
  logic [1:0]       move_step;
  logic [1:0]       move_way;
  logic [37:0]      move_entry;
  logic [3:0]       move_tag;
  logic [3:0][10:0] move_sets;
  logic [3:0][37:0] move_occupant;
  logic [2:0][3:0]  move_first_free;
  logic [2:0][37:0] move_far;
  logic [2:0][10:0] move_far_base;
  logic [2:0][3:1]  move_far_free;
  logic             move_clock;
  logic             far_clock;

  // Relocation search
  logic [3:0][3:0][10:0] first_sets;
  logic [3:0][10:0]      first_group_sets;
  logic [2:0][3:1][10:0] far_sets;
  logic [3:0][3:0]       first_place_free;
  logic [2:0][3:1]       far_place_free;
  logic [3:0]            read_free;
  logic                  first_found;
  logic [1:0]            first_occupant;
  logic [1:0]            first_way;
  logic                  far_found;
  logic [1:0]            far_entry;
  logic [1:0]            far_way;
  logic [3:0][1:0]       way_occupant;
  logic [3:1][1:0]       way_far;
  logic                  capture_first;
  logic                  capture_far;
  logic [3:0]            next_move_state;
  logic [1:0]            next_move_way;
  logic                  move_done;
  logic                  move_refused;

  // Compare stage signals
  lookup_entry_t [3:0] entries;
  logic [3:0]  match;
  logic [3:0]  own;
  logic [3:0]  free;
  logic [3:0]  first_free;
  logic [9:0]  match_ctx;
  logic [3:0]  result_kind;
  logic [9:0]  result_ctx;
  logic [3:0]  pipeline_write_way;
  logic        hit;
  logic        has_free;
  logic        full_hold;
  logic        start_move;

  // SRAM pins
  logic [3:0]        way_enable;
  logic [3:0]        way_write;
  logic [3:0][10:0]  way_address;
  logic [3:0][38:0]  way_read_data;

  logic read_conflict;
  logic data_conflict;
  logic write_behind_insert;
  logic stall;
  logic read_clock;
  logic data_clock;

  assign reset_active = !rst_n;

  // Sweep every entry to zero after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 11'd1;
      sweep_active <= sweep_address != 11'd2047;
    end
  end

  assign sweep_done = !sweep_active;

  // Find a set that an older insert or delete is about to write
  always_comb begin
    read_conflict = 1'b0;
    data_conflict = 1'b0;
    for (int way = 0; way < 4; way++) begin
      if (ingress_sets[way] == read_sets[way]) begin
        read_conflict = 1'b1;
      end
      if (ingress_sets[way] == data_sets[way]) begin
        data_conflict = 1'b1;
      end
    end
  end

  // Hold the ingress word while its set is written, or a write or a move has the pins.
  // An insert with four places taken also holds it in its compare cycle, and an insert in the
  // read stage holds inserts and deletes, so that nothing younger writes while a move reads.
  assign write_behind_insert = read_valid && (read_op == OP_INSERT) && (ingress_op != OP_LOOKUP);

  assign stall = sweep_active
              || ingress_closed
              || full_hold
              || write_behind_insert
              || (read_valid && (read_op != OP_LOOKUP) && read_conflict)
              || (data_valid && (data_op != OP_LOOKUP) && data_conflict);

  assign ingress_take = ingress_valid && !stall;

  // Drive the way SRAMs
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_enable[way] = sweep_active || write_way[way] || read_way[way] || ingress_take;
      way_write[way] = sweep_active || write_way[way];
      if (sweep_active) begin
        way_address[way] = sweep_address;
      end else if (write_way[way] || read_way[way]) begin
        way_address[way] = write_sets[way];
      end else begin
        way_address[way] = ingress_sets[way];
      end
    end
  end

  sram_2048x39 u_way0 (
    .clk(clk),
    .enable(way_enable[0]),
    .write(way_write[0]),
    .address(way_address[0]),
    .write_data(write_entry),
    .read_data(way_read_data[0])
  );

  sram_2048x39 u_way1 (
    .clk(clk),
    .enable(way_enable[1]),
    .write(way_write[1]),
    .address(way_address[1]),
    .write_data(write_entry),
    .read_data(way_read_data[1])
  );

  sram_2048x39 u_way2 (
    .clk(clk),
    .enable(way_enable[2]),
    .write(way_write[2]),
    .address(way_address[2]),
    .write_data(write_entry),
    .read_data(way_read_data[2])
  );

  sram_2048x39 u_way3 (
    .clk(clk),
    .enable(way_enable[3]),
    .write(way_write[3]),
    .address(way_address[3]),
    .write_data(write_entry),
    .read_data(way_read_data[3])
  );

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ingress_take;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(ingress_take),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .clk_gated(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_op <= ingress_op;
    read_port <= ingress_port;
    read_tag <= ingress_tag;
    read_key_type <= ingress_key_type;
    read_ctx <= ingress_ctx;
    read_signature <= ingress_signature;
    read_sets <= ingress_sets;
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(read_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .clk_gated(data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_op <= read_op;
    data_entries <= way_read_data;
    data_port <= read_port;
    data_tag <= read_tag;
    data_key_type <= read_key_type;
    data_ctx <= read_ctx;
    data_signature <= read_signature;
    data_sets <= read_sets;
  end

  // Compare every way with the key
  // A delete also needs its own context index there, since two keys with one signature and one set look alike.
  assign entries = data_entries;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match[way] = entries[way].valid
                && (entries[way].key_type == data_key_type)
                && (entries[way].port == data_port)
                && (entries[way].signature == data_signature);
      own[way] = match[way] && (entries[way].ctx == data_ctx);
      free[way] = !entries[way].valid;
    end
  end

  assign hit = |match;
  assign has_free = |free;

  // Hold the ingress behind an insert with four places taken, and move if none matches
  assign full_hold = data_valid && (data_op == OP_INSERT) && !has_free;
  assign start_move = full_hold && !hit;

  // Select the lowest matching and the lowest free way
  always_comb begin
    if (match[0]) begin
      match_ctx = entries[0].ctx;
    end else if (match[1]) begin
      match_ctx = entries[1].ctx;
    end else if (match[2]) begin
      match_ctx = entries[2].ctx;
    end else begin
      match_ctx = entries[3].ctx;
    end
  end

  assign first_free[0] = free[0];
  assign first_free[1] = free[1] && !free[0];
  assign first_free[2] = free[2] && !free[1] && !free[0];
  assign first_free[3] = free[3] && !free[2] && !free[1] && !free[0];

  // Decide the outcome and the write
  always_comb begin
    result_ctx = data_ctx;
    pipeline_write_way = 4'b0000;
    case (data_op)
      OP_INSERT: begin
        if (hit) begin
          result_kind = RSP_INSERT_PRESENT;
          result_ctx = match_ctx;
        end else if (has_free) begin
          result_kind = RSP_INSERT_DONE;
          pipeline_write_way = first_free;
        end else begin
          result_kind = RSP_INSERT_FULL;
        end
      end
      OP_DELETE: begin
        if (|own) begin
          result_kind = RSP_DELETE_DONE;
          pipeline_write_way = own;
        end else begin
          result_kind = RSP_DELETE_MISS;
        end
      end
      default: begin
        if (hit) begin
          result_kind = RSP_LOOKUP_HIT;
          result_ctx = match_ctx;
        end else begin
          result_kind = RSP_LOOKUP_MISS;
          result_ctx = '0;
        end
      end
    endcase
  end

  // Compute each occupant's set in every way, and each far entry's in ways 1 to 3
  always_comb begin
    for (int occupant = 0; occupant < 4; occupant++) begin
      for (int way = 0; way < 4; way++) begin
        first_sets[occupant][way] = other_way_set(occupant, move_sets[occupant], move_occupant[occupant][23:0], way);
      end
    end
    for (int far = 0; far < 3; far++) begin
      for (int way = 1; way < 4; way++) begin
        far_sets[far][way] = other_way_set(0, move_far_base[far], move_far[far][23:0], way);
      end
    end
  end

  // Compute first group 0 from the data stage, way a reading occupant a + 1
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      first_group_sets[way] = other_way_set((way + 1) % 4, data_sets[(way + 1) % 4], entries[(way + 1) % 4].signature, way);
    end
  end

  // Collect free bits and way-0 entries of the group read the cycle before
  assign capture_first = ((move_state == MOVE_FIRST) && (move_step != 2'd0)) || (move_state == MOVE_FIRST_DATA);
  assign capture_far = ((move_state == MOVE_FAR) && (move_step != 2'd0)) || (move_state == MOVE_FAR_DATA);

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      read_free[way] = !way_read_data[way][38];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_first) begin
      move_first_free <= {read_free, move_first_free[2:1]};
    end
    if (capture_far) begin
      move_far_free <= {read_free[3:1], move_far_free[2:1]};
    end
  end

  clock_gate u_far_gate (
    .clk(clk),
    .enable(capture_first),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .clk_gated(far_clock)
  );

  // Register the far entries' way-0 sets as well, which keeps each far address bit to an XOR of five
  always_ff @(posedge far_clock) begin
    move_far <= {way_read_data[0][37:0], move_far[2:1]};
    for (int far = 0; far < 3; far++) begin
      move_far_base[far] <= first_sets[far + 1][0];
    end
  end

  // Sort the free bits by occupant and far entry
  always_comb begin
    first_place_free = '0;
    for (int group = 0; group < 3; group++) begin
      for (int way = 0; way < 4; way++) begin
        first_place_free[(way + group + 1) % 4][way] = move_first_free[group][way];
      end
      for (int way = 1; way < 4; way++) begin
        far_place_free[(way - 1 + group) % 3][way] = move_far_free[group][way];
      end
    end
  end

  // Pick the first free place, occupant first, then target way
  always_comb begin
    first_found = 1'b0;
    first_occupant = 2'd0;
    for (int occupant = 3; occupant >= 0; occupant--) begin
      if (first_place_free[occupant] != 4'b0000) begin
        first_found = 1'b1;
        first_occupant = occupant[1:0];
      end
    end
    first_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (first_place_free[first_occupant][way]) begin
        first_way = way[1:0];
      end
    end
    far_found = 1'b0;
    far_entry = 2'd0;
    for (int far = 2; far >= 0; far--) begin
      if (far_place_free[far] != 3'b000) begin
        far_found = 1'b1;
        far_entry = far[1:0];
      end
    end
    far_way = 2'd1;
    for (int way = 3; way >= 1; way--) begin
      if (far_place_free[far_entry][way]) begin
        far_way = way[1:0];
      end
    end
  end

  // Find each way's first occupant or far entry with a free place there. In the picked way it
  // is the picked one, so a way's write address needs only its own free bits.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_occupant[way] = 2'd0;
      for (int occupant = 3; occupant >= 0; occupant--) begin
        if (first_place_free[occupant][way]) begin
          way_occupant[way] = occupant[1:0];
        end
      end
    end
    for (int way = 1; way < 4; way++) begin
      way_far[way] = 2'd0;
      for (int far = 2; far >= 0; far--) begin
        if (far_place_free[far][way]) begin
          way_far[way] = far[1:0];
        end
      end
    end
  end

  // Step the move and load the SRAM access of the next cycle
  always_comb begin
    next_move_state = move_state;
    next_move_way = move_way;
    next_read_way = 4'b0000;
    next_write_way = 4'b0000;
    next_write_sets = data_sets;
    if (data_valid && (data_op == OP_INSERT)) begin
      next_write_entry = {1'b1, data_key_type, data_port, data_ctx, data_signature};
    end else begin
      next_write_entry = '0;
    end
    move_done = 1'b0;
    move_refused = 1'b0;
    case (move_state)
      MOVE_IDLE: begin
        next_write_way = data_valid ? pipeline_write_way : 4'b0000;
        if (full_hold) begin
          next_write_sets = first_group_sets;
        end
        if (start_move) begin
          next_move_state = MOVE_FIRST;
          next_read_way = 4'b1111;
        end
      end
      MOVE_FIRST: begin
        for (int way = 0; way < 4; way++) begin
          if (move_step == 2'd0) begin
            next_write_sets[way] = first_sets[(way + 2) % 4][way];
          end else begin
            next_write_sets[way] = first_sets[(way + 3) % 4][way];
          end
        end
        if (move_step == 2'd2) begin
          next_move_state = MOVE_FIRST_DATA;
        end else begin
          next_read_way = 4'b1111;
        end
      end
      MOVE_FIRST_DATA: begin
        next_move_state = MOVE_PICK;
      end
      MOVE_PICK: begin
        if (first_found) begin
          next_move_state = MOVE_COPY;
          next_move_way = first_occupant;
          next_write_way = 4'b0001 << first_way;
          for (int way = 0; way < 4; way++) begin
            next_write_sets[way] = first_sets[way_occupant[way]][way];
          end
          next_write_entry = {1'b1, move_occupant[first_occupant]};
        end else begin
          next_move_state = MOVE_FAR;
          next_read_way = 4'b1110;
          for (int way = 1; way < 4; way++) begin
            next_write_sets[way] = far_sets[way - 1][way];
          end
        end
      end
      MOVE_FAR: begin
        for (int way = 1; way < 4; way++) begin
          if (move_step == 2'd0) begin
            next_write_sets[way] = far_sets[way % 3][way];
          end else begin
            next_write_sets[way] = far_sets[(way + 1) % 3][way];
          end
        end
        if (move_step == 2'd2) begin
          next_move_state = MOVE_FAR_DATA;
        end else begin
          next_read_way = 4'b1110;
        end
      end
      MOVE_FAR_DATA: begin
        next_move_state = MOVE_PICK_FAR;
      end
      MOVE_PICK_FAR: begin
        if (far_found) begin
          next_move_state = MOVE_COPY_FAR;
          next_move_way = far_entry + 2'd1;
          next_write_way = 4'b0001 << far_way;
          for (int way = 1; way < 4; way++) begin
            next_write_sets[way] = far_sets[way_far[way]][way];
          end
          next_write_entry = {1'b1, move_far[far_entry]};
        end else begin
          next_move_state = MOVE_IDLE;
          move_refused = 1'b1;
        end
      end
      MOVE_COPY_FAR: begin
        next_move_state = MOVE_COPY;
        next_write_way = 4'b0001;
        next_write_sets = first_sets[move_way];
        next_write_entry = {1'b1, move_occupant[move_way]};
      end
      MOVE_COPY: begin
        next_move_state = MOVE_PLACE;
        next_write_way = 4'b0001 << move_way;
        next_write_sets = first_sets[move_way];
        next_write_entry = {1'b1, move_entry};
        move_done = 1'b1;
      end
      default: begin
        next_move_state = MOVE_IDLE;
      end
    endcase
  end

  // Load the move registers in the compare cycle of an insert with four places taken
  clock_gate u_move_gate (
    .clk(clk),
    .enable(full_hold),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .clk_gated(move_clock)
  );

  always_ff @(posedge move_clock) begin
    move_entry <= {data_key_type, data_port, data_ctx, data_signature};
    move_tag <= data_tag;
    move_sets <= data_sets;
    for (int way = 0; way < 4; way++) begin
      move_occupant[way] <= entries[way][37:0];
    end
  end

  // Move state, result and write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_state <= MOVE_IDLE;
      read_way <= 4'b0000;
      result_valid <= 4'b0000;
      write_way <= 4'b0000;
      ingress_closed <= 1'b0;
      write_entry <= '0;
      count_lookup <= 1'b0;
      count_insert <= 1'b0;
      count_insert_full <= 1'b0;
      count_delete <= 1'b0;
    end else begin
      move_state <= next_move_state;
      read_way <= next_read_way;
      for (int port = 0; port < 4; port++) begin
        result_valid[port] <= (data_valid && !start_move && (data_port == port[1:0]))
                           || ((move_done || move_refused) && (move_entry[35:34] == port[1:0]));
      end
      write_way <= next_write_way;
      ingress_closed <= (next_write_way != 4'b0000) || (next_move_state != MOVE_IDLE);
      write_entry <= next_write_entry;
      count_lookup <= data_valid && (data_op == OP_LOOKUP);
      count_insert <= (data_valid && (result_kind == RSP_INSERT_DONE)) || move_done;
      count_insert_full <= move_refused;
      count_delete <= data_valid && (result_kind == RSP_DELETE_DONE);
    end
  end

  always_ff @(posedge clk) begin
    if (move_done || move_refused) begin
      result_data <= {move_done ? RSP_INSERT_DONE : RSP_INSERT_FULL, move_tag, move_entry[33:24], move_entry[33:24], 4'b0};
    end else begin
      result_data <= {result_kind, data_tag, result_ctx, data_ctx, 4'b0};
    end
    write_sets <= next_write_sets;
    if (((move_state == MOVE_FIRST) || (move_state == MOVE_FAR)) && (next_move_state == move_state)) begin
      move_step <= move_step + 2'd1;
    end else begin
      move_step <= 2'd0;
    end
    move_way <= next_move_way;
  end

  // Counters
  lookup_counter u_lookup_counter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment(count_lookup),
    .count(lookup_count)
  );

  lookup_counter u_insert_counter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment(count_insert),
    .count(insert_count)
  );

  lookup_counter u_insert_full_counter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment(count_insert_full),
    .count(insert_full_count)
  );

  lookup_counter u_delete_counter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment(count_delete),
    .count(delete_count)
  );

endmodule
