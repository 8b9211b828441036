# ============================================================================
# pocket_pullback.tcl  Cells that global placement left in the south pockets
# ============================================================================

# The regions keep the netlist's cells in the spine, but the buffers that
# timing-driven global placement adds belong to no region, and the placer
# is free to put them in the 122 um pockets beside the south partitions.
# From there their nets reach the spine across a partition, where global
# routing has no horizontal track. Run P20's placement left 116 cells in the
# west pocket and routed globally with no overflow; start P23's placement,
# with the same netlist behind a partition of other timing, left 1,245 there
# (the input FIFOs' read-select buffer trees) and global routing stood at
# 42,387 overflow after 25 extra iterations.
#
# Each movable cell in a pocket whose other pins lie mostly outside it (the
# mean of their positions, nets of more than 64 pins aside) moves to that
# mean, held inside the spine; a cell that serves the pocket's ports stays.
# The moves repeat until none is left, so that a buffer tree comes out from
# its root and its leaves inwards. Legalisation follows in the flow.


namespace eval pocket_pullback {}

proc pocket_pullback::inside {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc pocket_pullback::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# South partitions: the hardened blocks whose lower edge is the core's
set south {}
set spine_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "vvp_lane"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] < 10000} {
        lappend south $box
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
if {[llength $south] != 2} {
    error "pocket_pullback: [llength $south] partitions in the south row"
}
set south_left [tcl::mathfunc::min {*}[lmap box $south {$box xMin}]]
set south_right [tcl::mathfunc::max {*}[lmap box $south {$box xMax}]]
set spine_bottom [tcl::mathfunc::max {*}[lmap box $south {$box yMax}]]
set pockets [list \
    [list [$core xMin] [$core yMin] $south_left $spine_bottom] \
    [list $south_right [$core yMin] [$core xMax] $spine_bottom]]

proc pocket_pullback::in_pocket {x y} {
    foreach box $::pocket_pullback::pockets {
        if {[pocket_pullback::inside $box $x $y]} {
            return 1
        }
    }
    return 0
}
set pocket_pullback::pockets $pockets

set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set moved_total 0
set cells_total 0
for {set pass 1} {$pass <= 8} {incr pass} {
    set moves {}
    set in_pockets 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [pocket_pullback::centre $inst] x y
        if {![pocket_pullback::in_pocket $x $y]} {
            continue
        }
        incr in_pockets
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set outside 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 64} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                lassign [pocket_pullback::centre [$other getInst]] ox oy
                set sum_x [expr {$sum_x + $ox}]
                set sum_y [expr {$sum_y + $oy}]
                incr count
                if {![pocket_pullback::in_pocket $ox $oy]} {
                    incr outside
                }
            }
            foreach bterm [$net getBTerms] {
                set pin_box [$bterm getBBox]
                set ox [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set oy [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                set sum_x [expr {$sum_x + $ox}]
                set sum_y [expr {$sum_y + $oy}]
                incr count
                if {![pocket_pullback::in_pocket $ox $oy]} {
                    incr outside
                }
            }
        }
        if {$count == 0 || 2 * $outside <= $count} {
            continue
        }
        set mx [expr {$sum_x / $count}]
        set my [expr {$sum_y / $count}]
        if {[pocket_pullback::in_pocket $mx $my]} {
            continue
        }
        # Into the spine, on the site and row grid
        set my [expr {min(max($my, $spine_bottom + $row_h), $spine_top - 2 * $row_h)}]
        set mx [expr {min(max($mx, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        lappend moves [list $inst [expr {round($mx / $site_w) * $site_w}] \
            [expr {round(($my - [$core yMin]) / $row_h) * $row_h + [$core yMin]}]]
    }
    if {$pass == 1} {
        set cells_total $in_pockets
    }
    foreach move $moves {
        lassign $move inst x y
        $inst setLocation $x $y
    }
    incr moved_total [llength $moves]
    if {![llength $moves]} {
        break
    }
}
set left 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lassign [pocket_pullback::centre $inst] x y
        if {[pocket_pullback::in_pocket $x $y]} {
            incr left
        }
    }
}
puts "pocket_pullback: $cells_total cells in the south pockets after global placement, $moved_total moves into the spine in [expr {$pass > 8 ? 8 : $pass}] passes, $left left"
