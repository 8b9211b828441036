# ============================================================================
# floorplan_figures.tcl  Partition utilization and top channel widths
# ============================================================================

set name "floorplan figures"
if {$argc != 2} {
    puts "FAIL $name: arguments are LANE_ROUTED_ODB TOP_ODB (placed or later), got $argc"
    exit 1
}
lassign $argv lane_odb top_odb
foreach file [list $lane_odb $top_odb] {
    if {![file readable $file]} {
        puts "FAIL $name: missing input $file"
        exit 1
    }
}

set utilization_target 52.0
set utilization_window 1.0
set channel_limit 30.0
set failures {}

# ============================================================================
# Utilization
# ============================================================================

# Failure seen once on a bad input: a copy of the routed lane database with
# the SRAM u_side_sram1.u_macro deleted read 41.6% and failed the window.

read_db $lane_odb
set lane_block [ord::get_db_block]
if {[$lane_block getName] ne "vvp_lane"} {
    puts "FAIL $name: $lane_odb holds [$lane_block getName], not vvp_lane"
    exit 1
}
report_design_area
set utilization [expr {100.0 * [rsz::utilization]}]
set verdict ok
if {abs($utilization - $utilization_target) > $utilization_window} {
    set verdict outside
    lappend failures [format "utilization %.1f%% outside %.0f%% +- %.1f" $utilization \
        $utilization_target $utilization_window]
}
puts [format "  %-40s %8.1f%%  target %.0f%% +- %.1f  %s" "vvp_lane utilization" $utilization \
    $utilization_target $utilization_window $verdict]

# ============================================================================
# Channels
# ============================================================================

# Failure seen once on a bad input: a copy of the placed top with u_lane3
# moved 10 um east widened the south channel to 39.76 um.

# The top is opened as a second database, because the session holds the lane.
set top_database [odb::dbDatabase_create]
odb::read_db $top_database [file normalize $top_odb]
set top_block [[$top_database getChip] getBlock]
if {[$top_block getName] ne "vvp"} {
    puts "FAIL $name: $top_odb holds [$top_block getName], not vvp"
    exit 1
}
set dbu [$top_block getDbUnitsPerMicron]
set die [$top_block getDieArea]

set lanes {}
set plls {}
set logic {}
foreach inst [$top_block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "vvp_lane"} {
        lappend lanes $inst
    } elseif {[$master getName] eq "vvp_pll"} {
        lappend plls $inst
    } elseif {![$master isBlock]} {
        # Logic cells only, fill and decap have no signal pin
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                lappend logic [$inst getBBox]
                break
            }
        }
    }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
if {[llength $lanes] != 4 || [llength $plls] != 1} {
    puts "FAIL $name: [llength $lanes] partitions and [llength $plls] PLLs in $top_odb"
    exit 1
}
foreach lane $lanes {
    if {[$lane getPlacementStatus] in {NONE UNPLACED}} {
        puts "FAIL $name: [$lane getName] is not placed"
        exit 1
    }
}
set pll_box [[lindex $plls 0] getBBox]

proc overlap {a0 a1 b0 b1} {
    return [expr {min($a1, $b1) - max($a0, $b0)}]
}

proc holds_logic {x0 y0 x1 y1} {
    foreach box $::logic {
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

# Each partition edge is measured to the nearest macro it faces or to the
# die edge. A gap with logic cells is a placement area (spine, FIFO pocket)
# and is not judged as a channel.
set macros [concat $lanes $plls]
foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $macros} {
        lappend macros $inst
    }
}
set widest 0.0
puts ""
puts [format "  %-10s %-6s %-28s %10s  %s" Partition Side "Faces" "Gap (um)" Kind]
foreach lane $lanes {
    set box [$lane getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach side {west east south north} {
        switch $side {
            west  { set gap [expr {$x0 - [$die xMin]}]; set facing "die edge" }
            east  { set gap [expr {[$die xMax] - $x1}]; set facing "die edge" }
            south { set gap [expr {$y0 - [$die yMin]}]; set facing "die edge" }
            north { set gap [expr {[$die yMax] - $y1}]; set facing "die edge" }
        }
        foreach other $macros {
            if {$other eq $lane} {
                continue
            }
            set o [$other getBBox]
            switch $side {
                west  { set along [overlap $y0 $y1 [$o yMin] [$o yMax]]; set distance [expr {$x0 - [$o xMax]}] }
                east  { set along [overlap $y0 $y1 [$o yMin] [$o yMax]]; set distance [expr {[$o xMin] - $x1}] }
                south { set along [overlap $x0 $x1 [$o xMin] [$o xMax]]; set distance [expr {$y0 - [$o yMax]}] }
                north { set along [overlap $x0 $x1 [$o xMin] [$o xMax]]; set distance [expr {[$o yMin] - $y1}] }
            }
            if {$along > 0 && $distance >= 0 && $distance < $gap} {
                set gap $distance
                set facing [$other getName]
            }
        }
        switch $side {
            west  { set region [list [expr {$x0 - $gap}] $y0 $x0 $y1] }
            east  { set region [list $x1 $y0 [expr {$x1 + $gap}] $y1] }
            south { set region [list $x0 [expr {$y0 - $gap}] $x1 $y0] }
            north { set region [list $x0 $y1 $x1 [expr {$y1 + $gap}]] }
        }
        lassign $region rx0 ry0 rx1 ry1
        set pll_inside [expr {[overlap $rx0 $rx1 [$pll_box xMin] [$pll_box xMax]] > 0
                              && [overlap $ry0 $ry1 [$pll_box yMin] [$pll_box yMax]] > 0}]
        set width [expr {$gap / double($dbu)}]
        if {$pll_inside || $facing eq [[lindex $plls 0] getName]} {
            set kind "PLL column, excepted"
        } elseif {$gap > 0 && [holds_logic {*}$region]} {
            set kind "placement area"
        } else {
            set kind channel
            set widest [expr {max($widest, $width)}]
            if {$width > $channel_limit} {
                set kind "channel, over $channel_limit"
                lappend failures [format "%s %s channel %.2f um" [$lane getName] $side $width]
            }
        }
        puts [format "  %-10s %-6s %-28s %10.2f  %s" [$lane getName] $side $facing $width $kind]
    }
}

# ============================================================================
# Verdict
# ============================================================================

set summary [format "vvp_lane utilization %.1f%%, widest channel %.2f um (limit %.0f)" \
    $utilization $widest $channel_limit]
if {[llength $failures]} {
    puts "FAIL $name: [join $failures {, }]; $summary"
    exit 1
}
puts "PASS $name: $summary"
