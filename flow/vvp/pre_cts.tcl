# ============================================================================
# pre_cts.tcl  Take the partitions' core clock pins off the tree builder
# ============================================================================

# The builder's balancing of macro and register trees stops with a crash on
# core_clk here, and without it the partitions' 2.5 to 3 ns of internal
# tree would leave the top's registers that much early. So the partition
# pins get a trunk of their own after the tree is built (post_cts.tcl), and
# the top's tree is delayed to meet them.
# Clock wires as the routed top reads them (clock_wire.tcl)
source $::env(VVP_ROOT)/flow/clock_wire.tcl

set block [ord::get_db_block]
set ::vvp_lane_clock_net ""
set ::vvp_lane_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vvp_lane"} {
        continue
    }
    set iterm [$inst findITerm core_clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "pre_cts: [$inst getName]/core_clk has no net"
    }
    if {$::vvp_lane_clock_net ne "" && [$net getName] ne $::vvp_lane_clock_net} {
        error "pre_cts: the partitions' core_clk pins are on different nets"
    }
    set ::vvp_lane_clock_net [$net getName]
    $iterm disconnect
    lappend ::vvp_lane_clock_pins [$inst getName]
}
if {[llength $::vvp_lane_clock_pins] != 4} {
    error "pre_cts: expected four partitions, found [llength $::vvp_lane_clock_pins]"
}
puts "pre_cts: [join $::vvp_lane_clock_pins {, }] taken off $::vvp_lane_clock_net"
