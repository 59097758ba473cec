// Event queue

module event_queue
  import sem_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              frame_valid,
  input  logic [TAG_W-1:0]  frame_index,
  input  logic [CTX_W-1:0]  frame_ctx,
  output logic              frame_issue,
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
  input  logic              output_room,
  input  logic              issued_valid,
  input  logic [CTX_W-1:0]  issued_ctx,
  input  logic              writing_valid,
  input  logic [1:0]        writing_bank,
  input  logic              reserved_release,
  output logic              issue_valid,
  output logic              issue_frame,
  output logic [TAG_W-1:0]  issue_index,
  output logic [CTX_W-1:0]  issue_ctx,
  output logic              reserved_client,
  output logic [1:0]        reserved_action,
  output logic [3:0]        reserved_kind,
  output logic [TICK_W-1:0] reserved_tick,
  output logic [MAC_W-1:0]  reserved_mac
);

  localparam logic [TAG_W-1:0] RESERVED = TAG_W'(WINDOW_DEPTH - 1);

  logic              reserved_busy_q;
  logic              reserved_client_q;
  logic [1:0]        reserved_action_q;
  logic [3:0]        reserved_kind_q;
  logic [TICK_W-1:0] reserved_tick_q;
  logic [MAC_W-1:0]  reserved_mac_q;
  logic [1:0]        turn_q;

  // Hazards at issue
  // An event waits one cycle behind an event to the same context, which forwarding cannot reach,
  // and waits while the bank it reads is being written, since the bank has one port.
  logic frame_blocked;
  logic event_blocked;
  logic client_blocked;

  assign frame_blocked = (issued_valid && issued_ctx == frame_ctx) || (writing_valid && writing_bank == frame_ctx[9:8]);
  assign event_blocked = (issued_valid && issued_ctx == event_ctx) || (writing_valid && writing_bank == event_ctx[9:8]);
  assign client_blocked = (issued_valid && issued_ctx == client_ctx) || (writing_valid && writing_bank == client_ctx[9:8]);

  // Eligible sources
  logic frame_eligible;
  logic event_eligible;
  logic client_eligible;

  assign frame_eligible = frame_valid && output_room && !frame_blocked;
  assign event_eligible = enable && event_valid && !reserved_busy_q && output_room && !event_blocked;
  assign client_eligible = enable && client_valid && client_place && !reserved_busy_q && output_room && !client_blocked;

  // Round robin over frames, events and commands
  // In the command's turn an event also waits for a command that has its place and is held only by a
  // hazard, so that a second event cannot pass the command.
  logic frame_grant;
  logic event_grant;
  logic client_grant;

  always_comb begin
    frame_grant = 1'b0;
    event_grant = 1'b0;
    client_grant = 1'b0;
    case (turn_q)
      2'd1: begin
        event_grant = event_eligible;
        client_grant = client_eligible && !event_eligible;
        frame_grant = frame_eligible && !event_eligible && !client_eligible;
      end
      2'd2: begin
        client_grant = client_eligible;
        frame_grant = frame_eligible && !client_eligible;
        event_grant = event_eligible && !(client_valid && client_place) && !frame_eligible;
      end
      default: begin
        frame_grant = frame_eligible;
        event_grant = event_eligible && !frame_eligible;
        client_grant = client_eligible && !frame_eligible && !event_eligible;
      end
    endcase
  end

  // Move the turn past the source just served
  // A frame taken while a waiting command has the turn leaves the turn with the command, so that the
  // next timer event cannot pass it while the command waits for the reserved entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 2'd0;
    end else if (frame_grant) begin
      turn_q <= (turn_q == 2'd2 && client_valid) ? 2'd2 : 2'd1;
    end else if (event_grant) begin
      turn_q <= 2'd2;
    end else if (client_grant) begin
      turn_q <= 2'd0;
    end
  end

  // Issue
  assign issue_valid = frame_grant || event_grant || client_grant;
  assign issue_frame = frame_grant;
  assign issue_index = frame_grant ? frame_index : RESERVED;
  assign issue_ctx = ({CTX_W{frame_grant}} & frame_ctx)
                     | ({CTX_W{event_grant}} & event_ctx)
                     | ({CTX_W{client_grant}} & client_ctx);
  assign frame_issue = frame_grant;
  assign event_ready = event_grant;
  assign client_ready = client_grant;

  // Reserved entry
  // Timer events, insert outcomes and commands hold it from issue to write-back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_busy_q <= 1'b0;
    end else if (event_grant || client_grant) begin
      reserved_busy_q <= 1'b1;
    end else if (reserved_release) begin
      reserved_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_grant || client_grant) begin
      reserved_client_q <= client_grant;
    end
    if (event_grant) begin
      reserved_kind_q <= event_kind;
      reserved_tick_q <= event_tick;
    end
    if (client_grant) begin
      reserved_action_q <= client_action;
      reserved_mac_q <= client_mac;
    end
  end

  assign reserved_client = reserved_client_q;
  assign reserved_action = reserved_action_q;
  assign reserved_kind = reserved_kind_q;
  assign reserved_tick = reserved_tick_q;
  assign reserved_mac = reserved_mac_q;

endmodule
