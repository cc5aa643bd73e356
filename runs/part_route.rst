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
