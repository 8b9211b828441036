# ============================================================================
# handoff_pins.tcl  Pin table of a routed level by die edge
# ============================================================================

# Prints an RST table of the block's pins with their edge, layer and the
# span of their centres along the edge, a bus on one row. Usage:
#   openroad -exit scripts/handoff_pins.tcl   with HANDOFF_ODB set

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc edge_of {box die} {
    if {[$box xMin] == [$die xMin]} {
        return West
    } elseif {[$box xMax] == [$die xMax]} {
        return East
    } elseif {[$box yMax] == [$die yMax]} {
        return North
    } elseif {[$box yMin] == [$die yMin]} {
        return South
    }
    return Inside
}

# Pins grouped by bus, edge and layer
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bus [regsub {\[\d+\]$} $name ""]
    set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : ""}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [edge_of $box $die]
            set along [expr {$edge in {West East} ? ([$box yMin] + [$box yMax]) / 2 / $dbu : ([$box xMin] + [$box xMax]) / 2 / $dbu}]
            set key [list $bus $edge [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
            dict lappend rows $key [list $bit $along]
        }
    }
}

set order {West North East South Inside}
set lines {}
dict for {key pins} $rows {
    lassign $key bus edge layer direction
    set bits [lsort -integer -unique [lmap pin $pins {expr {[lindex $pin 0] eq "" ? 0 : [lindex $pin 0]}}]]
    set label [expr {[lindex $pins 0 0] eq "" ? $bus : "$bus\[[lindex $bits end]:[lindex $bits 0]\]"}]
    set alongs [lmap pin $pins {lindex $pin 1}]
    set low [tcl::mathfunc::min {*}$alongs]
    set high [tcl::mathfunc::max {*}$alongs]
    if {$low == $high} {
        set span [format %.2f $low]
    } else {
        set span [format "%.2f to %.2f" $low $high]
    }
    lappend lines [list [lsearch $order $edge] $low "``$label``" $direction $edge $layer [llength $pins] $span]
}
set lines [lsort -integer -index 0 [lsort -real -index 1 $lines]]

set format "%-26s  %-9s  %-6s  %-10s  %6s  %s"
set rule [format $format [string repeat = 26] [string repeat = 9] [string repeat = 6] \
    [string repeat = 10] [string repeat = 6] [string repeat = 20]]
puts $rule
puts [format $format Pin Direction Edge Layer Shapes "Centres along (um)"]
puts $rule
foreach line $lines {
    lassign $line -> -> label direction edge layer count span
    puts [format $format $label $direction $edge $layer $count $span]
}
puts $rule
