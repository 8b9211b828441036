# ============================================================================
# post_cts.tcl  Port budgets on the built tree, then repair
# ============================================================================

# ORFS has dropped SDC_FILE by now, so the SDC comes in as VVP_SDC. Sourced
# again with the tree built, its port delays count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_sdc $::env(VVP_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds clock nets too, and the tree builder
# left one gated clock of 16 registers on a single buffer at the top (run
# P9). A clock net with more than 8 loads gets buffers of its driver's kind,
# each taking up to 8 loads that lie next to each other.
proc vvp_split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] <= $limit} {
            continue
        }
        set master [[$driver getInst] getMaster]
        if {![string match *buf* [$master getName]]} {
            set master [[ord::get_db] findMaster sg13g2_buf_8]
        }
        set sorted {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend sorted [list $x $y $iterm]
        }
        set sorted [lsort -integer -index 0 $sorted]
        set groups [expr {int(ceil([llength $sorted] / double($limit)))}]
        set size [expr {int(ceil([llength $sorted] / double($groups)))}]
        for {set g 0} {$g < $groups} {incr g} {
            set pins {}
            foreach entry [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]] {
                set iterm [lindex $entry 2]
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            incr added
            insert_buffer -buffer_cell [$master getName] -load_pins $pins \
                -buffer_name clock_fanout_$added -net_name clock_fanout_${added}_net
        }
        puts "post_cts: [$net getName] had [llength $loads] loads, now $groups buffers"
    }
    puts "post_cts: $added clock fanout buffers"
}
vvp_split_clock_fanout 8
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair on the built tree
# ----------------------------------------------------------------------------

# The tree builder moves clock gates to their registers, which can leave a
# gate's enable on a long wire from its decoder: at the top, 36 input-FIFO
# gate enables reached 3.78 ns of slew against 2.51 after routing (run P9),
# with no repair after the placement's. Slew and capacitance are repaired
# here with a margin of 20% for the routed wires.
repair_design -slew_margin 20 -cap_margin 20 -verbose
estimate_parasitics -placement

repair_timing_helper

# Hold repair strings delay cells ahead of the SRAMs' inputs, and one of
# them on an address pin read 0.787 ns of slew against the SRAM's 0.595
# (run P13's lane). Slew is repaired again after it.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
