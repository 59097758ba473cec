# Amesbury-SEM

Amesbury-SEM is the PPPoE and DHCP subscriber session emulator of a four-port
100GbE access tester, built in ASAP7 at 830.08 MHz. On each port it plays up to
1,024 clients against a real access concentrator or DHCP server: it parses the
received control frames, finds the client's context through a shared lookup
table, runs discovery, LCP, IPCP, DHCP and renewal with retries, and builds the
replies. Four hardened context engine partitions (`ctx_engine`) sit in a row on
the south edge under a top level (`amesbury_sem`) that holds the lookup table,
one timer wheel per port, the arbitration, the APB registers and a three-stage
576-bit capture bus for the traffic generator.

![Routed top level of run R24](doc/images/amesbury_sem_layout.png)

The picture was drawn from the routed top of run R24 by
`make amesbury_sem-layout-picture`: the four partitions on the south edge, the
lookup SRAMs at the middle, a timer wheel above each partition and the capture
corridor above the row. `doc/images/` also holds the routed partition of R23,
the placed partition of R23 and top of R24, and release 1.2's ECO'd top (`amesbury_sem_eco_layout.png`,
run R14).

## Status

**Main** mends twenty-six defects of the RTL of release 1.2. Both levels
were laid out again in run R23 (`runs/r23_command_turn.rst`), and the top once
more in run R24 (`runs/r24_channel_grid.rst`), whose power grid adds M5
columns at the ends of the channel rows beside the partitions, where R23's top
had failed sign-off's IR drop at 2.0006%. Both levels are signed off at
830.08 MHz, each in its whole run with `--record`: `SIGNOFF PASS ctx_engine`
(27 checks) and then `SIGNOFF PASS amesbury_sem` (29 checks, the partition's
run under `levels`). No release has been cut from main. The 900 MHz grade is
deferred: the flow still lays both levels out at 1,111 ps, but
`ctx_engine_900` and `amesbury_sem_900` were not run on these layouts and stay
open.

The mends keep every pin, the pin order and the outline of release 1.2, and
the interface and the specification describe them:

- Register bus: an access to a port that does not take it within 512
  `clk_core` cycles, such as one whose transmitter is held, is refused with
  `apb_pslverr` and no effect, so it no longer holds up the other ports and
  the top. `rst_apb_n` frees the bus, an answer in flight survives
  `rst_core_n`, and `apb_prdata` is zero whenever `apb_pslverr` is set.
- Response channel and commands: a port no longer hangs after its
  transmitter was held while frames and timer events kept coming, since
  results and insert outcomes never wait behind a timer event. A client
  command gets its turn among frames and timer events, with at most one timer
  event ahead of it, so a port whose transmitter is never held serves every
  access within the APB bound.
- Timers: the partition's tick count stays current while its response channel
  is held, so retries after a transmit hold keep their interval; a timer
  event's due test counts from the same tick as its deadline; the request sent
  for an IPCP Configure-Nak sets a deadline, clears the retries and takes a new
  identifier.
- Lookup table: a stop deletes only its own client's entry; a start whose key
  another client holds fails and counts in `INSERT_FAILED`; an insert outcome
  acts only on the start that asked for it.
- Frames: the frame descriptor carries 64 data bytes, so a PADO's AC-Cookie
  and Relay-Session-Id of any length within the 64 bytes read come back
  unchanged in the PADR, and a Configure-Ack or Configure-Reject carries up to
  64 bytes of options; the option walker takes every tag or option in one
  cycle, so such frames keep the rate of other frames. A Configure-Ack or
  Configure-Nak of another identifier, a PADS of session 0, and a PADT or
  Terminate-Request of another session are ignored; an Echo-Request is
  answered only once LCP is open; a repeated IPCP Configure-Request in IPCP ack
  sent is acked again; DHCP replies with IPv4 options are taken, and their
  first 64 bytes of options are read whatever the IHL.

The partition holds a window of 5 entries (`WINDOW_DEPTH`, 8 before R23),
which keeps one frame every 4.12 cycles, so that with the 64 data bytes it
meets its utilization target in the frozen outline. Each mend has a test that
failed before it, in the testbench or in a bench of the partition alone
(`tb/run_ctx_engine_tb.sh`, in `make checks-bench`); runs R21, R22 and R23
list them. Release 1.2's ECO stage and patches are kept in `eco/` and
`flow/amesbury_sem_eco/`, outside the build and CI; they run at commit 22e3666
(`eco/README.rst`).

| Target | Limit | R23 partition, R24 top | Source |
|---|---|---|---|
| Setup at SS, 830.08 MHz | >= 0 | partition +56.7 ps, top +141.1 ps, flat +120 ps | sign-off, `checks-flat` |
| Hold at FF (and SS) | >= 0, flat no worse than +4 ps | partition +4.1 ps, top +10.2 ps, flat +5 ps | sign-off, `checks-flat` |
| Partition utilization | 53%, within 4 points | 53.7% placed, 54.3% routed (R22: 62.0% and 63.1%) | `ctx_engine-check`, `checks-figures` |
| Frame rate of a partition | one frame per 5 cycles (per 7 at depth 4) | 4.12 cycles in `window_mix` at depth 5; 4.000 for minimum-size PADOs with long tags and for requests with long options to reject at depth 12 | bench, partition bench |
| Placed cells, whole design | at most 192,000 (release 1.1) | 208,282, over: the 64 data bytes and the repairs add about 4,000 cells a partition | `checks-cells` |
| Hold buffers, whole design | at most 5,000 | 2,628 | `checks-cells` |
| Global routing overflow of the top | 0, at most 17 tracks | 759 tracks in the first route, 202 after the repair reroutes, open (`signoff/pending`) | flow log |
| Top clock tree cells | at most 454 | 330 | `checks-cells` |
| Mean clock insertion SS / TT / FF | | partition 266.8 / 191.6 / 148.1 ps, top 509.5 / 375.1 / 297.1 ps (R23: 541.8 / 395.0 / 310.2) | views |
| Power at TT on the workload | below 230.7 mW (release 1.1) | 232.5 mW by `checks-power`, over the bar; 231.9 mW by sign-off, partition 41.0 mW (estimates) | sign-off `power`, `checks-power` |
| Static IR drop per rail | partition 0.8%, top 1.7%, 2.5% in all | partition 0.35% VDD, 0.34% VSS; top 1.37% VDD, 1.31% VSS; both levels 1.72% and 1.65% (estimates) | sign-off, `checks-figures` |
| Channels, SLVT | at most 12 um; at most 32% | 10.04 um and 8.10 um; partition 2.3%, top 1.0% | `checks-figures` |
| Partition port budgets in all four placements | met | worst use 82.3% SS, 76.7% FF | `checks-budgets` |
| Bus plan against the routed design | matches | 30 buses match | `checks-busplan` |
| Scan shift, four-state check, latencies | every chain; 3 and at most 11 cycles | 8 and 41 chains; 3 and 7 cycles | `checks-scan`, `checks-xcheck`, `checks-latency` |
| Coverage, lines and branches | 90% | partition 99.5%, 98.7%; top 99.2%, 98.5% | sign-off `coverage` |
| Mutants caught | 85%, control 70% | partition 90%, control 95%; top 90%, control 90% | sign-off `mutants` |
| Pins, pin order, outline | as release 1.2 | both abstracts of R23 equal release 1.2's; R24's top abstract was not compared again, since that needs release 1.2's hand-off folder, which was not rebuilt; its pins come from the same pin script | `checks/handoff/lef_pins.py` |
| Test command | passes | `.ci/run` on a clean clone of 6403562 with an empty HOME: passed in 66 min, beside the top's sign-off run | `.ci/run` |

The sign-off figures of both levels stand in `runs/signoff.csv`. The
partition was laid out from commit 618a938 (R23), and built again unchanged
and signed off at 9bfdbbf. The top was laid out at ff1a97e (R24), which
changes only its power grid, and signed off at 6403562, which adds the bus
plan's regenerated table. The own checks ran on those layouts. Later commits
change only documents and run records.

**Release 1.2** is commit 22e3666, built from a clean checkout and signed off
in run R15 (`runs/r15_release.rst`): `SIGNOFF PASS ctx_engine` (27 checks) and
`SIGNOFF PASS amesbury_sem_eco` (30 checks, the partition's run under
`levels`), each in its whole run and with `--release`, the ECO'd netlist
proved equal to the patched RTL, and every own check passed on the ECO'd
layouts. It corrects the answer of an insert whose key is already present,
which now returns the stored index of the matching entry in the results
word's `ctx` field, as a functional ECO on the routed top of release 1.1
(`runs/r14_eco.rst`). The patch (`eco/`) is applied by make to a copy of the
released sources, and `make amesbury_sem-eco` changes 81 cells of the routed
top, with no other cell moved, the partition and every base layer as
released. The partition's and the released top's DEFs equal those of
release 1.1 (R13) byte for byte, and the ECO'd top's equals R14's, so the
figures below are R14's, taken again in R15. Later commits change only the
documents and the run records.

| ECO target | Target | Release 1.2 (R15, 22e3666) | Source |
|---|---|---|---|
| Cells of the released top moved | 0 | 0 | sign-off `frozen`, `goals` |
| Cells added and removed | at most 100 | 37 + 44 = 81 | sign-off `frozen`, `goals` |
| Nets rerouted | recorded, by cause | 194: 37 new, 73 reused as patch inputs, 35 with a load removed, 5 moved by the router, 44 removed | sign-off `frozen`, `rerouted_nets.py` |
| Detailed-routing violations | 0 | 0 | ECO log |
| Global routing overflow | at most 17 tracks (1.1) | 17, the ECO's route added none | ECO log |
| Setup at SS, top and flat | >= 0 | +91.2 ps, +48 ps | sign-off, `checks-flat` |
| Hold at FF, top and flat | >= 0, flat no worse than +4 ps | +7.6 ps, +5 ps | sign-off, `checks-flat` |
| Equivalence of the ECO'd netlist to the patched RTL | proved | proved | `make amesbury_sem_eco-equiv` |

**Release 1.1** is commit 746d319, built from a clean checkout and signed off
in run R13 (`runs/r13_release.rst`): `SIGNOFF PASS ctx_engine` (27 checks) and
`SIGNOFF PASS amesbury_sem` (29 checks, the partition's run under `levels`, the
outline goal met), each in its whole run and with `--release`, and every own
check passed. It removes most of the hold repair and some of the capture bus's
repeaters and power of release 1.0 at their causes, with the RTL and the
testbench unchanged. Its layouts equal those of run R12 byte for byte. Later
commits change only the documents and the run records.

**Release 1.0** is commit 9dd8b20, built from a clean checkout and signed off
in run R09 (`runs/r09_release.rst`).

| Target | Limit | Release 1.0 (R09, 9dd8b20) | Release 1.1 (R13, 746d319) | Release 1.2 (R15, 22e3666) | Source |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= 0 | partition +41.1 ps, top +135.4 ps, flat +39 ps | partition +42.1 ps, top +123.3 ps, flat +48 ps | partition +42.1 ps, top +91.2 ps, flat +48 ps | sign-off, `checks-flat` |
| Hold at FF (and SS) | >= 0 | partition +12.0 ps, top +9.7 ps, flat +4 ps | partition +4.3 ps, top +9.1 ps, flat +5 ps | partition +4.3 ps, top +7.6 ps, flat +5 ps | sign-off, `checks-flat` |
| Hold buffers, whole design | at most 5,000 (release 1.1) | 26,708 | 2,236 | 2,234 | `checks-hold`, `checks-cells` |
| Cells as placed, whole design | at most 192,000 (release 1.1); about 129,000 planned | 213,592 | 189,908 | 189,901 | `checks-cells` |
| Global routing overflow | 0 (release 1.1) | 1,178 tracks | 17 tracks, open, listed in `signoff/pending` | 17 tracks, the ECO's route added none; open, listed | flow log |
| Power at TT on the workload | below 230.7 mW (release 1.1) | 230.7 mW | 230.1 mW (estimate); 230.6 mW by `checks-power`, split in the R13 record | 230.1 mW (estimate); 230.6 mW by `checks-power` | sign-off `power`, `checks-power` |
| Frames per port, sustained, all four ports | at most 5.0 cycles | 4.00; 5.00 while lookup entries move | the same (RTL unchanged) | the same (the fix changes only the results word's `ctx`) | bench `workload`, `reloc_rate` |
| Capture bus latency | exactly 3 cycles | 3 | 3 (routed netlist) | 3 (routed netlist) | bench, `checks-latency` |
| Lookup round trip, farthest partition | at most 11 cycles | 7 | 7 (routed netlist) | 7 (routed netlist) | `checks-latency` |
| Outline of the top | 259,200 to 259,350 um2 | 259,278 um2 | 259,278 um2 | 259,278 um2 | sign-off goal |
| Partition utilization | 53% | 53.3% | 51.4% | 51.4% | `checks-figures` |
| Channels and south strip | at most 12 um | 10.04 um, 8.10 um | 10.04 um, 8.10 um | 10.04 um, 8.10 um | `checks-figures` |
| SLVT share of cells | at most 32% | partition 1.3%, top 1.0% | partition 0.7%, top 1.0% | partition 0.7%, top 1.0% | `checks-figures` |
| Partition cells (synthesis) | planned 28,000, ceiling 56,000 | 34,744 | 34,744 | 34,744 | sign-off `size` |
| Top own cells (synthesis) | planned 17,000, ceiling 34,000 | 23,877 | 24,096 | 23,828 (patched synthesis) | sign-off `size` |
| Static IR drop per rail | partition 0.8%, top 1.7%, 2.5% in all | 0.42%; 1.03% VDD, 1.16% VSS | 0.42% VDD, 0.41% VSS; 1.14% VDD, 1.16% VSS; 1.56% VDD and 1.57% VSS in all (estimates) | as in 1.1 | sign-off, `checks-figures` |
| Partition port budgets in all four placements | met | worst use 87.2% SS, 78.9% FF | worst use 88.2% SS, 80.6% FF | worst use 87.8% SS, 80.6% FF | `checks-budgets` |
| Bus plan against the routed design | matches | 30 buses match | 30 buses match | 30 buses match | `checks-busplan` |
| Scan shift and four-state check | every chain; no unknown control output | 8 and 41 chains | 8 and 41 chains | 8 and 41 chains | `checks-scan`, `checks-xcheck` |
| Coverage, lines and branches | 90% | partition 99.5%, 98.4%; top 98.7%, 98.0% | partition 99.5%, 98.4%; top 98.7%, 98.0% | partition 99.5%, 98.4%; top 98.6%, 98.0% | sign-off `coverage` |
| Mutants caught | 85%, control 70% | partition 96.7%, 80%; top 93.3%, 90% | partition 96.7%, 80%; top 93.3%, 90% | partition 96.7%, 80%; top 93.3%, 95% | sign-off `mutants` |

The recorded sign-off figures of both levels and of the ECO'd top stand in
`runs/signoff.csv`.

To build release 1.2 again, check out commit 22e3666 and run `make -j 2
signoff`, then `make release` and `make handoff`: at that commit make builds
the partition, the released top and from it the ECO'd top (`make
amesbury_sem-eco`), signs off the partition and the ECO'd top, runs the own
checks on the ECO'd layouts and writes the ECO'd top's views. To build
release 1.1 again, check out commit 746d319 and run `make -j 2 signoff`, then
`make release`. To build release 1.0 again, check out commit 9dd8b20 and run
`make signoff` without `-j`, since at that commit the own checks' sub-makes
can meet on the layout stamps under a parallel make. `make release` then runs
its `--release` bars.

## RTL freeze

The outline was frozen with the first full RTL at commit f9538d0, and joins
the limits. The RTL in `rtl/` is that of release 1.0 with release 1.2's fix
of the lookup table (commit 0435078) and the mends laid out in R21 to R23, and
the outline and the pins stay as released:

| Item | Width | Height | Area |
|---|---|---|---|
| die (`amesbury_sem`) | 720.036 um | 360.090 um | 259,278 um2 |
| partition (`ctx_engine`) | 167.508 um | 148.230 um | 24,830 um2 |

## Open

- The 900 MHz grade is deferred. `ctx_engine_900` and `amesbury_sem_900`
  were not run on R23 and R24, and `make signoff`, `make release`, `make checks` and
  `make handoff` still include them, so those targets do not end clean. No
  release run has been made of R24, and the release notes give release 1.2's
  figures.
- Placed cells of the whole design are 208,282 in R24, over release 1.1's
  bar of 192,000: the 64 data bytes and the repairs add about 4,000 cells to
  each partition (42,404 placed against 38,196 in R12).
- Global routing of the top ends 759 tracks over its derated capacity in
  R24's first route and 202 after the repair reroutes, above release 1.1's 17,
  every edge with free tracks, on the capture bus's lanes in the corridor; the
  detailed router ends without violations (`signoff/pending`). The overflow
  rose with release 1.2's pins and the west capture stage's branch (R20), and
  the attempts of R17 are recorded there.
- The top's flow constraints bound the paths through the partitions'
  `rsp_ready` by the period less 330 ps (`constraints/amesbury_sem.flow.sdc`),
  a setting of the flow alone, so that the repair keeps the top's side of that
  output within its port budget (R22).
- The partition's hold repair leaves delay cells (HB2xp67) as the drivers of
  ten `req_data` outputs, too weak for the longer request runs at the top. The
  top's post-route stage buffers every run over 256 ps of slew (10 runs in
  R24); taking the delay cells off the partition's outputs waits for its next
  layout.
- Sign-off's mutant check passes at both levels but leaves survivors that no
  test kills. In the partition: the update read of the reserved entry's index
  with its top bit held at 0 (entry 0's data bytes, which a timer event's or
  command's update does not use), the event queue's frame grant taking its
  default arm in the command's turn (the partition's own `command_turn_frames`
  kills a hand-made copy, but no run of the top's bench brings a frame and a
  command together in that turn), and one of the frame header's 64 reply
  length comparators with a bit held at 1 (a hand-made copy on all 64 is
  caught by the padding check). At the top: a state bit of the APB bridge's
  request bookkeeping, a command word address bit that the top never sets,
  and the APB request synchronizer's reset value (`runs/r14_eco.rst`).
- The window depth of 5 rests on the measured holds (4.12 cycles a frame in
  `window_mix`), not on the plan's 28- to 35-cycle holds, for which it would
  give 7.0 to 8.8 cycles a frame. The bench's `one_tick` run failed at depth 5
  on R22's RTL and passes on R23's: its model applies a
  peer's answer when the bench queues it, so a client's retry that crosses a
  queued answer breaks the prediction. The margin is one of timing in the
  bench and was not proved.
- Power at TT on the workload is 232.5 mW by `checks-power`, over release
  1.1's 230.7 mW, while the top's sign-off `power` check passes.
- The bench's sign-off runs take about 50 s together, over the 40 s that
  keeps gate-level simulation and mutants quick.
- Known limits of the function, in the specification: linear set functions
  refuse some strided MAC plans, a moved timer entry that had passed more than
  four filled slots fires at its old time, full slots delay deadlines, start
  storms hold a port's requests, and only the first 64 bytes of PPPoE tags and
  DHCP options are read.
- Timing through the SRAMs, power and IR drop are estimates, since the kit's
  SRAM stand-ins have typical-only timing views and no power data.
- The sign-off command's lock check has nothing to compare in a clean clone
  and reports N/A there; the limits files are those of the lock.

## Build and test

The required tools are the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` counts), and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, with OpenROAD-flow-scripts
in `$FLOW_HOME` and the ASAP7 kit.

The test command is

    .ci/run

which runs `make ci` on an empty build folder: the sign-off command's lock,
design and bench checks of all four configurations and its coverage and
mutant checks at the top at 830.08 MHz, the check that the 900 MHz design
descriptions follow from the 830.08 MHz ones (`make designs-check`), the
partition's flow through placement at 1,111 ps with the floorplan check, the
equivalence check of the placed partition's netlist against its RTL, the
partition's routing and views that the top's synthesis reads, and the
sign-off command's early checks of both levels' constraints at both grades.
CI leaves out the top's layout, the own checks and every whole sign-off run,
because they take hours; `make signoff` runs them.

`make signoff` builds each level once from the sources to GDS at 1,111 ps,
proves the top's netlist equal to its RTL, runs the sign-off command on the
partition and the top at both grades (`ctx_engine`, `ctx_engine_900`,
`amesbury_sem`, `amesbury_sem_900`, each top's `levels` naming its grade's
partition run), and then the project's own checks at both grades (`make
checks`, results under `build/checks/grade_830` and `build/checks/grade_900`);
`make -j 2 signoff` runs the partition's sign-offs beside the top's layout.
`make release` then runs the sign-off command with `--release` on all four
configurations, each into a folder of its own. `make handoff` writes the views
for integration into `build/handoff/LEVEL/`: for each level the GDS, LEF,
Liberty and SPEF at SS, TT and FF (each corner written in a session of its
own), routed netlist and clock insertion once, and the SDC by mode and the
partition's port windows once for each grade, and fails on a view that is
missing, empty or malformed. `make handoff-pins REFERENCE_HANDOFF=DIR`
compares both abstracts' pins with an earlier hand-off folder. The top's flow,
sign-off and own checks read the partition's views from
`build/handoff/ctx_engine/`. Stages can be run alone, such as `make
ctx_engine-place` or `make amesbury_sem-route`. Results go to `build/`, which
can be a link to a folder outside the checkout. The testbench alone runs with
`tb/run_bench.sh`, which also builds the probes of the design's inner buses
that sign-off's bench leaves out (`SEM_PROBES`); `make checks-bench` runs it
with the lookup table's own bench (`tb/run_lookup_table_tb.sh`) and the bench
of the partition alone (`tb/run_ctx_engine_tb.sh`).

## Documents

- `doc/specification.rst`: structure, clocks, resets, floorplan and budgets.
- `doc/interface.rst`: ports, channels, registers and stored formats.
- `doc/bus_plan.rst`: every top-level bus, measured on the routed design.
- `doc/integration.rst`: what the chip must provide: outline, pins, power,
  clocks, resets, scan and port budgets.
- `doc/release_notes.rst`: releases 1.2, 1.1 and 1.0, their commits, runs,
  figures and limits.
- `doc/design_review.rst`: the review findings, their fixes and tests.
- `runs/index.rst`: the layout runs and their records.
- `tools/README.rst`: tool versions and which tool runs each step.
