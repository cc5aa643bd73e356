# Runs under the flow's make with VIEW_STAGE (6_final for the hand-off) and
# VIEW_CORNER set to slow, typical or fast, and writes that corner's Liberty
# against the partition's view of the same corner. The slow session also
# writes the LEF and the netlist. With VIEW_MODE set to func or shift, the
# session writes that mode's constraints instead.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] views.tcl]

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $::env(TOP_VIEWS_DIR)
if {![regexp {^([1-6])_} $stage -> stage_number]} {
  error "unknown stage $stage"
}

read_corner_libs $corner $::env(PART_VIEWS_DIR)/jmx_part_$corner.lib
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {$stage_number >= 4}]

# constraints
# The timing model comes from the flow's constraints with the clock
# undriven, the mode views from those of sign-off.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set ::env(SIGNOFF_MODE) $mode
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::env(TOP_VIEWS) 1
}

# parasitics
# Stages before the final one have no extraction and take the placement
# estimate, which needs the clocks defined first, so their port budgets are
# measured without wires.
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  source $::env(TOP_SDC)
} else {
  source $::env(TOP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)
  estimate_parasitics -placement
}

if {[info exists ::env(VIEW_MODE)]} {
  write_sdc -no_timestamp $views/jmx_top_$mode.sdc
  exit
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name jmx_top_$corner $views/jmx_top_$corner.lib

if {$corner eq "slow"} {
  write_verilog -remove_cells [find_physical_only_masters] $views/jmx_top.v
  write_block_lef $views/jmx_top.lef
}
exit
