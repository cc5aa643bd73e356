if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}

proc boundary_slack {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set status [catch {
  set label ${mode}_${corner}

  # registers without a clock
  set clock_pins [all_registers -clock_pins]
  if {![llength $clock_pins]} {
    error "no registers found"
  }
  set unclocked [unclocked_pins $clock_pins]
  figure registers_$label [llength $clock_pins]
  figure unclocked_registers_$label [llength $unclocked]
  foreach pin [lrange $unclocked 0 9] {
    puts "unclocked: [get_full_name $pin]"
  }

  # whole design
  set setup_wns [worst_slack -max]
  set hold_wns [worst_slack -min]
  figure setup_wns_${label}_ps [format %.1f $setup_wns]
  figure setup_tns_${label}_ps [format %.1f [total_negative_slack -max]]
  figure hold_wns_${label}_ps [format %.1f $hold_wns]
  figure hold_tns_${label}_ps [format %.1f [total_negative_slack -min]]

  # across the boundary of each instance
  set boundary_fault 0
  foreach instance $partitions {
    set pins [get_pins $instance/* -filter "name != clk"]
    foreach side {max min} check {setup hold} {
      set slack [boundary_slack $pins $side]
      if {$slack eq ""} {
        puts "error: no $check path through the ports of $instance"
        set boundary_fault 1
        continue
      }
      figure ${check}_boundary_${instance}_${label}_ps [format %.1f $slack]
    }

    # the bus hub's crossings to the taps
    set slack [boundary_slack [get_pins $instance/tap_data*] max]
    if {$slack eq ""} {
      puts "error: no setup path through the taps of $instance"
      set boundary_fault 1
    } else {
      figure setup_taps_${instance}_${label}_ps [format %.1f $slack]
    }
  }
  set boundary [get_pins u_part_*/* -filter "name != clk"]
  report_checks -through $boundary -path_delay max -format full_clock_expanded -digits 1
  report_checks -through $boundary -path_delay min -format full_clock_expanded -digits 1

  set verdict [expr {![llength $unclocked] && !$boundary_fault && $setup_wns >= 0 && $hold_wns >= 0}]
} message]

conclude $status $message verdict
