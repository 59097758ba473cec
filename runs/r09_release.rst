R09: release 1.0, built and signed off from a clean checkout
=============================================================

Release 1.0 is commit 9dd8b20. Its build started from a clean clone of commit
0fa754a in a folder of its own, with an empty build folder and the thread
count pinned at 8: ``make -j 2 signoff CTX_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=10``
built both levels from the sources to GDS and ran the partition's whole
sign-off. Commits 07bd888 and 9dd8b20 followed during the build and change
only the Makefile's order of the own checks and one recorded bench figure
(below), so every layout input of the release commit is that of 0fa754a.
The rest of ``make signoff`` (the top's whole sign-off, then
``make checks checks-busplan``) and both ``--release`` runs ran at 9dd8b20 on
the same build.

Every layout is the same as R08's: the DEF files of both levels equal R08's
byte for byte, and the GDS files differ only in the dates of their library and
structure records. The layout figures below are therefore R08's, measured
again. The top's mutant figure (93.3%, against 90.0% in R08's run) and the
move count of ``reloc_fill`` differ, since the testbench changed after R08's
sign-off.

Sign-off
--------

The partition ran whole twice on the same layout, once as part of
``make signoff`` (at 0fa754a) and once with ``--release``
(``make release-ctx_engine``, in a folder of its own, beside the top's
layout); the top likewise (``make amesbury_sem-signoff`` and
``make release-amesbury_sem``, at 9dd8b20), its levels check reading the
partition's run of ``make signoff``. The two targets are those of
``make release``. The lock check has nothing to compare in
a clone without the specification's lock folder beside it, and says so (N/A).

::

    SIGNOFF PASS ctx_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ctx_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults   (--release)
    SIGNOFF PASS amesbury_sem: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS amesbury_sem: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults   (--release)

The groups of the top's ``--release`` run (times in seconds from its start,
at 7 jobs; the lock line, N/A, left out):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 84 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  rtl          6 of 6 items passed, 161 s
    PASS  placement    4 of 4 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 414 s
    PASS  parasitics   3 of 3 items passed, 437 s
    PASS  electrical   13 of 13 items passed, 439 s
    PASS  slack        36 of 36 items passed, 441 s
    PASS  corners      11 of 11 items passed, 442 s
    PASS  grid         7 of 7 items passed, 514 s
    PASS  coverage     3 of 3 items passed, 758 s
    PASS  power        4 of 4 items passed, 785 s
    PASS  bench        16 of 16 items passed, 815 s
    PASS  lvs          7 of 7 items passed, 1106 s
    PASS  macros       15 of 15 items passed, 1204 s
    PASS  clocks       16 of 16 items passed, 1561 s
    PASS  constrained  19 of 19 items passed, 1561 s
    PASS  exceptions   3 of 3 items passed, 1561 s
    PASS  sdc          23 of 23 items passed, 1563 s
    PASS  ir           2 of 2 items passed, 1626 s
    PASS  gatesim      24 of 24 items passed, 1691 s
    PASS  routing      6 of 6 items passed, 2558 s
    PASS  mutants      2 of 2 items passed, 3271 s
    PASS  drc          3 of 3 items passed, 4638 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s

The top's first whole run, at 0fa754a, ended
``SIGNOFF FAIL amesbury_sem (not signed off): 28 passed; failed: record``:

::

    FAIL  record       22 of 23 items passed, 0 s
            fail bench_reloc_fill_moves: 4, recorded as 7 (within 0.14)

The recorded move count of ``reloc_fill`` (7) came from R08's sign-off, whose
bench ran before commit 67b4c80 added a way-3 relocation to ``reloc_race``.
That run comes first in sign-off's group and leaves other entries in the
table, so ``reloc_fill`` now needs 4 moves to place its 4,096 keys, none
refused. The function checks run again at 67b4c80 had left the record check
out. ``signoff run signoff/amesbury_sem.toml --only bench --record`` wrote the
bench figures again (only that one changed), commit 9dd8b20 holds them, and the
top's whole run was repeated.

The first repeat ran beside the top's ``--release`` run, each at 7 jobs, and
was killed by the machine's out-of-memory handler 15 minutes in, while both
runs read the routed top at once (one of sign-off's processes held 18 GB of the
machine's 47 GB). The own checks that followed it failed where they read its
report (``ir_sum: FAIL missing input build/signoff/amesbury_sem/report.json``).
The ``--release`` run went on and passed. The top's whole run was then
repeated alone, at 8 jobs, followed by ``make checks checks-busplan``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ctx_engine``
     - ``amesbury_sem``
   * - Setup at SS (worst of both modes)
     - +41.1 ps
     - +135.4 ps
   * - Hold at FF
     - +12.0 ps
     - +9.7 ps
   * - Static IR drop
     - 0.42%
     - 1.03% VDD, 1.16% VSS
   * - Power (TT, workload; estimate)
     - 40.6 mW
     - 230.7 mW, partitions included
   * - Cells after synthesis
     - 34,744
     - 23,877 (own)
   * - Die area
     - 24,830 um2
     - 259,278 um2 (goal 259,200 to 259,350)
   * - Utilization
     - 53.3%
     - 47.0%
   * - Mutants caught, control
     - 96.7%, 80%
     - 93.3%, 90%
   * - Coverage, lines and branches
     - 99.5%, 98.4%
     - 98.7%, 98.0%
   * - DRC markers of stock classes (sampled windows)
     - 22,816
     - 390,574

Own checks
----------

After the top's whole run passed, ``make checks checks-busplan`` ran at
9dd8b20 on the release layouts and passed every check (``checks exit 0``):

::

    scan_shift: PASS, 8 chains shift their length twice, scan_en held 8 cycles around each of its 4 changes
    scan_shift: PASS, 41 chains shift their length twice, scan_en held 8 cycles around each of its 4 changes
    xcheck: PASS, every control output known after reset and the sweeps
    latency: PASS, round trip 7 cycles (limit 11), capture bus 3 cycles
    FIGURE flat_setup_slack_ns_func_slow 0.039
    FIGURE flat_hold_slack_ns_func_fast 0.004
    FIGURE flat_budget_misses_slow 0
    FIGURE flat_budget_worst_use_pct_slow 87.2
    FIGURE flat_budget_misses_fast 0
    FIGURE flat_budget_worst_use_pct_fast 78.9
    ir_sum: VDD: 0.42 + 1.03 = 1.46% (at most 2.5%)
    ir_sum: VSS: 0.41 + 1.16 = 1.57% (at most 2.5%)
    FIGURE utilization_pct_ctx_engine 53.3
    FIGURE slvt_share_pct_ctx_engine 1.3
    FIGURE slvt_share_pct_amesbury_sem 1.0
    cells: PASS every instance classified
    timer_check: PASS
    busplan: PASS 30 buses match the routed design

The cell counts by class are those of R08: 213,592 placed cells in the whole
design, 26,708 of them hold buffers (43,626 and 5,813 in each partition,
39,088 and 3,456 in the top). The latency lines come from the netlist
testbench on the routed netlists of both levels, without cell delays.

Hand-off
--------

``make handoff`` ran on the release build and passed: 15 views of the
partition and 14 of the top, each present, not empty and of its kind.

::

    handoff: amesbury_sem.lef: 720.036 x 360.09 um; 2504 signal pins: east M4 576, north M5 172, south M5 1180, west M4 576; supply VDD on M1 M2 M8 M9, VSS on M1 M2 M8 M9; obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
    handoff: note: amesbury_sem.gds has cells without geometry: fakeram7_2048x39 fakeram_256x128 fakeram_256x64
    handoff: ctx_engine: PASS, 15 views
    handoff: amesbury_sem: PASS, 14 views

The mean clock arrivals written beside the views (``.insertion``) are 247.6,
179.4 and 139.8 ps at SS, TT and FF for the partition and 526.5, 387.7 and
306.1 ps for the top.

Test command
------------

``.ci/run`` on a clean clone of 9dd8b20, with an empty ``HOME`` and
``CI=true``, ended with exit 0 in 775 s (``ci: all checks passed``).

Open
----

- Cells as placed: 213,592 in the whole design, 26,708 of them hold buffers,
  against about 129,000 in the requirements. The partition's own hold buffers
  (5,813 a copy) were not worked on.
- Global routing of the top ends 1,178 tracks over its derated capacity, all
  with free tracks; the detailed router finishes with no violation.
- Four older mutant survivors at the top, among them the server MAC's low word
  write in ``peer_regs``, which no test reaches.
- The known limits of the function (Amesbury-SEM specification, section Known
  limits).
