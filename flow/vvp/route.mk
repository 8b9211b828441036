# ============================================================================
# route.mk  ORFS settings of the top level from the clock tree on
# ============================================================================

# Diodes beside every signal input pin of the top and every gate that it
# drives, every gate that a partition output drives, every input pin of a
# partition instance and every SRAM signal input pin (block_antennas.tcl and
# pre_global_route.tcl), since the partitions' abstracts, the SRAMs' views
# and the top's own LEF view carry no antenna values
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/vvp/pre_global_route.tcl
export VVP_ANTENNA_SIDE     = top

# The partitions' core clock pins leave the tree builder, whose balancing of
# macro and register trees crashes on core_clk (signal 11 in "Balancing
# latency"), and get a trunk of their own after it, with the top's tree
# delayed to meet them (pre_cts.tcl, post_cts.tcl). The rest is one tree for
# each clock.
export PRE_CTS_TCL  = $(FLOW_DIR)/vvp/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/vvp/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers 100 -sink_clustering_size 8 \
                  -no_insertion_delay

# Sign-off read hold 0.026 ns short at 5 input-FIFO endpoints at the fast
# corner after a repair to 0.05 ns on placement parasitics (run P9), so the
# top repairs hold to 0.1 ns, as the partition does.
export HOLD_SLACK_MARGIN = 0.1

# Global-route capacity of the top (fastroute.tcl here, not the shared one)
export FASTROUTE_TCL = $(FLOW_DIR)/vvp/fastroute.tcl

# One Metal5 gcell at the PLL's pin row, inside the halo, kept one overflow
# through every iteration. The run goes on to detailed routing, where the
# pins are reached on TopMetal1, and sign-off's DRC judges the result.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Repair on the global route's parasitics, with the routed clock. Run P8
# skipped it, since one gcell at the PLL's pin row kept an overflow that the
# incremental route would not pass (GRT-0232). Run P10 ended global routing
# with no overflow, and the routing channel beside the halo stays clear of
# cells since the PLL column is blocked.
export SKIP_INCREMENTAL_REPAIR = 0

# That repair ran without margins and came before the antenna repair, whose
# jumpers and diodes added wire and capacitance: run P13 ended with four
# slew and six capacitance misses at the slow corner (a clock gate enable
# on a 400 um net, geometry-table outputs). The global route's repair keeps
# 20% of margin, and a second repair follows the diodes.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# The metrics report after global routing had not ended after 12 minutes
# (its path search meets the test mux ahead of the clock's reference pin).
# Sign-off times the top itself.
export SKIP_REPORT_METRICS = 1

# Finishing: the partitions' GDS goes into the merge. The PLL is a black
# box with no layout of its own, and flow.mk adds it to the platform's list
# of cells that may stay empty, on the command line, since the platform
# sets that list after this file.
export ADDITIONAL_GDS += $(LANE_WORK)/results/ihp-sg13g2/vvp_lane/base/6_final.gds
