# ============================================================================
# global_place_pre.tcl  Placement blockages off for global placement
# ============================================================================

# The global placer charges every placement blockage of the die to each
# region's free area, which left the east region with a negative density.
# Every movable cell belongs to a region in the spine, so the blockages
# serve only legalisation and later stages: they are lifted here and put
# back by global_place_post.tcl in the same step.
set block [ord::get_db_block]
set ::vvp_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::vvp_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
puts "global_place_pre: [llength $::vvp_blockages] placement blockages lifted"
