# ============================================================================
# lane_input_pins.tcl  Signal input pin shapes of a level, for the GDS
#                      antenna check with a loaded boundary
# ============================================================================
# argv: ODB OUT
# Writes one line a pin shape: net layer x1 y1 x2 y2 side, in um, where side
# is the die edge (south, north, west, east) the shape touches. A shape on
# no die edge stops the script.

lassign $argv odb_file out_file
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set out [open $out_file w]
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side ""
            if {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
            } elseif {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } else {
                error "lane_input_pins: [$bterm getName] has a shape on no die edge"
            }
            puts $out [format "%s %s %.3f %.3f %.3f %.3f %s" [$bterm getName] \
                [[$box getTechLayer] getName] \
                [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] $side]
            incr count
        }
    }
}
close $out
if {$count == 0} {
    puts "FAIL $::check_name: no signal input pin"
} else {
    puts "PASS $::check_name: $count input pin shapes written to $out_file"
}
