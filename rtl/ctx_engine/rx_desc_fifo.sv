// Receive descriptor queue

module rx_desc_fifo
  import sem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic push_valid,
  input  frame_desc_t push_desc,
  input  logic [31:0] push_seconds,
  input  logic push_seconds_valid,
  output logic push_ready,
  input  logic [7:0] ticks_per_second,
  output logic desc_valid,
  output frame_desc_t desc,
  input  logic desc_ready
);

  // Entries
  frame_desc_t [1:0] entry;
  logic [1:0] complete;
  logic read_pointer;
  logic write_pointer;
  logic [1:0] count;
  logic pop;

  // Renewal multiply
  logic multiply_valid;
  logic multiply_entry;
  logic [31:0] seconds;
  logic seconds_valid;
  logic product_valid;
  logic product_entry;
  logic product_saturate;
  logic [18:0] product_low;
  logic [18:0] product_high;
  logic [22:0] product;
  logic [15:0] renew_ticks;

  assign push_ready = (count != 2'd2);
  assign desc_valid = (count != 2'd0) && complete[read_pointer];
  assign desc = entry[read_pointer];
  assign pop = desc_valid && desc_ready;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push_valid) begin
        write_pointer <= !write_pointer;
      end
      count <= count + {1'b0, push_valid} - {1'b0, pop};
    end
  end

  // Write a pushed descriptor
  // A DHCP reply's renewal ticks arrive from the multiply two cycles later, into data bytes that other frames use.
  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry[write_pointer] <= push_desc;
    end
    if (product_valid && entry[product_entry].key_type == KEY_DHCP) begin
      entry[product_entry].data[159:144] <= renew_ticks;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 2'b00;
    end else begin
      if (push_valid) begin
        complete[write_pointer] <= 1'b0;
      end
      if (product_valid) begin
        complete[product_entry] <= 1'b1;
      end
    end
  end

  // Register the seconds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      multiply_valid <= push_valid;
      product_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      multiply_entry <= write_pointer;
      seconds <= push_seconds;
      seconds_valid <= push_seconds_valid;
    end
  end

  // Multiply by halves of the tick rate
  // Seconds at or above 2^15 saturate unless the rate is zero.
  always_ff @(posedge clk) begin
    product_entry <= multiply_entry;
    product_low <= {4'd0, seconds[14:0]} * {15'd0, ticks_per_second[3:0]};
    product_high <= {4'd0, seconds[14:0]} * {15'd0, ticks_per_second[7:4]};
    product_saturate <= !seconds_valid || ((seconds[31:15] != 17'd0) && (ticks_per_second != 8'd0));
  end

  // Add and saturate
  assign product = {4'd0, product_low} + {product_high, 4'd0};
  assign renew_ticks = (product_saturate || product[22:15] != 8'd0) ? 16'h7FFF : product[15:0];

endmodule
