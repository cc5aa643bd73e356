source [file join [file dirname [info script]] part_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

# constraints with the tree built
# SDC_FILE is unset by this stage, hence the flow's own name for it.
set ::clock_tree_built 1
source $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# target for the SRAM clock pins
# The slow corner sets the figure, since the SRAM's read path binds there.
set port_pins [port_register_clock_pins]
set port_arrival [lindex [dict get [arrival_summary $port_pins] slow] 0]
set target [expr {$port_arrival - $::env(SRAM_CLOCK_LEAD) * 1e-12}]

# ungated tree nets and the arrival at their drivers
# Only buffers are followed from the clock port, so that the SRAMs stay on
# the free-running clock and keep its polarity.
set tree {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]] &&
        $output != "NULL" && [$output getNet] != "NULL"} {
      set time [lindex [dict get [clock_pin_arrival [get_pins [$inst getName]/Y]] slow] 0]
      lappend tree [list [$output getNet] $time $inst]
      lappend nets [$output getNet]
    }
  }
}
if {![llength $tree]} {
  utl::error FLW 962 "no clock buffer follows the clk port"
}

# SRAM clock branch
# A driver near the SRAM columns feeds one buffer in front of each SRAM clock
# pin. The driver is tried on the tree nets from the latest arrival back, and
# stays on the one that brings the SRAMs nearest the target.
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] == "NULL"} {
    lappend sram_clock_pins [$inst findITerm clk]
  }
}
if {![llength $sram_clock_pins]} {
  utl::error FLW 965 "no SRAM clock pin is free to join the tree"
}
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set index 0
set x_min inf
set y_sum 0
foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set leaf [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  place_near $leaf [expr {[$box xMin] - round(3.0 * $dbu)}] [$box yMin]
  set leaf_net [odb::dbNet_create $block "sram_clock_$index"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $sram_net
  [$leaf findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  set x_min [expr {min($x_min, [$box xMin])}]
  incr y_sum [$box yMin]
  incr index
}
set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] sram_clock_driver]
place_near $driver [expr {$x_min - round(4.0 * $dbu)}] [expr {$y_sum / $index}]
[$driver findITerm Y] connect $sram_net

set sram_pins [sram_clock_pins]
set stage_delay 20e-12
set tried {}
lappend tree [list [[$block findBTerm clk] getNet] 0.0 ""]
foreach candidate [lsort -real -decreasing -index 1 $tree] {
  set net [lindex $candidate 0]
  if {[lindex $candidate 1] > $target - $stage_delay} {
    continue
  }
  [$driver findITerm A] connect $net
  estimate_parasitics -placement
  set arrival [lindex [dict get [arrival_summary $sram_pins] slow] 0]
  utl::info FLW 963 [format "SRAM clock from %s (%.1f ps): %.1f ps, target %.1f ps" \
    [$net getName] [expr {[lindex $candidate 1] * 1e12}] [expr {$arrival * 1e12}] [expr {$target * 1e12}]]
  lappend tried [list $candidate [expr {abs($arrival - $target)}]]
  [$driver findITerm A] disconnect
  if {$arrival <= $target} {
    break
  }
}
lassign [lindex [lsort -real -index 1 $tried] 0 0] hang_net hang_time
[$driver findITerm A] connect $hang_net
global_connect
detailed_placement
estimate_parasitics -placement

set sram_summary [dict get [arrival_summary $sram_pins] slow]
utl::info FLW 964 [format "SRAM clock pins at %.1f ps at SS, port registers at %.1f ps, hung on %s (%.1f ps)" \
  [expr {[lindex $sram_summary 0] * 1e12}] [expr {$port_arrival * 1e12}] \
  [$hang_net getName] [expr {$hang_time * 1e12}]]

# repair with the tree
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
