R05: top grid made to carry the partitions' current
===================================================

R04's IR drop, 3.06% on VDD and 3.20% on VSS against the top's 1.7%, came from
the grid into the partitions. Over each partition the M7 straps stood every
10.8 um, so each M6 supply stripe of a partition had about 15 via stacks per
rail, and the nearest strap lay 4.4 um from the column where the partition's
current enters, which cost about 9 mV on M6 alone. M8 and M9 were 1.6 um wide.

The grid script (``flow/common/pdn_top.tcl``) now puts the M7 straps over the
partitions every 2.7 um at the layer's widest 0.544 um, with one strap of each
rail 0.544 um either side of each partition's centre column, about 62 via
stacks per stripe and rail. M8 is 2.0 um wide (the layer's widest) on an 8 um
pitch, and M9 4.5 um on a 12.5 um pitch, so that one strap of each rail lies
under every 16 um bump. A first build put M8 straps across the partitions'
halo edges and routed with 858 V7 violations; the M8 offset was moved from 4.0
to 2.2 um and the rebuild routed clean. The bump points given to sign-off were
written again for the new straps.

Sign-off on the rebuilt layout (``--only power,ir,grid,routing``)::

    PASS  power        4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    ir_drop_pct 1.099   ir_drop_mv 7.691   power_mw 230.7

.. list-table::
   :header-rows: 1

   * - Rail
     - R04
     - R05
   * - VDD
     - 3.06% (21.4 mV)
     - 1.06% (7.44 mV), first build
   * - VSS
     - 3.20% (22.4 mV)
     - 1.10% (7.69 mV)

The flow's final report on the rebuilt layout read setup +117.6 ps (SS) and
+324.9 ps (FF), and hold +22.0 ps (SS) and +11.6 ps (FF). The other checks of
the whole sign-off run, the flat timing and the bus plan were not run again on
this layout.
