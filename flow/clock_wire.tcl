# ============================================================================
# clock_wire.tcl  Clock wire parasitics for the tree and its balancing
# ============================================================================

# The platform estimates clock wires at 2.49 ohm and 0.145 fF per um. On the
# global route of the new outline's first balanced tree, that read the core_clk
# sinks 0.145 ns rms and up to 0.24 ns away from their arrivals there, and
# their window as 0.20 ns against 0.51 ns. 1.0 ohm and 0.17 fF per um, between
# Metal3 and Metal4, came within 0.034 ns rms and 0.10 ns at most, and read
# the window as 0.49 ns. On the routed top of run P13, against its extracted
# arrivals at the slow corner, the platform's values read the top's 2,820
# core_clk registers 0.126 ns rms and up to 0.315 ns late, these values
# 0.050 ns rms and up to 0.116 ns; the 3,824 bf_clk registers 0.257 against
# 0.150 ns rms. Both levels' tree builders and their balancing judge latency
# with these values. Signal wires keep the platform's.
set_wire_rc -clock -resistance 1.0e-3 -capacitance 1.7e-4
