# Sourced as FOOTPRINT_TCL, right after the tracks are made. With the pins
# placed here, the flow's own pin placer stays idle.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc track_ys {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  return [lsort -integer [$grid getGridY]]
}

# M6 reservation
# Tracks 0 to M6_RESERVE_TRACKS-1 of every M6_RESERVE_PERIOD tracks, counted
# from the die's lower edge, are blocked over the whole die for routes of the
# chip that cross the partition. The top keeps the same tracks free.
set m6 [$tech findLayer M6]
set m6_tracks [track_ys M6]
set m6_pitch [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]
set period $::env(M6_RESERVE_PERIOD)
set reserved $::env(M6_RESERVE_TRACKS)
for {set first 0} {$first < [llength $m6_tracks]} {incr first $period} {
  set last [expr {min($first + $reserved, [llength $m6_tracks]) - 1}]
  set bottom [expr {max([lindex $m6_tracks $first] - $m6_pitch / 2, [$die yMin])}]
  set top [expr {min([lindex $m6_tracks $last] + $m6_pitch / 2, [$die yMax])}]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
}

# pin slots
# M4 slots take every second track. M6 slots take every second track outside
# the reserved bands and at least 8 tracks from track PDN_M6_TRACK of each
# period, on which the grid centres its VDD and VSS straps (0.672 um).
set margin [expr {round(1.0 * $dbu)}]
set strap_clearance 8
set slots {}
foreach layer $::env(PIN_LAYERS) {
  set index 0
  foreach y [track_ys $layer] {
    set free [expr {$index % 2 == 0}]
    if {$layer eq "M6"} {
      set phase [expr {$index % $period}]
      set free [expr {$free && $phase >= $reserved && abs($phase - $::env(PDN_M6_TRACK)) >= $strap_clearance}]
    }
    if {$free && $y > [$die yMin] + $margin && $y < [$die yMax] - $margin} {
      lappend slots [list $y $layer]
    }
    incr index
  }
}
set slots [lsort -integer -decreasing -index 0 $slots]

# ports in data-flow order
# PIN_ORDER lists port names from north to south, with bus bits in ascending
# order. PIN_CENTRE (the clock) takes the slot nearest the middle of the edge.
set ports {}
foreach name $::env(PIN_ORDER) {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend bits [list -1 $bterm_name]
    } elseif {[string match "$name\\\[*\\\]" $bterm_name]} {
      regexp {\[(\d+)\]$} $bterm_name -> bit
      lappend bits [list $bit $bterm_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 921 "PIN_ORDER names $name, which is no port"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ports} {
    utl::error FLW 922 "port [$bterm getName] is missing from PIN_ORDER"
  }
}
if {[llength $ports] > [llength $slots]} {
  utl::error FLW 923 "[llength $ports] pins for [llength $slots] slots"
}

# slots for every port
set centre_slot [expr {[llength $slots] / 2}]
set others [lsearch -all -inline -not -exact $ports $::env(PIN_CENTRE)]
set other_slots [lreplace $slots $centre_slot $centre_slot]
set assigned [list $::env(PIN_CENTRE) [lindex $slots $centre_slot]]
for {set i 0} {$i < [llength $others]} {incr i} {
  set slot [lindex $other_slots [expr {$i * [llength $other_slots] / [llength $others]}]]
  lappend assigned [lindex $others $i] $slot
}

# placement on the west edge
set pin_length 0.2
set x [expr {[$die xMin] / double($dbu) + $pin_length / 2}]
foreach {port slot} $assigned {
  lassign $slot y layer
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  place_pin -pin_name $port -layer $layer \
    -location [list $x [expr {$y / double($dbu)}]] \
    -pin_size [list $pin_length $width] -force_to_die_boundary
}
utl::info FLW 925 "[llength $ports] pins placed in [llength $slots] slots on the west edge"
