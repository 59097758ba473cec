// Receive VLAN tag removal

module rx_vlan_strip (
  input  logic clk,
  input  logic rst_n,
  input  logic head_valid,
  input  logic [127:0] head_data,
  input  logic [15:0] head_keep,
  input  logic head_last,
  input  logic head_user,
  output logic head_pop,
  output logic beat_valid,
  output logic [127:0] beat_data,
  output logic beat_last,
  output logic beat_user,
  output logic beat_tagged,
  output logic [11:0] beat_length,
  input  logic beat_hold
);

  // Held beat
  logic held_valid;
  logic [127:0] held_data;
  logic held_last;
  logic held_user;
  logic held_first;
  logic head_first;
  logic frame_tagged;
  logic [11:0] frame_bytes;

  // Step signals
  logic [4:0] head_bytes;
  logic held_tagged;
  logic output_free;
  logic emit;
  logic absorb;
  logic take;
  logic [31:0] next_bytes;
  logic [127:0] emit_data;
  logic [11:0] emit_length;

  // Count the bytes of the head beat
  always_comb begin
    head_bytes = 5'd16;
    if (head_last) begin
      head_bytes = 5'd0;
      for (int position = 0; position < 16; position++) begin
        head_bytes = head_bytes + {4'd0, head_keep[position]};
      end
    end
  end

  // Find the tag in the first beat
  assign held_tagged = held_first ? (held_data[111:96] == 16'h0081) : frame_tagged;

  // Decide the step
  // A tagged beat waits for the next beat, whose first four bytes close the gap.
  assign output_free = !beat_valid || !beat_hold;
  assign emit = held_valid && output_free && (!held_tagged || held_last || head_valid);
  assign absorb = emit && held_tagged && !held_last && head_last && (head_bytes <= 5'd4);
  assign take = head_valid && (!held_valid || (emit && !absorb));
  assign head_pop = take || absorb;

  // Shift a tagged beat by four bytes
  assign next_bytes = held_last ? 32'd0 : head_data[31:0];

  always_comb begin
    emit_data = held_data;
    if (held_tagged) begin
      emit_data = held_first ? {next_bytes, held_data[95:0]} : {next_bytes, held_data[127:32]};
    end
  end

  // Normalized frame length
  assign emit_length = frame_bytes + (absorb ? {7'd0, head_bytes} : 12'd0) - (held_tagged ? 12'd4 : 12'd0);

  // Held beat and frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      head_first <= 1'b1;
      frame_tagged <= 1'b0;
    end else begin
      if (take) begin
        held_valid <= 1'b1;
      end else if (emit) begin
        held_valid <= 1'b0;
      end
      if (head_pop) begin
        head_first <= head_last;
      end
      if (emit && held_first) begin
        frame_tagged <= held_tagged;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_data <= head_data;
      held_last <= head_last;
      held_user <= head_user;
      held_first <= head_first;
      frame_bytes <= head_first ? {7'd0, head_bytes} : frame_bytes + {7'd0, head_bytes};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (output_free) begin
      beat_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_data <= emit_data;
      beat_last <= held_last || absorb;
      beat_user <= absorb ? head_user : held_user;
      beat_tagged <= held_tagged;
      beat_length <= emit_length;
    end
  end

endmodule
