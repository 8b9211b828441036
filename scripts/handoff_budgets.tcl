# ============================================================================
# handoff_budgets.tcl  Partition port budgets beside their flat figures
# ============================================================================

# Each boundary's figure is the outside delay that the top actually leaves
# the partition at the slow corner, counted like the partition's own SDC
# from the mean clock arrival of its registers:
#   input   data arrival at the first leaf pin inside, minus that mean
#   output  period plus that mean, minus the setup uncertainty and the
#           required time at the last leaf pin inside
# so the wires up to the partition's first or last cell count to the top.
# A figure above the budget means that the top takes more than its share.
#
# Failure seen once on a bad input: with the partition's func SDC edited to
# 5.9 ns on in_valid, it printed "FAIL hand-off budgets: the partition's SDC
# gives in_valid 5.900 ns, the split 5.695 ns".

source [file join [file dirname [info script]] flat_session.tcl]

set name "hand-off budgets"
if {$argc != 9} {
    puts "FAIL $name: arguments are LANE_FUNC_SDC OUT_DIR TOP_NETLIST TOP_SPEF LANE_NETLIST\
LANE0_SPEF LANE1_SPEF LANE2_SPEF LANE3_SPEF, got $argc"
    exit 1
}
lassign $argv lane_sdc out_dir top_netlist top_spef lane_netlist
set lane_spefs [lrange $argv 5 8]

# ============================================================================
# Split
# ============================================================================

# The specification's split of a core period between the levels, and the
# same partition share of the ring period
set reserve 1.2
set top_share 4.5
set partition_share 3.0
set core_period 8.695
set ring_period 40.0
set ring_share [expr {round($ring_period * $partition_share / $core_period * 10) / 10.0}]
set budget(core) [expr {$core_period - $partition_share}]
set budget(ring) [expr {$ring_period - $ring_share}]
set setup_uncertainty 0.26

# Group, clock domain, direction, pin patterns and SDC ports
set groups {
    core_in  core input  {in_* rd_ready}  {in_valid in_flags[*] in_data[*] in_geometry[*] rd_ready}
    core_out core output {in_ready rd_*}  {in_ready rd_valid rd_data[*] rd_last}
    ring_in  ring input  {ring_in*}       {ring_in[*] ring_in_valid}
    ring_out ring output {ring_out*}      {ring_out[*] ring_out_valid}
}
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist vvp_pll}

# The partition's func SDC must carry the split on every port of a group
if {![file readable $lane_sdc]} {
    puts "FAIL $name: missing input $lane_sdc"
    exit 1
}
set file [open $lane_sdc]
set sdc_lines [split [read $file] "\n"]
close $file
set problems {}
set reference(core) ""
set reference(ring) ""
set parsed 0
foreach line $sdc_lines {
    if {![regexp {^set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{(\w+)\}\] -max -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(\S+)\}\]$} \
            $line -> direction value clock pin port]} {
        continue
    }
    incr parsed
    set base [regsub {\[.*$} $port ""]
    if {[string match scan_* $base]} {
        continue
    }
    set domain [expr {$clock eq "core_clk" ? "core" : "ring"}]
    set reference($domain) $pin
    if {abs($value - $budget($domain)) > 0.0005} {
        lappend problems [format "the partition's SDC gives %s %.3f ns, the split %.3f ns" $port $value $budget($domain)]
    }
}
if {$parsed == 0 || $reference(core) eq "" || $reference(ring) eq ""} {
    lappend problems "no port budget with a reference pin found in $lane_sdc"
}
if {[llength $problems]} {
    puts "FAIL $name: [lindex $problems 0]"
    exit 1
}

# ============================================================================
# Flat figures
# ============================================================================

set problems [load_flat_design slow $top_netlist $top_spef $lane_netlist $lane_spefs]
if {[llength $problems]} {
    foreach problem $problems {
        puts "  input: $problem"
    }
    puts "FAIL $name: [llength $problems] input problems, first: [lindex $problems 0]"
    exit 1
}
sta::worst_slack_cmd max

# Mean register clock arrival of each partition copy, in ns
set latencies [::clock_arrival::latencies $macros]
foreach instance $lane_instances {
    foreach clock {core_clk ring_clk} {
        set times {}
        if {[dict exists $latencies $clock]} {
            dict for {pin corners} [dict get $latencies $clock] {
                if {[string match $instance/* [get_full_name $pin]]} {
                    lappend times [expr {[lindex [dict values $corners] 0] * 1e9}]
                }
            }
        }
        if {![llength $times]} {
            puts "FAIL $name: no $clock register found in $instance"
            exit 1
        }
        set mean($instance,$clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "budgets: %s %s mean register clock arrival %.3f ns over %d registers" \
            $instance $clock $mean($instance,$clock) [llength $times]]
    }
}

proc is_diode {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    return [expr {$cell ne "" && $cell ne "NULL" && [get_property $cell ref_name] eq "sg13g2_antennanp"}]
}

# Leaf pins inside the partition next to a boundary pin
proc inside_pins {pin direction} {
    if {$direction eq "input"} {
        set found [get_fanout -from $pin -flat -pin_levels 1]
    } else {
        set found [get_fanin -to $pin -flat -pin_levels 1]
    }
    set instance [lindex [split [get_full_name $pin] /] 0]
    set inside {}
    foreach leaf $found {
        if {[get_property $leaf is_hierarchical] || [is_diode $leaf]} {
            continue
        }
        if {[string match $instance/* [get_full_name $leaf]] && [get_property $leaf direction] eq $direction} {
            lappend inside $leaf
        }
    }
    return $inside
}

proc figure {leaf direction period mean} {
    global setup_uncertainty
    set figure ""
    foreach edge {rise fall} {
        set arrival [get_property $leaf arrival_max_$edge]
        if {$arrival eq "INF" || $arrival eq "-INF" || $arrival eq ""} {
            continue
        }
        if {$direction eq "input"} {
            set value [expr {$arrival - $mean}]
        } else {
            set slack [get_property $leaf slack_max_$edge]
            if {$slack eq "INF" || $slack eq ""} {
                continue
            }
            set value [expr {$period + $mean - $setup_uncertainty - ($arrival + $slack)}]
        }
        if {$figure eq "" || $value > $figure} {
            set figure $value
        }
    }
    return $figure
}

set rows {}
set over {}
foreach {group domain direction patterns ports} $groups {
    set period [expr {$domain eq "core" ? $core_period : $ring_period}]
    set worst ""
    set worst_pin ""
    set counted 0
    foreach instance $lane_instances {
        set pins {}
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $instance/$pattern] {
                if {[get_property $pin direction] eq $direction} {
                    lappend pins $pin
                }
            }
        }
        foreach pin [lsort -unique $pins] {
            foreach leaf [inside_pins $pin $direction] {
                set value [figure $leaf $direction $period $mean($instance,${domain}_clk)]
                if {$value eq ""} {
                    continue
                }
                incr counted
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
    if {$worst eq ""} {
        lappend problems "no timed pin in group $group"
        continue
    }
    set margin [expr {$budget($domain) - $worst}]
    lappend rows [list $group $direction ${domain}_clk $budget($domain) $worst $margin $worst_pin $counted]
    if {$margin < 0} {
        lappend over [format "%s %.3f ns over its budget at %s" $group [expr {-$margin}] $worst_pin]
    }
}
if {[llength $problems]} {
    puts "FAIL $name: [lindex $problems 0]"
    exit 1
}

# ============================================================================
# Outputs
# ============================================================================

file mkdir $out_dir
set table [open $out_dir/vvp_lane_budget.txt w]
puts $table "# Partition port budgets and the flat figures of the slow corner (func mode)"
puts $table "# Generated by scripts/handoff_budgets.tcl from the hand-off netlists and SPEF"
puts $table [format "%-9s %-7s %-9s %11s %11s %11s  %-28s %s" \
    Group Dir Clock "Budget(ns)" "Flat(ns)" "Margin(ns)" "Worst pin" "Leaf pins"]
foreach row $rows {
    lassign $row group direction clock value worst margin pin counted
    puts $table [format "%-9s %-7s %-9s %11.3f %11.3f %11.3f  %-28s %d" \
        $group $direction $clock $value $worst $margin $pin $counted]
    puts [format "budgets: %-9s %-7s budget %7.3f ns, flat %7.3f ns, margin %+.3f ns at %s" \
        $group $direction $value $worst $margin $pin]
}
close $table

set sdc [open $out_dir/vvp_lane_budget.sdc w]
puts $sdc "# ============================================================================"
puts $sdc "# vvp_lane_budget.sdc  Partition port budgets from the top, func mode"
puts $sdc "# ============================================================================"
puts $sdc ""
puts $sdc "# Generated by scripts/handoff_budgets.tcl. The delays count from the clock"
puts $sdc "# arrival of the reference register, the one nearest the mean of the"
puts $sdc "# partition's registers. The flat figure of each group is the worst of the"
puts $sdc "# four copies at the slow corner."
puts $sdc ""
puts $sdc "create_clock -name core_clk -period [format %.3f $core_period] \[get_ports core_clk\]"
puts $sdc "create_clock -name ring_clk -period [format %.1f $ring_period] \[get_ports ring_clk\]"
puts $sdc "set_clock_uncertainty -setup $setup_uncertainty \[all_clocks\]"
puts $sdc "set_clock_uncertainty -hold 0.05 \[all_clocks\]"
puts $sdc "set_case_analysis 0 \[get_ports test_mode\]"
puts $sdc "set_case_analysis 0 \[get_ports scan_en\]"
foreach {group domain direction patterns ports} $groups {
    set row [lsearch -inline -index 0 $rows $group]
    lassign $row -> -> clock value worst margin pin
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    puts $sdc ""
    puts $sdc [format "# %s, flat %.3f ns at %s, margin %+.3f ns" $group $worst $pin $margin]
    foreach limit {max min} amount [list [format %.3f $value] 0.0] {
        puts $sdc "$command $amount -clock $clock -$limit -reference_pin \[get_pins {$reference($domain)}\] \[get_ports {$ports}\]"
    }
}
close $sdc

set summary [join [lmap row $rows {format "%s %+.3f" [lindex $row 0] [lindex $row 5]}] ", "]
if {[llength $over]} {
    puts "FAIL $name: [join $over {, }]"
    exit 1
}
puts "PASS $name: margins $summary ns against the split"
