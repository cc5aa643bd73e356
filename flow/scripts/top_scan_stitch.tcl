# Sourced after global placement, so that the chains follow the placed flops.
# The first PART_SCAN_CHAINS chains keep the RTL's path through the
# partitions and gain top registers on both sides of it. The others hold top
# registers alone. SDFH has only QN, so a chain with an odd count of top
# flops ends on an inverter, as in the partition.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_prefix [lindex $::env(SCAN_FLOP_MAP) 1]
set part_chains $::env(PART_SCAN_CHAINS)
set tail_length $::env(TOP_SCAN_TAIL)
set hop [expr {round($::env(TOP_SCAN_HOP) * $dbu)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set clock_net [[$block findBTerm $::env(TOP_SCAN_CLOCK)] getNet]
set core [$block getCoreArea]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y core} {
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Placement buffers on the RTL's scan wires were sized for the old routes, so
# they are taken out before the chains are rebuilt.
proc remove_buffers_after {net} {
  set loads [loads_of $net]
  set reached {}
  while {[llength $loads]} {
    set iterm [lindex $loads 0]
    set loads [lrange $loads 1 end]
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      lappend reached $iterm
      continue
    }
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      lappend loads {*}[loads_of $output]
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $reached {
    $iterm disconnect
  }
  return $reached
}

proc remove_buffers_before {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  $driver disconnect
  set master [[$driver getInst] getMaster]
  if {[string match TIE* [$master getName]]} {
    odb::dbInst_destroy [$driver getInst]
    return NULL
  }
  if {![is_buffer [$driver getInst]]} {
    set net [odb::dbNet_create [$net getBlock] "[[$driver getInst] getName]_scan"]
    $driver connect $net
    return $net
  }
  while {[is_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [loads_of $net]]} {
      return $net
    }
    if {[is_buffer [$driver getInst]]} {
      odb::dbNet_destroy $net
    }
  }
  return $net
}

# registers fed from a reset port through logic
# The resets are synchronous, so none has a synchronizer, but a register that
# samples a reset pin is the nearest thing to a first stage and never ends a
# chain.
proc reset_samplers {block ports scan_prefix} {
  set found {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 970 "no reset port $port"
    }
    lappend nets [list [$bterm getNet] 0]
  }
  set seen {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || $depth > 12} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match "${scan_prefix}*" $name]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
      } elseif {![$master isBlock] && ![regexp {^(DLL|DHL|ICG)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $found
}

# the last flop that samples no reset goes to the end of the order
proc clear_end {order avoid} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![dict exists $avoid [[lindex $order $i] getName]]} {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  utl::error FLW 971 "every flop of a chain samples a reset"
}

# Stripes of eight rows, walked north or south, west to east and back.
proc snake {flops stripe north} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst [expr {$north ? $row : -$row}] $along]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match "${scan_prefix}*" [[$inst getMaster] getName]]} {
    lassign [box_centre [$inst getBBox]] x y
    lappend flops [list $inst $x $y]
  }
}
set avoid [reset_samplers $block $::env(TOP_SCAN_RESETS) $scan_prefix]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains <= $part_chains || [llength $flops] < $chains * (2 + $tail_length)} {
  utl::error FLW 972 "[llength $flops] scan flops for $chains chains, $part_chains through the partitions"
}

# ports and the RTL's ends of the partition chains
# scan_in[i] below PART_SCAN_CHAINS reaches the first partition's scan_in[i],
# and scan_out[i] is driven by the latch after the last partition.
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 973 "no scan_out\[$chain\] port"
  }
  if {[$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    utl::error FLW 977 "scan_in\[$chain\] or scan_out\[$chain\] has no net"
  }
  set entry [remove_buffers_after [$in_port getNet]]
  set source [remove_buffers_before [$out_port getNet]]
  if {$chain < $part_chains} {
    if {[llength $entry] != 1 || ![[[[lindex $entry 0] getInst] getMaster] isBlock]} {
      utl::error FLW 974 "scan_in\[$chain\] reaches [llength $entry] pins, not one partition scan input"
    }
    if {$source eq "NULL" || ![string match DLL* [[[[driver_of $source] getInst] getMaster] getName]]} {
      utl::error FLW 975 "scan_out\[$chain\] is not driven by a lockup latch"
    }
  } elseif {[llength $entry] || $source ne "NULL"} {
    utl::error FLW 976 "scan_in\[$chain\] or scan_out\[$chain\] is already in use"
  }
  dict set heads $chain [lindex $entry 0]
  dict set tails $chain $source
}

# Head of a partition chain: the nearest free flop to each point one hop
# apart on the line from scan_in to the first partition's pin, if one lies
# within a hop. The entry latch then stands beside that pin.
set used {}
set orders {}
set entries {}
for {set chain 0} {$chain < $part_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  lassign [box_centre [[lindex [$port getBPins] 0] getBBox]] from_x from_y
  set pin [dict get $heads $chain]
  lassign [box_centre [$pin getBBox]] to_x to_y
  set steps [expr {max(1, int(hypot($to_x - $from_x, $to_y - $from_y) / $hop))}]
  set head {}
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / double($steps)}]
    set best ""
    set best_distance $hop
    foreach flop $flops {
      lassign $flop inst flop_x flop_y
      set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
      if {$distance < $best_distance && ![dict exists $used [$inst getName]]} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      dict set used [$best getName] 1
      lappend head $best
    }
  }
  if {![llength $head]} {
    utl::error FLW 978 "no flop near the line from scan_in\[$chain\] to [[$pin getInst] getName]"
  }
  dict set orders $chain [list [clear_end $head $avoid]]
  dict set entries $chain [list $to_x $to_y]
}

# Tail of a partition chain: the flops nearest scan_out, nearest last.
for {set chain 0} {$chain < $part_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [box_centre [[lindex [$port getBPins] 0] getBBox]] port_x port_y
  set near {}
  foreach flop $flops {
    lassign $flop inst x y
    if {![dict exists $used [$inst getName]]} {
      lappend near [list $inst [expr {hypot($x - $port_x, $y - $port_y)}]]
    }
  }
  set tail [lmap item [lrange [lsort -real -index 1 $near] 0 [expr {$tail_length - 1}]] {lindex $item 0}]
  foreach inst $tail {
    dict set used [$inst getName] 1
  }
  dict lappend orders $chain [clear_end [lreverse $tail] $avoid]
}

# Top-only chains: the other flops in strips of equal count from west to
# east, each chain north along one strip and back south along the next.
set rest {}
foreach flop $flops {
  if {![dict exists $used [[lindex $flop 0] getName]]} {
    lappend rest $flop
  }
}
set rest [lsort -integer -index 1 $rest]
set strips [expr {2 * ($chains - $part_chains)}]
set stripe [expr {round(2.16 * $dbu)}]
for {set strip 0} {$strip < $strips} {incr strip} {
  set chain [expr {$part_chains + $strip / 2}]
  set first [expr {$strip * [llength $rest] / $strips}]
  set last [expr {($strip + 1) * [llength $rest] / $strips - 1}]
  set walk [snake [lrange $rest $first $last] $stripe [expr {$strip % 2 == 0}]]
  if {$strip % 2} {
    dict set orders $chain [list [clear_end [concat [lindex [dict get $orders $chain] 0] $walk] $avoid]]
  } else {
    dict set orders $chain [list $walk]
  }
}

# stitching
# A segment runs QN into SI. On a partition chain the head ends on the entry
# latch before the first partition, and the tail starts at the RTL's latch
# after the last one.
proc stitch {segment previous} {
  foreach inst $segment {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }
  return $previous
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set segments [dict get $orders $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # scan_in through a port buffer
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_at $in_buffer [$pin_box xMin] [$pin_box yMin] $core
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$in_buffer findITerm Y] connect $previous
  set previous [stitch [lindex $segments 0] $previous]

  # entry latch, open while clk is low, so that the partition's first flop
  # captures at the edge after the one that launched
  if {$chain < $part_chains} {
    set latch [odb::dbInst_create $block $latch_master "scan_entry_latch_$chain"]
    lassign [dict get $entries $chain] x y
    place_at $latch [expr {$x - [$latch_master getWidth] - $dbu}] $y $core
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net
    set entry_net [odb::dbNet_create $block "scan_chain_${chain}_entry"]
    [$latch findITerm Q] connect $entry_net
    [dict get $heads $chain] connect $entry_net
    set previous [stitch [lindex $segments 1] [dict get $tails $chain]]
  }
  set count [llength [concat {*}$segments]]
  lappend lengths $count

  # parity inverter on an odd count of top flops
  if {$count % 2} {
    set inverter [odb::dbInst_create $block $inverter_master "scan_chain_inverter_$chain"]
    lassign [box_centre [[lindex [concat {*}$segments] end] getBBox]] x y
    place_at $inverter $x $y $core
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_chain_${chain}_out"]
    [$inverter findITerm Y] connect $previous
  }

  # scan_out through a port buffer
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_at $out_buffer [$pin_box xMin] [$pin_box yMin] $core
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect [$out_port getNet]
}

global_connect
utl::info FLW 979 "[llength $flops] top scan flops stitched into $chains chains of [join $lengths {, }] top flops, [dict size $avoid] reset samplers kept off the chain ends"
