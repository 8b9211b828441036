# ============================================================================
# block_antennas.tcl  Antenna diodes at partition and SRAM boundaries
# ============================================================================

# OpenROAD's abstract of a hardened partition and the SRAMs' LEF views carry
# no model of the gates and metal inside them, so the flow's antenna check
# cannot judge a net that crosses such an edge. On the GDS, a gate is
# protected at a metal layer only by a diode or driver that joins it through
# that layer or a lower one. A diode therefore goes in beside every gate and
# pin on such a net, before global routing:
#   partition (VVP_ANTENNA_SIDE = block):
#     beside each signal input pin of the partition,
#     beside each gate input that such a pin's net drives;
#   top (VVP_ANTENNA_SIDE = top):
#     beside each signal input pin of the top,
#     beside each gate input that a partition output drives,
#     beside each signal input pin of a partition instance;
#   both levels:
#     beside each signal input pin of an SRAM (RM_IHPSG13_*).
# The PLL is left out: its views carry no gates or antenna values.
#
# Each diode is put on the free row sites nearest its target and fixed
# there, so that the legaliser moves the movable cells around it rather than
# the diode away from its gate. Sites under fixed cells, macros and
# placement blockages, and sites of diodes already placed, are not free. A
# diode that lands inside a placement region joins that region's group. The
# script prints each kind's count and the largest distance from a diode to
# its target, and lists each diode that lies further than VVP_ANTENNA_REACH
# um (default 12) from its target. The GDS antenna check (flow/checks.mk)
# judges the result.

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

# Place a fixed diode on the nearest free sites to (x, y) in database units
# and return its distance from the target in um. Rows are searched outward
# from the target's y until no nearer site can remain.
proc vvp_antenna::place {block master net x y name} {
    variable rows_by_y
    variable ys
    variable taken
    variable dbu
    set width [$master getWidth]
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
    lassign $best row_x row_y orient index
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $row_x $row_y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $net
    lappend taken($index) [list $row_x [expr {$row_x + $width}]]
    # A diode inside a placement region joins its group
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
    return [expr {$best_distance / double($dbu)}]
}

proc vvp_antenna::centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc vvp_antenna::is_signal {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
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

    # Targets as {kind net x y}, in database units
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
        lassign [vvp_antenna::centre [$bterm getBBox]] x y
        lappend targets [list pin $net $x $y]
        lappend input_nets $net
    }
    set gate_nets {}
    if {$side eq "block"} {
        set gate_nets $input_nets
    }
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
                lappend targets [list [expr {$is_lane ? "partition" : "sram"}] $net $x $y]
            } elseif {$is_lane && [$iterm isOutputSignal] && $side eq "top"} {
                lappend gate_nets $net
            }
        }
    }
    foreach net $gate_nets {
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set sink_inst [$sink getInst]
            if {[[$sink_inst getMaster] isBlock]} {
                continue
            }
            # Beside the gate, abutting its east edge
            set box [$sink_inst getBBox]
            lappend targets [list gate $net [expr {[$box xMax] + [$master getWidth] / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }

    set index 0
    set counts [dict create pin 0 partition 0 sram 0 gate 0]
    set farthest [dict create pin 0.0 partition 0.0 sram 0.0 gate 0.0]
    set far {}
    foreach target $targets {
        lassign $target kind net x y
        set distance [vvp_antenna::place $block $master $net $x $y "boundary_antenna_$index"]
        incr index
        dict incr counts $kind
        if {$distance > [dict get $farthest $kind]} {
            dict set farthest $kind $distance
        }
        if {$distance > $reach} {
            lappend far [format "%s diode on %s %.1f um from its target" $kind [$net getName] $distance]
        }
    }
    foreach kind {pin partition sram gate} {
        puts [format "block_antennas: %5d diodes beside %-9s targets, farthest %.2f um" \
            [dict get $counts $kind] $kind [dict get $farthest $kind]]
    }
    if {$index == 0} {
        error "block_antennas: no boundary antenna diode was placed"
    }
    foreach line $far {
        puts "block_antennas: $line"
    }
    puts "block_antennas: [llength $far] diodes lie more than $reach um from their targets"

    global_connect
    detailed_placement
    check_placement -verbose
}

vvp_antenna::add
