# ============================================================================
# pre_global_route.tcl  Top capacity settings, SRAM output buffers, setup
#                       margin, then the boundary diodes
# ============================================================================

# The flow applies FASTROUTE_TCL at the floorplan only, and the database
# keeps it. Sourced again here, a change to the capacities reaches a rerun
# of global routing without a new floorplan.
source $::env(FASTROUTE_TCL)

# ----------------------------------------------------------------------------
# SRAM outputs
# ----------------------------------------------------------------------------

# An SRAM output whose loads lie more than 50 um from the pin gets a
# sg13g2_buf_4 beside the pin, which then drives the wire and whatever
# antenna diodes the detailed route puts on it. Run P15's top ended with
# eight geometry-table outputs (A_DOUT) at up to 74.7 fF against the macro's
# 64 fF: the global route's repair with 20% margin saw them met, and the
# detailed route's diodes and longer wires came after it. The buffers are
# made in the database and legalised with the diodes below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        set loads {}
        set far 0.0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend loads $other
                lassign [[$other getInst] getLocation] load_x load_y
                set far [expr {max($far, abs($load_x / double($dbu) - $x) + abs($load_y / double($dbu) - $pin_y))}]
            }
        }
        if {![llength $loads] || $far <= 50.0} {
            continue
        }
        if {[$pin_box yMax] >= [$box yMax] - $dbu} {
            set y [expr {[$box yMax] / double($dbu) + 4.0}]
        } else {
            set y [expr {[$box yMin] / double($dbu) - 4.0}]
        }
        incr sram_buffers
        set name sram_out_$sram_buffers
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        set out_net [odb::dbNet_create $block ${name}_net]
        foreach other $loads {
            $other disconnect
            $other connect $out_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
    }
}
puts "pre_global_route: $sram_buffers SRAM outputs buffered beside the macro"

# ----------------------------------------------------------------------------
# Setup margin of the global route's repair
# ----------------------------------------------------------------------------

# Run P15's one setup miss (an input-FIFO read path, -0.176 ns at sign-off)
# read met on the global route's parasitics, where the flow's repair runs
# without margin; the routed top read it 0.196 ns worse. The repair after
# global routing keeps 0.3 ns of setup margin. The repair after the clock
# tree keeps none, since the placement's estimate there read the same
# routed top 0.4 ns worse than sign-off did.
set ::env(SETUP_SLACK_MARGIN) 0.3

# ----------------------------------------------------------------------------
# Slow-corner wires as sign-off extracts them
# ----------------------------------------------------------------------------

# Sign-off's slow corner takes the extraction's capacitance times 1.12 (its
# timing report says so), and every corner the kit's via resistances (20 ohm
# a cut on Via1 to Via4, against the platform estimate's 2 ohm). On run P16's
# globally routed top the estimate gave the input-FIFO head path (its one
# setup miss at sign-off, -0.099 ns) +1.064 ns with the platform's values,
# +0.605 ns with layers at 1.12 times their resistance and capacitance, and
# +0.489 ns with the vias too; the rest of the gap was its capture clock,
# 0.45 ns earlier on the routed tree than on this estimate. The repair after
# global routing therefore sees the slow corner's wire capacitance at 1.12
# times the platform's estimate and the kit's vias. The fast corner keeps the
# platform's values.
# The layer values below are the platform's wire estimate (its setRC.tcl).
set vvp_slow_cap_scale 1.12
foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
} {
    set_layer_rc -corner slow -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $vvp_slow_cap_scale}]
}
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set ohms [[[ord::get_db_tech] findLayer $via] getResistance]
    if {$ohms <= 0} {
        error "pre_global_route: the technology gives $via no resistance"
    }
    set_layer_rc -corner slow -via $via -resistance [expr {$ohms / 1000.0}]
}
puts "pre_global_route: slow-corner wire capacitance at $vvp_slow_cap_scale times the estimate, vias at the kit's resistance"

source $::env(VVP_ROOT)/flow/block_antennas.tcl

