Integration notes
=================

Jabugo-MX is delivered as a hard block, ``jmx_top``, of 309.906 um by 744.12 um with eight ``jmx_part`` instances inside.
The chip places two of them, one per traffic direction.
Ports, registers and the rules seen at them are given in the interface description, and sizes, timing and the clock plan in the specification.

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - item
     - content
     - status
   * - partition abstract
     - LEF and Liberty of ``jmx_part`` at SS, TT and FF, and its constraints with the port budgets in func and shift
     - built by ``make views`` in ``build/views/jmx_part``, each Liberty view in a session with only its corner loaded, each mode's constraints in a session at SS
   * - partition clock latency
     - for each corner, the published latency (SS and FF) and the partition's mean port-register arrival from its clock pin
     - measured in the Liberty view's session on the routed partition with its SPEF
   * - partition layout
     - GDS, netlist, and the SPEF of each corner
     - built by ``make views``
   * - top layout
     - GDS of ``jmx_top`` with all eight partition instances
     - routed with no router violation (top-route-25), where DRC and LVS pass, but not signed off; ``make views`` checks the eight instances in it
   * - top views
     - LEF, Liberty at SS, TT and FF, netlist, the SPEF of each corner, and the constraints in func and shift of ``jmx_top``
     - built by ``make views`` in ``build/views/jmx_top``, each Liberty view with the partition's view of the same corner; written from the routed top of top-route-25, and not part of the release run
   * - clock plan
     - the clock plan (pin, tree, arrivals at each corner and the conditions at the pin), with its budget in the specification, section Clock plan
     - written, with the tree-stage figures of top-clock-29 and the flat figures of targets-13

The partition's LEF gives its pins and, as obstructions, its own shapes on M1 to M6.
Below M6 the shapes of each layer are merged into wide rectangles.
On M6 they stay as drawn, because a merged rectangle beside an edge pin takes the spacing of wide metal, which a wire reaching the next pin cannot keep.
The top's LEF is written the same way.
Each Liberty view is written without a driving cell on the clock, which would otherwise be counted into every arc, and the constraints of each mode are those of sign-off, driving cells included.
Every input pin of a partition view carries a slew limit of 200 ps, the limit of the partition's own constraints, because the view's setup and hold values are single figures taken at the slew of the driving cell (``BUFx2_ASAP7_75t_R``).
ASAP7 has a single set of RC rules, so the SPEF of every corner is the same extraction.

Ports and edges
---------------

The packet, candidate, AXI4-Lite, test and reset ports and ``div_phase`` are on the south edge, within the 128 um of the spine.
The clock pin ``clk`` is on M4 at mid-height of the west edge (y = 372.06 um), in the channel between the west pairs 1 and 2.
The match ports are on the north edge, also within the spine.
The south and north pins are on M5.
The port budgets are given in the specification, section Port timing.
They count from the mean clock arrival at the registers of the block, so the chip must clock its registers on these ports at a matching arrival.

Clocks
------

``clk`` enters at the west pin and is the only clock input, and a trunk on M4 carries it east along the channel to the root at the hub.
``clk_axi`` is made inside by a clock gate that passes every second ``clk`` pulse, and is not a port.
Its rising edges are ``clk`` edges, and it is high only in the high phase of ``clk``.
The AXI4-Lite master must run at half the core rate in the phase that ``div_phase`` gives, with its clock edges at the ``clk`` edges that end a cycle with ``div_phase`` high.
A master clocked by ``clk`` with ``div_phase`` as its clock enable stays aligned without a divider of its own, also after the divider restarts.
``div_phase`` comes straight from the register that enables the gate, so it has the output budget of the other core outputs against ``clk`` (specification, section Port timing).
A master that divides the clock itself must realign to ``div_phase`` after every core reset that overlapped an AXI reset.

Resets
------

Both resets are synchronous and active low, and each must be held low for at least 16 ``clk`` cycles.
``axi_aresetn`` is sampled only on ``clk_axi`` and has the AXI4-Lite budget, like the other AXI4-Lite inputs.

* A core reset alone (``rst_n``) clears the core and leaves the AXI4-Lite protocol running. No new access is accepted after the first edge at which ``rst_n`` is sampled low until the register block leaves reset, and an access already accepted completes with SLVERR. In the ``clk`` cycle after each ``clk_axi`` edge the readies follow the ``rst_n`` pin, so a ready falls within that cycle when ``rst_n`` falls in it, inside the budget that the specification gives under Port timing.
* An AXI reset alone (``axi_aresetn``) clears only the AXI4-Lite protocol state, and the configuration is kept.
* A core reset during an AXI reset stops the divider once a ``clk_axi`` edge has sampled ``axi_aresetn`` low, and ``clk_axi`` and ``div_phase`` stay low. It restarts in a fixed phase at the first edge at which ``rst_n`` is high, and the AXI4-Lite slave then stays in reset for two more ``clk_axi`` cycles. Releasing ``axi_aresetn`` earlier has no effect until then.
* After an AXI reset ``axi_bresp`` and ``axi_rresp`` read OKAY until the first response.

After ``rst_n`` rises, ``cand_ready`` rises within 8 cycles while ``enable`` keeps its reset value.
An access can be made in the first ``clk_axi`` cycle after the AXI4-Lite slave leaves reset.

Routes across the block
-----------------------

A third of the M6 tracks is left free over every partition for chip routes, running east and west.
Over each partition these are bands of 30 tracks at the start of every 90 tracks (1.92 um in every 5.76 um), counted from the partition's lower edge, with track k at y = 0.016 + 0.064k um from that edge.
The bands continue through the channel above each pair, counted from the same lower edge, and run across the whole die, the spine included.
On the other M6 tracks outside the partitions the block carries its own wires.
The chip must place the block on a multiple of 0.192 um in y so that these tracks fall on the M6 tracks of the chip.
No other layer is free, since the block uses M1 to M7 and carries its power grid on M8 and M9.

Power
-----

VDD and VSS have one M9 pin for each supply bump over the block, and the chip's bumps must stand at these pins (see the specification, section Supply pins).
Positions are from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - bump pitch and pad
     - 50 um, 25 um pads
   * - columns
     - 6, at x = 29.953 + 50i um
   * - rows
     - 15, at y = 22.06 + 50j um
   * - VDD
     - the 45 sites with i + j even
   * - VSS
     - the 45 sites with i + j odd

The block keeps its static IR drop within 3% per rail of the 0.7 V supply at the typical corner, 1% in the partitions and 2% in the top grid, measured from these pins.
The chip grid must deliver the supply at those pins, and its drop comes on top of that.
The macros are estimated at 98 mW per block, and the cell power will follow from the activity of the workload run.

Test
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, in the order given in the interface description, section Test.
Shift is at 100 MHz with ``scan_en``, ``test_mode`` and ``rst_n`` high, and ``test_mode`` stays high through scan test.
Lockup latches inside the block follow every partition chain, so the chip can connect the chains directly.
The SRAMs are not selected while ``scan_en`` is high.
In functional operation ``scan_en`` and ``test_mode`` must be low.
The ``shift`` constraints of both levels hold the scan flops' scan enables at 1 rather than the ``scan_en`` port, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, and a case on the port would leave the gated registers without a clock.
The top's ``shift`` constraints also hold ``rst_n`` at 1, because the readies' reset gating is a path from the ``rst_n`` pin to ``axi_awready``, ``axi_wready`` and ``axi_arready`` that the half-period port budgets of ``shift`` leave no time.
