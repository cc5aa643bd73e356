ECO stage
=========

The ECO stage (``make jmx_part-eco``, ``make jmx_top-eco``, script ``flow/scripts/eco.tcl``) repairs a routed level in the flow variant ``eco`` and leaves the base variant as it is.
It reads the base ``6_final.odb`` with its SDC and its extraction, one SPEF read for each of the slow and fast corners, repairs design rules, setup and then hold within a bound, and legalizes only the new and resized cells.
Clock nets and the cells that drive them are held untouched, and a clock net whose pins change stops the stage.
A second session routes the changed nets globally with the level's own global-route settings (at the top, the M7 adjustment over the partitions), and a third routes them in detail.
The reserved M6 bands are obstructions in the database, so every session keeps them.
The signal nets of the cells beside each new or moved cell are routed again as well, because a new cell can take the access point of a pin next to it and stop the router (DRT-1231).
If the router stops all the same, the nets that it names lose their wires and a new session routes again, up to three times.
A router violation that the base route left at the same place and of the same type counts as inherited, and any other stops the stage.
The flow's own final report and GDS steps then write the variant's ``6_final``, and a check times its extraction at both corners.
Every session logs its time and peak memory.

part-eco-1 and part-eco-2
-------------------------

The stage ran on the routed partition of part-route-9, on four threads, once at the partition's hold margin of 20 ps and once at 45 ps, so that hold buffers were inserted in number.
Both needed a second route session after DRT-1231 on a net that the ECO had not touched (``net5081``), and part-eco-2 a third (``u_lane.head_level[472]``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - part-eco-1 (20 ps)
     - part-eco-2 (45 ps)
   * - setup, slow / fast
     - +8.0 / +153.7 ps
     - +8.2 / +154.0 ps
     - +7.2 / +152.9 ps
   * - hold, slow / fast
     - +21.0 / +15.6 ps
     - +20.9 / +18.6 ps
     - +22.3 / +22.1 ps
   * - cells added
     -
     - 90 ``BUFx2_ASAP7_75t_R``
     - 591 ``BUFx2_ASAP7_75t_R``, buffer bound reached
   * - route sessions
     -
     - 2
     - 3
   * - router violations
     -
     - 0
     - 0
   * - slew, capacitance and fanout misses
     - 0
     - 0
     - 0
   * - time
     -
     - 40 minutes
     - 64 minutes

The slacks are those of the check step on each variant's extraction, read one corner at a time in the constraints of the flow's final database (``6_final.sdc``), not in sign-off's modes, in which part-signoff-14 read +96.5 ps of setup.
The fast-corner hold of part-eco-1 came out 1.4 ps under the margin that its repair met on estimates.
The stock final report reads the SPEF once without a corner and gives hold a few ps lower (+14.8 and +18.2 ps).
Detailed routing took nearly all of the time, 16 to 23 minutes a session, and the peak memory was 10.1 GB.

A missing SPEF stops the stage before any session starts (``error: ECO input .../6_final.spef missing or empty``), and an earlier form of the script stopped on the router's count (``FLW-0762 detailed_route left 97 violations``), which is how the second route session came to be.

Open points: the router reworks about 30 of the partition's 140 clock nets that the ECO does not touch, every clock net with a non-default rule among them, by at most about 1 um of wire each, and the stage counts them without failing.
The resizer reported 465 hold buffers in part-eco-2 where the database holds 591, and the stage reports the database's count.
The make targets were later rewritten to share one recipe, and the partition has not run the stage since, neither in that form nor in the form of top-eco-1 below.
Neither ``make`` nor the sign-off configurations use the variant yet.

top-eco-1
---------

The stage ran on the routed top of top-route-17, on four threads, at the top's hold margin of 10 ps.
Its first passes stopped in three places, each fixed in the script before the next:

* Setup repair stopped with ``GRT-0703 No segment was found in the routing that connects to the pin position``. repair_timing routes the nets that it changes in an incremental global route of its own, and the script had opened a second one around the whole repair. The global route of the changed nets now runs in a session of its own (``ECO_STEP=grt``).
* Setup repair resized a delay buffer of the top's tree and so changed a clock net (``FLW-0757 repair changed clock net _64038__delay0_1_out``). Every cell that drives a clock net is now held as well.
* In the new global-route session none of the 5,586 nets that the repair had made got a route (``FLW-0770``), because the incremental route only routes nets that change while it is open. Each changed net is now made again inside it, with its pins moved over, and all 15,601 changed nets were routed in 32 seconds.

The repair then added 5,586 cells: 5,456 hold buffers (``BUFx2_ASAP7_75t_R``, 397.7 um2), 116 buffers from design-rule repair and 14 from setup repair, which also removed 5 buffers.
Setup and design-rule repair resized 534 cells, 522 of them to a faster threshold voltage.
Hold repair stopped at its bound of 2% of the instances, which the resizer counts as 1,658 hold buffers.
To avoid DRT-1231, the 3,745 signal nets of the cells beside the new and moved ones were routed again as well, and the router did not stop on any pin.

The detailed route was held to its first pass (``ECO_ROUTE_END_ITERATION=0``, antenna repair off), because the machine was needed for another route.
That pass covered the whole die, as a full route does: track assignment handled 367,120 vertical wires against 348,260 in top-route-17, and the pass took 54 minutes on four threads at a peak of 28.2 GB, against 30 minutes on eight threads in top-route-17.
It left 47,234 violations, and the stage's report lists 34,880, of which 156 are M6 faults that top-route-17 left at the same places, so the stage stopped with ``FLW-0762 detailed_route left 34724 new violations`` and wrote ``6_eco_route-failed.odb``.
It changed the wires of 28 of the 1,716 clock nets, among them the roots of the north, hub and south register groups.
Timing after the route comes from an extraction of that database, whose shorts and detours make it no more than a guide.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-17
     - after repair, changed nets estimated
     - after one route pass
   * - setup SS, WNS / TNS
     - -113.3 / -14,427.6 ps
     - -102.0 / -2,436.4 ps
     - -111.1 / -10,913.1 ps
   * - hold SS, WNS / TNS
     - -122.0 / -10,235.0 ps
     - -70.1 / -241.4 ps
     - -69.0 / -230.8 ps
   * - setup FF, WNS
     - +50.2 ps
     - +50.2 ps
     - +51.8 ps
   * - hold FF, WNS / TNS
     - -166.9 / -32,495.5 ps
     - -166.9 / -6,460.4 ps
     - -166.6 / -4,842.7 ps
   * - slew misses
     - 207
     - 39
     - 315
   * - capacitance and fanout misses
     - 0
     - 0
     - 0
   * - router violations
     - 160
     -
     - 34,880 (156 inherited)

The slacks are read in the flow's constraints (``6_final.sdc``), in which the worst hold at FF is the scan input ``scan_in[5]`` into ``u_axi_slave.read_address[3]`` on ``clk_axi`` (-166.9 ps), where top-signoff-3 read -97.3 ps in its own modes.
The slew misses after the route are led by scan-enable nets of ``u_write_path`` at up to 894 ps, which were among the nets routed again beside new cells.

.. list-table::
   :header-rows: 1

   * - session
     - time
     - peak memory
   * - repair
     - 4 min 15 s
     - 3.4 GB
   * - global route
     - 1 min 16 s
     - 3.1 GB
   * - detailed route, one pass
     - 60 min 34 s (pin access 5 min, pass 54 min)
     - 28.9 GB

Hold that the repair left was timed on the repaired database, with the base extraction on every net that it holds.
Of 403 failing endpoints at FF, 9 cannot be repaired without breaking setup: the synchronous reset from ``rst_n`` into the AXI slave's registers (for example ``u_axi_slave.read_take``, hold -65.7 ps with setup already at -37.7 ps at SS).
``u_axi_slave.read_address[3]/SI`` needs 177 ps more at FF with 167.1 ps of setup slack at SS, which no buffer chain can meet, since a buffer is slower at SS than at FF.
Every other endpoint, mostly data inputs (264) and scan shift paths (103), keeps hundreds of ps of setup slack and was left only because the repair reached its buffer bound.
Design-rule repair judges every net on placement estimates and found 155 of the 207 slew misses there, so nets whose routed wires are longer than the estimate keep their misses.

A missing SPEF stops the stage before any session starts, in make (``error: ECO input .../6_final.spef missing or empty``) and in the script (``FLW-0752 ECO input .../6_final.spef missing or empty``).

Open points: the detailed route of the top is a full route of the die, at about an hour a pass and 29 GB on four threads, so the stage cannot end on the top in a few hours as it stands, and the top's bound of eight passes has not been tried.
The resizer counts one hold buffer where the database holds about three (1,658 against 5,456), so the 2% bound lets in 6.6% of the instances.
Routing the nets beside the new cells again brings in high-fanout nets such as scan enables.
The variant's ``6_final`` was not written, so the check step, the final report and the GDS of the top did not run.
