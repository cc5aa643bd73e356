# partition outline, from its abstract
set part_master [[ord::get_db] findMaster jmx_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]

# grid and settings
# Partitions stand on a 0.192 um grid, the common pitch of the M4 to M7
# tracks, so that their pins fall on the top's tracks.
set grid 0.192
set site_width 0.054
set row_height 0.27
set margin $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL)
set spine_width $::env(TOP_SPINE_WIDTH)

# pairs, columns, core and die
set pair_pitch [expr {ceil(($part_height + $channel) / $grid) * $grid}]
set west_x [expr {ceil($margin / $grid) * $grid}]
set east_x [expr {ceil(($west_x + $part_width + $spine_width) / $grid) * $grid}]
set pair_y [expr {ceil($margin / $grid) * $grid}]

set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + ceil(($east_x + $part_width - $core_lx) / $site_width) * $site_width}]
set core_uy [expr {$core_ly + ceil(($pair_y + 3 * $pair_pitch + $part_height - $core_ly) / $row_height) * $row_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]

# spine and hub
set spine_lx [expr {$west_x + $part_width}]
set spine_ux $east_x
set hub_x [expr {($spine_lx + $spine_ux) / 2}]
set hub_y [expr {$pair_y + 1.5 * $pair_pitch + $part_height / 2}]
