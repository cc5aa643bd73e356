# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again after it (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Timing repair waits for the first global route to pass. Setup repair ran
# half an hour on paths that only the RTL can shorten, and hold repair
# stopped at its buffer limit (RSZ-0060) on a 1.4 ns hold miss from clk into
# the clk_axi registers, whose tree is not yet balanced to clk.
if {[info exists ::env(TOP_CTS_REPAIR)] && $::env(TOP_CTS_REPAIR)} {
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
}
