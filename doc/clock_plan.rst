Clock plan
==========

Jabugo-MX has a single clock input, ``clk``, with a period of 853 ps.
One balanced tree carries it over both levels of the block, the top ``jmx_top`` and the eight ``jmx_part`` instances, and every register of either level is clocked at about the arrival of the partitions' port registers, with the SRAMs a little ahead.
``clk_axi``, the clock of the AXI4-Lite slave, is made inside the block by a clock gate on that tree and is not a port.
The budget that the tree is built to is derived in the specification, section Clock plan.

Clock pin
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - layer and size
     - M4, 0.096 um x 0.024 um
   * - position
     - west die edge, y = 372.06 um from the lower left corner (mid-height)
   * - surroundings
     - the 10 um channel between the west pairs 1 and 2
   * - period
     - 853 ps in ``func``, 10 ns in ``shift``

The flow routes the top's clock nets on M4 to M7, off the reserved M6 tracks, which continue through the channel.

Tree
----

A trunk runs east from the pin along the channel to the hub at the centre of the spine, about 155 um.
Its last net feeds two roots, one for the partitions and one for the top's own registers and context stores.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - part
     - cells
     - ends at
   * - trunk
     - two ``BUFx16f_ASAP7_75t_SL``
     - both roots at the hub
   * - partition branches
     - ``BUFx24_ASAP7_75t_SL`` root, then three ``BUFx16f_ASAP7_75t_SL`` stages of half a pair pitch to every pair
     - the two clock pins of a pair, driven by one buffer
   * - partition tree
     - ``BUFx24_ASAP7_75t_SL`` buffers below ``ICGx4_ASAP7_75t_SL`` gates, clusters of up to 40 sinks within 60 um
     - the partition's registers
   * - partition SRAMs
     - ``BUFx12f_ASAP7_75t_SL`` driver and one ``BUFx4_ASAP7_75t_SL`` per SRAM, hung on an early net of the partition tree (``clknet_0_clk`` in part-route-7)
     - four SRAM clock pins per partition, about 40 ps ahead of the port registers
   * - hub groups, south and north half
     - ``BUFx24_ASAP7_75t_SL`` register root, a delay chain, then the tree builder's tree
     - the hub's registers and the stations of pairs 1 and 2, split at the middle of the hub's band
   * - south and north groups
     - the register root, a line of ``BUFx16f_ASAP7_75t_SL`` repeaters in stages of about half a pair pitch, a delay chain, then the tree builder's tree
     - the registers south of the channel above pair 0 and north of the channel below pair 3, with the stations of pairs 0 and 3
   * - delay chains
     - ``BUFx4f_ASAP7_75t_L`` buffers, the last one a ``BUFx16f_ASAP7_75t_SL``
     - the group's root buffers
   * - context stores
     - a delay chain from the register root to one ``BUFx16f_ASAP7_75t_SL`` between the stores
     - the four clock pins of the two ``fakeregfile_32x46``, 40 ps ahead of the registers
   * - ``clk_axi``
     - the divider's ``ICGx4_ASAP7_75t_R`` in ``jmx_clock_gate``, a level of the south group, and the tree builder's branch below it
     - the 74 AXI-domain registers

The groups are split by height at the middle of the channels above pair 0 and below pair 3 and at the middle of the hub's band between them, and the scan lockup latches join the group of their place.
After the tree builder, the loads of every tree net that span more than 90 um across and along are split at the median of the longer side until each part fits, and each part gets a ``BUFx16f_ASAP7_75t_SL`` at its centre (32 nets and 75 buffers in top-clock-29).
Each delay chain is lengthened until its group's mean arrival at SS lies within half a stage of the target, which is the mean arrival at the partition clock pins plus the partition's mean port-register arrival from its clock pin, as the latency file of its views gives it, less 20 ps.
The partition's own sinks span about 85 ps at SS, from its SRAM clock pins to its port registers, so the top's registers are clocked a little ahead of the port registers to stay inside the 100 ps window.
Every clock gate, and then every leaf buffer, whose registers miss the target by more than 10 ps is hung on an earlier net of its own branch, or of its own gate's tree, within 60 um, or is delayed by buffers ahead of its clock input.
In top-clock-29 this moved 300 gates and 984 leaves earlier, delayed 10 gates and 21 leaves, and left the gates within -9.6 to +51.2 ps and the leaves within -20.6 to +54.8 ps of the target.
A unit is never hung on a net driven by another unit's delay buffer.
The clock buffers that the balance leaves without a load are removed at the end of the hook (144 in top-clock-29), and the tree builder adds no dummy loads.

Every net that the hooks build (trunk, roots, branches, lines and delay chains) carries a rule of double spacing on M2 to M7 (``clock_spine``), and so does every net of the tree builder that drives buffers or gates, except the first two levels below each clock gate, which the global route's hook releases for room at the south end.
Without it the branches' M5 runs through the spine took up to 31.5 fF of coupling each from the buses beside them, which the M5 estimate leaves out, and once routed the partition clock pins came 31 ps later than estimated and 29.5 ps apart (top-route-19).
In the hub's tree of top-route-24 a net of 27 leaf buffers over 138 um, without the rule, read 34 ps on the estimate and 90 ps extracted, with 305 ps of slew at SS.
Each pair's last buffer stands midway between the pair's two clock pins.
The routed top of these rules is top-route-25, whose tree stage is top-clock-29 and whose global route is top-grt-36.

The ``div_phase`` register enables the divider's gate and drives the ``div_phase`` port.
It is an ordinary sink of the south group, so the port's output timing counts from the same arrival as every other core output.
The gate's cell is chosen in the RTL, because the flow never resizes a clock gate.
In ``shift`` ``test_mode`` opens the gate, and ``clk`` reaches the AXI-domain registers through it on the same tree.

Arrivals at the top
-------------------

The figures below are from the top's clock report at the clock-tree stage of top-clock-29, one corner a session in ``func``, with the partitions as the views of part-route-11.
They are placement estimates, with every clock wire estimated on M5, and the flat figures of the routed top follow under Published figures.
The report runs at SS and FF only.
The partition rows give one figure per partition and are implied, as the measured pin arrival plus the partition's mean port-register arrival from its latency file, or plus the earliest clock tree path of its Liberty view.
Times are in ps from the ``clk`` pin, as mean (least to latest).

===========================================  ======  =======================  =======================
group                                        pins    SS                       FF
===========================================  ======  =======================  =======================
root at the hub                              1       78.7                     57.5
partition clock pins                         8       271.5 (270.0 to 273.1)   208.6 (207.3 to 210.1)
partition port registers, implied            8       443.4 (441.9 to 445.0)   331.2 (329.9 to 332.7)
partition SRAM clock pins, implied           8       387.1 (385.5 to 388.6)   284.4 (283.0 to 285.8)
south group                                  3,034   426.3 (402.2 to 455.4)   316.1 (298.9 to 341.4)
hub group, south half                        3,451   427.2 (407.3 to 467.5)   302.9 (289.5 to 339.3)
hub group, north half                        6,334   429.2 (399.3 to 467.7)   306.7 (282.2 to 330.0)
north group                                  243     426.7 (423.0 to 428.6)   310.9 (308.6 to 312.3)
registers below clock gates, every group     11,491  427.2 (402.2 to 467.7)   307.2 (287.5 to 339.3)
context store clock pins                     4       387.0 (381.2 to 392.7)   247.5 (241.9 to 253.1)
``clk_axi`` registers                        74      409.5 (406.5 to 412.1)   292.9 (290.8 to 294.7)
scan lockup latches, at their active edge    36      466.0 (446.4 to 508.1)   335.6 (308.4 to 367.9)
every top register on ``clk``                13,035  427.9 (399.3 to 467.7)   307.9 (282.2 to 341.4)
===========================================  ======  =======================  =======================

On the parasitics of the global route of the same tree (top-grt-36) the arrivals move as follows at SS (FF in parentheses): root 79.1 ps (56.4 ps), partition clock pins 266.0 to 284.8 ps (201.4 to 220.8 ps), top registers 403.5 to 478.0 ps (284.5 to 350.7 ps), and skew over both levels 96.6 ps (109.3 ps).
The tree is balanced on the estimate only.

The group rows count the lockup latches of their place at the rising edge. At their active (falling) edge the latches read about 40 ps later than the flops of the same leaves, because the tree's falling edges are slower, and the flat clock script measures every sink at the rising edge.

Arrivals inside the partition
-----------------------------

The routed partition was measured by its own sign-off (part-signoff-20 on part-route-11) at SS, TT and FF, from its clock pin driven by a ``BUFx2_ASAP7_75t_R``, whose delay is counted.
The mean arrival at its port registers is given with the published figures below.
Its Liberty view at SS gives a clock tree path of 115.5 ps to the SRAM clock pins and 205.0 ps to the latest register, without the driving cell.
The arrivals spread over 46.9 ps across all clock pins, the port registers over 23.6 ps at the worst corner (limit 42.65 ps), and the clock slew is 58.9 ps at TT, where sign-off allows 60 ps.
The partition's Liberty views are written with the clock undriven and no source latency, so the implied rows above add only the tree inside the partition.

Published figures
-----------------

The top figures of the first table are placement estimates of top-clock-29, in which no corner but SS and FF was measured, and the partition figure is from part-signoff-20 on part-route-11.
The limits are those of the specification, section Targets.

================================  ======================  =================  ============  =================  ===============
figure                            budget or limit         SS                 TT            FF                 run
================================  ======================  =================  ============  =================  ===============
root at the hub                   80 ps                   78.7 ps            not measured  57.5 ps            top-clock-29
partition clock pins              280 ps, within 10 ps    270.0 to 273.1 ps  not measured  207.3 to 210.1 ps  top-clock-29
published latency                 480 ps                  443.4 ps           not measured  331.2 ps           top-clock-29
insertion delay, ``clk``          540 ps, limit 595 ps    467.7 ps           not measured  341.4 ps           top-clock-29
insertion delay, ``clk_axi``      714 ps, in core window  412.1 ps           not measured  294.7 ps           top-clock-29
skew over both levels, ``clk``    100 ps                  86.4 ps            not measured  99.5 ps            top-clock-29
skew, ``clk_axi``                 100 ps                  5.6 ps             not measured  3.9 ps             top-clock-29
partition, pin to port registers  about 200 ps at SS      212.0 ps           164.7 ps      140.5 ps           part-signoff-20
================================  ======================  =================  ============  =================  ===============

Flat timing on the extracted parasitics of both levels (targets-13, on the routed top of top-route-25 and the partition of part-route-11) gives the following, measured at every flop and SRAM clock pin of both levels at the rising edge.

================================  ==============  =================  =================
figure                            limit           SS                 FF
================================  ==============  =================  =================
insertion delay, ``clk``          595 ps          485.9 ps           361.0 ps
earliest ``clk`` sink                             359.1 ps           239.4 ps
insertion delay, ``clk_axi``      714 ps          400.4 ps           283.0 ps
skew over both levels, ``clk``    100 ps          126.8 ps           121.6 ps
skew, ``clk_axi``                 100 ps          5.9 ps             4.4 ps
port registers of the placements  within 20 ps    391.3 to 396.2 ps  284.8 to 288.4 ps
published latency                                 391.7 ps           284.5 ps
================================  ==============  =================  =================

The published latency is the mean of the eight placements in targets-11, and every placement of top-route-25 lies within 4.5 ps of it at SS and 3.9 ps at FF.
Insertion delay meets its limit at both corners and skew misses it at both.
At SS the skew runs from the SRAMs of ``u_part_l0`` at 359.1 ps to the hub register ``u_hub.g_slot[0].u_slot.forward_line_q[315]`` at 485.9 ps.
The tree stage read 86.4 ps and the global route 96.6 ps at SS, so most of the remaining skew comes with the extraction of the top's trees, on which they are not balanced.
The top's port registers lie at a mean of 399.4 ps at SS in sign-off (top-signoff-11), and the ``clk_axi`` port registers at 368.8 ps, since the divider's gate was hung early enough to meet the hook's aim while the ungated tree of its group stayed later.

Conditions at the pin
---------------------

The figures assume the following conditions, which the block's constraints set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition
     - value
   * - drive of ``clk``
     - a ``BUFx2_ASAP7_75t_R`` at the pin, as on every input, with its delay into the pin's load counted in every arrival
   * - source latency of ``clk``
     - none, so every arrival counts from the ``clk`` pin
   * - clock uncertainty
     - 26 ps for setup, 8 ps for hold, on ``clk`` and ``clk_axi``
   * - derate
     - 5% early and late on cells and nets, 10% on the SRAM and context store macros

The chip must drive ``clk`` with an edge at least as fast as that of the ``BUFx2_ASAP7_75t_R``, because a slower edge lengthens the first trunk stage and moves every arrival later.
The transition that the cell gives at the pin has not been reported on its own.
The chip's own insertion delay up to the pin adds equally to every arrival, so it leaves the skew unchanged but must be added to the published latency wherever the chip times the block's ports.
The port budgets count from the mean clock arrival at the block's registers, as described in the integration notes, section Ports and edges.

Not yet measured
----------------

The following figures do not exist yet for this tree:

* any top arrival at TT, except the clock slew that sign-off reads there (74.7 ps at 49 of 13,145 top clock pins in top-signoff-11, against 60 ps),
* any arrival in ``shift``, where the flat script times hold but does not report arrivals.
