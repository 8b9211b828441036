# ============================================================================
# floorplan.tcl  Partitions, PLL and geometry table of the top
# ============================================================================

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc instances_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lsort -index 0 $found]
}

proc place_fixed {name inst x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-22s at %8.2f %8.2f %s" $name $x $y $orientation]
}

# ============================================================================
# Partitions
# ============================================================================

set lanes [instances_of $block vvp_lane]
if {[llength $lanes] != 4} {
    error "expected four vvp_lane partitions, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# North row: the lanes stand on the core's west and east edges, which leaves
# 4076.16 - 2 * 1900.80 = 274.56 um for the PLL column. South row: a 29.76 um
# channel at the die's centre line and 122.40 um of FIFO pocket at each end.
# Every corner is on the 0.48 um site and 3.78 um row grid, and the mirrored
# copies bring all four pin corners to the middle of the spine.
set south_channel 29.76
set pocket [expr {($core_right - $core_left - 2 * $lane_width - $south_channel) / 2}]
set north_y [expr {$core_top - $lane_height}]
set slots [list \
    [list $core_left $north_y R0] \
    [list [expr {$core_right - $lane_width}] $north_y MY] \
    [list [expr {$core_left + $pocket}] $core_bottom MX] \
    [list [expr {$core_left + $pocket + $lane_width + $south_channel}] $core_bottom R180]]
foreach lane $lanes slot $slots {
    place_fixed [lindex $lane 0] [lindex $lane 1] {*}$slot
}
set spine_bottom [expr {$core_bottom + $lane_height}]

# ============================================================================
# PLL
# ============================================================================

set plls [instances_of $block vvp_pll]
if {[llength $plls] != 1} {
    error "expected one vvp_pll, found [llength $plls]"
}
lassign [lindex $plls 0] pll_name pll
set pll_width [expr {[[$pll getMaster] getWidth] / double($dbu)}]
set pll_height [expr {[[$pll getMaster] getHeight] / double($dbu)}]

# Centred on the die with its 20 um halo reaching the north edge. The origin
# is on a multiple of the 2.28 um TopMetal1 pitch, which puts the PLL's pins
# on the TopMetal1 tracks.
set halo 20.0
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pll_x [expr {round(($die_centre - $pll_width / 2) / 2.28) * 2.28}]
set pll_y [expr {$die_top - $halo - $pll_height}]
place_fixed $pll_name $pll $pll_x $pll_y R0

# The halo keeps out cells and Metal1 to Metal5 routing. The top reaches the
# PLL's TopMetal1 pins over it.
set keep_out [list [expr {$pll_x - $halo}] [expr {$pll_y - $halo}] \
    [expr {$pll_x + $pll_width + $halo}] $die_top]
create_blockage -region $keep_out
lassign $keep_out x1 y1 x2 y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
puts "PLL keep-out $keep_out"

# ============================================================================
# Routing channels
# ============================================================================

# The channels beside the halo and between the south lanes are for routing
# only. They are too narrow for a TopMetal1 strap pair, so rows there could
# not be fed and are kept empty.
set lane0_right [expr {[lindex $slots 0 0] + $lane_width}]
set lane1_left [lindex $slots 1 0]
set channels [list \
    [list $lane0_right $y1 $x1 $core_top] \
    [list $x2 $y1 $lane1_left $core_top] \
    [list [expr {[lindex $slots 2 0] + $lane_width}] $core_bottom [lindex $slots 3 0] $spine_bottom]]
# The column below the halo is kept clear of logic too, so that the top's
# trees stay in the spine. The PLL's pins reach the spine over it.
lappend channels [list $lane0_right $north_y $lane1_left $y1]
foreach channel $channels {
    create_blockage -region $channel
}

# ============================================================================
# Geometry table
# ============================================================================

set tables [instances_of $block RM_IHPSG13_1P_256x64*]
if {[llength $tables] != 1} {
    error "expected one 1P 256x64 SRAM, found [llength $tables]"
}
lassign [lindex $tables 0] table_name table
set table_width [expr {[[$table getMaster] getWidth] / double($dbu)}]

# On the south side of the spine, one row above u_lane3, and MX so that its
# pin edge faces north into the spine where the distributor sits. Its west
# end stays 14.40 um clear of the eastmost pin that u_lane3 has on its spine
# edge, so the table and the pin corner do not compete for tracks. East of
# the pin corners, it leaves the west half of the spine to the input FIFOs.
set pin_left $lane_width
foreach mterm [$lane_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box yMin] == 0} {
                set pin_left [expr {min($pin_left, [$box xMin] / double($dbu))}]
            }
        }
    }
}
set lane3_x [lindex $slots 3 0]
set table_left [expr {$lane3_x + $lane_width - $pin_left + 14.40}]
set table_x [expr {ceil($table_left / 0.48) * 0.48}]
place_fixed $table_name $table $table_x [expr {$spine_bottom + 3.78}] MX

# The table's wells reach its west and east edges, and a cell row abutting
# them breaks the PDK's NWell and buried-layer spacing (NW.b1, NBL.c,
# NBL.d). Placement blockages of ten sites keep the rows clear. They reach
# one row past the macro at both ends, since a blockage of the macro's
# height left the row at its corner, which broke NW.b1 (run P9).
set table_height [expr {[[$table getMaster] getHeight] / double($dbu)}]
set table_y [expr {$spine_bottom + 3.78}]
foreach {x0 x1} [list [expr {$table_x - 4.80}] $table_x \
        [expr {$table_x + $table_width}] [expr {$table_x + $table_width + 4.80}]] {
    create_blockage -region [list $x0 [expr {$table_y - 3.78}] \
        $x1 [expr {$table_y + $table_height + 3.78}]]
}

# ============================================================================
# Logic regions
# ============================================================================

source $::env(VVP_ROOT)/flow/vvp/regions.tcl
