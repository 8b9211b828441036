# ============================================================================
# pins.tcl  Lane pins at the inner corner
# ============================================================================

# All pins sit at the south-east corner of the R0 view, so that the four
# placed copies bring them to the centre of the die. Streams to and from the
# distributor and merger face the spine (south edge, east end). Clocks,
# resets, ring and test face the PLL column (east edge, south end).
set block [ord::get_db_block]

set spine_pins {}
set column_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match in_* $name] || [string match rd_* $name]} {
        lappend spine_pins $name
    } else {
        lappend column_pins $name
    }
}

# 121 stream pins at 1.92 um need 232 um, 40 column pins 77 um
set_io_pin_constraint -pin_names $spine_pins -region bottom:1560-1890
set_io_pin_constraint -pin_names $column_pins -region right:10-170
