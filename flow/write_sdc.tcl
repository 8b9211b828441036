# ============================================================================
# write_sdc.tcl  Standalone SDC of a routed level, one mode
# ============================================================================

# The project's SDC computes its budgets and sources the sign-off helpers,
# so the hand-off copy is the constraint set as the tool holds it.
# HANDOFF_SDC lists the files of the mode in the level's sign-off
# configuration, in its order (scripts/mode_sdc.py). The port
# budgets count from the mean register clock arrival, so the session needs
# the level's Liberty and its extracted parasitics to find the same
# reference register as sign-off.
set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
set sdc_files $::env(HANDOFF_SDC)
if {![llength $sdc_files]} {
    error "HANDOFF_SDC lists no SDC file for mode $mode"
}
foreach sdc $sdc_files {
    read_sdc $sdc
}
file mkdir $::env(HANDOFF_DIR)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$mode.sdc

# OpenSTA's write_sdc leaves out the global timing derates, so the
# project's own derate lines are appended as they stand.
set derates {}
foreach sdc $sdc_files {
    set source [open $sdc]
    lappend derates {*}[lsearch -all -inline -regexp [split [read $source] "\n"] {^set_timing_derate }]
    close $source
}
if {![llength $derates]} {
    error "no set_timing_derate line in $sdc_files"
}
set written [open $::env(HANDOFF_DIR)/${design}_$mode.sdc a]
puts $written "\n# On-chip variation\n[join $derates \n]"
close $written
