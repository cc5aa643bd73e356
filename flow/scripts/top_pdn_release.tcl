# the partition blockages of the grid script go once the grid is built
foreach blockage $::partition_blockages {
  odb::dbObstruction_destroy $blockage
}
utl::info FLW 732 "[llength $::partition_blockages] partition blockages removed after the grid"
