Interface
=========

Jabugo-MX has one core clock, ``clk``, and a divided clock, ``clk_axi``, that the block makes itself by passing every second ``clk`` pulse through a clock gate.
Every port except the AXI4-Lite ports is sampled or driven on the rising edge of ``clk``.
The AXI4-Lite ports are sampled or driven on the rising edge of ``clk_axi``, which is the ``clk`` edge that ends a cycle in which ``div_phase`` is high.
Positions are byte positions in a 17-bit circular space, and all arithmetic on them is modulo 131,072.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 853 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to ``clk``, active low
   * - ``pkt_valid``
     - in
     - 1
     - a packet beat is present
   * - ``pkt_data``
     - in
     - 256
     - 32 packet bytes, byte 0 in bits 7:0
   * - ``cand_valid``
     - in
     - 1
     - a candidate is offered
   * - ``cand_ready``
     - out
     - 1
     - the candidate is taken in a cycle where both are high
   * - ``cand_hist``
     - in
     - 17
     - history position of the candidate
   * - ``cand_head``
     - in
     - 17
     - head position of the candidate
   * - ``match_valid``
     - out
     - 1
     - a match is presented
   * - ``match_ready``
     - in
     - 1
     - the match is taken in a cycle where both are high
   * - ``match_start``
     - out
     - 17
     - first head position of the match
   * - ``match_offset``
     - out
     - 17
     - head position minus history position
   * - ``match_len``
     - out
     - 11
     - match length in bytes
   * - ``axi_aresetn``
     - in
     - 1
     - AXI4-Lite reset, synchronous to ``clk_axi``, active low
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - read data channel
   * - ``div_phase``
     - out
     - 1
     - high in the ``clk`` cycle at whose end ``clk_axi`` rises, driven by the register that enables the gate of ``clk_axi``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode, opens the gate of ``clk_axi`` so that the divided-clock registers see every ``clk`` pulse
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are low.

Packet input
------------

A beat is taken at every rising edge of ``clk`` at which ``pkt_valid`` and ``rst_n`` are both high.
The port has no ready, and every beat taken is written.
Beats may be taken on at most two cycles of any three.
The first beat taken after a core reset holds positions 0 to 31, and every later beat holds the next 32 positions.

The arrival pointer is the position that the next beat will hold.
Valid history is the last 130,560 bytes below the arrival pointer, or all bytes taken since the core reset while fewer have been taken.
The window is 512 bytes shorter than the 128 KB history, so that bytes compared by a step are never overwritten before they are read.
The age of a position is the arrival pointer minus the position, so a valid position has an age from 1 to 130,560.

Candidates
----------

A candidate is taken at a rising edge at which ``cand_valid`` and ``cand_ready`` are both high.
``cand_ready`` is low while the core is in reset and for at most 8 cycles after the first edge at which ``rst_n`` is high, and while configuration bit ``enable`` is low.
It also falls while the candidate input queue is full, which holds 12 accepted candidates on their way to the context stores and fills only while the stores have no free context or no free write cycle.
The offered fields may change at any edge, also while ``cand_ready`` is low.

A candidate is judged against the arrival pointer after every beat taken up to and including the edge that takes it.
It is accepted when its head and its history position are both valid and the history position is older than the head.
Any other candidate is dropped and counted in ``CAND_DROPPED``.
A candidate can therefore be offered in the same cycle as the beat that holds its head byte.

Extensions
----------

An accepted candidate becomes a context of 46 bits: ``start`` (17), ``offset`` (17), ``length`` (11) and ``forward`` (1).
It starts with ``start`` at the head, ``offset`` at head minus history position, ``length`` 0 and ``forward`` low.
The extension runs as steps, and each step compares up to 64 bytes of one head line with the matching bytes of one history line.

A backward step compares head bytes downward from ``start - 1`` with history bytes downward from ``start - 1 - offset``.
A forward step compares head bytes upward from ``start + length`` with history bytes upward from ``start + length - offset``.
The bytes compared by one step are bounded by the following limits, and the smallest one sets the step's byte count, which may be 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - limit
     - bytes
   * - head line
     - the bytes left in the head byte's 64-byte line, in the step's direction
   * - history line
     - the bytes left in the history byte's 64-byte line, in the step's direction
   * - maximum length
     - ``MAX_LEN`` minus ``length``, or 0 where ``length`` is not below ``MAX_LEN``
   * - window (backward)
     - history bytes whose age at the grant is at most the valid history
   * - arrival (forward)
     - head bytes below the arrival pointer as seen at the grant

The pointer seen at a grant is an earlier value of the arrival pointer, at most 8 cycles old.
A step is granted only when every byte that it compares has been written into its bank, so a context whose bytes are still on their way waits and does not end.

The run of a step is the number of equal byte pairs from the first one, in the step's direction, up to the first unequal pair.
``length`` grows by the run, and a backward step also lowers ``start`` by the run.

* A backward step whose run equals its count, and whose count was set by a line limit alone, is followed by another backward step.
* Any other backward step ends the backward phase: ``forward`` rises, unless ``length`` has reached ``MAX_LEN``, which ends the extension.
* A forward step whose run equals its count, and whose count was set by a line limit alone, is followed by another forward step.
* Any other forward step ends the extension.

A finished extension leaves as a match when its ``length`` is at least ``MIN_LEN`` and is counted in ``MATCHES``.
One that is shorter is dropped and counted in ``SHORT_DROPPED``.

A context expires when the line that holds its forward history byte (``start + length - offset``) is at least 2,038 lines older than the line of the arrival pointer.
An expired context is ended, gives no match and is counted in ``EXPIRED``.
Expiry is judged while an accepted candidate waits in the input queue, while the context waits and when it returns from a step, before it can be granted again, so an expired position never passes for a recent one.

Every accepted candidate ends exactly once, as a match, a short drop or an expiry.
Matches leave in completion order, which is not the order of the candidates.

Matches
-------

A match is held on ``match_start``, ``match_offset`` and ``match_len`` with ``match_valid`` high until ``match_ready`` is high at an edge.
The match covers head bytes ``match_start`` to ``match_start + match_len - 1``, which equal the bytes ``match_offset`` positions below them.
A match enters the queue at most 20 cycles after the grant of its extension's last step, and the queue delivers in order.
Up to 32 matches wait in the queue, and a step is granted only while the free entries of that queue are at least the steps in flight plus the grants of the same cycle.
A low ``match_ready`` therefore stops new grants and never loses a match, and contexts that wait long enough expire.

AXI4-Lite
---------

The slave has 32-bit data and a 12-bit byte address, and decodes ``axi_awaddr[11:2]`` and ``axi_araddr[11:2]``.
It takes a write when ``axi_awvalid`` and ``axi_wvalid`` are both high, and raises ``axi_awready`` and ``axi_wready`` together for one ``clk_axi`` cycle.
It holds at most one write and one read at a time.
Responses are OKAY except during a core reset (see below), and unmapped addresses read 0 and ignore writes.
A write with ``axi_wstrb`` all low changes nothing, and any other strobe pattern writes the whole register.
A write takes effect at the first ``clk_axi`` edge after the one that accepts it, the edge that also raises ``axi_bvalid``.
A counter cleared there misses the events of one ``clk`` cycle: for ``CYCLES`` the edge after the acceptance, for ``CAND_ACCEPTED`` and ``CAND_DROPPED`` a candidate taken at the edge before it.
``cand_ready`` follows ``enable`` one ``clk`` cycle after the write takes effect.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 14 44

   * - offset
     - register
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4A4D5801
     - block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     -
     - bits 3:0 ``NBUS``, bits 15:8 contexts (64), bits 23:16 match queue entries (32)
   * - 0x010
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``enable``, which lets candidates in
   * - 0x014
     - ``MIN_LEN``
     - RW
     - 4
     - bits 10:0, shortest match that leaves
   * - 0x018
     - ``MAX_LEN``
     - RW
     - 2047
     - bits 10:0, longest extension
   * - 0x020
     - ``STEPS``
     - WC
     - 0
     - steps granted and not cancelled
   * - 0x024
     - ``BANK_CONFLICTS``
     - WC
     - 0
     - slot cycles lost to a bank held by another step
   * - 0x028
     - ``WRITE_CONFLICTS``
     - WC
     - 0
     - slot cycles lost to a bank held by a packet write
   * - 0x02C
     - ``CAND_ACCEPTED``
     - WC
     - 0
     - candidates accepted
   * - 0x030
     - ``CAND_DROPPED``
     - WC
     - 0
     - candidates dropped at intake
   * - 0x034
     - ``EXPIRED``
     - WC
     - 0
     - contexts expired
   * - 0x038
     - ``MATCHES``
     - WC
     - 0
     - matches queued for output
   * - 0x03C
     - ``SHORT_DROPPED``
     - WC
     - 0
     - extensions shorter than ``MIN_LEN``
   * - 0x040
     - ``CYCLES``
     - WC
     - 0
     - core cycles out of reset

Bits that the table does not name read 0 and ignore writes.
WC counters are 32 bits, wrap, and are cleared by any write to their own address.
A read does not clear them.
A slot cycle is lost when the slot has a context ready for a step, the match queue allows a grant, and the slot grants nothing or its grant is cancelled because the other slot granted a step on the same bank in that cycle.
The loss is a write conflict when a packet write holds the head or history bank of any ready context of that slot at the step's read cycle, and a bank conflict otherwise.
At ``NBUS`` = 1 a slot that loses the single bus to the other slot counts nothing.
``MIN_LEN`` and ``MAX_LEN`` apply to steps granted after the write.
Configuration, counters and their resets are in the core domain.

Resets and clocks
-----------------

Both resets are synchronous and active low, and ``rst_n`` must be held low for at least 16 cycles.
A core reset (``rst_n`` low) clears the history pointers, contexts, match queue, configuration and counters.
Beats offered during it are not taken and ``cand_ready`` is low, and the history bytes are left as they were but are no longer valid.
``cand_ready`` falls at the first edge at which ``rst_n`` is sampled low, and a candidate taken at that edge is discarded with the reset.
``match_valid`` falls by the third rising edge after ``rst_n`` is first sampled low, because the north end sees the reset after two spine crossings.
After a reset from operation a match presented before then is complete and correct, and at power-up the match port is undefined until that edge.
An AXI reset (``axi_aresetn`` low) clears only the AXI4-Lite protocol state, and the core goes on with its configuration.
While it lasts, every ready and valid output of the slave is low and ``axi_bresp`` and ``axi_rresp`` are OKAY, and they stay OKAY until the first response.
``axi_rdata`` has no reset and is undefined until the first read response.

The divider runs through a reset of either domain alone, so ``clk_axi`` and ``div_phase`` keep their phase.
It stops, with ``clk_axi`` and ``div_phase`` low, at the first edge at which ``rst_n`` is sampled low after a ``clk_axi`` edge has sampled ``axi_aresetn`` low, and an edge that ``div_phase`` has already announced still comes.
A rise of ``axi_aresetn`` while the divider is stopped is not seen, so the divider restarts only with ``rst_n``, in a fixed phase: ``div_phase`` is high in the first cycle after the edge at which ``rst_n`` is first sampled high.
The AXI4-Lite domain is held in reset while the divider is stopped and for the first two ``clk_axi`` cycles after the restart, because its clock did not run in between.
An AXI reset that starts and ends inside a core reset therefore still resets the AXI4-Lite domain, which leaves reset two ``clk_axi`` cycles after the core reset ends.
A core reset that begins before a ``clk_axi`` edge has sampled the end of an AXI reset extends that AXI reset in the same way.
``div_phase`` always announces the next ``clk_axi`` edge, so a master that follows it never loses alignment.
At power-up with both resets low, the divider may run for up to three ``clk`` edges before it stops.
The ready and valid outputs are low and the responses OKAY from the first ``clk_axi`` edge of that reset, and from its third ``clk`` edge at the latest.
This requires ``axi_aresetn`` to be low at power-up, as AXI4 does.
During a core reset alone the slave accepts no new access, and an access that it accepted before the core reset began completes with SLVERR and read data 0.
An access accepted at the first edge at which ``rst_n`` is sampled low counts as accepted before the core reset.
An access offered later waits, with its ready low, and is accepted once the register block has left reset.
The register block leaves a core reset at the first ``clk`` edge, at or after the one at which ``rst_n`` is first sampled high, at which ``clk_axi`` does not rise, so that the register block and the slave act on the change at the same edge.
``CYCLES`` counts every ``clk`` edge from that one, that one included, and a read of it returns the count up to and including the edge at which the slave accepts the read address.
A response already presented keeps its value.

Test
----

``scan_en`` high shifts every scan chain by one bit at each ``clk`` edge, at 100 MHz.
The block is timed for shifting with ``rst_n`` held high.
``test_mode`` high opens the clock gate of ``clk_axi``, which clocks the registers of the AXI4-Lite domain at every ``clk`` edge, and is held high through scan test.
Chain i of ``scan_in[3:0]`` passes through top registers along the spine from south to north, then through chain i of each partition in the order ``u_part_r3``, ``u_part_l3``, ``u_part_r2``, ``u_part_l2``, ``u_part_r1``, ``u_part_l1``, ``u_part_r0``, ``u_part_l0``, from north to south, and ends on top registers beside ``scan_out[i]``.
``scan_in[7:4]`` and ``scan_out[7:4]`` serve the top's own registers alone.
Each ``scan_out`` repeats its ``scan_in`` after as many ``clk`` cycles as its chain has flops.
The SRAMs are not selected while ``scan_en`` is high.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - a packet write and a step on one bank in one cycle
     - the write is reserved first and is never refused, the step waits and a write conflict is counted
   * - two steps of one cycle on one bank
     - one of the two grants is cancelled in the next cycle, its context waits again, and a bank conflict or write conflict is counted for its slot, the losing slot alternating from one clash to the next
   * - both slots with ready contexts at ``NBUS`` = 1
     - the slot that goes first alternates every cycle
   * - a candidate for the newest bytes
     - accepted, and its first step waits until the bytes are written
   * - a candidate with both context stores full
     - the candidate waits behind ``cand_ready``
   * - a new context and a context update on one store in one cycle
     - the update is written, and the new context waits for a free write cycle
   * - two extensions finishing in one cycle
     - both enter the match queue in that cycle, bus 0 first
   * - a full match queue
     - cannot happen, because grants stop first
   * - an AXI write and read of one register accepted at the same ``clk_axi`` edge
     - the read returns the value before the write
   * - a counter cleared in a cycle in which it counts
     - the clear wins and that cycle's events are not counted
   * - a configuration write while steps are in flight
     - steps granted before the write use the old value

Partition ports
---------------

``jmx_part`` holds one history bank and one lane.
Every input is captured in a port register, and every output is driven from a register.
B is ``$clog2(NBUS)``, at least 1.
The cycle counts below run from the edge that captures the request in the port register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``wr_valid``
     - in
     - 1
     - write half a row in the cycle after capture
   * - ``wr_row``
     - in
     - 8
     - row
   * - ``wr_half``
     - in
     - 1
     - 0 for bytes 0 to 31 of the row, 1 for bytes 32 to 63
   * - ``wr_data``
     - in
     - 256
     - 32 bytes, byte 0 in bits 7:0
   * - ``hrd_valid``
     - in
     - 1
     - read a head line in the cycle after capture
   * - ``hrd_row``
     - in
     - 8
     - row
   * - ``hrd_bus``
     - in
     - B
     - operand bus that carries the line
   * - ``crd_valid``
     - in
     - 1
     - read a history line in the cycle after capture and run the lane
   * - ``crd_row``
     - in
     - 8
     - row
   * - ``crd_bus``
     - in
     - B
     - operand bus that the lane compares against
   * - ``crd_rot``
     - in
     - 6
     - head byte compared with history byte j is bus byte (j + ``crd_rot``) mod 64
   * - ``crd_first``
     - in
     - 6
     - first history byte compared
   * - ``crd_count``
     - in
     - 7
     - bytes to compare, 0 to 64
   * - ``crd_dir``
     - in
     - 1
     - 0 upward, 1 downward from ``crd_first``
   * - ``line_valid``
     - out
     - 1
     - a head line is presented, 2 cycles after ``hrd_valid`` is captured
   * - ``line_bus``
     - out
     - B
     - ``hrd_bus`` of that read
   * - ``line_data``
     - out
     - 512
     - the line, byte 0 in bits 7:0, meaningful while ``line_valid`` is high
   * - ``tap_data``
     - in
     - NBUS x 512
     - every operand bus, bus k in bits 512k+511:512k, captured at the edge after ``crd_valid`` is captured
   * - ``res_valid``
     - out
     - 1
     - a lane result, 4 cycles after ``crd_valid`` is captured
   * - ``res_run``
     - out
     - 7
     - the run from ``crd_first`` in direction ``crd_dir``, at most ``crd_count``
   * - ``res_full``
     - out
     - 1
     - the run equals ``crd_count``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift and test mode; ``test_mode`` has no use inside the partition
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the partition's four scan chains

History byte positions in the lane are taken modulo 64, so a window that runs past byte 63 or below byte 0 wraps.
The bank performs one operation a cycle.
At most one of a write, a head read and a history read may fall on the same cycle, and an assertion checks this in every simulation.
Row r, byte k of the bank is stored in macro k/16, word r, bits 8(k mod 16)+7 to 8(k mod 16).
