Runs
====

One row for each layout run that decided something. Slacks are in ns, setup at
the slow corner and hold at the corner named (slow where none is), with ideal
clocks before the clock tree. Overflow is that of
global routing, DRC the router's violation count, and area the placed standard
cells plus macros over the core. Placed cells are the routed level's standard
cells without taps, fill and decaps (logic, flops, clock tree, hold buffers and
repeaters), as ``make checks-cells`` counts them in the final DEF, and hold
buffers are those that hold repair inserted. Each run has a record beside this
file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2, utilization)
     - Placed cells
     - Hold buffers
   * - R01
     - ``ctx_engine``
     - d83ed74
     - detailed placement
     - +0.121
     - 0
     - +0.021
     - 0 (trial)
     - not routed
     - 12,225 (50.6%)
     - not measured
     - not measured
   * - R02
     - ``amesbury_sem``
     - d83ed74
     - detailed placement
     - +0.052
     - 0
     - +0.060
     - not run
     - not routed
     - 120,514 (46.5%)
     - not measured
     - not measured
   * - R03
     - ``ctx_engine``
     - cce690f
     - sign-off (OPEN)
     - +0.086
     - 0
     - +0.012 (FF)
     - 3 tracks
     - 0
     - 12,666 (52.9%)
     - not measured
     - not measured
   * - R04
     - ``amesbury_sem``
     - 64d9fc7
     - sign-off (stopped)
     - +0.093
     - 0
     - +0.008 (FF)
     - 51 tracks
     - 0
     - 47%
     - not measured
     - not measured
   * - R05
     - ``amesbury_sem``
     - 78f585a
     - sign-off ir, routing
     - +0.118
     - 0
     - +0.012 (FF)
     - not read
     - 0
     - 47%
     - not measured
     - not measured
   * - R06
     - ``ctx_engine``
     - 2968658
     - sign-off (PASS)
     - +0.024
     - 0
     - +0.009 (FF)
     - 1 track
     - 0
     - 12,830 (53.1%)
     - 44,100
     - 5,926
   * - R06
     - ``amesbury_sem``
     - 0b0bfa2
     - sign-off (PASS)
     - +0.119
     - 0
     - +0.007 (FF)
     - 49 tracks
     - 0
     - 121,768 (47%)
     - 44,062 (220,462 with the partitions)
     - 8,452
   * - R07 (hold)
     - ``amesbury_sem``
     - ae0d954
     - sign-off slack, electrical, power
     - +0.103
     - 0
     - +0.005 (FF)
     - 27 tracks
     - 0
     - 121,228 (47%)
     - not measured
     - 2,749
   * - R07 (corridor)
     - ``amesbury_sem``
     - 2c02dc1
     - sign-off slack, electrical, power
     - +0.134
     - 0
     - +0.010 (FF)
     - 460 tracks
     - 0
     - 121,579 (47%)
     - not measured
     - not measured
   * - R08
     - ``ctx_engine``
     - 4be62c2
     - sign-off (PASS)
     - +0.041
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 12,876 (53.3%)
     - 43,626
     - 5,813
   * - R08
     - ``amesbury_sem``
     - 4be62c2
     - sign-off (PASS)
     - +0.135
     - 0
     - +0.010 (FF)
     - 1,178 tracks
     - 0
     - 121,856 (47%)
     - 39,088 (213,592 with the partitions)
     - 3,456
   * - R09
     - ``ctx_engine``
     - 9dd8b20
     - release (PASS, ``--release`` PASS)
     - +0.041
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 12,876 (53.3%)
     - 43,626
     - 5,813
   * - R09
     - ``amesbury_sem``
     - 9dd8b20
     - release (PASS, ``--release`` PASS)
     - +0.135
     - 0
     - +0.010 (FF)
     - 1,178 tracks
     - 0
     - 121,856 (47%)
     - 39,088 (213,592 with the partitions)
     - 3,456
   * - R10
     - ``amesbury_sem``
     - 66259a8
     - final, sign-off ``slack`` and ``electrical`` PASS
     - +0.137
     - 0
     - +0.010 (FF)
     - 74 tracks
     - 0
     - 122,074 (47%)
     - 35,845 (210,349 with the partitions)
     - 653
   * - R11
     - ``ctx_engine``
     - e99d351
     - sign-off (PASS)
     - +0.042
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - 12,409 (51.4%)
     - 38,196
     - 456
   * - R12
     - ``ctx_engine``
     - 28851bf
     - layout and sign-off run of R11 (PASS)
     - +0.042
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - 12,409 (51.4%)
     - 38,196
     - 456
   * - R12
     - ``amesbury_sem``
     - 28851bf
     - sign-off (PASS)
     - +0.123
     - 0
     - +0.009 (FF)
     - 17 tracks (pending)
     - 0
     - 121,702 (47%)
     - 37,124 (189,908 with the partitions)
     - 412 (2,236 with the partitions)
   * - R13
     - ``ctx_engine``
     - 746d319
     - release (PASS, ``--release`` PASS)
     - +0.042
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - 12,409 (51.4%)
     - 38,196
     - 456
   * - R13
     - ``amesbury_sem``
     - 746d319
     - release (PASS, ``--release`` PASS)
     - +0.123
     - 0
     - +0.009 (FF)
     - 17 tracks (pending)
     - 0
     - 121,702 (47%)
     - 37,124 (189,908 with the partitions)
     - 412 (2,236 with the partitions)
   * - R14
     - ``amesbury_sem_eco``
     - 1ff2d13
     - functional ECO of R13's routed top, whole sign-off (PASS)
     - +0.091
     - 0
     - +0.008 (FF)
     - 17 tracks (pending; the ECO added none)
     - 0
     - 121,702 (47%)
     - 37,117 (189,901 with the partitions)
     - 410 (2,234 with the partitions)
   * - R15
     - ``ctx_engine``
     - 22e3666
     - release 1.2 (PASS, ``--release`` PASS)
     - +0.042
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - 12,409 (51.4%)
     - 38,196
     - 456
   * - R15
     - ``amesbury_sem_eco``
     - 22e3666
     - release 1.2 (PASS, ``--release`` PASS)
     - +0.091
     - 0
     - +0.008 (FF)
     - 17 tracks (pending; the ECO added none)
     - 0
     - 121,702 (47%)
     - 37,117 (189,901 with the partitions)
     - 410 (2,234 with the partitions)
   * - R16
     - ``ctx_engine``
     - c0e6613
     - release 1.2's layout timed at 1,111 ps (measurement, no layout run)
     - -0.046
     - -0.210
     - +0.005 (FF)
     - 0
     - 0
     - 12,409 (51.4%)
     - 38,196
     - 456
   * - R16
     - ``amesbury_sem_eco``
     - c0e6613
     - release 1.2's layout timed at 1,111 ps (measurement, no layout run)
     - -0.003
     - -0.003
     - +0.007 (FF)
     - 17 tracks (pending)
     - 0
     - 121,702 (47%)
     - 37,117 (189,901 with the partitions)
     - 410 (2,234 with the partitions)
   * - R17c
     - ``ctx_engine``
     - daedc96
     - final, timed at 1,111 ps (sign-off ``--only slack,clocks``)
     - +0.030
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - not measured
     - 38,511
     - 637
   * - R17c
     - ``amesbury_sem``
     - daedc96
     - final, timed at 1,111 ps (sign-off ``--only slack,clocks``)
     - +0.128
     - 0
     - +0.010 (FF)
     - 1,013 tracks
     - 0
     - not measured
     - 39,024 (193,068 with the partitions, over the ceiling)
     - 445 (2,993 with the partitions)
   * - R17d
     - ``ctx_engine``
     - 95e7881
     - final, timed at 1,111 ps (sign-off ``--only slack``)
     - +0.015
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - 12,396 (51%)
     - 38,429
     - 436
   * - R17d
     - ``amesbury_sem``
     - 95e7881
     - final, timed at 1,111 ps (sign-off ``--only slack``)
     - +0.080
     - 0
     - +0.010 (FF)
     - 57 tracks
     - 0
     - 121,631 (47%)
     - 36,578 (190,294 with the partitions)
     - 132 (1,876 with the partitions)
   * - R18
     - ``amesbury_sem``
     - 98ffc56
     - final, timed at 1,111 ps (sign-off ``--only clocks,slack``), on R17c's partition
     - +0.124
     - 0
     - +0.010 (FF)
     - not recorded (first route 759 tracks)
     - 0
     - not measured
     - not measured
     - 125
   * - R20
     - ``ctx_engine``
     - d4bc363
     - final, flow's figures after routing at 1,111 ps
     - +0.013
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - not measured
     - 38,348
     - 495
   * - R20
     - ``amesbury_sem``
     - 053b547
     - final, flow's figures after routing at 1,111 ps
     - +0.058
     - 0
     - +0.010 (FF)
     - 469 tracks (pending)
     - 0
     - 121,423 (47%) after the tree
     - 36,699 (190,091 with the partitions)
     - 133 (2,113 with the partitions)
   * - R21
     - ``ctx_engine``
     - 49ea01f
     - final, sign-off at 830.08 MHz (``SIGNOFF PASS``)
     - +0.058
     - 0
     - +0.005 (FF)
     - 0
     - 0
     - 12,572 (52.1%)
     - 40,636
     - 432
   * - R21
     - ``amesbury_sem``
     - 089c6f0
     - final, sign-off at 830.08 MHz (``SIGNOFF PASS``)
     - +0.180
     - 0
     - +0.010 (FF)
     - 567 tracks (pending)
     - 0
     - 121,806 (47.0%)
     - 37,677 (200,221 with the partitions)
     - 78 (1,806 with the partitions)
   * - R22
     - ``ctx_engine``
     - 4b27cd5
     - final, sign-off at 830.08 MHz (``SIGNOFF PASS``), not kept
     - +0.035
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - 15,250 (63.1%)
     - 52,950
     - not counted
   * - R22
     - ``amesbury_sem``
     - 96ee7a4
     - final, sign-off at 830.08 MHz (``SIGNOFF PASS``), not kept
     - +0.124
     - 0
     - +0.010 (FF)
     - 894 tracks (pending)
     - 0
     - 121,201 (47.0%)
     - 38,202 (250,002 with the partitions)
     - (2,961 with the partitions)
   * - R23
     - ``ctx_engine``
     - 618a938
     - final, sign-off at 830.08 MHz (``SIGNOFF PASS``)
     - +0.057
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - 13,118 (54.3%)
     - 42,404
     - 599
   * - R23
     - ``amesbury_sem``
     - 618a938
     - final, sign-off at 830.08 MHz (``SIGNOFF FAIL`` on ir (2.0% VDD), open)
     - +0.150
     - 0
     - +0.010 (FF)
     - 1,046 tracks (pending)
     - 0
     - 121,862 (47.0%)
     - 38,597 (208,213 with the partitions)
     - 356 (2,752 with the partitions)
   * - R24
     - ``amesbury_sem``
     - ff1a97e
     - final, sign-off at 830.08 MHz (``SIGNOFF PASS``)
     - +0.141
     - 0
     - +0.010 (FF)
     - 759 tracks (pending)
     - 0
     - 121,855 (47.0%)
     - 38,666 (208,282 with the partitions)
     - 232 (2,628 with the partitions)

Records
-------

.. toctree::

   r01_partition_placement
   r02_top_placement
   r03_partition_signoff
   r04_top_signoff
   r05_top_grid
   r06_budgets_and_signoff
   r07_top_hold
   r07_corridor
   r08_closure_signoff
   r09_release
   r10_capture_clock_corridor
   r11_partition_hold
   r12_both_levels
   r13_release
   r14_eco
   r15_release
   r16_measure_900
   r17_layout_900
   r18_clock_branch
   r20_layout_pins
   r21_repairs
   r22_mends
   r23_command_turn
   r24_channel_grid
