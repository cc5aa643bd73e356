Top scan chains
===============

Run top-scan-1 placed ``jmx_top`` through detailed placement from the synthesized netlist and floorplan of commit 775f300, with the stitching hook after global placement and the partition abstract of that commit.
Before it, the placed top ran ``scan_in[3:0]`` straight to ``u_part_r3``, about 600 um north of the ports, and drove ``scan_out[3:0]`` from the last lockup latch, which opens at the falling edge.
Both missed the half-period port budgets.

The hook stitched every top flop::

    [INFO FLW-0979] 13111 top scan flops stitched into 8 chains of 22, 22, 22, 22, 3255, 3256, 3256, 3256 top flops, 18 reset samplers kept off the chain ends

With the partition chains of 747 and 748 flops (the partition's placement of the same commit) the chains are:

.. list-table::
   :header-rows: 1

   * - chain
     - top flops
     - partition flops
     - length
   * - 0
     - 22
     - 8 x 747
     - 5,998
   * - 1 to 3
     - 22
     - 8 x 748
     - 6,006
   * - 4
     - 3,255
     - none
     - 3,255
   * - 5 to 7
     - 3,256
     - none
     - 3,256

Timing of the scan paths, with placement parasitics and the flow's constraints, setup at the slow corner and hold at the fast one on ideal clocks.
The functional constraints gave the same figures on these paths.
Before is the top placed from commit 775f300 without the hook.

.. list-table::
   :header-rows: 1

   * - path
     - before (ps)
     - top-scan-1 (ps)
   * - ``scan_in[3:0]`` to the first stage, setup
     - -286.8 (into ``u_part_r3``)
     - +344.1
   * - ``scan_in[3:0]`` to the first stage, hold
     - +447.6
     - +2.5
   * - into ``u_part_r3/scan_in``, setup
     - -286.8
     - +250.9 (from the entry latch)
   * - last head flop to the entry latch, setup
     - none
     - +163.6
   * - last stage to ``scan_out[3:0]``, setup
     - -138.4 (from the latch)
     - +268.5
   * - ``scan_out[7:4]``, setup
     - tied low
     - +157.3
   * - whole top, WNS and TNS
     - -305.0 and -45,303
     - -312.3 and -45,974

Two misses remain between pairs and are not caused by the stitching: the RTL's latch after ``u_part_l1`` reaches ``u_part_r0/scan_in[3]`` at -20.0 ps and the one after ``u_part_l3`` reaches ``u_part_r2/scan_in[3]`` at -1.5 ps, as before (-20.1 and -1.0).
Each has half a cycle for about 187 um, one pair pitch.
The hold slack of 2.5 ps from ``scan_in`` is within the margin that the flow's hold repair adds after the clock tree.

The top check passed on the placed database, with ``scan_chains`` at 0 faults, and failed on the cut chain of its planted case.
The shift simulation in Icarus passed on the partition's placed netlist, 200 random bits through each of its four chains in about 10 seconds, and failed on the planted cut chain.
On the placed top of top-scan-1, with the eight partitions as the partition's placed netlist, every chain repeated its 200 bits after exactly its length in about 37 minutes on one thread::

    chain 0: 5998 flops, 0 of 200 bits wrong
    chain 1: 6006 flops, 0 of 200 bits wrong
    chain 4: 3255 flops, 0 of 200 bits wrong
    8 passed, 0 failed

Not run: the clock tree, routing and hold repair of this placement, the shift of the routed netlists, which do not exist yet, a planted cut at the top in the shift (it has one in the top check), and sign-off.

top-scan-2
----------

``make scan-shift-top`` on the routed netlists of top-route-14 and part-route-4, in Icarus, with the chain lengths of top-place-11's stitching (38, 34, 34, 34, 3,242, 3,243, 3,243 and 3,243 top flops) and the partition's four chains of 747 and 748::

    scan_shift: jmx_top, 8 chains of 6014 6018 6018 6018 3242 3243 3243 3243 flops shift through

Every chain shifts 200 random bits with none wrong.
The top's placement log was not in the routed top's folder, so the stitching line was read from the make log of top-place-11 (``TOP_LOG``).

top-scan-3
----------

``make scan-shift`` inside ``make signoff`` of the clean build, on the routed netlists of top-route-15 and part-route-5, in Icarus::

    chain 0: 6010 flops, 0 of 200 bits wrong
    chain 4: 3243 flops, 0 of 200 bits wrong
    8 passed, 0 failed
    scan_shift: jmx_top, 8 chains of 6010 6018 6018 6018 3243 3244 3244 3244 flops shift through

The partition's four chains of 747 and 748 flops shift through as well, and the four-state simulation of the same run keeps all 11 control outputs known after reset.
The stitching line came from this build's own placement log, so no ``TOP_LOG`` was needed.
