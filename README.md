# Jabugo-MX

Jabugo-MX is the match extender of a 200 Gb/s WAN optimizer.
It keeps the last 128 KB of one traffic direction's packet stream in eight SRAM banks, takes candidate matches from the hash stage, extends each one backward and forward by comparing 64-byte lines, and hands out matches as start, offset and length.
It is built in ASAP7 at an 853 ps core clock as two levels: the partition `jmx_part` (one history bank of four `fakeram_256x128` macros and one compare lane), hardened once and placed eight times along a vertical spine, and the top `jmx_top` (the spine, the hub with the allocator, two issue slots on `fakeregfile_32x46` context stores and the match queue, and the AXI4-Lite slave).

![jmx_part placed](runs/jmx_part_place.png)

The picture shows the placed partition (run part-place-2): the four SRAMs in two columns in the east half, the lane and port registers in the west half, and every pin on the west edge, which faces the spine.

## State

This is the trial netlist at full size: RTL of both levels, the reference model and testbench, constraints for both modes, and the flow through placement of both levels.
Nothing is signed off.
The partition meets timing at placement.
The top's three placements missed by 631, 881 and 972 ps in the hub's two-slot grant, candidate-take and update paths (runs top-place-1 to top-place-3; the last one before timing repair).
Since commit 0cffcb2 each issue slot picks on its own and a same-cycle bank clash between the two picks is cancelled in the next cycle, which takes the cross-slot compare out of the grant cycle at a cost of some 14 points of step rate.
The top has not been placed with this hub yet.
The clock trees, scan chain stitching, routing, GDS and the full sign-off runs are not done.

Figures name the run under `runs/` that made them and the commit whose sources it used.

| target | limit | measured | run | commit | state |
| --- | --- | --- | --- | --- | --- |
| bench step rate | at least 75% | 84.5% (workload), 84.8% (early candidates) | bench-4, sign-off function check | 0cffcb2 | met |
| testbench | 12 runs pass | 12 of 12 pass | bench-4 | 0cffcb2 | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 16 of 20 (80%) | mutants-3 | 0cffcb2 | met; two survivors still need a directed run (bench record) |
| lint and elaboration at `NBUS` = 1, 2, 3 | clean | 12 of 12 pass | `make lint` | b526e93 | met |
| partition placed setup slack, SS | at least -43 ps | +33.2 ps, TNS 0 | part-place-2 | a8fdbb8 | met |
| top placed setup slack, SS | at least -43 ps | -972.1 ps before repair, TNS -479,659 ps (-880.8 ps in top-place-2, -630.8 ps in top-place-1, earlier hubs) | top-place-3 | d0fa48b | open, the hub of 0cffcb2 not yet placed |
| hub alone, synthesized, SS, no wires | at least -43 ps | +70.4 ps (+30.5 ps for the hub of d0fa48b), at most 16 logic levels | hub-estimate-3 | 0cffcb2 | estimate only; hub-estimate-2 (+0.25 ps placed alone) proved far more optimistic than the top |
| partition utilization | 52% | 51.99% on the scan netlist, 53.7% placed | part-place-2 | a8fdbb8 | met |
| partition outline | 2:1 | 88.668 x 177.336 um | part-place-2 | a8fdbb8 | met |
| partition pins on the spine-facing edge, macro columns, M6 reservation, scan flops | floorplan rules | 9 of 9 checks pass | part-place-2, `make jmx_part-check` | a8fdbb8 | met |
| SLVT share | at most 32% | 0% in the placed partition | part-place-2 | a8fdbb8 | met for the partition, top not measured |
| cells | about 178,000 | 165,479 at synthesis (7.0% under) | part-place-2, top-place-2 | 3556bb1 | open, see below |
| `signoff run --early` | PARTIAL, nothing open | partition: lock, placement, sdc, constrained, exceptions pass; top: lock, sdc, exceptions pass, constrained open on the 32 lockup latches after the unstitched partition chains | CI dry runs | 9c90ef1 | met for the partition, open for the top |
| top global route overflow (spine width) | 0 | not run | | | open |
| insertion delay, skew, published latency, hold buffers | 595/714 ps, 100 ps, 20 ps, under 10% | not run, no clock tree yet | | | open |
| flat setup and hold, both modes, SS and FF | met | not run | | | open |
| static IR drop | 1% partition, 2% top | not run | | | open |
| routing, DRC, LVS, GDS | clean | not run | | | open |

## Cell counts at the first synthesis

Counted by Yosys after the flow's synthesis, before scan-flop replacement, at `NBUS` = 2, with the macros counted as cells (`synth_stat.txt` of each level).

| level | cells | flops | macros |
| --- | --- | --- | --- |
| `jmx_part`, each of 8 | 15,563 | 2,991 | 4 |
| `jmx_top`, its own logic | 40,975 | 11,453 | 2 |
| total | 165,479 | 35,381 | 34 |

These counts are of the RTL at commit 3556bb1, from the runs part-place-2 and top-place-2; the top's first synthesis, of an earlier hub, gave 39,899.
The total is 7.0% under the estimate of 178,000.
The top with the hub of commit d0fa48b synthesized to 45,864 cells (run top-place-3), 170,368 in all, 4.3% under the estimate.
The hub of commit 0cffcb2 is about 5,400 cells smaller in a synthesis of the hub alone (hub-estimate-3); the top has not been synthesized with it yet.
At `NBUS` = 3 the partition synthesizes to 16,067 cells, and the top's own logic grows by about 5,100 cells in a generic synthesis of its units before the third issue source, which gives about 1% over the estimate.
`NBUS` = 3 would therefore come nearer by count, but `NBUS` stays 2: the third issue source and its update buffers (review row R5) add a grant path from the update stage to the hub's grant, which already misses the period at the top at `NBUS` = 2, and the spine would be about 1.4 times as wide.
This departs from choosing the count nearest the estimate, and it stands in `signoff/pending` (`cell_count`).
No logic was added to reach a size.

## Building and testing

The test command is `make ci`.
It lints and elaborates both levels at `NBUS` = 1, 2 and 3, runs the testbench, the lock and design checks and the mutants through the sign-off command, places the partition, runs `signoff run --early` on the placed partition and on the top's synthesized netlist, and runs the placement gate and the floorplan check, each also on a planted fault.
`make` builds both levels through placement from a clean checkout.
`scripts/bench.sh` runs the twelve bench runs directly in Verilator, which is quicker while editing.

The project needs these tools, all installed on the build machine:

| tool | use |
| --- | --- |
| `signoff` | the project's sign-off: testbench, coverage, mutants, equivalence, timing, layout and decks; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, the project's hook scripts |
| Verilator 5 | lint and the testbench |
| the ASAP7 kit of OpenROAD-flow-scripts | cells, SRAM abstracts and Liberty |

## Repository

| folder | content |
| --- | --- |
| `rtl/` | the RTL, one module per file, with `jmx_pkg` holding `NBUS` and every size |
| `model/` | the reference model and the project's own models of both SRAMs |
| `tb/` | the top-level testbench |
| `constraints/` | one SDC for each level, read once for each mode |
| `flow/` | ORFS configurations and the project's hook scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, run records and layout pictures |
| `scripts/`, `tests/cases/` | lint, bench and CI scripts, own checks and their planted faults |
