R15: release 1.2, built and signed off from a clean checkout
=============================================================

Release 1.2 is commit 22e3666. Its build started from a clean clone of that
commit in a folder of its own, with an empty build folder and the thread
count pinned at 8. ``make -j 2 signoff TOP_SIGNOFF_JOBS=8`` built the
partition and the released top from the sources to GDS, made the ECO on the
released top's routed database (``make amesbury_sem-eco``), proved the ECO'd
netlist equal to the patched RTL, ran the partition's whole sign-off beside
the top's layout, then the ECO'd top's whole sign-off and the own checks on
the ECO'd layouts (``make checks checks-busplan``), and ended with exit 0
after 2 h 44 min. ``make -j 2 release TOP_SIGNOFF_JOBS=8`` then ran the
``--release`` bars of the partition and the ECO'd top side by side, each into
a folder of its own, and ``make handoff`` wrote and checked the views.

The layouts equal those of the runs before byte for byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF SHA-256
     - Equal to
   * - Partition ``ctx_engine``
     - 6a37d7f2acf92147c28b0df9856c27debcc3f1a9fbdd8a5887646e53c08c785c
     - R13 (release 1.1)
   * - Released top ``amesbury_sem``
     - 5f81d68a0a775526dc0c5147cb75264b9dc05d751e70ee89e65f9b7a7d5cd315
     - R13 (release 1.1)
   * - ECO'd top ``amesbury_sem_eco``
     - 3cedd2c64cc2689d6644956abaaa71e85b2917d3713f348d7853944863823267
     - R14

The ECO stage found the same ten registers (``u_lookup.result_data[23:14]``)
by the equivalence check and the simulation of 25,600 patterns, and wrote the
same patch of 37 gates on 73 reused nets with 44 routed cells removed. The
layout figures below are therefore those of R13 and R14, measured again in
this build.

Sign-off
--------

Each level ran its whole sign-off once in ``make signoff`` (the partition at
4 jobs, the ECO'd top at 8) and once with ``--release`` in ``make release``.
The top's levels check read the partition's run of ``make signoff``. The lock
check has nothing to compare in a clone without the specification's lock
folder beside it and says so (N/A).

::

    SIGNOFF PASS ctx_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ctx_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults   (--release)
    SIGNOFF PASS amesbury_sem_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS amesbury_sem_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults   (--release)

The record check passed at both levels (16 items in the partition's run, 25
in the ECO'd top's) against the rows that the runs of record wrote into
``runs/signoff.csv``, R11's for the partition and R14's for the ECO'd top.
Both ``--release`` runs passed with the project's own row of
``signoff/pending`` (the global routing overflow, which no check of the
sign-off command judges) in place, and their record checks passed as well.
``make -j 2 release`` took 1 h 36 min, the ECO'd top's run beside the
partition's.

The groups of the ECO'd top's whole run that took longest (seconds from its
start, at 8 jobs), and its ECO groups:

::

    PASS  frozen       7 of 7 items passed, 279 s
    PASS  slack        36 of 36 items passed, 716 s
    PASS  gatesim      24 of 24 items passed, 2149 s
    PASS  ir           2 of 2 items passed, 2194 s
    PASS  routing      6 of 6 items passed, 3414 s
    PASS  mutants      2 of 2 items passed, 4209 s
    PASS  drc          3 of 3 items passed, 5868 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s


.. list-table::
   :header-rows: 1

   * - Figure
     - ``ctx_engine``
     - ``amesbury_sem_eco``
     - ``amesbury_sem`` (R13, release 1.1)
   * - Setup at SS (worst of both modes)
     - +42.1 ps
     - +91.2 ps
     - +123.3 ps
   * - Hold at FF
     - +4.3 ps
     - +7.6 ps
     - +9.1 ps
   * - Cells added, removed, resized, moved against release 1.1's top
     - none
     - 37, 44, 0, 0 (goals: 0 moved, at most 100 added and removed)
     - none
   * - Nets rerouted
     - none
     - 194
     - none
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.42% / 0.41%
     - 1.14% / 1.16%
     - 1.14% / 1.16%
   * - Power (TT, workload; estimate)
     - 40.54 mW
     - 230.08 mW, partitions included
     - 230.08 mW
   * - Cells after synthesis
     - 34,744
     - 23,828 (own, the patched synthesis)
     - 24,096 (own)
   * - Die area, utilization
     - 24,830 um2, 51.4%
     - 259,278 um2, 47.0%
     - 259,278 um2, 47.0%
   * - Mutants caught, control
     - 96.7%, 80%
     - 93.3%, 95%
     - 93.3%, 90%
   * - Coverage, lines and branches
     - 99.5%, 98.4%
     - 98.6%, 98.0%
     - 98.7%, 98.0%
   * - DRC markers of stock classes (sampled windows)
     - 22,816
     - 365,577
     - 363,450

The ECO'd top's DRC markers are all of the stock classes that R13 lists (via
arrays under wide straps, select-layer width, M1, M4 and M5 spacing), 2,127
more than on the released top, as in R14. Against R13, 2,679 markers are new
and 552 gone: the deck's sample of 541 windows is not the same on both GDS,
and most new markers lie in windows near (80, 80) um, far from the ECO,
which only this run's sample holds. The window outlines in the files that the
run leaves show that its sample covers the site of every one of the 37 new
cells; the markers there are of the same stock classes.

Equivalence
-----------

``make amesbury_sem_eco-equiv`` (the first step of ``make signoff`` after the
layouts) proved the ECO'd top's routed netlist equal to the patched RTL, with
``scan_en`` held at 0 and the scan outputs taken off both sides: the routed
netlist against the patched synthesis, then the synthesis against the patched
RTL, both EQUIVALENT.

Own checks
----------

After the ECO'd top's whole run, ``make checks checks-busplan`` ran on the
partition and the ECO'd top and passed every check (``checks: all passed``,
then the bus plan):

::

    scan_shift: PASS, 8 chains shift their length twice, scan_en held 8 cycles around each of its 4 changes
    scan_shift: PASS, 41 chains shift their length twice, scan_en held 8 cycles around each of its 4 changes
    xcheck: PASS, every control output known after reset and the sweeps
    latency: PASS, round trip 7 cycles (limit 11), capture bus 3 cycles
    FIGURE flat_setup_slack_ns_func_slow 0.048
    FIGURE flat_hold_slack_ns_func_fast 0.005
    FIGURE flat_budget_misses_slow 0
    FIGURE flat_budget_worst_use_pct_slow 87.8
    FIGURE flat_budget_misses_fast 0
    FIGURE flat_budget_worst_use_pct_fast 80.6
    flat: earliest input rx: -32.6 ps from the partition's mean clock arrival, worst of the placements
    ir_sum: VDD: 0.42 + 1.14 = 1.56% (at most 2.5%)
    ir_sum: VSS: 0.41 + 1.16 = 1.57% (at most 2.5%)
    FIGURE utilization_pct_ctx_engine 51.4
    FIGURE slvt_share_pct_ctx_engine 0.7
    FIGURE slvt_share_pct_amesbury_sem 1.0
    cells: whole design    114394  48078        2518          2234      22677        189901  36176  117582  614567     24           0
    FIGURE power_total_mw_design 230.6121
    timer_check: PASS
    checks-eco-bench: PASS, the patched copy passes both benches and the released RTL fails insert_present
    checks: all passed
    busplan: PASS 30 buses match the routed design

The cells line counts logic, flops, clock tree, hold buffers, repeaters and
placed cells, then taps, fill, decaps, SRAMs and partitions. The hold tables
give 456 hold buffers in each partition (scan links 30, scan ports 7, inputs
419, of them 289 on the receive data) and 410 at the top. Every figure equals
R14's.

Hand-off
--------

``make handoff`` ran on the release build after both ``--release`` runs and
passed: 15 views of the partition and 14 of the top, the top's written from
the ECO'd database. The partition's abstract equals R13's byte for byte, and
so does the top's, since the ECO changes no pin or obstruction.

::

    handoff: ctx_engine: PASS, 15 views
    handoff: amesbury_sem.lef: 720.036 x 360.09 um; 2504 signal pins: east M4 576, north M5 172, south M5 1180, west M4 576; supply VDD on M1 M2 M8 M9, VSS on M1 M2 M8 M9; obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
    handoff: amesbury_sem: PASS, 14 views
    handoff: PASS, views in build/handoff

The mean clock arrivals written beside the views are 247.9, 179.6 and
140.0 ps at SS, TT and FF for the partition, as in R13, and 575.0, 422.8 and
333.9 ps for the ECO'd top (R13: 574.9, 422.7 and 333.8 ps).

Test command
------------

``.ci/run`` on a clean clone of 56d1d30, with an empty ``HOME`` and
``CI=true``, ended with exit 0 in 1,092 s (``ci: all checks passed``), beside
this build's partition sign-off, and on a clean clone of 7e15cd2, which adds
this record and the documents' release figures, in 1,076 s with the same
result. Between 22e3666 and 7e15cd2 only documents and run records
changed.

Open
----

- Global routing of the top ends 17 tracks over the derated capacity before
  detailed routing, against the target of 0. It stays listed in
  ``signoff/pending`` with its cause and three attempts (records R10 and
  R12); the ECO's route added none.
- The ten changed registers are the ECO'd top's worst setup and hold
  endpoints at sign-off (R14).
- Sign-off's bench does not reach the patched present-key branch, which
  ``make checks-eco-bench`` tests (R14).
- The lock check has nothing to compare in a clone without the
  specification's lock folder beside it and says so (N/A). The limits files
  and the RTL were compared with the lock in the working checkout
  (``signoff lock`` passes there).
