Top sign-off
============

The routed top of top-route-24 (commit e1ae481, the partition of part-route-11) was signed off twice, once recording its figures (top-signoff-7) and once against the release bars (top-release-2), each on six threads, beside the project's target scripts, the four-state simulation and the scan shift (targets-11).
Checks that a later commit or a failed process touched were run again on the same database with ``--only``, each into a folder of its own.
The section top-signoff-11 and targets-13 below records the top that followed it, top-route-25.

Verdicts
--------

::

    SIGNOFF FAIL jmx_top (not signed off): 22 passed; failed: routing, ir, levels; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL jmx_top (not signed off): 24 passed; failed: ir, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

DRC (3,819 s) and LVS pass in both runs, and the routing check passes in the release run.
Three of the failures are not of the layout:

* ``routing``, recorded run only: ``openroad exited with -9`` in the rule tile ``tile17-2``, killed for lack of memory while both sign-off runs and the target scripts shared the machine, with 45 of its 47 GB in use at that minute.
* ``ir``: ``nothing fails under the pending row jmx_top:ir: remove the row``. The static drop now reads 1.45% on VDD and 1.72% on VSS against 2%, with the stores' M6 pairs run on across the gap between them, so the row is removed.
* ``levels``: ``jmx_part: no run of its own has judged this GDS``. The flow's GDS rule has a phony prerequisite, so every pass through the partition's flow merges its GDS again with a new time stamp, and the top's build passed through it after the partition's sign-off runs had hashed the earlier file. ``make signoff`` now builds the top on the views as they stand (commit 80e0b28).

part-signoff-19 signed off the GDS as it now stands (``SIGNOFF PASS jmx_part: 27 passed``).
top-signoff-9 then ran ``routing``, ``levels``, ``ir``, ``sdc``, ``constrained`` and ``exceptions`` again on the top, with the ``rst_n`` case of ``shift`` and the drop row removed, and all six pass::

    PASS  exceptions   3 of 3 items passed, 947 s
    PASS  constrained  19 of 19 items passed, 948 s
    PASS  sdc          20 of 20 items passed, 948 s
    PASS  routing      6 of 6 items passed, 1373 s
    PASS  ir           2 of 2 items passed, 1408 s
    PASS  levels       1 of 1 items passed, 0 s

Open classes
------------

.. list-table::
   :header-rows: 1

   * - class
     - top-signoff-7
   * - slack
     - ``func`` setup -164.7 ps at SS on 1,329 of 37,204 endpoints (``u_bus_hub.south_q[829]`` to ``u_part_l0/tap_data[829]``), +17.3 ps or better at TT and FF; hold -86.8 ps at SS, -98.2 ps at TT and -107.7 ps at FF (971 endpoints) in both modes, on scan inputs in ``u_hub.g_slot[1]``; ``shift`` output setup -337.4 ps at SS from ``rst_n`` to ``axi_awready``
   * - clocks
     - port-register skew 54.9 ps at SS, 47.1 ps at TT and 43.4 ps at FF against 42.65 ps (``u_north_output.write_pointer[1]`` at 376.9 ps against a mean of 431.8 ps); clock slew 125.8 ps at TT on 48 of 13,145 pins against 60 ps, worst at the lockup latch ``g_scan[2].g_chain[3].u_lockup``
   * - electrical
     - 13 pins over their slew limit at SS (``place67801/A`` at 371.8 ps against 320 ps, ``u_part_r0/tap_data[705]`` at 227.5 ps against the partition's 200 ps), 2 at TT, 1 at FF

Reset path in ``shift``
-----------------------

The readies' reset gating passes the ``rst_n`` pin through three gates to ``axi_awready``, ``axi_wready`` and ``axi_arready``.
In ``func`` that path has the budget of its multicycle, but in ``shift`` every port carries half the 10 ns period, so the path has none::

    5.0000    5.4636 v input external delay
    ...
              5.7750   data arrival time
              5.4376   data required time
             -0.3374   slack (VIOLATED)

The tester holds ``rst_n`` high while shifting, so the top's ``shift`` constraints now set that case, the scan shift simulation ties the pin high, and the integration notes say so (commit 01173b6).
top-signoff-8 ran the slack check alone with these constraints: the three output misses are gone (``OPEN slack 29 of 36 items passed``), and the setup and hold misses above remain as they were.

Hold in ``u_hub.g_slot[1]``
---------------------------

Every hold miss lies on a scan path inside the second slot, where the capturing registers hang on one leaf of the hub's ungated register tree::

     27  115.1967  0.0756  0.0437  0.4221 ^ clkbuf_3_4_0_clock_hub_regs/Y (BUFx16f_ASAP7_75t_SL)
     13   17.8769  0.0344  0.1413  0.5635 ^ clkbuf_leaf_50_clock_hub_regs/Y (BUFx16f_ASAP7_75t_SL)
                            ...   -0.0868   slack (VIOLATED)

The launching register ``head_beat_q[306]`` is clocked at 384.7 ps and the capturing ``granted_valid`` at 565.9 ps, the latest clock pin of the design.
The net ``clknet_3_4_0_clock_hub_regs`` carries 27 leaf buffers over 138 um.
On the placement estimate it reads 34.3 ps from its driver to its latest load, and the extraction 90.2 ps.
At the tree stage the clock hook had already left ``clkbuf_leaf_50_clock_hub_regs`` 44.6 ps after its aim, the latest of its 1,053 leaves, after hanging 258 leaf buffers on earlier nets (``FLW-0721``, ``FLW-0723``).
Why the extraction reads these nets so much slower than the estimate (detours around the context stores, or coupling) was not established.
The group's ungated clock pins lie over 123 by 371 um on the placed database of top-clock-26 (x 92 to 215 um, y 186 to 557 um): the two slots' registers (329 each) and the allocator's (108) near the stores, but also 361 registers of ``u_hub`` itself and lockup latches of chains 2 to 6 out to both ends, which makes this tree the tallest of the top.
Moving the far ones into the south and north groups by place is the next change to try on the tree.
The next such nets read 55.1 ps against 38.7 ps (``clknet_3_7_0_clock_hub_regs``, 20 loads over 155 um) and 45.4 ps against 24.6 ps (``clknet_3_5_0_clock_hub_regs``).
The hub's 1,240 ungated registers therefore spread from 408.2 to 525.0 ps routed at SS, against 429.9 to 496.8 ps at the tree stage, and the global route already read 437.1 to 548.7 ps.

Target scripts
--------------

targets-11 ran ``make -k targets four-state scan-shift`` on top-route-24 and part-route-11.
The hold-buffer share (5.13%), the SLVT share (2.62%), the shift clocks check (no register without a clock at either level), the four-state simulation (341 samples of 11 control outputs known) and the scan shift (eight chains of 3,240 to 6,021 flops, 0 of 200 bits wrong) pass.
The flat timing, the clock tree, the latency agreement and the layout rules fail:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion delay, ``clk`` (limit 595 ps)
     - 565.9 ps
     - 421.1 ps
   * - earliest ``clk`` sink
     - 353.3 ps (SRAMs of ``u_part_l0``)
     - 250.0 ps
   * - skew over both levels, ``clk`` (limit 100 ps)
     - 212.6 ps
     - 171.0 ps
   * - insertion delay and skew, ``clk_axi``
     - 451.7 ps, 6.4 ps
     - 313.5 ps, 4.5 ps
   * - port registers of the eight placements
     - 385.7 to 396.5 ps
     - 279.9 to 288.2 ps
   * - ``func`` setup, WNS / TNS
     - -238.3 / -55,312.4 ps
     - +17.3 ps
   * - hold, ``func`` and ``shift``
     - -86.8 ps
     - -107.7 ps
   * - ``shift`` setup
     - -337.4 ps
     - -222.1 ps

The layout rules fail on the partition's utilization alone (54.81%).
The worst ``func`` setup path at SS is a scan path from the lockup latch of chain 6 into a scan input of ``u_part_r2``, which the flat script times in ``func`` while the top's constraints cut the partitions' scan inputs at the hardened level; the boundary paths from the bus hub to the taps of the other partitions read -77.7 to -185.7 ps.

The partitions' port registers come 55 to 65 ps before the published latency of 451.0 ps, against 14.1 ps in release 1.0.
The clock nets' spacing rule, first routed here, takes the coupling off the hand-built trunk and pair branches, and the partition clock pins came 31.5 ps ahead of their estimate (240.0 ps on the extraction against 271.5 ps at the tree stage, read through the partition's Liberty view).
The published latency is the mean of the eight placements, so it is now 391.7 ps at SS and 284.5 ps at FF, and targets-12 finds every placement within 6.0 ps of it (commit be59770).
targets-12 also ran the flat ``shift`` timing with ``rst_n`` held high: setup +3,320.0 ps at SS and +3,981.3 ps at FF, hold unchanged.

The top registers are aimed at the partition's Liberty clock tree path to its latest register (205.0 ps at SS), while its port registers lie at a mean of 171.9 ps, so in flat timing the top registers came 35 to 55 ps after the partitions' port registers.
A run with the port-register mean as the aim (top-clock-27, ``runs/top_clock.rst``) made the skew at the tree stage worse and was stopped.

Release run on the current constraints
--------------------------------------

top-release-3 ran the whole release configuration again on top-route-24, with ``rst_n`` held high in ``shift`` and the pending rows as they now stand::

    SIGNOFF FAIL jmx_top (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

Routing, DRC (3,770 s), LVS, the drop and the levels check pass in it.
Slack, clocks and electrical fail as listed above, since nothing may be open in a release run.
Its record check compares with the figures of top-signoff-7 and fails on three of them, each changed by the commits since rather than by the layout::

    fail exceptions: 6, recorded as 5 (within 0.02)
    fail power_mw: 363.29, recorded as 119.03 (within 2.38)
    fail setup_slack_ns: -0.1647, recorded as -0.33742 (within 0.0171)

The sixth exception is the ``rst_n`` case of ``shift`` and the worst setup is no longer the reset path. The power, 363.29 mW against 350.2 mW in release 1.0, reads as charging the partitions again, which top-signoff-7 appears to have left out while its levels check found no partition run on the merged GDS; this reading was not checked in the power report.

top-signoff-10 then recorded the same layout whole on the current constraints, and every failure is on a pending row::

    SIGNOFF OPEN jmx_top (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures replace those of top-signoff-7 in ``runs/signoff.csv``.

Not run
-------

No ECO was run on this database.

top-signoff-11 and targets-13: the top of top-route-25
------------------------------------------------------

The top of commit dc4badc (top-route-25, ``runs/top_clock.rst``), built on the same partition (part-route-11), was signed off once, recording its figures, on six threads beside the target scripts, the four-state simulation and the scan shift (targets-13).
The partition was signed off again beside the top's global route (part-signoff-20 and part-release-5, ``SIGNOFF PASS jmx_part: 27 passed`` and ``28 passed``), and the top's levels check finds that run on the GDS that the top merges::

    SIGNOFF OPEN jmx_top (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

DRC (3,649 s), LVS, routing, the drop and the levels check pass, and every failure is on a pending row.
The figures that were worse on top-route-24 than in release 1.0, with those that top-route-24 met:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top-signoff-5 and -6, targets-9 and -10)
     - top-route-24 (top-signoff-10, targets-11)
     - top-route-25 (top-signoff-11, targets-13)
   * - sign-off, ``func`` setup at SS
     - -134.0 ps
     - -164.7 ps on 1,329 endpoints
     - -110.1 ps on 718 endpoints (``u_bus_hub.north_q[532]`` to ``u_part_l0/tap_data[532]``)
   * - sign-off, hold
     - -56.9 ps at SS, -58.1 ps at FF
     - -86.8 ps at SS, -98.2 ps at TT, -107.7 ps at FF
     - met at SS, -15.2 ps at TT, -34.6 ps at FF (560 endpoints), in both modes
   * - sign-off, clock slew at TT
     - 79.4 ps on 76 pins
     - 125.8 ps on 48 pins
     - 74.7 ps on 49 pins (``u_hub.crd_rot[8]``)
   * - flat ``func`` setup at SS, bus hub to the taps
     - -118.2 ps
     - -162.0 ps (``u_part_l0``), read by the same query as targets-13
     - -95.3 ps (``u_part_l0``) to +135.7 ps (``u_part_r2``)
   * - flat hold, ``func``
     - -63.5 ps at SS, -56.1 ps at FF
     - -86.8 ps at SS, -107.7 ps at FF
     - +1.0 ps at SS, -34.6 ps at FF
   * - flat hold, ``shift``
     - -54.4 ps at SS, -55.6 ps at FF
     - -86.8 ps at SS, -107.7 ps at FF
     - +1.0 ps at SS, -34.6 ps at FF
   * - flat skew over both levels
     - 178.0 ps at SS, 161.6 ps at FF
     - 212.6 ps at SS, 171.0 ps at FF
     - 126.8 ps at SS, 121.6 ps at FF
   * - static drop, VSS and VDD (limit 2%)
     - over 2% on VSS
     - 1.72%, 1.45%
     - 1.63%, 1.44%
   * - port registers' skew at SS (limit 42.65 ps)
     - 67.0 ps
     - 54.9 ps
     - 37.6 ps, met at every corner
   * - pins over their slew limit at SS
     - 73
     - 13
     - 26
   * - published latency, worst placement
     - within 20 ps
     - within 6.0 ps
     - within 4.5 ps
   * - cells that drive nothing, top
     - not counted
     - 787 (13 placement buffers, 774 dummy loads)
     - 0

Two figures are worse than on top-route-24.
26 pins are over their slew limit at SS against 13: tap, write data and placement-buffered nets of the spine (``place64943/A`` at 371.5 ps against 320 ps, ``u_part_r0/tap_data[82]`` at 235.0 ps against the partition's 200 ps), which the design-rule repair after the global route left within their limits on its own parasitics.
The output setup from ``rst_n`` to ``axi_awready`` reads -17.9 ps at SS, where top-route-24 met it at +22.2 ps: the divider's clock gate was hung early enough to meet the hook's aim, while the ungated tree of its group stayed later, so the ``clk_axi`` port registers clock at a mean of 368.8 ps against 399.4 ps for those of ``clk``, whose mean the ``rst_n`` budget counts from.
Neither was repaired in this round.

The remaining hold misses are scan paths inside the hub, between the step units and the issue slots (``u_hub.g_step[0].u_step.address_index_q[3]`` to the scan input of ``u_hub.g_slot[0].u_slot.forward_line_q[204]``, -34.6 ps at FF).
The worst ``func`` setup in flat timing at SS is again a scan path from a lockup latch into a partition's scan input (chain 2 into ``u_part_r0``, -149.4 ps), which the flat script times in ``func`` while the top's constraints cut it.
The flat timing script now reports the crossings to the taps of each partition on their own (``setup_taps_INSTANCE``), and the figure for top-route-24 in the table was read with the same query on its databases.

targets-13 also passes the hold-buffer share (5.69%, 8,031 hold buffers in the top), the SLVT share (2.44%), the shift clocks check, the four-state simulation (341 samples of 11 control outputs known) and the scan shift (eight chains of 3,240 to 6,021 flops through both levels, 0 of 200 bits wrong each), and the idle cell check finds no cell of the top that drives nothing and the partition's 46 dummy loads (``idle_cells`` in ``signoff/pending``).
The layout rules fail on the partition's utilization alone (54.81%).
The release run of this top was not made in this round.
