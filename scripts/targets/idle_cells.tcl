source [file join [file dirname [info script]] levels.tcl]

# logic cells none of whose outputs reaches a pin or a port
set total 0
foreach block [list $top_block $part_block] level {top part} {
  set idle {}
  foreach inst [logic_cells $block] {
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set loaded 1
      }
    }
    if {$outputs && !$loaded} {
      lappend idle "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  figure idle_cells_$level [llength $idle]
  if {[llength $idle]} {
    puts "$level: [join [lrange $idle 0 4] ", "]"
  }
  incr total [llength $idle]
}
if {$total} {
  puts FAIL
  exit 1
}
puts PASS
