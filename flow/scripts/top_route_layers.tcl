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
