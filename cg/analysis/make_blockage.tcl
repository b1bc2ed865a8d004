# ==============================================================================
# make_blockage.tcl
# Partial placement blockage on a scratch floorplan
# ==============================================================================

read_db $::env(BLOCKAGE_DB)
create_blockage -region $::env(BLOCKAGE_BOX) -max_density $::env(BLOCKAGE_DENSITY)
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  puts "blockage: [$box xMin] [$box yMin] [$box xMax] [$box yMax] max density [$blockage getMaxDensity]"
}
write_db $::env(BLOCKAGE_DB)
