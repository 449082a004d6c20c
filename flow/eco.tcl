source flow/setup.tcl
source flow/trunk_routing.tcl
source scripts/clock_trace.tcl
source flow/reports.tcl
read_db $layout/5_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set rules $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# hold on extracted wires
# Hold is repaired with the kit's minimum RC rules, the short side for hold,
# and setup is kept on the maximum ones. The margin of 0.1 ns covers the
# difference to sign-off's extraction, which left 5 ps misses at the fast
# corner with 0.05 ns.
extract_parasitics -ext_model_file $rules.max.calibre -for_timing
report_stage 6_eco_before_rcmax
register_slack 6_eco_before_rcmax
extract_parasitics -ext_model_file $rules.min.calibre -for_timing
report_stage 6_eco_before_rcmin

# Cells that stand are locked, so that legalizing moves only the new ones.
remove_fillers
set before [dict create]
foreach cell [$block getInsts] {
    dict set before [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation]]
    if {[$cell getPlacementStatus] eq "PLACED"} { $cell setPlacementStatus LOCKED }
}
repair_timing -hold -hold_margin 0.1
detailed_placement
foreach cell [$block getInsts] {
    if {[$cell getPlacementStatus] eq "LOCKED"} { $cell setPlacementStatus PLACED }
}

# Nets at new, moved or resized cells lose their wires and are routed again.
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
puts "eco: [dict size $changed] nets to route again"
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# route
# The trunk is held as in the first routing, so that only signal nets move.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets [lmap net [$block getNets] { if {[$net getNonDefaultRule] ne $trunk_rule} continue; set net }]
set_routing_layers -signal met1-met4 -clock met4-met5
set hold [hold_trunk $trunk_nets]
global_route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
release_trunk $hold
detailed_route -output_drc $layout/6_final_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1

# antennas left by the last pass, the trunk included
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 10
detailed_route -output_drc $layout/6_final_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
check_antennas

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
write_db $layout/6_final.odb
write_def $layout/6_final.def
write_verilog $layout/6_final.v

extract_parasitics -ext_model_file $rules.max.calibre -for_timing
report_stage 6_final_rcmax
register_slack 6_final_rcmax
extract_parasitics -ext_model_file $rules.min.calibre -for_timing
report_stage 6_final_rcmin
