// Response router above one partition

module rsp_router (
  input  logic        clk,
  input  logic        rst_n,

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

  // Result buffer holds kind, tag and context
  logic [PLACES-1:0][17:0] buffer;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fill;
  logic       buffer_empty;
  logic       output_free;
  logic       take_buffer;
  logic       take_result;
  logic       push;

  assign buffer_empty = fill == 3'd0;
  assign output_free = !rsp_valid || rsp_ready;

  // Results go first, then events
  assign take_buffer = output_free && !buffer_empty;
  assign take_result = output_free && buffer_empty && result_valid;
  assign event_ready = output_free && buffer_empty && !result_valid;
  assign push = result_valid && !take_result;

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
      buffer[write_pointer] <= result_data[31:14];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (output_free) begin
        rsp_valid <= !buffer_empty || result_valid || event_valid;
      end
      credit_return <= take_buffer || take_result;
    end
  end

  always_ff @(posedge clk) begin
    if (take_buffer) begin
      rsp_data <= {buffer[read_pointer], 14'b0};
    end else if (take_result) begin
      rsp_data <= result_data;
    end else if (event_ready && event_valid) begin
      rsp_data <= event_data;
    end
  end

endmodule
