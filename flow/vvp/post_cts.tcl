# ============================================================================
# post_cts.tcl  Partition clock trunk and top tree delay, then repair
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [$block findNet $::vvp_lane_clock_net]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# Buffer driven by $from_net at (x, y) um, driving a new net
proc trunk_buffer {name from_net x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    set out_net [odb::dbNet_create $block "${name}_net"]
    $out_net setSigType CLOCK
    [$inst findITerm A] connect $from_net
    [$inst findITerm X] connect $out_net
    return $out_net
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------

# From the clock mux down the PLL column to the pin corners at the centre,
# with a repeater every 250 um.
set driver ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
lassign [$driver getLocation] mux_x mux_y
set sum_x 0
set sum_y 0
foreach name $::vvp_lane_clock_pins {
    set box [[[$block findInst $name] findITerm core_clk] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / 4.0 / $dbu}]
set centre_y [expr {$sum_y / 4.0 / $dbu}]
set start_x [expr {$mux_x / double($dbu)}]
set start_y [expr {$mux_y / double($dbu)}]
set distance [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set stages [expr {max(1, int(ceil($distance / 250.0)))}]
set net $root_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set net [trunk_buffer "lane_clock_trunk_$stage" $net \
        [expr {$start_x + ($centre_x - $start_x) * $fraction}] \
        [expr {$start_y + ($centre_y - $start_y) * $fraction}]]
}
foreach name $::vvp_lane_clock_pins {
    [[$block findInst $name] findITerm core_clk] connect $net
}
puts "post_cts: partition trunk of $stages buffers over [format %.0f $distance] um"

# ----------------------------------------------------------------------------
# Top tree delay
# ----------------------------------------------------------------------------

# The partitions' views give their internal tree as max_clock_tree_path.
# The top's registers are delayed until their mean arrival meets the
# partitions' pin arrival plus that tree, less 0.15 ns, by buffers between
# the clock mux and the root of the top's tree.
set ::clock_tree_built 1
read_sdc $::env(VVP_SDC)
estimate_parasitics -placement

set lane_tree 0.0
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {[string match *vvp_lane_slow.lib $lib]} {
        set view_file [open $lib]
        set text [read $view_file]
        close $view_file
        if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> lane_tree]
                || ![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> lane_tree_min]} {
            error "post_cts: no min and max_clock_tree_path in $lib"
        }
    }
}
if {$lane_tree == 0.0} {
    error "post_cts: the partition's slow view was not found"
}

set lane_pins [get_pins -of_objects [get_cells $::vvp_lane_clock_pins] -filter "name == core_clk"]
set top_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell ni $::vvp_lane_clock_pins} {
        lappend top_pins $pin
    }
}
set lane_arrival [mean_arrival $lane_pins]
set target [expr {$lane_arrival + $lane_tree - 0.15}]
set top_arrival [mean_arrival $top_pins]
puts [format "post_cts: partition pins %.3f ns, partition tree %.3f ns, top registers %.3f ns (%d)" \
    $lane_arrival $lane_tree $top_arrival [llength $top_pins]]

set tree_roots {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "lane_clock_trunk_1"} {
        lappend tree_roots $iterm
    }
}
set added 0
while {$top_arrival < $target && $added < 40} {
    incr added
    set delay_net [odb::dbNet_create $block "top_clock_delay_${added}_net"]
    $delay_net setSigType CLOCK
    foreach iterm $tree_roots {
        $iterm disconnect
        $iterm connect $delay_net
    }
    set inst [odb::dbInst_create $block $buffer_master "top_clock_delay_$added"]
    $inst setLocation [expr {int($mux_x - 20 * $dbu)}] [expr {int($mux_y - 10 * $added * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $root_net
    [$inst findITerm X] connect $delay_net
    set tree_roots [list [$inst findITerm A]]
    estimate_parasitics -placement
    set top_arrival [mean_arrival $top_pins]
}
puts [format "post_cts: %d delay buffers, top registers now at %.3f ns against %.3f ns" \
    $added $top_arrival $target]
if {$top_arrival < $target} {
    error "post_cts: the top's tree could not be delayed to the partitions'"
}

# ----------------------------------------------------------------------------
# Leaf slew
# ----------------------------------------------------------------------------

# Run P10 left 130 input-FIFO storage clock pins at 219 ps against
# sign-off's 150 at the typical corner, behind the weak clock gates. A leaf
# net with a pin over 0.18 ns at the slow corner gets a strong buffer for
# all its loads.
set slow_nets [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $::vvp_lane_clock_pins} {
        continue
    }
    set slew 0.0
    foreach vertex [$pin vertices] {
        set slew [expr {max($slew, [$vertex slew rise max] * 1e9)}]
    }
    if {$slew > 0.18} {
        set iterm [sta::sta_to_db_pin $pin]
        dict set slow_nets [[$iterm getNet] getName] 1
    }
}
set strengthened 0
foreach net [dict keys $slow_nets] {
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    incr strengthened
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -buffer_name clock_leaf_$strengthened -net_name clock_leaf_${strengthened}_net
}
estimate_parasitics -placement
puts "post_cts: $strengthened clock leaf nets over 0.18 ns of slew buffered"

# ----------------------------------------------------------------------------
# Leaf balancing
# ----------------------------------------------------------------------------

# Rising clock arrival of a pin at the slow corner, in ns
proc vvp_clock_arrival {pin} {
    return [expr {[get_property $pin arrival_max_rise]}]
}

# The tree builder balances gated against free branches coarsely: run P10
# had the bf_clk port registers 1.02 ns from their mean, and the top's
# core_clk registers spread over 0.98 ns. The sinks should arrive within
# the window below the reference (the given percentile of all arrivals, so
# that one late pin does not set it). Walking down from the clock's source,
# the first net whose sinks all arrive early gets a chain of buffers ahead
# of all its loads, which delays its whole branch; sinks that are early on
# a net whose other loads are not get a chain of their own. Rounds repeat
# until no sink is early.
# Buffers, inverters, clock gates and multiplexers carry the clock on
proc vvp_is_clock_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|lgcp|slgcp|mux2)_} [[$inst getMaster] getName]]
}

proc vvp_sink_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Earliest and latest sink arrival below a net, or an empty list
proc vvp_cone {net} {
    set name [$net getName]
    if {[dict exists $::vvp_cones $name]} {
        return [dict get $::vvp_cones $name]
    }
    dict set ::vvp_cones $name {}
    set times {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set key [vvp_sink_key $iterm]
        if {[dict exists $::vvp_arrivals $key]} {
            lappend times [dict get $::vvp_arrivals $key]
            continue
        }
        set inst [$iterm getInst]
        if {![vvp_is_clock_cell $inst]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend times {*}[vvp_cone [$output getNet]]
            }
        }
    }
    set cone {}
    if {[llength $times]} {
        set cone [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    dict set ::vvp_cones $name $cone
    return $cone
}

# Chain of buffers ahead of the given loads of one net, long enough for
# the delay in ns. Each new buffer goes between the last one and the loads,
# so the last stage drives the loads: in run P13 that was a sg13g2_buf_2 on
# eight registers, and 47 such leaf pins read 151 to 191 ps of clock slew
# at the typical corner against 150. The stage next to the loads is a
# sg13g2_buf_8 for more than two loads, a sg13g2_buf_4 for fewer.
proc vvp_delay_loads {name iterms delay} {
    set stages [expr {max(1, int(round($delay / 0.12)))}]
    set pins {}
    foreach iterm $iterms {
        lappend pins [get_pins [vvp_sink_key $iterm]]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        incr ::vvp_delay_count
        set cell sg13g2_buf_2
        if {$stage == $stages - 1} {
            set cell [expr {[llength $pins] > 2 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        }
        insert_buffer -buffer_cell $cell -load_pins $pins \
            -buffer_name ${name}_delay_$::vvp_delay_count \
            -net_name ${name}_delay_${::vvp_delay_count}_net
    }
}

proc vvp_balance_net {name net low high} {
    set cone [vvp_cone $net]
    if {![llength $cone]} {
        return
    }
    lassign $cone earliest latest
    if {$earliest >= $low} {
        return
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$latest - $earliest <= $high - $low && $latest < $low + 0.5 * ($high - $low)} {
        vvp_delay_loads $name $loads [expr {($low + $high) / 2 - ($earliest + $latest) / 2}]
        return
    }
    set early {}
    set deficit 0.0
    foreach iterm $loads {
        set key [vvp_sink_key $iterm]
        if {[dict exists $::vvp_arrivals $key]} {
            set arrival [dict get $::vvp_arrivals $key]
            if {$arrival < $low} {
                lappend early $iterm
                set deficit [expr {max($deficit, $low - $arrival)}]
            }
            continue
        }
        set inst [$iterm getInst]
        if {![vvp_is_clock_cell $inst]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                vvp_balance_net $name [$output getNet] $low $high
            }
        }
    }
    if {[llength $early]} {
        vvp_delay_loads $name $early [expr {$deficit + 0.25 * ($high - $low)}]
    }
}

proc vvp_balance_clock_pins {name clock pins window percentile rounds} {
    set ::vvp_delay_count 0
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
        set root [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    } else {
        set root [[sta::sta_to_db_pin $source] getNet]
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set ::vvp_arrivals [dict create]
        set arrivals {}
        foreach pin $pins {
            set arrival [vvp_clock_arrival $pin]
            dict set ::vvp_arrivals [vvp_sink_key [sta::sta_to_db_pin $pin]] $arrival
            lappend arrivals $arrival
        }
        set sorted [lsort -real $arrivals]
        set reference [lindex $sorted [expr {int(($percentile / 100.0) * ([llength $sorted] - 1))}]]
        if {[lindex $sorted 0] >= $reference - $window} {
            break
        }
        set ::vvp_cones [dict create]
        set before $::vvp_delay_count
        vvp_balance_net $name $root [expr {$reference - $window}] $reference
        # Legalise before measuring: detailed placement moves the new delay
        # cells at the crowded pin corners, which alone added up to 0.18 ns
        # at the late end of the placed tree (run P16)
        detailed_placement
        estimate_parasitics -placement
        if {$::vvp_delay_count == $before} {
            break
        }
    }
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [vvp_clock_arrival $pin]
    }
    set sorted [lsort -real $arrivals]
    puts [format "post_cts: %s, %d pins from %.3f to %.3f ns, %d delay buffers in %d rounds" \
        $name [llength $pins] [lindex $sorted 0] [lindex $sorted end] $::vvp_delay_count \
        [expr {min($round, $rounds)}]]
}

# Register clock pins of the registers next to the ports that match: the
# flip-flops reached from an input through logic, and those that drive an
# output through logic
proc vvp_is_flop {inst} {
    return [regexp {^sg13g2_s?d[fl]} [[$inst getMaster] getName]]
}

proc vvp_port_register_pins {clock pattern} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$bterm getNet]]
        set seen [dict create]
        for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen [$net getName]] || [$net getSigType] eq "CLOCK"} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock]} {
                        continue
                    }
                    set input [expr {[$bterm getIoType] eq "INPUT"}]
                    if {$input != [$iterm isInputSignal]} {
                        continue
                    }
                    if {[vvp_is_flop $inst]} {
                        dict set registers [$inst getName] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other getNet] ne "NULL" && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
            lappend found $pin
        }
    }
    return $found
}

# Port registers of the beamformer and frame-buffer links. Sign-off holds
# them within 0.5 ns of the mean arrival at all of the clock's registers, not
# at the port registers alone: in run P13 the 134 bf_clk port registers sat
# at 1.26 to 1.46 ns and the 3,584 input-FIFO storage registers, behind their
# entry clock gates, at 1.91 to 2.20 ns, so the mean was 2.01 ns and 120
# port registers were more than 0.5 ns early. Every register of the clock
# (write pointer, synchronizers and flush logic with the port registers)
# is brought within 0.3 ns below the median arrival, which lies among the
# storage registers, so that the write side keeps one latency.
foreach {clock pattern} {bf_clk bf* fb_clk fb*} {
    set pins [vvp_port_register_pins $clock $pattern]
    if {[llength $pins] == 0} {
        error "post_cts: no $clock port registers found"
    }
    set all_pins [all_registers -clock $clock -edge_triggered -clock_pins]
    vvp_balance_clock_pins ${clock}_all $clock $all_pins 0.3 50 8
    set mean [mean_arrival $all_pins]
    set far 0
    foreach pin $pins {
        if {abs([vvp_clock_arrival $pin] - $mean) > 0.3} {
            incr far
        }
    }
    puts [format "post_cts: %s, %d port registers, mean arrival of %d registers %.3f ns, %d more than 0.3 ns away" \
        $clock [llength $pins] [llength $all_pins] $mean $far]
}

# Every other core_clk register of the top within 0.3 ns of the 98th
# percentile, the top's share of the core clock skew
set top_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $::vvp_lane_clock_pins} {
        lappend top_pins $pin
    }
}
vvp_balance_clock_pins core_clk_leaf core_clk $top_pins 0.25 98 8

# ----------------------------------------------------------------------------
# Partition trunk delay
# ----------------------------------------------------------------------------

# Where the top's registers still arrive after the middle of the
# partitions' window (pin arrival plus the mean of the views' shortest and
# longest internal tree), the trunk gets buffers ahead of the four
# partition pins, which moves their registers to the top's.
set lane_middle [expr {($lane_tree_min + $lane_tree) / 2}]
set top_arrival [mean_arrival $top_pins]
set lane_arrival [mean_arrival $lane_pins]
set trunk_added 0
while {$top_arrival > $lane_arrival + $lane_middle + 0.05 && $trunk_added < 24} {
    incr trunk_added
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $lane_pins \
        -buffer_name lane_clock_delay_$trunk_added -net_name lane_clock_delay_${trunk_added}_net
    estimate_parasitics -placement
    set lane_arrival [mean_arrival $lane_pins]
    set top_arrival [mean_arrival $top_pins]
}
puts [format "post_cts: %d partition trunk delay buffers, partition pins %.3f ns, window middle %.3f ns, top registers %.3f ns" \
    $trunk_added $lane_arrival [expr {$lane_arrival + $lane_middle}] $top_arrival]

# ----------------------------------------------------------------------------
# Top window floor
# ----------------------------------------------------------------------------

# The own clock-tree check holds the top's registers within 0.1 ns of the
# partitions' window at either end. Run P15 met that on the estimate at the
# late end but not at the early one: its top registers read 3.101 to 3.361
# ns here against the partitions' 3.099 to 3.383 (pin arrival plus the
# views' shortest and longest tree), and once routed 2.907 to 3.339 against
# 3.077 to 3.379, since the earliest top registers came 0.2 ns earlier on
# the routed wires while the partitions' window moved by 0.02 to 0.04 ns.
# Every top register that arrives before the middle of the partitions'
# window, plus 0.08 ns, is delayed to it here. With the middle alone, a
# trial of run P16's top with legalisation inside each round read its top
# registers at 3.243 to 3.474 ns here (floor 3.241 ns) and 3.013 to 3.361 ns
# routed, against the partitions' 3.110 to 3.405 ns: 0.097 ns early at the
# early end, against the 0.1 ns allowed, and none late at the late end.
# Run P17 lifted the floor by 0.08 ns but also held it 0.1 ns below the
# 98th percentile of the top's arrivals, which kept it at 3.248 ns instead
# of 3.321 ns; its routed top registers then read 3.005 to 3.367 ns against
# the partitions' 3.109 to 3.403 ns, 0.104 ns early. The floor is now the
# middle plus 0.1 ns, and the ceiling of the delay search is raised instead,
# to 0.1 ns above the floor where the 98th percentile lies below that: the
# partitions' window (about 0.28 ns wide) then still ends 0.1 ns or less
# before the ceiling.
set vvp_floor_lift 0.1
proc vvp_balance_floor {name clock pins low high rounds} {
    set ::vvp_delay_count 0
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
        set root [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    } else {
        set root [[sta::sta_to_db_pin $source] getNet]
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set ::vvp_arrivals [dict create]
        set earliest ""
        foreach pin $pins {
            set arrival [vvp_clock_arrival $pin]
            dict set ::vvp_arrivals [vvp_sink_key [sta::sta_to_db_pin $pin]] $arrival
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
        }
        if {$earliest >= $low - 0.005} {
            break
        }
        set ::vvp_cones [dict create]
        set before $::vvp_delay_count
        vvp_balance_net $name $root $low $high
        detailed_placement
        estimate_parasitics -placement
        if {$::vvp_delay_count == $before} {
            break
        }
    }
    set arrivals [lsort -real [lmap pin $pins {vvp_clock_arrival $pin}]]
    puts [format "post_cts: %s, %d pins from %.3f to %.3f ns against a floor of %.3f ns, %d delay buffers in %d rounds" \
        $name [llength $pins] [lindex $arrivals 0] [lindex $arrivals end] $low \
        $::vvp_delay_count [expr {min($round, $rounds)}]]
}

set arrivals [lsort -real [lmap pin $top_pins {vvp_clock_arrival $pin}]]
set floor_high [lindex $arrivals [expr {int(0.98 * ([llength $arrivals] - 1))}]]
set floor_low [expr {$lane_arrival + $lane_middle + $vvp_floor_lift}]
set floor_high [expr {max($floor_high, $floor_low + 0.1)}]
vvp_balance_floor core_clk_floor core_clk $top_pins $floor_low $floor_high 6
set top_arrival [mean_arrival $top_pins]
set arrivals [lsort -real [lmap pin $top_pins {vvp_clock_arrival $pin}]]
puts [format "post_cts: top registers %.3f to %.3f ns (mean %.3f), partition window %.3f to %.3f ns" \
    [lindex $arrivals 0] [lindex $arrivals end] $top_arrival \
    [expr {$lane_arrival + $lane_tree_min}] [expr {$lane_arrival + $lane_tree}]]

detailed_placement
source $::env(VVP_ROOT)/flow/post_cts.tcl
