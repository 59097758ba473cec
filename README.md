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

The picture is the routed top of run R05 (`runs/`), written by
`make amesbury_sem-layout-picture`: the four partitions on the south edge, the
lookup SRAMs at the middle, a timer wheel above each partition and the capture
corridor above the row. `doc/images/` also holds the routed partition and both
placed levels.

## Status

The design is **not signed off**. Both levels are routed to GDS. The
partition's whole sign-off run ended `SIGNOFF OPEN`; the top's run (R04) was
stopped before its decks finished, and its grid was then rebuilt (R05).
Figures come from the runs named, on commits
cce690f (partition, R03), 64d9fc7 (top, R04) and the grid commit
of R05 (`runs/index.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= 0 | partition +85.7 ps, top +92.8 ps, flat +72 ps | R03 sign-off, R04 final report, `checks-flat` |
| Hold at SS and FF | >= 0 | partition +11.6 ps (FF), top +7.6 ps (FF), flat +6 ps (FF) | R03, R04, `checks-flat` |
| Frames per port, sustained, all four ports | at most 5.0 cycles | 4.00 | bench `workload` |
| Capture bus latency | exactly 3 cycles | 3 (RTL and routed netlist) | bench `workload`, `checks-latency` |
| Lookup round trip, farthest partition | at most 11 cycles | 7 on every partition (routed netlist) | `checks-latency` |
| Partition utilization | 53% | 52.9% routed | R03 |
| Channels and south strip | at most 12 um | 10.04 um, 8.10 um | `checks-figures` |
| SLVT share of cells | at most 32% | partition 1.3%, top 1.0% | `checks-figures` |
| Static IR drop per rail | partition 0.8%, top 1.7%, 2.5% in all | 0.35%, 1.10% (worst rail), 1.45% in all | R03, R05 |
| Partition port budgets in all four placements | met | **999 misses at SS** | `checks-budgets`, R04 |
| Partition cells (synthesis) | planned 28,000, ceiling 56,000 | 34,707 | R03 |
| Top own cells (synthesis) | planned 17,000, ceiling 34,000 | 19,030 | synthesis at e1f5acc |
| Coverage, lines and branches | 90% | partition 99.5%, 98.4%; top 98.5%, 97.5% | sign-off `coverage` |
| Mutants caught (partition draw) | 85%, control 70% | 96.7%, 80% | sign-off `mutants` |

## RTL freeze

The RTL is frozen at commit f9538d0. The outline that joins the limits:

| Item | Width | Height | Area |
|---|---|---|---|
| die (`amesbury_sem`) | 720.036 um | 360.090 um | 259,278 um2 |
| partition (`ctx_engine`) | 167.508 um | 148.230 um | 24,830 um2 |

The routed partition's utilization is 52.9% (R03).

## Open

Every open sign-off item stands in `signoff/pending` with its figure:

- The top's grid was changed after R04 (R05): its IR drop now passes, but the
  rest of the top's whole sign-off run, the flat timing and the bus plan have
  not been run again on that layout, so `make checks-busplan` will report its
  changed repeater counts until the plan is measured again.
- The partition's port budgets miss in the flat timing (streams at up to
  618 ps against 560, `cmd_valid` and `rsp_ready` over 600).
- The top's `drc`, `levels`, `goals` and `faults` did not finish in R04. Its
  gate-level runs, which first failed on a bench read while it was being
  edited, were repeated with the finished bench and pass from every start.
- The partition's `record` row waits for a run with `--record`.
- Known limits of the function, in the specification: an entry of the lookup
  table never moves (8 of 4,096 random keys refused on average, by
  `model/sizing.py`), and a context's single wheel entry makes an earlier
  deadline fire late.
- No abstract (LEF and Liberty) of the top itself is written yet.

## Build and test

The required tools are the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` counts), and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, with OpenROAD-flow-scripts
in `$FLOW_HOME` and the ASAP7 kit.

The test command is

    .ci/run

which runs `make ci` on an empty build folder in about 18 minutes: the
sign-off command's lock, design and bench checks on both levels and its
coverage and mutant checks at the top, the partition's flow through placement with the floorplan
check, the equivalence check of the placed partition's netlist against its
RTL, and the sign-off command's early checks of both levels' constraints.

`make signoff` builds every level from the sources to GDS, runs the sign-off
command on each and then the project's own checks (`make checks
checks-busplan`). `make handoff` collects the views for integration (GDS, LEF,
Liberty by corner, netlists, SPEF, constraints) in `build/handoff/`. Stages can
be run alone, such as `make ctx_engine-place` or `make amesbury_sem-route`.
Results go to `build/`, which can be a link to a folder outside the checkout.
The testbench alone runs with `tb/run_bench.sh`.

## Documents

- `doc/specification.rst`: structure, clocks, resets, floorplan and budgets.
- `doc/interface.rst`: ports, channels, registers and stored formats.
- `doc/bus_plan.rst`: every top-level bus, measured on the routed design.
- `doc/design_review.rst`: the review findings, their fixes and tests.
- `runs/index.rst`: the layout runs and their records.
- `tools/README.rst`: tool versions and which tool runs each step.
