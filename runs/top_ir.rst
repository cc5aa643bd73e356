Top static drop
===============

top-signoff-2 read a static drop of 18.2% on VSS and 15.5% on VDD against the top's 2%::

    FAIL  ir           0 of 2 items passed, 762 s
            fail drop/VSS: 18.229 % (at most 2), 128 mV at u_hub.g_slot[1].u_slot.u_store.u_regfile (170.062, 371.472)
            fail drop/VDD: 15.463 % (at most 2), 108 mV at u_hub.g_slot[0].u_slot.u_store.u_regfile (139.982, 372.24)
            note: static, with ideal supplies: VSS over its 7 pin shapes on M9; VDD over its 7 pin shapes on M9

The runs below trace that drop on the database of top-route-15, change the top grid and its supply pins, and judge the new grid on a copy of the same database.

top-ir-1
--------

The drop analysis of top-signoff-2 was repeated with ``analyze_power_grid`` on the routed database, with each instance's power from that run's ``power/instances.tsv``, 31.97 mW for each partition, 1.0 mW more for each context store and the kit's resistances, and gave the same 18.22% on VSS.
Its resistor network was written with ``write_pg_spice`` and solved in ngspice, which gives every node's voltage, and each drop below was followed from the worst pin node along the largest current toward the sources.

The sources were the seven M9 supply pins of each rail that pdngen made, each a 1.6 um strap over the die's full height, 43.2 um from the next of its net, so the whole drop lies below M9.
The worst node, ``u_hub.g_slot[1].u_slot.u_store.u_regfile`` on VSS, splits as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - segment
     - current (mA)
     - drop (mV)
   * - store's M4 rail and V4 into its own M5 strap
     - 1.1 to 1.8
     - 9.5
   * - store's M5 strap, to the top M6 strap at y = 372.06 um
     - 2.0
     - 4.4
   * - V5 onto that M6 strap
     - 3.6
     - 2.6
   * - top M6 strap (0.288 um), 10.6 um to the VSS M7 strap at x = 180.36 um
     - 4.5 to 6.1
     - 68.9
   * - V6
     - 4.2
     - 1.2
   * - top M7 strap (0.544 um), 13.5 um to the M8 strap at y = 358.56 um
     - 3.1 to 4.6
     - 32.2
   * - V7 and M8, 4.4 um to the M9 strap
     - 7.1
     - 8.3
   * - V8
     - 1.0
     - 0.5
   * - total
     -
     - 127.6

The store draws 10.7 mA on each rail, and only one top M6 strap of each net crosses it.
That strap carried the whole current sideways to the M7 straps of its net, which stand 21.6 um apart and miss the store, and M7 carried it up to 13.5 um to an M8 strap, which stood every 43.2 um.

The spine's worst cell, ``place62800`` at (216.49, 455.22) at 93.0 mV, shows the general cause.
6.8 mV lay on the M1 and M2 rails, 39.3 mV on a top M5 strap (0.12 um) over 18.4 um, 13.7 mV on M6, 19.3 mV on M7 and 11.1 mV on M8 and the vias up to M9.
The M5 strap ran that far because pdngen had left out three of every eight top M6 straps.
Their 10.8 um pitch does not follow the 5.76 um period of the reserved M6 bands, pdngen drops a strap that touches a band, and stretches of up to 43 um of the spine had no M6 strap at all.
The partitions' pins read 22.0 to 26.0 mV, of which 14.7 mV lay on a partition's M6 pin between its middle, where the analysis draws the partition's current, and the nearest M7 strap of its net 4.1 um away.

top-ir-2
--------

The grid was built again on copies of the routed database with the grid scripts of commit a64ea3f.
The supply wiring and pins of VDD and VSS were removed, the grid script, ``pdngen`` and the post-grid hook ran, and the drop was analysed as in top-ir-1 with the new pins as the only sources.
The old script run this way on the copy gave the same shapes and vias on every layer as the routed database.

The committed grid (see the specification, section Power) gives 1.62% on VSS and 1.50% on VDD.
Each further line of the table below changes one thing against it.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - variant
     - VSS (%)
     - VDD (%)
     - worst place on the worse rail
   * - committed grid, bumps at 50 um, 25 um pads
     - 1.62
     - 1.50
     - spine's east edge
   * - bumps at 40 um, 20 um pads
     - 1.63
     - 1.34
     - hub
   * - bumps at 60 um, 30 um pads
     - 1.77
     - 1.51
     - hub
   * - bumps at 150 um, 90 um pads
     - 2.54
     - 2.44
     - hub
   * - M6 every 10.8 um, as before
     - 5.75
     - 5.03
     - spine's east edge
   * - M5 every 10.8 um from an offset of 2.7 um, as before
     - 2.70
     - 2.16
     - spine's east edge
   * - no M7 over the partitions, the top's M7 every 21.6 um there
     - 1.63
     - 1.81
     - partitions
   * - M7 pairs over the partitions halfway between middle lines
     - 1.63
     - 1.50
     - spine's east edge
   * - stores' M5 every 2.16 um and no M7 over them, as before
     - 3.99
     - 3.69
     - stores
   * - old grid script with the bump pins
     - stopped
     - stopped
     - no VDD strap under the bump at (179.95, 72.06)
   * - top M7 as VDD and VSS pairs, symmetric in the spine
     - 1.53
     - 1.54
     - hub

A bump pitch under 50 um gains nothing, because the rest of the drop lies below M8.
The partitions read 4.3 mV on VSS and 4.5 mV on VDD with a pair on their middle lines, 8.1 and 8.3 mV with the pairs halfway, and 10.1 and 12.7 mV without M7 of their own.
The old grid's M9 straps, 43.2 um apart, miss some of the 25 um pads, and the post-grid hook stops on the first such bump.
The spine's remaining worst cells stand near its east edge, where the nearest VSS M7 strap is 12 to 17 um away and M6 carries 5.0 mV.
M7 straps in VDD and VSS pairs, placed symmetrically in the spine, give 1.53% and 1.54%, but they move every M7 strap of the spine, between which its buses route, so the top's M7 was left as it was.

top-ir-3
--------

The sign-off's drop check ran on the copy with the committed grid (``rebuilt.odb`` in the build folder), through a copy of ``signoff/jmx_top.toml`` kept in the build folder that names that database, the partition's views and the partition's sign-off report, whose power (31.97 mW) the check charges to each partition::

    PASS  ir           2 of 2 items passed, 788 s
            note: static, with ideal supplies: VSS over its 225 pin shapes on M9; VDD over its 240 pin shapes on M9

with the items ``drop/VSS: 1.6083 % (at most 2), 11.3 mV at place62385 (214.65, 393.66)`` and ``drop/VDD: 1.498 % (at most 2), 10.5 mV at clkbuf_0__34272_ (135.108, 368.01)``.
A first run without the partition's report charged the partitions nothing (98.6 mW in all) and was discarded.
The same configuration on the unchanged copy of the routed database gives the figures of top-signoff-2::

    FAIL  ir           0 of 2 items passed, 489 s
            fail drop/VSS: 18.229 % (at most 2), 128 mV at u_hub.g_slot[1].u_slot.u_store.u_regfile (170.062, 371.472)
            fail drop/VDD: 15.463 % (at most 2), 108 mV at u_hub.g_slot[0].u_slot.u_store.u_regfile (139.982, 372.24)

The workload gave 354 mW on this run, against 355.2 mW in top-signoff-2.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - VSS before
     - VDD before
     - VSS after
     - VDD after
   * - worst drop
     - 18.23%, 127.6 mV
     - 15.46%, 108.2 mV
     - 1.61%, 11.3 mV
     - 1.50%, 10.5 mV
   * - worst instance
     - ``g_slot[1]`` store
     - ``g_slot[0]`` store
     - ``place62385``
     - ``clkbuf_0__34272_``
   * - context stores (mV)
     - 127.6, 90.6
     - 108.2, 74.9
     - 10.7, 6.0
     - 10.1, 5.4
   * - partitions (mV)
     - 22.0 to 23.4
     - 24.7 to 26.0
     - 4.0 to 4.3
     - 3.6 to 4.4
   * - sources
     - 7 M9 straps
     - 7 M9 straps
     - 45 bumps, 225 shapes
     - 45 bumps, 240 shapes

Before is top-signoff-2, after is top-ir-3.
On the same copy ``--only grid,macros`` passes, 7 of 7 and 11 of 11 items, so every supply pin of the stores and partitions reaches the new grid.
The worst VSS node now splits as 1.9 mV on the rails and their via stack, 0.7 mV on M5 and V5, 5.0 mV on M6 to the M7 strap 10 um away, 1.0 mV on V6, M7 and V7, and 2.8 mV on M8 and M9 to the bump (top-ir-2's network of the same grid).
The store of ``g_slot[1]`` reads 10.7 mV on VSS, of which 2.8 mV lie on V4, 1.5 mV on its M5 and V5, 1.8 mV on V6 and its M7 and 4.6 mV on M8 to a bump 50 um away.

.. image:: jmx_top_ir.png

The picture shows the VSS drop of top-signoff-2 (left) and top-ir-3 (right) on 2 um squares, from blue (none) through green and yellow to red at 14 mV, and dark red above.
A partition or a store is filled with the drop at its own node, and squares without a cell are grey.
It was made by ``scripts/ir_map.py`` from the two runs' ``ir/VSS.voltage.csv`` and the outlines of the partitions and stores in the routed database (``ir_map.py runs/jmx_top_ir.png 0.7 14 BLOCKS VSS_BEFORE VSS_AFTER``).

Cost and what is not checked
----------------------------

The change lands in a build only when the top is built again from its floorplan.
On the copy the new straps lie over routed signal wires, so only the drop, the grid and the macros were judged there, and routing, DRC, LVS, timing and the project's floorplan check did not run on it.
A full run must confirm the drop on its own placement and power, a clean global and detailed route, DRC (M8 and M9 at 1.6 um with 1.0 um spacing, the cut pitches of V6 and V8), LVS with the new pins, and the floorplan check's supply grid rule.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - item, each net
     - before
     - after
   * - M5 straps in the spine
     - 12
     - 24
   * - M2 to M5 via stacks
     - 15,896 (VDD)
     - 34,264 (VDD)
   * - M6 strap pieces
     - 43
     - 133
   * - M6 to M7 vias
     - 1,242
     - 2,815
   * - M7 strap pieces
     - 14
     - 109
   * - M7 to M8 vias
     - 238
     - 3,368
   * - M8 straps
     - 17
     - 142
   * - M9 straps
     - 7
     - 58
   * - M8 to M9 vias (196 cuts each)
     - 119
     - 8,236 (VDD)

The second M5 pair every 5.4 um takes about 96 more of the spine's 2,668 M5 tracks (about 7.2% in all, from 3.6%), and the via stacks of the added pairs, one at each rail of their net, block the M3 and M4 tracks under them.
A top M6 strap now lies at the height of 92 of the 2,108 M6 pins of each column of partitions, against 132 before, since each strap stands near the partitions' own straps.
The M7 pairs over the partitions take no signal tracks, because the top routes no signal on M7 there (178 um of M7 wire lay over the partitions in top-route-15).
The three M7 pairs over each store take about 57 of the spine's M7 tracks over the store's 16.8 um, and the one top M7 strap that crossed each store is cut around it.

The analysis draws each macro's current at one node a pin: a partition's at the middle of each of its M6 pins, a store's at the middle of its M4 rails.
The M7 pair on each partition's middle line and the M5 and M7 pairs on each store's middle line therefore count for more in the figure than in the layout, and the figure with the partition pair halfway is in top-ir-2.
The bump array is an assumption of this block, and the chip's package must give the same pitch, pad and pattern over it.
Current density is not judged, since ASAP7 gives no limit for it.

top-ir-4
--------

top-signoff-3 read the drop on the routed top of top-route-17, the first top built with the bump grid of top-ir-3::

    fail drop/VSS: 2.02 % (at most 2), 14.1 mV at u_hub.g_slot[1].u_slot.u_store.u_regfile (170.062, 371.472)
    pass drop/VDD: 1.8951 % (at most 2), 13.3 mV at u_hub.g_slot[0].u_slot.u_store.u_regfile (139.982, 372.24)

The analysis of top-ir-2 was repeated on a copy of that database, with the per-instance power that the check charged (105.4 mW, each context store 7.5 mW, the partitions nothing) and the bump pins as the only sources.
The grid built again from the committed scripts has the same 319,646 supply shapes and vias as the routed database and gives the check's 14.14 mV on VSS and 13.27 mV on VDD.
Node voltages were solved from the network that ``write_pg_spice`` writes, with every M9 node under a pad held at the supply, and agree with the analysis within 0.01 mV.

Cause
~~~~~

The stores draw 10.7 mA a rail and stand where they stood in top-route-15.
Charging each partition 31.97 mW, as top-ir-3 did, adds 0.04 mV at the east store, and the store's own current accounts for 12.5 mV of its 14.1 mV.
The difference lies in the top's M6 over the stores.
Since the M6 reservation runs on through the channels, which it did not in top-route-15, the channel between the middle pairs holds bands at 368.24 um and 374.00 um, and the band of the pair above begins at 377.088 um.
They leave out the top's straps at 368.99 um and 374.75 um, so two VSS straps cross each store (y from 363.70 um to 380.50 um) where four did, and the east store's VSS has 10 V5 and 6 V6 arrays in place of 20 and 12.
With the channel bands removed from the copy before the grid is built, the same scripts give 10.76 mV at that store.

The drop along the largest current from the east store's VSS node splits as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - segment
     - channels free (mV)
     - top-route-17 (mV)
     - stores' M6 (mV)
   * - store's M4 rail and V4
     - 2.82
     - 3.56
     - 2.98
   * - store's M5 and V5
     - 1.46
     - 3.11
     - 1.65
   * - V6, the store's M7 and V7
     - 0.86
     - 2.81
     - 1.79
   * - M8 and V8 to the pad of the bump at (129.95, 372.06)
     - 5.62
     - 4.66
     - 5.29
   * - total
     - 10.76
     - 14.14
     - 11.70

Fix
~~~

The stores' grid has M6 pairs of its own, 0.288 um wide, one every band period of 5.76 um, 1.44 um below the top's straps and 0.22 um or more from the bands.
Each store gets three pairs, and pdngen takes the top's M6 off the stores and their halo.
The east store's VSS then has 15 V5 and 9 V6 arrays.
The same grid comes out with the bands of commit 76bf519.
Each line of the table below changes one thing against the committed grid on the same copy and power.
A free M6 track over a store is one that neither a band nor a supply strap takes, and the spine's routes used 104 of them over each store in top-route-17.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 12 28

   * - variant
     - VSS (%)
     - VDD (%)
     - free M6 tracks
     - worst place on the worse rail
   * - committed grid
     - 2.02
     - 1.90
     - 132
     - east store, 14.14 mV
   * - committed grid, partitions at 31.97 mW
     - 2.03
     - 1.90
     - 132
     - east store, 14.18 mV
   * - committed grid, channels free of bands as in top-route-15
     - 1.64
     - 1.55
     - not counted
     - spine's east edge, east store 10.76 mV
   * - stores' M6, one pair every 5.76 um
     - 1.67
     - 1.66
     - 122
     - above the west store 11.72 mV, east store 11.70 mV
   * - the same, partitions at 31.97 mW
     - 1.68
     - 1.67
     - 122
     - above the west store 11.76 mV, east store 11.74 mV
   * - stores' M6, two pairs every 5.76 um
     - 1.67
     - 1.66
     - 94
     - above the west store, east store 10.55 mV
   * - stores' M6 every 2.88 um
     - 1.68
     - 1.66
     - 95
     - above the west store, east store 9.50 mV
   * - stores' M6 every 1.44 um
     - 1.68
     - 1.66
     - 67
     - above the west store, east store 9.27 mV
   * - stores' M6, two pairs every 5.76 um, 0.16 um wide
     - 1.71
     - 1.67
     - 114
     - east store, 11.95 mV
   * - stores' M5 every 0.54 um
     - 1.72
     - 1.60
     - 132
     - east store, 12.04 mV
   * - stores' M5 every 0.54 um and two M6 pairs every 5.76 um
     - 1.67
     - 1.66
     - 94
     - above the west store, east store 9.48 mV

With M6 every 2.88 um or 1.44 um the VDD straps 16 nm from a band are left out, and the VSS ones beside them stay.
M5 every 0.54 um leaves 26 of the 76 free M5 tracks over a store, where top-route-17 routed signals on up to 59.
The one pair every 5.76 um is kept, because the denser variants take more M6 tracks over a store than the spine's routes leave free, and gain nothing on the worst place.

Every variant with stores' M6 reads about 1.67% at two spine cells beside the stores.
``clkbuf_1_0__f__34171_`` at (140.94, 381.24), in the west store's halo, goes from 11.41 mV to 11.72 mV on VSS, of which 6.0 mV lies on 10 um of M1 rail to the nearest top M5 strap outside the halo.
``clock_partition_root`` at (155.84, 372.33), between the stores, goes from 10.30 mV to 11.65 mV on VDD, because the top's M6 strap it uses now ends at the halos and M7 carries its current about 27 um to M8.

Not checked
~~~~~~~~~~~

The grid was judged on a copy of the routed top with its placement and power, so routing over the new straps, DRC of the new V5 and V6 arrays, LVS and timing did not run.
A top built from its floorplan must confirm the drop with the sign-off's own check, the M6 routes over the stores, and the deck's DRC at the new vias.
The partitions were charged nothing by the check, and the figures with 31.97 mW for each come from this analysis alone.

top-ir-5: the stores' own M6 on a routed top
--------------------------------------------

The drop check of sign-off ran alone (``--only ir``) on top-route-19, the first routed top with the stores' own M6 pairs, without the partition's sign-off run beside it, so the partitions were charged no power, as in top-signoff-3::

    fail drop/VSS: 2.0877 % (at most 2), 14.6 mV at delaybuf_36_clock_hub (155.898, 374.22)
    fail drop/VDD: 2.13 % (at most 2), 14.9 mV at delaybuf_37_clock_hub (155.79, 373.95)

The worst places are no longer the stores but the delay buffers of the hub's clock chain, which this placement put in the gap between the two stores.
The stores' grid takes the top's M6 off the stores and their 2 um halo, as top-ir-4 noted for the cells at the gap (11.7 mV there in its analysis, on the placement of top-route-17), and with the clock chain's buffers placed there the gap now carries the worst drop on both rails.
The fix of top-ir-4 therefore moves the miss rather than removing it; the gap between the stores needs M6 of its own, or the stores' M6 pairs carried across it, and neither has been tried.

top-ir-6: the stores' M6 pairs across the gap
---------------------------------------------

The analysis of top-ir-4 was repeated on a copy of the routed top of top-route-19, with the per-instance power that the check of top-ir-5 charged (105.9 mW, the partitions nothing) and the bump pins as the only sources.
The grid built again from the committed scripts has the same 319,696 supply shapes and vias as the routed database and gives the check's figures, 14.61 mV on VSS at ``delaybuf_36_clock_hub`` and 14.91 mV on VDD at ``delaybuf_37_clock_hub``.

Cause
~~~~~

The gap between the stores is 24 um wide (x from 143.02 to 167.02 um) and 20 um between their halos.
It is not without M6, since the top's pairs at 366.1, 371.9 and 380.5 um (VSS, VDD 0.384 um higher) cross it between the top's M5 straps at its edges.
These pieces reach only one M7 strap of each net, VSS at x = 158.5 um and VDD at x = 147.7 um by the west store, because the VDD strap at 169.3 um is cut around the east store and its halo.
That strap stands under the pad of the VDD bump at (179.95, 372.06), which begins at x = 167.45 um.
The stores' own pairs ended at the stores, so the gap's M6 did not reach the stores' M7 pairs.
The band-free window from 375.90 to 377.09 um, above the band that lies over the buffers, held no M6 in the gap, although the stores have their third pair there.

The drop along the largest current from each worst node splits as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - segment (mV)
     - VSS before
     - VSS after
     - VDD before
     - VDD after
   * - M1 rail, 1.9 um to the nearest M5 strap of the net
     - 5.25
     - 4.90
     - 4.44
     - 4.76
   * - V1 to V4
     - 2.09
     - 2.06
     - 1.54
     - 1.57
   * - M5 and V5
     - 1.85
     - 0.96
     - 0.93
     - 1.36
   * - M6
     - 0.85
     - 0.33
     - 3.03
     - 3.43
   * - V6, M7 and V7
     - 0.62
     - 0.36
     - 2.72
     - 0.59
   * - M8, V8 and M9 to the bump's pad
     - 3.96
     - 3.86
     - 2.23
     - 0.11
   * - total
     - 14.61
     - 12.47
     - 14.91
     - 11.84

Before the change the VDD current of the buffers ran 9.9 um west on M6 to the one M7 strap, and 21 um south on it to M8.
After it, the current runs 10.2 um east on the carried pair to the east store's M7 pairs, which stand under the VDD bump's pad.

Fix
~~~

The stores' three M6 pairs now run from the west store's edge to the east store's (x from 136.94 to 173.10 um), at the heights of the stores' grid, VSS at 364.67, 370.43 and 376.19 um and VDD 0.384 um above.
pdngen confines a macro grid's straps to the macro, so the grid script draws these straps before pdngen runs.
pdngen then leaves out the stores' own straps, which they cover, and connects them to every M5 and M7 strap that crosses them with the vias of the grid's own rules.
Each strap gets 14 V5 arrays of 1x2 cuts in place of 10, and 7 V6 arrays of 4x7 cuts at the 78 nm cut pitch in place of 6, the added ones on the top's M5 and M7 straps in the gap.
The stores' grid keeps its M6 stripe, because without it pdngen runs the top's M6 across the stores.
pdngen does not keep drawn shapes off the bands, so the script stops if a strap comes closer to a band than the spacing of a 0.288 um M6 wire (72 nm).
The straps clear the bands by 0.288 um below and 0.224 um above, as the stores' own did.
Outside the stores and the gap the grid is unchanged, and within them 12 M6 pieces give way to 6 straps and 24 V5 and 6 V6 arrays are added.

The sign-off's drop check ran on the rebuilt copy through a copy of ``signoff/jmx_top.toml`` in the build folder that names it, without the partition's report as in top-ir-5::

    FAIL  ir           2 of 3 items passed, 795 s
            fail pending/*: nothing fails under the pending row jmx_top:ir: remove the row
            note: static, with ideal supplies: VSS over its 225 pin shapes on M9; VDD over its 240 pin shapes on M9

with the items ``drop/VSS: 1.7826 % (at most 2), 12.5 mV at delaybuf_36_clock_hub (155.898, 374.22)`` and ``drop/VDD: 1.6914 % (at most 2), 11.8 mV at delaybuf_37_clock_hub (155.79, 373.95)``.
The check fails only on the pending row of the drop, which stays until a routed top has the change.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - VSS before
     - VDD before
     - VSS after
     - VDD after
   * - sign-off's drop check
     - 2.0877%, 14.6 mV
     - 2.13%, 14.9 mV
     - 1.7826%, 12.5 mV
     - 1.6914%, 11.8 mV
   * - worst instance
     - ``delaybuf_36_clock_hub``
     - ``delaybuf_37_clock_hub``
     - ``delaybuf_36_clock_hub``
     - ``delaybuf_37_clock_hub``
   * - context stores (mV)
     - 11.71 (east)
     - 11.05 (west)
     - 11.46 (east)
     - 10.80 (west)
   * - next worst instance
     - ``hold79613``, 13.60 mV
     - ``clock_store_driver``, 14.23 mV
     - east store, 11.46 mV
     - ``clock_store_driver``, 11.65 mV

Before is top-ir-5, after is this run, and the lines below the first come from the analysis, which agrees with the check within 0.01 mV.
The floorplan check ran on the rebuilt copy and passed every rule, among them::

    PASS m6_reservation: 3917 reserved M6 tracks (30 of every 90 from each pair's lower edge, through the channel above it) blocked across the die
    PASS supply_grid: M7 to M9 straps and M9 pins on VDD and VSS, M7 vias on the M6 pins of every partition

The M6 rule judges that the bands cover the reserved tracks, and not that the supply straps keep off them.
Counted the same way on the rebuilt copy, no M6 supply wire of either net lies on a reserved track, and the nearest comes 0.224 um from one (the VDD strap from 376.576 to 376.864 um, the track at 377.104 um).

What remains and what is not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the worst nodes' drop, 7.0 mV on VSS and 6.3 mV on VDD now lie on the M1 rail and the via stack to the nearest M5 strap, and 3.9 mV on VSS on M8 to the pad of the bump at (129.95, 372.06).
No further M6 reaches these, and the margin to 2% is 1.5 mV on VSS.
An M5 pair halfway between the top's pairs in the gap, three pairs drawn like the M6 straps with 231 via stacks from M2, read 1.64% on VSS (the east store) and 1.59% on VDD on the same copy, with the delay buffers at 9.44 mV and 9.04 mV.
It was not kept, because its stacks block M3 and M4 in the hub and its cost to routing was not judged.

The change takes effect from the floorplan, so no routed top has it yet.
The floorplan database of top-route-19 gives the same grid at the hub with the changed script.
On the copy the new straps lie over routed signal wires, and 29 segments of 28 nets of top-route-19's M6 wiring in the gap meet them and must move.
The gap keeps 93 M6 tracks free across its width, against 132 before, where top-route-19 laid 599.6 um of M6 signal wire and crossed the gap end to end on 6 tracks.
Routing, DRC at the new V5 and V6 arrays, LVS and timing did not run on the copy.
The partitions were charged nothing, as in top-ir-5, and the figures hold for this placement of the hub's clock buffers.
