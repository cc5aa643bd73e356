# Carries a placed top over to a database built with the partition's
# current abstract, whose pins must equal those the top was placed against.
# Runs under the flow's make after the stage's database was written as DEF
# (TOP_CARRY_DEF): it reads the technology, the cells and the macros' LEFs,
# then that DEF, joins the supply pins as the grid script does and writes
# the stage's database again. Global routes are not carried: the global
# route stage runs again on the result. top-route-14 used it on the global
# route of top-clock-10:
#   openroad: read_db 5_1_grt.odb; write_def carry.def
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/jmx_top/config.mk \
#     PART_ABSTRACT=<new views> TOP_CARRY_DEF=carry.def \
#     TOP_CARRY_ODB=<results>/4_cts.odb RUN_SCRIPT=<this file> run

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_CARRY_DEF)

# DEF writes locked cells (macros, taps) as FIXED, which reads back as FIRM.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
if {$unplaced > 0} {
  error "$unplaced instances are not placed after reading the DEF"
}

# routing layers and their adjustment
# The database keeps them from the floorplan, and DEF does not.
source $::env(FASTROUTE_TCL)

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(TOP_CARRY_ODB)
