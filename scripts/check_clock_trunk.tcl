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

proc column {values name} {
    if {![dict exists $values $name]} { return - }
    um [dict get $values $name]
}

proc near_pin {boxes margin x0 y0 x1 y1} {
    foreach box $boxes {
        if {$x0 >= [$box xMin] - $margin && $x1 <= [$box xMax] + $margin
            && $y0 >= [$box yMin] - $margin && $y1 <= [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

set faults 0
set listed {}
proc fault {net text} {
    global faults listed
    incr faults
    lappend listed "FAIL [$net getName]: $text"
    if {$faults <= 50} { puts "check_clock_trunk: FAIL [$net getName]: $text" }
}

set nets [trunk_nets $block $clock_ports]
if {![llength $nets]} {
    puts "check_clock_trunk: FAIL: no clock net above the leaf buffers from $clock_ports"
    exit 1
}

set length [dict create]
set rows {}
foreach net $nets {
    set pieces [wire_pieces $net]
    set before $faults
    set boxes [concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]]
    set net_length [dict create]
    set widths [dict create]
    foreach piece $pieces {
        lassign $piece kind name x0 y0 x1 y1
        if {$kind ne "layer"} continue
        dict incr length $name [expr {max($x1 - $x0, $y1 - $y0)}]
        dict incr net_length $name [expr {max($x1 - $x0, $y1 - $y0)}]
        if {[near_pin $boxes $margin $x0 $y0 $x1 $y1]} continue
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        if {![dict exists $widths $name] || $width < [dict get $widths $name]} { dict set widths $name $width }
    }
    set rule [$net getNonDefaultRule]
    set row [list [$net getName] [expr {$rule eq "NULL" ? "-" : [$rule getName]}]]
    foreach name {met1 met2 met3 met4 met5} { lappend row [column $net_length $name] }
    foreach name $trunk_layers { lappend row [column $widths $name] }
    if {![llength $pieces]} {
        fault $net "not routed"
        lappend rows [concat $row [expr {$faults - $before}]]
        continue
    }

    # rule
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
    foreach found [trunk_faults $net $margin] {
        lassign $found text piece
        lassign $piece kind name x0 y0 x1 y1
        fault $net "$text, ([um $x0] [um $y0]) to ([um $x1] [um $y1])"
    }
    lappend rows [concat $row [expr {$faults - $before}]]
}

set lengths [join [lmap {name value} $length { format "%s %.0f um" $name [ord::dbu_to_microns $value] }] ", "]

# full report
# Lengths are in um by layer, and widths those of the narrowest met4 and
# met5 wire of the net outside its pin access.
if {[info exists ::env(TRUNK_REPORT)]} {
    set channel [open $::env(TRUNK_REPORT) w]
    puts $channel "clock nets above the leaf buffers of [join $clock_ports { and }] in $design"
    puts $channel ""
    puts $channel [format "%-40s %-14s %9s %9s %9s %9s %9s %7s %7s %6s" net rule met1 met2 met3 met4 met5 \
        "met4 w" "met5 w" faults]
    foreach row [lsort -index 0 $rows] {
        puts $channel [format "%-40s %-14s %9s %9s %9s %9s %9s %7s %7s %6s" {*}$row]
    }
    puts $channel ""
    foreach line $listed { puts $channel $line }
    puts $channel [expr {$faults ? "$faults faults on [llength $nets] trunk nets ($lengths)" \
        : "no faults on [llength $nets] trunk nets ($lengths)"}]
    close $channel
}
if {$faults} {
    puts "check_clock_trunk: FAIL: $faults faults on [llength $nets] trunk nets ($lengths)"
    exit 1
}
puts "check_clock_trunk: pass: [llength $nets] trunk nets on met4 and met5 at twice the width ($lengths)"
