R04: top routed, whole sign-off run and own checks
===================================================

The top ``amesbury_sem`` went from placement through the clock tree, routing,
fill and a GDS merged with the partition's (``make amesbury_sem-gds``, 8
threads, about 2.5 minutes), on the partition's final views of R03. The whole
sign-off run (``make amesbury_sem-signoff``) was stopped after about 70
minutes, with ``drc``, ``levels``, ``goals``, ``record`` and ``faults`` not
finished, so that CI could run; its other checks had reported.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
   * - placement, ideal clock
     - +37 ps
     - not timed
     - not timed
   * - after the tree and repair
     - +77 ps
     - +10.1 ps
     - +10.1 ps
   * - final, extracted
     - +92.8 ps
     - +27.7 ps
     - +7.6 ps

Global routing left 51 tracks of overflow on 51 edges, all beside free tracks,
and detailed routing ended with no violation. Utilization is 47%, most of the
top band being the lookup SRAMs' height. Lines of the sign-off log::

    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.06 % (at most 1.7), 21.4 mV at u_ctx0 (93.786, 80.277)
            fail drop/VSS: 3.2009 % (at most 1.7), 22.4 mV at u_ctx1 (271.242, 79.893)
    FAIL  gatesim      18 of 20 items passed
    ERROR mutants      0 of 1 items passed

The ``gatesim`` and ``mutants`` failures came from a bench that was being
edited while the run read it (``registers`` failed with no mutant on). Repeated
with the finished bench, all 20 gate-level runs of the top passed
(``--only gatesim``: synthesized and final netlists, three random starts and
all ones), and CI's mutant check at the top passed.

The IR drop is the top's grid into the partitions: M7 straps of 0.544 um every
10.8 um over the partitions and M8/M9 straps of 1.6 um, with each partition at
its own run's 40.5 mW. Denser M7 straps over the partitions and wider M8/M9
straps are the next change; it has not been made.

The stations of each port are fenced in a 90 x 24 um box above the partition's
channel pins, in a band above the capture corridor, because the placer had
pulled station 0 about 200 um towards the middle, into the corridor. The
capture stages' fences were widened from 16 to 32 um to leave room for hold
buffers. The lookup ways' clock pins stay on the tree: with the ways upright
their pins lie about 150 um from any register, and hung on the register tree
after it they were clocked 166 to 190 ps late.

The project's own checks (``make checks checks-busplan``) on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``checks-scan``
     - pass
     - 8 partition chains of 1,280 flops, 41 top chains
   * - ``checks-xcheck``
     - pass
     - no control output unknown after reset; 36 scan outputs show unreset data
       registers and are reported only
   * - ``checks-latency``
     - pass
     - lookup round trip 7 cycles on all four partitions, capture bus 3
   * - ``checks-flat``
     - pass
     - func: setup +72 ps (SS), hold +6 ps (FF); shift: setup +877 ps
   * - ``checks-budgets``
     - fail
     - 999 port misses at SS, worst 118.6% of a budget; 491 at FF
   * - ``checks-figures``
     - fail
     - partition utilization 52.9%, SLVT 1.3% and 1.0%, channels 10.04 um,
       strip 8.10 um; the IR sum has no top report (0.35% + 3.06% from the runs
       above, over 2.5%)
   * - ``checks-busplan``
     - pass
     - 30 buses match ``doc/bus_plan.rst``

The budget misses are the stream inputs arriving 587 to 618 ps against 560,
``cmd_valid`` at 643 ps and ``rsp_ready`` at 684 ps against 600. The top's
paths from the pins to the partitions take longer than the budgets allow, so
either the top's buffering or the budgets must change; neither has been done.
