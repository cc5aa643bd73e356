# Jabugo-MX

Jabugo-MX is the match extender of a 200 Gb/s WAN optimizer.
It keeps the last 128 KB of one traffic direction's packet stream in eight SRAM banks, takes candidate matches from the hash stage, extends each one backward and forward by comparing 64-byte lines, and hands out matches as start, offset and length.
It is built in ASAP7 at an 853 ps core clock as two levels: the partition `jmx_part` (one history bank of four `fakeram_256x128` macros and one compare lane), hardened once and placed eight times along a vertical spine, and the top `jmx_top` (the spine, the hub with the allocator, two issue slots on `fakeregfile_32x46` context stores and the match queue, and the AXI4-Lite slave).

![jmx_top routed](runs/jmx_top_final.png)

The picture shows the routed top (run top-route-18): the eight partitions in two columns, mirrored on the west, with their pins on the spine-facing edges, and the spine between them, filled with the top's wiring, under the M8 and M9 straps. The routed partition alone is in `runs/jmx_part_final.png`.

## State

Both levels are built at full size from the RTL.
The partition is signed off: its full sign-off passes on part-route-9 (part-signoff-14: setup +96.5 ps, hold +13.4 ps, cell area 2,677.6 um2 against 3,038.1), with its requests, write data and taps held 50 ps by the top, and the partition rows of the table below give that run's figures.
The top is not signed off.
Its latest routed database is top-route-18, built from its floorplan with the revised clock plan (the clock pin on the west edge, an SLVT tree balanced to the partitions' port-register arrival, `clk_axi` from a clock gate on the balanced tree), the supply grid fed from a 50 um bump array, the partition views of part-route-9 and the reserved M6 bands narrowed to their own tracks' wires.
Its detailed route ends with no violation, and its sign-off (top-signoff-4) passes 21 checks, among them DRC and LVS; routing, macros and levels failed only on their pending rows, which are now removed, and four stay open: slack (setup -141.3 ps at SS on the bus hub's taps to pair 0, hold -79.9 ps at FF and -106.5 ps in `shift` at SS), clocks (clock slew 103.2 ps at TT on 363 pins, port-register skew 59.2 ps), electrical (65 slew pins at SS) and static drop (2.0033% on VSS).
In flat timing of both levels (targets-8) insertion delay meets its limits and skew reads 160.3 ps at SS against 100 ps.
Two fixes found on it take effect from the floorplan and are not in top-route-18: the context stores' own M6 pairs, which read 1.67% of drop on a copy of the previous routed top (top-ir-4), and a hold repair after the tree bounded to 6% of the instances, which on the global route of a top built with both (top-grt-29) takes the hold TNS at FF from -34.1 ns to -9.4 ns.
That top, routed with no violation (top-route-19), has been judged only on slack, clocks and electrical (top-signoff-5: setup -134.0 ps, hold -56.9 ps at SS on one endpoint and -58.1 ps at FF, clock slew 79.4 ps on 76 pins) and by the target scripts (targets-9: skew 178.0 ps, hold-buffer share 6.27%); its drop reads 2.0877% on VSS and 2.13% on VDD at the hub's clock buffers between the stores, which the stores' own grid left without the top's M6 (top-ir-5), and its DRC and LVS have not been run, so the table below keeps the figures of top-route-18.
The ECO stage (`make jmx_top-eco`) repairs hold on the routed top, but its detailed route reworks the whole die at about an hour a pass and has not ended there (top-eco-1), so it is not part of `make`.
`signoff/pending` holds every open item with its figure and cause.

Figures name the run under `runs/` that made them and the commit whose sources it used.

| target | limit | measured | run | commit | state |
| --- | --- | --- | --- | --- | --- |
| bench step rate | at least 75% | 84.5% (workload), 84.7% (early candidates) | bench-9 (`scripts/bench.sh`) | b25f4c2 | met |
| testbench | every run passes | 14 of 14 pass, the 12 of `design.json` and 2 extra runs on the ready table's forward bits | bench-11 | c9d9016 | met |
| mutants | 85% overall, 70% in control | 29 of 30 (96.7%), 18 of 20 (90%), and 28 of 30 by the 12 runs of `design.json`, which bind at a release | mutants-11 | c9d9016 | met; survivors 15, 100 and 104 in the bench record |
| coverage | 90% lines and branches | top 100% lines, 99.42% branches; partition 100%, 100% | coverage-1, part-route-1 | fe4f97f, 21add43 | met |
| four-state simulation, no control output unknown after reset | 0 unknown | 0 of 11 unknown | four-state-2, repeated in bench-8 | 4f2cc6d, 6c59e50 | met |
| lint and elaboration at `NBUS` = 1, 2, 3 | clean | 12 of 12 pass | `make lint`, bench-8 | 6c59e50 | met |
| partition setup slack, SS, routed | at least 0 | +96.5 ps (func) | part-signoff-14 on part-route-9 | e2451d6 | met |
| partition hold slack, SS and FF, routed | at least 0 | +13.4 ps, worst of both modes and all corners (`shift`, FF) | part-signoff-14 on part-route-9 | e2451d6 | met |
| partition slew | 200 ps | 0 pins over at any corner, worst 161.4 ps at SS | part-signoff-14 on part-route-9 | e2451d6 | met |
| partition routing, DRC, LVS | clean | 0 router faults; deck DRC 0; LVS clean | part-signoff-14 on part-route-9 | e2451d6 | met |
| partition equivalence, netlist simulation | pass | equivalence and RTL comparison pass (2,991 of 2,991 registers); both netlists pass the workload | part-signoff-14 on part-route-9 | e2451d6 | met |
| AXI outputs and divider from every power-up state | idle outputs, fixed restart | bounded proof passes on the clock-gate divider, and fails on six planted faults | powerup-proof-2 | 16f4e99 | met (`test_mode` low, both resets low at power-up) |
| partition static IR drop | 1% | 0.32% (VSS), 0.31% (VDD) | part-signoff-14 on part-route-9 | e2451d6 | met (macro power an estimate) |
| partition utilization | 52% | 51.99% on the scan netlist (part-place-2); 56.4% of the bounding box routed | part-place-2, part-route-1 | a8fdbb8, 21add43 | met |
| partition outline | 2:1 | 88.668 x 177.336 um | part-route-1 | 21add43 | met |
| partition port-register skew | 42.65 ps | 23.6 ps, worst corner (SS) | part-signoff-14 on part-route-9 | e2451d6 | met |
| partition clock | about 200 ps to the port registers at SS, SRAMs about 40 ps ahead | 212.0 ps at SS, 164.7 ps at TT, 140.5 ps at FF, with the driving cell; clock tree path of the Liberty view 115.5 ps (SRAMs) to 205.0 ps at SS; clock slew 58.9 ps at TT (at most 60) | part-signoff-14 on part-route-9 | e2451d6 | met within 15 ps |
| partition floorplan and scan rules | pass | 11 of 11 checks pass, 4 chains of 747 to 748, scan inputs only on SI pins, 53.7% of the core in cells | `scripts/check_floorplan.sh` on part-route-5 (placement unchanged since) | 51e7ec5 | met |
| scan shift through every chain | all chains flush | partition 4 of 4 (747 to 748 flops); top 8 of 8 (6,010 to 6,018 and 3,243 to 3,244 flops), 0 of 200 bits wrong each, on the routed netlists of top-route-15 and part-route-5 | top-scan-3 | 51e7ec5 | met |
| top placed setup slack, SS | at least -43 ps | no failing endpoint after placement repair, on ideal clocks against the views of part-route-9 | top-place-18 | 13fb22b | met |
| top clock budget at the clock-tree stage, SS | root 80 ps, partition pins 280 ps within 10 ps, published latency 480 ps, core sinks 540 ps, skew 100 ps | placement estimate: root 78.7 ps, pins 267.6 to 273.9 ps, published latency 475.4 ps, latest core sink 501.4 ps, skew 118.3 ps at SS and 103.5 ps at FF; on global-route parasitics: root 89.6 ps, pins 282.7 to 314.1 ps, latest core sink 530.4 ps, skew 132.3 ps at SS and 126.2 ps at FF | top-clock-21, top-grt-27 | 13fb22b, 557e051, 8bd9dec | open (skew; root and pins once routed) |
| top static IR drop | 2% | 2.0033% on VSS, VDD passes, sign-off's drop check on the routed top with the bump pins and the partitions charged; 1.67% on VSS and 1.66% on VDD with the stores' own M6 pairs on a copy of top-route-17, by the project's own analysis | top-signoff-4, top-ir-4 | 557e051, 8bd9dec, f0127bb | open (VSS) |
| hub alone, synthesized, SS, no wires | | +193.8 ps | hub-estimate-4 | 6dcd9e5 | estimate only |
| top global route overflow (R9) | 0 | 0 on the 128 um spine after the clock tree and the repair; `func` setup on global-route parasitics at SS -52.0 ps, TNS -6,662.5 ps | top-grt-27 | 557e051, 8bd9dec | met |
| insertion delay, `clk` | 595 ps | 571.5 ps at SS, 428.9 ps at FF, flat, extracted | targets-8 on top-route-18 | 557e051, 8bd9dec | met |
| insertion delay, `clk_axi` | 714 ps | 553.8 ps at SS, 402.2 ps at FF, flat, extracted | targets-8 on top-route-18 | 557e051, 8bd9dec | met |
| skew over both levels | 100 ps | 160.3 ps at SS, 156.3 ps at FF, flat, extracted; `clk_axi` 6.4 ps | targets-8 on top-route-18 | 557e051, 8bd9dec | open |
| cells | about 178,000 | 167,401 at synthesis (6.0% under): 8 x 15,526 and 43,193 | part-signoff-9, top-signoff-2 | 51e7ec5 | open, see below |
| SLVT share of cells | at most 32% | 2.61% over both routed levels | targets-8 on top-route-18 | 557e051, 8bd9dec | met |
| hold-buffer share of cell area | under 10% | 4.63% over both routed levels (1,623 top, 2,413 in each partition) | targets-8 on top-route-18 | 557e051, 8bd9dec | met, while the top's hold is not closed |
| flat setup and hold, both levels, both modes | at least 0 | func SS setup -162.7 ps (bus hub to the taps of pair 0), TNS -6,847.7 ps; func FF setup +74.0 ps; hold -72.6 ps (SS), -77.3 ps (FF) in func, -110.2 ps and -93.7 ps in shift; no unclocked register; extracted | targets-8 on top-route-18 | 557e051, 8bd9dec | open |
| published latency agreement, flat timing | 20 ps | published 451.0 ps at SS and 335.7 ps at FF (the mean of the eight placements); every placement within 11.5 ps at SS and 9.4 ps at FF; extracted | targets-8 on top-route-18 | 6ab57a9 | met |
| routing, DRC, LVS, GDS of the top | clean | 0 router violations; deck DRC and LVS pass; GDS written with the eight partitions merged (four mirrored), and the top's LEF, Liberty at three corners, netlist, SPEF and SDC by mode written from it (`make jmx_top-views`) | top-route-18, top-signoff-4 | 557e051, 8bd9dec | met |
| partition sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | part-signoff-14 | e2451d6 | met |
| top sign-off run | SIGNOFF PASS | SIGNOFF FAIL on top-route-18: 21 checks pass, DRC and LVS among them; routing, macros and levels fail only on their pending rows, since removed; slack (setup -141.3 ps at SS, hold -79.9 ps at FF, -106.5 ps in shift), clocks (clock slew 103.2 ps at TT, port-register skew 59.2 ps), electrical (65 slew pins at SS) and static drop (2.0033% VSS) stay open | top-signoff-4 | 557e051, 8bd9dec | open |

## Cell counts at the first synthesis

Counted by Yosys after the flow's synthesis, before scan-flop replacement, at `NBUS` = 2, with the macros counted as cells (`synth_stat.txt` of each level).

| level | cells | flops | macros |
| --- | --- | --- | --- |
| `jmx_part`, each of 8 | 15,563 | 2,991 | 4 |
| `jmx_top`, its own logic | 40,975 | 11,453 | 2 |
| total | 165,479 | 35,381 | 34 |

These counts are of the RTL at commit 3556bb1, from the runs part-place-2 and top-place-2; the top's first synthesis, of an earlier hub, gave 39,899.
The total was 7.0% under the estimate of 178,000.
Later RTL gives 15,559 cells for the partition (part-route-1, commit 21add43) and 43,339 for the top (top-place-5, commit 0987148), 167,811 in all, 5.7% under the estimate.
The clean build of the frozen RTL (commit 51e7ec5) gives 15,526 cells for the partition and 43,193 for the top, as the sign-off command counts them (part-signoff-9, top-signoff-2), 167,401 in all, 6.0% under the estimate.
At `NBUS` = 3 the partition synthesizes to 16,067 cells, and the top's own logic grows by about 5,100 cells in a generic synthesis of its units before the third issue source, which gives about 1% over the estimate.
`NBUS` = 3 would therefore come nearer by count, but `NBUS` stays 2: the third issue source and its update buffers (review row R5) add a grant path from the update stage to the hub's grant, which has missed the period at the top at `NBUS` = 2 in every placement so far, and the spine would be about 1.4 times as wide.
This departs from choosing the count nearest the estimate, and it stands in `signoff/pending` (`cell_count`).
No logic was added to reach a size.

## Outline at RTL freeze

The RTL is frozen at commit 6fb6422, whose last RTL change lets the divider stop only once the AXI slave reads idle (the all-ones netlist simulation, bench-8).
One later change, in commit e6e8d3e, touches only simulation code: the partition's bank collision check starts at the first reset seen at its `rst_q`, because the top's netlist simulation in top-signoff-1 failed at time 0 on that check while the staged `rst_n` still held its power-up value.
Synthesis reads the RTL with `SYNTHESIS` defined, so the change leaves every netlist as it was.
A second later change stores one bit less in each step unit's age carry, whose lowest bit is the constant one of a negation, because the sign-off's comparison of the netlist with the RTL found that register unpaired and 79 registers behind it unproved (top-signoff-1).
Synthesis had already removed that bit as a constant, and the same comparison on the netlist of the clean build, made before the change, passes against the changed RTL.
Later RTL changes need a reason from a report, a review or a failing test.
One such change, in commit 16f4e99, makes `clk_axi` at a clock gate on the balanced core tree enabled by the `div_phase` register, in place of the toggle register and the test-mode clock select, with review row C2 as its reason; the bench, the power-up proof, the four-state run, coverage and the mutants ran again on it (powerup-proof-2, bench-11, mutants-11).
The partition's scan netlist at that RTL (the floorplan database of part-route-2, whose partition sources are the same) has 14,475 standard cells of 2,171.3 um² and four macros of 5,617.9 um².
At 52% that asks for a core of 14,979 um², which twice as tall as wide on whole sites and rows is a die of 88.182 um by 176.4 um.
The outline stays at 88.668 um by 177.336 um, sized from the first synthesis, and the final netlist fills 51.46% of its core of 15,135 um².
The difference is under a point, and the macro columns, 168 um tall, hold the height near 176 um in either case.

| level | die | from |
| --- | --- | --- |
| `jmx_part` | 88.668 um x 177.336 um | core 86.508 um x 174.96 um with a 1.08 um margin |
| `jmx_top` | 309.906 um x 744.12 um | two columns of partitions with the 128 um spine between them, four pairs at a pitch of 187.392 um (10 um channels), 2.16 um margins, on the 0.192 um grid of the partition origins |

## Building and testing

The test command is `make ci`.
It lints and elaborates both levels at `NBUS` = 1, 2 and 3, runs the four-state simulation, the power-up proof, the testbench, the lock and design checks, coverage and the mutants through the sign-off command, places the partition, runs `signoff run --early` on the placed partition and on the top's synthesized netlist, and runs the placement gate, the floorplan check and a scan shift through the placed partition's netlist, each also on a planted fault, and the limits run on three faulty copies of the settled flag.
`make` builds both levels to GDS from a clean checkout, the partition first, whose hand-off views the top reads.
`make signoff` then runs the full sign-off of each level and the project's own target scripts, the partition's sign-off beside the top's build and the top's beside the target scripts; it takes hours: its first run from a clean clone (commit 51e7ec5, on the partition that the same clone built at e6e8d3e, whose sources are unchanged) took about five hours after the partition's 56 minutes, of which the top's detailed route took 2 hours 51 minutes on eight threads at up to 28.6 GB and the top's sign-off 63 minutes, and it ends in a failure while the top's open items stand.
`scripts/bench.sh` runs the twelve bench runs of `design.json` and the two extra runs of `signoff/jmx_top.toml` directly in Verilator, which is quicker while editing.

The project needs these tools, all installed on the build machine:

| tool | use |
| --- | --- |
| `signoff` | the project's sign-off: testbench, coverage, mutants, equivalence, timing, layout and decks; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, the project's hook scripts |
| Verilator 5 | lint and the testbench |
| SymbiYosys with Yices | the power-up proof |
| the ASAP7 kit of OpenROAD-flow-scripts | cells, SRAM abstracts and Liberty |

## Repository

| folder | content |
| --- | --- |
| `rtl/` | the RTL, one module per file, with `jmx_pkg` holding `NBUS` and every size |
| `model/` | the reference model and the project's own models of both SRAMs |
| `tb/` | the top-level testbench, the four-state testbench and the power-up proof's harness |
| `constraints/` | one SDC for each level, read once for each mode |
| `flow/` | ORFS configurations and the project's hook scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, run records and layout pictures |
| `scripts/`, `tests/cases/` | lint, bench and CI scripts, own checks and their planted faults |
