Top clock tree
==============

Runs top-clock-0 to top-clock-3 built the clock tree of ``jmx_top`` on the placed and setup-repaired top of commit 5eb5f42 (its ``3_6_place_repair`` database, installed as ``3_place`` in the work folder).
That top was placed against the abstract of the placed partition.
Timing used the hand-off views of the routed partition, whose LEF has the same outline and pins, and whose Liberty views give a clock tree path of 164.2 to 248.6 ps at SS and 99.9 to 162.1 ps at FF.
The latest value is taken as the arrival at the partition's port registers, since the partition's own tree step put them at 264.5 ps with its driving cell.
top-clock-0 is the tree builder alone.
top-clock-2 is the tree of the clock plan as the hooks build it without hold repair, and top-clock-3 the same with the hooks' bounded hold repair (``make jmx_top-cts``), both measured with ``make jmx_top-clock``, one corner a session in ``func`` mode.

Tree
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - part
     - built by
   * - trunk, ``clk`` pin to the hub
     - post-CTS hook, four BUFx12f stages of 93 um
   * - partition branches
     - post-CTS hook, a BUFx16f root at the hub and three BUFx12f stages of half a pair pitch to every pair, the middle pairs' branches running half a pitch away and back, the last buffer between the pair's two clock pins
   * - top registers
     - tree builder, in four groups (south end, hub, north end, scan lockup latches), each from a root of its own, then a delay chain from the trunk to each root
   * - context stores
     - post-CTS hook, one driver between the stores behind a delay chain, 40 ps ahead of the registers
   * - divider toggle register and clock select
     - post-CTS hook, a tap on the ``clk`` port
   * - ``clk_axi``
     - tree builder from the select, then a delay chain between the select and that tree

The groups are needed because the tree builder, given all registers on one root, spread an H-tree over the whole spine whose branches ended between the register groups.
Each chain is lengthened until the group's mean arrival at SS lies within half a stage of the target, which is the mean partition pin arrival plus 248.6 ps.
The hook's lines in top-clock-2::

    [INFO FLW-0712] partition clock pins at slow: mean 424.9, 421.7 to 428.3 ps
    [INFO FLW-0713] register target 673.6 ps at SS, 248.6 ps inside the partition
    [INFO FLW-0711] clock_hub: 9 delay buffers, 674.4 ps at SS against 673.6 ps
    [INFO FLW-0711] clock_south: 23 delay buffers, 668.0 ps at SS against 673.6 ps
    [INFO FLW-0711] clock_store: 18 delay buffers, 640.9 ps at SS against 633.6 ps
    [INFO FLW-0711] clock_axi: 14 delay buffers, 683.0 ps at SS against 687.5 ps

Arrivals
--------

Mean, least and latest arrival in ps, from the ``clk`` pin, in one-corner sessions.
Partition port registers and earliest sinks are implied, as pin arrival plus the latest or earliest clock tree path of the view.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - point
     - top-clock-0, SS
     - top-clock-2, SS
     - top-clock-2, FF
   * - partition clock pins
     - 588.4 (458.9 to 662.2)
     - 433.6 (430.5 to 437.1)
     - 300.6 (297.4 to 304.1)
   * - partition port registers
     - 837.0 (707.5 to 910.8)
     - 682.3 (679.1 to 685.7)
     - 462.6 (459.5 to 466.2)
   * - partition earliest sinks
     - 752.5
     - 597.8
     - 400.5
   * - top registers on ``clk``
     - 823.4 (681.7 to 938.9)
     - 691.7 (653.4 to 738.6)
     - 420.6 (374.9 to 462.3)
   * - south, hub, north group means
     - not built
     - 668.8, 699.6, 682.5
     - 384.2, 432.3, 440.5
   * - context store clock pins
     - 871.6 (827.8 to 915.3)
     - 643.4 (642.3 to 644.5)
     - 390.9 (389.8 to 392.1)
   * - ``clk_axi`` registers
     - 1,443.7 (1,438.9 to 1,446.1)
     - 776.9 (770.9 to 779.1)
     - 418.3 (416.1 to 419.0)
   * - skew over both levels, ``clk``
     - 315.8
     - 144.0
     - 91.3

At FF top-clock-0 gave 400.2 ps at the partition pins, 533.8 ps (440.8 to 616.1) at the top registers, 883.5 ps at the ``clk_axi`` registers and 203.6 ps of skew.

Slack
-----

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - top-clock-0
     - top-clock-2
   * - setup WNS and TNS, SS
     - -815.1, -443,233
     - -419.3, -259,755
   * - setup WNS and TNS, FF
     - -454.7, -3,318
     - -210.0, -1,045
   * - hold WNS and TNS, SS
     - -661.0, -105,811
     - -453.9, -14,252
   * - hold WNS and TNS, FF
     - -387.0, -88,047
     - -296.9, -5,505

The constraints were read again with the tree built, so the port budgets count from its mean arrival.
The worst setup endpoints at SS are now the divider's ``run``, ``div_phase``, ``both_low_q`` and ``hold_count`` registers (-407 to -419 ps), ahead of the hub's paths, which are known and not addressed here.
The worst hold path at both corners runs from the toggle register, clocked at the trunk tap about 30 ps after the pin, into ``run``, an ordinary sink of the core tree (-453.9 ps at SS).
The stock tree's 1.4 ns hold miss from ``clk`` into the ``clk_axi`` registers is gone.

Hold repair
-----------

top-clock-1 was top-clock-2 with hold repair in the post-CTS hook, bounded to 2% of the instances in buffers.
It found 1,397 endpoints with hold misses in the flow's two-corner session and stopped at the bound (``RSZ-0060``) after 1,548 buffers, which ended the stage.
top-clock-3 repeated it with the stop caught, which is the hook's setting (``TOP_CTS_HOLD_REPAIR = 1``)::

    [INFO RSZ-0046] Found 1397 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1548 hold buffers.
    [WARNING FLW-0716] hold repair stopped: RSZ-0060
    [INFO FLW-0715] 1548 hold buffers added

In one-corner timing the repair left the arrivals as in top-clock-2, except the ``clk_axi`` registers (latest 744.4 ps at SS), and changed slack as below.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - top-clock-2
     - top-clock-3
   * - hold WNS and TNS, SS
     - -453.9, -14,252
     - -332.9, -1,442
   * - hold WNS and TNS, FF
     - -296.9, -5,505
     - -242.7, -838
   * - setup WNS and TNS, SS
     - -419.3, -259,755
     - -381.7, -268,755
   * - setup WNS and TNS, FF
     - -210.0, -1,045
     - -186.9, -930

The bound was reached before the toggle register's paths were mended, and the two-corner session's misses include some that one-corner timing does not show, so part of the bound went to those.

Misses and causes
-----------------

Insertion delay exceeds the 595 ps limit at SS: the top registers reach 738.6 ps and the implied partition port registers 685.7 ps.
The partition pins arrive at 433.6 ps against the planned 270 ps.
The 717 um from the ``clk`` pin to a partition pin cost about 0.49 ps/um at SS in BUFx12f stages on the M5 wire estimate (46 ps per 93 um stage), and the planned figure needs about 0.37 ps/um, which by the same estimate only a wire of M7's resistance would give.
The limit therefore cannot be met with this entry point and the M5 estimate, and the clock plan's figures need revising or a trunk on M7.

Skew over both levels is 144.0 ps at SS against the limit of 100 ps.
It is the partition's own spread (84 ps between its earliest and latest clock tree path) plus the hub group's tree, which spreads over 72 ps (666.2 to 738.6 ps) and sits 17 ps later than the port registers after legalization moved the chains.

At FF the top registers come 42 ps ahead of the port registers, because the delay chains are cells alone while the partition branches are 40% wire, and the two scale differently between corners.

The ``clk_axi`` registers arrive 85 ps behind the core registers at SS (latest 779.1 ps against the 714 ps limit), while the hook measured 683.0 ps.
The hook runs with both corners loaded, where the divided clock's latency up to the select does not match a one-corner session, so its chain is about four buffers too long.
In top-clock-3 they lie 50 ps behind (latest 744.4 ps), because the hold repair also changed the path from the toggle register to the select.
At FF they lie 2 ps ahead of the core mean.

Not checked
-----------

No global route, extraction or flat timing was run, and every figure rests on the placement wire estimate with clock wires on M5.
Flat timing of both levels, ``shift`` mode, clock slew at the sinks, the 20 ps latency agreement in flat timing and the hold-buffer share were not measured.
Arrivals inside the partitions are implied from the views' clock tree path alone.
Only 16 of the 32 scan lockup latches show an arrival at their active edge in the report, and the others were not examined.
The placement was made against the placed partition's abstract, not against the routed partition's views.

top-clock-4
-----------

The hooks ran again in the flow's clock tree step on a later placement, the top of commit 0987148 with the hub region at 96 um, after clock nets were put on M6 and M7 and estimated on M7 (commit 887b067).
This is the hook's own account, in the flow's two-corner session, on the placement wire estimate::

    [INFO FLW-0712] partition clock pins at slow: mean 362.4, 359.1 to 365.8 ps
    [INFO FLW-0712] partition clock pins at fast: mean 239.7, 236.4 to 243.1 ps
    [INFO FLW-0713] register target 611.0 ps at SS, 248.6 ps inside the partition
    [INFO FLW-0711] clock_hub: 7 delay buffers, 615.5 ps at SS against 611.0 ps
    [INFO FLW-0711] clock_south: 20 delay buffers, 604.3 ps at SS against 611.0 ps
    [INFO FLW-0711] clock_store: 16 delay buffers, 572.6 ps at SS against 571.0 ps
    [INFO FLW-0711] clock_axi: 21 delay buffers, 637.4 ps at SS against 630.3 ps
    [INFO FLW-0714] partition clock pins at slow after placement: 8 pins, mean 368.5, 365.3 to 371.9 ps
    [INFO FLW-0714] top registers at slow after placement: 13068 pins, mean 630.2, 564.0 to 673.7 ps
    [INFO FLW-0714] top registers at fast after placement: 13068 pins, mean 379.2, 338.0 to 433.5 ps

The M7 estimate took the partition pins from 433.6 ps to 368.5 ps at SS, still about 100 ps over the plan's 270 ps, and the latest top register from 738.6 ps to 673.7 ps, still over the 595 ps limit.
The spread of the top registers (110 ps at SS) is over the skew limit on its own.
The database was removed with the placement that followed, so no one-corner report of this tree was made, and none of these figures has been checked against a routed clock.

top-clock-5
-----------

The flow's clock tree step ran with the hooks on the top-place-7 placement (no hub region, commit 46f1417's settings), in the flow's two-corner session, on the placement wire estimate with the clock on M7::

    [INFO FLW-0712] partition clock pins at slow: mean 356.2, 352.9 to 359.6 ps
    [INFO FLW-0713] register target 604.8 ps at SS, 248.6 ps inside the partition
    [INFO FLW-0714] partition clock pins at slow after placement: 8 pins, mean 363.3, 360.2 to 366.8 ps
    [INFO FLW-0714] top registers at slow after placement: 13047 pins, mean 609.5, 573.9 to 668.7 ps
    [INFO FLW-0714] top registers at fast after placement: 13047 pins, mean 370.5, 346.1 to 421.0 ps
    [INFO FLW-0714] context store clock pins at slow after placement: 4 pins, mean 559.4, 558.3 to 560.4 ps
    [INFO FLW-0714] clk_axi registers at slow after placement: 74 pins, mean 521.4, 517.2 to 522.6 ps
    [INFO RSZ-0046] Found 1416 endpoints with hold violations.
    [WARNING FLW-0716] hold repair stopped: RSZ-0060
    [INFO FLW-0715] 1806 hold buffers added

The latest top register is 668.7 ps at SS against the 595 ps limit, the top registers spread over 95 ps, and the ``clk_axi`` registers sit 88 ps ahead of the core mean at SS in this session.
The step took 8 minutes 12 seconds.
No one-corner report of this tree was made.

top-clock-6
-----------

The flow's clock tree step ran on top-place-10 (commit 90b0ff3: the top placed against the routed partition's views, the tree estimated on M5).
The hooks' own figures in the two-corner session looked balanced (``clock_axi: 15 delay buffers, 693.2 ps at SS against 692.5 ps``), and the bounded hold repair added 1,587 buffers.
``make jmx_top-clock`` on the result, one corner a session, told another story::

    4_cts slow top registers, clk                 13036 pins  mean  691.7  min  648.3  max  747.9 ps
    4_cts slow top registers, clk_axi                74 pins  mean  863.2  min  857.5  max  865.4 ps
    4_cts slow max worst slack -397.8 ps, total negative slack -242956.3 ps
    4_cts fast min worst slack -411.0 ps, total negative slack -26368.1 ps

The worst paths were of three kinds.
Hold repair had put buffers on the toggle register's output, which is data to the timer up to the clock select, and so moved ``clk_axi`` 170 ps behind the core registers.
The same buffers lengthened the toggle register's own next-state loop (-282.1 ps at its D pin), and its other loads, ``div_phase`` and the scan input of ``axi_rvalid``, still missed hold by 221 ps and 411 ps at FF, because the toggle register hangs on the trunk some 420 ps ahead of them there.
Long enable nets of clock gates, buffered for ideal clocks, missed by up to 397.8 ps once the gates were clocked ahead of their registers, and no setup repair ran after the tree.
The report also stopped once on the first try, because its search for the toggle register went only four cells deep and the hold buffers made the path longer; it now goes 16.

The post-CTS hook now keeps the nets from the toggle register to the clock select out of repair (``set_dont_touch``), moves every other load of those nets behind a buffer of its own with a delay chain lengthened until that load's hold slack is 10 ps, and runs the bounded design and setup repair of the placement stage before the hold repair.
A trial of those changes on the same placement (top-clock-7, before the delay chains were added) gave ``clk_axi`` at 785.7 ps and -206.0 ps of setup at SS.

top-clock-8
-----------

The clock tree step with the changed hook ran on top-place-11 (the RTL of the freeze, commit ef3a96f's flow plus the hook)::

    [INFO FLW-0717] 2 nets of the divided clock kept, 2 data loads moved behind buffers
    [INFO FLW-0718] u_packet_input.beat_data[1]$_DFFE_PP_/SI: 52 delay buffers, hold slack 257.6 ps
    [INFO FLW-0718] _64152_/A: 34 delay buffers, hold slack 135.0 ps
    [INFO FLW-0715] 1585 hold buffers added

The chains overshot, since they were sized in one round from 10 ps a buffer, but their paths keep over 400 ps of setup slack at SS.
One corner a session::

    4_cts slow partition clock pins                   8 pins  mean  402.6  min  399.4  max  406.0 ps
    4_cts slow partition port registers (implied)     8 pins  mean  657.2  min  654.0  max  660.6 ps
    4_cts slow top registers, clk                 13036 pins  mean  654.7  min  591.5  max  727.1 ps
    4_cts slow top registers, clk_axi                74 pins  mean  694.3  min  690.0  max  696.7 ps
    4_cts slow skew over both levels, clk: 147.9 ps (latest 727.1 ps), clk_axi: 6.7 ps (latest 696.7 ps)
    4_cts slow max worst slack -185.1 ps, total negative slack -77085.1 ps
    4_cts slow min worst slack -92.7 ps, total negative slack -18593.9 ps
    4_cts fast top registers, clk                 13036 pins  mean  422.1  min  382.5  max  489.9 ps
    4_cts fast top registers, clk_axi                74 pins  mean  384.8  min  382.2  max  386.7 ps
    4_cts fast skew over both levels, clk: 114.3 ps (latest 489.9 ps), clk_axi: 4.4 ps (latest 386.7 ps)
    4_cts fast min worst slack -80.4 ps, total negative slack -24869.5 ps

.. list-table::
   :header-rows: 1

   * - figure at the tree
     - top-clock-6
     - top-clock-8
   * - setup WNS, SS
     - -397.8 ps
     - -185.1 ps
   * - setup TNS, SS
     - -242,956 ps
     - -77,085 ps
   * - hold WNS, FF
     - -411.0 ps
     - -80.4 ps
   * - ``clk_axi`` mean, SS
     - 863.2 ps (core 691.7)
     - 694.3 ps (core 654.7)
   * - latest core register, SS
     - 747.9 ps
     - 727.1 ps

The worst setup paths left are the lockup latches into the partitions' ``scan_in`` in ``func`` mode (-185.1 ps), which the partition's Liberty view times as a plain input, clock gate enables (-143.7 ps), counters and the bus hub's south registers (-130 ps).
The hold misses at FF are scan inputs of hub registers (up to -80.4 ps), which the bounded repair did not reach because the two-corner session spends its buffers on misses that one corner does not show.
The latest register (727.1 ps) and the skew (147.9 ps) still miss the 595 ps and 100 ps limits.

top-clock-9
-----------

The tree step of top-clock-8 ran again on top-place-11 with the hook of commit f906c98, which hangs the clones of each group's root buffer with the root and names the hand-built nets apart from their buffers::

    [INFO FLW-0720] clock_lockup: 3 root buffers, 36 sinks
    4_cts slow scan lockup latches                   36 pins  mean  663.6  min  546.9  max  761.0 ps
    4_cts slow max worst slack -143.7 ps, total negative slack -75106.6 ps
    4_cts slow min worst slack -99.9 ps, total negative slack -20283.8 ps
    4_cts fast min worst slack -118.0 ps, total negative slack -25465.6 ps

Every other group is as in top-clock-8.
The -143.7 ps at SS is a clock gate enable, since the functional paths into the partitions' ``scan_in`` pins are cut from commit bf605f0 on.
The flat figures of this tree are in targets-3.

top-clock-10
------------

In top-clock-9 the 36 scan lockup latches formed a clock group of their own.
The tree builder gave the group, spread along the whole spine, a root and two clones, and one clone drove the farther latches over a wire of 313.7 ps at FF, so that each latch closed up to 200 ps after the flop that feeds it::

    580.0 ^ clone_2_clock_lockup_root/Y (BUFx12f_ASAP7_75t_L)
    590.1 ^ scan_entry_latch_1/CLK (DLLx1_ASAP7_75t_L)
   -118.0   slack (VIOLATED)

The latches now join the group of their place, as the flop before each of them does, and the tree step ran again on top-place-11 (commit 58dedda, four threads).
One corner a session:

.. list-table::
   :header-rows: 1

   * - figure at the tree
     - top-clock-9
     - top-clock-10
   * - setup WNS / TNS, SS
     - -143.7 / -75,107 ps
     - -190.5 / -56,931 ps
   * - hold WNS / TNS, SS
     - -99.9 / -20,284 ps
     - -96.8 / -25,135 ps
   * - hold WNS / TNS, FF
     - -118.0 / -25,466 ps
     - -78.0 / -24,898 ps
   * - lockup latches, SS
     - 546.9 to 761.0 ps
     - 668.1 to 762.2 ps
   * - lockup latches, FF
     - 401.7 to 633.2 ps
     - 418.9 to 481.5 ps
   * - top registers, SS
     - not recorded
     - 570.0 to 703.5 ps, mean 639.0
   * - skew over both levels, SS / FF
     - not recorded
     - 133.5 / 98.3 ps
   * - ``clk_axi`` registers, SS
     - not recorded
     - 673.1 to 679.7 ps, mean 677.3

The hold misses left at FF are scan paths between hub registers (``u_bus_hub.north_q[11]`` to ``u_hub.hrd_bus[7]``, -78.0 ps) and the first cycle after ``div_phase``, where the bounded hold repair (1,584 buffers, ``RSZ-0060``) stopped, with 6,055 endpoints under the 10 ps margin in the two-corner session.
The hub group alone spreads over 133.5 ps at SS, which is the source of most of them.
The worst setup path at SS is a clock gate enable.

top-clock-11
------------

The clean build of commit 51e7ec5 built the tree with the hooks of top-clock-10 on its own placement, against the views of part-route-5, on four threads in 15 minutes::

    [INFO FLW-0712] partition clock pins at slow: mean 416.7, 413.5 to 420.0 ps
    [INFO FLW-0713] register target 664.5 ps at SS, 247.8 ps inside the partition
    [INFO RSZ-0032] Inserted 1565 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    [INFO FLW-0715] 3188 hold buffers added

The bounded hold repair stopped at its bound again, with 6,325 endpoints under the 10 ps margin in the two-corner session.
``make jmx_top-clock TOP_CLOCK_STAGE=4_cts``, one corner a session, on the placement wire estimate:

.. list-table::
   :header-rows: 1

   * - figure at the tree
     - top-clock-10
     - top-clock-11
   * - setup WNS / TNS, SS
     - -190.5 / -56,931 ps
     - -216.6 / -70,006 ps
   * - hold WNS / TNS, SS
     - -96.8 / -25,135 ps
     - -102.9 / -11,218 ps
   * - hold WNS / TNS, FF
     - -78.0 / -24,898 ps
     - -58.0 / -7,580 ps
   * - partition clock pins, SS
     - not recorded
     - 397.2 to 403.7 ps, mean 400.4
   * - top registers, SS
     - 570.0 to 703.5 ps, mean 639.0
     - 581.9 to 684.1 ps, mean 629.2
   * - skew over both levels, SS / FF
     - 133.5 / 98.3 ps
     - 124.3 / 82.5 ps
   * - ``clk_axi`` registers, SS
     - 673.1 to 679.7 ps, mean 677.3
     - 675.7 to 682.1 ps, mean 680.6

The hub group spreads from 581.9 to 690.5 ps at SS and the south group sits at 640.5 to 668.1 ps, so the top registers alone miss the 100 ps skew limit at SS before routing, and the latest register misses the 595 ps limit by 89 ps.
At SS, with the placement wire estimate, 11 of 13,333 register clock pins see more than 150 ps of slew, all on one branch of the north group (``clknet_1_0_0_clock_north_regs``, 12 loads, worst ``u_reset.part_stage[6]`` at 189.6 ps); the typical corner, at which sign-off holds clock slew to 60 ps, was not measured here.

top-clock-12 to top-clock-16: the revised clock plan
-----------------------------------------------------

The clock pin moved to the west edge (commit 2784bfd), the divider became a clock gate (commit 16f4e99), and the hooks were rewritten for the revised clock plan (commits 6635e7e and 4fef126).
Each run took the tree step alone, on four threads, from a placement of the top made for it: top-clock-12 on a placement of the earlier netlist, the others on one of the new netlist (commit e69889f) with the views of part-route-6.
The figures are those of the one-corner report (``make jmx_top-clock``) on the placement estimate, clock wires on M5, in ``func``.

top-clock-12 tried the gate balance on the earlier netlist and showed its first fault: registers below a gate were read before the timer had updated its arrivals, so all 11,555 of them had none.
Once read correctly, 123 of 186 gates moved earlier, and the registers below gates came to between -13.6 and +358.8 ps of the target, the latest below gates of the old divider's clock select.

top-clock-13, the first run on the new netlist, met five lines of the plan's budget and missed two::

    4_cts slow budget root                                         78.7 ps, at most   80.0 ps: met
    4_cts slow budget latest partition clock pin                  274.3 ps, at most  280.0 ps: met
    4_cts slow budget partition clock pin spread                    6.4 ps, at most   10.0 ps: met
    4_cts slow budget published latency (mean port register)      472.7 ps, at most  480.0 ps: met
    4_cts slow budget latest core sink                            533.9 ps, at most  540.0 ps: met
    4_cts slow budget core skew                                   135.7 ps, at most  100.0 ps: MISSED
    4_cts slow budget latest clk_axi sink                         579.1 ps, at most  533.9 ps: MISSED

The ``clk_axi`` registers sat at 481 ps in the hook, whose session holds both corners, and at 542 ps in the one-corner report: a generated clock's latency mixes the corners in a session of two.
The hook now removes ``clk_axi`` until it reads the constraints again, and the divider's gate is balanced on ``clk`` like any other.
The hub's own registers, with no gate above them, spread from 436.8 to 533.9 ps over the 128 by 200 um that the tree builder covers from one root, so each leaf buffer is now balanced after the gates in the same way (top-clock-14).
top-clock-15 allowed moves up to 150 um and changed nothing, and top-clock-16, which took the earlier net nearest the wanted arrival up to 150 um away, moved 399 leaves onto far nets that then slowed, and put registers up to 179 ps late; the rule of top-clock-14 was restored.

.. list-table::
   :header-rows: 1

   * - figure, SS unless stated
     - top-clock-11 (first pass)
     - top-clock-13
     - top-clock-14
   * - root at the hub
     - about 150 to 200 ps
     - 78.7 ps
     - 78.7 ps
   * - partition clock pins
     - 397.2 to 403.7 ps
     - 267.8 to 274.3 ps
     - 267.8 to 274.3 ps
   * - published latency (pins plus the views' tree path)
     - 629.2 ps (top registers' mean)
     - 472.7 ps
     - 472.7 ps
   * - top registers
     - 581.9 to 684.1 ps
     - 436.8 to 533.9 ps
     - 449.9 to 531.4 ps
   * - registers below clock gates
     - not recorded
     - 440.6 to 483.6 ps
     - 449.9 to 504.1 ps
   * - ``clk_axi`` registers
     - 675.7 to 682.1 ps
     - 534.5 to 579.1 ps
     - 458.4 to 462.4 ps
   * - skew over both levels, SS / FF
     - 124.3 / 82.5 ps
     - 135.7 / 118.4 ps
     - 133.2 / 116.7 ps
   * - setup WNS, SS
     - -216.6 ps
     - -119.6 ps
     - -119.6 ps
   * - hold WNS, SS / FF
     - -102.9 / -58.0 ps
     - -135.6 / -94.1 ps
     - -33.5 / -65.8 ps

The skew still misses at SS.
Its low end is the partition's SRAM clock pins (the views' earliest tree path of 130 ps), which the plan puts 40 ps ahead of the port registers, and its high end is a few registers and lockup latches at the spine's east edge, 510 to 531 ps, whose leaves hang on long wires from the hub's tree: ``u_write_path.u_request_north.wr_valid[1]`` at 531.4 ps, ``u_hub.hrd_bus[5]`` at 514.5 ps and the lockup latches of chains 3 and 6 at 511 to 515 ps.
With the partition's own spread of 79 ps from its SRAMs to its latest register, the top's registers must lie within about 44 ps after the partitions' port registers for a skew of 100 ps.
The worst setup path after the tree is a clock gate's enable, ``_64037_/ENA`` at -116 to -120 ps: the gate was hung 200 ps ahead of its registers, and its enable comes from a partition's ``line_bus`` output through five levels of logic.
Moving a gate earlier takes that time from its enable, so deep gates need their branch made shallower (stronger gates, from top-clock-16 on) or the gate copied toward its registers.

top-grt-16
----------

The global route of top-clock-15, on the earlier grid, with the new hook that repairs design rules on the global route's parasitics (commit 6635e7e), ended without overflow (usage at most 45.4%, M3) in 7 minutes of routing, and the repair then took 13 minutes::

    [INFO RSZ-0034] Found 634 slew violations.
    [INFO RSZ-0039] Resized 201 instances.
    [INFO RSZ-0038] Inserted 705 buffers in 519 nets.

After it the worst slew on the global route's parasitics is 358.9 ps at ``_50276_/A``, against 320 ps; how many pins remain over was not counted.
Setup in that session of two corners reads -265.1 ps and hold -181.0 ps.
No detailed route was started, because setup and skew are still far from met.

top-place-13 and top-clock-17: the whole revised top
----------------------------------------------------

The top of commit 11de589 (the new grid of top-ir-3, the west clock pin, the divider's clock gate) with the hooks of commit 4fef126 was placed again from its synthesized netlist, against the views of part-route-7, on five threads, and its tree built on four.
Every floorplan and scan rule of the top's check passes on the placed database, with the clock pin in its channel, 3,917 reserved M6 tracks blocked, 45 bump pins a rail and chains of 3,248 to 3,249 and 28 to 30 plus 8 x 747 to 748 flops.
Placement ends at -29.7 ps of setup on ideal clocks (TNS -1,652 ps), against -32.9 ps in top-place-12.
In the tree hook the gates and leaves come to within -9.9 and +43.0 ps of the target after 78 gates and 149 leaves moved earlier and 63 were delayed, and the bounded hold repair adds 1,612 buffers and stops at its bound.

The one-corner report, kept whole for both corners in ``runs/top_clock_17_arrivals.txt``, ends at SS with::

    4_cts slow budget root                                         78.7 ps, at most   80.0 ps: met
    4_cts slow budget latest partition clock pin                  274.5 ps, at most  280.0 ps: met
    4_cts slow budget partition clock pin spread                    6.5 ps, at most   10.0 ps: met
    4_cts slow budget published latency (mean port register)      471.7 ps, at most  480.0 ps: met
    4_cts slow budget latest core sink                            501.8 ps, at most  540.0 ps: met
    4_cts slow budget core skew                                   118.7 ps, at most  100.0 ps: MISSED
    4_cts slow budget latest clk_axi sink                         468.9 ps, at most  501.8 ps: met
    4_cts slow budget clk_axi sinks below the earliest core sink  -80.7 ps, at most    0.0 ps: met

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - partition clock pins
     - 268.0 to 274.5 ps
     - 205.2 to 211.8 ps
   * - published latency (pins plus the views' tree path)
     - 471.7 ps
     - 353.9 ps
   * - top registers, ``clk``
     - 440.4 to 501.8 ps
     - 308.7 to 352.5 ps
   * - ``clk_axi`` registers
     - 463.9 to 468.9 ps
     - 322.2 to 329.0 ps
   * - context store clock pins
     - 419.0 to 421.6 ps
     - 261.2 to 263.8 ps
   * - scan lockup latches
     - 493.1 to 549.9 ps
     - 336.4 to 376.4 ps
   * - skew over both levels, ``clk``
     - 118.7 ps
     - 96.2 ps
   * - setup WNS / TNS
     - -112.9 / -98,512 ps
     - +105.0 ps
   * - hold WNS / TNS
     - -29.9 / -3,166 ps
     - -42.0 / -17,431 ps

Skew at SS runs from the partitions' SRAM clock pins (383.2 ps, the views' earliest tree path of 115 ps, now 50 ps ahead of the port registers) to a hub register at 501.8 ps; at FF it meets the limit.
The lockup latches are not in the skew figure of this report, and they come up to 78 ps after the registers.
The worst setup paths now run from the bus hub's registers to the taps of pair 0, ``u_bus_hub.north_q[673]`` to ``u_part_r0/tap_data[673]`` at -112.9 ps: 706 ps from clock to pin through LVT ``BUFx3`` and ``BUFx5`` repeaters, the last of which drives 42.8 fF to the pin with 187 ps of slew and 118 ps of wire.
The bounded setup repair after the tree does not reach them.

top-grt-17
----------

The global route of top-clock-17, with the new grid, ended without overflow, the densest layer M3 at 48.1% (45.4% in top-grt-16 on the earlier grid)::

    Total         17193459       5536480           32.20%             0 /  0 /  0

The design-rule repair on its parasitics then took 28 minutes::

    [INFO RSZ-0034] Found 1139 slew violations.
    [INFO RSZ-0039] Resized 429 instances.
    [INFO RSZ-0038] Inserted 1286 buffers in 988 nets.

After the changed nets were routed again, 151 pins still stood over their limits, the worst 776.7 ps of slew at the scan enables of the write delay line (``u_write_path.stage_data[2][155]/SE``), the very pins that top-signoff-2 found at 0.88 ns.
Their net is driven by ``place69900``, a ``BUFx3_ASAP7_75t_L`` with 186 ps at its input and 31 loads, 24 to 32 fF of pins and 31.7 fF of wire, which the repair did not upsize; why it left this net was not found.
Setup reads -352.4 ps and hold -154.7 ps in the flow's session of two corners.

top-clock-18
------------

A probe on top-clock-17's database, outside the flow, repaired setup with 3,000 iterations over every failing endpoint and took the total from -100.6 to -25.6 ns in 9 minutes, with the taps of pair 0 at -80 to -108 ps.
The tree step was then run again with 3,000 iterations over the flow's worst tenth of the endpoints (``TNS_END_PERCENT``); in the one-corner report setup read -119.0 ps and -92.3 ns, against -112.9 ps and -98.5 ns at 200 iterations, and the latest register came 12 ps later (513.8 ps, skew 130.7 ps), so the change was not kept.

In top-grt-18 the same repair ran once more on the result of top-grt-17, in a session of its own, and found 224 pins over the repair's 20% margin, resized 36 cells, inserted 90 buffers in 223 nets, and after the changed nets were routed again no pin stood over its limit on the global route's parasitics (151 before).
The hook now repeats the repair, up to three rounds, until no pin misses its slew or capacitance limit.
Its first run in the flow stopped with a segmentation fault in ``sta::max_fanout_violation_count``, so the rounds count slew and capacitance misses only, which a separate session counted correctly (151 slew and 0 capacitance misses on top-grt-17); the repeated repair has not yet run in the flow.

top-place-14, top-clock-19 and top-grt-19
-----------------------------------------

The top was built again from a clean synthesis against the views of part-route-8 (equal to those of part-route-7).
Placement ends at -30.7 ps on ideal clocks (TNS -1,836 ps, top-place-13: -29.7 ps).
The tree hook now clocks the top registers ``TOP_REGISTER_LEAD`` (20 ps) ahead of the partitions' latest clock tree path, because the partitions' own sinks span 85 ps at SS, from the SRAM clock pins to the port registers, and a top register more than about 15 ps after the port registers breaks the 100 ps skew over both levels::

    [INFO FLW-0713] register target 446.8 ps at SS, 200.6 ps inside the partition, 20.0 ps lead
    [INFO FLW-0721] 1030 leaves, registers -10.4 to 67.2 ps from the target, latest below clkbuf_leaf_50__34085_
    [INFO FLW-0714] top registers at slow after placement: 13145 pins, mean 450.1, 436.4 to 515.0 ps

The latest registers are the bus hub's, below one leaf of its gate (``clkbuf_leaf_50__34085_``, input at 482.7 ps) for which no earlier net of its own branch lies within 60 um.
The hook now also looks for such a net among the other nets below the same gate or group root; that change has not run yet.
The scan lockup latches read 40 ps later at their falling edge than the flops on the same leaves at the rising edge; the flat clock script measures the rising edge at every sink, so they do not widen its skew.

The worst setup path after the tree is ``u_bus_hub.north_q[453]`` to ``u_part_l0/tap_data[453]`` at -102.4 ps: 99 ps in the ``SDFHx1`` flop, 90 ps in an RVT ``NAND2x2``, and six LVT repeaters down to a ``BUFx3`` that drives both pins of the pair across the spine (38.2 fF, 173 ps slew).
The partition's four hold buffers behind each tap pin are the cause taken up in part-route-9.

A probe (top-grt-19) routed top-place-14 globally without the tree: no overflow (36.8%), and setup on global-route parasitics reads -255.5 ps against -25.7 ps on the placement estimate.
The last nets of the pair 0 taps are 175 to 196 um long, about 129 um on M4 across the spine and 40 to 80 um on M3, and the worst reaches the pin with 725.6 ps of slew behind a ``BUFx3``.
The hook after global routing therefore now starts with a setup repair on global-route parasitics, bounded at 1,000 iterations (``TOP_GRT_REPAIR_ITERATIONS``), before the design-rule rounds; it has not run yet.

top-clock-20: the tree against the views of part-route-9
--------------------------------------------------------

The tree step of top-place-14 was run again with the hooks of commit 9536e0f (register lead of 20 ps, late leaves hung on other nets of their own gate's tree) against the views of part-route-9, whose tap, request and write-data inputs take a 50 ps hold from the top.
The placement was repaired against the earlier views and was not run again.
The one-corner report is kept in ``runs/top_clock_20_arrivals.txt``::

    [INFO FLW-0721] 1030 leaves, registers -10.8 to 46.5 ps from the target, latest below clkbuf_leaf_52__34085_
    [INFO FLW-0723] 50 gates and 332 leaf buffers hung earlier, 62 and 25 delayed, 8 idle delay buffers removed
    4_cts slow skew over both levels, clk: 117.1 ps (latest 499.9 ps), clk_axi: 6.4 ps (latest 452.9 ps)
    4_cts slow max worst slack -78.1 ps, total negative slack -1905.1 ps

.. list-table::
   :header-rows: 1

   * - figure at SS
     - top-clock-17
     - top-clock-19
     - top-clock-20
   * - top registers, ``clk``
     - 440.4 to 501.8 ps
     - 436.4 to 515.0 ps
     - 436.6 to 499.9 ps
   * - skew over both levels (SS / FF)
     - 118.7 / 96.2 ps
     - not measured
     - 117.1 / 104.0 ps
   * - setup WNS / TNS
     - -112.9 ps / -98,512 ps
     - -102.4 ps / not measured
     - -78.1 ps / -1,905 ps
   * - worst tap of pair 0
     - -112.9 ps
     - -102.4 ps
     - -28.1 ps
   * - hold WNS at SS / FF
     - -29.9 / -42.0 ps
     - not measured
     - -17.4 / -48.3 ps
   * - hold buffers after the tree (bound)
     - 1,612
     - 1,614
     - 1,613

The partition's input holds took the taps of pair 0 from -102.4 to -28.1 ps and the total from -98.5 to -1.9 ns.
The worst setup paths are now ``rst_n`` into the divider's phase register (-78.1 ps) and into the AXI slave's response registers (-62.7 ps on ``clk_axi``), each behind three hold buffers that the bounded hold repair of the two-corner session put on the ``rst_n`` input.
Skew still misses at both corners: the latest top registers are hub registers below the bus hub's gate (499.9 ps), against a window that ends near 483 ps at SS above the partitions' SRAM clock pins.

top-grt-20, stopped
-------------------

The global route of top-clock-20 (eight threads) did not end within the session.
Its first 30 extra iterations did not remove the overflow, after which the router began taking the clock nets' non-default rules off and iterating again::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 30/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__34231_

It was stopped after 45 minutes, in the sixth iteration of that second round, so its overflow figures, and the setup repair on global-route parasitics that follows it in the hook, were not reached.
The global route of top-place-14 without the tree (top-grt-19) and that of top-clock-17 (top-grt-17) ended without overflow, so the overflow comes with the tree of top-clock-20 or with the partition views of part-route-9, whose LEF is smaller (1.07 MB against 1.26 MB); which of the two was not found.

Cause of the overflow of top-grt-20
-----------------------------------

The congestion reports that top-grt-20 wrote every five extra iterations place the overflow in two spots.
One is a band at y = 40.5 to 41.6 um across the spine (x = 146 to 184 um), where every vertical track of a gcell was taken by one or two nets too many (capacity 26 to 27, usage 27 to 29).
That band lies under the M8 VSS strap at y = 39.8 to 41.4 um with the M6 VSS and VDD straps below it, and every net from the south ports and the write delay line to the hub crosses it.
The other is at the bottom and top corners of the east context store (``u_hub.g_slot[1].u_slot.u_store.u_regfile``) at x = 172.1 to 172.7 um, where the macro's edge, its M5 grid strap, an M8 strap and a reserved M6 band leave gcells with no horizontal track at all::

    violation type: Horizontal congestion
    	comment: capacity:0 usage:9 overflow:9
    	bbox = (172.1400, 363.6600) - (172.7100, 364.2300) on Layer -

The tree builder gives the root nets of every gate's tree its non-default rule (double spacing), 372 nets for the 186 gates besides the trunk and branch nets of the hooks, and many of them lie in the south end.
A probe (top-grt-21) took the rule off the nets of the gated trees in a scratch session on the database of top-clock-20 and routed it with the flow's settings: no overflow after 14 extra iterations, 12 minutes 31 seconds of routing (M3 at 52.2%).
The hook before global routing now does the same, found by query from each clock gate's output (375 nets, three more than the probe's name match, from the divider's gate), and the trunk and the partition branches keep the rule (commit bd228dd).

top-grt-22: global route of top-clock-20 with the repair
-------------------------------------------------------

The flow's global-route step then ran on the same database (commit bd228dd, eight threads, 54 minutes): no overflow after 14 extra iterations (13 minutes of routing), setup repair on global-route parasitics for 6 minutes, and three rounds of design-rule repair (27.5 minutes for the first)::

    [INFO FLW-0643] clock rule taken off 375 nets of gated trees
    worst slack max -234.64
    [INFO FLW-0741] design-rule repair round 1: 1086 pins over their limits on global-route parasitics
    [INFO FLW-0741] design-rule repair round 2: 69 pins over their limits on global-route parasitics
    [INFO FLW-0741] design-rule repair round 3: 2 pins over their limits on global-route parasitics
    worst slack max -195.75
    worst slack min -172.05

Those figures are in the flow's constraints, which leave ``scan_en`` free, and the setup repair stayed on the scan path into ``u_part_r0/scan_in[1]`` (-193.0 ps), which ``func`` cuts; TNS went only from -68.8 to -58.3 ns.
The one pin left over its limit is the input of ``clkbuf_leaf_50__34085_`` (345.9 ps against 320 ps with the 20% margin).

In ``func`` at SS on the routed estimate of the probe's database, before the repair, setup reads -259.0 ps, with TNS -59.7 ns.
881 of the failing endpoints are the taps of pair 0, 87 the bus hub's inputs from pair 0's ``line_bus`` and ``line_valid``, and 45 the taps of pair 3.
One tap path of pair 0 (``u_bus_hub.south_q[789]`` to ``u_part_l0/tap_data[789]``) reads +44.4 ps on the placement estimate and -235.5 ps on global-route parasitics, in the same session:

.. list-table::
   :header-rows: 1

   * - part of the path
     - placement estimate
     - global route
   * - clock at the hub register
     - 484.6 ps
     - 549.9 ps
   * - clock at ``u_part_l0/clk``
     - 249.3 ps
     - 268.6 ps
   * - repeater ``place61798`` driving the branch to pair 2 and on south (load)
     - 49.0 ps (28.1 fF)
     - 77.5 ps (52.7 fF)
   * - next repeater ``place61797`` (input slew)
     - 95.0 ps
     - 268.9 ps (606.5 ps)
   * - slack
     - +44.4 ps
     - -235.5 ps

The nets of that path and of the hub's clock tree carry nearly twice the wire on the global route that their placement estimate gives.
A count over the 18,249 nets whose pins span more than 40 um, in a second route of top-grt-21's session, showed why: 626 two-pin signal nets were routed over 1.5 times their bounding box, 607 of them with their pins in the hub's rows (y = 300 to 500 um), where the router went round the busiest gcells.
The platform takes a quarter of the tracks of every layer away from the global router; M4 to M7 carry no standard-cell pins and need less.
A second probe (top-grt-23) routed the same database with a tenth taken from M4 to M7 and the quarter kept on M2 and M3:

.. list-table::
   :header-rows: 1

   * - global route of top-clock-20, before repair
     - 0.25 on every layer (top-grt-22)
     - 0.10 on M4 to M7 (top-grt-23)
   * - overflow
     - 0, after 14 extra iterations
     - 0
   * - routing time
     - 13 minutes 8 seconds
     - 7 minutes 57 seconds
   * - usage of M3 / all layers
     - 52.1% / 37.2%
     - 49.2% / 32.6%
   * - two-pin nets over 1.5 times their box
     - 626
     - 128
   * - setup WNS / TNS, flow constraints
     - -234.6 ps / -68.8 ns
     - -191.5 ps / -15.1 ns
   * - hold WNS, flow constraints
     - not reported before repair
     - -145.0 ps

The hook before global routing now sets the tenth on M4 to M7 (commit 16c1890, ``TOP_UPPER_LAYER_ADJUSTMENT``).
The detailed route of top-grt-22 had already started when the probe ended, and was left to run as the measured baseline of the revised clock plan and grid (top-route-16); the global route with the new setting runs as top-grt-24.

top-grt-24: global route with the upper layers' smaller reserve
----------------------------------------------------------------

The flow's global-route step ran again on the database of top-clock-20 with the hook of commit 16c1890 (four threads, 26 minutes): no overflow, 7 minutes 22 seconds of routing, and the design-rule repair done in one round::

    [INFO FLW-0643] clock rule taken off 375 nets of gated trees
    worst slack max -191.53
    [INFO FLW-0741] design-rule repair round 1: 561 pins over their limits on global-route parasitics
    [INFO FLW-0741] design-rule repair round 2: 0 pins over their limits on global-route parasitics

The setup repair took the failing endpoints of the flow's constraints from 458 to 29, the worst still the scan path into ``u_part_r0/scan_in[1]``, which the flow's constraints now give four cycles (commit 7c44a54, not yet in this run's constraints).
In ``func`` at SS on the global route's parasitics the database reads -22.0 ps of setup with a TNS of -77.6 ps over 12 endpoints, all on the spine crossings of pair 0 and pair 3.

.. list-table::
   :header-rows: 1

   * - after the global-route step, on global-route parasitics
     - top-grt-22
     - top-grt-24
   * - overflow
     - 0
     - 0
   * - step time (threads)
     - 54 minutes (8)
     - 26 minutes (4)
   * - pins over slew or capacitance limits
     - 2
     - 0
   * - setup WNS / TNS, flow constraints
     - -195.8 ps / -58.3 ns after the setup repair
     - -191.5 ps on the scan path, 29 endpoints failing
   * - setup WNS / TNS, ``func`` at SS
     - -259.0 ps / -59.7 ns before the repair
     - -22.0 ps / -77.6 ps
   * - hold WNS, flow constraints, both corners
     - -172.1 ps
     - -145.0 ps

The detailed route of top-grt-22 (top-route-16) was stopped in its first optimization pass, after 65 minutes, in favour of the detailed route of top-grt-24 (top-route-17).

The clock report now reads a globally routed stage on its global-route parasitics (``TOP_CLOCK_STAGE=5_1_grt``), and on top-grt-24 it gives (``runs/top_grt_24_arrivals.txt``)::

    5_1_grt slow partition clock pins                   8 pins  mean  271.9  min  259.9  max  294.8 ps
    5_1_grt slow top registers, clk                 13035 pins  mean  469.0  min  444.7  max  537.5 ps
    5_1_grt slow skew over both levels, clk: 162.0 ps (latest 537.5 ps), clk_axi: 6.5 ps (latest 465.2 ps)
    5_1_grt slow min worst slack -38.6 ps, total negative slack -5882.0 ps
    5_1_grt fast skew over both levels, clk: 141.8 ps (latest 401.6 ps), clk_axi: 4.8 ps (latest 325.3 ps)
    5_1_grt fast min worst slack -75.5 ps, total negative slack -22915.9 ps

.. list-table::
   :header-rows: 1

   * - figure at SS
     - top-clock-20, placement estimate
     - top-grt-24, global-route parasitics
   * - partition clock pins
     - 267.3 to 273.7 ps
     - 259.9 to 294.8 ps
   * - top registers, ``clk``
     - 436.6 to 499.9 ps
     - 444.7 to 537.5 ps
   * - skew over both levels (SS / FF)
     - 117.1 / 104.0 ps
     - 162.0 / 141.8 ps
   * - hold WNS (SS / FF)
     - -17.4 / -48.3 ps
     - -38.6 / -75.5 ps

The hooks balance the tree on clock wires estimated on M5, and the routed clock nets come out longer: the partition branches spread from 6.4 to 34.9 ps and the latest gated hub registers move 37.6 ps later, so the skew that the estimate put at 117.1 ps reads 162.0 ps.
The tree must therefore be balanced on routed clock wires, either by routing the clock nets globally inside the tree step and balancing on their parasitics, or by a clock repair after global routing; neither is written yet.

top-route-17: detailed route of top-grt-24
------------------------------------------

The flow's detailed route of top-grt-24 (eight threads, 3 hours 2 minutes, at most 29.4 GB) came down from 40,574 faults after the first pass to 162 by its fourteenth optimization pass and ended after 64 passes with 160::

    [INFO DRT-0199]   Number of violations = 162.
    violation type: Metal Spacing
    	srcs: obstruction:  net:line_data\[446\]
    	bbox = (90.7720, 107.8880) - (91.1790, 107.9040) on Layer M6

Every one is an M6 spacing fault between a top wire into a partition pin on M6 and one of the top's reserved M6 bands, at the spine edges of the west (x = 90.77 um) and east (x = 218.87 to 218.93 um) partitions.
The pins sit on the first track above a band (``line_data[446]`` of ``u_part_l0`` at y = 107.904 to 107.936 um), and the band reached half a pitch beyond its last track, to 107.888 um, so a wire into the pin stood 16 nm from it against the 32 nm that M6 needs.
Inside the partition the same pins are reached without a wire along the band, and its route is clean.
The bands now cover their tracks' wires only (commit 76bf519): on the floorplan of top-place-14 they end at 107.872 um, 32 nm from that pin, and the floorplan check's M6 rule, which tests track centres, is unchanged.
The fix takes effect from the top's floorplan, so it is not in top-route-17.

The hand-off views' GDS and SPEF steps ran on top-route-17 for the first time on a routed top (``make jmx_top-views-gds jmx_top-views-spef``), and the check of the merged GDS passed::

    jmx_top: 8 instances of jmx_part, 4 mirrored
    jmx_part: 297296 cell instances, 212240 shapes of its own
    PASS

The Liberty, LEF, netlist and constraint views of the top were not written from it.
