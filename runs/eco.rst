ECO stage
=========

The ECO stage (``make jmx_part-eco``, ``make jmx_top-eco``, script ``flow/scripts/eco.tcl``) repairs a routed level in the flow variant ``eco`` and leaves the base variant as it is.
It reads the base ``6_final.odb`` with its SDC and its extraction, one SPEF read for each of the slow and fast corners, repairs design rules, setup and then hold within a bound, legalizes only the new and resized cells, and routes the changed nets incrementally, globally and then in detail.
Clock nets are held untouched, and a clock net whose pins change stops the stage.
The detailed route runs in a session of its own: when it stops on a pin without an access point (DRT-1231) the nets that it names lose their wires, and a new session routes again, up to three times.
The flow's own final report and GDS steps then write the variant's ``6_final``, and a check times its extraction at both corners.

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
The make targets were later rewritten to share one recipe, and the shared form ran only on the failing input; the top's ECO has not run, since no routed top existed when it was written.
Neither ``make`` nor the sign-off configurations use the variant yet.
