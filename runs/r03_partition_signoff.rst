R03: partition routed and signed off but for the bench
========================================================

The partition ``ctx_engine`` went from placement through the clock tree,
routing, fill, GDS and its views (``make ctx_engine-views``, 8 threads, about
2 minutes), then through the whole sign-off run (``make ctx_engine-signoff``).
The run ended ``SIGNOFF OPEN``: every layout, timing, logic and deck check
passed, and three items stayed open, none of them in the layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - placement, ideal clock
     - +93.6 ps
     - not timed
     - not timed
     - not timed
   * - after the tree and repair
     - +66.2 ps
     - +24.7 ps
     - +264.8 ps
     - +12.4 ps
   * - global route
     - +67.0 ps
     - +31.7 ps
     - +281.0 ps
     - +15.0 ps
   * - final report
     - +71.6 ps
     - +33.5 ps
     - +293.3 ps
     - +12.8 ps
   * - sign-off
     - +85.7 ps
     - +35.0 ps
     - +309.8 ps
     - +11.6 ps

Global routing left 3 tracks of overflow on 3 edges (tightest spot 93%), and
detailed routing ended with no violation. Sign-off's report (``report.json``)::

    pass   slack        36 of 36
    pass   clocks       10 of 10
    pass   drc          3 of 3      drc_violations 0, drc_stock_markers 23010
    pass   lvs          7 of 7
    pass   ir           2 of 2      ir_drop_pct 0.349
    pass   equiv        6 of 6
    pass   rtl          7 of 7
    open   mutants      1 of 2      mutants_percent 80.0
    open   gatesim      0 of 20
    open   record       0 of 1
    utilisation_pct 52.86   clock_latency_ns 0.284   clock_skew_ns 0.021
    clock_slew_ps 27.6      port_skew_ns 0.014       power_mw 40.5

The tree builder first hung each bank's clock pin straight on the nearest leaf
net. That gave the pin 127 ps of slew at the fast corner and a late clock.
Each bank now has a buffer of its own beside its pin, fed from the net above
the leaf, and its slew is about 19 ps at the typical corner. The tree has 540
buffers, and hold repair added 4,093.

The planned insertion delay is the tree builder's 301 to 308 ps at the slow
corner; sign-off's mean arrival at the registers is 284 ps (SS), 200 ps (TT)
and 153 ps (FF).

Open after this run:

- ``gatesim``: the bench judged ``tx_tkeep`` from cycle 0, before the reset
  had acted, so a netlist from a random start failed every run. This is a
  fault of the bench.
- ``mutants``: the partition's own draw caught 24 of 30, below 26. The
  survivors lie in the receive header, input queue, VLAN removal, window,
  event queue, transmit header and counters.
- ``record``: ``runs/signoff.csv`` has no row until a run with ``--record``.

Runs of the same inputs differed: two builds had 410 and 540 tree buffers.
