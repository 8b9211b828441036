# ============================================================================
# eco.tcl  Drive-strength ECO on the routed top from sign-off's setup report
# ============================================================================

# Reads the routed top of the base variant and writes 6_1_fill.odb of the
# eco variant, from which the flow's final report and GDS steps finish it.
#
# Sign-off's slow-corner setup report (VVP_ECO_SETUP_REPORT) names the
# missing paths, and its slow-corner capacitance report (VVP_ECO_CAP_REPORT)
# the outputs over their limit. On each, every cell of the smallest drive (a master that
# ends in _1) whose output net carries more than 40 fF gets a sg13g2_buf_8
# beside it, which takes every load of that net. Run P16's top missed setup
# by 0.099 ns at ten input-FIFO endpoints, all behind one sg13g2_nand3_1
# driving 105 fF of wire across the spine (1.19 ns, 1.42 ns of slew), a
# load that the flow's repair on nominal parasitics had left to it; the kit
# has no stronger nand3. Every output over its capacitance limit gets the
# same buffer, whatever its drive: run P17's top left one input buffer
# (sg13g2_buf_1) driving 310 fF against its 300 fF.
#
# The edit needs no timing in this session: the buffers are made in the
# database (the resizer's insert_buffer stopped in an ECO session with a
# floating-point exception, and its estimator with EST-0104 after database
# edits, run P15), every other cell stays locked, only the changed nets are
# routed again, and sign-off judges the result.
source $::env(SCRIPTS_DIR)/load.tcl
set base_dir [file dirname $::env(RESULTS_DIR)]/base
set ::env(RESULTS_DIR_ECO) $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $base_dir
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $::env(RESULTS_DIR_ECO)

set report_file $::env(VVP_ECO_SETUP_REPORT)
set load_limit 40.0

# ----------------------------------------------------------------------------
# Weak drivers on the missing paths
# ----------------------------------------------------------------------------

# A path's data part runs from the startpoint's output to the line with its
# data arrival time. Output pins carry the fanout and capacitance columns.
proc eco_weak_drivers {report_file load_limit} {
    set handle [open $report_file]
    set lines [split [read $handle] \n]
    close $handle
    set paths {}
    set current {}
    set start ""
    set in_data 0
    set violated 0
    foreach line $lines {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set current {}
            set in_data 0
            continue
        }
        if {$start eq ""} {
            continue
        }
        if {[regexp {data arrival time} $line]} {
            set in_data -1
            continue
        }
        if {[regexp {slack \((VIOLATED|MET)\)} $line -> verdict]} {
            if {$verdict eq "VIOLATED"} {
                incr violated
                lappend paths $current
            }
            set start ""
            continue
        }
        if {$in_data < 0} {
            continue
        }
        if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} \
                $line -> fanout cap slew delay time inst pin master]} {
            continue
        }
        if {$inst eq $start} {
            set in_data 1
            continue
        }
        if {$in_data == 1} {
            lappend current [list $inst $pin $master $cap]
        }
    }
    set weak [dict create]
    foreach path $paths {
        foreach stage $path {
            lassign $stage inst pin master cap
            if {[string match *_1 $master] && $cap > $load_limit} {
                dict set weak $inst [list $pin $master $cap]
            }
        }
    }
    puts "eco: $violated violated paths read, [dict size $weak] weak drivers over $load_limit fF"
    return [list $violated $weak]
}
lassign [eco_weak_drivers $report_file $load_limit] violated weak
if {$violated > 0 && [dict size $weak] == 0} {
    error "eco: no weak driver over $load_limit fF on the violated paths"
}

# Outputs over their capacitance limit: lines of the form
# 'INSTANCE/PIN  LIMIT  CAP  SLACK (VIOLATED)'
proc eco_capacitance_drivers {report_file} {
    set handle [open $report_file]
    set lines [split [read $handle] \n]
    close $handle
    set block [ord::get_db_block]
    set over [dict create]
    set read 0
    foreach line $lines {
        if {![regexp {\((VIOLATED|MET)\)\s*$} $line -> verdict]} {
            continue
        }
        if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} \
                $line -> inst pin limit cap slack verdict]} {
            error "eco: line of $report_file not understood: $line"
        }
        incr read
        if {$verdict ne "VIOLATED"} {
            continue
        }
        set db_inst [$block findInst $inst]
        if {$db_inst eq "NULL"} {
            error "eco: instance $inst of $report_file not found"
        }
        dict set over $inst [list $pin [[$db_inst getMaster] getName] $cap]
    }
    if {$read == 0} {
        error "eco: no pin read in $report_file"
    }
    puts "eco: $read pins read in the capacitance report, [dict size $over] over their limit"
    return $over
}
set over [eco_capacitance_drivers $::env(VVP_ECO_CAP_REPORT)]
dict for {name entry} $over {
    dict set weak $name $entry
}
if {[dict size $weak] == 0} {
    error "eco: no violated path and no output over its capacitance limit"
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Every placed cell is locked, so that legalisation moves only the new
# buffers: with the cells free (run P10's first ECO), it moved some by up
# to 101 um under their wires, and the router met 16,474 violations and a
# pin with no access point (DRT-1231).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set touched [dict create]
set added 0
dict for {name entry} $weak {
    lassign $entry pin master cap
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name of the report not found"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set loads {}
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            lappend loads $other
        }
    }
    incr added
    set buffer [odb::dbInst_create $block $buffer_master eco_drive_$added]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set out_net [odb::dbNet_create $block eco_drive_${added}_net]
    foreach other $loads {
        $other disconnect
        $other connect $out_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    dict set touched [$net getName] $net
    dict set touched [$out_net getName] $out_net
    puts [format "eco: %s/%s (%s, %.1f fF, %d loads) now drives eco_drive_%d" \
        $name $pin $master $cap [llength $loads] $added]
}
global_connect

detailed_placement
check_placement -verbose
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# The changed nets lose their wires, so that the router draws them again
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $added buffers, [dict size $touched] nets changed, $destroyed wires destroyed"
global_route -end_incremental

# The rerouted nets broke the antenna rule twice in run P9
repair_antennas -iterations 3
check_placement -verbose

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter 30 -verbose 1

# The router also redraws neighbouring nets: in run P17's ECO one of them,
# untouched by the edit, ended at an antenna ratio of 209 against 200. As
# the flow's own detailed route does, diodes are repaired on the routed
# nets and the router runs again, up to three rounds.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -droute_end_iter 30 -verbose 1
    incr antenna_rounds
}
puts "eco: $antenna_rounds antenna repair rounds after the detailed route"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
