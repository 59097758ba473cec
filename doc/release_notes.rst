Amesbury-SEM release notes
==========================

Release 1.2
-----------

Release 1.2 corrects one fault of release 1.1 as a functional ECO on its
routed top. An insert whose key is already present now returns the stored
index of the matching entry in the results word's ``ctx`` field (bits 23:14),
as the interface gives it, where releases 1.0 and 1.1 returned the request's
own index (Amesbury-SEM specification, section Results and counters). The
partition uses only the set-full outcome of an insert, so no frame changes.

The fix is one line of the lookup table (``eco/rtl.patch``), applied to a copy
of the released sources under ``build/eco/src``; ``rtl/`` stays as released.
The partition and every base layer of the top are those of release 1.1. On
the routed top, 37 cells replace 44 in the lookup table's result logic, no
other cell moves, and 150 nets have new or changed wires. ``make
amesbury_sem-eco`` makes the change from release 1.1's routed database, and
the sign-off configuration ``signoff/amesbury_sem_eco.toml`` signs off the
ECO'd top, which is the top that ships. The pins, the outline, the clock tree
and the port timing are unchanged (integration notes, section Release 1.2).

The testbench gains two runs. ``insert_present`` (part of the ECO's
``eco/bench.patch``, with the reference model's stored index) checks every
insert outcome at each partition's response input, and ``peer_write_race``
kills sign-off's mutant of the server MAC register at the cycle where a write
and the learning from an OFFER meet.

Commit and run
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - Commit
     - 22e3666; later commits change only the documents and the run records
   * - Build
     - run R15, from a clean checkout with an empty build folder: ``make -j 2
       signoff``, ``make release`` and ``make handoff`` (run record R15); the
       ECO itself is recorded in run R14
   * - Sign-off verdicts
     - ``SIGNOFF PASS ctx_engine`` and ``SIGNOFF PASS amesbury_sem_eco``, each
       in its whole run and with ``--release``
   * - Layouts
     - the partition's and the released top's DEFs equal release 1.1's
       (sha256 6a37d7f2 and 5f81d68a); the ECO'd top's DEF has sha256
       3cedd2c6, as in R14

Figures
~~~~~~~

Figures of release 1.2 are from run R15 (the ECO's own from R14, on the same
layout) and those of 1.1 from run R13.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (R15)
     - Release 1.1 (R13)
   * - Cells moved, of the released top
     - 0
     - 0
     - none
   * - Cells added and removed
     - at most 100
     - 37 and 44, 81
     - none
   * - Nets rerouted, as sign-off counts them
     - recorded
     - 194 (37 new, 73 reused, 35 with a load removed, 5 moved by the router,
       44 removed)
     - none
   * - Setup slack at SS: top, flat
     - at least 0
     - +91.2, +48 ps
     - +123.3, +48 ps
   * - Hold slack at FF: top, flat
     - at least 0, flat at least +4 ps
     - +7.6, +5 ps
     - +9.1, +5 ps
   * - Global routing overflow of the top
     - at most 17 tracks, listed
     - 17 tracks, as in 1.1; the ECO's route added none
     - 17 tracks
   * - Power at TT, workload (estimate)
     - none
     - 230.1 mW
     - 230.1 mW
   * - Cells as placed, whole design
     - at most 192,000
     - 189,901
     - 189,908
   * - Mutants caught at the top, all and control
     - 85%, 70%
     - 93.3%, 95%
     - 93.3%, 90%

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

- The ten changed registers are now the top's worst setup (+91.2 ps) and hold
  (+7.6 ps) endpoints at sign-off. Sizing the patch's select drivers up did
  not fit the free sites.
- Global routing of the top still ends 17 tracks over its derated capacity, as
  in release 1.1, and stays listed in ``signoff/pending``.
- Sign-off's mutant check leaves three survivors at the top that no input
  sequence within the specification can tell from the design (run record R14
  gives the reasons).
- Sign-off's bench does not reach the present-key branch of the patched
  outcome, since the only check of its answer reads the partitions' response
  inputs, which sign-off's bench may not do; ``make checks-eco-bench`` runs
  that test.
- The output ports' margins include the timer's common-path credit with the
  register that stands for the mean clock arrival. Without it the capture
  outputs keep 2.7 ps of hold at FF inside the block (Amesbury-SEM
  integration notes, section Port timing). This holds for releases 1.0 and
  1.1 as well.

Release 1.1
-----------

Release 1.1 has the function, RTL and testbench of release 1.0. It takes back
most of the repair that the 1.0 layouts carried, at the causes that the 1.0
reports showed:

- The partition's scan chains are ordered again once the clock tree is
  built, against the tree's leaves, with each chain's flops kept. Hold is
  repaired only where it misses, to 5 ps on estimated wires and 4 ps on the
  extracted ones, and only hold repair may use the kit's delay cells
  (HB2xp67 to HB4xp67). Buffers that the extracted wires do not need are
  trimmed after routing. The stream inputs' earliest time is -40 ps instead of
  -50 ps (Amesbury-SEM specification, section Partition port budgets).
- The top's west capture stage is clocked about 120 ps before the mean, so
  that the capture inputs meet hold without hold buffers. Each capture bit has
  a lane of its own across the corridor, with BUFx4 repeaters on spans of at
  most 120 um, and each ``VSS`` column of the grid stands halfway between two
  ``VDD`` columns. The top's own scan chains are ordered against the tree in
  segments of 48 flops.

The specification explains the hold repair (section Hold repair), the west
stage (section Clock trees) and the cells that each step adds (section Size).
The integration notes give the interface figures of release 1.1. Compared
with 1.0, the pins of the top's north edge and the mean clock arrival have
moved, and the partition's inverting scan chains are the last of each group
instead of the first.

Commit and run
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Commit
     - 746d319
   * - Build
     - run R13 (run record R13): a clean clone with an empty build folder,
       ``make -j 2 signoff`` (both levels from the sources to GDS, the whole
       sign-off of each, the own checks), then ``make -j 2 release`` and
       ``make handoff``
   * - Sign-off verdict
     - ``SIGNOFF PASS ctx_engine`` (27 checks) and ``SIGNOFF PASS
       amesbury_sem`` (29 checks, the partition's run under ``levels``), each
       in the whole run and in the ``--release`` run
   * - Layouts
     - the same as R12's, the DEF files byte for byte

Figures
~~~~~~~

All figures of release 1.1 are from run R13 and those of 1.0 from run R09.
Those marked *estimate* rest on the SRAMs' typical-only timing views or on
their assumed power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1 (R13)
     - Release 1.0 (R09)
   * - Setup slack at SS: partition, top, flat
     - at least 0
     - +42.1, +123.3, +48 ps
     - +41.1, +135.4, +39 ps
   * - Hold slack at FF: partition, top, flat
     - at least 0, flat at least +4 ps
     - +4.3, +9.1, +5 ps
     - +12.0, +9.7, +4 ps
   * - Hold buffers, whole design
     - at most 5,000
     - 2,236 (456 in each partition, 412 at the top)
     - 26,708
   * - Cells as placed, whole design
     - at most 192,000
     - 189,908 (38,196 in each partition, 37,124 at the top)
     - 213,592
   * - Global routing overflow of the top before detailed routing
     - 0
     - 17 tracks (59 after the first global route), listed as open
     - 428 tracks (1,178 after the first global route)
   * - Power at TT, workload (estimate)
     - below 230.7 mW
     - 230.1 mW, partitions at 40.5 mW each
     - 230.7 mW
   * - Power split at TT (``make checks-power``, estimate): clock,
       registers, logic, macros, leakage
     - none
     - 17.89, 35.40, 12.56, 161.62, 3.15 mW
     - 17.04, 35.33, 14.05, 161.61, 3.17 mW
   * - Static IR drop of both levels, ``VDD`` / ``VSS`` (estimate)
     - 2.5%
     - 1.56% / 1.57%
     - 1.46% / 1.57%
   * - Partition port windows, four placements, worst use at SS / FF
     - every window met
     - 88.2% / 80.6%
     - 87.2% / 78.9%
   * - Bus plan against the routed design
     - matches
     - 30 buses match
     - 30 buses match
   * - Frames per port, capture latency, lookup round trip
     - at most 5.0 cycles, exactly 3, at most 11
     - 4.00 cycles, 3, 7
     - 4.00 cycles, 3, 7
   * - Coverage, lines and branches, top
     - 90%
     - 98.7%, 98.0%
     - 98.7%, 98.0%
   * - Mutants caught, partition and top
     - 85%, control 70%
     - 96.7% and 93.3%
     - 96.7% and 93.3%
   * - Router and DRC violations
     - none beyond a stock block's classes
     - 0
     - 0
   * - Hand-off views
     - every view present and of its kind
     - 15 of the partition and 14 of the top, pass
     - 15 and 14, pass

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

- Global routing of the top ends 17 tracks over its derated capacity before
  detailed routing, every edge with free tracks, against a target of 0. The
  edges lie along the lookup ways' lower edges and in the corridor's top rows
  beside the middle capture stage. Three attempts missed 0 (run records R10
  and R12), and the item stays listed in ``signoff/pending``. The detailed
  router finished with no violation.
- The stream inputs arrive at the earliest 36.5 ps before the partition's
  mean clock arrival at SS, 3.5 ps inside their window of -40 ps.
- The four older mutant survivors at the top and the answer of an insert of
  a key already present are as in release 1.0 (below). A test for either
  needs a change to the testbench, which this release keeps as it was.
- What was not run in release 1.0 (below) was not run in 1.1 either. The
  known limits of the function are unchanged.

The tools and their versions are those of release 1.0 (below). The sign-off
command is version 1.6d in all four R13 reports.

Release 1.0
-----------

Release 1.0 delivers Amesbury-SEM, the PPPoE and DHCP subscriber session
emulator of a four-port 100GbE access tester, as a signed-off hard block in
ASAP7 at 830.08 MHz, with its context engine partition as a block of its own.

The lookup table makes room for a new key whose four places are taken by
moving up to two entries. When a session update changes the deadline of a
client that has a timer entry, the port's wheel moves the entry to its new
slot. Each response router
sends to its partition through a two-entry output buffer, so the partition's
``rsp_ready`` only moves that buffer. The specification and the interface
document (Amesbury-SEM specification, Amesbury-SEM interface) give the design,
its ports and its registers.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL of both levels and its testbench
     - ``rtl/``, ``tb/``
   * - Constraints by mode (``func``, ``shift``) and for the layout flow
     - ``constraints/``
   * - Synthesis, floorplan, power grid, placement, scan, clock tree, routing
       and view scripts
     - ``flow/``, ``tools/``
   * - Sign-off configurations of both levels and the project's own checks
     - ``signoff/``, ``checks/``
   * - Specification, interface, bus plan, design review, integration notes
       and run records
     - ``doc/``, ``runs/``
   * - Hand-off views of both levels: GDS, LEF, Liberty and SPEF at SS, TT and
       FF, routed netlist, SDC by mode, clock insertion, the partition's port
       windows
     - ``make handoff``, into ``build/handoff/amesbury_sem/`` and
       ``build/handoff/ctx_engine/``

The integration notes (Amesbury-SEM integration notes) describe the views and
what the chip must provide.

Commit and run
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
   * - Commit
     - 9dd8b20. Its layout inputs equal those of 0fa754a, from which the
       build started; the two commits between change only the Makefile's
       order of the own checks and one recorded bench figure.
   * - Build
     - run R09 (run record R09): a clean clone with an empty build folder,
       ``make signoff`` (both levels from the sources to GDS, the whole
       sign-off of each, the own checks), ``--release`` at both levels (the
       targets of ``make release``) and ``make handoff``; the record gives
       the order and the top's runs that were repeated
   * - Sign-off verdict
     - ``SIGNOFF PASS ctx_engine`` (27 checks) and ``SIGNOFF PASS
       amesbury_sem`` (29 checks, the partition's run under ``levels``), each
       in the whole run and in the ``--release`` run
   * - Layouts
     - the same as R08's, the DEF files byte for byte

Figures
~~~~~~~

All figures are from run R09, the release build. Those marked *estimate* rest
on the SRAMs' typical-only timing views or on their assumed power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``ctx_engine`` (R09)
     - ``amesbury_sem`` (R09)
   * - Setup slack, SS, 5% OCV, 36 ps uncertainty
     - at least 0
     - +41.1 ps
     - +135.4 ps (flat with the partitions: +39 ps)
   * - Hold slack, worst corner (FF)
     - at least 0
     - +12.0 ps
     - +9.7 ps (flat: +4 ps)
   * - Static IR drop, ``VDD`` / ``VSS`` (estimate)
     - 0.8%, 1.7%, 2.5% for both
     - 0.42% / 0.41%
     - 1.03% / 1.16%; both levels 1.46% / 1.57%
   * - Power at TT, workload (estimate)
     - none
     - 40.6 mW
     - 230.7 mW, partitions included
   * - Mean register clock arrival and skew, SS
     - skew of port registers at most 60.25 ps
     - 277 ps; 38 ps, port registers 29.6 ps
     - 573 ps; 37 ps, port registers 12.4 ps
   * - Cells from synthesis
     - 56,000; 34,000
     - 34,744
     - 23,877
   * - Cells as placed, without taps, fill and decaps
     - none
     - 43,626 (5,813 hold buffers)
     - 39,088 own (3,456 hold buffers); 213,592 with the four partitions
   * - Die area
     - top 259,200 to 259,350 um2
     - 24,830 um2 (167.508 x 148.230 um)
     - 259,278 um2 (720.036 x 360.090 um)
   * - Utilization
     - partition 53%
     - 53.3%
     - 47.0%
   * - Frames per port, sustained, all four ports
     - at most 5.0 cycles
     - measured at the top
     - 4.00 cycles; 4.09 with commands and timers (``window_mix``); 5.00
       with frames sent every 5 cycles while inserts move entries
       (``reloc_rate``)
   * - Capture bus latency
     - exactly 3 cycles
     - measured at the top
     - 3 cycles (RTL and routed netlist)
   * - Lookup round trip, farthest partition
     - at most 11 cycles
     - measured at the top
     - 7 cycles on every partition (routed netlist)
   * - Inserts refused, 4,096 scattered keys over four ports (``reloc_fill``)
     - none
     - measured at the top
     - none, after 4 moves (in sign-off's group, after ``reloc_race``)
   * - Retry of a restarted client after its timer move (``timer_move``)
     - 18 to 21 ticks after the restart (testbench)
     - measured at the top
     - 19.3 ticks
   * - Coverage, lines and branches
     - 90%
     - 99.5%, 98.4%
     - 98.7%, 98.0%
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 80%
     - 93.3%, 90%
   * - Partition port windows, four placements
     - every window met
     - measured at the top
     - none missed; worst use 87.2% at SS, 78.9% at FF
   * - Router and DRC violations
     - none beyond a stock block's classes
     - 0
     - 0
   * - Hand-off views
     - every view present and of its kind
     - 15 views, pass
     - 14 views, pass

The setup and hold slacks include paths through the SRAMs, whose timing is an
estimate.

Open in release 1.0:

- The design places 213,592 cells (26,708 of them hold buffers) where the
  requirements count about 129,000. The partitions' own hold buffers (5,813 a
  copy) were not worked on.
- Global routing of the top ends 1,178 tracks over its derated capacity, on
  the capture chains and the grid's via stacks. The detailed router finished
  with no violation.
- Sign-off's mutant check leaves four survivors at the top: a command word
  address bit that the top never sets, the APB request synchronizer's reset
  value, a counter's upper bit, and the server MAC's low word write in
  ``peer_regs``, which is reachable and which no test checks.
- Sign-off's bench runs ``reloc_race`` ahead of ``reloc_fill``, because after
  ``reloc_fill`` its search for leads left one cycle offset unreached in 20
  rounds.
- The interface says that an insert of a key already present returns the
  stored context; the RTL returns the request's. Nothing in the design uses
  that answer.

Nothing is pending in the sign-off configuration, and both ``--release`` runs
passed with nothing open.

What was not run
~~~~~~~~~~~~~~~~

- Timing or power with SRAM views of the slow or fast corner, or with their
  real power, which the kit does not provide. The SRAM stand-ins have no
  layout, so their cells in the GDS are empty and their own DRC and LVS were
  not run.
- Dynamic IR drop and electromigration. The drop analysis is static, with
  ideal supplies at bump feed points assumed on a 50 um pitch.
- Gate-level simulation with back-annotated delays. The netlist runs use no
  cell delays, and the activity for power leaves glitches out.
- An antenna check, since the kit has no antenna rules.
- Separate extraction by corner, since the kit has one set of RC rules.
- Timing of the block in the chip, with its clock tree, bumps and package.
- DRC over the whole die. The sign-off deck ran on a sample of the windows
  (51 of 255 in the partition, 541 of 2,701 at the top).
- The sign-off command's lock check, which compares the locked limits with
  the specification's lock folder, has nothing to compare in a clean clone
  and said so (N/A) in every release run; the limits files are those of the
  lock.

Known limits
~~~~~~~~~~~~

The limits of the function are those that the specification states
(Amesbury-SEM specification, section Known limits) at the release commit:

- The set functions are linear in the key, so a plan of MACs a power of two
  apart can have fewer places than keys, and relocation cannot place the rest
  (1,024 MACs per port 2^13 apart, the same on all four ports, lose 1,024 of
  4,096 with set full). Contiguous blocks are never refused, and in the
  sizing model two moves refuse none of 4,096 random keys.
- Keys whose signatures differ by one of 127 patterns and whose low MAC bits
  differ by the matching value share all four places, so a fifth such key is
  refused.
- A deadline whose wheel slot is full fires one tick late for each full slot
  it passes. The arms and moves of many clients started in one tick can hold
  the port's requests for up to about 840 cycles (1.0 us) each.
- A moved entry that had passed more than four filled slots fires at its old
  time, and its timer event acts on the new deadline or re-arms for it.
- AC-Cookies over 8 bytes are not supported, and only the first 64 bytes of
  PPPoE tags and DHCP options are read.

Tool versions
~~~~~~~~~~~~~

The versions of the synthesis, layout, simulation and equivalence tools, and
which tool runs each step, are given in the tool notes (Tools, sections
Versions and Steps). The other tools installed for this release:

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
   * - sign-off command (``signoff``)
     - 1.6d (the version in all four R09 sign-off reports)
   * - OpenROAD
     - 26Q2
   * - OpenROAD-flow-scripts
     - as installed in ``$FLOW_HOME``
   * - KLayout (GDS merge, hand-off check)
     - 0.30.8
   * - Verilator (testbench)
     - 5.046
   * - PDK
     - ASAP7, as installed with OpenROAD-flow-scripts
