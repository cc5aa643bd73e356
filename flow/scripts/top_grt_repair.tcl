# design rules on global-route parasitics
# The placement estimate understated long lower-metal wires, and routed tap
# and scan-enable nets reached 0.99 ns of slew (top-signoff-2). The flow's own
# repair after global routing also repairs timing, which the hub's paths held
# for hours, so it is skipped and only the design rules are repaired here. The
# changed nets are routed again after each round, which moves other nets: one
# round left 151 pins over their limits (top-grt-17), and a second round on
# that result left none. The guides are written anew at the end. Misses are
# counted on slew and capacitance, since the fanout count stopped openroad
# with a segmentation fault here; the report at the end covers fanout.

# extracted layer RC
# On the platform values the worst tap of top-grt-29 read -41.4 ps, and
# extracted in top-route-19, with the same routes and cells, -134.0 ps.
# Repair therefore works on the values of the top's extraction.
source [file join [file dirname [info script]] top_layer_rc.tcl]

# long wires
# The extraction puts the coupling of a straight run on its far node, which
# costs more the longer the run (top-setup-1), so wires are cut to
# TOP_MAX_WIRE_LENGTH before the setup repair, which then works on the cut
# nets.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_wires.rpt

# setup on global-route parasitics
# Routed, the tap nets of pair 0 cross the spine on M4 and M3 behind weak
# repeaters, and their setup read -255.5 ps on global-route parasitics
# against -25.7 ps on the placement estimate (top-grt-19 probe). The repair
# is bounded as after placement. It removes no buffers, because the
# incremental route stopped on a negative edge usage (GRT-0228) after 82
# removals in top-grt-26.
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup -skip_buffer_removal -max_iterations $::env(TOP_GRT_REPAIR_ITERATIONS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_timing.rpt

# hold on global-route parasitics
# The clock stage repairs hold on the placement estimate, within its bound of
# buffers. Scan paths into the late leaves of the hub's tree read -44.2 ps at
# FF there and -107.7 ps in sign-off (top-route-24), so a second pass, also
# bounded, works on the routed clock wires.
estimate_parasitics -global_routing
global_route -start_incremental
set before [llength [[ord::get_db_block] getInsts]]
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(TOP_GRT_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 743 "hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt
utl::info FLW 744 "[expr {[llength [[ord::get_db_block] getInsts]] - $before}] hold buffers added on global-route parasitics"

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  utl::info FLW 741 "design-rule repair round $round: $misses pins over their limits on global-route parasitics"
  if {$misses == 0 && $round > 1} {
    break
  }
  global_route -start_incremental
  repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
}

estimate_parasitics -global_routing
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 742 "$misses pins over their limits on global-route parasitics after the repair"
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
