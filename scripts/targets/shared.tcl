proc figure {name value} {
  puts "FIGURE $name $value"
}

proc fail {message} {
  puts "error: $message"
  puts FAIL
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    fail "$name: $path not found"
  }
  return $path
}

# verdict of a script whose checks ran in catch, given the status and message
# of the catch and the name of the verdict variable
proc conclude {status message verdict_name} {
  if {$status} {
    fail $message
  }
  upvar 1 $verdict_name verdict
  if {!$verdict} {
    puts FAIL
    exit 1
  }
  puts PASS
}

# kit and macro views at a corner
# The releases are those the flow reads. The kit also holds a later FF
# release of the RVT SIMPLE cells, which the flow does not use.
proc read_libraries {corner macros} {
  if {![dict exists {slow SS fast FF} $corner]} {
    fail "corner $corner, slow or fast expected"
  }
  set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF} $corner]
  set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $releases $group].lib*]
      if {[llength $found] != 1} {
        fail "[llength $found] Liberty files for $group $vt $tag in $lib_dir"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro $macros {
    if {![file isfile $lib_dir/$macro.lib]} {
      fail "no Liberty for $macro"
    }
    read_liberty $lib_dir/$macro.lib
  }
}

# clock arrival at a pin, from the clk port, by clock
# With side max the latest arrival of the clock's rising edge over both
# transitions at the pin, with min the earliest. The search must have run
# (worst_slack) before the first query, or no path is found.
proc clock_arrival {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {![dict exists $found $clock] ||
          ($side eq "max" && $time > [dict get $found $clock]) ||
          ($side eq "min" && $time < [dict get $found $clock])} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

# clock pins that no clock reaches
# Judged by the arrivals of the search and not by the clock network, which
# still counts a register behind a clock gate that passes no edge.
proc unclocked_pins {pins} {
  set unclocked {}
  foreach pin $pins {
    if {![dict size [clock_arrival $pin max]]} {
      lappend unclocked $pin
    }
  }
  return $unclocked
}
