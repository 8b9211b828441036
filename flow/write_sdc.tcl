# ============================================================================
# write_sdc.tcl  Standalone SDC of a routed level, one mode
# ============================================================================

# The project's SDC computes its budgets and sources the sign-off helpers,
# so the hand-off copy is the constraint set as the tool holds it. The port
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
read_sdc $::env(HANDOFF_SDC)
file mkdir $::env(HANDOFF_DIR)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$mode.sdc
