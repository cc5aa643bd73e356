source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_REPORT_STAGE)] ? $::env(TOP_REPORT_STAGE) : "3_place"}]
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/top_$stage.rpt
set out [open $report w]

# the top's own cells by kind, without partitions, stores, taps and fill
set kinds {flop 0 latch 0 clock_gate 0 buffer 0 inverter 0 tie 0 logic 0}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  switch -glob $name {
    SDF* - DFF* { set kind flop }
    DLL* - DHL* { set kind latch }
    ICG* { set kind clock_gate }
    BUF* - HB* { set kind buffer }
    INV* - CKINV* { set kind inverter }
    TIE* { set kind tie }
    default { set kind logic }
  }
  dict incr kinds $kind
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set total [tcl::mathop::+ {*}[dict values $kinds]]
puts $out "cells of the top, $stage: $total, [format %.0f $area] um2"
dict for {kind count} $kinds {
  puts $out [format "  %-10s %6d" $kind $count]
}

# setup at the slow corner, hold at the fast one
close $out
sta::redirect_file_append_begin $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
sta::redirect_file_end
puts "report written to $report"
