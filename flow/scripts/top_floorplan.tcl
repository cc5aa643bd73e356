source $::env(JMX_ROOT)/flow/scripts/scan_replace.tcl
source $::env(JMX_ROOT)/flow/scripts/top_geometry.tcl
set block [ord::get_db_block]

# clock gates with a constant enable
# Synthesis leaves a gate with ENA tied high on a few registers that load in
# every cycle (the counters), and OpenSTA then passes no clock edge through
# it. Such a gate is removed and its registers go back on the free clock.
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set tied 0
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    if {[string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr removed
}
utl::info FLW 611 "$removed clock gates with a constant enable removed"

# die and core
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_ux $die_uy]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
utl::info FLW 610 "partition $part_width x $part_height um, spine $spine_width um, pair pitch $pair_pitch um, die $::env(DIE_AREA)"
