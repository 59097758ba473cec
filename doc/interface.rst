Amesbury-SEM interface
======================

Amesbury-SEM is the subscriber session emulator of a four-port 100GbE access
tester. On each port it plays up to 1,024 PPPoE or DHCP clients against a real
access concentrator or DHCP server. You start and stop clients over APB, and the
emulator runs discovery, negotiation, renewal and retries by itself. This
document gives what you see at the ports and registers, fully enough to verify
the design from. The specification gives the structure and timing behind it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 830.08 MHz, clocks the streams, the partitions, the lookup table, the
       timer wheels and the capture bus
   * - ``clk_apb``
     - in
     - 100 MHz, asynchronous to ``clk_core``, clocks the APB port
   * - ``rst_core_n``
     - in
     - asynchronous at the pin, active low, resets all ``clk_core`` logic
   * - ``rst_apb_n``
     - in
     - asynchronous at the pin, active low, resets the APB port

Each reset must stay asserted for its minimum length, given in the
specification (section Resets). After ``rst_core_n`` is released the design
clears its memories. The lookup table takes 2,048 ``clk_core`` cycles and the
contexts and timer wheels take 256. Until then ``rxN_tready`` stays low and APB
accesses to ``clk_core`` logic end with ``apb_pslverr``. Read ``STATUS`` to see
when the sweep is done.
The rest of a received frame that the reset cut is taken as a frame of its own.

Port streams
------------

Each port ``N`` (0 to 3) has one AXI4-Stream receive and one transmit channel of
128-bit beats on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rxN_tdata[127:0]``
     - in
     - frame bytes, byte ``n`` of a beat in bits ``8n+7:8n``
   * - ``rxN_tkeep[15:0]``
     - in
     - byte enables, contiguous from bit 0, all ones except in the last beat
   * - ``rxN_tlast``
     - in
     - last beat of a frame
   * - ``rxN_tuser``
     - in
     - frame error, read in the last beat
   * - ``rxN_tvalid``, ``rxN_tready``
     - in, out
     - handshake
   * - ``txN_tdata[127:0]``, ``txN_tkeep[15:0]``, ``txN_tlast``
     - out
     - as on receive
   * - ``txN_tvalid``, ``txN_tready``
     - out, in
     - handshake

The first byte on the wire is the first destination MAC byte, in
``tdata[7:0]`` of the first beat. The stream carries no frame check sequence,
because the port MAC adds and strips it. A transmitted frame is padded with zero
bytes to 60 bytes, a VLAN tag included. Without the tag, a PADR is at most 94
bytes long and a Configure-Ack or Configure-Reject at most 90 bytes. The
transmitter keeps ``tdata``, ``tkeep`` and ``tlast`` stable while ``tvalid`` is
high and ``tready`` is low, as AXI4-Stream requires.

Received frames
~~~~~~~~~~~~~~~

The receiver accepts one optional 802.1Q tag with any VID. It recognises the
frames below and drops all others, counting them in ``RX_DROPPED``. A frame is
also dropped when ``tuser`` is set in its last beat, when it is too short for its
headers, when its IPv4 header length (IHL) is below 5 or its header checksum
over IHL × 4 bytes is wrong.
The UDP checksum is not checked.

.. list-table::
   :header-rows: 1

   * - Frame
     - Match
     - Fields taken
   * - PADO, PADS, PADT
     - EtherType 0x8863, version and type 0x11, code 0x07, 0x65, 0xA7
     - session ID, and of a PADO the first AC-Cookie tag (0x0104) and the first
       Relay-Session-Id tag (0x0110), whole and at any length
   * - LCP Configure-Request, Configure-Ack, Echo-Request, Terminate-Request
     - EtherType 0x8864, protocol 0xC021, code 1, 2, 9, 5
     - identifier, the options of a Configure-Request
   * - IPCP Configure-Request, Configure-Nak, Configure-Ack
     - EtherType 0x8864, protocol 0x8021, code 1, 3, 2
     - identifier, the options of a Configure-Request, the IP-Address option (3) of
       a Configure-Nak
   * - DHCP OFFER, ACK, NAK
     - EtherType 0x0800, IPv4 with IHL 5 to 15, UDP to port 68 behind the IPv4
       options, BOOTP op 2, option 53 = 2, 5, 6
     - xid, yiaddr, options 54 (server identifier), 58 (T1) and 51 (lease time)

Tags and options may appear in any order. The receiver reads the first 64 bytes
of the tag or option area and ignores what follows. The DHCP option area starts
right after the magic cookie, whatever the IHL.
A PPPoE frame belongs to the
client whose MAC is the destination address, and a DHCP frame to the client whose
MAC is in ``chaddr``. The renewal time is T1 from option 58, or half the lease
time from option 51, rounded down to whole seconds, or 32,767 ticks when
neither is present. It is converted to
ticks with ``TICKS_PER_SECOND`` and saturates at 32,767 ticks.

The emulator recognises three options in a Configure-Request, LCP MRU (type 1,
length 4), LCP Magic-Number (type 5, length 6) with a value other than zero, and
IPCP IP-Address (type 3, length 6). A request whose options are all recognised is
answered by a Configure-Ack that carries them byte for byte, in their order. Any
other request is answered by a Configure-Reject that carries exactly the options
not recognised, a zero Magic-Number among them, byte for byte and in their order.
The reply takes every such option that lies wholly within the first 64 bytes of
options, whatever its length, so it carries up to 64 bytes of options.

Transmitted frames
~~~~~~~~~~~~~~~~~~

Every transmitted frame has the client's MAC as source address, and an 802.1Q
tag when ``VLAN.ENABLE`` is set. The access concentrator's MAC, the DHCP server's
MAC and the server's address come from the peer registers.

.. list-table::
   :header-rows: 1

   * - Frame
     - Destination
     - Contents
   * - PADI
     - broadcast
     - code 0x09, session 0, Service-Name (empty), Host-Uniq (2 bytes, context index)
   * - PADR
     - AC MAC
     - code 0x19, session 0, Service-Name, Host-Uniq, then the PADO's first
       AC-Cookie and first Relay-Session-Id tags, unchanged and in the PADO's
       order, each when the PADO has it
   * - PADT
     - AC MAC
     - code 0xA7, the session ID, no tags
   * - LCP Configure-Request
     - AC MAC
     - identifier = transaction counter, MRU 1492, own Magic-Number
   * - LCP Configure-Ack or Configure-Reject
     - AC MAC
     - the peer's identifier and the reply's options, as given under Received
       frames
   * - LCP Echo-Reply, Terminate-Ack
     - AC MAC
     - the peer's identifier; Echo-Reply carries the own Magic-Number
   * - IPCP Configure-Request
     - AC MAC
     - identifier = transaction counter, IP-Address option with the context's address
   * - IPCP Configure-Ack or Configure-Reject
     - AC MAC
     - the peer's identifier and the reply's options, as given under Received
       frames
   * - DHCP DISCOVER
     - broadcast
     - from 0.0.0.0 to 255.255.255.255, broadcast flag, option 53 = 1
   * - DHCP REQUEST
     - broadcast
     - as DISCOVER, option 53 = 3, 50 (offered address), 54 (server)
   * - DHCP REQUEST (renewal)
     - server MAC
     - from the leased address to the server, ``ciaddr`` set, option 53 = 3
   * - DHCP RELEASE
     - server MAC
     - from the leased address to the server, ``ciaddr`` set, option 53 = 7, 54

PPPoE session frames carry code 0x00 and the session ID. The own Magic-Number is
``{16'h5E5E, 6'b0, context}``. The DHCP frames carry TTL 64, a correct IPv4 header
checksum, UDP checksum 0, ``xid = {transaction counter[6:0], context[9:0], 15'b0}``,
and a BOOTP message padded to 300 bytes. A DHCP reply whose ``xid`` differs from
the client's current one is ignored and counted in ``STALE_EVENTS``.
When LCP opens on the emulator's own
Configure-Ack, the Configure-Ack and the first IPCP Configure-Request leave back
to back.

Capture bus
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``capture_in_data[511:0]``, ``capture_in_side[63:0]``
     - in
     - traffic generator capture bus, west edge
   * - ``capture_out_data[511:0]``, ``capture_out_side[63:0]``
     - out
     - the same bus, east edge

``capture_out`` equals ``capture_in`` exactly three ``clk_core`` cycles earlier,
in every cycle. The bus has no reset and no handshake, so it passes through
during either reset too.

APB
---

The APB port is an APB3 slave on ``clk_apb`` with a 16-bit byte address.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control
   * - ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``
     - in
     - byte address and write data. An access with address bit 1 or 0 set
       ends with ``apb_pslverr`` and has no effect.
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - read data, completion and error. ``apb_prdata`` is zero when
       ``apb_pslverr`` is set.

``ID`` and ``SCRATCH`` live on ``clk_apb``. Every other register is on ``clk_core``,
and the access crosses over a request and acknowledge handshake, so it takes
several ``clk_apb`` cycles. An access completes with ``apb_pslverr`` set, and has
no effect, when its address is unmapped or when the ``clk_core`` logic behind it
is in reset or in its memory sweep. An access to a port's registers that the
port has not served within 512 ``clk_core`` cycles is refused the same way, with
``apb_pslverr`` and no effect. No access therefore takes much longer than that,
and a port that holds its command channel does not hold up accesses to the
other ports or to the top registers. If ``rst_apb_n`` is asserted during an access,
the access is abandoned. A write may or may not have taken effect, read data
that arrives late is discarded, and the first access after the reset waits for
the crossing to settle and is then served normally.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Block
   * - 0x0000 to 0x0FFF
     - top registers
   * - 0x1000 to 0x1FFF
     - port 0 registers, at 0x1000 + 4 x word address
   * - 0x2000, 0x3000, 0x4000
     - ports 1, 2 and 3, likewise
   * - others
     - unmapped, ``apb_pslverr``

In the top block a word that names no register is unmapped, and in a port block
it reads as zero and ignores writes. Bits outside a field read as zero, and
writes to them are ignored. A write to an RO register is ignored, without
``apb_pslverr``.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x5E0A_0100
     - design identifier
   * - 0x0004
     - ``TICK_CYCLES``
     - RW
     - 1000
     - bits 31:0, ``clk_core`` cycles per timer tick. At least 4, since a
       wheel takes 4 cycles for a tick that fires no timer event. Ticks that
       come faster wait, and whole turns of the count are lost once more than
       65,535 wait.
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - bit 0 lookup sweep done, bits 4:1 wheel sweeps done, bits 8:5 partitions ready.
       Ends with ``apb_pslverr`` until the lookup and wheel sweeps are done.
   * - 0x0010
     - ``LOOKUPS``
     - RO
     - 0
     - lookups served
   * - 0x0014
     - ``INSERTS``
     - RO
     - 0
     - inserts done
   * - 0x0018
     - ``INSERT_FULL``
     - RO
     - 0
     - inserts refused because the set was full
   * - 0x001C
     - ``DELETES``
     - RO
     - 0
     - deletes done
   * - 0x0020
     - ``SCRATCH``
     - RW
     - 0
     - on ``clk_apb``, reset by ``rst_apb_n`` alone

Port registers
~~~~~~~~~~~~~~

Each port's context engine holds the registers below. Word addresses are given;
the byte address is 0x1000 x (N + 1) + 4 x word address, with the word address
in bits 11:2 of ``apb_paddr``. Counters are 32 bits,
saturate, and are cleared by ``rst_core_n`` only.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CONTROL``
     - RW
     - 1
     - bit 0 receive enable. ``rxN_tready`` is low by the end of a write of 0
       and stays low while the bit is 0. A frame in progress waits.
   * - 0x001
     - ``CLIENT_MAC_HI``
     - RW
     - 0
     - bits 15:0 client MAC bits 47:32, for the next command
   * - 0x002
     - ``CLIENT_MAC_LO``
     - RW
     - 0
     - client MAC bits 31:0
   * - 0x003
     - ``CLIENT_CMD``
     - RW
     - 0
     - a write issues a command: bits 31:30 action (1 start PPPoE, 2 start DHCP,
       3 stop), bits 9:0 context index
   * - 0x004, 0x005
     - ``AC_MAC_HI``, ``AC_MAC_LO``
     - RW
     - 0
     - access concentrator MAC, learned from the first accepted PADO
   * - 0x006
     - ``SERVER_IP``
     - RW
     - 0
     - DHCP server address, learned from the first accepted OFFER
   * - 0x007, 0x008
     - ``SERVER_MAC_HI``, ``SERVER_MAC_LO``
     - RW
     - 0
     - DHCP server or relay MAC, learned with ``SERVER_IP``
   * - 0x009
     - ``RETRY``
     - RW
     - 0x308
     - bits 7:0 retry interval in ticks, bits 10:8 most retries
   * - 0x00A
     - ``VLAN``
     - RW
     - 0
     - bit 12 enable, bits 11:0 VID of transmitted frames
   * - 0x00B
     - ``TICKS_PER_SECOND``
     - RW
     - 4
     - bits 7:0, converts the DHCP renewal time to ticks
   * - 0x00C
     - ``CURRENT_TICK``
     - RO
     - 0
     - the tick count of the last timer event or tick word received, which is
       the tick generator's count a few cycles late
   * - 0x010
     - ``RX_FRAMES``
     - RO
     - 0
     - frames received, dropped ones included
   * - 0x011
     - ``RX_DROPPED``
     - RO
     - 0
     - frames dropped by the receiver
   * - 0x012
     - ``TX_FRAMES``
     - RO
     - 0
     - frames sent
   * - 0x013
     - ``LOOKUP_MISS``
     - RO
     - 0
     - frames for no known client
   * - 0x014
     - ``MAC_MISMATCH``
     - RO
     - 0
     - lookup hits whose stored MAC differed, and frames for idle clients
   * - 0x015
     - ``INSERT_FAILED``
     - RO
     - 0
     - starts that failed because their key's lookup set was full or another
       client held the key
   * - 0x016
     - ``SESSIONS_UP``
     - RO
     - 0
     - sessions that reached PPP up or DHCP bound
   * - 0x017
     - ``RETRIES``
     - RO
     - 0
     - retransmissions after a timeout
   * - 0x018
     - ``TIMEOUTS``
     - RO
     - 0
     - sessions failed after the last retry
   * - 0x019
     - ``STALE_EVENTS``
     - RO
     - 0
     - timer events for clients with no outstanding timer entry, and DHCP
       replies with another transaction's ``xid``

A peer register is learned only while it is zero, from the first accepted PADO
or OFFER, and a PADR or REQUEST built from that frame already uses it. A write
over APB sets it to the written value, and ``rst_core_n`` clears it. A peer
register written as zero counts as unset. ``SERVER_IP`` and the server MAC
learn apart, each while it is zero, so writing only one of them as zero learns
only that one again. A write in the same ``clk_core`` cycle as the learning
takes precedence, and the frame then sets neither half of the register.
In the cycles next to it the order is free, and the PADR or REQUEST carries the
value that the register holds when it is built, or the learned one while it is
zero.

Client commands
~~~~~~~~~~~~~~~

Write ``CLIENT_MAC_HI`` and ``CLIENT_MAC_LO``, then ``CLIENT_CMD``. A start on a
client that is idle or failed sets up its context, inserts its key into the
lookup table and sends PADI or DISCOVER. The insert fails if the key's lookup
set is full, or if the table already holds the key, or a key with the same
signature and sets, for another client of the port. A key that the table holds
for the same client counts as inserted. A start on any other client is ignored.
A start steps the transaction counter, which the sweep clears.
A stop sends PADT for a PPPoE client with a session, or RELEASE for a DHCP
client in bound or renewing, removes the key that the client holds and makes
the client idle. A key stored for another client is left in place.
A stop of an idle client is ignored, and a failed client becomes idle without a
delete request. A command and a received
frame for one client are applied in the order in which they reach the context
pipeline, and each sees the other's result.

A command waits in its port until the context pipeline takes it, which needs
room in the transmit path, and the port serves no other access meanwhile. The
pipeline takes a waiting command in its turn among received frames and timer
events, with at most one timer event ahead of it however many are due, so with
``txN_tready`` high every access to the port ends within the bound given in the
section APB. While ``txN_tready`` stays low, the wait can outlast that bound,
so accesses to the port are refused. Repeat them once ``txN_tready`` rises.

Client behaviour
----------------

A client is one context, 0 to 1,023 on each port. Its state changes as below; a
frame or event not listed for a state is ignored. Every step that sends a
request also sets a deadline of ``CURRENT_TICK`` + ``RETRY.INTERVAL``.
The waiting states are PADI sent to IPCP ack sent, selecting, requesting and
renewing. A retry counts one in the context's retries, and any other request
clears them. A Configure-Request in the table has only recognised options
(Received frames), and one to reject has others. A Configure-Reject is a reply,
so it leaves the deadline and the retry count as they are.

.. list-table::
   :header-rows: 1

   * - State
     - Event
     - Action, next state
   * - PADI sent
     - PADO
     - learn AC MAC, send PADR; PADR sent
   * - PADR sent
     - PADS with a session ID other than 0
     - keep the session ID, send LCP Configure-Request; LCP request sent
   * - LCP request sent
     - LCP Configure-Ack with the identifier of the client's last request
     - LCP ack received
   * - LCP request sent
     - LCP Configure-Request
     - send Configure-Ack; LCP ack sent
   * - LCP ack received
     - LCP Configure-Request
     - send Configure-Ack and IPCP Configure-Request; IPCP request sent
   * - LCP request sent or LCP ack received
     - LCP Configure-Request to reject
     - send Configure-Reject
   * - LCP ack sent
     - LCP Configure-Request to reject
     - send Configure-Reject; LCP request sent
   * - LCP ack sent
     - LCP Configure-Request
     - send Configure-Ack; LCP ack sent
   * - LCP ack sent
     - LCP Configure-Ack with the identifier of the client's last request
     - send IPCP Configure-Request; IPCP request sent
   * - IPCP request sent or IPCP ack sent
     - IPCP Configure-Nak with the identifier of the client's last request
     - take the address, new transaction, send IPCP Configure-Request with its retries counted from zero
   * - IPCP request sent
     - IPCP Configure-Ack with the identifier of the client's last request
     - IPCP ack received
   * - IPCP request sent
     - IPCP Configure-Request
     - send IPCP Configure-Ack; IPCP ack sent
   * - IPCP ack received
     - IPCP Configure-Request
     - send IPCP Configure-Ack; PPP up
   * - IPCP request sent or IPCP ack received
     - IPCP Configure-Request to reject
     - send IPCP Configure-Reject
   * - IPCP ack sent
     - IPCP Configure-Request to reject
     - send IPCP Configure-Reject; IPCP request sent
   * - IPCP ack sent
     - IPCP Configure-Ack with the identifier of the client's last request
     - PPP up
   * - IPCP ack sent
     - IPCP Configure-Request
     - send IPCP Configure-Ack; IPCP ack sent
   * - IPCP request sent, IPCP ack received, IPCP ack sent or PPP up
     - LCP Echo-Request
     - send Echo-Reply
   * - LCP request sent to PPP up
     - LCP Terminate-Request of the client's session
     - send Terminate-Ack, remove the key; idle
   * - any PPPoE state
     - PADT of the client's session, which is 0 until the PADS
     - remove the key; idle
   * - selecting
     - OFFER
     - learn the server, take the address, send REQUEST; requesting
   * - requesting or renewing
     - ACK
     - take the address, deadline = now + renewal time; bound
   * - requesting or renewing
     - NAK
     - new transaction, send DISCOVER; selecting
   * - bound
     - deadline
     - new transaction, send the renewal REQUEST; renewing
   * - any waiting state
     - deadline, retries left
     - send the last request again and keep the state, except that a PADR
       timeout restarts from PADI
   * - any waiting state
     - deadline, no retries left
     - remove the key; failed
   * - any state
     - the insert of the latest start fails (an outcome for the insert of an
       earlier start is ignored)
     - failed

Counting ``SESSIONS_UP`` happens on entering PPP up, and on entering bound from
requesting.

A client acts on its deadline in the tick that the deadline names, or one tick
later when the deadline is set in the tick before it or is already due. A new
deadline replaces the old one at once, whether it is earlier or later. The
timer wheel of a port holds five clients in the slot of each tick. A deadline
whose slot is full is acted on in the first later slot with room, one tick late
for each full slot passed.

Channels between the top and a partition
----------------------------------------

Each context engine partition ``ctx_engine`` talks to the top over three
valid/ready channels on ``clk_core``. A transfer happens in a cycle where both
valid and ready are high. The partition also takes the tick count of a timer
event or tick word that waits for ``rsp_ready``, and while a word of another
kind waits, the top puts a tick word in its place for one cycle after each tick.
Only a timer event waits for ``rsp_ready`` for long, while the partition's event
buffer is full. Every other word is taken within a few cycles (Amesbury-SEM
specification, section Window and throughput).
Every partition output comes straight from a flop, and every input goes straight
into a flop, except ``tx_tready`` and ``req_ready``, which load the channel's
output register directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - clock, and the reset from a top register
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan
   * - ``rx_*``, ``tx_*``
     - as at the top
     - the port's streams
   * - ``req_valid``, ``req_ready``, ``req_data[111:0]``
     - out, in, out
     - requests to the top
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data[31:0]``
     - in, out, in
     - results and timer events from the top
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[31:0]``
     - in, out, in
     - register commands from the top

Request word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 111:108
     - ``op``
     - 1 lookup, 2 insert, 3 delete, 4 timer arm, 5 read data, 6 timer move
   * - 107:104
     - ``tag``
     - window entry of a lookup, else the low four bits of the client's
       transaction counter. Lookup, insert and delete results return it.
   * - 103:102
     - ``key_type``
     - 1 PPPoE, 2 DHCP
   * - 101:54
     - ``mac``
     - client MAC
   * - 53:44
     - ``ctx``
     - context index (insert, delete, timer arm and move)
   * - 43:12
     - ``data``
     - read data; for a timer arm the deadline tick in bits 27:12; for a timer
       move the new deadline in bits 27:12 and the old deadline in bits 43:28
   * - 11:0
     - ``addr``
     - word address of read data

Response word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Lookup, insert, delete outcome
     - Timer event and tick
   * - 31:28
     - kind: 1 hit, 2 miss, 3 inserted, 4 already present, 5 set full,
       6 deleted, 7 delete missed
     - kind: 8 timer event, 9 tick
   * - 27:24
     - ``tag``
     - bits 27:26 zero
   * - 23:14
     - ``ctx``: the stored index of a hit or present entry, zero for a lookup
       miss, else the request's (releases 1.0 and 1.1 give the request's index
       for a present entry)
     - bits 25:16 ``ctx`` of a timer event
   * - 13:0
     - bits 13:4 the request's ``ctx``, bits 3:0 zero
     - bits 15:0 tick count

Command word
~~~~~~~~~~~~

A register write is two command words, the address word with ``op`` = 1
followed by the data word. A read is one word with ``op`` = 2, answered by one
request word with ``op`` = 5 carrying the data and the word address.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - ``op``: 1 write, 2 read
   * - 27:12
     - zero
   * - 11:0
     - word address

Stored formats
--------------

Context word (128 bits, one per client)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:80
     - client MAC
   * - 79:75
     - state: 0 idle, 1 PADI sent, 2 PADR sent, 3 LCP request sent, 4 LCP ack
       received, 5 LCP ack sent, 6 IPCP request sent, 7 IPCP ack received, 8 IPCP
       ack sent, 9 PPP up, 16 selecting, 17 requesting, 18 bound, 19 renewing,
       31 failed
   * - 74:59
     - PPPoE session ID
   * - 58:27
     - leased or negotiated IPv4 address
   * - 26:20
     - transaction counter
   * - 19
     - timer entry outstanding
   * - 18:16
     - retries
   * - 15:0
     - deadline tick

Lookup entry (39 bits, 2,048 per way, four ways)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 38
     - valid
   * - 37:36
     - key type
   * - 35:34
     - port
   * - 33:24
     - context index
   * - 23:0
     - signature

The key is ``{port, key type, MAC}``. The signature and the set index of way
``w`` (0 to 3) are

.. code-block:: text

   upper     = {port, key_type, mac[47:11]}                    (41 bits)
   top       = upper[40:24]                                    (17 bits)
   signature = upper[23:0] ^ {top, top[16:10]} ^ {top[6:0], top}
   rotated_w = signature rotated left by 6 x w bits            (24 bits)
   set_w     = mac[10:0] ^ rotated_w[10:0] ^ rotated_w[21:11]

A lookup hits in a way whose entry is valid and whose signature, key type and
port match. The partition confirms every hit against the MAC in the context.

Timer slot word (64 bits, 256 per port)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - number of entries, 0 to 5
   * - 60
     - filled: set by the write that brings the number to 5, kept by later
       writes, cleared when the slot fires and by the sweep
   * - 59:50
     - zero
   * - 49:0
     - five context indices, entry ``i`` in bits ``10i+9:10i``; entries at and
       above the number of entries are not defined

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back frames to one context
     - processed in arrival order, each sees the previous one's update
   * - A timer event and a frame for one context
     - processed in the order in which they enter the context pipeline, each
       sees the other's update; the order between them is free
   * - A register command and a frame for one context
     - likewise, in pipeline order; the order between them is free
   * - Inserts from two ports into one set
     - served in arbiter order; the second sees the first's write and takes
       another way, moves up to two entries to make room, or is refused with
       set full
   * - A lookup or delete of an entry that an insert moves
     - served before the move or after it, never during; both find the entry,
       the lookup with its context index
   * - An insert and a lookup of one set
     - the lookup that follows the insert waits until the write is done and
       sees the new entry; a lookup granted before the insert does not
   * - Arms to one slot in consecutive cycles
     - each sees the other's count; a full slot passes the arm to the next slot
       with room, which fires late
   * - A timer move and the expiry of the entry it moves
     - one outstanding item remains (an entry, or the event that re-arms); a
       move that reaches the wheel first moves the entry, and a move that comes
       after the expiry finds nothing, so the timer event acts on the new
       deadline or re-arms for it
   * - A timer arm or move and a later move of the same context
     - taken in order; the later move finds the entry that the earlier one
       placed, unless that entry passed more than four filled slots and so
       fires at its old time; if a tick fires the earlier entry first, the move
       finds nothing and the event acts on the new deadline or re-arms for it
   * - An APB access during ``rst_core_n`` or the sweep
     - ends with ``apb_pslverr``, no effect
   * - An APB access during ``rst_apb_n``
     - abandoned; late read data is discarded and the next access is correct
   * - Two commands to one client
     - applied in the order written
