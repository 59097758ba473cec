R07: capture corridor and request runs on their planned layers
==============================================================

The top was built again from its floorplan (``make amesbury_sem-gds``, 5
threads) on the partition of R06, with the repeater chains and layer ranges of
commit 2c02dc1 (the router's per-net layer command is in 056cbfe). A second
build from the same inputs wrote the same layout.

Cause
-----

In R06 the capture bus carried 17,032 repeaters. Timing-driven global
placement had put three buffers of BUFx3 to BUFx5 on each 340 um hop between
stages, and the repair after global routing doubled that to 8.5 a bit, mostly
BUFx2. The router had laid 40% of those hops on M2, whose 46 ohm/um is more
than twice M4's, because the corridor's rows also held the logic of the timer
wheels, the bridge and the lookup table (about 3,300 cells between the stage
fences, against about 330 in R07), whose own wires filled M4 and M6 there. The repairs then bought the
slew back with buffers. The input hop's 8.2 buffers a bit are hold buffers:
the west stage is clocked about 40 ps after the registers' mean, which the
ports' minimum delay counts from, and the repair after the tree and after
global routing padded it to 55 ps of hold slack at FF.

The request runs from the partitions' pins to the stations had no layer range,
so 2,394 um of them went on M3 against 2,794 um on M7, and ports 2 and 3
carried 121 buffers on runs of under 100 um.

Fix
---

``flow/amesbury_sem/corridor.tcl`` runs after global placement. It takes
placement's buffers off the 1,152 bit hops between stages and gives each a
BUFx4 beside the launching register, inside its stage's fence, and two more at
one and two thirds of the hop. The pitch of 113 um is derived in the bus plan
(section Capture corridor): a first build at 170 um put 23 chain inputs over
the 320 ps slew limit on the global routes, where the wires ran 1.27 times
their straight length. The chains are kept from repair and held to M4-M6. The
request runs lose their buffers and keep to M4-M7 without repair. The long nets
of the stations and of the capture ports keep to M4-M7 with their repair. A
soft blockage in the floorplan keeps other logic out of the corridor between
the fences during global placement; without it the first global routes
overflowed by 715 tracks and setup fell to +86.7 ps.

Holding the arbiter's long nets to M4-M7 as well brought the request channels'
M3 share to that of M7 (5.5% and 5.4%), but setup fell to +26.2 ps on the
capture inputs, so that was left out.

Results
-------

Figures of the bus plan measurement (``make checks-busplan``, flat timing of
both levels), the sign-off command (``--only slack,electrical,power``) and the
flow's reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - Capture repeaters, all hops
     - 17,032
     - 10,378
   * - Capture repeaters, input / stage 0 to 1 / stage 1 to 2 / output
     - 4,705 / 4,950 / 4,816 / 2,561
     - 3,684 / 2,308 / 2,347 / 2,039
   * - Capture wire (um), M2 / M3 / M4 / M5 / M6 / M7
     - 450,400: 38.5 / 4.1 / 34.9 / 2.2 / 19.6 / 0.7%
     - 466,700: 1.5 / 2.4 / 47.1 / 6.7 / 41.3 / 1.1%
   * - Capture setup (SS) / hold (FF), flat
     - +103.6 / +21.3 ps
     - +122.7 / +27.2 ps
   * - Hops between stages, setup (SS) / hold (FF)
     - +260.6, +235.3 / +119.9, +120.9 ps
     - +446.0, +413.5 / +144.2, +114.3 ps
   * - Request repeaters, four channels
     - 1,966
     - 1,953
   * - Request wire (um), M2 / M3 / M4 / M5 / M6 / M7
     - 103,500: 17.1 / 9.4 / 28.6 / 13.8 / 27.6 / 3.5%
     - 89,400: 17.6 / 7.7 / 28.8 / 16.4 / 24.8 / 4.6%
   * - Request runs to the stations: repeaters, M3 / M5 / M7 (um)
     - 128, 2,394 / 11,921 / 2,794
     - 4, 36 / 12,777 / 4,374
   * - Request setup (SS) / hold (FF), flat
     - +174.3 / +20.0 ps
     - +143.3 / +19.3 ps
   * - Top setup (SS) / hold (FF), sign-off
     - +118.6 / +7.0 ps
     - +133.9 / +10.1 ps
   * - Top power at TT, workload; of it combinational / clock
     - 230.8; 13.2 / 2.8 mW
     - 230.5; 12.5 / 3.1 mW
   * - Global route overflow; router violations
     - 49 tracks; 0
     - 460 tracks; 0
   * - Placed cell and macro area
     - 121,768 um2 (47%)
     - 121,579 um2 (47%)

The four request repeaters of R07 are inverters of the stations that drive
each port's ready. The hop figures between stages are those of the top's own
extracted timing. Global routing reported 455 gcell edges over their adjusted
capacity by 460 tracks in all, each with free tracks left, and the detailed
router ended with no violation. Lines from the corridor script and the sign-off
reports::

    corridor: 3456 repeaters of BUFx4_ASAP7_75t_R on 1152 bit hops, longest span 129.7 um, 3456 nets on M4-M6
    corridor: 456 request runs from the partitions' pins, 3 buffers from placement taken out, longest 95.0 um, on M4-M7
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    slew/func/SS 0 pins over; worst u_capture.u_stage1._0698_/A 0.2355 ns (at most 0.32)

The worst slew of the top is now the end of a chain, 236 ps at SS against the
limit of 320 ps. The own checks ``checks-busplan`` (after the new table),
``checks-flat`` (+63 ps setup, +9 ps hold), ``checks-budgets``,
``checks-latency`` (capture bus 3 cycles), ``checks-scan`` and
``checks-xcheck`` pass on this layout.

Open and unchecked
------------------

- Global routing ends 460 tracks over its derated capacity on 455 edges, on
  the chains at the stage fences and beside the grid's via stacks, all with
  free tracks (R06: 49). The detailed router routed it without a violation.
- The input hop still carries 3,684 buffers, almost all for hold against the
  west stage's late clock; that belongs to the hold repair, not to the chains.
- The request channels as a whole still have more wire on M3 than on M7, on
  the arbiter's ingress logic and on short station nets.
- Only the slack, electrical and power checks of sign-off ran. DRC, IR drop,
  clocks, routing, gate-level simulation and the rest, the equivalence of the
  new netlist and the top's timing views were not run again.
- R06 was built at 8 threads and R07 at 5, and no build of R06's inputs at 5
  threads was made, so small changes away from the bus (the clock power, the
  partitions' delay buffers after routing) are not all due to the chains.
