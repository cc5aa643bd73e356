source [file join [file dirname [info script]] shared.tcl]

set root [file normalize [file join [file dirname [info script]] ../..]]
set level [setting SHIFT_LEVEL]
if {$level ni {part top}} {
  fail "level $level, part or top expected"
}
set design [input_file SHIFT_DESIGN]
set design_name jmx_$level
set ::env(SIGNOFF_MODE) shift

# slow views of the level
# The top reads the partition as the block of its abstract.
if {$level eq "part"} {
  read_libraries slow fakeram_256x128
} else {
  read_libraries slow fakeregfile_32x46
  read_liberty [input_file PART_LIB]
}

# netlist or database of the level
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design $design_name
}
if {[get_name [[sta::top_instance] cell]] ne $design_name} {
  fail "$design holds [get_name [[sta::top_instance] cell]], $design_name expected"
}

# register behind a clock gate with ENA tied high
proc behind_tied_gate {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set gate [get_cells -of_objects $driver]
    if {![string match ICG* [get_property $gate ref_name]]} {
      continue
    }
    set enable [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]]
    foreach source [get_pins -quiet -of_objects $enable -filter "direction == output"] {
      if {[string match TIEHI* [get_property [get_cells -of_objects $source] ref_name]]} {
        return 1
      }
    }
  }
  return 0
}

set status [catch {
  # constraints of the level
  # Databases from the clock tree stage on (4_cts and later) carry the tree.
  # The top's shift constraints end in a return, so they are sourced.
  set ::clock_tree_built [regexp {^[4-6]_} [file tail $design]]
  source $root/constraints/$design_name.sdc
  if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    source [input_file EXTRA_SDC]
  }
  worst_slack -max

  # registers of the level
  # The partitions are blocks of the top, and the partition's own run counts
  # the registers inside them.
  set partitions [get_cells -quiet -filter "ref_name == jmx_part" *]
  if {$level eq "top" && [llength $partitions] != 8} {
    error "[llength $partitions] partition instances, eight expected"
  }
  set registers {}
  set macros 0
  foreach pin [all_registers -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell_name eq "jmx_part"} {
      continue
    }
    if {[string match fake* $cell_name]} {
      incr macros
    }
    lappend registers $pin
  }
  if {![llength $registers]} {
    error "no registers found"
  }
  set unclocked [unclocked_pins $registers]

  # Synthesis leaves a clock gate with ENA tied high before registers that
  # load in every cycle, and OpenSTA passes no clock edge through it. The
  # top's floorplan removes these gates, so in the synthesis results (1_*)
  # their registers are counted apart and pass.
  set tied {}
  if {[string match 1_* [file tail $design]]} {
    set others {}
    foreach pin $unclocked {
      if {[behind_tied_gate $pin]} {
        lappend tied $pin
      } else {
        lappend others $pin
      }
    }
    set unclocked $others
  }

  figure clock_tree_$level $::clock_tree_built
  figure registers_$level [llength $registers]
  figure macro_registers_$level $macros
  figure tied_gate_registers_$level [llength $tied]
  figure unclocked_registers_$level [llength $unclocked]
  foreach pin [lrange $tied 0 2] {
    puts "behind a tied gate: [get_full_name $pin]"
  }
  foreach pin [lrange $unclocked 0 9] {
    puts "unclocked: [get_full_name $pin]"
  }
  set verdict [expr {![llength $unclocked]}]
} message]

conclude $status $message verdict
