# ============================================================================
# vvp.sdc  Top-level constraints, flow and sign-off modes
# ============================================================================

# Mode: func and shift come from sign-off. The flow runs func with scan_en
# left free.
set sdc_mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {flow func shift}} {
    error "vvp.sdc: unknown mode $sdc_mode"
}
set clock_tree_ready [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================

set link_period 10.0
set slow_period 40.0
if {$sdc_mode eq "shift"} {
    set link_period 40.0
}

# core_clk is created on the PLL output pin, ahead of the test mux. In shift
# the mux passes scan_clk instead, which then clocks the core domain.
if {$sdc_mode eq "shift"} {
    set core_clock scan_clk
} else {
    set core_clock core_clk
    create_clock -name core_clk -period 8.695 [get_pins u_pll/CLK_OUT]
}
create_clock -name scan_clk -period $slow_period [get_ports scan_clk]
create_clock -name bf_clk -period $link_period [get_ports bf_clk]
create_clock -name fb_clk -period $link_period [get_ports fb_clk]
create_clock -name ring_clk -period $slow_period [get_ports ring_clk]
create_clock -name pll_ref_clk -period $slow_period [get_ports pll_ref_clk]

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

# test_mode selects the core clock at the test mux, so every mode fixes it.
# scan_en is fixed at 0 in func only. In shift and in the flow it is an
# input, timed for setup and hold (Test controls, below).
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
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

set core_at [at_mean_arrival $core_clock]
set bf_at [at_mean_arrival bf_clk]
set fb_at [at_mean_arrival fb_clk]
set ring_at [at_mean_arrival ring_clk]

# Test ports have 40% of their clock's period in func, and every port has
# 16 ns in shift.
if {$sdc_mode eq "shift"} {
    set link_outside 16.0
    set ring_outside 16.0
    set core_test_outside 16.0
    set link_test_outside 16.0
    set ring_test_outside 16.0
} else {
    set link_outside 4.5
    set ring_outside 16.0
    set core_test_outside [expr {0.4 * 8.695}]
    set link_test_outside [expr {0.4 * $link_period}]
    set ring_test_outside [expr {0.4 * $slow_period}]
}

# Beamformer links, bf_clk
set bf_inputs [get_ports {bf?_data[*] bf?_law[*] bf?_flags[*] bf?_valid}]
set bf_outputs [get_ports {bf?_ready}]
set_input_delay {*}$bf_at -max $link_outside $bf_inputs
set_input_delay {*}$bf_at -min 0.0 $bf_inputs
set_output_delay {*}$bf_at -max $link_outside $bf_outputs
set_output_delay {*}$bf_at -min 0.0 $bf_outputs

# Frame-buffer link, fb_clk
set fb_inputs [get_ports {fb_ready}]
set fb_outputs [get_ports {fb_data[*] fb_first fb_last fb_valid}]
set_input_delay {*}$fb_at -max $link_outside $fb_inputs
set_input_delay {*}$fb_at -min 0.0 $fb_inputs
set_output_delay {*}$fb_at -max $link_outside $fb_outputs
set_output_delay {*}$fb_at -min 0.0 $fb_outputs

# Register ring, ring_clk
set ring_inputs [get_ports {ring_in[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid}]
set_input_delay {*}$ring_at -max $ring_outside $ring_inputs
set_input_delay {*}$ring_at -min 0.0 $ring_inputs
set_output_delay {*}$ring_at -max $ring_outside $ring_outputs
set_output_delay {*}$ring_at -min 0.0 $ring_outputs

# Top scan chains: 0 to 6 bf_clk, 7 to 13 the core domain, 14 fb_clk and
# 15 ring_clk. Lane k has bits 16+8k to 23+8k, its first seven chains in the
# core domain and its last one in ring_clk. The stitching uses the same split.
set bf_scan {}
set core_scan {}
set fb_scan {}
set ring_scan {}
for {set chain 0} {$chain < 48} {incr chain} {
    if {$chain < 7} {
        lappend bf_scan $chain
    } elseif {$chain < 14} {
        lappend core_scan $chain
    } elseif {$chain == 14} {
        lappend fb_scan $chain
    } elseif {$chain == 15 || $chain % 8 == 7} {
        lappend ring_scan $chain
    } else {
        lappend core_scan $chain
    }
}
foreach {at outside chains} [list \
        $bf_at $link_test_outside $bf_scan \
        $core_at $core_test_outside $core_scan \
        $fb_at $link_test_outside $fb_scan \
        $ring_at $ring_test_outside $ring_scan] {
    set scan_inputs [get_ports [lmap chain $chains {string cat "scan_in\[" $chain "\]"}]]
    set scan_outputs [get_ports [lmap chain $chains {string cat "scan_out\[" $chain "\]"}]]
    set_input_delay {*}$at -max $outside $scan_inputs
    set_input_delay {*}$at -min 0.0 $scan_inputs
    set_output_delay {*}$at -max $outside $scan_outputs
    set_output_delay {*}$at -min 0.0 $scan_outputs
}

# Test controls. test_mode is held constant in both sign-off modes, and
# scan_en in func. In shift scan_en switches between shift and capture and
# reaches the scan enables and clock-gate test enables of every domain. It
# is timed there from the core clock, like test_mode, with 16 ns outside
# and at least 0 ns: into the core domain as a port path, and into the bf,
# fb and ring domains as a path between clocks that run in phase from the
# tester, timed for setup and hold against each register's own clock
# (Clock crossings, below).
set_input_delay {*}$core_at -max $core_test_outside [get_ports test_mode]
set_input_delay {*}$core_at -min 0.0 [get_ports test_mode]
if {$sdc_mode ne "flow"} {
    set_input_delay {*}$core_at -max $core_test_outside [get_ports scan_en]
    set_input_delay {*}$core_at -min 0.0 [get_ports scan_en]
}

# In the flow, whose clocks run at their func periods, scan_en gets one
# input delay in each domain, counted from that domain's mean register
# arrival: 0 ns, with the setup bound set below, and a minimum of 0 ns, so
# that the flow repairs the hold of every scan enable against its own clock.
if {$sdc_mode eq "flow"} {
    set scan_en_outside 0.0
    set scan_en_domains [list $core_clock $core_at bf_clk $bf_at fb_clk $fb_at ring_clk $ring_at]
    foreach {clock at} $scan_en_domains {
        set_input_delay {*}$at -max $scan_en_outside -add_delay [get_ports scan_en]
        set_input_delay {*}$at -min 0.0 -add_delay [get_ports scan_en]
    }
    # Each domain's input delay above describes scan_en against that
    # domain's clock. An arrival counted from one domain's clock and captured
    # by another's, at the func periods of the flow, describes no edge that
    # the tester makes, so in the flow scan_en's paths between two of these
    # clocks are false; each scan enable stays timed from its own clock.
    foreach {clock at} $scan_en_domains {
        set others {}
        foreach {other other_at} $scan_en_domains {
            if {$other ne $clock} {
                lappend others $other
            }
        }
        # scan_en from this domain's clock to the others': false, as above
        set_false_path -from [get_clocks $clock] -through [get_ports scan_en] -to [get_clocks $others]
    }
}

# ============================================================================
# Asynchronous inputs
# ============================================================================

# The resets are asserted asynchronously. The zero input delay only marks the
# ports as timed, and the bound below limits their spread to one core period.
set_input_delay -clock $core_clock 0.0 [get_ports core_rst_n]
set_input_delay -clock bf_clk 0.0 [get_ports bf_rst_n]
set_input_delay -clock fb_clk 0.0 [get_ports fb_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n bf_rst_n fb_rst_n ring_rst_n}] 8.695
set_false_path -hold -from [get_ports {core_rst_n bf_rst_n fb_rst_n ring_rst_n}]

# The PLL lock leaves on a pll_ref_clk edge and is asynchronous to the ring
# synchronizer and the core reset gate that it reaches. OpenSTA takes no
# inner pin after -from, so the bound names the PLL pin with -through.
set_max_delay -ignore_clock_latency -through [get_pins u_pll/LOCK] 8.695
set_false_path -hold -through [get_pins u_pll/LOCK]

# In the flow, whose clocks run at their func periods, scan_en switches
# only at the 40 ns test period after its 16 ns outside delay, so its setup
# is bounded to the 24 ns that leaves. Its hold is timed from each domain's
# input delay above.
if {$sdc_mode eq "flow"} {
    set_max_delay -ignore_clock_latency -from [get_ports scan_en] [expr {40.0 - 16.0}]
}

# ============================================================================
# Clock crossings
# ============================================================================

# Every crossing out of the core domain is launched by a core register. In
# shift the bounds below start at those registers' clock pins, so that
# scan_en, timed from the core clock (Test controls), reaches the other
# domains' scan enables as a timed path between clocks that run in phase
# from the tester rather than under a crossing bound. A partition has a
# clock pin of each domain, and all_registers gives both, so only the pins
# that the core clock reaches are kept. In func and in the flow the bounds
# start at the clock.
if {$sdc_mode eq "shift"} {
    set core_launch {}
    foreach pin [all_registers -clock $core_clock -clock_pins] {
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $core_clock] >= 0} {
            lappend core_launch $pin
        }
    }
} else {
    set core_launch [get_clocks $core_clock]
}

# Input FIFOs: Gray pointers and the flush cross between bf_clk and the core
# domain through synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks bf_clk] -to [get_clocks $core_clock] 8.695
set_max_delay -ignore_clock_latency -from $core_launch -to [get_clocks bf_clk] 8.695
set_false_path -hold -from [get_clocks bf_clk] -to [get_clocks $core_clock]
set_false_path -hold -from $core_launch -to [get_clocks bf_clk]

# Output FIFO: Gray pointers and the flush between the core domain and fb_clk
set_max_delay -ignore_clock_latency -from $core_launch -to [get_clocks fb_clk] 8.695
set_max_delay -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks $core_clock] 8.695
set_false_path -hold -from $core_launch -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks $core_clock]

# Ring nodes: request and acknowledge handshakes with the core registers,
# and the PLL enable into the core reset gate
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks $core_clock] 8.695
set_max_delay -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk] 8.695
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks $core_clock]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
