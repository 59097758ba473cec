// Context pipeline

module ctx_pipe
  import sem_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic              sweep_done,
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
  input  logic              event_valid,
  input  logic [3:0]        event_kind,
  input  logic [CTX_W-1:0]  event_ctx,
  input  logic [TICK_W-1:0] event_tick,
  output logic              event_ready,
  input  logic              client_valid,
  input  logic [1:0]        client_action,
  input  logic [CTX_W-1:0]  client_ctx,
  input  logic [MAC_W-1:0]  client_mac,
  output logic              client_ready,
  input  logic              client_place,
  output logic              place_return,
  input  logic [TICK_W-1:0] now_tick,
  input  logic [7:0]        retry_ticks,
  input  logic [2:0]        max_retries,
  output logic              update_valid,
  output req_word_t         update_word,
  input  logic              update_ready,
  output logic              tx_valid,
  output tx_req_t           tx_req,
  input  logic              tx_ready,
  output logic              learn_ac_valid,
  output logic [MAC_W-1:0]  learn_ac_mac,
  output logic              learn_server_valid,
  output logic [31:0]       learn_server_ip,
  output logic [MAC_W-1:0]  learn_server_mac,
  output logic              count_lookup_miss,
  output logic              count_mac_mismatch,
  output logic              count_insert_failed,
  output logic              count_session_up,
  output logic              count_retry,
  output logic              count_timeout,
  output logic              count_stale_event
);

  // Key operation and timer request of one event, sent as up to two request words
  typedef struct packed {
    logic              key_valid;
    logic              key_delete;
    logic [1:0]        key_type;
    logic [TAG_W-1:0]  key_tag;
    logic [MAC_W-1:0]  mac;
    logic              arm_valid;
    logic              arm_move;
    logic [TICK_W-1:0] old_deadline;
    logic [TICK_W-1:0] deadline;
    logic [CTX_W-1:0]  ctx;
  } update_record_t;

  // Context sweep
  logic       sweep_done_q;
  logic [7:0] sweep_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done_q <= 1'b0;
      sweep_row_q <= 8'd0;
    end else if (!sweep_done_q) begin
      sweep_row_q <= sweep_row_q + 8'd1;
      sweep_done_q <= sweep_row_q == 8'hFF;
    end
  end

  assign sweep_done = sweep_done_q;

  // Stage registers
  logic              issue_valid_q;
  logic              issue_frame_q;
  logic [TAG_W-1:0]  issue_index_q;
  logic [CTX_W-1:0]  issue_ctx_q;
  logic              read_valid_q;
  logic              read_frame_q;
  logic [TAG_W-1:0]  read_index_q;
  logic [CTX_W-1:0]  read_ctx_q;
  logic              read_forward_q;
  logic [3:0]        read_bank_select_q;
  logic [3:0]        read_kind_q;
  logic [MAC_W-1:0]  read_mac_q;
  logic [31:0]       read_magic_q;
  logic [TICK_W-1:0] read_renew_ticks_q;
  logic              apply_valid_q;
  logic              apply_frame_q;
  logic [TAG_W-1:0]  apply_index_q;
  logic [CTX_W-1:0]  apply_ctx_q;
  context_t          apply_word_q;
  logic [3:0]        apply_kind_q;
  logic              apply_timer_q;
  logic              apply_insert_full_q;
  logic              apply_client_q;
  logic              apply_mac_match_q;
  logic              apply_xid_match_q;
  logic              apply_before_deadline_q;
  logic [TICK_W-1:0] apply_renew_deadline_q;
  logic              commit_valid_q;
  logic              commit_frame_q;
  logic [TAG_W-1:0]  commit_index_q;
  logic [CTX_W-1:0]  commit_ctx_q;
  logic              commit_store_q;
  logic [127:0]      commit_word_q;
  logic [TICK_W-1:0] retry_deadline_q;

  // Frame window
  logic              head_valid;
  logic [TAG_W-1:0]  head_index;
  logic [CTX_W-1:0]  head_ctx;
  logic              head_issue;
  logic [3:0]        early_kind;
  logic [MAC_W-1:0]  early_mac;
  logic [31:0]       early_magic;
  logic [TICK_W-1:0] early_renew_ticks;
  logic [MAC_W-1:0]  late_peer_mac;
  logic [15:0]       late_session;
  logic [7:0]        late_ident;
  logic [31:0]       late_address;
  logic [31:0]       late_server;
  logic [6:0]        late_data_length;
  logic [8*DATA_BYTES-1:0] late_data;

  window_table #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(sweep_done_q),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_ready(desc_ready),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_type(lookup_type),
    .lookup_mac(lookup_mac),
    .lookup_ready(lookup_ready),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_ctx(result_ctx),
    .count_lookup_miss(count_lookup_miss),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_ctx(head_ctx),
    .head_issue(head_issue),
    .release_valid(commit_valid_q && commit_frame_q),
    .release_index(commit_index_q),
    .early_index(issue_index_q),
    .early_kind(early_kind),
    .early_mac(early_mac),
    .early_magic(early_magic),
    .early_renew_ticks(early_renew_ticks),
    .late_index(apply_index_q),
    .late_peer_mac(late_peer_mac),
    .late_session(late_session),
    .late_ident(late_ident),
    .late_address(late_address),
    .late_server(late_server),
    .late_data_length(late_data_length),
    .late_data(late_data)
  );

  // Event queue
  logic              output_room;
  logic              next_valid;
  logic              next_frame;
  logic [TAG_W-1:0]  next_index;
  logic [CTX_W-1:0]  next_ctx;
  logic              reserved_client;
  logic [1:0]        reserved_action;
  logic [3:0]        reserved_kind;
  logic [TICK_W-1:0] reserved_tick;
  logic [MAC_W-1:0]  reserved_mac;

  event_queue #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_event_queue (
    .clk(clk),
    .rst_n(rst_n),
    .enable(sweep_done_q),
    .frame_valid(head_valid),
    .frame_index(head_index),
    .frame_ctx(head_ctx),
    .frame_issue(head_issue),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_ctx(event_ctx),
    .event_tick(event_tick),
    .event_ready(event_ready),
    .client_valid(client_valid),
    .client_action(client_action),
    .client_ctx(client_ctx),
    .client_mac(client_mac),
    .client_ready(client_ready),
    .client_place(client_place),
    .output_room(output_room),
    .issued_valid(issue_valid_q),
    .issued_ctx(issue_ctx_q),
    .writing_valid(apply_valid_q),
    .writing_bank(apply_ctx_q[9:8]),
    .reserved_release(commit_valid_q && !commit_frame_q),
    .issue_valid(next_valid),
    .issue_frame(next_frame),
    .issue_index(next_index),
    .issue_ctx(next_ctx),
    .reserved_client(reserved_client),
    .reserved_action(reserved_action),
    .reserved_kind(reserved_kind),
    .reserved_tick(reserved_tick),
    .reserved_mac(reserved_mac)
  );

  // Issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_frame_q <= next_frame;
    issue_index_q <= next_index;
    issue_ctx_q <= next_ctx;
  end

  // Read stage
  // Read the descriptor fields of the confirm step beside the SRAM.
  // Choose the read data source one cycle ahead: an event two issues behind another to the same
  // context takes the word in the write-back register, since that write lands after its read.
  logic forward_next;

  assign forward_next = issue_valid_q && apply_valid_q && issue_ctx_q == apply_ctx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_frame_q <= issue_frame_q;
    read_index_q <= issue_index_q;
    read_ctx_q <= issue_ctx_q;
    read_forward_q <= forward_next;
    for (int b = 0; b < 4; b++) begin
      read_bank_select_q[b] <= !forward_next && issue_ctx_q[9:8] == 2'(b);
    end
    read_kind_q <= early_kind;
    read_mac_q <= early_mac;
    read_magic_q <= early_magic;
    read_renew_ticks_q <= early_renew_ticks;
  end

  // Context banks
  // Issue never reads a bank in the cycle that the write-back register writes it.
  logic         sweep_active;
  logic [3:0]   bank_write;
  logic [3:0]   bank_enable;
  logic [7:0]   bank_address [4];
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data [4];

  assign sweep_active = !sweep_done_q;
  assign bank_write_data = sweep_active ? 128'd0 : commit_word_q;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = sweep_active || (commit_valid_q && commit_store_q && commit_ctx_q[9:8] == 2'(b));
      bank_enable[b] = bank_write[b] || (issue_valid_q && issue_ctx_q[9:8] == 2'(b));
      if (sweep_active) begin
        bank_address[b] = sweep_row_q;
      end else if (bank_write[b]) begin
        bank_address[b] = commit_ctx_q[7:0];
      end else begin
        bank_address[b] = issue_ctx_q[7:0];
      end
    end
  end

  sram_256x128 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0])
  );

  sram_256x128 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1])
  );

  sram_256x128 u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2])
  );

  sram_256x128 u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3])
  );

  // Forward the newest value
  logic [127:0] read_word;
  context_t     read_context;

  assign read_word = ({128{read_forward_q}} & commit_word_q)
                     | ({128{read_bank_select_q[0]}} & bank_read_data[0])
                     | ({128{read_bank_select_q[1]}} & bank_read_data[1])
                     | ({128{read_bank_select_q[2]}} & bank_read_data[2])
                     | ({128{read_bank_select_q[3]}} & bank_read_data[3]);
  assign read_context = read_word;

  // Match an insert failure to the context's latest start
  // An insert carries the low transaction counter bits that its start stepped, and its outcome returns them
  // as the event's tick. Fewer than 16 starts of one context fit in the channels before an outcome comes back.
  logic start_match;

  assign start_match = read_context.xact[TAG_W-1:0] == reserved_tick[TAG_W-1:0];

  // Confirm the stored MAC and the DHCP transaction
  logic              mac_match;
  logic              xid_match;
  logic [TICK_W-1:0] deadline_distance;
  logic              before_deadline;
  logic [TICK_W-1:0] renew_deadline;

  assign mac_match = read_context.mac == read_mac_q;
  assign xid_match = read_magic_q == {read_context.xact, read_ctx_q, 15'd0};

  // Compare the deadline in serial order with the count the new deadlines start from
  assign deadline_distance = read_context.deadline - now_tick;
  assign before_deadline = !deadline_distance[TICK_W-1] && deadline_distance != '0;

  // Compute the deadlines an update may set
  assign renew_deadline = now_tick + read_renew_ticks_q;

  always_ff @(posedge clk) begin
    retry_deadline_q <= now_tick + {8'd0, retry_ticks};
  end

  // Update stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid_q <= 1'b0;
    end else begin
      apply_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    apply_frame_q <= read_frame_q;
    apply_index_q <= read_index_q;
    apply_ctx_q <= read_ctx_q;
    apply_word_q <= read_context;
    apply_kind_q <= read_kind_q;
    apply_timer_q <= !read_frame_q && !reserved_client && reserved_kind == RSP_TIMER_EVENT;
    apply_insert_full_q <= !read_frame_q && !reserved_client && reserved_kind == RSP_INSERT_FULL && start_match;
    apply_client_q <= !read_frame_q && reserved_client;
    apply_mac_match_q <= mac_match;
    apply_xid_match_q <= xid_match;
    apply_before_deadline_q <= before_deadline;
    apply_renew_deadline_q <= renew_deadline;
  end

  // Session update
  context_t next_word;
  logic     next_store;
  logic     next_tx_valid;
  tx_req_t  next_tx_req;
  logic     next_key_valid;
  logic     next_key_delete;
  logic [1:0] next_key_type;
  logic     next_arm_valid;
  logic     next_arm_move;
  logic     next_learn_ac;
  logic     next_learn_server;
  logic     next_count_mac_mismatch;
  logic     next_count_insert_failed;
  logic     next_count_session_up;
  logic     next_count_retry;
  logic     next_count_timeout;
  logic     next_count_stale_event;

  session_fsm u_session_fsm (
    .event_frame(apply_frame_q),
    .frame_kind(apply_kind_q),
    .event_timer(apply_timer_q),
    .event_insert_full(apply_insert_full_q),
    .event_client(apply_client_q),
    .client_action(reserved_action),
    .client_mac(reserved_mac),
    .ctx(apply_ctx_q),
    .current(apply_word_q),
    .mac_match(apply_mac_match_q),
    .xid_match(apply_xid_match_q),
    .before_deadline(apply_before_deadline_q),
    .retry_deadline(retry_deadline_q),
    .renew_deadline(apply_renew_deadline_q),
    .max_retries(max_retries),
    .peer_session(late_session),
    .peer_ident(late_ident),
    .peer_address(late_address),
    .peer_data_length(late_data_length),
    .peer_data(late_data),
    .peer_mac(late_peer_mac),
    .next(next_word),
    .store(next_store),
    .tx_valid(next_tx_valid),
    .tx_req(next_tx_req),
    .key_valid(next_key_valid),
    .key_delete(next_key_delete),
    .key_type(next_key_type),
    .arm_valid(next_arm_valid),
    .arm_move(next_arm_move),
    .learn_ac(next_learn_ac),
    .learn_server(next_learn_server),
    .count_mac_mismatch(next_count_mac_mismatch),
    .count_insert_failed(next_count_insert_failed),
    .count_session_up(next_count_session_up),
    .count_retry(next_count_retry),
    .count_timeout(next_count_timeout),
    .count_stale_event(next_count_stale_event)
  );

  // Write-back stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid_q <= 1'b0;
    end else begin
      commit_valid_q <= apply_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    commit_frame_q <= apply_frame_q;
    commit_index_q <= apply_index_q;
    commit_ctx_q <= apply_ctx_q;
    commit_store_q <= next_store;
    commit_word_q <= next_word;
  end

  // Counter pulses, learned peers and event places of commands without an insert
  logic              learn_ac_valid_q;
  logic              learn_server_valid_q;
  logic [MAC_W-1:0]  learn_mac_q;
  logic [31:0]       learn_ip_q;
  logic              count_mac_mismatch_q;
  logic              count_insert_failed_q;
  logic              count_session_up_q;
  logic              count_retry_q;
  logic              count_timeout_q;
  logic              count_stale_event_q;
  logic              place_return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_ac_valid_q <= 1'b0;
      learn_server_valid_q <= 1'b0;
      count_mac_mismatch_q <= 1'b0;
      count_insert_failed_q <= 1'b0;
      count_session_up_q <= 1'b0;
      count_retry_q <= 1'b0;
      count_timeout_q <= 1'b0;
      count_stale_event_q <= 1'b0;
      place_return_q <= 1'b0;
    end else begin
      learn_ac_valid_q <= apply_valid_q && next_learn_ac;
      learn_server_valid_q <= apply_valid_q && next_learn_server;
      count_mac_mismatch_q <= apply_valid_q && next_count_mac_mismatch;
      count_insert_failed_q <= apply_valid_q && next_count_insert_failed;
      count_session_up_q <= apply_valid_q && next_count_session_up;
      count_retry_q <= apply_valid_q && next_count_retry;
      count_timeout_q <= apply_valid_q && next_count_timeout;
      count_stale_event_q <= apply_valid_q && next_count_stale_event;
      place_return_q <= apply_valid_q && apply_client_q && !(next_key_valid && !next_key_delete);
    end
  end

  always_ff @(posedge clk) begin
    learn_mac_q <= late_peer_mac;
    learn_ip_q <= late_server;
  end

  assign learn_ac_valid = learn_ac_valid_q;
  assign learn_ac_mac = learn_mac_q;
  assign learn_server_valid = learn_server_valid_q;
  assign learn_server_ip = learn_ip_q;
  assign learn_server_mac = learn_mac_q;
  assign count_mac_mismatch = count_mac_mismatch_q;
  assign count_insert_failed = count_insert_failed_q;
  assign count_session_up = count_session_up_q;
  assign count_retry = count_retry_q;
  assign count_timeout = count_timeout_q;
  assign count_stale_event = count_stale_event_q;
  assign place_return = place_return_q;

  // Output room
  // Every issue reserves one place in each output queue; the place comes back when the queue
  // drains it, or at write-back when the event produced nothing for that queue.
  logic       tx_release_q;
  logic       record_release_q;
  logic [1:0] tx_credit_q;
  logic [1:0] record_credit_q;
  logic       tx_pop;
  logic       record_pop;
  logic       record_push;

  assign record_push = apply_valid_q && (next_key_valid || next_arm_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_release_q <= 1'b0;
      record_release_q <= 1'b0;
      tx_credit_q <= 2'd2;
      record_credit_q <= 2'd2;
    end else begin
      tx_release_q <= apply_valid_q && !next_tx_valid;
      record_release_q <= apply_valid_q && !(next_key_valid || next_arm_valid);
      tx_credit_q <= tx_credit_q + {1'b0, tx_pop} + {1'b0, tx_release_q} - {1'b0, next_valid};
      record_credit_q <= record_credit_q + {1'b0, record_pop} + {1'b0, record_release_q} - {1'b0, next_valid};
    end
  end

  assign output_room = tx_credit_q != 2'd0 && record_credit_q != 2'd0;

  // Transmit queue
  logic [$bits(tx_req_t)-1:0] tx_data;

  ctx_fifo #(
    .WIDTH($bits(tx_req_t))
  ) u_tx_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(apply_valid_q),
    .push(apply_valid_q && next_tx_valid),
    .write_data(next_tx_req),
    .out_valid(tx_valid),
    .out_data(tx_data),
    .out_ready(tx_ready)
  );

  assign tx_req = tx_data;
  assign tx_pop = tx_valid && tx_ready;

  // Update queue
  update_record_t                    record_in;
  logic [$bits(update_record_t)-1:0] record_data;
  update_record_t                    record_head;
  logic                              record_valid;

  assign record_in.key_valid = next_key_valid;
  assign record_in.key_delete = next_key_delete;
  assign record_in.key_type = next_key_type;
  assign record_in.key_tag = next_word.xact[TAG_W-1:0];
  assign record_in.mac = next_word.mac;
  assign record_in.arm_valid = next_arm_valid;
  assign record_in.arm_move = next_arm_move;
  assign record_in.old_deadline = {TICK_W{next_arm_move}} & apply_word_q.deadline;
  assign record_in.deadline = next_word.deadline;
  assign record_in.ctx = apply_ctx_q;

  ctx_fifo #(
    .WIDTH($bits(update_record_t))
  ) u_update_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(apply_valid_q),
    .push(record_push),
    .write_data(record_in),
    .out_valid(record_valid),
    .out_data(record_data),
    .out_ready(record_pop)
  );

  assign record_head = record_data;

  // Send the key operation first, then the timer arm or move
  logic arm_phase_q;
  logic key_word;

  assign key_word = record_head.key_valid && !arm_phase_q;
  assign record_pop = record_valid && update_ready && (!key_word || !record_head.arm_valid);
  assign update_valid = record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_phase_q <= 1'b0;
    end else if (record_pop) begin
      arm_phase_q <= 1'b0;
    end else if (record_valid && update_ready && key_word) begin
      arm_phase_q <= 1'b1;
    end
  end

  always_comb begin
    update_word = '0;
    if (key_word) begin
      update_word.op = record_head.key_delete ? REQ_DELETE : REQ_INSERT;
    end else begin
      update_word.op = record_head.arm_move ? REQ_TIMER_MOVE : REQ_TIMER_ARM;
    end
    update_word.tag = record_head.key_tag;
    update_word.key_type = record_head.key_type;
    update_word.mac = record_head.mac;
    update_word.ctx = record_head.ctx;
    update_word.data = {record_head.old_deadline, record_head.deadline};
  end

endmodule
