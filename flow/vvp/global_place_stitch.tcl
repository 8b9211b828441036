# ============================================================================
# global_place_stitch.tcl  Blockages back, regions off, then the scan chains
# ============================================================================

source $::env(VVP_ROOT)/flow/vvp/global_place_post.tcl

# The regions have served global placement. Legalisation with them took
# over ten minutes without ending (against half a minute without), and every
# later stage adds buffers that belong to no group, so they go here and the
# cells are legalised where global placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source $::env(VVP_ROOT)/flow/scan_stitch.tcl
