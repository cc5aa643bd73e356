source $::env(JMX_ROOT)/flow/scripts/top_geometry.tcl
set block [ord::get_db_block]

# the bits of each named port, buses from bit 0 upward
proc port_bits {block names} {
  set bits {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend bits $name
      continue
    }
    set pattern [format {^%s\[([0-9]+)\]$} $name]
    set indexed {}
    foreach bterm [$block getBTerms] {
      if {[regexp $pattern [$bterm getName] -> index]} {
        lappend indexed [list $index [$bterm getName]]
      }
    }
    if {![llength $indexed]} {
      utl::error FLW 620 "no port $name"
    }
    foreach entry [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# one pin per M5 track step along an edge, centred on the spine
proc place_edge {bits y center} {
  set track 0.048
  set offset 0.012
  set usable [expr {$::env(TOP_SPINE_WIDTH) - 2 * $::env(TOP_PIN_KEEPOUT)}]
  set steps [expr {max(2, int($usable / [llength $bits] / $track))}]
  set pitch [expr {$steps * $track}]
  set start [expr {$center - $pitch * ([llength $bits] - 1) / 2.0}]
  set start [expr {$offset + round(($start - $offset) / $track) * $track}]
  set x $start
  foreach bit $bits {
    place_pin -pin_name $bit -layer M5 -location [list $x $y] -pin_size {0.024 0.096} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# south edge, west to east: AXI4-Lite, test, reset, packets, candidates
set south [port_bits $block {
  axi_aresetn
  axi_awvalid axi_awready axi_awaddr
  axi_wvalid axi_wready axi_wdata axi_wstrb
  axi_bvalid axi_bready axi_bresp
  axi_arvalid axi_arready axi_araddr
  axi_rvalid axi_rready axi_rdata axi_rresp
  div_phase scan_en test_mode scan_in scan_out
  rst_n
  pkt_valid pkt_data
  cand_valid cand_ready cand_head cand_hist
}]
place_edge $south 0 $hub_x

# north edge: matches
set north [port_bits $block {match_valid match_ready match_start match_offset match_len}]
place_edge $north $die_uy $hub_x

# clock, west edge
# The clock enters at mid-height in the channel between the west pairs 1 and
# 2, on M4 like the trunk that runs east along the channel to the root at the
# hub. From the south end the trunk was about 370 um long.
place_pin -pin_name clk -layer M4 -location [list 0 $hub_y] -pin_size {0.096 0.024} -force_to_die_boundary

if {[llength $south] + [llength $north] + 1 != [llength [$block getBTerms]]} {
  utl::error FLW 621 "[llength [$block getBTerms]] ports, but [llength $south] south, [llength $north] north and the clock pin placed"
}
