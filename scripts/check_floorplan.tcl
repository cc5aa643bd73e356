# openroad -exit scripts/check_floorplan.tcl with CHECK_ODB (a placed
# database) and CHECK_CONFIG (the ORFS design configuration) in the
# environment. Prints one line per check and exits with 1 if any fails.

set passes 0
set failures 0

proc report {name ok detail} {
  global passes failures
  if {$ok} {
    puts "PASS $name: $detail"
    incr passes
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# A check that stops on an error, such as a missing object, fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "could not run: $message"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# flow settings
# Reads the plain 'export NAME = value' lines of the configuration, with
# continued lines joined.
set settings {}
set file [open $::env(CHECK_CONFIG)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "the configuration sets no $name"
  }
  return [dict get $settings $name]
}

# database and scan libraries
read_db $::env(CHECK_ODB)
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib] {
  read_liberty $lib
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization
check utilization {
  source [file join [file dirname [info script]] utilization.tcl]
  lassign [utilization $block] percent area core_area
  report utilization [utilization_met $percent] \
    [format "%.2f%% of the core (%.0f of %.0f um2), 52%% to the nearest percent expected" $percent $area $core_area]
}

# outline
check outline {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  report outline [expr {abs($ratio - 2) < 0.001}] \
    [format "die %.3f x %.3f um, height over width %.4f" [um [$die dx]] [um [$die dy]] $ratio]
}

# keep-outs
# No row may enter a macro's box grown by the row halos of the flow.
check keep-outs {
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
  if {![llength $macros] || $halo_x <= 0 || $halo_y <= 0} {
    error "no macros or no halo"
  }
  set entered {}
  foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo_x}]
    set right [expr {[$box xMax] + $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set top [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $right && [$row_box xMax] > $left &&
          [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
        lappend entered "[$row getName] in [$inst getName]"
      }
    }
  }
  report keep-outs [expr {![llength $entered]}] \
    "[llength $macros] macros with halos of [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um, [llength $entered] rows inside [lrange $entered 0 2]"
}

# signal pins
check pins {
  set layers [setting PIN_LAYERS]
  set signal 0
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend astray "[$bterm getName] (no pin)"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] != [$die xMin] || $layer ni $layers} {
          lappend astray "[$bterm getName] ($layer at [um [$box xMin]] um)"
        }
      }
    }
  }
  if {!$signal} {
    error "no signal ports"
  }
  report pins [expr {![llength $astray]}] \
    "$signal signal pins, [llength $astray] off the west edge or off [join $layers /] [lrange $astray 0 2]"
}

# macro columns and pin edges
# Every macro is R0, so its pins (west edge) face west. In front of that edge,
# past the halo, there must be a row, and no other macro or the core edge.
check macros {
  if {[llength $macros] != 4} {
    error "[llength $macros] macros, four expected"
  }
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set columns {}
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    dict lappend columns [$box xMin] $name
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name is [$inst getOrient]"
    }
    if {[$box xMin] < $core_middle} {
      lappend faults "$name reaches into the west half"
    }
    set probe_x [expr {[$box xMin] - round(([setting MACRO_ROWS_HALO_X] + 0.5) * [$block getDbUnitsPerMicron])}]
    set probe_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$probe_x <= [$core xMin]} {
      lappend faults "$name faces the core edge"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && $probe_x >= [$other_box xMin] && $probe_x <= [$other_box xMax] &&
          $probe_y >= [$other_box yMin] && $probe_y <= [$other_box yMax]} {
        lappend faults "$name faces [$other getName]"
      }
    }
    set row_found 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$probe_x >= [$row_box xMin] && $probe_x <= [$row_box xMax] &&
          $probe_y >= [$row_box yMin] && $probe_y <= [$row_box yMax]} {
        set row_found 1
      }
    }
    if {!$row_found} {
      lappend faults "$name faces no row"
    }
  }
  set shape [lsort -integer [lmap {x names} $columns {llength $names}]]
  if {$shape ne {2 2}} {
    lappend faults "columns of [join $shape ,] macros"
  }
  report macros [expr {![llength $faults]}] \
    "[dict size $columns] columns at x [lmap x [lsort -integer [dict keys $columns]] {um $x}] um, [llength $faults] faults [lrange $faults 0 3]"
}

# The net that a chain of buffers starts from, as placement buffers the
# scan enable.
proc source_net {net} {
  while {$net != "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match "BUF*" [[$inst getMaster] getName]] || $input == "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

# scan
# Every edge-triggered register but the macros is a scan flop, and every scan
# flop and clock gate has its scan enable on the scan enable port.
check scan {
  set scan_prefix [lindex [setting SCAN_FLOP_MAP] 1]
  set gate_cell [lindex [setting CLOCK_GATE_CELL] 0]
  set gate_family [regsub {x\d.*$} $gate_cell ""]
  set test_pin [lindex [setting CLOCK_GATE_CELL] 4]
  set scan_enable [$block findNet [setting SCAN_ENABLE_PORT]]
  if {$scan_enable == "NULL"} {
    error "no net [setting SCAN_ENABLE_PORT]"
  }
  set registers [all_registers -edge_triggered -cells]
  if {![llength $registers]} {
    error "no registers found"
  }
  set plain {}
  set flops 0
  foreach cell $registers {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr flops
    if {![string match "${scan_prefix}*" [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }

  set gates 0
  set off {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "${gate_family}*" $name]} {
      incr gates
      set pin $test_pin
    } elseif {[string match "${scan_prefix}*" $name]} {
      set pin SE
    } else {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL" || [source_net $net] != $scan_enable} {
      lappend off "[$inst getName]/$pin"
    }
  }
  if {!$gates} {
    error "no clock gates of the $gate_family family"
  }
  report scan [expr {![llength $plain] && ![llength $off]}] \
    "$flops flops, [llength $plain] without scan [lrange $plain 0 2], $gates clock gates, [llength $off] enables off [setting SCAN_ENABLE_PORT] [lrange $off 0 2]"
}

# The scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the parity of the inverters on the way.
proc scan_hops {net} {
  set hops {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    lassign [lindex $nets end] net parity
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend hops [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend hops [list flop $inst $parity]
      } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
        set output [$inst findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend nets [list [$output getNet] [expr {$kind eq "INV" ? !$parity : $parity}]]
        }
      }
    }
  }
  return $hops
}

# scan chains
# SCAN_CHAINS chains run from scan_in[i] to scan_out[i], QN into SI, with
# only buffers and inverters between. Lengths differ by at most 4 flops,
# every scan flop is on exactly one chain, and no chain inverts.
check scan_chains {
  set chains [setting SCAN_CHAINS]
  set scan_prefix [lindex [setting SCAN_FLOP_MAP] 1]
  set flops 0
  foreach inst $cells {
    if {[string match "${scan_prefix}*" [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    error "no scan flops"
  }
  set on_chain {}
  set lengths {}
  set faults {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port == "NULL" || [$port getNet] == "NULL"} {
      lappend faults "no scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set end ""
    while {$end eq ""} {
      set hops [scan_hops $net]
      if {[llength $hops] != 1} {
        set end "[llength $hops] successors after $length flops"
        break
      }
      lassign [lindex $hops 0] kind object parity
      set inversions [expr {$inversions + $parity}]
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {[dict exists $on_chain [$object getName]]} {
        set end "[$object getName] reached twice"
        break
      }
      dict set on_chain [$object getName] $chain
      incr length
      incr inversions
      set net [[$object findITerm QN] getNet]
      if {$net == "NULL"} {
        set end "[$object getName] has no QN net"
      }
    }
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain ends at $end"
    }
    if {$inversions % 2} {
      lappend faults "chain $chain inverts"
    }
  }
  if {[$block findBTerm "scan_in\[$chains\]"] != "NULL"} {
    lappend faults "more scan_in ports than $chains"
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  if {$spread > 4} {
    lappend faults "lengths differ by $spread"
  }
  set off [expr {$flops - [dict size $on_chain]}]
  if {$off} {
    lappend faults "$off scan flops on no chain"
  }
  report scan_chains [expr {![llength $faults]}] \
    "$chains chains of [join $lengths /] over $flops scan flops, [llength $faults] faults [lrange $faults 0 3]"
}

# scan inputs
# Every load that scan_in[i] reaches through buffers and inverters is the SI
# pin of a scan flop, so with scan_en held low no register takes it. The
# top's functional constraints cut the paths into these ports on that ground.
check scan_inputs {
  set faults {}
  set reached 0
  foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]] || [$bterm getNet] == "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          incr reached
        } elseif {[regexp {^(BUF|INV)} $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        } else {
          lappend faults "[$bterm getName] reaches [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  report scan_inputs [expr {$reached > 0 && ![llength $faults]}] \
    "$reached scan flop inputs reached, [llength $faults] other loads [lrange $faults 0 3]"
}

# routing layers
check routing_layers {
  set top [setting MAX_ROUTING_LAYER]
  set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        if {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
          lappend above [$net getName]
        }
      }
    }
  }
  report routing_layers [expr {$top eq "M6" && ![llength $above]}] \
    "MAX_ROUTING_LAYER $top, [llength [lsort -unique $above]] pins or supply wires above it"
}

# M6 reservation
# The blocked bands are recomputed from the M6 tracks and the flow's period,
# and must match the database's M6 obstructions one for one.
check m6_reservation {
  set m6 [[ord::get_db_tech] findLayer M6]
  set tracks [lsort -integer [[$block findTrackGrid $m6] getGridY]]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set period [setting M6_RESERVE_PERIOD]
  set reserved [setting M6_RESERVE_TRACKS]
  set expected {}
  for {set first 0} {$first < [llength $tracks]} {incr first $period} {
    set last [expr {min($first + $reserved, [llength $tracks]) - 1}]
    set bottom [expr {max([lindex $tracks $first] - $pitch / 2, [$die yMin])}]
    set top [expr {min([lindex $tracks $last] + $pitch / 2, [$die yMax])}]
    lappend expected [list [$die xMin] $bottom [$die xMax] $top]
  }
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] == $m6} {
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set expected [lsort $expected]
  set found [lsort $found]
  set share [expr {100.0 * $reserved / $period}]
  report m6_reservation [expr {[llength $found] && $expected eq $found && abs($share - 100.0 / 3) < 0.5}] \
    [format "%d bands found, %d expected, %d of every %d tracks (%.1f%%)" [llength $found] [llength $expected] $reserved $period $share]
}

# taps
# Every standard cell lies within 30 um of a tap in its own row.
check taps {
  set taps {}
  foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lassign [$inst getLocation] x y
      dict lappend taps $y $x
    }
  }
  if {![dict size $taps]} {
    error "no taps"
  }
  set limit [expr {30 * [$block getDbUnitsPerMicron]}]
  set far {}
  foreach inst $cells {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest inf
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        set nearest [expr {min($nearest, abs($x - $centre))}]
      }
    }
    if {$nearest > $limit} {
      lappend far [$inst getName]
    }
  }
  report taps [expr {![llength $far]}] \
    "[llength $cells] cells, [llength $far] farther than 30 um from a tap in their row [lrange $far 0 2]"
}

puts "floorplan: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
