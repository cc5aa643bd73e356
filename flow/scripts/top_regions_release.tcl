# The regions guide global placement alone. The detailed placer keeps every
# cell that is no member out of a region, and neither the members' own logic
# nor the repair buffers are members, so the regions go before legalisation.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 632 "$released placement regions released"
