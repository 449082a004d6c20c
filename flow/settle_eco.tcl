source flow/setup.tcl
source flow/trunk_routing.tcl
source scripts/clock_trace.tcl
source scripts/scan_trace.tcl
source flow/reports.tcl
source flow/eco_cells.tcl
read_db $env(ECO_START)
set ::clock_tree_built 1
read_sdc $flow_sdc

set block [ord::get_db_block]
set rules $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground

# timing of release 1.1
extract_parasitics -ext_model_file $rules.max.calibre -for_timing
report_stage 7_eco_start_rcmax
extract_parasitics -ext_model_file $rules.min.calibre -for_timing
report_stage 7_eco_start_rcmin

# standing cells
# Every cell but the fillers must keep its master and place, which is
# checked before the database is written.
set standing [dict create]
foreach cell [$block getInsts] {
    if {[regexp {__fill_[0-9]+$} [[$cell getMaster] getName]]} continue
    dict set standing [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]
}
puts "eco: [dict size $standing] standing cells"

# Nothing that stood may have moved, changed or gone, fillers aside.
proc standing_faults {step} {
    set faults 0
    foreach {name state} $::standing {
        set cell [[ord::get_db_block] findInst $name]
        if {$cell eq "NULL"} {
            puts "eco fault after $step: $name is gone"
            incr faults
        } elseif {[list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]] ne $state} {
            puts "eco fault after $step: $name changed from $state to [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]"
            incr faults
        }
    }
    return $faults
}

# the trunk
set trunk_nets [trunk_nets $block {chip_clk hclk}]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
puts "clock trunk: [llength $trunk_nets] nets"
set_routing_layers -signal met1-met4 -clock met4-met5
set trunk_route_options {}
if {[info exists env(ROUTE_HOOK)]} {
    source $env(ROUTE_HOOK)
}

# new registers
# The registers that the synthesized netlist of the patched RTL has and
# release 1.1's has not are the new ones, and the change below must add
# exactly those, as scan flops under the same names.
set release_registers [netlist_registers $env(RELEASE_NETLIST)]
set patched_registers [netlist_registers $env(ECO_NETLIST)]
set new_registers [dict create]
dict for {name master} $patched_registers {
    if {![dict exists $release_registers $name]} { dict set new_registers $name $master }
}
dict for {name master} $release_registers {
    if {![dict exists $patched_registers $name]} { error "eco: the patched netlist has no register $name" }
}
puts "eco: [dict size $new_registers] new registers in the patched netlist"

set ::eco_cells {}
set ::eco_registers {}
set ::eco_changed_nets {}
set ::eco_moved_pins {}
set ::eco_fillers_removed {}
set ::eco_fillers_added {}
set ::eco_filler_count 0

# A register of the change: {name clock reset-reference connections}, the
# reset reference a standing register on the same reset, or "" for none.
proc eco_register {name clock reset_reference connections} {
    global new_registers
    if {![dict exists $new_registers $name]} { error "eco: $name is not a new register of the patched netlist" }
    regexp {__(d[a-z]+)_([0-9]+)$} [dict get $new_registers $name] -> kind size
    set cell [eco_cell $name s${kind}_$size $connections]
    lappend ::eco_registers [list $cell $clock $reset_reference]
    set ::eco_register_clock($cell) $clock
    return $cell
}

# Global routing follows the edits from here on, and updates only the
# routes of the nets that they touch.
global_route -start_incremental

# the change
# The logic below is that of the synthesized netlist of the patched RTL, in
# the kit's cells: new registers under their names there, and at each
# register whose next state changes, a mux or gate between its old next
# state and its data pin. It reads only register outputs, ports and the old
# next states, so it does not depend on how the release netlist was
# optimized.
proc q {base} { pin_net [register $base] Q }
proc old_next {base} { pin_net [register $base] D }
proc new_register {base} {
    global new_registers
    set found [lsearch -all -inline -glob [dict keys $new_registers] "$base\$*"]
    if {[llength $found] != 1} { error "eco: [llength $found] new registers match $base" }
    return [lindex $found 0]
}
set cell_count 0
proc gate {master connections} { eco_cell eco_settle_[incr ::cell_count] $master $connections }

# input buffer of a port, and the output buffer of an output port
foreach iterm [[[$block findBTerm {ahb_hwdata[1]}] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set hwdata1 [[[$iterm getInst] findITerm X] getNet] }
}
set hrdata3_buffer [[[[$block findBTerm {ahb_hrdata[3]}] getNet] getFirstOutput] getInst]

# bus side: the request with COMMIT.GO, and STATUS.SETTLING
set regs u_ahb_slave.u_regs
gate and2_1 [list A [old_next $regs.config_go] B $hwdata1 X eco_settle_go_next]
eco_register [new_register $regs.settle_go] hclk $regs.config_go [list D eco_settle_go_next Q eco_settle_go]

for {set bit 0} {$bit < 10} {incr bit} { set address($bit) [q "u_ahb_slave.data_addr\[$bit\]"] }
gate nor4_1 [list A $address(9) B $address(8) C $address(7) D $address(6) Y eco_status_high]
gate nor4_1 [list A $address(5) B $address(4) C $address(2) D $address(1) Y eco_status_low]
gate and4b_1 [list A_N $address(0) B $address(3) C eco_status_high D eco_status_low X eco_status_address]
gate and3_1 [list A [q u_ahb_slave.data_read] B eco_status_address C eco_settling_h X eco_status_settling]
eco_near [gate or2_1 [list A [[$hrdata3_buffer findITerm A] getNet] B eco_status_settling X eco_hrdata3]] \
    [$hrdata3_buffer getName]
eco_move_pin [$hrdata3_buffer getName] A eco_hrdata3

# bus side of the crossing: the request waits for a transfer and is held
# with its configuration
gate or2_1 [list A [q u_cdc.config_pending] B [q $regs.config_go] X eco_config_wanted]
gate xnor2_1 [list A [q u_cdc.config_req] B [q u_cdc.config_ack_h] Y eco_config_idle]
gate and4_1 [list A eco_config_wanted B [old_next u_cdc.chip_ready_q] C [q u_cdc.u_bus_ready_sync.q] \
    D eco_config_idle X eco_config_start]
gate or2_1 [list A eco_settle_pending B eco_settle_go X eco_settle_wanted]
gate and2b_1 [list A_N eco_config_start B eco_settle_wanted X eco_settle_pending_next]
eco_register [new_register u_cdc.settle_pending] hclk u_cdc.config_pending \
    [list D eco_settle_pending_next Q eco_settle_pending]
gate mux2_1 [list A0 eco_settle_held A1 eco_settle_wanted S eco_config_start X eco_settle_held_next]
eco_register [new_register u_cdc.settle_held] hclk "" [list D eco_settle_held_next Q eco_settle_held]

# chip side of the crossing: the request arrives with the configuration
gate xor2_1 [list A [q u_cdc.u_config_req_sync.q] B [q u_cdc.config_seen] X eco_config_toggled]
gate and3_1 [list A eco_config_toggled B [q u_cdc.bus_ready_c] C eco_settle_held X eco_restart_take]

# the settling level, back to hclk
eco_register [new_register u_cdc.settling_chip] chip_clk u_cdc.set_busy_chip\[0\] \
    [list D eco_settling Q eco_settling_chip]
eco_register [new_register u_cdc.u_settling_sync.stage1] hclk u_cdc.u_set_busy0_sync.q \
    [list D eco_settling_chip Q eco_settling_stage1]
eco_register [new_register u_cdc.u_settling_sync.q] hclk u_cdc.u_set_busy0_sync.q \
    [list D eco_settling_stage1 Q eco_settling_h]

# detector: the request, taken by the next announcement and armed at the
# start of its segment
set detector u_correlator.u_detector
set announce [old_next "$detector.pipe_valid\[0\]"]
set complete [old_next $detector.seg_dump]
set start [q $detector.seg_start]
set readout [q $detector.r3_valid]
gate and2b_1 [list A_N $announce B eco_restart_request X eco_request_kept]
gate or2_1 [list A eco_restart_take B eco_request_kept X eco_restart_request_next]
eco_register [new_register $detector.restart_request] chip_clk $detector.seg_start \
    [list D eco_restart_request_next Q eco_restart_request]
gate and2_1 [list A $announce B eco_restart_request X eco_restart_announced]
gate and2b_1 [list A_N $start B eco_next_restart X eco_next_kept]
gate or2_1 [list A eco_restart_announced B eco_next_kept X eco_next_restart_next]
eco_register [new_register $detector.next_restart] chip_clk $detector.seg_start \
    [list D eco_next_restart_next Q eco_next_restart]
gate and2_1 [list A $start B eco_next_restart X eco_restart_started]
gate and2b_1 [list A_N $complete B eco_restart_armed X eco_armed_kept]
gate or2_1 [list A eco_restart_started B eco_armed_kept X eco_restart_armed_next]
eco_register [new_register $detector.restart_armed] chip_clk $detector.seg_start \
    [list D eco_restart_armed_next Q eco_restart_armed]
gate and2_1 [list A $complete B eco_restart_armed X eco_restart_now]
gate and2b_1 [list A_N $readout B eco_floor_reload X eco_reload_kept]
gate or2_1 [list A eco_restart_now B eco_reload_kept X eco_floor_reload_next]
eco_register [new_register $detector.floor_reload] chip_clk $detector.seg_start \
    [list D eco_floor_reload_next Q eco_floor_reload]
gate or2_1 [list A eco_restarted B eco_restart_now X eco_restarted_next]
eco_register [new_register $detector.restarted] chip_clk $detector.seg_start \
    [list D eco_restarted_next Q eco_restarted]

# a restart returns the groups as a set change does
eco_near [gate or2_1 [list A [old_next "$detector.pipe_change\[0\]"] B eco_restart_request X eco_pipe_change]] \
    [register "$detector.pipe_change\[0\]"]
eco_move_pin [register "$detector.pipe_change\[0\]"] D eco_pipe_change

# the restarting segment is not judged
eco_near [gate and2b_1 [list A_N eco_restart_now B [old_next $detector.dec_settled] X eco_dec_settled]] \
    [register $detector.dec_settled]
eco_move_pin [register $detector.dec_settled] D eco_dec_settled

# settling level: a request held or fewer than 64 counted updates
for {set bit 0} {$bit < 7} {incr bit} { set count($bit) [q "$detector.settle_count\[$bit\]"] }
gate nor4_1 [list A $count(0) B $count(1) C $count(2) D $count(3) Y eco_count_low]
gate nor2_1 [list A $count(4) B $count(5) Y eco_count_middle]
gate and3_1 [list A $count(6) B eco_count_low C eco_count_middle X eco_settled]
gate or4_1 [list A eco_restart_request B eco_next_restart C eco_restart_armed D eco_floor_reload X eco_restart_pending]
gate or2b_1 [list A eco_restart_pending B_N eco_settled X eco_settling]

# updates that do not count: the load lane, and after a restart lanes of
# zero magnitude
for {set bit 0} {$bit < 21} {incr bit} { set magnitude($bit) [q "$detector.r3_mag\[$bit\]"] }
for {set group 0} {$group < 5} {incr group} {
    set base [expr {4 * $group}]
    gate nor4_1 [list A $magnitude($base) B $magnitude([expr {$base + 1}]) C $magnitude([expr {$base + 2}]) \
        D $magnitude([expr {$base + 3}]) Y eco_magnitude_zero$group]
}
gate and4_1 [list A eco_magnitude_zero0 B eco_magnitude_zero1 C eco_magnitude_zero2 D eco_magnitude_zero3 \
    X eco_magnitude_zero_low]
gate and2b_1 [list A_N $magnitude(20) B eco_magnitude_zero4 X eco_magnitude_zero_high]
gate and2_1 [list A eco_magnitude_zero_low B eco_magnitude_zero_high X eco_magnitude_zero]
gate a21o_1 [list A1 eco_restarted A2 eco_magnitude_zero B1 eco_floor_reload X eco_uncounted]
for {set bit 0} {$bit < 7} {incr bit} {
    set name [register "$detector.settle_count\[$bit\]"]
    eco_near [gate mux2_1 [list A0 [old_next "$detector.settle_count\[$bit\]"] A1 $count($bit) S eco_uncounted \
        X eco_count_held$bit]] $name
    eco_near [gate and2b_1 [list A_N eco_restart_now B eco_count_held$bit X eco_count_next$bit]] $name
    eco_move_pin $name D eco_count_next$bit
}

# the floor is loaded with FLOOR_MIN at the first lane read out
# The old next state of the floor is the detector's longest path, so the
# load takes two NAND stages beside each floor register rather than a mux.
gate and2_1 [list A $readout B eco_floor_reload X eco_floor_load]
gate nand2_1 [list A $readout B eco_floor_reload Y eco_floor_keep]
for {set bit 0} {$bit < 21} {incr bit} {
    set name [register "$detector.floor_level\[$bit\]"]
    eco_near [gate nand2_1 [list A [old_next "$detector.floor_level\[$bit\]"] B eco_floor_keep Y eco_floor_old$bit]] $name
    eco_near [gate nand2_1 [list A [q "$detector.dec_floor_min\[$bit\]"] B eco_floor_load Y eco_floor_minimum$bit]] $name
    eco_near [gate nand2_1 [list A eco_floor_old$bit B eco_floor_minimum$bit Y eco_floor_next$bit]] $name
    eco_move_pin $name D eco_floor_next$bit
}

dict for {name master} $new_registers {
    if {[lsearch -exact -index 0 [lmap entry $::eco_registers { list [[lindex $entry 0] getName] }] $name] < 0} {
        error "eco: the change does not add the new register $name"
    }
}
puts "eco: [llength $::eco_cells] cells, [llength $::eco_registers] registers, [llength $::eco_moved_pins] standing pins moved"

# placement, then clock, reset and scan of each new register
set ::eco_free_rows [filler_rows]
place_new_cells $::eco_cells
foreach entry $::eco_registers {
    lassign $entry cell clock reset_reference
    hang_on_leaf $cell $clock
    if {$reset_reference ne ""} { hang_on_reset $cell $reset_reference }
    stitch_scan $cell $clock
}
global_connect

# Nets that the change touches lose their wires and are routed again, with
# the trunk held aside as in the base flow's routing, so that no pass moves
# it. Detailed routing keeps every wire that stands. Standing cells are
# locked, so that diodes that the routing adds cannot push them aside.
proc route_changed_nets {} {
    global layout trunk_nets
    set nets [dict create]
    foreach net $::eco_changed_nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
    # Nets of many pins, such as the leaf clock and reset nets that a new
    # register joins, keep their wires, and the routing adds the new pin to
    # them.
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL" && [llength [$net getITerms]] <= 8} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $nets] nets to route"
    set ::eco_routed_nets [dict merge $::eco_routed_nets $nets]
    set ::eco_changed_nets {}
    set locked [lock_standing_cells]
    set held [hold_trunk $trunk_nets]
    global_route -end_incremental
    # A pass that leaves violations is followed by another, which goes on
    # from its wires.
    for {set pass 1} {$pass <= 4} {incr pass} {
        detailed_route -output_drc $layout/7_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
        set violations [routing_violations $layout/7_eco_drc.rpt]
        puts "eco: routing pass $pass leaves $violations violations"
        if {!$violations} break
    }
    release_trunk $held
    foreach cell $locked { $cell setPlacementStatus PLACED }
    standing_faults "routing"
}

proc routing_violations {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

proc lock_standing_cells {} {
    set locked {}
    foreach cell [[ord::get_db_block] getInsts] {
        if {[$cell getPlacementStatus] eq "PLACED" && [dict exists $::standing [$cell getName]]} {
            $cell setPlacementStatus LOCKED
            lappend locked $cell
        }
    }
    return $locked
}

# The repairs may neither resize nor move a cell, the change's included,
# since a larger cell would need room that its free sites do not have. They
# reach only the signal nets that the change touched, so they add buffers
# there alone, and clock and reset nets stay as they are.
proc hold_standing_cells {touch} {
    foreach cell [[ord::get_db_block] getInsts] {
        if {![regexp {__fill_[0-9]+$} [[$cell getMaster] getName]]} { $cell setDoNotTouch $touch }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" || ![dict exists $::eco_routed_nets [$net getName]] || [$net isSpecial]} {
            $net setDoNotTouch $touch
        }
    }
    foreach net $::trunk_nets { $net setDoNotTouch $touch }
}

proc cell_set {} {
    set cells [dict create]
    foreach cell [[ord::get_db_block] getInsts] { dict set cells $cell 1 }
    return $cells
}

set ::eco_routed_nets [dict create]
set known [cell_set]
route_changed_nets
write_db $layout/7_eco_routed.odb

# timing as routed, before any repair
extract_parasitics -ext_model_file $rules.max.calibre -for_timing
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $layout/7_eco_routed_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $layout/7_eco_routed_setup.rpt
unset_case_analysis [get_ports scan_en]

# repair
# Hold, setup, slew, capacitance and fanout are repaired on extracted wires
# with the margins of the base flow. Standing cells are kept from resizing,
# so the repairs only add buffers, which take free sites like the change.
# Cells that a routing pass added, diodes, are placed the same way.
for {set round 1} {$round <= 4} {incr round} {
    global_route -start_incremental
    hold_standing_cells 1
    set locked [lock_standing_cells]
    extract_parasitics -ext_model_file $rules.min.calibre -for_timing
    if {min([worst_slack slow min], [worst_slack fast min]) < 0.1} {
        repair_timing -hold -hold_margin 0.1
    }
    standing_faults "hold repair"
    extract_parasitics -ext_model_file $rules.max.calibre -for_timing
    set_case_analysis 0 [get_ports scan_en]
    if {[worst_slack slow max] < 0.05} {
        repair_timing -setup -setup_margin 0.05
    }
    standing_faults "setup repair"
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    # The change's nets are held to a fifth under the limits, so that they
    # do not use up the margin of release 1.1's worst data transition.
    repair_design -slew_margin 20 -cap_margin 20
    standing_faults "design repair"
    set_case_analysis 0 [get_ports test_mode]
    hold_standing_cells 0
    foreach cell $locked { $cell setPlacementStatus PLACED }
    set added {}
    foreach cell [$block getInsts] {
        if {![dict exists $known $cell] && ![regexp {__fill_[0-9]+$} [[$cell getMaster] getName]]} { lappend added $cell }
    }
    puts "eco repair round $round: [llength $added] cells added"
    if {![llength $added]} {
        global_route -end_incremental
        break
    }
    set ::eco_free_rows [filler_rows]
    foreach cell $added {
        lassign [$cell getLocation] x y
        place_in_free_sites $cell $x $y
        lappend ::eco_cells $cell
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend ::eco_changed_nets [$iterm getNet] }
        }
    }
    global_connect
    set known [cell_set]
    route_changed_nets
}
# antennas
# Long new wires can break the antenna rules. Bridges come first, as they
# need no cell, and diodes, placed in free sites, only where they fail.
proc antenna_nets {} {
    check_antennas -verbose > [file join $::layout 7_eco_antennas.rpt]
    set channel [open [file join $::layout 7_eco_antennas.rpt]]
    set text [read $channel]
    close $channel
    if {![regexp {Found ([0-9]+) net violations} $text -> count]} { error "eco: no antenna count" }
    return $count
}
if {[antenna_nets]} {
    set locked [lock_standing_cells]
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
    detailed_route -output_drc $layout/7_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    foreach cell $locked { $cell setPlacementStatus PLACED }
}
if {[antenna_nets]} {
    global_route -start_incremental
    set known [cell_set]
    set locked [lock_standing_cells]
    repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
    foreach cell $locked { $cell setPlacementStatus PLACED }
    set ::eco_free_rows [filler_rows]
    foreach cell [$block getInsts] {
        if {[dict exists $known $cell] || [regexp {__fill_[0-9]+$} [[$cell getMaster] getName]]} continue
        lassign [$cell getLocation] x y
        place_in_free_sites $cell $x $y
        lappend ::eco_cells $cell
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend ::eco_changed_nets [$iterm getNet] }
        }
    }
    global_connect
    route_changed_nets
}
if {[antenna_nets]} { error "eco: antenna violations are left" }
if {[routing_violations $layout/7_eco_drc.rpt]} { error "eco: routing violations are left" }

# Loops on li1 at a pin merge a via with the cell's own contact, which the
# router does not count but the kit's deck does.
if {[check_wiring -verbose]} { error "eco: the wiring has loops or opens" }

# Sites that a routing pass freed for diodes and then lost are filled again,
# so that no gap in a row breaks the nwell spacing.
filler_placement -prefix ECO_FILLER_GAP_ {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

if {[standing_faults "the repairs"]} { error "eco: standing cells changed" }
check_placement -verbose
puts "eco: [llength $::eco_cells] cells added, [llength $::eco_fillers_removed] fillers gave way, \
[llength $::eco_fillers_added] fillers put back, [dict size $::eco_routed_nets] nets routed"

# timing of the result
extract_parasitics -ext_model_file $rules.max.calibre -for_timing
report_stage 7_eco_final_rcmax
register_slack 7_eco_final_rcmax
extract_parasitics -ext_model_file $rules.min.calibre -for_timing
report_stage 7_eco_final_rcmin

write_db $layout/6_final.odb
write_def $layout/6_final.def
write_verilog $layout/6_final.v
