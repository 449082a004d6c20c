source [file join [file dirname [info script]] clock_trace.tcl]

set data_limit 0.75
set clock_limit 0.40
set clock_ports {chip_clk hclk}
set listed_pins 10

set design $::env(TRANSITION_DESIGN)
set configuration $::env(TRANSITION_CONFIG)
set kit $::env(KIT_DIR)
foreach path [list $design $configuration $::env(TRANSITION_SDC)] {
    if {![file exists $path]} {
        puts "transition_report: FAIL: $path does not exist"
        exit 1
    }
}

# SRAM pins that sign-off holds to the constraints' limit
set channel [open $configuration r]
set text [read $channel]
close $channel
set macro_pins {}
foreach {- entry} [regexp -all -inline {\[\[timing\.macro_pin\]\]\n(.*?)(?=\n\[|$)} $text] {
    if {![regexp {name\s*=\s*\[([^\]]*)\]} $entry -> names] || ![regexp {reason\s*=\s*"([^"]*)"} $entry -> reason]} {
        puts "transition_report: FAIL: unread macro pin entry in $configuration"
        exit 1
    }
    lappend macro_pins [list [regexp -all -inline {[^",\s]+} $names] $reason]
}
if {![llength $macro_pins]} {
    puts "transition_report: FAIL: $configuration lists no macro pins"
    exit 1
}

# slow corner with the grade's libraries
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
set block [read_routed_design $design $kit]
set ::clock_tree_built 1
read_sdc $::env(TRANSITION_SDC)
extract_parasitics -for_timing -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# classes
# A net belongs to the trunk when it lies above the leaf buffers, and to the
# leaves when it carries a clock below them. Every other pin is data, and a
# listed SRAM pin is taken out of the data to be judged with its reason.
# The trunk is looked up by the timer's net names, because the database keeps
# the escapes in a name such as g_group\[2\] and the timer does not.
set trunk [dict create]
foreach net [trunk_nets $block $clock_ports] { dict set trunk [get_full_name [sta::db_to_sta_net $net]] 1 }
set classes {trunk leaf sram data}
set titles [dict create trunk "clock nets above the leaf buffers" leaf "leaf clock nets" \
    sram "listed SRAM pins" data "data nets"]
set limits [dict create trunk $clock_limit leaf $clock_limit sram $data_limit data $data_limit]
set found [dict create trunk {} leaf {} sram {} data {}]

proc worst_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $worst} { set worst $value }
    }
    return $worst
}

foreach net [get_nets *] {
    set name [get_full_name $net]
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} continue
    if {[dict exists $trunk $name]} {
        set class trunk
    } elseif {[llength [lmap pin $pins { expr {[sta::is_clock $pin] ? $pin : [continue]} }]]} {
        set class leaf
    } else {
        set class data
    }
    foreach pin $pins {
        set pin_name [get_full_name $pin]
        set pin_class $class
        if {$class eq "data"} {
            foreach entry $macro_pins {
                foreach pattern [lindex $entry 0] {
                    if {[string match $pattern $pin_name]} { set pin_class sram }
                }
            }
        }
        dict lappend found $pin_class [list [worst_slew $pin] $pin_name]
    }
}

# report
set report [expr {[info exists ::env(TRANSITION_REPORT)] ? [open $::env(TRANSITION_REPORT) w] : "stdout"}]
puts $report "worst transitions at ss_100C_1v60 on extracted wires, $design"
set faults 0
foreach class $classes {
    set limit [dict get $limits $class]
    set pins [lsort -real -decreasing -index 0 [dict get $found $class]]
    set over [llength [lmap entry $pins { expr {[lindex $entry 0] > $limit ? $entry : [continue]} }]]
    puts $report ""
    puts $report "[dict get $titles $class], limit $limit ns"
    if {$class eq "sram"} {
        foreach entry $macro_pins { puts $report "reason: [lindex $entry 1]" }
    }
    if {![llength $pins]} {
        set summary "FAIL [dict get $titles $class]: no pins"
        incr faults
    } else {
        lassign [lindex $pins 0] worst pin
        set verdict [expr {$over ? "FAIL" : "pass"}]
        set summary [format "%s %s: worst %.3f ns at %s, limit %.2f ns, %d of %d pins over" \
            $verdict [dict get $titles $class] $worst $pin $limit $over [llength $pins]]
        if {$over} { incr faults }
        foreach entry [lrange $pins 0 [expr {$listed_pins - 1}]] {
            puts $report [format "  %7.3f  %s" {*}$entry]
        }
    }
    puts $report $summary
    puts "transition_report: $summary"
}
if {$report ne "stdout"} { close $report }

if {$faults} {
    puts "transition_report: FAIL: $faults of [llength $classes] classes"
    exit 1
}
puts "transition_report: pass: every class within its limit"
