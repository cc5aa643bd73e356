# Runs under the flow's make with VIEW_CORNER (slow or fast) and CLOCK_STAGE
# (4_cts or 6_final), one corner a session, and prints the worst slack.

set corner $::env(VIEW_CORNER)
set stage $::env(CLOCK_STAGE)
set lib_list [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($lib_list) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

set ::clock_tree_built 1
source $::env(PART_SDC)
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/part_timing_${stage}_$corner.txt w]
foreach side {max min} {
  set line [format "%s %s %s worst slack %.1f ps, total negative slack %.1f ps" $stage $corner $side \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
  puts $line
  puts $report $line
}
report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/part_timing_${stage}_${corner}_max.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/part_timing_${stage}_${corner}_min.rpt
close $report
exit
