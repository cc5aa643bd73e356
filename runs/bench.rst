Testbench and mutants
=====================

The testbench was written from the interface description and run against the RTL as soon as both existed.
The runs below are Verilator runs of the bench runs (``scripts/bench.sh``) and the sign-off command's bench and mutant checks.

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

bench-5
-------

The run ``+test=expiry +seed=3`` gave way to a ``queue`` run (commit fe4f97f), which stops the packets below a period-7 history and offers single-step extensions with ``match_ready`` low.
Grants must then stop with the 32 queue entries and the 4 entries of the north stage full, so exactly 36 matches wait, and every single take lets exactly one more step through.
The bench checks both after each of 22 single takes, and that the steps equal the matches.
While the input queue is full, a candidate past the expiry age enters it behind young ones, and it must be the only one to expire.
In six rounds the run then offers up to 29 candidates for the first half of a line with the beat that holds them, and sends the second half only after all have ended, so their forward steps end at the pointer in mid-line while long extensions and expired candidates write the stores.
The limits run adds ``MIN_LEN`` = 200 against copies of 150 and 250 bytes.
All twelve runs pass in ``scripts/bench.sh`` in 2.2 s together, with ``FIGURE step_rate_pct 84.5`` and ``84.8`` on the early-candidate run.

coverage-1
----------

``signoff run signoff/jmx_top.toml --only coverage`` on commit 900eb93 gives 100% of lines (825 of 825) and 99.42% of branches (340 of 342), against 99.88% and 99.12% before the queue run and the limits additions.
Two branch arms stay open and have no exclusion:

* the ``test_mode`` arm of the clock multiplexer (``jmx_clock_mux``), which no functional run selects, because the bench holds ``test_mode`` low,
* the carry into the upper half of a counter (``jmx_registers``, line 126), which needs 65,536 events of one counter, more than any run counts.

mutants-4
---------

``signoff run signoff/jmx_top.toml --only mutants`` on commit 900eb93 caught 28 of 30 (93%) and 17 of 20 (85%) in control logic, in 584 s, against 27 of 30 and 17 of 20 on the same draw before (commit 40c296d).
The queue run catches the old flag of the candidate input queue set on every push.
Five survivors remain.
The SRAM select's ``scan_en`` term, the station's bus-busy chain and the round-robin pointer moved by a cancelled grant are answered in the records above.
Two forward-bit mutants of the ready table have no test yet:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - survivor
     - state
   * - ``jmx_issue_slot``, line 100: the forward bit inverted in the head-line target of context 3 of slot 1
     - Open. A forward context whose line is not written while packets flow needs its second beat, and while they pause it is eligible through the settled pointers, where the target has no part. A backward context is always loaded with its head beat already readable, four cycles after the beat and five after its candidate. The mutant therefore only delays a forward step until the packets pause.
   * - ``jmx_issue_slot``, line 248: the forward bit of context 12 of slot 0 loaded on every cycle but its own load
     - Open. The bit follows the last write of the store, and a forward context that waits on a half-written line hangs only when a backward or new context is written after its own update and before its grant. A hand-made copy of the mutant on every context of slot 0 hangs the queue run, and on context 12 alone it does not.

four-state-1
------------

``scripts/four_state.sh`` (commit 900eb93) resets both domains for 20 cycles in Icarus 13 with the project's SRAM models, runs 32 cycles and judges every control output from the first ``clk_axi`` edge after the release.
It fails on 2 of 11 outputs::

    four-state: axi_bresp unknown (000000xx) from cycle 22, resets sampled high from edge 21
    four-state: axi_rresp unknown (000000xx) from cycle 22, resets sampled high from edge 21
    FOUR STATE FAIL 2 of 11 control outputs unknown

Both response codes load only with a response and have no reset, and they are listed as pending under ``four_state``.
The slave's ready and valid outputs are also unknown while both resets are low, because the divider is held and the slave sees no ``clk_axi`` edge until the first one after the release, one cycle after it.
The interface says that these outputs are low while the AXI reset lasts, which a power-up with both resets low does not meet in four-state simulation.
``tests/cases/four_state_fails.sh`` removes the reset of the slave's write response and of the candidate credits in two copies of the RTL, and the script fails on ``axi_bvalid`` and ``cand_ready``, as it must.

four-state-2
------------

The same script ran on the merged RTL of commit a24abe4, in which the AXI domain resets ``axi_bresp`` and ``axi_rresp`` to OKAY and ``axi_aresetn`` is sampled only by a ``clk_axi`` register.
The testbench now holds ``test_mode`` high for the first four cycles of the reset, as the specification's reset section requires of a four-state run, so that ``axi_in_reset`` is clocked from ``clk`` and the divider leaves its unknown start::

    FOUR STATE PASS 341 samples of 11 control outputs known

No control output was unknown in the last four cycles of the reset either, so the note of four-state-1 on the ready and valid outputs during a power-up reset no longer applies to this run.
A power-up that holds ``test_mode`` low throughout stays unknown in the AXI domain, which the specification states.

mutants-5
---------

The mutant run on the merged RTL of commit a24abe4 (the hub of hub-estimate-4, the AXI reset sampled on ``clk_axi``) drew a new set and caught 28 of 30 (93.3%) and 17 of 20 (85%) in control logic, in 567 s, against bars of 85% and 70%.
Five survivors remain::

    survivor 16 (all): rtl/jmx_bank.sv:42: '!scan_en' stuck at 1
    survivor 28 (all): rtl/jmx_issue_slot.sv:105: forward_q[3] inverted in the head-line target of slot 1
    survivor 100 (control): rtl/jmx_pair_station.sv:27: drive[0] stuck at 1 in the bus-busy chain of u_station2
    survivor 104 (control): rtl/jmx_allocator.sv:186: '~cancel[s]' stuck at 1 in the in-flight count above_next
    survivor 111 (control): rtl/jmx_issue_slot.sv:281: the write condition of forward_q inverted

Survivors 16, 28 and 100 are of the kinds answered in mutants-4.
Survivors 104 and 111 are new with the restructured hub and have no test yet.

bench-6
-------

``scripts/bench.sh`` on commit 2450210, after the merge of the restructured hub, the AXI reset change, the queue run and the clocked station assertions: 12 of 12 runs pass, with a step rate of 84.5% on the workload run and 84.7% on the early-candidate run.

mutants-6
---------

The run on commit a24abe4 (``signoff run signoff/jmx_top.toml --only mutants -j 4``) caught 28 of 30 and 17 of 20 and left five survivors: the SRAM select's ``scan_en`` term (16), the ready-table forward bit inverted in the head-line target of entry 3 of slot 1 (28), the station's bus-busy chain (100), the round-robin pointer moved by a cancelled grant (104) and the forward bit of a slot 0 entry loaded on every cycle but its own load (111).
Survivors 16 and 100 keep the answers of mutants-1.

The half-line rounds of the queue run (bench-5) ran six times with 14 to 29 candidates, so the waiting forward contexts took only the lower entries of each store.
A forward bit that follows the last entry loaded hangs the run only where a waiting forward context sits on it and a backward or new context is loaded after it.
The run now has 32 rounds with 14 to 54 candidates, where a head past the 31st is offered again with another history position, and the 24 expired candidates of a round come 1 to 5 cycles apart instead of every 3 cycles.
Its watchdog is 80,000 cycles, and the run takes 49,770.
A hand-made copy of survivor 111 on one entry of slot 0 at a time hangs the queue run (``the design did not drain``) for 15 of the 32 entries (7 to 16, 20, 21, 23 and 24), against 3 of 32 (8 to 10) with the old rounds.
A mutant on entries 0 to 6, 17 to 19, 22 or 25 to 31 would still survive.

The mutant check on commit d75facf drew the same 50 mutants and took 465 s::

    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (5 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - commit a24abe4
     - commit d75facf
   * - all modules
     - 28 of 30 (93%)
     - 28 of 30 (93%)
   * - control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - survivors
     - 16, 28, 100, 104, 111
     - 16, 28, 100, 104

Survivor 28 changes no port in any run.
A copy of the RTL that prints every ready-table entry loaded with its bytes not yet written found 1,406 such entries in the twelve runs of commit d75facf (1,390 in the queue run, 12 in ``axi_reset`` and 4 in ``limits``), all of them forward entries whose head beat was already readable, and no backward entry.
The target only marks such an entry written when the readable pointer steps past it.
With the forward bit inverted the target of a forward entry is its head beat, which the pointer has already passed, so the entry waits until the pointers settle, which the design also allows, or until the pointer comes round to the same four low bits 16 beats later.
The step then covers the same bytes later and gives the same match.
A forward context cannot return from a step before the first beat of its next line is readable, because the step that continued into that line was granted with the hub arrival pointer past the line end.
Had the pointer stood at the line end, the arrival limit would have shared the count with the line limit and ended the extension (interface description, section Extensions).
With the inversion on every entry of both slots all twelve runs pass, with the same counters as the RTL in the workload, early, limits and queue runs, and the interface bounds no time between a context becoming eligible and its grant, so no port check can see it.
A trial stimulus that sent one line every 18 to 23 cycles, with its two beats 1 to 3 cycles apart, brought forward contexts to the arrival pointer while packets flowed, but each one that caught up ended at the line end for the reason above, and it was not kept.

Survivor 104 breaks a rule that the specification states (Issue and allocation, section Grants), but the pick order is seen only inside the hub, which the bench does not reach, and the specification does not say which free entry a new context takes, so the order of grants cannot be predicted from the ports.
A hand-made copy with the term forced on both slots passes all twelve runs, with ``step_rate_pct`` 85.1 on the workload run and 85.6 on the early run, against 84.5 and 84.7.

No run makes a forward context wait on a half-written line while beats still arrive, which is the only case in which the settled pointers decide whether it is eligible.
A hand-made copy with the hub's settled flag held high and its assertion removed passes all twelve runs.
A model check that allows a forward end at the arrival limit only where the packet port took no beat at three edges in a row with the pointer on that position passed on the RTL, but neither that copy nor an off-by-one copy of the flag reached it, so it was not kept.
This is a weakness of the bench.

All twelve runs pass in ``scripts/bench.sh`` on commit d75facf, with ``FIGURE step_rate_pct 84.5`` and ``84.7`` on the early-candidate run, in 2.8 s together.

bench-7
-------

``scripts/bench.sh`` on commit 8b67898, with the checks of the top's RTL armed at the first reset through the simulation-only ``jmx_check_arm``: 12 of 12 runs pass, 84.5% on the workload run and 84.7% on the early-candidate run.
The four-state script passed on the same commit (341 samples of 11 outputs known), and ``signoff run signoff/jmx_part.toml --only gatesim`` passed seeds 1 to 3 of both partition netlists and stopped on the all-ones start, which stands in the pending list.

bench-8
-------

The divider of commit 6c59e50 stops in a core reset only once the AXI slave reads idle (specification, section Divider).
The netlist simulation of sign-off had stopped on the all-ones start, with ``axi_bvalid`` high in cycle 22 and no write outstanding, because the divider stood from the first edge of the reset on an ``axi_in_reset`` that had started set, and the slave kept its power-up values.
On commit 6c59e50:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - run
     - result
   * - ``scripts/bench.sh``
     - 12 of 12 pass, ``step_rate_pct`` 84.5 on the workload run and 84.7 on the early-candidate run, as in bench-7
   * - ``signoff run signoff/jmx_top.toml --only lock,design,bench``
     - lock 2 of 2, design 14 of 14, bench 15 of 15, the same two figures
   * - ``signoff run signoff/jmx_part.toml --only gatesim``
     - both partition netlists pass seeds 1 to 3 and the all-ones start, and the check then fails only on the pending row of the all-ones start, which this commit removes
   * - ``make lint``
     - 12 of 12 pass
   * - ``make four-state``
     - ``FOUR STATE PASS 341 samples of 11 control outputs known``
   * - ``make four-state-fails``
     - both planted faults fail on the output they leave unknown

On main (commit 90b0ff3) the same netlist simulation gave, on both netlists::

    fails from ones: BENCH FAIL cycle 22: bvalid with no write outstanding

With the fix, a trace of the all-ones start shows the AXI4-Lite outputs low from cycle 3, after the first ``clk_axi`` edge of the reset, the divider stopped from cycle 3, and ``div_phase`` high in cycle 22, the cycle after the release edge.

mutants-7
---------

``signoff run signoff/jmx_top.toml --only mutants`` on commit 6c59e50, on two threads, caught 28 of 30 (93.3%) and 18 of 20 (90%) in control logic, in 829 s, with 5 mutants replaced by proof.
The four survivors, 16, 28, 100 and 104, were already listed in mutants-5 with the same text.
The draw took no mutant in the new idle condition or stop term, so this run does not measure the bench there.

bench-9
-------

No run had yet made a forward context wait on a half-written line while beats still arrived, which is the only case in which the settled flag, set while the hub arrival and readable pointers are equal, decides whether a forward step is eligible (specification, section Ready table).
The limits run of commit b25f4c2 now ends with 64 such candidates, one at a time.
Each candidate starts a fresh line and is offered with the beat that holds the lower half of that line.
The upper half follows 8 to 39 cycles later, two candidates for each gap so that both slots see it, and the extension must end where the upper half begins, on an unequal byte pair.
The run has passed one wrap by then, and the upper half of each history line repeats the bytes that the bank held one wrap earlier at the row of the head line's upper half.
A step granted while that half is still in the write path therefore reads bytes that equal the history line, and its match covers the unequal pair, which the model's match check rejects.
A step granted before the upper half is taken ends at the arrival limit in the same place as the design does, and is not told apart.

The backward step reads the lines below the head line and the history line, and the history line lies 3 to 6 lines below the head line.
The only write that can meet a step is then the upper half of the head line, and a forward step that the ready table makes eligible never meets it, so the run also checks that the phase counts no bank or write conflict.

Hand-made copies of the flag's next value in ``jmx_hub``, built without the RTL's own checks as in the mutant check, gave the following in the limits run.
On commit f2a5464, before the phase, the copy with the flag held high passed all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - copy of the settled flag
     - limits run of commit b25f4c2
   * - held high
     - fails on 4 matches that cover an unequal byte pair, and on ``WRITE_CONFLICTS 2``
   * - without the beat entering the write-path delay, so a cycle early
     - fails on 2 matches that cover an unequal byte pair
   * - without the beat leaving the delay
     - fails on ``WRITE_CONFLICTS 6 with one extension on a half-written line``
   * - with one more stage, so a cycle late
     - passes all twelve runs

The beat that the third copy leaves out is always the upper half of the waiting line, written in G+4, the cycle of the head read, so the reservation wheel refuses the grant in that cycle and only the conflict counter shows the early flag.
The late copy only holds a forward step for one more cycle after the packets pause, and the interface bounds no time between eligibility and grant, so no port check can fail on it.
``tests/cases/half_written_line.sh`` plants the first three copies and passes only when the limits run fails on the expected line::

    half-written line case stuck_high: failed as it must on 'differs from history byte' (BENCH FAIL lines: 4)
    half-written line case without_newest_beat: failed as it must on 'differs from history byte' (BENCH FAIL lines: 2)
    half-written line case without_oldest_beat: failed as it must on 'WRITE_CONFLICTS [0-9]* with one extension on a half-written line' (BENCH FAIL lines: 1)

It is not called from the Makefile or the CI script.

On commit b25f4c2 all twelve runs pass in ``scripts/bench.sh``, with ``FIGURE step_rate_pct 84.5`` and ``84.7`` on the early-candidate run, as in bench-8.
The limits run now takes 29,914 cycles instead of 17,512, and its watchdog is 60,000 cycles.
The twelve runs took 3.9 and 4.8 s together in two timings on the shared machine, against the 40 s allowed.
``signoff run signoff/jmx_top.toml --only lock,design,bench -j 4`` passed lock 2 of 2, design 14 of 14 and bench 15 of 15 in 23 s.
``signoff run signoff/jmx_top.toml --only coverage -j 4`` gave 100% of lines (883 of 883) and 99.45% of branches (364 of 366), with the two arms of coverage-1 still open.
The netlist simulation was not run on this commit, because this worktree's build holds neither of the top's netlists.

mutants-8
---------

``signoff run signoff/jmx_top.toml --only mutants -j 4`` on commit b25f4c2 on the unchanged RTL took 487 s::

    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (5 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - mutants-7, commit 6c59e50
     - mutants-8, commit b25f4c2
   * - all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - survivors
     - 16, 28, 100, 104
     - 16, 28, 100, 104

The four survivors are those of mutants-7. The draw holds no mutant of the settled flag, so the half-written-line phase does not move the figures.
No survivor gets a test, because none of the four changes a port under a stated rule:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - reason
   * - 16, ``jmx_bank``: the SRAM select ignores ``scan_en``
     - The rule is stated for the SRAM pins inside the partition (specification, section Test), and a bench of the sign-off command does not reach inside the design. At the ports ``scan_en`` high is scan shift, which moves every flop of the scan-inserted netlist along its chain and has no functional result, so a run that raised it could not pass the netlist simulation. A core reset after a shift leaves the history invalid, so the bank contents of that time are never read.
   * - 28, ``jmx_issue_slot``: the forward bit inverted in the head-line target of entry 3 of slot 1
     - As in mutants-6, the target of a waiting forward entry becomes its head beat, which is readable when the entry loads, so the entry waits for settled pointers or for the readable pointer to come round 16 beats later, and its step covers the same bytes later. A backward entry, whose target becomes the last beat of its head line, is always loaded with its head beat readable (mutants-6) and never waits on the target. A copy with the inversion on every entry of both slots, built without the RTL's checks, passes all twelve runs of commit b25f4c2. The later grant is seen by the run ``half_line_beats`` (bench-10), which catches it in mutants-9.
   * - 100, ``jmx_pair_station``: ``drive[0]`` stuck at 1 in the bus-busy chain of ``u_station2``
     - The chain is no longer read by the station's assertion alone but is the load enable of the hub's bus registers (``jmx_bus_hub``). Held high, those registers also load in idle cycles, where the chain carries zeros, and a lane captures the taps only in the cycle after its history request, when the bus carries the head line of its own step in both designs. A copy with the term forced in every station, built without the RTL's checks, passes all twelve runs of commit b25f4c2.
   * - 104, ``jmx_allocator``: a cancelled grant moves the round-robin pointer
     - As in mutants-6, the rule is stated (specification, section Grants), but it changes only the order of grants inside the hub, and the specification does not say which free entry a new context takes, so the order cannot be predicted from the ports. A copy with the term forced on both slots, built without the RTL's checks, passes all twelve runs of commit b25f4c2, with ``step_rate_pct`` 85.1 and 85.6.

bench-10
--------

Two directed runs now exercise the forward bit of the ready table, for survivor 28 and for the entries of survivor 111 that the queue run does not reach (mutants-6).
``design.json`` already holds the twelve runs that a bench may have, so both stand in ``signoff/jmx_top.toml`` as an extra bench of ``jmx_tb``.
The sign-off command runs an extra bench in its coverage and mutant checks only, not in its bench check, and does not count it at a release.
``scripts/bench.sh`` runs them after the twelve.

Both fill the stores in the same way.
Copies of one line are written, and the lower half of a fresh line repeats it with byte 7 changed, so a candidate at byte 8 of the fresh line ends its backward phase in one step and its forward step runs to the end of the lower half.
With ``match_ready`` low, 36 such candidates fill the match queue and 64 more load both stores as backward contexts.
Every extension takes exactly one backward and one forward step, so ``STEPS`` tells when all waiting contexts are forward.
A single take lets one grant through, and because a backward step gives its queue entry back when it returns, the grants go on in round-robin order until a forward step ends.
Every second take comes one cycle later, so that both stores get the free entry, and in ``forward_entries`` two takes turn all 64 contexts forward and end one in each store, which leaves 62 forward contexts waiting on the half-written line.

``forward_entries`` builds a history past the expiry age first and then fills the stores in three rounds with packets stopped.
Twelve candidates past the expiry age are offered after the takes, load the freed entries and end without a step, so the last entry loaded in each store is backward.
``match_ready`` then rises, and each waiting forward context, eligible only through the settled pointers, must end.
A forward bit that follows the last entry loaded is then low on a forward entry, which never becomes eligible.

``half_line_beats`` makes six trials, each twice from both resets released together, once with 14 beats after the upper half of the waiting line and once without.
The beats come one every third cycle, so the pointers do not settle while they arrive, and they go to the other seven banks, while the line copies lie eight lines apart in the bank of the waiting line.
The match queue opens nine cycles after the upper half, or 16, 32 or 48 cycles before it, with 6 to 62 contexts waiting.
A forward context is eligible once the last beat of its head line is readable (specification, section Ready table), and the later beats neither hold its banks nor change the bytes or the count of its step.
Both trials must therefore give the same matches in the same order at the same cycles.
A forward entry whose target is its head beat misses the step of the readable pointer past the upper half and waits until the pointers settle, so with the beats its match leaves later.

On commit 5fb7921 all fourteen runs pass in ``scripts/bench.sh``, with ``FIGURE step_rate_pct 84.5`` and ``84.7`` on the early-candidate run, as in bench-9.
``forward_entries`` takes 12,870 cycles and ``half_line_beats`` 47,932, together about 1.1 s.
Both also pass with seeds 2 to 5.
``signoff run signoff/jmx_top.toml --only coverage -j 4`` on the same commit gives 100% of lines (888 of 888) and 99.46% of branches (367 of 369), with the two arms of coverage-1 still open.

``tests/cases/forward_bit_copies.sh`` plants each survivor in a copy of the RTL, built without the RTL's own checks as in the mutant check, on one entry of one slot at a time::

    forward-bit copies load: 64 of 64 fail forward_entries on 'the design did not drain'
    forward-bit copies target: 64 of 64 fail half_line_beats on 'without beats after the line'

For the drawn entry of survivor 28, entry 3 of slot 1, the first trial already differs::

    BENCH FAIL cycle 4532: trial 0: match 39 is 22536+24 offset 1024 at cycle 1776 without beats after the line, 22536+24 offset 4096 at cycle 1776 with them

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - copy, on each of the 64 entries
     - ``queue``
     - ``forward_entries``
     - ``half_line_beats``
   * - forward bit loaded on every cycle but its own load (111)
     - hangs on 15 of 32 in slot 0 and 14 of 32 in slot 1
     - hangs on 64 of 64
     - passes on 64 of 64
   * - forward bit inverted in the head-line target (28)
     - passes on 64 of 64
     - passes on 64 of 64
     - fails on 64 of 64

The limits run passes on all 128 copies.
The copy without a mutant passes both new runs.

The grant order among the contexts and the entry that a new context takes are left free by the specification, and the runs rely on the RTL's own orders only for how many entries they reach, which the copies measure.
In ``half_line_beats`` an entry is seen only when its turn comes within the 45 cycles or so before the pointers settle, so a change of those orders can leave entries unreached without failing the run.
A later change that lets beats on other banks move a grant, which the specification does not allow today, fails the run.
The specification's table of runs (section Verification) does not yet list the two runs.

mutants-9
---------

``signoff run signoff/jmx_top.toml --only mutants -j 4`` on commit 5fb7921, with the RTL unchanged, drew the same mutants under the same numbers and took 489 s::

    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (5 others proved equivalent)
    note: all: 93.3% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - mutants-8, commit b25f4c2
     - mutants-9, commit 5fb7921
   * - all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%), 28 of 30 by the twelve runs alone
   * - control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - survivors
     - 16, 28, 100, 104
     - 16, 100, 104

Survivor 28 is caught by ``half_line_beats`` (``jmx_tb.test=half_line_beats`` in ``mutants.csv``), which is an extra bench, so at a release it still counts as a survivor.
Mutant 111 is on entry 12 of slot 0 and is caught by the queue run, as in mutants-6, and ``forward_entries`` hangs on it and on the 35 copies that the queue run misses.
Survivors 16, 100 and 104 keep the reasons given in mutants-8.

bench-11
--------

The interface description (section Resets and clocks) fixes ``CYCLES`` after a core reset exactly.
With S the first edge at which ``rst_n`` is sampled high, the register block leaves its reset at edge R, which is S when ``clk_axi`` does not rise at S and S + 1 when it does.
A read accepted at edge A then returns A + 1 - R.
The bench now holds every OKAY read of ``CYCLES`` to that value when the read is accepted after the last release and no write with a strobe has been accepted on ``CYCLES`` before it since the release.
A clear accepted at the same edge as the read is allowed, because the read returns the value before the write.
The check applies in every run.
The resets of the ``core_reset`` run that catch accesses at the reset edge are all released with ``div_phase`` high, so the run now adds two core resets, one released on each phase, and reads ``CYCLES`` at once after each release::

    core reset released at cycle 3861 with div_phase 0: CYCLES 6 at the read accepted at cycle 3866
    core reset released at cycle 4194 with div_phase 1: CYCLES 4 at the read accepted at cycle 4198

On commit c9d9016 all fourteen runs pass in ``scripts/bench.sh``, with ``FIGURE step_rate_pct 84.5`` and ``84.7`` on the early-candidate run, as in bench-10.
A copy of this bench that prints each read it holds to the rule found 12 such reads: 3 in ``core_reset``, 1 in ``both_reset`` and 8 in ``axi``.
``axi_reset`` reads no ``CYCLES``, and the workload runs read it only after a clear.

A copy of the RTL in which ``register_rst_n`` follows ``rst_n`` at every edge (survivor 12 of mutants-10), built without the RTL's own checks as in the mutant check, fails ``core_reset`` on the reset that caught the accesses and on the release with ``div_phase`` high::

    BENCH FAIL cycle 2316: CYCLES 29 at the read accepted at cycle 2310, expected 28 from the register release at cycle 2283 (rst_n high from cycle 2282)
    BENCH FAIL cycle 4204: CYCLES 5 at the read accepted at cycle 4198, expected 4 from the register release at cycle 4195 (rst_n high from cycle 4194)

It passes the other thirteen runs.
In ``both_reset`` and ``axi`` the divider is stopped at the release, and the copy then leaves the reset at the same edge as the RTL.
The copy is not kept as a script of ``tests/cases``.

mutants-11
----------

``signoff run signoff/jmx_top.toml --only mutants -j 4`` drew the same 55 mutants under the same numbers on commit bb3c953, before the check (mutants-10, 519 s), and on commit c9d9016 (mutants-11, 508 s), with the RTL unchanged::

    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (5 others proved equivalent)
    note: all: 93.3% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - mutants-10, commit bb3c953
     - mutants-11, commit c9d9016
   * - all modules
     - 28 of 30 (93.3%), 27 of 30 by the twelve runs alone
     - 29 of 30 (96.7%), 28 of 30 by the twelve runs alone
   * - control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - survivors
     - 12, 15, 100, 104
     - 15, 100, 104

Mutant 12 (``jmx_reset_pipe``, ``register_rst_n`` loaded at every edge) is caught by ``core_reset``.
The RTL has changed since mutants-9, and the draw of mutants-10 numbers the SRAM select's ``scan_en`` term 15 instead of 16.
Survivors 15, 100 and 104 keep the reasons given in mutants-8.
Mutant 28 is caught only by ``half_line_beats``, an extra bench, in both runs, which is the difference between the two figures of all modules.

bench-12
--------

The AXI4-Lite slave took an access one or two ``clk`` edges into a core reset.
It decided acceptance at the ``clk_axi`` edge that first saw the valid and raised its ready for the next ``clk_axi`` cycle, while ``core_ready``, the register block's reset copy, changes only at ``clk`` edges between ``clk_axi`` edges.
With the valid first seen at edge 0 and ``rst_n`` first sampled low at edge 1 (or at edge 0, where the copy follows at edge 1), the handshake came at edge 2 with the register block already in reset, and the access was answered SLVERR.

A new series at the start of the ``core_reset`` run (also run alone as ``+test=reset_edge``) offers a read and, in a second part, a write of ``MAX_LEN`` with the first low sample of ``rst_n`` at each ``clk`` edge from 10 before to 11 after the decision edge, 22 trials each.
On the slave of commit 2e5135f it fails at offsets 0 and 1, at ``NBUS`` = 2 and ``NBUS`` = 1 alike, and ``core_reset`` fails with it (13 faults)::

    BENCH FAIL cycle 560: read at offset 0 taken at cycle 560, after rst_n was first sampled low at cycle 558 and before the register block left reset
    BENCH FAIL cycle 604: read at offset 1 taken at cycle 604, after rst_n was first sampled low at cycle 603 and before the register block left reset
    BENCH FAIL cycle 1760: write at offset 0 taken at cycle 1760, after rst_n was first sampled low at cycle 1758 and before the register block left reset
    BENCH FAIL 12 faults

``core_ready`` now also gates ``axi_awready``, ``axi_wready``, ``axi_arready`` and the stage after the handshake (commit e27f79a).
The series then passes at both bus counts::

    reset edge read: 12 held through the reset, 4 cut by it with SLVERR, 6 answered before it
    reset edge write: 12 held through the reset, 2 cut by it with SLVERR, 8 answered before it
    BENCH PASS

Each of the five gates, dropped from a copy of the slave, is caught by the series, and all 14 runs of ``scripts/bench.sh`` pass (step rate 84.5% on ``workload``, 84.7% on ``early``).
The series is part of ``core_reset`` because the design description allows twelve bench runs, which the sign-off command's design check enforces.
With that gate alone the readies fell at the ``clk`` edge between two ``clk_axi`` edges, one ``clk`` period before the master samples them, and needed a 426.5 ps output budget.
The sign-off command's early run on the synthesized top refused that budget against the locked 853 ps::

    fail output_delay/func: axi_arready, axi_awready, axi_wready: [0, 0.4265] ns as written at SS (min at most 0, max at least 0.853)

The readies are now also gated with the ``rst_n`` pin in the ``clk`` cycle before that edge (``div_phase`` low), so they fall within that cycle and keep the 853 ps budget, with a multicycle from ``clk`` launch points and a simulation check in ``jmx_top`` that no ready changes at that edge.
All 14 runs pass again, with the same figures.
A copy of the slave with the gate on ``core_ready`` alone, built into the bench, stops ``core_reset`` on that check::

    [477000] %Error: jmx_top.sv:640: Assertion failed in jmx_tb.dut: jmx_top: an AXI4-Lite ready changed at a clk edge between clk_axi edges

The sign-off command's early run on the synthesized top of commit 421d314 then passes its constraint checks (``sdc`` 20 of 20, ``exceptions`` 3 of 3, with the two new multicycles listed as needing the project's proof or assertion, which this check is).
