// Session update

module session_fsm
  import sem_pkg::*;
(
  input  logic              event_frame,
  input  logic [3:0]        frame_kind,
  input  logic              event_timer,
  input  logic              event_insert_full,
  input  logic              event_client,
  input  logic [1:0]        client_action,
  input  logic [MAC_W-1:0]  client_mac,
  input  logic [CTX_W-1:0]  ctx,
  input  context_t          current,
  input  logic              mac_match,
  input  logic              xid_match,
  input  logic              before_deadline,
  input  logic [TICK_W-1:0] retry_deadline,
  input  logic [TICK_W-1:0] renew_deadline,
  input  logic [2:0]        max_retries,
  input  logic [15:0]       peer_session,
  input  logic [7:0]        peer_ident,
  input  logic [31:0]       peer_address,
  input  logic [6:0]        peer_data_length,
  input  logic [8*DATA_BYTES-1:0] peer_data,
  input  logic [MAC_W-1:0]  peer_mac,
  output context_t          next,
  output logic              store,
  output logic              tx_valid,
  output tx_req_t           tx_req,
  output logic              key_valid,
  output logic              key_delete,
  output logic [1:0]        key_type,
  output logic              arm_valid,
  output logic              arm_move,
  output logic              learn_ac,
  output logic              learn_server,
  output logic              count_mac_mismatch,
  output logic              count_insert_failed,
  output logic              count_session_up,
  output logic              count_retry,
  output logic              count_timeout,
  output logic              count_stale_event
);

  // State decode
  logic state_idle;
  logic state_failed;
  logic state_padi_sent;
  logic state_padr_sent;
  logic state_lcp_req_sent;
  logic state_lcp_ack_rcvd;
  logic state_lcp_ack_sent;
  logic state_ipcp_req_sent;
  logic state_ipcp_ack_rcvd;
  logic state_ipcp_ack_sent;
  logic state_selecting;
  logic state_requesting;
  logic state_bound;
  logic state_renewing;
  logic state_lcp;
  logic state_ipcp;
  logic state_pppoe;
  logic state_negotiated;
  logic state_echo;
  logic state_retry;

  assign state_idle = current.state == ST_IDLE;
  assign state_failed = current.state == ST_FAILED;
  assign state_padi_sent = current.state == ST_PADI_SENT;
  assign state_padr_sent = current.state == ST_PADR_SENT;
  assign state_lcp_req_sent = current.state == ST_LCP_REQ_SENT;
  assign state_lcp_ack_rcvd = current.state == ST_LCP_ACK_RCVD;
  assign state_lcp_ack_sent = current.state == ST_LCP_ACK_SENT;
  assign state_ipcp_req_sent = current.state == ST_IPCP_REQ_SENT;
  assign state_ipcp_ack_rcvd = current.state == ST_IPCP_ACK_RCVD;
  assign state_ipcp_ack_sent = current.state == ST_IPCP_ACK_SENT;
  assign state_selecting = current.state == ST_DHCP_SELECTING;
  assign state_requesting = current.state == ST_DHCP_REQUESTING;
  assign state_bound = current.state == ST_DHCP_BOUND;
  assign state_renewing = current.state == ST_DHCP_RENEWING;
  assign state_lcp = state_lcp_req_sent || state_lcp_ack_rcvd || state_lcp_ack_sent;
  assign state_ipcp = state_ipcp_req_sent || state_ipcp_ack_rcvd || state_ipcp_ack_sent;
  assign state_pppoe = current.state >= ST_PADI_SENT && current.state <= ST_PADT_SENT;
  assign state_negotiated = current.state >= ST_LCP_REQ_SENT && current.state <= ST_PADT_SENT;
  assign state_echo = current.state >= ST_IPCP_REQ_SENT && current.state <= ST_PPP_UP;
  assign state_retry = state_padi_sent || state_padr_sent || state_lcp || state_ipcp || state_selecting
                       || state_requesting || state_renewing;

  // Event decode
  logic frame_accept;
  logic frame_mismatch;
  logic session_match;
  logic ident_match;
  logic rx_pado;
  logic rx_pads;
  logic rx_padt;
  logic rx_lcp_conf_req;
  logic rx_lcp_conf_rej;
  logic rx_lcp_conf_ack;
  logic rx_lcp_echo_req;
  logic rx_lcp_term_req;
  logic rx_ipcp_conf_req;
  logic rx_ipcp_conf_rej;
  logic rx_ipcp_conf_nak;
  logic rx_ipcp_conf_ack;
  logic rx_dhcp_reply;
  logic rx_dhcp_offer;
  logic rx_dhcp_ack;
  logic rx_dhcp_nak;
  logic timer_armed;
  logic timer_stale;
  logic timer_expired;
  logic retry_left;
  logic command_start_pppoe;
  logic command_start_dhcp;
  logic command_stop;

  assign frame_mismatch = event_frame && (!mac_match || state_idle);
  assign frame_accept = event_frame && mac_match && !state_idle;
  assign session_match = peer_session == current.session;
  assign ident_match = peer_ident == {1'b0, current.xact};
  assign rx_pado = frame_accept && frame_kind == RX_PADO;
  assign rx_pads = frame_accept && frame_kind == RX_PADS;
  assign rx_padt = frame_accept && frame_kind == RX_PADT;
  assign rx_lcp_conf_req = frame_accept && frame_kind == RX_LCP_CONF_REQ;
  assign rx_lcp_conf_rej = frame_accept && frame_kind == RX_LCP_CONF_REQ_REJECT;
  assign rx_lcp_conf_ack = frame_accept && frame_kind == RX_LCP_CONF_ACK && ident_match;
  assign rx_lcp_echo_req = frame_accept && frame_kind == RX_LCP_ECHO_REQ;
  assign rx_lcp_term_req = frame_accept && frame_kind == RX_LCP_TERM_REQ;
  assign rx_ipcp_conf_req = frame_accept && frame_kind == RX_IPCP_CONF_REQ;
  assign rx_ipcp_conf_rej = frame_accept && frame_kind == RX_IPCP_CONF_REQ_REJECT;
  assign rx_ipcp_conf_nak = frame_accept && frame_kind == RX_IPCP_CONF_NAK && ident_match;
  assign rx_ipcp_conf_ack = frame_accept && frame_kind == RX_IPCP_CONF_ACK && ident_match;
  assign rx_dhcp_reply = frame_accept && frame_kind >= RX_DHCP_OFFER && frame_kind <= RX_DHCP_NAK;
  assign rx_dhcp_offer = rx_dhcp_reply && xid_match && frame_kind == RX_DHCP_OFFER;
  assign rx_dhcp_ack = rx_dhcp_reply && xid_match && frame_kind == RX_DHCP_ACK;
  assign rx_dhcp_nak = rx_dhcp_reply && xid_match && frame_kind == RX_DHCP_NAK;
  assign timer_armed = event_timer && current.armed;
  assign timer_stale = event_timer && !current.armed;
  assign timer_expired = timer_armed && !before_deadline;
  assign retry_left = current.retries < max_retries;
  assign command_start_pppoe = event_client && client_action == CLIENT_START_PPPOE && (state_idle || state_failed);
  assign command_start_dhcp = event_client && client_action == CLIENT_START_DHCP && (state_idle || state_failed);
  assign command_stop = event_client && client_action == CLIENT_STOP && !state_idle;

  // Transitions
  // Each of these is exclusive of the others, so the fields below are plain AND-OR selects.
  logic start;
  logic stop_padt;
  logic stop_release;
  logic stop_delete;
  logic pado_accept;
  logic pads_accept;
  logic lcp_ack_rcvd;
  logic lcp_ack_sent;
  logic lcp_reack;
  logic lcp_open_on_req;
  logic lcp_open_on_ack;
  logic lcp_reject;
  logic lcp_unack;
  logic ipcp_nak;
  logic ipcp_ack_rcvd;
  logic ipcp_ack_sent;
  logic ipcp_reack;
  logic ipcp_up_on_req;
  logic ipcp_up_on_ack;
  logic ipcp_reject;
  logic ipcp_unack;
  logic echo_reply;
  logic terminate;
  logic padt_close;
  logic offer_accept;
  logic ack_bind;
  logic ack_renew;
  logic nak_restart;
  logic timer_rearm;
  logic timer_retry;
  logic timer_give_up;
  logic timer_renew;

  assign start = command_start_pppoe || command_start_dhcp;
  assign stop_padt = command_stop && current.state >= ST_LCP_REQ_SENT && current.state <= ST_PPP_UP;
  assign stop_release = command_stop && (state_bound || state_renewing);
  assign stop_delete = command_stop && !state_failed;
  assign pado_accept = rx_pado && state_padi_sent;
  assign pads_accept = rx_pads && state_padr_sent && peer_session != 16'd0;
  assign lcp_ack_rcvd = rx_lcp_conf_ack && state_lcp_req_sent;
  assign lcp_ack_sent = rx_lcp_conf_req && state_lcp_req_sent;
  assign lcp_reack = rx_lcp_conf_req && state_lcp_ack_sent;
  assign lcp_open_on_req = rx_lcp_conf_req && state_lcp_ack_rcvd;
  assign lcp_open_on_ack = rx_lcp_conf_ack && state_lcp_ack_sent;
  assign lcp_reject = rx_lcp_conf_rej && state_lcp;
  assign lcp_unack = lcp_reject && state_lcp_ack_sent;
  assign ipcp_nak = rx_ipcp_conf_nak && (state_ipcp_req_sent || state_ipcp_ack_sent);
  assign ipcp_ack_rcvd = rx_ipcp_conf_ack && state_ipcp_req_sent;
  assign ipcp_ack_sent = rx_ipcp_conf_req && state_ipcp_req_sent;
  assign ipcp_reack = rx_ipcp_conf_req && state_ipcp_ack_sent;
  assign ipcp_up_on_req = rx_ipcp_conf_req && state_ipcp_ack_rcvd;
  assign ipcp_up_on_ack = rx_ipcp_conf_ack && state_ipcp_ack_sent;
  assign ipcp_reject = rx_ipcp_conf_rej && state_ipcp;
  assign ipcp_unack = ipcp_reject && state_ipcp_ack_sent;
  assign echo_reply = rx_lcp_echo_req && state_echo;
  assign terminate = rx_lcp_term_req && state_negotiated && session_match;
  assign padt_close = rx_padt && state_pppoe && session_match;
  assign offer_accept = rx_dhcp_offer && state_selecting;
  assign ack_bind = rx_dhcp_ack && state_requesting;
  assign ack_renew = rx_dhcp_ack && state_renewing;
  assign nak_restart = rx_dhcp_nak && (state_requesting || state_renewing);
  assign timer_rearm = timer_armed && before_deadline;
  assign timer_retry = timer_expired && state_retry && retry_left;
  assign timer_give_up = timer_expired && state_retry && !retry_left;
  assign timer_renew = timer_expired && state_bound;

  // Group by effect
  logic to_idle;
  logic to_failed;
  logic to_padi_sent;
  logic to_ipcp_req_sent;
  logic to_ppp_up;
  logic to_selecting;
  logic to_bound;
  logic state_change;
  logic arm_retry;
  logic arm_renew;
  logic arm_any;
  logic retries_clear;
  logic address_load;
  logic xact_step;

  assign to_idle = command_stop || terminate || padt_close;
  assign to_failed = timer_give_up || event_insert_full;
  assign to_padi_sent = command_start_pppoe || (timer_retry && state_padr_sent);
  assign to_ipcp_req_sent = lcp_open_on_req || lcp_open_on_ack;
  assign to_ppp_up = ipcp_up_on_req || ipcp_up_on_ack;
  assign to_selecting = command_start_dhcp || nak_restart;
  assign to_bound = ack_bind || ack_renew;
  assign state_change = to_idle || to_failed || to_padi_sent || pado_accept || pads_accept || lcp_ack_rcvd
                        || lcp_ack_sent || to_ipcp_req_sent || ipcp_ack_rcvd || ipcp_ack_sent || to_ppp_up
                        || to_selecting || offer_accept || to_bound || timer_renew || lcp_unack || ipcp_unack;
  assign arm_retry = start || pado_accept || pads_accept || to_ipcp_req_sent || offer_accept || nak_restart
                     || ipcp_nak || timer_retry || timer_renew;
  assign arm_renew = to_bound;
  assign arm_any = arm_retry || arm_renew || timer_rearm;
  assign retries_clear = start || pado_accept || pads_accept || to_ipcp_req_sent || offer_accept || nak_restart
                         || ipcp_nak || timer_renew;
  assign address_load = ipcp_nak || offer_accept || ack_bind;
  assign xact_step = start || ipcp_nak || nak_restart || timer_renew;

  // Next state
  assign next.state = ({5{!state_change}} & current.state)
                      | ({5{to_padi_sent}} & ST_PADI_SENT)
                      | ({5{pado_accept}} & ST_PADR_SENT)
                      | ({5{pads_accept}} & ST_LCP_REQ_SENT)
                      | ({5{lcp_ack_rcvd}} & ST_LCP_ACK_RCVD)
                      | ({5{lcp_ack_sent}} & ST_LCP_ACK_SENT)
                      | ({5{lcp_unack}} & ST_LCP_REQ_SENT)
                      | ({5{to_ipcp_req_sent}} & ST_IPCP_REQ_SENT)
                      | ({5{ipcp_ack_rcvd}} & ST_IPCP_ACK_RCVD)
                      | ({5{ipcp_ack_sent}} & ST_IPCP_ACK_SENT)
                      | ({5{ipcp_unack}} & ST_IPCP_REQ_SENT)
                      | ({5{to_ppp_up}} & ST_PPP_UP)
                      | ({5{to_selecting}} & ST_DHCP_SELECTING)
                      | ({5{offer_accept}} & ST_DHCP_REQUESTING)
                      | ({5{to_bound}} & ST_DHCP_BOUND)
                      | ({5{timer_renew}} & ST_DHCP_RENEWING)
                      | ({5{to_failed}} & ST_FAILED);

  // Next fields
  assign next.mac = start ? client_mac : current.mac;
  assign next.session = ({16{pads_accept}} & peer_session) | ({16{!pads_accept && !start}} & current.session);
  assign next.address = ({32{address_load}} & peer_address) | ({32{!address_load && !start}} & current.address);
  assign next.xact = xact_step ? current.xact + 7'd1 : current.xact;
  assign next.retries = ({3{timer_retry}} & (current.retries + 3'd1))
                        | ({3{!timer_retry && !retries_clear}} & current.retries);
  assign next.deadline = ({TICK_W{arm_retry}} & retry_deadline)
                         | ({TICK_W{arm_renew}} & renew_deadline)
                         | ({TICK_W{!arm_retry && !arm_renew}} & current.deadline);

  // Keep one timer entry
  // A timer event takes the context's entry out of the wheel, so it clears armed unless it arms again.
  // Any other change of an armed context's deadline moves its entry, so the stored deadline names its slot.
  logic deadline_change;

  assign deadline_change = (arm_retry && retry_deadline != current.deadline)
                           || (arm_renew && renew_deadline != current.deadline);
  assign next.armed = arm_any || (current.armed && !event_timer);
  assign arm_valid = arm_any && (!current.armed || event_timer || deadline_change);
  assign arm_move = current.armed && !event_timer;

  // Write back only on a change
  assign store = state_change || ipcp_nak || timer_armed;

  // Key table
  assign key_valid = start || stop_delete || terminate || padt_close || timer_give_up;
  assign key_delete = !start;
  assign key_type = (command_start_dhcp || (!command_start_pppoe && current.state[4])) ? KEY_DHCP : KEY_PPPOE;

  // Transmit request
  logic send_padi;
  logic send_lcp_conf_req;
  logic send_lcp_conf_ack;
  logic send_ipcp_conf_req;
  logic send_ipcp_conf_ack;
  logic send_discover;
  logic send_request;
  logic send_renew;

  assign send_padi = command_start_pppoe || (timer_retry && (state_padi_sent || state_padr_sent));
  assign send_lcp_conf_req = pads_accept || (timer_retry && state_lcp);
  assign send_lcp_conf_ack = lcp_ack_sent || lcp_reack || lcp_reject;
  assign send_ipcp_conf_req = lcp_open_on_ack || ipcp_nak || (timer_retry && state_ipcp);
  assign send_ipcp_conf_ack = ipcp_ack_sent || ipcp_reack || ipcp_up_on_req || ipcp_reject;
  assign send_discover = command_start_dhcp || nak_restart || (timer_retry && state_selecting);
  assign send_request = offer_accept || (timer_retry && state_requesting);
  assign send_renew = timer_renew || (timer_retry && state_renewing);
  assign tx_valid = send_padi || pado_accept || stop_padt || send_lcp_conf_req || send_lcp_conf_ack || echo_reply
                    || terminate || send_ipcp_conf_req || send_ipcp_conf_ack || send_discover || send_request
                    || send_renew || stop_release || lcp_open_on_req;

  assign tx_req.kind = ({4{send_padi}} & TX_PADI)
                       | ({4{pado_accept}} & TX_PADR)
                       | ({4{stop_padt}} & TX_PADT)
                       | ({4{send_lcp_conf_req}} & TX_LCP_CONF_REQ)
                       | ({4{send_lcp_conf_ack}} & TX_LCP_CONF_ACK)
                       | ({4{echo_reply}} & TX_LCP_ECHO_REPLY)
                       | ({4{terminate}} & TX_LCP_TERM_ACK)
                       | ({4{send_ipcp_conf_req}} & TX_IPCP_CONF_REQ)
                       | ({4{send_ipcp_conf_ack}} & TX_IPCP_CONF_ACK)
                       | ({4{send_discover}} & TX_DHCP_DISCOVER)
                       | ({4{send_request}} & TX_DHCP_REQUEST)
                       | ({4{send_renew}} & TX_DHCP_RENEW)
                       | ({4{stop_release}} & TX_DHCP_RELEASE)
                       | ({4{lcp_open_on_req}} & TX_LCP_ACK_IPCP_REQ);
  assign tx_req.ctx = ctx;
  assign tx_req.client_mac = next.mac;
  assign tx_req.xact = next.xact;
  assign tx_req.session = next.session;
  assign tx_req.ident = peer_ident;
  assign tx_req.address = next.address;
  assign tx_req.reject = lcp_reject || ipcp_reject;
  assign tx_req.data_length = peer_data_length;
  assign tx_req.data = peer_data;

  // Carry the peer of this frame
  // The learned peer registers take the value only after the builder has read them. The OFFER's server
  // identifier travels in the data bytes.
  assign tx_req.peer_mac = {MAC_W{pado_accept}} & peer_mac;

  // Peer learning
  assign learn_ac = pado_accept;
  assign learn_server = offer_accept;

  // Counter pulses
  // A DHCP reply with another transaction's xid counts as a stale event.
  assign count_mac_mismatch = frame_mismatch;
  assign count_insert_failed = event_insert_full;
  assign count_session_up = to_ppp_up || ack_bind;
  assign count_retry = timer_retry;
  assign count_timeout = timer_give_up;
  assign count_stale_event = timer_stale || (rx_dhcp_reply && !xid_match);

endmodule
