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
set_trunk_routing $trunk_nets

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
connect_supplies
set_voltage_domain -name CORE -power VPWR -ground VGND
analyze_power_grid -net VPWR
insert_decap -target_cap 100 -cells {sky130_fd_sc_hd__decap_12 0.056 sky130_fd_sc_hd__decap_8 0.034 \
    sky130_fd_sc_hd__decap_6 0.023 sky130_fd_sc_hd__decap_4 0.012}
global_connect

# detailed route
# The trunk first, on a die with every other net set aside, then the other
# nets around it (flow/trunk_routing.tcl).
route_open_trunk $trunk_nets $trunk_rule $layout/5_route_trunk_drc.rpt
route_around_trunk $trunk_nets $layout/5_route_drc.rpt {} 1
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
report_extracted 5_route
