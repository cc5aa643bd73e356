# partition utilization
# The macros and every standard cell but the physical-only ones (taps, fill
# and decaps) over the core area, as {percent cell_area core_area}, in um2.
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ([$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]])} {
      continue
    }
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "[$block getName] has no core"
  }
  return [list [expr {100 * $area / $core_area}] $area $core_area]
}

# The placed partition must fill 52% of its core, to the nearest percent.
proc utilization_met {percent} {
  return [expr {round($percent) == 52}]
}
