R06: port windows re-derived, levels aligned in time, whole sign-off runs
========================================================================

Both levels were built again from the sources (``make``, 8 threads): the
partition because its port windows changed, the top on the partition's new
views. Commits: the windows at 2968658, the top's clock and hold steps at
524340d and 6f0d3f6; the layouts below are those of 6f0d3f6, whose inputs
later commits do not change.

Why the windows changed
-----------------------

The flat timing of R05 (``make checks-budgets``) missed 1,227 port windows at
SS and 1,049 at FF. It measured what the top really uses (the specification,
section Partition port budgets, gives the table): the stream inputs up to
621 ps of a 560 ps window, because the top's 482 ps count from a reference
register whose latency carries the 5% derates and the top's buffers and wire
come on top; the transmit outputs up to 816 ps, through up to seven hold
buffers of the top's repair; ``rsp_ready`` 679 ps behind the response router's
ready logic; and early arrivals up to 35 ps before the partition's mean clock.
The windows are now that use plus about 8%, with negative minimums where the
early side needs them.

Partition
---------

The partition's flow, rerun against the new windows (about 2 minutes), kept
+23.4 ps setup at SS and +31.0 / +10.8 ps hold at SS / FF in its final report;
its worst setup path is now ``scan_in`` in the functional mode, whose window
is 76% of the period. Global routing left 1 track of overflow, detailed
routing no violation, utilization 53.1%.

The whole sign-off run with ``--record`` (``signoff run
signoff/ctx_engine.toml -j 6 --record``) passed every check but ``record``,
which asked for the pending row of the missing record to go. With the row
removed and ``runs/signoff.csv`` committed, the second whole run (``-j 7``,
41 minutes) ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ctx_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures: setup +23.9 ps (SS), hold +8.8 ps (FF), static IR drop 0.22%
(1.55 mV), 40.5 mW, clock skew 35 ps and mean register clock arrival 292 ps
(SS), 34,898 cells from synthesis, utilization 53.1%, lines 99.5% and branches
98.4% covered, 96.7% of mutants caught (control 80%).

Top
---

The first top on the new views met its flow timing (+68.3 ps setup, but
-1.8 ps hold at FF in the final report, on a scan path between the timer
wheel and the station of port 2 whose clocks lie 72 ps apart). Its flat timing
held the new windows but for three early misses of a few picoseconds, and put
the partitions' registers 29 to 41 ps ahead of the top's (SS). The changes
that followed were each judged by a full rebuild of the top (under 3 minutes
at 8 threads; two rebuilds from the same inputs gave the same layout):

- after the tree, each partition's clock pin is buffered until its registers,
  by the partition's measured insertion (262.5 ps at SS), lie within 12 ps of
  the top registers on its port paths by the estimated wires;
- after detailed routing, the wires are extracted; a partition loses or gains
  one delay buffer where its registers lie more than 18 ps from those top
  registers (the estimates had put the top's clock about 50 ps later than
  extraction did), and hold is then repaired against the extracted wires with
  a margin of 5 ps (143 to 245 buffers, 0 router violations after).

A first whole sign-off run of the top and a ``--only drc`` run were started on
those layouts and stopped once the deck's markers showed errors that no stock
block makes: M9 straps of 4.5 um over the 2 um maximum (``M9.W.5``), 1.93 um
tall M6 landings in the stacks from the M5 columns to M8 over the 0.64 um
maximum (``M6.W.2``), and outer V7 cuts of those stacks without M7 enclosure
(``V7.M7.EN.1``, where 25 V6 rows met 26 V7 rows). The stop came after 169 of
the deck's 541 windows and the other checks through ``placement``. The grid
now has 1.8 um M9 straps on a 6.25 um pitch for each rail and at most six rows
of cuts in those stacks, and fences are snapped to the rows' sites, which
removed 54 nm select-layer slivers beside port 2's stations. The bump feed
points were written again (784 for each rail).

.. list-table::
   :header-rows: 1

   * - Figure (flat timing of both levels, extracted)
     - R05
     - R06 (final)
   * - setup SS / hold SS / hold FF
     - +72 / +22 / +6 ps
     - +63 / +25 / +7 ps
   * - port window misses SS / FF
     - 1,227 / 1,049 (old windows)
     - 1 / 0 (worst use 100.5% / 79.2%)
   * - registers' mean clock, top / partitions (SS)
     - 577 / 556 to 574 ps
     - 570 / 556 to 583 ps
   * - clock skew at the port registers of both levels, SS / FF
     - 34.3 / 30.6 ps
     - 56.2 / 28.0 ps

The one window missed is ``u_ctx1``'s ``rsp_ready`` at 763.8 ps of 760: the
response router's ready logic takes about 650 ps, and six hold buffers sit on
the router's response register, whose clock arrives about 60 ps before the
partition's registers. It is listed in ``signoff/pending``.

The top's final report: setup +96.1 ps (SS), hold +25.4 ps (SS) and +7.0 ps
(FF); global routing left 49 tracks of overflow on 49 edges, all beside free
tracks; detailed routing no violation; utilization 47%; 8,452 hold buffers.
The own checks on these layouts: ``checks-flat``, ``checks-scan`` (8 and 41
chains), ``checks-xcheck``, ``checks-latency`` (7 and 3 cycles),
``checks-busplan`` (30 buses) and the layout figures of ``checks-figures``
(utilization 53.1%, SLVT 1.6% and 1.3%, channel 10.04 um, strip 8.10 um) pass.

Top sign-off
------------

The whole run on those layouts (``signoff run signoff/amesbury_sem.toml -j 14
--record``, 47 minutes, after the partition's PASS) ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS amesbury_sem: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +118.6 ps and hold +7.0 ps (worst corner), static IR drop
1.03% on VDD and 1.16% on VSS (8.1 mV), 230.8 mW, clock skew 36 ps and mean
register clock arrival 582 ps at SS, clock slew 34.9 ps, port skew 14.7 ps,
19,047 cells from synthesis, lines 98.5% and branches 97.6% covered, 93.3% of
mutants caught (control 90%). The deck still shows markers of the classes
that stock blocks break (the via arrays under wide straps, select-layer width,
M4 and M5 spacing); sign-off counts them as stock. ``checks-figures`` then
adds both levels' drop: 1.25% on VDD and 1.38% on VSS, against 2.5%.

An earlier whole run on the same layouts, without ``--record`` and at 8 jobs,
was stopped after 38 minutes so that this one could record; every check it had
finished (through ``sdc``, ``gatesim`` and ``mutants``) had passed.
