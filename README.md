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

![Routed top level of run R20](doc/images/amesbury_sem_layout.png)

The picture was drawn from the routed top of run R20 by
`make amesbury_sem-layout-picture`: the four partitions on the south edge, the
lookup SRAMs at the middle, a timer wheel above each partition and the capture
corridor above the row. `doc/images/` also holds the routed partition, both
placed levels and release 1.2's ECO'd top (`amesbury_sem_eco_layout.png`,
run R14).

## Status

**Release 1.3** is in progress on main: a 900 MHz speed grade (1,111 ps) of
both levels on one layout, which must also stay signed off at the
requirements' 830.08 MHz (1,205 ps), with release 1.2's fix in the RTL. Each
level is laid out once at 1,111 ps, and four sign-off configurations judge
that one layout: `ctx_engine` and `amesbury_sem` at 830.08 MHz,
`ctx_engine_900` and `amesbury_sem_900` at 900 MHz. No release run of 1.3 has
been made yet, so the figures below are those of the development runs named
beside them, in the working build, and none of them is signed off.

| Release 1.3 target | Limit | Development runs | Source |
|---|---|---|---|
| Setup at 1,111 ps, SS | >= 0 | R17d sign-off: partition +15.3 ps, top +79.9 ps; R20 flow: partition +13.3 ps, top +58.0 ps | sign-off `--only slack`, flow log |
| Hold at FF | >= 0, flat no worse than +4 ps | R17d sign-off: partition +4.2 ps, top +10.2 ps; R20 flow: +4.1 ps, +10.0 ps | sign-off `--only slack`, flow log |
| Placed cells, whole design | at most 192,000 | R20: 190,091 | `checks-cells` |
| Hold buffers, whole design | at most 5,000 | R20: 2,113 | `checks-cells` |
| Global routing overflow | 0, never above 17 tracks | R20: 469 tracks, open (`signoff/pending`) | flow log |
| Top clock tree cells | at most 454 | R18: 349; R20: 455, one over | `checks-cells` |
| Top clock tree power, TT, 830.08 MHz | at most 3.09 mW | R18: 2.67 mW; R20 not measured | `checks/power/power.tcl` |
| Top mean clock insertion at SS | no later than 526.5 ps | R18: 504.3 ps; R20: 487.2 ps | views |
| Pins, pin order, outline | as release 1.2 | R20: both abstracts equal release 1.2's | `make handoff-pins` |
| Test command | passes, about 20 minutes | `.ci/run` on a clean clone of 053b547: passed in 38 min beside three sign-off runs | CI |

Release 1.2's ECO stage has left main: the fix is in `rtl/`, and
`runs/r16_measure_900.rst` times release 1.2's layouts at 1,111 ps. The
partition's port windows are one set for both grades (specification, section
Partition port budgets), and the sign-off constraints count port delays from
the mean clock arrival as a number.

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
of the lookup table (commit 0435078), and the outline and the pins stay as
released:

| Item | Width | Height | Area |
|---|---|---|---|
| die (`amesbury_sem`) | 720.036 um | 360.090 um | 259,278 um2 |
| partition (`ctx_engine`) | 167.508 um | 148.230 um | 24,830 um2 |

## Open

- Release 1.3 has no release run yet: `make -j 2 signoff`, `make release`
  and `make handoff` from a clean checkout, with all four configurations.
  Its release notes and the integration notes' figures of both grades wait
  for that run; the integration notes still give release 1.2's. On R20 only
  part of the sign-off and of the own checks has run (`runs/r20_layout_pins.rst`),
  and `doc/bus_plan.rst` still gives release 1.2's routed buses.
- R20's top clock tree has 455 cells, one over release 1.0's 454 (R18, with
  the pins placed anew, had 349); its clock power was not measured.
- Global routing of the top ends over its derated capacity at 1,111 ps
  (57 tracks in R17d, 27 at global route with the grid's two-row stacks),
  above release 1.1's 17 tracks, every edge with free tracks; the detailed
  router ends without violations. Three attempts are recorded in R17.
- Known limits of the function, in the specification: linear set functions
  refuse some strided MAC plans, a moved timer entry that had passed more than
  four filled slots fires at its old time, full slots delay deadlines, and
  start storms hold a port's requests.
- Sign-off's mutant check leaves three survivors at the top (a command word
  address bit that the top never sets, the APB request synchronizer's reset
  value, a counter's upper bit) that no input sequence within the
  specification tells from the design; `runs/r14_eco.rst` gives the reasons.
- Timing through the SRAMs, power and IR drop are estimates, since the kit's
  SRAM stand-ins have typical-only timing views and no power data.
- The sign-off command's lock check has nothing to compare in a clean clone
  and reports N/A there; the limits files, the testbench and the reference
  model are those of the lock.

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
that sign-off's bench leaves out (`SEM_PROBES`).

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
