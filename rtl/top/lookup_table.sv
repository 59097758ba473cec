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
  logic             write_any;
  logic [3:0]       write_way;
  logic [3:0][10:0] write_sets;
  logic [38:0]      write_entry;
  logic             count_lookup;
  logic             count_insert;
  logic             count_insert_full;
  logic             count_delete;

  // Compare stage signals
  lookup_entry_t [3:0] entries;
  logic [3:0]  match;
  logic [3:0]  free;
  logic [3:0]  first_free;
  logic [9:0]  match_ctx;
  logic [3:0]  result_kind;
  logic [9:0]  result_ctx;
  logic [3:0]  next_write_way;
  logic        hit;
  logic        has_free;

  // SRAM pins
  logic [3:0]        way_enable;
  logic [3:0]        way_write;
  logic [3:0][10:0]  way_address;
  logic [3:0][38:0]  way_read_data;

  logic read_conflict;
  logic data_conflict;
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

  // Hold the ingress word while its set is written or a write has the pins
  assign stall = sweep_active
              || write_any
              || (read_valid && (read_op != OP_LOOKUP) && read_conflict)
              || (data_valid && (data_op != OP_LOOKUP) && data_conflict);

  assign ingress_take = ingress_valid && !stall;

  // Drive the way SRAMs
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_enable[way] = sweep_active || write_way[way] || ingress_take;
      way_write[way] = sweep_active || write_way[way];
      if (sweep_active) begin
        way_address[way] = sweep_address;
      end else if (write_way[way]) begin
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
  assign entries = data_entries;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match[way] = entries[way].valid
                && (entries[way].key_type == data_key_type)
                && (entries[way].port == data_port)
                && (entries[way].signature == data_signature);
      free[way] = !entries[way].valid;
    end
  end

  assign hit = |match;
  assign has_free = |free;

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
    next_write_way = 4'b0000;
    case (data_op)
      OP_INSERT: begin
        if (hit) begin
          result_kind = RSP_INSERT_PRESENT;
        end else if (has_free) begin
          result_kind = RSP_INSERT_DONE;
          next_write_way = first_free;
        end else begin
          result_kind = RSP_INSERT_FULL;
        end
      end
      OP_DELETE: begin
        if (hit) begin
          result_kind = RSP_DELETE_DONE;
          next_write_way = match;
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

  // Result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 4'b0000;
      write_way <= 4'b0000;
      write_any <= 1'b0;
      write_entry <= '0;
      count_lookup <= 1'b0;
      count_insert <= 1'b0;
      count_insert_full <= 1'b0;
      count_delete <= 1'b0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        result_valid[port] <= data_valid && (data_port == port[1:0]);
      end
      write_way <= data_valid ? next_write_way : 4'b0000;
      write_any <= data_valid && (next_write_way != 4'b0000);
      if (data_valid && (data_op == OP_INSERT)) begin
        write_entry <= {1'b1, data_key_type, data_port, data_ctx, data_signature};
      end else begin
        write_entry <= '0;
      end
      count_lookup <= data_valid && (data_op == OP_LOOKUP);
      count_insert <= data_valid && (result_kind == RSP_INSERT_DONE);
      count_insert_full <= data_valid && (result_kind == RSP_INSERT_FULL);
      count_delete <= data_valid && (result_kind == RSP_DELETE_DONE);
    end
  end

  always_ff @(posedge clk) begin
    result_data <= {result_kind, data_tag, result_ctx, 14'b0};
    write_sets <= data_sets;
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
