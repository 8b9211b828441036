# ============================================================================
# cell_count.tcl  Cells of a database by master, fill, taps and macros aside
# ============================================================================

# Counts what sign-off counts as placed cells, macros aside, where a level
# has no sign-off report: on run P20's and run P23's routed partitions it
# read sign-off's 12,773 and 12,343. Used for start P21's partition in run
# P23's record.
#
#   ODB=.../6_final.odb openroad -no_init -exit scripts/cell_count.tcl

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "FAIL cell_count: ODB names no readable database"
    exit 1
}
read_db $::env(ODB)
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *fill* $master] || [string match *tap* $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    dict incr counts $master
    incr total
}
if {$total == 0} {
    puts "FAIL cell_count: no cell in $::env(ODB)"
    exit 1
}
foreach master [lsort [dict keys $counts]] {
    puts [format "%6d  %s" [dict get $counts $master] $master]
}
puts "cell_count: $total cells"
