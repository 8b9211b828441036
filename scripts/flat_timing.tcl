# ============================================================================
# flat_timing.tcl  Flat setup or hold across the partition boundaries
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# The func mode times every functional path; the shift mode adds scan_en,
# which func holds at 0, from its port to every scan enable and clock-gate
# test enable inside the partitions as well as in the top.
if {$argc != 9} {
    puts "FAIL flat timing: arguments are func|shift slow|fast TOP_NETLIST TOP_SPEF LANE_NETLIST\
LANE0_SPEF LANE1_SPEF LANE2_SPEF LANE3_SPEF, got $argc"
    exit 1
}
lassign $argv mode corner top_netlist top_spef lane_netlist
set lane_spefs [lrange $argv 5 8]
if {$mode eq "func"} {
    set name "flat timing $corner"
} else {
    set name "flat timing $mode $corner"
}

set problems [load_flat_design $corner $top_netlist $top_spef $lane_netlist $lane_spefs $mode]
if {[llength $problems]} {
    foreach problem $problems {
        puts "  input: $problem"
    }
    puts "FAIL $name: [llength $problems] input problems, first: [lindex $problems 0]"
    exit 1
}
set sta_recovery_removal_checks_enabled 1

# ============================================================================
# Paths
# ============================================================================

# Failure seen once on a bad input: the copy of the lane SPEF given for
# u_lane3 kept its name map and only the first of its nets, and the session
# stopped on 12,733 unannotated drivers in u_lane3.

# Setup at the slow corner, hold at the fast one
if {$corner eq "slow"} {
    set delay max
    set check setup
} else {
    set delay min
    set check hold
}

# Every pin of a partition, the clock pins aside
set boundary {}
foreach instance $lane_instances {
    foreach pin [get_pins $instance/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port ni {core_clk ring_clk}} {
            lappend boundary $pin
        }
    }
}
puts "flat: [llength $boundary] partition pins in the crossing set"

report_checks -path_delay $delay -format full_clock -digits 3 -fields {slew capacitance fanout}
report_tns -$delay

# Worst of all paths
set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
set worst_all [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e9 : ""}]

# Crossing slack is read from the pin slacks of the loads behind each
# partition pin (inside for an input, outside for an output), because
# OpenSTA's -through on the partition pins themselves ran for hours.
proc is_diode {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    return [expr {$cell ne "" && $cell ne "NULL" && [get_property $cell ref_name] eq "sg13g2_antennanp"}]
}

set entries {}
foreach pin $boundary {
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
        if {[get_property $load direction] ne "input" || [is_diode $load]} {
            continue
        }
        lappend entries [list $load [get_full_name $pin]]
    }
}
set worst_crossing ""
set worst_entry ""
set pin_slacks {}
foreach entry $entries {
    lassign $entry load boundary_name
    set slack [get_property $load slack_$delay]
    if {$slack eq "INF"} {
        continue
    }
    lappend pin_slacks [list $slack $boundary_name [get_full_name $load]]
    if {$worst_crossing eq "" || $slack < $worst_crossing} {
        set worst_crossing $slack
        set worst_entry $load
    }
}
puts "flat: [llength $entries] loads behind [llength $boundary] partition pins"
if {$worst_entry ne ""} {
    report_checks -path_delay $delay -through $worst_entry -format full_clock -digits 3 \
        -fields {slew capacitance fanout}
}
puts [format "  %-34s %-52s %10s" "Partition pin, 20 worst" "Load" "$check (ns)"]
foreach entry [lrange [lsort -real -index 0 $pin_slacks] 0 19] {
    lassign $entry slack boundary_name load_name
    puts [format "  %-34s %-52s %10.3f" $boundary_name $load_name $slack]
}

# ============================================================================
# Unconstrained crossings
# ============================================================================

# Endpoints behind the partition pins, diodes and case-analysis dead ends aside
set endpoints {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
    dict set endpoints [get_full_name $pin] 1
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        dict set endpoints [get_full_name $pin] 1
    }
}
set crossing {}
set dead_ends 0
foreach pin $boundary {
    foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
        set end_name [get_full_name $end]
        if {[dict exists $crossing $end_name]} {
            continue
        }
        if {[dict exists $endpoints $end_name]} {
            dict set crossing $end_name $end
        } elseif {![is_diode $end]} {
            incr dead_ends
        }
    }
}
# An endpoint whose hold an exception of the SDC removes but whose setup is
# timed is counted apart: in shift, test mode's reset bypass takes the reset
# ports straight to the partitions' reset pins, whose removal the SDC sets
# false as for every asynchronous reset assertion (run P26: 2,308 such
# pins), while their recovery stays bounded.
set unconstrained {}
set setup_only 0
dict for {end_name end} $crossing {
    if {[get_property $end slack_$delay] eq "INF"} {
        if {$delay eq "min" && [get_property $end slack_max] ne "INF"} {
            incr setup_only
            continue
        }
        lappend unconstrained $end_name
    }
}
set crossing_ends [dict size $crossing]
puts "flat: $crossing_ends crossing endpoints, $dead_ends fanout ends at arcs disabled by case analysis"
if {$delay eq "min"} {
    puts "flat: $setup_only crossing endpoints timed for setup only, their hold removed by an exception"
}
foreach pin [lrange $unconstrained 0 19] {
    puts "  unconstrained crossing endpoint $pin"
}

# ============================================================================
# Verdict
# ============================================================================

set failures {}
foreach {label slack} [list all $worst_all crossing $worst_crossing] {
    if {$slack eq ""} {
        lappend failures "no $label $check path"
    } elseif {$slack < 0} {
        lappend failures [format "%s %s slack %.3f ns" $label $check $slack]
    }
}
if {$crossing_ends == 0} {
    lappend failures "no endpoint reached through a partition pin"
}
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained crossing endpoints"
}

proc shown {slack} {
    if {$slack eq ""} {
        return none
    }
    return [format "%+.3f ns" $slack]
}
set figures "worst $check [shown $worst_all] all paths, [shown $worst_crossing] across partitions,\
$crossing_ends crossing endpoints, [llength $unconstrained] unconstrained"
if {$delay eq "min"} {
    append figures ", $setup_only with hold excepted"
}
if {[llength $failures]} {
    puts "FAIL $name: [join $failures {, }]; $figures"
    exit 1
}
puts "PASS $name: $figures"
