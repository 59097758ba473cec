// Transmit output buffer

module tx_output_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic push_valid,
  input  logic [127:0] push_data,
  input  logic [15:0] push_keep,
  input  logic push_last,
  output logic push_ready,
  output logic [127:0] tx_tdata,
  output logic [15:0] tx_tkeep,
  output logic tx_tlast,
  output logic tx_tvalid,
  input  logic tx_tready
);

  // Buffer entries
  logic [1:0][127:0] buffer_data;
  logic [1:0][15:0] buffer_keep;
  logic [1:0] buffer_last;
  logic read_pointer;
  logic write_pointer;
  logic [1:0] count;
  logic output_load;
  logic buffer_pop;

  // Offer room from registered state only
  assign push_ready = (count != 2'd2);

  // Load the output register when it is empty or taken
  assign output_load = !tx_tvalid || tx_tready;
  assign buffer_pop = output_load && (count != 2'd0);

  always_ff @(posedge clk) begin
    if (push_valid) begin
      buffer_data[write_pointer] <= push_data;
      buffer_keep[write_pointer] <= push_keep;
      buffer_last[write_pointer] <= push_last;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (buffer_pop) begin
        read_pointer <= !read_pointer;
      end
      if (push_valid) begin
        write_pointer <= !write_pointer;
      end
      count <= count + {1'b0, push_valid} - {1'b0, buffer_pop};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tvalid <= 1'b0;
    end else if (output_load) begin
      tx_tvalid <= (count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      tx_tdata <= buffer_data[read_pointer];
      tx_tkeep <= buffer_keep[read_pointer];
      tx_tlast <= buffer_last[read_pointer];
    end
  end

endmodule
