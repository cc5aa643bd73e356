# Runs after global placement (POST_GLOBAL_PLACE_TCL) and stops the flow on
# an unconstrained endpoint, a constraint that matched nothing, an illegal
# macro or an unconnected supply pin.

set block [ord::get_db_block]
set faults {}

# constraints that matched nothing
# The flow first reads the SDC at the floorplan, and OpenSTA only warns there.
set log_name $::env(LOG_DIR)/2_1_floorplan.log
if {![file exists $log_name]} {
  utl::error FLW 940 "no floorplan log $log_name to read the SDC warnings from"
}
set log [open $log_name]
foreach line [split [read $log] "\n"] {
  if {[regexp {\[WARNING STA-[0-9]+\] (port|pin|net|cell|instance|clock|lib cell|object)s? '[^']*' not found} $line]} {
    lappend faults "constraint: $line"
  }
}
close $log

# unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_text [string trim [sta::redirect_string_end]]
foreach line [split $setup_text "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "timing: [string trim $line]"
  }
}

# macros inside the core, on the placement grid, fixed and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macro: $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supply pins
# Buffers added since the grid was built are joined by the design's own
# connection rules first, so only a pin that no rule reaches is a fault.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# at most 20 lines of each kind
foreach kind {constraint timing macro supply} {
  set shown 0
  foreach fault $faults {
    if {[string match "$kind: *" $fault] && [incr shown] <= 20} {
      puts "placement gate: $fault"
    }
  }
}
if {[llength $faults] > 0} {
  utl::error FLW 941 "[llength $faults] placement gate faults"
}
puts "placement gate: no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply"
