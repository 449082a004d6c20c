if {![info exists env(PDK_ROOT)]} {
    puts stderr "grade: PDK_ROOT is not set"
    exit 1
}
set library_root [file join $env(PDK_ROOT) sky130A libs.ref]

set data_limit 0.75
set clock_limit 0.40
set antenna_gate_area 0.06

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# rewrite only on a change, so make sees an unchanged kit as up to date
proc write_text {path text} {
    if {[file exists $path] && [read_text $path] eq $text} {
        return
    }
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

proc fail {message} {
    puts stderr "grade: $message"
    exit 1
}

# Lowers max_transition on every pin and bus group and the library default,
# adds the clock limit to clock pins that have none, and with relax_buses
# drops the limit on buses of those types. Returns the text and its counts.
proc grade_liberty {text {relax_buses {}}} {
    global data_limit clock_limit
    set lines [split $text "\n"]
    set stack {}
    set edits [dict create]
    set count [dict create clock_pins 0 lowered 0 added 0 dropped 0]
    set index -1
    foreach line $lines {
        incr index
        if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{\s*$} $line -> type]} {
            lappend stack [dict create type $type line $index limits {} clock -1 bus_type "" direction ""]
            continue
        }
        if {[regexp {^\s*\}} $line]} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[dict get $group type] ni {pin bus}} continue
            set is_clock [expr {[dict get $group clock] >= 0}]
            if {$is_clock} { dict incr count clock_pins }
            set limit [expr {$is_clock ? $clock_limit : $data_limit}]
            if {[dict get $group direction] eq "input" && [dict get $group bus_type] in $relax_buses} {
                foreach at [dict get $group limits] {
                    dict set edits $at ""
                    dict incr count dropped
                }
                continue
            }
            foreach at [dict get $group limits] {
                regexp {^(\s*max_transition\s*:\s*)([-0-9.eE+]+)(.*)$} [lindex $lines $at] -> head value tail
                if {$value > $limit} {
                    dict set edits $at [list "$head$limit$tail"]
                    dict incr count lowered
                }
            }
            if {$is_clock && ![llength [dict get $group limits]]} {
                set at [dict get $group clock]
                regexp {^(\s*)} [lindex $lines $at] -> indent
                dict set edits $at [list [lindex $lines $at] "${indent}max_transition : $clock_limit;"]
                dict incr count added
            }
            continue
        }
        if {![regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> name value] || ![llength $stack]} continue
        set top [expr {[llength $stack] - 1}]
        switch -- $name {
            default_max_transition {
                regexp {^(\s*default_max_transition\s*:\s*)([-0-9.eE+]+)(.*)$} $line -> head number tail
                if {$number > $data_limit} {
                    dict set edits $index [list "$head$data_limit$tail"]
                    dict incr count lowered
                }
            }
            max_transition {
                lset stack $top [dict replace [lindex $stack $top] limits [concat [dict get [lindex $stack $top] limits] $index]]
            }
            clock - clock_gate_out_pin {
                if {$value eq "true"} { lset stack $top [dict replace [lindex $stack $top] clock $index] }
            }
            bus_type - direction {
                lset stack $top [dict replace [lindex $stack $top] $name $value]
            }
        }
    }
    if {[llength $stack]} { fail "unbalanced braces" }
    set graded {}
    set index -1
    foreach line $lines {
        incr index
        if {[dict exists $edits $index]} {
            lappend graded {*}[dict get $edits $index]
        } else {
            lappend graded $line
        }
    }
    return [list [join $graded "\n"] $count]
}

proc grade_lef {text} {
    global antenna_gate_area
    set lines [split $text "\n"]
    set pin ""
    set rated {}
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA} $line]} { lappend rated $pin }
    }
    set graded {}
    set pins 0
    set pin ""
    foreach line $lines {
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        lappend graded $line
        if {$pin ni $rated && [regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            lappend graded "${indent}ANTENNAGATEAREA $antenna_gate_area ;"
            incr pins
        }
    }
    return [list [join $graded "\n"] $pins]
}

# A second pass over the result must change nothing, which also proves
# that no limit is left above the grade's.
proc check_liberty {path text relax_buses} {
    lassign [grade_liberty $text $relax_buses] again count
    if {$again ne $text || [dict get $count lowered] || [dict get $count added] || [dict get $count dropped]} {
        fail "$path does not hold the grade on a second pass: $count"
    }
}

# a hardened block's timing views, in place
if {[lindex $argv 0] eq "-view"} {
    foreach path [lrange $argv 1 end] {
        lassign [grade_liberty [read_text $path]] text count
        if {![dict get $count clock_pins]} { fail "$path: no clock pin to grade" }
        check_liberty $path $text {}
        write_text $path $text
        puts "grade: [file tail $path] $count"
    }
    exit 0
}

set output [expr {$argc > 0 ? [lindex $argv 0] : "build/kit"}]
file mkdir $output

# standard cells
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    set name sky130_fd_sc_hd__$corner.lib
    lassign [grade_liberty [read_text [file join $library_root sky130_fd_sc_hd lib $name]]] text count
    if {![dict get $count clock_pins] || ![dict get $count lowered]} {
        fail "$name: nothing to grade ($count)"
    }
    check_liberty $name $text {}
    write_text [file join $output $name] $text
    puts "grade: $name $count"
}

# SRAM macros
# The kit limits address and mask slew to 0.04 ns, which no driver meets and
# which stops repair. Those limits are dropped here for the flow only, and
# sign-off holds the pins to the SDC's limit as listed macro pins.
set relax_buses {addr wmask}
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    set name ${macro}_TT_1p8V_25C.lib
    lassign [grade_liberty [read_text [file join $library_root sky130_sram_macros lib $name]] $relax_buses] text count
    if {![dict get $count clock_pins] || ![dict get $count dropped]} {
        fail "$name: nothing to grade ($count)"
    }
    check_liberty $name $text $relax_buses
    write_text [file join $output $name] $text
    puts "grade: $name $count"

    set name $macro.lef
    lassign [grade_lef [read_text [file join $library_root sky130_sram_macros lef $name]]] text pins
    lassign [grade_lef $text] again added
    if {!$pins || $added} {
        fail "$name: $pins input pins given an antenna area, $added on a second pass"
    }
    write_text [file join $output $name] $text
    puts "grade: $name antenna_pins $pins"
}
