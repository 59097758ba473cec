R11: the partition's hold buffers at their causes
=================================================

Release 1.0 placed 5,813 hold buffers in each partition copy, 23,252 of the
design's 26,708. ``make checks-hold-ctx_engine`` follows each buffer's worst
early path at FF and names its class from the path's ends. On the release
layouts it gave this table (FF, extracted wires of the partition's views):

::

    | class      | buffers | endpoints | hold FF median | without buffers FF median | capture - launch FF | setup SS worst |
    | scan_link  |    3987 |      3456 |          25.5  |                       5.6 |                24.3 |          830.7 |
    | scan_port  |      16 |         9 |          21.7  |                     -12.7 |                19.6 |           40.8 |
    | input      |    1442 |       219 |          30.6  |                     -69.0 |                71.9 |           35.7 |
    |  input_rx  |    1053 |       147 |          29.9  |                     -70.4 |                72.7 |           87.7 |
    |  input_rsp |     194 |        33 |          39.5  |                     -38.5 |                36.8 |          478.9 |
    |  input_cmd |     176 |        33 |          39.0  |                     -37.8 |                36.9 |          113.0 |
    | output     |     125 |       113 |          39.0  |                      18.0 |                23.6 |          203.6 |
    | bank       |      62 |        25 |          67.7  |                      20.1 |                50.6 |          229.7 |
    | internal   |     181 |       177 |          39.3  |                      25.1 |                29.6 |          236.5 |

Causes
------

Four causes stand behind the table:

- The scan links would meet hold without buffers (median +5.6 ps), but the
  chains were stitched before the clock tree, so one link in four joined two
  leaves, and the repair kept 15 ps on every path.
- The margin of 15 ps had been set for the top's flat timing, which concerns
  the port paths. ``make checks-hold-levels`` compares every endpoint of the
  partition alone with its four copies in flat timing at FF. Internal
  endpoints and scan links read the same slack in both (difference 0.0 ps at
  every one of the 3,580 and 9,787 endpoints under 40 ps). The worst slack of
  each input class is 3 to 46 ps higher flat than alone, because the windows
  are wider than the top's real clock spread.
- The partition's repair padded ends that already met the margin, on
  estimates from the platform's wire table, and nothing took out what the
  routed wires did not need. The medians of 25 to 40 ps above show it. The top
  had already cured both (run R07).
- The receive inputs had a minimum window of -50 ps, and the flat timing of the
  release layouts found them at -17.2 ps at the earliest at FF
  (``make checks-budgets`` now reports the earliest arrival of each input
  class).

Fixes
-----

Each step was judged on the routed partition (the flow takes under two
minutes from the clock tree to the routed database at 8 threads).

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Hold buffers
     - Setup SS after routing
     - Hold FF after routing
   * - R09
     - release 1.0
     - 5,813
     - +41.1 ps (sign-off)
     - +12.0 ps (sign-off)
   * - 1
     - chains ordered against the built tree, margin 5 ps (4 ps after routing),
       wires estimated from the extraction rules, padding only where hold
       misses, unneeded buffers taken out after routing
     - 1,511
     - +40.6 ps
     - +5.5 ps
   * - 2
     - hold repair may use the delay cells HB2xp67, HB3xp67, HB4xp67
     - 509
     - +39.6 ps
     - +4.0 ps
   * - 3
     - hold repair on the global routes only (rejected)
     - 1,017
     - +29.1 ps
     - +11.3 ps
   * - 4
     - stream input minimum -30 ps
     - 831
     - +43.5 ps
     - +6.5 ps
   * - 5
     - the post-route step reads the timing settings and the cell bar
     - 445
     - +43.5 ps
     - +4.6 ps
   * - 6
     - stream input minimum -40 ps
     - 456
     - +40.7 ps (+42.1 ps sign-off)
     - +4.3 ps (sign-off)

Setup and hold after routing are the flow's own figures on the wires that
OpenROAD extracts as sign-off does. Step 3 left the padding to the global
routes, which then missed more after routing, and step 4 showed that the
routing step's own session had neither the timing settings nor the flow's cell
bar: its repair added 388 buffers and resized 301 cells for five ends 2 ps
short, using HB1xp67 cells that no other stage may take. Step 5 cures that for
both levels. Step 6 widened the window again, since flat timing of the new
layouts found the stream inputs 29.8 ps before the mean at SS, which -30 ps
left 0.2 ps beyond (the specification, Partition port budgets, gives the
derivation).

The scan order keeps each chain's flops, so the chains stay balanced (1,283 or
1,284 flops). Links to a later leaf fell from 30 to 152 a chain to none. The
partition's worst setup paths at SS are now its scan inputs (``scan_in[3]``
through one HB4xp67 to a scan input, +42.1 ps); ``tx_tready`` to ``tx_tdata``
no longer carries a buffer.

Result
------

``make checks-hold-ctx_engine`` on the new layout:

::

    | class      | buffers | endpoints | hold FF worst | hold FF median | without buffers FF median | capture - launch FF | setup SS worst |
    | scan_link  |      30 |        30 |          13.5 |           16.7 |                       1.6 |                25.0 |          967.0 |
    | scan_port  |       7 |         7 |           9.8 |           16.1 |                     -20.1 |                32.1 |           40.4 |
    | input      |     419 |       218 |           3.2 |           15.9 |                     -49.1 |                61.9 |           59.4 |
    |  input_rx  |     289 |       147 |           3.2 |           16.2 |                     -51.5 |                62.5 |          132.2 |
    |  input_rsp |      65 |        33 |          12.4 |           14.8 |                     -38.2 |                37.0 |          543.1 |
    |  input_cmd |      56 |        31 |          12.5 |           16.4 |                     -37.2 |                37.2 |          156.8 |
    | output     |       0 |           |               |                |                           |                     |                |
    | bank       |       0 |           |               |                |                           |                     |                |
    | internal   |       0 |           |               |                |                           |                     |                |
    | all        |     456 |       255 |           3.2 |           16.1 |                     -46.8 |                61.5 |           40.4 |

The partition's whole sign-off run on this layout (inputs of commit e99d351;
the top-only change a4257a2 leaves the partition's layout the same, its DEF
equal byte for byte) ended ``SIGNOFF PASS ctx_engine: 27 passed`` and recorded
its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R11
   * - setup SS
     - +41.1 ps
     - +42.1 ps
   * - hold FF
     - +12.0 ps
     - +4.3 ps
   * - cell area
     - 7,156 um2
     - 6,689 um2
   * - placed cells
     - 43,626
     - 38,196
   * - hold buffers
     - 5,813
     - 456
   * - power (estimate)
     - 40.59 mW
     - 40.54 mW
   * - global routing overflow
     - 0
     - 0

Notes
-----

- Hold at FF is now +4.3 ps, against +12.0 ps in release 1.0. The margin
  follows from the comparison with flat timing above. Sign-off's own
  extraction read hold 0.3 ps lower than the views' wires in release 1.0 and
  1.1 ps higher here.
- The receive inputs still take 289 delay cells. Capture minus launch is
  62.5 ps against the window's 40 ps: the derates on the clock insertion,
  which get no common-path credit against the port's reference register, and
  the registers' place on the tree make up the rest. Clocking the input
  registers early was not tried.
- The layout tool writes no congestion report where global routing ends
  without overflow, so the reports in a build folder can be those of an older
  run. One attempt read such a stale report and placed the partition's pins
  again after global placement; global routing had in fact ended at 0, and the
  change was taken back.
