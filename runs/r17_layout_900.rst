R17: both levels laid out at 1,111 ps
=====================================

The first layouts of release 1.3 close both levels with ``clk_core`` at
1,111 ps (``FLOW_PERIOD``), from the RTL with release 1.2's fix and the
constraints that take the period from ``CLK_CORE_PERIOD``. Each build ran
``make THREADS=8 amesbury_sem-final`` in the working build folder, so every
stage of both levels was redone. Four builds were started; the first two were
stopped once their logs showed a constraint fault, and each fault was fixed
before the next build.

R17a: output delays counted the wrong way
-----------------------------------------

The constraints of 26d5de6 count port delays from the mean clock arrival as a
number, and added the mean to an output's window as they do to an input's.
An output's required time counts from the clock's ideal edge, so that took
the tree's latency off the partition's side twice. After the partition's
tree the flow saw every scan output fail, and the repair spent itself on
them::

    [INFO LPN-0116] The worst path runs from u_rx_parser.u_header_fields.area\[397\]$_DFFE_PP_/CLK to scan_out[7], with slack -567.066.

Sign-off timing of that partition agreed (``output_setup/func/SS``
-0.544 ns, 270 of 270 ends). From c65e60f an output delay is the window less
the mean, and sign-off's ``sdc`` check passes with that form. On the same
layout output setup then passed, and sign-off's worst setup was a scan input
at -41 ps. The top's build was stopped at its clock tree.

R17b: the flow's hold at the wrong corner's mean
------------------------------------------------

The flow times the slow and the fast corner in one session, and its
constraints used the fast corner's mean for every earliest time. At the slow
corner that is about 127 ps before the partition's real mean, so hold repair
chased misses that sign-off, which times one corner at a time, does not see.
The partition ended with 719 hold buffers after its tree and -60 ps of hold
at the scan inputs after routing; a timing session of that layout at FF alone
read +4.65 ps. From daedc96 the flow's constraints count the port delays from
the register nearest the mean at every corner (``at_mean_arrival``), as
release 1.2's did, and the sign-off constraints keep the number. The top's
build of R17b was stopped before routing.

R17c: timing met, too many cells and a full channel
---------------------------------------------------

With both fixes the layouts met 1,111 ps at sign-off (``--only slack,clocks``
in folders of their own) and in the own flat timing
(``make checks-grade-tables``, tables in ``build/checks/grade_tables``):

.. list-table::
   :header-rows: 1

   * - At 1,111 ps
     - Partition
     - Top
     - Flat
   * - Worst setup at SS
     - +29.7 ps
     - +128.4 ps
     - +49.6 ps
   * - Worst hold at FF
     - +4.3 ps
     - +10.0 ps
     - +5.0 ps

Every class of R16 that missed at 1,111 ps on release 1.2's layouts met here
without an RTL change: the receive parser's renewal multiply keeps +49.6 ps,
the frame header's checksum +104.3 ps and the partition's transmit ready
+41.8 ps, since the flow now sizes and buffers them for 1,111 ps.

Two targets were missed. The design placed 193,068 cells against the ceiling
of 192,000, and the top's global route ended 1,013 tracks over the derated
capacity on 712 edges (release 1.1: 17). The top, synthesized at 1,111 ps,
had 24,718 cells against 24,331 at 1,205 ps, and repair then placed about
2,400 buffers of the lookup table's nets in the 10 um channel between
``u_ctx1`` and ``u_ctx2`` (60 in release 1.2), whose vertical tracks
overflowed. The partition's hold buffers rose from 456 to 637, because the
flow's earliest port times were 10 ps stricter than sign-off's to cover the
reference register's common-path credit.

R17d: the top synthesized at 1,205 ps
-------------------------------------

Sign-off read at least 24.4 ps of hold on every partition input in R17c,
where the flow repaired to 15 ps, so the reference register's early derate
already covers its common-path credit and the 10 ps were taken out. The top
is synthesized at 1,205 ps, since the layout meets 1,111 ps with over 100 ps
to spare at the top and the cells have a ceiling. Sign-off (``--only
slack``) at 1,111 ps:

.. list-table::
   :header-rows: 1

   * - 
     - R17c
     - R17d
   * - Partition setup / hold
     - +29.7 / +4.3 ps
     - +15.3 / +4.2 ps
   * - Top setup / hold
     - +128.4 / +10.0 ps
     - +79.9 / +10.2 ps
   * - Top synthesized cells
     - 24,718
     - 24,330
   * - Partition placed cells, hold buffers
     - 38,511, 637
     - 38,429, 436
   * - Top placed cells, hold buffers
     - 39,024, 445
     - 36,578, 132
   * - Top clock tree cells
     - 727
     - 522
   * - Whole design placed cells (ceiling 192,000)
     - 193,068
     - 190,294
   * - Global route overflow (release 1.1: 17)
     - 1,013 tracks on 712 edges
     - 57 tracks on 57 edges, all with free tracks

The detailed router ended both builds with no violation. R17d's overflow
lies where release 1.1's did, in the middle of the die: 34 tracks in the
capture corridor's top rows beside the middle stage (x = 320 to 420 um,
y = 180 to 191 um), where the request buses' repair chains to the arbiter
meet the capture lanes, and 23 over the lookup ways (y = 193.8 to 210 um),
where M6 is the only horizontal layer and the M5-to-M8 via stacks of the
power grid leave one or two tracks at every M8 strap.

Attempts at the overflow
------------------------

Each attempt ran the top alone from its floorplan to global route at
4 threads, in a checkout of its own with a copy of R17d's partition, and was
judged by the overflow that global routing ends with.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Overflow
   * - R17d as built
     - 
     - 57 tracks
   * - The arbiter fenced in the band between the middle stage and the ways
       (90 x 4.9 um)
     - The arbiter's cells were split between the two lookup channels, and
       its own nets and their repair chains crossed the middle ways on M6
     - 82 tracks: the band and the corridor's top rows took the arbiter's
       pins as well as the buses
   * - The arbiter fenced in the east lookup channel (18 x 40 um)
     - As above, with the arbiter beside the ways rather than under them
     - 92 tracks: the west stations' buses and the lookup's nets then
       crossed the ways instead
   * - Three, two and one rows of cuts in the power grid's stacks from M5 to
       M8 (six before)
     - A six-row landing on M6 blocks about seven of a routing cell's nine
       M6 tracks at every M8 strap, and over the ways M6 is the only
       horizontal layer
     - 40, 27 and 35 tracks; the capacity-one cells over the ways are gone
       from two rows on

The fences were taken back. The grid's stacks take two rows of cuts from
426f0a9 on. What remains at two rows lies in the capture
corridor, on the lanes that converge on the middle and east stages (one
track over on each edge).

Not checked here
----------------

- Whole sign-off runs, the own checks other than the grade tables of R17c,
  and the 830.08 MHz grade.
- The own checks that ``make -o ... checks`` ran on R17d read a stale
  extraction of the R17c top, because ``-o`` on the routed DEF kept make from
  extracting the top again. Those results were thrown away.
