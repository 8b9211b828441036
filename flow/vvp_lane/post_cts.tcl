# ============================================================================
# post_cts.tcl  Leaf clock balance, port register skew, shared repair
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(VVP_SDC)
estimate_parasitics -placement

source $::env(VVP_ROOT)/flow/vvp_lane/clock_balance.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM input hold
# ----------------------------------------------------------------------------

# With the SRAM clock pins inside the register window, the SRAM inputs need
# about 0.93 ns of hold at the slow corner from delay in their data paths.
# Routing read them up to 0.23 ns worse than global route had (u_top_sram
# B_DIN[2] at -0.13 ns after a repair to +0.1 ns), so the flow's repairs see
# 0.3 ns more hold uncertainty at the SRAM clock pins than the SDC gives.
# Sign-off reads the SDC alone.
set sram_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach name {A_CLK B_CLK} {
        lappend sram_clock_pins [get_pins [get_full_name $cell]/$name]
    }
}
set_clock_uncertainty -hold 0.35 $sram_clock_pins

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds the port registers to 0.5 ns of their mean. Each register
# more than 0.1 ns early gets clock buffers in front of its clock pin until it
# is within 0.1 ns. On the tree without leaf balancing, the one register that
# sign-off read 0.56 ns early on the routed partition (runs P7 and P10) was
# 0.125 ns early on placement parasitics, under the earlier thresholds of
# 0.3 and 0.2 ns.
set port_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^(input_|in_ready|rd_valid|rd_data|rd_last)} $name]} {
        lappend port_pins $pin
    }
}
if {[llength $port_pins] == 0} {
    error "post_cts: no port registers found"
}

proc port_arrivals {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set mean [port_arrivals $port_pins]
set delayed 0
foreach pin $port_pins {
    set stage 0
    while {[get_property $pin arrival_max_rise] < $mean - 0.1 && $stage < 6} {
        incr stage
        incr delayed
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
            -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_${delayed}_net
        estimate_parasitics -placement
    }
}
set early 0
foreach pin $port_pins {
    if {[get_property $pin arrival_max_rise] < $mean - 0.1} {
        incr early
    }
}
puts [format "post_cts: %d port registers, mean clock arrival %.3f ns, %d delay buffers, %d still early" \
    [llength $port_pins] $mean $delayed $early]

# Input port hold: the port budgets count from the mean arrival, and the
# registers that take the inputs arrive up to 0.12 ns after it on the routed
# partition at the fast corner, against the flow's estimate (run P13:
# scan_in[1] to input_flags[1] at -0.002 ns after a repair to 0.1 ns). The
# flow's repairs see 0.15 ns more hold uncertainty at the clock pins of the
# registers that take the inputs; sign-off reads the SDC alone.
set input_pins {}
foreach pin $port_pins {
    if {[string match input_* [get_full_name [get_cells -of_objects $pin]]]} {
        lappend input_pins $pin
    }
}
if {[llength $input_pins] == 0} {
    error "post_cts: no input registers found"
}
set_clock_uncertainty -hold 0.2 $input_pins
puts "post_cts: [llength $input_pins] input registers repaired with 0.2 ns of hold uncertainty"

detailed_placement
source $::env(VVP_ROOT)/flow/post_cts.tcl
