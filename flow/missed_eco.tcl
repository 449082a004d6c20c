source flow/setup.tcl
source flow/trunk_routing.tcl
source scripts/clock_trace.tcl
source scripts/scan_trace.tcl
source flow/reports.tcl
source flow/metal_eco.tcl
read_db $env(METAL_ECO_START)
set ::clock_tree_built 1
read_sdc $flow_sdc

set block [ord::get_db_block]

# registers of the change
# The synthesized netlists of release 2.1 and of the patched RTL must differ
# by the two registers that this change builds, and by nothing else.
proc register_bases {path} {
    lsort [lmap name [dict keys [netlist_registers $path]] { lindex [split $name $] 0 }]
}
set release_registers [register_bases $env(RELEASE_NETLIST)]
set patched_registers [register_bases $env(ECO_NETLIST)]
set added [lmap name $patched_registers { expr {$name in $release_registers ? [continue] : $name} }]
set gone [lmap name $release_registers { expr {$name in $patched_registers ? [continue] : $name} }]
set wanted {u_ahb_slave.u_regs.irq_on_missed u_ahb_slave.u_regs.irq_status[4]}
if {$added ne [lsort $wanted] || [llength $gone]} {
    error "metal eco: the patched netlist adds {$added} and drops {$gone}, the change builds {$wanted}"
}

# nets of release 2.1 that the change reads
# Each is named as release 2.1's database names it, and its driver is
# checked, so that a rebuilt database that differs stops here. The
# sign-off's equivalence check proves the function.
proc standing_net {name master} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "metal eco: no net $name" }
    set driver [$net getFirstOutput]
    set found [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]
    if {$found ne "sky130_fd_sc_hd__$master"} { error "metal eco: $name is driven by $found, not $master" }
    return $net
}
set report_new [standing_net u_ahb_slave.u_regs._0030_ inv_1]
set pending_valid [standing_net u_ahb_slave.u_regs.pending_valid sdfrtp_1]
set not_taken [standing_net u_ahb_slave.u_regs._0012_ or3b_1]
set not_write_cfg [standing_net u_ahb_slave.u_regs._0019_ or2_2]
set not_select_cfg [standing_net _1540_ nand3b_1]
set not_select_status [standing_net _1524_ nand2_1]
set not_write [standing_net net1213 clkinv_2]
set write_data [standing_net net9505 buf_6]
set irq_bits [standing_net net2401 or4_1]
set read_bits [standing_net _1700_ o21ai_1]
set status_register [$block findInst [register u_ahb_slave.u_regs.irq_status\[3\]]]
set config_register [$block findInst [register u_ahb_slave.u_regs.irq_on_lock]]

# timing at the start
report_extracted 8_missed_eco_start

# the trunk
set trunk_nets [trunk_nets $block {chip_clk hclk}]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
set_trunk_routing $trunk_nets

metal_eco_begin

# registers
# Each takes the nearest free spare flop with a reset to a point, hangs on
# the leaf net of the nearest ungated hclk register and takes the reset net
# of the register that it joins. MISSED stands beside IRQ_STATUS, and
# ON_MISSED between the read data gate and MISSED's logic, which both read
# it.
proc build_register {x y reset_from} {
    set flop [take_spare sdfrtp_1 $x $y]
    lassign [pin_centre [$flop findITerm CLK]] x y
    lassign [nearest_leaf $flop $x $y hclk] leaf neighbour distance
    spare_connect $flop CLK $leaf
    puts [format "metal eco: %s on %s beside %s, %.1f um" [$flop getName] [$leaf getName] [$neighbour getName] \
        [ord::dbu_to_microns $distance]]
    spare_connect $flop RESET_B [[$reset_from findITerm RESET_B] getNet]
    return $flop
}
proc middle {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}
set read_driver [[$read_bits getFirstOutput] getInst]
set status_flop [build_register {*}[pin_centre [$status_register findITerm D]] $status_register]
set config_flop [build_register {*}[middle [list [$read_bits getFirstOutput] [$status_flop findITerm D]]] $config_register]
spare_connect $status_flop Q missed_status
spare_connect $config_flop Q missed_enabled

# IRQ_CFG.ON_MISSED
set hold [take_spare_near mux2_1 [list [$config_flop findITerm D]]]
spare_connect $hold A0 $write_data
spare_connect $hold A1 missed_enabled
spare_connect $hold S $not_write_cfg
spare_connect $hold X missed_enabled_next
spare_connect $config_flop D missed_enabled_next

# IRQ_STATUS.MISSED
# The IRQ_STATUS decode's NAND2 drives standing logic over about 80 um, so
# a spare buffer beside it carries the decode to the new gates.
set status_decode [take_spare_near buf_2 [list [$not_select_status getFirstOutput]]]
spare_connect $status_decode A $not_select_status
spare_connect $status_decode X missed_not_select_status

# set: a report replaces the pending one while REP_SEQ is not read
set status_pin [list [$status_flop findITerm D]]
set replaced [take_spare_near nand2_1 $status_pin]
spare_connect $replaced A $report_new
spare_connect $replaced B $pending_valid
spare_connect $replaced Y missed_replaced_n
set enabled [take_spare_near nand2_1 $status_pin]
spare_connect $enabled A missed_enabled
spare_connect $enabled B $not_taken
spare_connect $enabled Y missed_counted_n
set event [take_spare_near nor2_1 $status_pin]
spare_connect $event A missed_replaced_n
spare_connect $event B missed_counted_n
spare_connect $event Y missed_event

# keep: no write of 1 to bit 4 of IRQ_STATUS
set clear_select [take_spare_near nor2_1 $status_pin]
spare_connect $clear_select A missed_not_select_status
spare_connect $clear_select B $not_write
spare_connect $clear_select Y missed_clear_write
set clear [take_spare_near nand2_1 $status_pin]
spare_connect $clear A missed_clear_write
spare_connect $clear B $write_data
spare_connect $clear Y missed_clear_n
set keep [take_spare_near and2_1 $status_pin]
spare_connect $keep A missed_status
spare_connect $keep B missed_clear_n
spare_connect $keep X missed_kept

# The event selects itself over the kept value, which is their OR.
set next [take_spare_near mux2_1 $status_pin]
spare_connect $next A0 missed_kept
spare_connect $next A1 missed_event
spare_connect $next S missed_event
spare_connect $next X missed_status_next
spare_connect $status_flop D missed_status_next

# irq: the four bits of release 2.1 and MISSED
set irq_driver [[$irq_bits getFirstOutput] getInst]
set irq_gate [take_spare_near or2_1 [list [$irq_bits getFirstOutput]]]
eco_move_pin [$irq_driver getName] X missed_irq_four
spare_connect $irq_gate A missed_irq_four
spare_connect $irq_gate B missed_status
spare_connect $irq_gate X $irq_bits

# read data bit 4: ON_MISSED at IRQ_CFG, MISSED at IRQ_STATUS, added to
# the register read data of release 2.1 ahead of its data_read gate
set read_pin [list [$read_bits getFirstOutput]]
set select_config [take_spare_near inv_2 $read_pin]
spare_connect $select_config A $not_select_cfg
spare_connect $select_config Y missed_select_config
set select_status [take_spare_near inv_2 $read_pin]
spare_connect $select_status A missed_not_select_status
spare_connect $select_status Y missed_select_status
set read_config [take_spare_near nand2_1 $read_pin]
spare_connect $read_config A missed_select_config
spare_connect $read_config B missed_enabled
spare_connect $read_config Y missed_read_config_n
set read_status [take_spare_near nand2_1 $read_pin]
spare_connect $read_status A missed_select_status
spare_connect $read_status B missed_status
spare_connect $read_status Y missed_read_status_n
set read_either [take_spare_near nand2_1 $read_pin]
spare_connect $read_either A missed_read_config_n
spare_connect $read_either B missed_read_status_n
spare_connect $read_either Y missed_read
set read_gate [take_spare_near or2_1 $read_pin]
eco_move_pin [$read_driver getName] Y missed_read_old
spare_connect $read_gate A missed_read_old
spare_connect $read_gate B missed_read
spare_connect $read_gate X $read_bits

# scan
# Both flops join the hclk chain of their nearest scan flop, so that the
# new logic keeps its test coverage. That chain grows by one flop each.
foreach flop [list $status_flop $config_flop] {
    foreach pin {SCD SCE} { [$flop findITerm $pin] disconnect }
    stitch_scan $flop hclk
}
hold_spares

# routing
set violations [metal_eco_route $layout/8_missed_eco_drc.rpt $trunk_nets]
check_antennas -verbose > $layout/8_missed_eco_antennas.rpt
set channel [open $layout/8_missed_eco_antennas.rpt]
regexp {Found ([0-9]+) net violations} [read $channel] -> antennas
close $channel
puts "metal eco: $antennas antenna violations"

# checks
set faults [metal_eco_faults]
set rerouted [metal_eco_rerouted]
lassign [trace_scan_chains $block 8] chains chain_faults
foreach fault $chain_faults { puts "metal eco fault: $fault" }
set channel [open $layout/8_missed_eco_cells.txt w]
foreach cell $::eco_cells {
    set box [$cell getBBox]
    puts $channel [format "%s %s %.2f %.2f" [$cell getName] [[$cell getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $channel
set channel [open $layout/8_missed_eco_nets.txt w]
puts $channel "touched\n  [join [lsort -unique [lmap net $::eco_changed_nets { $net getName }]] "\n  "]"
puts $channel "with new wires\n  [join [lsort $rerouted] "\n  "]"
close $channel
puts "metal eco: [llength $::eco_cells] spare cells used, $faults cells added, moved, turned or changed,\
    [llength $::eco_moved_pins] pins moved, [llength $rerouted] nets with new wires, [llength $chains] scan chains whole"

# timing of the result
extract_with max
report_stage 8_missed_eco_final_rcmax
register_slack 8_missed_eco_final_rcmax
set new_pins [list [$status_flop findITerm D] [$config_flop findITerm D] [$irq_gate findITerm X] [$read_gate findITerm X]]
report_checks -path_delay max -through $new_pins -group_path_count 4 -fields {slew cap} -digits 3 > $layout/8_missed_eco_setup.rpt

# Transitions on every touched net are held to release 2.1's bar for data,
# since no buffer can be added later to mend them.
set slew_faults [metal_eco_slew_faults $layout/8_missed_eco_slew.rpt 0.70]
extract_with min
report_stage 8_missed_eco_final_rcmin
report_checks -corner fast -path_delay min -through $new_pins -group_path_count 4 -digits 3 > $layout/8_missed_eco_hold.rpt
report_checks -corner fast -path_delay min -from [list [$status_flop findITerm CLK] [$config_flop findITerm CLK]] \
    -group_path_count 4 -digits 3 >> $layout/8_missed_eco_hold.rpt

write_db $layout/6_final.odb
write_def $layout/6_final.def
write_verilog $layout/6_final.v
if {$faults || $violations || $antennas || $slew_faults || [llength $chain_faults]} {
    error "metal eco: the change is not metal-only or not clean"
}
