# the automotive grade in force: tightened Liberty copies and the SDC's derates
# usage: tclsh scripts/check_grade.tcl LIBERTY... -- SDC
set separator [lsearch -exact $argv --]
if {$separator < 1 || $separator == [llength $argv] - 1} {
    puts "check_grade: FAIL usage: check_grade.tcl LIBERTY... -- SDC"
    exit 2
}
set libraries [lrange $argv 0 [expr {$separator - 1}]]
set sdc [lindex $argv end]
set failures {}

# transition limits in each standard-cell copy
foreach library $libraries {
    if {![file readable $library]} {
        lappend failures "$library is missing"
        continue
    }
    set channel [open $library]
    set default_limit ""
    set limits 0
    set clock_pins 0
    set pin ""
    set pin_clock 0
    set pin_limit ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            set default_limit $value
        }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
            set pin_clock 0
            set pin_limit ""
        }
        if {[regexp {^\s*clock\s*:\s*"?true"?} $line]} {
            set pin_clock 1
        }
        if {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            incr limits
            set pin_limit $value
            if {$value > 0.75 + 1e-9} {
                lappend failures "[file tail $library] pin $pin max_transition $value over 0.75"
            }
        }
        if {$pin_clock && $pin_limit ne ""} {
            incr clock_pins
            if {$pin_limit > 0.40 + 1e-9} {
                lappend failures "[file tail $library] clock pin $pin max_transition $pin_limit over 0.40"
            }
            set pin_clock 0
        }
    }
    close $channel
    if {$default_limit eq "" || $default_limit > 0.75 + 1e-9} {
        lappend failures "[file tail $library] default_max_transition '$default_limit' over 0.75"
    }
    if {$clock_pins == 0} {
        lappend failures "[file tail $library] has no clock pin with a transition limit"
    }
    puts "check_grade: [file tail $library] limits $limits clock_pins $clock_pins default $default_limit"
}

# derates and limits in the constraints
if {![file readable $sdc]} {
    lappend failures "$sdc is missing"
} else {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set wanted {
        {-late -cell_delay}  >= 1.11 {}
        {-early -cell_delay} <= 0.95 {}
        {-late -net_delay}   >= 1.05 {}
        {-early -net_delay}  <= 0.95 {}
        {-late -cell_delay}  >= 1.10 {\$sram_cells}
        {-early -cell_delay} <= 0.90 {\$sram_cells}
    }
    foreach {options relation bound object} $wanted {
        set pattern "set_timing_derate $options (\[0-9.\]+)"
        if {$object ne ""} { append pattern " $object" } else { append pattern {\s*(?:#|$)} }
        if {![regexp -line $pattern $text -> value]} {
            lappend failures "no 'set_timing_derate $options' [string map {\\ {}} $object] in [file tail $sdc]"
        } elseif {!([expr "$value $relation $bound"])} {
            lappend failures "set_timing_derate $options $value, wanted $relation $bound"
        }
    }
    if {![regexp -line {^set_max_transition 0\.75 \[current_design\]} $text]} {
        lappend failures "no data transition limit of 0.75 ns in [file tail $sdc]"
    }
    if {![regexp -line {^set_max_transition -clock_path 0\.40? \[all_clocks\]} $text]} {
        lappend failures "no clock transition limit of 0.40 ns in [file tail $sdc]"
    }
}

foreach failure $failures {
    puts "check_grade: FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "check_grade: PASS"
