R14: functional ECO of the routed top (release 1.2)
===================================================

The lookup table of release 1.1 answered an insert whose key is already present
with the request's context index, where the results word's interface gives the
stored index of the matching entry. The fix is one line of the lookup table's
outcome (``eco/rtl.patch``) and was made as an ECO on the routed top of release
1.1, as ``make amesbury_sem-eco`` rebuilds it: the partition and every base
layer of the top stay as they were, and only the changed registers' logic,
its cells and its nets differ. This run made the ECO in the working build,
whose released layouts are those of R13 (DEF sha256 6a37d7f2 and 5f81d68a),
at 8 threads.

The test came first
-------------------

``eco/bench.patch`` adds tests of inserts of present keys to the lookup
table's unit bench and to the top bench, and makes the reference model give
back the stored index. The top bench checks every insert outcome, kind and
``ctx``, on the response into each partition, and its new run
``insert_present`` starts a second client with an existing client's MAC from
each port, with the key's four places taken, in the cycle after a frame's
lookup of the same key, and while another port's insert moves an entry. On the
released RTL both benches fail, on the first present-key insert::

    BENCH FAIL: insert_present: port 0: insert of a present key returns ctx 1, stored index 0 (cycle 3651)
    ERROR cycle 2242: port 0 tag 0: insert of a present key returns ctx 433, stored index 375

With ``+keep_going`` all 38 present-key outcomes of the top run and every new
phase of the unit bench (20, 4 and 14 checks) fail there. On the patched RTL
the unit bench passes with seeds 1 to 3, and all 18 top runs and
``insert_present`` pass.

The partition uses only the set-full outcome of an insert, so the corrected
``ctx`` reaches no port of the top, and the top bench reads it at the
partitions' response inputs. Sign-off's bench may not reach inside the design,
so those probes, and those of the table's ingress that time the cases, are
built only under ``SEM_PROBES``, which ``tb/run_bench.sh`` defines. Without
them ``insert_present`` fails at its first line. Sign-off's bench list of the
ECO is therefore the released one, run on the patched copy, and
``make checks-eco-bench`` (part of ``make checks`` and of CI) runs both
benches on the patched copy and ``insert_present`` with the released RTL under
the patched bench, which must fail on the first present-key insert.

The patch
---------

Synthesis of the patched sources with the top's own settings gave 23,840
cells against the released 24,096 (the timing-driven mapping differs in
every unit), so a netlist difference says nothing by itself. The equivalence
check of the released routed top against the new synthesis, register by
register, ended NOT-EQUIVALENT at exactly ten points, the next states of
``u_lookup.result_data[23:14]``, the results word's ``ctx`` field. A
simulation of both netlists from the same values at every register, port and
macro output (25,600 patterns, with buses held near a common level in part of
them so that the key compares come out true) found the same ten and no other
register, clock-gate enable, macro input or output.

``flow/amesbury_sem_eco/functional_patch.py`` then walks back from each of
the ten registers' inputs in the new netlist and stops at every net whose
values a net of the routed top already carries. The patch is the select logic
and the result bits' multiplexers; the rest is the netlist's own:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells or nets
   * - Cells added
     - 37: 20 OA332 and 10 NAND2 for the ten result bits, 7 select gates
       (NAND2, OR4, AO221, OR3 x2, OR2, AO21)
   * - Routed nets reused as inputs
     - 73: 62 register outputs (the four ways' stored indices, the request's
       index, the move entry's index and the operation) and 11 nets of the
       released compare and decode logic
   * - Cells removed
     - 44: the old multiplexers (20 OA332, 10 NAND2), 7 old select gates and
       7 buffers on the old select and next-state nets (6 repair buffers, 1
       hold buffer)
   * - Fill added
     - 14 cells (9 fillers, 5 decaps) in the sites the patch left free

Placement and routing
---------------------

The layout tool ran every step of the ECO (``flow/amesbury_sem_eco/eco.tcl``):
the old registers' inputs disconnected, the 44 cells and their nets removed,
the new cells and nets made, each new cell started at the centre of the cells
on its nets, and a detailed placement with every start cell locked. It put
the 37 cells into the sites that the removed cells had left, up to 28.4 um
from their start, and moved no start cell. An incremental global route then
took the 37 new and 73 reused nets, and the detailed router joined them in 7 s
with 18, 2, 1, 1, 1 and 0 violations over six iterations. No antenna
violation. The incremental global route stored no congestion marker of its
own: the top keeps the 17 markers of release 1.1's global route, so the
overflow is not raised.

Sizing the five select drivers that fan out to four or ten pins from x1 to x2
was tried, and is left out: with the start cells locked the larger cells left
two patch cells without a free site, and detailed placement failed.

The nets whose wires differ from release 1.1 (``rerouted_nets.py``, DEF
against DEF):

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
   * - New, of the patch
     - 37
   * - Reused as patch inputs, a load added
     - 73
   * - A load removed with the old logic, pins otherwise the same
     - 35
   * - Same pins, wires moved by the detailed router to make room
     - 5
   * - Removed with the old logic
     - 44

Timing of the changed registers
-------------------------------

On the wires extracted by OpenROAD, in the layout tool's sessions before and
after the ECO (slack in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.1)
     - After the ECO
   * - Setup at SS, worst of the ten registers
     - +177.9
     - +90.8
   * - Hold at FF, worst of the ten registers
     - +15.6
     - +7.0
   * - Setup at SS, whole top
     - +117.2
     - +90.8
   * - Hold at FF, whole top
     - +9.9
     - +7.0

The present-key select adds the hit term and a fanout of ten to the result
bits' path, with the new cells up to 28 um from the registers. The ten
registers become the top's worst setup and hold endpoints in this session; no
repair was made, since none misses.

Equivalence
-----------

``make amesbury_sem_eco-equiv`` proves the ECO'd top's routed netlist equal
to the patched RTL through the new synthesis, with ``scan_en`` held at 0 and
the scan outputs taken off both sides, as for the partition: the routed
netlist against the synthesis register by register, then the synthesis
against the RTL, both EQUIVALENT, in 11 s at 6 threads. The same check of the
released routed top against the patched RTL ends NOT-EQUIVALENT at the ten
result registers, which is how the ECO stage finds them.

Mutant survivors of the released top
------------------------------------

Sign-off's mutant check of release 1.1 left four survivors at the top. The
testbench now has a test for the reachable one, and the other three cannot be
told from the design by any input sequence within the specification:

- ``rtl/ctx_engine/peer_regs.sv:76`` (``write_server_low`` stuck at 0 in
  ``u_ctx3``). In the check's netlist the mutant changes only the select that
  holds ``server_mac_q[47:32]`` during a write of ``SERVER_MAC_LO``, so it
  differs from the design only when that write and the learning from an OFFER
  fall in the same ``clk_core`` cycle with the server MAC zero. The new run
  ``peer_write_race`` finds that cycle by a search over the OFFER's time and
  checks that the write takes precedence (the MAC reads ``0000_13579bdf``, not
  ``0a5e_13579bdf``). On a copy of the RTL with the mutation made by hand it
  fails with ``BENCH FAIL: peer_write_race: server MAC 0a5e13579bdf after a
  write in the learning cycle, expected 000013579bdf (cycle 50848)``. A write
  of the low word that is ignored outright is already caught by the run
  ``registers``, whose RENEW to the written server MAC then differs.
- ``rtl/ctx_engine/cmd_decode.sv:194`` (``word_q[10]`` of ``u_ctx2`` stuck at
  0 in the compare for ``REG_CNT_TX_FRAMES``). Every command word that the
  APB bridge sends carries a word address of at most ten bits, so bit 10 of
  every address word is 0; data words follow their address word and are taken
  as data. No input reaches the mutated compare.
- ``rtl/common/sync_bit.sv:17`` (reset value of ``u_bridge.u_request_sync``
  inverted). The mutant gives one request pulse after reset, which the bridge
  takes and drops in the next cycle without a change at any output. Under the
  specification's minimum reset of 40 ns no APB request is pending at release.
  A scratch bench of 396 reset pulses of 1 to 44 ns across clock phases saw a
  difference only for pulses of 1 to 5 ns, outside the specification.
- ``rtl/ctx_engine/stat_counters.sv:42`` (bit 9 of the upper half of
  ``STALE_EVENTS`` in ``u_ctx3`` stuck at 0). The bit is count bit 25: it
  takes 33,554,432 stale events, at most one a cycle, which no bench run of the
  40 s limit reaches, and the bench may not preset the counters.

``signoff run signoff/amesbury_sem.toml --only bench,coverage,mutants -j 4``
on the released top with the new runs: bench 16 of 16, lines 98.68% and
branches 97.97%, mutants 93.3% (28 of 30) and control 95% (19 of 20; one
proved equivalent, one set aside by rule and redrawn). The survivors are the
three above.

Sign-off of the ECO'd top
-------------------------

``signoff/amesbury_sem_eco.toml`` includes the locked limits of the ECO'd top,
the part of the top's configuration that both tops share
(``signoff/amesbury_sem_common.toml``) and the frozen table that
``eco/frozen_toml.py`` writes from the patch: the start is release 1.1's
routed top, and ports, pins, pin order, outline, clock tree and placement are
kept, with the 44 removed cells excepted in their three classes. Its targets
are goals: no cell of the start moved, at most 100 cells added and removed,
and the rerouted nets recorded. The goals were written before the
configuration's first sign-off run, after the ECO stage's first trial, with
the bounds that the release plan sets, and were not changed.

A first whole run (at commit 88bf72f, with the released bench list) passed
every check but ``record``, for which ``runs/signoff.csv`` had no row of the
new configuration yet. A second whole run was stopped after ``design`` failed
on the patched bench: its new probes reached inside the design, and its
thirteenth run was one more than sign-off allows. The probes now build only
under ``SEM_PROBES`` (above), and sign-off's list keeps the released twelve
entries. The run of record, at commit 1ff2d13 with ``--record`` and 8 jobs:

::

    PASS  frozen       7 of 7 items passed, 246 s
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 5798 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS amesbury_sem_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a run with ``--record``, which wrote
the configuration's rows into ``runs/signoff.csv``. The levels check read the
partition's R12 run, on the same GDS and RTL. The run took 97 minutes beside
CI. Against R13's top:

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (``amesbury_sem``)
     - R14 (``amesbury_sem_eco``)
   * - Setup at SS, top
     - +123.3 ps
     - +91.2 ps, ``data_entries[49]`` to ``result_data[23]``
   * - Hold at FF, top
     - +9.1 ps
     - +7.6 ps, ``data_entries[144]`` to ``result_data[17]``
   * - Frozen: ports, pins, pin order, outline, clock tree, placement
     - none
     - 0 changes; 44 removed cells excepted
   * - Cells added, removed, resized, moved
     - none
     - 37, 44, 0, 0
   * - Nets rerouted
     - none
     - 194
   * - Cells of the top's own logic (synthesis)
     - 24,096
     - 23,828 (the patched synthesis)
   * - Power at TT, workload (estimate)
     - 230.08 mW
     - 230.08 mW
   * - Static IR drop, ``VDD`` / ``VSS``
     - 1.14% / 1.16%
     - 1.14% / 1.16%
   * - Coverage, lines / branches
     - 98.7% / 98.0%
     - 98.6% / 98.0%
   * - Mutants, all / control
     - 93.3% / 90%
     - 93.3% / 95%, survivors 8, 25 and 104 as above

Sign-off's bench list is the released one, so its coverage does not reach the
present-key branch of the patched outcome (``lookup_table.sv`` lines 336 to
338 of the patched copy are listed as not covered); ``insert_present``, which
does, runs in ``make checks-eco-bench`` instead.

Own checks on the ECO'd layouts
-------------------------------

``make checks checks-busplan`` on the routed partition of R12 and the ECO'd
top, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``checks-flat``
     - setup +48 ps at SS, hold +5 ps at FF, as in R13
   * - ``checks-budgets``
     - no window missed in four placements, worst use 87.8% at SS (R13
       88.2%) and 80.6% at FF
   * - ``checks-busplan``
     - 30 buses match the table, after its figures were taken from this run
   * - ``checks-latency``
     - round trip 7 cycles, capture bus 3 cycles, on the routed netlists
   * - ``checks-scan``, ``checks-xcheck``
     - 8 and 41 chains shift; no unknown control output after reset
   * - ``checks-cells``
     - 189,901 placed cells (R13 189,908), 2,234 hold buffers (2,236), the
       ECO's 37 gates counted as logic
   * - ``checks-figures``
     - IR drop of both levels 1.56% ``VDD`` and 1.57% ``VSS``; utilization,
       channels and SLVT share as in R13
   * - ``checks-power``
     - 230.61 mW for the whole design at TT (R13 230.6 mW)
   * - ``checks-hold``, ``checks-hold-levels``, ``checks-timer``
     - pass
   * - ``checks-eco-bench``
     - pass: both benches on the patched copy, ``insert_present`` fails on the
       released RTL
   * - ``make handoff``
     - pass: 15 views of the partition and 14 of the ECO'd top

What was not run
----------------

- The release build of 1.2 from a clean checkout: ``make -j 2 signoff``,
  ``make release`` and ``make handoff`` on an empty build folder. The figures
  above come from the working build, whose partition and released top are
  those of R13.
- DRC of the patch region in particular: the sign-off deck runs on a sample
  of the die's windows, and the router's own check reports 0 violations.
