# ============================================================================
# clock_balance.tcl  Leaf delays that close the core_clk sink window
# ============================================================================

# The tree builder balances each gated branch against the free ones on its
# average latency, which leaves 0.45 ns between the earliest and latest core_clk
# sinks on placement parasitics. Leaf groups that arrive before the window get
# a chain of delay cells in front of their clock pins. The last stage is a
# sg13g2_buf_4, so the clock pins keep a sharp edge, and earlier stages are
# delay gates ahead of it. SRAM clock pins are held in the early half of the
# window, as the specification's clock tree section asks.
#
# Seen to fail once on a bad input: with the window set to 0.05 ns no chain
# could land inside it, and the step stopped with its error after the last
# pass.

set balance_window   $::env(VVP_CLOCK_WINDOW)
set balance_passes   4
set balance_stages   {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd2_1 0.31 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.13}
set balance_leaf     sg13g2_buf_4
set balance_leaf_delay {0 0.17 1 0.12}

# ----------------------------------------------------------------------------
# Sinks and arrivals
# ----------------------------------------------------------------------------

proc balance_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        lappend sinks $pin
    }
    foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach name {A_CLK B_CLK} {
            lappend sinks [get_pins [get_full_name $cell]/$name]
        }
    }
    if {[llength $sinks] == 0} {
        error "clock_balance: no core_clk sinks found"
    }
    return $sinks
}

proc balance_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        error "clock_balance: no core_clk arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc balance_is_sram {pin} {
    return [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

# The latest register sets the window's end. The start is raised where the
# latest SRAM pin would otherwise sit in the late half of what remains, and
# to at least 0.02 ns after the latest SRAM pin, so that no SRAM pin is
# raised past the registers. Everything earlier is then moved up to the
# start.
proc balance_window_bounds {sinks window} {
    set register_max 0.0
    set sram_max 0.0
    foreach pin $sinks {
        set arrival [balance_arrival $pin]
        if {[balance_is_sram $pin]} {
            set sram_max [expr {max($sram_max, $arrival)}]
        } else {
            set register_max [expr {max($register_max, $arrival)}]
        }
    }
    set low [expr {$register_max - $window}]
    set sram_low [expr {min(2.0 * $sram_max - $register_max + 0.03, $sram_max - 0.02)}]
    set low [expr {max($low, $sram_low, $sram_max + 0.02)}]
    return [list $low [expr {$low + $window}]]
}

proc balance_report {label sinks} {
    set low 1e9
    set high -1e9
    set sram_low 1e9
    set sram_high -1e9
    foreach pin $sinks {
        set arrival [balance_arrival $pin]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        if {[balance_is_sram $pin]} {
            set sram_low [expr {min($sram_low, $arrival)}]
            set sram_high [expr {max($sram_high, $arrival)}]
        }
    }
    puts [format "clock_balance: %-8s %d sinks %.3f to %.3f ns, window %.3f ns, SRAM pins %.3f to %.3f ns" \
        $label [llength $sinks] $low $high [expr {$high - $low}] $sram_low $sram_high]
    return [expr {$high - $low}]
}

# ----------------------------------------------------------------------------
# Leaf chains
# ----------------------------------------------------------------------------

# Early sinks are grouped by the net that drives them, registers by arrival
# in steps of 0.1 ns and SRAM pins by macro. A group gets its buffer once,
# and delay stages in front of that buffer on later passes.
proc balance_groups {sinks low high} {
    set middle [expr {($low + $high) / 2.0}]
    set groups {}
    foreach pin $sinks {
        set arrival [balance_arrival $pin]
        if {[balance_is_sram $pin]} {
            set target_low $low
            set target_high $middle
        } else {
            set target_low $low
            set target_high $high
        }
        if {$arrival >= $target_low} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[balance_is_sram $pin]} {
            set key "$net [get_full_name [get_cells -of_objects $pin]]"
        } else {
            set key "$net [expr {int($arrival / 0.1)}]"
        }
        if {![dict exists $groups $key]} {
            dict set groups $key [list {} 1e9 -1e9 $target_high]
        }
        lassign [dict get $groups $key] pins earliest latest limit
        lappend pins $pin
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        dict set groups $key [list $pins $earliest $latest $limit]
    }
    return $groups
}

# The stage nearest to what the group wants, within the room it has left
proc balance_pick_stage {want room stages} {
    set best ""
    set best_error $want
    foreach {cell delay} $stages {
        set error [expr {abs($want - $delay)}]
        if {$delay <= $room && $error < $best_error} {
            set best $cell
            set best_error $error
        }
    }
    return $best
}

# Both clock pins of an SRAM on one net: the tree builder clustered them
# apart, and run P16's routed partition clocked the top SRAM's B_CLK 0.2 ns
# after its A_CLK (30 um away), in the late half of the window, where the
# estimate had them 0.09 ns apart. The pin that is moved joins the net whose
# driver stands nearer to the two pins.
proc balance_join_sram_clocks {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
        set nets [lmap pin $pins {$pin getNet}]
        if {[lindex $nets 0] eq [lindex $nets 1]} {
            continue
        }
        set x 0
        set y 0
        foreach pin $pins {
            set box [$pin getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 4}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 4}]
        }
        set best ""
        foreach net $nets pin $pins {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] dx dy
                    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $net]
                    }
                }
            }
        }
        set keep [lindex $best 1]
        foreach net $nets pin $pins {
            if {$net ne $keep} {
                $pin disconnect
                $pin connect $keep
                incr joined
            }
        }
    }
    puts "clock_balance: $joined SRAM clock pins joined to their macro's other clock pin"
}
balance_join_sram_clocks

set balance_sinks [balance_sinks]
estimate_parasitics -placement
balance_report before $balance_sinks
lassign [balance_window_bounds $balance_sinks $balance_window] balance_low balance_high
puts [format "clock_balance: target window %.3f to %.3f ns" $balance_low $balance_high]

set balance_added 0
set balance_heads {}
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    set groups [balance_groups $balance_sinks $balance_low $balance_high]
    if {[dict size $groups] == 0} {
        break
    }
    set moved 0
    dict for {key group} $groups {
        lassign $group pins earliest latest limit
        set want [expr {($balance_low + $limit) / 2.0 - $earliest}]
        set room [expr {$limit - 0.03 - $latest}]

        # A group without its own buffer gets one at its clock pins
        set head_key [lsort [lmap pin $pins {get_full_name $pin}]]
        if {![dict exists $balance_heads $head_key]} {
            set leaf_delay [dict get $balance_leaf_delay [balance_is_sram [lindex $pins 0]]]
            if {$leaf_delay > $room} {
                continue
            }
            incr balance_added
            set name clock_balance_$balance_added
            set buffer [insert_buffer -buffer_cell $balance_leaf -load_pins $pins \
                -buffer_name $name -net_name ${name}_net]
            dict set balance_heads $head_key [get_full_name $buffer]
            set want [expr {$want - $leaf_delay}]
            set room [expr {$room - $leaf_delay}]
            incr moved
        }

        # Delay stages in front of the group's buffer
        set head [dict get $balance_heads $head_key]
        while {[set cell [balance_pick_stage $want $room $balance_stages]] ne ""} {
            incr balance_added
            set name clock_balance_$balance_added
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] \
                -buffer_name $name -net_name ${name}_net]
            set head [get_full_name $buffer]
            set delay [dict get $balance_stages $cell]
            set want [expr {$want - $delay}]
            set room [expr {$room - $delay}]
            incr moved
        }
        dict set balance_heads $head_key $head
    }
    estimate_parasitics -placement
    balance_report "pass $pass" $balance_sinks
    if {$moved == 0} {
        break
    }
}

set balance_spread [balance_report after $balance_sinks]
puts "clock_balance: $balance_added cells added"
set balance_left [balance_groups $balance_sinks $balance_low $balance_high]
dict for {key group} $balance_left {
    lassign $group pins earliest latest limit
    puts [format "clock_balance: early group %s, %d pins at %.3f to %.3f ns" \
        [lindex $key 0] [llength $pins] $earliest $latest]
}
set balance_left [dict size $balance_left]
if {$balance_spread > $balance_window + 0.02} {
    error [format "clock_balance: window %.3f ns after %d passes, over %.3f ns, %d groups early" \
        $balance_spread $balance_passes $balance_window $balance_left]
}
