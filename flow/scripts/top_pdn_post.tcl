# the partition blockages of the grid script go once the grid is built
foreach blockage $::partition_blockages {
  odb::dbObstruction_destroy $blockage
}
utl::info FLW 732 "[llength $::partition_blockages] partition blockages removed after the grid"

# supply pins at the bumps
# The chip's bumps over the block are copper pillars at a 50 um pitch with
# 25 um pads, VDD and VSS alternating as on a chessboard and the array centred
# on the die. M8 and M9 have the sheet resistance of M7 in this kit, so they
# spread a bump's current poorly, and the pitch is set by the drop. Each pin
# is the footprint of one pad on the M9 straps of its net.
set block [ord::get_db_block]
set m9 [[[ord::get_db] getTech] findLayer M9]
set die [$block getDieArea]
set bump_pitch [ord::microns_to_dbu 50.0]
set pad_half [ord::microns_to_dbu 12.5]

set columns [expr {([$die dx] - 2 * $pad_half) / $bump_pitch + 1}]
set rows [expr {([$die dy] - 2 * $pad_half) / $bump_pitch + 1}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $bump_pitch) / 2}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }

  # M9 straps of the net
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # one pin a bump, VDD where column and row add up to an even number
  set bumps 0
  set shapes 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net_name eq "VDD")} {
        continue
      }
      set x [expr {$first_x + $column * $bump_pitch}]
      set y [expr {$first_y + $row * $bump_pitch}]
      set pin [odb::dbBPin_create $bterm]
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set x0 [expr {max($x0, $x - $pad_half)}]
        set y0 [expr {max($y0, $y - $pad_half)}]
        set x1 [expr {min($x1, $x + $pad_half)}]
        set y1 [expr {min($y1, $y + $pad_half)}]
        if {$x0 < $x1 && $y0 < $y1} {
          odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
          incr shapes
        }
      }
      if {[llength [$pin getBoxes]] == 0} {
        utl::error FLW 733 "no $net_name strap under the bump at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
      }
      $pin setPlacementStatus FIRM
      incr bumps
    }
  }
  utl::info FLW 734 "$net_name: $bumps bumps, $shapes pin shapes on M9"
}
