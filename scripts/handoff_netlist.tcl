# ============================================================================
# handoff_netlist.tcl  Netlists of one level, with and without supply pins
# ============================================================================

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set design [$block getName]

# Fill, tap and decap cells have no signal pin and stay out of both netlists.
# The antenna diodes stay in, since the extracted SPEF names their pins.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "handoff_netlist: $design, physical-only masters left out: $physical"

file mkdir $::env(HANDOFF_DIR)
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_DIR)/${design}.pg.v
