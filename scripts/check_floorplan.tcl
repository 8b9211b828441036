# ============================================================================
# check_floorplan.tcl  Placed floorplan and scan chains against targets
# ============================================================================

# Run in the ORFS environment of one level (make run RUN_SCRIPT=...). Every
# failed item is listed, and the script exits with an error if any failed or
# if something it needs is missing.

set design $::env(DESIGN_NAME)
set placed $::env(RESULTS_DIR)/3_place.odb
foreach needed [list $placed $::env(RESULTS_DIR)/synchronizers.txt] {
    if {![file readable $needed]} {
        error "check_floorplan: $needed is missing"
    }
}
read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {condition item detail} {
    global failures
    if {$condition} {
        puts [format "PASS  %-34s %s" $item $detail]
    } else {
        puts [format "FAIL  %-34s %s" $item $detail]
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                  && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Edge of the die that a pin touches
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

# Net that drives this one through a chain of buffers
proc source_net {net} {
    while {$net ne "NULL"} {
        set previous ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set previous [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$previous eq ""} {
            return $net
        }
        set net $previous
    }
    return $net
}

# Scan inputs reached from a net, through buffers
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL"} {
            continue
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads $inst
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $loads
}

# Clock root of a flip-flop: the port, macro pin or clock mux that its clock
# comes from, past buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return unclocked
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return "[$cell getName]/[[$driver getMTerm] getName]"
        }
    }
    return loop
}

# ============================================================================
# Targets of each level
# ============================================================================

if {$design eq "vvp_lane"} {
    set target [dict create \
        die {1900.80 861.84} min_layer Metal2 max_layer Metal5 supply_layer TopMetal1 \
        chains 8 utilization 52.0]
} elseif {$design eq "vvp"} {
    set target [dict create \
        die {4080.00 2041.20} min_layer Metal2 max_layer TopMetal1 supply_layer TopMetal2 \
        chains 16]
} else {
    error "check_floorplan: no targets for $design"
}
set chain_limit 600

# ============================================================================
# Size, utilization and routing layers
# ============================================================================

lassign [dict get $target die] die_width die_height
check [expr {abs([um [$die dx]] - $die_width) < 0.01 && abs([um [$die dy]] - $die_height) < 0.01}] \
    "die size" [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

if {[dict exists $target utilization]} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $used / $core_area}]
    check [expr {abs($utilization - [dict get $target utilization]) <= 4.0}] \
        "utilization" [format "%.1f%% (target %.0f%% within 4 points)" $utilization [dict get $target utilization]]
}

foreach {setting expected} [list MIN_ROUTING_LAYER [dict get $target min_layer] \
        MAX_ROUTING_LAYER [dict get $target max_layer]] {
    check [expr {$::env($setting) eq $expected}] "setting $setting" "$::env($setting) (target $expected)"
}
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check [expr {$min_layer eq [dict get $target min_layer] && $max_layer eq [dict get $target max_layer]}] \
    "routing layers in the database" "$min_layer to $max_layer"

set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set high_pins {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$bterm getName] in {VDD VSS} && [$layer getName] eq [dict get $target supply_layer]} {
                    incr supply_pins
                }
            } elseif {[$layer getRoutingLevel] > $max_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {![llength $high_pins]}] "signal pins up to [dict get $target max_layer]" "[llength $high_pins] above"
check [expr {$supply_pins > 0}] "supply pins on [dict get $target supply_layer]" "$supply_pins VDD and VSS shapes"

# ============================================================================
# Macros and pins
# ============================================================================

if {$design eq "vvp_lane"} {
    # Four SRAMs at the west end in two rows along the core edges, north row
    # R0 and south row MX, so that both pin edges face the channel
    set srams [instances_of RM_IHPSG13_2P_512x32*]
    check [expr {[llength $srams] == 4}] "SRAM count" [llength $srams]
    foreach sram $srams {
        set box [$sram getBBox]
        set orientation [$sram getOrient]
        set north [expr {[$box yMax] > ([$core yMin] + [$core yMax]) / 2}]
        set expected [expr {$north ? "R0" : "MX"}]
        set at_edge [expr {$north ? [$core yMax] - [$box yMax] < 3.78 * $dbu : [$box yMin] == [$core yMin]}]
        check [expr {$orientation eq $expected && $at_edge && [$box xMax] < 0.75 * [$die xMax]
                     && [$sram getPlacementStatus] eq "FIRM"}] \
            "SRAM [$sram getName]" [format "%s at %.2f %.2f" $orientation [um [$box xMin]] [um [$box yMin]]]
    }

    # Streams on the south edge near the east end, the rest on the east
    # edge near the south end
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set box [$bterm getBBox]
        set side [pin_side $bterm]
        if {[string match in_* $name] || [string match rd_* $name]} {
            set good [expr {$side eq "south" && [$box xMin] > 0.75 * [$die xMax]}]
        } else {
            set good [expr {$side eq "east" && [$box yMax] < 0.25 * [$die yMax]}]
        }
        if {!$good} {
            lappend misplaced $name
        }
    }
    check [expr {![llength $misplaced]}] "pins at the south-east corner" "[llength $misplaced] elsewhere [lrange $misplaced 0 4]"
} else {
    # Partitions about the spine, each with its pin corner at the centre
    set lanes [instances_of vvp_lane]
    check [expr {[llength $lanes] == 4}] "partition count" [llength $lanes]
    set corners {{R0 west north} {MY east north} {MX west south} {R180 east south}}
    foreach lane $lanes corner $corners {
        lassign $corner orientation side row
        set box [$lane getBBox]
        set west [expr {[$box xMax] < [$die xMax] / 2 + 30 * $dbu}]
        set north [expr {[$box yMin] > [$die yMax] / 2}]
        check [expr {[$lane getOrient] eq $orientation && ($west == ($side eq "west")) && ($north == ($row eq "north"))}] \
            "partition [$lane getName]" [format "%s at %.2f %.2f" [$lane getOrient] [um [$box xMin]] [um [$box yMin]]]
    }
    set gap [um [expr {[[[lindex $lanes 3] getBBox] xMin] - [[[lindex $lanes 2] getBBox] xMax]}]]
    check [expr {$gap <= 30.0}] "south channel" [format "%.2f um" $gap]

    # PLL at the middle of the north edge with its halo
    set plls [instances_of vvp_pll]
    check [expr {[llength $plls] == 1}] "PLL count" [llength $plls]
    set pll [lindex $plls 0]
    set pll_box [$pll getBBox]
    set halo [expr {20 * $dbu}]
    set centre_offset [um [expr {([$pll_box xMin] + [$pll_box xMax]) / 2 - [$die xMax] / 2}]]
    check [expr {[$pll getOrient] eq "R0" && abs($centre_offset) < 5.0
                 && [$die yMax] - [$pll_box yMax] >= $halo}] \
        "PLL placement" [format "%s, %.2f um off centre, %.2f um below the edge" [$pll getOrient] \
        $centre_offset [um [expr {[$die yMax] - [$pll_box yMax]}]]]
    set keep_out [odb::Rect]
    $keep_out init [expr {[$pll_box xMin] - $halo}] [expr {[$pll_box yMin] - $halo}] \
        [expr {[$pll_box xMax] + $halo}] [expr {[$pll_box yMax] + $halo}]

    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= [$keep_out xMin] && [$box yMin] <= [$keep_out yMin]
            && [$box xMax] >= [$keep_out xMax] && [$box yMax] >= min([$keep_out yMax], [$die yMax])} {
            set blocked 1
        }
    }
    check $blocked "PLL halo placement blockage" ""
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keep_out xMin]
                && [$box yMin] <= [$keep_out yMin] && [$box xMax] >= [$keep_out xMax]} {
                set covered 1
            }
        }
        check $covered "PLL halo $layer blockage" ""
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {$inst ne $pll && [overlaps [$inst getBBox] $keep_out]} {
            lappend intruders [$inst getName]
        }
    }
    check [expr {![llength $intruders]}] "no cell in the PLL halo" "[llength $intruders] [lrange $intruders 0 3]"
    set crossing 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [overlaps $box $keep_out]} {
                    incr crossing
                }
            }
        }
    }
    check [expr {$crossing == 0}] "core TopMetal2 clear of the PLL" "$crossing shapes in the halo"
    foreach name {VDDA VSSA} {
        set net [$block findNet $name]
        set good [expr {$net ne "NULL"}]
        if {$good} {
            set good [expr {[llength [$net getITerms]] == 1 && [[[lindex [$net getITerms] 0] getInst] getName] eq [$pll getName]
                            && [llength [$net getBTerms]] == 1 && [pin_side [lindex [$net getBTerms] 0]] eq "north"}]
        }
        check $good "$name from the north edge to the PLL only" ""
    }

    # Geometry table in the spine, pin edge facing north
    set tables [instances_of RM_IHPSG13_1P_256x64*]
    set table [lindex $tables 0]
    set box [$table getBBox]
    set spine_bottom [[[lindex $lanes 2] getBBox] yMax]
    set spine_top [[[lindex $lanes 0] getBBox] yMin]
    check [expr {[llength $tables] == 1 && [$table getOrient] eq "MX" && [$box yMin] >= $spine_bottom
                 && [$box yMax] <= $spine_top}] "geometry table in the spine" \
        [format "%s at %.2f %.2f" [$table getOrient] [um [$box xMin]] [um [$box yMin]]]

    # Top pins by interface
    set sides {bf* west fb* east ring* north pll_ref_clk north core_rst_n north scan_clk north
               test_mode north scan_en south scan_in* south scan_out* south VDDA north VSSA north}
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set side [pin_side $bterm]
        if {$name in {VDD VSS}} {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
                    lappend misplaced $name
                }
            }
            continue
        }
        set expected ""
        foreach {pattern edge} $sides {
            if {[string match $pattern $name]} {
                set expected $edge
                break
            }
        }
        if {$side ne $expected} {
            lappend misplaced $name
        }
    }
    check [expr {![llength $misplaced]}] "pin sides" "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
}

# ============================================================================
# Scan chains
# ============================================================================

set sync_paths {}
set sync_file [open $::env(RESULTS_DIR)/synchronizers.txt]
foreach line [split [read $sync_file] "\n"] {
    if {[llength $line] == 2} {
        lappend sync_paths [lindex $line 1]
    }
}
close $sync_file

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set plain [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_df*]]
check [expr {$plain == 0}] "every flip-flop scan-replaced" "$scan_flops scan, $plain plain"

set on_chains 0
set chain_count 0
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        check 0 "scan chain $chain" "no scan_in or scan_out port"
        continue
    }
    set members {}
    set loads [scan_loads [$scan_in getNet]]
    while {[llength $loads] == 1 && [llength $members] <= $scan_flops} {
        set flop [lindex $loads 0]
        lappend members $flop
        set loads [scan_loads [[$flop findITerm Q] getNet]]
    }
    if {![llength $members]} {
        check 0 "scan chain $chain" "scan_in\[$chain\] reaches no scan input"
        continue
    }
    incr chain_count
    incr on_chains [llength $members]
    set last [lindex $members end]
    set reaches_out [expr {[source_net [$scan_out getNet]] eq [[$last findITerm Q] getNet]}]
    set roots [lsort -unique [lmap flop $members {clock_root $flop}]]
    set last_name [string map {\\ ""} [$last getName]]
    set in_sync 0
    foreach path $sync_paths {
        if {[string first "$path." $last_name] == 0} {
            set in_sync 1
        }
    }
    check [expr {$reaches_out && [llength $roots] == 1 && [llength $members] <= $chain_limit && !$in_sync}] \
        "scan chain $chain" [format "%4d flip-flops, clock %s, %s, ends on %s" [llength $members] \
        [join $roots ","] [expr {$reaches_out ? "reaches scan_out" : "does not reach scan_out"}] $last_name]
}
check [expr {$chain_count == [dict get $target chains]}] "scan chain count" "$chain_count of [dict get $target chains]"

# At the top, lane k takes scan bits 16+8k to 23+8k
if {$design eq "vvp"} {
    set unwired {}
    foreach lane [instances_of vvp_lane] k {0 1 2 3} {
        for {set bit 0} {$bit < 8} {incr bit} {
            set chain [expr {16 + 8 * $k + $bit}]
            set lane_in [[$lane findITerm "scan_in\[$bit\]"] getNet]
            set lane_out [[$lane findITerm "scan_out\[$bit\]"] getNet]
            set top_in [$block findBTerm "scan_in\[$chain\]"]
            set top_out [$block findBTerm "scan_out\[$chain\]"]
            if {$top_in eq "NULL" || $top_out eq "NULL"
                || [source_net $lane_in] ne [$top_in getNet]
                || [source_net [$top_out getNet]] ne $lane_out} {
                lappend unwired $chain
            }
        }
    }
    check [expr {![llength $unwired]}] "lane chains on scan bits 16 to 47" "[llength $unwired] miswired [lrange $unwired 0 4]"
}
check [expr {$on_chains == $scan_flops}] "every scan flip-flop on a chain" "$on_chains of $scan_flops"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_floorplan: $design FAILED, $failures items"
    exit 1
}
puts "check_floorplan: $design passed"
