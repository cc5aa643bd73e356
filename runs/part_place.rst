Partition placement
===================

Runs part-place-1 and part-place-2 took ``jmx_part`` from the scan netlist through detailed placement on the designed floorplan: a die of 88.668 um by 177.336 um, the four SRAMs in two R0 columns in the east half, every pin on the west edge and every third M6 track reserved.

part-place-1
------------

The first placement missed the period by 47 ps.
The worst paths all ended on scan-enable pins of scan flops, which the flow times because its SDC leaves ``scan_en`` free::

    startpoint: scan_en (input port clocked by clk)
    endpoint:   u_lane.history_line[214]/SE
    slack (VIOLATED)   -48.3 ps at global placement, -47.1 ps at detailed placement

The ``scan_en`` tree started with one BUFx12 that drove about 100 um of wire with no repeater: 101 ps of delay and a slew of 303 ps at its far end, which the setup time of the scan-enable pins then paid for again.

part-place-2
------------

``set_max_transition 200`` in the partition's SDC lets repair buffer the tree like any other net.
Nothing else changed.

.. list-table::
   :header-rows: 1

   * - figure
     - part-place-1
     - part-place-2
   * - WNS at global placement (ps)
     - -48.3
     - +34.0
   * - WNS at detailed placement (ps)
     - -47.1
     - +33.2
   * - TNS at detailed placement (ps)
     - not kept
     - 0
   * - worst functional path (ps)
     - not measured
     - +165.3, ``u_lane.read_rot[0]`` to ``u_lane.head_line[341]``
   * - utilization, placed
     - not kept
     - 53.7%
   * - placed cells, taps
     - not kept
     - 17,659, 2,902

The worst functional path runs through four buffers of the 512-load rotate select tree (330 ps) and five gates (241 ps).
The worst remaining path of the flow is still the ``scan_en`` tree into a scan-enable pin.
Hold at the fast corner on ideal clocks is -7.4 ps, from ``wr_data_q[114]`` into an SRAM data input, and is left for hold repair after the clock tree.
A trial global route of the placed partition, without a clock tree, had no overflow, with M3 the busiest layer at 39.6%.

Not run: the clock tree, routing, and the partition's sign-off beyond ``--early``.
