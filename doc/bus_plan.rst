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
     - 16264
     - 86.7
     - 12.6
     - 3
   * - ``request0``
     - 114
     - ``u_ctx0`` to ``u_arbiter``
     - M2-M7
     - ``u_station0`` (89)
     - 670
     - 208.4
     - 20.5
     - 2
   * - ``response0``
     - 34
     - ``u_router0`` to ``u_ctx0``
     - M2-M7
     - none
     - 99
     - 249.1
     - 34.6
     - 1
   * - ``command0``
     - 34
     - ``u_cmd`` to ``u_ctx0``
     - M2-M7
     - none
     - 174
     - 311.7
     - 41.8
     - 1
   * - ``rx0``
     - 148
     - ``rx0_*`` to ``u_ctx0``
     - M2-M5
     - none
     - 148
     - 247.2
     - 55.2
     - 1
   * - ``tx0``
     - 147
     - ``u_ctx0`` to ``tx0_*``
     - M2-M5
     - none
     - 176
     - 187.0
     - 31.2
     - 0
   * - ``arm0``
     - 34
     - ``u_station0`` to ``u_wheel0``
     - M2-M7
     - none
     - 94
     - 195.8
     - 25.3
     - 1
   * - ``request1``
     - 114
     - ``u_ctx1`` to ``u_arbiter``
     - M2-M7
     - ``u_station1`` (89)
     - 314
     - 208.4
     - 27.6
     - 2
   * - ``response1``
     - 34
     - ``u_router1`` to ``u_ctx1``
     - M2-M7
     - none
     - 89
     - 221.1
     - 25.1
     - 1
   * - ``command1``
     - 34
     - ``u_cmd`` to ``u_ctx1``
     - M2-M6
     - none
     - 39
     - 470.2
     - 44.2
     - 1
   * - ``rx1``
     - 148
     - ``rx1_*`` to ``u_ctx1``
     - M2-M7
     - none
     - 149
     - 248.7
     - 56.8
     - 1
   * - ``tx1``
     - 147
     - ``u_ctx1`` to ``tx1_*``
     - M2-M5
     - none
     - 162
     - 190.2
     - 31.2
     - 0
   * - ``arm1``
     - 34
     - ``u_station1`` to ``u_wheel1``
     - M2-M7
     - none
     - 122
     - 211.2
     - 31.9
     - 1
   * - ``request2``
     - 114
     - ``u_ctx2`` to ``u_arbiter``
     - M2-M7
     - ``u_station2`` (89)
     - 277
     - 208.4
     - 27.2
     - 2
   * - ``response2``
     - 34
     - ``u_router2`` to ``u_ctx2``
     - M2-M7
     - none
     - 110
     - 247.6
     - 15.5
     - 1
   * - ``command2``
     - 34
     - ``u_cmd`` to ``u_ctx2``
     - M2-M5
     - none
     - 35
     - 470.2
     - 45.5
     - 1
   * - ``rx2``
     - 148
     - ``rx2_*`` to ``u_ctx2``
     - M2-M6
     - none
     - 148
     - 239.3
     - 44.8
     - 1
   * - ``tx2``
     - 147
     - ``u_ctx2`` to ``tx2_*``
     - M2-M6
     - none
     - 147
     - 178.9
     - 31.2
     - 0
   * - ``arm2``
     - 34
     - ``u_station2`` to ``u_wheel2``
     - M2-M7
     - none
     - 92
     - 234.4
     - 31.9
     - 1
   * - ``request3``
     - 114
     - ``u_ctx3`` to ``u_arbiter``
     - M2-M7
     - ``u_station3`` (89)
     - 639
     - 208.4
     - 27.6
     - 2
   * - ``response3``
     - 34
     - ``u_router3`` to ``u_ctx3``
     - M2-M7
     - none
     - 125
     - 252.4
     - 26.5
     - 1
   * - ``command3``
     - 34
     - ``u_cmd`` to ``u_ctx3``
     - M2-M7
     - none
     - 180
     - 429.1
     - 41.9
     - 1
   * - ``rx3``
     - 148
     - ``rx3_*`` to ``u_ctx3``
     - M2-M6
     - none
     - 148
     - 237.2
     - 47.0
     - 1
   * - ``tx3``
     - 147
     - ``u_ctx3`` to ``tx3_*``
     - M2-M7
     - none
     - 147
     - 176.6
     - 31.2
     - 0
   * - ``arm3``
     - 34
     - ``u_station3`` to ``u_wheel3``
     - M2-M7
     - none
     - 96
     - 267.7
     - 28.6
     - 1
   * - ``result``
     - 40
     - ``u_lookup`` to ``u_router0`` ``u_router1`` ``u_router2`` ``u_router3``
     - M2-M7
     - none
     - 724
     - 221.1
     - 15.5
     - 1
   * - ``apb``
     - 85
     - ``apb_*`` to ``u_apb_regs``
     - M2-M7
     - none
     - 297
     - 893.1
     - 34.4
     - 1
   * - ``scan``
     - 82
     - ``scan_in`` to ``u_apb_regs`` ``u_capture`` ``u_ctx0`` ``u_ctx1`` ``u_ctx2`` ``u_ctx3`` ``u_station1`` ``u_wheel0`` ``u_wheel2`` ``u_wheel3``
     - M2-M7
     - none
     - 242
     - 214.8
     - 17.0
     - 1
   * - ``reset_core``
     - 1
     - ``rst_core_n`` to ``u_ctx0`` ``u_ctx1`` ``u_ctx2`` ``u_ctx3``
     - M2-M7
     - ``u_core_reset`` (1); ``u_core_reset`` (1); ``partition_reset_n`` (4)
     - 22
     - 253.5
     - 28.3
     - 4
   * - ``reset_apb``
     - 1
     - ``rst_apb_n`` to ``u_apb_regs``
     - M2-M7
     - ``u_apb_reset`` (1); ``u_apb_reset`` (1)
     - 57
     - 893.1
     - 33.7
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

Every bus meets setup and hold. The worst setup slack of any bus is 86.7 ps
(``capture`` at the slow corner) and the worst hold slack 12.6 ps (``capture``
at the fast corner), against 63 ps and 7 ps for the whole flat design.

Capture corridor
----------------

The specification places the three capture stages at the west edge, the middle
of the die and the east edge, in a corridor of their own on M6 and M4. In the
routed top the stages sit at x = 22, 363 and 701 um and y = 172 um (the mean of
each stage's 576 registers), so the two hops between stages span about 340 um
each. The middle 80% of the bus's long horizontal wires lie between y = 160 and
184 um, just above the partition row.

The bus has 458,400 um of wire. Its horizontal runs use M2 (37%), M4 (37%) and
M6 (18%), and its vertical runs M3 (5%), M5 (3%) and M7 (1%). You should note
that the router takes M2 as well as the planned M4 and M6 for a large share of
the corridor. The 2,304 bit hops carry 16,264 repeaters, about seven each. The
worst setup slack is 86.7 ps at the slow corner and the worst hold slack
12.6 ps at the fast corner. The output follows the input after exactly three
cycles, as the specification requires.

Request band
------------

Each partition's request channel rises from its north pins to the station
above it and runs on to the arbiter ingress at the middle of the die. The
stations sit at x = 130, 301, 419 and 590 um and y = 190 to 194 um. The long
horizontal wires of the four channels lie mostly between y = 185 and 199 um, so
the request band sits directly above the capture corridor. Some wires of
``request1`` and ``request2`` drop to y = 169 to 171 um and share its upper
edge.

The four channels have 94,500 um of wire: M4 31%, M6 21% and M2 18% for the
horizontal runs, and M5 15%, M3 10% and M7 5% for the vertical runs. The
Floorplan section plans the vertical runs on M5 and M7, but the router puts
more of them on M3 than on M7. The latency is two cycles from the partition key
register to the ingress register, which are edges 0 and 2 of the lookup round
trip. The worst setup slack is 208.4 ps (all four channels) and the worst hold
slack 20.5 ps (``request0``).

Run
---

The figures come from ``make checks-busplan`` on the top's routed layout and
the partition's final views and parasitics of run R06 (commit 6f0d3f6). The command writes the full measurement,
with the wire of each bus by layer and the places of its stations, to
``build/checks/busplan/measured.csv``.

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
