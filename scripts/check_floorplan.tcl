source [file join [file dirname [info script]] scan_trace.tcl]

# targets
set utilization_target 0.45
set utilization_band {0.43 0.47}
set aspect_target 2.0
set aspect_tolerance 0.01
set keep_out_um 5.0
set chain_count 8
set chain_clocks {chip_clk hclk}
set chain_spread 1.25
set signal_layers {met1 met2 met3 met4}
set pin_edges {
    west  {in_* chip_clk chip_rst_n}
    east  {out_*}
    north {ahb_* irq hclk hrst_n}
    south {scan_* test_mode}
}
set buffer_macro sky130_sram_2kbyte_1rw1r_32x512_8
set code_macro sky130_sram_1kbyte_1rw1r_8x1024_8

set faults 0
proc report {item ok detail} {
    global faults
    if {$ok} {
        puts "check_floorplan: pass $item: $detail"
    } else {
        puts "check_floorplan: FAIL $item: $detail"
        incr faults
    }
}

set def $::env(FLOORPLAN_DEF)
if {![file exists $def]} {
    puts "check_floorplan: FAIL: $def does not exist"
    exit 1
}
set block [read_placed_design $def $::env(KIT_DIR)]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# outline
set aspect [expr {$die_height > 0 ? $die_width / $die_height : 0}]
report outline [expr {abs($aspect - $aspect_target) <= $aspect_target * $aspect_tolerance}] \
    [format "%.1f x %.1f um, %.3f:1" $die_width $die_height $aspect]

# utilization of the core by cells, taps and macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { lappend macros $inst }
}
if {$core_area > 0} {
    set utilization [expr {$cell_area / $core_area}]
    lassign $utilization_band low high
    report utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% of %.0f um2 (target %.0f%%, band %.0f%% to %.0f%%)" [expr {100 * $utilization}] \
            $core_area [expr {100 * $utilization_target}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
    report utilization 0 "the design has no rows"
}

# macros, their keep-outs and orientations
# A macro keeps clear either by its halo or by rows cut back around it.
set rows [lmap row [$block getRows] { $row getBBox }]
set keep_out [expr {round($keep_out_um * $dbu)}]
set buffers {}
set codes {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name eq $buffer_macro} { lappend buffers $inst }
    if {$name eq $code_macro} { lappend codes $inst }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set least [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
        report keep_out [expr {$least >= $keep_out}] "[$inst getName] has a halo of [format %.1f [expr {$least / double($dbu)}]] um"
        continue
    }
    set box [$inst getBBox]
    set near 0
    foreach row $rows {
        if {[$row xMin] < [$box xMax] + $keep_out && [$row xMax] > [$box xMin] - $keep_out &&
            [$row yMin] < [$box yMax] + $keep_out && [$row yMax] > [$box yMin] - $keep_out} {
            incr near
        }
    }
    report keep_out [expr {!$near}] "[$inst getName] has [expr {$near ? $near : {no}}] rows within $keep_out_um um"
}
report macros [expr {[llength $buffers] == 6 && [llength $codes] == 1}] \
    "[llength $buffers] buffer macros, [llength $codes] code bank macro"
set macro_rows [lsort -integer -index 1 [lmap inst $buffers { list $inst [lindex [$inst getLocation] 1] }]]
foreach entry $macro_rows position {0 1 2 3 4 5} {
    if {$entry eq ""} break
    set inst [lindex $entry 0]
    set wanted [expr {$position < 3 ? "R0" : "MX"}]
    set row [expr {$position < 3 ? "south" : "north"}]
    report orientation [expr {[$inst getOrient] eq $wanted}] "[$inst getName] in the $row row is [$inst getOrient], $wanted wanted"
}
foreach inst $codes {
    set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}]
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    report placement [expr {$y > $middle}] "[$inst getName] lies in the north half"
}

# pins by edge
set tolerance [expr {$dbu}]
set misplaced {}
set unplaced {}
set unmatched {}
set counted 0
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $edge }
        }
    }
    if {$wanted eq ""} {
        lappend unmatched $name
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend unplaced $name
        continue
    }
    incr counted
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $signal_layers} { lappend wrong_layer "$name on $layer" }
            set edges {}
            if {[$box xMin] - [$die xMin] <= $tolerance} { lappend edges west }
            if {[$die xMax] - [$box xMax] <= $tolerance} { lappend edges east }
            if {[$die yMax] - [$box yMax] <= $tolerance} { lappend edges north }
            if {[$box yMin] - [$die yMin] <= $tolerance} { lappend edges south }
            if {$wanted ni $edges} { lappend misplaced "$name on [expr {[llength $edges] ? [join $edges /] : {no edge}}], $wanted wanted" }
        }
    }
}
report pins [expr {![llength $misplaced]}] \
    "$counted pins checked[expr {[llength $misplaced] ? ", [join [lrange $misplaced 0 9] {; }]" : {}}]"
report pins [expr {![llength $unplaced]}] "[llength $unplaced] pins without a shape[expr {[llength $unplaced] ? ": [join [lrange $unplaced 0 9] {, }]" : ""}]"
report pins [expr {![llength $unmatched]}] "[llength $unmatched] pins without an edge[expr {[llength $unmatched] ? ": [join [lrange $unmatched 0 9] {, }]" : ""}]"

# signal layers
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $signal_layers} {
            lappend wrong_layer "[$net getName] on [$layer getName]"
        }
    }
}
report layers [expr {![llength $wrong_layer]}] \
    "signal pins and wires on [join $signal_layers {, }][expr {[llength $wrong_layer] ? ", not [join [lrange $wrong_layer 0 9] {; }]" : {}}]"

# routing layers that the flow sets
set settings 0
foreach script [lsort [glob -nocomplain flow/*.tcl]] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_routing_layers\s} $line]} continue
        incr settings
        report layers [regexp -- {-signal\s+met1-met4(\s|$)} $line] "[file tail $script]: [string trim $line]"
    }
}
report layers [expr {$settings > 0}] "$settings set_routing_layers settings in flow/"

# scan chains
lassign [trace_scan_chains $block $chain_count] chains chain_faults
foreach fault $chain_faults {
    report chains 0 $fault
}
report chains [expr {[llength $chains] == $chain_count}] "[llength $chains] of $chain_count chains run from scan_in to scan_out"
set lengths [dict create]
foreach chain $chains {
    lassign $chain index inversions flops
    set clocks [lsort -unique [lmap flop $flops { lindex $flop 1 }]]
    report chains [expr {[llength $clocks] == 1 && [lindex $clocks 0] in $chain_clocks}] \
        "chain $index holds [llength $flops] flops on [expr {[llength $clocks] ? [join $clocks {, }] : {no clock}}]"
    dict lappend lengths [lindex $clocks 0] [llength $flops]

    # the last flop must not be a synchronizer first stage
    set last [$block findInst [lindex $flops end 0]]
    set data [[$last findITerm D] getNet]
    set source ""
    if {$data ne "NULL"} {
        foreach iterm [$data getITerms] {
            if {![$iterm isOutputSignal]} continue
            if {[[$iterm getInst] findITerm SCD] ne "NULL"} {
                set source [lindex [trace_clock [$iterm getInst]] 0]
            } elseif {[string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
                set source tie
            }
        }
    }
    set flop_loads 0
    set other_loads 0
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[trace_is_buffer $master] || [trace_is_inverter $master]} continue
        if {[[$iterm getMTerm] getName] eq "D"} { incr flop_loads } else { incr other_loads }
    }
    set first_stage [expr {$source ne "" && $source ne [lindex $clocks 0] && $flop_loads == 1 && !$other_loads}]
    report chains [expr {!$first_stage}] "chain $index ends on [lindex $flops end 0][expr {$first_stage ? ", a synchronizer first stage" : ""}]"
}
if {[llength $chains]} {
    set all [concat {*}[dict values $lengths]]
    set total 0
    foreach length $all { incr total $length }
    set mean [expr {$total / double([llength $all])}]
    set longest [expr max([join $all ,])]
    report balance [expr {$longest <= $chain_spread * $mean}] \
        [format "longest chain %d flops, mean %.1f" $longest $mean]
    dict for {clock counts} $lengths {
        set spread [expr max([join $counts ,]) - min([join $counts ,])]
        report balance [expr {$spread <= 1}] "$clock chains of [join $counts {, }] flops"
    }
}

# scan enable reaches every scan flop, through buffers and inverter pairs
set enable_pins 0
set scan_flops 0
set idle_spares 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    if {[trace_is_idle_spare $inst]} {
        incr idle_spares
        continue
    }
    incr scan_flops
    set net [[$inst findITerm SCE] getNet]
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] scan_en] >= 0} {
            if {$inversions % 2 == 0} { incr enable_pins }
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[trace_is_inverter $master]} {
            incr inversions
        } elseif {![trace_is_buffer $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}
report scan_enable [expr {$scan_flops > 0 && $enable_pins == $scan_flops}] \
    "$enable_pins of $scan_flops scan flops enabled by scan_en, $idle_spares idle spare flops tied off"

if {$faults} {
    puts "check_floorplan: FAIL ($faults faults in $def)"
    exit 1
}
puts "check_floorplan: PASS ($def)"
exit 0
