# ============================================================================
# clock_wire_fit.tcl  Clock arrivals of the lane on an estimate or extracted
# ============================================================================

# Writes one line a core_clk sink of the routed lane: pin, rising arrival at
# the slow corner (ns), clock net, driver pin, driver cell, location. With
# MODE=est it reads 4_cts.odb and estimates the wires on placement, clock
# wires at CLOCK_WIRE_RC (kohm and pF per um); with MODE=routed it reads
# 6_final.odb and the SPEF file in SPEF (sign-off's slow-corner extraction).
# clock_wire_fit.py compares two such files. Used for the lane's clock wire
# values in the specification, Section Clock Tree (run P20's lane).
#
#   MODE=est CLOCK_WIRE_RC="0.5e-3 1.35e-4" RESULTS=... SDC=... OUT=est.txt openroad -exit clock_wire_fit.tcl

foreach name {MODE RESULTS SDC OUT} {
    if {![info exists ::env($name)]} {
        puts "clock_wire_fit: $name is not set"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
if {$::env(MODE) eq "est"} {
    read_db $::env(RESULTS)/4_cts.odb
} elseif {$::env(MODE) eq "routed"} {
    read_db $::env(RESULTS)/6_final.odb
} else {
    puts "clock_wire_fit: MODE must be est or routed"
    exit 1
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(MODE) eq "est"} {
    source $platform/setRC.tcl
    lassign $::env(CLOCK_WIRE_RC) r c
    set_wire_rc -clock -resistance $r -capacitance $c
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
}

set out [open $::env(OUT) w]
set count 0
proc sink_line {out pin} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [llength $driver] != 1} {
        puts "clock_wire_fit: no arrival or driver at [get_full_name $pin]"
        exit 1
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    puts $out "[get_full_name $pin] $arrival [get_full_name $net] [get_full_name $driver]\
[get_property [get_cells -of_objects $driver] ref_name] [$inst getLocation]"
}
# all_registers lists the SRAM clock pins too: they are written once, below
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    sink_line $out $pin
    incr count
}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach name {A_CLK B_CLK} {
        sink_line $out [get_pins [get_full_name $cell]/$name]
        incr count
    }
}
close $out
if {$count == 0} {
    puts "clock_wire_fit: no core_clk sinks"
    exit 1
}
puts "clock_wire_fit: $count sinks written to $::env(OUT)"
