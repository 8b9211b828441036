# ============================================================================
# route.mk  ORFS settings of the lane partition from the clock tree on
# ============================================================================

# Diodes beside every signal input pin, since the partition's abstract
# carries no antenna values for the top to judge by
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
#
# The tree builder infers sg13g2_buf_16 for root, branches and leaves alike,
# which drives eight clock pins with a cell sized for a trunk. Branch
# buffers of size 8 and leaf buffers of size 4 took the tree's power on
# placement parasitics from 12.8 to 9.2 mW (trial T1, default activity) for
# 0.37 ns more insertion. Size 4 branches and a size 8 root took it to
# 7.4 mW, but the partition's insertion then reached 3.8 ns against its
# budget of 3.2 ns (Section Clock Tree of the specification).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers 100 -sink_clustering_size 8 \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
                  -sink_clustering_buffer sg13g2_buf_4

# Clock wires as the routed lane reads them. The top's values (1.0 ohm and
# 0.17 fF per um) read run P20's routed lane 0.081 ns rms off its extracted
# slow-corner arrivals (0.301 ns between the extremes); 0.5 ohm and
# 0.135 fF per um read it 0.024 ns rms off, within -0.044 to +0.067 ns for
# 98% of the registers (the fit is in the specification, Section Clock Tree).
export PRE_CTS_TCL = $(FLOW_DIR)/clock_wire.tcl
export VVP_CLOCK_WIRE_RC = 0.5e-3 1.35e-4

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
