// Two-entry output queue

module ctx_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic       write_pointer_q;
  logic       read_pointer_q;
  logic [1:0] count_q;
  logic       pop;
  logic       reset_active;

  assign pop = out_valid && out_ready;
  assign reset_active = !rst_n;

  // Pointers and count
  // The writer reserves room before it loads, so the tail slot is always free when load is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      if (push) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      count_q <= count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  // Slots
  // Load writes the tail slot whenever a result may come; push keeps it only when one did.
  logic [WIDTH-1:0] slot_data [2];

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic             slot_clock;
    logic [WIDTH-1:0] slot_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(load && write_pointer_q == 1'(i)),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .clk_gated(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_q <= write_data;
    end

    assign slot_data[i] = slot_q;
  end

  assign out_valid = count_q != 2'd0;
  assign out_data = slot_data[read_pointer_q];

endmodule
