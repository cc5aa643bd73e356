source [file join [file dirname [info script]] levels.tcl]

# Hold repair (repair_timing -hold) names every buffer it inserts hold<N>.
set limit 10.0
set total 0.0
set hold 0.0
foreach block [list $top_block $part_block] weight [list 1 $copies] level {top part} {
  set level_total 0.0
  set level_hold 0.0
  set count 0
  foreach inst [logic_cells $block] {
    set area [um2 $block [$inst getMaster]]
    set level_total [expr {$level_total + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        fail "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
      }
      set level_hold [expr {$level_hold + $area}]
      incr count
    }
  }
  figure hold_buffers_$level $count
  figure hold_buffer_area_${level}_um2 [format %.2f $level_hold]
  figure cell_area_${level}_um2 [format %.2f $level_total]
  set total [expr {$total + $weight * $level_total}]
  set hold [expr {$hold + $weight * $level_hold}]
}
set share [expr {100.0 * $hold / $total}]
figure hold_buffer_share_pct [format %.2f $share]
if {$share >= $limit} {
  puts FAIL
  exit 1
}
puts PASS
