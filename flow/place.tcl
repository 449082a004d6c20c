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

# reset ports
# Each reset port feeds the other domain's synchronizer and its own root
# buffer alone, and the reset tree is built behind the root buffer. The
# port nets are kept from the placer's buffering, and later the nets behind
# the port buffers from the repairs', because a buffer chain there cost the
# recovery check into the synchronizer over a nanosecond.
set reset_patterns {
    chip_rst_n {u_cdc.u_chip_reset_sync.* u_chip_reset_root.u_buffer}
    hrst_n {u_cdc.u_bus_reset_sync.* u_bus_reset_root.u_buffer}
}
set reset_cells [dict create]
foreach {port patterns} $reset_patterns {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap pin [$net getITerms] { if {![$pin isInputSignal]} continue; $pin getInst }]
    set cells {}
    foreach pattern $patterns {
        set found [lmap cell $loads { if {![string match $pattern [$cell getName]]} continue; set cell }]
        if {![llength $found]} {
            error "reset ports: no cell named $pattern on $port"
        }
        lappend cells {*}$found
    }

    # The synchronizer's test bypass keeps no name of its hierarchy, so it
    # is found as the load that also takes a synchronizer output.
    set outputs [lmap pin [concat {*}[lmap cell $cells { $cell getITerms }]] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        $pin getNet
    }]
    foreach cell $loads {
        if {$cell in $cells} continue
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] in $outputs} {
                lappend cells $cell
                break
            }
        }
    }
    set others [lmap cell $loads { if {$cell in $cells} continue; $cell getName }]
    if {[llength $others]} {
        error "reset ports: $port also feeds [llength $others] other cells, [lrange $others 0 4]"
    }
    $net setDoNotTouch 1
    dict set reset_cells $port $cells
    puts "reset ports: $port feeds [join [lsort [lmap cell $cells { $cell getName }]] {, }]"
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

# port buffers
# Every port gets its input buffer. A reset port's buffer then drives the
# reset cells alone, so its output net is kept from the repairs instead of
# the port net.
foreach {port cells} $reset_cells {
    [[[ord::get_db_block] findBTerm $port] getNet] setDoNotTouch 0
}
buffer_ports
foreach {port cells} $reset_cells {
    set loads [lmap pin [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] { $pin getInst }]
    set buffer [lindex $loads 0]
    set output [[$buffer findITerm X] getNet]
    if {[llength $loads] != 1 || [lsort [lmap pin [$output getITerms] { $pin getInst }]] ne [lsort [concat $buffer $cells]]} {
        error "reset ports: $port does not reach its cells through one port buffer"
    }
    $output setDoNotTouch 1
    dict lappend reset_cells $port $buffer
}

# reset pins
# The cells of each reset port and its buffer are moved in front of its
# pin, and legalization spreads them along the edge.
set core [[ord::get_db_block] getCoreArea]
foreach {port cells} $reset_cells {
    set pin [[[ord::get_db_block] findBTerm $port] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach cell $cells {
        set master [$cell getMaster]
        $cell setLocation [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $cell setPlacementStatus PLACED
    }
}

# electrical repair
estimate_parasitics -placement
repair_design

# legalization
# The NPC shapes of conb_1 come within the npc.2 spacing of those of some
# neighbours on either side (o21ai_0, and3_1), and those of and2_0 within
# that of some on its left (buf_1, clkbuf_1, o21ai_0), so they get a site
# of room on those sides. A mirrored and2_0 has its room on the wrong side,
# which left two markers (runs/r10).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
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
