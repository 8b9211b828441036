# ============================================================================
# post_global_route.tcl  Slew repair after the global route's hold repair
# ============================================================================

# The hold repair on global-route parasitics comes after the flow's slew
# repair, and its delay cells ahead of the SRAMs' address pins broke their
# 0.595 ns slew limit (run P13's lane). At the top, the antenna repair's
# diodes came after it too, on long nets: in run P13 an input-FIFO clock
# gate enable 400 um from its NOR gate read 2.75 ns of slew against 2.507,
# and six geometry-table outputs 67 to 79 fF against 64. Both levels repair
# slew and capacitance once more here. The changed nets are routed again and
# the guides rewritten for detailed routing.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
# Diodes that the repairs since the boundary diodes went in left missing,
# beside gates that stay where they are (block_antennas.tcl)
set ::vvp_antenna_step top_up
source $::env(VVP_ROOT)/flow/block_antennas.tcl
detailed_placement
check_placement -verbose
vvp_antenna::report_gaps
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
