Top placement
=============

Run top-place-1 placed ``jmx_top`` with the eight partitions as macros from an abstract of the placed partition (run part-place-2), on the RTL as it stood between commits 1ca3d6c and 3556bb1, while the hub was still being completed.
A first detailed placement stopped on ``DPL-0036`` (legalization failed), and a second attempt completed.

The top misses the period by far more than the 43 ps allowed::

    tns max -423559.44
    worst slack max -630.83

The worst paths are all inside the hub::

    u_hub.g_slot[0].u_slot.ready_q[20]  ->  u_hub.g_slot[1].u_slot.flight_q[4]           -550.1 ps
    u_hub.g_slot[1].u_slot.ready_q[7]   ->  u_hub.ev_write_conflicts[0]                   -504.4 ps
    u_hub.g_slot[1].u_slot.u_store.u_regfile  ->  u_hub.g_step[1].u_step.address_forward_hist_q[15]   -312.5 ps

The first two are the two-slot grant: the first slot picks among its ready contexts, its banks are compared with every context of the second slot, and the second slot picks, all in one cycle, about 25 gate levels.
The third is the head address computed from the context store's read data in the cycle after the read, behind the macro's 218 ps access time.
An estimate of the hub alone, made before this run, showed the same paths, and also the ready-table entry write (-383 ps) and the context update (-253 ps).

The fix is in the RTL and not yet in a placed run: pick the leading slot a cycle ahead, keep each context's head line in the ready table so that the head request needs no store read, register a new ready-table entry before its flags are computed, and split the update over the cycles that the 16-cycle step loop leaves free.

Not run: the clock tree, the global route and its congestion map, and hold.

top-place-2
-----------

The top was synthesized and placed again on the RTL of commit 3556bb1: 40,983 cells at synthesis, of which 11,453 flops, 191 clock gates and 32 lockup latches, with the eight partitions and the two context stores counted as cells.
Placement ended with 66,333 cells of the top, 28,094 of them buffers, and missed further::

    worst slack max -880.76
    tns max -860644.25
    worst slack min 0.29

    u_hub.u_cand_fifo.offset_q[183]/D          -880.76 (VIOLATED)
    u_hub.g_slot[0].u_slot.written_q[1]/D      -822.47 (VIOLATED)
    u_hub.g_slot[0].u_slot.old_q[1]/D          -813.13 (VIOLATED)

The candidate queue had grown from 4 to 12 entries in that commit, and taking a candidate into a free context, with the flags of its new ready-table entry, became the worst path.
The restructured hub of commit d0fa48b registers a new entry before judging it and watches each queued candidate's line, which is what hub-estimate-2 measured.

hub-estimate-1 and hub-estimate-2
---------------------------------

Both placed the hub alone, on a die of about 98 um by 98 um, with global placement and timing repair at SS, 853 ps, 26 ps of uncertainty, the 5% derate, ideal clocks and 400 ps on every port, since each port crosses the spine.
They leave out the spine wires, the clock tree, routing, hold and the real port budgets, so they are estimates.
hub-estimate-1 was the hub of commit 3556bb1 and hub-estimate-2 the restructured hub of commit d0fa48b.

.. list-table::
   :header-rows: 1

   * - figure
     - hub-estimate-1
     - hub-estimate-2
   * - WNS before repair (ps)
     - -293
     - -152
   * - WNS after repair (ps)
     - -132
     - +0.25
   * - TNS after repair (ps)
     - -7,200
     - 0
   * - WNS after repair at a 750 ps check period (ps)
     - not run
     - -56
   * - cells before repair
     - 22,334
     - 27,434
   * - SLVT share after repair
     - 20%
     - 17%

The longest paths left are the pre-pick of G-1, at about 20 cells: the bank table into the bank registers, the previous grant through the next priority mask, and the reservation wheel through the next ready flags into the pick.

top-place-3
-----------

The top was synthesized and placed on the restructured hub of commit d0fa48b: 45,864 cells at synthesis, of which 12,276 flops, 195 clock gates and 32 lockup latches, with the partitions and the context stores counted as cells.
Detailed placement ended with 76,623 cells of the top, 34,068 of them buffers, and no timing repair, which the flow runs only after the clock tree::

    worst slack max -972.09
    tns max -479658.88
    worst slack min 0.27

    u_hub.g_slot[1].u_slot.waiting_q[19]/D     -972.09 (VIOLATED)
    u_hub.g_slot[1].u_slot.flight_q[30]/D      -970.60 (VIOLATED)
    u_hub.u_allocator.g_two_bus.lead_banks_q[10]/D   -939.35 (VIOLATED)

Every one of the worst paths starts at the leader's bank registers of the pre-pick, compares them with the banks of all 32 contexts of the following slot, picks among the survivors and updates that slot's ready table: about 20 logic cells, 12 placement buffers and several wire buffers of 70 to 100 ps, with the hub's cells spread over some 100 um by 100 um at the spine's placement density of 0.35.
The same hub had reached +0.25 ps in a placement of its own (hub-estimate-2), after timing repair and on a compact die, so that estimate did not represent the top.
The clock tree step ran on this placement without repair and gave -1,555 ps of setup and -1,421 ps of hold, the latter from ``clk`` into the ``clk_axi`` registers, whose tree was not yet balanced to ``clk``.
Two global routes of that database were stopped while the router was still removing overflow, so they gave no congestion figures.

The fix is in the RTL, which takes the second slot's dependence on the first slot's pick out of the grant cycle, and in the placement of the hub.

hub-estimate-3
--------------

The hub alone was synthesized with the project's synthesis settings and timed in OpenSTA at SS, 853 ps, 26 ps of uncertainty, the 5% derate and an ideal clock, register to register, with no placement or wires.
It compares the hub of commit d0fa48b with that of commit 0cffcb2, whose slots pick on their own.

.. list-table::
   :header-rows: 1

   * - figure
     - d0fa48b
     - 0cffcb2
   * - cells
     - 29,710
     - 24,346
   * - worst slack (ps)
     - +30.5
     - +70.4
   * - most logic levels
     - 16
     - 16
   * - grant path, ready flags to in-flight flags (ps arrival)
     - 780
     - 683

The worst paths left are the new ready-table entry's line computed from the context update (+70.4 ps, 16 levels), the candidate queue head into the context store write (+78.1 ps), the result bank select into the context update (+106.6 ps), the free flag (+110.7 ps) and the queue headroom (+120.3 ps).
The levels come from ABC mapped at 853 ps, which stops shortening a path once it meets that period, so they fall less than the delays.
Given top-place-3, wire delay at the top will take much more than the 70 ps of margin; these paths still need cutting before the top can meet the period.

hub-estimate-4
--------------

The hub was synthesized and timed alone by the method of hub-estimate-3, on the hub of commit 0cffcb2 and on the restructured hub of commit 6dcd9e5.
The restructured hub forms the ready-table positions of the next step a cycle ahead of the update and decodes the result bank there, judges a new ready entry at its store write, picks each slot's free context a cycle ahead, forms a candidate's offset and first step in an intake register, compares the clash banks as indices, returns a cancelled queue entry through a register and forms s + l - o in carry-save form.
The step loop stays at 13 cycles and the grant loop is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 0cffcb2
     - 6dcd9e5
   * - cells
     - 24,346
     - 26,250
   * - flops and clock gates
     - 7,002
     - 7,665
   * - cell area (um2)
     - 3,893
     - 4,225
   * - worst slack (ps)
     - +70.4
     - +193.8
   * - logic levels of the worst path
     - 16
     - 16
   * - most logic levels, paths under 250 ps of slack
     - 18
     - 16
   * - endpoints under 250 ps of slack
     - 623
     - 367
   * - step rate, workload and early runs (%)
     - 84.5, 84.8
     - 84.5, 84.7

The worst paths now are the update of the ready-table positions by the run (+193.8 ps), the grant into the waiting and in-flight flags (+196.0 ps), the precomputed forward history position (+196.6 ps) and the age adder of the limit stage (+201.6 ps).
The level counts hardly fell although the delays did.
ABC maps for the least delay of the whole hub and then recovers area on every path up to that delay, so short adders are mapped as ripple chains of 14 to 16 cells.
The levels therefore follow the hub's longest path as ABC sees it. A repeat of the mapping that printed ABC's critical path found the forward history position there before the carry-save change (589 ps in ABC's estimate) and 539 ps after it.
Bringing every path to about 10 levels needs that estimate lowered further, most of all in the grant path, which was not attempted here.
Not run: placement, wires, the clock tree and hold.

top-place-4
-----------

The top of commit 5eb5f42 (the hub of commit 0cffcb2) was synthesized and placed on the changed floorplan: a spine of 128 um instead of 96 um, the bus hub's 2,048 registers in the hub region with the hub's own, a hub region of 70 um instead of 100 um and a placement density of 0.6 instead of 0.35.
Synthesis gave 40,689 cells, 5,175 fewer than top-place-3.
The bounded setup repair after detailed placement (200 iterations on the worst tenth of the endpoints) then ran in a stage of its own::

    == before repair
    worst slack max -484.07
    tns max -89749.25
    worst slack min 0.62
    == after repair
    worst slack max -457.33
    tns max -52624.09

The hub's grant paths, which had missed by 972 ps, are no longer among the worst.
Of 3,264 failing endpoints, the groups below hold the worst ones.

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
     - cause
   * - ``scan_out``
     - 4
     - -457
     - the last lockup latch sits after the north pair, some 600 um from the ports
   * - divider registers
     - 5
     - -218
     - ``axi_aresetn`` sampled on ``clk`` (pending row ``axi_aresetn_divider``)
   * - ``wr_data``, ``wr_row`` of pairs 2 and 3
     - 496
     - -150
     - one write request register drives all four pairs, where the specification duplicates it
   * - context update, step state
     - 50
     - -91
     - the length adder of the update, a ripple chain of 16 cells
   * - free flag of each slot
     - 137
     - -91
     - a reduction of 32 free flags with the entry index, 18 cells
   * - ``tap_data`` at pair 0
     - 10
     - -89
     - a tap net left with a 674 ps slew after setup repair removed its buffers
   * - expired counter, allocator headroom
     - 34
     - -79
     - counter increment and headroom compare after a wide reduction

Commit 95789e1 duplicates the write request and turns the partition chains to run from north to south.
The placement repair now runs ``repair_design`` after the setup repair.
The hub paths were shortened in the RTL in parallel (hub-estimate-4), and the next placement takes all three changes.

top-place-5
-----------

The top of commit 0987148 (the hub of hub-estimate-4, the duplicated write request, the partition chains turned north to south, the AXI reset sampled on ``clk_axi``) was placed with the hub region at 96 um and a density of 0.5.
Synthesis gave 43,339 cells.
The placement's setup repair gave::

    == before repair
    worst slack max -304.95
    tns max -45303.22
    == after repair
    worst slack max -156.26
    tns max -2788.25
    worst slack min 0.42

The hub's paths and the write request are off the list.
The worst endpoints are the scan paths in the functional mode, which carry the test ports' half-period budgets: ``scan_in[3:0]`` into ``u_part_r3`` (-156 ps, some 600 um north of the ports) and the last lockup latch into ``scan_out[3:0]`` (-118 ps, since the latch opens at the falling edge).
The taps of pair 0 follow at -40 ps.
The stitching of the top's own chains is to put top registers at both ends of chains 0 to 3, next to the ports.

The spine was then measured by the nets whose pins lie on both sides of a horizontal line across it, on the placed database:

.. list-table::
   :header-rows: 1

   * - y (um)
     - top-place-4 (hub 70 um at 0.6)
     - top-place-5 (hub 96 um at 0.5)
   * - 150 and 250 (pairs 0 and 1)
     - 2,439 and 2,535
     - 2,692 and 2,792
   * - 320
     - 4,535
     - 7,304
   * - 335
     - 7,645
     - 5,264
   * - 372 (hub centre)
     - 3,416
     - 3,451
   * - 405
     - 7,924
     - 5,916
   * - 420
     - 5,107
     - 9,118
   * - 500 and 600 (pairs 2 and 3)
     - 2,654 and 2,106
     - 2,665 and 2,103

The peaks follow the region's edges, wherever they are.
The cell area in 10 um bands across the spine showed why: inside the region nearly all of the area is registers, at a fill of 0.25 to 0.43, and the hub's logic lies in bands of 30 to 40 um just outside it, with no register there.
Global placement keeps cells that belong to no group out of a region, and only the registers were in the group, so every hub path crossed the region's edge.
Commit 036302e adds to the region the logic that feeds the hub's registers, found backward from their D pins (16,714 cells, 5,279 um2 with the registers of the group).
Away from the hub the spine carries 2,100 to 2,800 nets, about the plan's 2,650.

top-grt-1
---------

A global route of the top-place-3 database (96 um spine, the hub of commit d0fa48b) was stopped after five rip-up passes, still overflowing.
Its congestion report gave a total overflow of 732,231, most of it on M3 (480,892) and M2 (110,713), then M5 (83,207), M4 (27,557), M7 (23,295) and M6 (6,567).
The spine was over capacity from y = 180 to 560 um, worst at the hub's edges, where 6,750 to 8,600 nets crossed each row against about 4,600 usable vertical tracks, and 3,970 to 4,260 elsewhere.
The overflow spilled over the inner 10 to 40 um of the partitions of pairs 1 and 2.
The database and the map were not kept, so this record holds the figures only.
The spine was widened to 128 um for top-place-4.

top-place-6 and top-place-7
---------------------------

Both placed the netlist of top-place-5 from the same floorplan, at a density of 0.5.
top-place-6 added to the hub region the logic that feeds the hub's registers (commit 036302e, 16,714 cells joined, 5,279 um2 in the group).
Its global placement ran the routability loop for 14 rounds, down to an estimated overflow of 858, and was stopped before it ended, in favour of top-place-7.
top-place-7 gave the hub no region at all (commit 2450210 run with a hub height of 0, which commit 46f1417 makes the only setting).
Its setup repair after detailed placement gave::

    == before repair
    worst slack max -208.26
    tns max -14326.50
    worst slack min -1.85
    == after repair
    worst slack max -134.76
    tns max -3372.58
    worst slack min -1.38

The worst endpoints are again the scan paths in ``func`` (``scan_in`` into ``u_part_r3`` at -134.8 ps, ``scan_out`` at -102.8 ps), then the taps of pair 0 at -39 ps and one hub register (``crd_count``) at -37 ps.
Hold is on ideal clocks.

The nets across the spine are flat along it:

.. list-table::
   :header-rows: 1

   * - y (um)
     - 150
     - 250
     - 300
     - 335
     - 372
     - 405
     - 440
     - 500
     - 600
   * - top-place-7
     - 2,692
     - 2,791
     - 3,275
     - 3,451
     - 3,012
     - 2,980
     - 2,994
     - 2,747
     - 2,103

The hub's registers lie between y = 260 and 520 um, around the context stores at the centre, against 320 to 420 um in the region of top-place-5.

top-grt-2
---------

A global route of the top-place-7 database (``3_place``, before the clock tree and before the top's chain stitching), with the flow's layer settings, M7 taken away over the partitions and 30 rip-up passes allowed, ended without overflow after 6 minutes 38 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2990021        731568           24.47%             0 /  0 /  0
    M3             4120512       1868516           45.35%             0 /  0 /  0
    M4             3316212       1061608           32.01%             0 /  0 /  0
    M5             3583166        929961           25.95%             0 /  0 /  0
    M6             1702598        393304           23.10%             0 /  0 /  0
    M7             1859323        298827           16.07%             0 /  0 /  0
    Total         17571832       5283784           30.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3171833 um
    [INFO GRT-0014] Routed nets: 68082

The first passes left overflow, which the rip-up passes removed; the congestion report of the first pass holds one gcell, at the south end, one track over.
The congestion map below shows the spine below 80% almost everywhere, with its densest part east of the hub; the partitions read as full because their layers belong to them.

.. image:: jmx_top_congestion.png

.. image:: jmx_top_layout.png

The layout picture shows the partitions, the context stores and the outline; the spine's standard cells are not drawn by the picture's display settings.
A route of the database after the clock tree, with its hold buffers and the clock on M6 and M7, was still running when this record was written.

top-place-8
-----------

The whole top of commit c9cb10a was synthesized and placed with the committed flow: no hub region, the top's chains stitched after global placement (8 chains, the partition chains with 31, 31, 30 and 29 top flops around them, and 3,247 or 3,248 top flops in each of the others) and the bounded setup repair after detailed placement.
Global placement ran 36 minutes, with the routability loop ending at an estimated overflow of 918.
The repair gave::

    == before repair
    worst slack max -461.13
    tns max -20787.83
    == after repair
    worst slack max -264.09
    tns max -6427.92
    worst slack min 0.22

The worst paths of ``clk`` are the taps of pair 0 at -39.8 ps, and the scan paths are no longer among them.
The -264.1 ps are in ``clk_axi``: the AXI ready and valid outputs, which commit c9cb10a had masked with registers of the divider clocked by ``clk``, against the AXI output budget.
Commit 7e3fac9 reverts that masking, and top-place-9 places the top without it.

top-grt-3
---------

A global route of the top-place-7 database after the clock tree (top-clock-5, with 1,806 hold buffers and the clock nets on M6 and M7 with their non-default rule) ran 55 minutes through two rounds of 30 rip-up passes, with the router dropping the non-default rule on 27 clock nets to relieve congestion, and was stopped without a final report.
The route of the same placement before the clock tree had ended without overflow in 7 minutes (top-grt-2), so the clock nets' layers and rule, or the hold buffers, are the suspects; the route was not analysed further.

top-grt-4
---------

The database of top-grt-3 (top-place-7 after the clock tree, 1,806 hold buffers) was routed again with the clock nets allowed from M4 up instead of M6 and M7 only, with the committed flow otherwise (commit of this record, ``MIN_CLK_ROUTING_LAYER`` = M4, set again before the route because the floorplan stores it).
The route ended without overflow after 6 minutes 40 seconds of routing (10 minutes 56 seconds with pin access), where top-grt-3 had not ended in 55::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2990039        759438           25.40%             0 /  0 /  0
    M3             4120512       1885793           45.77%             0 /  0 /  0
    M4             3316212       1055788           31.84%             0 /  0 /  0
    M5             3583166        939271           26.21%             0 /  0 /  0
    M6             1702598        399675           23.47%             0 /  0 /  0
    M7             1859323        312351           16.80%             0 /  0 /  0
    Total         17571850       5352316           30.46%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3209139 um
    [INFO GRT-0014] Routed nets: 71409

So the hold buffers were not the cause, and the 1,707 clock nets on M6 and M7, 32% and 61% of whose capacity the grid and the M7 keep-out over the partitions take, were.
The first passes left single overflows in gcells of zero capacity just inside the east partitions' pin edge, which the rip-up passes removed, as in top-grt-2.
The router's guides put the trunk and the pair lines on M5 and the last net to each partition clock pin on M2 to M6.
The tree had been estimated on M7, so its hooks now estimate it on M5, and the clock arrivals after routing are judged from the extracted top.

top-place-9
-----------

The whole top of commit 7e3fac9 (the masking of top-place-8 reverted) was synthesized and placed with the committed flow: no hub region, the top's chains stitched after global placement, the bounded setup repair after detailed placement.
Global placement and detailed placement took 27 minutes 51 seconds on five threads.
The repair gave::

    == before repair
    worst slack max -207.81
    tns max -14159.29
    worst slack min -1.47
    == after repair
    worst slack max -24.81
    tns max -1609.55
    worst slack min -0.60

The worst endpoints are the taps of pair 0, from the bus hub's registers 190 to 370 um away (-24.8 ps), and the worst ``clk_axi`` endpoint is ``axi_rresp`` at -3.7 ps.
This is within the 43 ps allowed at placement, on ideal clocks, with scan flops, clock gates, the 5% derate and 26 ps of setup uncertainty.
Hold on ideal clocks (-0.6 ps) waits for the clock tree and its repair, which did not run on this placement.

top-place-10 and top-place-11
-----------------------------

Both placed the whole top against the routed partition's hand-off views (part-route-2), where top-place-9 had read the placed partition's abstract, whose obstructions on M2 to M6 differ from the routed partition's and whose Liberty views carry no clock tree path.
top-place-10 ran the RTL of commit 8b67898 (flow of commit 90b0ff3), top-place-11 the RTL of the freeze (commit 6fb6422, the divider waiting for an idle AXI slave).
Global placement took 29 and 30 minutes on five threads.

.. list-table::
   :header-rows: 1

   * - figure after placement repair, SS, ideal clocks
     - top-place-9
     - top-place-10
     - top-place-11
   * - WNS before repair
     - -207.8 ps
     - -221.8 ps
     - -156.8 ps
   * - WNS after repair
     - -24.8 ps
     - -50.0 ps
     - -36.4 ps
   * - TNS after repair
     - -1,610 ps
     - not kept
     - -4,640 ps

With ideal clocks at the top and the partition's 255 ps of inner clock tree in its view, the partitions' outputs come late and their inputs early, so these figures are not comparable with top-place-9's; the tree puts the top registers at the port-register arrival (top-clock-8).
The worst endpoints after repair in top-place-11 are again the taps of pair 0 and the AXI slave's ready registers.

top-route-10
------------

The global route of top-place-10 after its tree (top-clock-6) ended without overflow in 10 minutes 37 seconds (maximum usage 46.7% on M3).
Its detailed route reached half of the first pass in 20 minutes with 19,552 violations and 35.4 GB of memory on six threads, and was stopped in favour of the route of top-place-11 on the freeze RTL, since the machine has 47 GB.

top-route-11
------------

The global route of top-place-11 after its tree (top-clock-8) ended without overflow in 10 minutes 41 seconds (maximum usage 48.1% on M3, 31.8% in all).
Its detailed route did not end.
On eight threads the first pass reached 80% in 28 minutes with 26,061 violations, and the kernel then stopped the router for want of memory at 44.8 GB, with a 3.6 GB run beside it.
Started again from the global route on six threads with nothing else running, the first pass reached 90% after 64 minutes with 29,099 violations and 43.7 GB, and it was stopped there, because the passes after it could not end within the time left for sign-off.
The router holds 10.2 million V1 shapes and 1.6 million M1 shapes, most of them the M1 and M2 rails of the spine's rows and their vias, against 0.97 million V1 shapes in the partition, whose route peaked at 16.8 GB.

So the top has no detailed route, no GDS and no sign-off run.
The route needs the whole machine for two hours or more at this size, and the next attempt is to run it alone on six threads from the saved global route (``5_1_grt``), after the clock changes that top-clock-8 and targets-2 call for, so that it routes the final tree.

top-route-12
------------

The grid of the top had a V1 cut every 36 nm along each M1 and M2 rail, the default of ``add_pdn_connect`` for two parallel followpin layers (``via1_2_125874_18_1_3496_36_36``, 3,496 cuts a row of the spine).
The M1 to M2 connection now has ``-cut_pitch {0.54 0.036}``, one cut every 0.54 um, which gives 0.68 million cuts in place of 10.2 million and leaves every other via array of the grid as it was.
The grid was rebuilt with the changed script on the global route of top-clock-9 (``pdngen -ripup``, then ``pdngen``), which changes no cell, no routing guide and no metal of M1 to M9.
The floorplan of the same commit built from scratch (synthesis identical to top-place-11's, byte for byte) gives the same count of every via type of VDD and VSS.

The detailed route then ran on eight threads.

.. list-table::
   :header-rows: 1

   * - first pass
     - top-route-11 (six threads)
     - top-route-12 (eight threads)
   * - V1 shapes of the region query
     - 10,243,640
     - about 0.7 million
   * - memory after track assignment
     - 6.2 GB
     - about 6.6 GB
   * - memory at 30%
     - 32.2 GB
     - 15.1 GB
   * - memory at 60%
     - 35.8 GB
     - 18.6 GB
   * - violations at 30%, 50%, 60%
     - 10,787, 19,048, 19,048
     - 10,672, 18,829, 18,829
   * - time to 60%
     - 29 min
     - 21 min

The violation count did not change with the vias, so the rail vias held memory but caused none of the faults.
The run was stopped at 60% of its first pass, because the lockup latches' clock of this tree missed hold by 118 ps at FF (top-clock-10), and the route was started again on the tree that followed.

top-route-13
------------

The global route after top-clock-10 ended without overflow in 13 minutes 45 seconds (47.4% on M3, 31.8% in all), and the grid was rebuilt with the thinned rail vias as in top-route-12 (869,571 V1 shapes in the router's region query).
The detailed route then ran on eight threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 39,328
     - 49 min 48 s
   * - 1
     - 7,833
     - about 55 min
   * - 2
     - 6,193
     - about 25 min
   * - 3
     - 528
     - about 10 min
   * - 4 to 20
     - 150, then 97 to 135
     - 2.5 to 8 min each

Its memory stayed between 21 and 28 GB.
From the fourth iteration on almost every fault is an M6 spacing fault 0.10 to 0.15 um inside a partition's pin edge (x = 90.83 um for the west column, 219.18 um for the east), between a top wire and the partition::

    violation type: Metal Spacing
        srcs: inst:u_part_l0 net:net61362
        bbox = (90.8280, 30.8480) - (90.8690, 30.8800) on Layer M6

The partition's LEF, written by ``write_abstract_lef`` with its default bloat, merges the M6 shapes beside the pins into wide rectangles that reach within 0.04 to 0.2 um of the edge, such as ``RECT 0.144 25.088 0.515 28.704`` beside ``tap_data[746]`` and ``tap_data[749]``, and the wide-metal spacing of those rectangles leaves no room for a top wire that reaches a pin on the next track.
Of the 527 M6 pins on the edge, 129 have such an obstruction within 0.1 um on a neighbouring track, which matches the count of faults that the router cannot clear.
The partition's own router sees the real, narrow shapes and routes those pins clean.
Views written with ``-bloat_factor 0`` should remove the faults, but that has not been tried.

The route was still running at its eighteenth iteration when this record was written, 4 hours 50 minutes after it began, and the top therefore has no GDS, no sign-off run, no flat timing on extracted parasitics and no layout picture of the routed top.

top-route-14
------------

The partition's views were written again from part-route-4, with the abstract's M6 obstructions kept as drawn (1,415 rectangles in place of 578 merged ones) and the lower layers merged as before.
Its pins are the same, line for line, as those of the views the top was placed against, so the placement and tree of top-clock-10 were carried over: the regridded global-route database of top-route-13 was written as DEF and read back with the new LEF, which gave the same instances, locations, orientations, nets, grid shapes and non-default rules.
The global route then ran again from that database without incremental repair, and the detailed route followed on eight threads, capped at 20 iterations.

Two starts were stopped in their first pass, because DEF does not carry what the floorplan keeps in the database:

.. list-table::
   :header-rows: 1

   * - start
     - lost setting
     - what the router saw
     - faults after the first pass
   * - 1
     - routing layers (the block read M2 to Pad)
     - global routes on M8, M9 and Pad, faults on V7 to Pad
     - 58,797
   * - 2
     - layer adjustment of 0.25
     - 0% derating on M2 to M6, guides packed into M2 and M3 (5,979 and 6,061 shorts)
     - 62,644
   * - 3
     - none (the platform's global-route script sourced again)
     - derating 25.4 to 31.6% on M2 to M6 and 60.0% on M7, as in top-route-13
     - 37,827

Both settings are now restored by the carrying script, and a check of the database after carrying finds the routing layers (M2 to M7, clock M4 to M7) and the adjustments equal to those of top-route-13.
Two do-not-touch marks on signal nets are not carried; no repair runs after the carry, so they do not matter here.
The third start's global route ended without overflow, and its detailed route went:

.. list-table::
   :header-rows: 1

   * - iteration
     - top-route-13
     - top-route-14
   * - 0
     - 39,328
     - 37,827 (41 min)
   * - 1
     - 7,833
     - 7,484 (53 min)
   * - 2
     - 6,193
     - 5,798 (21 min)
   * - 3
     - 528
     - 362 (11 min)
   * - 4
     - 150
     - 30 (3 min)
   * - 5 to 7
     - 97 to 135, to the 20th
     - 7, 7, 0

The route ended clean after its eighth iteration, 2 hours 11 minutes after it began, at 22.7 GB and a peak of 27.2 GB, and the router found no antenna fault.
The M6 faults at the partitions' pin edges did not appear, which confirms the cause given in top-route-13.
The top has 3,198,703 um of wire (1,129,866 um on M3 and 165,505 um on M7) and 359,567 fill cells.

The final report then stopped on the grid's drop analysis::

    [WARNING PSM-0020] M8 has zero resistance.
    [WARNING PSM-0020] M9 has zero resistance.
    [ERROR PSM-0021] Resistance map constains invalid values.

The platform gives the straps on M8 and M9 no resistance, so a hook before the final report now sets them to the extraction rules' resistance per micron at minimum width (8.4e-3 and 8.9e-3, as the platform gives M7 its own), and the final report and the GDS merge ran again in 6 minutes.
The flow's own drop analysis, with its default sources, then reads 15.7% on VDD and 18.0% on VSS at SS, against the 3% limit; the sign-off command's drop analysis with the bumps as sources is the figure that counts.

The layout picture of the routed top is ``runs/jmx_top_final.png`` (``make pictures``).
Its first version showed the spine black, because the picture script drew no nets and the spine's cells are too small to draw at that scale; a routed stage now draws its wires.

top-signoff-1
-------------

The first full sign-off run of the top, ``signoff run signoff/jmx_top.toml --record -j 6``, on top-route-14 with the partition's views of part-route-4.
These checks had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, crossings, grid, placement, coverage, macros, parasitics, corners, power
     - pass
   * - antenna, frozen, rebuilt
     - not applicable
   * - structure
     - fail: ``axi_bresp[0]`` and ``axi_rresp[0]`` constant, 25 unread inputs, none listed as allowed
   * - electrical
     - fail, 1 of 13 items: in ``shift`` 1,762 scan-enable pins over the slew limit at TT (1.31 ns against 0.32 ns), 1,388 at FF, 13 pins over capacitance
   * - slack
     - fail, 24 of 36 items: setup -433.4 ps at SS (``u_part_r1/line_bus`` to ``u_bus_hub.south_q[494]``), hold -95.3 ps (``func``, SS) to -328.9 ps (``shift``, SS), ``shift`` output hold -183 ps on ``axi_rdata``
   * - gatesim
     - fail, 0 of 24: every test of the synthesized netlist stops from the third random start and from the all-ones start on the partition model's bank-collision assertion in ``u_u_part_l1``
   * - equiv
     - fail, 5 of 6: ``scan_in[3:0]`` of ``u_part_r3`` differ, behind the four scan entry latches
   * - clocks
     - fail, 9 of 13: clock slew up to 206.7 ps at 236 clock pins at TT (60 ps allowed, worst ``u_hub.crd_count[7]``), port-register skew 44.0 ps at TT and 63.6 ps at FF (42.65 ps allowed)
   * - exceptions, constrained, sdc, mutants
     - pass (mutant survivors 16, 28, 100 and 104, as in mutants-8)
   * - routing
     - fail, 5 of 6: 4 shorts between the top's VDD and partition obstructions (M5 at x = 26.652 um in ``u_part_l0`` to ``l2``, M6 in ``u_part_l3``), all in the mirrored column
   * - rtl
     - fail, 4 of 6: 79 registers through the step units' age counters, which synthesis recoded, and the scan inputs of ``u_part_r3``

The sign-off's setup figure at SS (-433.4 ps) is 45 ps worse than flat timing's (-388.0 ps in targets-4). The command times the partitions by their Liberty views, as its note says, where flat timing reads their netlists and parasitics; the difference has not been traced path by path.
The scan-enable slew and the netlist simulation are new findings at this level.
The simulation stops at time 0: the partition's collision assertion is enabled by its ``rst_n`` and ``rst_q``, and inside the top ``rst_n`` is the hub's staged ``part_rst_n``, a register, which powers up high in the third random and the all-ones start, so the check reads the valid registers' power-up values before the reset has reached them.
The partition's own sign-off drives ``rst_n`` low from the start and never meets this.
The scan-enable slew has not been traced yet.

top-pdn-1
---------

The four shorts of top-signoff-1 come from the way pdngen builds the top's lower grid.
It cuts the thin M5 and M6 straps of the top grid only where they meet a partition's obstruction shapes, and the partition's abstract has gaps between those shapes, so straps ran through the partitions in pieces.
A query of the floorplan of the clean build at commit e6e8d3e found 201 top supply shapes on M5 and M6 that touch a partition's outline, some of them the full height of the die (VSS on M5 at x = 4.80 um, from 4.716 um to 728.604 um), 12 nm from the partition's own M5 straps.

The grid script now puts routing blockages on M1 to M6 over each partition before pdngen runs, and a hook after it removes them, so the top's router still sees only the partitions' own obstructions.
On the same floorplan database, pdngen with the blockages gives:

.. list-table::
   :header-rows: 1

   * - figure
     - without blockages
     - with blockages
   * - top M5 and M6 supply shapes touching a partition
     - 201
     - 0
   * - M6 to M7 vias over the partitions, each of VDD and VSS
     - 1,228 and 1,208
     - 960 and 960
   * - M7 strap pieces, VDD and VSS
     - 29 and 37
     - 14 and 14

The 960 vias a rail that remain are those on the partitions' M6 supply pins, so each partition keeps its connection to the top's M7 straps, and the M7 straps are no longer cut over the partitions.
The clean build was stopped in its clock tree step and started again from the floorplan with this change (commit 51e7ec5, placement top-place-12, 30 minutes on five threads); its placement repair ended at the same slack as before (-32.9 ps, TNS -2,099 ps on ideal clocks at SS), so the grid change did not move the placement.

top-logic-1
-----------

The structure, equivalence and RTL checks of the sign-off command ran on the clock-tree netlist of the clean build (``4_cts.odb`` of commit 51e7ec5, through a copy of ``signoff/jmx_top.toml`` kept in the build folder that names that database), so that the fixes of three failures of top-signoff-1 could be judged before the route ended::

    PASS  structure    7 of 7 items passed, 51 s
            note: constant outputs that are listed: 2
            note: unread inputs that are listed: 25
    FAIL  equiv        5 of 6 items passed, 137 s
            fail macros: 4 of 10932 macro inputs differ from the synthesised netlist: u_part_r3/scan_in[0], ...
    FAIL  rtl          4 of 6 items passed, 264 s
            fail registers: 79 of 13026 registers' next states differ from the RTL: u_hub.g_step[0].u_step.limit_age_q[0], ...
            note: 2 registers of the RTL have no partner: u_hub.g_step[0].u_step.address_age_carry_q[0], u_hub.g_step[1].u_step.address_age_carry_q[0]

Synthesis had removed the lowest bit of each step unit's age carry, which is always the constant one of a negation, and the comparison could not pair the RTL's register.
The RTL now stores the carry without that bit (commit eb5ef83).
The first partition's ``scan_in`` pins are fed by the scan entry latches after layout and straight from the ``scan_in`` ports in the RTL.
With ``scan_en`` low they reach only the SI pins of that partition's scan flops, so the top's configuration now holds them for the comparisons, with that reason.
An attempt to list them as rewired ports was refused (``[[inserted]] ports: u_part_r3/scan_in* matches no port of the final netlist``), because that key takes top-level ports only.
With both changes, on the same netlist::

    PASS  equiv        6 of 6 items passed, 47 s
            note: compared only with scan_en = 0, test_mode = 0, u_part_r3/scan_in* = 0
    PASS  rtl          6 of 6 items passed, 192 s

The twelve bench runs of ``scripts/bench.sh`` pass on the changed RTL, with a step rate of 84.5% in the workload run.

The netlist simulation of the same configuration (``--only gatesim``), on the synthesized netlist and the clock-tree netlist, with the checks armed only after twelve cycles in reset (commit 51e7ec5), passes all 24 items in 262 s, where top-signoff-1 failed every test from the third random start and the all-ones start.

top-route-15
------------

The top of the clean build (commit 51e7ec5, the placement and tree of top-clock-11, the views of part-route-5) was routed by ``make signoff`` on eight threads.
The global route ended without overflow in 14 minutes 6 seconds (46.5% on M3, 31.3% in all).
The detailed route ended clean after its ninth iteration, 2 hours 51 minutes after it began, at a peak of 28.6 GB, with other runs of this work beside it for part of the time:

.. list-table::
   :header-rows: 1

   * - iteration
     - top-route-14
     - top-route-15
   * - 0
     - 37,827
     - 39,275
   * - 1
     - 7,484
     - 7,957
   * - 2
     - 5,798
     - 6,190
   * - 3
     - 362
     - 417
   * - 4
     - 30
     - 44
   * - 5 to 8
     - 7, 7, 0
     - 12, 9, 9, 0

top-signoff-2
-------------

The full sign-off of the top that ``make signoff`` runs once the top is routed (``signoff run signoff/jmx_top.toml --record -j 6``, 63 minutes), on top-route-15 with the partition of part-route-5, from the clone at commit 51e7ec5, recorded in ``runs/signoff.csv``::

    SIGNOFF FAIL jmx_top (not signed off): 19 passed; failed: gatesim, structure, routing, ir; open: equiv, rtl, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stands alone, so the lock check had nothing to compare there; ``--only lock`` passes in the working checkout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, bench, crossings, placement, coverage, grid, parasitics, corners, macros, power, exceptions, constrained, sdc, mutants
     - pass (mutant survivors 16, 28, 100 and 104, as in mutants-8)
   * - lvs
     - pass: the GDS's metal and vias traced to the cells' pins, the partitions traced to their pins and not inside
   * - structure, gatesim, routing
     - the checks pass; each fails only on its pending row of top-signoff-1, under which nothing fails now, and the rows are removed
   * - equiv, rtl
     - open at commit 51e7ec5 as in top-signoff-1; ``--only equiv,rtl`` at commit eb5ef83's RTL and configuration on the same database passes both, apart from the stale rows, which are removed
   * - slack
     - open: func setup -454.7 ps at SS (4,165 endpoints, ``u_bus_hub.south_q[472]`` to ``u_part_l0/tap_data[472]``), -211.6 ps at TT, -71.9 ps at FF; ``div_phase`` output setup -243.4 ps; hold -221.1 ps (func SS, the divider into ``div_phase``) and -231.3 ps (func FF); shift hold -454.6 ps at SS; shift output hold -135.4 ps on ``axi_rdata``
   * - electrical
     - open: 3,049 pins over the slew limit at SS, 1,433 at TT and 1,119 at FF, worst ``place60730/A`` at 0.99 ns on a tap net; 4 pins over capacitance
   * - clocks
     - open: clock slew up to 167.5 ps at 236 clock pins at TT (60 ps allowed, worst ``u_reset.part_stage[6]``); port-register skew 181.6 ps at SS (42.65 ps allowed, ``u_reset.south_rst_n`` latest)
   * - ir
     - fail, new: 18.229% on VSS and 15.463% on VDD against 2%, at the context stores of the hub
   * - drc
     - pass: the deck ran on 465 of the die's 2,325 windows in 57 minutes (the command draws them), with the context stores as black boxes; 119,501 markers lie in 17 rules that stock blocks also break and are not judged
   * - levels, goals
     - pass

The slew failures were traced on the routed database with its SPEF at SS.
``place60730/A`` is a load of a tap net driven by ``place60733`` (BUFx6f) at y = 411 um, whose other loads stand 140 um below and 143 um above it, with 111.8 fF of wire.
The scan-enable net of the write path's first stage, ``net69745``, has a driver slew of 158 ps and 29.8 fF of wire over 50 loads, and the load slew of 0.88 ns comes from the wire's resistance.
On the placement estimate of the same nets (clock-tree database, top-clock-11) no scan-enable pin exceeded 308 ps, so the routed lower-metal wires carry far more resistance than the estimate, and the flow has no design-rule repair after global routing (``SKIP_INCREMENTAL_REPAIR = 1``, kept from the first route, which judged the spine's width).
The static drop is new at this level, since top-signoff-1 stopped before its drop analysis; the path from the context stores' M4 rails through their M5 straps to the top grid has not been traced.

At commit 68b7ee0, with the pending rows of top-signoff-1 removed, the changed RTL and configuration, ``signoff run signoff/jmx_top.toml --only structure,equiv,rtl,routing,gatesim`` on the same database (top-recheck-1, 24 minutes) passes all five::

    PASS  structure    7 of 7 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  rtl          6 of 6 items passed, 336 s
    PASS  gatesim      24 of 24 items passed, 420 s
    PASS  routing      6 of 6 items passed, 438 s
