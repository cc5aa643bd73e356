# Holds the top's database to its floorplan rules, one line a rule, and
# exits non-zero on any failure. A rule that finds nothing to judge fails.
set stage [expr {[info exists ::env(TOP_CHECK_STAGE)] ? $::env(TOP_CHECK_STAGE) : "3_place"}]
set failures 0

proc rule {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc near {a b {tolerance 0.001}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# whether a net is driven by the port, straight or through buffers
proc from_port {net port} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The scan stages, ports and partition inputs that a net reaches through
# buffers and inverters, each with the parity of the inverters on the way.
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
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend hops [list flop $iterm $parity]
      } elseif {[regexp {^D[LH]L} $master] && $pin eq "D"} {
        lappend hops [list latch $iterm $parity]
      } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
        lappend hops [list partition $iterm $parity]
      } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$kind eq "INV" ? !$parity : $parity}]]
        }
      }
    }
  }
  return $hops
}

# A rule that stops on an error, such as a missing object, fails, and the
# rules after it are not judged.
if {[catch {
  read_db $::env(RESULTS_DIR)/$stage.odb
  source $::env(JMX_ROOT)/flow/scripts/top_geometry.tcl
  set block [ord::get_db_block]

  # die
  set die [$block getDieArea]
  rule die [expr {[near [um [$die dx]] $die_ux] && [near [um [$die dy]] $die_uy]}] \
    "[um [$die dx]] x [um [$die dy]] um, derived [format %.3f $die_ux] x [format %.3f $die_uy] from the partition's $part_width x $part_height um"
  set spine [expr {$spine_ux - $spine_lx}]
  rule spine [expr {$spine >= $spine_width && $spine < $spine_width + $grid}] \
    "[format %.3f $spine] um between the columns, TOP_SPINE_WIDTH $spine_width"

  # partitions
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "jmx_part"} {
      lappend partitions $inst
    }
  }
  rule partition_count [expr {[llength $partitions] == 8}] "[llength $partitions] jmx_part instances"

  set misplaced {}
  set pin_edge_faults {}
  set columns {l {} r {}}
  foreach inst $partitions {
    set name [$inst getName]
    if {![regexp {^u_part_([lr])([0-3])$} $name -> side pair]} {
      lappend misplaced "$name (name)"
      continue
    }
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set want_x [expr {$side eq "l" ? $west_x : $east_x}]
    set want_orient [expr {$side eq "l" ? "MY" : "R0"}]
    set want_y [expr {$pair_y + $pair * $pair_pitch}]
    if {![near $x $want_x] || ![near $y $want_y] || [$inst getOrient] ne $want_orient
        || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend misplaced "$name at ($x, $y) [$inst getOrient] [$inst getPlacementStatus]"
    }
    dict lappend columns $side [list $y [um [$box yMax]]]

    # every signal pin within a micron of the edge that faces the spine
    set edge [expr {$side eq "l" ? [um [$box xMax]] : [um [$box xMin]]}]
    set signal_pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal_pins
      set pin_box [$iterm getBBox]
      set centre [expr {([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2}]
      if {abs($centre - $edge) > 1.0} {
        lappend pin_edge_faults "$name/[[$iterm getMTerm] getName]"
      }
    }
    if {$signal_pins == 0} {
      lappend pin_edge_faults "$name has no signal pins"
    }
  }
  rule partition_places [expr {[llength $partitions] == 8 && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] ", "] : "west MY, east R0, pair 0 southmost, fixed"}]
  rule partition_pin_edges [expr {[llength $partitions] == 8 && ![llength $pin_edge_faults]}] \
    [expr {[llength $pin_edge_faults] ? "[llength $pin_edge_faults] pins off the spine edge, first [lindex $pin_edge_faults 0]" : "every signal pin faces the spine"}]

  # channels between pairs
  set gaps {}
  dict for {side spans} $columns {
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lappend gaps [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
    }
  }
  set gaps_ok [expr {[llength $gaps] == 6}]
  foreach gap $gaps {
    set gaps_ok [expr {$gaps_ok && $gap >= 10.0 && $gap <= 12.0}]
  }
  rule channels $gaps_ok "[llength $gaps] channels of [lsort -unique [lmap gap $gaps {format %.3f $gap}]] um, allowed 10 to 12"

  # context stores
  set stores {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
      lappend stores $inst
    }
  }
  set store_faults {}
  foreach inst $stores {
    set box [$inst getBBox]
    set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set centre_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {[um [$box xMin]] < $spine_lx || [um [$box xMax]] > $spine_ux
        || hypot($centre_x - $hub_x, $centre_y - $hub_y) > 30.0 || [$inst getOrient] ne "R0"} {
      lappend store_faults "[$inst getName] at ($centre_x, $centre_y) [$inst getOrient]"
    }
  }
  rule stores [expr {[llength $stores] == 2 && ![llength $store_faults]}] \
    [expr {[llength $store_faults] ? [join $store_faults ", "] : "[llength $stores] stores within 30 um of the hub's centre, R0 with pins west"}]

  # top pins
  set pin_faults {}
  set south 0
  set north 0
  set west 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [um [$box xMin]]
    if {[$bterm getName] eq "clk"} {
      # west edge, inside the channel between the west pairs 1 and 2
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set channel_ly [expr {$pair_y + $pair_pitch + $part_height}]
      set channel_uy [expr {$pair_y + 2 * $pair_pitch}]
      if {[$box xMin] != [$die xMin] || $y <= $channel_ly || $y >= $channel_uy} {
        lappend pin_faults clk
      }
      incr west
      continue
    }
    set want [expr {[string match match_* [$bterm getName]] ? "north" : "south"}]
    set at_south [expr {[$box yMin] == [$die yMin]}]
    set at_north [expr {[$box yMax] == [$die yMax]}]
    if {$x < $spine_lx || $x > $spine_ux || ($want eq "south" && !$at_south) || ($want eq "north" && !$at_north)} {
      lappend pin_faults [$bterm getName]
    }
    incr $want
  }
  rule pins [expr {$south > 0 && $north > 0 && $west == 1 && ![llength $pin_faults]}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] pins misplaced, first [lindex $pin_faults 0]" : "$south on the south edge, $north (match) on the north edge, all on the spine, clk on the west edge between pairs 1 and 2"}]

  # M6 reservation over each pair and the channel above it, across the die
  set m6 [[ord::get_db_tech] findLayer M6]
  set m6_tracks [lsort -integer [[$block findTrackGrid $m6] getGridY]]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] eq $m6 && [$shape xMin] <= [$die xMin] && [$shape xMax] >= [$die xMax]} {
      lappend bands [list [$shape yMin] [$shape yMax]]
    }
  }
  set pair_bottoms {}
  foreach inst $partitions {
    if {[string match u_part_r* [$inst getName]]} {
      lappend pair_bottoms [[$inst getBBox] yMin]
    }
  }
  set pair_bottoms [lsort -integer $pair_bottoms]
  set reserve_faults {}
  set checked 0
  foreach bottom_edge $pair_bottoms limit [concat [lrange $pair_bottoms 1 end] [$die yMax]] {
    set index 0
    foreach y $m6_tracks {
      if {$y <= $bottom_edge || $y >= $limit} {
        continue
      }
      if {$index % $::env(M6_RESERVE_PERIOD) < $::env(M6_RESERVE_TRACKS)} {
        incr checked
        set covered 0
        foreach band $bands {
          if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          lappend reserve_faults "track at [format %.3f [um $y]] um"
        }
      }
      incr index
    }
  }
  rule m6_reservation [expr {[llength $pair_bottoms] == 4 && $checked > 0 && ![llength $reserve_faults]}] \
    [expr {[llength $reserve_faults] ? "[llength $reserve_faults] reserved tracks open, first [lindex $reserve_faults 0]" : "$checked reserved M6 tracks ($::env(M6_RESERVE_TRACKS) of every $::env(M6_RESERVE_PERIOD) from each pair's lower edge, through the channel above it) blocked across the die"}]

  # routing layers
  rule routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "signal routing up to $::env(MAX_ROUTING_LAYER)"

  # supply grid
  set grid_faults {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend grid_faults "no net $net_name"
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
    }
    foreach layer {M7 M8 M9} {
      if {![dict exists $layers $layer]} {
        lappend grid_faults "$net_name has no $layer straps"
      }
    }
    # vias from the M7 straps onto the partitions' M6 supply pins
    set landed {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
          continue
        }
        foreach inst $partitions {
          set box [$inst getBBox]
          if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
              && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            dict incr landed [$inst getName]
          }
        }
      }
    }
    foreach inst $partitions {
      set iterm [$inst findITerm $net_name]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        lappend grid_faults "[$inst getName]/$net_name not on $net_name"
      } elseif {![dict exists $landed [$inst getName]]} {
        lappend grid_faults "no M7 via onto [$inst getName]/$net_name"
      }
    }
  }
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set layer [expr {$bterm eq "NULL" ? "none" : [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]}]
    if {$layer ne "M9"} {
      lappend grid_faults "supply pin $net_name on $layer"
    }
  }
  rule supply_grid [expr {![llength $grid_faults]}] \
    [expr {[llength $grid_faults] ? [join $grid_faults ", "] : "M7 to M9 straps and M9 pins on VDD and VSS, M7 vias on the M6 pins of every partition"}]

  # scan
  set plain {}
  set free_gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      lappend plain [$inst getName]
    }
    # the divider's gate makes clk_axi, and test_mode opens it
    set test_port [expr {[string match u_clock_divider.u_clock_gate.* [$inst getName]] ? "test_mode" : "scan_en"}]
    if {[string match ICG* $master] && ![from_port [[$inst findITerm SE] getNet] $test_port]} {
      lappend free_gates [$inst getName]
    }
  }
  rule scan_flops [expr {![llength $plain]}] "[llength $plain] flops without scan"
  rule gate_test_enable [expr {![llength $free_gates]}] "[llength $free_gates] clock gates with SE not driven from scan_en, or from test_mode at the divider"

  # scan chains
  # Each chain runs from scan_in[i] to scan_out[i], QN into SI, through
  # buffers and inverters, and enters and leaves a partition through a latch
  # that is open while clk is low. A partition stands for its own chain from
  # scan_in[i] to scan_out[i], whose length the partition's stitching log
  # gives. The chains through the partitions cross every partition once, the
  # others hold top flops alone and are no longer, every top scan flop is on
  # one chain, and no chain inverts.
  set part_log [expr {[info exists ::env(TOP_CHECK_PART_LOG)] ? $::env(TOP_CHECK_PART_LOG)
    : "$::env(JMX_ROOT)/build/jmx_part/logs/asap7/jmx_part/base/3_3_place_gp.log"}]
  set part_lengths {}
  if {[file exists $part_log]} {
    set file [open $part_log]
    regexp {FLW-0953\] \d+ scan flops stitched into \d+ chains of ([0-9, ]+)} [read $file] -> part_lengths
    close $file
    set part_lengths [split [string map {" " ""} $part_lengths] ,]
  }
  set top_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr top_flops
    }
  }
  set chain_faults {}
  set on_chain {}
  set summaries {}
  set through {}
  set alone {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set latches 0
    set crossed {}
    set inversions 0
    set last port
    set end ""
    while {$end eq ""} {
      set hops [expr {$net eq "NULL" ? {} : [scan_hops $net]}]
      if {[llength $hops] != 1} {
        set end "[llength $hops] successors after $flops flops"
        break
      }
      lassign [lindex $hops 0] kind object parity
      set inversions [expr {$inversions + $parity}]
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      set inst [$object getInst]
      if {$last eq "partition" && $kind ne "latch"} {
        lappend chain_faults "chain $chain leaves a partition without a latch"
      }
      switch $kind {
        flop {
          if {[dict exists $on_chain [$inst getName]]} {
            set end "[$inst getName] reached twice"
            break
          }
          dict set on_chain [$inst getName] $chain
          incr flops
          incr inversions
          set net [[$inst findITerm QN] getNet]
        }
        latch {
          if {![string match DLL* [[$inst getMaster] getName]]} {
            lappend chain_faults "chain $chain has a latch open while clk is high"
          }
          incr latches
          set net [[$inst findITerm Q] getNet]
        }
        partition {
          set pin [[$object getMTerm] getName]
          if {$last ne "latch"} {
            lappend chain_faults "chain $chain enters [$inst getName] without a latch"
          }
          if {$pin ne "scan_in\[$chain\]" || [lsearch $crossed [$inst getName]] >= 0} {
            set end "[$inst getName]/$pin"
            break
          }
          lappend crossed [$inst getName]
          set output [$inst findITerm "scan_out\[$chain\]"]
          set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        }
      }
      set last $kind
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend chain_faults "chain $chain ends at $end"
    }
    if {$inversions % 2} {
      lappend chain_faults "chain $chain inverts"
    }
    if {[llength $crossed]} {
      if {[llength $crossed] != [llength $partitions]} {
        lappend chain_faults "chain $chain crosses [llength $crossed] of [llength $partitions] partitions"
      }
      if {$chain >= [llength $part_lengths]} {
        lappend chain_faults "no length for partition chain $chain in $part_log"
        set length $flops
      } else {
        set length [expr {$flops + [llength $crossed] * [lindex $part_lengths $chain]}]
      }
      lappend through $length
      lappend summaries "$chain: $flops+[llength $crossed]x[lindex $part_lengths $chain]"
    } else {
      set length $flops
      lappend alone $length
      lappend summaries "$chain: $flops"
    }
  }
  if {![llength $through] || ![llength $alone]} {
    lappend chain_faults "[llength $through] chains through the partitions and [llength $alone] of top flops alone"
  } elseif {[tcl::mathfunc::max {*}$alone] > [tcl::mathfunc::min {*}$through]} {
    lappend chain_faults "a chain of top flops alone ([tcl::mathfunc::max {*}$alone]) is longer than one through the partitions ([tcl::mathfunc::min {*}$through])"
  }
  if {[dict size $on_chain] != $top_flops} {
    lappend chain_faults "[expr {$top_flops - [dict size $on_chain]}] of $top_flops top scan flops on no chain"
  }
  rule scan_chains [expr {![llength $chain_faults]}] \
    "chains of [join $summaries {, }] flops, [llength $chain_faults] faults [lrange $chain_faults 0 3]"
} message]} {
  rule could_not_run 0 $message
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures rules failed"
exit [expr {$failures ? 1 : 0}]
