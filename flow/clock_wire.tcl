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
#
# A level may set its own values in VVP_CLOCK_WIRE_RC (ohm and pF per um).
# On the routed lane of run P20, against its extracted arrivals at the slow
# corner, the values above read the lane's 1,811 registers 0.164 ns late on
# average, 0.081 ns rms about that, and 0.301 ns between the extremes, so that
# a window balanced to 0.208 ns routed as 0.369 ns. The lane's clock nets run
# shorter on Metal2 and more on Metal3 to Metal5 than the top's trunks.
set clock_wire_rc {1.0e-3 1.7e-4}
if {[info exists ::env(VVP_CLOCK_WIRE_RC)] && $::env(VVP_CLOCK_WIRE_RC) ne ""} {
    set clock_wire_rc $::env(VVP_CLOCK_WIRE_RC)
}
if {[llength $clock_wire_rc] != 2} {
    error "clock_wire: VVP_CLOCK_WIRE_RC must hold a resistance and a capacitance per um, not '$clock_wire_rc'"
}
lassign $clock_wire_rc clock_wire_r clock_wire_c
set_wire_rc -clock -resistance $clock_wire_r -capacitance $clock_wire_c
puts "clock_wire: clock wires at $clock_wire_r kohm and $clock_wire_c pF per um"

