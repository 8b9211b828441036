# ============================================================================
# vvp_lane_scan_func.sdc  Scan inputs in the func mode of the lane partition
# ============================================================================

# Read by sign-off in the func mode only, after vvp_lane.sdc; the flow's own
# mode and the shift mode do not read it.
#
# In func, scan_en is held at 0 by case analysis, so each scan input reaches
# only the scan data pin (SCD) of its chain's first flip-flop, which the
# flip-flop does not select, and the inputs stay timed in shift with the
# 16 ns outside delay of that mode. The cell library's setup arcs on SCD do
# not depend on the scan enable, so without this exception the timer checks
# setup on a path that cannot change any register in func (run P15:
# scan_in[2] to u_side_engine.merge_read_data[17] SCD, -0.089 ns at the slow
# corner, through two hold delay cells that the flow's hold repair put on
# the chain's head). Proof that the path is false: sign-off's rtl check
# compares the routed netlist with the RTL with scan_en and test_mode at 0,
# and the RTL reads no scan input (vvp_lane.sv), so in func no register and
# no output depends on them. The input delays of vvp_lane.sdc stay, as the
# port budgets ask.
set_false_path -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
