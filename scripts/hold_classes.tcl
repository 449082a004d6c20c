source flow/setup.tcl
read_db $env(HOLD_DESIGN)
set ::clock_tree_built 1
read_sdc $flow_sdc
set rules $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
extract_parasitics -ext_model_file $rules.min.calibre -for_timing

set block [ord::get_db_block]
set hold_pattern {^hold[0-9]+$}

proc is_buffer {cell} {
    regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} [[$cell getMaster] getName]
}

proc output_net {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The tap of a register is the first trunk buffer above its clock pin. A
# clock gate passed on the way is named, since its own tree starts late.
proc clock_source {cell} {
    set pin [$cell findITerm CLK]
    if {$pin eq "NULL"} { set pin [$cell findITerm clk1] }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return {none {}} }
    set net [$pin getNet]
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [list [$net getName] $gates] }
        set source [$driver getInst]
        set name [$source getName]
        if {[regexp {^(chip_clk_tap_[0-9]+|chip_clk_spine_[0-9]+|hclk_root)_buffer$} $name -> tap]} {
            return [list $tap $gates]
        }
        if {[$source findITerm GCLK] ne "NULL"} {
            lappend gates $name
            set net [[$source findITerm CLK] getNet]
        } elseif {[is_buffer $source]} {
            set net [[$source findITerm A] getNet]
        } else {
            return [list $name $gates]
        }
    }
    return {deep {}}
}

proc path_class {start end} {
    set ::pair ""
    set start_pin [sta::sta_to_db_pin $start]
    set end_pin [sta::sta_to_db_pin $end]
    if {$end_pin eq "NULL"} {
        return "output ports"
    }
    set end_cell [$end_pin getInst]
    set end_name [[$end_pin getMTerm] getName]
    if {[[$end_cell getMaster] isBlock]} {
        return "sram input pins"
    }
    if {$end_name in {RESET_B SET_B}} {
        return "reset removal"
    }
    if {$start_pin eq "NULL"} {
        set port [get_full_name $start]
        if {[string match in_* $port]} { return "ingress input ports" }
        if {[string match scan_* $port]} { return "scan input ports" }
        return "other input ports ([lindex [split $port {[}] 0])"
    }
    set start_cell [$start_pin getInst]
    if {[[$start_cell getMaster] isBlock]} {
        return "sram read data"
    }
    set launch [clock_source $start_cell]
    set capture [clock_source $end_cell]
    set kind [expr {$end_name eq "SCD" ? "scan" : "data"}]
    set ::pair "[lindex $launch 0] [lindex $launch 1] to [lindex $capture 0] [lindex $capture 1]"
    if {[lindex $launch 0] ne [lindex $capture 0]} {
        return "$kind across taps"
    }
    if {[lindex $launch 1] ne [lindex $capture 1]} {
        return "$kind across a clock gate"
    }
    return "$kind within a tap"
}

# hold chains
# A chain is the run of hold buffers in front of one load, counted from its
# last buffer. The worst fast-corner hold path through that load gives the
# class of every buffer in the chain.
set chains [dict create]
foreach cell [$block getInsts] {
    if {![regexp $hold_pattern [$cell getName]]} continue
    set ends {}
    set next [list [output_net $cell]]
    while {[llength $next]} {
        set next [lassign $next net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp $hold_pattern [[$iterm getInst] getName]]} {
                lappend next [output_net [$iterm getInst]]
            } else {
                lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] { lappend ends [$bterm getName] }
    }
    dict set chains [$cell getName] $ends
}

set counts [dict create]
set pairs [dict create]
set examples [dict create]
set classes [dict create]
dict for {cell ends} $chains {
    set class [list "no load" ""]
    foreach end $ends {
        if {[dict exists $classes $end]} {
            set class [dict get $classes $end]
            break
        }
        set through [get_pins -quiet $end]
        if {![llength $through]} { set through [get_ports -quiet $end] }
        set paths [find_timing_paths -through $through -path_delay min -corner fast -group_path_count 1]
        set ::pair ""
        if {![llength $paths]} {
            set class "untimed"
        } else {
            set path [lindex $paths 0]
            set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
            if {![dict exists $examples $class]} {
                dict set examples $class "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
            }
        }
        dict set classes $end [list $class $::pair]
        set class [list $class $::pair]
        break
    }
    lassign $class class pair
    dict incr counts $class
    if {$pair ne ""} { dict incr pairs "$class: $pair" }
}

set total 0
foreach class [lsort [dict keys $counts]] {
    puts [format "hold class: %-32s %6d buffers" $class [dict get $counts $class]]
    incr total [dict get $counts $class]
}
puts "hold class: total $total buffers"
foreach {pair count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $pairs] 0 39] {
    puts [format "hold pair: %5d buffers, %s" $count $pair]
}
dict for {class example} $examples {
    puts "hold example: $class: $example"
}
