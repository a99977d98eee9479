# ============================================================================
# release_regions.tcl : lane regions removed after global placement
# ============================================================================

# The lane regions steer global placement only. The legalizer keeps every
# other cell out of a region, so they are removed before repair and clock
# buffers arrive, which may then stand anywhere.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    puts "Released region [$region getName]"
    odb::dbRegion_destroy $region
}

# The partial blockage over the west column steers global placement only.
foreach blockage [$block getBlockages] {
    puts "Released blockage at [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] with max density [$blockage getMaxDensity]%"
    odb::dbBlockage_destroy $blockage
}
# Global placement buffers the ports, and those buffers come without supply
# connections.
global_connect
