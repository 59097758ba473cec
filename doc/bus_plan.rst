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
     - 17032
     - 103.6
     - 21.3
     - 3
   * - ``request0``
     - 114
     - ``u_ctx0`` to ``u_arbiter``
     - M2-M7
     - ``u_station0`` (89)
     - 615
     - 204.7
     - 27.6
     - 2
   * - ``response0``
     - 34
     - ``u_router0`` to ``u_ctx0``
     - M2-M7
     - none
     - 89
     - 220.6
     - 27.1
     - 1
   * - ``command0``
     - 34
     - ``u_cmd`` to ``u_ctx0``
     - M2-M7
     - none
     - 134
     - 282.2
     - 42.5
     - 1
   * - ``rx0``
     - 148
     - ``rx0_*`` to ``u_ctx0``
     - M2-M6
     - none
     - 149
     - 227.8
     - 62.9
     - 1
   * - ``tx0``
     - 147
     - ``u_ctx0`` to ``tx0_*``
     - M2-M5
     - none
     - 240
     - 167.3
     - 31.2
     - 0
   * - ``arm0``
     - 34
     - ``u_station0`` to ``u_wheel0``
     - M2-M7
     - none
     - 86
     - 184.5
     - 32.7
     - 1
   * - ``request1``
     - 114
     - ``u_ctx1`` to ``u_arbiter``
     - M2-M7
     - ``u_station1`` (89)
     - 379
     - 204.7
     - 20.0
     - 2
   * - ``response1``
     - 34
     - ``u_router1`` to ``u_ctx1``
     - M2-M7
     - none
     - 152
     - 129.0
     - 12.0
     - 1
   * - ``command1``
     - 34
     - ``u_cmd`` to ``u_ctx1``
     - M2-M6
     - none
     - 38
     - 326.6
     - 44.0
     - 1
   * - ``rx1``
     - 148
     - ``rx1_*`` to ``u_ctx1``
     - M2-M6
     - none
     - 148
     - 251.8
     - 54.3
     - 1
   * - ``tx1``
     - 147
     - ``u_ctx1`` to ``tx1_*``
     - M2-M7
     - none
     - 150
     - 192.0
     - 31.2
     - 0
   * - ``arm1``
     - 34
     - ``u_station1`` to ``u_wheel1``
     - M2-M7
     - none
     - 121
     - 209.2
     - 20.8
     - 1
   * - ``request2``
     - 114
     - ``u_ctx2`` to ``u_arbiter``
     - M2-M7
     - ``u_station2`` (89)
     - 320
     - 174.3
     - 27.6
     - 2
   * - ``response2``
     - 34
     - ``u_router2`` to ``u_ctx2``
     - M2-M7
     - none
     - 132
     - 258.3
     - 15.3
     - 1
   * - ``command2``
     - 34
     - ``u_cmd`` to ``u_ctx2``
     - M2-M6
     - none
     - 39
     - 255.3
     - 38.3
     - 1
   * - ``rx2``
     - 148
     - ``rx2_*`` to ``u_ctx2``
     - M2-M7
     - none
     - 150
     - 241.4
     - 64.8
     - 1
   * - ``tx2``
     - 147
     - ``u_ctx2`` to ``tx2_*``
     - M2-M6
     - none
     - 356
     - 182.0
     - 31.2
     - 0
   * - ``arm2``
     - 34
     - ``u_station2`` to ``u_wheel2``
     - M2-M7
     - none
     - 133
     - 174.3
     - 25.7
     - 1
   * - ``request3``
     - 114
     - ``u_ctx3`` to ``u_arbiter``
     - M2-M7
     - ``u_station3`` (89)
     - 652
     - 204.7
     - 27.6
     - 2
   * - ``response3``
     - 34
     - ``u_router3`` to ``u_ctx3``
     - M2-M7
     - none
     - 128
     - 234.2
     - 26.0
     - 1
   * - ``command3``
     - 34
     - ``u_cmd`` to ``u_ctx3``
     - M2-M7
     - none
     - 174
     - 312.9
     - 41.1
     - 1
   * - ``rx3``
     - 148
     - ``rx3_*`` to ``u_ctx3``
     - M2-M6
     - none
     - 148
     - 253.8
     - 49.5
     - 1
   * - ``tx3``
     - 147
     - ``u_ctx3`` to ``tx3_*``
     - M2-M6
     - none
     - 318
     - 193.4
     - 31.2
     - 0
   * - ``arm3``
     - 34
     - ``u_station3`` to ``u_wheel3``
     - M2-M7
     - none
     - 93
     - 241.9
     - 26.2
     - 1
   * - ``result``
     - 40
     - ``u_lookup`` to ``u_router0`` ``u_router1`` ``u_router2`` ``u_router3``
     - M2-M7
     - none
     - 715
     - 129.0
     - 9.9
     - 1
   * - ``apb``
     - 85
     - ``apb_*`` to ``u_apb_regs``
     - M2-M7
     - none
     - 316
     - 962.1
     - 40.3
     - 1
   * - ``scan``
     - 82
     - ``scan_in`` to ``partition_reset_n`` ``u_apb_regs`` ``u_arbiter`` ``u_bridge`` ``u_capture`` ``u_ctx0`` ``u_ctx1`` ``u_ctx2`` ``u_ctx3`` ``u_wheel0`` ``u_wheel3``
     - M2-M7
     - none
     - 243
     - 164.1
     - 19.2
     - 1
   * - ``reset_core``
     - 1
     - ``rst_core_n`` to ``u_ctx0`` ``u_ctx1`` ``u_ctx2`` ``u_ctx3``
     - M2-M7
     - ``u_core_reset`` (1); ``u_core_reset`` (1); ``partition_reset_n`` (4)
     - 22
     - 197.6
     - 47.8
     - 4
   * - ``reset_apb``
     - 1
     - ``rst_apb_n`` to ``u_apb_regs``
     - M2-M7
     - ``u_apb_reset`` (1); ``u_apb_reset`` (1)
     - 53
     - 962.1
     - 32.1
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

Every bus meets setup and hold. The worst setup slack of any bus is 103.6 ps
(``capture`` at the slow corner) and the worst hold slack 9.9 ps (``result``
at the fast corner), against 63 ps and 7 ps for the whole flat design.

Capture corridor
----------------

The specification places the three capture stages at the west edge, the middle
of the die and the east edge, in a corridor of their own on M6 and M4. In the
routed top the stages sit at x = 22, 366 and 706 um and y = 172 um (the mean of
each stage's 576 registers), so the two hops between stages span about 340 um
each. The middle 80% of the bus's long horizontal wires lie between y = 160 and
184 um, just above the partition row.

The bus has 450,400 um of wire. Its horizontal runs use M2 (39%), M4 (35%) and
M6 (20%), and its vertical runs M3 (4%), M5 (2%) and M7 (1%). You should note
that the router takes M2 as well as the planned M4 and M6 for a large share of
the corridor. The 2,304 bit hops carry 17,032 repeaters, about seven each. The
worst setup slack is 103.6 ps at the slow corner and the worst hold slack
21.3 ps at the fast corner. The output follows the input after exactly three
cycles, as the specification requires.

Request band
------------

Each partition's request channel rises from its north pins to the station
above it and runs on to the arbiter ingress at the middle of the die. The
stations sit at x = 132, 302, 417 and 586 um and y = 190 to 196 um. The long
horizontal wires of the four channels lie mostly between y = 186 and 203 um, so
the request band sits directly above the capture corridor. Some wires of
``request1`` and ``request2`` drop to y = 171 to 175 um and share its upper
edge.

The four channels have 103,500 um of wire: M4 29%, M6 28% and M2 17% for the
horizontal runs, and M5 14%, M3 9% and M7 4% for the vertical runs. The
Floorplan section plans the vertical runs on M5 and M7, but the router puts
more of them on M3 than on M7. The latency is two cycles from the partition key
register to the ingress register, which are edges 0 and 2 of the lookup round
trip. The worst setup slack is 174.3 ps (``request2``) and the worst hold
slack 20.0 ps (``request1``).

Run
---

The figures come from ``make checks-busplan`` on the top's routed layout and
the partition's final views and parasitics of run R06 (commit 0b0bfa2). The command writes the full measurement,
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
