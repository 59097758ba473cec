Amesbury-SEM bus plan
=====================

The top level of Amesbury-SEM joins the four context engine partitions on the
south edge to the request stations, the arbiter, the lookup table, the routers,
the timer wheels and the APB registers in the band above them. It also carries
the 576-bit capture bus of the traffic generator across the die from west to
east. This plan gives every bus of the top level as it is built in the routed
design, with its worst slack in the flat timing of both levels. The structure
and the floorplan behind it are given in the specification (Amesbury-SEM
specification, sections Floorplan, Lookup round trip and Capture bus), and the
ports in the interface document (Amesbury-SEM interface, section Channels
between the top and a partition).

Buses
-----

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Ends
     - Layers
     - Stations
     - Repeaters
     - Setup (ps)
     - Hold (ps)
     - Latency
   * - ``capture``
     - 576
     - ``capture_in_*`` to ``capture_out_*``
     - M2-M7
     - ``u_capture.u_stage0`` (576); ``u_capture.u_stage1`` (576); ``u_capture.u_stage2`` (576)
     - 6727
     - 163.0
     - 19.1
     - 3
   * - ``request0``
     - 114
     - ``u_ctx0`` to ``u_arbiter``
     - M2-M7
     - ``u_station0`` (89)
     - 633
     - 136.5
     - 16.6
     - 2
   * - ``response0``
     - 34
     - ``u_router0`` to ``u_ctx0``
     - M2-M7
     - none
     - 66
     - 208.6
     - 49.3
     - 1
   * - ``command0``
     - 34
     - ``u_cmd`` to ``u_ctx0``
     - M2-M7
     - none
     - 103
     - 325.4
     - 41.8
     - 1
   * - ``rx0``
     - 148
     - ``rx0_*`` to ``u_ctx0``
     - M2-M7
     - none
     - 148
     - 331.5
     - 56.6
     - 1
   * - ``tx0``
     - 147
     - ``u_ctx0`` to ``tx0_*``
     - M2-M5
     - none
     - 147
     - 288.8
     - 36.7
     - 0
   * - ``arm0``
     - 50
     - ``u_station0`` to ``u_wheel0``
     - M2-M7
     - none
     - 108
     - 197.2
     - 21.9
     - 1
   * - ``request1``
     - 114
     - ``u_ctx1`` to ``u_arbiter``
     - M2-M7
     - ``u_station1`` (89)
     - 515
     - 136.5
     - 16.6
     - 2
   * - ``response1``
     - 34
     - ``u_router1`` to ``u_ctx1``
     - M2-M7
     - none
     - 72
     - 184.7
     - 10.4
     - 1
   * - ``command1``
     - 34
     - ``u_cmd`` to ``u_ctx1``
     - M2-M7
     - none
     - 67
     - 466.0
     - 38.5
     - 1
   * - ``rx1``
     - 148
     - ``rx1_*`` to ``u_ctx1``
     - M2-M6
     - none
     - 148
     - 332.4
     - 64.2
     - 1
   * - ``tx1``
     - 147
     - ``u_ctx1`` to ``tx1_*``
     - M2-M7
     - none
     - 147
     - 290.5
     - 36.7
     - 0
   * - ``arm1``
     - 50
     - ``u_station1`` to ``u_wheel1``
     - M2-M7
     - none
     - 110
     - 296.8
     - 23.0
     - 1
   * - ``request2``
     - 114
     - ``u_ctx2`` to ``u_arbiter``
     - M2-M7
     - ``u_station2`` (89)
     - 194
     - 136.5
     - 16.6
     - 2
   * - ``response2``
     - 34
     - ``u_router2`` to ``u_ctx2``
     - M2-M7
     - none
     - 74
     - 228.2
     - 51.1
     - 1
   * - ``command2``
     - 34
     - ``u_cmd`` to ``u_ctx2``
     - M2-M7
     - none
     - 73
     - 275.7
     - 35.3
     - 1
   * - ``rx2``
     - 148
     - ``rx2_*`` to ``u_ctx2``
     - M2-M6
     - none
     - 148
     - 334.0
     - 64.2
     - 1
   * - ``tx2``
     - 147
     - ``u_ctx2`` to ``tx2_*``
     - M2-M5
     - none
     - 147
     - 292.9
     - 36.7
     - 0
   * - ``arm2``
     - 50
     - ``u_station2`` to ``u_wheel2``
     - M2-M7
     - none
     - 136
     - 213.4
     - 23.0
     - 1
   * - ``request3``
     - 114
     - ``u_ctx3`` to ``u_arbiter``
     - M2-M7
     - ``u_station3`` (89)
     - 481
     - 136.5
     - 16.6
     - 2
   * - ``response3``
     - 34
     - ``u_router3`` to ``u_ctx3``
     - M2-M7
     - none
     - 87
     - 190.7
     - 46.1
     - 1
   * - ``command3``
     - 34
     - ``u_cmd`` to ``u_ctx3``
     - M2-M7
     - none
     - 164
     - 278.4
     - 38.9
     - 1
   * - ``rx3``
     - 148
     - ``rx3_*`` to ``u_ctx3``
     - M2-M6
     - none
     - 148
     - 327.6
     - 60.6
     - 1
   * - ``tx3``
     - 147
     - ``u_ctx3`` to ``tx3_*``
     - M2-M7
     - none
     - 147
     - 285.3
     - 36.7
     - 0
   * - ``arm3``
     - 50
     - ``u_station3`` to ``u_wheel3``
     - M2-M7
     - none
     - 141
     - 197.9
     - 32.1
     - 1
   * - ``result``
     - 40
     - ``u_lookup`` to ``u_router0`` ``u_router1`` ``u_router2`` ``u_router3``
     - M2-M7
     - none
     - 865
     - 184.7
     - 10.4
     - 1
   * - ``apb``
     - 85
     - ``apb_*`` to ``u_apb_regs``
     - M2-M7
     - none
     - 240
     - 976.8
     - 35.1
     - 1
   * - ``scan``
     - 82
     - ``scan_in`` to ``u_apb_regs`` ``u_capture`` ``u_cmd`` ``u_ctx0`` ``u_ctx1`` ``u_ctx2`` ``u_ctx3`` ``u_lookup`` ``u_station0`` ``u_station2`` ``u_wheel1`` ``u_wheel3``
     - M2-M7
     - none
     - 219
     - 209.4
     - 39.6
     - 1
   * - ``reset_core``
     - 1
     - ``rst_core_n`` to ``u_ctx0`` ``u_ctx1`` ``u_ctx2`` ``u_ctx3``
     - M2-M7
     - ``u_core_reset`` (1); ``u_core_reset`` (1); ``partition_reset_n`` (4)
     - 24
     - 271.8
     - 37.4
     - 4
   * - ``reset_apb``
     - 1
     - ``rst_apb_n`` to ``u_apb_regs``
     - M2-M7
     - ``u_apb_reset`` (1); ``u_apb_reset`` (1)
     - 46
     - 976.8
     - 39.0
     - 3

The columns are read as follows.

- Width counts the bits at the pin end of a bus, valid, data and ready
  together. For a bus between two units of the top (``arm``, ``result``), it
  counts the registers that drive the bus in both directions.
- Ends name the top pins (``NAME_*`` for a group) or the units where the data
  of the bus starts and ends. The ready signals run the other way.
- Layers are the routing layers that carry wire of the bus's top-level nets in
  the routed top.
- Stations are the registers between the ends on the shortest register path,
  by unit and with their count, in the order that the data meets them.
- Repeaters are the buffers and inverters on the bus's top-level nets, hold
  buffers included.
- Setup and hold give the worst slack at any pin on the paths of the bus, from
  each station to the next, in the functional mode with extracted parasitics of
  both levels. Each is the worst of the slow and the fast corner.
- Latency counts the clock edges between the data leaving one end and arriving
  at the other. A register at an end counts its own edge and a top pin counts
  none, so the transmit streams, which leave the partition's output registers
  straight to the pins, have a latency of 0.

Every bus meets setup and hold. The worst setup slack of any bus is 136.5 ps
(the four ``request`` buses, on the arbiter's shared ingress logic, at the slow
corner) and the worst hold slack 10.4 ps (``response1`` and ``result`` at the
fast corner), against 120 ps and 5 ps for the whole flat design. The table and
these figures come from run R24.

Capture corridor
----------------

The specification places the three capture stages at the west edge, the middle
of the die and the east edge, in a corridor of their own on M6 and M4. The
corridor runs from y = 157 to 191 um, just above the partition row, and a soft
placement blockage keeps the rest of the logic out of it between the stage
fences. The stage fences and the bus take its lower 30 um. The top 4 um stay
free for the request buses, which pass there under the lookup ways on their
way to the arbiter. In the routed top the stages sit at x = 15, 360 and
705 um and y = 172 um (the mean of each stage's 576 registers), so each of the
two hops between stages spans about 345 um.

Lanes
~~~~~

Each bit has a lane of its own, 0.052 um above the last, in the order of its
ports on the west and east edges. Its three registers are placed on the lane
and keep the place along the corridor that placement gave them, and its
repeaters are placed on the lane as well, so that each bit runs straight
across the die. Where two repeaters of a hop would share a row, they are set
side by side along it.

The lanes follow from the tracks that the bus finds where it crosses the power
grid's M5 columns, every 5.4 um. There the stacked vias from the cell rails up
to M5 cut M4 tracks, and those from M5 up to M8 cut M6 tracks. In run R09 the
stages' registers lay at the top and bottom of their fences, the bus crowded
those rows of the 28 um corridor, and global routing ended 1,178 tracks over
capacity at the columns, with the rows between them half empty. With the VDD
and VSS columns of a pair side by side, the two columns' stacks also shared one
routing cell and took a third of its M4 tracks. The corridor is now 34 um
tall, the bus spreads evenly over 30 um of it, and each VSS column stands
halfway between two VDD columns. That leaves about a fifth of the derated M4
and M6 tracks free at every column.

Repeater pitch
~~~~~~~~~~~~~~

A hop between stages has the whole period of 1,205 ps. After the 36 ps of
uncertainty, the register's clock-to-output (about 110 ps at SS) and the next
stage's input inverter and setup time (about 140 ps), about 900 ps remain for
the wire, so the delay does not set the pitch. The slew does. The wire values
of the kit are given below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - M4
     - 20.3
     - 0.189
   * - M6
     - 11.9
     - 0.176

A span of routed length L behind a repeater reaches its far end with a
transition of about sqrt(s² + (2.2 rL (cL/2 + C))²), where s is the
repeater's own output transition into the span, r and c are the wire values
and C is the next input. The wire term grows with the square of L. On M4 it
alone reaches the kit's limit of 320 ps at about 275 um. The router lays a
few wires of the bus up to half as long again as the line they follow. A
BUFx12f, with an output transition of about 40 ps at SS into such a span, could
drive 172 um in a straight line, two spans a hop (run R10). The repeater is
chosen by power instead. Most of the bus's power is the switching of its wires,
which the repeaters do not change, and a BUFx12f has four times the input
capacitance of a BUFx4 (2.34 against 0.54 fF) and more internal power: its
chains drew 10.97 mW at TT on the workload, and BUFx4 chains 9.47 mW in
release 1.0 with more repeaters. A BUFx4 drives a straight 120 um span, 180 um
as routed at most, with a transition of about 120 ps at SS at the next input,
well inside the limit. A hop of up to 360 um then takes three spans and a
longer one four; the hop's length between the two registers of a bit sets
it.

Each bit's hop therefore carries a BUFx4 beside the launching register and two
or three more evenly along the way to the next stage, placed after global
placement by ``flow/amesbury_sem/corridor.tcl``. In the routed top of R12, 926
of the 1,152 hops have three spans and 226 four, 3,682 repeaters in all. The
chain's cells and wires are kept from later repair, and its wires may use M4
to M6 only. The scan connection to the register's neighbour stays on the
register's own net, and the inverter in front of the next register stays on
its own, so that hold repair can still reach both. The long nets between the
capture ports and the edge stages may use M4 to M7 and keep their repair.

In run R10 a first layout with two BUFx12f spans on every hop put two chain
inputs over the limit (384 and 345 ps at SS), both behind spans of about
195 um that the router laid 1.4 times as long, near the middle of the die.

West stage clock
~~~~~~~~~~~~~~~~

The capture inputs are timed from the mean clock arrival of the top's
registers. The west stage is clocked by a branch of its own from the tree's
root, aimed 60 ps before the rest of the tree at FF, so that the short paths
from the ports meet hold without hold buffers. The specification gives the
reason and the figures (Clock trees).

Measured
~~~~~~~~

The figures of this section come from run R10. In R24 the bus has 464,800 um
of wire (47% on M4 and 42% on M6) and 6,727 repeaters. In R10 it had
454,200 um of wire, 50% on M4 and 41% on M6. M5 carries 5% and
M2, M3 and M7 together 5%, mostly the ways into the register pins and the
wires at the ports. The middle 80% of the long horizontal wires lie between
y = 161 and 186 um. The bus has 6,572 repeaters: 3,682 in the chains, the
stages' 1,728 inverters, 576 input and 577 output buffers and 9 repair
buffers, and no hold buffer. With the BUFx12f chains of run R10 they lay on
its four hops as follows.

.. list-table::
   :header-rows: 1

   * - Hop
     - Repeaters
     - Of which
   * - ``capture_in_*`` to ``u_stage0``
     - 576
     - 576 input buffers, no hold buffer
   * - ``u_stage0`` to ``u_stage1``
     - 2,133
     - 1,546 in the chains, 576 input inverters, 11 repair buffers
   * - ``u_stage1`` to ``u_stage2``
     - 2,085
     - 1,509 in the chains, 576 input inverters
   * - ``u_stage2`` to ``capture_out_*``
     - 1,153
     - 576 output inverters, 577 output buffers

In R10 the hold repair after routing also sized 252 of the input buffers up
to the kit's delay cells HB1xp67 and HB2xp67. That step now keeps the flow's
cell bar.

The worst setup slack is 176.5 ps at the slow corner (from
``capture_in_data[457]``), and the worst hold slack 13.4 ps (at
``capture_out_data[80]``, fast corner). In R10,
from the ports into the west stage the setup slack at SS was 186.5 ps at worst
and 220.9 ps at the median, and the worst slew on a chain 209 ps at the slow
corner, against the limit of 320 ps. The output follows the input after exactly three cycles, as
the specification requires.

Request band
------------

Each partition's request channel rises from its north pins to the station
above it and runs on to the arbiter ingress at the middle of the die. The stations sit at x = 131, 284, 431 and 587 um and y = 199 to 201 um. The middle
80% of the long horizontal wires of the four channels lie between y = 169 and
208 um, so the request band sits directly above the capture corridor and uses
the corridor's free top rows under the lookup ways.

The vertical runs from the partitions' pins to the stations, 456 nets, are
shorter than the longest span of the capture bus (103 um in a straight line at
most), so they carry no repeater. They may use M4 to M7 and are kept from
repair, except that after routing a run whose partition output has more than
256 ps of slew at SS gets a BUFx4 beside the pin, since the partition's hold
repair can leave a delay cell as that output's driver (10 runs in R24). The stations' other nets of 20 um or more are held to M4 to M7 as
well, but keep their repair. Each port's ready comes straight from an inverter
behind its station's ready register.

The four channels have 98,600 um of wire, in which the arbiter's ingress
nets are counted once for each channel that shares them: M6 28%, M4 26% and
M2 16% for the horizontal runs, and M5 16%, M3 9% and M7 5% for the vertical
runs. The M3 wire lies mostly on the arbiter's ingress logic and on short nets
inside the stations, which are left free. The latency is two cycles from the
partition key register to the ingress register, which are edges 0 and 2 of the
lookup round trip. In R24 the worst setup slack is 136.5 ps at the slow corner,
and the worst hold slack 16.6 ps at the fast corner.

Run
---

The table and the slacks above come from ``make checks-busplan`` at 830.08
MHz on the routed partition and top of run R24. The wire lengths, layer shares
and station places in the sections on the corridor and the request band were
measured on the routed tops of R12 and R14 (release 1.2) and were not taken
again. The port delays are set against the mean clock arrival by naming the
one register whose arrival lies closest to the mean as the reference pin, so
each port path shares part of the clock tree with that register and gets
common-path credit from it.

That credit is given only on the outputs, and the chip's receiving registers
do not share this tree, so it can be optimistic by up to 70 ps at SS and 41
ps at FF. Timed again without it on the routed tops of R12 and R14 (the
timer's common-path credit turned off, the bus check's netlists, parasitics
and constraints), no port is missed. The worst output setup slack at SS is
138.2 ps (scan outputs, R12) and the worst output hold slack at FF is 2.7 ps
on the capture outputs (R14; 3.0 ps in R12), with 6.6 ps on the transmit
outputs. The inputs get no credit and read the same either way. The command writes the
full measurement, with the wire of each bus by layer and the places of its
stations, to ``build/checks/grade_830/busplan/measured.csv``. The capture repeaters by
hop above were counted in R10's routed netlist, and its chain slews come from a
timing session on its extracted wires. The figures that name R07 or R09 were
not measured again.

The two fixed latencies were shown again on the routed netlists of R24 by the
netlist testbench (``make checks-latency``):

::

    FIGURE lookup_round_trip_cycles 7
    FIGURE capture_latency_cycles 3
    latency: PASS, round trip 7 cycles (limit 11), capture bus 3 cycles

Checking the plan
-----------------

``make checks-busplan GRADE=830`` traces every bus again on the routed netlists of both
levels, times it at the slow and the fast corner, and reads its wires from the
routed top. It then compares the table above with the measurement. Widths,
ends, layers, stations, repeaters and latencies must match exactly, and each
slack must lie within 5 ps of the stated figure and must not be negative. When
you change the top's layout, run the command and take the new figures into the
table, which
``python3 checks/busplan/busplan.py table --measured build/checks/grade_830/busplan/measured.csv``
prints in the form used here. You can check another copy of the plan with
``make checks-busplan GRADE=830 BUSPLAN_PLAN=FILE``. The slacks are those
of 830.08 MHz, so the check at the 900 MHz grade (``GRADE=900``) differs in
them.
