# Runs under the flow's make with VIEW_CORNER (slow or fast), CLOCK_STAGE
# (4_cts by default) and SIGNOFF_MODE=func, one corner a session, and prints
# the clock arrivals of both levels and the worst slack.

source [file join [file dirname [info script]] top_clock.tcl]

set corner $::env(VIEW_CORNER)
set stage $::env(CLOCK_STAGE)
set lib_list [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($lib_list) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)
estimate_parasitics -placement
sta::worst_slack_cmd max

# every register and latch clock pin at its active edge, by clock
# the one corner of the session, whatever the timer names it
proc one_corner {corners} {
  if {[dict size $corners] != 1} {
    error "expected one corner, found [dict keys $corners]"
  }
  return [lindex [dict values $corners] 0]
}

# The divider's toggle register belongs to the clock network and is no sink.
set toggle [toggle_register]
set found {clk {} clk_axi {}}
set latches {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || $inst eq $toggle} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    if {[is_latch $inst]} {
      lappend latches [one_corner $corners]
    } else {
      dict lappend found $clock [one_corner $corners]
    }
  }
}

proc line {label values} {
  global report stage corner
  if {![llength $values]} {
    error "no clock arrival at the $label"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set text [format "%s %s %-34s %5d pins  mean %6.1f  min %6.1f  max %6.1f ps" $stage $corner $label \
    [llength $values] [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
  puts $text
  puts $report $text
}

proc corner_arrivals {pins clock} {
  return [lmap pin $pins {one_corner [dict get [pin_arrivals $pin] $clock]}]
}

set report [open $::env(REPORTS_DIR)/top_clock_${stage}_$corner.txt w]

# partitions, with the arrivals inside them from the Liberty view's clock
# tree path, whose latest value is the port registers' arrival
lassign [partition_tree_path $corner] earliest latest
set partition_pins [corner_arrivals [lmap iterm [partition_clock_iterms] {sta_pin $iterm}] clk]
line "partition clock pins" $partition_pins
line "partition port registers (implied)" [lmap time $partition_pins {expr {$time + $latest}}]
line "partition earliest sinks (implied)" [lmap time $partition_pins {expr {$time + $earliest}}]

# top
line "top registers, clk" [dict get $found clk]
foreach group {south hub north} {
  set root [[ord::get_db_block] findInst clock_${group}_root]
  if {$root ne "NULL"} {
    line "  $group group" [corner_arrivals [lmap iterm [sinks_below [[$root findITerm Y] getNet]] {sta_pin $iterm}] clk]
  }
}
line "scan lockup latches" $latches
set stores [corner_arrivals [lmap iterm [store_clock_iterms] {sta_pin $iterm}] clk]
line "context store clock pins" $stores
line "top registers, clk_axi" [dict get $found clk_axi]

# spread over both levels, flops and SRAMs of clk
set core [concat [dict get $found clk] $stores \
  [lmap time $partition_pins {expr {$time + $earliest}}] [lmap time $partition_pins {expr {$time + $latest}}]]
set text [format "%s %s skew over both levels, clk: %.1f ps (latest %.1f ps), clk_axi: %.1f ps (latest %.1f ps)" $stage $corner \
  [expr {([tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]) * 1e12}] [expr {[tcl::mathfunc::max {*}$core] * 1e12}] \
  [expr {([tcl::mathfunc::max {*}[dict get $found clk_axi]] - [tcl::mathfunc::min {*}[dict get $found clk_axi]]) * 1e12}] \
  [expr {[tcl::mathfunc::max {*}[dict get $found clk_axi]] * 1e12}]]
puts $text
puts $report $text

# slack
foreach side {max min} {
  set text [format "%s %s %s worst slack %.1f ps, total negative slack %.1f ps" $stage $corner $side \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
  puts $text
  puts $report $text
}
close $report
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/top_clock_${stage}_${corner}_max.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/top_clock_${stage}_${corner}_min.rpt
exit
