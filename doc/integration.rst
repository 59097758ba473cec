Amesbury-SEM integration notes
==============================

Amesbury-SEM is delivered to the chip as one hard block, ``amesbury_sem``, of
720.036 x 360.090 um in ASAP7. It holds its four context engine partitions
(``ctx_engine``, hardened once and placed four times), the lookup SRAMs, the
timer wheels, the APB registers and the capture bus, all routed and powered
inside its outline. You place it, bring its supply to its M9 straps, drive its
two clocks and two resets, and connect its pins at its edges. The partition's
own views are shipped too, for a flow that needs the hierarchy.

Release 1.2 ships the top after a functional ECO of the lookup table (below),
which keeps the pins, the outline and the clock tree of release 1.1. The
figures of pins, clocks, power and scan below come from run R13, the release
build of release 1.1 (commit 746d319): both levels built from a clean
checkout, the sign-off reports of both levels, the project's own checks and
the hand-off of that build (the run record R13). The port timing margins come
from run R14, the ECO'd top. R13's layouts equal those of R12 byte for byte, so
a figure that names R12 in the other documents is the same in R13. Release 1.2
itself was built from a clean checkout in run R15 (commit 22e3666), whose
partition and released top equal R13's and whose ECO'd top equals R14's, so
these figures stand for it. A figure
marked *estimate* rests on the SRAMs' typical-only timing views or on their
assumed power, since the kit's SRAM stand-ins have no other data.

Release 1.2
-----------

Only the results word between the lookup table and the partitions changed.
An insert whose key is already present returns the stored index of the
matching entry in ``ctx`` (bits 23:14), where releases 1.0 and 1.1 returned
the request's index (Amesbury-SEM interface, section Response word). The
partition of release 1.1 uses only the set-full outcome of an insert, so no
frame and no register changes. If you verify a later partition revision
against the results word, take the stored index for that outcome.

Nothing changed at the pins. Sign-off's frozen check of the ECO'd top against
the routed top of release 1.1 finds no change of ports, pin shapes, pin order,
outline or clock tree, and moves no cell of the start. The partition's views
are those of release 1.1.

After release 1.2
-----------------

The mends on main change no pin. The ports, the scripts that place the pins
and the outline are those of release 1.2, and the abstract of run R23's
partition has the pins, pin shapes, pin order and outline of release 1.2
(``checks/handoff/lef_pins.py`` against release 1.2's abstract). What you see
at the block's ports changes in the register bus and in the frames: an access
to a port that does not take it within 512 ``clk_core`` cycles ends with
``apb_pslverr`` and no effect, read data is zero with ``apb_pslverr``
(Amesbury-SEM interface, section APB port), and a transmitted PADR,
Configure-Ack or Configure-Reject can now be longer than 64 bytes, a PADR up
to 94 bytes without a VLAN tag (Amesbury-SEM interface, section Port streams).
Until the next release, the figures of this document are those of release
1.2, and R23's clock arrivals, power and port margins are in its run record.

Hand-off views
--------------

``make handoff`` writes each level's views into a folder of its own,
``build/handoff/amesbury_sem/`` and ``build/handoff/ctx_engine/``, and checks
that every view is present, not empty and of its kind. The partition's folder
is also the one that the top's flow, sign-off and own checks read, so the
partition views you receive are the ones the top was built and signed off with.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is the level's name)
     - Content
   * - ``LEVEL.gds``
     - final layout, merged with the kit's cells; the top's with the four
       partitions merged in
   * - ``LEVEL.lef``
     - abstract with the signal pins, the supply pins and the obstructions
   * - ``LEVEL.v``
     - routed netlist, without physical-only cells (fill, taps)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed layout by corner
   * - ``LEVEL_slow.insertion`` and the other two corners
     - mean clock arrival at the level's registers from its ``clk_core`` pin,
       in ps
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``ctx_engine.port_windows.csv``
     - the partition's port windows (generated, see Port timing)

Each Liberty view is written in a layout session that reads only its own
corner's libraries, from the layout constraints without their driving cells.
A driving cell would add its delay to every clock arc of the model, and a
session with several corners would give every view the slow clock-to-output.
The models leave out the exceptions that are given with ``-through`` or
``-to`` (the crossing and reset bounds), so they may be pessimistic on those
paths. Their clock latency at the source is zero, and the insertion delay
inside the block is part of each arc.

The kit has one set of extraction rules, so the three SPEF files hold the same
extraction. The SRAM stand-ins (``fakeram7_2048x39``, ``fakeram_256x64`` and,
inside the partitions, ``fakeram_256x128``) have abstracts and timing views
but no layout, so their cells in the GDS are empty. The hand-off check names
them on every run.

Both constraint files source the sign-off installation's SDC helper for its
``at_mean_arrival`` procedure, which refers each port delay to the register
nearest the mean clock arrival once the clock tree is built. You need that
helper to read the files as they are. In a tool without it, time the ports
against ``-clock clk_core`` and ``-clock clk_apb`` and add the insertion delays
given under Clocks to the budgets.

Outline and orientation
-----------------------

The block's origin is its lower left corner, and it is delivered in the R0 (N)
orientation. Its pins sit on all four edges in the order that the port
interfaces need, so it cannot be mirrored or turned without moving the
interfaces that connect to it.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Placement in the top (um, lower left)
   * - ``amesbury_sem``
     - 720.036 x 360.090
     - (0, 0), R0
   * - ``u_ctx0`` to ``u_ctx3`` (``ctx_engine``)
     - 167.508 x 148.230 each
     - (10.032, 8.100), (187.488, 8.100), (365.040, 8.100), (542.544, 8.100),
       all R0

Pins
----

Every signal pin is a 24 x 84 nm shape at the outline, at least 96 nm from its
neighbour (every second track). The vertical edges take their pins on M4, the
horizontal ones on M5. The table gives the pins of the routed top of R13, from
which its abstract is written.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports and their span (um from the left or the bottom edge)
   * - south
     - M5
     - 1,180
     - port 0 streams 75.2 to 110.4, port 1 252.7 to 288.0, port 2 430.2 to
       465.3, port 3 607.7 to 642.5; in each, ``rxN_*`` lie west of ``txN_*``
   * - north
     - M5
     - 172
     - ``scan_in`` and ``scan_out`` 69.8 to 711.3; APB, ``scan_en``,
       ``clk_core`` (362.0), ``rst_core_n`` (318.5), ``clk_apb`` (327.2) and
       ``rst_apb_n`` (329.6) 318.5 to 363.0
   * - west
     - M4
     - 576
     - ``capture_in_data``, ``capture_in_side``, 145.0 to 200.2
   * - east
     - M4
     - 576
     - ``capture_out_data``, ``capture_out_side``, 144.0 to 199.2

The partition's abstract has 295 pins on M5 on its south edge (its port's
streams) and 201 on M5 on its north edge (clock, reset, scan and the channels
to the top), with its supply pins on M6.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and its supply on M8 and M9 over its
whole area, so its abstract obstructs M1 to M9 over the whole outline. You must
not route over the block on any of these layers. Your signals reach the pins
from outside the outline on the pin's own layer, and your supply reaches the M9
straps from above them, through the bump layer.

Inside the block, each partition's abstract obstructs M1 to M6, and the top
runs its M7 signals and its M7, M8 and M9 supply straps over the partitions.
If you place the partition in a flow of your own, route over it only on M7 and
above, and connect its M6 supply pins from M7 as the top does.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V nominal.
Its grid is built from the cell rails up to two top layers of straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - Use
   * - M1, M2
     - horizontal
     - cell rails, 0.54 um pitch
     - the standard cells
   * - M5
     - vertical
     - 0.12 um, one of each rail every 5.4 um, ``VSS`` halfway between two
       ``VDD``; in the channels beside the partitions, up to the top of the
       partition row, one more of a rail 0.5 um inside each row end that lies
       over 2.7 um from a column of that rail
     - from the rails to the upper grid, and to the SRAMs' M4 rails
   * - M7
     - vertical
     - 0.544 um, a pair every 2.7 um, over the partitions only
     - from the partitions' M6 supply pins to M8
   * - M8
     - horizontal
     - 2.0 um, 2.0 um apart, a pair every 8.0 um
     - the mesh under M9
   * - M9
     - vertical
     - 1.8 um, 1.325 um apart, a pair every 6.25 um
     - the supply pins (114 ``VDD`` straps, 115 ``VSS`` straps, full height)

Connect the supply to the M9 straps only. The abstract also lists the ends of
the M1, M2 and M8 straps where they meet the outline as supply pin shapes. They
need no connection.

The static IR drop was analysed with ideal supplies at bump feed points on
M9: 16 um pads on a 50 um pitch for each rail, the ground pads half a pitch off
the supply pads in both directions. That is 98 pads for each rail, ``VDD`` pads
centred at x = 25 to 675 um and y = 25 to 325 um, ``VSS`` pads at x = 50 to
700 um and y = 50 to 350 um, in steps of 50 um. Each pad feeds the M9 straps of
its rail under it at four points, 1,176 points for ``VDD`` and 784 for ``VSS``.
Your supply must reach the M9 straps at least at these places. A sparser or
missing bump raises the drop beyond the figures below.

The limit is 2.5% of the supply per rail, shared out between the levels
because their drops add: 0.8% for a partition and 1.7% for the top.

.. list-table::
   :header-rows: 1

   * - Level (R23 partition, R24 top; estimate)
     - Limit
     - ``VDD``
     - ``VSS``
   * - ``ctx_engine``
     - 0.8%
     - 0.35% (2.44 mV)
     - 0.34% (2.36 mV)
   * - ``amesbury_sem``
     - 1.7%
     - 1.37% (9.57 mV)
     - 1.31% (9.17 mV)
   * - both levels
     - 2.5%
     - 1.72% (12.01 mV)
     - 1.65% (11.53 mV)

The drops of each level are figures of its sign-off run (the partition's of
R23, built again in R24, and the top's of R24), and the row for both levels is
their sum. They are estimates, since the SRAMs' power is assumed
(5 mW for a 256 x 128, 4 mW for a 2048 x 39, 3 mW for a 256 x 64). Your grid
above M9, the bumps and the package are not part of them. The levels' shares
take up the whole 2.5%, so if your own budget for the block counts from the
supply pins of the chip, your grid may use only what the levels leave: 0.78%
(5.49 mV) on ``VDD`` and 0.85% (5.97 mV) on ``VSS`` at these figures. That
share shrinks as the levels' drop grows towards their limits.

The block takes 231.9 mW at TT in the workload test (estimate, sign-off run of
R24), the four partitions at 41.0 mW each included. That is about 330 mA on each rail.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Mean arrival at the registers, SS / FF
     - Port registers' spread about the mean, SS / FF
   * - ``clk_core``
     - 1.205 ns (830.08 MHz)
     - north, M5, x = 360.8 um
     - 622.2 / 355.9 ps
     - 22.7 / 13.0 ps (589 registers)
   * - ``clk_apb``
     - 10 ns (100 MHz), asynchronous
     - north, M5, x = 386.3 um
     - 164.5 / 89.4 ps
     - 0.6 / 0.5 ps (115 registers)

The arrivals and spreads are the sign-off figures of R13 (TT: 453.9 ps and
116.7 ps). The 576 registers of the west capture stage are clocked about
120 ps before the mean at SS, so that the capture inputs meet hold without
hold buffers. They are left out of the spread, and the capture inputs are
still timed from the mean arrival. The port budgets below count from the mean arrival, so clock your
registers that talk to the block's ports to arrive at that time, or count the
difference against the budget. Each level builds its own ``clk_core`` tree on
M5 to a clock-pin slew of 60 ps (28.4 ps worst at TT in R13). The
``.insertion`` files give the mean arrival that the layout tool measures over
all ``clk_core`` registers when it writes the views (247.9 ps at SS, 179.6 ps
at TT and 140.0 ps at FF for the partition, and 575.0 ps, 422.8 ps and
333.9 ps for the ECO'd top of release 1.2, in R15, each 0.1 ps later than
release 1.1's in R13). They are taken midway between the earliest and
latest arrival of each register and over every ``clk_core`` register, so they
differ from the sign-off means above. The sign-off figure above is the one to plan the chip's clock with.

Inside the top, each partition's registers are aligned with the top's by its
own delay buffers. The partition alone has a mean register arrival of
278.1 ps at SS and 150.3 ps at FF from its clock pin, with its port registers
within 29.3 and 18.3 ps of it (sign-off of R13).

``clk_apb`` and ``clk_core`` are asynchronous, and you need no phase relation
between them. The block crosses between them in one place, the APB bridge. An
access is passed to ``clk_core`` by a four-phase request and acknowledge
handshake, each direction through a two-stage synchronizer, with the address
and data held stable while the request is high. Those paths are bounded to one
``clk_core`` period by maximum delays without clock latency and have no hold
check, so treat the two clocks as asynchronous in your own timing of paths
outside the block.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low and asynchronous at the pins.
Each goes through a two-stage synchronizer into its own domain, and every flop
there takes the result as a synchronous reset. Both clocks must therefore run
while a reset is asserted. Each reset must be asserted for at least 40 ns,
alone or together (34 ``clk_core`` cycles and 4 ``clk_apb`` cycles).

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - First access after it
   * - ``rst_core_n``
     - every ``clk_core`` flop, then sweeps the contexts and wheels (256
       cycles) and the lookup table (2,048 cycles, about 2.5 us); ``SCRATCH``
       keeps its value
     - Until the sweep ends, ``rxN_tready`` stays low and an APB access to a
       ``clk_core`` register ends with ``apb_pslverr``. Read ``STATUS`` until
       the access ends without ``apb_pslverr`` and bits 8:0 are all ones, then
       configure the ports. ``ID`` and ``SCRATCH`` answer at once.
   * - ``rst_apb_n``
     - the APB slave, and clears ``SCRATCH``; sessions keep running; an access
       in flight is abandoned
     - An access may start in the first ``clk_apb`` cycle after the release.
       The slave holds ``apb_pready`` low until its reset has passed the
       synchronizer, and an access to a ``clk_core`` register waits three
       cycles more for the handshake to settle and is then served normally.

No port accepts a transfer while the logic behind it is in reset or in its
memory sweep. The capture bus has no reset and passes data through during
either reset. The testbench runs each reset alone in mid-traffic, each alone and both
together at the minimum length, and an access in the first cycle after each
(test ``resets``).

Scan
----

Every flop is a scan flop, and every clock gate opens when ``scan_en`` is high.
The block has 41 chains, shifted through ``scan_in[40:0]`` and
``scan_out[40:0]``. A chain marked inverting gives out the complement of what
was shifted in.

.. list-table::
   :header-rows: 1

   * - Bits
     - Clock
     - Where
     - Length (flops)
   * - 0 to 7, 8 to 15, 16 to 23, 24 to 31
     - ``clk_core``
     - ``u_ctx0`` to ``u_ctx3``, 8 chains each
     - 1,283 on the first bit of each group, 1,284 on the others; the last
       bit of each group (7, 15, 23, 31) inverting
   * - 32, 33, 35, 36, 38
     - ``clk_core``
     - top
     - 851 (inverting)
   * - 34, 37, 39
     - ``clk_core``
     - top
     - 852
   * - 40
     - ``clk_apb``
     - top
     - 123 (inverting)

The lengths are those that the scan check of R13 traced on the routed netlists,
and every chain shifted its length in its simulation. Chains never mix clocks.
Shift runs at 100 MHz, with both clocks at 10 ns and ``scan_en`` high (mode
``shift``). Capture runs at speed in the functional mode, with ``scan_en`` low.
A load of the longest chain takes 1,284 cycles, 12.84 us.

``scan_en`` reaches every scan flop and clock gate as a slow signal. It must be
stable for at least 8 ``clk_core`` cycles before and after each change, so that
no shift or capture edge falls within 8 cycles of a change. The layout times
its paths as a multicycle path of 8 cycles (9.64 ns at speed), with the hold
check at the launch edge, and bounds them to 9.64 ns into the ``clk_apb``
registers. The sign-off modes hold ``scan_en`` constant, so nothing else times
it.

Port timing
-----------

Each budget is the share of the period that your logic and wires outside a pin
may use, counted from the mean clock arrival at the block's registers, with
the earliest arrival at 0 ps. The block was timed with a ``BUFx4_ASAP7_75t_R``
driving every input and 5 fF on every output (10 fF on the APB outputs), so
drive the inputs at least as strongly and load the outputs no more.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Your share, in and out
     - Margin inside the block (R14, setup / hold)
   * - south streams
     - ``rxN_*``, ``txN_*``
     - ``clk_core``
     - 482 ps
     - 176.4 / 18.9 ps
   * - capture bus
     - ``capture_in_*``, ``capture_out_*``
     - ``clk_core``
     - 663 ps
     - 176.5 / 13.4 ps
   * - APB
     - ``apb_*``
     - ``clk_apb``
     - 4.5 ns
     - 984.8 / 30.4 ps
   * - scan, at-speed capture
     - ``scan_in[39:0]``, ``scan_out[39:0]``; bit 40
     - ``clk_core``; ``clk_apb``
     - 482 ps; 4 ns
     - 159.5 / 16.4 ps (all 41 bits)
   * - scan shift
     - every port
     - both at 10 ns
     - 4 ns
     - not measured apart
   * - resets
     - ``rst_core_n``, ``rst_apb_n``
     - none
     - asynchronous
     - bounded to 1.205 ns inside the block

The margins are the worst slack on each interface's paths in the flat timing of
both levels at SS and FF with extracted parasitics, in run R14 (Amesbury-SEM
bus plan, section Buses). Each port delay counts from the register whose clock
arrival lies closest to the mean, and the margins of the outputs include the
timer's common-path credit between that register's clock path and the port
register's, up to 60 ps at SS and 41 ps at FF. Your receiving registers do
not share that path. Without the credit the output margins in R14 are 150.4 /
2.7 ps on ``capture_out``, 271.2 / 6.6 ps on the transmit streams, 355.7 /
16.6 ps on ``rxN_tready`` and 141.8 / 16.4 ps on the scan outputs. The
capture outputs then keep only 2.7 ps of hold at FF inside the block, so time
their hold at the chip with your own clock tree. The inputs get no credit. In the top's own sign-off the worst setup slack of an
input port path is 177.4 ps at SS (``scan_in[3]``, at speed) and 189.5 ps on
``capture_in_data``, and that of an output 221.2 ps (``scan_out[33]``, at
speed) and 229.5 ps on ``capture_out_data``.

``capture_out`` equals ``capture_in`` exactly three ``clk_core`` cycles
earlier, in every cycle, with no handshake. The three stages sit at the west
edge, the middle and the east edge of the block. APB is an APB3 slave with a
16-bit byte address. The interface document (Amesbury-SEM interface) gives the
protocols and registers.

The partition's windows below are what the top delivers at the partition's
pins in all four placements, counted from the partition's own mean register
arrival. Each latest time is the top's share by plan at SS plus a margin of 40
to 78 ps, and the partition gets the rest of the period less the 36 ps setup
uncertainty. The specification derives every window from the top's logic,
wire and clock parts (Amesbury-SEM specification, section Partition port
budgets). The response router drives ``rsp_valid`` and ``rsp_data`` from a
two-entry output buffer, so ``rsp_ready`` only moves that buffer, and its
window ends at 520 ps. A negative earliest time on an input means that the
data may arrive that long before the mean clock arrival; on an output, that
the old value may be needed that long after it. For each port the first row
that names it applies.

.. include:: ctx_engine_port_windows.inc

Release 1.0 allowed the stream inputs ``rx_*`` and ``tx_tready`` down to
-50 ps. In release 1.1 their earliest time is -40 ps (Amesbury-SEM
specification, section Partition port budgets).

In the flat timing of R14 every window holds in all four placements, with a
worst use of 87.8% at SS (in ``u_ctx0``) and 80.6% at FF. The stream inputs
arrive at the earliest 32.6 ps before the partition's mean clock arrival at
SS, 7.4 ps inside their window (36.5 ps and 3.5 ps in R13). In R13
``rsp_ready`` used at most 444.7 ps of its 520 ps.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run on the release layouts (R13)
     - Result
   * - Sign-off of ``ctx_engine`` (function, equivalence, crossings, layout,
       DRC, LVS, IR drop, power, timing in both modes at SS, TT and FF)
     - PASS, 27 checks, in the whole run and with ``--release``; setup
       +42.1 ps at SS, hold +4.3 ps at FF
   * - Sign-off of ``amesbury_sem``, with the partition's views and its run
     - PASS, 29 checks, in the whole run and with ``--release``; setup
       +123.3 ps at SS, hold +9.1 ps at FF
   * - Flat timing of both levels, extracted (own check)
     - setup +48 ps at SS, hold +23 ps at SS and +5 ps at FF
   * - Partition port windows in all four placements (own check)
     - no miss; worst use 88.2% at SS, 80.6% at FF
   * - Scan shift through every chain, four-state check after reset, lookup
       and capture latency on the routed netlists (own checks)
     - pass: 8 and 41 chains, no unknown control output, 7 and 3 cycles
   * - Bus plan against the routed design (own check)
     - 30 buses match
   * - Cells as placed, by class (own check)
     - 189,908 in the whole design, 2,236 of them hold buffers
   * - Hand-off views of both levels (``make handoff``)
     - pass: 15 views of the partition and 14 of the top, each present, not
       empty and of its kind

The ECO'd top of release 1.2 was first run in R14, on the same partition,
and then built again with the partition from a clean checkout in R15, the
release build, with the same layouts and figures:

.. list-table::
   :header-rows: 1

   * - Run on the ECO'd top (R15)
     - Result
   * - Sign-off of ``ctx_engine``
     - PASS, 27 checks, in the whole run and with ``--release``
   * - Sign-off of ``amesbury_sem_eco``, with the partition's views and its run
     - PASS, 30 checks, in the whole run and with ``--release``; setup
       +91.2 ps at SS, hold +7.6 ps at FF; frozen
       against release 1.1's routed top: no change of ports, pins, pin order,
       outline or clock tree, no cell moved
   * - Equivalence of the ECO'd routed netlist to the patched RTL
     - proved
   * - Own checks on the ECO'd layouts (flat timing, port windows, scan,
       four-state check, latency, bus plan, cells, IR drop, power)
     - pass; flat setup +48 ps at SS, hold +5 ps at FF; worst window use 87.8%
       at SS, 80.6% at FF
   * - Hand-off views (``make handoff``)
     - pass: 15 views of the partition and 14 of the ECO'd top

Timing of paths through the SRAMs is an estimate in every run above, and so
are power and IR drop. DRC passes with markers only of the classes that the
kit's stock blocks break as well (via arrays under wide straps, select-layer
width, M4 and M5 spacing), 363,450 at the top and 22,816 in the partition in
R13, and 365,577 on the ECO'd top in R15, whose sample covers every cell that
the ECO added. The sign-off deck ran on a sample of each die's windows (541 of 2,701 at
the top, 51 of 255 in the partition), so your DRC run of the chip will show
these classes in larger numbers.

These were not run:

- timing or power with SRAM views of the slow or fast corner, or with their
  real power, which the kit does not provide;
- DRC and LVS of the SRAMs themselves, which have no layout here;
- dynamic IR drop and electromigration, since the drop analysis is static;
- gate-level simulation with back-annotated delays, since the netlist runs use
  no cell delays;
- an antenna check, since the kit has no antenna rules;
- timing of the block in the chip, with your clock tree, bumps and package;
- a comparison of the Liberty views with the flat timing of the layout, since
  the flat check times the netlists of both levels and not their views.

Known limits
------------

An insert whose four places in the lookup table are taken moves up to two
entries to make room, and a session update that changes the deadline of a
client with a timer entry moves that entry to its new slot (Amesbury-SEM
specification, sections Relocation and Arms and moves). A lookup that meets a
move waits for it at most 15 cycles, and in the testbench every port keeps one
frame every 5 cycles while moves run. The function has the limits that the
specification states (Amesbury-SEM specification, section Known limits):

- The set functions are linear in the key, so a plan of MACs a power of two
  apart can have fewer places than keys. For example, 1,024 MACs per port
  2^13 apart, the same on all four ports, have 3,072 places for their 4,096
  keys and lose 1,024 with set full. Of the 74 plans of 1,024 MACs per port
  with strides 2^1 to 2^38, 14 lose keys even with two moves, up to 1,536.
  Contiguous blocks are never refused, and in the sizing model two moves
  refuse none of 4,096 random keys over 10,000 seeds.
- Keys whose signatures differ by one of 127 patterns (0x041041 among them)
  have offsets that differ by one value in every way. When their low MAC bits
  differ by that value too, they share all four places, so a fifth such key is
  refused. Keys built to share one set of one way lose at most 21 of 4,096
  with two moves.
- A deadline whose wheel slot is full fires one tick late for each full slot
  it passes, so more than five deadlines of one port in one tick spread over
  the following ticks. Each slot passed costs the wheel two cycles, so the arms
  and moves of many clients started in one tick can hold the port's requests
  for up to about 840 cycles (1.0 us) for each request that the wheel takes.
- A moved entry that had passed more than four filled slots fires at its old
  time. Its timer event then acts on the new deadline, late if it has passed,
  or re-arms for it.
- Only the first 64 bytes of PPPoE tags and DHCP options are read.
