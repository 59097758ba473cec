Amesbury-SEM specification
==========================

Amesbury-SEM emulates PPPoE and DHCP subscribers on the four 100GbE ports of an
access tester. Each port has a context engine partition that parses the
received control frames, finds the client's context, runs the session state
machines and builds the reply. The top level holds the shared lookup table, one
timer wheel per port, the arbitration between the partitions, the APB registers
and a pass-through capture bus for the traffic generator. The design is built in
ASAP7 at 830.08 MHz. What is seen at the ports and registers is given in the
interface document (Amesbury-SEM interface); this document gives the structure,
the timing and the floorplan behind it.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - top
     - ``amesbury_sem``
     - 1
     - 17,000 own, 129,000 with the partitions
   * - partition
     - ``ctx_engine``
     - ``u_ctx0`` to ``u_ctx3``
     - 28,000

The partition is hardened once and placed four times. It is instantiated with
no parameter override, so all four copies are identical and none knows its port
number. The top appends the port number wherever it matters (the lookup key).

Partition units, in the order of a received frame:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rx_parser``
     - Ethernet, an optional VLAN tag, PPPoE discovery and session (LCP,
       IPCP), IPv4, UDP and DHCP fields from 128-bit beats, into a frame
       descriptor and a lookup key
   * - ``ctx_pipe``
     - the window of in-flight frames and the read-modify-write pipeline over
       1,024 contexts in four 256 x 128 SRAMs
   * - ``event_queue``
     - merges looked-up frames, timer events, insert outcomes and client
       commands into the pipeline, one a cycle at most
   * - ``session_fsm``
     - the session update: PPPoE discovery, LCP, IPCP, DHCP with renewal,
       retries and deadlines
   * - ``tx_builder``
     - builds the replies and requests, with the IPv4 header checksum
   * - ``req_mux``, ``rsp_demux``, ``cmd_decode``
     - the three channels to the top, the port registers and counters
   * - ``peer_regs``
     - access concentrator MAC, DHCP server address and MAC

Top units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``req_station``
     - one above each partition: registers its requests, sends timer arms and
       moves to the port's wheel and read data to the APB bridge
   * - ``req_arbiter``
     - round robin over the four lookup streams, with admission by result
       buffer credits
   * - ``lookup_table``
     - hash and 4-way lookup, insert and delete over four 2048 x 39 SRAMs
   * - ``rsp_router``
     - one per port: result buffer, merge of results, timer events and ticks,
       and a two-entry output buffer to the response channel
   * - ``timer_wheel``
     - one per port: 256 slots of up to five context indices in a 256 x 64
       SRAM
   * - ``tick_gen``
     - the tick count, every ``TICK_CYCLES`` cycles
   * - ``apb_regs``, ``apb_bridge``
     - the APB slave on ``clk_apb`` and the crossing to ``clk_core``
   * - ``capture_pipe``
     - three register stages on the 576-bit capture bus

Every SRAM, clock gate and synchronizer is behind a wrapper
(``sram_256x128``, ``sram_2048x39``, ``sram_256x64``, ``clock_gate``,
``sync_bit``, ``reset_sync``), so that a change of macro or cell touches one
file.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 1.205 ns (830.08 MHz)
     - all logic except the APB slave
   * - ``clk_apb``
     - 10 ns, asynchronous
     - the APB slave and its half of the crossing

The ``clk_core`` period is the 128-bit word clock of the 106.25 Gb/s port lanes.
Uncertainty is 36 ps for setup and 8 ps for hold. Setup and hold are signed off
at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation on cells and
nets, and hold also at the fast corner. The SRAMs have a typical timing view
only, so they get a 10% derate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Case analysis
     - Clocks
   * - ``func``
     - ``constraints/NAME.func.sdc``
     - ``scan_en`` = 0
     - ``clk_core`` 1.205 ns, ``clk_apb`` 10 ns
   * - ``shift``
     - ``constraints/NAME.shift.sdc``
     - ``scan_en`` = 1
     - both clocks 10 ns

The layout flow reads ``constraints/NAME.flow.sdc``, which leaves ``scan_en``
free, so that shift paths get hold repair too. At-speed capture is timed by
``func``.

The only crossings are the APB bridge's request and acknowledge, each through a
two-stage synchronizer, with the request's address and data held stable while
the request is high, and the two asynchronous reset inputs. Each is bounded to
one ``clk_core`` period (1.205 ns) by a maximum delay that ignores clock
latency, so the data held behind a request is settled before the synchronized
request is seen.

Clock trees
-----------

Each level builds its own ``clk_core`` tree, routed on M5 and driven to meet a
clock-pin slew of 60 ps. A partition's planned insertion delay is 300 ps at the
slow corner, with 35 ps of skew. The context SRAMs' clock pins are taken off
the tree before it is built, and each gets a buffer of its own beside its pin
after it, fed from the net above the nearest leaf, so the SRAMs are clocked
with the registers that read them. The top balances its own registers and its
SRAM clock pins to the partitions' insertion delay, as its Liberty views of the
partition give it. The partition's views also write its mean register clock
arrival from its clock pin (247.6 ps at SS, 179.4 ps at TT and 139.8 ps at FF
in R08). After the tree, the top buffers each partition's clock pin until, by
wires estimated from the extraction rules, that arrival lies within 12 ps of
the mean of the top registers on the partition's port paths (the stations,
routers, command and reset registers, 315 for each partition) at SS. After
detailed routing it checks the same on the extracted wires and takes out or
adds one buffer where the gap exceeds 18 ps, half of a buffer's 33 ps. In R08
each partition got one buffer after the tree, and after routing its registers
lay 2 to 9 ps behind the top's port registers, so none changed. In the flat
timing of the R08 layouts the partitions' mean register clock arrival is 580.7
to 589.1 ps at SS and 336.2 to 340.3 ps at FF, and the clock arrivals at the
port registers of both levels spread over at most 62.0 ps (SS) and 33.8 ps
(FF).

The west capture stage is the one set of registers that the tree clocks apart
from the rest. Its inputs are timed from the mean clock arrival, and clocked
at that mean the stage would miss hold from its ports at FF by about 55 ps
(the 5% derates on about 330 ps of latency, the 8 ps of hold uncertainty and
the register's hold time), which took about five hold buffers a bit in
release 1.0 (2,808 in R09). Until release 1.2 the tree builder built the
lead as skew from a latency on the stage's clock pins, and answered it by
bringing the rest of the tree about 50 ps later (730 cells, 575.0 ps at SS).
From release 1.3 the stage's 576 clock pins are taken off the clock net before
the tree, and a branch of their own is built after it: a buffer beside the
root buffer, repeaters at most 100 um apart, a driver at the stage's centre
and 16 leaves of 36 flops, aimed 60 ps before the rest of the tree at FF. In
run R18, with a 75 ps aim, the top's tree has 349 cells and its mean
insertion is 504.3 ps at SS,
the capture inputs keep 31.8 ps of hold at FF with no hold buffer and 159.3 ps
of setup at SS, and the middle stage keeps 36.8 ps of hold from the west
stage. Sign-off holds every other register on a port path to 5% of the period
from the mean, and lists the west stage as clocked apart for its port timing.

Hold repair
-----------

Hold is repaired only where it misses, to a margin that the difference between
the levels needs. In the flat timing of the release 1.0 layouts (``make
checks-hold-levels``) every internal endpoint of the partition has the same hold
slack at FF as in the partition alone, and its port paths have 10 to 30 ps more,
because the port windows are wider than the top's real clock spread. The
partition therefore repairs to 5 ps on estimated wires and to 4 ps on the
extracted wires after routing. The top repairs to 5 ps and then 10 ps, because
flat timing reads its capture inputs up to 7 ps worse than the top alone. From
the clock tree on, wires are estimated from the extraction rules.

Only hold repair may use the kit's delay cells HB2xp67, HB3xp67 and HB4xp67,
which give 18 to 40 ps at FF in about the area of a BUFx2. After detailed
routing, the hold buffers that the extracted wires show are not needed are taken
out, and the few ends that then miss the margin are repaired again.

The scan chains are stitched by place before the clock tree exists. Once the
tree is built, each chain keeps its flops and is ordered again: leaves by
falling clock arrival, so that a link between leaves runs from a later flop to
an earlier one, and the flops of a leaf by nearest neighbour. A partition's
chains are ordered whole, since each lies in a band 18 um high. The top orders
its own chains in segments of 48 flops along the stitched order, because the
functional mode times the scan links too, and a link across the die cost 100 ps
of setup.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low and asynchronous at the pins.
Each goes through a two-stage reset synchronizer into its own domain, and every
flop of that domain uses the result as a synchronous reset. The top sends the
synchronized ``clk_core`` reset to each partition from a register placed near
it, and the partition registers it once more.

Each reset must be asserted for at least 40 ns, alone or together. That is four
``clk_apb`` cycles and 34 ``clk_core`` cycles, which covers the two synchronizer
stages, the two register stages to the partitions, and the handshake of the
crossing in either direction.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Every ``clk_core`` flop resets. The contexts and wheels are swept for
       256 cycles and the lookup table for 2,048. Until the sweep ends,
       ``rxN_tready`` is low and APB accesses to ``clk_core`` registers end
       with ``apb_pslverr``. An access in flight when the reset arrives ends
       with ``apb_pslverr``, or with its answer if ``clk_core`` had already
       given it. ``SCRATCH`` keeps its value.
   * - ``rst_apb_n`` alone
     - The APB slave resets and ``SCRATCH`` clears. Sessions keep running. An
       access in flight is abandoned: the ``clk_core`` half sees its request
       fall before its acknowledge, ends the access without acknowledging it,
       discards late read data, and then takes the next request.
   * - both
     - as both of the above

No port accepts a transfer while the logic behind it is in reset or in its
memory sweep.

Lookup round trip
-----------------

A received frame takes a window entry when its descriptor is accepted. The key
register (the flop behind ``req_data``) sends the lookup, and the result
returns to the result register (the flop behind ``rsp_data``). The round trip
has seven stations, against a limit of 11 cycles for the farthest partition
without contention.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Where
   * - 0
     - partition key register
     - partition, north edge
   * - 1
     - ``req_station``, which also registers the key's signature and set
       indices
     - top, above the partition
   * - 2
     - lookup ingress after the arbiter, which drives the SRAM address
     - top, middle of the die
   * - 3
     - SRAM address, inside the macro
     - beside the lookup SRAMs
   * - 4
     - SRAM read data
     - beside the lookup SRAMs
   * - 5
     - way compare and result
     - beside the lookup SRAMs
   * - 6
     - ``rsp_router`` station
     - top, above the partition
   * - 7
     - partition result register
     - partition, north edge

The hash is computed in front of the station register, so the check of a set
that is being written runs from registers, and the ingress register is the
SRAM address. The two long hops, from the station to the ingress and from the result to the
station, cross up to half the die width (about 330 um) in one cycle each.

Frame descriptor
----------------

The receive parser hands each frame to the pipeline as a descriptor, which
carries 64 data bytes and a data length besides the header fields. The data
bytes go through the descriptor queue, the window entry and the transmit queue
to the transmit builder.

.. list-table::
   :header-rows: 1

   * - Frame
     - Data bytes
     - Data length
   * - PADO
     - the first AC-Cookie and the first Relay-Session-Id tag, each whole
       (type, length and value), in the PADO's order, from byte 0
     - bytes of the two tags
   * - LCP or IPCP Configure-Request
     - the options of the reply from byte 0, then the rest of the request
     - bytes of the reply's options
   * - IPCP Configure-Nak
     - the IP-Address in bytes 60 to 63
     - 0
   * - DHCP OFFER, ACK, NAK
     - the renewal time in ticks in bytes 44 and 45, the server identifier in
       bytes 52 to 55, ``xid`` in bytes 56 to 59 and ``yiaddr`` in bytes 60
       to 63
     - 0

The receiver reads at most 64 bytes of tags or options, so the returned tags
and the reply's options never pass 64 bytes. The transmit builder appends the
first data-length bytes after the PADR's Host-Uniq, or after the Configure-Ack
or Configure-Reject header, and zeroes the rest. Its frame header holds 96
bytes, six beats, which the longest PADR needs.

The option walker takes one tag or option a cycle, whatever its length, so a
frame costs it as many cycles as it has tags or options. It builds the reply
inside its own 64-byte copy of the tags or options. Each step turns that copy
by the entry's length, which moves a returned tag or an option to reject
behind the bytes still to walk and lets the bytes of any other entry drop out.
The last step turns the kept entries back to byte 0. At ``WINDOW_DEPTH`` 12
the partition takes one frame every 4.0 cycles, both of minimum-size PADOs
carrying Service-Name, Host-Uniq, an 8-byte AC-Cookie and a 12-byte
Relay-Session-Id and of minimum-size Configure-Requests with a 24-byte option
to reject, and one every 5.0 cycles at depth 4.

Window and throughput
---------------------

Each partition must accept one minimum-size frame (64 bytes, 4 beats) every 5
cycles on all four ports at once, including back-to-back frames to one context.
A frame holds its window entry from the key register to the write-back of its
context. ``WINDOW_DEPTH`` entries are in the window, and frames may use all but
one. The last entry is reserved for timer events, failed insert outcomes and
client commands, which hold an entry only from issue to write-back and never
wait on the lookup pipeline. A client command does not hold its entry while its
insert is in flight, because the insert outcome returns as an event of its own.
The insert's tag is the low four bits of the transaction counter that the start
stepped, and the pipeline ignores an insert failure whose tag differs from the
context's counter, since it belongs to an earlier start of that context.

A frame's entry is held 14 cycles without contention: 7 for the lookup round
trip, 3 to become the oldest ready entry and issue, 3 through the pipeline to
write-back, and one to free it. With an entry held for ``H`` cycles, depth
``D`` sustains one frame every ``H / (D - 1)`` cycles, and the pipeline issues
at most one frame every 2 cycles. ``model/sizing.py`` gives the table for the
plan's more cautious hold of 28 cycles (35 with arbitration waits).

.. list-table::
   :header-rows: 1

   * - Depth
     - Cycles per frame, H = 14
     - H = 28
     - H = 35
   * - 4
     - 4.7
     - 9.3
     - 11.7
   * - 8
     - 2.0
     - 4.0
     - 5.0
   * - 12
     - 2.0
     - 2.5
     - 3.2

``WINDOW_DEPTH`` may lie between 4 and 12. The table below gives, for depths 4
to 8, the frame interval that the testbench's ``window_mix`` run measured on
each port and the partition's cells from the flow's synthesis with the depth
given as a parameter, counted as in Size before the scan swap
(``tb/window_depth.sh`` runs both). In that run every port
receives 1,200 minimum-size frames back to back, in runs of 1 to 8 to one
context, while client starts and counter reads arrive over APB and the started
clients, left unanswered, retry on their timers (35 commands, 12 reads and 97
timer retries during the frames at depth 5). The interval is counted from the
first beat of the first frame to that of the last.

.. list-table::
   :header-rows: 1

   * - Depth
     - Port 0 (cycles per frame)
     - Port 1
     - Port 2
     - Port 3
     - Partition cells
   * - 4
     - 5.10
     - 5.09
     - 5.10
     - 5.09
     - 36,647
   * - 5
     - 4.12
     - 4.12
     - 4.12
     - 4.10
     - 37,894
   * - 6
     - 4.10
     - 4.10
     - 4.10
     - 4.10
     - 38,721
   * - 7
     - 4.10
     - 4.10
     - 4.09
     - 4.09
     - 39,467
   * - 8
     - 4.10
     - 4.10
     - 4.09
     - 4.09
     - 40,976

From depth 5 up, the receive port sets the rate, since it delivers at most one
minimum-size frame every 4 cycles. At depth 4 the requirements allow one frame
every 7 cycles, and the run measured 5.10, although its own check of 5 cycles
fails there. Each entry costs about 1,080 cells on average, most of them in its
64 data bytes, and synthesis varies by a few hundred cells between builds. The
table was measured with the RTL of run R23 (commit 618a938). The workload run,
with echo requests to random contexts and without commands or timers, measures
4.00 cycles per frame on every port at depth 5.

``WINDOW_DEPTH`` is 5, the smallest depth at which ``window_mix`` keeps one
frame every 5 cycles. The partition has to meet its utilization target in a
fixed outline, and each frame entry holds about 660 flops, 512 of them its data
bytes, so the depth follows the measured rate and not the plan's 28- and
35-cycle holds, for which depth 5 would give 7.0 and 8.8 cycles per frame.
Holds that long come only while lookups wait behind a relocation, and the
``reloc_rate`` run, which moves entries while frames arrive every 5 cycles on
all four ports, keeps 5.00 cycles per frame on every port at depth 5.

Timer events and failed insert outcomes (set full, or a key that another client
holds) go into a four-entry event buffer in ``rsp_demux``, outside the window,
so a result is never blocked behind an event that waits for a window entry. A
tick word only sets the partition's tick count, and an insert that succeeds or
finds the client's own key leaves nothing in the buffer. The top admits a
lookup only when its port's result buffer has a free place, so the shared
lookup pipeline never waits on one port.

The response router takes one word a cycle, a buffered result first, then a new
result, then a timer event or tick, into a two-entry output buffer. The first
entry is the channel register behind ``rsp_valid`` and ``rsp_data``, and the
second holds a word taken while the partition stalls. The router takes a word
only while the second entry is empty, and takes no timer event or tick while
the channel register holds a timer event, so the buffer never holds two timer
events. When the channel register holds a timer event and the second entry a
result, the router swaps them. Its choice, the result buffer, ``credit_return``
and the wheel's ``event_ready`` therefore start from registers, and
``rsp_ready`` only moves the output buffer. With ``rsp_ready`` held high the
second entry stays empty and the router sends one word a cycle with the timing
of a single register, so the round trip keeps its seven edges. A timer event
then leaves at most every second cycle. A credit returns in the cycle after a
result leaves the result buffer or bypasses it, whichever entry of the output
buffer it enters.

During a stall the router takes one word more than a single register would.
That word reaches the partition ahead of the results that arrive later in the
stall, so a timer event can go out ahead of a result that it would have
followed before, and a swap sends a result ahead of a timer event. Results keep
their order among themselves, and so do events. The order between a result and
an event is free at the interface.

The partition takes a result, an insert outcome or a tick word by its third
cycle on the channel, whatever the event buffer holds, and keeps ``rsp_ready``
low only for a timer event that waits for a place. Each client command holds
a place in the event buffer from its issue until its insert's outcome arrives,
or until its write-back when it sends no insert, and it issues only while a
place is free of timer events and of other commands. A failed insert outcome
therefore always finds its place, so every word that answers a request holding
a credit is taken without waiting for the pipeline, the port's credits always
return, and only timer events wait at the top.

A timer event is taken only while one place stays free beside the timer events
and the places that commands hold, counting the words already on their way, so
timer events never fill the last place and a place that the pipeline frees is
not refilled while a command waits for it. The event queue serves frames,
events from the buffer and commands in turn, and a command's turn follows each
event. A frame issued while a waiting command has its turn leaves the turn with
the command, and in that turn no event passes a command that has its place.
Given room in the transmit path, a waiting command therefore issues before a
second event from the buffer is issued ahead of it, however many timer events
wait at the top.

The partition follows the tick count of every timer event and tick word on the
channel, taken or not, so the router keeps the count current while the
partition holds the channel. A timer event or tick word takes the generator's
count when it enters the channel register and again in each cycle that it is
held. A held word of another kind gives its place to a tick word for one cycle
after each tick, and then returns ahead of the second entry.

Context pipeline
----------------

The pipeline reads a context, forwards newer values of the same context from the
in-flight stages through a 128-bit mux, confirms the stored MAC, runs the
session update and writes the context back. Events for one context are applied
in issue order, and each sees the previous one's update, whether it is a frame,
a timer event or a command. Every hash hit is confirmed against the MAC in the
context, and a mismatch is counted and dropped.

Timers
------

Each port has a wheel of 256 slots, and each slot holds up to five context
indices. The tick generator counts ``TICK_CYCLES`` cycles per tick. At every
tick each wheel reads the slot of the new tick count, sends a timer event for
each index in it, clears the slot, and sends a tick word to its partition. Both
carry the generator's count, not the wheel's. The partition computes every
deadline from the last tick count it received, so a client started after a long
idle time gets a correct deadline. A timer event is due when its context's
deadline is not after that same count, whatever tick the event was sent in.

A context has at most one outstanding wheel entry, recorded in its ``armed``
bit, and the wheel finds that entry from the context's stored deadline. An arm
for deadline ``D`` that the wheel takes at tick ``T`` goes to slot ``D[7:0]``
when ``D`` is after ``T``, and to slot ``T + 1`` when it is not. A deadline more
than a turn ahead therefore fires early in its own slot, and the timer event
re-arms for the time that remains. The deadline field has 16 bits and is
compared as a serial number, so a deadline can be at most 32,767 ticks ahead.
With a T1 of 1,800 s, the tick must therefore be at least 55 ms.

.. list-table::
   :header-rows: 1

   * - Deadline ``D`` when the wheel takes it at tick ``T``
     - The entry fires at
   * - 1 to 256 ticks after ``T``
     - tick ``D``
   * - at or before ``T``
     - tick ``T + 1``
   * - more than 256 ticks after ``T``
     - the next tick of slot ``D[7:0]``, early, and the event re-arms
   * - in a slot that is full
     - the first later slot with room, one tick late for each full slot passed
   * - moved while the old entry sits past a slot that has fired
     - when the old entry fires, at most one tick late for each slot that entry
       passed
   * - moved while the old entry sits more than four filled slots past the
       cancel's first slot
     - the old entry's tick, and the event acts on ``D`` or re-arms for it

``T`` is the wheel's tick count when the request leaves the wheel's arm queue.
The partition's tick count trails the generator's by the few cycles of the
response path, also while the partition holds the channel back, and a request
takes a few cycles to reach the wheel. The wheel's own count falls behind while
its events wait, and catches up afterwards, but a deadline set in that time
counts from the generator's tick and is still after ``T``. A deadline set at
least one tick ahead therefore fires at its tick, or one tick later when its
request meets a tick on the way. A request that a stalled port holds back past
its deadline fires at the first tick after it reaches the wheel.

Arms and moves
~~~~~~~~~~~~~~

When a session update changes the deadline of a context that has an entry, the
partition sends a timer move, and the wheel takes the entry out of its slot and
puts it into the slot of the new deadline. The update decides the request from
the ``armed`` bit and the old and new deadline:

.. list-table::
   :header-rows: 1

   * - Update
     - Request
   * - sets a deadline, context not armed
     - timer arm (``op`` 4)
   * - timer event that sets a deadline (re-arm, retry, renewal)
     - timer arm, because the event has taken the entry out
   * - any other update that changes the deadline of an armed context
     - timer move (``op`` 6) with the old deadline
   * - keeps the deadline
     - none

A later deadline is moved as well as an earlier one, so that the stored
deadline always names the slot where the wheel looks. The partition stores the
new deadline and keeps ``armed`` set in the same update, and never waits for
the wheel. A move needs no field beyond the ``armed`` bit and the stored
deadline.

In the partition, ``session_fsm`` gives ``arm_move = armed && !event_timer``
beside ``arm_valid = arm_any && (!armed || event_timer || next.deadline !=
deadline)``. The two request words of an event, a key operation and a timer
request, leave from one record of the update queue in ``ctx_pipe``, which also
holds the move flag and the old deadline. A move therefore takes the request
word that an arm would, with ``op`` 6 and the old deadline in data bits 31:16.
Since the entry follows the deadline, a changed deadline causes no early timer
event and no re-arm. The station passes ``op`` 4 and 6 to the wheel, with the
move flag and data bits 31:16.

Moves in the wheel
~~~~~~~~~~~~~~~~~~

The wheel has a four-entry arm queue, a difference stage, a slot stage, and the
read and modify stages around the 256 x 64 slot SRAM. A request leaves the
queue in order. An arm becomes one insert probe and a move a cancel probe
followed by an insert probe. A probe reads a slot, gets the word in the read
stage (from the modify stage's write if it addresses the same slot), and in the
modify stage either writes the word or reads the next slot. The modify stage
owns the SRAM pins, and the slot stage issues a probe only when the modify
stage is empty, so at most two probes are in flight and each sees the writes of
every probe issued before it. The SRAM address comes, in order of priority,
from the sweep, the modify stage, the slot stage and the tick. The tick count
cannot change during a move (see the interlocks below), so both of its slots
stay valid.

.. list-table::
   :header-rows: 1

   * - Stage
     - Holds for a move
   * - arm queue
     - move flag, context, new deadline, old deadline
   * - difference
     - new deadline minus the tick count, old deadline minus the tick count
   * - slot
     - insert slot and cancel slot, each chosen as an arm's slot for its
       deadline (own slot when ahead, ``T + 1`` when not), and the phase:
       cancel, wait or insert
   * - read, modify
     - probe kind (tick, insert or cancel), slot, context, and for a cancel the
       number of slots it has read after its first

.. list-table::
   :header-rows: 1

   * - Slot stage phase
     - Entered
     - Left
   * - insert
     - an arm loads the stage, or the cancel finds its entry
     - the insert probe issues, and the stage is free
   * - cancel
     - a move loads the stage
     - the cancel probe issues, to wait
   * - wait
     - the cancel probe has issued
     - the cancel finds its entry, to insert, or ends without it, and the
       stage is free

An insert probe adds the context as entry ``count`` and writes the word with
``count + 1``. The write that brings the count to five also sets the slot's
``filled`` bit. At a full slot the insert reads the next slot instead. The
``filled`` bit stays set until the slot fires, through removals too, so it marks
every slot that an insert may have passed since. It is set when the slot fills
rather than when an insert passes, because that costs no SRAM cycle of its own.

A cancel probe compares the context with entries 0 to ``count - 1`` only, since
a removal leaves a stale index above the count. When one matches, the last
entry takes its place, the count falls by one and ``filled`` is kept. The slot
stage then goes to the insert phase. When none matches, the cancel reads the
next slot if this one's ``filled`` bit is set and it has read fewer than four
slots after its first. Otherwise the move ends there and inserts nothing.

The cancel starts where an arm for the old deadline would go now. When the old
deadline is still ahead, that is its own slot, and the entry is there or behind
it in filled slots. When the old deadline has come, the own slot has fired, and
any entry left behind it sits from slot ``T + 1`` on, again behind filled
slots. The cancel misses two kinds of entry. An entry that fires early is one
placed more than a turn ahead whose own slot has since fired, or one whose
insert passed the slot of the tick it was placed in, and it fires by itself
within the slots it passed. An entry that sits more than four filled slots past
the cancel's first slot stays where it is and fires at its old time. Since the
partition has already stored the new deadline, the timer event of either kind
acts on it, late if it has passed, or re-arms for the time that remains, and a
later move of the context may miss the entry in the same way. The context still
has exactly one entry, and nothing fires twice.

A move that leaves the arm queue in cycle 0 and finds its entry in the first
slot, with room in its new slot:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 1
     - difference
     - both differences
   * - 2
     - slot
     - both slots; the cancel probe reads the cancel slot; phase wait
   * - 3
     - read
     - old slot word
   * - 4
     - modify
     - entry found, word written without it; phase insert
   * - 5
     - slot
     - the insert probe reads the insert slot; the slot stage is free
   * - 6
     - read
     - new slot word, with the write of cycle 4 if it is the same slot
   * - 7
     - modify
     - word written with the entry

The next request issues its first probe in cycle 6, so a plain move takes four
cycles of the wheel and an arm two. Each further slot that a cancel reads and
each full slot that an insert passes adds two cycles. A move with ``w`` further
cancel reads and ``p`` full slots passed therefore takes ``4 + 2(w + p)``
cycles, and an arm ``2 + 2p``. The cancel reads at most four further slots,
and the insert passes at most 204 (1,023 other entries fill at most 204
slots), so a move takes at most 420 cycles of the wheel and an arm 410. A
cancel that misses ends in cycle 4, and the next request still issues in
cycle 6. Two probes in flight take the SRAM in turn, so a request that is still
walking delays each probe of the next one by a cycle.

The arm queue holds four requests. While it is full, the request station keeps
the next timer request in its head register, and since that register serves
every request of the port, the port's lookups, inserts and deletes wait behind
it. A queue place frees when the request in the slot stage issues its insert or
ends its cancel. That takes at most about 430 cycles: two earlier inserts that
pass 204 full slots each, then five cancel reads at three cycles each. A tick
that falls due meanwhile holds the queue until the requests already past it
have finished, which adds up to 410 cycles. A port's requests therefore stall for at most about 840
cycles (1.0 us) for each request that the wheel takes. Only deadlines piled
into a few slots come near this, as when a port's 1,024 clients are started in
one tick and fill slots ``D`` to ``D + 204`` (see Known limits).

.. list-table::
   :header-rows: 1

   * - Interlock
     - Rule
   * - tick and request
     - The tick's probe issues only when the difference, slot, read and modify
       stages are all empty, and a pending tick holds the arm queue once the
       events of the previous tick have gone. A move still in the queue
       therefore waits for the tick, and a move past the queue holds the tick
       until its insert is written. The tick's probe is never in flight with
       a cancel or an insert. A move that follows the tick issues its cancel
       in the cycle after the tick's clear at the earliest, and reads the
       cleared word.
   * - arm queue
     - Requests leave in order, and the slot stage keeps a move from its cancel
       until its insert issues, so no later request overtakes it. An arm and a
       later move of the same context start from the same slot when no tick
       comes between them, and the move's probes follow the arm's at least one
       cycle behind, so forwarding or the SRAM gives the move the arm's write.
       A tick between them fires that slot first, as in the next section.
   * - events
     - A move never waits for the event queue, so the wheel takes arms and moves
       while its events wait.
   * - reset
     - ``rst_core_n`` empties the queue and the stages and the sweep writes all
       256 slot words to zero, ``filled`` included, so a move cut off between
       its cancel and its insert leaves nothing. The partitions reset with the
       top and sweep their contexts, so no ``armed`` bit outlives it.

When the old and new slots are one, the cancel frees its place before the
insert reads, so a move into its own full slot stays there. A tick waits at
most for the requests already past the arm queue, four at most, and the wheel
catches up one tick at a time afterwards, since it counts the ticks it still
owes.

Moves and expiries
~~~~~~~~~~~~~~~~~~

A move and the tick that fires the old entry can cross anywhere between the
partition and the wheel. The interlock puts them in one order at the wheel,
and the partition takes the timer event after or before the update that sends
the move:

.. list-table::
   :header-rows: 1

   * - Order at the wheel
     - Wheel
     - Partition
     - Entries afterwards
   * - move, then the tick of the old slot
     - moves the entry to the new slot; the old slot has nothing to fire
     - sees the event of the new entry when it fires
     - one
   * - tick of the old slot, then the move
     - fires the entry and sends its event; the cancel finds nothing, so the
       move inserts nothing
     - takes the event against the new deadline, acts on it if it is due and
       otherwise sends a timer arm for it
     - none until that arm, then one
   * - tick of the old slot, with its event taken before the update
     - fires the entry and sends its event
     - the event re-arms or clears ``armed``, and the update then moves the
       new entry or sends an arm
     - one

A context's outstanding items are its wheel entries, its timer events on the
way or waiting in the event buffers, and its timer arms on the way. A timer arm
is sent only when the context has none, that is when it is not armed or when
the update is the timer event that has just taken the entry out. A move never
changes the number, since it inserts only what its cancel removed. So in every
order ``armed`` is set exactly when a context has one outstanding item, a port
has at most 1,024 entries in its 1,280 places, and an insert always finds a
slot with room. An entry never fires twice: only the tick's probe sends events,
it clears the slot in the same read and write, and a cancel takes an entry out
without an event.

``model/sem_model_pkg.sv`` holds the wheel and the partition's rule as the
reference model, and ``make checks-timer`` runs ``model/timer_check.sv``
against it. The check plays the partition, the wheel and the paths between
them in random orders, with resets, and in a paced run in which every request
reaches the wheel within a tick. It fails when a context's outstanding items do
not match its ``armed`` bit, on more than five entries in a slot, on a cancel
that reads more than five slots, on a missed entry that fires at its deadline
and lies within the cancel's bound, and on a deadline that fires later than the
table at the start of this section allows.

Lookup table
------------

The top appends the requesting port to the key, so one MAC on two ports gives
two entries. Each of the four ways has its own set index, the low 11 MAC bits
XOR a rotation of the key's 24-bit signature (the interface document gives the
functions). A contiguous block of one port's MACs therefore never shares a set
within a way. An insert takes the lowest free way of its four places. A delete
removes the matching entry only if the entry's context index is the request's,
and misses otherwise. Two keys can share a signature and all four sets, and a
stop must not remove the other client's key. Insert and delete read and then
write, so each takes two pipeline slots, and a later operation on a set that is
being written waits.

Relocation
~~~~~~~~~~

When all four places of a new key are taken and none holds the key, the insert
makes room by moving entries. It moves one occupant to a free place of its own,
or, if no occupant has one, two entries along a chain through way 0. It never
moves more than two. Because a set index is the low MAC bits XOR an offset that
depends on the signature alone, an entry's place in any other way follows from
its present place and its stored signature:

.. code-block:: text

   offset_w(signature) = set_w with mac[10:0] = 0
   set in way v        = set in way w ^ offset_w(signature) ^ offset_v(signature)

The search reads the places in two steps and takes the first free one in the
order given.

.. list-table::
   :header-rows: 1

   * - Step
     - Places read
     - Order
     - Moves
   * - first
     - the three other places of each of the four occupants (12 first places)
     - occupant's way 0 to 3, then target way in ascending order
     - the occupant to the first place, then the new key to the occupant's
       place
   * - far, only when all 12 are taken
     - for the occupants of ways 1 to 3, the places in ways 1 to 3 of the entry
       in the occupant's way-0 first place, the far entry (9 far places)
     - occupant's way 1 to 3, then target way 1 to 3
     - the far entry to the far place, the occupant to its way-0 first place,
       then the new key to the occupant's place

The insert is refused with set full (``RSP_INSERT_FULL``) only when the four
places, the 12 first places and the 9 far places are all taken. Every move
writes the new copy of an entry before its old place is overwritten, so a key
that is in the table stays in it throughout.

Move sequence
~~~~~~~~~~~~~

Cycle D is the cycle in which the insert compares its four entries. If all four
are valid and none matches, it loads the move registers instead of a result or a
write, and the move runs in the cycles below. Every SRAM access of the move is
driven from registers loaded in the cycle before: the address from
``write_sets``, the data from ``write_entry``, and the way from ``write_way`` for
a write or ``read_way`` for a read. A way takes its address from ``write_sets``
when its bit of ``write_way`` or ``read_way`` is set and from the ingress
otherwise, so no move logic lies on the path from the ingress register to the
SRAM address. From D to the end of the move only the move loads these
registers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``move_state``
     - SRAM access
     - Loaded at the end of the cycle
   * - D
     - ``MOVE_IDLE``
     - the write of an older insert or delete, if any
     - the move registers, first group 0 into ``write_sets``, ``read_way`` =
       1111
   * - D+1 to D+3
     - ``MOVE_FIRST``, ``move_step`` 0 to 2
     - read first group 0, 1, 2
     - the next group's sets (after group 2, ``read_way`` = 0000), and from
       D+2 the free bits and the way-0 entry of the group read the cycle before
   * - D+4
     - ``MOVE_FIRST_DATA``
     - none
     - free bits and way-0 entry of group 2
   * - D+5
     - ``MOVE_PICK``
     - none
     - a free first place: the occupant's copy into the write registers and its
       way into ``move_way``. None: far group 0 into ``write_sets``,
       ``read_way`` = 1110 (ways 1 to 3)
   * - D+6 to D+8
     - ``MOVE_FAR``, ``move_step`` 0 to 2
     - read far group 0, 1, 2
     - as in ``MOVE_FIRST``, free bits only
   * - D+9
     - ``MOVE_FAR_DATA``
     - none
     - free bits of far group 2
   * - D+10
     - ``MOVE_PICK_FAR``
     - none
     - a free far place: the far entry's copy into the write registers and the
       occupant's way into ``move_way``. None: result ``RSP_INSERT_FULL``, back
       to ``MOVE_IDLE``
   * - D+11
     - ``MOVE_COPY_FAR``
     - write the far entry to its far place
     - the copy of the occupant in ``move_way`` to its way-0 first place
   * - D+6 or D+12
     - ``MOVE_COPY``
     - write the occupant to its first place
     - the new key into the write registers, result ``RSP_INSERT_DONE``
   * - D+7 or D+13
     - ``MOVE_PLACE``
     - write the new key to the occupant's place, result valid
     - back to ``MOVE_IDLE``

A one-move insert goes from ``MOVE_PICK`` straight to ``MOVE_COPY``. In the read
groups every way reads one place a cycle:

.. list-table::
   :header-rows: 1

   * - Group
     - Way 0
     - Way 1
     - Way 2
     - Way 3
   * - first 0
     - occupant 1
     - occupant 2
     - occupant 3
     - occupant 0
   * - first 1
     - occupant 2
     - occupant 3
     - occupant 0
     - occupant 1
   * - first 2
     - occupant 3
     - occupant 0
     - occupant 1
     - occupant 2
   * - far 0
     - none
     - behind occupant 1
     - behind occupant 2
     - behind occupant 3
   * - far 1
     - none
     - behind occupant 2
     - behind occupant 3
     - behind occupant 1
   * - far 2
     - none
     - behind occupant 3
     - behind occupant 1
     - behind occupant 2

The way-0 reads of the first groups therefore return the entries behind
occupants 1, 2 and 3 in turn. Each address is computed from registers in the
cycle before its access, each bit an XOR of at most five: first group 0 from
the data stage in D, later first places from ``move_sets`` and
``move_occupant``, and far places from ``move_far`` and ``move_far_base``. The
move keeps these registers, 418 flops in all:

.. list-table::
   :header-rows: 1

   * - Register
     - Content
   * - ``move_state``, ``move_step``
     - the ten states above (``MOVE_IDLE`` is 0, the others count up in the
       order of the table), and the read group
   * - ``read_way``, ``move_way``
     - ways the move reads in the next cycle, and the way of the occupant that
       moves
   * - ``move_entry``, ``move_tag``
     - the new key's entry and the insert's tag
   * - ``move_sets``, ``move_occupant``
     - the new key's four places and the entries in them
   * - ``move_far``, ``move_far_base``
     - the way-0 entries behind occupants 1 to 3, and their sets in way 0
   * - ``move_first_free``, ``move_far_free``
     - whether each of the 12 first and 9 far places is free

Results and counters
~~~~~~~~~~~~~~~~~~~~

The insert that starts a move gets its result when the move ends, on the port
in ``move_entry``, with ``move_tag`` and the context index of ``move_entry``.
The counters count it once, in the cycle its result register loads. Cycle D
loads no result, no count and no write for it. No register counts moves.

An insert whose key is already present gets ``RSP_INSERT_PRESENT`` in D+1,
writes nothing and counts nowhere. From release 1.2 its ``ctx`` field is the
stored index of the matching entry, as for a lookup hit, which the results
word's interface gives. Releases 1.0 and 1.1 return the request's own index
there. Every other outcome of an insert carries the request's index. Each
result also carries the request's own index in its low bits (the interface,
section Response word), so that the partition knows which client a present
key's insert came from. It fails that client when the stored index is another
client's, and ignores the outcome when it is the client's own.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Result
     - Result valid
     - Ingress closed
     - Counter
   * - free way, no move
     - ``RSP_INSERT_DONE``
     - D+1
     - D+1
     - ``insert_count``
   * - one move
     - ``RSP_INSERT_DONE``
     - D+7
     - D to D+7
     - ``insert_count``
   * - two moves
     - ``RSP_INSERT_DONE``
     - D+13
     - D to D+13
     - ``insert_count``
   * - no free place
     - ``RSP_INSERT_FULL``
     - D+11
     - D to D+10
     - ``insert_full_count``

Interlock
~~~~~~~~~

The table takes no ingress word while ``move_state`` is not ``MOVE_IDLE``. Two
more terms of ``stall`` make sure that no younger operation writes while a move
reads:

- ``full_hold``: an insert in the data stage whose four entries are all valid
  holds the ingress word in its compare cycle D. The term uses the four valid
  bits only, so it also holds the ingress for one cycle behind an insert that
  finds its key present.
- ``write_behind_insert``: an insert or a delete is not taken while an insert
  is in the read stage.

The only younger operation that has read when a move starts is therefore a
lookup taken in D-1. Its result is valid in D+2, from the table as it was
before the move, and overtakes the insert's. The partition matches lookup
results to window entries by tag and takes set full and a present key of
another client, the only insert outcomes it uses, as events, so the order does
not matter to it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup of an entry that moves
     - hit, with the entry's context index. The entry is in its old place until
       its copy is written, in both places until the old one is overwritten,
       and in its new place after that. No lookup reads from D+1 to the end of
       the move, so a lookup that read before finds the old place and one that
       waited finds the new one.
   * - A lookup of the key being inserted
     - a miss if it was granted before the insert. One granted after it shares
       its sets, so it waits, and hits unless the insert is refused.
   * - A delete of an entry that moves
     - one granted before the insert has written before the move reads. One
       granted after it waits at the ingress, then finds the entry in its new
       place and deletes it (``RSP_DELETE_DONE``).
   * - An insert into the place the move fills
     - one granted before the insert has written before the move reads, so the
       move finds the place taken. One granted after it waits, then sees the
       copy there and takes another free way, relocates itself, or is refused.
   * - Inserts from two ports into sets that one move touches
     - served in arbiter order. The second waits until the first's move has
       ended and then searches the table as the move left it. One relocation
       runs at a time.
   * - An insert of a key already present, with its four places taken
     - ``RSP_INSERT_PRESENT`` in D+1, no move. Its ``ctx`` is the stored index
       of the matching entry from release 1.2, and the request's index in
       releases 1.0 and 1.1.
   * - ``rst_core_n`` during a move
     - ``move_state`` returns to ``MOVE_IDLE`` and the insert gets no result.
       The sweep zeroes every entry, including a copy written before its old
       place was overwritten.

Relocation adds no cycle to a lookup unless it reaches the ingress behind an
insert whose four places are taken, so the uncontended round trip stays at
seven cycles. A lookup that reaches the ingress during a move waits for the
rest of it, at most 15 cycles counted from D-1, and then for the requests
queued ahead of it. Its frame then holds its window entry for about 29 cycles,
and the ``reloc_rate`` run measures the frame rate while entries move (see
Window and throughput). Moves come only with inserts, and inserts only with
client start commands. In the churn run below, 5.1% of inserts move one entry
and 0.003% move two, so every port keeps its frame rate.

The unit testbench ``tb/lookup_table_tb.sv`` (``tb/run_lookup_table_tb.sh``)
checks the table against the reference model. It fills the table until inserts
are refused, then deletes and inserts at that level, with lookups and deletes of
the entries an insert may move sent behind it at random gaps. Every result must
match the model in content and in the cycle given under Results and counters.
An idle table must take a word at once, and no word may wait at the ingress for
more than 15 cycles. No valid entry may be overwritten while no copy of it
exists in another of its places. The table and the counters must match the
model after each phase and after a reset in D+6 of a one-move and in D+12 of a
two-move.

Sizing figures
~~~~~~~~~~~~~~

``model/sizing.py`` models the table with the search and order above, and so
does the reference model in ``model/sem_model_pkg.sv``, whose ``lookup_model``
counts moves in ``moved_once`` and ``moved_twice``. For 4,096 random PPPoE keys
with the ports taken in turn, seeds 0 to 999 give:

.. list-table::
   :header-rows: 1

   * - Moves per insert
     - Refused, mean
     - Refused, worst
     - First refusal, mean fill
     - First refusal, least fill
   * - none
     - 8.10
     - 19
     - 3,185 (38.9%)
     - 1,920
   * - one
     - 0
     - 0
     - 5,600 (68.4%)
     - 4,353
   * - two
     - 0
     - 0
     - 6,365 (77.7%)
     - 5,203

Over seeds 0 to 9,999 (``--seeds 10000``) one move refuses a key before the
4,096th in 2 seeds, the first at 3,988 keys, while two moves refuse none and
first refuse at 5,183 keys at the least. In the churn run, which deletes a
random one of 4,096 sessions and inserts a new random key 250,000 times for
each of seeds 0 to 15, one move refuses 160 of the 4,000,000 inserts and two
moves none (217 at 5,120 sessions). The bound is therefore two moves.
Contiguous blocks, also when all four ports share one, are never refused, even
without moves.

Capture bus
-----------

The capture bus has exactly three register stages without reset, one at the
west edge, one at the middle of the die and one at the east edge, so
``capture_out`` equals ``capture_in`` three cycles earlier. The east stage has
about 400 ps of the period left after the 663 ps port budget at its edge, and
the west stage, clocked early (Clock trees), about 190 ps. The 345 um hops
between stages have a full cycle each.

Size
----

The first synthesis (slow corner, every register kept as written, before the
scan swap) gave the counts below. The partition was then about 24% over its
planned 28,000 cells, mostly in the receive parser, whose option walker shifts
a 64-byte register by one tag or option a cycle, and the top's own logic about
13% over its planned 17,000. With 64 data bytes in the frame descriptor, the
reply built in place in the option walker and a window of 5 entries, the same
synthesis gives 37,894 cells for the partition, 11,615 of them flops, and
25,358 for the top (run R23). Both stay inside the ceilings of the limits
(56,000 and 34,000).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``rx_parser`` (option walker 6,718, header fields 4,334, descriptor queue 2,285)
     - 16,336
   * - ``ctx_pipe`` with ``event_queue`` and ``session_fsm`` (window 3,073)
     - 7,304
   * - ``tx_builder`` (frame header 3,655, output buffer 1,720)
     - 5,549
   * - counters, ``req_mux``, ``cmd_decode``, ``peer_regs``, ``rsp_demux``, other
     - 4,896
   * - ``ctx_engine`` total (10,220 flops)
     - 34,685
   * - ``amesbury_sem`` own logic (5,940 flops; capture pipe 3,456, timer wheels 6,403)
     - 19,159

Lookup relocation takes ``lookup_table`` from 952 to 2,919 cells in the same
synthesis, 418 of the added cells flops, so the top has 21,508 cells and 6,490
flops.

The requirements count about 129,000 cells for the whole design: 28,000 in
each partition and 17,000 in the top's own logic. That is the planned size of
the logic and its registers. The count grows in three steps, and ``make
checks-cells`` gives every class of the routed layouts.

- Synthesis maps the RTL with every register kept as written, at the slow
  corner. The sign-off synthesis of R12 gives 34,744 cells for the partition
  and 24,096 for the top, 163,072 for the whole design.
- The layout flow swaps every flop for a scan flop (no change in count), then
  adds port buffers, repair buffers on long and loaded nets, the clock tree,
  the capture bus repeaters and the hold buffers. Taps, fill and decap cells
  are not counted.
- Hold repair adds what the clock tree's skew and the port windows ask for at
  FF (Hold repair above).

.. list-table::
   :header-rows: 1

   * - Cells in R12
     - Partition
     - Top
     - Whole design
   * - Synthesized
     - 34,744
     - 24,096
     - 163,072
   * - Logic and tie cells as placed
     - 24,311
     - 17,150
     - 114,394
   * - Flops and clock gates
     - 10,282
     - 6,950
     - 48,078
   * - Clock tree
     - 447
     - 730
     - 2,518
   * - Port, repair and capture buffers
     - 2,700
     - 11,882
     - 22,682
   * - Hold buffers
     - 456
     - 412
     - 2,236
   * - Placed cells
     - 38,196
     - 37,124
     - 189,908

In release 1.0 the design placed 213,592 cells, 26,708 of them hold buffers
and 9,269 capture bus repeaters.

Floorplan
---------

The die is a rectangle of 2:1. The four partitions sit in one row on the south
edge, in port order from west to east, each above its port's stream pins. An
8 um strip lies between the row and the south edge for the port buffers, and the
channels between the partitions and at both ends are 10 um wide.

The sizes follow from the first synthesis. A partition holds about 6,120 um2 of
cells after the scan swap, 15% more for the clock tree and repair, its taps,
and four 16.72 x 84 um SRAMs (5,618 um2). At 53% utilization that needs a core
of about 24,150 um2. Keeping the channels, the strip, a top band of about
205 um and the 2:1 ratio then gives the sizes below, against 154 x 120 um and
666 x 333 um in the plan.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - partition
     - 167.5 x 148.2 um
   * - die
     - 720 x 360 um
   * - south strip
     - 8 um
   * - channels
     - 10 um, five of them
   * - top band above the partitions
     - about 204 um

Inside a partition the stream pins are on the south edge and the channel pins
to the top on the north edge near its middle. The four context SRAMs are
aligned to the north edge in two facing pairs (orientations MY, MY, R0, R0 from
west to east), so that every pin edge faces the centre column where the window
and forwarding logic sit.

In the top band the lookup SRAMs stand in two facing pairs at the middle of the
die with the lookup logic between them. Each timer wheel sits above its
partition and the APB logic at the north edge. The capture bus runs west to
east in its own corridor on M6 and M4, and the request buses run their
horizontal parts in a separate band. Vertical runs use M5 and M7, so the two
only cross.

Partitions route on M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7 and uses M8 and M9 for power. The supply comes from the
chip's bumps, 16 um pads on a 50 um pitch for each rail, which are given to
sign-off as the power sources.

Partition port budgets
----------------------

Every budget is a window of arrival at the partition's pins, counted from the
mean clock arrival at the partition's registers, and holds in all four
placements at both speed grades. For an input the window's maximum is the
latest time the top delivers the signal, and for an output it is the part of
the cycle that the top takes from the pin to its own register or port. The
partition gets the rest of the period, less the 36 ps setup uncertainty. One
set of windows serves both grades, because the partition is laid out once, so
each maximum must cover the top's share at 830.08 MHz and leave the partition
enough at 900 MHz (1,111 ps). Each of its port paths is one register and a
buffer, which needs about 150 ps at SS.

The sign-off constraints count every port delay from the mean clock arrival as
a number (``mean_clock_arrival``), at each corner on its own. An input delay is
the mean plus the window, and an output delay is the window less the mean,
because an output's required time counts from the clock's ideal edge. No
register's latency enters a port delay, so no common-path credit and no derate
on a reference register's latency apply to it.

Each maximum is the top's share by plan, at SS, plus a margin. The shares are
built from these parts:

- Streams: the top's port budget of 40% of the period (482 ps at 830.08 MHz,
  445 ps at 900 MHz), and 30 ps for the spread of the top's port registers
  about the partition's mean (the partitions' clock pins are delayed to that
  mean). Until release 1.2 the budgets counted from a reference register and
  carried another 30 ps for the 5% derates on its latency.
- A launch from a top register: 200 ps for its clock arrival after the
  partition's mean and its clock-to-output. The command router's registers,
  behind a clock gate near the middle of the die, are the latest.
- Logic: the station's request intake (4 to 6 gates, 360 ps), the response
  router's ready path (4 to 6 gates into its output register, 300 ps), the
  command router's ready path (2 gates, 120 ps), and an inverter or a gate
  elsewhere (60 to 110 ps).
- Wire: about 1 ps per um of repeated wire at SS on M4 to M7 (the bus plan's
  repeater pitch), over the distance from the top's cell to the pin: 60 to
  70 um of strip for the streams, 150 um to a station, 100 um to a router and
  up to 450 um from the command router, which serves all four partitions.
- Capture: 70 ps for setup and the capturing register's clock alignment.
- Hold buffers: none. After routing the top's stream, request and ready paths
  need none, because the partition's clock-to-output covers the clock
  alignment at FF (Clock trees).

Only the streams' shares follow the period. The windows are those of
release 1.2, which leave the partition at least 295 ps at 900 MHz.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share at 830.08 MHz (SS)
     - Top's share at 900 MHz (SS)
     - Window
     - Margin at 830.08 / 900 MHz
     - Partition's rest at 900 MHz
   * - ``rx_*``, ``tx_tready`` in
     - 482 + 30 + 60 = 572 ps
     - 445 + 30 + 60 = 535 ps
     - -40 to 680 ps
     - 108 / 145 ps
     - 395 ps
   * - ``rx_tready``, ``tx_*`` out
     - 482 + 30 + 70 = 582 ps
     - 445 + 30 + 70 = 545 ps
     - -30 to 680 ps
     - 98 / 135 ps
     - 395 ps
   * - ``req_valid``, ``req_data`` out
     - 360 + 150 + 70 = 580 ps
     - 580 ps
     - -30 to 650 ps
     - 70 ps
     - 425 ps
   * - ``req_ready`` in
     - 200 + 110 + 50 = 360 ps
     - 360 ps
     - 0 to 400 ps
     - 40 ps
     - 675 ps
   * - ``rsp_valid``, ``rsp_data``, ``rst_core_n`` in
     - 200 + 60 + 100 = 360 ps
     - 360 ps
     - 0 to 400 ps
     - 40 ps
     - 675 ps
   * - ``rsp_ready`` out
     - 300 + 100 + 70 = 470 ps
     - 470 ps
     - -30 to 520 ps
     - 50 ps
     - 555 ps
   * - ``cmd_valid``, ``cmd_data`` in
     - 200 + 70 + 450 = 720 ps
     - 720 ps
     - 0 to 780 ps
     - 60 ps
     - 295 ps
   * - ``cmd_ready`` out
     - 120 + 450 + 70 = 640 ps
     - 640 ps
     - -30 to 700 ps
     - 60 ps
     - 375 ps
   * - ``scan_in``, ``scan_out``
     - the top's scan links
     - the top's scan links
     - 76% of the period in ``func``, 50% in ``shift``
     - 
     - 231 ps

The flow times both corners in one session, where a number would time the
slow corner's hold against the fast corner's mean. Its own constraints
therefore count the port delays from the register nearest the mean at every
corner (``at_mean_arrival``), whose early derate makes the earliest times a
few picoseconds stricter than sign-off's.

``make checks-parts`` splits the worst flat path of each class into these
parts, and ``make checks-budgets`` checks every window in all four placements
at SS and FF.

A negative minimum on an input means that the top may deliver it that many
picoseconds before the partition's mean clock arrival; on an output, that the
top may need the old value until that many picoseconds after it. The partition
meets hold against both on its own.

The stream inputs come from the top's stream registers, whose clock lies
within the spread of the port registers of both levels around the
partition's mean (62.0 ps at SS and 33.8 ps at FF in R08), and whose
clock-to-output and wire add at least 15 ps at FF and 30 ps at SS. They can
therefore arrive up to about 19 ps (FF) and 32 ps (SS) before the mean.
``make checks-budgets`` reports the earliest arrival of each input class in
all four placements: in run R12 the stream inputs arrived 36.5 ps (SS) and
20.6 ps (FF) before the mean at the earliest, where the port registers'
clocks spread over 50.5 ps (SS), so the minimum of -40 ps keeps 3.5 ps at SS
and 19.4 ps at FF. Until release 1.0 the minimum was -50 ps, which cost each
receive input about 70 ps of hold delay in the partition.

Power and IR drop
-----------------

The static IR drop limit of 2.5% of the supply on each rail is shared between
the levels, since their drops add. A partition may drop 0.8% and the top 1.7%.
The SRAM powers used for the IR analysis are estimates: 5 mW for a 256 x 128,
4 mW for a 2048 x 39 and 3 mW for a 256 x 64.

Scan
----

Every flop is a scan flop and every clock gate is an ICG with its test enable on
``scan_en``. A clock gate opens when its enable, its domain's reset or
``scan_en`` is high, so synchronous resets reach gated flops. A partition has 8
chains. The top has 41 scan inputs and outputs. Bits 0 to 31 go to the
partitions' chains (8 each), bits 32 to 39 are the top's ``clk_core`` chains and
bit 40 is the ``clk_apb`` chain. Chains never mix clocks and never end on a
synchronizer's first stage.

``scan_en`` is timed as a multicycle path of 8 ``clk_core`` cycles, so a flop
may see a change of ``scan_en`` only at the eighth rising edge after it. You
must therefore hold ``scan_en`` stable for at least 8 ``clk_core`` cycles before
and after every change, and rely on no shift or capture edge before the eighth
rising edge after a change. The shift check applies this protocol, with both
resets asserted and both clocks at 10 ns:

1. Hold ``scan_en`` low for 8 cycles.
2. Raise ``scan_en`` on a falling edge of ``clk_core`` and hold the scan inputs
   low for 8 cycles. The first pattern bit enters at the ninth rising edge.
3. Shift for the longest chain's length plus 96 cycles, one bit a cycle,
   comparing each scan output with its input one chain length earlier.
4. Lower ``scan_en`` on a falling edge after the last shift edge and hold it low
   for 8 cycles, so that the eighth rising edge captures.
5. Repeat steps 2 to 4 with the pattern inverted.

The testbench counts the rising edges of ``clk_core`` between changes of
``scan_en`` and fails if a change comes fewer than 8 cycles after the one
before, or fewer than 8 cycles before the end of the test.

Known limits
------------

- The set functions are linear in the key, so a plan of MACs a power of two
  apart can have fewer places than keys, and no relocation places the rest.
  1,024 MACs per port 2^13 apart, the same on all four ports, have 3,072 places
  for their 4,096 keys and lose 1,024 with set full. Of the 74 plans of 1,024
  MACs per port with strides 2^1 to 2^38, the same on every port or continued
  across them, 34 lose keys without moves and 14 with two moves, up to 1,536.
  In 8 of the 14 no relocation could place more.
- Keys whose signatures differ by one of 127 patterns (0x041041 among them)
  have offsets that differ by the same value in every way. When their low MAC
  bits differ by that value too, they share all four places, so a fifth such
  key is refused. Keys built to share one set of one way, which takes
  inverting the signature function, lose at most 21 of 4,096 with two moves.
- A deadline whose wheel slot is full fires one tick late for each full slot
  it passes, so more than five deadlines of one port in a tick spread over the
  following ticks. Each slot passed costs the wheel two cycles, so the arms and
  moves of many clients started in one tick can hold the port's requests (see
  Moves in the wheel).
- A moved entry that had passed more than four filled slots fires at its old
  time, since the move's cancel stops before it. Its timer event then acts on
  the new deadline, late if it has passed, or re-arms for it.
- Only the first 64 bytes of PPPoE tags and DHCP options are read.
