source $::env(JMX_ROOT)/flow/scripts/top_clock.tcl
source $::env(JMX_ROOT)/flow/scripts/top_geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set line_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a buffer from a net into a new net named after it
# The net takes a suffix, because a SPEF node of a net that shares its
# driver's name (clock_trunk_1:2) reads to the timer as a pin of that driver,
# which left 171 clock nets without wire in targets-2.
proc clock_buffer {name master source x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_at $inst $x $y
  [$inst findITerm A] connect $source
  set net [clock_net ${name}_out]
  [$inst findITerm Y] connect $net
  return $net
}

# buffers at the given points, each driving the next; returns the nets
proc buffer_line {name master source points} {
  set nets {}
  set net $source
  set index 0
  foreach point $points {
    set net [clock_buffer ${name}_$index $master $net {*}$point]
    lappend nets $net
    incr index
  }
  return $nets
}

proc connect_all {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc slow_mean {pins clock} {
  estimate_parasitics -placement
  return [mean_arrival $pins $clock slow]
}

# Delay chain from a net to the given loads, lengthened or shortened until the
# mean arrival of the given pins at SS lies within half a stage of the target.
# The chain's buffers stand in a row from the given point.
proc tune_chain {name source loads pins clock target x y} {
  global delay_master
  set count 0
  set step 25e-12
  set previous {}
  for {set round 0} {$round < 5} {incr round} {
    set points {}
    for {set index 0} {$index < $count} {incr index} {
      lappend points [list [expr {$x + 1.0 * $index}] $y]
    }
    set nets [buffer_line ${name}_delay $delay_master $source $points]
    set end [expr {$count ? [lindex $nets end] : $source}]
    connect_all $loads $end
    set mean [slow_mean $pins $clock]
    if {[llength $previous] && [lindex $previous 0] != $count} {
      set step [expr {max(5e-12, ($mean - [lindex $previous 1]) / ($count - [lindex $previous 0]))}]
    }
    set change [expr {round(($target - $mean) / $step)}]
    if {$change == 0 || ($count == 0 && $change < 0)} {
      break
    }
    set previous [list $count $mean]
    foreach iterm $loads {
      $iterm disconnect
    }
    foreach net $nets {
      set driver [[$net getFirstOutput] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    set count [expr {max(0, $count + $change)}]
  }
  utl::info FLW 711 "$name: $count delay buffers, [picoseconds $mean] ps at SS against [picoseconds $target] ps"
  return $count
}

# divider
# The toggle register and the clock select's clk input hang on a tap of the
# clk port, ahead of the trunk.
set clock_port_net [[$block findBTerm clk] getNet]
set divider_iterms [divider_clock_iterms]
set toggle_box [[lindex $divider_iterms end] getBBox]
set divider_net [clock_buffer clock_divider_tap $line_master $clock_port_net \
  [ord::dbu_to_microns [$toggle_box xMin]] [ord::dbu_to_microns [$toggle_box yMin]]]
connect_all $divider_iterms $divider_net

# clocks
# The group clocks of the pre-CTS hook go, and clk and clk_axi propagate from
# here on. The SDC proper is read once the tree is complete, because its port
# delays name reference pins, which cannot be set twice.
delete_clock [get_clocks clock_*]
set_propagated_clock [all_clocks]

# trunk
# From the clk pin up the spine to the hub, in stages of equal length. The
# partition root and the register root share its last net.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [ord::dbu_to_microns [$port_box xMin]]
set partitions {}
foreach iterm [partition_clock_iterms] {
  regexp {^u_part_([lr])([0-3])$} [[$iterm getInst] getName] -> side pair
  set box [$iterm getBBox]
  dict set partitions $pair $side $iterm
  dict set partitions $pair y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centre [expr {([dict get $partitions 1 y] + [dict get $partitions 2 y]) / 2}]
set half_pitch [expr {([dict get $partitions 2 y] - [dict get $partitions 1 y]) / 2}]
set trunk_stages $::env(TOP_CLOCK_TRUNK_STAGES)
set points [list [list $trunk_x 1.0]]
for {set index 1} {$index < $trunk_stages} {incr index} {
  lappend points [list $trunk_x [expr {$centre * $index / $trunk_stages}]]
}
set trunk_nets [buffer_line clock_trunk $line_master $clock_port_net $points]
set trunk_end [lindex $trunk_nets end]

# partition branches
# The end pairs lie three half pitches from the root and the middle pairs one.
# Every branch is three half pitches long in the same number of stages: the
# branch to a middle pair first runs half a pitch away from it and comes back.
# The last buffer of each branch stands between the pair's two clock pins.
set partition_root [clock_buffer clock_partition_root $root_master $trunk_end $hub_x $centre]
set split $::env(TOP_CLOCK_BRANCH_SPLIT)
set step [expr {$half_pitch / $split}]
set columns {0 -6.0 1 -2.0 2 2.0 3 6.0}
foreach {pair direction outward} {0 -1 1 1 -1 0 2 1 0 3 1 1} {
  set x [expr {$hub_x + [dict get $columns $pair]}]
  set points {}
  for {set index 1} {$index <= 3 * $split} {incr index} {
    if {$outward} {
      set offset [expr {$direction * $index * $step}]
    } elseif {$index <= $split} {
      set offset [expr {-$direction * $index * $step}]
    } else {
      set offset [expr {$direction * (($index - $split) * $step - $half_pitch)}]
    }
    lappend points [list $x [expr {$centre + $offset}]]
  }
  set points [lreplace $points end end [list $x [dict get $partitions $pair y]]]
  set nets [buffer_line clock_pair$pair $line_master $partition_root $points]
  connect_all [list [dict get $partitions $pair l] [dict get $partitions $pair r]] [lindex $nets end]
}

set partition_pins [lmap iterm [partition_clock_iterms] {sta_pin $iterm}]
estimate_parasitics -placement
dict for {corner figures} [arrival_summary $partition_pins clk] {
  utl::info FLW 712 [format "partition clock pins at %s: mean %.1f, %.1f to %.1f ps" $corner \
    [expr {[lindex $figures 0] * 1e12}] [expr {[lindex $figures 1] * 1e12}] [expr {[lindex $figures 2] * 1e12}]]
}

# target
# Top registers are clocked at the partition's port registers, which are the
# pin arrival plus the partition's clock tree path from its Liberty view.
set tree_path [lindex [partition_tree_path slow] 1]
set target [expr {[mean_arrival $partition_pins clk slow] + $tree_path}]
utl::info FLW 713 "register target [picoseconds $target] ps at SS, [picoseconds $tree_path] ps inside the partition"

# register groups
set register_root [clock_buffer clock_register_root $root_master $trunk_end $hub_x [expr {$centre + 2.0}]]
set register_pins {}
foreach group {hub north south} {
  set root [$block findInst clock_${group}_root]
  # The tree builder splits a root with many loads into clones whose inputs
  # it leaves as free as the root's. In top-clock-8 two clones held 16 of the
  # 36 lockup latches, which then had no clock.
  set roots [list $root]
  foreach inst [$block getInsts] {
    if {[string match "clone_*_clock_${group}_root" [$inst getName]]} {
      lappend roots $inst
    }
  }
  set pins {}
  foreach driver $roots {
    set pins [concat $pins [lmap iterm [sinks_below [[$driver findITerm Y] getNet]] {sta_pin $iterm}]]
  }
  set register_pins [concat $register_pins $pins]
  lassign [lmap value [$root getLocation] {ord::dbu_to_microns $value}] root_x root_y
  switch $group {
    north {
      set points {}
      set stages [expr {max(1, round(($root_y - $centre) / $half_pitch))}]
      for {set index 1} {$index <= $stages} {incr index} {
        lappend points [list [expr {$hub_x + 9.0}] [expr {$centre + ($root_y - $centre) * $index / $stages}]]
      }
      set source [lindex [buffer_line clock_north_line $line_master $register_root $points] end]
    }
    south {
      set source [lindex $trunk_nets 0]
    }
    default {
      set source $register_root
    }
  }
  tune_chain clock_$group $source [lmap driver $roots {$driver findITerm A}] $pins clk $target [expr {$root_x - 20.0}] $root_y
  utl::info FLW 720 "clock_$group: [llength $roots] root buffers, [llength $pins] sinks"

}

# context stores
# Their clock pins are hung a little ahead of the registers, as the
# partition hangs its SRAMs.
set store_iterms [store_clock_iterms]
set y_sum 0
foreach iterm $store_iterms {
  incr y_sum [[$iterm getBBox] yMin]
}
set store_y [ord::dbu_to_microns [expr {$y_sum / [llength $store_iterms]}]]
set store_net [clock_buffer clock_store_driver $line_master $register_root $hub_x $store_y]
set store_driver [[$store_net getFirstOutput] getInst]
connect_all $store_iterms $store_net
set store_target [expr {$target - $::env(TOP_STORE_CLOCK_LEAD) * 1e-12}]
set store_pins [lmap iterm $store_iterms {sta_pin $iterm}]
tune_chain clock_store $register_root [list [$store_driver findITerm A]] $store_pins clk $store_target \
  [expr {$hub_x - 10.0}] [expr {$store_y - 4.0}]

# divided clock
# Its sinks are brought to the mean arrival of the core registers. The flow
# leaves test_mode free, and the timer then takes clk_axi's latency through
# the select's clk input, 170 ps short of the functional path through the
# toggle register, so the chain is tuned with test_mode held low.
set_case_analysis 0 [get_ports test_mode]
set core_mean [slow_mean $register_pins clk]
set select_net [[[clock_select] findITerm Y] getNet]
set axi_loads {}
foreach iterm [$select_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_loads $iterm
  }
}
set axi_pins [lmap iterm [sinks_below $select_net] {sta_pin $iterm}]
set select_box [[[clock_select] findITerm Y] getBBox]
tune_chain clock_axi $select_net $axi_loads $axi_pins clk_axi $core_mean \
  [ord::dbu_to_microns [$select_box xMin]] [ord::dbu_to_microns [$select_box yMin]]
unset_case_analysis [get_ports test_mode]

global_connect
detailed_placement
estimate_parasitics -placement

foreach {label pins clock} [list "partition clock pins" $partition_pins clk "top registers" $register_pins clk \
    "context store clock pins" $store_pins clk "clk_axi registers" $axi_pins clk_axi] {
  dict for {corner figures} [arrival_summary $pins $clock] {
    lassign $figures mean least most count
    utl::info FLW 714 [format "%s at %s after placement: %d pins, mean %.1f, %.1f to %.1f ps" $label $corner $count \
      [expr {$mean * 1e12}] [expr {$least * 1e12}] [expr {$most * 1e12}]]
  }
}

# constraints with the tree built
# Port budgets count from the mean arrival of the built tree (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# divided clock path kept out of repair
# The toggle register's output is data to the timer until the clock select,
# and hold repair lengthened it by 170 ps in top-clock-6, which put clk_axi
# that much behind the core registers. Its data loads (div_phase, its own
# next state, the scan chain) move behind buffers of their own, and the nets
# up to the select are kept as they are. Their loads launch from the trunk,
# some 650 ps ahead of the tree at SS, and get their hold delay there.
set path_nets [divided_clock_nets]
set path_insts [lmap net $path_nets {[$net getFirstOutput] getInst}]
lappend path_insts [clock_select]
set split_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set split 0
foreach net $path_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $path_insts} {
      continue
    }
    set load [$iterm getInst]
    set buffer [odb::dbInst_create $block $split_master clock_divider_split_$split]
    $buffer setLocation {*}[$load getLocation]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clock_divider_split_${split}_out]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    incr split
  }
}
set_dont_touch [lmap net $path_nets {get_nets [$net getName]}]
utl::info FLW 717 "[llength $path_nets] nets of the divided clock kept, $split data loads moved behind buffers"

# Each moved load gets a delay chain behind its buffer, lengthened until its
# hold slack is 10 ps. The bounded hold repair below did not reach these
# 250 to 370 ps misses before its buffer limit.
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < $split} {incr index} {
  set branch [$block findNet clock_divider_split_${index}_out]
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set load_pin [sta_pin $load]
  lassign [lmap value [[$load getInst] getLocation] {ord::dbu_to_microns $value}] load_x load_y
  set count 0
  set step 10.0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set slack [get_property $load_pin slack_min]
    if {![string is double -strict $slack]} {
      utl::error FLW 719 "no hold slack at [get_full_name $load_pin]"
    }
    set change [expr {int(ceil((10.0 - $slack) / $step))}]
    if {$change <= 0 || $count + $change > 120} {
      break
    }
    $load disconnect
    set source $branch
    if {$count} {
      set source [$block findNet clock_divider_hold_${index}_[expr {$count - 1}]_out]
    }
    set points {}
    for {set stage 0} {$stage < $change} {incr stage} {
      lappend points [list [expr {$load_x + 0.5 * (($count + $stage) % 20)}] [expr {$load_y + 0.27 * (($count + $stage) / 20)}]]
    }
    set nets [buffer_line clock_divider_hold_${index}_new $hold_master $source $points]
    foreach net $nets {
      set driver [[$net getFirstOutput] getInst]
      $driver rename clock_divider_hold_${index}_$count
      $net rename clock_divider_hold_${index}_${count}_out
      $net setSigType SIGNAL
      incr count
    }
    $load connect [lindex $nets end]
  }
  utl::info FLW 718 "[get_full_name $load_pin]: $count delay buffers, hold slack [format %.1f [get_property $load_pin slack_min]] ps"
}
global_connect
detailed_placement
estimate_parasitics -placement

# bounded setup and design repair
# The tree moves clock gates ahead of their registers, and long enable nets
# buffered for ideal clocks then missed by up to 398 ps (top-clock-6). The
# bound is that of the placement repair, because the hub's paths, which only
# the RTL can shorten, held an unbounded repair for half an hour.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing_helper -setup -max_iterations $::env(TOP_PLACE_REPAIR_ITERATIONS)
repair_design_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# Hold repair is bounded in buffers.
if {$::env(TOP_CTS_HOLD_REPAIR)} {
  set before [llength [$block getInsts]]
  # The bound ends the repair with RSZ-0060, and the buffers placed so far
  # are kept.
  if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
    utl::warn FLW 716 "hold repair stopped: $message"
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  utl::info FLW 715 "[expr {[llength [$block getInsts]] - $before}] hold buffers added"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
