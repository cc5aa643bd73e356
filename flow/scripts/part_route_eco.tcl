# route again the nets of the violations that detailed routing left
# The router kept two M4 spacing faults at SRAM pins through all its
# iterations (part-route-1). Their nets lose their wires and are routed anew
# on their guides once, and whatever remains stays in the report.
set block [ord::get_db_block]

proc violating_nets {block report} {
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net != "NULL" && [lsearch -exact $nets $net] < 0 && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  close $file
  return $nets
}

set nets [violating_nets $block $::env(REPORTS_DIR)/5_route_drc.rpt]
if {[llength $nets]} {
  utl::info FLW 971 "routing [llength $nets] nets again: [lmap net $nets {$net getName}]"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}[lreplace $::all_args 1 1 $::env(REPORTS_DIR)/5_route_drc_eco.rpt]
}
