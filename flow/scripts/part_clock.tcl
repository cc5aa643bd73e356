# Clock arrival queries shared by the post-CTS hook and the clock report.
# Arrivals are those of the sign-off command's own measure, midway between
# early and late, in seconds.

source /opt/signoff/sdc.tcl

# Registers whose data comes from a data input or reaches an output, found
# through the logic between them. The test inputs are left out, because
# scan_en reaches every flop.
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }

  set found {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(rst_n|wr_|hrd_|crd_|tap_)} [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $clock_pins $name]} {
        dict set found $name 1
      } elseif {![dict exists $seen $name] && ![[$inst getMaster] isBlock]} {
        dict set seen $name 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }

  set seen {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(line_|res_)} [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $clock_pins $name]} {
        dict set found $name 1
      } elseif {![dict exists $seen $name] && ![[$inst getMaster] isBlock]} {
        dict set seen $name 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] != "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }

  if {![dict size $found]} {
    error "no port registers found"
  }
  return [lmap name [dict keys $found] {dict get $clock_pins $name}]
}

# {corner seconds} of the rising clock at a pin
proc clock_pin_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [dict get $found clk]
}

# {corner {mean min max count}} over a list of pins
proc arrival_summary {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    dict for {corner time} [clock_pin_arrival $pin] {
      dict lappend times $corner $time
    }
  }
  if {![dict size $times]} {
    error "no clock arrival at any of [llength $pins] pins"
  }
  set summary {}
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set summary $corner [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $summary
}

proc sram_clock_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
