# ============================================================================
# route_repair_read.tcl  The detailed router's violation report, read
# ============================================================================

# route_repair_read gives a list of {type nets box layer} for each
# violation; a line of another form stops it. route_repair_find_net finds a
# net by the report's name, with or without its escapes. The ECO stage
# (eco.tcl) sources this file; route_repair.tcl, the flow's route stage,
# holds the same two procedures, since a change to it reruns the top's
# detailed route.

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

