# ============================================================================
# buffer_trees.tcl  Signal buffers by the net at the root of their tree
# ============================================================================

# Counts the sg13g2_buf_* cells of a routed database by the net that their
# chain of buffers starts from (a port, or the first pin that is not a
# buffer's), the clock network's buffers in one line of their own. Used for
# the limits of the placed-cell count in run P23's record.
#
#   ODB=.../6_final.odb openroad -no_init -exit scripts/buffer_trees.tcl

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "FAIL buffer_trees: ODB names no readable database"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc root_of {inst} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return "(unconnected)"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return "[$net getName] ([[$inst getMaster] getName])"
        }
    }
    return "(chain of over 64 buffers)"
}

set counts [dict create]
set signal 0
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
        dict incr counts "(clock network)"
        continue
    }
    dict incr counts [root_of $inst]
    incr signal
}
if {![dict size $counts]} {
    puts "FAIL buffer_trees: no buffer in $::env(ODB)"
    exit 1
}
puts "buffer_trees: $signal signal buffers"
set rows {}
dict for {root count} $counts {
    lappend rows [list $count $root]
}
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 40] {
    puts [format "%6d  %s" {*}$row]
}
