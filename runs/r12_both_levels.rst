R12: both levels with the new hold repair, the top's capture clock and corridor
=================================================================================

Run R12 builds both levels in one build folder at 8 threads from the layout
inputs of commit 28851bf: the partition of R11 (its DEF equal byte for byte)
and the top with the capture clock, corridor lanes and repeater spans of R10,
the scan order and delay cells of R11, and the partition's new views. A first
build of the top at 6370e72 kept R10's BUFx12f chains; the power split showed
them to cost 1.5 mW, and the build at 28851bf, with BUFx4 chains, is the one
signed off. Each level ran its whole sign-off with ``--record``, and the own
checks ran on the routed layouts.

The top's scan chains
---------------------

The top's post-tree step orders its own chains (bits 32 to 40) against the
tree as the partition does. Ordered whole, as in the partition, a chain joined
flops across the die, and the functional mode, which times the scan links too,
then found a link from the east capture stage to the west one: the top's
setup at SS fell from +141 ps to +30 ps. Ordering by 60 um tiles kept the
links short, but moved the chains' ends away from their ports (+7 ps at
``scan_out[33]``). The top now orders each chain in segments of 48 flops along
its stitched order, which keeps its path and ends: links to a later leaf fell
from 19 to 53 a chain to 8 to 16 (each segment's first link may still climb),
and the top's scan hold buffers from 479 (R09) to 173.

Hold buffers and cells
----------------------

``make checks-hold`` and ``make checks-cells`` on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Hold buffers (FF)
     - R09
     - R12
   * - partition, each copy
     - 5,813
     - 456
   * - top: capture inputs
     - 2,808
     - 0
   * - top: scan links
     - 479
     - 213
   * - top: other (mostly the timer wheels' SRAM inputs)
     - 169
     - 199
   * - whole design
     - 26,708
     - 2,236

.. list-table::
   :header-rows: 1

   * - Placed cells
     - R09
     - R12
   * - partition, each copy
     - 43,626
     - 38,196
   * - top
     - 39,088
     - 37,124
   * - whole design
     - 213,592
     - 189,908

The top's clock tree has 730 cells against 454 in R09: the tree builder, asked
for the west stage's lead, also builds the rest of the tree differently from
run to run (560 cells in the first R12 build). The top's worst setup path at
SS after routing (+117 ps) runs into a timer wheel's SRAM through a delay
cell, which the SRAM's hold at SS asks for. In the first R12 build, with
HB4xp67 barred at the top, the top placed 495 hold buffers and kept +75 ps
instead of +44 ps; that variant was not taken.

Capture repeaters and power
---------------------------

``make checks-power`` splits the power at TT on the workload's activity, which
sign-off's gate-level run of each routed netlist records. A partition counts
at the top with its own run's power. Per group of the top (same activity and
extraction), the first R12 build with R10's BUFx12f chains drew 10.97 mW in
the capture repeaters against 9.47 mW in R09, and 3.69 mW in the clock tree
against 3.06 mW, while the hold buffers went from 1.00 mW to almost nothing.
The BUFx12f has four times a BUFx4's input capacitance, and the bus's power is
mostly its wires' switching, which the repeaters do not change; BUFx4 chains
on 120 um spans (bus plan, Repeater pitch) cut the top's logic power to
10.75 mW.

.. list-table::
   :header-rows: 1

   * - TT, mW (``make checks-power``)
     - Clock
     - Registers
     - Logic
     - Macros
     - Leakage
     - Total
   * - partition, R09
     - 3.49
     - 7.26
     - 0.49
     - 28.93
     - 0.53
     - 40.70
   * - partition, R12
     - 3.49
     - 7.26
     - 0.45
     - 28.93
     - 0.53
     - 40.66
   * - top's own logic, R09
     - 3.09
     - 6.28
     - 12.09
     - 45.88
     - 1.04
     - 68.39
   * - top's own logic, R12
     - 3.92
     - 6.34
     - 10.75
     - 45.90
     - 1.04
     - 67.95
   * - whole design, R09
     - 17.04
     - 35.33
     - 14.05
     - 161.61
     - 3.17
     - 231.20
   * - whole design, R12
     - 17.89
     - 35.40
     - 12.56
     - 161.62
     - 3.15
     - 230.61

Registers behind clock gates: 29.9% in the partition, 26.1% at the top, 29.4%
in the whole design, the same as in R09 (the RTL is unchanged). Cells by
threshold in R12: the partition 730 LVT, 37,195 RVT and 271 SLVT; the top
1,352, 35,394 and 378 (R09: 821, 42,258, 547 and 1,517, 37,164, 407). The
check reads 0.5 mW more than sign-off's estimate on the same layouts
(231.20 against 230.7 mW in R09), since it times the partition on its views'
wires.

Cell leakage at TT is 51 uW for the whole design (78 uW in R09). On the
release 1.0 layouts, the swap of data cells to RVT where setup at SS keeps
50 ps (``make vt-swap``) saved 36 uW, 0.02% of the total, so it is not part
of the flow. The
memories' leakage (3.1 mW) is Liberty's, and 161.6 mW of the total are the
macros' estimates.

Global routing
--------------

The first global route of the top ends 59 tracks over the derated capacity,
and 17 before detailed routing (R09: 1,178 and 428; R10: 74 and 42; the first
R12 build: 73 and 40), every edge with free tracks. The detailed router ends
with no violation. Sixteen of the 17 edges lie in the middle of the die
between x = 312 and 421 um: along the lookup ways' lower edges at
y = 193.8 um, where an edge has one or two tracks, and in the corridor's top
rows beside the middle capture stage, where its lanes meet the request buses
on their way under the ways to the arbiter. Leaving the corridor's top 6 um
instead of 4 um to the request buses, by lowering the stage fences and lanes,
gave 53 tracks in the first R12 build and was taken back. With the attempts
of R10 (stacked vias over three rows, the request band's nets on M2), three
attempts have missed the target of 0, and the overflow stays listed in
``signoff/pending``.

Sign-off
--------

The partition's layout is that of R11 (its DEF equal byte for byte), so its
whole run of R11 stands: ``SIGNOFF PASS ctx_engine: 27 passed``. The top ran
whole with ``--record`` at 8 jobs on the layout of 28851bf (73 minutes):

::

    PASS  slack        36 of 36 items passed, 416 s
    PASS  clocks       16 of 16 items passed, 1310 s
    PASS  power        4 of 4 items passed, 694 s
    PASS  ir           2 of 2 items passed, 1663 s
    PASS  routing      6 of 6 items passed, 2477 s
    PASS  mutants      2 of 2 items passed, 3166 s
    PASS  drc          3 of 3 items passed, 4388 s
    figures: ... synth_cells=24096 ... power_mw=230.08 period_ns=1.205 setup_slack_ns=0.12334 hold_slack_ns=0.009078 ...
    SIGNOFF PASS amesbury_sem: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst setup at SS is +123.3 ps (R09: +135.4 ps), its worst hold at
FF +9.1 ps on a capture input (R09: +9.7 ps), and its drop 1.14% on VDD and
1.16% on VSS. The power estimate of the whole design is 230.08 mW (R09:
230.7 mW). Coverage and mutants are those of R09, since neither the RTL nor
the testbench changed (top 98.7% and 98.0%, 93.3% with 90% on control).
The first R12 build, at 6370e72, had also passed every group but ``drc``,
which it had not finished when it was stopped for the BUFx4 chains; its setup
was +44.3 ps and its hold +8.4 ps.

Own checks
----------

``make checks checks-busplan`` on the routed layouts, after both sign-off runs:

::

    checks-scan: PASS
    checks-xcheck: PASS
    latency: PASS, round trip 7 cycles (limit 11), capture bus 3 cycles
    FIGURE flat_setup_slack_ns_func_slow 0.048
    FIGURE flat_hold_slack_ns_func_fast 0.005
    FIGURE flat_budget_worst_use_pct_slow 88.2
    FIGURE flat_budget_worst_use_pct_fast 80.6
    ir_sum: VDD: 0.42 + 1.14 = 1.56% (at most 2.5%)
    ir_sum: VSS: 0.41 + 1.16 = 1.57% (at most 2.5%)
    FIGURE placed_cells_whole 189908
    FIGURE power_total_mw_design 230.6110
    checks: all passed
    busplan: PASS 30 buses match the routed design

Flat timing gives +48 ps of setup at SS and +5 ps of hold at FF (R09: +39
and +4 ps). In all four placements the stream inputs arrive at the earliest
36.5 ps before the partition's mean at SS and 20.6 ps at FF, inside their
window of -40 ps by 3.5 and 19.4 ps. In this series ``make -j 2 checks-flat
checks-budgets`` ran side by side and exited 0, which the stamps' shared
temporary files had not allowed.

Not run or open
---------------

- Global routing of the top ends 17 tracks over the derated capacity
  (target 0), listed in ``signoff/pending``.
- The stream inputs keep 3.5 ps of their window at SS.
- The release run of these layouts from a clean checkout, with
  ``make release``, was not made in this run.
- The partition's scan ports are its worst setup paths at SS (+42.1 ps,
  ``scan_in[3]`` through one HB4xp67), and the top's are into a timer
  wheel's SRAM through a delay cell (+117 ps at the flow's extraction).
- ``make handoff`` passes on these layouts; the integration notes still give
  the figures of release 1.0.
