source $::env(JMX_ROOT)/flow/scripts/top_clock.tcl
source $::env(JMX_ROOT)/flow/scripts/top_geometry.tcl

# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, and M5, where the router
# takes the trunk and the pair lines, has about 19.
set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)

# sinks that the hand-built tree clocks
# The tree builder would put the partitions and the context stores on a macro
# tree of their own. The post-CTS hook hangs them on the trunk instead.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set taken 0
foreach iterm [concat [partition_clock_iterms] [store_clock_iterms]] {
  if {[$iterm getNet] ne $clock_net} {
    utl::error FLW 701 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on the clk net"
  }
  $iterm disconnect
  incr taken
}
utl::info FLW 702 "$taken clock pins taken off clk before the tree"

# register groups
# The top's registers stand in groups at the south end, in the hub's band
# between pairs 1 and 2 and at the north end, with a few lockup latches among
# them. From one root the tree builder spreads an H-tree over the whole
# spine, whose branches end between the groups, and the registers came 642 to
# 778 ps late at SS. Each group is therefore given a root buffer of its own
# and a clock of its own for the tree builder. The roots' inputs stay free
# until the post-CTS hook hangs them on the trunk, and the clocks are removed
# there.
set south_limit [expr {$pair_y + $pair_pitch - $channel / 2}]
set north_limit [expr {$pair_y + 3 * $pair_pitch - $channel / 2}]
set hub_middle [expr {($south_limit + $north_limit) / 2}]
# The scan lockup latches join the group of their place, as the flop that
# feeds each of them does. A group of their own spread along the spine got
# one long unbuffered branch from the tree builder and closed up to 200 ps
# after their launching flops, which missed hold by 118 ps at FF
# (top-clock-9).
# The hub's band is split at its middle. As one group over 123 by 371 um
# its tree ended in nets of up to 27 leaf buffers over 138 um, which the
# placement estimate put at 34 ps and extraction at 90 ps (top-route-24).
set groups {}
foreach group [register_groups] {
  dict set groups $group {}
}
foreach iterm [$clock_net getITerms] {
  set y [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 1]]
  if {$y < $south_limit} {
    set group south
  } elseif {$y > $north_limit} {
    set group north
  } else {
    set group [expr {$y < $hub_middle ? "hub_south" : "hub_north"}]
  }
  dict lappend groups $group $iterm
}

set buffer_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
foreach {group iterms} $groups {
  if {![llength $iterms]} {
    utl::error FLW 703 "no clock sink in the $group group"
  }
  set y_sum 0
  foreach iterm $iterms {
    incr y_sum [lindex [[$iterm getInst] getLocation] 1]
  }
  set root [odb::dbInst_create $block $buffer_master clock_${group}_root]
  $root setLocation [ord::microns_to_dbu $hub_x] [expr {$y_sum / [llength $iterms]}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_${group}]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  create_clock -name clock_${group} -period 853 [get_pins clock_${group}_root/Y]
  utl::info FLW 704 "[llength $iterms] clock pins in the $group group"
}

# clock gates
# A gate is a level of the tree, so its own delay and the levels below it
# set how early its clock pin must be, and the enable's setup check at the
# gate loses the same time. A stronger SLVT gate, as in the partition, drives
# the branch below with fewer levels. The divider's gate is instantiated in
# the RTL and keeps its cell.
set gate_master [[ord::get_db] findMaster $::env(TOP_CLOCK_GATE)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match "ICGx1_*" [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
utl::info FLW 705 "$swapped clock gates now $::env(TOP_CLOCK_GATE)"
