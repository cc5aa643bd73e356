source $::env(JMX_ROOT)/flow/scripts/top_clock.tcl
source $::env(JMX_ROOT)/flow/scripts/top_geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::line_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
set line_master $::line_master
set root_master [[ord::get_db] findMaster $::env(TOP_CLOCK_ROOT_BUFFER)]
set ::delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# spacing rule of the hand-built nets
# The tree builder's nets have twice the spacing, and these had none. On
# top-route-19 their M5 runs through the spine took 6 to 32 fF of coupling,
# which the M5 estimate leaves out, and the partition clock pins came 31 ps
# later than estimated and 29.5 ps apart.
set ::spine_rule [odb::dbTechNonDefaultRule_create $block clock_spine]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set layer_rule [odb::dbTechLayerRule_create $::spine_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $net setNonDefaultRule $::spine_rule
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
    # The last stage drives the loads with a line buffer. A BUFx4f there
    # drove two root clones 126 um apart with 155 ps of slew (top-route-24).
    set nets [buffer_line ${name}_delay $delay_master $source [lrange $points 0 end-1]]
    if {$count} {
      set last [expr {[llength $nets] ? [lindex $nets end] : $source}]
      lappend nets [clock_buffer ${name}_delay_[expr {$count - 1}] $::line_master $last {*}[lindex $points end]]
    }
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

# clocks
# The group clocks of the pre-CTS hook go, and clk and clk_axi propagate from
# here on. The SDC proper is read once the tree is complete, because its port
# delays name reference pins, which cannot be set twice.
delete_clock [get_clocks clock_*]
set_propagated_clock [all_clocks]

# long tree nets
# The tree builder ends some branches in one net to many buffers across the
# hub. One of 27 leaf buffers over 138 um read 34 ps on the placement estimate
# and 90 ps extracted (top-route-24), so the registers below it came late
# and the balance below could not see it. The loads of every tree net wider
# than TOP_CLOCK_NET_SPAN um are split at the median of the longer side until
# each part fits, and each part gets a buffer at its centre. The tree nets
# that drive buffers and gates also get the spacing rule of the hand-built
# nets, since coupling is what the estimate leaves out.
proc load_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_loads {iterms limit} {
  lassign [load_span $iterms] width height
  if {[llength $iterms] < 2 || $width + $height <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed [lmap iterm $iterms {list $iterm [lindex [$iterm getAvgXY] $axis]}]
  set sorted [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

set span_limit [expr {$::env(TOP_CLOCK_NET_SPAN) * $dbu}]
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && ![string match clock_* [[$driver getInst] getName]] &&
      [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend tree_nets $net
  }
}
set split_nets 0
set split_buffers 0
foreach net $tree_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set parts [split_loads $loads $span_limit]
  if {[llength $parts] < 2} {
    continue
  }
  set index 0
  foreach part $parts {
    set x_sum 0
    set y_sum 0
    foreach iterm $part {
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $part]
    set part_net [clock_buffer [$net getName]_part$index $line_master $net \
      [ord::dbu_to_microns [expr {$x_sum / $count}]] [ord::dbu_to_microns [expr {$y_sum / $count}]]]
    $part_net setNonDefaultRule NULL
    connect_all $part $part_net
    incr index
  }
  incr split_nets
  incr split_buffers $index
}
set ruled 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set to_units 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([is_register [$iterm getInst]] || [is_latch [$iterm getInst]] ||
        [[[$iterm getInst] getMaster] isBlock])} {
      set to_units 0
      break
    }
  }
  if {$to_units} {
    $net setNonDefaultRule $::spine_rule
    incr ruled
  }
}
utl::info FLW 725 "$split_nets tree nets over $::env(TOP_CLOCK_NET_SPAN) um split by $split_buffers buffers, $ruled nets to buffers and gates spaced"
detailed_placement

# trunk
# From the clk pin on the west edge east along the channel between pairs 1
# and 2 to the root at the hub, in stages of equal length. The partition root
# and the register root share its last net.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set partitions {}
foreach iterm [partition_clock_iterms] {
  regexp {^u_part_([lr])([0-3])$} [[$iterm getInst] getName] -> side pair
  set box [$iterm getBBox]
  dict set partitions $pair $side $iterm
  dict set partitions $pair y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centre [expr {([dict get $partitions 1 y] + [dict get $partitions 2 y]) / 2}]
set half_pitch [expr {([dict get $partitions 2 y] - [dict get $partitions 1 y]) / 2}]
set clock_port_net [[$block findBTerm clk] getNet]
set trunk_stages $::env(TOP_CLOCK_TRUNK_STAGES)
set points {}
for {set index 0} {$index < $trunk_stages} {incr index} {
  lappend points [list [expr {1.0 + ($hub_x - 1.0) * $index / $trunk_stages}] $port_y]
}
set trunk_nets [buffer_line clock_trunk $line_master $clock_port_net $points]
set trunk_end [lindex $trunk_nets end]

# partition branches
# The end pairs lie three half pitches from the root and the middle pairs one.
# Every branch is three half pitches long in the same number of stages: the
# branch to a middle pair first runs half a pitch away from it and comes back.
# The last buffer of each branch stands midway between the pair's two clock
# pins. At its column it gave the two partitions of a pair legs 12 um apart,
# and up to 6.3 ps at the clock-tree stage of top-route-19.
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
  set left [[dict get $partitions $pair l] getBBox]
  set right [[dict get $partitions $pair r] getBBox]
  set middle [ord::dbu_to_microns [expr {([$left xMin] + [$left xMax] + [$right xMin] + [$right xMax]) / 4}]]
  set points [lreplace $points end end [list $middle [dict get $partitions $pair y]]]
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
# pin arrival plus the mean port-register arrival inside the partition, from
# the latency file of its views, less TOP_REGISTER_LEAD. The partition's own
# sinks span 85 ps at SS from its SRAMs to its port registers, so a top
# register more than about 15 ps after the port registers breaks the skew
# limit over both levels, as the hub registers did at up to 501.8 ps
# (top-clock-17). The Liberty view's latest clock tree path, 205.0 ps at SS,
# lies 33 ps past that mean, and with it as the target the top registers
# came 35 to 55 ps after the port registers in flat timing (targets-11).
set inside [partition_port_register_path slow]
set lead [expr {$::env(TOP_REGISTER_LEAD) * 1e-12}]
set target [expr {[mean_arrival $partition_pins clk slow] + $inside - $lead}]
utl::info FLW 713 "register target [picoseconds $target] ps at SS, [picoseconds $inside] ps inside the partition, [picoseconds $lead] ps lead"

# register groups
# The south and north groups each get a line of repeaters from the register
# root, in stages of about half a pair pitch.
set register_root [clock_buffer clock_register_root $root_master $trunk_end $hub_x [expr {$centre + 2.0}]]
set register_pins {}
foreach group [register_groups] {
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
  # The chain brings the registers that no gate stands over to the target,
  # and the gates follow below.
  set pins {}
  set ungated {}
  foreach driver $roots {
    set net [[$driver findITerm Y] getNet]
    set pins [concat $pins [lmap iterm [sinks_below $net] {sta_pin $iterm}]]
    set ungated [concat $ungated [lmap iterm [sinks_below $net 0] {sta_pin $iterm}]]
  }
  set register_pins [concat $register_pins $pins]
  lassign [lmap value [$root getLocation] {ord::dbu_to_microns $value}] root_x root_y
  set source $register_root
  if {$group in {south north}} {
    set offset [expr {$group eq "north" ? 9.0 : -9.0}]
    set points {}
    set stages [expr {max(1, round(abs($root_y - $centre) / $half_pitch))}]
    for {set index 1} {$index <= $stages} {incr index} {
      lappend points [list [expr {$hub_x + $offset}] [expr {$centre + ($root_y - $centre) * $index / $stages}]]
    }
    set source [lindex [buffer_line clock_${group}_line $line_master $register_root $points] end]
  }
  tune_chain clock_$group $source [lmap driver $roots {$driver findITerm A}] $ungated clk $target [expr {$root_x - 20.0}] $root_y
  utl::info FLW 720 "clock_$group: [llength $roots] root buffers, [llength $pins] sinks, [llength $ungated] without a gate"
}

# gated branches and leaves
# The tree builder balances a clock gate's input against the registers of its
# group, so the registers below a gate came up to 116 ps after the others
# (targets-5), and across the hub's 128 by 200 um its leaves spread over
# 97 ps (top-clock-12). Each gate, and then each leaf buffer, whose registers
# miss the target is hung on an earlier net of its own branch, found by
# walking up the buffers, or gets delay buffers ahead of its input. The
# divider's gate counts like any other, with clk_axi removed until the
# constraints are read again, because a generated clock's latency in a
# session of two corners mixes them.
delete_generated_clock [get_clocks clk_axi]

# the clock input and output of a gate or buffer
proc unit_pins {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  return [list [$inst findITerm A] [$inst findITerm Y]]
}

proc slow_arrival {pin} {
  set arrivals [pin_arrivals $pin]
  if {![dict exists $arrivals clk]} {
    return ""
  }
  return [dict get $arrivals clk slow]
}

# mean arrival of the registers below a gate or buffer less the target
proc unit_error {inst target} {
  set times {}
  foreach iterm [sinks_below [[lindex [unit_pins $inst] 1] getNet]] {
    set time [slow_arrival [sta_pin $iterm]]
    if {$time eq ""} {
      dict set ::unclocked [[$iterm getInst] getName] [$inst getName]
      continue
    }
    lappend times $time
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
}

# A net driven by another unit's delay buffer is never a place to hang a
# unit. On top-route-19 nine leaves hung on the BUFx4f delay buffers of the
# gates _64043_ and _64023_, and the 245 registers below them reached 522 ps
# at the clock-tree stage and 540 ps routed, while the rest of the hub group
# ended at 499 ps routed.
proc foreign_delay {net inst} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set name [[$driver getInst] getName]
  return [expr {[dict exists $::balance_owner $name] && [dict get $::balance_owner $name] ne [$inst getName]}]
}

# earlier nets of a unit's branch within reach, {net arrival} from the latest
proc branch_nets {inst reach} {
  set found {}
  lassign [$inst getLocation] unit_x unit_y
  set net [[lindex [unit_pins $inst] 0] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set parent [$driver getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} {
      break
    }
    set input [$parent findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
    lassign [$parent getLocation] x y
    if {abs($x - $unit_x) + abs($y - $unit_y) > $reach} {
      break
    }
    set time [slow_arrival [sta_pin $input]]
    if {$time eq ""} {
      break
    }
    if {![foreign_delay $net $inst]} {
      lappend found [list $net $time]
    }
  }
  return $found
}

# Other nets of a unit's own clock domain within reach, {net arrival}: the
# tree builder's nets below the gate or group root over the unit, the unit's
# own subtree aside. In top-clock-19 a leaf of the bus hub's gate came 68 ps
# late with no earlier net on its own branch within reach.
proc domain_nets {inst reach} {
  set net [[lindex [unit_pins $inst] 0] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set parent [$driver getInst]
    if {![string match BUF* [[$parent getMaster] getName]] || [string match clock_* [$parent getName]]} {
      break
    }
    set input [[$parent findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  lassign [$inst getLocation] unit_x unit_y
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[foreign_delay $net $inst]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - $unit_x) + abs($y - $unit_y) <= $reach} {
        set time [slow_arrival [sta_pin $driver]]
        if {$time ne ""} {
          lappend found [list $net $time]
        }
      }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || $load eq $inst || ![string match BUF* [[$load getMaster] getName]]} {
        continue
      }
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}

# three rounds of moves and delays over the given units; returns {moved delayed}
proc balance {units target tolerance reach} {
  set moved 0
  set delayed 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set plan {}
    foreach inst $units {
      set error [unit_error $inst $target]
      if {$error ne "" && abs($error) > $tolerance} {
        lappend plan [list $inst $error]
      }
    }
    foreach entry $plan {
      lassign $entry inst error
      set input [lindex [unit_pins $inst] 0]
      set now [slow_arrival [sta_pin $input]]
      if {$now eq ""} {
        continue
      }
      if {$error > 0} {
        set best ""
        foreach candidate [branch_nets $inst $reach] {
          lassign $candidate net time
          if {$time < $now - $error - $tolerance} {
            break
          }
          set best $net
        }
        if {$best eq ""} {
          set wanted [expr {$now - $error}]
          set closest $error
          foreach candidate [domain_nets $inst $reach] {
            lassign $candidate net time
            if {abs($time - $wanted) < $closest} {
              set closest [expr {abs($time - $wanted)}]
              set best $net
            }
          }
        }
        if {$best ne ""} {
          $input disconnect
          $input connect $best
          incr moved
        }
        continue
      }
      set count [expr {round(-$error / 20e-12)}]
      if {$count > 0} {
        lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] unit_x unit_y
        set points {}
        for {set index 0} {$index < $count} {incr index} {
          lappend points [list [expr {$unit_x - 0.5 * ($index + 1)}] $unit_y]
        }
        set source [$input getNet]
        $input disconnect
        set nets [buffer_line [$inst getName]_delay${round} $::delay_master $source $points]
        foreach net $nets {
          set buffer [[$net getFirstOutput] getInst]
          dict set ::balance_owner [$buffer getName] [$inst getName]
        }
        $input connect [lindex $nets end]
        incr delayed
      }
    }
    detailed_placement
  }
  return [list $moved $delayed]
}

set ::unclocked {}
set ::balance_owner {}
set reach [expr {$::env(TOP_GATE_REACH) * $dbu}]
set tolerance [expr {$::env(TOP_GATE_TOLERANCE) * 1e-12}]
set gates {}
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend gates $inst
  } elseif {[string match BUF* $master] && [$inst getName] ne "clock_store_driver"} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_register $load] || [is_latch $load])} {
          lappend leaves $inst
          break
        }
      }
    }
  }
}
lassign [balance $gates $target $tolerance $reach] gates_moved gates_delayed
lassign [balance $leaves $target $tolerance $reach] leaves_moved leaves_delayed

# A unit hung past its own delay buffers, or past the tree builder's, leaves
# them without a load. They are removed at the end of the hook, because
# destroyed here through odb they left the resizer a stale pin, and the
# design repair below stopped with ORD-2018.
detailed_placement

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach {label units} [list gates $gates leaves $leaves] {
  set worst {}
  foreach inst $units {
    set error [unit_error $inst $target]
    if {$error ne ""} {
      lappend worst [list [$inst getName] $error]
    }
  }
  set worst [lsort -real -index 1 $worst]
  utl::info FLW 721 [format "%d %s, registers %.1f to %.1f ps from the target, latest below %s" [llength $units] $label \
    [expr {[lindex $worst 0 1] * 1e12}] [expr {[lindex $worst end 1] * 1e12}] [lindex $worst end 0]]
}
utl::info FLW 723 "$gates_moved gates and $leaves_moved leaf buffers hung earlier, $gates_delayed and $leaves_delayed delayed"
if {[dict size $::unclocked]} {
  utl::warn FLW 722 "[dict size $::unclocked] registers without a clk arrival, first [lrange $::unclocked 0 5]"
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

global_connect
detailed_placement
estimate_parasitics -placement

foreach {label pins clock} [list "partition clock pins" $partition_pins clk "top registers" $register_pins clk \
    "context store clock pins" $store_pins clk] {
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

# idle clock buffers
set removed 0
for {set pass 0} {$pass < 40} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" &&
        [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 724 "$removed idle clock buffers removed"
