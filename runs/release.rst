Release 1.0
===========

Release 1.0 is commit 5091553.
``make signoff`` ran once from a clean clone of it, in a build folder that began empty, on the thread counts of the Makefile (run release-1).
It built both levels to GDS, ran the full sign-off of each level twice, once recording its figures (``--record``) and once against the release bars (``--release``), and ran the project's own target scripts, the four-state simulation and the scan shift.
The top of this build is top-route-20, and its runs are part-signoff-15 and part-release-1 for the partition, top-signoff-6 and top-release-1 for the top, and targets-10.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - from, to (UTC)
   * - partition to GDS and its views
     - 4
     - 09:34 to 10:29
   * - partition sign-off, recorded and release
     - 4
     - 10:29 to 10:54, beside the top's build
   * - top synthesis, floorplan and placement
     - 5
     - 10:29 to 11:08
   * - top clock tree
     - 4
     - 11:08 to 11:21
   * - top global route and its repair
     - 8
     - 11:21 to 11:43
   * - top detailed route (1 h 34 min, up to 31.3 GB)
     - 8
     - 11:43 to 13:17
   * - top fill, GDS and final report
     - 8
     - 13:17 to 13:25
   * - top sign-off, recorded and release side by side, with the target scripts
     - 6 each
     - 13:25 to 14:32

Results
-------

The partition signs off at both runs::

    SIGNOFF PASS jmx_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jmx_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The first line is part-signoff-15 (``--record``, whose figures equal those of part-signoff-14), the second part-release-1 (``--release``), in which the record check compares the figures with ``runs/signoff.csv`` and passes.

The top does not sign off.
Its recorded run (top-signoff-6) ends with every failure on a pending row, and its release run (top-release-1), in which nothing may be open, fails::

    SIGNOFF OPEN jmx_top (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL jmx_top (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

DRC and LVS pass in both, among them the deck's DRC on 465 of the die's 2,325 windows (3,885 s).
The four open classes are those of the pending rows:

.. list-table::
   :header-rows: 1

   * - class
     - top-signoff-6
   * - slack
     - setup -134.0 ps at SS (``u_bus_hub.south_q[276]`` to ``u_part_r0/tap_data[276]``, 952 endpoints), hold -56.9 ps at SS on one endpoint (``scan_in[5]`` to ``u_axi_slave.write_data[5]`` at its scan input), -61.6 ps at TT and -58.1 ps at FF (1,224 endpoints), ``shift`` -57.8 ps at SS and -59.9 ps at FF
   * - clocks
     - port-register skew 67.0 ps at SS against 42.65 ps, clock slew 79.4 ps at TT on 76 of 13,145 pins against 60 ps
   * - electrical
     - 73 pins over the slew limit at SS (worst ``_57107_/Y`` at 0.407 ns against 0.32 ns), 6 at TT, 4 at FF
   * - ir
     - static drop 2.0916% on VSS at ``clock_register_root`` and 2.1337% on VDD at ``delaybuf_37_clock_hub``, with the partitions charged (350.2 mW in all)

In top-release-1 the record check compares with ``runs/signoff.csv``, which still held the figures of top-signoff-4 when both runs started, and fails on cell area and hold.
Its routing check did not run to its end: the process of one rule tile was killed by the kernel for lack of memory (``Out of memory: Killed process 12877 (openroad.bin)``, 14.8 GB resident), while the two sign-off runs, the project's CI and two timing sessions shared the machine's 47 GB.
The same check passed in top-signoff-6 on the same database, and it counts as failed in the release run.

The target scripts (targets-10) give the figures of targets-9: flat ``func`` setup -118.2 ps at SS and +123.0 ps at FF, hold -63.5 ps at SS and -56.1 ps at FF, ``shift`` hold -54.4 ps and -55.6 ps, insertion 585.1 ps at SS (``clk``) and 559.3 ps (``clk_axi``), skew 178.0 ps at SS and 161.6 ps at FF, hold-buffer share 6.27%, SLVT share 2.51%, the published latency within 14.1 ps of every placement, and the layout rules pass.
The skew and the flat timing fail.
The four-state simulation passes (341 samples of 11 control outputs known), and every scan chain of both levels shifts through the routed netlists.

The detailed route of top-route-20 ended with no violation, and every figure of its sign-off and of the target scripts equals that of top-route-19, which was built from the same sources at the same thread counts.

The release therefore stands as a routed, unsigned top with a signed-off partition, and the pending rows list what is open.
Fixes found since on top-route-19 (the clock nets' spacing rule, the repair on the extraction's layer RC, the partition views' input slew limit and the stores' M6 across the gap) are in later commits and have not been routed.
