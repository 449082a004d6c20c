proc is_clock_buffer {cell} {
    regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+)_[0-9]+$} [[$cell getMaster] getName]
}

# register and macro clock pins below a clock net, through buffers and gates
proc sinks_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set gated [$cell findITerm GCLK]
            if {$gated ne "NULL"} {
                lappend nets [$gated getNet]
            } elseif {[is_clock_buffer $cell]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# mean late arrival at the registers below a net, over at most samples pins
proc mean_latency {net {samples 50}} {
    set sinks [lmap iterm [sinks_below $net] { if {[[$iterm getInst] isBlock]} continue; set iterm }]
    set step [expr {max(1, [llength $sinks] / $samples)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set total [expr {$total + [get_property [sta::db_to_sta_pin [lindex $sinks $index]] arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

# Puts a delay stage in front of a cell's input pin, beside the cell.
proc add_delay_stage {prefix input_pin master} {
    global delay_stage_count
    if {![info exists delay_stage_count]} { set delay_stage_count 0 }
    set block [ord::get_db_block]
    while {[$block findInst ${prefix}_${delay_stage_count}_buffer] ne "NULL" || [$block findNet ${prefix}_${delay_stage_count}] ne "NULL"} {
        incr delay_stage_count
    }
    set name ${prefix}_$delay_stage_count
    set input [$input_pin getNet]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set stage [odb::dbInst_create $block $master ${name}_buffer]
    $stage setLocation {*}[[$input_pin getInst] getLocation]
    $stage setPlacementStatus PLACED
    $input_pin disconnect
    [$stage findITerm A] connect $input
    [$stage findITerm X] connect $output
    $input_pin connect $output
    incr delay_stage_count
    return $stage
}

# the delay stages that drive a cell's input pin one after the other
proc stages_in_front {input_pin pattern} {
    set stages {}
    while {1} {
        set driver [[$input_pin getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![string match $pattern [$cell getName]] || [llength [lmap iterm [[$input_pin getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]] != 1} break
        lappend stages $cell
        set input_pin [$cell findITerm A]
    }
    return $stages
}

# Takes out the stage right in front of a cell's input pin.
proc remove_delay_stage {input_pin} {
    set output [$input_pin getNet]
    set stage [[$output getFirstOutput] getInst]
    set input [[$stage findITerm A] getNet]
    $input_pin disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    $input_pin connect $input
}
