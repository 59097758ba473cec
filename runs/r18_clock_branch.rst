R18: the top's clock tree with the west capture stage on a branch of its own
=============================================================================

The west capture stage (``u_capture.u_stage0``, 576 flops in its fence at the
west end of the corridor) has to be clocked before the mean clock arrival,
since its inputs count their earliest times from the register nearest that
mean and would miss hold at FF by about 55 ps at it. Up to this run the top's
clock tree hook set a latency of -135 ps on the stage's clock pins, and the
tree builder built it as skew. It met the lead by bringing the rest of the
tree later: the tree of release 1.2 has 730 cells, its mean insertion is
575.0 ps at SS, and its clock power at TT is 3.92 mW (R12), against 454
cells, 526.5 ps and 3.09 mW in release 1.0.

Run R18 builds the stage's early clock as a branch of its own. The top was
laid out at 900 MHz (1,111 ps) at 4 threads, from its floorplan on, on the
partition layout and views built from commit daedc96 (copied, not built
again). Ideas were judged after the tree and after global routing; the
unchanged flow and the final candidate ran to the final database and views.

The branch
----------

The stage's clock pins are taken off the clock net before the tree, so the
tree builder builds the rest of the tree alone and with no skew on purpose.
After the tree, the top's hook (``flow/amesbury_sem/post_cts.tcl``) builds the
branch from the tree's root net: a buffer beside the root buffer, repeaters
at most 100 um apart (four over 443 um, first along x, then along y), a
BUFx16f driver at the stage's centre and 16 BUFx10 leaves of 36 flops each,
placed at their flops' centres in four bands of four. Delay buffers at the
driver bring the stage to 75 ps before the rest of the tree at FF on the
estimated wires (one in attempts 4 and 5, none in the last). The branch has
22 or 23 cells.

Every tree net nearer the stage arrived too late at FF for that lead: of the
six tree nets that could be early enough by their own arrival, only the root
gave it. A branch wired to a tree net directly, as in attempt 2, brought that
net's farthest load 16 ps later with its 200 um of wire, so the tap has a
buffer of its own. Unbuffered, the branch's wire of 199 to 443 um (attempt 3)
took 137 to 232 ps at FF, and no tap brought the stage to its aim.

The tree's leaves aim at 60 ps of slew at SS (a setting of the tree builder in
``CTS_ARGS``) instead of the libraries' pace of 37.5 ps. That took the top's
clock power on the workload from 3.11 to 2.67 mW and the mean insertion at SS
from 523.6 to 504.3 ps; the worst register clock slew at TT is 50.4 ps on the
extracted wires, against sign-off's 60 ps.

Attempts
--------

Figures after global routing, on the global routes' estimates with both corners
loaded as in the flow, from timing sessions of the saved layouts outside the
flow (not part of the repository). The mean insertion is the SS mean of such a
session, which counts the clock port's driving cell (about 46 ps more than the
views' figure). Setup is the worst at SS, hold the worst at FF. The
capture inputs are the paths from ``capture_in*`` into the west stage. Clock
power is the clock group of a timing session at TT at 830.08 MHz with no
workload activity, clock nets toggling at the clock's rate (used only to
compare the attempts; see Power).

.. list-table::
   :header-rows: 1

   * - Build
     - Tree cells
     - Mean at SS (ps)
     - Stage lead SS / FF (ps)
     - Setup / hold (ps)
     - Capture inputs setup / hold (ps)
     - Middle stage hold from it (ps)
     - Hold buffers (capture inputs)
     - Clock power estimate (mW)
   * - baseline, unchanged flow
     - 728
     - 611.1
     - 125.2 / 60.3
     - +80.4 / +5.2
     - +136.9 / +8.1
     - +63.9
     - 201 (18)
     - 4.20
   * - 1: branch from the nearest early tree net, aimed at SS, constraints of c65e60f
     - 355
     - 535.2
     - 110.4 / 59.6
     - +13.1 / +5.4
     - +13.1 / +115.9
     - +83.0
     - 2,455 (1,138)
     - not measured
   * - 2: the same on the constraints of daedc96, aimed at FF
     - 388
     - 560.4
     - 137.8 / 71.9
     - +90.2 / +4.5
     - +136.1 / +11.9
     - +45.0
     - 201 (0)
     - not measured
   * - 3: a buffer at the tap, wire unbuffered
     - 389
     - 558.0
     - 149.7 / 76.0
     - +51.0 / +5.3
     - +134.2 / +21.5
     - +33.6
     - 196 (0)
     - not measured
   * - 4 and 5: repeaters at most 100 um apart, the root tapped
     - 394
     - 563.3
     - 87.7 / 75.3
     - +99.2 / +5.6
     - +190.9 / +21.1
     - +39.8
     - 210 (0)
     - 3.68
   * - 6: leaves of at most 40 sinks
     - 501
     - 572.9
     - 131.0 / 81.0
     - +35.3 / +4.8
     - +154.1 / +31.3
     - +34.9
     - 114 (0)
     - 3.81
   * - 7: BUFx16f for the tree's buffers
     - 362
     - 544.9
     - 99.7 / 75.2
     - +34.3 / +5.5
     - +183.4 / +24.3
     - +54.2
     - 209 (0)
     - 3.81
   * - 8: a skew limit of 45 ps instead of 30
     - 394
     - 563.3
     - 87.7 / 75.3
     - +99.2 / +5.6
     - +190.9 / +21.1
     - +39.8
     - 210 (0)
     - 3.68
   * - 9: leaves aimed at 50 ps of slew at SS
     - 415
     - 549.8
     - 110.5 / 74.8
     - +85.9 / +5.5
     - +173.1 / +25.3
     - +48.7
     - 116 (0)
     - 3.60
   * - 10: leaves aimed at 60 ps of slew at SS (final)
     - 350
     - 543.5
     - 102.8 / 68.9
     - +85.2 / +4.5
     - +181.1 / +18.9
     - +48.2
     - 104 (0)
     - 3.20

Attempt 1 ran on the constraints of commit c65e60f and on the partition built
from it, which counted the port delays from the mean as a number. With both
corners in one session, each input's earliest time there took the fast
corner's mean at SS too, so the capture inputs read about 140 ps short of hold
at SS, and hold repair, with about 200 ps of setup at hand, padded them with
1,138 buffers. In the unchanged flow of c65e60f the same padding did not fit
into the setup slack and was taken back. The constraints of daedc96 count the
port delays from the register nearest the mean at every corner, and the later
attempts and the baseline ran on them. At c65e60f the top also could not be
routed: the step after detailed routing reads the port reference register that
those constraints no longer set.

In attempts 2 and 3 the tree net that was tapped lay 199 um or more from the
stage, and the branch's delay grew with that wire, as described above.
Attempts 4 and 5 gave the same layout: attempt 4 tried the tree nets in the
order of their distance and ended at the root; attempt 5 taps the root
directly. The refactored hook was run once more and gave a global route equal
to attempt 5's byte for byte.

Attempts 6 to 10 change only the tree builder's settings. A sink limit of 40
per leaf (the builder's default is 64) built more and smaller leaves. BUFx16f
for every tree buffer brought the mean 18 ps earlier for 4% more power. The
skew limit of 30 ps is not what binds the tree: at 45 ps the builder built the
same tree. A slew aim of 60 ps at SS gave the fewest cells, the earliest mean
and the least power.

Middle stage's own scan links
-----------------------------

The hold buffers counted as the middle stage's (0 to 20 after global routing,
14 in the baseline's final layout and 15 in R18's) lie on scan links into its
flops, from its own flops and in one or two builds from one flop of another
unit, never from the west stage. No build needed a hold buffer on a path from
the west stage into the middle stage.

Final figures
-------------

The baseline and attempt 10 ran to the final database and views
(``make amesbury_sem-final amesbury_sem-views``). Insertion is the mean clock
arrival that the views write beside them, and cells are counted by
``checks/figures/cell_counts.py`` on the final DEF. The release figures are
those of their records, at 830.08 MHz.

.. list-table::
   :header-rows: 1

   * - Routed top
     - Release 1.0 (R09)
     - Release 1.2 (R12, R15)
     - Baseline
     - R18
   * - clock tree cells
     - 454
     - 730
     - 727
     - 349
   * - mean insertion SS / TT / FF (ps)
     - 526.5 / 387.7 / 306.1
     - 575.0 / 422.8 / 333.9
     - 569.7 / 414.2 / 324.2
     - 504.3 / 370.2 / 292.6
   * - clock power at TT on the workload, 830.08 MHz (mW)
     - 3.09
     - 3.92
     - 3.61
     - 2.67
   * - clock power estimate at the clock's rate (mW)
     - not measured
     - 4.45
     - 4.13
     - 3.13
   * - hold buffers of the top (on the capture inputs)
     - 3,456 (2,808)
     - 412 (0)
     - 445 (109)
     - 125 (0)

The routed layouts were extracted as the checks extract them
(``flow/common/extract.tcl``) and timed one corner at a time with the flow
constraints. Worst setup and hold are the flow's own figures after its hold
repair on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Routed top at 900 MHz (ps)
     - Baseline
     - R18
   * - worst setup at SS / hold at FF
     - +112.2 / +10.0
     - +106.8 / +10.1
   * - capture inputs: setup at SS / hold at FF / hold at SS
     - +110.8 / +8.7 / +53.2
     - +159.3 / +31.8 / +53.7
   * - middle stage from the west stage: hold at FF / SS
     - +69.2 / +125.5
     - +36.8 / +125.9
   * - west stage before the mean at SS / TT / FF
     - 114.7 / 75.1 / 53.1
     - 121.5 / 97.0 / 81.6
   * - worst register clock slew at TT
     - 35.9
     - 50.4

In the baseline the capture inputs were the top's worst setup and hold
paths. In R18 the worst setup path at SS lies elsewhere in the top.

Power
-----

Sign-off's power check (``signoff run signoff/amesbury_sem.toml --only
power``) was run at 830.08 MHz on the final layouts of R18, attempt 5 and the
baseline, one after the other and each into an output folder of its own, for
the workload activity that it records from its gate-level run of the routed
netlist. For the baseline's run its final DEF was copied into the build
folder, and R18's was put back after it and checked equal. The check itself
then stopped each time, since this build's hand-off folder holds no GDS of the
partition. ``checks/power/power.tcl`` read each activity with the TT libraries
and the top's extracted wires, as ``make checks-power`` does for the top, with
every connected pin annotated (137,699 of 137,699 in R18). The release figures
are R12's ``make checks-power`` on the same method; the top's clock tree of
R12 is that of release 1.2.

.. list-table::
   :header-rows: 1

   * - Clock group of the top at TT, 830.08 MHz, on the workload (mW)
     - Internal
     - Switching
     - Clock
   * - release 1.0 (R09)
     - not recorded
     - not recorded
     - 3.09
   * - release 1.2 (R12)
     - not recorded
     - not recorded
     - 3.92
   * - baseline (727 tree cells)
     - 1.489
     - 2.124
     - 3.61
   * - attempt 5 (394 tree cells)
     - 1.119
     - 1.994
     - 3.11
   * - R18 (349 tree cells)
     - 0.807
     - 1.866
     - 2.67

Of R18's 2.67 mW, the tree's 243 leaves draw 1.89 mW, mostly in the register
clock pins and leaf wires that they switch, its 84 upper cells 0.52 mW, and the
west stage's branch 0.26 mW (0.20 mW in its 16 leaves). The estimate rows of
the tables above read the clock group of a TT session with no activity, in
which gated branches switch at the clock's rate; on release 1.2's ECO'd top and
its extraction it reads 4.45 mW against the 3.92 mW on the workload.

Sign-off
--------

The top built again from its floorplan at commit 98ffc56 (the same flow) gave a final DEF
equal to attempt 10's byte for byte (SHA-256 1ff542b6...5be2b).
``signoff run signoff/amesbury_sem_900.toml --only clocks,slack`` on it
passed::

    PASS  slack        36 of 36 items passed, 354 s
    PASS  clocks       16 of 16 items passed, 2222 s
            note: 576 listed registers are not held to the mean arrival
    figures: period_ns=1.111 setup_slack_ns=0.1236 hold_slack_ns=0.0102

The 589 port registers of clk_core lie within 26.0, 17.1 and 16.3 ps of the
mean at SS, TT and FF (limit 55.6 ps), and the worst register clock slew at
TT is 50.4 ps (limit 60 ps). The 576 listed registers are the west stage,
which the configuration lists as clocked apart. Sign-off's mean clock arrival
at SS, 553.8 ps, counts the clock port's driving cell, which the views leave
out.

Open and unchecked
------------------

- The Makefile's stamp of the top's tree stage still names
  ``tools/clock_tree.tcl``, which this run removed, so ``sha256sum`` reports it
  missing there; the stamp works without it.
- Only ``clocks`` and ``slack`` of sign-off ran on the R18 layout, and the
  power check for its activity (on attempt 5's and the baseline's layouts
  too), which stopped for want of the partition's GDS in the hand-off folder
  after recording it. The
  partition was not built again, and no whole sign-off, equivalence check or
  own check (``make checks``) ran.
- The top's first global route at 900 MHz ends 596 tracks over the derated
  capacity in the baseline and 759 in R18 (728 in attempt 5), against 59 in
  release 1.2 (R12); the detailed router ended with no violation in each. The
  overflow was not looked into.
- The documents that describe the west stage's clock (the specification and
  the bus plan) still give the lead of 135 ps asked of the tree builder.

Later change
------------

Behind the partition pins of release 1.2 the branch could not reach a 75 ps
lead, so from 053b547 it aims at 60 ps (run R20). R18's pins were placed
anew, as in R17, and its figures are those of that layout.
