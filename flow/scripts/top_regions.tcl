source $::env(JMX_ROOT)/flow/scripts/top_geometry.tcl
set block [ord::get_db_block]

# Flat synthesis keeps the instance path in register names alone, so each
# region takes the registers of its units by name, and their logic follows
# by connection. A register joins the first region that names it. The regions are inclusive: other cells may enter them, and
# they are released before detailed placement.
proc add_region {block name box prefixes} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] lx ly ux uy
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $lx $ly $ux $uy
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [$inst getGroup] != "NULL"} {
      continue
    }
    foreach prefix $prefixes {
      set inst_name [string map {\\ {}} [$inst getName]]
      if {[string match "$prefix.*" $inst_name] || [string match "${prefix}\\\[*" $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 630 "region $name holds no registers of $prefixes"
  }
  utl::info FLW 631 "region $name: $members registers of $prefixes"
}

# A hub height of 0 leaves the hub to global placement alone.
if {$::env(TOP_HUB_HEIGHT) > 0} {
  # hub, bus hub and the north copy of the write request, at the middle of
  # the spine, placed first so that the south region leaves them out
  set half [expr {$::env(TOP_HUB_HEIGHT) / 2.0}]
  add_region $block hub [list $spine_lx [expr {$hub_y - $half}] $spine_ux [expr {$hub_y + $half}]] {u_hub u_bus_hub u_write_path.u_request_north}

  # hub logic
  # Global placement keeps cells of no group out of a region, so the hub's
  # logic, which has no name of its own, sat in bands above and below the
  # region and every hub path crossed its edges: 7,300 to 9,100 nets there
  # against 3,500 inside (top-place-5). The logic that feeds the hub's own
  # registers joins the region, found backward from their D pins up to other
  # registers, ports and macros. The bus hub's cones are left out, because
  # they are the pair stations along the spine.
  set group [$block findGroup hub]
  set queue {}
  foreach inst [$group getInsts] {
    if {![string match u_bus_hub.* [$inst getName]]} {
      lappend queue $inst
    }
  }
  set joined 0
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$driver isOutputSignal] || [$source getGroup] != "NULL" ||
            [$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
          continue
        }
        $group addInst $source
        lappend queue $source
        incr joined
      }
    }
  }
  utl::info FLW 633 "region hub: $joined logic cells joined by connection"
}

# south end: packet and candidate input, write delay line and its south
# request, AXI4-Lite slave
add_region $block south [list $spine_lx $core_ly $spine_ux [expr {$core_ly + $::env(TOP_SOUTH_HEIGHT)}]] \
  {u_packet_input u_candidate_input u_write_path.stage_valid u_write_path.stage_index u_write_path.stage_data
    u_write_path.u_request_south u_axi_slave u_registers u_clock_divider}

# north end: match output
add_region $block north [list $spine_lx [expr {$core_uy - $::env(TOP_NORTH_HEIGHT)}] $spine_ux $core_uy] \
  {u_north_output}
