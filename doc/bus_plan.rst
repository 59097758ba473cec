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
     - 9269
     - 145.4
     - 4.3
     - 3
   * - ``request0``
     - 114
     - ``u_ctx0`` to ``u_arbiter``
     - M2-M7
     - ``u_station0`` (89)
     - 617
     - 142.1
     - 25.2
     - 2
   * - ``response0``
     - 34
     - ``u_router0`` to ``u_ctx0``
     - M2-M7
     - none
     - 99
     - 165.4
     - 28.5
     - 1
   * - ``command0``
     - 34
     - ``u_cmd`` to ``u_ctx0``
     - M2-M7
     - none
     - 157
     - 197.3
     - 41.4
     - 1
   * - ``rx0``
     - 148
     - ``rx0_*`` to ``u_ctx0``
     - M2-M5
     - none
     - 148
     - 205.1
     - 53.7
     - 1
   * - ``tx0``
     - 147
     - ``u_ctx0`` to ``tx0_*``
     - M2-M7
     - none
     - 147
     - 157.8
     - 37.5
     - 0
   * - ``arm0``
     - 50
     - ``u_station0`` to ``u_wheel0``
     - M2-M7
     - none
     - 125
     - 97.0
     - 30.6
     - 1
   * - ``request1``
     - 114
     - ``u_ctx1`` to ``u_arbiter``
     - M2-M7
     - ``u_station1`` (89)
     - 441
     - 142.1
     - 12.1
     - 2
   * - ``response1``
     - 34
     - ``u_router1`` to ``u_ctx1``
     - M2-M7
     - none
     - 76
     - 154.2
     - 20.1
     - 1
   * - ``command1``
     - 34
     - ``u_cmd`` to ``u_ctx1``
     - M2-M7
     - none
     - 36
     - 142.3
     - 41.4
     - 1
   * - ``rx1``
     - 148
     - ``rx1_*`` to ``u_ctx1``
     - M2-M6
     - none
     - 148
     - 208.1
     - 51.7
     - 1
   * - ``tx1``
     - 147
     - ``u_ctx1`` to ``tx1_*``
     - M2-M7
     - none
     - 147
     - 160.8
     - 37.5
     - 0
   * - ``arm1``
     - 50
     - ``u_station1`` to ``u_wheel1``
     - M2-M7
     - none
     - 105
     - 186.4
     - 12.1
     - 1
   * - ``request2``
     - 114
     - ``u_ctx2`` to ``u_arbiter``
     - M2-M7
     - ``u_station2`` (89)
     - 331
     - 142.1
     - 25.2
     - 2
   * - ``response2``
     - 34
     - ``u_router2`` to ``u_ctx2``
     - M2-M7
     - none
     - 69
     - 263.7
     - 23.3
     - 1
   * - ``command2``
     - 34
     - ``u_cmd`` to ``u_ctx2``
     - M2-M7
     - none
     - 36
     - 225.7
     - 43.8
     - 1
   * - ``rx2``
     - 148
     - ``rx2_*`` to ``u_ctx2``
     - M2-M7
     - none
     - 148
     - 204.3
     - 51.3
     - 1
   * - ``tx2``
     - 147
     - ``u_ctx2`` to ``tx2_*``
     - M2-M5
     - none
     - 147
     - 157.3
     - 37.5
     - 0
   * - ``arm2``
     - 50
     - ``u_station2`` to ``u_wheel2``
     - M2-M7
     - none
     - 124
     - 167.8
     - 16.2
     - 1
   * - ``request3``
     - 114
     - ``u_ctx3`` to ``u_arbiter``
     - M2-M7
     - ``u_station3`` (89)
     - 631
     - 142.1
     - 12.1
     - 2
   * - ``response3``
     - 34
     - ``u_router3`` to ``u_ctx3``
     - M2-M7
     - none
     - 114
     - 215.1
     - 11.9
     - 1
   * - ``command3``
     - 34
     - ``u_cmd`` to ``u_ctx3``
     - M2-M7
     - none
     - 124
     - 153.3
     - 39.6
     - 1
   * - ``rx3``
     - 148
     - ``rx3_*`` to ``u_ctx3``
     - M2-M5
     - none
     - 148
     - 200.4
     - 49.1
     - 1
   * - ``tx3``
     - 147
     - ``u_ctx3`` to ``tx3_*``
     - M2-M5
     - none
     - 147
     - 153.2
     - 37.5
     - 0
   * - ``arm3``
     - 50
     - ``u_station3`` to ``u_wheel3``
     - M2-M7
     - none
     - 126
     - 152.0
     - 12.9
     - 1
   * - ``result``
     - 40
     - ``u_lookup`` to ``u_router0`` ``u_router1`` ``u_router2`` ``u_router3``
     - M2-M7
     - none
     - 645
     - 154.2
     - 14.9
     - 1
   * - ``apb``
     - 85
     - ``apb_*`` to ``u_apb_regs``
     - M2-M7
     - none
     - 228
     - 953.0
     - 26.0
     - 1
   * - ``scan``
     - 82
     - ``scan_in`` to ``u_apb_regs`` ``u_capture`` ``u_ctx0`` ``u_ctx1`` ``u_ctx2`` ``u_ctx3`` ``u_lookup`` ``u_station0`` ``u_station1`` ``u_wheel2``
     - M2-M7
     - none
     - 231
     - 73.6
     - 13.0
     - 1
   * - ``reset_core``
     - 1
     - ``rst_core_n`` to ``u_ctx0`` ``u_ctx1`` ``u_ctx2`` ``u_ctx3``
     - M2-M7
     - ``u_core_reset`` (1); ``u_core_reset`` (1); ``partition_reset_n`` (4)
     - 23
     - 185.1
     - 16.9
     - 4
   * - ``reset_apb``
     - 1
     - ``rst_apb_n`` to ``u_apb_regs``
     - M2-M6
     - ``u_apb_reset`` (1); ``u_apb_reset`` (1)
     - 48
     - 953.0
     - 28.7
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

Every bus meets setup and hold. The worst setup slack of any bus is 73.6 ps
(``scan`` at the slow corner) and the worst hold slack 4.3 ps (``capture`` at
the fast corner), against 39 ps and 4 ps for the whole flat design.

Capture corridor
----------------

The specification places the three capture stages at the west edge, the middle
of the die and the east edge, in a corridor of their own on M6 and M4. The
corridor runs from y = 158 to 186 um, just above the partition row, and a soft
placement blockage keeps the rest of the logic out of it between the stage
fences. In the routed top the stages sit at x = 18, 360 and 703 um and
y = 173 to 174 um (the mean of each stage's 576 registers), so each of the two
hops between stages spans about 340 um.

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

A span of length L behind a repeater reaches its far end with a transition of
about sqrt(s² + (2.2 rL (cL/2 + C))²), where s is the repeater's own output
transition into the span, r and c are the wire values and C is the next input.
Left whole, a hop of 340 um on M4 has 6.9 kohm and 64 fF, and the wire alone
gives about 490 ps of transition, half again the kit's limit of 320 ps. The
router does not lay the wires straight: on the first global routes of the
corridor, in a trial build of run R07, the median wire was 1.27 times its
straight length. With that allowance, a span of 170 um on M4 behind a BUFx4
(about 1.7 kohm at SS) reaches about 260 ps, and that build's global routes
put 23 inputs over the limit. A span of 113 um reaches about 140 ps, under
half the limit, for about 145 ps of delay, so the three spans of a hop take
about 440 ps and leave half of the cycle unused. The fastest spacing on M4,
about 130 um, lies close to this pitch.

Each bit's hop therefore carries a BUFx4 beside the launching register and two
more at one and two thirds of the way to the next stage, placed after global
placement by ``flow/amesbury_sem/corridor.tcl``. The chain's cells and wires
are kept from later repair, and its wires may use M4 to M6 only. The scan
connection to the register's neighbour stays on the register's own net, and
the inverter in front of the next register stays on its own, so that hold
repair can still reach both. The long nets between the capture ports and the
edge stages may use M4 to M7 and keep their repair, since the port timing at
the edges needs hold buffers there.

Measured
~~~~~~~~

The bus has 469,200 um of wire, 47% on M4 and 40% on M6. M5 carries 9% and
M2, M3 and M7 together 4%, mostly the ways into the register pins and the
wires at the ports. The middle 80% of the long horizontal wires lie between
y = 161 and 184 um. The repeaters of the bus lie on its four hops as follows.

.. list-table::
   :header-rows: 1

   * - Hop
     - Repeaters
     - Of which
   * - ``capture_in_*`` to ``u_stage0``
     - 3,384
     - 576 input buffers, 2,808 hold buffers that the port timing needs
   * - ``u_stage0`` to ``u_stage1``
     - 2,345
     - 1,728 in the chains, 576 input inverters, 41 repair buffers
   * - ``u_stage1`` to ``u_stage2``
     - 2,384
     - 1,728 in the chains, 576 input inverters, 80 repair buffers
   * - ``u_stage2`` to ``capture_out_*``
     - 1,156
     - 576 output inverters, 576 output buffers, 4 repair buffers

The repair buffers of the two middle hops sit between a stage's input inverter
and its register, a net that is left free for repair.

The worst setup slack is 145.4 ps, on a port input into the west stage at the
slow corner, and the worst hold slack 4.3 ps, on a port output of the east
stage at the fast corner. The hops between the stages were last timed on
their own in run R07, where their setup slack stayed above 400 ps. The worst
slew on a chain is 288 ps at the slow corner, at the input of a stage's
inverter behind a routed span of 151 um, against the limit of 320 ps. It is
also the worst slew of the top. The output follows the input after exactly
three cycles, as the specification requires.

Request band
------------

Each partition's request channel rises from its north pins to the station
above it and runs on to the arbiter ingress at the middle of the die. The
stations sit at x = 130, 301, 419 and 589 um and y = 191 to 193 um. The middle
80% of the long horizontal wires of the four channels lie between y = 186 and
197 um, so the request band sits directly above the capture corridor. Some
wires of ``request2`` and ``request3`` drop to y = 163 um, inside the
corridor.

The vertical runs from the partitions' pins to the stations, 456 nets, are
shorter than the repeater pitch (95 um of routed wire at most), so they carry
no repeater. They may use M4 to M7 and are kept from repair. The stations'
other nets of 20 um or more are held to M4 to M7 as well, but keep their
repair. The runs have 12,100 um of wire on M5 and 5,600 um on M7, besides
4,900 um on M6, 2,900 um on M4 and 34 um on M2 and M3. Each port's ready comes
straight from an inverter behind its station's ready register.

The four channels have 106,200 um of wire, in which the arbiter's ingress
nets are counted once for each channel that shares them: M4 30%, M6 28% and
M2 17% for the horizontal runs, and M5 14%, M3 7% and M7 4% for the vertical
runs. The M3 wire lies mostly on the arbiter's ingress logic and on short nets
inside the stations, which are left free. The latency is two cycles from the
partition key register to the ingress register, which are edges 0 and 2 of the
lookup round trip. The worst setup slack is 142.1 ps, the same on all four
channels at the slow corner, and the worst hold slack 12.1 ps (``request1``
and ``request3`` at the fast corner).

Run
---

The figures come from ``make checks-busplan`` on the routed layouts of both
levels of run R09, the release build of release 1.0 (commit 9dd8b20), with
the partition's final views and parasitics of the same build; it found 30
buses matching this table and no difference. R09's layouts equal R08's byte
for byte, where the table was first measured. The command writes the full
measurement, with the wire of each bus by layer and the places of its
stations, to ``build/checks/busplan/measured.csv``. The capture repeaters by
hop and the wire of the request runs were counted in the routed top's DEF of
R08, and the chain slew is from the flow's final timing report of that run.
The figures that name R07 were not measured again.

The two fixed latencies were shown again on the routed netlists of R09 by the
netlist testbench (``make checks-latency``):

::

    FIGURE lookup_round_trip_cycles 7
    FIGURE capture_latency_cycles 3
    latency: PASS, round trip 7 cycles (limit 11), capture bus 3 cycles

Checking the plan
-----------------

``make checks-busplan`` traces every bus again on the routed netlists of both
levels, times it at the slow and the fast corner, and reads its wires from the
routed top. It then compares the table above with the measurement. Widths,
ends, layers, stations, repeaters and latencies must match exactly, and each
slack must lie within 5 ps of the stated figure and must not be negative. When
you change the top's layout, run the command and take the new figures into the
table, which
``python3 checks/busplan/busplan.py table --measured build/checks/busplan/measured.csv``
prints in the form used here. You can check another copy of the plan with
``make checks-busplan BUSPLAN_PLAN=FILE``.
