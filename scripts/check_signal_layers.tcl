source [file join [file dirname [info script]] clock_trace.tcl]

set clock_ports {chip_clk hclk}
set signal_layers {met1 met2 met3 met4}
set signal_vias {mcon via via2 via3}

set design $::env(LAYERS_DESIGN)
if {![file exists $design]} {
    puts "check_signal_layers: FAIL: $design does not exist"
    exit 1
}
set block [read_routed_design $design $::env(KIT_DIR)]

# The clock trunk is the only wiring besides the supplies that may use met5.
set trunk [dict create]
foreach net [trunk_nets $block $clock_ports] { dict set trunk [$net getName] 1 }

# Via names of the kit's rules and of generated vias both start with the
# lower cut, so a via is judged by its layers.
proc via_top {piece} {
    lassign $piece kind name
    set via [[[ord::get_db] getTech] findVia $name]
    if {$via ne "NULL"} { return [[$via getTopLayer] getName] }
    set via [[ord::get_db_block] findVia $name]
    if {$via ne "NULL"} { return [[$via getTopLayer] getName] }
    return unknown
}

set faults 0
set checked 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $trunk [$net getName]]} continue
    incr checked
    foreach piece [wire_pieces $net] {
        lassign $piece kind name x0 y0 x1 y1
        set layer [expr {$kind eq "via" ? [via_top $piece] : $name}]
        if {$layer in $signal_layers} continue
        incr faults
        if {$faults <= 50} {
            puts [format "check_signal_layers: FAIL %s: %s %s at (%.2f %.2f)" [$net getName] $kind $name \
                [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
        }
    }
}

if {!$checked} {
    puts "check_signal_layers: FAIL: no signal nets in $design"
    exit 1
}
if {$faults} {
    puts "check_signal_layers: FAIL: $faults pieces of signal wiring off [join $signal_layers {, }]"
    exit 1
}
puts "check_signal_layers: pass: $checked signal nets on [join $signal_layers {, }] only, [dict size $trunk] clock trunk nets left out"
