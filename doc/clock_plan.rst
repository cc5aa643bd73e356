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
   * - hub group
     - ``BUFx24_ASAP7_75t_SL`` register root, a delay chain of ``BUFx4f_ASAP7_75t_L``, then the tree builder's tree
     - hub registers and the stations of pairs 1 and 2
   * - south and north groups
     - the register root, a line of ``BUFx16f_ASAP7_75t_SL`` repeaters in stages of about half a pair pitch, a delay chain, then the tree builder's tree
     - the registers south of the channel above pair 0 and north of the channel below pair 3, with the stations of pairs 0 and 3
   * - context stores
     - a delay chain from the register root to one ``BUFx16f_ASAP7_75t_SL`` between the stores
     - the four clock pins of the two ``fakeregfile_32x46``, 40 ps ahead of the registers
   * - ``clk_axi``
     - the divider's ``ICGx4_ASAP7_75t_R`` in ``jmx_clock_gate``, a level of the south group, and the tree builder's branch below it
     - the 74 AXI-domain registers

The groups are split by height at the middle of the channels above pair 0 and below pair 3, and the scan lockup latches join the group of their place.
Each delay chain is lengthened until its group's mean arrival at SS lies within half a stage of the target, which is the mean arrival at the partition clock pins plus the latest clock tree path of the partition's Liberty view, less 20 ps.
The partition's own sinks span about 85 ps at SS, from its SRAM clock pins to its port registers, so the top's registers are clocked a little ahead of the port registers to stay inside the 100 ps window.
Every clock gate, and then every leaf buffer, whose registers miss the target by more than 10 ps is hung on an earlier net of its own branch, or of its own gate's tree, within 60 um, or is delayed by buffers ahead of its clock input.
In top-clock-20 this moved 50 gates and 332 leaves earlier, delayed 87, and left every gate and leaf within -10.8 to +46.5 ps of the target.

The ``div_phase`` register enables the divider's gate and drives the ``div_phase`` port.
It is an ordinary sink of the south group, so the port's output timing counts from the same arrival as every other core output.
The gate's cell is chosen in the RTL, because the flow never resizes a clock gate.
In ``shift`` ``test_mode`` opens the gate, and ``clk`` reaches the AXI-domain registers through it on the same tree.

Arrivals at the top
-------------------

The figures below are from the top's clock report at the clock-tree stage of top-clock-20, one corner a session in ``func``, with the partitions as the views of part-route-9.
They are placement estimates, with every clock wire estimated on M5, because the top has not been routed with this tree.
The report runs at SS and FF only, and no top arrival has been measured at TT.
The partition rows give one figure per partition and are implied, as the measured pin arrival plus the earliest or latest clock tree path of the partition's view.
Times are in ps from the ``clk`` pin, as mean (least to latest).

===========================================  ======  =======================  =======================
group                                        pins    SS                       FF
===========================================  ======  =======================  =======================
root at the hub                              1       78.7                     57.5
partition clock pins                         8       270.3 (267.3 to 273.7)   207.5 (204.5 to 211.0)
partition port registers, implied            8       475.3 (472.3 to 478.7)   358.7 (355.7 to 362.2)
partition SRAM clock pins, implied           8       385.8 (382.8 to 389.2)   283.3 (280.3 to 286.8)
south group                                  2,997   464.6 (441.3 to 479.3)   334.5 (317.7 to 348.2)
hub group                                    9,822   453.4 (436.6 to 499.9)   317.1 (301.8 to 364.2)
north group                                  243     449.8 (447.7 to 451.5)   315.0 (312.9 to 316.9)
registers below clock gates, every group     11,491  455.0 (436.6 to 499.9)   320.6 (301.8 to 364.2)
context store clock pins                     4       419.2 (417.9 to 420.5)   261.5 (260.2 to 262.8)
``clk_axi`` registers                        74      448.9 (446.5 to 452.9)   313.2 (311.5 to 315.9)
scan lockup latches, at their active edge    36      500.2 (473.7 to 530.5)   350.4 (322.5 to 363.0)
every top register on ``clk``                13,035  455.9 (436.6 to 499.9)   321.0 (301.8 to 364.2)
===========================================  ======  =======================  =======================

On the parasitics of the global route of the same tree (top-grt-24) the clock wires come out longer than their M5 estimate, and the arrivals move as follows at SS (FF in parentheses): partition clock pins 259.9 to 294.8 ps (195.7 to 230.5 ps), top registers 444.7 to 537.5 ps (309.3 to 401.6 ps), and skew over both levels 162.0 ps (141.8 ps).
The tree is balanced on the estimate only, so these figures, not the estimate's, describe the routed top.

The group rows count the lockup latches of their place at the rising edge. At their active (falling) edge the latches read about 40 ps later than the flops of the same leaves, because the tree's falling edges are slower, and the flat clock script measures every sink at the rising edge.

Arrivals inside the partition
-----------------------------

The routed partition was measured by its own sign-off (part-signoff-14 on part-route-9) at SS, TT and FF, from its clock pin driven by a ``BUFx2_ASAP7_75t_R``, whose delay is counted.
The mean arrival at its port registers is given with the published figures below.
Its Liberty view at SS gives a clock tree path of 115.5 ps to the SRAM clock pins and 205.0 ps to the latest register, without the driving cell.
The arrivals spread over 46.9 ps across all clock pins, the port registers over 23.6 ps at the worst corner (limit 42.65 ps), and the clock slew is 58.9 ps at TT, where sign-off allows 60 ps.
The partition's Liberty views are written with the clock undriven and no source latency, so the implied rows above add only the tree inside the partition.

Published figures
-----------------

The top figures are placement estimates of top-clock-20, in which no corner but SS and FF was measured, and the partition figure is from part-signoff-14 on part-route-9.
The limits are those of the specification, section Targets.

================================  ======================  =================  ============  =================  ===============
figure                            budget or limit         SS                 TT            FF                 run
================================  ======================  =================  ============  =================  ===============
root at the hub                   80 ps                   78.7 ps            not measured  57.5 ps            top-clock-20
partition clock pins              280 ps, within 10 ps    267.3 to 273.7 ps  not measured  204.5 to 211.0 ps  top-clock-20
published latency                 480 ps                  475.3 ps           not measured  358.7 ps           top-clock-20
insertion delay, ``clk``          540 ps, limit 595 ps    499.9 ps           not measured  364.2 ps           top-clock-20
insertion delay, ``clk_axi``      714 ps, in core window  452.9 ps           not measured  315.9 ps           top-clock-20
skew over both levels, ``clk``    100 ps                  117.1 ps           not measured  104.0 ps           top-clock-20
skew, ``clk_axi``                 100 ps                  6.4 ps             not measured  4.4 ps             top-clock-20
partition, pin to port registers  about 200 ps at SS      212.0 ps           164.7 ps      140.5 ps           part-signoff-14
================================  ======================  =================  ============  =================  ===============

The skew over both levels misses its limit at SS and FF.
At SS it runs from the partitions' SRAM clock pins (382.8 ps) to a hub register below the bus hub's gate (499.9 ps).
The insertion delay and the skew leave out the lockup latches at their falling edge, which reach 530.5 ps at SS.

The only figures on extracted parasitics of both levels come from the first full pass (targets-5 and targets-6 on top-route-15), with the clock pin at the south end and the earlier trees of both levels.
They are given in the specification, section Measured figures, and do not describe the present tree.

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

The top with the revised tree has been globally routed (top-grt-17) but not detail-routed, extracted or timed flat.
The following figures therefore do not exist yet for this tree:

* any top arrival at TT,
* insertion delay, skew and the published latency on extracted parasitics of both levels, and the agreement of the published latency with flat timing within 20 ps,
* any arrival in ``shift``,
* clock slew at the top's sinks.
