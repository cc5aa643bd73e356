Runs
====

Every run that decided something, newest last.
Slack figures are at the slow corner with scan flops, clock gates, 5% OCV and 26 ps setup uncertainty, on ideal clocks before the clock tree.
Hold is at the fast corner on ideal clocks.
Runs after the clock tree give slack with the tree built, in one-corner sessions.
Area is the cell area with taps and without macros or fill.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 9 9 10 8 10 7

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - part-place-1
     - jmx_part
     - detailed placement
     - -47.1
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - Partition placement
   * - part-place-2
     - jmx_part
     - detailed placement
     - +33.2
     - 0
     - -7.4
     - 0 (trial route)
     - not run
     - 2,468
     - Partition placement
   * - top-place-1
     - jmx_top
     - detailed placement
     - -630.8
     - -423,559
     - not run
     - not run
     - not run
     - not kept
     - Top placement
   * - top-place-2
     - jmx_top
     - detailed placement
     - -880.8
     - -860,644
     - +0.29
     - not run
     - not run
     - 10,500
     - Top placement
   * - hub-estimate-1
     - jmx_hub alone
     - global placement, repair
     - -132
     - -7,200
     - not run
     - not run
     - not run
     - not kept
     - Top placement
   * - hub-estimate-2
     - jmx_hub alone
     - global placement, repair
     - +0.25
     - 0
     - not run
     - not run
     - not run
     - not kept
     - Top placement
   * - top-place-3
     - jmx_top
     - detailed placement, no repair
     - -972.1
     - -479,659
     - +0.27
     - not run
     - not run
     - 12,217
     - Top placement
   * - hub-estimate-3
     - jmx_hub alone
     - synthesis, no wires
     - +70.4
     - 0
     - not run
     - not run
     - not run
     - not kept
     - Top placement
   * - reset-trial-0
     - divider, reset copies and AXI slave
     - synthesis, no wires
     - -170.0
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - AXI reset timing
   * - reset-trial-1
     - divider, reset copies and AXI slave
     - synthesis, no wires
     - +179.2
     - 0
     - not run
     - not run
     - not run
     - not kept
     - AXI reset timing
   * - hub-estimate-4
     - jmx_hub alone
     - synthesis, no wires
     - +193.8
     - 0
     - not run
     - not run
     - not run
     - 4,225
     - Top placement
   * - coverage-1
     - jmx_top
     - bench coverage, 100% lines, 99.4% branches
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - mutants-4
     - jmx_top
     - mutants, 28 of 30 and 17 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - top-clock-2
     - jmx_top
     - clock tree, no repair
     - -419.3
     - -259,755
     - -296.9
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-clock-3
     - jmx_top
     - clock tree, bounded hold repair
     - -381.7
     - -268,755
     - -242.7
     - not run
     - not run
     - not kept
     - Top clock tree
   * - mutants-5
     - jmx_top
     - mutants, 28 of 30 and 17 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - mutants-6
     - jmx_top
     - mutants, 28 of 30 and 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - four-state-2
     - jmx_top
     - four-state simulation, 11 of 11 outputs known
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - part-route-1
     - jmx_part
     - GDS, full sign-off run
     - +78.7
     - 0
     - -8.2 (shift), +5.0 (func, FF)
     - 0
     - 2 (router), 0 (deck)
     - 2,833
     - Partition routing and sign-off
   * - top-place-4
     - jmx_top
     - detailed placement, bounded setup repair
     - -457.3
     - -52,624
     - +0.49
     - not converged (global route stopped)
     - not run
     - not kept
     - Top placement
   * - top-place-5
     - jmx_top
     - detailed placement, bounded setup repair
     - -156.3
     - -2,788
     - +0.42
     - not run
     - not run
     - not kept
     - Top placement
   * - top-place-7
     - jmx_top
     - detailed placement, bounded setup repair
     - -134.8
     - -3,373
     - -1.38
     - see top-grt-2
     - not run
     - not kept
     - Top placement
   * - top-scan-1
     - jmx_top
     - detailed placement, scan stitched
     - -312.3
     - -45,974
     - +0.2
     - not run
     - not run
     - not kept
     - Top scan chains
   * - part-route-2
     - jmx_part
     - GDS, full sign-off run
     - +80.0
     - 0
     - +5.2 (func, FF), +28.0 (shift, SS)
     - 0
     - 2 (router), 0 (deck)
     - 2,903
     - Partition routing and sign-off
   * - top-grt-2
     - jmx_top
     - global route of top-place-7
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not kept
     - Top placement
   * - top-clock-5
     - jmx_top
     - clock tree of top-place-7, bounded hold repair
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-place-8
     - jmx_top
     - detailed placement, bounded setup repair
     - -264.1 (clk_axi), -39.8 (clk)
     - -6,428
     - +0.22
     - not run
     - not run
     - not kept
     - Top placement
   * - top-grt-3
     - jmx_top
     - global route after the clock tree, stopped
     - not timed
     - not timed
     - not timed
     - not converged
     - not run
     - not kept
     - Top placement
   * - targets-1
     - both levels
     - SLVT and hold-buffer shares
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - Own target scripts
   * - top-place-9
     - jmx_top
     - detailed placement, bounded setup repair
     - -24.8
     - -1,610
     - -0.60
     - not run
     - not run
     - not kept
     - Top placement
   * - top-grt-4
     - jmx_top
     - global route after the clock tree, clock from M4
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not kept
     - Top placement
   * - reset-trial-2
     - divider, reset copies and AXI slave
     - synthesis, no wires
     - +198.1
     - 0
     - not run
     - not run
     - not run
     - not kept
     - AXI reset timing
   * - powerup-proof-1
     - divider, reset copies and AXI slave
     - bounded proof from every start
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - AXI reset timing
   * - bench-8
     - jmx_top, jmx_part netlists
     - testbench, netlist simulation from every start
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - mutants-7
     - jmx_top
     - mutants, 28 of 30 and 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - top-place-10
     - jmx_top
     - detailed placement, bounded setup repair
     - -50.0
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - Top placement
   * - top-clock-6
     - jmx_top
     - clock tree, one-corner report
     - -397.8
     - -242,956
     - -411.0
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-route-10
     - jmx_top
     - global route, detailed route stopped
     - not timed
     - not timed
     - not timed
     - 0
     - not kept
     - not kept
     - Top placement
   * - top-place-11
     - jmx_top
     - detailed placement, bounded setup repair
     - -36.4
     - -4,640
     - +0.21
     - not run
     - not run
     - not kept
     - Top placement
   * - top-clock-8
     - jmx_top
     - clock tree, one-corner report
     - -185.1
     - -77,085
     - -80.4
     - not run
     - not run
     - not kept
     - Top clock tree
   * - targets-2
     - both levels
     - flat timing on the global-route estimate of the top, shares after the tree
     - -333.8
     - -139,563
     - -118.1 (FF)
     - 0
     - not run
     - 10,850 (top)
     - Own target scripts
   * - top-route-11
     - jmx_top
     - global route; detailed route stopped in its first pass
     - not timed
     - not timed
     - not timed
     - 0
     - 29,099 at 90% of the first pass
     - not kept
     - Top placement
   * - part-signoff-3
     - jmx_part
     - full sign-off of part-route-2 with the freeze RTL around it
     - +80.0
     - 0
     - +5.2
     - 0
     - 2 (router)
     - 2,903
     - Partition routing and sign-off
   * - top-clock-9
     - jmx_top
     - clock tree, one-corner report
     - -143.7
     - -75,107
     - -118.0
     - 0
     - not run
     - not kept
     - Top clock tree
   * - targets-3
     - both levels
     - flat timing on the global-route estimate of top-clock-9
     - -383.1
     - -137,797
     - -155.4 (FF)
     - 0
     - not run
     - not kept
     - Own target scripts
   * - bench-9
     - jmx_top
     - testbench, 12 of 12 runs with the half-written lines
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - mutants-8
     - jmx_top
     - mutants, 28 of 30 and 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - grt-trial-1
     - jmx_part
     - global route of part-route-2's tree, no buffer removal
     - +2.1 (flow)
     - 0
     - not kept
     - not kept
     - not run
     - not kept
     - Partition routing and sign-off
   * - grt-trial-2
     - jmx_part
     - as grt-trial-1 with 83 scan-enable nets split before routing
     - +0.9 (flow)
     - 0
     - not kept
     - not kept
     - not run
     - not kept
     - Partition routing and sign-off
   * - grt-trial-3
     - jmx_part
     - as grt-trial-2 with buffer removal
     - +0.9 (flow)
     - 0
     - not kept
     - not kept
     - not run
     - not kept
     - Partition routing and sign-off
   * - part-route-3
     - jmx_part
     - GDS and views from a clean build, full sign-off run
     - +65.0
     - 0
     - +5.1 (shift, FF), +7.8 (func, FF)
     - 0
     - 0 (router), 0 (deck)
     - 2,880
     - Partition routing and sign-off
   * - part-signoff-4
     - jmx_part
     - full sign-off of part-route-3
     - +65.0
     - 0
     - +5.1
     - 0
     - 0 (router)
     - 2,880
     - Partition routing and sign-off
   * - part-route-4
     - jmx_part
     - GDS and views, routed again from the saved global route after a stop for memory
     - +80.8
     - 0
     - +5.5
     - 0
     - 0 (router), 0 (deck)
     - 2,884
     - Partition routing and sign-off
   * - top-route-12
     - jmx_top
     - detailed route of top-clock-9 with thinned rail vias, stopped at 60% of its first pass
     - not timed
     - not timed
     - not timed
     - 0
     - 18,829 at 60% of the first pass
     - not kept
     - Top placement
   * - top-clock-10
     - jmx_top
     - clock tree with the lockup latches in the register groups, one-corner report
     - -190.5
     - -56,931
     - -78.0
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-route-13
     - jmx_top
     - global route, then detailed route still running at its 20th iteration
     - not timed
     - not timed
     - not timed
     - 0
     - 97 to 135 from the 4th iteration (M6 at partition pins)
     - not kept
     - Top placement
   * - part-signoff-5
     - jmx_part
     - full sign-off of part-route-4
     - +80.8
     - 0
     - +5.5
     - 0
     - 0 (router), 0 (deck)
     - 2,884
     - Partition routing and sign-off
   * - part-signoff-7
     - jmx_part
     - full sign-off of part-route-4, SIGNOFF PASS
     - +80.8
     - 0
     - +5.5
     - 0
     - 0 (router), 0 (deck)
     - 2,884
     - Partition routing and sign-off
   * - top-route-14
     - jmx_top
     - routed, fill, final report and GDS, on the tree of top-clock-10 and the partition views of part-route-4
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router) after 8 iterations
     - 10,848 (top cells)
     - Top placement
   * - targets-4
     - both levels
     - flat timing on the extracted parasitics of top-route-14 and part-route-4
     - -388.0
     - -183,111
     - -95.3 (SS), -93.4 (FF)
     - 0
     - not run
     - 10,848 (top), 2,884 (partition)
     - Own target scripts
   * - top-signoff-1
     - jmx_top
     - full sign-off of top-route-14, partly ended when recorded
     - -433.4
     - not kept
     - -95.3 (func SS), -328.9 (shift SS)
     - 0
     - pending
     - 10,848 (top cells)
     - Top placement
   * - top-scan-2
     - both levels
     - scan shift through the routed netlists, 8 of 8 chains
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - Top scan chains
   * - part-route-5
     - jmx_part
     - GDS and views from a clean clone (make signoff of commit e6e8d3e)
     - +103.0
     - 0
     - +4.4
     - 0
     - 0 (router), 0 (deck)
     - 2,914
     - Partition routing and sign-off
   * - part-signoff-8
     - jmx_part
     - full sign-off of part-route-5, failed in the netlist simulation (pair-station check armed by a random start)
     - +103.0
     - 0
     - +4.4
     - 0
     - 0 (router), 0 (deck)
     - 2,914
     - Partition routing and sign-off
   * - part-signoff-9
     - jmx_part
     - full sign-off of part-route-5 at commit 51e7ec5, SIGNOFF PASS
     - +103.0
     - 0
     - +4.4
     - 0
     - 0 (router), 0 (deck)
     - 2,914
     - Partition routing and sign-off
   * - top-pdn-1
     - jmx_top
     - grid of the clean build's floorplan with and without blockages over the partitions
     - not timed
     - not timed
     - not timed
     - not run
     - 201 supply shapes touching partitions, then 0
     - not kept
     - Top placement
   * - top-clock-11
     - jmx_top
     - clock tree of the clean build (commit 51e7ec5), one-corner report
     - -216.6
     - -70,006
     - -58.0
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-logic-1
     - jmx_top
     - structure, equivalence and RTL checks on the clock-tree netlist of the clean build
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - Top placement
   * - top-route-15
     - jmx_top
     - routed, fill, final report and GDS of the clean build (commit 51e7ec5)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router) after 9 iterations
     - 10,780 (top cells)
     - Top placement
   * - targets-5
     - both levels
     - flat timing and target scripts on the extracted parasitics of top-route-15 and part-route-5
     - -487.3
     - -280,568
     - -221.1 (SS), -231.3 (FF)
     - 0
     - not run
     - 10,780 (top), 2,914 (partition)
     - Own target scripts
   * - targets-6
     - both levels
     - published latency against the means of targets-5, both corners pass
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - Own target scripts
   * - top-place-12
     - jmx_top
     - placement of the clean build with the fixed grid
     - -32.9
     - -2,099
     - not timed
     - not run
     - not run
     - 10,780 (after routing)
     - Top placement
   * - top-signoff-2
     - jmx_top
     - full sign-off of top-route-15 from the clean clone
     - -454.7
     - not kept
     - -221.1 (func SS), -454.6 (shift SS)
     - 0
     - 0 (router), deck pass on 465 of 2,325 windows
     - 10,780 (top cells)
     - Top placement
   * - top-scan-3
     - both levels
     - scan shift through the routed netlists of the clean build, 8 of 8 chains and the partition's 4
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - Top scan chains
   * - top-recheck-1
     - jmx_top
     - structure, equivalence, RTL comparison, routing and netlist simulation of top-route-15 at commit 68b7ee0, all pass
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - 10,780 (top cells)
     - Top placement
   * - bench-10
     - jmx_top
     - testbench, 14 of 14 runs with forward_entries and half_line_beats
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - mutants-9
     - jmx_top
     - mutants, 29 of 30 and 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - mutants-10
     - jmx_top
     - mutants before the exact CYCLES check, 28 of 30 and 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - bench-11
     - jmx_top
     - testbench with the exact CYCLES check after every core reset, 14 of 14 runs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - mutants-11
     - jmx_top
     - mutants, 29 of 30 and 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - top-ir-1
     - jmx_top
     - drop of top-signoff-2 traced on top-route-15: 127.6 mV at a context store, 68.9 mV of it on one top M6 strap
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - Top static drop
   * - top-ir-2
     - jmx_top
     - grid variants rebuilt on copies of top-route-15, own drop analysis with bumps as sources: 1.62% on VSS with the committed grid
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - Top static drop
   * - top-ir-3
     - jmx_top
     - sign-off drop check on a copy of top-route-15 with the new grid and bump pins: 1.61% on VSS, 1.50% on VDD, pass
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - Top static drop
   * - part-clock-1
     - jmx_part
     - clock tree from the placement of part-route-5 with SLVT buffers and gates: port registers 210.4 ps at SS
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - Partition routing and sign-off
   * - part-route-6
     - jmx_part
     - GDS and views with the tree of part-clock-1 (commit a3b5461)
     - +103.1
     - 0
     - +1.9
     - 0
     - 0 (router), 0 (deck)
     - 2,798
     - Partition routing and sign-off
   * - part-signoff-10
     - jmx_part
     - full sign-off of part-route-6, SIGNOFF PASS
     - +103.1
     - 0
     - +1.9
     - 0
     - 0 (router), 0 (deck)
     - 2,798
     - Partition routing and sign-off
   * - part-route-7
     - jmx_part
     - GDS and views with a 20 ps hold margin and an SLVT SRAM clock branch (commit bdf2bc5)
     - +84.3
     - 0
     - +14.4
     - 0
     - 0 (router), 0 (deck)
     - 3,038
     - Partition routing and sign-off
   * - part-signoff-11
     - jmx_part
     - full sign-off of part-route-7, SIGNOFF PASS
     - +84.3
     - 0
     - +14.4
     - 0
     - 0 (router), 0 (deck)
     - 3,038
     - Partition routing and sign-off
   * - top-clock-12
     - jmx_top
     - clock tree of the revised plan on a placement of the earlier netlist with the west clock pin; gate balance first tried
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-clock-13
     - jmx_top
     - clock tree of the revised plan on the new netlist, gates balanced: skew 135.7 ps at SS
     - -119.6
     - -64,313
     - -135.6 (SS), -94.1 (FF)
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-clock-14
     - jmx_top
     - gates and leaf buffers balanced, clk_axi on clk: skew 133.2 ps at SS, latest core sink 531.4 ps
     - -119.6
     - -66,323
     - -33.5 (SS), -65.8 (FF)
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-clock-15
     - jmx_top
     - as top-clock-14 with moves up to 150 um: no change in the latest registers
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-clock-16
     - jmx_top
     - nearest earlier net up to 150 um: registers up to 179 ps late, rule withdrawn
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-grt-16
     - jmx_top
     - global route of top-clock-15 with the design-rule repair after it (old grid): 634 slew misses found, 705 buffers, one pin left at 358.9 ps
     - -265.1 (two corners)
     - not kept
     - -181.0 (two corners)
     - 0
     - not run
     - not kept
     - Top clock tree
   * - powerup-proof-2
     - jmx_top
     - bounded power-up proof of the clock-gate divider, the reset copies and the slave: pass, cover reached at step 49
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - AXI reset timing
   * - top-place-13
     - jmx_top
     - placement of commit 11de589 (new grid, west clock pin, clock-gate divider) against the views of part-route-7; every floorplan rule passes
     - -29.7
     - -1,652
     - not kept
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-clock-17
     - jmx_top
     - revised tree on top-place-13 (hooks of commit 4fef126): budget met but skew (118.7 ps SS, 96.2 ps FF)
     - -112.9
     - -98,512
     - -29.9 (SS), -42.0 (FF)
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-grt-17
     - jmx_top
     - global route of top-clock-17 with the new grid and the design-rule repair after it: no overflow, 1,139 slew misses found, 151 pins left (worst 776.7 ps, scan enables of the write delay line)
     - -352.4 (two corners)
     - not kept
     - -154.7 (two corners)
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-clock-18
     - jmx_top
     - tree step of top-clock-17 with 3,000 setup repair iterations: -119.0 ps, TNS -92.3 ns, skew 130.7 ps; not kept
     - -119.0
     - -92,281
     - -21.6 (SS), -36.2 (FF)
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-grt-18
     - jmx_top
     - second round of the design-rule repair on top-grt-17 in a separate session: 224 pins over the margin repaired, none over the limits after routing the changed nets again
     - not kept
     - not kept
     - not kept
     - 0
     - not run
     - not kept
     - Top clock tree
   * - part-route-8
     - jmx_part
     - clean rebuild of part-route-7 from the RTL at commit f0bcc89, same views (clock tree path 115.1 to 200.6 ps at SS); part-signoff-12 SIGNOFF PASS, recorded
     - +84.3
     - 0
     - +14.4
     - 0
     - 0
     - 3,038
     - Partition route
   * - part-route-9
     - jmx_part
     - routed with the requests, write data and taps held 50 ps by the top: 2,329 hold buffers inserted after the tree, against 7,279; views written (clock tree path 115.5 to 205.0 ps at SS); part-signoff-13 failed only on shift hold at the tap D pins (-31.2 ps), whose minimum stayed 0 in shift; with 50 ps there too, part-signoff-14 SIGNOFF PASS, recorded
     - +96.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,678
     - Partition route
   * - top-place-14
     - jmx_top
     - placed again from a clean build against the views of part-route-8: -30.7 ps on ideal clocks, TNS -1,836 ps
     - -30.7
     - -1,836
     - +0.4
     - not run
     - not run
     - not run
     - Top clock tree
   * - top-clock-19
     - jmx_top
     - tree of top-place-14 with the top registers 20 ps ahead of the partitions' port registers (target 446.8 ps): top registers 436.4 to 515.0 ps at SS; setup -102.4 ps on the taps of pair 0; 1,614 hold buffers at the bound
     - -102.4
     - not run
     - not run
     - not run
     - not run
     - not run
     - Top clock tree
   * - top-grt-19
     - jmx_top
     - probe: global route of top-place-14 without the tree, ideal clocks: no overflow (36.8%), setup -255.5 ps on global-route parasitics against -25.7 ps on the placement estimate
     - -255.5
     - -40,625
     - not run
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-clock-20
     - jmx_top
     - tree of top-place-14 against the views of part-route-9 with the hooks of commit 9536e0f: top registers 436.6 to 499.9 ps, skew 117.1 ps (SS) and 104.0 ps (FF), taps of pair 0 at -28.1 ps, worst path rst_n into the divider
     - -78.1
     - -1,905
     - -17.4 (SS), -48.3 (FF)
     - not run
     - not run
     - not run
     - Top clock tree
   * - top-grt-20
     - jmx_top
     - global route of top-clock-20: overflow left after 30 extra iterations, clock non-default rules being taken off; stopped after 45 minutes
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not kept
     - Top clock tree
   * - top-grt-21
     - jmx_top
     - probe: global route of top-clock-20 with the clock rule taken off the 372 nets of the gated trees: no overflow after 14 extra iterations (M3 52.2%)
     - not run
     - not run
     - not run
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-grt-22
     - jmx_top
     - global route of top-clock-20 with the hook of commit bd228dd (rule off 375 gated-tree nets), setup repair and three design-rule rounds (2 pins left); flow constraints; func at SS before repair -259.0 ps, TNS -59.7 ns
     - -195.8
     - -58,306 after the setup repair
     - -172.1
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-grt-23
     - jmx_top
     - probe: global route of top-clock-20 with M4 to M7 adjusted by 0.10 instead of 0.25: 128 two-pin nets over 1.5 times their box against 626; flow constraints, before repair
     - -191.5
     - -15,119
     - -145.0
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-grt-24
     - jmx_top
     - global route of top-clock-20 with the hook of commit 16c1890 (0.10 on M4 to M7): no overflow, 0 pins over limits after one repair round, 29 endpoints failing in the flow's constraints (scan path worst); func at SS -22.0 ps, TNS -77.6 ps
     - -22.0
     - -77.6
     - -145.0 (flow)
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-route-16
     - jmx_top
     - detailed route of top-grt-22, stopped in its first optimization pass after 65 minutes in favour of top-route-17
     - not reached
     - not reached
     - not reached
     - 0
     - 41,600 after pass 0
     - not kept
     - Top clock tree
   * - part-eco-1
     - jmx_part
     - ECO stage on part-route-9 at the 20 ps hold margin: 90 hold buffers, two route sessions, 0 router violations
     - +8.2
     - 0
     - +18.6 (FF)
     - not run
     - 0
     - not kept
     - ECO stage
   * - part-eco-2
     - jmx_part
     - ECO stage on part-route-9 at a 45 ps hold margin: 591 hold buffers at the bound, three route sessions, 0 router violations
     - +7.2
     - 0
     - +22.1 (FF)
     - not run
     - 0
     - not kept
     - ECO stage
   * - top-route-17
     - jmx_top
     - detailed route of top-grt-24, 64 passes in 3 hours 2 minutes on eight threads (29.4 GB): 160 M6 spacing faults left at partition pins beside the reserved bands
     - -113.3 (top-signoff-3)
     - -13,700 (614 endpoints)
     - -97.3 (FF)
     - 0
     - 160
     - not kept
     - Top clock tree
   * - targets-7
     - both
     - flat timing and targets on top-route-17 and part-route-9: insertion 574.4 ps (SS), skew 186.8 ps (SS) and 170.9 ps (FF), hold-buffer share 4.65%, published latency within 10.2 ps
     - -49.4
     - -880.9
     - -65.9 (SS), -97.3 (FF)
     - 0
     - 160
     - not kept
     - Targets
   * - top-signoff-3
     - jmx_top
     - sign-off of top-route-17: SIGNOFF FAIL, 21 passed (DRC, LVS); routing, macros, levels failed; slack, clocks, electrical, drop open (2.02% VSS)
     - -113.3
     - -13,700
     - -97.3 (FF)
     - 0
     - 160
     - 11,395.7
     - Top clock tree
   * - top-eco-1
     - jmx_top
     - ECO stage on top-route-17, four threads: 5,456 hold buffers at the bound, detailed route held to one full-die pass (54 minutes, 28.2 GB), stopped on 34,724 new router violations; timing from an extraction of that pass
     - -111.1
     - -10,913.1
     - -69.0 (SS), -166.6 (FF)
     - not run
     - 34,880
     - not kept
     - ECO stage
   * - top-ir-4
     - jmx_top
     - drop of top-signoff-3 traced on a copy of top-route-17, where the channel bands leave two top M6 pairs over each store, and the stores' own M6 pairs give 1.67% on VSS and 1.66% on VDD
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - Top static drop
   * - top-place-18
     - jmx_top
     - floorplan and placement again with the views of part-route-9, the narrowed M6 bands and the scan-input multicycle in the flow's constraints; no failing endpoint after placement repair
     - 0 (ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-clock-21
     - jmx_top
     - clock tree of top-place-18: partition pins 267.6 to 273.9 ps, published latency 475.4 ps, latest core sink 501.4 ps, skew 118.3 ps (SS) and 103.5 ps (FF); 1,623 hold buffers at the bound
     - -99.0
     - -41,042.6
     - -30.4 (SS), -48.9 (FF)
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-grt-25
     - jmx_top
     - global route of top-clock-21 with a trial balance on global-route parasitics: partition pins 313.4 to 323.7 ps, top registers up to 560.7 ps; stopped with GRT-0228 after the setup repair
     - -264.4 (before repair)
     - not kept
     - not kept
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-grt-26
     - jmx_top
     - global route of top-clock-21 with the committed hooks, stopped with GRT-0228 after the setup repair (82 buffers removed)
     - -245.0 (before repair)
     - -60,086.9
     - not kept
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-grt-27
     - jmx_top
     - as top-grt-26, with no buffer removal in the setup repair: ends in 25 minutes; no design-rule miss left
     - -52.0 (SS alone), -123.3 (two corners)
     - -6,662.5 (SS alone)
     - -173.5 (two corners)
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-grt-28
     - jmx_top
     - as top-grt-27 with a hold repair on global-route parasitics; stopped after five minutes of it (6,188 endpoints, about 60 buffers a minute)
     - not reached
     - not reached
     - -173.5
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-grt-29
     - jmx_top
     - floorplan to global route again with the stores' own M6 and the hold repair after the tree bounded to 6% (9,395 buffers): no overflow, no design-rule miss; not routed in detail
     - -41.4
     - -1,970.5
     - -42.3 (SS), -48.7 (FF)
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-route-18
     - jmx_top
     - detailed route of top-grt-27 on twelve threads, 1 hour 4 minutes (32.6 GB): 0 violations after the last pass; final stage, GDS and SPEF written
     - -141.3 (top-signoff-4)
     - -36,290
     - -79.9 (FF)
     - 0
     - 0
     - 11,554.9
     - Top clock tree
   * - targets-8
     - both
     - flat timing and targets on top-route-18 and part-route-9: insertion 571.5 ps (SS), skew 160.3 ps (SS) and 156.3 ps (FF), hold-buffer share 4.63%, published latency within 11.5 ps with the figures of this run
     - -162.7
     - -6,847.7
     - -72.6 (SS), -77.3 (FF)
     - 0
     - 0
     - not kept
     - Targets
   * - top-signoff-4
     - jmx_top
     - sign-off of top-route-18: SIGNOFF FAIL, 21 passed (DRC, LVS, routing, macros and levels but for their pending rows); slack, clocks, electrical and drop open (2.0033% VSS)
     - -141.3
     - -36,290
     - -79.9 (FF)
     - 0
     - 0
     - 11,559
     - Top clock tree
   * - top-route-19
     - jmx_top
     - detailed route of top-grt-29 on eight threads, 1 hour 20 minutes: 0 violations; final stage written
     - -134.0 (top-signoff-5)
     - -26,230
     - -58.1 (FF)
     - 0
     - 0
     - 11,973.4
     - Top clock tree
   * - targets-9
     - both
     - flat timing and targets on top-route-19 and part-route-9: insertion 585.1 ps (SS), skew 178.0 ps (SS) and 161.6 ps (FF), hold-buffer share 6.27%, published latency within 14.1 ps
     - -118.2
     - -6,363.8
     - -63.5 (SS), -56.1 (FF)
     - 0
     - 0
     - not kept
     - Top clock tree
   * - top-signoff-5
     - jmx_top
     - slack, clocks and electrical of top-route-19 only: setup -134.0 ps, hold -56.9 ps (SS, one endpoint) and -58.1 ps (FF), clock slew 79.4 ps on 76 pins, port-register skew 67.0 ps, 73 slew pins at SS
     - -134.0
     - -26,230
     - -58.1 (FF)
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-ir-5
     - jmx_top
     - sign-off's drop check alone on top-route-19, partitions not charged: 2.0877% on VSS and 2.13% on VDD at the hub's clock delay buffers between the stores
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not kept
     - Top static drop
   * - top-clock-22
     - jmx_top
     - clock tree from the placement of top-route-19 with the hand-built clock nets on a double-spacing rule, no unit hung on another's delay buffer and the pairs' last buffers midway: skew 115.8 ps (SS) and 101.4 ps (FF) on the estimate, 139.2 ps before
     - not kept
     - not kept
     - -47.8 (FF)
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-grt-30
     - jmx_top
     - global route of top-clock-22: skew 129.7 ps (SS) and 116.8 ps (FF), partition pins 263.6 to 289.8 ps, hold TNS at FF -17.7 ns
     - -32.7
     - -3,719.7
     - -51.8 (FF)
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-ir-6
     - jmx_top
     - stores' M6 pairs carried across the gap between the stores, on a copy of top-route-19: sign-off's drop check reads 1.7826% on VSS and 1.6914% on VDD at the same delay buffers, partitions not charged
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - Top static drop
   * - top-setup-1
     - jmx_top
     - the 20 worst func setup paths at SS of top-route-19 against its global route (top-grt-29): routes follow their guides, the loss is extracted capacitance per micron (46 ps of the mean with the whole top's values) and coupling put on the far node of long wire segments (36 ps), the clock gains 10.6 ps
     - -134.0
     - -26,226.9
     - not timed
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-grt-31
     - jmx_top
     - global route of top-clock-22 with the repair on the extracted layer RC and wires cut at 200 um (a first run with resistance-aware layer assignment crashed in the router): WNS on the extracted layer RC -49.3 ps against -78.6 ps in top-grt-30
     - -49.3
     - -15,610.6
     - -52.1 (FF)
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-place-19
     - jmx_top
     - placement from the floorplan with the stores' M6 across the gap and the partition views' input slew limit (commit 79f8ed1)
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-clock-23
     - jmx_top
     - clock tree of top-place-19 with the hooks of top-clock-22: skew 96.8 ps (SS) and 101.5 ps (FF) on the estimate, partition pins within 3.2 ps, 5,345 hold buffers at the 6% bound
     - -59.1
     - -9,966.4
     - -37.4 (FF)
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-grt-32
     - jmx_top
     - global route of top-clock-23 with the repair of top-grt-30: skew 136.6 ps (SS) and 120.6 ps (FF), hold TNS at FF -21.8 ns
     - -21.3
     - -236.9
     - -65.4 (FF)
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-grt-33
     - jmx_top
     - global route of top-clock-23 with the repair on the extracted layer RC and wires cut at 200 um: WNS on the extracted layer RC -32.4 ps against -62.8 ps in top-grt-32
     - -32.4
     - -4,693.8
     - -65.4 (FF)
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-route-20
     - jmx_top
     - release 1.0 (commit 5091553), ``make signoff`` from a clean clone: routed with no violation in 1 h 34 min on eight threads at up to 31.3 GB, every figure equal to top-route-19
     - -134.0
     - -26,230
     - -58.1 (FF)
     - 0
     - 0
     - 11,977.5
     - Release 1.0
   * - part-signoff-15
     - jmx_part
     - recorded sign-off of release 1.0: SIGNOFF PASS, 27 checks, figures of part-signoff-14
     - +96.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,677.6
     - Release 1.0
   * - part-release-1
     - jmx_part
     - release run of the partition: SIGNOFF PASS, 28 checks
     - +96.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,677.6
     - Release 1.0
   * - top-signoff-6
     - jmx_top
     - recorded sign-off of top-route-20: SIGNOFF OPEN, 24 checks pass with DRC and LVS, open: ir (2.0916% VSS), slack, clocks, electrical
     - -134.0
     - -26,230
     - -58.1 (FF)
     - 0
     - 0
     - 11,977.5
     - Release 1.0
   * - top-release-1
     - jmx_top
     - release run of the top: SIGNOFF FAIL, 23 checks pass; failed: routing (a rule tile killed for lack of memory), ir, slack, clocks, electrical, record
     - -134.0
     - -26,230
     - -58.1 (FF)
     - 0
     - 0
     - 11,977.5
     - Release 1.0
   * - targets-10
     - both
     - target scripts of release 1.0 on top-route-20 and the partition of the same build: the figures of targets-9
     - -118.2
     - -6,363.8
     - -63.5 (SS), -56.1 (FF)
     - 0
     - 0
     - not kept
     - Release 1.0
   * - bench-12
     - jmx_top
     - testbench with the AXI4-Lite accesses around the first edge of a core reset in ``core_reset``, 14 of 14 runs on the slave of commit e27f79a; ``core_reset`` fails on the earlier slave
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - part-route-10
     - jmx_part
     - built again from release 1.0's partition sources (commit e27f79a) on four threads, 1 h 38 min; utilization 54.81% final, 53.15% globally placed, against 52%
     - +8.0 (flow)
     - 0
     - not run
     - 0
     - 0
     - 2,677.6
     - Partition route
   * - part-signoff-16
     - jmx_part
     - sign-off of part-route-10 with the ``shift`` case on the scan enables, recorded: SIGNOFF PASS, 27 checks
     - +96.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,677.6
     - Partition route
   * - part-release-2
     - jmx_part
     - the same against the release bars: SIGNOFF PASS, 28 checks
     - +96.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,677.6
     - Partition route
   * - mutants-12
     - jmx_top
     - the sign-off command's mutants on the RTL of commit 421d314, in CI: 29 of 30 (96.7%), control 18 of 20 (90%), 28 of 30 by the design's twelve runs; survivors 15, 100 and 104 as in mutants-11
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - top-route-21
     - jmx_top
     - the top of commit 421d314 against the views of part-route-10: placed with no failing endpoint on ideal clocks (+0.1 ps), stopped in the clock-tree stage on ORD-2018 after the clock hook's removal of idle clock buffers
     - +0.1
     - 0
     - not run
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-clock-24
     - jmx_top
     - the clock tree of top-route-21's placement with the idle clock buffers kept (commit ae44855): skew 130.6 ps (SS) and 105.0 ps (FF) on the estimate, 5,254 hold buffers at the 6% bound
     - -68.5
     - -9,450.1
     - -35.0 (FF)
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-grt-34
     - jmx_top
     - global route of top-clock-24 with the repair on the extraction's layer RC: no overflow, setup pass ended at -54.2 ps on ``u_axi_slave.axi_rresp[1]``, closing report -63.6 ps setup and -176.5 ps hold in the flow's two-corner session
     - -63.6
     - -48,348.7
     - -176.5
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-clock-25
     - jmx_top
     - the tree stage of top-clock-24 in a scratch copy with the idle clock buffers removed at the end of the clock hook: 40 removed, skew 129.7 ps (SS) and 104.4 ps (FF) on the estimate, so the kept buffers are not the cause of the rise in skew
     - -68.5
     - -9,443.4
     - -36.8 (FF)
     - not run
     - not run
     - not kept
     - Top clock tree
   * - part-signoff-17
     - jmx_part
     - sign-off of part-route-10 in the ``make signoff`` run of commit 2659472, recorded: SIGNOFF PASS, 27 checks, figures as in part-signoff-16
     - +96.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,677.6
     - Top clock tree
   * - part-release-3
     - jmx_part
     - the same against the release bars: SIGNOFF PASS, 28 checks, the record check passing on ``runs/signoff.csv``
     - +96.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,677.6
     - Top clock tree
   * - top-route-22
     - jmx_top
     - ``make signoff`` of commit 2659472 from the global route of top-grt-34: detailed route on eight threads, 39,423 violations after the first pass, then 7,102, 5,561, 482, 115 and 42, 20 after the twelfth and 14 after the fourteenth, all at the pin edge of the first slot's context store; stopped with its session in the fifteenth pass
     - not run
     - not run
     - not run
     - 0
     - 14 (pass 14)
     - not kept
     - Top clock tree
   * - top-route-23
     - jmx_top
     - the detailed route of top-route-22 again on thirteen threads: the same violations after each of its first ten passes, the first two passes 50 min and 1 h 2 min at up to 32.0 GB; stopped with its session in the eleventh pass
     - not run
     - not run
     - not run
     - 0
     - 23 (pass 10)
     - not kept
     - Top clock tree
   * - part-route-11
     - jmx_part
     - built from an empty build folder at commit 36f8986, whose partition sources are those of part-route-10, on four threads in 50 min; no router violation after the seventh pass, and slack, cell area and wire length equal to part-route-10's
     - +8.0 (flow)
     - 0
     - not run
     - 0
     - 0
     - 2,677.6
     - Top clock tree
   * - top-place-20
     - jmx_top
     - the top of commit 36f8986 placed in a scratch clone against the placed partition of part-route-11: 202 of the 285 cell pins on the west context store's nets, all 169 read-data loads among them, lie behind its pin edge, and 10 of 283 at the east store
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - Top clock tree
   * - part-signoff-18
     - jmx_part
     - sign-off of part-route-11, recorded: SIGNOFF PASS, 27 checks, figures as in part-signoff-16
     - +96.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,677.6
     - Top clock tree
   * - part-release-4
     - jmx_part
     - the same against the release bars: SIGNOFF PASS, 28 checks, the record check passing on ``runs/signoff.csv``
     - +96.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,677.6
     - Top clock tree
   * - top-place-21
     - jmx_top
     - the top of commit e1ae481, both context stores in R0, against the views of part-route-11: 33 of 285 and 34 of 280 cell pins on the stores' nets behind their pin edges, no read-data load among them; placement repair ended at -37.6 ps on 162 endpoints
     - -37.6
     - -22,036.0
     - not run
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-clock-26
     - jmx_top
     - clock tree of top-place-21: 5,278 hold buffers at the 6% bound, 21 idle clock buffers removed; skew 111.2 ps (SS) and 103.3 ps (FF) on the estimate, partition pins 270.1 to 273.2 ps, published latency 476.5 ps
     - -56.4
     - -11,317.7
     - -44.2 (FF)
     - not run
     - not run
     - not kept
     - Top clock tree
   * - top-grt-35
     - jmx_top
     - global route of top-clock-26 with the repair on the extraction's layer RC, 58 min: no overflow, no pin over its limits; setup -172.5 ps and hold -154.3 ps in the flow's two-corner session, -52.8 ps on ``u_axi_slave.axi_rresp[1]`` and -94.2 ps on the taps of ``u_part_l0`` at SS alone
     - -94.2
     - not kept
     - not run
     - 0
     - not run
     - not kept
     - Top clock tree
   * - top-route-24
     - jmx_top
     - detailed route of top-grt-35 on thirteen threads: no violation after eleven passes, 1 h 57 min at up to 33.9 GB; 42,992 after the first pass and 368 after the sixth, most at the south end of the spine
     - not run
     - not run
     - not run
     - 0
     - 0
     - not kept
     - Top clock tree
   * - top-signoff-7
     - jmx_top
     - recorded sign-off of top-route-24: SIGNOFF FAIL, 22 checks pass with DRC and LVS; failed: routing (a rule tile killed for lack of memory), ir (a pending row with nothing under it, drop 1.72% VSS), levels (the partition's GDS merged again after its sign-off); open: slack, clocks, electrical
     - -164.7
     - -64,860
     - -107.7 (FF)
     - 0
     - 0
     - 13,541
     - Top sign-off
   * - top-release-2
     - jmx_top
     - release run of top-route-24: SIGNOFF FAIL, 24 checks pass with routing, DRC, LVS and record; failed: ir, slack, clocks, electrical, levels
     - -164.7
     - -64,860
     - -107.7 (FF)
     - 0
     - 0
     - 13,541
     - Top sign-off
   * - targets-11
     - both
     - target scripts on top-route-24 and part-route-11: skew 212.6 ps (SS) and 171.0 ps (FF), insertion 565.9 ps, port registers 54.5 to 65.3 ps before the published 451.0 ps; hold-buffer share 5.13%, SLVT 2.62%, no unclocked register, scan shift and four-state pass
     - -238.3
     - -55,312.4
     - -86.8 (SS), -107.7 (FF)
     - 0
     - 0
     - not kept
     - Top sign-off
   * - top-clock-27
     - jmx_top
     - clock tree of top-place-21 with the top registers aimed at the partition's port-register mean (418.5 ps): the hub group reached 451.2 ps without a delay buffer, skew 148.3 ps at SS on the estimate; stopped in its global route
     - -56.8
     - -9,223.2
     - -34.5 (SS)
     - not run
     - not run
     - not kept
     - Top clock tree
   * - part-signoff-19
     - jmx_part
     - recorded sign-off of part-route-11 on its GDS as merged again for the top: SIGNOFF PASS, 27 checks
     - +96.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,677.6
     - Top sign-off
   * - top-signoff-8
     - jmx_top
     - slack check alone on top-route-24 with rst_n held high in shift: the three shift output misses gone, 29 of 36 items pass
     - -164.7
     - -64,860
     - -107.7 (FF)
     - 0
     - not run
     - not kept
     - Top sign-off
   * - targets-12
     - both
     - flat shift timing and the latency agreement on top-route-24 with rst_n held high in shift and the published latency at the means of targets-11 (391.7 ps SS, 284.5 ps FF): shift setup +3,320.0 ps, every placement within 6.0 ps
     - +3,320.0
     - 0
     - -86.8 (SS), -107.7 (FF)
     - 0
     - 0
     - not kept
     - Top sign-off
   * - top-signoff-9
     - jmx_top
     - routing, levels, drop, SDC, constraint and exception checks again on top-route-24 after part-signoff-19, with rst_n held high in shift and the drop row removed: all six pass, drop 1.72% VSS
     - not run
     - not run
     - not run
     - 0
     - 0
     - not kept
     - Top sign-off
   * - top-release-3
     - jmx_top
     - release run of top-route-24 with rst_n held high in shift and the current pending rows: SIGNOFF FAIL, 25 checks pass with routing, DRC, LVS, drop and levels; failed: slack, clocks, electrical, record (exceptions, power and setup changed since top-signoff-7)
     - -164.7
     - -64,860
     - -107.7 (FF)
     - 0
     - 0
     - 13,541
     - Top sign-off
   * - top-signoff-10
     - jmx_top
     - recorded sign-off of top-route-24 on the current constraints and pending rows: SIGNOFF OPEN, 25 checks pass with routing, DRC (3,986 s), LVS, drop and levels; open: slack, clocks, electrical
     - -164.7
     - -64,860
     - -107.7 (FF)
     - 0
     - 0
     - 13,541
     - Top sign-off
