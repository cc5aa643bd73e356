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

# a globally routed stage carries its routes in the database, and the
# final stage has its extraction beside it
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_1_grt* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# every register and latch clock pin at its active edge, by clock
# the one corner of the session, whatever the timer names it
proc one_corner {corners} {
  if {[dict size $corners] != 1} {
    error "expected one corner, found [dict keys $corners]"
  }
  return [lindex [dict values $corners] 0]
}

set found {clk {} clk_axi {}}
set latches {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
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

# root at the hub
set block [ord::get_db_block]
set root [$block findInst clock_partition_root]
if {$root eq "NULL"} {
  error "no clock_partition_root"
}
set root_time [one_corner [dict get [pin_arrivals [sta_pin [$root findITerm A]]] clk]]
line "root at the hub" [list $root_time]

# partitions, with the port registers' mean arrival inside them from the
# views' latency file and the earliest sinks from the Liberty view
set earliest [lindex [partition_tree_path $corner] 0]
set latest [partition_port_register_path $corner]
set partition_pins [corner_arrivals [lmap iterm [partition_clock_iterms] {sta_pin $iterm}] clk]
line "partition clock pins" $partition_pins
line "partition port registers (implied)" [lmap time $partition_pins {expr {$time + $latest}}]
line "partition earliest sinks (implied)" [lmap time $partition_pins {expr {$time + $earliest}}]

# top
line "top registers, clk" [dict get $found clk]
# clk sinks below a net, the clk_axi ones left for their own line
proc clk_times {net {through_gates 1}} {
  set times {}
  foreach iterm [sinks_below $net $through_gates] {
    set arrivals [pin_arrivals [sta_pin $iterm]]
    if {[dict exists $arrivals clk]} {
      lappend times [one_corner [dict get $arrivals clk]]
    }
  }
  return $times
}

foreach group [register_groups] {
  set net [[[$block findInst clock_${group}_root] findITerm Y] getNet]
  line "  $group group" [clk_times $net]
  line "  $group group without a gate" [clk_times $net 0]
}
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [concat $gated [clk_times [[$inst findITerm GCLK] getNet]]]
  }
}
line "  registers below clock gates" $gated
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

# budget of the clock plan at SS
if {$corner eq "slow"} {
  set port_mean [expr {[tcl::mathop::+ {*}$partition_pins] / [llength $partition_pins] + $latest}]
  set pin_spread [expr {[tcl::mathfunc::max {*}$partition_pins] - [tcl::mathfunc::min {*}$partition_pins]}]
  set axi [dict get $found clk_axi]
  foreach {label value limit} [list \
      "root" $root_time 80e-12 \
      "latest partition clock pin" [tcl::mathfunc::max {*}$partition_pins] 280e-12 \
      "partition clock pin spread" $pin_spread 10e-12 \
      "published latency (mean port register)" $port_mean 480e-12 \
      "latest core sink" [tcl::mathfunc::max {*}$core] 540e-12 \
      "core skew" [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}] 100e-12 \
      "latest clk_axi sink" [tcl::mathfunc::max {*}$axi] [expr {min(714e-12, [tcl::mathfunc::max {*}$core])}] \
      "clk_axi sinks below the earliest core sink" [expr {[tcl::mathfunc::min {*}$core] - [tcl::mathfunc::min {*}$axi]}] 0] {
    set text [format "%s %s budget %-42s %6.1f ps, at most %6.1f ps: %s" $stage $corner $label \
      [expr {$value * 1e12}] [expr {$limit * 1e12}] [expr {$value <= $limit + 1e-15 ? "met" : "MISSED"}]]
    puts $text
    puts $report $text
  }
}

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
