// Receive frame parser

module rx_parser
  import sem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic [127:0] rx_tdata,
  input  logic [15:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic rx_tuser,
  input  logic rx_tvalid,
  output logic rx_tready,
  input  logic [7:0] ticks_per_second,
  output logic desc_valid,
  output frame_desc_t desc,
  input  logic desc_ready,
  output logic count_rx_frame,
  output logic count_rx_dropped
);

  // Queue head
  logic head_valid;
  logic [127:0] head_data;
  logic [15:0] head_keep;
  logic head_last;
  logic head_user;
  logic head_pop;

  // Normalized beats
  logic beat_valid;
  logic [127:0] beat_data;
  logic beat_last;
  logic beat_user;
  logic beat_tagged;
  logic [11:0] beat_length;
  logic beat_hold;

  // Frame record
  logic record_valid;
  frame_desc_t record_desc;
  logic [2:0] record_mode;
  logic [6:0] record_remain;
  logic record_drop;
  logic [511:0] record_area;
  logic record_take;

  // Walk result
  logic done_fire;
  logic done_drop;
  frame_desc_t done_desc;
  logic [31:0] done_seconds;
  logic done_seconds_valid;
  logic done_ready;

  rx_input_queue u_input_queue (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_keep(head_keep),
    .head_last(head_last),
    .head_user(head_user),
    .head_pop(head_pop)
  );

  rx_vlan_strip u_vlan_strip (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_keep(head_keep),
    .head_last(head_last),
    .head_user(head_user),
    .head_pop(head_pop),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_tagged(beat_tagged),
    .beat_length(beat_length),
    .beat_hold(beat_hold)
  );

  rx_header_fields u_header_fields (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_tagged(beat_tagged),
    .beat_length(beat_length),
    .beat_hold(beat_hold),
    .record_valid(record_valid),
    .record_desc(record_desc),
    .record_mode(record_mode),
    .record_remain(record_remain),
    .record_drop(record_drop),
    .record_area(record_area),
    .record_take(record_take)
  );

  rx_option_walker u_option_walker (
    .clk(clk),
    .rst_n(rst_n),
    .record_valid(record_valid),
    .record_desc(record_desc),
    .record_mode(record_mode),
    .record_remain(record_remain),
    .record_drop(record_drop),
    .record_area(record_area),
    .record_take(record_take),
    .done_fire(done_fire),
    .done_drop(done_drop),
    .done_desc(done_desc),
    .done_seconds(done_seconds),
    .done_seconds_valid(done_seconds_valid),
    .done_ready(done_ready)
  );

  rx_desc_fifo u_desc_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(done_fire && !done_drop),
    .push_desc(done_desc),
    .push_seconds(done_seconds),
    .push_seconds_valid(done_seconds_valid),
    .push_ready(done_ready),
    .ticks_per_second(ticks_per_second),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_ready(desc_ready)
  );

  // Count frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_rx_frame <= 1'b0;
      count_rx_dropped <= 1'b0;
    end else begin
      count_rx_frame <= done_fire;
      count_rx_dropped <= done_fire && done_drop;
    end
  end

endmodule
