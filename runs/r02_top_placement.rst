R02: first placement of the top
===============================

The top ``amesbury_sem`` was synthesized with the partition as a black box,
timed by the Liberty view of the placed partition (R01), and placed on a die of
720 x 360 um with the four partitions in one row on the south edge
(``make amesbury_sem-place``, 8 threads). Its own logic is 19,159 cells, with
5,940 flops.

From ``3_detailed_place.rpt``::

    tns max 0.00
    worst slack max 51.89
    Design area 120514 um^2 47% utilization.

Hold was +60 ps. The scan enable first failed the 1.205 ns clock into the four
partitions by up to 233 ps, because one input had to reach every partition's
gates within a cycle. In the flow constraints it now has eight cycles for setup
and keeps its hold check at the launch edge: it changes only around shift,
whose clock is 10 ns, so 8 x 1.205 ns is still shorter than the real time it
has. The sign-off constraints hold it constant in ``func`` and time it at 10 ns
in ``shift``.

The partition's Liberty view used here was written with the flow constraints,
which name a driving cell, so its clock arcs carry that cell's delay (about
25 ps). The views must be written again one corner at a time, without it,
before the top's timing is taken as final.

Not checked in this run: global routing, clock tree, fast corner.
