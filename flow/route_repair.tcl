# ============================================================================
# route_repair.tcl  Violations that the detailed router's iterations left
# ============================================================================

# Sourced after the flow's detailed route (POST_DETAIL_ROUTE_TCL). The router
# repairs a violation inside a fixed window around it, with the other nets'
# wires in place. In run P24 the top kept four Metal2 violations (two shorts,
# two spacing) at one spot from its 14th iteration to its 43rd, where three
# nets meet the pins of an a21oi and an xor2 cell beside two leaf delay
# buffers of the core clock, and each stubborn iteration took five minutes.
# The flow's route therefore ends at VVP_ROUTE_END_ITER iterations, and
# here the nets of each violation and every net with a pin on a cell within
# a halo of the violation lose their wires and get new guides, so that the
# router draws them again from their pins' access points. Up to three
# rounds, the halo growing each round. What is left after that stays in
# the database, is printed, and sign-off's DRC judges it.

proc route_repair_read {report} {
    set violations {}
    if {![file exists $report]} {
        error "route_repair: no violation report $report"
    }
    set handle [open $report]
    set type ""
    set nets {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line - type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line - sources]} {
            set nets {}
            # Split on blanks, not read as a list, so that the names keep
            # the escapes that the database's names carry
            foreach source [split [string trim $sources] " "] {
                if {[string match net:* $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                       $line - x0 y0 x1 y1 layer]} {
            lappend violations [list $type $nets [list $x0 $y0 $x1 $y1] $layer]
        } elseif {[string trim $line] ne ""} {
            close $handle
            error "route_repair: line not read in $report: $line"
        }
    }
    close $handle
    return $violations
}

proc route_repair_find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    return $net
}

proc route_repair {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set report $::env(REPORTS_DIR)/5_route_drc.rpt
    set end_iter $::env(VVP_ROUTE_END_ITER)
    set halos {2 5 10}
    for {set round 1} {$round <= [llength $halos]} {incr round} {
        set violations [route_repair_read $report]
        puts "route_repair: round $round, [llength $violations] violations left"
        if {![llength $violations]} {
            return 0
        }
        set halo [lindex $halos [expr {$round - 1}]]
        set nets [dict create]
        foreach violation $violations {
            lassign $violation type names box layer
            puts "route_repair:   $type on $layer at $box, nets $names"
            foreach name $names {
                set net [route_repair_find_net $block $name]
                if {$net eq "NULL"} {
                    error "route_repair: net $name of a violation not found"
                }
                dict set nets [$net getName] $net
            }
            # Every net with a pin on a cell within the halo
            lassign $box x0 y0 x1 y1
            set x0 [expr {round(($x0 - $halo) * $dbu)}]
            set y0 [expr {round(($y0 - $halo) * $dbu)}]
            set x1 [expr {round(($x1 + $halo) * $dbu)}]
            set y1 [expr {round(($y1 + $halo) * $dbu)}]
            foreach inst [$block getInsts] {
                set bbox [$inst getBBox]
                if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} {
                    continue
                }
                if {[[$inst getMaster] getType] eq "BLOCK"} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                        continue
                    }
                    dict set nets [$net getName] $net
                }
            }
        }
        global_route -start_incremental
        set destroyed 0
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        global_route -end_incremental
        puts "route_repair: round $round, halo $halo um, $destroyed nets drawn again: [dict keys $nets]"
        detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1
    }
    set left [llength [route_repair_read $report]]
    puts "route_repair: $left violations left after [llength $halos] rounds"
    return $left
}

route_repair
