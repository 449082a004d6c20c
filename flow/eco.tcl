source flow/setup.tcl
source flow/trunk_routing.tcl
source scripts/clock_trace.tcl
source flow/reports.tcl
source flow/clock_balance.tcl
source flow/geometry.tcl
read_db $layout/5_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
# Clock gates keep six sites clear on each side, as in the routing stage, so
# that the copies that the split of slow trunk nets puts beside a gate leave
# room for the trunk wires at its pins: placed without it, run full24's
# copies of the stream ring's row gates stood side by side, and 28 of its
# trunk faults lay on them and on their first tree nets.
set_placement_padding -masters {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__dlclkp_4} -left 6 -right 6
set block [ord::get_db_block]

# timing as routed
report_extracted 6_eco_before

# trunk nets
# The trunk is found as in the routing. It and the cells on it are kept from
# the repairs, since a resized cell there would lose the trunk's wires, and
# its slews are still reported.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets [trunk_nets $block {chip_clk hclk}]
foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
puts "clock trunk: [llength $trunk_nets] nets"

# reset trees
# The planned reset trees are kept from the repairs, which otherwise put
# slew buffers between their repeaters, and are freed only for the antenna
# repair.
set reset_tree_nets {}
foreach net [$block getNets] {
    if {[string match {chip_rst_n_*tree*} [$net getName]] || [string match {hrst_n_*tree*} [$net getName]]} {
        lappend reset_tree_nets $net
    }
}
puts "reset trees: [llength $reset_tree_nets] nets"

# Reset tree nets that reach a set pin stay out of the antenna repair, so
# that their wires stay as routed, since release 1.2's ECO left loops on
# li1 at SET_B pins when it routed such nets again. The ct.1_b marker at an
# sdfstp_2 SET_B pin of run full15 stayed in full18 with these nets held,
# so its cause lies elsewhere.
set antenna_free_nets [lmap net $reset_tree_nets {
    if {[llength [lmap pin [$net getITerms] { if {[[$pin getMTerm] getName] ne "SET_B"} continue; set pin }]]} continue
    set net
}]
puts "reset trees: [expr {[llength $reset_tree_nets] - [llength $antenna_free_nets]}] nets with set pins held"

proc hold_trunk_cells {trunk_nets touch} {
    foreach net $trunk_nets {
        $net setDoNotTouch $touch
        foreach pin [$net getITerms] { [$pin getInst] setDoNotTouch $touch }
    }
}

# reset synchronizer clocks
# The reset synchronizers stand at the other domain's reset pin, away from
# their own clock's registers, on branches of lone buffers that the clock
# tree stage's estimate prices high. Extracted, the chip reset
# synchronizer's hclk pins came 0.66 ns before the mean hclk register,
# against the sign-off's 0.6 ns at port registers (runs/r16). A leaf buffer
# of a synchronizer that is more than 0.15 ns early is swapped for the
# delay cell that brings it nearest to the mean, as the timer reads it on
# the extracted wires with each cell in place; release 2.0 chose by the
# cells' nominal delays and put the chip reset synchronizer 0.14 ns after
# the hclk mean.
proc slow_reset_synchronizer_leaves {} {
    set block [ord::get_db_block]
    set delays {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
    foreach {clock pattern} {hclk u_cdc.u_chip_reset_sync.* chip_clk u_cdc.u_bus_reset_sync.*} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [get_property $pin instance] is_macro]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set swapped [dict create]
        foreach cell [$block getInsts] {
            set iterm [$cell findITerm CLK]
            if {![string match $pattern [$cell getName]] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set pin [sta::db_to_sta_pin $iterm]
            set early [expr {$mean - [get_property $pin arrival_max_rise]}]
            set leaf [[[$iterm getNet] getFirstOutput] getInst]
            if {$early <= 0.15 || [dict exists $swapped [$leaf getName]] || ![trace_is_clock_buffer [[$leaf getMaster] getName]]} continue
            # A leaf shared with other registers keeps its cell: a delay cell
            # there gave eight of them a 356 ps edge at tt.
            set shared 0
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && ![string match $pattern [[$load getInst] getName]]} { set shared 1 }
            }
            if {$shared} continue
            set start [[$leaf getMaster] getName]
            set best $start
            set best_error $early
            set touch [$leaf isDoNotTouch]
            $leaf setDoNotTouch 0
            foreach master $delays {
                $leaf swapMaster [[ord::get_db] findMaster $master]
                set error [expr {abs($mean - [get_property $pin arrival_max_rise])}]
                if {$error < $best_error} {
                    set best $master
                    set best_error $error
                }
            }
            $leaf swapMaster [[ord::get_db] findMaster $best]
            $leaf setDoNotTouch $touch
            puts [format "reset synchronizer: %s %.3f ns before the %s mean, %s becomes %s, %.3f ns off" \
                [get_full_name $pin] $early $clock [$leaf getName] $best $best_error]
            dict set swapped [$leaf getName] 1
        }
    }
}

set_trunk_routing $trunk_nets
connect_supplies
remove_fillers

# Routes the nets that lost their wires as the routing stage does: the
# trunk nets among them first, then the others with the trunk held, so that
# only the changed nets move (flow/trunk_routing.tcl). The reset trees get
# diodes in the last pass too.
proc route_changes {trunk_nets reset_tree_nets} {
    global layout trunk_rule
    hold_trunk_cells $trunk_nets 0
    route_open_trunk $trunk_nets $trunk_rule $layout/6_final_trunk_drc.rpt
    route_around_trunk $trunk_nets $layout/6_final_drc.rpt $reset_tree_nets 0
}

# slow trunk nets
# Every net above the leaf buffers is routed at double width on met4 and
# met5, about 0.34 fF a micron once extracted. The clock tree stage holds
# these nets to its aim on the estimate, and leaves a net over the aim when
# a copy of its driver at the middle of a group of loads would take the net
# above over it as well. Extracted, such nets came out over the 0.40 ns
# clock limit: a clkbuf_16 driving six leaf buffers of the detector's
# announce gate over 700 um of wire (0.32 pF) gave 0.49 ns at ss, and 41
# pins of release 3.0 were over. A trunk net whose slowest pin is over
# 0.36 ns on extracted wires gets a copy of its driver beside the driver, on
# the same input net, so that the net above grows by one pin and no wire,
# and the copy takes the half of the loads on one side of the loads' longer
# extent, the half further from the driver. Planned trunk cells other than
# the taps, and nets of fewer than two loads, are left. The changed nets are
# routed again, and the tap balance below then sees the new latencies.
proc split_slow_trunk_nets {trunk_nets limit} {
    set block [ord::get_db_block]
    set index 0
    set touched {}
    foreach net $trunk_nets {
        if {[llength [$net getBTerms]]} continue
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [sta::db_to_sta_net $net]] {
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {$slew ne "" && $slew > $worst} { set worst $slew }
            }
        }
        if {$worst <= $limit} continue
        set output [$net getFirstOutput]
        if {$output eq "NULL"} continue
        set driver [$output getInst]
        set master [$driver getMaster]
        set gate [expr {[$driver findITerm GCLK] ne "NULL"}]
        if {!($gate || [trace_is_clock_buffer [$master getName]])
            || [regexp {^(chip_clk_(root|feed|return|repeater|head|spine|delay|macro)|hclk_root)_} [$driver getName]]} {
            puts [format "slow trunk net: %s left at %.3f ns, driven by %s" [$net getName] $worst [$driver getName]]
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
            set iterm
        }]
        if {![llength $loads]} continue
        if {[llength $loads] == 1} {
            # one load far off: a repeater of the driver's kind halfway
            # along, which adds a level to that branch alone
            lassign [pin_centre $output] x0 y0
            lassign [pin_centre [lindex $loads 0]] x1 y1
            if {$gate || abs($x1 - $x0) + abs($y1 - $y0) < [um 300]} {
                puts [format "slow trunk net: %s left at %.3f ns, one load" [$net getName] $worst]
                continue
            }
            while {[$block findInst clock_level_${index}_buffer] ne "NULL" || [$block findNet clock_level_$index] ne "NULL"} { incr index }
            set name clock_level_$index
            set repeater [odb::dbInst_create $block $master ${name}_buffer]
            lassign [clear_of_macros [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] 10] x y
            $repeater setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
            $repeater setPlacementStatus PLACED
            set repeater_net [odb::dbNet_create $block $name]
            $repeater_net setSigType CLOCK
            set load [lindex $loads 0]
            $load disconnect
            [$repeater findITerm A] connect $net
            [$repeater findITerm X] connect $repeater_net
            $load connect $repeater_net
            lappend touched $net $repeater_net
            puts [format "slow trunk net: %s at %.3f ns, one load %.0f um off, behind %s halfway" \
                [$net getName] $worst [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] [$repeater getName]]
            continue
        }
        set xs [lmap iterm $loads { lindex [pin_centre $iterm] 0 }]
        set ys [lmap iterm $loads { lindex [pin_centre $iterm] 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index 0 [lmap iterm $loads { list [lindex [pin_centre $iterm] $axis] $iterm }]]
        set half [expr {[llength $sorted] / 2}]
        set low [lmap entry [lrange $sorted 0 $half-1] { lindex $entry 1 }]
        set high [lmap entry [lrange $sorted $half end] { lindex $entry 1 }]
        set at [lindex [pin_centre $output] $axis]
        set low_mean [expr {[tcl::mathop::+ {*}[lmap iterm $low { lindex [pin_centre $iterm] $axis }]] / double([llength $low])}]
        set high_mean [expr {[tcl::mathop::+ {*}[lmap iterm $high { lindex [pin_centre $iterm] $axis }]] / double([llength $high])}]
        set moved [expr {abs($high_mean - $at) >= abs($low_mean - $at) ? $high : $low}]
        if {$gate} {
            # a clock gate is copied with its clock, enable and test enable
            set input [[$driver findITerm CLK] getNet]
            set gate_index 0
            while {[$block findInst clock_gate_copy_$gate_index] ne "NULL" || [$block findNet clock_gate_copy_${gate_index}_clock] ne "NULL"} { incr gate_index }
            set copy [odb::dbInst_create $block $master clock_gate_copy_$gate_index]
            set copy_net [odb::dbNet_create $block clock_gate_copy_${gate_index}_clock]
            foreach pin {CLK GATE SCE} {
                if {[$driver findITerm $pin] ne "NULL" && [[$driver findITerm $pin] getNet] ne "NULL"} {
                    [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
                    lappend touched [[$driver findITerm $pin] getNet]
                }
            }
            [$copy findITerm GCLK] connect $copy_net
        } else {
            set input [[$driver findITerm A] getNet]
            while {[$block findInst clock_level_${index}_buffer] ne "NULL" || [$block findNet clock_level_$index] ne "NULL"} { incr index }
            set name clock_level_$index
            set copy [odb::dbInst_create $block $master ${name}_buffer]
            set copy_net [odb::dbNet_create $block $name]
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $copy_net
        }
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        $copy_net setSigType CLOCK
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend touched $net $input
        puts [format "slow trunk net: %s at %.3f ns, %d of %d loads moved to %s beside %s" \
            [$net getName] $worst [llength $moved] [llength $loads] [$copy getName] [$driver getName]]
    }
    return $touched
}

for {set pass 0} {$pass < 2} {incr pass} {
    hold_trunk_cells $trunk_nets 0
    extract_with max
    set before [dict create]
    foreach cell [$block getInsts] {
        dict set before [$cell getName] [$cell getLocation]
        if {[$cell getPlacementStatus] eq "PLACED"} { $cell setPlacementStatus LOCKED }
    }
    set touched [dict create]
    foreach net [split_slow_trunk_nets $trunk_nets 0.36] { dict set touched $net 1 }
    puts "slow trunk nets $pass: [dict size $touched] nets changed"
    if {![dict size $touched]} {
        foreach cell [$block getInsts] { if {[$cell getPlacementStatus] eq "LOCKED"} { $cell setPlacementStatus PLACED } }
        break
    }
    detailed_placement
    foreach cell [$block getInsts] {
        if {[$cell getPlacementStatus] eq "LOCKED"} { $cell setPlacementStatus PLACED }
        if {[regexp {^(clock_level_[0-9]+_buffer|clock_gate_copy_[0-9]+)$} [$cell getName]] && ![dict exists $before [$cell getName]]} { $cell setPlacementStatus FIRM }
    }
    foreach cell [$block getInsts] {
        if {[dict exists $before [$cell getName]] && [dict get $before [$cell getName]] eq [$cell getLocation]} continue
        foreach pin [$cell getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} { dict set touched [$pin getNet] 1 }
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set trunk_nets [trunk_nets $block {chip_clk hclk}]
    foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
    set_trunk_routing $trunk_nets
    connect_supplies
    global_connect
    route_changes $trunk_nets $antenna_free_nets
}

# tap balance on extracted wires
# The clock tree stage balances the taps on its estimate, which prices the
# trunk low and unevenly: extracted, the channel and east taps came up to
# 1.3 ns later than the west ones at ss, because their trunk wires run longer
# and beside the read channel's signal wiring. Stages are added in front of
# the early taps' spine drivers and taken from the late ones, toward the
# latest tap once all its stages are gone, so that the insertion delay does
# not grow, and the changed trunk nets are routed again, in up to three
# passes.
set stage_delay 0.17
set stage_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set spine_cells [lmap cell [$block getInsts] { if {![regexp {^chip_clk_spine_[0-9]+_buffer$} [$cell getName]]} continue; set cell }]
set balance_passes 0
for {set pass 0} {$pass < 3} {incr pass} {
    hold_trunk_cells $trunk_nets 0
    extract_with max
    # Each tap's stages are priced at their own mean delay on extracted
    # wires, and a tap without stages at the mean of all. Release 2.0 took
    # the estimate's 0.17 ns for every stage, against 0.18 to 0.32 ns
    # extracted, and its second pass took back stages that the first one
    # had added.
    set stage_delays {}
    set stage_lists [lmap cell $spine_cells { stages_in_front [$cell findITerm A] chip_clk_delay_*_buffer }]
    foreach stages $stage_lists {
        foreach stage $stages { lappend stage_delays [stage_delay_of $stage] }
    }
    if {[llength $stage_delays]} { set stage_delay [expr {[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}] }
    set tap_stage_delays [lmap stages $stage_lists {
        if {![llength $stages]} { set stage_delay } else { expr {[tcl::mathop::+ {*}[lmap stage $stages { stage_delay_of $stage }]] / [llength $stages]} }
    }]
    puts [format "tap balance %d: stage delay %.3f ns over %d stages" $pass $stage_delay [llength $stage_delays]]
    set latencies [lmap cell $spine_cells { mean_latency [[$cell findITerm X] getNet] 200 }]
    set counts [lmap stages $stage_lists { llength $stages }]
    set target [tcl::mathfunc::max {*}[lmap latency $latencies count $counts delay $tap_stage_delays { expr {$latency - $count * $delay} }]]
    set before [dict create]
    foreach cell [$block getInsts] {
        dict set before [$cell getName] [$cell getLocation]
        if {[$cell getPlacementStatus] eq "PLACED"} { $cell setPlacementStatus LOCKED }
    }
    set touched [dict create]
    set hclk_nets [balance_hclk $pass]
    foreach net $hclk_nets { dict set touched $net 1 }
    set changed 0
    set changed_spines {}
    foreach cell $spine_cells latency $latencies count $counts delay $tap_stage_delays {
        set change [expr {int(round(($target - $latency) / $delay))}]
        puts [format "tap balance %d: %s at %.3f ns with %d stages of %.3f ns, %+d" $pass [$cell getName] $latency $count $delay $change]
        if {!$change} continue
        lappend changed_spines $cell
        for {set index 0} {$index < $change} {incr index} {
            [add_delay_stage chip_clk_delay [$cell findITerm A] $stage_master] setPlacementStatus PLACED
        }
        for {set index 0} {$index < -$change} {incr index} {
            remove_delay_stage [$cell findITerm A]
        }
        incr changed [expr {abs($change)}]
    }
    puts [format "tap balance %d: target %.3f ns, %d stages changed" $pass $target $changed]
    if {!$changed && ![llength $hclk_nets]} {
        foreach cell [$block getInsts] { if {[$cell getPlacementStatus] eq "LOCKED"} { $cell setPlacementStatus PLACED } }
        break
    }
    detailed_placement
    foreach cell [$block getInsts] {
        if {[$cell getPlacementStatus] eq "LOCKED"} { $cell setPlacementStatus PLACED }
        if {[regexp {^(chip_clk|hclk)_delay_} [$cell getName]]} { $cell setPlacementStatus FIRM }
    }
    # nets of new and moved cells, and the inputs of the spine drivers whose
    # stages changed; a spine whose stages stay keeps its wires (release 2.0
    # routed every spine input again, chip_clk_head_3 among them)
    foreach cell [$block getInsts] {
        if {[dict exists $before [$cell getName]] && [dict get $before [$cell getName]] eq [$cell getLocation]} continue
        foreach pin [$cell getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} { dict set touched [$pin getNet] 1 }
        }
    }
    foreach cell $changed_spines { dict set touched [[$cell findITerm A] getNet] 1 }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set trunk_nets [trunk_nets $block {chip_clk hclk}]
    foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
    set_trunk_routing $trunk_nets
    connect_supplies
    global_connect
    route_changes $trunk_nets $antenna_free_nets
    incr balance_passes
}
extract_with max
puts "tap balance: [join [lmap cell $spine_cells { format %.3f [mean_latency [[$cell findITerm X] getNet] 200] }]] ns after $balance_passes passes"

# early leaves
# The tap balance moves whole taps, but within a tap the level repair's
# copies and the tree builder's own levels hang some leaf buffers one or two
# levels above the rest, and their registers came up to 1.06 ns before the
# latest chip_clk register at ss (run ring1: the buffer bank's address
# registers in tap 12 at 5.70 ns against 6.76 ns, a skew of 0.99 ns). A leaf
# buffer whose registers are on average more than 0.45 ns before the latest
# gets clkbuf_2 stages in front of it, beside it, toward 0.30 ns before the
# latest. On ring1's database the bar picks 64 leaves of 697 registers,
# where 0.40 ns took 170 leaves and as many new trunk nets. The stages are
# added one at a time and timed on the estimate for the new wires, and a
# stage that takes the leaf's registers later than 0.15 ns before the latest
# is taken out again. Counted by the tap balance's mean stage delay alone,
# the stages of run full21 left the latest chip_clk register at 6.89 ns. A
# leaf gets no more stages than the setup slack of the paths from
# its registers allows at 0.30 ns a stage with 0.45 ns kept in hand, so that
# the sign-off's setup goal of +0.30 ns keeps its margin. The estimate is
# only a guide: routed and extracted, run full22's stages left 45 of 60
# leaves still early and took tap 12's past the mark. So, once routed and
# extracted, stages are taken out again from any leaf later than 0.15 ns
# before the latest, and a leaf still more than 0.45 ns early gets more, in
# up to three passes. The hold that the later edges cost is repaired in the
# rounds below.
# hclk has no taps, and its target skew is 0.40 ns against chip_clk's 0.50
# ns. The split of slow trunk nets above made the registers behind the
# crossing's held-configuration gate the earliest of hclk, 0.45 ns before
# the pending report copy on the eco stage's extraction (run full24), so
# hclk's leaves get stages by the same rules with a bar of 0.30 ns, toward
# 0.20 ns and out at 0.10 ns. The leaves of the reset synchronizers are left
# to their own step in the first repair round.
set early_rules [dict create \
    chip_clk [dict create bar 0.45 aim 0.30 out 0.15 prefix chip_clk_leaf_delay skip {}] \
    hclk [dict create bar 0.30 aim 0.20 out 0.10 prefix hclk_leaf_delay skip u_cdc.u_chip_reset_sync.*]]

proc early_leaves {clock early skip} {
    set block [ord::get_db_block]
    set leaves [dict create]
    set skipped [dict create]
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$block findInst [get_full_name [get_property $pin instance]]]
        if {[$cell findITerm GCLK] ne "NULL" || [[$cell getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest} { set latest $arrival }
        set driver [[[$cell findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
        if {$skip ne "" && [string match $skip [$cell getName]]} { dict set skipped [[$driver getInst] getName] 1 }
        dict lappend leaves [[$driver getInst] getName] [list $arrival $pin]
    }
    set found {}
    dict for {name entries} $leaves {
        if {[dict exists $skipped $name]} continue
        set arrivals [lmap entry $entries { lindex $entry 0 }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$mean >= $latest - $early} continue
        set leaf [$block findInst $name]
        set macro 0
        foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
        }
        if {$macro} continue
        set paths [find_timing_paths -from [lmap entry $entries { lindex $entry 1 }] -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 10.0}]
        lappend found [list $leaf $mean $slack [lmap entry $entries { lindex $entry 1 }]]
    }
    puts [format "early leaves: latest %s register %.3f ns, %d leaves more than %.2f ns before it" $clock $latest [llength $found] $early]
    return [list $latest $found]
}

proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}
}

extract_with max
set latest [dict create]
set found [dict create]
dict for {clock rules} $early_rules {
    lassign [early_leaves $clock [dict get $rules bar] [dict get $rules skip]] clock_latest clock_found
    dict set latest $clock $clock_latest
    dict set found $clock $clock_found
}
set staged [dict create]
set early_stages 0
for {set pass 0} {$pass < 3} {incr pass} {
    hold_trunk_cells $trunk_nets 0
    set touched [dict create]
    set before [dict create]
    foreach cell [$block getInsts] {
        dict set before [$cell getName] [$cell getLocation]
        if {[$cell getPlacementStatus] eq "PLACED"} { $cell setPlacementStatus LOCKED }
    }
    set changed 0
    # later than the out mark before the latest: a stage comes out
    foreach name [dict keys $staged] {
        lassign [dict get $staged $name] clock pins
        set rules [dict get $early_rules $clock]
        set leaf [$block findInst $name]
        set taken 0
        while {[mean_arrival $pins] > [dict get $latest $clock] - [dict get $rules out]
               && [llength [stages_in_front [$leaf findITerm A] [dict get $rules prefix]_*_buffer]]} {
            remove_delay_stage [$leaf findITerm A]
            incr taken
        }
        if {$taken} {
            puts [format "early leaf %d: %s, %d stages taken out, %.3f ns on the estimate" $pass $name $taken [mean_arrival $pins]]
            dict set touched [[$leaf findITerm A] getNet] 1
            incr changed $taken
            incr early_stages -$taken
        }
    }
    # still more than the bar early: stages go in, one at a time
    if {$pass < 2} {
        dict for {clock rules} $early_rules {
            set clock_latest [dict get $latest $clock]
            foreach entry [lsort -real -index 1 [dict get $found $clock]] {
                lassign $entry leaf mean slack pins
                set allowed [expr {min(4, max(0, int(floor(($slack - 0.45) / 0.30))))}]
                set stages [llength [stages_in_front [$leaf findITerm A] [dict get $rules prefix]_*_buffer]]
                set added 0
                if {[mean_arrival $pins] >= $clock_latest - [dict get $rules bar]} continue
                while {$stages < $allowed} {
                    add_delay_stage [dict get $rules prefix] [$leaf findITerm A] $stage_master
                    set now [mean_arrival $pins]
                    if {$now > $clock_latest - [dict get $rules out]} {
                        remove_delay_stage [$leaf findITerm A]
                        break
                    }
                    incr stages
                    incr added
                    if {$now >= $clock_latest - [dict get $rules aim]} break
                }
                puts [format "early leaf %d: %s, %d %s registers at %.3f ns, setup from them %.3f ns, %d stages added, %.3f ns on the estimate" \
                    $pass [$leaf getName] [llength $pins] $clock $mean $slack $added [mean_arrival $pins]]
                if {$added} {
                    dict set staged [$leaf getName] [list $clock $pins]
                    dict set touched [[$leaf findITerm A] getNet] 1
                    incr changed $added
                    incr early_stages $added
                }
            }
        }
    }
    puts "early leaves $pass: $changed stages changed"
    if {!$changed} {
        foreach cell [$block getInsts] { if {[$cell getPlacementStatus] eq "LOCKED"} { $cell setPlacementStatus PLACED } }
        break
    }
    detailed_placement
    foreach cell [$block getInsts] {
        if {[$cell getPlacementStatus] eq "LOCKED"} { $cell setPlacementStatus PLACED }
        if {[regexp {^(chip_clk|hclk)_(leaf_)?delay_} [$cell getName]]} { $cell setPlacementStatus FIRM }
    }
    foreach cell [$block getInsts] {
        if {[dict exists $before [$cell getName]] && [dict get $before [$cell getName]] eq [$cell getLocation]} continue
        foreach pin [$cell getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} { dict set touched [$pin getNet] 1 }
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set trunk_nets [trunk_nets $block {chip_clk hclk}]
    foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
    set_trunk_routing $trunk_nets
    connect_supplies
    global_connect
    route_changes $trunk_nets $antenna_free_nets
    extract_with max
    dict for {clock rules} $early_rules {
        lassign [early_leaves $clock [dict get $rules bar] [dict get $rules skip]] clock_latest clock_found
        dict set found $clock $clock_found
        puts [format "early leaves %d: %s, %d leaves still more than %.2f ns before the latest" $pass $clock [llength $clock_found] [dict get $rules bar]]
    }
    puts "early leaves $pass: $early_stages stages"
}

# repair rounds
# Each round repairs hold on wires extracted with the kit's minimum rules,
# then setup, slew, capacitance and fanout on its maximum ones, and routes the
# changed nets again. A buffer's new net has no wires until it is routed,
# so its slew is only known in the next round. The rounds stop when a
# repair changes nothing. The hold margin of 0.1 ns covers the difference
# to sign-off's extraction, which left 5 ps misses at the fast corner with
# 0.05 ns.
# leaf clock nets
# The sign-off holds every register clock pin to 150 ps at tt_025C_1v80, and
# the leaf net behind one clock buffer of the detector's gated clock, 21 pins
# over 385 um of wire, reached 150.6 ps there (0.239 ns at ss). A leaf net
# whose slowest pin is over 0.22 ns at ss gets a second clkbuf_16 on the same
# net, at the middle of the half of its pins that lie furthest from its
# driver, and that half moves behind it. Only register clock pins move, so
# the net stays a leaf net and the trunk is not touched. The rounds below
# repair the hold that the later edge at those pins costs.
proc split_leaf_clock_nets {trunk_nets limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set trunk_names [dict create]
    foreach net $trunk_nets { dict set trunk_names [$net getName] 1 }
    set split 0
    set candidates {}
    foreach sta_net [get_nets *] {
        set net [$block findNet [get_full_name $sta_net]]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $trunk_names [$net getName]]} continue
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            if {[get_property $pin direction] ne "input"} continue
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {$slew ne "" && $slew > $worst} { set worst $slew }
            }
        }
        if {$worst > $limit} { lappend candidates [list $net $worst] }
    }
    foreach candidate $candidates {
        lassign $candidate net worst
        set driver NULL
        set sinks {}
        set macro 0
        foreach iterm [$net getITerms] {
            set sink_master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$sink_master isBlock]} {
                set macro 1
            } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
        # Macro clock nets keep their single copy of the leaf buffer, since
        # the macros are timed against the registers beside them.
        if {$macro || $driver eq "NULL" || ![trace_is_clock_buffer [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 4} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set by_distance {}
        foreach iterm $sinks {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
        }
        set far [lrange [lsort -integer -decreasing -index 0 $by_distance] 0 [expr {[llength $by_distance] / 2 - 1}]]
        set x_sum 0
        set y_sum 0
        foreach entry $far {
            incr x_sum [lindex $entry 1]
            incr y_sum [lindex $entry 2]
        }
        set name "leaf_split_[incr split]"
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        $buffer setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block $name]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
        foreach entry $far {
            set iterm [lindex $entry 3]
            $iterm disconnect
            $iterm connect $new_net
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts [format "leaf clock net %s: %d pins, slowest %.3f ns, %d moved behind %s" \
            [$net getName] [llength $sinks] $worst [llength $far] [$buffer getName]]
    }
    puts "leaf clock nets split: $split"
}

# antenna margin on the detailed wires
# The antenna repair reads the global route, while the sign-off checks the
# detailed wires, and it read a notch channel net at its limit on met3
# (side area ratio 400.00 of 400, run full15) that the repair had passed.
# In each repair round the detailed check is read as well: a gate pin whose
# ratio on any layer is within a tenth of its limit gets a diode beside it,
# as a new cell of the round, so that its net is routed again and the next
# round repairs its slew (a diode on an SRAM address net took its pin to
# 0.85 ns at ss in run full16, when the diodes came after the last round).
proc pins_near_antenna_limit {report margin} {
    set pins [dict create]
    set channel [open $report]
    set pin ""
    set partial ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin [string map {\\ {}} $name]
        } elseif {[regexp {^\s*Partial area ratio:\s+([0-9.]+)} $line -> value]} {
            set partial $value
        } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+) \((Gate|Side) area\)} $line -> required]} {
            if {$partial ne "" && $required > 0 && $partial >= (1.0 - $margin) * $required} { dict set pins $pin 1 }
            set partial ""
        }
    }
    close $channel
    dict keys $pins
}

proc add_antenna_diodes {report} {
    set block [ord::get_db_block]
    check_antennas -verbose -report_file $report
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set count 0
    foreach pin [pins_near_antenna_limit $report 0.1] {
        set slash [string last / $pin]
        set cell [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$cell eq "NULL"} { error "antennas: no cell for the pin $pin" }
        set iterm [$cell findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "antennas: no net at the pin $pin" }
        if {[[$iterm getNet] getName] in $::antenna_held} {
            puts "antennas: $pin left on the held net [[$iterm getNet] getName]"
            continue
        }
        while {[$block findInst antenna_margin_$::antenna_diodes] ne "NULL"} { incr ::antenna_diodes }
        # beside the pin itself: a macro's origin can be a millimetre away
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master antenna_margin_$::antenna_diodes]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        # a trunk net, held through the rounds, takes the diode and is routed
        # again with the trunk first
        set held [[$iterm getNet] isDoNotTouch]
        [$iterm getNet] setDoNotTouch 0
        [$diode findITerm DIODE] connect [$iterm getNet]
        [$iterm getNet] setDoNotTouch $held
        puts "antennas: diode beside $pin on [[$iterm getNet] getName]"
        incr count
    }
    return $count
}
set ::antenna_diodes 0
set ::antenna_held [lmap net $reset_tree_nets { if {$net in $antenna_free_nets} continue; $net getName }]

for {set round 1} {$round <= 5} {incr round} {
    hold_trunk_cells $trunk_nets 1
    foreach net $reset_tree_nets { $net setDoNotTouch 1 }

    # Cells that stand are locked, so that legalizing moves only new and
    # resized ones. Padded cells stay free, so that legalizing keeps their
    # padding against the new cells.
    set padded {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
    set before [dict create]
    foreach cell [$block getInsts] {
        dict set before [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation]]
        if {[$cell getPlacementStatus] eq "PLACED" && [[$cell getMaster] getName] ni $padded} {
            $cell setPlacementStatus LOCKED
        }
    }
    extract_with min
    # The hold repair also pads endpoints that meet the margin narrowly, so
    # it runs only where the margin is missed, or every round adds buffers.
    if {min([worst_slack slow min], [worst_slack fast min]) < 0.1} {
        repair_timing -hold -hold_margin 0.1
    }
    extract_with max

    # Setup is repaired on the same terms, with scan_en held at 0 as the
    # functional mode holds it. The flow's constraints leave it free for the
    # shift paths' hold, and its paths into hclk, which no mode times, would
    # take the repair's effort.
    set_case_analysis 0 [get_ports scan_en]
    if {[worst_slack slow max] < 0.05} {
        repair_timing -setup -setup_margin 0.05
    }
    unset_case_analysis [get_ports scan_en]

    # Nets that test_mode holds constant carry no slew in the timer, but the
    # sign-off holds them to the limits as well. A test_mode net of 1.4 mm
    # reached 1.32 ns (runs/r16). The repair keeps 8% of each slew limit in
    # hand, since hold buffers on long scan links came within 2 ps of the
    # 0.75 ns data limit, and release 2.0 aims at 0.70 ns.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 8
    set_case_analysis 0 [get_ports test_mode]
    if {$round == 1} {
        split_leaf_clock_nets $trunk_nets 0.22
        slow_reset_synchronizer_leaves
    }
    puts "eco round $round: [add_antenna_diodes $layout/6_final_antennas.rpt] antenna diodes"

    set resized 0
    set added 0
    foreach cell [$block getInsts] {
        set name [$cell getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [[$cell getMaster] getName]} {
            incr resized
            $cell setPlacementStatus PLACED
        }
    }
    set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
    puts "eco round $round: $added cells added, $resized resized, $removed removed"
    if {!$added && !$resized && !$removed} {
        foreach cell [$block getInsts] {
            if {[$cell getPlacementStatus] eq "LOCKED"} { $cell setPlacementStatus PLACED }
        }
        hold_trunk_cells $trunk_nets 0
        break
    }
    detailed_placement
    foreach cell [$block getInsts] {
        if {[$cell getPlacementStatus] eq "LOCKED"} { $cell setPlacementStatus PLACED }
    }

    # Nets at new, moved or resized cells lose their wires and are routed
    # again.
    set changed [dict create]
    foreach cell [$block getInsts] {
        set name [$cell getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$cell getMaster] getName] [$cell getLocation]]} continue
        foreach pin [$cell getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set changed [$net getName] $net
        }
    }
    puts "eco round $round: [dict size $changed] nets to route again"
    foreach net [dict values $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_connect

    route_changes $trunk_nets $antenna_free_nets
    foreach net $trunk_nets { $net setDoNotTouch 0 }
}
check_antennas

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# timing of the result
report_extracted 6_final

write_db $layout/6_final.odb
write_def $layout/6_final.def
write_verilog $layout/6_final.v
