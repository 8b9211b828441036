# ============================================================================
# block_antennas.tcl  Antenna diodes at partition and SRAM boundaries
# ============================================================================

# OpenROAD's abstract of a hardened partition and the SRAMs' LEF views carry
# no model of the gates and metal inside them, so the flow's antenna check
# cannot judge a net that crosses such an edge. On the GDS, a gate is
# protected at a metal layer only by a diffusion (a diode or a driver's
# drain) that joins it through that layer or a lower one. Before global
# routing, this script therefore puts
#   in the partition (VVP_ANTENNA_SIDE = block):
#     a diode beside each gate input that a signal input pin's net drives;
#   at the top (VVP_ANTENNA_SIDE = top):
#     a diode beside each signal input pin of the top and each gate input
#     that it drives (the top's LEF view carries no antenna values for the
#     chip either),
#     a diode beside each gate input that a partition output drives,
#     a diode beside each signal input pin of a partition instance
#     (the partition's side of that pin has the gate diodes above);
#   at both levels, at each signal input pin of an SRAM (RM_IHPSG13_*):
#     where one standard cell drives the net and its only loads are pins of
#     that SRAM, that cell, moved beside the pins;
#     otherwise a diode beside the pin (the SRAM clock pins among them).
# Tied SRAM inputs get a tie cell of their own from the flow. Before the
# above, up to four neighbouring inputs of one SRAM tied to the same value,
# within 8 um, share one tie cell, which then goes beside them; this keeps
# the partition's cell area, with the diodes, at its utilization target.
# The PLL is left out: its views carry no gates or antenna values.
#
# Each diode or moved cell is put on the free row sites nearest its target
# and fixed there (FIRM), so that the legaliser moves the other cells around
# it rather than it away from its target. Sites under fixed cells, macros
# and hard placement blockages, and sites already given out here, are not
# free. A cell that lands inside a placement region joins that region's
# group. The script prints each kind's count and largest distance from its
# target, and lists each that lies further than VVP_ANTENNA_REACH um
# (default 12) from it. After global routing, whose repairs insert and move
# cells, post_global_route.tcl sources this script again to add the diodes
# then missing (vvp_antenna::top_up). The GDS antenna checks
# (flow/checks.mk) judge the result.

namespace eval vvp_antenna {
    variable rows_by_y
    variable ys
    variable tallest
    variable taken
    variable dbu 1000
}

# Rows as {y x_min x_max orientation site_width height index}, grouped by
# their y in rows_by_y, and the intervals already taken in each row, from
# fixed instances and hard blockages
proc vvp_antenna::init_rows {block} {
    variable rows_by_y
    variable ys
    variable tallest
    variable taken
    variable dbu
    set dbu [$block getDbUnitsPerMicron]
    set rows_by_y [dict create]
    array unset taken
    set tallest 0
    set index 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        dict lappend rows_by_y [$box yMin] [list [$box yMin] [$box xMin] [$box xMax] \
            [$row getOrient] $site_width [$box dy] $index]
        set tallest [expr {max($tallest, [$box dy])}]
        set taken($index) {}
        incr index
    }
    set ys [lsort -integer [dict keys $rows_by_y]]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            continue
        }
        vvp_antenna::take_box [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        vvp_antenna::take_box [$blockage getBBox]
    }
}

proc vvp_antenna::take_box {box} {
    variable rows_by_y
    variable ys
    variable tallest
    variable taken
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set first [expr {max(0, [lsearch -integer -sorted -bisect $ys [expr {$y1 - $tallest}]])}]
    foreach y [lrange $ys $first end] {
        if {$y >= $y2} {
            break
        }
        foreach row [dict get $rows_by_y $y] {
            lassign $row y rx1 rx2 orient row_site height index
            if {$y + $height <= $y1 || $rx1 >= $x2 || $rx2 <= $x1} {
                continue
            }
            lappend taken($index) [list $x1 $x2]
        }
    }
}

# Nearest free x in a row for a cell of the given width, or "" if none.
# Candidates are the site-aligned x nearest the target and the edges of the
# taken intervals.
proc vvp_antenna::free_x {row width target_x} {
    variable taken
    lassign $row y rx1 rx2 orient row_site height index
    set intervals [lsort -integer -index 0 $taken($index)]
    # Free gaps between taken intervals
    set gaps {}
    set start $rx1
    foreach interval $intervals {
        lassign $interval a b
        if {$a > $start} {
            lappend gaps [list $start $a]
        }
        set start [expr {max($start, $b)}]
    }
    if {$start < $rx2} {
        lappend gaps [list $start $rx2]
    }
    set best ""
    set best_distance 0
    foreach gap $gaps {
        lassign $gap g1 g2
        # Site-aligned bounds of the gap
        set lo [expr {$rx1 + (($g1 - $rx1 + $row_site - 1) / $row_site) * $row_site}]
        set hi [expr {$rx1 + (($g2 - $width - $rx1) / $row_site) * $row_site}]
        if {$hi < $lo} {
            continue
        }
        set x [expr {$rx1 + (($target_x - $rx1) / $row_site) * $row_site}]
        set x [expr {max($lo, min($hi, $x))}]
        set distance [expr {abs($x - $target_x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $x
            set best_distance $distance
        }
    }
    return $best
}

# The nearest free sites to (x, y), in database units, for a cell of the
# given width: {x y orientation row_index distance_um}. Rows are searched
# outward from the target's y until no nearer site can remain.
proc vvp_antenna::find_site {width x y name} {
    variable rows_by_y
    variable ys
    variable dbu
    set best ""
    set best_distance 0
    set count [llength $ys]
    set up [expr {max(0, [lsearch -integer -sorted -bisect $ys $y])}]
    set down [expr {$up - 1}]
    while {$up < $count || $down >= 0} {
        # The nearer of the next row above and the next row below
        set dy_up [expr {$up < $count ? abs([lindex $ys $up] - $y) : 1e18}]
        set dy_down [expr {$down >= 0 ? abs([lindex $ys $down] - $y) : 1e18}]
        if {$dy_up <= $dy_down} {
            set row_y [lindex $ys $up]
            incr up
        } else {
            set row_y [lindex $ys $down]
            incr down -1
        }
        foreach row [dict get $rows_by_y $row_y] {
            lassign $row row_y rx1 rx2 orient row_site height index
            set dy [expr {abs($row_y + $height / 2 - $y)}]
            if {$best ne "" && $dy >= $best_distance} {
                continue
            }
            set row_x [vvp_antenna::free_x $row $width [expr {$x - $width / 2}]]
            if {$row_x eq ""} {
                continue
            }
            set distance [expr {$dy + abs($row_x + $width / 2 - $x)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $row_x $row_y $orient $index]
                set best_distance $distance
            }
        }
        # Rows further than the best candidate (less half a row) cannot win
        if {$best ne "" && min($dy_up, $dy_down) > $best_distance + 4000} {
            break
        }
    }
    if {$best eq ""} {
        error "block_antennas: no free site for $name"
    }
    return [concat $best [expr {$best_distance / double($dbu)}]]
}

# Fix an instance on the nearest free sites to (x, y) and return its
# distance from the target in um. An instance inside a placement region
# joins that region's group, and leaves any other.
proc vvp_antenna::fix_at {block inst x y} {
    variable taken
    set width [[$inst getMaster] getWidth]
    lassign [vvp_antenna::find_site $width $x $y [$inst getName]] row_x row_y orient index distance
    $inst setOrient $orient
    $inst setLocation $row_x $row_y
    $inst setPlacementStatus FIRM
    lappend taken($index) [list $row_x [expr {$row_x + $width}]]
    set old_group [$inst getGroup]
    if {$old_group ne "NULL"} {
        $old_group removeInst $inst
    }
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$row_x >= [$box xMin] && $row_x + $width <= [$box xMax] &&
                $row_y >= [$box yMin] && $row_y < [$box yMax]} {
                $group addInst $inst
                break
            }
        }
    }
    return $distance
}

proc vvp_antenna::centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cell that drives SRAM inputs alone: the net's one driver, a placed
# standard cell, with pins of one SRAM as its only loads and no port or
# clock on the net. Such a cell goes beside the pins in place of a diode,
# since its own drain diffusion then joins them on the lowest metal. ""
# otherwise.
proc vvp_antenna::sole_driver {net} {
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set driver ""
    set owner ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {$driver ne ""} {
                return ""
            }
            set driver $iterm
            continue
        }
        set inst [$iterm getInst]
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]] ||
            [string match -nocase *CLK* [[$iterm getMTerm] getName]]} {
            return ""
        }
        if {$owner eq ""} {
            set owner $inst
        } elseif {$owner ne $inst} {
            return ""
        }
    }
    if {$driver eq "" || $owner eq ""} {
        return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        return ""
    }
    return $driver
}

# The flow gives each tied SRAM input a tie cell of its own. Up to
# group_size neighbouring inputs of one SRAM tied to the same value, their
# pins within span database units, share the first one's tie cell, which
# then goes beside them; the other tie cells are removed. Returns the
# number removed.
proc vvp_antenna::share_ties {block span group_size} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        set tied {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || ![vvp_antenna::is_signal $net]} {
                continue
            }
            set driver [vvp_antenna::sole_driver $net]
            if {$driver eq "" || [llength [$net getITerms]] != 2} {
                continue
            }
            set tie_master [[[$driver getInst] getMaster] getName]
            if {![string match sg13g2_tie* $tie_master]} {
                continue
            }
            lassign [vvp_antenna::centre [$iterm getBBox]] x y
            lappend tied [list $tie_master $y $x $iterm $net [$driver getInst]]
        }
        # By value, then edge (y), then x along it (lsort is stable)
        set tied [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 -integer $tied]]]
        set group_net ""
        foreach pin $tied {
            lassign $pin tie_master y x iterm net tie
            if {$group_net ne "" && $tie_master eq $group_master && $y == $group_y &&
                $x - $group_x <= $span && $members < $group_size} {
                $iterm disconnect
                $iterm connect $group_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr members
                incr removed
                continue
            }
            set group_net $net
            set group_master $tie_master
            set group_y $y
            set group_x $x
            set members 1
        }
    }
    return $removed
}

proc vvp_antenna::is_signal {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# Nets whose gates get a diode beside them: in the partition, the nets of
# its signal input pins; at the top, those of the top's signal input pins
# (the top is a hardened block of the chip, with no antenna values in its
# LEF view either) and those that partition outputs drive.
proc vvp_antenna::gate_nets {block} {
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && [vvp_antenna::is_signal $net]} {
            lappend nets $net
        }
    }
    if {$::env(VVP_ANTENNA_SIDE) eq "top"} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "vvp_lane"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && [vvp_antenna::is_signal $net]} {
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

# Standard-cell instances with a gate input on the net, diodes aside
proc vvp_antenna::gates {net} {
    set insts {}
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        set name [[$inst getMaster] getName]
        if {![$sink isInputSignal] || [[$inst getMaster] isBlock] || $name eq "sg13g2_antennanp"} {
            continue
        }
        lappend insts $inst
    }
    return $insts
}

# A diode target beside a gate, abutting its east edge
proc vvp_antenna::gate_target {net inst master} {
    set box [$inst getBBox]
    return [list gate $net [expr {[$box xMax] + [$master getWidth] / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan gap between two boxes, in database units
proc vvp_antenna::gap {a b} {
    set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
    set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
    return [expr {$dx + $dy}]
}

# Whether a diode on the net, or with drivers also the net's driving cell,
# lies within limit database units of the box
proc vvp_antenna::protected {net box limit drivers} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set is_diode [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
        set is_driver [expr {$drivers && [$iterm isOutputSignal] && ![[$inst getMaster] isBlock]}]
        if {($is_diode || $is_driver) && [vvp_antenna::gap [$inst getBBox] $box] <= $limit} {
            return 1
        }
    }
    return 0
}

# After global routing and its repairs, which insert and move cells (hold
# buffers on partition inputs among them), each gate and SRAM input that
# the targets above cover and that has no diode (or, for an SRAM input, no
# diode or driver) near it gets one: within 4 um of a gate's box, 20 um of
# an SRAM pin. The gates on those nets are fixed first (FIRM), so the
# placement must be legal when this runs; the caller legalises the rest
# and routes the diodes.
proc vvp_antenna::top_up {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set dbu [$block getDbUnitsPerMicron]
    # The gates stay where they are from here on, so that the legaliser
    # moves their neighbours, not them, away from the new diodes. Placement
    # must be legal when this runs.
    set held 0
    foreach net [vvp_antenna::gate_nets $block] {
        foreach inst [vvp_antenna::gates $net] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                incr held
            }
        }
    }
    vvp_antenna::init_rows $block
    set targets {}
    foreach net [vvp_antenna::gate_nets $block] {
        foreach inst [vvp_antenna::gates $net] {
            if {![vvp_antenna::protected $net [$inst getBBox] [expr {4 * $dbu}] 0]} {
                lappend targets [vvp_antenna::gate_target $net $inst $master]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || ![vvp_antenna::is_signal $net]} {
                continue
            }
            set box [$iterm getBBox]
            if {![vvp_antenna::protected $net $box [expr {20 * $dbu}] 1]} {
                lassign [vvp_antenna::centre $box] x y
                lappend targets [list sram $net $x $y]
            }
        }
    }
    set counts [dict create gate 0 sram 0]
    set farthest 0.0
    set index 0
    foreach target $targets {
        lassign $target kind net x y
        set inst [odb::dbInst_create $block $master "route_antenna_$index"]
        [$inst findITerm A] connect $net
        incr index
        dict incr counts $kind
        set farthest [expr {max($farthest, [vvp_antenna::fix_at $block $inst $x $y])}]
    }
    puts [format "block_antennas: after global routing, %d gates fixed, %d diodes beside gates and %d beside SRAM inputs, farthest %.2f um" \
        $held [dict get $counts gate] [dict get $counts sram] $farthest]
}

# Prints how many gates on the nets above lie more than 4 um from every
# diode on their net, and the largest such gap, once placement is legal
proc vvp_antenna::report_gaps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gates 0
    set apart 0
    set largest 0
    foreach net [vvp_antenna::gate_nets $block] {
        foreach inst [vvp_antenna::gates $net] {
            incr gates
            set best ""
            foreach iterm [$net getITerms] {
                set diode [$iterm getInst]
                if {[[$diode getMaster] getName] eq "sg13g2_antennanp"} {
                    set gap [vvp_antenna::gap [$diode getBBox] [$inst getBBox]]
                    set best [expr {$best eq "" ? $gap : min($best, $gap)}]
                }
            }
            if {$best eq "" || $best > 4 * $dbu} {
                incr apart
                set largest [expr {$best eq "" ? "none" : max($largest, $best)}]
            }
        }
    }
    puts [format "block_antennas: %d of %d gates more than 4 um from a diode on their net, largest gap %s um" \
        $apart $gates [expr {$largest eq "none" ? "(no diode)" : $largest / double($dbu)}]]
}

proc vvp_antenna::add {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "block_antennas: sg13g2_antennanp not found in the libraries"
    }
    set side $::env(VVP_ANTENNA_SIDE)
    if {$side ni {block top}} {
        error "block_antennas: VVP_ANTENNA_SIDE is '$side', not block or top"
    }
    set reach [expr {[info exists ::env(VVP_ANTENNA_REACH)] ? $::env(VVP_ANTENNA_REACH) : 12.0}]
    vvp_antenna::init_rows $block

    # Targets as {kind net x y}, in database units. A diode goes beside each
    # target, but for kind driver, whose driving cell is moved there instead.
    set targets {}
    set input_nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || ![vvp_antenna::is_signal $net]} {
            continue
        }
        if {[llength [$net getITerms]] == 0} {
            continue
        }
        lappend input_nets $net
        if {$side eq "top"} {
            lassign [vvp_antenna::centre [$bterm getBBox]] x y
            lappend targets [list pin $net $x $y]
        }
    }
    set gate_nets [vvp_antenna::gate_nets $block]
    set shared [vvp_antenna::share_ties $block [expr {8 * [$block getDbUnitsPerMicron]}] 4]
    puts "block_antennas: $shared SRAM tie cells removed, their inputs sharing a neighbour's"
    set driven [dict create]
    set driven_net [dict create]
    foreach inst [$block getInsts] {
        set inst_master [$inst getMaster]
        set name [$inst_master getName]
        set is_lane [expr {$name eq "vvp_lane"}]
        set is_sram [string match RM_IHPSG13_* $name]
        if {!$is_lane && !$is_sram} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![vvp_antenna::is_signal $net]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lassign [vvp_antenna::centre [$iterm getBBox]] x y
                if {$is_lane} {
                    lappend targets [list partition $net $x $y]
                } elseif {[vvp_antenna::sole_driver $net] ne ""} {
                    # One target a driven net, at the mean of its pins
                    set key [$net getName]
                    dict lappend driven $key [list $x $y]
                    dict set driven_net $key $net
                } else {
                    lappend targets [list sram $net $x $y]
                }
            }
        }
    }
    dict for {key points} $driven {
        set sum_x 0
        set sum_y 0
        foreach point $points {
            lassign $point x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $points]
        lappend targets [list driver [dict get $driven_net $key] \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    foreach net $gate_nets {
        foreach sink_inst [vvp_antenna::gates $net] {
            lappend targets [vvp_antenna::gate_target $net $sink_inst $master]
        }
    }

    set index 0
    set kinds {pin partition gate sram driver}
    set counts [dict create]
    set farthest [dict create]
    foreach kind $kinds {
        dict set counts $kind 0
        dict set farthest $kind 0.0
    }
    set far {}
    foreach target $targets {
        lassign $target kind net x y
        if {$kind eq "driver"} {
            set inst [[vvp_antenna::sole_driver $net] getInst]
        } else {
            set inst [odb::dbInst_create $block $master "boundary_antenna_$index"]
            [$inst findITerm A] connect $net
            incr index
        }
        set distance [vvp_antenna::fix_at $block $inst $x $y]
        dict incr counts $kind
        if {$distance > [dict get $farthest $kind]} {
            dict set farthest $kind $distance
        }
        if {$distance > $reach} {
            lappend far [format "%s target on %s: %.1f um away" $kind [$net getName] $distance]
        }
    }
    foreach kind $kinds {
        puts [format "block_antennas: %5d %-7s beside %-9s targets, farthest %.2f um" \
            [dict get $counts $kind] [expr {$kind eq "driver" ? "drivers" : "diodes"}] \
            [expr {$kind eq "driver" ? "sram" : $kind}] [dict get $farthest $kind]]
    }
    if {$index == 0} {
        error "block_antennas: no boundary antenna diode was placed"
    }
    foreach line $far {
        puts "block_antennas: $line"
    }
    puts "block_antennas: [llength $far] diodes or cells lie more than $reach um from their targets"

    global_connect
    detailed_placement
    check_placement -verbose
}

# Sourced with vvp_antenna_step set to top_up (post_global_route.tcl), the
# script adds the diodes that global routing's repairs left missing;
# otherwise it places the diodes and moves the drivers above.
if {[info exists ::vvp_antenna_step] && $::vvp_antenna_step eq "top_up"} {
    vvp_antenna::top_up
} else {
    vvp_antenna::add
}
