R22: both levels with the six mends of the RTL, signed off but over the utilization target
=========================================================================================

Six defects of the RTL were mended at their causes: a port that hung for
good after its transmitter was held while frames and timer events kept
coming, an IPCP Configure-Nak of another identifier that was taken, a PADO
whose Relay-Session-Id was longer than 12 bytes and a Configure-Request whose
Configure-Reject would carry more than 20 bytes, both dropped or ignored,
Configure-Requests with an option to reject taken at one per 6 cycles, and
DHCP options behind IPv4 options read short. Each mend has a test that failed
on the RTL before it (below). Both levels were then laid out once more, with
the flow unchanged at 1,111 ps, and signed off at 830.08 MHz. The layout was
not kept: its partition is at 62.0% utilization, against 53% within 4 points,
and two defects of the mends came to light after it. Run R23 replaces it.

Causes and mends
----------------

Response channel. The partition kept ``rsp_ready`` low while its event buffer
was full, for results as well as for timer events, and the top's response
router could hold a timer event in its channel register with results queued
behind it. Those results filled the port's result buffer, its credits fell to
0, the request station's lookup and insert waited for a credit, the timer arm
behind them could not leave, and the pipeline never emptied the event buffer.
The partition now takes a result, an insert outcome or a tick word by its
third cycle on the channel whatever the buffer holds, and keeps ``rsp_ready``
low only for a timer event with no free place. A client command holds a place
from its issue until its insert's outcome arrives, so a failed outcome always
finds one. The router takes no timer event while its channel register holds
one, and swaps a result in the spare entry ahead of a held timer event. The
specification (Window and throughput) gives the argument.

IPCP Configure-Nak. ``session_fsm`` took a Nak without the identifier check
that the Configure-Acks have; it now ignores a Nak of another identifier.

Echoed data. The frame descriptor carried 20 data bytes, so the walker dropped
a PADO whose AC-Cookie or Relay-Session-Id did not fit and ignored a
Configure-Request whose reply did not fit. The descriptor now carries 64 data
bytes, as many as the receiver reads of tags or options. A PADO's AC-Cookie
and Relay-Session-Id tags are kept whole, as they are sent back, and the
transmit header holds 96 bytes (the longest PADR is 94 bytes, a
Configure-Ack or Configure-Reject 90). The walker copies a returned tag or a
rejected option through an 8-byte packer, so an entry of up to 8 bytes takes
one cycle where a rejected option took a cycle a byte.

DHCP option area. ``rx_header_fields`` moved the option area by whole beats
and read the bytes ahead of the options as pad, so behind IPv4 options it read
4 x ((IHL - 5) mod 4) bytes fewer of them. The area now starts at the first
option byte for every IHL from 5 to 15.

Tests of the mends
------------------

Each test below was written from the defect report, run on the RTL before the
mends (d5ab0b6) and failed with the line given, and passes on the mended RTL.
The top bench's runs are in ``tb/run_bench.sh`` and, appended to existing
entries, in the sign-off's bench list. ``reject_rate`` is a phase of the
partition's own bench at ``WINDOW_DEPTH`` 12, in ``make checks-bench``, since
sign-off runs the partition at its default depth.

.. list-table::
   :header-rows: 1

   * - Defect
     - Test
     - Failure before the mend
   * - A port hangs after a transmit hold
     - ``port_after_hold``
     - trial 10, hold of 600 cycles from 150 cycles into a tick: port 0 LOOKUP_MISS read after the release ended with apb_pslverr (cycle 113244)
   * - An IPCP Configure-Nak of another identifier is taken
     - ``ipcp_nak_other``
     - port 0: an IPCP Configure-Nak of identifier 51, the request's is 1, sent frame of EtherType 8864
   * - A PADO with a 16-byte Relay-Session-Id is dropped
     - ``pado_long_tags``
     - port 0: no PADR for a PADO with an AC-Cookie of 8 bytes and a Relay-Session-Id of 16 bytes, nothing sent
   * - A reply of more than 20 bytes of options is ignored
     - ``config_reject_long``
     - port 0: no reply to an LCP request with 22 bytes of options to reject, nothing sent
   * - Requests with an option to reject take 6 cycles
     - ``ctx_engine_tb`` (``reject_rate``)
     - reject_rate: 5.995 cycles per Configure-Request to reject at WINDOW_DEPTH 12, at most 5.0 (cycle 10385)
   * - DHCP options behind IPv4 options are read short
     - ``dhcp_far_lease``
     - port 3: no renewal within 24 ticks of an ACK behind IHL 6 with option 51 at bytes 56 to 61, renewal due after 20 ticks

``port_after_hold`` runs 16 trials, each after a core reset: four with the
report's 3,000-cycle hold and eight starts, twelve with 600-cycle holds and
one start at offsets across the tick, every other one with starts whose
inserts fail on a key that another client holds. On d5ab0b6, trials 10 to 15
hang; about 400 trials of 3,000-cycle holds did not, so the shorter holds are
the ones that reach the loop in this bench. ``registers`` sent a PADO with a
12-byte AC-Cookie as a frame to drop; it is now taken, so its expectation
changed with the mend. On the mended RTL the top's bench passes all 42 runs,
the lookup table's bench its 3 seeds and the partition's bench its three
phases (``reject_rate`` at 4.000 cycles a frame).

Layouts
-------

The partition was built once, in a working checkout whose tree equals commit
4b27cd5 for everything that the layout reads, at 8 threads (``make THREADS=8
ctx_engine-route``, then ``ctx_engine-views``). Its synthesis grew from 36,711
cells (R21) to 47,005, 15,132 of them flops, for the 64 data bytes of the
frame descriptor. The top was built three times (``make THREADS=8
amesbury_sem-final``), since the flat budget check found the top's side of a
partition's ``rsp_ready`` over its 520 ps twice:

- The first top (RTL of 4b27cd5) read 521.1 ps at ``u_ctx2`` (100.2%).
  Synthesis had folded ``rsp_ready`` into the choice of source for the
  router's channel register, through two AO221 cells and an AND3 ahead of a
  select line that fans out to the 32 data bits (391 ps of logic at SS).
- The second (3b868ff) keeps the router's taken and held words as nets, so
  ``rsp_ready`` reaches the data registers through two levels of logic. It
  read 570.1 ps at ``u_ctx1`` (109.6%): the flow at 1,111 ps saw over 200 ps
  of slack on the path, and repair left the pin driving a chain of four slew
  buffers into a fan-out of 37.
- The third (96ee7a4) bounds the paths through ``u_ctx*/rsp_ready`` in the
  flow constraints by the period less 330 ps, and its worst port uses 86.3%
  of its budget at SS and 77.2% at FF.

.. list-table::
   :header-rows: 1

   * - 
     - R21
     - R22
     - Target
   * - Partition setup / hold after routing (flow, 1,111 ps)
     - +19.3 / +4.1 ps
     - +2.1 / +2.5 ps
     - >= 0
   * - Top setup / hold after routing (flow, 1,111 ps)
     - +92.5 / -10.0 ps
     - +32.2 / +3.2 ps
     - >= 0
   * - Partition cells after synthesis
     - 36,711
     - 47,005
     - at most 56,000
   * - Whole design placed cells, hold buffers
     - 200,221, 1,806
     - 250,002, 2,961
     - at most 192,000 and 5,000
   * - Top clock tree cells
     - 325
     - 387
     - at most 454
   * - Global routing overflow of the top, first route
     - 567 tracks on 565 edges
     - 894 tracks on 892 edges, all with free tracks (324 on 322 after repair)
     - 0, at most 17
   * - Detailed routing violations
     - 0
     - 0 at both levels
     - 0

The views give the mean register clock arrival of the partition as 295.0,
211.1 and 163.1 ps at SS, TT and FF (R21: 243.3, 175.0 and 136.0; the larger
partition has a deeper tree), and of the top as 537.9, 396.1 and 313.7 ps.

Sign-off
--------

Both configurations ran whole with ``--record`` in that working checkout, the
partition first::

    SIGNOFF PASS ctx_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS amesbury_sem: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition read setup +34.6 ps and hold +4.1 ps, 9,529.6 um2 of standard
cells and 43.5 mW. The top read setup +123.7 ps at SS, hold +10.3 ps at FF,
242.0 mW on the workload (over release 1.1's 230.7 mW, from the larger
partitions) and 1.45% of IR drop. Its mutants scored 86.7% (control 85%). The
rows that ``--record`` wrote went with the working checkout and are not in
``runs/signoff.csv``; the figures above are from the reports.

Own checks at 830.08 MHz all passed: flat timing +124 ps setup at SS and
+15 / +4 ps hold, budgets at most 86.3% (SS) and 77.2% (FF), scan (8 and 41
chains), four-state, latency (7 and 3 cycles), timers, cells, hold tables and
the bus plan. ``make ctx_engine-check`` failed on utilization (62.0%).

Two mutants of the partition survived. Number 11 holds ``!copying`` at 1 in
the option walker's ``long_step``, which is read only where ``copying``
already decides, so it is equivalent. Number 17 changes an arm of the event
queue's frame grant. Both pieces of logic are gone in R23.

What R22 left
-------------

- Partition utilization 62.0% at placement and 63.1% routed, since the 64
  data bytes of the frame descriptor are copied from stage to stage. A first
  answer, listing the miss in the floorplan and figures checks so that they
  passed, was taken back: those checks fail a miss again.
- Client commands waited behind timer events for as long as those kept
  coming, since the place kept for a command's insert outcome was refilled by
  timer events at once.
- Minimum-size PADOs with an AC-Cookie and a Relay-Session-Id, and requests
  with long options to reject, were taken at one per 6 cycles, since the walker
  copied an entry 8 bytes a cycle.
