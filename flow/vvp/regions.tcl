# ============================================================================
# regions.tcl  Top logic kept by its pins and clock domains
# ============================================================================

# Sourced at the end of floorplan.tcl, whose geometry it reads. Run P10's
# placer spread the top along the whole spine and into the PLL column, so
# one bf_clk tree spanned the die. The input FIFOs now keep to the west end
# by the bf pins, the output FIFO to the east end by the fb pins, and the
# distributor, merger, ring root and clock logic to the centre, where the
# partitions' pin corners and the geometry table are.

# ============================================================================
# Groups
# ============================================================================

# Synthesis names only the registers after their module. Every other cell
# joins the group that most of its neighbours belong to, so that whole
# FIFOs move together and no free cell competes with the regions.
proc region_of_name {name} {
    if {[regexp {^u_in_fifo[0-9]} $name]} {
        return west
    }
    if {[regexp {^u_out_fifo} $name]} {
        return east
    }
    if {[regexp {^(u_distributor|u_merger|u_ring_root|u_clock_reset)} $name]} {
        return centre
    }
    return ""
}

set assignment [dict create]
set movable {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master isFiller]} {
        continue
    }
    lappend movable $inst
    set region [region_of_name [$inst getName]]
    if {$region ne ""} {
        dict set assignment [$inst getName] $region
    }
}

# Nets of more than 24 pins (clocks, resets, scan enable) say nothing of
# where a cell belongs
set max_pins 24
for {set pass 1} {$pass <= 8} {incr pass} {
    set assigned 0
    foreach inst $movable {
        set name [$inst getName]
        if {[dict exists $assignment $name]} {
            continue
        }
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $max_pins} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne $name && [dict exists $assignment $other_name]} {
                    dict incr votes [dict get $assignment $other_name]
                }
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set assignment $name $best
            incr assigned
        }
    }
    if {$assigned == 0} {
        break
    }
}

set area [dict create west 0.0 centre 0.0 east 0.0]
set members [dict create west {} centre {} east {}]
foreach inst $movable {
    set name [$inst getName]
    set region [expr {[dict exists $assignment $name] ? [dict get $assignment $name] : "centre"}]
    set master [$inst getMaster]
    dict set area $region [expr {[dict get $area $region] + \
        [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict lappend members $region $inst
}

# ============================================================================
# Region bounds
# ============================================================================

# Each end region is sized for its group at the density below. The centre
# takes the rest of the spine, with the table and the pin corners.
set region_density 0.62
set spine_top $north_y
set spine_height [expr {$spine_top - $spine_bottom}]
set table_box [list [expr {$table_x - 4.80}] [expr {$table_y - 3.78}] \
    [expr {$table_x + $table_width + 4.80}] [expr {$table_y + $table_height + 3.78}]]

proc box_area {box} {
    lassign $box x1 y1 x2 y2
    return [expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
}

# Free area of the spine between x1 and x2, less the table and its wells
proc spine_free_area {x1 x2 height table_box} {
    lassign $table_box tx1 ty1 tx2 ty2
    set overlap [box_area [list [expr {max($x1, $tx1)}] $ty1 [expr {min($x2, $tx2)}] $ty2]]
    return [expr {($x2 - $x1) * $height - $overlap}]
}

set step 4.80
set west_needed [expr {[dict get $area west] / $region_density}]
set west_x $core_left
while {[spine_free_area $core_left $west_x $spine_height $table_box] < $west_needed} {
    set west_x [expr {$west_x + $step}]
}
set east_needed [expr {[dict get $area east] / $region_density}]
set east_x $core_right
while {[spine_free_area $east_x $core_right $spine_height $table_box] < $east_needed} {
    set east_x [expr {$east_x - $step}]
}
if {$east_x - $west_x < 400.0} {
    error "regions: centre of only [format %.0f [expr {$east_x - $west_x}]] um left"
}

set boxes [dict create \
    west   [list $core_left $spine_bottom $west_x $spine_top] \
    centre [list $west_x $spine_bottom $east_x $spine_top] \
    east   [list $east_x $spine_bottom $core_right $spine_top]]

# ============================================================================
# Regions
# ============================================================================

# One box a region, since the placer takes a region's bounding box as its
# area. Every cell of the netlist belongs to a region, so the placer keeps
# the whole top in the spine. The regions serve global placement only
# (global_place_stitch.tcl takes them off).
foreach region {west centre east} {
    set box [dict get $boxes $region]
    lassign $box x1 y1 x2 y2
    set db_region [odb::dbRegion_create $block top_$region]
    $db_region setRegionType INCLUSIVE
    odb::dbBox_create $db_region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $db_region top_$region]
    foreach inst [dict get $members $region] {
        $group addInst $inst
    }
    set free [spine_free_area $x1 $x2 $spine_height $table_box]
    puts [format "Region %-6s %6d cells %9.0f um2 in %9.0f um2 (%.0f%%) x %.2f to %.2f" $region \
        [llength [dict get $members $region]] [dict get $area $region] $free \
        [expr {100.0 * [dict get $area $region] / $free}] $x1 $x2]
}
