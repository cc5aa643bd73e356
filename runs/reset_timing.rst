AXI reset timing
================

The divider sampled ``axi_aresetn`` at every ``clk`` edge, while the port's budget of 853 ps counts from ``clk_axi``.
A path launched at a ``clk_axi`` edge and captured at the next ``clk`` edge then has 853 ps less the whole input budget, so it can never meet.
The fix takes ``axi_aresetn`` into ``axi_in_reset``, a ``clk_axi`` register, and lets the divider read only that register (specification, section Resets).

Runs reset-trial-0 and reset-trial-1 time the divider, the reset copies and the AXI4-Lite slave alone with ``scripts/reset_timing.sh``.
The script wires the three units as the top does, synthesizes them with Yosys on the regular-threshold slow (SS) libraries and times them in OpenSTA with the top's clocks, port budgets, 26 ps setup uncertainty and 5% derate, on ideal clocks and without wires.
Run reset-trial-0 is the RTL of commit 40c296d, taken into a folder by ``git show``, and reset-trial-1 the RTL with the fix::

    scripts/reset_timing.sh build/rtl_before      reset-trial-0
    scripts/reset_timing.sh                       reset-trial-1

Before, the reset port reaches the divider's run register on ``clk``::

    axi_aresetn (in)                     855.8
    _513_/Y (OA21x2_ASAP7_75t_R)         968.5
    _624_/D (DFFHQNx1_ASAP7_75t_R)       968.5   data arrival time
                                         798.5   data required time
                                        -170.0   slack (VIOLATED)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - worst setup slack (ps)
     - reset-trial-0
     - reset-trial-1
   * - from ``axi_aresetn``
     - -170.0, on ``clk``
     - +641.2, on ``clk_axi``
   * - from ``rst_n``
     - +257.9
     - +179.2, into the AXI registers
   * - into ``clk`` registers
     - -170.0
     - +301.6
   * - into ``clk_axi`` registers
     - +355.3
     - +179.2
   * - ``clk_axi`` to ``clk``
     - -170.0
     - +657.8

The new worst path runs from ``rst_n`` through the divider's stop condition into the slave's reset, launched at a ``clk`` edge between two ``clk_axi`` edges.

Not run: hold, the fast corner, scan flops and clock gates, the clock tree (the toggle register is clocked ahead of the tree at the top) and the whole top.
