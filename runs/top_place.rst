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

top-synth-2
-----------

The top was synthesized again on the RTL of commit 3556bb1: 40,983 cells, of which 11,453 flops, 191 clock gates and 32 lockup latches, with the eight partitions and the two context stores counted as cells.
Its placement had not finished when this record was written, so its timing is not reported here.
