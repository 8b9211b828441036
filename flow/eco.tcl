# ============================================================================
# eco.tcl  Last electrical and hold repairs on a routed level
# ============================================================================

# Reads the routed level of the base variant and writes 6_1_fill.odb of the
# eco variant, from which the flow's final report and GDS steps finish it.
# Repairs are placed in the space of the fill cells, only the nets that
# change are routed again, and the fill goes back in after.
source $::env(SCRIPTS_DIR)/load.tcl
set base_dir [file dirname $::env(RESULTS_DIR)]/base
set ::env(RESULTS_DIR_ECO) $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $base_dir
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $::env(RESULTS_DIR_ECO)

set ::clock_tree_built 1
read_sdc $::env(VVP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing

# The repairs time the level on the global route's parasitics. With
# sign-off's own SPEF read in (VVP_ECO_SPEF_DIR, as run P10's ECO did), the
# edits below left the estimator inconsistent (EST-0104), so the margins
# below take the difference that sign-off showed instead: run P15's worst
# setup path read 0.196 ns worse at sign-off than on the global route.
report_worst_slack -min

# Every placed cell is locked through the repairs, so that legalisation
# moves only the new buffers: with the cells free (run P10's first ECO),
# it moved some by up to 101 um under their wires, and the router met
# 16,474 violations and a pin with no access point (DRT-1231).
set block [ord::get_db_block]
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# SRAM outputs whose loads lie more than 50 um from the pin get a buffer
# beside the pin, which then drives the wire and the diodes on it. On run
# P15's top, repair_design on the routed nets counted the geometry table's
# outputs as repaired and left eight at up to 74.7 fF, with the detailed
# route's antenna diodes, against the macro's 64 fF.
set sram_buffers 0
set dbu [$block getDbUnitsPerMicron]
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
        # The buffer is made in the database (the resizer's insert_buffer
        # stopped here with a floating-point exception in the placer), and
        # takes every load of the pin's net
        incr sram_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_sram_out_$sram_buffers]
        $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        set out_net [odb::dbNet_create $block eco_sram_out_${sram_buffers}_net]
        foreach other $loads {
            $other disconnect
            $other connect $out_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
    }
}
puts "eco: $sram_buffers SRAM outputs buffered at the macro"

# The new nets get their global routes before the repairs, which time the
# level on placement parasitics: on the global route's, the nets made here
# left the estimator inconsistent (EST-0104).
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -placement
report_worst_slack -max
report_check_types -max_capacitance -violators

# Slew, capacitance and fanout first, then setup and hold with a margin for
# the difference between the flow's timing and sign-off's. Run P15's top
# ended with eight geometry-table outputs over the macro's 64 fF once the
# detailed route's antenna diodes were on them (up to 74.7 fF), and one
# input-FIFO read path 0.176 ns short of setup behind a string of twelve
# sg13g2_buf_1 fanout buffers.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -repair_tns 100
# A resized cell is free to move, since it may no longer fit its place
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
            && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# The wires of every net on a new, resized or moved cell go, so that the
# router draws them again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets on changed cells, $destroyed wires destroyed"
global_route -end_incremental

# The rerouted nets broke the antenna rule twice in run P9
repair_antennas -iterations 3
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter 30 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
