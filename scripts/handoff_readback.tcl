# ============================================================================
# handoff_readback.tcl  Top timed on the hand-off views, one corner
# ============================================================================

# A tool warning while the views are read fails the check, because a view
# that reads with warnings would time the top on the tool's guesses.
#
# Failure seen once on a bad input: with the pin in_valid taken out of the
# partition's slow Liberty, it printed "FAIL hand-off read-back slow:
# liberty: [WARNING ORD-2002] Liberty cell vvp_lane pin in_valid missing
# from LEF macro., 14 problems", the others being the link's missing port
# on each copy and the SPEF's unconnected nets. Before the stop ahead of
# the timing, the same damage crashed OpenROAD (exit status 139), which
# run_check.sh gave as a FAIL without verdict. With the pin rd_last taken
# out of the partition's LEF, it printed "FAIL hand-off read-back slow:
# vvp_lane: LEF pins without Liberty {}, Liberty pins without LEF
# {rd_last}, 13 problems".

set name "hand-off read-back"
if {$argc != 3} {
    puts "FAIL $name: arguments are slow|typ|fast HANDOFF_DIR SPEF_CORNER, got $argc"
    exit 1
}
lassign $argv corner handoff spef_corner
set name "$name $corner"

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
switch -- $corner {
    slow {
        set cells sg13g2_stdcell_slow_1p08V_125C
        set macros slow_1p08V_125C
    }
    typ {
        set cells sg13g2_stdcell_typ_1p20V_25C
        set macros typ_1p20V_25C
    }
    fast {
        set cells sg13g2_stdcell_fast_1p32V_m40C
        set macros fast_1p32V_m55C
    }
    default {
        puts "FAIL $name: unknown corner $corner"
        exit 1
    }
}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
    $handoff/vvp_pll/vvp_pll.lef $handoff/vvp_lane/vvp_lane.lef]
# The flow's copy of the cell library, as sign-off reads it
set libraries [list $platform/lib/$cells.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$macros.lib \
    $handoff/vvp_pll/vvp_pll_$corner.lib $handoff/vvp_lane/vvp_lane_$corner.lib]
set netlist $handoff/vvp/vvp.v
set spef $handoff/vvp/vvp_$spef_corner.spef
set sdc $handoff/vvp/vvp_func.sdc

# Command output, kept for its messages
proc captured {command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        append text "\n\[ERROR\] $message"
    }
    return $text
}

set problems {}
foreach file [concat $lefs $libraries [list $netlist $spef $sdc]] {
    if {![file readable $file] || [file size $file] == 0} {
        lappend problems "missing or empty input $file"
    }
}
if {[llength $problems]} {
    puts "FAIL $name: [lindex $problems 0]"
    exit 1
}

# ============================================================================
# Views
# ============================================================================

foreach {stage command} [list \
        lef [concat [lmap lef $lefs {list read_lef $lef}]] \
        liberty [concat [lmap lib $libraries {list read_liberty $lib}]] \
        link [list [list read_verilog $netlist] [list link_design vvp]] \
        spef [list [list read_spef $spef]] \
        sdc [list [list read_sdc $sdc]]] {
    foreach step $command {
        set text [captured $step]
        foreach line [split $text "\n"] {
            if {[regexp -nocase {warning|error|unknown|not found} $line]} {
                lappend problems "$stage: [string trim $line]"
            }
        }
    }
}

# Partitions and PLL as the views give them
set db [ord::get_db]
foreach {master size} {vvp_lane {} vvp_pll {180.0 140.0}} {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        lappend problems "no LEF master $master"
    } elseif {[llength $size]} {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set actual [list [expr {[$found getWidth] / double($dbu)}] [expr {[$found getHeight] / double($dbu)}]]
        if {$actual ne $size} {
            lappend problems "$master is $actual um, not $size"
        }
    }
}
# Signal pins of each LEF against the bit pins of its Liberty
foreach master {vvp_lane vvp_pll} {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        continue
    }
    set lef_pins {}
    foreach mterm [$found getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
    set lib_names [lmap pin [get_lib_pins -quiet */$master/*] {lindex [split [get_full_name $pin] /] end}]
    set lib_pins {}
    foreach pin $lib_names {
        if {[lsearch -glob $lib_names "$pin\\\[*"] < 0} {
            lappend lib_pins $pin
        }
    }
    set lef_only [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set lib_only [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    if {[llength $lef_only] || [llength $lib_only] || ![llength $lef_pins]} {
        set problems [linsert $problems 0 "$master: LEF pins without Liberty {[lrange $lef_only 0 4]},\
Liberty pins without LEF {[lrange $lib_only 0 4]}"]
    }
}

set linked 0
foreach cell [get_cells -quiet u_lane*] {
    if {[get_property $cell ref_name] eq "vvp_lane" && [$cell liberty_cell] ne "NULL"} {
        incr linked
    }
}
if {$linked != 4} {
    lappend problems "$linked partitions linked to Liberty, not 4"
}
set unlinked 0
foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} {
        incr unlinked
    }
}
if {$unlinked} {
    lappend problems "$unlinked top-level cells without Liberty"
}

# A view that did not read cleanly stops here. OpenROAD crashed in the
# timing below once a partition pin was missing from its Liberty.
if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
        puts "  $problem"
    }
    puts "FAIL $name: [lindex $problems 0], [llength $problems] problems"
    exit 1
}

# ============================================================================
# Timing
# ============================================================================

set worst {}
foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        lappend problems "no $check path"
        continue
    }
    set path [lindex $paths 0]
    lappend worst [format "%s %+.3f ns at %s" $check [expr {[$path slack] * 1e9}] \
        [get_full_name [$path pin]]]
    report_checks -path_delay $delay -format full_clock -digits 3
}

# Clock insertion to the top's registers, macros and partitions aside
source /opt/signoff/sdc.tcl
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock [lsort [dict keys $latencies]] {
    set times [lmap {pin corners} [dict get $latencies $clock] {expr {[lindex [dict values $corners] 0] * 1e9}}]
    puts [format "hand-off read-back: %-11s insertion %.3f to %.3f ns, mean %.3f ns, %d registers" $clock \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

puts "hand-off read-back: [llength [get_cells *]] top cells, $linked partitions on Liberty, $unlinked unlinked"
if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
        puts "  $problem"
    }
    puts "FAIL $name: [lindex $problems 0], [llength $problems] problems"
    exit 1
}
puts "PASS $name: [join $worst {, }]"
