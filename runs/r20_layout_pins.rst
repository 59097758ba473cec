R20: both levels at 1,111 ps with release 1.2's pins and the top's new tree
==========================================================================

R17d met 1,111 ps at both levels, but comparing its abstracts with release
1.2's showed that the pin placer had moved the partition's pins: 483 of its
498 pins had other shapes (``clk_core`` 3.9 um west), since the pins were
placed anew inside the same regions whenever the layout changed. The chip's
floorplan and the top's own pins were made with release 1.2's places, so from
d4bc363 both levels place every signal pin from files that
``flow/common/pin_places.py`` wrote from release 1.2's routed DEFs (sha256
6a37d7f2 and 5f81d68a). The pin placer then has nothing left to place.

This run also brings the top's clock tree of run R18 (the west capture
stage on a branch of its own) and the power grid's two-row stacks of R17.
A build in the working folder (R19) was stopped in its placement when the
pins were found to have moved, and gave no figures. R20 was then built in a
checkout of d4bc363 with an empty build folder, at 8 threads:
``make THREADS=8 amesbury_sem-final``.

The tree stage stopped on its own guard the first time::

    post_cts: 6243 registers of the tree at 302.7 ps at FF, west capture stage aimed at 227.7 ps
    post_cts: 576 flops of the west capture stage on 16 leaves, fed from clknet_0_clk_core through 4 repeaters over 465.7 um, at 242.5 ps at FF
    Error: cts.tcl, 90 post_cts: the west capture stage arrives 14.8 ps after its aim at FF

Behind release 1.2's partition pins the rest of the tree came earlier than in
R18, and the branch from the root has no shorter way, so it reached a lead of
60 ps at FF where R18 had aimed at 75 ps. The aim is 60 ps from 053b547, and
the top's stages were run again from the tree on.

Pins
----

``python3 checks/handoff/lef_pins.py`` against release 1.2's abstracts
(rebuilt from c0e6613 in R16; the top's written from its routed database by
``write_abstract_lef``, as the views are)::

    lef_pins: ctx_engine: 498 pins, 167.508 x 148.23 um; reference ctx_engine: 498 pins
    lef_pins: PASS 498 pins, 550 shapes, outline and pin order equal
    lef_pins: amesbury_sem: 2506 pins, 720.036 x 360.09 um; reference amesbury_sem: 2506 pins
    lef_pins: PASS 2506 pins, 8249 shapes, outline and pin order equal

The top's abstract was written by ``make amesbury_sem-views``.

Figures
-------

From the flow's reports and ``checks/figures/cell_counts.py`` on the final
DEFs. The mean clock arrivals are those that the views write.

.. list-table::
   :header-rows: 1

   * - 
     - R17d
     - R20
     - Target
   * - Partition setup / hold after routing (flow)
     - +5.6 / +4.2 ps
     - +13.3 / +4.1 ps
     - >= 0
   * - Top setup / hold after routing (flow)
     - +68.2 / +9.7 ps
     - +58.0 / +10.0 ps
     - >= 0
   * - Partition placed cells, hold buffers
     - 38,429, 436
     - 38,348, 495
     - 
   * - Top placed cells, hold buffers
     - 36,578, 132
     - 36,699, 133
     - 
   * - Whole design placed cells, hold buffers
     - 190,294, 1,876
     - 190,091, 2,113
     - at most 192,000 and 5,000
   * - Top clock tree cells
     - 522
     - 455
     - at most 454
   * - West capture stage before the rest of the tree (FF, estimated)
     - built as skew
     - 60.2 ps
     - 
   * - Partition mean clock arrival SS / TT / FF
     - 
     - 237.9 / 171.9 / 133.8 ps
     - 
   * - Top mean clock arrival SS / TT / FF
     - 
     - 487.2 / 358.0 / 282.6 ps
     - SS no later than 526.5 ps
   * - Global routing overflow
     - 57 tracks
     - 469 tracks on 469 edges, all with free tracks
     - 0, at most 17
   * - Detailed routing violations
     - 0
     - 0
     - 0

The overflow lies almost all on M4 and M6 in the capture corridor, on the
capture bus's lanes, all along the corridor. A run of the top alone from its
floorplan to global route at 4 threads with R20's partition and pins and the
tree of 95e7881 ended with 228 tracks, against 27 in R17's attempt with the
same grid and the pins placed anew. The pins of release 1.2 therefore account
for most of the rise, and the branch for the rest; release 1.2 itself routed
these pins with 17 tracks. The overflow stays open in ``signoff/pending``.

Own checks
----------

On R20's routed layouts, in its checkout (``make -k checks-scan
checks-xcheck checks-latency checks-cells checks-timer checks-bench``)::

    scan_shift: PASS, 8 chains shift their length twice, scan_en held 8 cycles around each of its 4 changes
    scan_shift: PASS, 41 chains shift their length twice, scan_en held 8 cycles around each of its 4 changes
    xcheck: PASS, every control output known after reset and the sweeps
    latency: PASS, round trip 7 cycles (limit 11), capture bus 3 cycles
    cells: PASS every instance classified
    timer_check: PASS

Test command
------------

``.ci/run`` on a clean clone of 053b547, with an empty ``HOME`` and
``CI=true``, ended with ``ci: all checks passed`` in 37 min 59 s, while
three sign-off runs of R20 and the top's views ran beside it on the same
cores. It was not timed alone.

Sign-off
--------

Whole runs of ``ctx_engine``, ``ctx_engine_900`` (``make -j 2
ctx_engine-signoff ctx_engine_900-signoff CTX_SIGNOFF_JOBS=3``) and
``amesbury_sem_900`` (``make amesbury_sem_900-signoff``) were started on
R20's layouts in its checkout. The worst slacks that their timing checks
read, from each run's ``timing/func/CORNER/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
   * - ``ctx_engine`` (1,205 ps)
     - +65.3 ps (``scan_out[7]``)
     - +4.2 ps (a scan link in the context window)
   * - ``ctx_engine_900`` (1,111 ps)
     - +42.3 ps (``scan_out[7]``)
     - +4.2 ps (the same)
   * - ``amesbury_sem_900`` (1,111 ps)
     - +61.1 ps (a timer wheel's slot address)
     - +9.6 ps (a timer wheel's slot data)

The ``amesbury_sem`` configuration (830.08 MHz) was not run on R20.

At 12:50, when this record was written, no check of the three runs had
failed. Passed so far in each partition run (``ctx_engine`` and
``ctx_engine_900``): lock, design, bench, coverage, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, lvs, power, ir, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, and drc
in one of the two (antenna, frozen and rebuilt are N/A). Still running or not
reached: gatesim, mutants, drc of the other run, goals, levels, faults and
record. In ``amesbury_sem_900``: lock, size, structure, design, equiv,
placement, rtl, crossings, grid, parasitics, electrical, slack, corners, lvs,
bench, coverage, macros, exceptions, clocks, constrained, sdc, gatesim and
routing passed; mutants, power, ir, drc, levels, goals, faults and record had
not ended. None of the runs has a verdict, so R20 is not signed off.
