# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# partition keep-outs
# pdngen cuts the top's straps only at the partitions' obstruction shapes, so
# M5 and M6 straps ran through the gaps between them, and four touched them
# (top-signoff-1). Blockages over each partition on M1 to M6 keep the top's
# lower grid out, and are removed again once the grid is built.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::partition_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jmx_part"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    lappend ::partition_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $::partition_blockages] != 48} {
  utl::error FLW 731 "[llength $::partition_blockages] partition blockages, 48 expected"
}

# top grid
# M1 and M2 rails and thin M5 and M6 straps serve the spine's cells and stop
# at the partitions. M7 to M9 cover the whole die, and the supply pins are
# on M9.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {10.8} -offset {2.7}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {2.7}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {10.256} -pitch {21.6} -offset {5.4}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {20} -pitch {43.2} -offset {10.8}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {20} -pitch {43.2} -offset {10.8}
# One V1 cut every 36 nm along each rail gave the spine 10.2 million cuts,
# and the detailed route held 44 GB with them (top-route-11). A cut every
# 0.54 um is ample for the rails' current.
add_pdn_connect -grid {top} -layers {M1 M2} -cut_pitch {0.54 0.036}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# Wider via arrays between these straps break the cut spacing rules of V6
# and V8, so their cut pitch is set.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Their supply pins are M6 straps. The top's M7 straps land on them.
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {jmx_part}
add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch {0.078 0.078}

# context stores
# Their M4 supply rails get M5 straps of their own, narrow enough in pitch to
# cross a 6 um macro several times.
define_pdn_grid -name {stores} -voltage_domains {CORE} -macro -cells {fakeregfile_32x46} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {stores} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {0.54}
add_pdn_connect -grid {stores} -layers {M4 M5}
add_pdn_connect -grid {stores} -layers {M5 M6}
