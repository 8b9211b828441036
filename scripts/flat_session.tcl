# ============================================================================
# flat_session.tcl  Flat OpenSTA session of the top and its partitions
# ============================================================================

set vvp_root [file normalize [file join [file dirname [info script]] ..]]
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}

# Command output, for its messages
proc captured {command {echo 1}} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$echo} {
        puts -nonewline $text
    }
    if {$failed} {
        error $message
    }
    return $text
}

# Antenna diodes that a SPEF names, as {net instance} pairs. The diodes are
# physical-only cells, so ORFS leaves them out of 6_final.v while the
# extraction keeps their pins, often in the middle of a net's RC tree.
proc spef_diodes {spef} {
    set file [open $spef]
    set lines [split [read $file] "\n"]
    close $file
    set names {}
    set diodes {}
    set net ""
    set section ""
    foreach line $lines {
        if {[string index $line 0] ne "*"} {
            continue
        }
        if {$line eq "*NAME_MAP"} {
            set section names
        } elseif {[string match {\*D_NET *} $line]} {
            set section nets
            set net [lindex $line 1]
        } elseif {$section eq "names" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {$section eq "nets" && [string match {\*I *sg13g2_antennanp} $line]} {
            lappend diodes $net [lindex [split [lindex $line 1] :] 0]
        }
    }
    set resolved {}
    foreach {net instance} $diodes {
        foreach reference [list $net $instance] {
            if {[regexp {^\*(\d+)$} $reference -> index] && [dict exists $names $index]} {
                set reference [dict get $names $index]
            }
            lappend resolved [string map {\\ ""} $reference]
        }
    }
    return $resolved
}

# Flat design of both levels, returning the problems found
# mode is one of the top SDC's sign-off modes, func or shift.
proc load_flat_design {corner top_netlist top_spef lane_netlist lane_spefs {mode func}} {
    global vvp_root lane_instances
    set problems {}

    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    # The kit's only 1.32 V standard-cell view is at -40 C, the macros' fast
    # views are at -55 C.
    switch -- $corner {
        slow {
            set cells sg13g2_stdcell_slow_1p08V_125C
            set macros slow_1p08V_125C
        }
        fast {
            set cells sg13g2_stdcell_fast_1p32V_m40C
            set macros fast_1p32V_m55C
        }
        default {
            error "corner must be slow or fast, not $corner"
        }
    }
    set libraries [list \
        $kit/sg13g2_stdcell/lib/$cells.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$macros.lib \
        $vvp_root/views/pll/vvp_pll_$corner.lib]

    # Inputs
    set inputs [concat $libraries [list $top_netlist $top_spef $lane_netlist] $lane_spefs]
    foreach file $inputs {
        if {![file readable $file] || [file size $file] == 0} {
            lappend problems "missing or empty input $file"
        }
    }
    if {[llength $lane_spefs] != [llength $lane_instances]} {
        lappend problems "[llength $lane_spefs] lane SPEF files for [llength $lane_instances] partitions"
    }
    if {[llength $problems]} {
        return $problems
    }

    # No partition Liberty is read, so vvp_lane links to the lane netlist.
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $lane_netlist
    read_verilog $top_netlist
    set link_text [captured {link_design vvp}]
    foreach line [split $link_text "\n"] {
        if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
            lappend problems "link: [string trim $line]"
        }
    }

    # Partitions and unlinked cells
    set found [lsort [lmap cell [get_cells -filter "ref_name == vvp_lane" *] {get_full_name $cell}]]
    if {$found ne [lsort $lane_instances]} {
        lappend problems "partitions in the top netlist are {$found}, not {$lane_instances}"
    }
    set leaves 0
    set unlinked {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            continue
        }
        incr leaves
        if {[$cell liberty_cell] eq "NULL"} {
            lappend unlinked [get_full_name $cell]
        }
    }
    if {[llength $unlinked]} {
        lappend problems "[llength $unlinked] leaf cells without Liberty, first [lrange $unlinked 0 2]"
    }
    puts "flat: $leaves leaf cells, partitions $found"

    set spefs [list $top_spef {}]
    foreach instance $lane_instances spef $lane_spefs {
        lappend spefs $spef $instance
    }

    # Diodes back into the netlist, so that the SPEF trees stay whole
    set diodes 0
    foreach {spef path} $spefs {
        set prefix [expr {$path eq "" ? "" : "$path/"}]
        foreach {net instance} [spef_diodes $spef] {
            if {[get_nets -quiet $prefix$net] eq ""} {
                lappend problems "SPEF $spef: diode $instance on unknown net $prefix$net"
                continue
            }
            # A netlist written with its diodes needs none back
            if {[get_cells -quiet $prefix$instance] ne ""} {
                continue
            }
            make_instance $prefix$instance sg13g2_antennanp
            connect_pin $prefix$net $prefix$instance/A
            incr diodes
        }
    }
    puts "flat: $diodes antenna diodes restored from the SPEF files"

    # Constraints. The SDC is read before the parasitics, and the SPEF is
    # read afterwards as well, because a set_load after read_spef is timed
    # wrongly until the SPEF is read again.
    if {$mode ni {func shift}} {
        return [list "mode must be func or shift, not $mode"]
    }
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    foreach {spef path} $spefs {
        if {$path eq ""} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
    read_sdc $vvp_root/constraints/vvp.sdc
    set spef_text ""
    foreach {spef path} $spefs {
        if {$path eq ""} {
            append spef_text [captured [list read_spef $spef]]
        } else {
            append spef_text [captured [list read_spef -path $path $spef]]
        }
    }
    # SPEF messages
    set spef_warnings 0
    foreach line [split $spef_text "\n"] {
        if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
            incr spef_warnings
            if {$spef_warnings <= 5} {
                lappend problems "SPEF: [string trim $line]"
            }
        }
    }
    if {$spef_warnings > 5} {
        lappend problems "SPEF: [expr {$spef_warnings - 5}] more messages"
    }

    # Every driver with a load must carry SPEF parasitics. Outputs left open
    # (dummy clock loads, unused SRAM read ports) have no net to annotate.
    set annotation [captured {report_parasitic_annotation -report_unannotated} 0]
    set counted 0
    set section ""
    set open_outputs 0
    set missing {}
    set partial {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line]} {
            set section whole
            incr counted
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
            set section partial
            incr counted
        } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            set loads 0
            foreach net [get_nets -quiet -of_objects $pin] {
                if {$net eq "NULL"} {
                    continue
                }
                incr loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
            }
            if {$pin eq "" || $loads > 0} {
                lappend missing $name
            } else {
                incr open_outputs
            }
        } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
            lappend partial $name
        }
    }
    if {$counted != 2} {
        lappend problems "report_parasitic_annotation gave no driver counts"
    }
    if {[llength $missing]} {
        lappend problems "[llength $missing] unannotated drivers, first [lrange $missing 0 2]"
    }
    if {[llength $partial]} {
        lappend problems "[llength $partial] partially unannotated drivers, first [lrange $partial 0 2]"
    }
    puts "flat: [llength $missing] unannotated and [llength $partial] partially annotated drivers,\
$open_outputs open outputs"
    return $problems
}
