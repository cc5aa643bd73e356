# Clock pins and arrival queries shared by the top's clock hooks and its clock
# report. Arrivals are those of the sign-off command's own measure, midway
# between early and late, in seconds.

source /opt/signoff/sdc.tcl

# top register groups, each with a root and a tree of its own, south to north
proc register_groups {} {
  return {south hub_south hub_north north}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc partition_clock_iterms {} {
  return [lmap inst [instances_of jmx_part] {$inst findITerm clk}]
}

proc store_clock_iterms {} {
  set iterms {}
  foreach inst [instances_of fakeregfile_32x46] {
    lappend iterms [$inst findITerm wclk] [$inst findITerm rclk]
  }
  return $iterms
}

proc is_register {inst} {
  return [string match {SDF*} [[$inst getMaster] getName]]
}

proc is_latch {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {DLL*} $master] || [string match {DHL*} $master]}]
}

# {clock {corner seconds}} of the rising edge at a pin
proc pin_arrivals {pin} {
  return [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
}

# {corner {mean min max count}} of one clock over a list of pins
proc arrival_summary {pins clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set found [pin_arrivals $pin]
    if {![dict exists $found $clock]} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    dict for {corner time} [dict get $found $clock] {
      dict lappend times $corner $time
    }
  }
  if {![dict size $times]} {
    error "no $clock arrival at any of [llength $pins] pins"
  }
  set summary {}
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set summary $corner [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $summary
}

proc mean_arrival {pins clock corner} {
  return [lindex [dict get [arrival_summary $pins $clock] $corner] 0]
}

# the timer's pin for an odb pin, by exact name, since instance names hold
# brackets
proc sta_pin {iterm} {
  set inst [sta::find_instance [[$iterm getInst] getName]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no instance [[$iterm getInst] getName] in the timer"
  }
  return [$inst find_pin [[$iterm getMTerm] getName]]
}

# Register and latch clock pins below a net, through buffers, inverters and,
# unless told otherwise, clock gates, as odb iterms.
proc sinks_below {net {through_gates 1}} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register $inst] || [is_latch $inst]} {
        lappend sinks $iterm
      } elseif {[string match {BUF*} $master] || [string match {INV*} $master] ||
                ($through_gates && [string match {ICG*} $master])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# {min max} of the partition's clock tree path at a corner, in seconds, from
# its Liberty view as the flow reads it
proc partition_tree_path {corner} {
  set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  set views [lsearch -all -inline -glob $::env($variable) */jmx_part_*.lib]
  if {[llength $views] != 1} {
    error "expected one jmx_part view in $variable, found [llength $views]"
  }
  set stream [open [lindex $views 0]]
  set text [read $stream]
  close $stream
  set path {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "no ${side}_clock_tree_path in [lindex $views 0]"
    }
    lappend path [expr {$value * 1e-12}]
  }
  return $path
}

# mean arrival of the partition's port registers from its clock pin at a
# corner, in seconds, from the latency file that its views carry beside the
# Liberty view
proc partition_port_register_path {corner} {
  set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  set views [lsearch -all -inline -glob $::env($variable) */jmx_part_*.lib]
  if {[llength $views] != 1} {
    error "expected one jmx_part view in $variable, found [llength $views]"
  }
  set name [file join [file dirname [lindex $views 0]] jmx_part_latency_$corner.txt]
  if {![file isfile $name]} {
    error "no partition latency file $name"
  }
  set stream [open $name]
  set text [read $stream]
  close $stream
  if {![regexp -line {^partition_mean ([0-9.]+)$} $text -> value]} {
    error "no partition_mean in $name"
  }
  return [expr {$value * 1e-12}]
}
