R24: the top's power grid in the partition channels
===================================================

Run R23's top passed every sign-off check but static IR drop, which read
2.0006% on VDD against the top's 1.7%. This run finds the cause in the power
grid of the channels beside the partitions, mends it in the top's grid and
lays the top out again. The partition is unchanged: its layout was built
again from the same sources, gave the same sign-off figures as R23's, and was
signed off again so that the top's run has its report.

Cause
-----

The failing point is a clock leaf buffer at (711.774, 156.87) um, in the top
row of the east channel between ``u_ctx3`` and the die edge. The router's
own drop analysis, run by hand on R23's routed top with sign-off's instance
powers and the bump feed points of the sign-off configuration, read 2.20% at
the same instance and showed the drop confined to a few rows there, while the
capture stage just north of it read 0.7%. The bumps are not the cause.

The top's M5 columns stand every 5.4 um for each rail and stop at each
partition's halo, and the channel rows end 1 um from the partition. In the
east channel the rows run from 711.07 to 720.04 um, and the only VDD column
within them is at 715.8 um, since the one at 710.4 um lies in the halo. The
rows' M1 and M2 rails are 18 nm wide, and the two clock leaf buffers that the
tree placed at 711.8 and 712.0 um drew their current along 4 um of them.
Elsewhere in the core no cell is more than 2.7 um from a column of each rail.
A sign-off run of ``power`` and ``ir`` alone on R23's top, with the
partition's power given as its 41.0 mW while the partition's own run was not
yet done, wrote the drop at every pin: the channel between ``u_ctx1`` and
``u_ctx2`` read 1.29% there, and the timer wheels up to 1.37%.

Mend
----

The top's grid script now adds an M5 column of a rail 0.5 um inside every
channel row end that lies more than 2.7 um from a column of that rail, at least
1 um from any other column, and a post-grid step ends those columns at the top
of the partition row, so that they feed only the channel rows and leave the
capture corridor's tracks alone (commit ff1a97e). Ten columns were added, eight
for VDD and two for VSS. On R23's layout with the grid drawn again, the same
analysis read 0.98% at the east channel (2.20% before) and 0.59% at the middle
one (1.38%), and the worst points moved to the timer wheels' supply pins (1.66%
in that analysis, 1.37% in sign-off's).

The top was then laid out again from the floorplan at 1,111 ps. The flow's
slack after routing was +42.5 ps of setup and +10.2 ps of hold (R23: +56.2 and
+10.4), and in the same analysis the worst cell read 0.90% and the east channel 0.66%.

.. list-table::
   :header-rows: 1

   * -
     - R23
     - R24
     - Target
   * - Top setup / hold after routing (flow, 1,111 ps)
     - +56.2 / +10.4 ps
     - +42.5 / +10.2 ps
     - >= 0
   * - Global routing overflow of the top, first route and after repair
     - 1,046 and 368 tracks
     - 759 tracks on 751 edges and 202 on 199, every edge with free tracks
     - 0, at most 17
   * - Whole design placed cells, hold buffers
     - 208,213, 2,752
     - 208,282, 2,628
     - at most 192,000 and 5,000
   * - Top clock tree cells
     - 301
     - 330
     - at most 454
   * - Request runs buffered beside the partition pin
     - 12
     - 10
     -
   * - Detailed routing violations
     - 0
     - 0
     - 0

Sign-off
--------

The partition's layout was built again at commit 9bfdbbf, before the grid
change, which touches only the top, and its whole run with ``--record`` gave the figures of R23
(setup +56.7 ps, hold +4.1 ps, 41.0 mW, 90% of mutants, control 95%)::

    SIGNOFF PASS ctx_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top ran whole with ``--record`` at commit 6403562 (the grid change and the
bus plan's new table), after the partition's run had ended::

    SIGNOFF PASS amesbury_sem: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  ir           2 of 2 items passed, 4274 s
            pass drop/VDD: 1.3673 % (at most 1.7), 9.57 mV at u_wheel2.u_slots.u_macro (448.784, 239.328)
            pass drop/VSS: 1.3097 % (at most 1.7), 9.17 mV at u_wheel1.u_slots.u_macro (271.286, 238.944)
    figures: ... cell_area_um2=5533.2 wire_length_um=9.2747e+05 power_mw=231.92 period_ns=1.205 setup_slack_ns=0.14109 hold_slack_ns=0.010164

.. list-table::
   :header-rows: 1

   * -
     - R23
     - R24
     - Limit
   * - Top static IR drop, ``VDD`` / ``VSS``
     - 2.0006% / passed
     - 1.37% / 1.31%
     - 1.7%
   * - Both levels, ``VDD`` / ``VSS``
     - not measured
     - 1.72% / 1.65%
     - 2.5%
   * - Top setup at SS / hold at FF
     - +150.2 / +9.9 ps
     - +141.1 / +10.2 ps
     - >= 0
   * - Top power at TT on the workload (estimate)
     - 231.8 mW
     - 231.9 mW
     -
   * - Top coverage, lines / branches
     - passed
     - 99.2% / 98.5%
     - 90%
   * - Top mutants caught, control
     - 90%, 90%
     - 90%, 90%
     - 85%, 70%

The worst points of both rails are now the timer wheels' supply pins, whose
power is the estimate of the requirements. The three surviving mutants of the
top are those of R23 (the APB bridge's state bit, a command word address bit
that the top never sets, and the APB request synchronizer's reset value). The
run took 114 minutes at ``-j 14``, partly beside ``.ci/run``.

Own checks
----------

At 830.08 MHz on the partition of R23 and the top of R24 (``make
GRADE=830``): flat timing +120 ps of setup at SS and +13 / +5 ps of hold at
SS / FF; port budgets used at most 82.3% at SS and 76.7% at FF (R23: 86.4%
and 77.8%); scan shift through 8 and 41 chains; the four-state check;
latencies of 7 and 3 cycles; cell classes (208,282 placed cells, 2,628 hold
buffers, 330 top clock tree cells); hold tables of both levels and of the
levels against flat timing; the bus plan, which failed on 64 figures of R23
until its table was regenerated and then matched on 30 buses;
``checks-power``, 232.5 mW for the whole design at TT on the workload, still
over release 1.1's 230.7 mW; and ``checks-figures``, which passed with the
partition's utilization (54.3%), the channels (10.04 and 8.10 um), the SLVT
shares (2.3% and 1.0%) and the drop of both levels (1.72%).
``.ci/run`` passed on a clean clone of 6403562 with an empty HOME in 66
minutes.

Not checked
-----------

The 900 MHz configurations were not run. The top's views give a mean clock
insertion of 509.5, 375.1 and 297.1 ps at SS, TT and FF (R23: 541.8, 395.0
and 310.2); its abstract was not compared with release 1.2's, since that
needs release 1.2's hand-off folder, which was not rebuilt, and its pins come
from the same pin script as R23's. The drop analysis above is a
diagnosis by hand, not a check of the project, and its figures differ from
sign-off's (2.20% against 2.0006% at the same point on R23). The timer wheels'
drop comes from the estimate of 3 mW a wheel that the requirements give, drawn
at the macro's supply pins.
