# ============================================================================
# pins.tcl  Top pins by interface and die edge
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set lane [[ord::get_db] findMaster vvp_lane]
set pll [[ord::get_db] findMaster vvp_pll]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set pll_width [expr {[$pll getWidth] / double($dbu)}]

proc pins_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Spine between the two lane rows, as the floorplan places them
set spine_bottom [expr {int($core_bottom + $lane_height)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set spine_top [expr {int($core_top - $lane_height)}]

# Beamformer links west and frame-buffer link east, level with the spine
set_io_pin_constraint -pin_names [pins_matching $block {bf*}] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [pins_matching $block {fb*}] -region right:$spine_bottom-$spine_top

# Register ring, PLL reference, core reset and the test clock and mode on
# the north edge, in the two channels of the PLL column beside the halo
set west_channel [format "%.0f-%.0f" [expr {$core_left + $lane_width + 1}] \
    [expr {$die_centre - $pll_width / 2 - 20 - 2}]]
set east_channel [format "%.0f-%.0f" [expr {$die_centre + $pll_width / 2 + 20 + 2}] \
    [expr {$core_right - $lane_width - 1}]]
set_io_pin_constraint -pin_names [pins_matching $block {ring_clk ring_rst_n ring_in* pll_ref_clk core_rst_n}] \
    -region top:$west_channel
set_io_pin_constraint -pin_names [pins_matching $block {ring_out* scan_clk test_mode}] \
    -region top:$east_channel

# Scan on the south edge: inputs in the west pocket, outputs in the east
# pocket, the enable in the channel between the south lanes
set pocket_end [expr {int($core_left + 110)}]
set pocket_start [expr {int($core_right - 110)}]
set_io_pin_constraint -pin_names [pins_matching $block {scan_in*}] -region bottom:4-$pocket_end
set_io_pin_constraint -pin_names [pins_matching $block {scan_out*}] -region bottom:$pocket_start-4076
set_io_pin_constraint -pin_names [pins_matching $block {scan_en}] \
    -region bottom:[expr {int($die_centre - 10)}]-[expr {int($die_centre + 10)}]
