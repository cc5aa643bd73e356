Design review
=============

The architecture was reviewed before design work by reviewers who had only the requirements and the plan, and a second time by reading the plan and the requirements alone.
Each row below is a fault that was shown with a concrete case, the fix that the design carries, and the test or run that covers it.
Rows R1 to R11 come from the first review and S1 to S4 from the second.
Rows C1 to C6 come from a review of the revised clock plan, made after the first full pass (flat timing put the latest sink at 910 ps and the skew at 310 ps); C4 to C6 were checked and do not hold.
The state of each covering test or run is kept in the README's table of targets and in the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A beat registered at the packet port in cycle T reaches the allocator in T+2, but a step granted in T+1 reads the beat's bank at T+8, the cycle of an eight-cycle write, so one bank sees a read and a write at once.
     - high
     - The write lands exactly 10 cycles after the packet port register, 8 cycles after the allocator has entered it in the reservation wheel, so every write is reserved before any step that could meet it is granted.
     - The bank assertion in ``jmx_bank`` that no bank sees two operations in one cycle, live in every bench run; bench run ``test=workload`` at two beats in three.
   * - R2
     - Both slots finish an extension in one cycle, or ``match_ready`` falls with up to 26 steps in flight, and the single north register loses matches; stopping grants instead lets waiting contexts age past the window.
     - high
     - A 32-entry match queue at the hub with a grant rule on its free entries, and expiry of contexts whose forward history line is about to leave the window.
     - Bench run ``test=stall``, with every match checked against the model and the ``EXPIRED`` counter checked.
   * - R3
     - A hash stage with less than eight cycles of latency offers heads that are still in the write path, and the plan dropped them, so every candidate for the newest bytes was lost.
     - high
     - Heads are accepted up to the arrival pointer, a step waits until its bytes are written, and the forward phase ends at the arrival pointer seen at the grant.
     - Bench run ``test=early``, whose hash stage hands over candidates in the cycle after their beat, with its step rate printed.
   * - R4
     - The kit's ``fakeram_256x128`` model ORs a write into the old word, so a rewritten history line holds the OR of old and new bytes, and the kit's ``fakeregfile_32x46`` model has wrong ports and ignores its mask.
     - medium
     - Both macros have the project's own behavioural models with plain overwrite and the macros' real ports, used in every simulation.
     - Bench run ``test=workload``, which runs past one wrap of the history and checks every match against the model.
   * - R5
     - At ``NBUS`` = 3 the third issue source writes updates beside the two slots, so two updates of one slot can meet on its single write port and one is lost.
     - medium
     - A per-slot update buffer that drains into free write cycles, built only if ``NBUS`` = 3 is chosen.
     - A bench run in which two updates of one slot meet, needed only if ``NBUS`` = 3 is chosen.
   * - R6
     - The divider stops ``clk_axi`` during a core reset, so an AXI reset inside a core reset is never sampled, the divider is unknown in a four-state simulation without a reset, and a master aligned to ``div_phase`` loses its phase.
     - high
     - The divider stops only during a core reset after a ``clk_axi`` edge has sampled the AXI reset, and restarts in a fixed phase when ``rst_n`` rises. ``div_phase`` is low while it is stopped, and the AXI domain is held in reset while it is stopped and for two ``clk_axi`` cycles after the restart. The divider reads ``axi_aresetn`` only through a ``clk_axi`` register, so an AXI reset that starts inside a core reset is always sampled, and one that also ends inside it keeps the AXI domain in reset until the core reset ends. In a four-state simulation the divider still starts unknown and leaves that state only with ``test_mode`` high for the first cycles of the reset. See also S2.
     - Bench runs ``test=core_reset``, ``test=axi_reset`` and ``test=both_reset``, each with an access in the first cycle after the reset. No bench run has an AXI reset that starts or ends inside a core reset.
   * - R7
     - The bus selects of the partition were one bit at every ``NBUS``, so no request could name bus 2 at ``NBUS`` = 3.
     - medium
     - The selects are ``$clog2(NBUS)`` bits with a minimum of 1, and at ``NBUS`` = 1 the unused bits are listed as allowed with their reason.
     - Lint and elaboration of both levels at ``NBUS`` = 1, 2 and 3 in CI (``make lint``).
   * - R8
     - Flat shift-mode timing held ``scan_en`` at 1, and OpenSTA passes no edge through an ICG whose test enable is held at 1, so most registers were untimed and the hold check across the boundary passed empty.
     - medium
     - The flat timing script sets the shift case on the scan flops' scan-enable pins, found by query, leaves the ICG test enables free, and fails on any unclocked register.
     - The flat timing script's shift run, and one run of it seen to fail with the case set on the port.
   * - R9
     - About 2,600 signals cross the spine vertically beside the hub, against about 1,500 vertical tracks in a 48 um spine, and wires over a partition cannot reach its pins.
     - high
     - The spine is 128 um wide (96 um in the plan, widened after the first global route, top-grt-1), and no bus runs over a partition.
     - Global route top-grt-2 of the placed top (before the clock tree): no overflow, at most 45% usage on M3, with its congestion map and layout picture under ``runs/``. A route after the clock tree has not ended yet.
   * - R10
     - The plan's own items add up to about 25,000 top cells before the clock tree and repair, against the estimate of 18,000.
     - medium
     - The specification carries the itemised estimate, and the first synthesis reports every level's count before ``NBUS`` is set.
     - The cell counts of each level at the first synthesis, in the README.
   * - R11
     - With the divider at the hub, the divided clock reaches the AXI registers at the south end through some 700 ps of tree, against the 714 ps limit.
     - medium
     - The divider sits at the south end beside the AXI logic, and the ``clk_axi`` sinks are balanced to the mean core arrival.
     - The insertion-delay report at every ``clk_axi`` sink: 517 to 523 ps at SS in the clock hooks' report on the placement estimate (top-clock-5); the one-corner report and flat timing have not run on it.
   * - S1
     - Both slots can grant in one cycle, and each checked only that the free queue entries exceed the steps in flight: with 10 entries free and 9 steps in flight both grant, and if all 11 steps end in a match the last one finds the queue full.
     - high
     - A grant is allowed only while the free entries are at least the steps in flight plus every grant of the same cycle, and the queue asserts that it never overflows.
     - Bench run ``test=stall``, whose short extensions nearly all end in a match while ``match_ready`` is low; the queue assertion in every run.
   * - S2
     - A core reset alone stopped ``clk_axi`` and cleared the AXI protocol state, so a read or write that the master had handed over never got its response and the master hung, and ``div_phase`` could announce an edge that never came.
     - high
     - The divider and the AXI protocol logic run through a core-only reset, the slave accepts nothing new during it and completes accepted accesses with SLVERR, and only both resets together hold the divider.
     - Bench run ``test=core_reset``, with a read and a write pending when ``rst_n`` falls, which first offers a read and a write at every ``clk`` offset around the first edge of a core reset.
   * - S3
     - The ready table held only state and two bank numbers, so the allocator could not tell a context on a written line from one on a line still in the write path, and could not detect expiry while no steps were granted.
     - high
     - The ready table keeps the next head position (bits 16:5), the next history bank and the forward history line of every context in flops, and registered eligibility and expiry flags are computed a cycle ahead of the grant. This adds about 1,900 flops and two comparators per context.
     - Bench runs ``test=early`` (newest bytes, waiting for the write) and ``test=stall`` (expiry with no grants).
   * - S4
     - With 17-bit positions and a guard of 128 bytes, a step granted at the oldest valid age returns after up to 320 bytes of arrivals with an age past 2^17, which then reads as recent, so the next step compares overwritten history.
     - high
     - The guard is 8 lines (512 bytes), expiry is judged while a context waits and when it returns from a step before it can be granted again, and the backward window limit is computed from the forward history byte's age plus the length so that it cannot wrap.
     - Bench run ``test=expiry``, which checks every match against the absolute history.
   * - C1
     - The first clock budget did not follow from the measured parts. The first pass spent 186 to 236 ps from the root to the partition pins, so with an 80 ps trunk the pins land at 266 to 316 ps, and with the partition's own 263 ps its port registers land at 529 to 579 ps and its latest sinks at up to 589 ps, against 595 ps.
     - high
     - The budget table of the specification (section Clock plan) is rebuilt from the measured parts: root at most 80 ps, partition clock pins at most 280 ps and within 10 ps of each other, published latency at most 480 ps, every core sink at most 540 ps. The clock pin moves to the west edge between pairs 1 and 2, the root-to-pin branches use large SLVT repeaters, and the partition tree drops to about 210 ps with SLVT buffers and gates.
     - The budget lines of the per-group arrival report at the clock-tree stage (``make jmx_top-clock``), and flat insertion delay and skew on extracted parasitics of both levels at SS and FF (``make targets``).
   * - C2
     - In ``shift`` the clock select bypasses the toggle register, so the AXI registers are clocked about 90 ps earlier (from an early tap) or about 130 ps later (from a balanced tap) than in ``func``, and scan links between the two clocks fail hold by 68 to 113 ps.
     - high
     - ``clk_axi`` is the output of a clock gate on the balanced core tree at the south end, enabled on every second cycle by the divider's phase register and opened by ``test_mode``, so it tracks the core tree in both modes. ``div_phase`` is that phase register.
     - Flat ``shift`` timing at SS and FF with no hold miss between the two clocks' registers and skew in both modes (``make targets``); the bench's reset runs, the power-up proof and the four-state run on the changed divider.
   * - C3
     - The channel between the west pairs 1 and 2 was given wholly to the top, but the reserved third of the M6 tracks stays free across the whole top, so a clock trunk on those tracks breaks the reservation.
     - low
     - The clock pin and trunk are on M4, and the M6 reservation continues through every channel.
     - The floorplan check's ``m6_reservation`` rule, which checks every reserved track from each pair's lower edge through the channel above it, on the placed and the routed top.
   * - C4
     - With every core sink near 450 ps, the ``match_`` outputs miss their 341 ps output delay by about 100 ps, counted from the ``clk`` pin.
     - none
     - Does not hold: port budgets count from the mean clock arrival at the registers, so an output register at that arrival keeps the full period less 341 ps, the uncertainty and its own delay.
     - The sign-off command's port budgets in ``func``.
   * - C5
     - The ``pkt_`` and ``cand_`` inputs, whose capture registers sit near 450 ps, fail hold at SS by 80 to 125 ps, counted from the ``clk`` pin.
     - none
     - Does not hold, for the reason of C4: the inputs' minimum delay of 0 counts from the mean arrival.
     - The sign-off command's port budgets in ``func``, hold at SS and FF.
   * - C6
     - At power-up both resets are low together, and a divider that stops while both are low gives the AXI registers, which have only synchronous resets, no edge to reset them.
     - none
     - Does not hold: the divider stops only once the slave reads idle, and a slave that is not idle gets a ``clk_axi`` edge by the second ``clk`` edge of the reset. The changed divider of C2 keeps that rule.
     - The power-up proof (``scripts/powerup_proof.sh``) on the changed divider, and the four-state run.
