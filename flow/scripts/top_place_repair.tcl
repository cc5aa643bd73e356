# Runs after detailed placement (POST_DETAIL_PLACE_TCL), so that the clock
# tree step starts from the repaired placement.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/top_3_6_place_repair.rpt

proc slack_summary {report label} {
  sta::redirect_file_append_begin $report
  puts "== $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  sta::redirect_file_end
}
file delete $report

# cells that drive nothing
# Scan stitching takes scan inputs off nets that timing-driven global
# placement has already buffered, and 13 of its buffers were left without a
# load (top-place-21). They go, and so does any cell that fed only them.
set block [ord::get_db_block]
set removed 0
for {set pass 0} {$pass < 20} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set loaded 1
      }
    }
    if {$outputs && !$loaded} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach inst $idle {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    delete_instance [get_cells [$inst getName]]
    foreach name $nets {
      delete_net [get_nets $name]
    }
    incr removed
  }
}
utl::info FLW 642 "$removed cells without a load removed"
estimate_parasitics -placement
slack_summary $report "before repair"

# setup repair at every corner of the flow
# Hold waits for the clock tree, since clocks are still ideal here. The
# iteration bound keeps the paths that only the RTL can shorten from holding
# the stage for an hour.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing_helper -setup -max_iterations $::env(TOP_PLACE_REPAIR_ITERATIONS)

# Setup repair removes buffers on some long nets, so design rules are
# repaired again. In top-place-4 a tap net was left with a 674 ps slew.
repair_design_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 641 "placement violations [check_placement -verbose]"
estimate_parasitics -placement

slack_summary $report "after repair"
sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
sta::redirect_file_end
