# design rules on global-route parasitics
# The placement estimate understated long lower-metal wires, and routed tap
# and scan-enable nets reached 0.99 ns of slew (top-signoff-2). The flow's own
# repair after global routing also repairs timing, which the hub's paths held
# for hours, so it is skipped and only the design rules are repaired here. The
# changed nets are routed again and the guides written anew.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
