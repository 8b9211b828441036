# ============================================================================
# scan_stitch.tcl  Stitch scan chains by location after placement
# ============================================================================

# execute_dft_plan mixes clocks in one chain and may end a chain on a
# synchronizer, so the chains are built here from the placed flip-flops.
# SCAN_CHAINS lists each clock with its chain numbers, as the SDC does.

namespace eval scan_stitch {}

proc scan_stitch::is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Net of a port, past the buffer that buffer_ports put on it
proc scan_stitch::port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitching: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $bterm connect $net
    }
    if {[$bterm getIoType] ne "INPUT"} {
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[scan_stitch::is_buffer $buffer]} {
            set output [$buffer findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                return [$output getNet]
            }
        }
    }
    return $net
}

# Input pin that a scan output port really takes its value from: the port
# itself or the first buffer towards it. Its old driver is a tie cell.
proc scan_stitch::output_sink {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set sink $bterm
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![scan_stitch::is_buffer $inst]} {
            break
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    return $sink
}

proc scan_stitch::connect {pin net} {
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
}

# Flip-flop order along rows 50 um tall, alternating direction
proc scan_stitch::snake {flops dbu} {
    set band [expr {50 * $dbu}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SCAN_CHAIN_LIMIT)

# Synchronizer instances from synthesis
set sync_paths {}
set sync_file [open $::env(RESULTS_DIR)/synchronizers.txt]
foreach line [split [read $sync_file] "\n"] {
    if {[llength $line] == 2} {
        lappend sync_paths [lindex $line 1]
    }
}
close $sync_file

# Flip-flops of each clock
set chains_of {}
set clock_name ""
foreach word $::env(SCAN_CHAINS) {
    if {[string is integer -strict $word]} {
        dict lappend chains_of $clock_name $word
    } else {
        set clock_name $word
    }
}
set flops_of {}
set seen {}
dict for {clock_name chains} $chains_of {
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst findITerm SCE] eq "NULL"} {
            continue
        }
        if {[dict exists $seen [$inst getName]]} {
            error "scan stitching: [$inst getName] has more than one clock"
        }
        dict set seen [$inst getName] $clock_name
        dict lappend flops_of $clock_name $inst
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"
        && ![dict exists $seen [$inst getName]]} {
        error "scan stitching: [$inst getName] is on none of the listed clocks"
    }
}

set scan_enable [scan_stitch::port_net $block scan_en]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]

dict for {clock_name chains} $chains_of {
    if {![dict exists $flops_of $clock_name]} {
        error "scan stitching: no flip-flops on $clock_name"
    }
    set flops [scan_stitch::snake [dict get $flops_of $clock_name] $dbu]
    set count [llength $flops]
    set chain_count [llength $chains]
    if {$count > $chain_count * $limit} {
        error "scan stitching: $count flip-flops on $clock_name need more than $chain_count chains of $limit"
    }

    set start 0
    for {set k 0} {$k < $chain_count} {incr k} {
        set end [expr {($count * ($k + 1)) / $chain_count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set chain [lindex $chains $k]

        # A chain must not end on a synchronizer: move the last other
        # flip-flop to the end.
        set last [lindex $members end]
        set position [expr {[llength $members] - 1}]
        while {$position >= 0} {
            set name [string map {\\ ""} [[lindex $members $position] getName]]
            set in_sync 0
            foreach path $sync_paths {
                if {[string first "$path." $name] == 0} {
                    set in_sync 1
                }
            }
            if {!$in_sync} {
                break
            }
            incr position -1
        }
        if {$position < 0} {
            error "scan stitching: chain $chain holds only synchronizer stages"
        }
        set tail [lindex $members $position]
        set members [lreplace $members $position $position]
        lappend members $tail

        set previous [scan_stitch::port_net $block "scan_in\[$chain\]"]
        foreach inst $members {
            scan_stitch::connect [$inst findITerm SCE] $scan_enable
            scan_stitch::connect [$inst findITerm SCD] $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set previous [$q getNet]
        }

        scan_stitch::connect [scan_stitch::output_sink $block "scan_out\[$chain\]"] $previous

        puts $report "$chain $clock_name [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
        puts [format "Scan chain %2d  %-10s %4d flip-flops" $chain $clock_name [llength $members]]
    }
}
close $report

# Tie cells left without a load by the stitching
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Scan stitching removed $removed unused tie cells"

# Port buffers. buffer_ports skips a scan input with no load and a scan
# output driven by a tie cell, so after stitching such ports still meet a
# flip-flop directly. Each gets a buffer beside its pin, which the next
# legalisation moves onto a site.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} {
        continue
    }
    set net [$bterm getNet]
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [scan_stitch::is_buffer [[lindex $terms 0] getInst]]} {
        continue
    }
    set inner [odb::dbNet_create $block "${name}_inner"]
    foreach iterm $terms {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_port_buffer_$buffered"]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    incr buffered
}
puts "Scan stitching buffered $buffered scan ports"
