# Runs under the flow's make with VIEW_CORNER set to slow, typical or fast,
# and writes that corner's Liberty. The slow session also writes the LEF and
# the netlist.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set views $::env(PART_VIEWS_DIR)

# one corner only
# With several corners loaded, every model gets the slow clock-to-output.
set lib_list [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($lib_list) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
set ::env(PART_VIEWS) 1
source $::env(PART_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name jmx_part_$corner $views/jmx_part_$corner.lib

if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/jmx_part.sdc
  write_verilog -remove_cells [find_physical_only_masters] $views/jmx_part.v

  # The M6 bands are blockages of the flow only. Written into the LEF they
  # would close the reserved tracks to the chip above the partition.
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_abstract_lef $views/jmx_part.lef
}
exit
