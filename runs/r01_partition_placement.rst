R01: first placement of the partition
=====================================

The partition ``ctx_engine`` was synthesized at full size with both clock
periods set and every register kept, then floorplanned, scan-swapped, placed
and stitched (``make ctx_engine-place``, 8 threads). It reached detailed
placement with positive slack at the slow corner, with scan flops, clock gates,
5% derate, 10% on the SRAMs and 36 ps of setup uncertainty.

Synthesis counted 33,716 cells at the first run and 34,685 once the units were
complete, against the planned 28,000 (see the specification, section Size). The
core was sized from that count to 167.5 x 148.2 um.

A first floorplan faced the bank pins towards two side channels. The placer
left those channels empty, and the worst slack was 34 ps lower.
The banks were then aligned to the north edge in two facing pairs (MY, MY, R0,
R0 from west to east) with every pin edge towards the centre column.

From ``3_detailed_place.rpt``::

    tns max 0.00
    worst slack max 120.96
    Startpoint: u_rx_parser.u_input_queue.queue_count[0]$_DFF_P_
    Endpoint: u_rx_parser.u_vlan_strip.beat_length[11]$_DFFE_PP_
    Design area 12225 um^2 51% utilization.

Hold at placement was +21 ps, on ``rsp_data[6]`` into ``u_rsp_demux``. A trial
global route had no overflow and 19% track use, the tightest spot at 95% near
bank 2. The eight scan chains hold about 1,278 flops each.

The longest paths, all met, point at the RTL to shorten before routing: the
VLAN strip's beat length in ``rx_parser`` (28 levels), the parser's checksum
adders (18 to 23), the renewal-time multiply in the descriptor queue (24 to 25),
the 32-bit counters (35 levels) and the transmit header sums (23 to 25).

Not checked in this run: clock tree, fast corner, routing, IR drop.
