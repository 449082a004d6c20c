source flow/setup.tcl
source flow/reports.tcl
read_db $layout/2_pdn.odb
read_sdc $flow_sdc

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_routing_layers -signal met1-met4 -clock met4-met5

# scan flip-flops
if {[file exists flow/scan_swap.tcl]} {
    source flow/scan_swap.tcl
}

# SRAM read data
# A register fed straight from a dout1 pin is moved into the first row in
# front of that pin after global placement, because the read data comes
# after the falling edge and leaves half a cycle for the wire. Until then
# the placer must not buffer these nets.
set read_pins {}
foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    foreach pin [$instance getITerms] {
        if {[string match dout1* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
            lappend read_pins $pin
            [$pin getNet] setDoNotTouch 1
        }
    }
}

# global placement
global_placement -timing_driven -routability_driven -density 0.6

# scan chains
# The chains are stitched by location, so placement is refined after it and
# the constraints are read again to time the scan ports on their chains.
if {[file exists flow/scan_stitch.tcl]} {
    source flow/scan_stitch.tcl
    global_placement -incremental -timing_driven -routability_driven -density 0.6
    read_sdc $flow_sdc
}

# capture registers
# Rows start 10 um from the macros.
set halo [ord::microns_to_dbu 10]
set captured 0
foreach pin $read_pins {
    set net [$pin getNet]
    $net setDoNotTouch 0
    set loads [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; set load }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set register [[lindex $loads 0] getInst]
    set master [$register getMaster]
    set macro [[$pin getInst] getBBox]
    set shape [$pin getBBox]
    set x [expr {([$shape xMin] + [$shape xMax] - [$master getWidth]) / 2}]
    if {[$shape yMax] >= [$macro yMax]} {
        set y [expr {[$macro yMax] + $halo}]
    } else {
        set y [expr {[$macro yMin] - $halo - [$master getHeight]}]
    }
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr captured
}
puts "capture registers: $captured of [llength $read_pins] dout1 pins"

# port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

# legalization
# conb_1 next to some cells breaks the npc.2 spacing rule, so it gets a site
# of room on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $layout/3_place_setup.rpt
report_checks -corner slow -path_delay min -group_path_count 3 -digits 3 > $layout/3_place_hold.rpt
report_check_types -corner slow -max_slew -max_capacitance -violators > $layout/3_place_electrical.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
register_slack 3_place

# Every endpoint must be timed, so a constraint gap stops the flow here.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $layout/3_place_check_setup.rpt
if {[file size $layout/3_place_check_setup.rpt]} {
    error "constraints leave paths unchecked, see $layout/3_place_check_setup.rpt"
}

write_db $layout/3_place.odb
write_def $layout/3_place.def
write_verilog $layout/3_place.v
