# ============================================================================
# global_place_post.tcl  Placement blockages back after global placement
# ============================================================================

set block [ord::get_db_block]
foreach box $::vvp_blockages {
    odb::dbBlockage_create $block {*}$box
}
puts "global_place_post: [llength $::vvp_blockages] placement blockages restored"
