source $::env(JMX_ROOT)/flow/scripts/top_geometry.tcl
set block [ord::get_db_block]

# Flat synthesis keeps the instance path in register names alone, so each
# region takes the registers of its units by name, and their logic follows
# by connection. Regions are released before detailed placement.
#
# The hub has no region. Global placement keeps cells of no group out of a
# region, so a hub region held the hub's registers while its logic lay in
# bands beside it, and every hub path crossed the region's edges
# (top-place-5). Without one the hub's registers spread over y = 260 to
# 520 um around the context stores at the centre, and no row of the spine
# carries more than 3,451 nets (top-place-7).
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

# south end: packet and candidate input, write delay line and its south
# request, AXI4-Lite slave
add_region $block south [list $spine_lx $core_ly $spine_ux [expr {$core_ly + $::env(TOP_SOUTH_HEIGHT)}]] \
  {u_packet_input u_candidate_input u_write_path.stage_valid u_write_path.stage_index u_write_path.stage_data
    u_write_path.u_request_south u_axi_slave u_registers u_clock_divider}

# north end: match output
add_region $block north [list $spine_lx [expr {$core_uy - $::env(TOP_NORTH_HEIGHT)}] $spine_ux $core_uy] \
  {u_north_output}
