Partition routing and sign-off
==============================

part-route-1
------------

``jmx_part`` of commit 21add43 ran through the whole flow to GDS (56 minutes on four threads): the four scan chains stitched by location after global placement (747 to 748 flops each), the SRAM clock pins hung 45 ps ahead of the port registers after the tree, hold repair at both corners, detailed routing and fill.
The flow's own report of the routed database gave::

    worst slack max -11.23
    tns max -74.32
    [INFO DRT-0199]   Number of violations = 2.

The worst flow path starts at ``scan_en``, which the flow leaves free and sign-off holds at a constant in each mode.
The two router violations are M4 spacing faults where the wires of ``bank_data[0]`` and ``bank_data[256]`` meet the data pins of the two inner SRAMs; they stayed through all 64 router iterations.

The full sign-off run on this database (part-signoff-1) gave SIGNOFF FAIL, with these checks open.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - gatesim
     - both netlists stop at time 0
     - the pair station's one-driver assertion saw the partitions' random start values before the first reset edge
   * - routing
     - 2 router violations
     - the two M4 faults above
   * - slack
     - hold -8.2 ps in shift at SS and FF, ``scan_in[1]`` to its first flop
     - the flow repaired hold with the functional input minimum of 15 ps, and shift allows 0
   * - electrical
     - 22 pins up to 6.7 ps over the 200 ps slew limit at SS
     - repair aimed at the limit itself, and routed wires added the rest
   * - record
     - no row in the sign-off record
     - the run was not recorded

Everything else passed: equivalence of the routed netlist with synthesis (2,991 registers), the testbench and mutants, 100% line and branch coverage of the partition's own RTL, setup at every corner (+78.7 ps at SS in ``func``), functional hold (+6.8 ps at SS, +5.0 ps at FF), port-register skew (33 ps against 42.65 ps), clock slew, static IR drop (0.29% against the partition's 1%), DRC and LVS, and the grid and placement checks.
The clock reaches the port registers at a mean of 264 ps at SS, 196 ps at TT and 158 ps at FF, with 50 ps of skew over all 2,995 clock pins.
The fakeram views are typical only, so the paths through the SRAMs are estimates.

The fixes are in commits 2edde31 (the station's assertions judged at clock edges out of reset) and the next flow run: the flow takes an input minimum of 0 for hold, repair aims 10% under the slew limit (``SLEW_MARGIN``), and a hook after detailed routing routes the nets of any remaining violation again from their guides.

.. image:: jmx_part_final.png

part-route-2
------------

The partition of commit 705ecb6 ran through the flow again (84 minutes on four threads) with the three fixes of part-route-1: hold repaired with an input minimum of 0 in the flow, repair aimed 10% under the slew limit, and a hook after detailed routing that routed the nets of the remaining violations again.
The hook routed ``bank_data[0]`` and ``bank_data[256]`` again for 15 minutes and left the same two M4 spacing faults at the data pins of the two upper SRAMs (``wd_in[0]``, 39.216 um up each macro), so commit 6fac193's hook was dropped afterwards.
The KLayout deck finds no fault there.

The full sign-off run (part-signoff-2, recorded in ``runs/signoff.csv``) gave SIGNOFF FAIL with three checks open:

.. list-table::
   :header-rows: 1

   * - check
     - part-route-1
     - part-route-2
   * - setup, SS, ``func``
     - +78.7 ps
     - +80.0 ps
   * - hold, worst of both modes and all corners
     - -8.2 ps (shift)
     - +5.2 ps (func, FF); shift +28.0 ps at SS
   * - slew
     - 22 pins over, worst 206.7 ps
     - 84 pins over, worst 282.3 ps at SS
   * - router faults
     - 2
     - 2 (the same)
   * - netlist simulation
     - every seed stopped at time 0
     - seeds 1 and 2 pass; seed 3 and all-ones stop at time 0
   * - port-register skew, SS
     - 33.2 ps
     - 20.7 ps
   * - clock skew, all pins
     - 49.9 ps
     - 38.9 ps
   * - static IR drop
     - 0.29%
     - 0.30%
   * - cell area
     - 2,833 um2
     - 2,903 um2

The slew misses are scan-enable pins of the lane's tap registers: one BUFx5 placement buffer drives 57 of them (net ``net4976``), 282 ps at SS.
Repair aimed at 180 ps on the placement estimate, and the routed wires added the rest.

The netlist simulation's stops come from checks in the top's RTL, which swap in the partition's netlists: registers there start random, the reset copies that gate the checks start high, and the checks then judge random state in the first cycle.
Commit 014b5a3 arms every check of the top's RTL at the first reset, outside synthesis.
With it, the all-ones seed then stopped on the testbench's own check (``bvalid with no write outstanding`` in cycle 22): the AXI registers see no ``clk_axi`` edge while the divider stands in a core reset and kept their power-up ones.
Commit c9cb10a held the slave's ready and valid outputs low from registers of the divider while it stands and until the second ``clk_axi`` edge after the restart, and ``signoff run signoff/jmx_part.toml --only gatesim`` then passed both netlists at every seed (2 of 2 items).
Those registers are clocked by ``clk``, and their paths to the AXI outputs, which carry the AXI budget against ``clk_axi``, missed by 264 ps in top-place-8, so commit 7e3fac9 reverted the change.
The all-ones start therefore stops again on ``bvalid``, and it stands in the pending list with the slew misses and the two router faults of this database.

part-signoff-3
--------------

``signoff run signoff/jmx_part.toml --record`` ran in full again on the database of part-route-2, with the top's RTL of the freeze around the partition's netlists (commit f7f3a18), in 21 minutes on four threads::

    SIGNOFF OPEN jmx_part (not signed off): 25 passed; open: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The netlist simulation now passes on both netlists from three random starts and from all ones (``PASS gatesim 2 of 2 items passed``), since the divider waits for an idle AXI slave before it stops, and its pending row is gone.
Setup (+80.0 ps) and hold (+5.2 ps) are as in part-route-2.
The two open items are the pending rows: 84 scan-enable pins over the slew limit at SS (worst 282.3 ps) and the two M4 spacing faults at the upper SRAMs.

part-route-3
------------

``jmx_part`` of commit 355f78d was built again from an empty build folder with ``make jmx_part-views`` (54 minutes on four threads, of which detailed routing took 40), with two changes to the flow: the SRAMs of each column stand 0.24 um apart, and timing repair removes no buffers (``SKIP_BUFFER_REMOVAL``).

The two M4 faults of part-route-2 lay at ``rd_out[0]`` of the upper SRAMs ``u_bank.g_macro[0]`` and ``[2]``, not at ``wd_in[0]`` as that record has it; sign-off placed them at y = 88.344 um against the M4 obstruction of ``g_macro[1]`` and ``[3]``.
The fakeram LEF puts that pin 0.048 um above the macro's lower edge and covers the whole macro with an M4 obstruction, and the M4 spacing table asks 0.072 um from a shape wider than 0.025 um, so with abutting macros the pin stood 24 nm short of the rule.
The upper macros now stand at y = 88.56 um, 0.24 um above the lower ones, the least gap that clears the rule and keeps both on the 2.16 um grid of rows (0.27 um) and M4 tracks (0.048 um).
The die, the core and every pin are unchanged.
Detailed routing ended after its seventh iteration with no violation, where part-route-2 kept two through all 64::

    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.

The 22 faults before the last iteration were M6 spacing faults between pins on the first track above a reserved band and the band's blockage, which the router's stubborn-tile iteration cleared, as it did in part-route-2.
That iteration raised the router's memory from 8.9 GB to 15.1 GB.

The slew misses of part-route-2 were made by timing repair, not by placement.
At placement no net of the scan-enable tree of that run stood over 127 ps on the placement estimate.
Repair after the clock tree removed one of its buffers (``place4974``), which put 51 loads on ``place4975`` at 172 ps, and the repair of design rules after global routing buffered that net again.
Setup repair after global routing then removed three more, because the flow leaves ``scan_en`` free and so times its paths to every SE pin, which sign-off holds at a constant in both modes::

    [INFO RSZ-0059] Removed 3 buffers.

The removals of ``place4976`` and ``place4982`` hung their 29 and 31 loads on ``place4977`` and ``place4984``, which then drove 57 and 62 loads at 209 and 203 ps on the placement estimate and 282 ps routed.
These four were every buffer that repair removed in that run.

The global-route stage was run three more times on the tree database of part-route-2, with the ECO's split into groups of at most 20 loads as a hook before global routing and with buffer removal on or off (grt-trial-1 to -3).
Slews are on the placement estimate of each stage's result.

.. list-table::
   :header-rows: 1

   * - run
     - split before routing
     - buffers removed
     - worst scan-enable net
     - flow setup slack
   * - part-route-2
     - none
     - 3
     - 209.1 ps
     - +2.1 ps
   * - grt-trial-1
     - none, no removal
     - 0
     - 127.3 ps
     - +2.1 ps
   * - grt-trial-2
     - 83 nets behind 170 buffers, no removal
     - 0
     - 126.5 ps
     - +0.9 ps
   * - grt-trial-3
     - 83 nets behind 170 buffers
     - 4
     - 126.5 ps
     - +0.9 ps

Before global routing no scan-enable net looks like the two that failed, so the split finds only ordinary nets there, leaves the worst one as it was, and is partly undone where repair may still remove buffers.
The flow therefore keeps repair from removing buffers and has no split stage.
The slew margin stays at 10% in this run.

part-signoff-4
--------------

``signoff run signoff/jmx_part.toml --record -j 4 --out build/signoff/part`` ran in full on part-route-3 (11 minutes on four threads)::

    SIGNOFF FAIL jmx_part (not signed off): 25 passed; failed: routing; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The routing check has no fault left and fails only because nothing falls under the pending row of the M4 faults any more, so that row is removed.
No scan-enable pin is over the slew limit, and the worst scan-enable net routes at 148.3 ps at SS.
The electrical check stays open on other pins::

    fail slew/func/SS: 11 pins over; worst _15105_/A1 0.2076 ns (at most 0.2), _15302_/A1 0.2075 ns (at most 0.2)
    fail slew/func/FF: 7 pins over; worst _15105_/A1 0.203 ns (at most 0.2), _15302_/A1 0.203 ns (at most 0.2)

All of them are loads of ``net3871``, on which the BUFx6f placement buffer ``place3872`` drives 51 gates of the lane's head-level logic over 8 by 20 um from their north end.
The net stood at 107.0 ps on the placement estimate and at 150.5 ps on a global route of the stage's result, both under the repair's target of 180 ps, and routed at 207.6 ps over 90 um of mostly M2 and M3 wire with 219 vias.
Over all nets the routed slew exceeds the global-route estimate by a median of 2%, and by 38% on ``net3871`` and up to 70% on a 30 um two-pin net (``_05339_``, 116.9 ps to 198.7 ps).
The netlist simulation passes both netlists from every start, and equivalence, LVS, the deck's DRC and IR drop pass.

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-2
     - part-route-3
   * - setup, SS, ``func``
     - +80.0 ps
     - +65.0 ps
   * - hold, worst of both modes and all corners
     - +5.2 ps (func, FF)
     - +5.1 ps (shift, FF); func +7.8 ps at FF
   * - slew over 200 ps, SS / FF
     - 84 pins, worst 282.3 ps / 31 pins, worst 247.1 ps
     - 11 pins, worst 207.6 ps / 7 pins, worst 203.0 ps
   * - router faults
     - 2
     - 0
   * - mean port-register clock arrival, SS / FF
     - 264.7 / 158.1 ps
     - 263.1 / 156.9 ps
   * - port-register skew, SS
     - 20.7 ps
     - 15.4 ps
   * - clock skew, all pins
     - 38.9 ps
     - 35.5 ps
   * - static IR drop
     - 0.30%
     - 0.33%
   * - cell area
     - 2,903 um2
     - 2,880 um2

part-route-4
------------

The partition of commit 91c5c14, which repairs slew 30% under the limit (a target of 140 ps), was built again from an empty build folder, through the clock tree on four threads and then routed on two threads (``make jmx_part-route NUM_CORES=2``) to keep the router's memory down.
Up to global routing the run takes the same course as part-route-3.
The repair of design rules after global routing found more nets over the lower target::

    [INFO RSZ-0034] Found 19 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 18 nets.

On a global route of the stage's result, ``net3871`` now drives 23 loads at 64.5 ps (51 loads at 150.5 ps in part-route-3), and the worst net stands at 160.2 ps, a three-load net that the repair left over its target.

Detailed routing did not end.
Its sixth iteration left the same kind of faults as part-route-3, 23 M6 spacing faults at pins beside the reserved bands and two on M3, and in the stubborn-tile iteration that followed its memory rose from 8.2 GB to 20.6 GB on two threads, so the thread count does not bound it.
With the top's detailed route using 25 GB beside it, the machine's free memory fell to 2.3 GB, and the router was stopped after 58 minutes, at 40% of that iteration.
The route was then started again from the saved global route on four threads, and ended without a router fault, with the final report, GDS and the three views (``make jmx_part-views``, 51 minutes including its placement-free stages).

The full sign-off of that database (part-signoff-5, ``signoff run signoff/jmx_part.toml -j 4``, 10 minutes) then passed every check but one::

    FAIL  electrical   13 of 14 items passed, 253 s
            fail pending/slew/*: nothing fails under the pending row jmx_part:electrical:slew/*: remove the row
    SIGNOFF FAIL jmx_part (not signed off): 26 passed; failed: electrical

No pin is over the slew limit at any corner, so the slew row is removed.
Setup is +80.8 ps and hold +5.5 ps (worst of both modes and all corners), the router and the deck find no fault, LVS, equivalence, IR drop, the netlist simulation and the mutants pass.
A second run without the row (part-signoff-6) was stopped in its routing check by the kernel (``openroad exited with -9``), whose memory the top's detailed route held at 28 GB, after a watcher of this work had marked the partition's processes as the first to stop; every other check passed again.
A third run (part-signoff-7, ``--record``, six threads, 6 minutes) on the same database ended with::

    SIGNOFF PASS jmx_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The scan shift through the routed netlist (``make scan-shift-part``) passes all four chains of 747, 748, 748 and 748 flops.
The pins of this LEF were not compared with the one the top was placed and routed against, as they were for part-route-3, and the top has not been assembled with this partition.
The build folder of part-route-3 had been emptied for this run, so its database and views no longer exist either, and only its sign-off output is kept.
The floorplan and scan rules (``make jmx_part-check``) pass all 11 checks on this run's placed database, with no row inside the halos of the stacked macros.

part-route-5
------------

The build machine was replaced, and no build folder survived it.
``make signoff`` was therefore started in a fresh clone of commit e6e8d3e with an empty build folder, and the partition ran from synthesis to its three views in 56 minutes on four threads, 45 of them in detailed routing, which ended clean after its seventh iteration (7,501, 1,130, 654, 34, 23, 23 and 0 faults).
The partition's sources at synthesis are those of part-route-4, but the netlist is not the same: synthesis gave 15,526 cells where part-route-4 had 15,559, and the routed cell area is 2,914 um² against 2,884.
The cause of the difference was not traced.

The partition's sign-off, which the new ``signoff`` target runs beside the top's build (part-signoff-8, ``--record``, four threads, 13 minutes), failed in the netlist simulation alone::

    FAIL  gatesim      1 of 2 items passed, 460 s
            fail final/test=workload: fails from seed2: %Error: jmx_pair_station.sv:46: Assertion failed in
            jmx_tb.dut.u_station0.unnamedblk1: jmx_pair_station: both partitions of the pair drive bus 1

The check fired at 1 ns, before any reset had reached the pair.
The station's reset comes through eight staging registers, and in a two-state netlist simulation their random start values can look like a short reset followed by its end, which armed the check while the partitions' line registers still held their start values.
The checks of every unit now arm only after twelve cycles in a row in reset, longer than any such start and shorter than the 16 cycles that a reset lasts.
The change is to simulation code alone, so the netlists stay as they were, and ``signoff run signoff/jmx_part.toml --only gatesim`` on the same database then passed both items.

The partition's sign-off of the restarted ``make signoff`` (part-signoff-9, ``--record``, four threads, 14 minutes, commit 51e7ec5 on the database of part-route-5) ended with::

    SIGNOFF PASS jmx_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The lock check has nothing to compare in a clone that stands alone, so it is not applicable there; in the project's working checkout ``--only lock`` passes at both levels.
The floorplan and scan rules (``scripts/check_floorplan.sh``) pass all 11 checks on the placed database, with 53.7% of the core in cells and four chains of 747 to 748 flops.

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-4 (part-signoff-7)
     - part-route-5 (part-signoff-9)
   * - cells at synthesis
     - 15,559
     - 15,526
   * - cell area
     - 2,884 um²
     - 2,914 um²
   * - setup slack, worst of both modes and every corner
     - +80.8 ps
     - +103.0 ps
   * - hold slack, worst of both modes and every corner
     - +5.5 ps
     - +4.4 ps
   * - power
     - 31.76 mW
     - 31.97 mW
   * - router faults, deck DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

part-clock-1
------------

The partition's port registers came 263 ps after its clock pin at SS in part-route-5, of which about 30 ps is the driving cell that the constraints put on the pin.
The tree was an RVT ``ICGx1`` gate ahead of three levels of ``BUFx24_ASAP7_75t_L`` buffers, about 37 ps a level, and the ungated registers were padded to match by six delay buffers::

    clk (in)                        30.6   30.6
    clkbuf_0_clk/Y       BUFx24 L   41.5   72.0
    clkbuf_1_0_0_clk/Y   BUFx24 L   35.0  111.2
    _26182_/GCLK         ICGx1 R    41.9  160.7
    clkbuf_0__13651_/Y   BUFx24 L   36.1  197.3
    clkbuf_1_0__f_.../Y  BUFx24 L   37.2  236.5
    clkbuf_leaf_20_.../Y BUFx24 L   37.8  279.9

The clock plan asks for about 200 ps, so the tree step was run again from the placed database of part-route-5, on four threads, with SLVT ``BUFx24`` buffers (``CTS_BUF_LIST``), every gate swapped to ``ICGx4_ASAP7_75t_SL`` before the tree, and clusters of up to 40 sinks within 60 um in place of the builder's own 20 and 50 um.
A second trial with clusters of 64 within 80 um gave no gain (211.3 ps) and a wider spread.
The figures are the partition's own clock report at the tree stage, on the placement estimate with clock wires on M5.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - part-route-5 tree
     - part-clock-1
   * - port registers, mean (min to max)
     - 263.7 (242.9 to 284.6) ps
     - 210.4 (193.9 to 225.9) ps
   * - all registers, min to max
     - 242.9 to 284.6 ps
     - 193.9 to 233.5 ps
   * - SRAM clock pins
     - 218.2 ps
     - 183.5 ps

part-route-6
------------

The partition of commit a3b5461 with the tree of part-clock-1, routed on four threads from its clock tree stage (detailed route 36 minutes), and signed off in full (part-signoff-10, 12 minutes)::

    SIGNOFF PASS jmx_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-5 (part-signoff-9)
     - part-route-6 (part-signoff-10)
   * - clock latency at the port registers, SS
     - 262.6 ps
     - 211.5 ps
   * - clock skew, all pins / port registers
     - 49.3 / 32.9 ps
     - 48.9 / 27.2 ps
   * - clock slew at TT
     - 26.7 ps
     - 47.8 ps
   * - setup slack
     - +103.0 ps
     - +103.1 ps
   * - hold slack, worst of both modes and every corner
     - +4.4 ps
     - +1.9 ps
   * - cell area
     - 2,914 um²
     - 2,798 um²
   * - static IR drop
     - 0.31%
     - 0.32%

The SRAM clock pins came only 27 ps ahead of the port registers (183.5 against 210.4 ps at the tree stage), short of the plan's 40 ps: even hung on the clock port, the SRAM branch of an ``BUFx12f`` driver and four ``BUFx4`` buffers, all LVT, brought them no earlier.
The worst hold path is a scan input, ``u_lane.history_line[297]`` to ``line_data[354]/SI`` at FF, at +1.9 ps, and flat timing of a block reads a few ps worse than the block alone.

part-route-7
------------

To keep more hold margin inside the partition, the flow's hold margin went from 10 to 20 ps, and the SRAM clock branch (driver and the four buffers in front of the SRAM clock pins) became SLVT so that it can reach the plan's 40 ps lead.
The partition was routed again from its clock tree stage on four threads (detailed route 44 minutes) and signed off in full (part-signoff-11, 12 minutes)::

    SIGNOFF PASS jmx_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The hook now hangs the SRAM branch on ``clknet_0_clk``::

    [INFO FLW-0964] SRAM clock pins at 166.7 ps at SS, port registers at 210.4 ps, hung on clknet_0_clk (65.7 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-6 (part-signoff-10)
     - part-route-7 (part-signoff-11)
   * - clock latency at the port registers, SS
     - 211.5 ps
     - 214.2 ps
   * - SRAM clock pins, SS (partition's clock report)
     - 173.9 ps
     - 160.0 ps
   * - clock skew, all pins / port registers
     - 48.9 / 27.2 ps
     - 43.5 / 24.3 ps
   * - clock slew at TT
     - 47.8 ps
     - 42.3 ps
   * - setup slack
     - +103.1 ps
     - +84.3 ps
   * - hold slack, worst of both modes and every corner
     - +1.9 ps
     - +14.4 ps
   * - cell area
     - 2,798 um²
     - 3,038 um²
   * - power
     - 31.5 mW
     - 32.2 mW
   * - static IR drop
     - 0.32%
     - 0.35%

The larger hold margin costs 240 um² of cell area (8.6% of the partition's cells), mostly hold buffers, and 19 ps of setup slack.

part-route-8 and part-signoff-12
--------------------------------

The build folder was laid anew, so the partition was built again from the RTL at commit f0bcc89 on four threads.
Its views equal those of part-route-7 (clock tree path 115.1 to 200.6 ps at SS), and its full sign-off with ``--record`` gives the figures of part-signoff-11::

    SIGNOFF PASS jmx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run of the same sign-off without ``--record`` failed only on the record check, because ``runs/signoff.csv`` still held the figures of part-signoff-9 (setup 102.99 ps against 84.26 ps).

part-route-9: input holds moved to the top
-------------------------------------------

In the top's worst setup paths (top-clock-19), every tap pin of pair 0 carries, inside the partition, four hold buffers and the input buffer in front of its tap register, 149 ps at SS::

    542.0 v tap_data[249] (in)
    576.2 v hold11391/Y (BUFx2_ASAP7_75t_R)
    ...
    690.8 v u_lane.tap[0][249]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    278.8   slack (MET)

At SS that input has 101.5 ps of hold slack, and at FF 35.3 ps.
The buffers come from the flow's minimum input delay of 0, which the flow takes from the shift mode for every input, although in ``shift`` these inputs reach only D pins, whose hold checks the scan enable turns off.
The tap, request and write-data inputs now have a minimum input delay of 50 ps in ``func`` and in the flow, and the top holds their data that long, with its own hold repair on any shorter path; the test inputs keep 15 ps and 0.
The sign-off port limits follow (50 ps for every input, 15 ps for ``scan_in``, ``scan_en`` and ``test_mode``), and the specification, section Partition port budgets, says why.

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-8
     - part-route-9
   * - hold buffers inserted after the tree
     - 7,279
     - 2,329
   * - clock tree path in the SS view, min to max
     - 115.1 to 200.6 ps
     - 115.5 to 205.0 ps
   * - setup and hold at sign-off
     - +84.3 / +14.4 ps
     - +96.5 / +13.4 ps (part-signoff-14)
   * - cell area
     - 3,038.1 um²
     - 2,677.6 um²

Its sign-off (part-signoff-13) passed every check but hold in ``shift``, where the same inputs still had a minimum of 0 and sign-off times hold at the tap registers' D pins::

    fail hold/shift/SS: -0.0312 ns (at least 0), tap_data[71] to u_lane.tap[0][71]$_DFFE_PP_/D; 1089 of 6540 endpoints miss
    fail hold/shift/FF: -0.030663 ns (at least 0), tap_data[92] to u_lane.tap[0][92]$_DFFE_PP_/D; 1304 of 6540 endpoints miss
    SIGNOFF FAIL jmx_part (not signed off): 27 passed; failed: slack

Setup rose to +96.5 ps (+84.3 ps in part-signoff-12) and cell area fell to 2,677.6 um² (3,038.1 um²).
The flow reads its own mode, so the layout stands; the shift mode now gives these inputs the same 50 ps, since the same top wires carry them while the chains shift, and the sign-off limits for ``shift`` follow.
With those constraints the sign-off of part-route-9 passes (part-signoff-14, recorded)::

    SIGNOFF PASS jmx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +96.5 ps and hold +13.4 ps, the worst of both modes and every corner.
The top has not yet been built against these views.

part-route-10
-------------

``jmx_part`` was built again from the sources of commit e27f79a, whose partition RTL and flow settings are those of release 1.0, on four threads: 1 hour 38 minutes to GDS, of which detailed routing took 4,476 s, with no violation left and setup +8.03 ps in the flow's final report.
Its constraints now put the ``shift`` case on the scan flops' scan enables instead of the ``scan_en`` port, which the flow does not read (it runs in its own mode), so the layout is that of the release.
Utilization, by the definition of the specification, reads 53.15% after global placement, 53.17% after detailed placement and 54.81% on the final layout, against 52% to the nearest percent, and stands in ``signoff/pending``.
The cells of the final layout break down as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - cells
     - count
     - area
   * - scan netlist
     - 14,482
     - 2,183.7 um²
   * - port buffers
     - 1,855
     - 135.4 um²
   * - repair buffers (1,320 of them from global placement)
     - 1,376
     - 125.9 um²
   * - clock tree
     - 163
     - 56.7 um²
   * - hold buffers
     - 2,413
     - 175.9 um²
   * - four macros
     - 4
     - 5,617.9 um²

Its sign-off (part-signoff-16, ``--record``, in the ``make signoff`` run of the rebuild) passes with the new ``shift`` constraints::

    SIGNOFF PASS jmx_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +96.5 ps (``func``, SS) and hold +13.4 ps (``shift``, FF, ``scan_in[3]`` to ``line_data[248]`` at its scan input), the figures of part-signoff-15.
The shift clocks check finds all 2,995 register clock pins (four of them the SRAMs) clocked in ``shift`` on the final database, where the constraints of release 1.0 left 2,980 without a clock.

part-route-12: the partition without the tree builder's dummy loads, not taken
------------------------------------------------------------------------------

The partition of part-route-11 keeps 46 dummy loads of the tree builder (``clkload*``, inverters whose outputs drive nothing), and the top of top-route-24 kept 774 more.
``jmx_part`` was taken again from its clock tree on, on the placement of part-route-11, with ``-dont_use_dummy_load`` given to the tree builder, on four threads: 2 min for the tree, 2 min 40 s for the global route and 32 min for the detailed route, which ended with no violation, and no cell without a load in the final layout.
Its views changed little: the port registers' mean arrival from the clock pin is 169.7 ps at SS against 171.9 ps, and the latest clock tree path of the Liberty view 201.6 ps against 205.0 ps.

Its LEF, however, changed at the pin edge, where the partition's M6 shapes are written as drawn.
The top stores the partition's LEF in its database at the floorplan and reaches the partition pins on M6 (6,100 M6 segments of top-route-24 lie within 0.6 um of a pin edge), and OpenDB removes no obstruction from a master once it is read.
A top placed on the views of part-route-11 can therefore not be routed against this partition without being floorplanned and placed again, which takes over four hours here.
The partition was not taken: the tree builder's setting was returned to the sources, the top of this round is built on part-route-11, and its dummy loads stay, listed in ``signoff/pending``.
