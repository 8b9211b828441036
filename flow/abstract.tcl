# ============================================================================
# abstract.tcl  LEF and one corner's Liberty view of a level
# ============================================================================

# One corner is loaded a session: with several, every view takes the slow
# clock-to-output. The SDC is read without its port drivers, which
# write_timing_model would otherwise count into every arc.
set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)
set output_dir [file normalize $::env(WORK_HOME)/abstract]
file mkdir $output_dir
set view $output_dir/${design}_$corner.lib
file delete -force $view

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# ABSTRACT_STAGE is place (ideal clocks, placement parasitics, for a top
# that starts early) or final (the routed level with its tree and its
# extracted parasitics).
set stage $::env(ABSTRACT_STAGE)
set ::env(SDC_IDEAL_DRIVERS) 1
set ::env(SIGNOFF_MODE) func
if {$stage eq "place"} {
    read_db $::env(RESULTS_DIR)/3_place.odb
    read_sdc $::env(VVP_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} elseif {$stage eq "final"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    set ::clock_tree_built 1
    read_sdc $::env(VVP_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set_propagated_clock [all_clocks]
} else {
    error "ABSTRACT_STAGE must be place or final, not $stage"
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $view

# The model lists the supply pins as signal inputs. Take them out, so that
# the view has the LEF's signal pins only.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
set view_file [open $view]
set text [read $view_file]
close $view_file
set removed [regsub -all "\\n *pin\\(\"([join $supplies |])\"\\) \\{\\n *direction : input;\\n *capacitance : \[0-9.\]+;\\n *\\}" $text "" text]
if {$removed != [llength $supplies]} {
    error "expected the supply pins $supplies in $view, found $removed"
}
set view_file [open $view w]
puts -nonewline $view_file $text
close $view_file

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
