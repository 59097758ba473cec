R10: early west capture stage, capture lanes and longer repeater spans
======================================================================

The top was built again from its floorplan with ``make amesbury_sem-gds`` at 4
threads, on the partition views of release 1.0 (run R09), with the layout
inputs of commits 0762073 to 66259a8. The partition was not rebuilt.

Hold of the capture inputs
--------------------------

In R09 the top carried 3,456 hold buffers, 2,808 of them on the 576 capture
inputs, each with about 10 ps of hold left at FF and a median of -50 ps without
them (``make checks-hold``). A capture input is launched at the early clock of
the port reference register, which sits at the mean clock arrival of the top's
registers, and is captured at the late clock of a west stage register. The tree
had brought the west stage to that mean as well (12.5 ps after it at SS, where
the port reference register was itself one of the stage's registers). At FF
the 5% derates on both sides of about 330 ps of latency, 8 ps of hold
uncertainty and the register's hold time of about 8 ps then took 51 ps, which
the input buffer's 15 ps could not cover.

The port delays stay as the requirements give them. The clock tree hook now
sets a clock latency of -135 ps on the west stage's clock pins, and the tree
builder builds it as skew (``tools/clock_tree.tcl``). In the routed top the
stage arrives 107.5 ps before the mean at SS and 53.7 ps before it at FF. The
middle stage, which the earlier launch costs hold, keeps at least 30.6 ps at FF
without a hold buffer. Sign-off holds registers on port paths to 5% of the
period from the mean, so ``signoff/amesbury_sem.toml`` lists the west stage as
clocked apart for its port timing. Setup at SS from the ports into the west
stage keeps 186.5 ps at worst and 220.9 ps at the median::

    capture_in_data[46] to u_capture.u_stage0.data_out[46]$_DFF_P_/D (SS)
      649.9  reference register clock (late)      1662.1  west stage clock (early)
      663.0  input delay                           -36.0  uncertainty
       80.2  port, input buffer, wire              -46.5  setup time
     1393.1  data arrival                         1579.6  required, slack 186.5

Leads of 100 to 160 ps were tried on one placement before this build. The
tree builder met each within 15 ps, but brought the rest of the tree 2 to
58 ps later in a way that did not follow the lead, and each picosecond of it
costs hold through the derates. In this build the top registers' mean arrival
is 604 ps at SS against 573 ps in R09.

Routing overflow
----------------

Global routing of R09 ended 1,178 tracks over the derated capacity (428 before
detailed routing). Drawn from the congestion report, the overflowing routing
cells stood in narrow columns, each just beside an M5 column of the power grid,
in the upper third and along the bottom of the capture corridor and in the
request band above it, with the rows between them empty. In every column the
rails' stacked vias up to M5 cut the M4 tracks, and the stacks from M5 up to
M8 the M6 tracks, the only layers the capture chains may use. The stage
registers sat at the top and bottom of their fences (158 to 162 um and 176 to
186 um), so the bus crowded those rows. The VDD and VSS columns of each pair
stood 0.19 um apart, in the same routing cell, where their stacks took a third
of its M4 tracks.

The fix has three parts. Each bit gets a lane across the corridor, in the
order of its ports, and its registers and repeaters are placed on it, so that
the bus spreads evenly over the corridor's height. The corridor is 34 um tall
instead of 28 (157 to 191 um), the lanes and stage fences take its lower
30 um, and the top 4 um stay free for the request buses, which cross there
under the lookup ways to the arbiter. Each VSS column of the grid stands
halfway between two VDD columns. Global routing now ends 74 tracks over the
derated capacity, and 42 before detailed routing. What remains lies in the
middle of the die: over the lookup ways, where M6 is the only horizontal layer
and the arbiter's nets cross from one lookup channel to the other, and under
them, where the request buses meet the top lanes of the bus.

Capture repeaters
-----------------

With the bits on straight lanes, the longest span follows from the slew limit
alone (bus plan, Repeater pitch): a BUFx12f can drive about 260 um of routed
M4 within 320 ps, so a span may be 172 um long in a straight line, and a hop
takes two spans up to 344 um and three beyond. A first build with two spans on
every hop put two chain inputs over the limit (384 and 345 ps at SS), behind
spans of about 195 um that the router had laid 1.4 times as long. In R10, 401
hops have two spans and 751 three. The bus carries 5,947 repeaters instead of
9,269: 3,055 in the chains, 1,728 inverters of the stages, 576 input and 577
output buffers and 11 repair buffers, and no hold buffer. Both latencies stay
(``make checks-latency``: round trip 7 cycles, capture bus 3), and ``make
checks-busplan`` passes on the updated plan.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - hold buffers of the top: capture / scan / other / all
     - 2,808 / 479 / 169 / 3,456
     - 0 / 520 / 133 / 653
   * - placed cells of the top
     - 39,088
     - 35,845
   * - global routing over derated capacity, first / before detailed routing
     - 1,178 / 428 tracks
     - 74 / 42 tracks
   * - sign-off setup at SS / hold at FF
     - +135.4 / +9.7 ps
     - +136.6 / +9.7 ps
   * - flat timing (``checks-flat``), setup at SS / hold at FF
     - +39 / +4 ps
     - +39 / +10 ps
   * - capture bus repeaters (chains)
     - 9,269 (3,456)
     - 5,947 (3,055)
   * - worst slew on the capture chains at SS
     - 277 ps
     - 209 ps
   * - west stage clock from the mean at SS / FF
     - +12.5 / +12.5 ps
     - -107.5 / -53.7 ps
   * - design area, detailed route violations
     - 121,856 um2, 0
     - 122,074 um2, 0

Lines of the flow and of
``signoff run signoff/amesbury_sem.toml --only slack,electrical -j 4``::

    corridor: 1728 stage registers on 576 lanes 0.052 um apart, 157.1-187.1 um
    corridor: 3055 repeaters of BUFx12f_ASAP7_75t_R on 1152 bit hops (401 of 2 spans, 751 of 3 spans), longest span 172.0 um, 3055 nets on M4-M6
    pre_cts: 576 clock pins of the west capture stage 135 ps early
    post_route: after repair, worst setup 136.03 ps, worst hold 10.01 ps
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1.205 setup_slack_ns=0.13656 hold_slack_ns=0.009719

The clocks group of sign-off, run on its own (``--only clocks``, 19 minutes),
passed with the note that 576 listed registers are not held to the mean
arrival; the other 590 port registers lie within 20.0 ps of it at SS (limit
60.25 ps).

From the tree to the final database the top took 4 minutes 55 s at 4 threads
(``make amesbury_sem-final`` after a change of the tree's hook), detailed
routing and the post-route hold steps most of it.

Open and unchecked
------------------

- Global routing still ends 74 tracks over the derated capacity, all in the
  middle of the die under and over the lookup ways. The detailed router
  finished with no violation.
- The repair after routing sized 252 of the 576 capture input buffers up to
  the kit's hold buffer cells (HB1xp67, HB2xp67), where the ports' hold at FF
  fell just short of its 10 ps margin; the top has 467 such cells against 207
  in R09. ``make checks-hold`` counts hold buffers, not these.
- Scan links carry 520 hold buffers (479 in R09); the tree's later latency
  adds to their derates.
- Only ``slack``, ``electrical`` and ``clocks`` of sign-off ran on this
  layout. DRC, LVS, IR drop, power, the grid checks and
  the rest were not run; the grid's VSS columns moved. Of the own checks,
  ``checks-hold``, ``checks-flat``, ``checks-busplan``, ``checks-latency`` and
  ``checks-cells`` ran and pass.
- The partition was not rebuilt, and the views of R09 were used.
