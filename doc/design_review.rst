Design review
=============

The plan was checked against the requirements before any design work by
working concrete cases through it, and a second pass over the plan found six
more cases. The lookup relocation and the timer move were checked the same way
before their RTL was written. Each row gives the failing case, its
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
     - ``WINDOW_DEPTH`` is 5, within the 4 to 12 that the specification
       allows. The measured holds keep one frame per 5 cycles there (the
       specification, section Window and throughput).
     - ``workload``, ``window_mix`` and ``reloc_rate`` at the chosen depth;
       ``model/sizing.py``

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
     - A command holds a window entry only from issue to write-back. Failed
       insert outcomes and timer events go into an event buffer of the response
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
     - An insert whose four places are taken moves up to two entries to free
       places that their stored signatures give, each copy written before its
       old place is overwritten (Lookup table in the specification).
     - ``reloc_fill``, ``reloc_race``, ``reloc_rate``; ``model/sizing.py``
       gives no refusal for 4,096 random keys over 10,000 seeds
   * - 17. A retried PADR lacked the AC-Cookie, and a retried REQUEST lacked the
       server identifier.
     - high
     - A PADR timeout restarts discovery from PADI, and the server registers are
       learned from the first accepted OFFER.
     - ``peers``
   * - 18. A long outstanding timer entry delays a later, shorter retry by up to
       a wheel turn.
     - medium
     - A changed deadline of an armed context sends a timer move, which cancels
       the old wheel entry and inserts the new one; far arms go to their own
       slot, so the stored deadline names the entry's slot (Timers in the
       specification).
     - ``timer_move``, ``timer_expiry_race``, ``timer_full``;
       ``make checks-timer``

Relocation and timer move
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19. A move's cancel walks every filled slot after its start, so in a
       start storm of 1,024 clients on one port a move costs 200 to 400 cycles.
       The wheel's arm queue then fills and the station holds every request of
       the port, lookups included, for about 0.3 ms.
     - medium
     - A cancel reads its start slot and at most four more filled slots. If it
       has not found the entry, the move inserts nothing and the old entry
       fires at its old time, where the event acts or re-arms. The cost of a
       move and the bound are stated, and the late firing is a known limit.
     - ``make checks-timer`` (model with the bound), ``timer_full``
   * - 20. A move whose cancel misses an entry placed to fire early made the
       new deadline fire late by a case the firing table did not give.
     - low
     - The firing table has a row for it, and the timer check allows exactly
       that lateness.
     - ``timer_move``, ``make checks-timer``
   * - 21. The interface said one entry remains after a move races the old
       slot's expiry, but when the tick wins no entry remains until the event
       re-arms.
     - low
     - The interface says one outstanding item remains (an entry, or the event
       that re-arms), and covers a tick between an arm and a later move.
     - ``timer_expiry_race``
   * - 22. The interface still said a second insert into a full set takes
       another way or is refused, and did not say what a lookup or delete of a
       moving entry sees.
     - low
     - It now says the insert may move up to two entries, and that a lookup or
       delete of a moving entry is served before or after the move, never
       during, and finds the entry.
     - ``reloc_race``
   * - 23. A lookup that shares a set with a relocating insert can wait 15
       cycles, not 14, and a lookup of the key being inserted misses when the
       insert is refused.
     - low
     - The specification gives 15 cycles counted from D-1, and says the lookup
       hits unless the insert is refused.
     - ``reloc_race``
   * - 24. The response word's timer column gave bits 27:24 as zero while the
       context sits in 25:16.
     - low
     - Bits 27:26 are zero.
     - ``deadlines``
