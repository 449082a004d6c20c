proc is_clock_buffer {cell} {
    regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+)_[0-9]+$} [[$cell getMaster] getName]
}

# register and macro clock pins below a clock net, through buffers and
# gates; the antenna diodes that the routing puts on clock nets are no sinks
proc sinks_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[string match *__diode_* [[$cell getMaster] getName]]} continue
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

# hclk balance on extracted wires
# hclk has no taps, and its skew moved between layouts built with the same
# settings (0.38 to 0.64 ns at ss). The pending report copy is clocked late
# by stages that the clock tree stage sets on the estimate, until its
# registers' mean arrival is 0.10 ns after the front copy's, but one
# clkbuf_2 stage there took 0.32 ns on extracted wires against the
# estimate's 0.21 ns: in release 2.0 the pending copy came 0.43 ns after the
# front copy and set the top of the hclk skew (0.635 ns). On the extracted
# layout, the stages in front of the pending gate are taken out one by one
# from the gate while its registers stay 0.10 ns or more after the front
# copy's mean, each stage's delay read by the timer from its input to its
# output. Returns the net that lost its wires.
proc stage_delay_of {stage} {
    expr {[get_property [sta::db_to_sta_pin [$stage findITerm X]] arrival_max_rise]
        - [get_property [sta::db_to_sta_pin [$stage findITerm A]] arrival_max_rise]}
}

proc balance_hclk {pass} {
    set block [ord::get_db_block]
    set late_gate [$block findInst u_ahb_slave.u_regs.u_pending_gate.u_gate]
    set front_gate [$block findInst u_ahb_slave.u_regs.u_front_gate.u_gate]
    if {$late_gate eq "NULL" || $front_gate eq "NULL"} { error "hclk balance: no report clock gates" }
    set offset [expr {[mean_latency [[$late_gate findITerm GCLK] getNet] 1000] - [mean_latency [[$front_gate findITerm GCLK] getNet] 1000]}]
    set start $offset
    set removed 0
    set late_clock [$late_gate findITerm CLK]
    while {1} {
        set stages [stages_in_front $late_clock hclk_delay_*_buffer]
        if {![llength $stages]} break
        set added [stage_delay_of [lindex $stages 0]]
        if {$offset - $added < 0.10} break
        remove_delay_stage $late_clock
        set offset [expr {$offset - $added}]
        incr removed
    }
    puts [format "hclk balance %d: pending copy %.3f ns after the front copy, %d stages taken out, about %.3f ns after" \
        $pass $start $removed $offset]
    if {$removed} { return [list [$late_clock getNet]] }
    return {}
}
