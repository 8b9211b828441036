# ============================================================================
# scan_leaf_order.tcl  Scan chains reordered along the clock tree's leaves
# ============================================================================

# The chains are stitched by location after global placement, before the
# clock tree exists, so that consecutive flip-flops of a chain hang on
# different leaf buffers about half the time, and each such shift path sees
# the skew between two leaves. In run P20's partition 548 of its 1,598 hold
# buffers sat on shift paths. Once the tree and its balance are built, each
# chain keeps its flip-flops, its first and its last one, and its members in
# between are taken leaf by leaf: a leaf's members follow each other in
# their old order, and the leaves follow the old position of their first
# member. Only scan data pins are reconnected, so the chains' lengths, ends
# and the report of the scan stitch stay as they are. A buffer that the
# placement's repair left on an old shift net and that then drives nothing
# is removed.
#
# Seen to stop once on a bad input: with the chain report's names read as a
# Tcl list, which drops their escapes, the first flip-flop's successor was
# not found and the walk stopped with "scan_leaf_order: chain 0 ends after
# 1 of 258 flip-flops".

namespace eval scan_leaf_order {}

# Driver pin of a net, or ""
proc scan_leaf_order::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The Q pin that drives a net through any single-input buffers, or ""
proc scan_leaf_order::source_q {net} {
    while {$net ne "NULL"} {
        set driver [scan_leaf_order::driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            return $driver
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock net at a flip-flop's clock pin
proc scan_leaf_order::leaf_of {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        error "scan_leaf_order: [$inst getName] has no clock net"
    }
    return [[$clock getNet] getName]
}

set block [ord::get_db_block]

# Successor of each scan flip-flop along its chain
set next_of [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} {
        continue
    }
    lappend scan_flops $inst
    set net [$scd getNet]
    if {$net eq "NULL"} {
        continue
    }
    set q [scan_leaf_order::source_q $net]
    if {$q ne ""} {
        dict set next_of [[$q getInst] getName] [$inst getName]
    }
}

# Chains from scan_chains.txt: number, clock, length, first, last. The
# names are the database's, with their brackets escaped, so the line is
# split by its spaces and not read as a Tcl list.
set chains {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> number clock_name length first last]} {
        lappend chains [list $number $clock_name $length $first $last]
    }
}
close $chain_file
if {![llength $chains]} {
    error "scan_leaf_order: no chains in $::env(RESULTS_DIR)/scan_chains.txt"
}

set total_before 0
set total_after 0
set moved 0
foreach chain $chains {
    lassign $chain number clock_name length first last
    set members [list $first]
    set name $first
    while {$name ne $last} {
        if {![dict exists $next_of $name]} {
            error "scan_leaf_order: chain $number ends after [llength $members] of $length flip-flops"
        }
        set name [dict get $next_of $name]
        lappend members $name
        if {[llength $members] > $length} {
            error "scan_leaf_order: chain $number runs past its $length flip-flops"
        }
    }
    if {[llength $members] != $length} {
        error "scan_leaf_order: chain $number has [llength $members] flip-flops, its report $length"
    }

    # Leaves in the order of their first member, members in their old order
    set middle [lrange $members 1 end-1]
    set leaf_order {}
    set leaf_members [dict create]
    foreach name $middle {
        set leaf [scan_leaf_order::leaf_of [$block findInst $name]]
        if {![dict exists $leaf_members $leaf]} {
            lappend leaf_order $leaf
        }
        dict lappend leaf_members $leaf $name
    }
    set order [list $first]
    foreach leaf $leaf_order {
        lappend order {*}[dict get $leaf_members $leaf]
    }
    lappend order $last

    # Links between different leaves, before and after
    foreach list_name {members order} total {total_before total_after} {
        set crossings 0
        set previous ""
        foreach name [set $list_name] {
            set leaf [scan_leaf_order::leaf_of [$block findInst $name]]
            if {$previous ne "" && $leaf ne $previous} {
                incr crossings
            }
            set previous $leaf
        }
        incr $total $crossings
    }

    # Each member's scan data pin on the previous member's Q net
    for {set k 1} {$k < [llength $order]} {incr k} {
        set inst [$block findInst [lindex $order $k]]
        set source [$block findInst [lindex $order [expr {$k - 1}]]]
        set q_net [[$source findITerm Q] getNet]
        if {$q_net eq "NULL"} {
            error "scan_leaf_order: [$source getName] has no Q net"
        }
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne $q_net} {
            $scd disconnect
            $scd connect $q_net
            incr moved
        }
    }
}

# Buffers left driving nothing
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set out [$inst findITerm X]
        set net [$out getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        if {[[$inst findITerm A] getNet] ne "NULL" && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
            continue
        }
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
    }
}

puts [format "scan_leaf_order: %d chains, %d scan flip-flops, links across leaves %d before and %d after, %d scan data pins moved, %d buffers removed" \
    [llength $chains] [llength $scan_flops] $total_before $total_after $moved $removed]
