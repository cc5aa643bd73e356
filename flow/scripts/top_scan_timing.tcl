source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(TOP_SCAN_TIMING_ODB)] ? $::env(TOP_SCAN_TIMING_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database
read_sdc $::env(JMX_ROOT)/constraints/jmx_top.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set report $::env(REPORTS_DIR)/top_scan_timing_[file rootname [file tail $database]]_$mode.rpt
sta::redirect_file_begin $report
puts "scan paths of $database, $mode constraints, placement parasitics"

# The groups run along a chain: into its first stage, into and out of the
# partitions and their latches, and out of its last stage.
set groups [list \
  "scan_in ports" [list -from [get_ports scan_in*]] \
  "entry latches" [list -to [get_pins -quiet scan_entry_latch_*/D]] \
  "partition scan inputs" [list -to [get_pins u_part_*/scan_in*]] \
  "partition scan outputs" [list -from [get_pins u_part_*/scan_out*]] \
  "scan_out ports" [list -to [get_ports scan_out*]]]

foreach {name selection} $groups {
  if {[llength [lindex $selection 1]] == 0} {
    puts "\n== $name: none"
    continue
  }
  puts "\n== $name, setup at the slow corner"
  report_checks -path_delay max -scenes slow {*}$selection -group_path_count 8 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes slow {*}$selection -fields {fanout capacitance slew} -digits 1
  puts "\n== $name, hold at the fast corner"
  report_checks -path_delay min -scenes fast {*}$selection -group_path_count 8 -endpoint_path_count 1 -format end
}
sta::redirect_file_end
puts "report written to $report"
