# SRAM columns
# The macros stand in two columns in the east half, both columns R0, so that
# every pin edge (the west edge, on M4) faces standard cells. The east column
# is flush with the core's east edge and the west one starts at the middle of
# the core, so the west column faces the logic and the east one a channel of
# at least MACRO_MIN_CHANNEL um. Each column is centred in height. Origins
# sit on the site grid in x and on a 2.16 um grid in y, which holds whole
# rows and whole M4 tracks, so the macro pins lie on M4 tracks.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  utl::error FLW 911 "no macros to place"
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set rows_per_column [expr {([llength $macros] + 1) / 2}]

set master [[lindex $macros 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set site 0.054
set east_x [expr {floor(($core_right - $width) / $site + 1e-6) * $site}]
set west_x [expr {ceil(($core_left + $core_right) / 2 / $site - 1e-6) * $site}]
set channel [expr {$east_x - $west_x - $width}]
if {$channel < $::env(MACRO_MIN_CHANNEL)} {
  utl::error FLW 912 "the channel between the SRAM columns is [format %.3f $channel] um"
}

# gap between stacked macros
# rd_out[0] lies 48 nm above a macro's lower edge, 24 nm short of the 72 nm
# that M4 asks from the M4 obstruction of the macro below. The gap is the
# least that clears it and keeps both macros on the 2.16 um grid, a pitch of
# 39 x 2.16 = 84.24 um for the 84 um macro.
set gap 0.24
set pitch [expr {$height + $gap}]
set column_height [expr {$rows_per_column * $pitch - $gap}]
set bottom_y [expr {round(($core_bottom + $core_top - $column_height) / 2 / 2.16) * 2.16}]

set index 0
foreach inst $macros {
  set column [expr {$index / $rows_per_column}]
  set row [expr {$rows_per_column - 1 - $index % $rows_per_column}]
  set x [expr {$column == 0 ? $west_x : $east_x}]
  set y [expr {$bottom_y + $row * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr index
}

# fixed in place
# The keep-out around each macro is made by the tap step, which cuts the rows
# by MACRO_ROWS_HALO_X and _Y. The flow's macro placer, which runs next, finds
# every macro fixed and leaves them.
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
