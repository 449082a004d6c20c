source [file join [file dirname [info script]] clock_trace.tcl]

set clock_ports {chip_clk hclk}
set trunk_layers {met4 met5}
# Metal within this distance of one of the net's pins is its pin access: the
# via stack from the cell's pin up to met4 and the router's taper there.
set pin_access_um 5.0

set design $::env(TRUNK_DESIGN)
if {![file exists $design]} {
    puts "check_clock_trunk: FAIL: $design does not exist"
    exit 1
}
set block [read_routed_design $design $::env(KIT_DIR)]
set tech [[ord::get_db] getTech]
set margin [ord::microns_to_dbu $pin_access_um]

proc um {value} { format %.2f [ord::dbu_to_microns $value] }

set faults 0
proc fault {net text} {
    global faults
    incr faults
    if {$faults <= 50} { puts "check_clock_trunk: FAIL [$net getName]: $text" }
}

set nets [trunk_nets $block $clock_ports]
if {![llength $nets]} {
    puts "check_clock_trunk: FAIL: no clock net above the leaf buffers from $clock_ports"
    exit 1
}

set length [dict create]
foreach net $nets {
    set pieces [wire_pieces $net]
    if {![llength $pieces]} {
        fault $net "not routed"
        continue
    }

    # rule
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        fault $net "no non-default rule"
    } else {
        foreach name $trunk_layers {
            set layer [$tech findLayer $name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth]
                || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
                fault $net "rule [$rule getName] is under twice the width or spacing on $name"
            }
        }
    }

    # wires
    foreach piece $pieces {
        lassign $piece kind name x0 y0 x1 y1
        if {$kind eq "layer"} { dict incr length $name [expr {max($x1 - $x0, $y1 - $y0)}] }
    }
    foreach found [trunk_faults $net $margin] {
        lassign $found text piece
        lassign $piece kind name x0 y0 x1 y1
        fault $net "$text, ([um $x0] [um $y0]) to ([um $x1] [um $y1])"
    }
}

set lengths [join [lmap {name value} $length { format "%s %.0f um" $name [ord::dbu_to_microns $value] }] ", "]
if {$faults} {
    puts "check_clock_trunk: FAIL: $faults faults on [llength $nets] trunk nets ($lengths)"
    exit 1
}
puts "check_clock_trunk: pass: [llength $nets] trunk nets on met4 and met5 at twice the width ($lengths)"
