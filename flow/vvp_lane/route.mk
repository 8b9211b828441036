# ============================================================================
# route.mk  ORFS settings of the lane partition from the clock tree on
# ============================================================================

# Diodes beside every signal input pin, every gate that such a pin's net
# drives and every SRAM signal input pin (block_antennas.tcl), since neither
# the partition's abstract nor the SRAMs' views carry the gates and metal
# that a net crossing their edge joins
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/block_antennas.tcl
export VVP_ANTENNA_SIDE     = block
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# One tree for registers and SRAMs. The tree builder's latency balancing is
# left on, so each gated branch gets delay buffers ahead of its clock gate up
# to the free registers' latency. That halved the sink window on the P10
# placement (1.52 to 0.46 ns on placement parasitics), with the SRAM pins
# inside it. The SRAMs' input hold of about 1 ns is then met by hold repair in
# the data paths. CTS_ARGS replaces the stock flags, so they are repeated
# here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers 100 -sink_clustering_size 8

# Clock wires as global routing reads them
export PRE_CTS_TCL = $(FLOW_DIR)/clock_wire.tcl

# Width of the core_clk sink window that clock_balance.tcl closes after the
# tree, in ns. On global route, 0.2 ns there read 0.368 ns and 0.15 ns read
# 0.400 ns, since one far leaf group of the side engine arrived 0.25 ns later
# than estimated.
export VVP_CLOCK_WINDOW = 0.2

# Sign-off's extraction read one fast-corner hold path 0.056 ns worse than
# the flow's estimate (run P10), and after a repair to 0.1 ns run P13 still
# missed by 0.002 ns on the partition alone (scan_in[1] to input_flags[1]) and
# by 0.008 ns inside u_lane0 in flat timing (a shift path between the end
# engine's gated branch and the free registers), where the partition's clock
# pin sees the top's trunk slew instead of the SDC's driver. The flow repairs
# hold to 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15

# Port register skew before the shared post-tree repair
export POST_CTS_TCL = $(FLOW_DIR)/vvp_lane/post_cts.tcl
