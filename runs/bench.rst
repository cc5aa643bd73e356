Testbench and mutants
=====================

The testbench was written from the interface description and run against the RTL as soon as both existed.
The runs below are Verilator runs of all twelve bench runs (``scripts/bench.sh``) and the sign-off command's bench and mutant checks.

bench-1
-------

Every run failed on one fault and on nothing else::

    BENCH FAIL cycle 43: cand_ready low with only 4 candidates open

``cand_ready`` fell after four candidates in a row with the context stores nearly empty.
The south end sent a candidate to the hub only against a credit, held four credits, and got each one back about ten cycles later, so intake was one candidate in two cycles.
The interface also promised more than a store with one write port can give, because new contexts share that port with context updates.
The candidate queue at the hub now holds 12, which covers the credit loop, and the interface says that ``cand_ready`` falls only while that queue is full, which the bench checks.

bench-2
-------

The core reset runs then failed on ``match_valid high during core reset`` in the first two cycles of a reset.
The north end sees the core reset after two spine crossings, so a match that is already presented stays valid for up to three edges.
The interface now states that bound and that such a match is complete and correct, and the bench holds the design to it.
All twelve runs then passed, with ``FIGURE step_rate_pct 98.9`` on the workload and ``98.0`` on the early-candidate run.

mutants-1
---------

``signoff run signoff/jmx_top.toml --only mutants`` passed both bars in 673 s and left six survivors.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - survivor
     - answer
   * - ``jmx_context_update``: the length limit taken as met on every full step of the second step pipeline
     - A better test (below).
   * - ``jmx_bank``: the SRAM select ignores ``scan_en``
     - Not seen by a functional bench, which keeps ``scan_en`` low. The scan shift simulation on the netlist is the test for it, and it is not written yet.
   * - ``jmx_first_one`` and ``jmx_allocator``: the round-robin pick and its pointer changed
     - Only the order in which ready contexts are granted changes, which the interface leaves free. No bench can fail on it, so these remain survivors.
   * - ``jmx_pair_station``: a bit of the bus-busy chain stuck
     - The chain feeds only the assertion that no two partitions drive one bus, and mutants are drawn without assertions.
   * - ``jmx_lane``: the result register loads in every cycle
     - ``res_run`` is read only with ``res_valid``, so the change reaches no top port.

The surviving length mutant ends a backward phase that the window edge cut as a finished extension, without its forward phase.
The bench took any forward end on a beat boundary as a possible cut at the arrival pointer, and its only window-edge candidate ran on the first slot.
The model now allows such an end only where the packet port stood at most 8 beats past it when the last step could have been granted, which is at most 24 cycles before the output was last idle; the interface states both bounds.
The limits run offers six window-edge candidates one at a time, so that both slots get them.
A hand-made copy of the mutant, applied to both step pipelines, fails the limits run twice, and the design passes all twelve runs.
The mutant check has not been run again since.

mutants-2
---------

The CI dry run on the restructured hub (commit d0fa48b) passed both bars again, at 27 of 30 (90%) and 17 of 20 (85%), in 734 s, with six survivors.
Three are the ones already answered above (the SRAM select's ``scan_en`` term, the station's bus-busy chain and the lane's result register), and one is again a round-robin pick, which only reorders grants.
Two are new and have no better test yet:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - survivor
     - state
   * - ``jmx_cand_fifo``: the old flag of a queued candidate set on every push
     - Open. No run keeps candidates in the input queue while a window of arrivals passes, so no run shows a queued candidate expiring.
   * - ``jmx_issue_slot``: the load of a ready-table entry's forward bit inverted
     - Open. A wrong forward bit changes only which rule makes a waiting context eligible, and the two rules differ only for a forward context whose head line is still being written; no run has yet shown that case failing.

Both need a directed run, and both are listed as weaknesses of the bench until they have one.

bench-3
-------

On the restructured hub (commit d0fa48b) all twelve runs pass, with ``FIGURE step_rate_pct 99.0`` on the workload and ``97.8`` on the early-candidate run, in ``scripts/bench.sh`` and in the sign-off command's bench check of the CI dry run.

bench-4
-------

The hub of commit 0cffcb2 lets each issue slot pick on its own and cancels one of two same-cycle grants that meet on a bank.
All twelve runs pass, in Verilator and in the sign-off command's bench check, with a lower step rate because a cancelled grant issues no step::

    figures: bench_step_rate_pct=84.5 bench_early_step_rate_pct=84.8

The rates were 99.0 and 97.8 on the hub of commit d0fa48b (bench-3); the goal is 75.
The number of cancelled grants is not counted by the bench, and no assertion checks a cancelled grant directly; the conflict counters check them only through the AXI counter reads.

mutants-3
---------

``signoff run signoff/jmx_top.toml --only mutants`` on commit 0cffcb2 passed both bars in 567 s, at 27 of 30 (90%) and 16 of 20 (80%) in control logic, with six survivors.
Three are the ones answered earlier (the SRAM select's ``scan_en`` term, the station's bus-busy chain and the lane's result register), and one is again the ready-table forward bit in the head-line target (``jmx_issue_slot``, line 100), which still has no directed run.
Two are new.
A cancelled grant that still moves its slot's round-robin pointer (``jmx_allocator``, ``~cancel`` stuck at 1) only reorders grants, which the interface leaves free.
The forward bit of a new ready-table entry loaded with its write condition inverted (``jmx_issue_slot``, line 248) has no better test yet and is listed as open.
