# Sourced after global placement, so that the chains follow the placed flops.
# SDFH has only QN, and every stage of a chain inverts. A chain of odd length
# ends on an inverter, so that each scan_out repeats its scan_in, delayed by
# the chain's length.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set scan_prefix [lindex $::env(SCAN_FLOP_MAP) 1]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match "${scan_prefix}*" [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 951 "[llength $flops] scan flops for $chains chains"
}

# Equal bands from south to north, one a chain. Inside a band the chain
# snakes through stripes of eight rows, west to east and back.
set flops [lsort -integer -index 2 $flops]
set stripe [expr {round(2.16 * $dbu)}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
  lappend lengths [llength $order]

  # scan_in through a port buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port == "NULL" || $out_port == "NULL"} {
    utl::error FLW 952 "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_at $in_buffer [$pin_box xMax] [$pin_box yMin]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$in_buffer findITerm Y] connect $previous

  # flop to flop, QN into SI
  foreach inst $order {
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }

  # parity inverter on an odd chain
  if {[llength $order] % 2} {
    set inverter [odb::dbInst_create $block $inverter_master "scan_chain_inverter_$chain"]
    lassign [centre [lindex $order end]] x y
    place_at $inverter $x $y
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_chain_${chain}_out"]
    [$inverter findITerm Y] connect $previous
  }

  # scan_out through a port buffer, in place of the RTL's tie
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match "TIE*" [[$driver getMaster] getName]]} {
      set loaded 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
          set loaded 1
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_at $out_buffer [$pin_box xMax] [$pin_box yMin]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
}

global_connect
utl::info FLW 953 "[llength $flops] scan flops stitched into $chains chains of [join $lengths {, }]"
