# ============================================================================
# pll_halo.tcl  No cell and no low-metal signal shape in the PLL halo
# ============================================================================

set name "PLL halo"
if {$argc != 1} {
    puts "FAIL $name: argument is TOP_ODB, got $argc"
    exit 1
}
set top_odb [lindex $argv 0]
if {![file readable $top_odb]} {
    puts "FAIL $name: missing input $top_odb"
    exit 1
}

set halo_um 20.0
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

read_db $top_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set plls {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vvp_pll"} {
        lappend plls $inst
    }
}
if {[llength $plls] != 1} {
    puts "FAIL $name: [llength $plls] instances of vvp_pll in $top_odb"
    exit 1
}
set pll [lindex $plls 0]
if {[$pll getPlacementStatus] in {NONE UNPLACED}} {
    puts "FAIL $name: [$pll getName] is not placed"
    exit 1
}
set pll_box [$pll getBBox]
set halo [expr {round($halo_um * $dbu)}]
set x0 [expr {max([$pll_box xMin] - $halo, [$die xMin])}]
set y0 [expr {max([$pll_box yMin] - $halo, [$die yMin])}]
set x1 [expr {min([$pll_box xMax] + $halo, [$die xMax])}]
set y1 [expr {min([$pll_box yMax] + $halo, [$die yMax])}]
puts [format "PLL %s at %.2f %.2f, keep-out %.2f %.2f %.2f %.2f um" [$pll getName] \
    [expr {[$pll_box xMin] / double($dbu)}] [expr {[$pll_box yMin] / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# Overlap, not contact
proc inside {box} {
    global x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# ============================================================================
# Cells
# ============================================================================

# Failure seen once on a bad input: a copy of the placed top with one
# buffer moved 5 um into the halo, south of the PLL.

set intruders {}
foreach inst [$block getInsts] {
    if {$inst eq $pll || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    if {[inside [$inst getBBox]]} {
        lappend intruders [$inst getName]
    }
}
foreach cell [lrange $intruders 0 9] {
    puts "  cell in the halo: $cell"
}

# ============================================================================
# Signal wires and vias
# ============================================================================

# Failure seen once on a bad input: a copy of the top with a Metal3 segment
# of a signal net drawn across the halo.

# A via counts when either of its metal layers is blocked in the halo, so a
# TopVia1 down to Metal5 counts and a TopMetal1 wire over the halo does not.
proc blocked_shape {shape} {
    global blocked_layers
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [expr {[[$via getBottomLayer] getName] in $blocked_layers
                      || [[$via getTopLayer] getName] in $blocked_layers}]
    }
    return [expr {[[$shape getTechLayer] getName] in $blocked_layers}]
}

set routed_nets 0
set shapes_inside 0
set nets_inside {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set found 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed_nets
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[inside $shape] && [blocked_shape $shape]} {
                    incr found
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} {
                set via [$box getTechVia]
                set blocked [expr {$via eq "NULL" || [[$via getBottomLayer] getName] in $blocked_layers
                                   || [[$via getTopLayer] getName] in $blocked_layers}]
            } else {
                set blocked [expr {[$layer getName] in $blocked_layers}]
            }
            if {$blocked && [inside $box]} {
                incr found
            }
        }
    }
    if {$found} {
        incr shapes_inside $found
        lappend nets_inside [$net getName]
    }
}
foreach net [lrange $nets_inside 0 9] {
    puts "  signal net with Metal1 to Metal5 shapes in the halo: $net"
}

# ============================================================================
# Verdict
# ============================================================================

set failures {}
if {[llength $intruders]} {
    lappend failures "[llength $intruders] cells in the halo"
}
if {$routed_nets == 0} {
    # A placed database cannot show the wires, so it never passes.
    lappend failures "no routed signal net, so the wires are not checked"
}
if {$shapes_inside} {
    lappend failures "$shapes_inside Metal1 to Metal5 signal shapes of [llength $nets_inside] nets in the halo"
}
set summary "[llength $intruders] cells, $shapes_inside signal shapes in the halo, $routed_nets routed nets read"
if {[llength $failures]} {
    puts "FAIL $name: [join $failures {, }]; $summary"
    exit 1
}
puts "PASS $name: $summary"
