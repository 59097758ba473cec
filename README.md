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

![Routed top level](doc/images/amesbury_sem_layout.png)

The picture was drawn from the routed top of run R08, whose DEF equals that
of release 1.0 (run R09) byte for byte, by
`make amesbury_sem-layout-picture`: the four partitions on the south edge, the
lookup SRAMs at the middle, a timer wheel above each partition and the capture
corridor above the row. `doc/images/` also holds the routed partition and both
placed levels.

## Status

**Release 1.0** is commit 9dd8b20, built from a clean checkout and signed
off in run R09 (`runs/r09_release.rst`). Both levels pass the sign-off
command in their whole runs and with `--release`: `SIGNOFF PASS ctx_engine`
(27 checks) and `SIGNOFF PASS amesbury_sem` (29 checks, the partition's run
under `levels`, the top's outline goal met). Every own check passes on the
release layouts, `make handoff` passes for both levels, and `signoff/pending`
is empty.

Every figure below comes from run R09 at commit 9dd8b20: `make signoff` (both
levels from the sources to GDS, the whole sign-off of each, the own checks),
the `--release` run of each level and `make handoff`, on one build. Its layouts
equal those of R08 byte for byte. Later commits change only the documents and
the run record. The recorded sign-off figures of both levels stand in
`runs/signoff.csv`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= 0 | partition +41.1 ps, top +135.4 ps, flat +39 ps | R09 sign-off, `checks-flat` |
| Hold at SS and FF | >= 0 | partition +12.0 ps, top +9.7 ps, flat +4 ps (all at FF) | R09 sign-off, `checks-flat` |
| Frames per port, sustained, all four ports | at most 5.0 cycles | 4.00; 5.00 while lookup entries move | bench `workload`, `reloc_rate` |
| Capture bus latency | exactly 3 cycles | 3 (RTL and routed netlist) | bench `workload`, `checks-latency` |
| Lookup round trip, farthest partition | at most 11 cycles | 7 on every partition (routed netlist) | `checks-latency` |
| Sessions without a refused insert | 4,096 scattered MACs | 4,096 bound and found, none refused (4 moves) | R09 sign-off bench `reloc_fill`, `model/sizing.py` |
| Restarted client's retry (design review row 18) | within 4 s at a 100 ms tick | 19.3 ticks | bench `timer_move` |
| Outline of the top | 259,200 to 259,350 um2 | 259,278 um2 | R09 sign-off goal |
| Partition utilization | 53% | 53.3% routed | R09 sign-off, `checks-figures` |
| Channels and south strip | at most 12 um | 10.04 um, 8.10 um | `checks-figures` |
| SLVT share of cells | at most 32% | partition 1.3%, top 1.0% | `checks-figures` |
| Static IR drop per rail | partition 0.8%, top 1.7%, 2.5% in all | 0.42%; 1.03% VDD, 1.16% VSS; 1.46% VDD and 1.57% VSS in all (estimates) | R09 sign-off, `checks-figures` |
| Partition port budgets in all four placements | met | met, worst use 87.2% at SS and 78.9% at FF | `checks-budgets` |
| Bus plan against the routed design | matches | 30 buses match | `checks-busplan` |
| Scan shift and four-state check | every chain; no unknown control output | 8 and 41 chains, `scan_en` held 8 cycles; none unknown | `checks-scan`, `checks-xcheck` |
| Partition cells (synthesis) | planned 28,000, ceiling 56,000 | 34,744 | R09 sign-off |
| Top own cells (synthesis) | planned 17,000, ceiling 34,000 | 23,877 | R09 sign-off |
| Cells as placed | about 129,000 | 213,592 (hold buffers 26,708) | `checks-cells`, R09 |
| Coverage, lines and branches | 90% | partition 99.5%, 98.4%; top 98.7%, 98.0% | R09 sign-off `coverage` |
| Mutants caught | 85%, control 70% | partition 96.7%, 80%; top 93.3%, 90% | R09 sign-off `mutants` |

## RTL freeze

The outline was frozen with the first full RTL at commit f9538d0, and joins
the limits; the RTL of R08 (lookup relocation, the timer move, the response
routers' output buffers) fits the same outline:

| Item | Width | Height | Area |
|---|---|---|---|
| die (`amesbury_sem`) | 720.036 um | 360.090 um | 259,278 um2 |
| partition (`ctx_engine`) | 167.508 um | 148.230 um | 24,830 um2 |

The routed partition's utilization is 53.3% (R09).

## Open

Nothing is pending for sign-off, and both `--release` runs passed. Open
against the requirements and listed in the R09 record:

- The design places 213,592 cells where the requirements count about 129,000.
  The partitions' own hold buffers (5,813 in each copy) were not worked on.
- Known limits of the function, in the specification: linear set functions
  refuse some strided MAC plans, a moved timer entry that had passed more than
  four filled slots fires at its old time, and full slots delay deadlines.
- Global routing of the top ends 1,178 tracks over its derated capacity, all
  with free tracks; the detailed router routes it without violations.
- Sign-off's mutant check leaves four older survivors at the top, among them
  the server MAC's low word write in `peer_regs`, which no test reaches.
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

which runs `make ci` on an empty build folder in about 21 minutes: the
sign-off command's lock, design and bench checks on both levels and its
coverage and mutant checks at the top, the partition's flow through placement
with the floorplan check, the equivalence check of the placed partition's
netlist against its RTL, the partition's routing and views that the top's
synthesis reads, and the sign-off command's early checks of both levels'
constraints.

`make signoff` builds every level from the sources to GDS, runs the sign-off
command on each and then the project's own checks (`make checks
checks-busplan`); `make -j 2 signoff` runs the partition's sign-off beside
the top's layout. `make release` then runs the sign-off command with
`--release` at both levels, each into a folder of its own. `make handoff` writes the views for integration into
`build/handoff/LEVEL/`: for each level the GDS, LEF, Liberty and SPEF at SS, TT
and FF (each corner written in a session of its own), routed netlist, SDC by
mode and clock insertion, with the partition's port windows, and fails on a
view that is missing, empty or malformed. The top's flow, sign-off and own
checks read the partition's views from `build/handoff/ctx_engine/`. Stages can
be run alone, such as `make ctx_engine-place` or `make amesbury_sem-route`.
Results go to `build/`, which can be a link to a folder outside the checkout.
The testbench alone runs with `tb/run_bench.sh`.

## Documents

- `doc/specification.rst`: structure, clocks, resets, floorplan and budgets.
- `doc/interface.rst`: ports, channels, registers and stored formats.
- `doc/bus_plan.rst`: every top-level bus, measured on the routed design.
- `doc/integration.rst`: what the chip must provide: outline, pins, power,
  clocks, resets, scan and port budgets.
- `doc/release_notes.rst`: release 1.0, its commit, run, figures and limits.
- `doc/design_review.rst`: the review findings, their fixes and tests.
- `runs/index.rst`: the layout runs and their records.
- `tools/README.rst`: tool versions and which tool runs each step.
