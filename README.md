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

![Placed top level](doc/images/amesbury_sem_place.png)

The picture shows the placed top (run R02 of `runs/`, redrawn at commit
e1f5acc): the four partitions on the south edge, the lookup SRAMs at the
middle and a timer wheel above each partition, with the placement density over
them. `make picture` writes it and the partition's
(`doc/images/ctx_engine_place.png`).

## Status

The design is not signed off. Both levels are synthesized at full size and
placed; neither is routed yet. Figures below come from commit e1f5acc unless a
row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `clk_core`, setup at SS with 5% OCV, placed | 1.205 ns, WNS >= -0.060 ns | partition +0.084 ns, top +0.074 ns (ideal clocks) | placement reports, e1f5acc |
| Hold at placement (ideal clocks) | >= 0 | partition +0.021 ns, top +0.060 ns | R01, R02 |
| Frames per port, sustained, all four ports | at most 5.0 cycles a frame | 4.00 | bench `workload`, `FIGURE frame_interval_cycles` |
| Capture bus latency | exactly 3 cycles | 3 | bench `workload`, `FIGURE capture_latency_cycles` |
| Lookup round trip, farthest partition | at most 11 cycles | 7 (planned and counted in RTL) | specification, Lookup round trip; no netlist test yet |
| Partition cells (synthesis) | planned 28,000, ceiling 56,000 | 34,599 | `build/ctx_engine/synth/results.txt` |
| Top own cells (synthesis) | planned 17,000, ceiling 34,000 | 19,030 | `build/amesbury_sem/synth/results.txt` |
| Partition utilization | 53% routed | 50.6% placed | R01 |
| Channels between partitions | at most 12 um | 10 um | floorplan check |
| SLVT share of cells | at most 32% | partition 2.0%, top 0.3% (placed) | R01, R02 |
| Static IR drop | 2.5% per rail (0.8% partition, 1.7% top) | not measured | needs routing |
| Flat setup and hold, both levels, extracted | met | not measured | needs routing |

## Open

- Clock trees, routing, GDS, the whole sign-off run of each level, flat timing
  across the levels and the netlist tests of the two latencies.
- Coverage and mutants are measured by the sign-off command but not yet held
  in CI.
- The lookup table never moves an entry, so some scattered MACs are refused
  while the table has room (8 of 4,096 random keys on average, by
  `model/sizing.py`), and a context's single wheel entry makes an earlier
  deadline fire late. Both are listed in the specification's Known limits.

## Build and test

The required tools are the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7
kit. Only `SIGNOFF PASS` counts as signed off.

The test command is

    .ci/run

which runs `make ci` on an empty build folder: the sign-off command's lock,
design and bench checks on both levels, the partition's flow through
placement with the floorplan check, the equivalence check of the placed
partition's netlist against its RTL, and the sign-off command's early checks of
both levels' constraints.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture` and
`make check` for both levels, or `make ctx_engine-place` for one. Results go to
`build/`, which can be a link to a folder outside the checkout. The testbench
alone runs with `tb/run_bench.sh`.

## Documents

- `doc/specification.rst`: structure, clocks, resets, floorplan and budgets.
- `doc/interface.rst`: ports, channels, registers and stored formats.
- `doc/design_review.rst`: the review findings, their fixes and tests.
- `runs/index.rst`: the layout runs and their records.
- `tools/README.rst`: tool versions and which tool runs each step.
