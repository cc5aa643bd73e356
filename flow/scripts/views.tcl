# Procedures shared by the view scripts of both levels.

# the kit's Liberty of one corner and the macros' own
# A partition view among the flow's libraries is replaced by part_lib, so
# that a session holds one corner only.
proc read_corner_libs {corner {part_lib ""}} {
  set kit [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  set libs [concat $::env($kit) [lsearch -all -inline -not -glob $::env(ADDITIONAL_LIBS) *jmx_part_*.lib]]
  if {$part_lib ne ""} {
    lappend libs $part_lib
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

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

# abstract LEF with the M6 shapes as drawn
proc write_block_lef {lef} {
  # The M6 bands are blockages of the flow only. Written into the LEF they
  # would close the reserved tracks to the chip above the block.
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions

  # The abstract merges each layer's shapes into wide obstructions. On M6,
  # where the chip's wires reach the partition's edge pins and run in the
  # reserved bands, a merged obstruction beside a pin takes the spacing of
  # wide metal, which the real wires don't need: top-route-13 ended with
  # about 100 M6 spacing faults there. M6 therefore keeps its exact shapes,
  # the layers below the merged ones, in the top's abstract as well.
  set stem [file rootname $lef]
  write_abstract_lef ${stem}_merged.lef
  write_abstract_lef -bloat_factor 0 ${stem}_exact.lef
  splice_obstructions ${stem}_merged.lef ${stem}_exact.lef M6 $lef
  file delete ${stem}_merged.lef ${stem}_exact.lef
}
