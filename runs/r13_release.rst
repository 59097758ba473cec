R13: release 1.1, built and signed off from a clean checkout
=============================================================

Release 1.1 is commit 746d319. Its build started from a clean clone of that
commit in a folder of its own, with an empty build folder and the thread
count pinned at 8: ``make -j 2 signoff TOP_SIGNOFF_JOBS=8`` built both levels
from the sources to GDS, ran the partition's whole sign-off beside the top's
layout, then the top's whole sign-off and the own checks (``make checks
checks-busplan``), and ended with exit 0 after 2 h 17 min. ``make -j 2
release TOP_SIGNOFF_JOBS=8`` then ran the ``--release`` bars of both levels
side by side, each into a folder of its own, and ``make handoff`` wrote and
checked the views.

Both layouts equal those of run R12 byte for byte: the partition's DEF has
SHA-256 6a37d7f2 and the top's 5f81d68a, as in R12. The layout figures below
are therefore R12's, measured again in this build. The flow logs give the same
routing as R12's: the top's first global route ends 59 tracks over the
derated capacity and 17 before detailed routing, every edge with free tracks,
and the detailed router ends with no violation.

Sign-off
--------

Each level ran its whole sign-off once in ``make signoff`` (the partition at
4 jobs, the top at 8) and once with ``--release`` in ``make release``. The
top's levels check read the partition's run of ``make signoff``. Every recorded
figure of both whole runs equals R12's (for the partition, R11's run on the
same layout), so the record check passed at both levels, and only the
simulator's run time differs. The lock check has nothing to compare in a clone
without the specification's lock folder beside it and says so (N/A).

::

    SIGNOFF PASS ctx_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ctx_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults   (--release)
    SIGNOFF PASS amesbury_sem: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS amesbury_sem: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults   (--release)

Both ``--release`` runs passed with the project's own row of
``signoff/pending`` (the global routing overflow, which no check of the
sign-off command judges) in place, and their figures equal those of the whole
runs but for the simulator's run time. ``make -j 2 release`` took 1 h 37 min,
the top's run 97 minutes beside the partition's.

The groups of the top's whole run that took longest (seconds from its start,
at 8 jobs):

::

    PASS  slack        36 of 36 items passed, 543 s
    PASS  clocks       16 of 16 items passed, 1588 s
    PASS  ir           2 of 2 items passed, 1952 s
    PASS  routing      6 of 6 items passed, 2796 s
    PASS  mutants      2 of 2 items passed, 3571 s
    PASS  drc          3 of 3 items passed, 5172 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ctx_engine``
     - ``amesbury_sem``
   * - Setup at SS (worst of both modes)
     - +42.1 ps
     - +123.3 ps
   * - Hold at FF
     - +4.3 ps
     - +9.1 ps
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.42% / 0.41%
     - 1.14% / 1.16%
   * - Power (TT, workload; estimate)
     - 40.54 mW
     - 230.08 mW, partitions included
   * - Cells after synthesis
     - 34,744
     - 24,096 (own)
   * - Die area
     - 24,830 um2
     - 259,278 um2 (goal 259,200 to 259,350)
   * - Utilization
     - 51.4%
     - 47.0%
   * - Mutants caught, control
     - 96.7%, 80%
     - 93.3%, 90%
   * - Coverage, lines and branches
     - 99.5%, 98.4%
     - 98.7%, 98.0%
   * - DRC markers of stock classes (sampled windows)
     - 22,816 (51 of 255 windows)
     - 363,450 (541 of 2,701 windows)

Own checks
----------

After the top's whole run, ``make checks checks-busplan`` ran on the release
layouts and passed every check (``checks: all passed``, then the bus plan):

::

    scan_shift: PASS, 8 chains shift their length twice, scan_en held 8 cycles around each of its 4 changes
    scan_shift: PASS, 41 chains shift their length twice, scan_en held 8 cycles around each of its 4 changes
    xcheck: PASS, every control output known after reset and the sweeps
    latency: PASS, round trip 7 cycles (limit 11), capture bus 3 cycles
    FIGURE flat_setup_slack_ns_func_slow 0.048
    FIGURE flat_hold_slack_ns_func_fast 0.005
    FIGURE flat_budget_misses_slow 0
    FIGURE flat_budget_worst_use_pct_slow 88.2
    FIGURE flat_budget_misses_fast 0
    FIGURE flat_budget_worst_use_pct_fast 80.6
    flat: earliest input rx: -36.5 ps from the partition's mean clock arrival, worst of the placements
    ir_sum: VDD: 0.42 + 1.14 = 1.56% (at most 2.5%)
    ir_sum: VSS: 0.41 + 1.16 = 1.57% (at most 2.5%)
    FIGURE utilization_pct_ctx_engine 51.4
    FIGURE slvt_share_pct_ctx_engine 0.7
    FIGURE slvt_share_pct_amesbury_sem 1.0
    cells: whole design    114394  48078        2518          2236      22682        189908  36176  117573  614562     24           0
    FIGURE hold_buffers_all 456 3.2
    FIGURE power_total_mw_design 230.6110
    timer_check: PASS
    checks: all passed
    busplan: PASS 30 buses match the routed design

The cells line counts logic, flops, clock tree, hold buffers, repeaters and
placed cells, then taps, fill, decaps, SRAMs and partitions. The hold tables
of both levels (``make checks-hold``) and the comparison of the partition
alone and flat (``make checks-hold-levels``) give R12's figures: 456 hold
buffers in each partition (scan links 30, scan ports 7, inputs 419, of them
289 on the receive data) and 412 at the top (scan links 213, other 199, none
on the capture inputs or the partition channels). The power split is R12's:
clock 17.89, registers 35.40, logic 12.56, macros 161.62 and leakage 3.15 mW.

Hand-off
--------

``make handoff`` ran on the release build after both ``--release`` runs and
passed: 15 views of the partition and 14 of the top, each present, not empty
and of its kind. Both abstracts equal those of R12's hand-off byte for byte.

::

    handoff: ctx_engine: PASS, 15 views
    handoff: amesbury_sem.lef: 720.036 x 360.09 um; 2504 signal pins: east M4 576, north M5 172, south M5 1180, west M4 576; supply VDD on M1 M2 M8 M9, VSS on M1 M2 M8 M9; obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
    handoff: note: amesbury_sem.gds has cells without geometry: fakeram7_2048x39 fakeram_256x128 fakeram_256x64
    handoff: amesbury_sem: PASS, 14 views

The mean clock arrivals written beside the views (``.insertion``) are 247.9,
179.6 and 140.0 ps at SS, TT and FF for the partition and 574.9, 422.7 and
333.8 ps for the top (R09: 247.6, 179.4, 139.8 and 526.5, 387.7, 306.1 ps).
The top's is 48 ps later at SS. Its tree has differed since R10, where the
west capture stage got its early branch (730 clock cells against 454 in R09).
The top's north pins moved as well: the APB group,
the clocks and the resets now span 318.5 to 363.0 um (R09: 359.8 to 396.8 um).
The integration notes give both.

Test command
------------

``.ci/run`` on a clean clone of 746d319, with an empty ``HOME`` and
``CI=true``, had ended with exit 0 in 930 s (``ci: all checks passed``)
before this build. The commits after it change only the README, the documents
and the run records.

Open
----

- Global routing of the top ends 17 tracks over the derated capacity before
  detailed routing, against the target of 0. It stays listed in
  ``signoff/pending`` with its cause and three attempts (records R10 and R12).
- The stream inputs keep 3.5 ps of their window of -40 ps at SS.
- The lock check has nothing to compare in a clone without the
  specification's lock folder beside it and says so (N/A). The limits files,
  the testbench and the reference model were compared with the lock in the
  working checkout (``signoff lock`` passes there).
