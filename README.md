# Jabugo-MX

Jabugo-MX is the match extender of a 200 Gb/s WAN optimizer.
It keeps the last 128 KB of one traffic direction's packet stream in eight SRAM banks, takes candidate matches from the hash stage, extends each one backward and forward by comparing 64-byte lines, and hands out matches as start, offset and length.
It is built in ASAP7 at an 853 ps core clock as two levels: the partition `jmx_part` (one history bank of four `fakeram_256x128` macros and one compare lane), hardened once and placed eight times along a vertical spine, and the top `jmx_top` (the spine, the hub with the allocator, two issue slots on `fakeregfile_32x46` context stores and the match queue, and the AXI4-Lite slave).

![jmx_top routed](runs/jmx_top_final.png)

The picture shows the routed top (run top-route-25): the eight partitions in two columns, mirrored on the west, with their pins on the spine-facing edges, and the spine between them, filled with the top's wiring, under the M8 and M9 straps. The routed partition alone is in `runs/jmx_part_final.png`.

## State

Both levels are built at full size from the RTL.
Release 1.0 is commit 5091553 (`runs/release.rst`), whose partition signs off and whose top does not.
The three faults found on release 1.0 are mended in the sources.

- The AXI4-Lite slave took an access one or two `clk` edges into a core reset. Its readies are now gated with the core reset, from the `rst_n` pin in the `clk` cycle before the edge at which the register block's reset copy follows it, so no access is taken after the first edge of a core reset and the readies keep their 853 ps budget (bench-12, commits e27f79a and 421d314).
- The `shift` constraints of both levels put the case on the `scan_en` port, which stops the clock at every inferred clock gate in OpenSTA. They now put it on the scan flops' scan enables, and the shift clocks check fails on any register left without a clock at either level. The top's `shift` constraints also hold `rst_n` high, as the tester does, because the readies' reset gating is a path from that pin to the ready outputs, which half-period port budgets leave no time (commit 01173b6).
- The utilization checks passed a band around 52%. Both now fail on anything but 52% to the nearest percent, and the partition misses it: 54.81% on its final layout, 53.15% after global placement (`signoff/pending`, `partition_utilization`).

The partition, built from an empty folder with these changes (part-route-11), signs off in every run (part-signoff-18 to -20, part-release-4 and -5, SIGNOFF PASS).
It keeps 46 dummy loads of the tree builder, cells whose outputs drive nothing (`idle_cells` in `signoff/pending`): built without them (part-route-12), its LEF changes at the pin edge where the top reaches it on M6, and the top would have to be floorplanned and placed again.

The top of commit dc4badc, built against that partition, routes with no violation (top-route-25, `runs/top_clock.rst`).
Its clock tree has four register groups, with the hub's band split at its middle, every tree net whose loads span more than 90 um split by buffers, the spacing rule of the hand-built clock nets on the tree's nets to buffers and gates, and the top registers aimed at the partitions' mean port-register arrival; a second bounded hold repair runs on the global route's parasitics, and every cell of the top drives a load.
Against top-route-24, flat timing of both levels (targets-13) brings the skew from 212.6 to 126.8 ps at SS and from 171.0 to 121.6 ps at FF, the worst hold from -107.7 to -34.6 ps at FF and the worst crossing from the bus hub to the taps from -162.0 to -95.3 ps at SS, and the top's recorded sign-off (top-signoff-11, `runs/top_signoff.rst`) brings setup at SS from -164.7 to -110.1 ps, hold at FF from -107.7 to -34.6 ps, clock slew at TT from 125.8 to 74.7 ps and the port registers' skew within its limit.
That sign-off is SIGNOFF OPEN, and two of its figures are worse than on top-route-24: 26 pins over their slew limit at SS against 13 (tap, write data and long placement-buffered nets), and the output setup from `rst_n` to `axi_awready` at -17.9 ps against +22.2 ps, because the divider's gate was brought to the earlier aim while the ungated trees of its group stayed later, so the `clk_axi` registers clock about 30 ps ahead of the mean `clk` arrival that the `rst_n` budget counts from.
No release run was made of this layout.
Every miss stands in `signoff/pending` with its cause, and the top is not signed off.

The ECO stage (`make jmx_part-eco`, `make jmx_top-eco`, `flow/scripts/eco.tcl`) repairs hold on a routed level in a flow variant of its own. On the top its detailed route reworks the whole die at about an hour a pass and has not ended there, so it stays outside `make signoff` and CI. It last ran at commit 8ab81ba on the partition (part-eco-2) and at commit af81dc5 on the top (top-eco-1), and the layouts of the current sources have not been run through it.

Figures name the run under `runs/` that made them and the commit whose sources it used.

| target | limit | measured | run | commit | state |
| --- | --- | --- | --- | --- | --- |
| bench step rate | at least 75% | 84.5% (workload), 84.7% (early candidates) | bench-9 (`scripts/bench.sh`) | b25f4c2 | met |
| testbench | every run passes | 14 of 14 pass, the 12 of `design.json` and 2 extra runs on the ready table's forward bits; `core_reset` opens with the AXI4-Lite accesses around the first edge of a core reset | bench-12 | 421d314 | met |
| mutants | 85% overall, 70% in control | 29 of 30 (96.7%), 18 of 20 (90%), and 28 of 30 by the 12 runs of `design.json`, which bind at a release | mutants-12 | 421d314 | met; survivors 15, 100 and 104 in the bench record |
| coverage | 90% lines and branches | top 100% lines, 99.42% branches; partition 100%, 100% | coverage-1, part-route-1 | fe4f97f, 21add43 | met |
| four-state simulation, no control output unknown after reset | 0 unknown | 0 of 11 unknown | four-state-2, repeated in bench-8 | 4f2cc6d, 6c59e50 | met |
| lint and elaboration at `NBUS` = 1, 2, 3 | clean | 12 of 12 pass | `make lint`, bench-8 | 6c59e50 | met |
| partition setup slack, SS, routed | at least 0 | +96.5 ps (func) | part-signoff-16 | e27f79a | met |
| partition hold slack, SS and FF, routed | at least 0 | +13.4 ps, worst of both modes and all corners (`shift`, FF), with the gated registers timed in `shift` | part-signoff-16 | e27f79a | met |
| partition slew | 200 ps | 0 pins over at any corner, worst 161.4 ps at SS | part-signoff-16 | e27f79a | met |
| partition routing, DRC, LVS | clean | 0 router faults; deck DRC 0; LVS clean | part-signoff-16 | e27f79a | met |
| partition equivalence, netlist simulation | pass | equivalence and RTL comparison pass (2,991 of 2,991 registers); both netlists pass the workload | part-signoff-16 | e27f79a | met |
| AXI outputs and divider from every power-up state | idle outputs, fixed restart | bounded proof passes on the clock-gate divider, and fails on six planted faults | powerup-proof-2 | 16f4e99 | met (`test_mode` low, both resets low at power-up) |
| partition static IR drop | 1% | 0.32% (VSS), 0.31% (VDD) | part-signoff-16 | e27f79a | met (macro power an estimate) |
| partition utilization, macros and cells but taps, fill and decaps over the core | 52% to the nearest percent | 54.81% on the final layout, 53.15% after global placement; the scan netlist alone 51.5% | part-route-10 | e27f79a | missed, see `partition_utilization` in `signoff/pending` |
| partition outline | 2:1 | 88.668 x 177.336 um | part-route-1 | 21add43 | met |
| partition port-register skew | 42.65 ps | 23.6 ps, worst corner (SS) | part-signoff-16 | e27f79a | met |
| partition clock | about 200 ps to the port registers at SS, SRAMs about 40 ps ahead | 212.0 ps at SS, 164.7 ps at TT, 140.5 ps at FF, with the driving cell; clock tree path of the Liberty view 115.5 ps (SRAMs) to 205.0 ps at SS; clock slew 58.9 ps at TT (at most 60) | part-signoff-16 | e27f79a | met within 15 ps |
| partition floorplan and scan rules | pass | 10 of 11 checks pass, 4 chains of 747 to 748, scan inputs only on SI pins; utilization 53.17% fails | `scripts/check_floorplan.sh` on part-route-10 | 5683759 | open on utilization |
| registers clocked in `shift`, each level with its own constraints | none without a clock | partition 2,995 of 2,995 and top 13,147 of 13,147 on their final layouts | shift clocks check in targets-13 on top-route-25 and part-route-11 | dc4badc | met |
| scan shift through every chain | all chains flush | partition 4 of 4 (747 to 748 flops); top 8 of 8 (3,240 to 6,021 flops), 0 of 200 bits wrong each, on the routed netlists of top-route-25 and part-route-11 | targets-13 | dc4badc | met |
| top placed setup slack, SS | at least -43 ps | -7.2 ps after placement repair, on ideal clocks against the views of part-route-11 | top-place-22 | dc4badc | met |
| top clock budget at the clock-tree stage, SS | root 80 ps, partition pins 280 ps within 10 ps, published latency 480 ps, core sinks 540 ps, skew 100 ps | placement estimate: root 78.7 ps, partition pins 270.0 to 273.1 ps, published latency 443.4 ps, latest core sink 467.7 ps, skew 86.4 ps at SS and 99.5 ps at FF | top-clock-29 | dc4badc | met |
| top static IR drop | 2% | 1.63% on VSS and 1.44% on VDD, sign-off's drop check on the routed top with the bump pins and the partitions charged | top-signoff-11 | dc4badc | met |
| hub alone, synthesized, SS, no wires | | +193.8 ps | hub-estimate-4 | 6dcd9e5 | estimate only |
| top global route overflow (R9) | 0 | 0 after the clock tree and the repair on the extraction's layer RC; `func` setup at SS alone on that RC -86.0 ps (`rst_n` to the AXI4-Lite slave), the taps -17.2 ps at worst | top-grt-36 | dc4badc | met |
| insertion delay, `clk` | 595 ps | 485.9 ps at SS, 361.0 ps at FF, flat, extracted | targets-13 on top-route-25 | dc4badc | met |
| insertion delay, `clk_axi` | 714 ps | 400.4 ps at SS, 283.0 ps at FF, flat, extracted | targets-13 on top-route-25 | dc4badc | met |
| skew over both levels | 100 ps | 126.8 ps at SS, 121.6 ps at FF, flat, extracted; `clk_axi` 5.9 ps | targets-13 on top-route-25 | dc4badc | open |
| cells | about 178,000 | 167,401 at synthesis (6.0% under): 8 x 15,526 and 43,193 | part-signoff-9, top-signoff-2 | 51e7ec5 | open, see below |
| SLVT share of cells | at most 32% | 2.44% over both routed levels | targets-13 on top-route-25 | dc4badc | met |
| hold-buffer share of cell area | under 10% | 5.69% over both routed levels (8,031 top, 2,413 in each partition) | targets-13 on top-route-25 | dc4badc | met, while the top's hold is not closed |
| cells that drive nothing | none | top 0; partition 46, the tree builder's dummy loads | idle cell check in targets-13 on top-route-25 and part-route-11 | dc4badc, a0669bc | open, see `idle_cells` in `signoff/pending` |
| flat setup and hold, both levels, both modes | at least 0 | func SS setup -149.4 ps (a scan path into `u_part_r0`; the bus hub's taps -95.3 to +135.7 ps), TNS -15,544.8 ps; func FF setup +84.3 ps; hold +1.0 ps (SS) and -34.6 ps (FF) in both modes; shift setup +3,278.1 ps; no unclocked register; extracted | targets-13 on top-route-25 | dc4badc, 43b4508 | open |
| published latency agreement, flat timing | 20 ps | published 391.7 ps at SS and 284.5 ps at FF, the means of targets-11; every placement within 4.5 ps; extracted | targets-13 on top-route-25 | dc4badc | met |
| routing, DRC, LVS, GDS of the top | clean | 0 router violations; deck DRC and LVS pass; GDS with the eight partitions merged (four mirrored) | top-route-25, top-signoff-11 | dc4badc | met |
| partition sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks recorded and 28 in the release run, with the new `shift` constraints; the same on the partition built from an empty folder and on its GDS as merged again for the top | part-signoff-16, part-release-2, part-signoff-18, part-release-4, part-signoff-19, part-signoff-20, part-release-5 | e27f79a, 36f8986 | met |
| top sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, routing, DRC, LVS, the drop, the port registers' skew and the levels check among them; slack, clocks and electrical open, each on a pending row; no release run of this layout | top-signoff-11 | dc4badc | open |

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
`make signoff` then runs the full sign-off of each level twice, once recording its figures in `runs/signoff.csv` and once against the release bars, and the project's own target scripts: the partition's sign-off beside the top's build, the top's recorded run beside the target scripts, and the top's release run after them. It takes hours: in top-route-25 the top's clock tree took 14 minutes, its global route with the repairs 1 hour 47 minutes and its detailed route 2 hours 19 minutes on thirteen threads at up to 32.7 GB, after a floorplan and global placement of about 50 minutes (top-route-24), and each top sign-off run takes about 65 minutes. It ends in a failure while the top's open items stand. Two top sign-off runs beside the target scripts filled the 47 GB machine in top-signoff-7, which is why the release run now follows alone, and nothing else should run beside the sign-off runs.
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
