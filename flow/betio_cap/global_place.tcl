# Top after global placement

# Drop the band's partial blockage now that the cells are spread. Legalization checks it against the fixed taps and
# end caps in the band's rows, which it would refuse.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Free the cells of the units' regions (macros.tcl), so that legalization and repair may place the cells that they
# add beside them
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
set grid_check_args -floorplanning
source $::env(COMMON_DIR)/checks.tcl
