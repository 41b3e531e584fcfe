# The detailed placer's check rejects the fixed taps and end caps that lie under the pin edge
# strips, so the strips are removed once global placement has spread the logic around them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
