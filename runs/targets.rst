Own target scripts
==================

targets-1
---------

``make targets-slvt targets-hold`` ran on the placed top of top-place-8 (commit c9cb10a, before its clock tree, so with no hold buffer of its own) and the routed partition of part-route-2, counted eight times::

    FIGURE cells_top 64062
    FIGURE slvt_cells_top 564
    FIGURE cells_part 22939
    FIGURE slvt_cells_part 73
    FIGURE slvt_share_pct 0.46
    FIGURE hold_buffers_part 4903
    FIGURE hold_buffer_area_part_um2 357.43
    FIGURE cell_area_part_um2 2903.40
    FIGURE hold_buffer_share_pct 8.54

Both scripts passed on these databases, but the figures are interim: the top has neither its clock tree nor its hold repair, which added 1,806 hold buffers in top-clock-5, so the hold-buffer share of the final design will be higher.
Inside the partition, hold buffers take 12.3% of the cell area.
The flat timing, clock, latency and layout scripts need the routed top and did not run.
