source [file join [file dirname [info script]] levels.tcl]
source [file join [file dirname [info script]] .. utilization.tcl]

# reservation settings of the partition's flow
set settings {}
set file [open [input_file PART_CONFIG]]
foreach line [split [string map [list "\\\n" " "] [read $file]] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
foreach name {M6_RESERVE_PERIOD M6_RESERVE_TRACKS} {
  if {![dict exists $settings $name] || ![string is integer -strict [dict get $settings $name]]} {
    fail "the partition's configuration gives no $name"
  }
}
set period [dict get $settings M6_RESERVE_PERIOD]
set reserved [dict get $settings M6_RESERVE_TRACKS]
set verdict 1

# partition utilization
if {[catch {lassign [utilization $part_block] percent} message]} {
  fail $message
}
figure partition_utilization_pct [format %.2f $percent]
if {![utilization_met $percent]} {
  puts [format "utilization %.2f%%, 52%% to the nearest percent expected" $percent]
  set verdict 0
}

# partition pins on the west edge
set die [$part_block getDieArea]
set pins 0
set astray {}
foreach bterm [$part_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {![llength $boxes]} {
    lappend astray [$bterm getName]
  }
  foreach box $boxes {
    if {[$box xMin] != [$die xMin]} {
      lappend astray [$bterm getName]
    }
  }
}
if {!$pins} {
  fail "no signal pins on the partition"
}
figure partition_pins $pins
figure partition_pins_off_west [llength [lsort -unique $astray]]
if {[llength $astray]} {
  puts "off the west edge: [lrange [lsort -unique $astray] 0 9]"
  set verdict 0
}

# top pins by interface
set top_die [$top_block getDieArea]
set channel_ly [[[$top_block findInst u_part_l1] getBBox] yMax]
set channel_uy [[[$top_block findInst u_part_l2] getBBox] yMin]
set sides {}
set astray {}
set pins 0
foreach bterm [$top_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match match_* $name]} {
    set side north
  } elseif {$name eq "clk"} {
    set side west
  } elseif {[regexp {^(pkt_|cand_|axi_|div_phase|scan_|test_mode|rst_n$)} $name]} {
    set side south
  } else {
    fail "top port $name belongs to no interface"
  }
  incr pins
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {![llength $boxes]} {
    lappend astray "$name (no pin)"
  }
  foreach box $boxes {
    # the clock pin, in the channel between the west pairs 1 and 2
    if {($side eq "south" && [$box yMin] != [$top_die yMin]) ||
        ($side eq "north" && [$box yMax] != [$top_die yMax]) ||
        ($side eq "west" && ([$box xMin] != [$top_die xMin] || [$box yMin] < $channel_ly || [$box yMax] > $channel_uy))} {
      lappend astray "$name (not $side)"
    }
  }
  dict incr sides $side
}
figure top_pins $pins
figure top_pins_south [dict get $sides south]
figure top_pins_north [dict get $sides north]
figure top_pins_west [dict get $sides west]
figure top_pins_astray [llength [lsort -unique $astray]]
if {[llength $astray]} {
  puts "top pins astray: [lrange [lsort -unique $astray] 0 9]"
  set verdict 0
}

# reserved M6 bands of the partition, from its track grid
set m6 [[$part_db getTech] findLayer M6]
set grid [$part_block findTrackGrid $m6]
if {$grid eq "NULL"} {
  fail "the partition has no M6 tracks"
}
set tracks [lsort -integer [$grid getGridY]]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set bands {}
for {set first 0} {$first < [llength $tracks]} {incr first $period} {
  set last [expr {min($first + $reserved, [llength $tracks]) - 1}]
  lappend bands [list [expr {[lindex $tracks $first] - $pitch / 2}] [expr {[lindex $tracks $last] + $pitch / 2}]]
}
figure m6_reserved_bands [llength $bands]

proc in_band {bands bottom top} {
  foreach band $bands {
    if {$bottom < [lindex $band 1] && $top > [lindex $band 0]} {
      return 1
    }
  }
  return 0
}

# M6 shapes of a block (routed wires, supply wires and pins) as
# {owner xMin yMin xMax yMax}
proc m6_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} {
            lappend shapes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# M6 reservation in the partition
set hits {}
foreach shape [m6_shapes $part_block] {
  lassign $shape owner left bottom right top
  if {[in_band $bands $bottom $top]} {
    lappend hits $owner
  }
}
figure m6_reserved_shapes_partition [llength $hits]
if {[llength $hits]} {
  puts "partition M6 on reserved tracks: [lrange [lsort -unique $hits] 0 9]"
  set verdict 0
}
if {![routed_nets $part_block]} {
  fail "the partition has no routed net, so its M6 reservation can't be judged"
}

# M6 reservation in the top over each partition
# Both orientations keep y, so the bands move with the instance origin.
if {![routed_nets $top_block]} {
  fail "the top has no routed net, so its M6 reservation can't be judged"
}
set outlines {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "jmx_part"} {
    if {[$inst getOrient] ni {R0 MY}} {
      fail "[$inst getName] is [$inst getOrient]"
    }
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set hits {}
foreach shape [m6_shapes $top_block] {
  lassign $shape owner left bottom right top
  foreach outline $outlines {
    lassign $outline x0 y0 x1 y1
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0 &&
        [in_band $bands [expr {$bottom - $y0}] [expr {$top - $y0}]]} {
      lappend hits $owner
    }
  }
}
figure m6_reserved_shapes_top [llength $hits]
if {[llength $hits]} {
  puts "top M6 on reserved tracks over a partition: [lrange [lsort -unique $hits] 0 9]"
  set verdict 0
}

puts [expr {$verdict ? "PASS" : "FAIL"}]
exit [expr {!$verdict}]
