# Runs under the flow's make with VIEW_CORNER set to slow, typical or fast,
# and writes that corner's Liberty. The slow session also writes the LEF and
# the netlist.

source $::env(SCRIPTS_DIR)/util.tcl

# Writes the abstract `merged` with the obstructions of `layer` taken from
# the abstract `exact`. Fails unless both have that layer's obstructions.
proc splice_obstructions {merged exact layer out} {
  set blocks {}
  foreach file [list $merged $exact] {
    set f [open $file]
    set lines [split [read $f] "\n"]
    close $f
    set keep {}
    set taken {}
    set in_obs 0
    set current ""
    foreach line $lines {
      if {$line eq "  OBS"} {
        set in_obs 1
      } elseif {$in_obs && $line eq "  END"} {
        set in_obs 0
        set current ""
      } elseif {$in_obs} {
        regexp {^\s*LAYER\s+(\S+)} $line -> current
      }
      if {$in_obs && $current eq $layer} {
        lappend taken $line
      } else {
        lappend keep $line
      }
    }
    if {[llength $taken] < 2} {
      error "no $layer obstructions in $file"
    }
    lappend blocks $keep $taken
  }
  lassign $blocks keep - - taken
  set at [lsearch -exact $keep "  OBS"]
  set lines [linsert $keep [expr {$at + 1}] {*}$taken]
  set f [open $out w]
  puts -nonewline $f [join $lines "\n"]
  close $f
}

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

  # The abstract merges each layer's shapes into wide obstructions. On M6,
  # where the chip's wires reach the partition's edge pins and run in the
  # reserved bands, a merged obstruction beside a pin takes the spacing of
  # wide metal, which the real wires don't need: top-route-13 ended with
  # about 100 M6 spacing faults there. M6 therefore keeps its exact shapes
  # (about 1,400), the layers below the merged ones.
  write_abstract_lef $views/jmx_part_merged.lef
  write_abstract_lef -bloat_factor 0 $views/jmx_part_exact.lef
  splice_obstructions $views/jmx_part_merged.lef $views/jmx_part_exact.lef \
    M6 $views/jmx_part.lef
  file delete $views/jmx_part_merged.lef $views/jmx_part_exact.lef
}
exit
