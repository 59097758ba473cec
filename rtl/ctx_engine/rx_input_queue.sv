// Receive input queue

module rx_input_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic [127:0] rx_tdata,
  input  logic [15:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic rx_tuser,
  input  logic rx_tvalid,
  output logic rx_tready,
  output logic head_valid,
  output logic [127:0] head_data,
  output logic [15:0] head_keep,
  output logic head_last,
  output logic head_user,
  input  logic head_pop
);

  // Input register
  logic [127:0] input_data;
  logic [15:0] input_keep;
  logic input_last;
  logic input_user;
  logic input_seen;
  logic ready_seen;
  logic input_valid;

  // Queue entries
  logic [1:0][127:0] queue_data;
  logic [1:0][15:0] queue_keep;
  logic [1:0] queue_last;
  logic [1:0] queue_user;
  logic read_pointer;
  logic write_pointer;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic queue_push;
  logic queue_pop;
  logic queue_empty;

  // Capture the pins unconditionally
  always_ff @(posedge clk) begin
    input_data <= rx_tdata;
    input_keep <= rx_tkeep;
    input_last <= rx_tlast;
    input_user <= rx_tuser;
    input_seen <= rx_tvalid;
  end

  // Remember the ready of the captured cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= rx_tready;
    end
  end

  assign input_valid = input_seen && ready_seen;

  // Head of the queue
  assign queue_empty = (queue_count == 2'd0);
  assign head_valid = !queue_empty || input_valid;
  assign head_data = queue_empty ? input_data : queue_data[read_pointer];
  assign head_keep = queue_empty ? input_keep : queue_keep[read_pointer];
  assign head_last = queue_empty ? input_last : queue_last[read_pointer];
  assign head_user = queue_empty ? input_user : queue_user[read_pointer];

  // Queue the input beat unless it leaves at once
  assign queue_push = input_valid && (!queue_empty || !head_pop);
  assign queue_pop = head_pop && !queue_empty;
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[write_pointer] <= input_data;
      queue_keep[write_pointer] <= input_keep;
      queue_last[write_pointer] <= input_last;
      queue_user[write_pointer] <= input_user;
    end
  end

  // Pointers and ready
  // Ready is granted only when two more beats fit, since a beat may be
  // in the input register and another on the wire when the queue stops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      queue_count <= 2'd0;
      rx_tready <= 1'b0;
    end else begin
      if (queue_pop) begin
        read_pointer <= !read_pointer;
      end
      if (queue_push) begin
        write_pointer <= !write_pointer;
      end
      queue_count <= queue_count_next;
      rx_tready <= enable && ((queue_count_next == 2'd0) || (queue_count_next == 2'd1 && !rx_tready));
    end
  end

endmodule
