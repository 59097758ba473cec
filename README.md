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

![Routed top level after the ECO of release 1.2](doc/images/amesbury_sem_eco_layout.png)

The picture was drawn from the ECO'd top of run R14 by
`make amesbury_sem_eco-layout-picture`: the four partitions on the south edge, the
lookup SRAMs at the middle, a timer wheel above each partition and the capture
corridor above the row. At this scale it is the routed top of release 1.1
(`doc/images/amesbury_sem_layout.png`, run R12), since the ECO changes 81
cells of the lookup table. `doc/images/` also holds the routed partition and
both placed levels.

## Status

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

To build release 1.2 again, check out commit 22e3666 (or this branch) and
run `make -j 2 signoff`, then `make release` and `make handoff`: it builds the partition, the released top and
the ECO'd top, signs off the partition and the ECO'd top, runs the own checks
on the ECO'd layouts and writes the ECO'd top's views. The released top's own
sign-off stays runnable as `make amesbury_sem-signoff` and
`make release-amesbury_sem`. To build release 1.1 again, check out commit
746d319 and run `make -j 2 signoff`, then `make release`. To build release 1.0 again, check out
commit 9dd8b20 and run `make signoff` without `-j`, since at that commit the
own checks' sub-makes can meet on the layout stamps under a parallel make.
`make release` then runs its `--release` bars.

## RTL freeze

The outline was frozen with the first full RTL at commit f9538d0, and joins
the limits. The RTL in `rtl/` has not changed since release 1.0; release
1.2's change is a patch under `eco/`:

| Item | Width | Height | Area |
|---|---|---|---|
| die (`amesbury_sem`) | 720.036 um | 360.090 um | 259,278 um2 |
| partition (`ctx_engine`) | 167.508 um | 148.230 um | 24,830 um2 |

## Open

- Sign-off's bench of the ECO'd top does not reach its present-key branch:
  the answer is seen only at the partitions' response inputs, which sign-off's
  bench may not read, so `insert_present` runs in `make checks-eco-bench` and
  CI instead.
- Global routing of the top ends 17 tracks over its derated capacity, every
  edge with free tracks, against the target of 0 for release 1.1; the
  detailed router routes it without violations. It is listed in
  `signoff/pending` with its cause and three attempts (R10, R12).
- Known limits of the function, in the specification: linear set functions
  refuse some strided MAC plans, a moved timer entry that had passed more than
  four filled slots fires at its old time, full slots delay deadlines, and
  start storms hold a port's requests.
- The output ports' margins include the timer's common-path credit between
  the port register and the register that stands for the mean clock arrival,
  which a chip's receiving registers do not share. Without it no port misses,
  but the capture outputs keep only 2.7 ps of hold at FF (`doc/bus_plan.rst`,
  section Run; the integration notes give every interface).
- The ECO's ten result registers are the top's worst setup (+91.2 ps) and
  hold (+7.6 ps) endpoints at sign-off, against +123.3 ps and +9.1 ps in
  release 1.1. Sizing the patch's select drivers up found no free sites.
- Sign-off's mutant check leaves three survivors at the top (a command word
  address bit that the top never sets, the APB request synchronizer's reset
  value, a counter's upper bit) that no input sequence within the
  specification tells from the design; `runs/r14_eco.rst` gives the reasons.
  The fourth, the server MAC's write in `peer_regs`, is killed by the run
  `peer_write_race`.
- Timing through the SRAMs, power and IR drop are estimates, since the kit's
  SRAM stand-ins have typical-only timing views and no power data.
- The stream inputs' window minimum of -40 ps keeps 3.5 ps at SS in R13 and
  7.4 ps in R14.
- The sign-off command's lock check has nothing to compare in a clean clone
  and reports N/A there; the limits files and the RTL are those of the lock.

## Build and test

The required tools are the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` counts), and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, with OpenROAD-flow-scripts
in `$FLOW_HOME` and the ASAP7 kit.

The test command is

    .ci/run

which runs `make ci` on an empty build folder in about 19 minutes: the
sign-off command's lock, design and bench checks on both levels and its
coverage and mutant checks at the top, the same lock, design and bench checks
of the ECO's configuration on the patched copy of the sources, the ECO's own
benches (`make checks-eco-bench`: the lookup table's unit bench and
`insert_present` on the patched copy, and `insert_present` failing with the
released RTL), the partition's flow through placement with the floorplan
check, the equivalence check of the placed partition's netlist against its
RTL, the partition's routing and views that the top's synthesis reads, and
the sign-off command's early checks of both levels' constraints. CI leaves out
the ECO itself, its equivalence check and its sign-off, because they need the
routed top of release 1.1, about two hours of layout and sign-off; `make
signoff` runs them.

`make signoff` builds every level from the sources to GDS, the released top
and from it the ECO'd top (`make amesbury_sem-eco`), proves the ECO'd netlist
equal to the patched RTL, runs the sign-off command on the partition and on
the ECO'd top, and then the project's own checks on the ECO'd layouts (`make
checks checks-busplan`, with the hold tables of both levels and the power
split; `CHECKS_TOP=amesbury_sem` points them at the released top); `make -j 2
signoff` runs the partition's sign-off beside the top's layout. `make release`
then runs the sign-off command with `--release` on the partition and the
ECO'd top, each into a folder of its own. `make handoff` writes the views for integration into
`build/handoff/LEVEL/`: for each level the GDS, LEF, Liberty and SPEF at SS, TT
and FF (each corner written in a session of its own), routed netlist, SDC by
mode and clock insertion, with the partition's port windows, and fails on a
view that is missing, empty or malformed. The top's flow, sign-off and own
checks read the partition's views from `build/handoff/ctx_engine/`. Stages can
be run alone, such as `make ctx_engine-place` or `make amesbury_sem-route`.
Results go to `build/`, which can be a link to a folder outside the checkout.
The testbench alone runs with `tb/run_bench.sh`, which also builds the probes
of the design's inner buses that sign-off's bench leaves out
(`SEM_PROBES`); `SOURCE_OVERLAY=build/eco/src` runs it on the patched copy
(`make eco-sources`).

## Documents

- `doc/specification.rst`: structure, clocks, resets, floorplan and budgets.
- `doc/interface.rst`: ports, channels, registers and stored formats.
- `doc/bus_plan.rst`: every top-level bus, measured on the routed design.
- `doc/integration.rst`: what the chip must provide: outline, pins, power,
  clocks, resets, scan and port budgets.
- `doc/release_notes.rst`: releases 1.1 and 1.0, their commits, runs, figures
  and limits.
- `doc/design_review.rst`: the review findings, their fixes and tests.
- `runs/index.rst`: the layout runs and their records.
- `tools/README.rst`: tool versions and which tool runs each step.
