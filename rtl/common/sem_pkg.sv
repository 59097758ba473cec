// Amesbury-SEM shared definitions

package sem_pkg;

  // Sizes
  localparam int CTX_W = 10;
  localparam int TAG_W = 4;
  localparam int TICK_W = 16;
  localparam int MAC_W = 48;

  // Key types
  localparam logic [1:0] KEY_PPPOE = 2'd1;
  localparam logic [1:0] KEY_DHCP = 2'd2;

  // Request channel, partition to top (112 bits)
  localparam logic [3:0] REQ_LOOKUP = 4'd1;
  localparam logic [3:0] REQ_INSERT = 4'd2;
  localparam logic [3:0] REQ_DELETE = 4'd3;
  localparam logic [3:0] REQ_TIMER_ARM = 4'd4;
  localparam logic [3:0] REQ_READ_DATA = 4'd5;
  localparam logic [3:0] REQ_TIMER_MOVE = 4'd6;

  typedef struct packed {
    logic [3:0] op;           // 111:108
    logic [TAG_W-1:0] tag;    // 107:104
    logic [1:0] key_type;     // 103:102
    logic [MAC_W-1:0] mac;    // 101:54
    logic [CTX_W-1:0] ctx;    // 53:44
    logic [31:0] data;        // 43:12  read data, or the deadline tick in 15:0 and a move's old one in 31:16
    logic [11:0] addr;        // 11:0   register word address of read data
  } req_word_t;

  // Response channel, top to partition (32 bits)
  localparam logic [3:0] RSP_LOOKUP_HIT = 4'd1;
  localparam logic [3:0] RSP_LOOKUP_MISS = 4'd2;
  localparam logic [3:0] RSP_INSERT_DONE = 4'd3;
  localparam logic [3:0] RSP_INSERT_PRESENT = 4'd4;
  localparam logic [3:0] RSP_INSERT_FULL = 4'd5;
  localparam logic [3:0] RSP_DELETE_DONE = 4'd6;
  localparam logic [3:0] RSP_DELETE_MISS = 4'd7;
  localparam logic [3:0] RSP_TIMER_EVENT = 4'd8;
  localparam logic [3:0] RSP_TICK = 4'd9;

  // Lookup, insert and delete outcomes: kind, tag, context index, the request's context index, zero
  typedef struct packed {
    logic [3:0] kind;         // 31:28
    logic [TAG_W-1:0] tag;    // 27:24
    logic [CTX_W-1:0] ctx;    // 23:14
    logic [CTX_W-1:0] request_ctx;  // 13:4
    logic [3:0] zero;         // 3:0
  } rsp_result_t;

  // Timer events and ticks: kind, zero, context index, tick count
  typedef struct packed {
    logic [3:0] kind;         // 31:28
    logic [1:0] zero;         // 27:26
    logic [CTX_W-1:0] ctx;    // 25:16
    logic [TICK_W-1:0] tick;  // 15:0
  } rsp_timer_t;

  // Command channel, top to partition (32 bits)
  // A write is two words: the address word, then the data word.
  localparam logic [3:0] CMD_WRITE = 4'd1;
  localparam logic [3:0] CMD_READ = 4'd2;

  typedef struct packed {
    logic [3:0] op;           // 31:28
    logic [15:0] zero;        // 27:12
    logic [11:0] addr;        // 11:0
  } cmd_word_t;

  // Partition registers (word addresses)
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_CLIENT_MAC_HI = 12'h001;
  localparam logic [11:0] REG_CLIENT_MAC_LO = 12'h002;
  localparam logic [11:0] REG_CLIENT_CMD = 12'h003;
  localparam logic [11:0] REG_AC_MAC_HI = 12'h004;
  localparam logic [11:0] REG_AC_MAC_LO = 12'h005;
  localparam logic [11:0] REG_SERVER_IP = 12'h006;
  localparam logic [11:0] REG_SERVER_MAC_HI = 12'h007;
  localparam logic [11:0] REG_SERVER_MAC_LO = 12'h008;
  localparam logic [11:0] REG_RETRY = 12'h009;
  localparam logic [11:0] REG_VLAN = 12'h00A;
  localparam logic [11:0] REG_TICKS_PER_SECOND = 12'h00B;
  localparam logic [11:0] REG_CURRENT_TICK = 12'h00C;
  localparam logic [11:0] REG_CNT_RX_FRAMES = 12'h010;
  localparam logic [11:0] REG_CNT_RX_DROPPED = 12'h011;
  localparam logic [11:0] REG_CNT_TX_FRAMES = 12'h012;
  localparam logic [11:0] REG_CNT_LOOKUP_MISS = 12'h013;
  localparam logic [11:0] REG_CNT_MAC_MISMATCH = 12'h014;
  localparam logic [11:0] REG_CNT_INSERT_FAILED = 12'h015;
  localparam logic [11:0] REG_CNT_SESSIONS_UP = 12'h016;
  localparam logic [11:0] REG_CNT_RETRIES = 12'h017;
  localparam logic [11:0] REG_CNT_TIMEOUTS = 12'h018;
  localparam logic [11:0] REG_CNT_STALE_EVENTS = 12'h019;

  // Client commands (REG_CLIENT_CMD bits 31:30)
  localparam logic [1:0] CLIENT_START_PPPOE = 2'd1;
  localparam logic [1:0] CLIENT_START_DHCP = 2'd2;
  localparam logic [1:0] CLIENT_STOP = 2'd3;

  // Context word (128 bits)
  typedef struct packed {
    logic [MAC_W-1:0] mac;    // 127:80
    logic [4:0] state;        // 79:75
    logic [15:0] session;     // 74:59  PPPoE session ID
    logic [31:0] address;     // 58:27  leased or negotiated IPv4 address
    logic [6:0] xact;         // 26:20  transaction counter
    logic armed;              // 19     one timer entry outstanding
    logic [2:0] retries;      // 18:16
    logic [TICK_W-1:0] deadline;  // 15:0
  } context_t;

  // Session states
  localparam logic [4:0] ST_IDLE = 5'd0;
  localparam logic [4:0] ST_PADI_SENT = 5'd1;
  localparam logic [4:0] ST_PADR_SENT = 5'd2;
  localparam logic [4:0] ST_LCP_REQ_SENT = 5'd3;
  localparam logic [4:0] ST_LCP_ACK_RCVD = 5'd4;
  localparam logic [4:0] ST_LCP_ACK_SENT = 5'd5;
  localparam logic [4:0] ST_IPCP_REQ_SENT = 5'd6;
  localparam logic [4:0] ST_IPCP_ACK_RCVD = 5'd7;
  localparam logic [4:0] ST_IPCP_ACK_SENT = 5'd8;
  localparam logic [4:0] ST_PPP_UP = 5'd9;
  localparam logic [4:0] ST_PADT_SENT = 5'd10;
  localparam logic [4:0] ST_DHCP_SELECTING = 5'd16;
  localparam logic [4:0] ST_DHCP_REQUESTING = 5'd17;
  localparam logic [4:0] ST_DHCP_BOUND = 5'd18;
  localparam logic [4:0] ST_DHCP_RENEWING = 5'd19;
  localparam logic [4:0] ST_FAILED = 5'd31;

  // Lookup entry (39 bits)
  typedef struct packed {
    logic valid;              // 38
    logic [1:0] key_type;     // 37:36
    logic [1:0] port;         // 35:34
    logic [CTX_W-1:0] ctx;    // 33:24
    logic [23:0] signature;   // 23:0
  } lookup_entry_t;

  // Lookup relocation states
  localparam logic [3:0] MOVE_IDLE = 4'd0;
  localparam logic [3:0] MOVE_FIRST = 4'd1;
  localparam logic [3:0] MOVE_FIRST_DATA = 4'd2;
  localparam logic [3:0] MOVE_PICK = 4'd3;
  localparam logic [3:0] MOVE_FAR = 4'd4;
  localparam logic [3:0] MOVE_FAR_DATA = 4'd5;
  localparam logic [3:0] MOVE_PICK_FAR = 4'd6;
  localparam logic [3:0] MOVE_COPY_FAR = 4'd7;
  localparam logic [3:0] MOVE_COPY = 4'd8;
  localparam logic [3:0] MOVE_PLACE = 4'd9;

  // Timer slot word (64 bits): count, filled and five context indices
  typedef struct packed {
    logic [2:0] count;        // 63:61
    logic filled;             // 60     full since the slot last fired
    logic [9:0] zero;         // 59:50
    logic [4:0][CTX_W-1:0] ctx;  // 49:0, entry 0 in 9:0
  } timer_slot_t;

  // Received frame kinds
  localparam logic [3:0] RX_PADO = 4'd1;
  localparam logic [3:0] RX_PADS = 4'd2;
  localparam logic [3:0] RX_PADT = 4'd3;
  localparam logic [3:0] RX_LCP_CONF_REQ = 4'd4;
  localparam logic [3:0] RX_LCP_CONF_ACK = 4'd5;
  localparam logic [3:0] RX_LCP_ECHO_REQ = 4'd6;
  localparam logic [3:0] RX_LCP_TERM_REQ = 4'd7;
  localparam logic [3:0] RX_IPCP_CONF_REQ = 4'd8;
  localparam logic [3:0] RX_IPCP_CONF_NAK = 4'd9;
  localparam logic [3:0] RX_IPCP_CONF_ACK = 4'd10;
  localparam logic [3:0] RX_DHCP_OFFER = 4'd11;
  localparam logic [3:0] RX_DHCP_ACK = 4'd12;
  localparam logic [3:0] RX_DHCP_NAK = 4'd13;
  localparam logic [3:0] RX_LCP_CONF_REQ_REJECT = 4'd14;
  localparam logic [3:0] RX_IPCP_CONF_REQ_REJECT = 4'd15;

  // Frame data bytes, byte 0 in the top bits
  // A PADO keeps its first AC-Cookie and first Relay-Session-Id tags from byte 0, whole and in their order. A
  // Configure-Request keeps the options of its reply from byte 0. A DHCP reply keeps its renewal time in ticks (T1,
  // saturated) in bytes 44-45, the server identifier in bytes 52-55, the xid in bytes 56-59 and yiaddr in bytes 60-63,
  // where an IPCP Configure-Nak keeps its IP-Address.
  localparam int DATA_BYTES = 64;

  // Frame descriptor, receive parser to context pipeline
  typedef struct packed {
    logic [3:0] kind;
    logic [1:0] key_type;
    logic [MAC_W-1:0] client_mac;   // destination
    logic [MAC_W-1:0] peer_mac;     // source
    logic [15:0] session;           // PPPoE session ID
    logic [7:0] ident;              // LCP or IPCP identifier
    logic [6:0] data_length;        // reply option bytes, or returned tag bytes of a PADO
    logic [8*DATA_BYTES-1:0] data;
  } frame_desc_t;

  // Frames that the transmit builder makes
  localparam logic [3:0] TX_PADI = 4'd1;
  localparam logic [3:0] TX_PADR = 4'd2;
  localparam logic [3:0] TX_PADT = 4'd3;
  localparam logic [3:0] TX_LCP_CONF_REQ = 4'd4;
  localparam logic [3:0] TX_LCP_CONF_ACK = 4'd5;
  localparam logic [3:0] TX_LCP_ECHO_REPLY = 4'd6;
  localparam logic [3:0] TX_LCP_TERM_ACK = 4'd7;
  localparam logic [3:0] TX_IPCP_CONF_REQ = 4'd8;
  localparam logic [3:0] TX_IPCP_CONF_ACK = 4'd9;
  localparam logic [3:0] TX_DHCP_DISCOVER = 4'd10;
  localparam logic [3:0] TX_DHCP_REQUEST = 4'd11;
  localparam logic [3:0] TX_DHCP_RENEW = 4'd12;
  localparam logic [3:0] TX_DHCP_RELEASE = 4'd13;
  localparam logic [3:0] TX_LCP_ACK_IPCP_REQ = 4'd14;

  // Build request, context pipeline to transmit builder
  typedef struct packed {
    logic [3:0] kind;
    logic [CTX_W-1:0] ctx;
    logic [MAC_W-1:0] client_mac;
    logic [6:0] xact;               // our identifier and the DHCP xid derive from it
    logic [15:0] session;
    logic [7:0] ident;              // the peer's identifier, for acks and replies
    logic [31:0] address;           // requested address
    logic reject;                   // a Configure-Reject in place of the Configure-Ack
    logic [6:0] data_length;
    logic [8*DATA_BYTES-1:0] data;  // data bytes of the received frame, 0 for other events
    logic [47:0] peer_mac;          // PADR destination from the PADO, 0 otherwise
  } tx_req_t;

  // Key signature: a fold of the key above the low MAC bits
  function automatic logic [23:0] key_signature(input logic [1:0] port, input logic [1:0] key_type, input logic [MAC_W-1:0] mac);
    logic [40:0] upper_key;
    logic [16:0] top_bits;
    upper_key = {port, key_type, mac[47:11]};
    top_bits = upper_key[40:24];
    return upper_key[23:0] ^ {top_bits, top_bits[16:10]} ^ {top_bits[6:0], top_bits};
  endfunction

  // Set index of one way: the low MAC bits XOR a rotation of the signature
  function automatic logic [10:0] way_set(input int way, input logic [10:0] mac_low, input logic [23:0] signature);
    logic [23:0] rotated;
    rotated = (signature << (6 * way)) | (signature >> (24 - 6 * way));
    return mac_low ^ rotated[10:0] ^ rotated[21:11];
  endfunction

  // Set of an entry in another way, from its set in this one and its signature
  function automatic logic [10:0] other_way_set(input int way, input logic [10:0] set, input logic [23:0] signature, input int other);
    return set ^ way_set(way, 11'h0, signature) ^ way_set(other, 11'h0, signature);
  endfunction

endpackage
