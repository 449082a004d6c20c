source flow/setup.tcl
source flow/geometry.tcl
source flow/clock_balance.tcl
source scripts/clock_trace.tcl
read_db $layout/3_place.odb
read_sdc $flow_sdc

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

source flow/layer_rc.tcl

# The clock nets above the leaf buffers are priced at the trunk's width, so
# that the trees are built and judged on what will be routed.
set_layer_figures double
set_routing_layers -signal met1-met4 -clock met4-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Clock gates keep six sites clear on each side. Packed side by side, the
# detector's flag row gates left their double-width trunk wires no room to
# reach the pins, and the router narrowed them there.
set_placement_padding -masters {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__dlclkp_4} -left 6 -right 6

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_cells {}

# Adds a trunk buffer at a point, given in dbu, from one net to a new one.
# The buffer is named after its output net with a suffix, because a netlist
# reader takes cells and nets from one namespace.
proc add_trunk_buffer {name x y input} {
    global block trunk_master trunk_cells
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set cell [odb::dbInst_create $block $trunk_master ${name}_buffer]
    set x [expr {$x - [$trunk_master getWidth] / 2}]
    set y [expr {$y - [$trunk_master getHeight] / 2}]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    lappend trunk_cells $cell
    return $output
}

# floorplan features
# The channels are found from the buffer macros as the floorplan placed
# them: three columns, bank A south and bank B north of the read channel.
set core [$block getCoreArea]
set buffers [instances_of $buffer_macro]
set columns {}
foreach macro [lrange $buffers 0 2] {
    set box [$macro getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
}
set south_top [[[lindex $buffers 0] getBBox] yMax]
set north_bottom [[[lindex $buffers 3] getBBox] yMin]
set channel_y [expr {($south_top + $north_bottom) / 2}]
set gaps {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend gaps [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}

# chip_clk trunk
# The met5 trunk runs along the read channel from the west pin and is
# driven from the root buffer at the pin and a repeater at the mouth of
# each column gap. Spines leave it in the west strip, through both column gaps
# and east of the last column, each from a head buffer in the channel.
# The west spine is fed back from a buffer beside the first repeater, not
# from the root. Fed from the root it came a repeater and a millimetre of
# wire early, and the ten delay stages that made up for it at the slow
# corner shrank three times as much as the trunk at the fast one, which left
# the west strip 0.34 ns early there and its paths to the other taps
# hold-critical.
set chip_net [$block findNet chip_clk]
set chip_sinks [lmap iterm [$chip_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
lassign [port_centre chip_clk] pin_x pin_y
set root_x [expr {[$core xMin] + [um 8]}]
set trunk_net [add_trunk_buffer chip_clk_root $root_x $pin_y $chip_net]
foreach iterm $chip_sinks { $iterm disconnect }
set spines [concat [expr {([$core xMin] + [lindex $columns 0 0]) / 2}] $gaps [expr {[lindex $columns end 1] + [um 30]}]]

# Feed buffers split every stretch of the trunk into pieces of 500 um at
# most. A clkbuf_16 driving a whole stretch of 750 to 1000 um gave edges of
# up to 0.56 ns on extracted wires at ss, against 0.40 ns allowed. Pieces of
# 500 rather than 400 um take one stage off every tap's path.
proc add_trunk_feeds {name from_x from_y to_x to_y input {reach 500}} {
    set count [expr {int(ceil(hypot($to_x - $from_x, $to_y - $from_y) / [um $reach])) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$from_x + ($to_x - $from_x) * $index / ($count + 1)}]
        set y [expr {$from_y + ($to_y - $from_y) * $index / ($count + 1)}]
        set input [add_trunk_buffer ${name}_$index $x $y $input]
    }
    return $input
}

set heads [dict create]
set trunk_net [add_trunk_feeds chip_clk_feed_0 $root_x $pin_y [lindex $gaps 0] $channel_y $trunk_net]
set west_net [add_trunk_buffer chip_clk_return [lindex $gaps 0] $channel_y $trunk_net]
set west_net [add_trunk_feeds chip_clk_feed_west [lindex $gaps 0] $channel_y [lindex $spines 0] $channel_y $west_net]
dict set heads [lindex $spines 0] [add_trunk_buffer chip_clk_head_0 [lindex $spines 0] $channel_y $west_net]
set previous [lindex $gaps 0]
foreach gap $gaps index {1 2} {
    if {$index > 1} { set trunk_net [add_trunk_feeds chip_clk_feed_$index $previous $channel_y $gap $channel_y $trunk_net] }
    set trunk_net [add_trunk_buffer chip_clk_repeater_$index $gap $channel_y $trunk_net]
    dict set heads $gap [add_trunk_buffer chip_clk_head_$index $gap $channel_y $trunk_net]
    set previous $gap
}
set trunk_net [add_trunk_feeds chip_clk_feed_3 $previous $channel_y [lindex $spines end] $channel_y $trunk_net]
dict set heads [lindex $spines end] [add_trunk_buffer chip_clk_head_3 [lindex $spines end] $channel_y $trunk_net]

# Every tap has a spine driver of its own. For a tap in the north band it
# stands at the north end of the spine, above the north macro row. Feed
# buffers split a way to the tap of over 300 um, so that the last one can
# also drive the copies of a tap buffer (runs/r16).
set north_mouth [expr {[[[lindex $buffers 3] getBBox] yMax] + [um 20]}]
proc spine_driver {name x y} {
    global spines heads north_mouth channel_y
    set spine [lindex [lsort -real -index 0 [lmap spine $spines { list [expr {abs($spine - $x)}] $spine }]] 0 1]
    set at [expr {$y > $north_mouth ? $north_mouth : $channel_y}]
    set net [add_trunk_buffer $name $spine $at [dict get $heads $spine]]
    add_trunk_feeds ${name}_feed $spine $at $x $y $net 300
}

# chip_clk taps
# Each buffer column gets a tap in the read channel for its capture
# registers and both macros' clock pins. The other taps start on a grid and
# move to the middle of the registers nearest to them. A tap never stands
# on a macro: it moves to the nearest edge, 10 um outside.
set fixed_taps [lmap column $columns { list [expr {([lindex $column 0] + [lindex $column 1]) / 2}] $channel_y }]
set grid_columns 8
set grid_rows 4
set free_taps {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        lappend free_taps [list \
            [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $grid_columns}] \
            [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]]
    }
}

# A clock gate weighs as much as the registers behind it.
proc sink_weight {iterm} {
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
        return 1
    }
    expr {[llength [[$gated getNet] getITerms]] - 1}
}

# Each SRAM port has a clock gate of its own, which stands where a leaf
# buffer would, so these are handled with the macro clock pins.
proc is_macro_gate {cell} {
    set gated [$cell findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} { return 0 }
    set loads [lmap iterm [[$gated getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    expr {[llength $loads] && [llength [lmap iterm $loads { if {![[$iterm getInst] isBlock]} continue; set iterm }]] == [llength $loads]}
}

# A clock gate in front of as many registers as a tap serves gets a copy
# in each tap that its registers fall in, and each copy hangs in its tap's
# tree. As taps of their own, the detector's gates shared only the trunk
# with the registers they exchange data with, and the derates on the rest
# took 940 of 2,215 hold buffers. Their registers place the taps like any
# other. Gates of 100 registers or more are copied the same way, since a
# single gate whose registers spread over several taps hung a tree across
# them: the detector's segment setting gate drove 160 registers in three
# taps at 6.02 to 6.34 ns at ss, the latest registers of the layout. Copied
# from 48 registers, the 200 gates and their buffers drew 1.1 mW more on
# the workload than 139 gates did.
set least_sinks 250
set copied_sinks 100

# Every other gate stands at the middle of its registers. Placed by their
# shared enable logic, the detector's 16 flag row gates stood together, and
# their gate buffers and first tree buffers put some 50 double-width trunk
# nets into one spot, where the router narrowed them at the pins.
foreach iterm $chip_sinks {
    set gate [$iterm getInst]
    if {[$gate isBlock] || [is_macro_gate $gate] || [$gate findITerm GCLK] eq "NULL" || [sink_weight $iterm] >= $copied_sinks} continue
    set loads [lmap load [[[$gate findITerm GCLK] getNet] getITerms] { if {![$load isInputSignal]} continue; set load }]
    if {![llength $loads]} continue
    set x_sum 0.0
    set y_sum 0.0
    foreach load $loads {
        lassign [pin_centre $load] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    lassign [clear_of_macros [expr {int($x_sum / [llength $loads])}] [expr {int($y_sum / [llength $loads])}] 10] x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
}

set points {}
set macro_pins {}
set gate_pins {}
set large_gates {}
foreach iterm $chip_sinks {
    if {[[$iterm getInst] isBlock] || [is_macro_gate [$iterm getInst]]} {
        lappend macro_pins $iterm
    } elseif {[sink_weight $iterm] >= $copied_sinks} {
        lappend large_gates $iterm
        foreach sink [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
            if {[$sink isInputSignal]} { lappend points [concat [pin_centre $sink] 1] }
        }
    } else {
        lappend points [concat [pin_centre $iterm] [sink_weight $iterm]]
    }
}

proc nearest {taps x y} {
    set best 0
    set best_distance Inf
    set index 0
    foreach tap $taps {
        set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# The channel taps take only registers between the macro rows. Registers of
# the write channels nearest to them lie across a macro, and their trees
# spanned both rows and came out two levels deeper (runs/r16).
set fixed_count [llength $fixed_taps]
set channel_left [lindex $columns 0 0]
set channel_right [lindex $columns end 1]
proc tap_for {taps x y} {
    global fixed_count south_top north_bottom channel_left channel_right
    if {$x >= $channel_left && $x <= $channel_right && $y >= $south_top && $y <= $north_bottom} {
        return [nearest $taps $x $y]
    }
    expr {$fixed_count + [nearest [lrange $taps $fixed_count end] $x $y]}
}
for {set round 0} {$round < 10} {incr round} {
    set taps [concat $fixed_taps $free_taps]
    set sums [lrepeat [llength $taps] {0 0 0}]
    foreach point $points {
        lassign $point x y weight
        set index [tap_for $taps $x $y]
        lassign [lindex $sums $index] count x_sum y_sum
        lset sums $index [list [expr {$count + $weight}] [expr {$x_sum + $weight * $x}] [expr {$y_sum + $weight * $y}]]
    }
    set moved {}
    foreach sum [lrange $sums $fixed_count end] {
        lassign $sum count x y
        if {$count >= $least_sinks} {
            lappend moved [clear_of_macros [expr {$x / $count}] [expr {$y / $count}] 10]
        }
    }
    set free_taps $moved
}
set taps [concat $fixed_taps $free_taps]

set tap_nets {}
set index 0
foreach tap $taps {
    lassign $tap x y
    lappend tap_nets [add_trunk_buffer chip_clk_tap_$index $x $y [spine_driver chip_clk_spine_$index $x $y]]
    incr index
}
# gate copies
# The largest share keeps the gate. A copy takes the gate's enable and test
# enable, and stands at the middle of its registers.
# A share wider than 250 um is split in halves across its longer side, so
# that each copy's tree stays compact. A copy whose registers spread over a
# tap's width hung its tree on a net of 1.3 mm, which the gate could not
# drive within the clock limit.
proc split_share {sinks} {
    set xs [lmap sink $sinks { lindex [pin_centre $sink] 0 }]
    set ys [lmap sink $sinks { lindex [pin_centre $sink] 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($dx, $dy) <= [um 250] || [llength $sinks] < 32} { return [list $sinks] }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap sink $sinks { list [lindex [pin_centre $sink] $axis] $sink }]]
    set half [expr {[llength $sorted] / 2}]
    concat [split_share [lmap entry [lrange $sorted 0 $half-1] { lindex $entry 1 }]] \
        [split_share [lmap entry [lrange $sorted $half end] { lindex $entry 1 }]]
}

set copies 0
set gate_copies {}
foreach iterm $large_gates {
    set gate [$iterm getInst]
    set weight [sink_weight $iterm]
    set shares [dict create]
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal]} { dict lappend shares [tap_for $taps {*}[pin_centre $sink]] $sink }
    }
    set parts {}
    dict for {index sinks} $shares {
        foreach part [split_share $sinks] { lappend parts [list $index [llength $part] $part] }
    }
    set first 1
    foreach part [lsort -integer -decreasing -index 1 $parts] {
        lassign $part index count sinks
        set x_sum 0.0
        set y_sum 0.0
        foreach sink $sinks {
            lassign [pin_centre $sink] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        lassign [clear_of_macros [expr {int($x_sum / $count)}] [expr {int($y_sum / $count)}] 10] x y
        if {$first} {
            set copy $gate
            set first 0
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_${copies}]
            foreach pin {GATE SCE} {
                if {[$gate findITerm $pin] ne "NULL"} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            }
            set output [odb::dbNet_create $block clock_gate_copy_${copies}_clock]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
            foreach sink $sinks { $sink connect $output }
            incr copies
        }
        $copy setLocation [expr {int($x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
        lappend gate_copies [$copy findITerm CLK] $index
        # only the shares of gates of a tap's size keep a buffer of their own
        # in front of a single load
        if {$weight >= $least_sinks} { lappend ::large_gate_names [$copy getName] }
        puts [format "clock gate: %s, %d registers in tap %d" [$copy getName] $count $index]
    }
}

set tap_load [lrepeat [llength $taps] 0]
foreach {iterm index} $gate_copies {
    $iterm connect [lindex $tap_nets $index]
    lset tap_load $index [expr {[lindex $tap_load $index] + [sink_weight $iterm]}]
}
foreach iterm $chip_sinks {
    if {[[$iterm getInst] isBlock] || $iterm in $macro_pins || $iterm in $large_gates} continue
    set index [tap_for $taps {*}[pin_centre $iterm]]
    $iterm connect [lindex $tap_nets $index]
    lset tap_load $index [expr {[lindex $tap_load $index] + [sink_weight $iterm]}]
}

foreach tap $taps net $tap_nets load $tap_load {
    puts [format "clock tap: %s at (%.0f, %.0f) um, %d sinks" [$net getName] \
        [ord::dbu_to_microns [lindex $tap 0]] [ord::dbu_to_microns [lindex $tap 1]] $load]
}

# A tap that holds one gate's share alone would drive that gate only, so
# the gate takes the tap buffer's place on the spine driver's net. The
# notch adaptation gate's share was such a tap, and the latest one.
set kept_nets {}
foreach net $tap_nets {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ni [lmap iterm $large_gates { $iterm getInst }]} {
        lappend kept_nets $net
        continue
    }
    set gate_clock [lindex $loads 0]
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    $gate_clock disconnect
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $buffer]
    puts "clock tap: [$net getName] taken out, [[$gate_clock getInst] getName] on [$input getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $gate_clock connect $input
}
set tap_nets $kept_nets
set gate_taps {}
set spine_index [llength $taps]
foreach iterm $gate_pins {
    lassign [pin_centre $iterm] x y
    $iterm connect [spine_driver chip_clk_spine_$spine_index $x $y]
    lappend gate_taps [[[$iterm getInst] findITerm GCLK] getNet]
    puts [format "clock tap: %s at (%.0f, %.0f) um, %d sinks" [[$iterm getInst] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [sink_weight $iterm]]
    incr spine_index
}

# hclk root
# The bus side sits at the north edge around the hclk pin, so one buffer
# at the pin feeds a tree built over all its registers.
set bus_net [$block findNet hclk]
set bus_sinks [lmap iterm [$bus_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
lassign [port_centre hclk] pin_x pin_y
foreach iterm $bus_sinks { $iterm disconnect }
set bus_root [add_trunk_buffer hclk_root $pin_x [expr {[$core yMax] - [um 8]}] $bus_net]
foreach iterm $bus_sinks { $iterm connect $bus_root }

# The trunk stays where it was designed, once legal.
detailed_placement
foreach cell $trunk_cells { $cell setPlacementStatus FIRM }

# scan order by clock
# The chains were stitched by location before any tap existed, so that
# neighbours in a chain sat on different taps or on both sides of a clock
# gate, and each such link took hold buffers. They are stitched again in
# groups of flops that share a clock net.
source flow/scan_reorder.tcl

# leaf trees
# Trees are built below the taps and behind every clock gate, since a gated
# net that is not named keeps its single driver. The register clock pins are
# aimed at 0.20 ns at the slow corner, because sign-off allows 150 ps at the
# typical corner, where a slew is about two thirds of the slow one. An aim of
# 0.32 ns left 2,094 pins at up to 201 ps there. Above the leaf buffers the
# trees take clkbuf_16 alone, the cell that reaches furthest. With clkbuf_4
# and clkbuf_8 there too, and the trunk priced at its own width, every tap
# came out about 0.5 ns later (runs/r16).
set gated_nets {}
foreach gate [concat [instances_of sky130_fd_sc_hd__sdlclkp_4] [instances_of sky130_fd_sc_hd__dlclkp_4]] {
    if {[is_macro_gate $gate]} continue
    lappend gated_nets [[$gate findITerm GCLK] getNet]
}
set buffer_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] -buf_list sky130_fd_sc_hd__clkbuf_16 -sink_clustering_buffer $buffer_list \
    -max_skew 0.15 -max_slew 0.20 -apply_ndr none
source flow/clock_gate_buffers.tcl
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $bus_root]] { $net getName }] -buf_list sky130_fd_sc_hd__clkbuf_16 -sink_clustering_buffer $buffer_list \
    -max_skew 0.15 -max_slew 0.20 -apply_ndr none
set_propagated_clock [all_clocks]

# macro clock pins
# The tree builder gives macro pins a tree of their own, which clocked the
# SRAMs apart from the registers around them and left their address, data
# and read paths hold-critical. Each macro clock pin gets a copy of the leaf
# buffer nearest to it, placed beside that buffer on the same input net, so
# that the pin sits at the depth of the registers there. Placed at the pin,
# the copy lengthened the input net and skewed every leaf on it by up to
# 0.2 ns. Leaf buffers behind a clock gate are not taken. Each SRAM port
# has a gate of its own, which stands at the macro's pin behind the copy, so
# that the copy drives the wire. Beside the leaf buffer, the gate drove it
# itself and the pin's edge reached 0.65 ns at ss.
set leaf_buffers {}
set nets $tap_nets
while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[is_clock_buffer $cell]} {
            lappend nets [[$cell findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$cell findITerm SCD] ne "NULL"} {
            set leaf 1
        }
    }
    if {$leaf} {
        set driver [[$net getFirstOutput] getInst]
        lappend leaf_buffers [concat [pin_centre [$driver findITerm X]] [list $driver]]
    }
}
set macro_index 0
foreach iterm $macro_pins {
    set gate [$iterm getInst]
    set pin $iterm
    if {![$gate isBlock]} {
        set pin [lindex [lmap load [[[$gate findITerm GCLK] getNet] getITerms] { if {![$load isInputSignal]} continue; set load }] 0]
    }
    lassign [pin_centre $pin] x y
    set leaf [lindex $leaf_buffers [nearest $leaf_buffers $x $y] 2]
    set master [$leaf getMaster]
    if {![$gate isBlock]} {
        # The port's gate takes a level's delay, so its driver is a copy of
        # the leaf buffer's parent, one level up.
        set parent [[[$leaf findITerm A] getNet] getFirstOutput]
        if {$parent ne "NULL" && [is_clock_buffer [$parent getInst]]} {
            set leaf [$parent getInst]
            set master $trunk_master
        }
    }
    set cell [odb::dbInst_create $block $master chip_clk_macro_${macro_index}_buffer]
    set output [odb::dbNet_create $block chip_clk_macro_$macro_index]
    $output setSigType CLOCK
    $cell setLocation {*}[$leaf getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [[$leaf findITerm A] getNet]
    [$cell findITerm X] connect $output
    $iterm connect $output
    if {![$gate isBlock]} {
        lassign [clear_of_macros $x $y 5] x y
        $gate setLocation [expr {int($x)}] [expr {int($y)}]
        $gate setPlacementStatus PLACED
    }
    puts [format "macro clock: %s/%s beside %s" [[$pin getInst] getName] [[$pin getMTerm] getName] [$leaf getName]]
    incr macro_index
}

source flow/clock_levels.tcl

# tap balance
# Each tap's tree is built alone, so the taps of small or near groups come
# early. Buffers go in front of those taps until every tap's registers are
# clocked within half a stage of the latest tap, at the slow corner.
# The stages go in front of each tap's spine driver, which stands where the
# trunk meets the spine, so that each stage drives only the next one, and
# the tap buffer, its copies and any repeater keep their clkbuf_16 drivers.
set spine_cells [lmap cell [$block getInsts] { if {![regexp {^chip_clk_spine_[0-9]+_buffer$} [$cell getName]]} continue; set cell }]
set stage_master [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set stage_delay 0.2
set stages 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set latencies [lmap cell $spine_cells { mean_latency [[$cell findITerm X] getNet] }]
    if {!$round} {
        set target [tcl::mathfunc::max {*}$latencies]
    } else {
        # stage delay as measured on the last round
        set gained [lmap before $previous after $latencies count $counts { expr {$count ? ($after - $before) / $count : 0} }]
        set gained [lsearch -all -inline -not -exact $gained 0]
        if {[llength $gained]} { set stage_delay [expr {[tcl::mathop::+ {*}$gained] / [llength $gained]}] }
    }
    puts [format "tap balance %d: %s ns, stage %.3f ns" $round [join [lmap latency $latencies { format %.2f $latency }]] $stage_delay]
    set counts {}
    foreach cell $spine_cells latency $latencies {
        set count [expr {max(0, int(($target - $latency) / $stage_delay + ($round ? 0.5 : 0)))}]
        lappend counts $count
        for {set index 0} {$index < $count} {incr index} {
            add_delay_stage chip_clk_delay [$cell findITerm A] $stage_master
            incr stages
        }
    }
    set previous $latencies
    if {![tcl::mathop::+ {*}$counts]} break
}
puts "tap balance: $stages stages"

# report copy skew
# The pending copy of the interference report takes its data only from the
# chip side, through the report handshake, whose paths carry no hold check,
# and it feeds the front copy bit for bit without logic. The two copies
# have clock gates of their own, and the derates on the two gated trees
# below the hclk root took one or two hold buffers on each of the 375 bits.
# The pending gate is clocked late instead, out of the 20 ns hclk period,
# by stages in front of it until its registers' mean arrival at ss is
# 0.30 ns after the front copy's. Counted as two stages, the
# offset was lost when the level repair copied a buffer in one tree and
# not in the other, which took 244 hold buffers (runs/r16).
set late_gate [$block findInst u_ahb_slave.u_regs.u_pending_gate.u_gate]
set front_gate [$block findInst u_ahb_slave.u_regs.u_front_gate.u_gate]
if {$late_gate eq "NULL" || $front_gate eq "NULL"} { error "cts: no report clock gates" }
set late_clock [$late_gate findITerm CLK]
lassign [$late_gate getLocation] x y
set report_offset 0.10
for {set index 0} {$index < 6} {incr index} {
    estimate_parasitics -placement
    set offset [expr {[mean_latency [[$late_gate findITerm GCLK] getNet]] - [mean_latency [[$front_gate findITerm GCLK] getNet]]}]
    puts [format "report copies: pending %.3f ns after the front copy" $offset]
    if {$offset >= $report_offset} break
    set input [$late_clock getNet]
    set output [odb::dbNet_create $block hclk_delay_$index]
    $output setSigType CLOCK
    set cell [odb::dbInst_create $block $stage_master hclk_delay_${index}_buffer]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $late_clock disconnect
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    $late_clock connect $output
}

# early hclk leaves
# hclk has no taps to balance after the level repair, whose copies speed up
# the branches they split, and the synchronizers at the reset pins hang on
# branches of lone buffers. The sign-off holds port registers within 0.6 ns
# of their mean, and one such synchronizer was 0.66 ns early (runs/r16). A
# leaf buffer whose registers are clocked more than 0.15 ns before the mean
# hclk register at ss gets clkbuf_2 stages in front of it. The pending
# report copy, late on purpose, is left out of the mean.
set late_sinks [dict create]
foreach iterm [sinks_below [[$late_gate findITerm GCLK] getNet]] { dict set late_sinks [$iterm getId] 1 }
set early_stages 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set leaves [dict create]
    set total 0.0
    set count 0
    foreach iterm [sinks_below $bus_net] {
        if {[dict exists $late_sinks [$iterm getId]]} continue
        set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
        set total [expr {$total + $arrival}]
        incr count
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        if {[is_clock_buffer $leaf]} { dict lappend leaves [$leaf getName] $arrival }
    }
    set mean [expr {$total / $count}]
    set added 0
    dict for {name arrivals} $leaves {
        set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$leaf_mean >= $mean - 0.15} continue
        set leaf [$block findInst $name]
        set leaf_input [$leaf findITerm A]
        set output [odb::dbNet_create $block hclk_delay_early_$early_stages]
        $output setSigType CLOCK
        set cell [odb::dbInst_create $block $stage_master hclk_delay_early_${early_stages}_buffer]
        $cell setLocation {*}[$leaf getLocation]
        $cell setPlacementStatus PLACED
        set input [$leaf_input getNet]
        $leaf_input disconnect
        [$cell findITerm A] connect $input
        [$cell findITerm X] connect $output
        $leaf_input connect $output
        puts [format "early hclk leaf: %s at %.3f ns, mean %.3f ns" $name $leaf_mean $mean]
        incr early_stages
        incr added
    }
    if {!$added} break
}
puts "early hclk leaves: $early_stages stages"

detailed_placement
foreach cell [$block getInsts] {
    if {[regexp {^(chip_clk|hclk)_delay_|^clock_level_} [$cell getName]]} { $cell setPlacementStatus FIRM }
}

# trunk rule
# Every clock net above the leaf buffers, from the ports down to the nets
# that reach register or macro clock pins, gets twice the minimum width and
# spacing on met4 and met5, the only layers it may use.
create_ndr -name clock_trunk -width {met1:met3 *1 met4:met5 *2} -spacing {met1:met3 *1 met4:met5 *2}
set trunk [trunk_nets $block {chip_clk hclk}]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk] nets"

add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
global_connect

# timing repair
# The port budgets follow the mean clock arrival, so the constraints are
# read again on the built tree.
set ::clock_tree_built 1
read_sdc $flow_sdc

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
repair_design
detailed_placement
check_placement -verbose
global_connect

# reports
proc sink_spread {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    format "%s latency %.3f to %.3f ns, skew %.3f ns at the slow corner" $clock \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}
estimate_parasitics -placement
puts [sink_spread chip_clk]
puts [sink_spread hclk]
report_design_area
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $layout/4_cts_setup.rpt
report_checks -corner slow -path_delay min -group_path_count 3 -digits 3 > $layout/4_cts_hold_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 > $layout/4_cts_hold_fast.rpt
report_check_types -corner slow -max_slew -max_capacitance -violators > $layout/4_cts_electrical.rpt
proc worst_slack {corner side} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]
    format %.3f [get_property [lindex $paths 0] slack]
}
puts "setup slack slow [worst_slack slow max], hold slack slow [worst_slack slow min], fast [worst_slack fast min]"
report_tns -max -digits 3
report_tns -min -digits 3

write_db $layout/4_cts.odb
write_def $layout/4_cts.def
