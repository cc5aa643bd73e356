source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(ECO_STEP)
if {$step ni {repair grt route check}} {
  utl::error FLW 750 "ECO_STEP must be repair, grt, route or check, not '$step'"
}
if {![env_var_exists_and_non_empty CORNERS]} {
  utl::error FLW 751 "the ECO times both corners, and CORNERS is not set"
}

proc check_inputs {dir files} {
  foreach file $files {
    if {![file exists $dir/$file] || [file size $dir/$file] == 0} {
      utl::error FLW 752 "ECO input $dir/$file missing or empty"
    }
  }
}

# global route of the changed nets
# It runs in a session of its own, since repair_timing routes the nets that
# it changes in an incremental global route of its own. Inside a second one,
# opened around the whole repair, setup repair of the top stopped with
# GRT-0703 (no route segment at a pin), and one opened after the repair
# routed none of the nets that the repair had made. Each changed net is
# therefore made again inside the incremental route, with its pins moved
# over, which the router takes as a new net.
if {$step eq "grt"} {
  check_inputs $::env(RESULTS_DIR) {6_eco_repair.odb 6_eco_repair.sdc 6_eco_nets.txt}
  load_design 6_eco_repair.odb 6_eco_repair.sdc
  set block [ord::get_db_block]
  source_step_tcl PRE GLOBAL_ROUTE
  log_cmd global_route -start_incremental
  set file [open $::env(RESULTS_DIR)/6_eco_nets.txt]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 771 "changed net $name not in the repaired database"
    }
    set copy [odb::dbNet_create $block "$name.eco"]
    $copy setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm connect $copy
    }
    foreach bterm [$net getBTerms] {
      $bterm connect $copy
    }
    odb::dbNet_destroy $net
    $copy rename $name
    lappend nets $copy
  }
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set unguided {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 770 "[llength $unguided] changed nets have no global route, first [lindex $unguided 0]"
  }
  utl::info FLW 772 "[llength $nets] changed nets global routed"
  write_db $::env(RESULTS_DIR)/6_eco_grt.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_grt.sdc
  exit
}

# routing
# The router runs in a session of its own on the database that the global
# route wrote. It can stop with DRT-1231 (a pin without access point) on a net that
# the ECO did not touch, and a second detailed_route in the same session then
# left spacing violations on clock nets that it could not repair. The nets
# that it names are therefore listed, and the make target starts a new
# session, which removes their wires as well before it routes.
if {$step eq "route"} {
  check_inputs $::env(RESULTS_DIR) {6_eco_grt.odb 6_eco_grt.sdc}
  load_design 6_eco_grt.odb 6_eco_grt.sdc
  set summary [open $::env(REPORTS_DIR)/6_eco.rpt a]
  set block [ord::get_db_block]

  set blocked_list $::env(RESULTS_DIR)/6_eco_blocked_nets.txt
  set attempts 1
  if {[file exists $blocked_list]} {
    set file [open $blocked_list]
    foreach line [split [string trim [read $file]] "\n"] {
      incr attempts
      foreach name $line {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    close $file
  }

  # the flow's detailed-route arguments, as the route stage builds them
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
  } else {
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  }
  append route_args " -verbose 1"
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  } else {
    lappend route_args -drc_report_iter_step 5
  }
  set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
  set route_args [concat [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

  # clock wires before the route
  # The router also reworks nets that the ECO did not touch, every clock net
  # with a non-default rule among them, so the clock nets that it changes are
  # counted.
  proc wire_data {net} {
    set wire [$net getWire]
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    return $data
  }
  set clock_wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set clock_wires [$net getName] [wire_data $net]
    }
  }

  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked {}
    foreach line [split $output "\n"] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach token [split [string map {( " " ) " " , " " ' " "} $line]] {
        set token [string trimright $token .:]
        set net [$block findNet $token]
        if {$net eq "NULL" && [set iterm [$block findITerm $token]] ne "NULL"} {
          set net [$iterm getNet]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          lappend blocked [$net getName]
        }
      }
    }
    if {![llength $blocked]} {
      utl::error FLW 758 "detailed_route stopped with DRT-1231 on no net that has wires"
    }
    if {$attempts >= $::env(ECO_ROUTE_ATTEMPTS)} {
      utl::error FLW 764 "detailed_route stopped with DRT-1231 on $blocked in attempt $attempts of $::env(ECO_ROUTE_ATTEMPTS)"
    }
    set file [open $blocked_list a]
    puts $file [lsort -unique $blocked]
    close $file
    puts $summary "route attempt $attempts stopped with DRT-1231 on [join [lsort -unique $blocked]]"
    close $summary
    utl::warn FLW 759 "DRT-1231 on [join [lsort -unique $blocked]], whose wires attempt [expr {$attempts + 1}] removes"
    utl::error FLW 765 "detailed_route stopped with DRT-1231 in attempt $attempts"
  }

  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {incr round} {
      log_cmd detailed_route {*}$route_args
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

  # router result
  set changed {}
  dict for {name data} $clock_wires {
    if {[wire_data [$block findNet $name]] ne $data} {
      lappend changed $name
    }
  }
  utl::info FLW 766 "detailed_route changed the wires of [llength $changed] of [dict size $clock_wires] clock nets"
  puts $summary "detailed_route changed the wires of [llength $changed] of [dict size $clock_wires] clock nets: [join $changed]"

  # A violation that the base route left at the same place, of the same type,
  # is counted as inherited. The routed top keeps its M6 spacing faults at
  # partition pins beside the reserved bands, which no reroute can clear,
  # and every other violation stops the stage.
  proc drc_markers {file_name} {
    set markers {}
    set file [open $file_name]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
        continue
      }
      if {[regexp {^\s*bbox = (.*)$} $line -> place]} {
        dict incr markers "$type $place"
      }
    }
    close $file
    return $markers
  }
  if {![file exists $drc_report]} {
    utl::error FLW 760 "detailed_route wrote no report $drc_report"
  }
  set markers [drc_markers $drc_report]
  set violations [tcl::mathop::+ 0 {*}[dict values $markers]]
  set inherited 0
  if {[env_var_exists_and_non_empty ECO_SOURCE_DRC]} {
    if {![file exists $::env(ECO_SOURCE_DRC)]} {
      utl::error FLW 768 "base route report $::env(ECO_SOURCE_DRC) missing"
    }
    set base_markers [drc_markers $::env(ECO_SOURCE_DRC)]
    dict for {key count} $markers {
      if {[dict exists $base_markers $key]} {
        incr inherited [expr {min($count, [dict get $base_markers $key])}]
      }
    }
  }
  set line "detailed_route left $violations violations in attempt $attempts, $inherited of them inherited from the base route"
  utl::info FLW 761 $line
  puts $summary $line
  flush $summary
  if {$violations > $inherited} {
    write_db $::env(RESULTS_DIR)/6_eco_route-failed.odb
    utl::error FLW 762 "detailed_route left [expr {$violations - $inherited}] new violations, listed in $drc_report"
  }
  if {![design_is_routed]} {
    utl::error FLW 763 "the ECO leaves unrouted nets"
  }

  # fill and supplies
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  close $summary
  exit
}

# inputs
# The repair reads the routed database of the base variant, which is the one
# its SPEF was extracted from, with fill and global connections in place. The
# check reads the variant's own final results.
set input_dir [expr {$step eq "repair" ? $::env(ECO_SOURCE) : $::env(RESULTS_DIR)}]
check_inputs $input_dir {6_final.odb 6_final.sdc 6_final.spef}
set summary [open $::env(REPORTS_DIR)/6_eco.rpt [expr {$step eq "repair" ? "w" : "a"}]]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input_dir/6_final.odb
read_sdc $input_dir/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# ASAP7 has one set of RC rules, so the one extraction serves every corner.
# Read without -corner, it leaves the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input_dir/6_final.spef
}

# timing and design rules, each corner
# The fanout count stops openroad with a segmentation fault unless the check
# report has run first in the session.
proc report_state {stage} {
  set misses 0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      set slack [sta::worst_slack_scene $scene $side]
      set line [format "%s %s %s worst slack %.1f ps, TNS %.1f ps" $stage $corner $check \
        [expr {$slack * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
      utl::info FLW 753 $line
      puts $::summary $line
      incr misses [expr {$slack < 0}]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/6_eco_${stage}_drv.rpt
  set drv [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  set line [format "%s %d slew, %d capacitance and %d fanout misses" $stage {*}$drv]
  utl::info FLW 754 $line
  puts $::summary $line
  flush $::summary
  return [expr {$misses + [tcl::mathop::+ {*}$drv]}]
}

if {$step eq "check"} {
  if {[report_state final]} {
    utl::warn FLW 767 "the ECO leaves timing or design-rule misses, listed above"
  }
  close $summary
  exit
}

report_state before

# clock tree stays as built
# Repair leaves clock nets alone, and register cells are kept out, so that no
# clock sink is resized and no clock net has to be routed again.
set block [ord::get_db_block]
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] [$net isDoNotTouch]
  $net setDoNotTouch 1
}
# Setup repair resized a delay buffer of the top's tree and so changed the
# clock net behind it (_64038__delay0_1_out), and every cell that drives a
# clock net is therefore held as well.
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && [[$inst getMaster] isCore]} {
      $inst setDoNotTouch 1
      lappend clock_cells $inst
    }
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set registers {}
foreach pin [get_lib_pins -filter "is_register_clock==1" */*/*] {
  lappend registers [get_property $pin lib_cell]
}
set_dont_use $registers

# placement and connections before the edits
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets [$net getName] [pin_list $net]
  }
}

# repair
# The level's own global-route settings come first, since the database keeps
# the routing layers but not the region adjustments.
source_step_tcl PRE GLOBAL_ROUTE

# The nets that repair makes or changes are timed on placement estimates and
# every other net on the SPEF. On a routed block repair_timing switches to
# its own detailed-routing source, but repair_design would otherwise time the
# new nets on wire-load models.
est::set_parasitics_src placement
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# Setup goes first, because hold repair then keeps the setup slack that it
# finds. Reaching the buffer bound (RSZ-0060) ends a repair early without
# failing the stage.
proc bounded_repair {args} {
  if {[catch {log_cmd repair_timing {*}$args} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    utl::warn FLW 755 "repair_timing $args stopped at its buffer bound"
  }
}

set setup_args {}
append_env_var setup_args TNS_END_PERCENT -repair_tns 1
append_env_var setup_args SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
bounded_repair -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$setup_args \
  -max_iterations $::env(ECO_MAX_ITERATIONS) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose
bounded_repair -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_iterations $::env(ECO_MAX_ITERATIONS) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells and nets
set added 0
set resized 0
set touched {}
set changed_cells {}
set added_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name]} {
    incr added
    dict incr added_masters [lindex $state 0]
  } elseif {[dict get $cells $name] eq $state} {
    continue
  } elseif {[lindex [dict get $cells $name] 0] ne [lindex $state 0]} {
    incr resized
  }
  lappend changed_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} &&
      (![dict exists $nets $name] || [dict get $nets $name] ne [pin_list $net])} {
    dict set touched $name $net
  }
}

# signal nets of the cells beside them
# A new or moved cell can take the access point of a pin in the cell next to
# it, and the router then stops with DRT-1231 on that pin. At the top every
# new route session costs about an hour, so the signal nets of the cells in
# the same row within the padding and one site are routed again from the
# start, on their own guides. Clock nets stay as built.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {($::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) + 1) * $site_width}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set neighbour_nets 0
foreach inst $changed_cells {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry left right neighbour
    if {$right < [$box xMin] - $reach || $left > [$box xMax] + $reach} {
      continue
    }
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set name [$net getName]
      if {![dict exists $clock_nets $name] && ![dict exists $touched $name]} {
        dict set touched $name $net
        incr neighbour_nets
      }
    }
  }
}
utl::info FLW 769 "$neighbour_nets signal nets of cells beside the changed ones to route again"
utl::info FLW 756 "ECO added $added cells, resized $resized and removed $removed; [dict size $touched] nets to route again"
puts $summary "repair added $added cells, resized $resized and removed $removed"
puts $summary "cells added: [lsort -stride 2 -index 1 -integer -decreasing $added_masters]"

dict for {name do_not_touch} $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} {
    utl::error FLW 757 "repair changed clock net $name"
  }
  $net setDoNotTouch $do_not_touch
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

report_state repaired

# changed nets without wires, for the global route
set file [open $::env(RESULTS_DIR)/6_eco_nets.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $file $name
}
close $file

write_db $::env(RESULTS_DIR)/6_eco_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_repair.sdc
close $summary
