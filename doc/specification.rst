Specification
=============

Jabugo-MX extends hash candidates into full matches for one traffic direction of a 200 Gb/s WAN optimizer.
The chip carries two extenders, one per direction.
An extender keeps the last 128 KB of packet data and runs up to 64 extensions at once.
Each extension compares the bytes around the head of a candidate with those around its history position, first backward and then forward, and leaves as a match of start, offset and length.
The ports, the registers and the rules seen at them are given in the interface description.

Overview
--------

The block has two levels.
The partition ``jmx_part`` contains one history bank of four SRAM macros and one compare lane.
It is hardened once and placed eight times, in four mirrored pairs along a vertical spine.
The top ``jmx_top`` contains the eight partitions and the spine, which holds the input registers and the write path, the pair stations and the bus hub, the allocator with its two issue slots and their context stores, the match queue and the AXI4-Lite slave.

Packet beats and candidates enter at the south end of the spine.
A beat is written into the bank that holds its line.
An accepted candidate becomes a context in one of the two issue slots.
Each slot can grant one step per cycle on its operand bus.
A step reads the head line in its bank, carries it across the spine on the bus and compares it with the history line in the lane of the partition that holds that line.
The result returns to the hub, which updates the context or ends the extension.
Matches leave at the north end.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - quantity
     - value
     - note
   * - core clock
     - 853 ps (1.171875 GHz)
     - 1.5 times the 781.25 MHz clock of a 32-byte 200 Gb/s stream
   * - AXI4-Lite clock
     - 1,706 ps (585.9375 MHz)
     - core clock divided by 2
   * - packet input
     - 32 bytes on at most two cycles in three
     - 32 B x 2/3 x 1.171875 GHz = 25 GB/s = 200 Gb/s
   * - history
     - 131,072 bytes
     - 2,048 lines of 64 bytes, 8 banks of 256 rows
   * - SRAM macros
     - 34
     - 32 ``fakeram_256x128`` (4 per bank) and 2 ``fakeregfile_32x46`` (1 per issue slot)
   * - contexts
     - 64 of 46 bits
     - 2 issue slots of 32
   * - operand buses
     - ``NBUS`` = 2, 512 bits each
     - 1 to 3 accepted
   * - step rate target
     - 1.5 steps per cycle
     - three quarters of one step per bus per cycle at ``NBUS`` = 2
   * - cells
     - about 108,000 itemized against a target of about 178,000 (estimates)
     - see Size

Names and parameters
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - name
   * - top level
     - ``jmx_top``, also its sign-off name
   * - partition
     - ``jmx_part``, also its sign-off name
   * - partition instances
     - ``u_part_l0`` to ``u_part_l3`` in the west column (MY) and ``u_part_r0`` to ``u_part_r3`` in the east column (R0), pair 0 at the south
   * - clocks
     - ``clk`` (core, port ``clk``) and ``clk_axi`` (``clk`` divided by 2 at a clock gate inside)
   * - modes
     - ``func`` (functional) and ``shift`` (scan shift at 100 MHz)
   * - resets
     - ``rst_n`` (core domain) and ``axi_aresetn`` (AXI domain), both synchronous and active low
   * - package
     - ``jmx_pkg``, imported by all modules

The constants below are defined in ``jmx_pkg``.
``NBUS`` is a constant of the package and is not overridden on any instance, which keeps both levels at one bus count.
A build for another bus count uses a changed copy of the package.

.. list-table::
   :header-rows: 1
   :widths: 38 16 46

   * - constant
     - value
     - meaning
   * - ``NBUS``
     - 2
     - operand buses, 1 to 3
   * - ``BUS_W``
     - 1
     - bus select width, ``$clog2(NBUS)`` and at least 1 (B in the interface description)
   * - ``POS_W``, ``LINE_W``, ``ROW_W``, ``BANK_W``
     - 17, 11, 8, 3
     - bits of a position, a line, a row and a bank number
   * - ``NBANK``
     - 8
     - banks, one per partition
   * - ``LINE_BYTES``, ``BEAT_BYTES``
     - 64, 32
     - bytes of a line and of a packet beat
   * - ``LINE_BITS``, ``BEAT_BITS``
     - 512, 256
     - bits of a line and of a packet beat
   * - ``LEN_W``, ``RUN_W``, ``BYTE_W``
     - 11, 7, 6
     - bits of a length, a lane run and a byte index
   * - ``GUARD_LINES``
     - 8
     - lines between the valid window and the history size
   * - ``WINDOW_BYTES``
     - 130,560
     - valid history, 2^17 - 8 x 64
   * - ``EXPIRY_LINE_AGE``
     - 2,038
     - line age at which a context expires, 2^11 - 8 - 2
   * - ``NSLOT``, ``SLOT_CONTEXTS``, ``CTX_IDX_W``
     - 2, 32, 5
     - issue slots, contexts per slot and context index bits
   * - ``CTX_W``
     - 46
     - context bits
   * - ``QUEUE_DEPTH``
     - 32
     - match queue entries
   * - ``NORTH_DEPTH``
     - 4
     - entries of the match output stage at the north end
   * - ``CAND_FIFO_DEPTH``
     - 12
     - entries of the candidate input queue at the hub
   * - ``BEAT_TO_ALLOCATOR``
     - 2
     - N, cycles from the input register to the wheel entry of a beat
   * - ``BEAT_TO_WRITE``
     - 10
     - cycles from the input register to the bank write, N + 8
   * - ``GRANT_TO_HEAD_READ``, ``GRANT_TO_CAND_READ``
     - 4, 7
     - cycles from a grant to its head read and to its history read
   * - ``MIN_LEN_RESET``, ``MAX_LEN_RESET``
     - 4, 2047
     - reset values of ``MIN_LEN`` and ``MAX_LEN``

At ``NBUS`` = 1 the bus select ports keep one bit, which carries no information.
Lint lists those inputs as allowed unread and those outputs as allowed constant, with that reason.

History and banks
-----------------

A byte position is 17 bits, and arithmetic on positions is modulo 2^17.
Its fields are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 16:6
     - line
   * - 8:6
     - bank
   * - 16:9
     - row within the bank
   * - 5:0
     - byte within the line
   * - 5
     - half row written by one beat
   * - 5:4
     - macro within the bank

Consecutive lines rotate through the eight banks.
The two beats of a line go to one bank, and the next line goes to the next bank.
Bank b is the partition of pair b/2, west for even b and east for odd b, which puts the banks in the order ``u_part_l0``, ``u_part_r0``, ``u_part_l1`` and so on.
A bank holds 256 rows of 64 bytes in four ``fakeram_256x128`` macros, and macro m holds bytes 16m to 16m+15 of each row.
A beat writes one half row, one whole 128-bit word in each of two macros, and the macros need no write mask.
The partition RTL is the same for all eight instances and knows nothing of its bank number.

Pointers
~~~~~~~~

The arrival pointer is kept at the south end and moves by 32 at each beat taken.
Candidates are judged against it at intake, including the beat taken at the same edge.
The hub keeps two delayed copies, which the flags of a grant in cycle G read in G-1.
The hub arrival pointer then counts the beats taken up to the end of G-4, three cycles or at most two beats behind the arrival pointer.
It sets the forward limit, the backward window and expiry, and it is the pointer seen at the grant.
The readable pointer counts the beats taken up to the end of G-7, six cycles or at most four beats behind.
Those beats are written into their banks by G+3, before the step reads its head line in G+4 (see Write path), and the readable pointer decides whether a step may be granted.

Valid history and the guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Valid history is the 130,560 bytes below the arrival pointer, which is 8 lines (512 bytes) short of the 131,072 bytes that the banks hold.
After a core reset only the bytes taken since the reset are valid.

The guard keeps the 17-bit age of a context from wrapping.
A context is checked when it is granted, while it waits, and when it returns from a step.
Between two checks at most 16 cycles pass (the step loop limit), and the pointer behind a check may lag the arrival pointer by up to 7 cycles (6 in the design).
At two beats in any three cycles, 23 cycles hold at most 16 beats, which is 11 beats (352 bytes) of the loop and 5 beats (160 bytes) of pointer delay, 512 bytes in all.
A position that was inside the window at one check is therefore less than 2^17 bytes old at the next, and its age cannot wrap round to a small value.
The same margin keeps the bytes of a granted step in their banks until they are read, because a byte is overwritten only when the arrival pointer has moved 131,072 bytes past it.

The backward window limit of a step is computed from the age of its forward history byte plus the length.
The bytes that the backward step may compare are the valid history minus that sum, formed in 19 bits so that it cannot wrap.

Extensions and steps
--------------------

A context holds ``start`` (17 bits), ``offset`` (17), ``length`` (11) and ``forward`` (1), which fill one 46-bit word of a context store.
The backward phase extends below ``start`` and the forward phase extends from ``start + length``.
The bytes compared by a step, the limits that bound them and the rules that end a phase are given in the interface description, section Extensions.
The hub computes the limits in G+3 and G+4 from the context, ``MAX_LEN`` and the hub arrival pointer of the flag cycle, and keeps a flag that tells whether a line limit alone set the count.

A step passes through the pipeline below, where G is the cycle of its grant.
An action in cycle X is clocked by the edge that ends X.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - cycle
     - place
     - action
   * - G-1
     - hub
     - ready flags computed for every waiting context and registered
   * - G
     - hub
     - each slot grants its next ready context in round-robin order, if the match queue rule allows
   * - G+1
     - hub
     - context read from the store of the slot, head line read from the ready table, a bank clash between the two grants of G found and one of them cancelled, the history bank of each step that stands reserved for G+7
   * - G+2
     - hub
     - head request registered from the ready table, read data registered with the age in carry-save form
   * - G+3
     - spine, hub
     - head request crosses to the ``hrd_`` port registers of the head bank, history position, both line limits, length and arrival limits and the age computed
   * - G+4
     - partition, hub
     - head bank SRAM read, window limit computed
   * - G+5
     - partition, hub
     - head line loaded into the ``line_`` registers, byte count chosen and history request registered
   * - G+6
     - spine, hub
     - head line passes the pair stations into the hub bus register, history request crosses to the ``crd_`` port registers of the history bank
   * - G+7
     - spine, partition
     - hub drives the bus into the ``tap_`` registers of all partitions, history bank SRAM read
   * - G+8
     - lane
     - bus selected and rotated, registered beside the history line
   * - G+9
     - lane
     - byte pairs compared within the window
   * - G+10
     - lane
     - run counted into the ``res_`` registers
   * - G+11
     - spine, hub
     - result crosses to the hub result register, result bank decoded and the head and history positions of the next step formed without the run
   * - G+12
     - hub
     - context updated and registered with the head beat, history bank and forward history line of its next step
   * - G+13
     - hub
     - context written back to its store, its ready table entry judged against the pointers and registered, a finished extension queued as a match or dropped
   * - G+14
     - hub
     - ready table entry loaded with the pointer steps of that cycle

The head read in G+4 and the history read in G+7 are three cycles apart, which is the time the head line takes to reach the lane through the line registers, the hub and the taps.
The history line therefore meets the head line in the lane without being stored, and a step whose two lines share a bank needs no special case.

A step spans 13 cycles from its context read in G+1 to its context write in G+13, counted inclusively, against the limit of 16 cycles.
The three spare cycles are kept for spine stations that timing may call for later.
Each such station adds one cycle to the loop and ``NBUS`` steps in flight, and one cycle to the write delay if it lies on the step path ahead of the history read.

A context is waiting again from G+15, its flags are computed in that cycle, and it can be granted again in G+16.
A slot therefore needs 16 contexts to grant in each cycle, and 19 with three added stations.
Each slot holds 32, so that it still finds a context with free banks while about half of its contexts wait for banks, for writes or for bytes still in the write path.

Issue and allocation
--------------------

Each issue slot holds 32 contexts in a ``fakeregfile_32x46``, which has one read port and one write port, and a ready table in flops.
Slot s grants on bus s.
At ``NBUS`` = 1 both slots share bus 0 and at most one of them grants in a cycle.

Ready table
~~~~~~~~~~~

The ready table keeps the fields below for each context, 33 flops per context and about 2,100 for the 64 contexts.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - field
     - bits
   * - waiting, the entry holds an extension that is not in flight
     - 1
   * - in flight
     - 1
   * - forward phase
     - 1
   * - next head byte, position bits 16:5
     - 12
   * - next history bank
     - 3
   * - line of the forward history byte (``start + length - offset``)
     - 11
   * - registered flags (eligible, ready, write blocked, expired)
     - 4

The flags are computed in the cycle before the grant and registered.
A waiting context is eligible when it has not expired and the bytes of its next step are written:

* for a backward step, the beat of the next head byte lies below the readable pointer,
* for a forward step, the last beat of the head line lies below the readable pointer, or the hub arrival and readable pointers are equal, so that no beat is still in the write path.

A forward step therefore waits until its whole head line is written while packets are arriving, and is not cut short by the arrival limit.
A beat counts as written when the readable pointer lies 1 to 4,080 beats above it, which is the window in beats.
A beat at the readable pointer or up to 15 beats above it, inside the guard, is not yet written, and this is how a candidate for the newest bytes is told from an old one.

An eligible context is also ready when its head bank is free at G+4 and its history bank at G+7.
The write-blocked flag records that a packet write holds one of these banks, for the conflict counters.
The expired flag is set when the line of the forward history byte is at least 2,038 lines older than the hub arrival line.
Each context has one comparator pair for these tests, 12 bits wide for the head beat and 11 bits for the line.

A context that expires while it waits is ended, one per slot and cycle, gives no match and is counted in ``EXPIRED``.
A context that returns from a step is checked again before it can be granted, so one that aged out during the step is not granted.

The expiry threshold lies two lines inside the 2,040 lines of the window.
A context found not expired has a forward history byte at most 2,037 x 64 + 63 = 130,431 bytes old.
The 129 bytes left to the edge of the window cover the two beats by which the hub arrival line may lag.
Bytes of a backward step are bounded by the window limit at the grant, and the bytes of a forward step are younger than the forward history byte.
This one check therefore covers all bytes that a step compares.

Grants
~~~~~~

The allocator keeps a reservation wheel that holds the banks reserved for each of the next eight cycles.
That span covers the furthest reservation, a write seen in T+2 for T+10 (see Write path).
The writes of a cycle are entered before its grants, and a write is not refused.
A slot grants in cycle G when one of its contexts is ready and the match queue rule below allows the grant.
A slot picks among its ready contexts in round-robin order, starting after its last grant that was not cancelled, which keeps a context from being passed over until it expires.
Each slot picks from its own registered flags and does not see the pick of the other slot.

Two grants one or two cycles apart never use a bank at the same edge, because the head read is at G+4 and the history read at G+7.
The flags of G-1 already hold the history banks of the grants of G-3 and earlier, and the packet writes.
Only the two grants of one cycle can still meet, head bank with head bank or history bank with history bank.
In G+1 the allocator compares the banks of the two grants of G and, when they share one, cancels one of them.
The cancelled context returns to waiting, its store read is not used, no step is issued and nothing is reserved for it.
The slot that loses a clash alternates from one clash to the next.
A slot cycle lost to a bank, including a cancelled grant, counts as a bank conflict or a write conflict, as defined in the interface description, section AXI4-Lite, and is counted in G+1.
The cancelled grants cost step rate, and the workload run measures 84.5% of two buses against the target of 75%.

At ``NBUS`` = 1 the slot that goes first in the cycle has the bus, and the other slot grants only while the first has no ready context, so two grants never meet.

Match queue rule
~~~~~~~~~~~~~~~~

Any step may finish its extension.
Each step therefore holds a possible entry of the match queue from its grant in G until the end of G+13, when its match enters the queue or the entry is released.
The steps in flight in a cycle are the grants of the 13 cycles before it, at most 2 x 13 = 26 at ``NBUS`` = 2.
A step is granted only while the free entries of the 32-entry queue are at least the steps in flight plus all grants of the same cycle, both slots included, which is 28 at most.
Because the slots pick independently, a slot grants only while the queue has room for a grant of both slots, or room for one and the slot goes first in that cycle.
A cancelled grant holds its entry until the end of G+2, because the cancellation reaches the headroom count through a register.
A low ``match_ready`` therefore stops new grants and never loses a match.
The four spare entries cover two added spine stations.
With three, the rule would cap the rate at 32 steps per 17 cycles, 94% of two buses.
Two extensions that finish in one cycle enter the queue in that cycle, bus 0 first.
An entry is free again once it has moved to the four-entry output stage at the north end, which takes entries against credits and presents them on the ``match_`` port.

New contexts
~~~~~~~~~~~~

Accepted candidates travel from the south end to a 12-entry input queue at the hub, which they enter through an intake register that forms the offset and the head beat and history bank of the first step.
``cand_ready`` is driven at the south end from a count of credits for that queue, and a candidate still on its way to the hub counts against the credits, so no candidate in transit is lost.
A new context is written into a free entry of a slot in a cycle in which the store of that slot writes no update, and the slot not taken last goes first.
Each slot picks its free entry a cycle ahead, so an entry freed by an ending or expired extension can take a new context two cycles later.
The last step of an extension writes no context back.
The write port of a store therefore carries at most one update per step, and new contexts take the remaining write cycles.

Three buses
~~~~~~~~~~~

Because two context stores give only two reads a cycle, ``NBUS`` = 3 needs a third issue source.
It is a step issued straight from the update stage without a store read.
Two updates of one slot can then meet in a cycle.
Each slot therefore gets a small update buffer that drains into free write cycles, and a context is ready again only once its update is written.
At ``NBUS`` = 3 the queue rule caps the rate at 32 steps per 14 cycles, 76% of three buses, which leaves almost nothing above the 75% target.
A larger queue would then be needed.
This path is built only if the cell count calls for ``NBUS`` = 3.

Write path
----------

A beat taken at the end of cycle T is held in the input register at the south end.
A notice of it reaches the wheel at the end of T+2 (N = 2), and the grants of T+3 onward see the write.
The beat is written into its bank in T+10, which is N + 8 cycles after the input register.

The latest step that cannot see the write is granted in T+2 and reads its history line in T+9.
T+10 is the first cycle clear of it, and each later step finds the write in the wheel and avoids that bank in that cycle.
With a shorter delay such a step could read a bank in the cycle of its write, and either the beat or the compare would be wrong (R1).
A spine station added later on the step path ahead of the history read moves that read one cycle later, and the write delay must then grow by one cycle.

The write delay line is at the south end, and its request register, the last register before the partitions, is duplicated.
The copy for pairs 0 and 1 sits at the south end and the copy for pairs 2 and 3 at the hub, and both load from the last delay stage.
All banks then write in T+10, and no write wire crosses more than half the spine in a cycle.
A single stage from the south end to pair 3 would be about 810 um of wire, more than one cycle can carry (see Floorplan).
The partition captures the write in its ``wr_`` port registers at the end of T+9 and writes the half row in T+10.

The newest beats are unreadable for the length of the write path.
A candidate whose head lies in them is still accepted, and its first step waits until the readable pointer passes its next head byte.

Operand buses and lanes
-----------------------

Each operand bus is 512 bits wide and carries one head line per cycle.
A pair station sits on the centre line of the spine beside each pair.
It gates the ``line_data`` of each of its two partitions onto the bus that ``line_bus`` names while ``line_valid`` is high, and ORs the result into a chain toward the hub.
The chains of pairs 0 and 1 and of pairs 2 and 3 end in the hub, which registers the two half-spine contributions of each bus, ORs them and drives the bus north and south into the ``tap_`` ports of all eight partitions.
A bus carries one grant per cycle.
At most one partition drives it in a cycle, and the OR does not merge two lines.
Any register added to a pair station later is clocked like the hub registers.

Each partition registers all buses at its edge in its ``tap_`` registers.
It has one lane, because its bank can supply only one history line per cycle.
The lane stages are:

* G+8, the bus that ``crd_bus`` names is selected and rotated by ``crd_rot`` and registered beside the history line from the SRAM,
* G+9, the 64 byte pairs are compared and masked to the window that ``crd_first``, ``crd_count`` and ``crd_dir`` give,
* G+10, the run from ``crd_first`` is counted into ``res_run``, with ``res_full`` when it equals ``crd_count``.

``crd_rot`` is the low six bits of the offset, because the head byte that matches history byte j of a line lies at byte (j + offset) mod 64 of the head line.

AXI4-Lite, resets and clocks
----------------------------

The AXI4-Lite slave sits at the south end and runs on ``clk_axi``.
The configuration registers and the counters are in the core domain, and the slave reads and writes them over paths between ``clk_axi`` and ``clk``.
Both clocks come from one source at a ratio of 2, and each ``clk_axi`` edge is a ``clk`` edge.
These paths are therefore timed by STA like any other and need no synchronizer.

The slave decides at the ``clk_axi`` edge that first sees a valid and raises its ready for the next ``clk_axi`` cycle.
The register block's copy of the core reset (``core_ready`` at the slave) changes only at ``clk`` edges at which ``clk_axi`` does not rise, so it can fall between the decision and the handshake.
A ready raised before a core reset must then fall before the handshake edge, as AXI4-Lite allows, and settle within the 853 ps output budget, which ends at that ``clk`` edge.
The slave therefore gates ``axi_awready``, ``axi_wready`` and ``axi_arready`` with ``core_ready`` and, in the ``clk`` cycle before that edge (``div_phase`` low), with the ``rst_n`` pin as well, which ``core_ready`` takes at the edge.
The readies fall within that cycle, 426.5 ps after the pin at the latest, and never change at the edge itself.
The stage after the handshake takes ``core_ready`` too.
The constraints give the paths from ``clk`` launch points to the readies two ``clk`` periods, counted from the ``clk`` edge before the one between the ``clk_axi`` edges, and a simulation check in ``jmx_top`` asserts in every bench run that no ready changes at a ``clk`` edge at which ``clk_axi`` does not rise.

Resets
~~~~~~

The rules seen at the ports are given in the interface description, section Resets and clocks.
The domains behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - condition
     - core domain
     - AXI domain
     - divider
   * - ``rst_n`` low alone
     - pointers, contexts, match queue, configuration and counters cleared, no beat taken from the first edge at which ``rst_n`` is sampled low, and no candidate after it
     - runs, takes no new access and completes accepted ones with SLVERR and read data 0
     - runs
   * - ``axi_aresetn`` low alone
     - runs with its configuration
     - protocol state cleared, ready and valid outputs low, responses OKAY
     - runs
   * - ``rst_n`` low after a ``clk_axi`` edge has sampled ``axi_aresetn`` low
     - as for ``rst_n``
     - held in reset
     - stopped, ``clk_axi`` and ``div_phase`` low
   * - first edge with ``rst_n`` high after the divider stopped
     - leaves reset
     - stays in reset for two more ``clk_axi`` cycles
     - restarts, ``div_phase`` high in the next cycle

The divider sees the AXI reset only through ``axi_in_reset``, a ``clk_axi`` register that samples ``axi_aresetn``.
It stops at the first ``clk`` edge at which ``rst_n`` is sampled low while ``axi_in_reset`` is set and the slave reads idle, which in operation it always does then (see Divider).
An edge that ``div_phase`` has already announced still rises, and the AXI domain is held in reset at that edge, so the last ``clk_axi`` edge before a stop always finds the AXI domain in reset.
While the divider is stopped ``axi_in_reset`` cannot change, so the divider restarts only when ``rst_n`` is sampled high.
The AXI domain is held in reset while the divider is stopped and for the first two ``clk_axi`` cycles after the restart, because its clock did not run in between.

A change of ``axi_aresetn`` during a core reset therefore acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - result
   * - ``axi_aresetn`` falls while ``rst_n`` is low
     - the divider runs on until the next ``clk_axi`` edge, which samples the AXI reset and clears the AXI domain, and stops at the ``clk`` edge after it
   * - ``axi_aresetn`` rises while the divider is stopped
     - not seen until ``rst_n`` rises, and the AXI domain leaves reset two ``clk_axi`` cycles after the restart
   * - ``rst_n`` falls before a ``clk_axi`` edge has sampled a rise of ``axi_aresetn``
     - the divider stops as if both resets were low, or, if that edge is already announced, keeps running and holds the AXI domain in reset for that edge and two more

An AXI reset that starts and ends inside a core reset therefore still resets the AXI domain, which leaves reset two ``clk_axi`` cycles after the core reset ends.
The earlier divider sampled ``axi_aresetn`` at every ``clk`` edge, stopped while both pins were low and restarted at the first edge with either reset high.
When ``axi_aresetn`` changes just after a ``clk_axi`` edge, as the interface requires, the present divider differs from it at the ports only in the last two cases above: it restarts on ``rst_n`` alone, and a core reset that follows the end of an AXI reset within one ``clk_axi`` cycle extends that AXI reset.

A reset must be held for at least 16 ``clk`` cycles.
The reset reaches the hub and the north end a few cycles after the pin and the partitions nine cycles after it, so that the write path and the banks leave reset together.
Sixteen cycles, the step loop limit, keep a transfer launched before one stage was reset from reaching a stage that has already left reset.

Divider
~~~~~~~

The divider sits at the south end beside the AXI logic.
``clk_axi`` is the output of an integrated clock gate on ``clk`` that passes every second ``clk`` pulse.
The gate's enable is the ``div_phase`` register, which is high in every second cycle while the divider runs and drives the ``div_phase`` port directly.
The gate therefore passes the ``clk`` edge that ends each cycle with ``div_phase`` high.
The ``div_phase`` register samples ``rst_n`` and ``axi_in_reset`` at each ``clk`` edge and is an ordinary sink of the core tree, and ``axi_in_reset`` is a ``clk_axi`` sink.
The gate is part of the clock network and not a sink.
It is a level of the balanced tree in the south register group, hung so that the ``clk_axi`` sinks land at the mean core arrival (see Clock plan).
The gate's latch holds the enable through the high phase of ``clk``, so an edge that ``div_phase`` has announced still rises at the edge that stops the divider.
The hold condition (``rst_n`` low with ``axi_in_reset`` set) and two count registers beside the divider hold the AXI domain in reset while the divider is stopped and for the first two ``clk_axi`` edges after a restart.
The hold condition sets the count to 2, and each ``clk_axi`` edge lowers it by one.
A gated clock rises in the same simulation time step as ``clk`` and ahead of the nonblocking updates, so the slave samples the count from before each edge, as the silicon does.

The gate is an ``ICGx4_ASAP7_75t_R`` in the wrapper ``jmx_clock_gate``, and the simulations and the power-up proof use the project's latch-and-AND model of that cell.
It drives the root of the tree that reaches every AXI-domain register, and the flow never resizes a clock gate, so the drive is chosen in the RTL.
Into 11.5 fF (a few tree buffers and the wire beside the slave) it gives a 48 ps transition at SS, where ``ICGx1`` gives 86 ps.

The divider stops on the hold condition only when the slave also reads idle, that is with every slave register that has a reset at its reset value.
In operation this changes nothing, because ``axi_in_reset`` is set only by a ``clk_axi`` edge that also cleared the slave.
At power-up every register starts at any value, and a divider that stopped on ``axi_in_reset`` alone could stand through the whole reset with a valid output high, because the slave sees no edge while ``clk_axi`` is stopped.
With both resets low from power-up, every start is left as follows.
A slave that starts idle reads idle whether the divider stops or not.
If the slave is not idle, the divider cannot stop and ``clk_axi`` rises by the second ``clk`` edge.
That edge samples ``axi_aresetn`` low, so it clears the slave and sets ``axi_in_reset``, and the divider stops at the next ``clk`` edge.
While the divider stands neither ``axi_in_reset`` nor the slave can change, so a stopped divider always holds an idle slave.
The divider is therefore stopped by the third ``clk`` edge of the reset, with its registers at the values of any other stop, and it restarts in the fixed phase given in section Resets.
The ready and valid outputs are low and the responses OKAY from the first ``clk_axi`` edge of the reset, and from the third ``clk`` edge at the latest.
A scan load leaves an arbitrary state as well, and the same argument holds for the reset that follows it.
The power-up proof (runs powerup-proof-1 and, on the clock-gate divider, powerup-proof-2) checks these claims from every start of the divider, the reset copies and the slave.

The idle condition adds paths from the slave registers to the ``div_phase`` register, from ``clk_axi`` to ``clk``.
Every AXI4-Lite output is still driven by its own ``clk_axi`` register, which now also feeds the idle condition.
In the trial timing of run reset-trial-2, made on the toggle-register divider that the clock gate replaced, the worst of the new paths has 338.0 ps of slack, and the output paths moved by -7.9 to +5.0 ps against reset-trial-1.

``clk_axi`` is created on the gate's output as a clock generated from ``clk`` with its edges 1, 2 and 5, so it rises at every second ``clk`` edge and falls with ``clk``.
The gate's test enable is ``test_mode``, so in test mode the gate passes every ``clk`` pulse and the AXI-domain registers shift at 100 MHz and capture on the same clock as the core registers.
In ``shift`` the constraints create no ``clk_axi`` and leave ``test_mode`` free, because OpenSTA passes no clock edge through a gate whose test enable is held at 1, and ``clk`` then reaches the AXI registers through the gate.
``div_phase`` leaves the block from the gate's enable register, so its output timing counts from the same clock arrival as every other core output.
Only ``clk_axi`` registers sample ``axi_aresetn``, so that port has the AXI4-Lite budget against ``clk_axi``.
In a trial timing of the divider, the reset copies and the slave at the slow corner (run reset-trial-1) the worst path from ``axi_aresetn`` has 641 ps of slack, where the earlier divider, which sampled it on ``clk``, had -170 ps.
The hold condition adds a path from ``rst_n`` to the AXI registers, which is the worst in that trial at 179 ps (198.1 ps in reset-trial-2).

In a four-state simulation the divider and ``axi_in_reset`` start unknown, and only a ``clk_axi`` edge can set ``axi_in_reset``.
The four-state run therefore holds ``test_mode`` high for the first four cycles of its reset, which opens the gate, clocks ``axi_in_reset`` from ``clk`` and lets the divider stop.

Floorplan
---------

Partition
~~~~~~~~~

The partition is twice as tall as it is wide, and its core is sized so that the cells of the scan-inserted netlist and the four macros fill 52% of it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - macros
     - 4 x 16.72 um x 84.0 um = 5,618 um²
   * - standard cells of the scan netlist
     - 2,251.5 um², every flop counted at the size of its scan flop (run part-place-2)
   * - core area
     - (5,618 + 2,251.5) / 0.52 = 15,133 um²
   * - outline
     - core 86.508 um x 174.96 um with a 1.08 um margin, die 88.668 um x 177.336 um, on whole sites and rows

The first estimate was 92 um by 184 um, for 20,000 cells at 0.16 um² on average.
The outline above is recomputed from the scan netlist of the first synthesis and is frozen at RTL freeze.
Note that the macro columns are 168 um tall and keep the height above about 176 um.
With less than about 2,400 um² of cells the macros fix the outline and the utilization falls below 52%.

The pin edge is the west edge of the partition in its own coordinates, and it faces the spine in all placements.
The lane and the port registers fill the 44 um next to it.
The four macros stand in the other 48 um in two columns of two, all in R0 with their pins to the west.
The inner column faces the lane.
The outer column stands against the far edge and faces a 14.5 um band of standard cells between the columns.
That band is at least 14 um wide, because the flow places no tap cells in narrower rows beside a macro.
Because the macros block M1 to M4, the signals of the outer column (about 540) cross the inner column on M6, where 1,750 partition tracks pass over it.

The 1,865 signal pins at ``NBUS`` = 2 are on M4 and on the M6 tracks of the partition, one pin on every second track.
That gives 2,874 places along the 184 um edge, of which 65% are used (83% at ``NBUS`` = 3).
The clock pin is at mid-height on the pin edge.

The partition routes on M1 to M6.
A third of the M6 tracks is reserved for chip routes across the extender.
The reservation is a band of 30 tracks (1.92 um) at the start of every 90 tracks (5.76 um), counted from the partition's lower edge, with track k at y = 0.016 + 0.064k um.
Bands rather than single tracks leave room between them for the M6 supply straps and pins, which a wide shape on every third track would not.
Partition origins lie on multiples of 0.192 um in y, which is the common period of the M4 and M6 tracks.
The pins then land on top tracks, and the top blocks the same bands over every partition, counted from each placement's lower edge.
The partition height and the channel are chosen to make the pair pitch a multiple of 0.192 um (for example 184.32 um and 9.984 um).

The partition power grid has M1 and M2 rails, M5 straps and one VDD and one VSS strap on M6 in every 90-track period, each 0.288 um wide, centred on track 60 of the period so that no strap enters a reserved band.
The partition has no M6 ring, and the M6 straps are the supply pins.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - dimension
     - value
     - derivation
   * - die width
     - 309.906 um
     - 88.668 + 128 + 88.668, margins of 2.16 um and the 0.192 um grid
   * - die height
     - 744.12 um
     - 4 x 177.336 + 3 channels, pair pitch 187.392 um on the 0.192 um grid
   * - spine width
     - 128 um
     - vertical wire count below, widened after the first placements
   * - channels
     - 10 um
     - between the partitions of one column, at most 12 um allowed

The spine is sized by the signals that cross it vertically beside the hub.
A horizontal cut just south of the hub carries the wires below at ``NBUS`` = 2, and the cut north of it carries about as many.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - group
     - wires
   * - operand buses toward the hub, ``NBUS`` x 512
     - 1,024
   * - operand buses from the hub toward the taps
     - 1,024
   * - history write (data 256, row 8, half 1, bank 3, valid 1)
     - 269
   * - head and history requests of four partitions, 4 x 40
     - 160
   * - lane results of four partitions, 4 x 9
     - 36
   * - accepted candidates toward the hub
     - about 40
   * - register access between the AXI logic and the core domain
     - about 80
   * - scan, reset, beat notice and control
     - about 20
   * - total
     - about 2,650

Only M3, M5 and M7 run vertically, and M3 is kept for short connections.
M5 (0.048 um pitch) and M7 (0.064 um pitch) give 20.8 + 15.6 = 36.5 tracks per um.
With an estimated 75% of them usable after power vias and pin access, 2,600 signals need 2,600 / (0.75 x 36.5) = 95 um.
The placed tops carry 2,100 to 2,800 nets across the spine beside the pairs, close to this count, and more beside a hub whose logic spreads (runs top-place-4 and top-place-5).
The first global route, on a 96 um spine, overflowed beside the hub (top-grt-1), and the spine is 128 um wide, which leaves a third of the tracks in reserve for the repeaters and for M3's short connections.
At ``NBUS`` = 3 the buses add 1,024 wires and the spine would be about 1.4 times as wide.
No bus is routed over the partitions, because a vertical wire there cannot reach the partition pins while M1 to M6 belong to the partition and the chip.

The four pairs are stacked with 10 um channels.
The east partitions are placed R0 and the west partitions MY, and their pins face each other across the spine at the same heights.
The hub (allocator, issue slots, context SRAMs, match queue, bus hub registers and clock root) is at the centre of the spine, between pairs 1 and 2.
The pair stations are on the centre line of the spine beside their pairs, about 48 um from each partition edge, which gives each path across the boundary some wire for hold.
The input registers, the write delay line, the south copy of the write request and the AXI slave are at the south end, and the match output registers at the north end.
The north copy of the write request is in the hub.
The hub has no placement region of its own: it gathers around its context stores, which are placed at the centre, and in run top-place-7 its registers lie between y = 260 and 520 um.
The two stores stand 12 um either side of the centre, both R0 with their pins to the west, because the bus hub fills the east half of the spine and the logic of each slot lies west of its store (top-place-20).
A region held the hub's registers but kept its logic out, and the nets between them then crossed the spine at the region's edges in numbers far above the track count (top-place-5).

The longest one-cycle crossing runs from the hub to the far pins of an end pair, about 430 um, and is estimated at about 420 ps of the 777 ps left after clock-to-output and setup uncertainty.
The middle pairs are a third as far from the hub.

The buses and the write data run vertically on M5 and M7 in the spine, with M3 for short connections.
The top routes to M7, and M8 and M9 carry its power grid, which reaches the M6 straps of the partitions through M7.
The reserved M6 tracks are kept free across the whole top as well.

Clock plan
----------

Tree
~~~~

The ``clk`` pin is on M4 at mid-height of the west die edge, in the 10 um channel between the west pairs 1 and 2.
A trunk of two SLVT repeaters runs east along the channel on M4 to the root at the hub, about 155 um, where the first full pass had about 370 um from the south end.
The M6 reservation continues through the channels, so the trunk never takes a reserved track.
From the root a balanced tree of SLVT repeaters reaches the eight partition clock pins with equal wire and buffering, so that the end pairs and the middle pairs see the same arrival.
The branches to the middle pairs are padded to the length of those to the end pairs, three half pair pitches.

Inside the partition the tree is built of SLVT buffers below SLVT clock gates, with clusters of up to 40 sinks within 60 um.
The SRAM clock pins are clocked about 40 ps ahead of the port registers.
This gives the SRAM inputs part of their 50 ps of hold (typical-only model, estimate) and gives the read path more time.

The pair stations, the hub registers and the south and north register groups are clocked at the port-register arrival of the partitions.
The top's registers fall into three groups by place (south end, hub and north end), and each group has a root of its own, brought to that arrival by a delay chain.
The south and north groups reach their roots over lines of repeaters from the register root at the hub.
The scan lockup latches join the group of their place, as the flops that feed them do, so that each latch closes with its launching flop.
A clock gate is a level of the tree and never a sink.
The tree builder balances a gate's clock pin against the registers of its group, so the registers below a deep gate would land late.
After the builder, a gate whose registers miss the target by more than 10 ps is hung on an earlier net of its own branch, within 60 um, or gets delay buffers ahead of its clock pin.
The context SRAMs are clocked early, like the partition SRAMs.

``clk_axi`` is the gated branch below the divider's clock gate in the south group, and it is balanced like every other gate, so the ``clk_axi`` sinks land on the core registers' arrival in both modes.

Targets
~~~~~~~

The published latency is the mean clock arrival at the port registers of a partition, measured from the ``clk`` pin of the top, at each corner.
It is one figure for all eight placements, and all partition port budgets count from it.
Skew is the spread of clock arrival over every flop and SRAM clock pin of both levels for ``clk``, and over the ``clk_axi`` sinks for ``clk_axi``, in flat timing at each corner.
Clock gates are part of the clock network and are not sinks, and the divider's phase register is a core sink.
The budget below is at SS, from the ``clk`` pin.
It follows from the parts measured in the first full pass, with the trunk from the west edge and the faster partition tree.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - point
     - SS budget
     - limit
   * - root at the hub
     - at most 80 ps
     -
   * - partition clock pins
     - at most 280 ps, the eight within 10 ps
     -
   * - partition port registers (published latency)
     - at most 480 ps
     - within 20 ps of flat timing
   * - partition SRAMs and context SRAMs
     - about 40 ps before the port registers
     -
   * - pair stations, hub and other top registers
     - at the published latency
     -
   * - any core sink
     - at most 540 ps
     - 595 ps
   * - any divided-clock sink
     - inside the core skew window in both modes
     - 714 ps
   * - skew over both levels
     - at most 100 ps at SS and FF, in both modes
     - 100 ps

The latency agreement means that the eight partition clock pins must see arrivals within 20 ps of the figure used for the published latency, because the trees inside the eight instances are the same.

Measured figures
~~~~~~~~~~~~~~~~

Inside the routed partition (part-route-7, sign-off's own figures in part-signoff-11, from the partition's clock pin with its driving cell) the port registers see a mean arrival of 214.2 ps at SS, 166.1 ps at TT and 141.5 ps at FF, with 43.5 ps of spread over all clock pins, and the SRAM clock pins come 50 ps ahead of the port registers at SS.
The first full pass had 262.6 ps at SS (part-route-5).

The top's tree is built by the project's hooks in the clock tree step.
The figures below are those of the first full pass, with the clock pin at the south end and the earlier trees of both levels, from flat timing of both routed levels on extracted parasitics (run targets-5, top-route-15 with part-route-5), apart from the partition clock pins, which are the one-corner report of the tree on the placement estimate (top-clock-11).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - point
     - SS (ps)
     - FF (ps)
     - limit
   * - partition clock pins, mean (placement estimate)
     - 400.4 (397.2 to 403.7)
     - 289.9 (286.7 to 293.2)
     -
   * - partition port registers, mean of each placement
     - 617.3 to 648.5
     - 424.1 to 448.5
     - within 20 of the published latency
   * - every ``clk`` sink of both levels
     - 599.7 to 909.9
     - 411.4 to 618.3
     - 595 at any core sink
   * - skew over both levels, ``clk``
     - 310.2
     - 206.9
     - 100
   * - ``clk_axi`` registers
     - 713.1 to 724.4
     - 394.7 to 398.5
     - 714

These miss the plan's targets: the trunk from the south end and the partition's own 263 ps put every partition register and every top register over 595 ps at SS, and registers behind clock gates in the hub get further levels of tree after the gate, which the hooks do not balance (the latest, ``u_registers.counter[3][1]``, at 909.9 ps).
The published latency was first assumed at 600 ps.
The published latency is the mean clock arrival at the port registers of the eight placements in flat timing of the routed top, 391.7 ps at SS and 284.5 ps at FF (targets-11), and every placement lies within 4.5 ps of it on the current top (targets-13 on top-route-25).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The budgets below derive from a first published latency of 600 ps: about 265 ps of top tree to the partition clock pin and 335 ps inside the partition, the mean of a trial tree on the placed partition, whose arrivals spread from 265 to 396 ps.
They are first estimates, at SS with the 5% derate on LVT cells and the platform's wire estimate, and will be replaced by figures measured on the partition's clock tree and the first top route.
Times are at the partition pin, counted from the mean clock arrival at the partition's registers, which the hub and station registers share within 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - port
     - budget
     - split
   * - requests, write data, taps and test inputs, latest
     - 345 ps
     - 67 ps of hub flop clock-to-output and 246 ps of repeated wire over 380 um (313 ps), plus 30 ps for the clock window, which leaves the partition 853 - 26 - 345 = 482 ps to its port register
   * - requests, write data and taps, earliest change
     - 50 ps
     - held by the top, whose own hold repair buffers any shorter path
   * - test inputs, earliest change
     - 15 ps
     - 47 ps at FF over the shortest 40 um of wire, less the 30 ps window
   * - line out, results and ``scan_out``, latest
     - 305 ps
     - 246 ps of wire, 27 ps of setup at the hub register and 30 ps for the window, which leaves the partition 522 ps from clock to output pin
   * - the same outputs, earliest
     - -16 ps
     - 17 ps of the shortest wire, less 3 ps of hold and the 30 ps window
   * - every port in ``shift``
     - 5,000 ps
     - half the 10 ns shift period, minimum 0, and 50 ps for requests, write data and taps

The earliest change of the requests, write data and taps is a budget that the top keeps, not an estimate of its wires.
Every one of these pins is reached over at least half the spine's width, so the top meets it on nearly every path without buffers and repairs the rest in its own hold repair.
With a minimum of 0 in the flow, as the shift mode takes it, the partition placed four hold buffers, some 150 ps at SS, in front of each of its 1,024 tap registers, and the top's longest crossings, from the hub to pair 0, carried that delay in every placement (part-route-8).
The same wires carry them while the chains shift, so the 50 ps hold in ``shift`` too, where sign-off times hold at their D pins (part-signoff-13 failed by 31.2 ps at a minimum of 0 there).

Port timing
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, as the sign-off command measures them, and any input may change at that arrival (minimum delay 0).
The registers on port paths are therefore clocked at the mean arrival, and the sign-off command checks that they stay close to it.
In ``func`` the budgets and the time they leave inside the block are as below.
In ``shift`` every port has half the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - ports
     - budget
     - left inside, before setup
   * - ``pkt_`` inputs
     - 384 ps
     - 853 - 26 - 384 = 443 ps
   * - ``cand_`` inputs, ``match_ready``
     - 341 ps
     - 486 ps
   * - ``cand_ready``, ``match_`` outputs
     - 341 ps
     - 486 ps, including about 50 ps of clock-to-output
   * - AXI4-Lite channel ports, ``axi_aresetn``
     - 853 ps against ``clk_axi``
     - 1,706 - 26 - 853 = 827 ps
   * - ``rst_n`` to ``axi_awready``, ``axi_wready``, ``axi_arready``
     - 426.5 ps in, 853 ps out
     - 1,706 - 426.5 - 853 - 26 = 400.5 ps through the slave's ready gates
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - 426.5 ps against ``clk``
     - 400 ps
   * - ``div_phase``, ``scan_out``
     - 426.5 ps
     - 400 ps, including clock-to-output

Power
-----

The macro figures below are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - estimate
     - total per extender
   * - ``fakeram_256x128``
     - 3.0 mW
     - 32 macros, 96 mW
   * - ``fakeregfile_32x46``
     - 1.0 mW
     - 2 macros, 2 mW
   * - standard cells
     - not yet measured
     - from the activity of the workload run

The static IR-drop limit is 3% per rail (21 mV), judged at the typical corner, whose supply is 0.7 V.
Because the drops of the two levels add, the limit is shared out as 1% (7 mV) within a partition, measured from its M6 supply pins, and 2% (14 mV) in the top grid, from the M9 supply pins of the top to the partition pins and the spine cells.

Supply pins
~~~~~~~~~~~

The top's supply pins stand for the chip's bumps over the block, and the top's drop is judged with them as the only sources.
The bumps are copper pillars at a 50 um pitch with 25 um pads, VDD and VSS alternating as on a chessboard.
The array has 6 by 15 sites, is centred on the die and gives each rail 45 bumps.
Each pin is the footprint of one pad on the M9 straps of its net.

The pitch is set by the current and by M8 and M9, which in ASAP7 have the sheet resistance of M7 (0.401 ohm/sq).
The workload draws 355.2 mW (top-signoff-2), 507 mA a rail, so a bump of this array carries 11 mA on average, and one of a 150 um array would carry about 100 mA.
On the grid below the drop analysis gives 1.62% at 50 um, 1.77% at 60 um and 2.54% at 150 um with 90 um pads (top-ir-2).
A finer pitch gains nothing (1.63% at 40 um), because the rest of the drop lies below M8.

Supply grid
~~~~~~~~~~~

The top grid covers the die on M8 and M9 and reaches the partitions, the context stores and the spine rows through M7.
The straps are listed below.
Above M2 each pitch holds one VDD and one VSS strap.

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 50

   * - layer
     - width
     - pitch
     - where
   * - M1, M2
     - 0.018 um rails
     - 0.54 um
     - spine rows
   * - M5
     - 0.12 um
     - 5.4 um
     - spine, symmetric, the outer pairs 1.8 um from the partitions
   * - M6
     - 0.288 um
     - 2.88 um
     - spine and channels, except on the reserved bands
   * - M7
     - 0.544 um, VDD and VSS 10.8 um apart
     - 21.6 um
     - spine and channels
   * - M7
     - 0.544 um, 0.288 um apart
     - 10.8 um
     - over the partitions, a pair on each partition's middle line
   * - M5, M6 and M7
     - 0.12 um, 0.288 um and 0.544 um
     - 1.08 um, 5.76 um and 2.16 um
     - over the context stores in place of the top's M5 to M7, with an M5 and an M7 pair on the store's middle line and M6 pairs that run on across the gap between the stores
   * - M8, M9
     - 1.6 um, 1.0 um apart
     - 5.2 um
     - whole die

A top M6 strap that would touch a reserved band is left out.
The band phase moves by 48 tracks from one pair of partitions to the next, so a strap every 45 tracks leaves one VDD and VSS pair in every period of every pair.
That pair lies within 5 tracks of track 60, where the partition has its own straps and no pins.
The context stores stand across the channel between the middle pairs, where the bands leave only two of the top's M6 pairs over each store.
The stores' grid therefore has M6 pairs of its own, one every band period and 1.44 um below the top's straps, which clear the bands by at least 0.22 um.
These pairs run on from one store to the other across the gap between them, where the hub's clock buffers stand, so that the gap's supply reaches the stores' M7 pairs (top-ir-6).

A partition draws 45.7 mA a rail (31.97 mW, part-signoff-9), spread over its 31 M6 pins of each net.
A context store draws about 10.7 mA a rail (7.5 mW, its Liberty power and the estimate above, top-signoff-2) from eleven M4 rails of each net.
Its five M5 pairs take the current off the rails, and its three M6 pairs carry it to the store's three M7 pairs, which M8 straps of each net cross every 5.2 um.

Test
----

All registers are scanned.
Scan flops in ASAP7 have no asynchronous reset, and all resets are therefore synchronous.
Datapath registers have no reset.
Each partition has four chains of about equal length.
The top has eight chains, of which four pass through the partitions and four hold only top registers, in the order given in the interface description, section Test.
The top registers are shared out so that the chains that hold only top registers are no longer than the chains through the partitions.

Both levels stitch their chains by location after global placement.
A chain through the partitions takes a top register about every 10 um on the line from its ``scan_in`` port to the scan input of ``u_part_r3``, and four top registers beside its ``scan_out`` port after the last partition, so that each scan port meets a register near it.
The other top registers are split into eight strips of equal count from west to east, and each top-only chain runs north along one strip and back south along the next.
SDFH flops have only an inverting output, so a chain with an odd count of top registers ends on an inverter, and each ``scan_out`` repeats its ``scan_in``.

A lockup latch in the top follows each partition scan output, and another precedes the scan input of ``u_part_r3``, where a top register feeds a partition.
Each is a DLLx1, open while ``clk`` is low, so that a value launched at a rising edge passes the latch at the falling edge and is captured on the other level at the next rising edge.
This gives each crossing between the levels half a cycle of hold margin against the skew between their trees.
A latch open while ``clk`` is high (DHLx1) would pass the value in the high phase that follows the launching edge and give no margin.

In ``func`` the top's constraints cut the paths into the partitions' ``scan_in`` pins, which is the design's one timing exception.
Inside the partition every load that ``scan_in`` reaches through buffers and inverters is the SI pin of a scan flop, and ``scan_en``, held low in ``func``, deselects it, so no register takes those paths.
The partition's Liberty view cannot carry that case and would time the lockup latches' half-cycle launch into the pins (-185.1 ps at SS in top-clock-8).
The partition's floorplan check holds the structure (rule ``scan_inputs``) and is seen to fail on a copy with ``scan_in[0]`` on a D pin.
Flat timing reads the partition's netlist, where the case reaches the SI pins, and needs no exception.

The resets are synchronous and the design has no synchronizer.
A register that samples ``rst_n`` or ``axi_aresetn`` through logic is the nearest thing to a first stage, and such a register never ends a chain.

The clock gates that synthesis adds are ICG cells whose test enable is ``scan_en``.
The divider's gate takes ``test_mode`` instead, because the interface gives that input the clocking of the AXI-domain registers in test, so those registers capture as well as shift on every ``clk`` pulse.
The SRAM chip enables are held low while ``scan_en`` is high.
``test_mode`` is held high through scan test and clocks the AXI-domain registers from ``clk``, and all chains shift at 100 MHz.

Size
----

The estimates below are at ``NBUS`` = 2, before the clock tree, hold repair and scan insertion.
The measured counts of the first synthesis are in the README, and ``NBUS`` is then fixed within 1 to 3, at the value that brings the total nearest the target of about 178,000 cells.

Partition estimate
~~~~~~~~~~~~~~~~~~

The target for each partition is about 20,000 cells and 4 macros, and the first outline is sized for that figure.
The items that the ports and the lane fix come to about half of it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - cells
   * - input port registers (``wr_`` 266, ``hrd_`` 10, ``crd_`` 30, ``tap_`` 1,024)
     - 1,330
   * - output port registers (``line_`` 514, ``res_`` 9)
     - 523
   * - lane stage registers (rotated line, history line, flags, controls)
     - about 1,100
   * - bus select, 512 two-input multiplexers
     - 512
   * - rotator, six levels of 512 multiplexers
     - 3,072
   * - byte compare, window mask and run count
     - about 1,300
   * - SRAM address and enable selection, clock gates, control
     - about 200
   * - buffering of the tap and line wires
     - about 2,000
   * - total
     - about 10,000

Top estimate
~~~~~~~~~~~~

The target for the top is about 18,000 cells and 2 macros, and the items below come to more than that.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - cells
   * - pair stations, AND-OR cells
     - 4,100
   * - hub bus registers
     - 2,000
   * - hub OR cells
     - 1,000
   * - repeaters on the bus wires
     - at least 4,000
   * - repeaters on the write wires
     - 1,000
   * - write delay line, 7 stages of 269 bits, and two request registers
     - about 2,400
   * - step state registers, two step pipelines and the pointer and configuration snapshots
     - about 1,900
   * - ready table registers, 33 per context
     - 2,112
   * - ready table comparators, one pair per context
     - about 3,800
   * - match queue (32 x 45) and north output stage (4 x 45) registers
     - 1,620
   * - port and counter registers
     - 800
   * - allocator, update and AXI logic
     - 3,000 to 4,000
   * - total
     - about 28,000

Both levels together come to about 8 x 10,000 + 28,000 = 108,000 cells before the clock tree and repair, well below the target of 178,000.

Verification
------------

The reference model is behavioural SystemVerilog and predicts the matches and counters from the rules in the interface description.
Matches are compared as a set, because they leave in completion order.
Where a forward phase ends at the arrival limit, the model accepts an end at any beat boundary between the head and the arrival pointer at the time the match leaves, because the pointer seen at the grant is internal.
The same holds where a backward phase ends at the window limit.
Each SRAM sits behind a wrapper with a behavioural model of the macro written for the project, with plain overwrite and the real ports of the macro.
The ``fakeram_256x128`` model of the kit ORs new data into the old word, and its ``fakeregfile_32x46`` model has wrong ports, ignores its write mask and does not parse.
Neither is used in any simulation.

The self-checking testbench is written from this specification and the interface description, and its runs are chosen with ``+test=NAME``.
The four-state and scan shift runs are separate short scripts.
Assertions are live in all runs and check that no bank sees more than one operation in a cycle, that the match queue does not overflow and that each accepted candidate ends once.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - stimulus
     - checks
   * - ``workload``
     - beats on two cycles of every three, data that repeats over distances across the whole window, candidates from a hash of the data in each cycle that one is pending, ``match_ready`` high, well past one wrap of the history
     - matches and counters against the model, rewritten lines through the SRAM models, the step rate figure, activity for power
   * - ``early``
     - candidates for the newest bytes, offered in the cycle after the beat that holds their head
     - matches against the model, step rate printed
   * - ``stall``
     - ``match_ready`` low for longer than one window of arrivals while beats keep arriving, and single-step extensions in flight when it falls
     - matches against the model, ``EXPIRED``, no grant and no conflict counted while the queue allows none
   * - ``expiry``
     - candidates whose forward history line is close to the expiry age
     - matches against the absolute history, ``EXPIRED``
   * - ``limits``
     - candidates before any byte and on a short history, ``MAX_LEN`` and ``MIN_LEN`` around the match length, a forward end at the arrival pointer while packets pause, a backward run into the window edge
     - matches and counters against the model
   * - ``queue``
     - packets stopped and single-step extensions offered with ``match_ready`` low, then single takes; an expired candidate behind young ones in a full input queue; forward contexts waiting on a half-written line in 32 rounds of 14 to 54 candidates
     - exactly 36 matches waiting (the 32-entry queue and the 4-entry north stage), one grant after each take, steps equal to matches, ``EXPIRED`` for the old candidate alone, every extension drained
   * - ``core_reset``, ``axi_reset``, ``both_reset``
     - each reset alone in mid-traffic with accesses in flight, both resets released together, an access and a candidate in the first cycle after each release
     - port rules of the interface description, responses, phase of ``div_phase``
   * - ``core_reset``, first part, also alone as ``reset_edge``
     - a read and a write of ``MAX_LEN`` offered with the first low sample of a core reset alone at each ``clk`` edge from 10 before to 11 after the slave's decision edge
     - no handshake after that sample until the register block leaves reset, a waiting access then answered OKAY with its value or effect, one taken before it answered SLVERR with data 0 and not applied
   * - ``axi``
     - the register map, strobes, ``enable``, a write and a read of one register in one cycle, a counter cleared while it counts
     - register rules of the interface description
   * - four-state
     - a short run in Icarus, with ``test_mode`` high for the first four cycles of the reset
     - no control output unknown after reset
   * - power-up proof
     - a bounded proof in SymbiYosys of the divider, the reset copies and the slave, from every start, both resets low for 16 cycles and ``rst_n`` high after them
     - idle AXI4-Lite outputs from the first ``clk_axi`` edge of the reset or its third ``clk`` edge, a stopped divider, the restart phase and two held ``clk_axi`` edges
   * - scan shift
     - patterns through all eight chains at 100 MHz
     - length and contents of each chain
   * - three buses
     - two updates of one slot in one cycle, only if ``NBUS`` = 3 is built
     - no lost update

The workload run prints ``FIGURE step_rate_pct N``.
N is 100 x steps / (``NBUS`` x cycles), counted from cycle 2,000 after reset to the cycle of the last accepted candidate, and the target is at least 75.
At ``NBUS`` = 2 that is 1.5 steps per cycle, which take 3 bank reads, while the beats take 2/3 of a bank write per cycle.
On average 3.7 of the 8 banks are then busy in a cycle (46%), and each slot chooses among up to 32 contexts and usually finds one whose two banks are free.

Short scripts of the project measure what the sign-off command does not.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - script
     - measures
     - fails on
   * - flat timing
     - setup and hold over both levels and all eight instances, ``func`` and ``shift``, SS and FF, parasitics of both levels
     - any violation or unclocked register
   * - skew and latency
     - insertion delay at every sink and skew for each clock, in flat timing
     - a core sink over 595 ps, a ``clk_axi`` sink over 714 ps, skew over 100 ps
   * - latency agreement
     - mean flat arrival at the port registers of each instance against the published latency
     - a difference over 20 ps
   * - hold buffers
     - hold-buffer share of cell area
     - 10% or more
   * - SLVT
     - SLVT share of cells
     - over 32%
   * - shift clocks
     - registers of each level without a clock arrival in ``shift``, each level alone with its own constraints
     - any register without a clock
   * - utilization
     - utilization of the placed partition, on the globally placed partition in CI and on the final layout
     - anything but 52% to the nearest percent
   * - pin edges
     - partition pins on the spine-facing edge, top pins at the ends of the spine, ``clk`` on the west edge in the channel between the west pairs 1 and 2
     - a pin on any other edge
   * - M6 reservation
     - shapes on the reserved M6 tracks over the partitions and the top, channels included
     - any shape

In ``shift`` the constraints of both levels set the case value on the scan-enable pins of the scan flops, found by query, and not on the ``scan_en`` port.
OpenSTA passes no edge through an ICG whose test enable is held at 1, and a case on the port would leave most registers untimed.
The top's ``shift`` constraints also hold ``rst_n`` at 1, as the tester does while shifting, because the readies' reset gating is a path from that pin to ``axi_awready``, ``axi_wready`` and ``axi_arready``, and the half-period port budgets of ``shift`` leave it no time.

Utilization is the area of the macros and of every standard cell except tap, fill and decap cells, over the core area.

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - risk
     - handling
   * - The end pairs sit three times as far from the clock root and the spine registers as the middle pairs.
     - The tree pads the middle branches to the end-pair length, and the port budgets are set by the end-pair crossing.
   * - The 1,024 tap bits and the 512-bit line of each partition must reach its spine edge on two thirds of M6.
     - Pins use M4 as well as M6, and the port registers sit at the edge.
   * - Hold across the boundary shifts with each mirrored placement.
     - Flat hold is checked in all eight placements with the parasitics of both levels.
   * - The 16-cycle step loop leaves little room for extra spine stations.
     - Three stations fit in the loop, and beyond two the match queue rule caps the rate (94% of two buses with three).
   * - SRAM input hold at FF rests on a 50 ps figure of the typical-only model, against a 40 ps offset that shrinks at FF.
     - Hold buffers are added on the SRAM inputs where flat timing calls for them.
   * - The itemized partition estimate is about half of the 20,000-cell target.
     - The first synthesis measures it, and the outline and ``NBUS`` follow that count.
