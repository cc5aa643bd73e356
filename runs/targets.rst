Own target scripts
==================

targets-1
---------

``make targets-slvt targets-hold`` ran on the placed top of top-place-8 (commit c9cb10a, before its clock tree, so with no hold buffer of its own) and the routed partition of part-route-2, counted eight times::

    FIGURE cells_top 64062
    FIGURE slvt_cells_top 564
    FIGURE cells_part 22939
    FIGURE slvt_cells_part 73
    FIGURE slvt_share_pct 0.46
    FIGURE hold_buffers_part 4903
    FIGURE hold_buffer_area_part_um2 357.43
    FIGURE cell_area_part_um2 2903.40
    FIGURE hold_buffer_share_pct 8.54

Both scripts passed on these databases, but the figures are interim: the top has neither its clock tree nor its hold repair, which added 1,806 hold buffers in top-clock-5, so the hold-buffer share of the final design will be higher.
Inside the partition, hold buffers take 12.3% of the cell area.
The flat timing, clock, latency and layout scripts need the routed top and did not run.

targets-2
---------

The shares ran on the top after its tree and bounded hold repair (top-clock-8, ``4_cts``) with the routed partition of part-route-2 counted eight times::

    FIGURE hold_buffers_top 1585
    FIGURE hold_buffer_area_top_um2 115.65
    FIGURE cell_area_top_um2 10850.42
    FIGURE hold_buffer_share_pct 8.73
    FIGURE cells_both_levels 251299
    FIGURE slvt_share_pct 1.07

The 86 buffers of the divided clock's delay chains are not named as hold buffers and are not in the count (about 6 um², 0.03 points).
Both are under their limits, but the top's hold repair is not complete (the one-corner FF hold was still -80.4 ps), so the share will rise.

The flat scripts then ran for the first time, on both final netlists of a level that has them: the partition's routed netlist and SPEF (part-route-2) read into each of the eight instances, and the top's netlist after global routing (top-clock-8's tree, ``5_1_grt``) with parasitics estimated from its global route (``estimate_parasitics -global_routing -spef_file``), because the top's detailed route did not end.
The top's figures are therefore estimates.
The fast runs first stopped because the kit holds two FF releases of the RVT SIMPLE cells, and the script now reads the releases that the flow reads.

The first complete runs put the partitions' clock pins at 167.8 ps at SS, against 402.6 ps in the hooks' estimate, and were wrong.
The hooks name each net they build after its driving buffer, and in the estimated SPEF the inner nodes of such a net (``clock_trunk_1:2``) read to the timer as pins of the buffer, which it dropped with 3,603 warnings (STA-1652), leaving 171 clock nets of the trunk, the branches and the delay chains without wire.
The runs below read copies of the netlist and SPEF in which those 171 buffers carry a suffix, renamed by hand for this measurement and not by make.
The SPEF of the routed top will come from extraction, whose name map has no such clash, but the hooks should still give their nets names of their own.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - unclocked registers
   * - ``func`` SS
     - -333.8 ps
     - -139,563 ps
     - -147.8 ps
     - -45,482 ps
     - 16
   * - ``func`` FF
     - +3.5 ps
     - 0
     - -118.1 ps
     - -39,898 ps
     - 16
   * - ``shift`` SS
     - +3,213.6 ps
     - 0
     - -365.1 ps
     - -40,383 ps
     - 16
   * - ``shift`` FF
     - +3,883.1 ps
     - 0
     - -280.9 ps
     - -59,486 ps
     - 16

Across the boundary of each instance, ``func`` setup at SS ranges from -34.7 ps (``u_part_r2``) to -298.8 ps (``u_part_l0`` and ``u_part_r0``), and hold at FF from +14.6 ps (``u_part_l3``) to -67.5 ps (``u_part_l0``).

.. list-table::
   :header-rows: 1

   * - clock figure
     - SS
     - FF
   * - ``clk`` insertion, latest sink
     - 839.1 ps
     - 578.5 ps
   * - ``clk`` insertion, earliest sink (an SRAM of ``u_part_l0``)
     - 633.0 ps
     - 430.0 ps
   * - ``clk`` skew over both levels
     - 206.1 ps
     - 148.5 ps
   * - ``clk_axi`` insertion, latest, and skew
     - 776.9 ps, 11.4 ps
     - 436.2 ps, 4.9 ps
   * - latency at the partitions' port registers, over the eight
     - 629.3 to 639.1 ps
     - 429.6 to 437.3 ps
   * - difference from the published 600 ps
     - +29.3 to +39.1 ps
     - -162.7 to -170.4 ps

Every run fails, as it must on these figures.
The 16 unclocked registers are lockup latches of ``g_scan[5]`` to ``g_scan[7]``, whose clock comes from two clones of the lockup group's root buffer that the tree builder made and whose inputs the post-CTS hook never connected, since it hung only the root itself; the hook now hangs every clone with its root, which takes effect at the next tree.
The latency file gives 600 ps for FF as well as SS, and the FF figure was never derived, so the FF difference says nothing about the tree.
At SS the eight placements agree within 10 ps of each other but sit 29 to 39 ps over the published figure, against the 20 ps allowed.
The latest sinks (839.1 ps) are top registers behind the hooks' delay chains, which were tuned on the placement estimate, and the setup misses at the boundary of the end pairs follow from them.
The layout script was not run, because it needs the routed top.

targets-3
---------

The tree was built again on top-place-11 with the hook of commit f906c98 (top-clock-9: every clone of a group's root hung with it, nets named apart from their buffers), routed globally without overflow (48.2% on M3), and the flat scripts ran as in targets-2 but on the netlist and estimated SPEF as written, which now read without a single STA-1652 warning.
All 36 lockup latches have a clock.

.. list-table::
   :header-rows: 1

   * - figure
     - targets-2
     - targets-3
   * - unclocked registers
     - 16
     - 0
   * - ``func`` setup WNS, SS
     - -333.8 ps
     - -383.1 ps
   * - ``func`` hold WNS, SS / FF
     - -147.8 / -118.1 ps
     - -127.2 / -155.4 ps
   * - ``shift`` hold WNS, SS / FF
     - -365.1 / -280.9 ps
     - -373.0 / -289.9 ps
   * - ``clk`` insertion, latest, SS
     - 839.1 ps
     - 847.3 ps
   * - ``clk`` skew, SS / FF
     - 206.1 / 148.5 ps
     - 247.1 / 158.6 ps
   * - ``clk_axi`` insertion, latest, SS
     - 776.9 ps
     - 743.2 ps
   * - port-register latency over the eight, SS
     - 629.3 to 639.1 ps
     - 625.3 to 632.9 ps

The latches that now have a clock add their own paths, and they spread over 214 ps at SS (546.9 to 761.0 ps in top-clock-9), because the lockup group's three roots stand at different distances from its one delay chain.
Every run still fails, and the figures remain estimates on the top's global route.

targets-4
---------

The first run of the target scripts on the routed top (top-route-14, with the partition part-route-4), so the top's figures now rest on extracted parasitics (``6_final.spef`` of each level, each instance's SPEF read by its path).
The partitions' SRAMs and the context stores are timed by their abstract Liberty views, so paths through them are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - targets-3 (global-route estimate)
     - targets-4 (extracted)
   * - unclocked registers
     - 0
     - 0
   * - ``func`` setup WNS, SS
     - -383.1 ps
     - -388.0 ps (TNS -183,111 ps)
   * - ``func`` hold WNS, SS / FF
     - -127.2 / -155.4 ps
     - -95.3 / -93.4 ps
   * - ``shift`` hold WNS, SS / FF
     - -373.0 / -289.9 ps
     - -328.9 / -236.4 ps
   * - ``clk`` insertion, latest, SS / FF
     - 847.3 ps / not kept
     - 847.8 / 592.0 ps
   * - ``clk`` skew, SS / FF
     - 247.1 / 158.6 ps
     - 176.6 / 152.7 ps
   * - ``clk_axi`` insertion, latest, SS / FF
     - 743.2 ps / not kept
     - 740.7 / 399.3 ps
   * - ``clk_axi`` skew, SS / FF
     - 11.4 ps / not kept
     - 10.2 / 4.6 ps
   * - port-register latency over the eight, SS
     - 625.3 to 632.9 ps
     - 694.8 to 731.4 ps
   * - port-register latency over the eight, FF
     - 426.0 to 431.9 ps
     - 489.7 to 516.7 ps
   * - hold-buffer share of cell area
     - 8.73%
     - 8.32%
   * - SLVT share of cells
     - 1.07%
     - 1.08%
   * - partition utilization, pins off the west edge, top pins astray, shapes in the M6 bands
     - as in targets-2
     - 56.17% of the bounding box, 0, 0, 0 at both levels

Every timing, clock and latency run fails, and the hold-buffer, SLVT and layout runs pass.
The port registers of the eight placements spread over 36.6 ps at SS and 27.0 ps at FF, pair 2 latest and pair 3 earliest, and mirrored placements of one pair agree to 0.1 ps.
A published figure at the mean of the eight (709.9 ps at SS, 501.2 ps at FF) would leave pair 2 21.5 ps away at SS, against the 20 ps allowed, and every placement within 15.5 ps at FF.
The latency file still publishes the assumed 600 ps for both corners, from which the partition's port budgets count, so every placement misses by 83 to 131 ps in this run.
The extracted latency is 70 to 100 ps later than the global-route estimate at SS while the latest insertion delay is unchanged; the cause has not been traced.

targets-5
---------

The target scripts ran inside ``make signoff`` on the clean build (top-route-15 with part-route-5, commit 51e7ec5), on the extracted parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - targets-4
     - targets-5
   * - unclocked registers
     - 0
     - 0
   * - ``func`` setup WNS, SS
     - -388.0 ps (TNS -183,111 ps)
     - -487.3 ps (TNS -280,568 ps)
   * - ``func`` setup WNS, FF
     - not recorded
     - -69.5 ps
   * - ``func`` hold WNS, SS / FF
     - -95.3 / -93.4 ps
     - -221.1 / -231.3 ps
   * - ``shift`` hold WNS, SS / FF
     - -328.9 / -236.4 ps
     - -454.6 / -374.9 ps
   * - ``clk`` insertion, latest, SS / FF
     - 847.8 / 592.0 ps
     - 909.9 / 618.3 ps
   * - ``clk`` skew, SS / FF
     - 176.6 / 152.7 ps
     - 310.2 / 206.9 ps
   * - ``clk_axi`` insertion, latest, SS / FF
     - 740.7 / 399.3 ps
     - 724.4 / 398.5 ps
   * - ``clk_axi`` skew, SS / FF
     - 10.2 / 4.6 ps
     - 11.3 / 3.8 ps
   * - port-register latency over the eight, SS
     - 694.8 to 731.4 ps
     - 617.3 to 648.5 ps
   * - port-register latency over the eight, FF
     - 489.7 to 516.7 ps
     - 424.1 to 448.5 ps
   * - hold-buffer share of cell area
     - 8.32%
     - 9.25% (3,188 buffers in the top, 5,009 in the eight partitions)
   * - SLVT share of cells
     - 1.08%
     - 1.11%
   * - partition utilization, pins off the west edge, top pins astray, shapes in the M6 bands
     - 56.17% of the bounding box, 0, 0, 0
     - 56.37% of the bounding box, 0, 0, 0 at both levels

The worst setup path at SS runs from the bus hub's south register to the tap register of ``u_part_l0`` (-487.3 ps)::

     53.5  525.8 ^ _64210_/GCLK (ICGx1_ASAP7_75t_R)
     58.3  699.0 ^ clkbuf_leaf_54__34171_/Y (BUFx12f_ASAP7_75t_L)
     91.4  793.0 v u_bus_hub.south_q[472]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   355.0 1202.6 ^ _37032_/Y (NAND2x2_ASAP7_75t_SL)
   208.3 1533.7 ^ place58784/Y (BUFx6f_ASAP7_75t_L)
      2.1 1896.2 ^ u_part_l0/u_lane.tap[0][472]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      2.5 1438.3 ^ u_part_l0/u_lane.tap[0][472]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Two causes show in it.
The bus hub's registers sit behind a clock gate that the tree builder gave four levels of its own, so they are clocked at 701.6 ps, 116 ps after the partition's tap register (585.3 ps), where the hooks balanced the hub group to its gates.
The repeated wire from the hub to pair 0 has cells of 355 ps and 208 ps, driving nets whose routed wires carry far more resistance than the placement estimate gave, and the flow repairs design rules only before global routing (``SKIP_INCREMENTAL_REPAIR``), so nothing fixed them after routing.
The same nets are the slew failures of the sign-off's electrical check (top-signoff-2).
The latest register, ``u_registers.counter[3][1]`` at 909.9 ps at SS, is also behind a clock gate.

The eight port-register arrivals now spread over 31.2 ps at SS and 24.4 ps at FF, with mirrored placements equal.
Their means, 634.4 ps at SS and 437.8 ps at FF, are now the published latency, as the specification defines it once flat timing has measured all eight placements, and every placement lies within 17.1 ps of it at SS and 13.7 ps at FF.

targets-6
---------

The published-latency script ran again on the same databases with the published figures of targets-5 (``make targets-latency``)::

    FIGURE published_latency_slow_ps 634.4
    FIGURE latency_difference_u_part_l1_slow_ps 14.1
    FIGURE latency_difference_u_part_l3_slow_ps -17.1
    PASS
    FIGURE published_latency_fast_ps 437.8
    FIGURE latency_difference_u_part_l1_fast_ps 10.7
    FIGURE latency_difference_u_part_l3_fast_ps -13.7
    PASS

The partition's port budgets were derived from the first figure of 600 ps and count from the mean arrival at the registers, so they stand as they were and were not derived again from the new figure.

targets-7
---------

The project's target scripts ran on top-route-17 and part-route-9 (``make -k targets`` in the clone of commit 47cf1ec), with the extraction of each level's final stage.
This top is the first routed one with the revised clock plan and grid; it still has 160 router faults (see the clock record of top-route-17) and no repair after routing.

.. list-table::
   :header-rows: 1

   * - figure, flat, extracted
     - targets-5 (top-route-15)
     - targets-7 (top-route-17)
   * - ``func`` setup WNS / TNS at SS
     - -487.3 ps / not kept
     - -49.4 ps / -880.9 ps
   * - ``func`` setup WNS at FF
     - -69.5 ps
     - +116.6 ps
   * - ``func`` hold WNS at SS / FF
     - -221.1 / -231.3 ps
     - -65.9 / -97.3 ps
   * - ``shift`` hold WNS at SS / FF
     - -454.6 / -374.9 ps
     - -76.9 / -97.3 ps
   * - unclocked registers
     - 0
     - 0
   * - insertion delay, ``clk``, SS / FF
     - 909.9 / 618.3 ps
     - 574.4 / 430.6 ps
   * - insertion delay, ``clk_axi``, SS / FF
     - 724.4 / 398.5 ps
     - 505.1 / 358.7 ps
   * - skew over both levels, ``clk``, SS / FF
     - 310.2 / 206.9 ps
     - 186.8 / 170.9 ps
   * - hold-buffer share of cell area
     - 9.25%
     - 4.65% (1,610 top, 2,413 in each partition)
   * - SLVT share of cells
     - 1.11%
     - 2.48%
   * - port-register arrival of the eight placements, SS / FF
     - mean 634.4 / 437.8 ps, spread 31.2 / 24.4 ps
     - 418.8 to 437.5 / 307.2 to 324.1 ps (mean 427.3 / 314.1 ps)

The worst setup path at SS runs from the scan lockup latch of chain 1 into the scan input of ``u_part_l0/line_data[248]``, half a cycle from the latch's falling edge; with ``scan_en`` low that input is not selected, and the flat script still times it.
Insertion delay now meets its limit at both corners, and skew misses by 86.8 ps at SS, as the global route of the same tree foretold (162.0 ps on global-route parasitics, top-grt-24).

The published latency was the mean of targets-5 (634.4 ps), so every placement read about 200 ps below it and the latency script failed.
The published figures are now the means of this run, 427.3 ps at SS and 314.1 ps at FF, and with them every placement lies within 10.2 ps at SS and 10.0 ps at FF (``make targets-latency`` again on the same databases: PASS at both corners).
The partition's port budgets count from the mean arrival at the registers and were not derived again.

The layout rules failed only on the clock pin, which they still expected on the south edge; they now want it on the west edge inside the channel between the west pairs 1 and 2, as the floorplan check does, and pass on top-route-17 (partition utilization 54.81%, 1,865 partition pins on the west edge, 420 top pins on the south edge, 47 on the north, clk on the west, no shape on a reserved M6 track at either level).
A copy of the routed top with the clock pin moved 50 um south fails them (``tests/cases/layout_clock_astray.sh``, part of ``make targets-fails``).

targets-8
---------

The target scripts ran on top-route-18 and part-route-9 (``make -k targets`` in the build of top-route-18, from commit 557e051 with the post-route repair of commit 8bd9dec), with the extraction of each level's final stage.
top-route-18 is the first top whose detailed route ends with no router violation, and whose layout holds the partition LEF of part-route-9.

.. list-table::
   :header-rows: 1

   * - figure, flat, extracted
     - targets-7 (top-route-17)
     - targets-8 (top-route-18)
   * - ``func`` setup WNS / TNS at SS
     - -49.4 / -880.9 ps
     - -162.7 / -6,847.7 ps
   * - ``func`` setup WNS at FF
     - +116.6 ps
     - +74.0 ps
   * - ``func`` hold WNS at SS / FF
     - -65.9 / -97.3 ps
     - -72.6 / -77.3 ps
   * - ``shift`` hold WNS at SS / FF
     - -76.9 / -97.3 ps
     - -110.2 / -93.7 ps
   * - unclocked registers
     - 0
     - 0
   * - insertion delay, ``clk``, SS / FF
     - 574.4 / 430.6 ps
     - 571.5 / 428.9 ps
   * - insertion delay, ``clk_axi``, SS / FF
     - 505.1 / 358.7 ps
     - 553.8 / 402.2 ps
   * - skew over both levels, ``clk``, SS / FF
     - 186.8 / 170.9 ps
     - 160.3 / 156.3 ps
   * - hold-buffer share of cell area
     - 4.65%
     - 4.63% (1,623 top, 2,413 in each partition)
   * - SLVT share of cells
     - 2.48%
     - 2.61%
   * - port-register arrival of the eight placements, SS / FF
     - 418.8 to 437.5 / 307.2 to 324.1 ps
     - 440.4 to 462.5 / 326.8 to 345.1 ps

The worst setup paths at SS now cross from the bus hub to the taps of pair 0 (``u_part_l0`` -162.7 ps, ``u_part_r0`` -133.2 ps), where the one-corner timing of the global route read -42.1 ps (top-grt-27), so the detailed route lengthened or moved those nets further than the global route foretold.
Skew is 26.5 ps less at SS than in targets-7, still 60.3 ps over its limit, and insertion delay meets its limit at both corners.
The layout rules pass: partition utilization 54.81%, 1,865 partition pins on the west edge, 420 top pins on the south edge, 47 on the north and ``clk`` on the west, no shape on a reserved M6 track at either level.

With the published latency of targets-7 (427.3 ps at SS, 314.1 ps at FF) the placements read up to 35.2 ps above it, and the latency script failed.
The published figures are now the means of this run, 451.0 ps at SS and 335.7 ps at FF, and ``make targets-latency`` on the same databases passes, every placement within 11.5 ps at SS and 9.4 ps at FF.
