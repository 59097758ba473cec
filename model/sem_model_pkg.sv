// Session emulator reference model

package sem_model_pkg;

  import sem_pkg::*;

  // Bytes of the tag or option area that the receiver reads
  localparam int READ_BYTES = 64;

  // Descriptor of the frames that the peer sends
  // The AC-Cookie and Relay-Session-Id of a PADO keep their bytes at any length that the receiver reads.
  typedef struct packed {
    logic [3:0] kind;
    logic [1:0] key_type;
    logic [MAC_W-1:0] client_mac;
    logic [MAC_W-1:0] peer_mac;
    logic [15:0] session;
    logic [7:0] ident;
    logic [31:0] magic;
    logic [15:0] mru;
    logic [31:0] address;
    logic [31:0] server;
    logic [TICK_W-1:0] renew_ticks;
    logic cookie_seen;
    logic [6:0] cookie_len;
    logic [8*READ_BYTES-1:0] cookie;
    logic relay_seen;
    logic [6:0] relay_len;
    logic [8*READ_BYTES-1:0] relay;
  } frame_desc_t;

  localparam logic [47:0] BROADCAST_MAC = 48'hFFFF_FFFF_FFFF;
  localparam int MIN_FRAME_BYTES = 60;
  localparam int BOOTP_BYTES = 300;

  // Frame bytes
  class frame_item;
    byte unsigned data[$];
    string name;
    int ctx;
    bit error_flag;
    bit tags_any_order;

    function new(string name = "", int ctx = -1);
      this.name = name;
      this.ctx = ctx;
    endfunction

    function void put8(logic [7:0] value);
      data.push_back(value);
    endfunction

    function void put16(logic [15:0] value);
      put8(value[15:8]);
      put8(value[7:0]);
    endfunction

    function void put32(logic [31:0] value);
      put16(value[31:16]);
      put16(value[15:0]);
    endfunction

    function void put_mac(logic [47:0] value);
      put16(value[47:32]);
      put32(value[31:0]);
    endfunction

    function void put_zero(int count);
      repeat (count) put8(8'h00);
    endfunction

    function void pad_to(int length);
      while (data.size() < length) put8(8'h00);
    endfunction

    function void set16(int offset, logic [15:0] value);
      data[offset] = value[15:8];
      data[offset + 1] = value[7:0];
    endfunction

    function logic [7:0] get8(int offset);
      if (offset >= data.size()) return 8'h00;
      return data[offset];
    endfunction

    function logic [15:0] get16(int offset);
      return {get8(offset), get8(offset + 1)};
    endfunction

    function logic [31:0] get32(int offset);
      return {get16(offset), get16(offset + 2)};
    endfunction

    function logic [47:0] get_mac(int offset);
      return {get16(offset), get32(offset + 2)};
    endfunction

    // Offset of the EtherType after an optional tag
    function int ethertype_offset();
      return (get16(12) == 16'h8100) ? 16 : 12;
    endfunction

    function logic [15:0] ethertype();
      return get16(ethertype_offset());
    endfunction

    function int payload_offset();
      return ethertype_offset() + 2;
    endfunction

    function string hex(int first = 0, int count = 400);
      string text;
      text = "";
      for (int i = first; i < data.size() && i < first + count; i++) begin
        text = {text, $sformatf("%02x", data[i])};
        if (i % 16 == 15) text = {text, " "};
      end
      return text;
    endfunction

    // Tags of a discovery frame, each as hex text
    function void tag_list(ref string tags[$]);
      int offset;
      int last;
      string text;
      offset = payload_offset() + 6;
      last = offset + int'(get16(payload_offset() + 4));
      while (offset + 4 <= last) begin
        text = "";
        for (int i = 0; i < 4 + int'(get16(offset + 2)); i++) text = {text, $sformatf("%02x", get8(offset + i))};
        tags.push_back(text);
        offset += 4 + int'(get16(offset + 2));
      end
      tags.sort();
    endfunction

    // Compare with another frame, return the first differing byte or -1
    // A discovery frame whose tags may come in any order compares its tag area as a set.
    function int compare(frame_item other);
      int length;
      int tag_start;
      int tag_end;
      string tags[$];
      string other_tags[$];
      if (tags_any_order) begin
        tag_start = payload_offset() + 6;
        tag_end = tag_start + int'(get16(payload_offset() + 4));
        tag_list(tags);
        other.tag_list(other_tags);
        if (tags.size() != other_tags.size()) return tag_start;
        foreach (tags[i]) if (tags[i] != other_tags[i]) return tag_start;
        length = (data.size() > other.data.size()) ? data.size() : other.data.size();
        for (int i = 0; i < length; i++) begin
          if (i >= tag_start && i < tag_end) continue;
          if (get8(i) != other.get8(i) || i >= data.size() || i >= other.data.size()) return i;
        end
        return -1;
      end
      length = (data.size() > other.data.size()) ? data.size() : other.data.size();
      for (int i = 0; i < length; i++) begin
        if (get8(i) != other.get8(i) || i >= data.size() || i >= other.data.size()) return i;
      end
      return -1;
    endfunction
  endclass

  // Compute an IPv4 header checksum over the header length that IHL gives
  function automatic logic [15:0] ipv4_checksum(frame_item frame, int offset);
    int unsigned sum;
    int header_bytes;
    sum = 0;
    header_bytes = 4 * int'(frame.get8(offset) & 8'h0F);
    for (int i = 0; i < header_bytes; i += 2) begin
      if (i != 10) sum += frame.get16(offset + i);
    end
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  typedef byte unsigned bytes_t[$];

  // PPPoE tags
  localparam logic [15:0] TAG_AC_COOKIE = 16'h0104;
  localparam logic [15:0] TAG_RELAY_SESSION_ID = 16'h0110;

  // Find a tag of a discovery frame, return its offset or -1
  // With read_only set, only a tag that lies wholly within the bytes that the receiver reads counts.
  function automatic int find_tag(frame_item frame, logic [15:0] tag, bit read_only = 0);
    int offset;
    int first;
    int last;
    first = frame.payload_offset() + 6;
    offset = first;
    last = offset + int'(frame.get16(frame.payload_offset() + 4));
    if (read_only && last > first + READ_BYTES) last = first + READ_BYTES;
    while (offset + 4 <= last) begin
      if (read_only && offset + 4 + int'(frame.get16(offset + 2)) > last) return -1;
      if (frame.get16(offset) == tag) return offset;
      offset += 4 + int'(frame.get16(offset + 2));
    end
    return -1;
  endfunction

  // Copy a whole tag, header included, or nothing if the frame lacks it
  function automatic bytes_t tag_bytes(frame_item frame, logic [15:0] tag, bit read_only = 0);
    bytes_t whole;
    int offset;
    offset = find_tag(frame, tag, read_only);
    if (offset < 0) return whole;
    for (int i = 0; i < 4 + int'(frame.get16(offset + 2)); i++) whole.push_back(frame.get8(offset + i));
    return whole;
  endfunction

  // Options of an LCP or IPCP packet in a PPPoE session frame
  function automatic bytes_t ppp_options(frame_item frame);
    bytes_t options;
    int offset;
    offset = frame.payload_offset();
    for (int i = 0; i < int'(frame.get16(offset + 10)) - 4; i++) options.push_back(frame.get8(offset + 12 + i));
    return options;
  endfunction

  // Options of a Configure-Request that lie within the bytes that the receiver reads
  // An option running past the end of the request takes the rest.
  function automatic bytes_t read_options(bytes_t options);
    bytes_t taken;
    int offset;
    int length;
    offset = 0;
    while (offset < options.size()) begin
      length = (offset + 1 < options.size()) ? options[offset + 1] : 0;
      if (length < 2 || offset + length > options.size()) length = options.size() - offset;
      if (offset + length > READ_BYTES) break;
      for (int i = 0; i < length; i++) taken.push_back(options[offset + i]);
      offset += length;
    end
    return taken;
  endfunction

  // Split the options of a Configure-Request, return those not recognised
  // A Magic-Number of zero counts as not recognised, and an option running past the end takes the rest.
  function automatic bytes_t rejected_options(bytes_t options, bit ipcp);
    bytes_t rejected;
    int offset;
    int length;
    bit known;
    offset = 0;
    while (offset < options.size()) begin
      length = (offset + 1 < options.size()) ? options[offset + 1] : 0;
      if (length < 2 || offset + length > options.size()) length = options.size() - offset;
      if (ipcp) begin
        known = options[offset] == 3 && length == 6;
      end else begin
        known = (options[offset] == 1 && length == 4)
                || (options[offset] == 5 && length == 6
                    && (options[offset + 2] | options[offset + 3] | options[offset + 4] | options[offset + 5]) != 0);
      end
      if (!known) for (int i = 0; i < length; i++) rejected.push_back(options[offset + i]);
      offset += length;
    end
    return rejected;
  endfunction

  // Lookup table
  class lookup_model;
    lookup_entry_t way_entry[4][2048];
    int lookups;
    int inserts;
    int insert_full;
    int deletes;
    int moved_once;
    int moved_twice;
    int move_bound;

    function new();
      move_bound = 2;
      clear();
    endfunction

    function void clear();
      for (int way = 0; way < 4; way++) begin
        for (int set = 0; set < 2048; set++) way_entry[way][set] = '0;
      end
      lookups = 0;
      inserts = 0;
      insert_full = 0;
      deletes = 0;
      moved_once = 0;
      moved_twice = 0;
    endfunction

    function logic [10:0] set_of(int way, logic [1:0] port, logic [1:0] key_type, logic [47:0] mac);
      return way_set(way, mac[10:0], key_signature(port, key_type, mac));
    endfunction

    // Set of an entry in another way, from its set in this one
    function logic [10:0] other_set(int way, logic [10:0] set, logic [23:0] signature, int other);
      return set ^ way_set(way, 11'h0, signature) ^ way_set(other, 11'h0, signature);
    endfunction

    // Find the way holding a key, or -1
    function int find_way(logic [1:0] port, logic [1:0] key_type, logic [47:0] mac);
      logic [23:0] signature;
      lookup_entry_t entry;
      signature = key_signature(port, key_type, mac);
      for (int way = 0; way < 4; way++) begin
        entry = way_entry[way][way_set(way, mac[10:0], signature)];
        if (entry.valid && entry.key_type == key_type && entry.port == port && entry.signature == signature) return way;
      end
      return -1;
    endfunction

    function bit lookup(logic [1:0] port, logic [1:0] key_type, logic [47:0] mac, output logic [9:0] ctx);
      int way;
      lookups++;
      way = find_way(port, key_type, mac);
      ctx = '0;
      if (way < 0) return 0;
      ctx = way_entry[way][set_of(way, port, key_type, mac)].ctx;
      return 1;
    endfunction

    // Free one of the key's places by one move, or two through way 0, and put the key there
    function int relocate(logic [3:0][10:0] place, lookup_entry_t entry);
      lookup_entry_t occupant[4];
      lookup_entry_t far_entry;
      logic [10:0] first[4][4];
      logic [10:0] far_set;
      if (move_bound < 1) return 0;
      for (int way = 0; way < 4; way++) begin
        occupant[way] = way_entry[way][place[way]];
        for (int other = 0; other < 4; other++) first[way][other] = other_set(way, place[way], occupant[way].signature, other);
      end

      // Scan the twelve first places, by occupant way and then target way
      for (int way = 0; way < 4; way++) begin
        for (int other = 0; other < 4; other++) begin
          if (other != way && !way_entry[other][first[way][other]].valid) begin
            way_entry[other][first[way][other]] = occupant[way];
            way_entry[way][place[way]] = entry;
            moved_once++;
            return 1;
          end
        end
      end
      if (move_bound < 2) return 0;

      // Scan the nine far places behind the first places in way 0
      for (int way = 1; way < 4; way++) begin
        far_entry = way_entry[0][first[way][0]];
        for (int other = 1; other < 4; other++) begin
          far_set = other_set(0, first[way][0], far_entry.signature, other);
          if (!way_entry[other][far_set].valid) begin
            way_entry[other][far_set] = far_entry;
            way_entry[0][first[way][0]] = occupant[way];
            way_entry[way][place[way]] = entry;
            moved_twice++;
            return 2;
          end
        end
      end
      return 0;
    endfunction

    // Insert into the lowest free way, else relocate
    // The result carries the stored index of a present key, else the request's.
    function logic [3:0] insert(logic [1:0] port, logic [1:0] key_type, logic [47:0] mac, logic [9:0] ctx,
                                output logic [9:0] result_ctx);
      logic [3:0][10:0] place;
      lookup_entry_t entry;
      int found;
      result_ctx = ctx;
      found = find_way(port, key_type, mac);
      if (found >= 0) begin
        result_ctx = way_entry[found][set_of(found, port, key_type, mac)].ctx;
        return RSP_INSERT_PRESENT;
      end
      entry = '{valid: 1'b1, key_type: key_type, port: port, ctx: ctx, signature: key_signature(port, key_type, mac)};
      for (int way = 0; way < 4; way++) begin
        place[way] = set_of(way, port, key_type, mac);
        if (!way_entry[way][place[way]].valid) begin
          way_entry[way][place[way]] = entry;
          inserts++;
          return RSP_INSERT_DONE;
        end
      end
      if (relocate(place, entry) > 0) begin
        inserts++;
        return RSP_INSERT_DONE;
      end
      insert_full++;
      return RSP_INSERT_FULL;
    endfunction

    // Delete the key if its entry holds the context, or any context when none is given
    function logic [3:0] remove(logic [1:0] port, logic [1:0] key_type, logic [47:0] mac, int ctx = -1);
      int way;
      way = find_way(port, key_type, mac);
      if (way < 0) return RSP_DELETE_MISS;
      if (ctx >= 0 && way_entry[way][set_of(way, port, key_type, mac)].ctx != ctx[9:0]) return RSP_DELETE_MISS;
      way_entry[way][set_of(way, port, key_type, mac)].valid = 1'b0;
      deletes++;
      return RSP_DELETE_DONE;
    endfunction

    // Tell whether an insert would find a free way without a move
    function bit would_fit(logic [1:0] port, logic [1:0] key_type, logic [47:0] mac);
      for (int way = 0; way < 4; way++) begin
        if (!way_entry[way][set_of(way, port, key_type, mac)].valid) return 1;
      end
      return 0;
    endfunction
  endclass

  // Tell whether a timer event of this tick comes before the deadline, in serial order
  function automatic bit before_deadline(logic [15:0] deadline, logic [15:0] tick);
    logic [15:0] distance;
    distance = deadline - tick;
    return !distance[15] && distance != 16'd0;
  endfunction

  // Wheel request of a session update
  typedef enum int {TIMER_KEEP, TIMER_ARM, TIMER_MOVE} timer_request_e;

  // Arm without an outstanding entry or on a timer event, move the entry on any other change
  // A later deadline moves the entry too, so that the stored deadline always names its home slot.
  function automatic timer_request_e timer_request(bit arm, bit armed, bit event_timer, logic [15:0] deadline,
                                                   logic [15:0] next_deadline);
    if (!arm) return TIMER_KEEP;
    if (!armed || event_timer) return TIMER_ARM;
    if (next_deadline != deadline) return TIMER_MOVE;
    return TIMER_KEEP;
  endfunction

  // Timer wheel of one port
  class wheel_model;
    int slot_ctx[256][$];
    bit filled[256];
    int passed;
    int probes;
    int cancel_reads;

    function new();
      cancel_reads = 5;
      clear();
    endfunction

    function void clear();
      for (int slot = 0; slot < 256; slot++) begin
        slot_ctx[slot].delete();
        filled[slot] = 0;
      end
      passed = 0;
      probes = 0;
    endfunction

    // Choose the home slot of a deadline ahead, or the next tick's slot
    function logic [7:0] target(logic [15:0] deadline, logic [15:0] now);
      logic signed [15:0] delta;
      delta = deadline - now;
      if (delta <= 0) return now[7:0] + 8'd1;
      return deadline[7:0];
    endfunction

    // Add a context at a slot or the next one with room, return its slot
    function int insert(int ctx, logic [7:0] slot);
      passed = 0;
      while (slot_ctx[slot].size() >= 5) begin
        if (passed == 255) begin
          $error("wheel_model: no slot with room for context %0d", ctx);
          return -1;
        end
        passed++;
        slot++;
      end
      slot_ctx[slot].push_back(ctx);
      if (slot_ctx[slot].size() == 5) filled[slot] = 1;
      return slot;
    endfunction

    // Place an arm, return its slot
    function int arm(int ctx, logic [15:0] deadline, logic [15:0] now);
      return insert(ctx, target(deadline, now));
    endfunction

    // Remove a context from a slot or the filled slots behind it, return the slot or -1
    // The walk reads the start slot and at most four more, so an entry further on stays where it is.
    function int cancel(int ctx, logic [7:0] start);
      logic [7:0] slot;
      slot = start;
      probes = 0;
      do begin
        probes++;
        for (int place = 0; place < slot_ctx[slot].size(); place++) begin
          if (slot_ctx[slot][place] == ctx) begin
            slot_ctx[slot][place] = slot_ctx[slot][$];
            void'(slot_ctx[slot].pop_back());
            return slot;
          end
        end
        if (!filled[slot]) return -1;
        slot++;
      end while (probes < cancel_reads);
      return -1;
    endfunction

    // Move an entry to a new deadline, looking for it where an arm for the old deadline would go now
    // An entry that is not found has fired or fires by itself, and its event acts or re-arms, so nothing is inserted.
    function int move(int ctx, logic [15:0] old_deadline, logic [15:0] deadline, logic [15:0] now);
      if (cancel(ctx, target(old_deadline, now)) < 0) begin
        passed = 0;
        return -1;
      end
      return arm(ctx, deadline, now);
    endfunction

    // Take the events of one tick
    function int fire(logic [15:0] tick, ref int events[$]);
      int count;
      count = slot_ctx[tick[7:0]].size();
      for (int i = 0; i < count; i++) events.push_back(slot_ctx[tick[7:0]][i]);
      slot_ctx[tick[7:0]].delete();
      filled[tick[7:0]] = 0;
      return count;
    endfunction
  endclass

  // Counter indices, word address minus REG_CNT_RX_FRAMES
  localparam int CNT_RX_FRAMES = 0;
  localparam int CNT_RX_DROPPED = 1;
  localparam int CNT_TX_FRAMES = 2;
  localparam int CNT_LOOKUP_MISS = 3;
  localparam int CNT_MAC_MISMATCH = 4;
  localparam int CNT_INSERT_FAILED = 5;
  localparam int CNT_SESSIONS_UP = 6;
  localparam int CNT_RETRIES = 7;
  localparam int CNT_TIMEOUTS = 8;
  localparam int CNT_STALE = 9;
  localparam int COUNTERS = 10;

  function automatic string counter_name(int index);
    case (index)
      CNT_RX_FRAMES: return "RX_FRAMES";
      CNT_RX_DROPPED: return "RX_DROPPED";
      CNT_TX_FRAMES: return "TX_FRAMES";
      CNT_LOOKUP_MISS: return "LOOKUP_MISS";
      CNT_MAC_MISMATCH: return "MAC_MISMATCH";
      CNT_INSERT_FAILED: return "INSERT_FAILED";
      CNT_SESSIONS_UP: return "SESSIONS_UP";
      CNT_RETRIES: return "RETRIES";
      CNT_TIMEOUTS: return "TIMEOUTS";
      default: return "STALE_EVENTS";
    endcase
  endfunction

  function automatic string state_name(logic [4:0] state);
    case (state)
      ST_IDLE: return "IDLE";
      ST_PADI_SENT: return "PADI_SENT";
      ST_PADR_SENT: return "PADR_SENT";
      ST_LCP_REQ_SENT: return "LCP_REQ_SENT";
      ST_LCP_ACK_RCVD: return "LCP_ACK_RCVD";
      ST_LCP_ACK_SENT: return "LCP_ACK_SENT";
      ST_IPCP_REQ_SENT: return "IPCP_REQ_SENT";
      ST_IPCP_ACK_RCVD: return "IPCP_ACK_RCVD";
      ST_IPCP_ACK_SENT: return "IPCP_ACK_SENT";
      ST_PPP_UP: return "PPP_UP";
      ST_DHCP_SELECTING: return "SELECTING";
      ST_DHCP_REQUESTING: return "REQUESTING";
      ST_DHCP_BOUND: return "BOUND";
      ST_DHCP_RENEWING: return "RENEWING";
      ST_FAILED: return "FAILED";
      default: return $sformatf("STATE_%0d", state);
    endcase
  endfunction

  function automatic bit is_pppoe_state(logic [4:0] state);
    return state >= ST_PADI_SENT && state <= ST_PADT_SENT;
  endfunction

  function automatic bit is_dhcp_state(logic [4:0] state);
    return state >= ST_DHCP_SELECTING && state <= ST_DHCP_RENEWING;
  endfunction

  // Cycle a deadline was set in and the cycle it is due
  typedef struct {
    longint armed_at;
    longint due;
  } deadline_mark_t;

  // Outcome of an insert as the response word gives it
  typedef struct {
    logic [3:0] kind;
    logic [9:0] ctx;
  } insert_result_t;

  // Client contexts of one port
  class port_model;
    int port;
    lookup_model table_model;
    context_t contexts[1024];
    frame_item expected[1024][$];
    longint arm_cycle[1024];
    int arm_ticks[1024];
    bit retry_pending[1024];

    // Lateness bound: the latest cycle the update can have taken effect, and every deadline set
    longint arm_late_cycle[1024];
    int arm_serial[1024];
    int last_armed;
    deadline_mark_t marks[$];
    int late_tick_cycles;

    // Peer registers, unset while zero
    logic [47:0] ac_mac;
    logic [31:0] server_ip;
    logic [47:0] server_mac;

    logic [7:0] retry_ticks;
    logic [2:0] max_retries;
    bit vlan_enable;
    logic [11:0] vlan_id;
    logic [7:0] ticks_per_second;
    int tick_cycles;
    int latency_cycles;

    int counters[COUNTERS];
    int inserts_sent;
    insert_result_t insert_results[$];
    int deletes_sent;
    int early_timeouts;
    int late_timeouts;
    string last_error;

    function new(int port, lookup_model table_model);
      this.port = port;
      this.table_model = table_model;
      reset();
    endfunction

    // Return to the state after rst_core_n
    function void reset();
      for (int ctx = 0; ctx < 1024; ctx++) begin
        contexts[ctx] = '0;
        expected[ctx].delete();
        arm_cycle[ctx] = 0;
        arm_ticks[ctx] = 0;
        retry_pending[ctx] = 0;
        arm_late_cycle[ctx] = 0;
        arm_serial[ctx] = 0;
      end
      last_armed = -1;
      marks.delete();
      late_tick_cycles = 1000;
      ac_mac = '0;
      server_ip = '0;
      server_mac = '0;
      retry_ticks = 8'd8;
      max_retries = 3'd3;
      vlan_enable = 0;
      vlan_id = '0;
      ticks_per_second = 8'd4;
      tick_cycles = 1000;
      latency_cycles = 400;
      for (int i = 0; i < COUNTERS; i++) counters[i] = 0;
      inserts_sent = 0;
      insert_results.delete();
      deletes_sent = 0;
      early_timeouts = 0;
      late_timeouts = 0;
      last_error = "";
    endfunction

    function logic [31:0] our_magic(int ctx);
      return {16'h5E5E, 6'b0, ctx[9:0]};
    endfunction

    function logic [31:0] xid(int ctx);
      return {contexts[ctx].xact, ctx[9:0], 15'b0};
    endfunction

    function int pending_frames();
      int total;
      total = 0;
      for (int ctx = 0; ctx < 1024; ctx++) total += expected[ctx].size();
      return total;
    endfunction

    // Build the Ethernet header of a transmitted frame
    function frame_item ethernet(string name, int ctx, logic [47:0] destination, logic [15:0] ethertype);
      frame_item frame;
      frame = new(name, ctx);
      frame.put_mac(destination);
      frame.put_mac(contexts[ctx].mac);
      if (vlan_enable) begin
        frame.put16(16'h8100);
        frame.put16({4'b0, vlan_id});
      end
      frame.put16(ethertype);
      return frame;
    endfunction

    // Build a PPPoE discovery frame, a PADR with the tags that it returns from the PADO
    function frame_item discovery(int ctx, logic [3:0] kind, bytes_t returned);
      frame_item frame;
      int length;
      logic [47:0] destination;
      logic [7:0] code;
      destination = (kind == TX_PADI) ? BROADCAST_MAC : ac_mac;
      code = (kind == TX_PADI) ? 8'h09 : (kind == TX_PADR) ? 8'h19 : 8'hA7;
      frame = ethernet((kind == TX_PADI) ? "PADI" : (kind == TX_PADR) ? "PADR" : "PADT", ctx, destination, 16'h8863);
      frame.put8(8'h11);
      frame.put8(code);
      frame.put16((kind == TX_PADT) ? contexts[ctx].session : 16'h0000);
      length = 0;
      if (kind != TX_PADT) length = 10 + returned.size();
      frame.put16(length[15:0]);
      if (kind != TX_PADT) begin
        frame.put16(16'h0101);
        frame.put16(16'h0000);
        frame.put16(16'h0103);
        frame.put16(16'h0002);
        frame.put16({6'b0, ctx[9:0]});
      end
      foreach (returned[i]) frame.put8(returned[i]);
      frame.pad_to(MIN_FRAME_BYTES);
      return frame;
    endfunction

    // Build a PPP frame in a PPPoE session
    function frame_item ppp(string name, int ctx, logic [15:0] protocol, logic [7:0] code, logic [7:0] ident,
                            byte unsigned body[$]);
      frame_item frame;
      int length;
      frame = ethernet(name, ctx, ac_mac, 16'h8864);
      length = 4 + body.size();
      frame.put8(8'h11);
      frame.put8(8'h00);
      frame.put16(contexts[ctx].session);
      frame.put16(length[15:0] + 16'd2);
      frame.put16(protocol);
      frame.put8(code);
      frame.put8(ident);
      frame.put16(length[15:0]);
      foreach (body[i]) frame.put8(body[i]);
      frame.pad_to(MIN_FRAME_BYTES);
      return frame;
    endfunction

    function frame_item lcp_conf_req(int ctx);
      byte unsigned body[$];
      logic [31:0] magic;
      magic = our_magic(ctx);
      body = '{8'd1, 8'd4, 8'h05, 8'hD4, 8'd5, 8'd6, magic[31:24], magic[23:16], magic[15:8], magic[7:0]};
      return ppp("LCP Conf-Req", ctx, 16'hC021, 8'd1, {1'b0, contexts[ctx].xact}, body);
    endfunction

    // Answer a Configure-Request with an Ack of its options, or a Reject of those not recognised
    function bit conf_reply(int ctx, bit ipcp, logic [7:0] ident, bytes_t options);
      bytes_t rejected;
      string name;
      options = read_options(options);
      rejected = rejected_options(options, ipcp);
      name = ipcp ? "IPCP" : "LCP";
      if (rejected.size() > 0) begin
        send(ctx, ppp({name, " Conf-Reject"}, ctx, ipcp ? 16'h8021 : 16'hC021, 8'd4, ident, rejected));
        return 0;
      end
      send(ctx, ppp({name, " Conf-Ack"}, ctx, ipcp ? 16'h8021 : 16'hC021, 8'd2, ident, options));
      return 1;
    endfunction

    // Options of a received Configure-Request, from its bytes or else from its descriptor
    function bytes_t request_options(frame_desc_t desc, frame_item frame);
      bytes_t options;
      if (frame != null) return ppp_options(frame);
      if (desc.kind == RX_IPCP_CONF_REQ) begin
        options = '{8'd3, 8'd6, desc.address[31:24], desc.address[23:16], desc.address[15:8], desc.address[7:0]};
        return options;
      end
      if (desc.mru != 0) options = '{8'd1, 8'd4, desc.mru[15:8], desc.mru[7:0]};
      if (desc.magic != 0) begin
        options.push_back(8'd5);
        options.push_back(8'd6);
        options.push_back(desc.magic[31:24]);
        options.push_back(desc.magic[23:16]);
        options.push_back(desc.magic[15:8]);
        options.push_back(desc.magic[7:0]);
      end
      return options;
    endfunction

    // Tags of a PADO that the PADR returns
    function bytes_t returned_tags(frame_desc_t desc, frame_item frame);
      bytes_t returned;
      bytes_t relay;
      if (frame == null) begin
        if (desc.cookie_seen) returned = '{8'h01, 8'h04, 8'h00, {1'b0, desc.cookie_len}};
        for (int i = 0; i < desc.cookie_len; i++) returned.push_back(desc.cookie[8 * READ_BYTES - 1 - 8 * i -: 8]);
        if (desc.relay_seen) relay = '{8'h01, 8'h10, 8'h00, {1'b0, desc.relay_len}};
        for (int i = 0; i < desc.relay_len; i++) relay.push_back(desc.relay[8 * READ_BYTES - 1 - 8 * i -: 8]);
        foreach (relay[i]) returned.push_back(relay[i]);
        return returned;
      end
      returned = tag_bytes(frame, TAG_AC_COOKIE, 1);
      relay = tag_bytes(frame, TAG_RELAY_SESSION_ID, 1);
      foreach (relay[i]) returned.push_back(relay[i]);
      return returned;
    endfunction

    function frame_item lcp_echo_reply(int ctx, logic [7:0] ident);
      byte unsigned body[$];
      logic [31:0] magic;
      magic = our_magic(ctx);
      body = '{magic[31:24], magic[23:16], magic[15:8], magic[7:0]};
      return ppp("LCP Echo-Reply", ctx, 16'hC021, 8'd10, ident, body);
    endfunction

    function frame_item lcp_term_ack(int ctx, logic [7:0] ident);
      byte unsigned body[$];
      return ppp("LCP Term-Ack", ctx, 16'hC021, 8'd6, ident, body);
    endfunction

    function frame_item ipcp(string name, int ctx, logic [7:0] code, logic [7:0] ident, logic [31:0] address);
      byte unsigned body[$];
      body = '{8'd3, 8'd6, address[31:24], address[23:16], address[15:8], address[7:0]};
      return ppp(name, ctx, 16'h8021, code, ident, body);
    endfunction

    // Build a DHCP client frame
    function frame_item dhcp(int ctx, logic [3:0] kind);
      frame_item frame;
      bit broadcast;
      logic [31:0] source_ip;
      logic [31:0] destination_ip;
      int ip_offset;
      int option_offset;
      string name;
      broadcast = (kind == TX_DHCP_DISCOVER || kind == TX_DHCP_REQUEST);
      source_ip = broadcast ? 32'h0 : contexts[ctx].address;
      destination_ip = broadcast ? 32'hFFFF_FFFF : server_ip;
      case (kind)
        TX_DHCP_DISCOVER: name = "DISCOVER";
        TX_DHCP_REQUEST: name = "REQUEST";
        TX_DHCP_RENEW: name = "RENEW";
        default: name = "RELEASE";
      endcase
      frame = ethernet(name, ctx, broadcast ? BROADCAST_MAC : server_mac, 16'h0800);
      ip_offset = frame.data.size();

      // IPv4 and UDP headers
      frame.put8(8'h45);
      frame.put8(8'h00);
      frame.put16(16'd328);
      frame.put16(16'h0000);
      frame.put16(16'h0000);
      frame.put8(8'd64);
      frame.put8(8'd17);
      frame.put16(16'h0000);
      frame.put32(source_ip);
      frame.put32(destination_ip);
      frame.set16(ip_offset + 10, ipv4_checksum(frame, ip_offset));
      frame.put16(16'd68);
      frame.put16(16'd67);
      frame.put16(16'd308);
      frame.put16(16'h0000);

      // BOOTP fixed part
      frame.put8(8'd1);
      frame.put8(8'd1);
      frame.put8(8'd6);
      frame.put8(8'd0);
      frame.put32(xid(ctx));
      frame.put16(16'h0000);
      frame.put16(broadcast ? 16'h8000 : 16'h0000);
      frame.put32((kind == TX_DHCP_RENEW || kind == TX_DHCP_RELEASE) ? contexts[ctx].address : 32'h0);
      frame.put32(32'h0);
      frame.put32(32'h0);
      frame.put32(32'h0);
      frame.put_mac(contexts[ctx].mac);
      frame.put_zero(10 + 64 + 128);
      frame.put32(32'h6382_5363);
      option_offset = frame.data.size();

      // Options
      frame.put8(8'd53);
      frame.put8(8'd1);
      case (kind)
        TX_DHCP_DISCOVER: frame.put8(8'd1);
        TX_DHCP_RELEASE: frame.put8(8'd7);
        default: frame.put8(8'd3);
      endcase
      if (kind == TX_DHCP_REQUEST) begin
        frame.put8(8'd50);
        frame.put8(8'd4);
        frame.put32(contexts[ctx].address);
      end
      if (kind == TX_DHCP_REQUEST || kind == TX_DHCP_RELEASE) begin
        frame.put8(8'd54);
        frame.put8(8'd4);
        frame.put32(server_ip);
      end
      frame.put8(8'd255);
      frame.pad_to(ip_offset + 28 + BOOTP_BYTES);
      return frame;
    endfunction

    // Queue a frame that the design must send
    function void send(int ctx, frame_item frame);
      expected[ctx].push_back(frame);
      counters[CNT_TX_FRAMES]++;
    endfunction

    function void send_kind(int ctx, logic [3:0] kind);
      bytes_t no_tags;
      case (kind)
        TX_PADI: send(ctx, discovery(ctx, TX_PADI, no_tags));
        TX_PADT: send(ctx, discovery(ctx, TX_PADT, no_tags));
        TX_LCP_CONF_REQ: send(ctx, lcp_conf_req(ctx));
        TX_IPCP_CONF_REQ: send(ctx, ipcp("IPCP Conf-Req", ctx, 8'd1, {1'b0, contexts[ctx].xact}, contexts[ctx].address));
        default: send(ctx, dhcp(ctx, kind));
      endcase
    endfunction

    // Set a deadline; the design arms the wheel or moves the outstanding entry
    function void arm(int ctx, int ticks, longint now_cycle);
      contexts[ctx].armed = 1'b1;
      arm_cycle[ctx] = now_cycle;
      arm_ticks[ctx] = ticks;
      arm_late_cycle[ctx] = now_cycle;
      arm_serial[ctx]++;
      last_armed = ctx;
      while (marks.size() > 0 && marks[0].due < now_cycle - 1024 * longint'(late_tick_cycles)) void'(marks.pop_front());
      marks.push_back('{now_cycle, now_cycle + longint'(ticks) * late_tick_cycles});
    endfunction

    // Date a deadline from the cycle its frame or command reached the design, if no later one replaced it
    function void confirm_arm(int ctx, int serial, longint now_cycle);
      if (arm_serial[ctx] == serial && now_cycle > arm_late_cycle[ctx]) arm_late_cycle[ctx] = now_cycle;
    endfunction

    function void remove_key(int ctx);
      logic [1:0] key_type;
      key_type = is_dhcp_state(contexts[ctx].state) ? KEY_DHCP : KEY_PPPOE;
      void'(table_model.remove(port[1:0], key_type, contexts[ctx].mac, ctx));
      deletes_sent++;
    endfunction

    // Apply a client command
    function void command(logic [1:0] action, int ctx, logic [47:0] mac, longint now_cycle);
      logic [3:0] outcome;
      logic [9:0] outcome_ctx;
      logic [4:0] state;
      state = contexts[ctx].state;
      if (action == CLIENT_START_PPPOE || action == CLIENT_START_DHCP) begin
        if (state != ST_IDLE && state != ST_FAILED) return;
        contexts[ctx].mac = mac;
        contexts[ctx].state = (action == CLIENT_START_PPPOE) ? ST_PADI_SENT : ST_DHCP_SELECTING;
        contexts[ctx].session = '0;
        contexts[ctx].address = '0;
        contexts[ctx].xact = contexts[ctx].xact + 7'd1;
        contexts[ctx].retries = '0;
        outcome = table_model.insert(port[1:0], (action == CLIENT_START_PPPOE) ? KEY_PPPOE : KEY_DHCP, mac, ctx[9:0],
                                     outcome_ctx);
        inserts_sent++;
        insert_results.push_back('{outcome, outcome_ctx});
        send_kind(ctx, (action == CLIENT_START_PPPOE) ? TX_PADI : TX_DHCP_DISCOVER);
        arm(ctx, retry_ticks, now_cycle);
        // Fail on a full set, and on a key that another context holds
        if (outcome == RSP_INSERT_FULL || (outcome == RSP_INSERT_PRESENT && outcome_ctx != ctx[9:0])) begin
          contexts[ctx].state = ST_FAILED;
          counters[CNT_INSERT_FAILED]++;
        end
      end else if (action == CLIENT_STOP) begin
        if (state == ST_IDLE) return;
        if (state >= ST_LCP_REQ_SENT && state <= ST_PPP_UP) send_kind(ctx, TX_PADT);
        if (state == ST_DHCP_BOUND || state == ST_DHCP_RENEWING) send_kind(ctx, TX_DHCP_RELEASE);
        if (state != ST_FAILED) remove_key(ctx);
        contexts[ctx].state = ST_IDLE;
      end
    endfunction

    // Apply a received frame that the parser accepted
    // Options and tags come from the frame's bytes where the caller gives them, else from the descriptor.
    function void receive(frame_desc_t desc, longint now_cycle, frame_item received = null);
      logic [9:0] ctx_index;
      int ctx;
      logic [4:0] state;
      bit xid_ok;
      bit own_ident;
      bit acked;
      frame_item reply;
      counters[CNT_RX_FRAMES]++;
      if (!table_model.lookup(port[1:0], desc.key_type, desc.client_mac, ctx_index)) begin
        counters[CNT_LOOKUP_MISS]++;
        return;
      end
      ctx = ctx_index;
      state = contexts[ctx].state;
      if (contexts[ctx].mac != desc.client_mac || state == ST_IDLE) begin
        counters[CNT_MAC_MISMATCH]++;
        return;
      end
      xid_ok = (desc.magic == xid(ctx));
      own_ident = (desc.ident == {1'b0, contexts[ctx].xact});
      case (desc.kind)
        RX_PADO: begin
          if (state == ST_PADI_SENT) begin
            if (ac_mac == '0) ac_mac = desc.peer_mac;
            contexts[ctx].state = ST_PADR_SENT;
            contexts[ctx].retries = '0;
            reply = discovery(ctx, TX_PADR, returned_tags(desc, received));
            reply.tags_any_order = (received != null) ? find_tag(received, TAG_RELAY_SESSION_ID, 1) >= 0 : desc.relay_seen;
            send(ctx, reply);
            arm(ctx, retry_ticks, now_cycle);
          end
        end
        RX_PADS: begin
          if (state == ST_PADR_SENT && desc.session != 16'h0000) begin
            contexts[ctx].session = desc.session;
            contexts[ctx].state = ST_LCP_REQ_SENT;
            contexts[ctx].retries = '0;
            send_kind(ctx, TX_LCP_CONF_REQ);
            arm(ctx, retry_ticks, now_cycle);
          end
        end
        RX_PADT: begin
          if (is_pppoe_state(state) && desc.session == contexts[ctx].session) begin
            remove_key(ctx);
            contexts[ctx].state = ST_IDLE;
          end
        end
        RX_LCP_CONF_ACK: begin
          if (state == ST_LCP_REQ_SENT && own_ident) begin
            contexts[ctx].state = ST_LCP_ACK_RCVD;
          end else if (state == ST_LCP_ACK_SENT && own_ident) begin
            contexts[ctx].state = ST_IPCP_REQ_SENT;
            contexts[ctx].retries = '0;
            send_kind(ctx, TX_IPCP_CONF_REQ);
            arm(ctx, retry_ticks, now_cycle);
          end
        end
        RX_LCP_CONF_REQ: begin
          if (state == ST_LCP_REQ_SENT || state == ST_LCP_ACK_SENT) begin
            acked = conf_reply(ctx, 0, desc.ident, request_options(desc, received));
            contexts[ctx].state = acked ? ST_LCP_ACK_SENT : ST_LCP_REQ_SENT;
          end else if (state == ST_LCP_ACK_RCVD) begin
            if (conf_reply(ctx, 0, desc.ident, request_options(desc, received))) begin
              contexts[ctx].state = ST_IPCP_REQ_SENT;
              contexts[ctx].retries = '0;
              contexts[ctx].address = '0;
              send_kind(ctx, TX_IPCP_CONF_REQ);
              arm(ctx, retry_ticks, now_cycle);
            end
          end
        end
        RX_LCP_ECHO_REQ: begin
          if (state >= ST_IPCP_REQ_SENT && state <= ST_PPP_UP) send(ctx, lcp_echo_reply(ctx, desc.ident));
        end
        RX_LCP_TERM_REQ: begin
          if (state >= ST_LCP_REQ_SENT && state <= ST_PADT_SENT && desc.session == contexts[ctx].session) begin
            send(ctx, lcp_term_ack(ctx, desc.ident));
            remove_key(ctx);
            contexts[ctx].state = ST_IDLE;
          end
        end
        RX_IPCP_CONF_NAK: begin
          if ((state == ST_IPCP_REQ_SENT || state == ST_IPCP_ACK_SENT) && own_ident) begin
            contexts[ctx].address = desc.address;
            contexts[ctx].xact = contexts[ctx].xact + 7'd1;
            contexts[ctx].retries = '0;
            send_kind(ctx, TX_IPCP_CONF_REQ);
            arm(ctx, retry_ticks, now_cycle);
          end
        end
        RX_IPCP_CONF_ACK: begin
          if (state == ST_IPCP_REQ_SENT && own_ident) begin
            contexts[ctx].state = ST_IPCP_ACK_RCVD;
          end else if (state == ST_IPCP_ACK_SENT && own_ident) begin
            contexts[ctx].state = ST_PPP_UP;
            counters[CNT_SESSIONS_UP]++;
          end
        end
        RX_IPCP_CONF_REQ: begin
          if (state == ST_IPCP_REQ_SENT || state == ST_IPCP_ACK_SENT) begin
            acked = conf_reply(ctx, 1, desc.ident, request_options(desc, received));
            contexts[ctx].state = acked ? ST_IPCP_ACK_SENT : ST_IPCP_REQ_SENT;
          end else if (state == ST_IPCP_ACK_RCVD) begin
            if (conf_reply(ctx, 1, desc.ident, request_options(desc, received))) begin
              contexts[ctx].state = ST_PPP_UP;
              counters[CNT_SESSIONS_UP]++;
            end
          end
        end
        RX_DHCP_OFFER: begin
          if (state == ST_DHCP_SELECTING && xid_ok) begin
            if (server_ip == '0) server_ip = desc.server;
            if (server_mac == '0) server_mac = desc.peer_mac;
            contexts[ctx].address = desc.address;
            contexts[ctx].state = ST_DHCP_REQUESTING;
            contexts[ctx].retries = '0;
            send_kind(ctx, TX_DHCP_REQUEST);
            arm(ctx, retry_ticks, now_cycle);
          end
        end
        RX_DHCP_ACK: begin
          if ((state == ST_DHCP_REQUESTING || state == ST_DHCP_RENEWING) && xid_ok) begin
            if (state == ST_DHCP_REQUESTING) counters[CNT_SESSIONS_UP]++;
            contexts[ctx].address = desc.address;
            contexts[ctx].state = ST_DHCP_BOUND;
            contexts[ctx].retries = '0;
            arm(ctx, desc.renew_ticks, now_cycle);
          end
        end
        RX_DHCP_NAK: begin
          if ((state == ST_DHCP_REQUESTING || state == ST_DHCP_RENEWING) && xid_ok) begin
            contexts[ctx].xact = contexts[ctx].xact + 7'd1;
            contexts[ctx].state = ST_DHCP_SELECTING;
            contexts[ctx].retries = '0;
            send_kind(ctx, TX_DHCP_DISCOVER);
            arm(ctx, retry_ticks, now_cycle);
          end
        end
        default: ;
      endcase
    endfunction

    // Tell whether a timeout of this state sends a frame
    function bit timeout_sends(int ctx);
      logic [4:0] state;
      state = contexts[ctx].state;
      if (state == ST_DHCP_BOUND) return 1;
      if (state == ST_IDLE || state == ST_PPP_UP || state == ST_FAILED || state == ST_PADT_SENT) return 0;
      return contexts[ctx].retries < max_retries;
    endfunction

    // Apply a timeout at or after the deadline
    function void timeout(int ctx, longint now_cycle);
      logic [4:0] state;
      state = contexts[ctx].state;
      contexts[ctx].armed = 1'b0;
      if (state == ST_IDLE || state == ST_PPP_UP || state == ST_FAILED || state == ST_PADT_SENT) return;
      if (state == ST_DHCP_BOUND) begin
        contexts[ctx].xact = contexts[ctx].xact + 7'd1;
        contexts[ctx].state = ST_DHCP_RENEWING;
        contexts[ctx].retries = '0;
        send_kind(ctx, TX_DHCP_RENEW);
        arm(ctx, retry_ticks, now_cycle);
        return;
      end
      if (contexts[ctx].retries == max_retries) begin
        remove_key(ctx);
        contexts[ctx].state = ST_FAILED;
        counters[CNT_TIMEOUTS]++;
        return;
      end
      contexts[ctx].retries = contexts[ctx].retries + 3'd1;
      counters[CNT_RETRIES]++;
      case (state)
        ST_PADI_SENT: send_kind(ctx, TX_PADI);
        ST_PADR_SENT: begin
          contexts[ctx].state = ST_PADI_SENT;
          send_kind(ctx, TX_PADI);
        end
        ST_LCP_REQ_SENT, ST_LCP_ACK_RCVD, ST_LCP_ACK_SENT: send_kind(ctx, TX_LCP_CONF_REQ);
        ST_IPCP_REQ_SENT, ST_IPCP_ACK_RCVD, ST_IPCP_ACK_SENT: send_kind(ctx, TX_IPCP_CONF_REQ);
        ST_DHCP_SELECTING: send_kind(ctx, TX_DHCP_DISCOVER);
        ST_DHCP_REQUESTING: send_kind(ctx, TX_DHCP_REQUEST);
        ST_DHCP_RENEWING: send_kind(ctx, TX_DHCP_RENEW);
        default: ;
      endcase
      arm(ctx, retry_ticks, now_cycle);
    endfunction

    // Earliest cycle at which the outstanding deadline may fire
    function longint earliest_timeout(int ctx);
      return arm_cycle[ctx] + longint'(arm_ticks[ctx] - 1) * tick_cycles;
    endfunction

    // Latest cycle at which the outstanding deadline may act
    // Every deadline set within a turn before this one, or still pending from further ahead, may have
    // filled a slot that this entry passed, each full slot costing one tick.
    function longint latest_timeout(int ctx, longint now_cycle);
      longint due;
      longint turn;
      int crowd;
      due = arm_late_cycle[ctx] + longint'(arm_ticks[ctx]) * late_tick_cycles;
      turn = 257 * longint'(late_tick_cycles);
      crowd = 0;
      foreach (marks[i]) begin
        if (marks[i].due > due - turn - latency_cycles
            && (marks[i].due <= now_cycle || marks[i].due - marks[i].armed_at >= turn - late_tick_cycles)) crowd++;
      end
      return due + longint'(1 + crowd / 5) * late_tick_cycles + latency_cycles;
    endfunction

    // Find a context whose deadline has passed without the frame it sends
    function int overdue(longint now_cycle);
      for (int ctx = 0; ctx < 1024; ctx++) begin
        if (contexts[ctx].armed && expected[ctx].size() == 0 && timeout_sends(ctx) && now_cycle > latest_timeout(ctx, now_cycle)) begin
          last_error = $sformatf("port %0d ctx %0d state %s: no timeout frame by cycle %0d, due by %0d", port, ctx,
                                 state_name(contexts[ctx].state), now_cycle, latest_timeout(ctx, now_cycle));
          return ctx;
        end
      end
      return -1;
    endfunction

    // Check a transmitted frame, inferring a timeout where none was queued
    function bit check_frame(int ctx, frame_item frame, longint now_cycle);
      frame_item wanted;
      int position;
      if (expected[ctx].size() == 0) begin
        if (!timeout_sends(ctx)) begin
          last_error = $sformatf("port %0d ctx %0d state %s: unexpected frame %s", port, ctx,
                                 state_name(contexts[ctx].state), frame.hex(0, 64));
          return 0;
        end
        if (now_cycle < earliest_timeout(ctx)) begin
          early_timeouts++;
          last_error = $sformatf("port %0d ctx %0d state %s: timeout frame at cycle %0d, deadline not before %0d",
                                 port, ctx, state_name(contexts[ctx].state), now_cycle, earliest_timeout(ctx));
          return 0;
        end
        if (now_cycle > latest_timeout(ctx, now_cycle)) begin
          late_timeouts++;
          last_error = $sformatf("port %0d ctx %0d state %s: timeout frame at cycle %0d, deadline due by %0d",
                                 port, ctx, state_name(contexts[ctx].state), now_cycle, latest_timeout(ctx, now_cycle));
          return 0;
        end
        timeout(ctx, now_cycle - latency_cycles);
        if (contexts[ctx].armed) arm_late_cycle[ctx] = now_cycle;
      end
      wanted = expected[ctx].pop_front();
      position = wanted.compare(frame);
      if (position >= 0) begin
        last_error = $sformatf("port %0d ctx %0d %s: byte %0d differs\n  expected %s\n  received %s", port, ctx,
                               wanted.name, position, wanted.hex(), frame.hex());
        return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
