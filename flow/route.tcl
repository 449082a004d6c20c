source flow/setup.tcl
source flow/trunk_routing.tcl
source scripts/clock_trace.tcl
source flow/reports.tcl
read_db $layout/4_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

source flow/layer_rc.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
# Clock gates keep six sites clear on each side. Packed side by side, the
# detector's flag row gates left their double-width trunk wires no room to
# reach the pins, and the router narrowed them there.
set_placement_padding -masters {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__dlclkp_4} -left 6 -right 6

# tree as built
estimate_parasitics -placement
register_slack 4_cts

# layers
# Signals stay on met1 to met4. Clock nets above the leaf buffers may use
# met4 and met5, where met5 otherwise holds only the power straps. The
# lower layers lose part of their capacity to pin access around the dense
# rows, the upper ones little.
set_routing_layers -signal met1-met4 -clock met4-met5
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# trunk nets
# The trunk is found on the database by the rule of the trunk check, every
# clock net above the leaf buffers, so that a tree that got another level
# below a clock gate is routed as the check judges it. The nets are kept
# from the repairs. The global router can't fit a met5 wire of twice the
# width into one of its cells, so it drops such nets to met3. The rule is
# taken off for global routing and put back for the trunk's detailed routing.
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunk_nets [trunk_nets [ord::get_db_block] {chip_clk hclk}]
foreach net $trunk_nets {
    $net setNonDefaultRule NULL
    $net setDoNotTouch 1
}
puts "clock trunk: [llength $trunk_nets] nets"

# The router's own layer ranges for single nets, and its options for the
# passes that route the trunk with other nets, where it has them.
set trunk_route_options {}
if {[info exists env(ROUTE_HOOK)]} {
    source $env(ROUTE_HOOK)
}

# global route
global_route -congestion_report_file $layout/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_global_route
register_slack 5_global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_repair
register_slack 5_repair

# reset trees
# The planned reset trees were kept whole through the repairs and are freed
# here, so that the antenna repairs reach their long wires.
foreach net [[ord::get_db_block] getNets] {
    if {[string match {chip_rst_n_*tree*} [$net getName]] || [string match {hrst_n_*tree*} [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# decaps
# They go in before detailed routing, which then sees their shapes, and
# only where the static drop is highest, so that the rows stay light. Each
# cell's capacitance is its gate area from the kit's netlist at 8.4 fF/um2.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
set_voltage_domain -name CORE -power VPWR -ground VGND
analyze_power_grid -net VPWR
insert_decap -target_cap 100 -cells {sky130_fd_sc_hd__decap_12 0.056 sky130_fd_sc_hd__decap_8 0.034 \
    sky130_fd_sc_hd__decap_6 0.023 sky130_fd_sc_hd__decap_4 0.012}
global_connect

# detailed route
# The routers spill the trunk onto met3 and taper its wires wherever other
# nets crowd them, so the trunk is routed first, globally and in detail, on
# a die with every other net set aside. It is then held as blockages grown
# by its extra spacing while the other nets are routed again on met1 to
# met4, which also keeps the router's antenna bridges off met5.
set trunk_names [dict create]
foreach net $trunk_nets { dict set trunk_names [$net getName] 1 }
set other_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} continue
    lappend other_nets $net
}
set aside [set_nets_aside $other_nets]
global_route
foreach net $trunk_nets {
    $net setNonDefaultRule $trunk_rule
    $net setDoNotTouch 0
}
detailed_route -output_drc $layout/5_route_trunk_drc.rpt -bottom_routing_layer met4 -top_routing_layer met5 -verbose 1

# Trunk nets that still narrow away from their pins are routed again, first
# and alone, and the others after them, up to three times.
for {set round 0} {$round < 3} {incr round} {
    set faulty {}
    set healthy {}
    foreach net $trunk_nets {
        if {[llength [trunk_faults $net [ord::microns_to_dbu 5]]]} { lappend faulty $net } else { lappend healthy $net }
    }
    puts "trunk reroute $round: [llength $faulty] nets"
    if {![llength $faulty]} break
    foreach net $trunk_nets { odb::dbWire_destroy [$net getWire] }
    set later [set_nets_aside $healthy]
    detailed_route -bottom_routing_layer met4 -top_routing_layer met5 -verbose 1
    restore_nets $later
    detailed_route -output_drc $layout/5_route_trunk_drc.rpt -bottom_routing_layer met4 -top_routing_layer met5 -verbose 1
}
restore_nets $aside

# The trunk's bottom layer stays set in the design, so the layers of the
# global route are set again.
set_routing_layers -signal met1-met4 -clock met4-met5
set hold [hold_trunk $trunk_nets]
global_route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 10
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
release_trunk $hold

# The router's own antenna repair routes a net again on other layers, met1
# to met3 too, and did so to a gated clock's trunk in the last pass. Trunk
# nets are held under dont_touch from here on, which that repair leaves
# alone, and get diodes only.
foreach net $trunk_nets { $net setDoNotTouch 1 }

# A last pass mends the few places where the held trunk left no way into a
# pin next to its buffers.
detailed_route -output_drc $layout/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 \
    {*}$trunk_route_options
mend_trunk $trunk_nets $trunk_route_options

# antennas left by the last pass, the trunk included
foreach net $trunk_nets { $net setDoNotTouch 0 }
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 10
foreach net $trunk_nets { $net setDoNotTouch 1 }
detailed_route -output_drc $layout/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 \
    {*}$trunk_route_options
check_antennas

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
write_db $layout/5_route.odb
write_def $layout/5_route.def

# timing on extracted wires
# Setup is read with the kit's maximum RC rules and hold at the fast corner
# with its minimum ones.
set rules $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
extract_parasitics -ext_model_file $rules.max.calibre -for_timing
report_stage 5_route_rcmax
register_slack 5_route_rcmax
extract_parasitics -ext_model_file $rules.min.calibre -for_timing
report_stage 5_route_rcmin
