// Frame window

module window_table
  import sem_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              desc_valid,
  input  frame_desc_t       desc,
  output logic              desc_ready,
  output logic              lookup_valid,
  output logic [TAG_W-1:0]  lookup_tag,
  output logic [1:0]        lookup_type,
  output logic [MAC_W-1:0]  lookup_mac,
  input  logic              lookup_ready,
  input  logic              result_valid,
  input  logic [TAG_W-1:0]  result_tag,
  input  logic              result_hit,
  input  logic [CTX_W-1:0]  result_ctx,
  output logic              count_lookup_miss,
  output logic              head_valid,
  output logic [TAG_W-1:0]  head_index,
  output logic [CTX_W-1:0]  head_ctx,
  input  logic              head_issue,
  input  logic              release_valid,
  input  logic [TAG_W-1:0]  release_index,
  input  logic [TAG_W-1:0]  early_index,
  output logic [3:0]        early_kind,
  output logic [MAC_W-1:0]  early_mac,
  output logic [31:0]       early_magic,
  output logic [TICK_W-1:0] early_renew_ticks,
  input  logic [TAG_W-1:0]  late_index,
  output logic [MAC_W-1:0]  late_peer_mac,
  output logic [15:0]       late_session,
  output logic [7:0]        late_ident,
  output logic [31:0]       late_address,
  output logic [31:0]       late_server,
  output logic [6:0]        late_data_length,
  output logic [8*DATA_BYTES-1:0] late_data
);

  localparam int FRAMES = WINDOW_DEPTH - 1;

  // Stored descriptor, without the key type that only the lookup needs
  typedef struct packed {
    logic [3:0]        kind;
    logic [MAC_W-1:0]  client_mac;
    logic [MAC_W-1:0]  peer_mac;
    logic [15:0]       session;
    logic [7:0]        ident;
    logic [6:0]        data_length;
    logic [8*DATA_BYTES-1:0] data;
  } entry_t;

  logic [FRAMES-1:0] busy_q;
  logic [FRAMES-1:0] ready_q;
  logic [FRAMES-1:0] free_first_q;
  logic [TAG_W-1:0]  free_index_q;
  logic              free_any_q;
  logic [CTX_W-1:0]  ctx_q [FRAMES];
  logic [FRAMES-1:0] older_q [FRAMES];
  logic              head_valid_q;
  logic [TAG_W-1:0]  head_index_q;
  logic [CTX_W-1:0]  head_ctx_q;
  logic              count_lookup_miss_q;

  // Accept a descriptor
  // The descriptor goes to the request mux in the same cycle; its output register is the key register.
  logic accept;

  assign lookup_valid = desc_valid && enable && free_any_q;
  assign desc_ready = enable && free_any_q && lookup_ready;
  assign accept = desc_valid && desc_ready;
  assign lookup_tag = free_index_q;
  assign lookup_type = desc.key_type;
  assign lookup_mac = desc.client_mac;

  // Entry masks
  logic [FRAMES-1:0] take;
  logic [FRAMES-1:0] hit_mask;
  logic [FRAMES-1:0] miss_mask;
  logic [FRAMES-1:0] issue_mask;
  logic [FRAMES-1:0] release_mask;
  logic [FRAMES-1:0] busy_next;
  logic [FRAMES-1:0] ready_next;

  always_comb begin
    for (int i = 0; i < FRAMES; i++) begin
      take[i] = accept && free_first_q[i];
      hit_mask[i] = result_valid && result_hit && result_tag == TAG_W'(i);
      miss_mask[i] = result_valid && !result_hit && result_tag == TAG_W'(i);
      issue_mask[i] = head_issue && head_index_q == TAG_W'(i);
      release_mask[i] = release_valid && release_index == TAG_W'(i);
    end
  end

  assign busy_next = (busy_q | take) & ~miss_mask & ~release_mask;
  assign ready_next = (ready_q | hit_mask) & ~issue_mask;

  // Find the lowest free entry for the next descriptor
  logic [FRAMES-1:0] free_first_next;
  logic [TAG_W-1:0]  free_index_next;
  logic              free_found;

  always_comb begin
    free_first_next = '0;
    free_index_next = '0;
    free_found = 1'b0;
    for (int i = 0; i < FRAMES; i++) begin
      if (!busy_next[i] && !free_found) begin
        free_first_next[i] = 1'b1;
        free_index_next = TAG_W'(i);
        free_found = 1'b1;
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      ready_q <= '0;
      free_first_q <= '0;
      free_index_q <= '0;
      free_any_q <= 1'b0;
      count_lookup_miss_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
      ready_q <= ready_next;
      free_first_q <= free_first_next;
      free_index_q <= free_index_next;
      free_any_q <= free_found;
      count_lookup_miss_q <= result_valid && !result_hit;
    end
  end

  // Store the context index of a result
  always_ff @(posedge clk) begin
    for (int i = 0; i < FRAMES; i++) begin
      if (result_valid && result_tag == TAG_W'(i)) begin
        ctx_q[i] <= result_ctx;
      end
    end
  end

  // Age order
  // older_q[j][i] is set when entry j was taken before entry i; bits of free entries are never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FRAMES; i++) begin
      for (int j = 0; j < FRAMES; j++) begin
        if (take[i]) begin
          older_q[j][i] <= busy_q[j];
        end else if (take[j]) begin
          older_q[j][i] <= 1'b0;
        end
      end
    end
  end

  // Pick the oldest ready frame
  logic [FRAMES-1:0] oldest;
  logic              has_older;
  logic [TAG_W-1:0]  oldest_index;
  logic [CTX_W-1:0]  oldest_ctx;

  always_comb begin
    oldest_index = '0;
    oldest_ctx = '0;
    for (int i = 0; i < FRAMES; i++) begin
      has_older = 1'b0;
      for (int j = 0; j < FRAMES; j++) begin
        if (j != i) begin
          has_older = has_older || (ready_q[j] && older_q[j][i]);
        end
      end
      oldest[i] = ready_q[i] && !has_older;
      if (oldest[i]) begin
        oldest_index = oldest_index | TAG_W'(i);
        oldest_ctx = oldest_ctx | ctx_q[i];
      end
    end
  end

  // Head register
  // After an issue the head rests for one cycle, until the ready bits show the entry gone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (|oldest) && !head_issue;
    end
  end

  always_ff @(posedge clk) begin
    head_index_q <= oldest_index;
    head_ctx_q <= oldest_ctx;
  end

  assign head_valid = head_valid_q;
  assign head_index = head_index_q;
  assign head_ctx = head_ctx_q;
  assign count_lookup_miss = count_lookup_miss_q;

  // Descriptor storage
  // Each entry is written once per frame, so it sits behind its own clock gate.
  logic   reset_active;
  entry_t incoming;
  entry_t entry_data [FRAMES];

  assign reset_active = !rst_n;
  assign incoming.kind = desc.kind;
  assign incoming.client_mac = desc.client_mac;
  assign incoming.peer_mac = desc.peer_mac;
  assign incoming.session = desc.session;
  assign incoming.ident = desc.ident;
  assign incoming.data_length = desc.data_length;
  assign incoming.data = desc.data;

  for (genvar i = 0; i < FRAMES; i++) begin : g_entry
    logic   entry_clock;
    entry_t entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(take[i]),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .clk_gated(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= incoming;
    end

    assign entry_data[i] = entry_q;
  end

  // Read for the confirm stage
  always_comb begin
    early_kind = '0;
    early_mac = '0;
    early_magic = '0;
    early_renew_ticks = '0;
    for (int i = 0; i < FRAMES; i++) begin
      if (early_index == TAG_W'(i)) begin
        early_kind = early_kind | entry_data[i].kind;
        early_mac = early_mac | entry_data[i].client_mac;
        early_magic = early_magic | entry_data[i].data[63:32];
        early_renew_ticks = early_renew_ticks | entry_data[i].data[159:144];
      end
    end
  end

  // Read for the update stage
  // The reserved entry's index matches no frame entry, so its fields read as zero.
  always_comb begin
    late_peer_mac = '0;
    late_session = '0;
    late_ident = '0;
    late_data_length = '0;
    late_data = '0;
    for (int i = 0; i < FRAMES; i++) begin
      if (late_index == TAG_W'(i)) begin
        late_peer_mac = late_peer_mac | entry_data[i].peer_mac;
        late_session = late_session | entry_data[i].session;
        late_ident = late_ident | entry_data[i].ident;
        late_data_length = late_data_length | entry_data[i].data_length;
        late_data = late_data | entry_data[i].data;
      end
    end
  end

  assign late_address = late_data[31:0];
  assign late_server = late_data[95:64];

endmodule
