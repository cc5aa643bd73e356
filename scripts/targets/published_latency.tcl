if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}

set agreement 20

# published figures
set published {}
set file [open [input_file PUBLISHED_LATENCY]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^(slow|fast)\s+([0-9]+(?:\.[0-9]+)?)$} [string trim $line] -> name value]} {
    fail "unparsed line in $::env(PUBLISHED_LATENCY): $line"
  }
  dict set published $name $value
}
close $file
if {![dict exists $published $corner]} {
  fail "no published latency for $corner"
}
set target [dict get $published $corner]
figure published_latency_${corner}_ps $target

set status [catch {
  if {$mode ne "func"} {
    error "the latency is taken in func"
  }
  set register_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }

  set verdict 1
  foreach instance $partitions {
    # registers on the ports, the clock and the test enables aside
    set inputs [get_pins $instance/* -filter "direction == input && name != clk && name != scan_en && name != test_mode"]
    set outputs [get_pins $instance/* -filter "direction == output"]
    set ends [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]]
    set registers {}
    foreach pin $ends {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[string first $instance/ $cell] == 0 && [dict exists $register_clock_pins $cell]} {
        dict set registers $cell [dict get $register_clock_pins $cell]
      }
    }
    if {![dict size $registers]} {
      error "no port registers found in $instance"
    }

    # mean of the early and late arrival at each register
    set sum 0.0
    dict for {cell pin} $registers {
      set early [clock_arrival $pin min]
      set late [clock_arrival $pin max]
      if {![dict exists $early clk] || ![dict exists $late clk]} {
        error "$cell has no arrival of clk"
      }
      set sum [expr {$sum + ([dict get $early clk] + [dict get $late clk]) / 2}]
    }
    set mean [expr {$sum / [dict size $registers]}]
    set difference [expr {$mean - $target}]
    figure port_registers_${instance} [dict size $registers]
    figure latency_${instance}_${corner}_ps [format %.1f $mean]
    figure latency_difference_${instance}_${corner}_ps [format %.1f $difference]
    if {abs($difference) > $agreement} {
      set verdict 0
    }
  }
} message]

conclude $status $message verdict
