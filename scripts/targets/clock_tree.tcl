if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}

set limits {clk 595 clk_axi 714}
set skew_limit 100

set status [catch {
  if {$mode ne "func"} {
    error "the clock figures are taken in func, where clk_axi exists"
  }
  lassign [clock_sinks] sinks network
  figure clock_network_registers [llength $network]
  foreach name $network {
    puts "clock network register: $name"
  }

  set arrivals {}
  set unclocked 0
  foreach pin $sinks {
    set latest [clock_arrival $pin max]
    if {![dict size $latest]} {
      incr unclocked
    }
    dict for {clock time} $latest {
      dict lappend arrivals $clock [list $time [get_full_name $pin]]
    }
  }
  figure clock_sinks_$corner [llength $sinks]
  figure clock_sinks_without_clock_$corner $unclocked

  set verdict [expr {!$unclocked}]
  dict for {clock limit} $limits {
    if {![dict exists $arrivals $clock]} {
      puts "error: no sink of $clock"
      set verdict 0
      continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted end] latest latest_pin
    lassign [lindex $sorted 0] earliest earliest_pin
    set skew [expr {$latest - $earliest}]
    figure ${clock}_sinks_$corner [llength $sorted]
    figure ${clock}_insertion_max_${corner}_ps [format %.1f $latest]
    figure ${clock}_insertion_min_${corner}_ps [format %.1f $earliest]
    figure ${clock}_skew_${corner}_ps [format %.1f $skew]
    puts "$clock latest at $latest_pin, earliest at $earliest_pin"
    # the insertion limits are the specification's at SS
    if {$corner eq "slow" && $latest > $limit} {
      set verdict 0
    }
    if {$skew > $skew_limit} {
      set verdict 0
    }
  }
} message]

conclude $status $message verdict
