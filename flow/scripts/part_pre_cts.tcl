# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, and M5 has about 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocked SRAMs
# some 150 ps ahead of the flops. The post-CTS hook joins them to the
# register tree instead.
set taken 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    incr taken
  }
}
utl::info FLW 961 "$taken SRAM clock pins taken off the clock before the tree"

# clock gates
# Each gate heads a gated branch, and a stronger SLVT gate takes a buffer
# level off the branch below it.
set gate_master [[ord::get_db] findMaster $::env(PART_CLOCK_GATE)]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
utl::info FLW 966 "$swapped clock gates now $::env(PART_CLOCK_GATE)"
