Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers with no part in it who worked concrete cases through it. A second
review of the plan found six more cases. Each row gives the failing case, its
severity, the fix that is now in the specification, and the test or run that
covers it. Test names are runs of the top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. Timer arms and read data share the arbiter with lookups. A PPPoE
       bring-up sends 11 request words for 7 frames, 1.26 words a cycle at full
       load, so a port falls to one frame per 6.3 cycles.
     - high
     - The station above each partition sends timer arms to its own wheel and
       read data to the APB bridge. Only lookups, inserts and deletes reach the
       arbiter.
     - ``workload``: ``frame_interval_cycles`` at most 5
   * - 2. Retries, renewals and PADT need the peer's addresses, which were not
       held anywhere.
     - high
     - Peer registers in each partition, learned or written over APB, and PADT
       in the transmit builder.
     - ``peers``: lost PADS, renewal to the server, stop with PADT
   * - 3. A deadline beyond one wheel turn (T1 of 1,800 s at a 0.25 s tick) was
       dropped as stale, so the lease was never renewed.
     - high
     - A timer event carries the tick count, and an early event re-arms for the
       time that remains.
     - ``deadlines``: deadline several turns ahead with a short tick
   * - 4. The key had no port, so one MAC on two ports shared an entry.
     - medium
     - The top appends the requesting port to the key and compares it.
     - ``two_ports``: one MAC on two ports, one session ended
   * - 5. An insert into a full set failed silently; about 150 of 4,096 random
       keys had no way with one shared index.
     - high
     - One set index per way, the insert outcome on the response channel, and a
       failed session with its own counter.
     - ``capacity``: 4,096 sessions inserted, a set-full case;
       ``model/sizing.py`` for random keys
   * - 6. A timer event waiting in a station blocked the results behind it and
       deadlocked all ports while one transmit port was stalled.
     - high
     - Admission of a lookup only with a free place in its port's result
       buffer, a reserved window entry for events and commands, and a wheel that
       takes arms while its events wait.
     - ``stall``: ``tx0_tready`` low across ticks, ports 1 to 3 at full rate
   * - 7. Superseded wheel entries filled the slots, and a client started in the
       same tick lost its arm.
     - high
     - One outstanding entry per context, recorded in the context; an arm to a
       full slot takes the next slot with room; consecutive arms to one slot see
       each other's count.
     - ``one_tick``: 1,024 clients started in one tick, PADOs dropped
   * - 8. ``rst_apb_n`` alone in mid-access let a late acknowledge complete the
       next write.
     - medium
     - The ``clk_core`` half aborts when the request falls before the
       acknowledge and discards late read data.
     - ``resets``: ``rst_apb_n`` in each cycle of a crossing
   * - 9. Gated flops missed the synchronous reset, so gate-level simulation
       from all ones saw a full window.
     - medium
     - A clock gate opens on its enable, its domain's reset or ``scan_en``.
     - gate-level runs of sign-off from all ones and random starts;
       ``resets``
   * - 10. Four 150 um partitions in a 670 um die forced 14 um channels.
     - medium
     - Partitions of about 154 x 120 um, 10 um channels and an 8 um south strip
       in a die of about 666 x 333 um.
     - floorplan check in CI
   * - 11. An insert's write and the next lookup's read met on one single-port
       SRAM, and two ports inserting into one set could take the same way.
     - medium
     - Inserts and deletes take two slots, the arbiter skips a grant after
       each, and an operation on a set being written waits.
     - ``lookup_race``: start pairs on two ports into one set, and a delete
       against an insert at offsets of 0 to 42 cycles, at full lookup load.
       The APB port serialises commands, so two inserts in consecutive cycles
       are not reached by the bench and stay uncovered.
   * - 12. A window of 4 to 6 entries cannot sustain one frame per 5 cycles.
     - low
     - ``WINDOW_DEPTH`` is chosen within 8 to 12.
     - ``workload`` at the chosen depth; ``model/sizing.py``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13. A client command that kept the reserved window entry while its
       insert was in flight let a timer event block the response channel, and
       the results behind it, for ever.
     - high
     - A command holds a window entry only from issue to write-back. Insert
       outcomes and timer events go into an event buffer of the response
       demultiplexer, not into the window, so results always get through.
     - ``stall`` and ``one_tick``
   * - 14. Registering ``tx_tready`` and ``req_ready`` at the partition boundary
       breaks valid/ready: a beat is lost or sent twice.
     - high
     - These two inputs load their channel's output register directly, behind a
       two-entry buffer, and have their own port budgets.
     - ``stall``, and ready toggled every cycle in ``workload``
   * - 15. The partition knew the tick count only from timer events, so a client
       started after a long idle time computed a deadline from a stale count
       and renewed far too early.
     - high
     - The top sends the tick count to every partition at every tick, and all
       deadlines are computed from it.
     - ``deadlines``: client started after a long idle time
   * - 16. The lookup table refuses some scattered MACs while half of it is
       empty, since an entry never moves.
     - medium
     - Not fixed. The set index of each way is a function of the low MAC bits
       and the stored signature, so a later relocation can compute an
       occupant's other places. Listed as a known limit.
     - ``model/sizing.py`` gives the refusal count for random keys
   * - 17. A retried PADR lacked the AC-Cookie, and a retried REQUEST lacked the
       server identifier.
     - high
     - A PADR timeout restarts discovery from PADI, and the server registers are
       learned from the first accepted OFFER.
     - ``peers``
   * - 18. A long outstanding timer entry delays a later, shorter retry by up to
       a wheel turn.
     - medium
     - Not fixed. A new deadline moves only the deadline, and the old entry
       re-arms when it fires. Listed as a known limit.
     - none yet
