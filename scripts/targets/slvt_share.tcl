source [file join [file dirname [info script]] levels.tcl]

set limit 32.0
set total 0
set slvt 0
foreach block [list $top_block $part_block] weight [list 1 $copies] level {top part} {
  set cells [logic_cells $block]
  set count 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  figure cells_$level [llength $cells]
  figure slvt_cells_$level $count
  incr total [expr {$weight * [llength $cells]}]
  incr slvt [expr {$weight * $count}]
}
set share [expr {100.0 * $slvt / $total}]
figure cells_both_levels $total
figure slvt_share_pct [format %.2f $share]
if {$share > $limit} {
  puts FAIL
  exit 1
}
puts PASS
