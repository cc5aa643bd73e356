# Runs under the flow's make with VIEW_CORNER (slow or fast) and CLOCK_STAGE
# (4_cts or 6_final), one corner a session, and prints the clock arrivals.

source [file join [file dirname [info script]] part_clock.tcl]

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

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend registers $pin
  }
}
set report [open $::env(REPORTS_DIR)/part_clock_${stage}_$corner.txt w]
foreach {group pins} [list "port registers" [port_register_clock_pins] \
    "all registers" $registers "SRAM clock pins" [sram_clock_pins]] {
  dict for {name figures} [arrival_summary $pins] {
    lassign $figures mean least most count
    set line [format "%s %s %-16s %5d pins  mean %6.1f  min %6.1f  max %6.1f ps" \
      $stage $corner $group $count [expr {$mean * 1e12}] [expr {$least * 1e12}] [expr {$most * 1e12}]]
    puts $line
    puts $report $line
  }
}
close $report
exit
