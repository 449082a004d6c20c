source flow/setup.tcl
source flow/trunk_routing.tcl
source scripts/clock_trace.tcl
source flow/reports.tcl
source flow/clock_balance.tcl
read_db $layout/6_final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set block [ord::get_db_block]

# trunk nets
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets [trunk_nets $block {chip_clk hclk}]
foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
set_trunk_routing $trunk_nets
connect_supplies
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set_placement_padding -masters {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__dlclkp_4} -left 6 -right 6

# Test-mode nets
# test_mode holds these nets constant, so the timer gives them no slew
# unless the case is taken off, and the ECO stage's repair keeps 8% of the
# limit in hand. The sign-off read 0.766 ns at the SRAM read gate's SCE pin
# of run full26's first layout where this timer read 0.672 ns, so a driver
# in test_mode's buffer tree whose loads reach 0.62 ns is swapped for
# buf_8, and its nets are routed again with the trunk held.
proc test_mode_drivers {bar} {
    set block [ord::get_db_block]
    unset_case_analysis [get_ports test_mode]
    set slow {}
    set nets [list [$block findNet test_mode]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set worst 0.0
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set sta_pin [sta::db_to_sta_pin $pin]
                foreach property {slew_max_rise slew_max_fall} {
                    set slew [get_property $sta_pin $property]
                    if {$slew ne "" && $slew > $worst} { set worst $slew }
                }
                set cell [$pin getInst]
                if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} [[$cell getMaster] getName]]} {
                    lappend next [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                }
            }
            set output [$net getFirstOutput]
            if {$worst > $bar && $output ne "NULL"} {
                lappend slow [$output getInst] $worst
            }
        }
        set nets $next
    }
    set_case_analysis 0 [get_ports test_mode]
    return $slow
}

# and2_0 cells with a neighbour against their own west side
# The earlier stages pad and2_0 on the left only, and a mirrored and2_0
# turns that side east, where an abutting buf_1, clkbuf_1 or o21ai_0
# breaks npc.2 (two markers in run full26, runs/r10).
proc crowded_and_gates {} {
    set ends [dict create]
    set cells [[ord::get_db_block] getInsts]
    foreach cell $cells {
        set box [$cell getBBox]
        dict set ends "[$box yMin] [$box xMax] east" 1
        dict set ends "[$box yMin] [$box xMin] west" 1
    }
    set crowded {}
    foreach cell $cells {
        if {[[$cell getMaster] getName] ne "sky130_fd_sc_hd__and2_0"} continue
        set box [$cell getBBox]
        if {[$cell getOrient] in {R0 MX}} {
            set key "[$box yMin] [$box xMin] east"
        } else {
            set key "[$box yMin] [$box xMax] west"
        }
        if {[dict exists $ends $key]} { lappend crowded $cell }
    }
    return $crowded
}

# nets with loops or opens by metal alone
proc faulty_wiring {} {
    with_output_to_variable text { set count [check_wiring -verbose] }
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(Loop|Open|Dead|Ring|Joint)\S*\s+(\S+)} $line -> kind name]} { dict set nets $name 1 }
    }
    if {$count && ![dict size $nets]} { error "trunk repair: check_wiring found $count faults and named no net" }
    return [dict keys $nets]
}

proc faulty_trunk_nets {nets} {
    lmap net $nets { if {![llength [trunk_faults $net [ord::microns_to_dbu 5]]]} continue; set net }
}

extract_with max
set swapped {}
foreach {cell worst} [test_mode_drivers 0.62] {
    set master [[$cell getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__buf_[1246]$} $master]} {
        puts [format "test mode net: driven by %s at %.3f ns, left as %s" [$cell getName] $worst $master]
        continue
    }
    $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    puts [format "test mode net: %s at %.3f ns, %s becomes buf_8" [[[$cell findITerm X] getNet] getName] $worst [$cell getName]]
    lappend swapped $cell
}
set crowded [crowded_and_gates]
puts "npc: [llength $crowded] and2_0 cells with a neighbour against their west side"
set moved [concat $swapped $crowded]
if {[llength $moved]} {
    set locked {}
    foreach cell [$block getInsts] {
        if {$cell in $moved || [$cell getPlacementStatus] ne "PLACED"} continue
        $cell setPlacementStatus LOCKED
        lappend locked $cell
    }
    # both sides for the cells moved here, the left alone for the check
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 0
    foreach cell $locked { $cell setPlacementStatus PLACED }
    set left [llength [crowded_and_gates]]
    if {$left} { error "trunk repair: $left and2_0 cells still crowded" }
}

# Nets that lose their wires here are routed with the whole trunk held, and
# a pass on every layer, trunk first, then closes the pin accesses that the
# held trunk leaves open.
proc route_again {nets trunk_nets report} {
    global trunk_route_options
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_connect
    set_routing_layers -signal met1-met4 -clock met4-met5
    set hold [hold_trunk $trunk_nets]
    global_route -allow_congestion
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    release_trunk $hold
    foreach net $trunk_nets { $net setDoNotTouch 1 }
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 \
        {*}$trunk_route_options
    foreach net $trunk_nets { $net setDoNotTouch 0 }
}

# Reset tree nets with loops on li1 at set pins, which break the mcon
# length rule (ct.1_b), are routed again as well, up to three times.
set trunk_names [dict create]
foreach net $trunk_nets { dict set trunk_names [$net getName] 1 }
set open_nets {}
foreach cell $moved {
    foreach pin [$cell getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} continue
        lappend open_nets $net
    }
}
set drc_reports {}
for {set pass 0} {$pass < 3} {incr pass} {
    set rewired [faulty_wiring]
    puts "wiring $pass: [llength $rewired] nets with loops or opens $rewired"
    foreach name $rewired { lappend open_nets [$block findNet $name] }
    set open_nets [lsort -unique $open_nets]
    if {![llength $open_nets]} break
    route_again $open_nets $trunk_nets $layout/7_final_drc_0.rpt
    set drc_reports [list $layout/7_final_drc_0.rpt]
    set open_nets {}
}

# Faulty trunk nets routed again alone
# The ECO stage's rounds route signal nets in passes that have met5 in
# range, and the router then moves standing trunk wires aside. Each trunk
# net with a fault loses its wires and is routed on met4 and met5 with the
# signal wires off the die and the sound trunk held, as the routing stage
# routes the whole trunk. The signal nets that the new trunk wires cross are
# routed again on met1 to met4 with the whole trunk held, and a last pass on
# every layer, trunk first, closes the pin accesses that the held trunk
# leaves open. Only the nets near the faults move, so a round leaves the
# other trunk nets as they were. Rounds end when the faults stop falling,
# and a round that leaves more than it found is undone.
extract_with max
set spine_cells [lmap cell [$block getInsts] { if {![regexp {^chip_clk_spine_[0-9]+_buffer$} [$cell getName]]} continue; set cell }]
set spine_latencies [lmap cell $spine_cells { mean_latency [[$cell findITerm X] getNet] 200 }]
set faults [count_trunk_faults $trunk_nets]
puts "trunk repair: $faults faults on [llength [faulty_trunk_nets $trunk_nets]] of [llength $trunk_nets] trunk nets"
for {set round 1} {$round <= 3} {incr round} {
    set faulty [faulty_trunk_nets $trunk_nets]
    if {![llength $faulty]} break
    puts "trunk repair $round: [lmap net $faulty { $net getName }]"
    set saved [save_wires]
    foreach net $trunk_nets { $net setDoNotTouch 0 }
    foreach net $faulty { odb::dbWire_destroy [$net getWire] }
    route_open_trunk $trunk_nets $trunk_rule $layout/7_final_trunk_drc.rpt

    set_routing_layers -signal met1-met4 -clock met4-met5
    set hold [hold_trunk $trunk_nets]
    global_route -allow_congestion
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    release_trunk $hold

    foreach net $trunk_nets { $net setDoNotTouch 1 }
    detailed_route -output_drc $layout/7_final_drc_$round.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 \
        {*}$trunk_route_options
    set before $faults
    set faults [count_trunk_faults $trunk_nets]
    puts "trunk repair $round: $faults faults on [llength [faulty_trunk_nets $trunk_nets]] nets"
    if {$faults > $before} {
        restore_wires $saved
        set faults $before
        puts "trunk repair $round: undone"
        break
    }
    drop_wires $saved
    set drc_reports [list $layout/7_final_drc_$round.rpt]
    if {$faults == $before} break
}
# Tap balance kept
# A faulty trunk net that was tapered on met1 and met2 weighs more once it is
# routed at double width on met4 and met5: in run full28 the new route of
# chip_clk_tap_10 put that tap's registers 0.1 ns later and raised the
# chip_clk skew from 0.442 to 0.544 ns. A spine whose mean latency rose by
# half a stage or more loses as many of the ECO stage's delay stages in
# front of it as make up the rise, and its input net is routed again, trunk
# first.
extract_with max
foreach net $trunk_nets { $net setDoNotTouch 0 }
set removed 0
foreach cell $spine_cells before $spine_latencies {
    set after [mean_latency [[$cell findITerm X] getNet] 200]
    set stages [stages_in_front [$cell findITerm A] chip_clk_delay_*_buffer]
    if {![llength $stages]} continue
    set delay [expr {[tcl::mathop::+ {*}[lmap stage $stages { stage_delay_of $stage }]] / [llength $stages]}]
    set count [expr {min([llength $stages], int(round(($after - $before) / $delay)))}]
    puts [format "tap balance: %s from %.3f to %.3f ns, stages of %.3f ns, %d taken out" [$cell getName] $before $after $delay [expr {max($count, 0)}]]
    for {set index 0} {$index < $count} {incr index} {
        [[[[$cell findITerm A] getNet] getFirstOutput] getInst] setDoNotTouch 0
        remove_delay_stage [$cell findITerm A]
        incr removed
    }
    if {$count > 0} {
        set net [[$cell findITerm A] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
if {$removed} {
    set trunk_nets [trunk_nets $block {chip_clk hclk}]
    foreach net $trunk_nets {
        $net setNonDefaultRule $trunk_rule
        $net setDoNotTouch 0
    }
    set_trunk_routing $trunk_nets
    route_open_trunk $trunk_nets $trunk_rule $layout/7_final_trunk_drc.rpt
    route_again {} $trunk_nets $layout/7_final_drc_balance.rpt
    set drc_reports [list $layout/7_final_drc_balance.rpt]
    puts "tap balance: $removed stages taken out, [count_trunk_faults $trunk_nets] trunk faults"
}

file delete $layout/7_final_drc_met5.rpt
keep_signals_below_met5 $trunk_nets $layout/7_final_drc_met5.rpt $trunk_route_options
if {[file exists $layout/7_final_drc_met5.rpt]} { lappend drc_reports $layout/7_final_drc_met5.rpt }
foreach net $trunk_nets { $net setDoNotTouch 0 }
puts "trunk repair: [count_trunk_faults $trunk_nets] faults left on [lmap net [faulty_trunk_nets $trunk_nets] { $net getName }]"

# The passes kept must leave no violation, no antenna and no loop.
foreach report $drc_reports {
    if {[file size $report] > 0} { error "trunk repair: routing violations left in $report" }
}
set rewired [faulty_wiring]
if {[llength $rewired]} { error "trunk repair: loops or opens left on $rewired" }
set antennas [check_antennas]
if {$antennas} {
    error "trunk repair: $antennas nets over the antenna ratio"
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# timing of the result
report_extracted 7_final

write_db $layout/7_final.odb
write_def $layout/7_final.def
write_verilog $layout/7_final.v
