source $::env(JMX_ROOT)/flow/scripts/top_geometry.tcl
set block [ord::get_db_block]

# partitions
# West copies are mirrored (MY) and east copies are not, so that the pin edge
# of every copy faces the spine. Pair 0 is southmost.
set placed 0
foreach inst [$block getInsts] {
  if {![regexp {^u_part_([lr])([0-3])$} [$inst getName] -> side pair]} {
    continue
  }
  set y [expr {$pair_y + $pair * $pair_pitch}]
  if {$side eq "l"} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  }
  incr placed
}
if {$placed != 8} {
  utl::error FLW 601 "expected 8 partitions u_part_l0 to u_part_r3, found $placed"
}

# context stores
# One store stands on each side of the hub's centre, both in R0 with their
# pin edges to the west. The bus hub fills the spine's east half, and each
# slot's step logic lies west of its store (top-place-20). Turned toward the
# centre, the west store had its read data leave its pins backward over the
# macro, and the router's last faults stayed at those pins (top-route-22).
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend stores [$inst getName]
  }
}
set stores [lsort $stores]
if {[llength $stores] != 2} {
  utl::error FLW 602 "expected 2 context stores, found [llength $stores]"
}

set store_master [[ord::get_db] findMaster fakeregfile_32x46]
set store_width [ord::dbu_to_microns [$store_master getWidth]]
set store_height [ord::dbu_to_microns [$store_master getHeight]]
set store_gap $::env(TOP_STORE_GAP)
set store_y [expr {$hub_y - $store_height / 2}]
place_macro -macro_name [lindex $stores 0] -orientation R0 \
  -location [list [expr {$hub_x - $store_gap - $store_width}] $store_y]
place_macro -macro_name [lindex $stores 1] -orientation R0 \
  -location [list [expr {$hub_x + $store_gap}] $store_y]

# M6 reservation across each pair and the channel above it
# Tracks 0 to M6_RESERVE_TRACKS-1 of every M6_RESERVE_PERIOD M6 tracks,
# counted from each pair's lower edge, stay free for routes of the chip,
# exactly as inside the partition. The count goes on through the channel
# above the pair, where the clock trunk runs. The bands run across the whole
# die, the spine included, so that a chip route can cross the block. The
# 0.192 um grid puts the partition's tracks on the top's. A band that crosses
# a partition's edge is cut there.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m6_tracks [lsort -integer [[$block findTrackGrid $m6] getGridY]]
set period $::env(M6_RESERVE_PERIOD)
# Each band covers its tracks' wires and no more. Half a pitch beyond them,
# it stood 16 nm from the partition pins on the first track above each band,
# and the top's wires into 162 of those pins broke the 32 nm M6 spacing to
# it (top-route-17).
set m6_width [$m6 getWidth]
set reserved $::env(M6_RESERVE_TRACKS)
set die [$block getDieArea]
set pair_bottoms {}
foreach inst [$block getInsts] {
  if {[string match u_part_r* [$inst getName]]} {
    lappend pair_bottoms [[$inst getBBox] yMin]
  }
}
set pair_bottoms [lsort -integer $pair_bottoms]
set bands 0
foreach bottom_edge $pair_bottoms limit [concat [lrange $pair_bottoms 1 end] [$die yMax]] {
  set part_top [expr {$bottom_edge + [ord::microns_to_dbu $part_height]}]
  set tracks {}
  foreach y $m6_tracks {
    if {$y > $bottom_edge && $y < $limit} {
      lappend tracks $y
    }
  }
  for {set first 0} {$first < [llength $tracks]} {incr first $period} {
    set last [expr {min($first + $reserved, [llength $tracks]) - 1}]
    set bottom [expr {max([lindex $tracks $first] - $m6_width / 2, $bottom_edge)}]
    set top [expr {min([lindex $tracks $last] + $m6_width / 2, $limit)}]
    if {$bottom < $part_top && $top > $part_top} {
      odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $part_top
      set bottom $part_top
      incr bands
    }
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
    incr bands
  }
}
utl::info FLW 633 "$bands M6 bands kept free across the die"
