source flow/setup.tcl
source flow/geometry.tcl
source flow/reports.tcl
read_db $layout/2_pdn.odb
read_sdc $flow_sdc

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
source flow/layer_rc.tcl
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

# The placer buffers timing-critical nets for good, so the nets out of the
# reset cells are kept from it until their trees are built. The root
# buffers are left out of its timing until then, because their unbuffered
# nets missed recovery by 7 ns and drew its net weights away from the
# data paths.
set reset_roots {chip_rst_n u_chip_reset_root.u_buffer hrst_n u_bus_reset_root.u_buffer}
set_disable_timing [get_cells [dict values $reset_roots]]
set reset_outputs {}
foreach cell [concat {*}[dict values $reset_cells]] {
    foreach pin [$cell getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        [$pin getNet] setDoNotTouch 1
        lappend reset_outputs [$pin getNet]
    }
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
# Stitching connects scan inputs to the reset cells' nets, which it can
# only do while they are free.
if {[file exists flow/scan_stitch.tcl]} {
    foreach net $reset_outputs { $net setDoNotTouch 0 }
    source flow/scan_stitch.tcl
    foreach net $reset_outputs { $net setDoNotTouch 1 }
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

# reset trees
# Each root buffer drives a planned tree instead of the chains that the
# repairs build along the wire, which cost recovery over a nanosecond when
# placement changed (runs/r10). The sinks are split at the median of their
# longer side, two splits a level, so every leaf buffer serves at most
# reset_leaf sinks at the same depth. A buffer stands at the centre of its
# sinks, the top one beside the root buffer at the pin, and repeaters break
# every wire longer than reset_span. The tree's nets are kept from the
# repairs, so they must meet the slew limits as built.
set reset_leaf 24
set reset_span [ord::microns_to_dbu 400]
# buf_8 leaves reached 0.78 ns over the wider leaf groups of one placement
# (runs/r16).
set reset_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]
set reset_node_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]

# Adds a buffer at a point from a new net, which it returns with the
# buffer's input pin. Cells and nets take one namespace in a netlist, so
# the cell is named after its net with a suffix.
proc add_reset_buffer {name master x y} {
    global reset_tree_nets reset_tree_cells
    set block [ord::get_db_block]
    lassign [clear_of_macros $x $y 12] x y
    set output [odb::dbNet_create $block $name]
    set cell [odb::dbInst_create $block $master ${name}_buffer]
    $cell setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm X] connect $output
    lappend reset_tree_nets $output
    lappend reset_tree_cells $cell
    list $output [$cell findITerm A] $x $y
}

proc centre_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc split_points {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 $half-1] [lrange $sorted $half end]
}

# Joins an input pin to a driving net, with repeaters on the straight line
# between them where it is longer than reset_span.
proc join_reset_pin {name net from_x from_y input to_x to_y} {
    global reset_span reset_node_master
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil(double($length) / $reset_span)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / ($count + 1)}]
        lassign [add_reset_buffer ${name}_repeater_$index $reset_node_master \
            [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]] output repeater
        $repeater connect $net
        set net $output
    }
    $input connect $net
}

# Builds the tree below one node over points {x y pin} and returns the
# node's input pin and place. levels counts the median splits left.
proc build_reset_node {name points levels {at {}}} {
    global reset_leaf_master reset_node_master
    if {$levels == 0} {
        lassign [centre_of $points] x y
        lassign [add_reset_buffer $name $reset_leaf_master $x $y] output input x y
        foreach point $points { [lindex $point 2] connect $output }
        return [list $input $x $y]
    }
    set groups [list $points]
    set splits [expr {$levels % 2 ? 1 : 2}]
    for {set step 0} {$step < $splits} {incr step} {
        set groups [concat {*}[lmap group $groups { lsearch -all -inline -not [split_points $group] {} }]]
    }
    set children {}
    set index 0
    foreach group $groups {
        lappend children [build_reset_node ${name}_$index $group [expr {$levels - $splits}]]
        incr index
    }
    if {[llength $at]} {
        lassign $at x y
    } else {
        lassign [centre_of [lmap child $children { lrange $child 1 2 }]] x y
    }
    lassign [add_reset_buffer $name $reset_node_master $x $y] output input x y
    set index 0
    foreach child $children {
        join_reset_pin ${name}_$index $output $x $y {*}$child
        incr index
    }
    list $input $x $y
}

set reset_tree_nets {}
set reset_tree_cells {}
foreach {port root_name} $reset_roots {
    set root [[ord::get_db_block] findInst $root_name]
    set net [[$root findITerm X] getNet]
    $net setDoNotTouch 0
    set points {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set box [[$pin getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
        $pin disconnect
    }
    set levels [expr {max(1, int(ceil(log(double([llength $points]) / $reset_leaf) / log(2))))}]
    set first_cells [llength $reset_tree_cells]
    lassign [$root getLocation] x y
    lassign [build_reset_node ${port}_tree $points $levels [list $x $y]] input
    $input connect $net
    lappend reset_tree_nets $net
    puts [format "reset tree: %s, %d sinks behind %s, %d levels, %d buffers" $port [llength $points] \
        $root_name [expr {($levels + 1) / 2 + 1}] [expr {[llength $reset_tree_cells] - $first_cells}]]
}

# The synchronizers at the pins send their outputs to the other domain's
# logic across the die, so every net out of a cell at a reset pin that
# reaches beyond reset_span gets the same kind of tree. Left to the repairs,
# the net from the hclk synchronizer to the AHB read data took 28 buffers.
# Scan inputs stay on the net and are left to the repairs, since hold on
# the chains may need buffers there.
foreach net $reset_outputs { $net setDoNotTouch 0 }
foreach {port cells} $reset_cells {
    set index 0
    foreach cell $cells {
        if {[$cell getName] in [dict values $reset_roots]} continue
        lassign [$cell getLocation] x y
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            set points {}
            set reach 0
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SCD"} continue
                set box [[$pin getInst] getBBox]
                set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
                set reach [expr {max($reach, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
                lappend points $point
            }
            if {$reach <= $reset_span} continue
            foreach point $points { [lindex $point 2] disconnect }
            set levels [expr {max(0, int(ceil(log(double([llength $points]) / $reset_leaf) / log(2))))}]
            set first_cells [llength $reset_tree_cells]
            set name ${port}_sync_${index}_tree
            join_reset_pin $name $net $x $y {*}[build_reset_node $name $points $levels]
            puts [format "reset tree: %s, %d sinks behind %s over %.0f um, %d buffers" [$net getName] [llength $points] \
                [$cell getName] [ord::dbu_to_microns $reach] [expr {[llength $reset_tree_cells] - $first_cells}]]
            incr index
        }
    }
}
foreach net $reset_tree_nets { $net setDoNotTouch 1 }
unset_disable_timing [get_cells [dict values $reset_roots]]

# electrical repair
estimate_parasitics -placement
repair_design

# spare cells
source flow/spares.tcl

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
foreach port {chip_rst_n hrst_n} {
    set path [lindex [find_timing_paths -from [get_ports $port] -corner slow -path_delay max -group_path_count 1 -sort_by_slack] 0]
    puts [format "reset tree: %s worst slack slow %.3f ns at %s" $port [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

# Every endpoint must be timed, so a constraint gap stops the flow here.
# The timer counts a clock pin tied to a constant as unclocked, which every
# spare flop's is, so register clock pins are checked apart and only those
# that can switch without a clock are listed.
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks > $layout/3_place_check_setup.rpt
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    lappend unclocked [get_full_name $pin]
}
if {[llength $unclocked]} {
    set channel [open $layout/3_place_check_setup.rpt a]
    puts $channel "[llength $unclocked] unclocked register clock pins\n  [join $unclocked "\n  "]"
    close $channel
}
if {[file size $layout/3_place_check_setup.rpt]} {
    error "constraints leave paths unchecked, see $layout/3_place_check_setup.rpt"
}

write_db $layout/3_place.odb
write_def $layout/3_place.def
write_verilog $layout/3_place.v
