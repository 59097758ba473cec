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

  // Entry
  // The walker holds the frame behind it, so one entry keeps the frames flowing.
  frame_desc_t entry;
  logic full;
  logic complete;
  logic pop;

  // Renewal multiply
  logic multiply_valid;
  logic multiply_dhcp;
  logic [31:0] seconds;
  logic seconds_valid;
  logic product_valid;
  logic product_dhcp;
  logic product_saturate;
  logic [18:0] product_low;
  logic [18:0] product_high;
  logic [22:0] product;
  logic [15:0] renew_ticks;

  assign push_ready = !full;
  assign desc_valid = full && complete;
  assign desc = entry;
  assign pop = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (push_valid) begin
      full <= 1'b1;
    end else if (pop) begin
      full <= 1'b0;
    end
  end

  // Write a pushed descriptor
  // A DHCP reply's renewal ticks arrive from the multiply two cycles later, into data bytes that other frames use,
  // and only a DHCP reply waits for them.
  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry <= push_desc;
    end
    if (product_valid && product_dhcp) begin
      entry.data[159:144] <= renew_ticks;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (push_valid) begin
      complete <= push_desc.key_type != KEY_DHCP;
    end else if (product_valid && product_dhcp) begin
      complete <= 1'b1;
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
      multiply_dhcp <= push_desc.key_type == KEY_DHCP;
      seconds <= push_seconds;
      seconds_valid <= push_seconds_valid;
    end
  end

  // Multiply by halves of the tick rate
  // Seconds at or above 2^15 saturate unless the rate is zero.
  always_ff @(posedge clk) begin
    product_dhcp <= multiply_dhcp;
    product_low <= {4'd0, seconds[14:0]} * {15'd0, ticks_per_second[3:0]};
    product_high <= {4'd0, seconds[14:0]} * {15'd0, ticks_per_second[7:4]};
    product_saturate <= !seconds_valid || ((seconds[31:15] != 17'd0) && (ticks_per_second != 8'd0));
  end

  // Add and saturate
  assign product = {4'd0, product_low} + {product_high, 4'd0};
  assign renew_ticks = (product_saturate || product[22:15] != 8'd0) ? 16'h7FFF : product[15:0];

endmodule
