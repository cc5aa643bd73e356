source $::env(JMX_ROOT)/flow/scripts/top_geometry.tcl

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

# M6 strap phase
# pdngen leaves out every M6 strap that touches a reserved band, and the band
# phase moves by 48 tracks from one pair of partitions to the next. With a
# strap pair every 45 tracks (2.88 um), one of the two in each period clears
# the band in every pair. Its position moves by 3 tracks a pair, and the
# offset centres the four positions on PDN_M6_TRACK, where the partitions have
# their own straps and no pins. pdngen's offset gives the centre of the VSS
# strap, which lies below the pair's centre.
set m6_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M6]] getGridY]]
set m6_pitch [ord::dbu_to_microns [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]]
set first_track [lsearch -bisect -integer $m6_tracks [ord::microns_to_dbu $pair_y]]
if {[lindex $m6_tracks $first_track] < [ord::microns_to_dbu $pair_y]} {
  incr first_track
}
set strap_centre [expr {[ord::dbu_to_microns [lindex $m6_tracks $first_track]] \
  + ($::env(PDN_M6_TRACK) + 4.5) * $m6_pitch}]
set m6_offset [expr {fmod($strap_centre - (0.288 + 0.096) / 2 - $core_ly, 2.88)}]

# top grid
# M1 and M2 rails and M5 and M6 straps serve the spine's cells and stop at
# the partitions. M7 to M9 cover the whole die. The supply pins are made on M9
# after the grid, at the bumps.
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
# M5 pairs stand every 5.4 um and symmetrically in the spine, the outer ones
# 1.8 um from the partitions, because the rails are the weakest part of the
# path at the hub's clock buffers and along the spine's edges.
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {4.284}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.88} -offset $m6_offset
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {10.256} -pitch {21.6} -offset {5.4}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.0} -pitch {5.2} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.0} -pitch {5.2} -offset {2.0}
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
# Their supply pins are M6 straps, and M7 pairs every 10.8 um land on them.
# The top routes no signal on M7 over a partition. A pair stands on the
# partition's middle line, because the drop analysis draws a partition's
# current from the middle of each pin.
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {jmx_part}
add_pdn_stripe -grid {partitions} -layer {M7} -width {0.544} -spacing {0.288} -pitch {10.8} -offset {0.718}
add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {partitions} -layers {M7 M8}

# context stores
# Each draws about 10 mA from eleven M4 rails a net. M5 pairs every 1.08 um
# take it off the rails, M6 pairs carry it to three M7 pairs over the store,
# and those land on M8. A pair of M5 and of M7 stands on the store's middle
# line.
define_pdn_grid -name {stores} -voltage_domains {CORE} -macro -cells {fakeregfile_32x46} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {stores} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.784}
# The stores stand across the channel between the middle pairs, whose M6
# bands leave two of the top's strap pairs over each store (top-ir-4). Their
# own pairs, one every band period and 1.44 um below the top's straps, clear
# the bands and replace the top's M6 over the stores and their halo. They leave
# 122 M6 tracks free over a store, where the spine's routes used 104 in
# top-route-17, and each further pair takes about 14.
set store_m6_width 0.288
set store_m6_spacing 0.096
set store_m6_pitch 5.76
set store_m6_offset 1.12
add_pdn_stripe -grid {stores} -layer {M6} -width $store_m6_width -spacing $store_m6_spacing \
  -pitch $store_m6_pitch -offset $store_m6_offset
add_pdn_stripe -grid {stores} -layer {M7} -width {0.544} -spacing {0.288} -pitch {2.16} -offset {0.464}
add_pdn_connect -grid {stores} -layers {M4 M5}
add_pdn_connect -grid {stores} -layers {M5 M6}
add_pdn_connect -grid {stores} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {stores} -layers {M7 M8}

# store M6 pairs across the gap
# The hub's clock buffers stand in the gap between the stores, where the top's
# M6 reached one M7 strap of each net (top-ir-6). pdngen keeps a macro grid's
# straps over its macro, so the stores' pairs are drawn here from the west
# store's edge to the east store's, on the heights of the stores' grid. pdngen
# leaves out its own store straps under them and connects them to the M5 and
# M7 straps that cross them. The stores' M6 stripe must stay, since it keeps
# the top's M6 off the stores. pdngen does not keep shapes drawn before it off
# the M6 bands, so each strap is checked against them with the spacing of its
# width.
set store_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend store_boxes [$inst getBBox]
  }
}
if {[llength $store_boxes] != 2
    || [[lindex $store_boxes 0] yMin] != [[lindex $store_boxes 1] yMin]
    || [[lindex $store_boxes 0] yMax] != [[lindex $store_boxes 1] yMax]} {
  utl::error FLW 735 "the store M6 pairs need two context stores side by side, found [llength $store_boxes]"
}
set pairs_lx [tcl::mathfunc::min {*}[lmap box $store_boxes {$box xMin}]]
set pairs_ux [tcl::mathfunc::max {*}[lmap box $store_boxes {$box xMax}]]
set stores_ly [[lindex $store_boxes 0] yMin]
set stores_uy [[lindex $store_boxes 0] yMax]

set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set strap_width [ord::microns_to_dbu $store_m6_width]
set strap_spacing [ord::microns_to_dbu $store_m6_spacing]
set strap_pitch [ord::microns_to_dbu $store_m6_pitch]
set band_clearance [$m6 getSpacing $strap_width]
set swires [dict create]
foreach net_name {VSS VDD} {
  dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set store_pairs 0
for {set vss_ly [expr {$stores_ly + [ord::microns_to_dbu $store_m6_offset] - $strap_width / 2}]} \
    {$vss_ly + 2 * $strap_width + $strap_spacing <= $stores_uy} {incr vss_ly $strap_pitch} {
  set vdd_ly [expr {$vss_ly + $strap_width + $strap_spacing}]
  foreach {net_name strap_ly} [list VSS $vss_ly VDD $vdd_ly] {
    set strap_uy [expr {$strap_ly + $strap_width}]
    foreach band $bands {
      lassign $band band_lx band_ly band_ux band_uy
      if {$band_lx < $pairs_ux && $band_ux > $pairs_lx
          && $band_ly < $strap_uy + $band_clearance && $band_uy > $strap_ly - $band_clearance} {
        utl::error FLW 736 "store $net_name M6 strap at [ord::dbu_to_microns $strap_ly] um within [ord::dbu_to_microns $band_clearance] um of the M6 band at [ord::dbu_to_microns $band_ly] um"
      }
    }
    odb::dbSBox_create [dict get $swires $net_name] $m6 $pairs_lx $strap_ly $pairs_ux $strap_uy STRIPE
  }
  incr store_pairs
}
utl::info FLW 737 "$store_pairs M6 pairs of each net across the context stores and the gap between them"
