# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before the timing repair that the clock tree
# step skips (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Setup repair is bounded, since the paths it cannot fix are long in the RTL
# and held it for over half an hour without moving the worst slack. Hold is
# repaired in full.
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold -allow_setup_violations
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
