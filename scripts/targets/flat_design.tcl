# Sourced by the flat scripts in sta, with TOP_NETLIST, PART_NETLIST,
# TOP_SPEF, PART_SPEF, CORNER (slow or fast) and SIGNOFF_MODE in the
# environment.

source [file join [file dirname [info script]] shared.tcl]

set root [file normalize [file join [file dirname [info script]] ../..]]
set corner [setting CORNER]
set mode [setting SIGNOFF_MODE]
if {$mode ni {func shift}} {
  fail "mode $mode, func or shift expected"
}

# kit and macro views
read_libraries $corner {fakeram_256x128 fakeregfile_32x46}

# both levels, the partition defined once
read_verilog [input_file PART_NETLIST]
read_verilog [input_file TOP_NETLIST]
link_design jmx_top

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "jmx_part"} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
if {$partitions ne {u_part_l0 u_part_l1 u_part_l2 u_part_l3 u_part_r0 u_part_r1 u_part_r2 u_part_r3}} {
  fail "partition instances found: $partitions"
}
if {![get_property [get_cells u_part_l0] is_hierarchical]} {
  fail "jmx_part is linked as a leaf cell, not from its netlist"
}

# parasitics, one partition file for all eight instances
# Placed data may be timed with estimated parasitics written from the
# placement; a run with no parasitics at all is never a result.
set part_spef [input_file PART_SPEF]
foreach instance $partitions {
  read_spef -path $instance $part_spef
}
read_spef [input_file TOP_SPEF]

# constraints of the top in this mode
set clock_tree_built 1
set sdc [expr {[info exists ::env(TOP_SDC)] && $::env(TOP_SDC) ne "" ? $::env(TOP_SDC) : "$root/constraints/jmx_top.sdc"}]
if {![file isfile $sdc]} {
  fail "constraints $sdc not found"
}
# The shift constraints end in a return, which read_sdc refuses outside a
# proc, so the file is sourced.
source $sdc
set_propagated_clock [all_clocks]

# The partition SRAMs have only a typical view, so they take 10% like the
# context stores.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# extra constraints, read last
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source [input_file EXTRA_SDC]
}

# clock pins of flops, latches and SRAMs
# Clock gates belong to the clock network and are no sinks, nor is any
# register in the fanin of a pin on which a clock is created. The divider's
# gate has none there, since its enable is no clock path, so its phase
# register counts as a core sink.
proc clock_sinks {} {
  set network {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        continue
      }
      foreach start [get_fanin -to $source -flat -startpoints_only] {
        if {![get_property $start is_port]} {
          dict set network [get_full_name [get_cells -of_objects $start]] 1
        }
      }
    }
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [dict exists $network [get_full_name $cell]]} {
      continue
    }
    lappend sinks $pin
  }
  return [list $sinks [dict keys $network]]
}

# Both searches run here, because the arrival queries of the scripts read
# their paths and find none before them.
worst_slack -max
worst_slack -min
