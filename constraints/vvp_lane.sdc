# ============================================================================
# vvp_lane.sdc  Lane partition constraints, flow and sign-off modes
# ============================================================================

# Mode: func and shift come from sign-off, the flow runs its own mode with
# test_mode and scan_en left free.
set sdc_mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {flow func shift}} {
    error "vvp_lane.sdc: unknown mode $sdc_mode"
}
set clock_tree_ready [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================

set core_period 8.695
set ring_period 40.0
if {$sdc_mode eq "shift"} {
    set core_period 40.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$clock_tree_ready} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ============================================================================
# Test mode
# ============================================================================

# Sign-off modes fix test_mode, and func fixes scan_en at 0. The flow leaves
# both free so that the reset bypass and the shift paths are sized and
# hold-repaired as well. In shift and in the flow scan_en is an input, timed
# for setup and hold (Test controls, below).
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================

if {![info exists ::env(SDC_IDEAL_DRIVERS)] || !$::env(SDC_IDEAL_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Port budgets
# ============================================================================

# Of the 8.695 ns period, 1.2 ns is held back for uncertainty, skew between
# the levels and derate, 4.5 ns is the top's and 3.0 ns the partition's, so
# the outside delay is 8.695 - 3.0 = 5.695 ns. The 40 ns ring keeps the same
# partition share, 40 * 3.0 / 8.695 = 13.8 ns, and 26.2 ns outside. In shift
# every port has the top's 16 ns outside.
if {$sdc_mode eq "shift"} {
    set core_outside 16.0
    set ring_outside 16.0
} else {
    set core_outside 5.695
    set ring_outside 26.2
}

set core_at [at_mean_arrival core_clk]
set ring_at [at_mean_arrival ring_clk]

# Lane input stream and readout, core_clk
set core_inputs [get_ports {in_valid in_flags[*] in_data[*] in_geometry[*] rd_ready}]
set core_outputs [get_ports {in_ready rd_valid rd_data[*] rd_last}]
set_input_delay {*}$core_at -max $core_outside $core_inputs
set_input_delay {*}$core_at -min 0.0 $core_inputs
set_output_delay {*}$core_at -max $core_outside $core_outputs
set_output_delay {*}$core_at -min 0.0 $core_outputs

# Register ring hop, ring_clk
set ring_inputs [get_ports {ring_in[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid}]
set_input_delay {*}$ring_at -max $ring_outside $ring_inputs
set_input_delay {*}$ring_at -min 0.0 $ring_inputs
set_output_delay {*}$ring_at -max $ring_outside $ring_outputs
set_output_delay {*}$ring_at -min 0.0 $ring_outputs

# Scan chains 0 to 6 hold core_clk registers and chain 7 the ring_clk
# registers. The stitching in the flow uses the same split.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_at -max $core_outside $core_scan_in
set_input_delay {*}$core_at -min 0.0 $core_scan_in
set_output_delay {*}$core_at -max $core_outside $core_scan_out
set_output_delay {*}$core_at -min 0.0 $core_scan_out
set_input_delay {*}$ring_at -max $ring_outside [get_ports {scan_in[7]}]
set_input_delay {*}$ring_at -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_at -max $ring_outside [get_ports {scan_out[7]}]
set_output_delay {*}$ring_at -min 0.0 [get_ports {scan_out[7]}]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# The resets are asserted asynchronously. The zero input delay only marks the
# ports as timed, and the bound below limits their spread to one core period.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 8.695
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ============================================================================
# Test controls
# ============================================================================

# In the flow test_mode is a free input that selects the reset bypass. Bound
# it like the resets; it is constant in both sign-off modes.
if {$sdc_mode eq "flow"} {
    set_input_delay -clock core_clk 0.0 [get_ports test_mode]
    set_max_delay -ignore_clock_latency -from [get_ports test_mode] 8.695
    set_false_path -hold -from [get_ports test_mode]
}

# scan_en switches between shift and capture and reaches the scan enables
# and clock-gate test enables of both domains. In shift it is timed from the
# core clock with 16 ns outside and at least 0 ns: into the core domain as a
# port path, and into the ring domain as a path between clocks that run in
# phase from the tester, timed for setup and hold against the ring clock
# (Clock crossings, below).
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_at -max $core_outside [get_ports scan_en]
    set_input_delay {*}$core_at -min 0.0 [get_ports scan_en]
}

# In the flow, whose core clock runs at its func period, scan_en gets one
# input delay in each domain, counted from that domain's mean register
# arrival: 0 ns, with the setup bound set below, and a minimum of 0 ns, so
# that the flow repairs the hold of every scan enable against its own clock.
if {$sdc_mode eq "flow"} {
    set scan_en_outside 0.0
    foreach at [list $core_at $ring_at] {
        set_input_delay {*}$at -max $scan_en_outside -add_delay [get_ports scan_en]
        set_input_delay {*}$at -min 0.0 -add_delay [get_ports scan_en]
    }
    # Each input delay above describes scan_en against one domain's clock.
    # An arrival counted from one clock and captured by the other, at the
    # func period of the flow, describes no edge that the tester makes, so in
    # the flow scan_en's paths between the two clocks are false; each scan
    # enable stays timed from its own clock.
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    # scan_en from ring_clk to core_clk: false, as above
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}
if {$sdc_mode eq "flow"} {
    # In the flow, whose core clock runs at its func period, scan_en switches
    # only at the 40 ns test period; it keeps the bound of one core period
    # that it had with the resets.
    set_max_delay -ignore_clock_latency -from [get_ports scan_en] 8.695
}

# ============================================================================
# Clock crossings
# ============================================================================

# The ring node reaches the core registers through a request and acknowledge
# handshake with synchronizers. Each direction keeps a bound of one core
# period and no hold check. Every crossing out of the core domain is
# launched by a core register. In shift the bound from the core domain
# starts at those registers' clock pins, so that scan_en, timed from the
# core clock (Test controls), reaches the ring domain's scan enables as a
# timed path between clocks that run in phase from the tester rather than
# under a crossing bound. In func and in the flow it starts at the clock.
if {$sdc_mode eq "shift"} {
    set core_launch {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] >= 0} {
            lappend core_launch $pin
        }
    }
} else {
    set core_launch [get_clocks core_clk]
}
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 8.695
set_max_delay -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk] 8.695
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
