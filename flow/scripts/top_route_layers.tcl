# clock layers
# The clock nets route from MIN_CLK_ROUTING_LAYER up. The floorplan stores the
# layers in the database, so they are set again here from the configuration.
# With M6 and M7 only, the route after the clock tree (top-grt-3) did not end.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# no signal wire on M7 over the partitions
# A vertical wire there cannot reach the partition pins, so every bus must
# fit in the spine. The M7 capacity over each partition is taken away from
# the global router, and the detailed router follows its guides.
set block [ord::get_db_block]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jmx_part"} {
    continue
  }
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
    -layer M7 -adjustment 1.0
  incr blocked
}
if {$blocked != 8} {
  utl::error FLW 640 "expected 8 partitions for the M7 adjustment, found $blocked"
}

# gated trees without the clock rule
# The tree builder gives the root nets of every gate's tree the doubled
# spacing of its non-default rule. With 186 gates that is 372 short nets,
# many of them in the south end, where every vertical track across the M8
# strap at 41 um is taken. The global route of top-clock-20 kept overflow
# there and at the context stores' corners through 30 extra iterations and
# then began taking the rule off net by net. Taken off the gated trees before
# the route, the same database routed without overflow in 14 iterations. The
# tree builder's other nets keep the rule, and the trunk, lines and branches
# built by the post-CTS hook have one of their own.
set released 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set nets [list $gated]
  foreach iterm [$gated getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
}
utl::info FLW 643 "clock rule taken off $released nets of gated trees"

# upper layers
# The platform takes a quarter of every layer away from the global router.
# In the hub's rows (y = 300 to 500 um) that sent 626 two-pin nets over 1.5
# times their bounding box and setup TNS to -68.8 ns on global-route
# parasitics (top-grt-22). M4 to M7 carry no cell pins, so they keep less in
# reserve: at 0.10 the same database routed without overflow with 128 such
# nets and a TNS of -15.1 ns (top-grt-23).
foreach layer {M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer $::env(TOP_UPPER_LAYER_ADJUSTMENT)
}
