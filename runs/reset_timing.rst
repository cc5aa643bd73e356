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

reset-trial-2
-------------

The divider now stops only when the slave reads idle, so the slave's registers feed the divider's run and ``div_phase`` registers (specification, section Divider).
Run reset-trial-2 is ``scripts/reset_timing.sh`` on the RTL of commit 6c59e50, against reset-trial-1 repeated on the RTL of main (commit 90b0ff3) with the script of that commit.
The repeat gave the figures of reset-trial-1 above.
The new worst ``clk_axi`` to ``clk`` path runs from ``write_ready``, unbuffered with 89 loads in this trial, into the run register::

    _593_/QN (DFFHQNx1_ASAP7_75t_R)      280.6
    _531_/Y (AND3x1_ASAP7_75t_R)         384.1
    _272_/Y (NAND5xp2_ASAP7_75t_R)       434.9
    _274_/Y (OA21x2_ASAP7_75t_R)         479.8
    _630_/D (DFFHQNx1_ASAP7_75t_R)       479.8   data arrival time
                                         817.8   data required time
                                         338.0   slack (MET)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - worst setup slack (ps)
     - reset-trial-1
     - reset-trial-2
   * - from ``axi_aresetn``
     - +641.2, on ``clk_axi``
     - +654.3, on ``clk_axi``
   * - from ``rst_n``
     - +179.2, into the AXI registers
     - +198.1, into the AXI registers
   * - into ``clk`` registers
     - +301.6
     - +258.9
   * - into ``clk_axi`` registers
     - +179.2
     - +198.1
   * - ``clk_axi`` to ``clk``
     - +657.8
     - +338.0

The AXI4-Lite outputs were timed in the same sessions with an added report of the worst path to each output port.
Each is still driven by one ``clk_axi`` register through at most an inverter, and that register now also feeds the idle condition.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - output slack (ps)
     - reset-trial-1
     - reset-trial-2
   * - ``axi_awready``, ``axi_wready`` (``write_ready``)
     - +347.8
     - +352.8
   * - ``axi_bvalid`` (``write_response``)
     - +693.2
     - +692.9
   * - ``axi_bresp[1]``
     - +707.6
     - +700.2
   * - ``axi_arready`` (``read_ready``)
     - +625.0
     - +622.2
   * - ``axi_rvalid`` (``read_response``)
     - +694.0
     - +692.7
   * - ``axi_rresp[1]``
     - +701.3
     - +693.4

``axi_bresp[0]`` and ``axi_rresp[0]`` are constant and have no path.
The extra load costs at most 7.9 ps here, on ideal clocks and without wires.
In top-place-9 the worst ``clk_axi`` endpoint was ``axi_rresp`` at -3.7 ps after repair, so the placed top must show whether repair isolates the new load; the top has not been placed with this change.

powerup-proof-1
---------------

``scripts/powerup_proof.sh`` on commit f83b18f proves in SymbiYosys (Yosys 0.69, yices, ``multiclock on``) that the divider, the reset copies and the slave, wired as in the top with every register starting free and ``test_mode`` low, reach the same stop from every start.
Both resets are sampled low at the first 16 ``clk`` edges and ``rst_n`` high after them, with ``axi_aresetn`` and the AXI4-Lite inputs free after the release and every input changing only while ``clk`` is low.
The bounded check runs 56 solver steps (28 ``clk`` cycles) and asserts:

* the ready and valid outputs low, the responses OKAY and ``write_valid`` and ``read_take`` low from the first ``clk_axi`` edge, and from the third ``clk`` edge in any case, up to the fourth edge after the release,
* ``clk_axi`` and ``div_phase`` low and the AXI domain held from the third edge to the end of the reset,
* after the release, ``div_phase`` high in the first cycle and every second one after it, and the AXI domain held up to and including the second ``clk_axi`` edge and not after it.

A cover run reaches cycle 25 under the same assumptions, so they are not empty::

    powerup-proof: reached cover statement jmx_powerup_check.run_end at jmx_powerup_check.sv:175.5-175.36 step 49
    POWERUP PROOF PASS

``tests/cases/powerup_proof_fails.sh`` plants the stop of main, without the idle condition, and the proof fails on ``idle_in_reset`` at step 5, the third ``clk`` edge, as it must.
By hand, three more copies failed as well: the response codes left out of the idle condition and ``read_take`` left out (``idle_in_reset``, step 5), a hold count of 2 (``restart_hold``, step 37) and ``div_phase`` set without the run condition (``stopped_in_reset``, step 5).
The proof does not cover ``test_mode`` high, a power-up with ``axi_aresetn`` high, or resets longer than 16 cycles, for which the stopped state holds by the argument in the specification.

powerup-proof-2 and the divider's clock gate
---------------------------------------------

Commit 16f4e99 makes ``clk_axi`` at an ``ICGx4_ASAP7_75t_R`` clock gate on ``clk`` (``u_clock_divider.u_clock_gate.u_cell``), enabled by the ``div_phase`` register and opened by ``test_mode``, in place of the toggle register and the test-mode clock select, with review row C2 as its reason.
``div_phase`` is now the gate's enable register, ``div_phase <= !stop && !div_phase``, and the hold count starts at 2 and falls at each ``clk_axi`` edge, because the gated clock rises in the same simulation step as ``clk`` and the slave sees the count from before each edge.
The count differs from the old one only from a power-up state in which the hold is set while the slave is busy, where it now holds the AXI domain for two ``clk_axi`` edges instead of three, a state that normal operation cannot reach.

On that commit ``scripts/powerup_proof.sh``, with a latch-and-AND model of the gate cell (``model/ICGx4_ASAP7_75t_R.sv``), passes all 56 steps and reaches its cover at step 49::

    POWERUP PROOF PASS

The planted stop without the idle condition fails at step 5, as it must, and by hand so did a count starting at 3, a count starting at 1, the stop condition removed, the test enable tied high and the count falling on the wrong edges.
On the same commit lint and elaboration pass 12 of 12, the bench 12 of 12 (``core_reset``, ``axi_reset`` and ``both_reset`` with an access in the first cycle after each reset; 84.5% and 84.7%), the four-state simulation leaves 0 of 11 control outputs unknown, and the sign-off command's design (14 of 14) and bench (15 of 15) checks pass, with 100% of lines and 99.73% of branches covered.
The mutant check caught 27 of 30 (90%) and 18 of 20 in control, with a new survivor in ``jmx_reset_pipe`` (``register_rst_n`` stuck at 1), which the exact ``CYCLES`` check of bench-11 now catches (mutants-11).
The top synthesizes to 43,115 cells (43,214 for the earlier divider), and the constraints find the gate's output by query in both modes: in ``func`` all 74 AXI4-Lite registers are on ``clk_axi``, and in ``shift`` ``test_mode`` is left free so that ``clk`` reaches them through the open gate.
The divider's trial timing (``scripts/reset_timing.sh``) keeps its slack within 8 ps of reset-trial-2, the worst path from ``rst_n`` at +190.1 ps.
