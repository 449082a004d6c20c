proc trace_is_clock_buffer {master} {
    regexp {__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} $master
}

# Clock nets above the leaf buffers: every net of the clock network from
# the ports down, through buffers, inverters and clock gates, that reaches
# no register or macro clock pin.
proc trunk_nets {block ports} {
    set found {}
    set nets {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            set gated [$cell findITerm GCLK]
            set outputs [lmap output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set output
            }]
            if {[string match *__diode_* $master]} {
                continue
            } elseif {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                if {[$gated getNet] ne "NULL"} { lappend nets [$gated getNet] }
            } elseif {[trace_is_clock_buffer $master]} {
                foreach output $outputs { lappend nets [$output getNet] }
            } else {
                set leaf 1
            }
        }
        if {!$leaf} { lappend found $net }
    }
    return $found
}

# wire pieces of a net as {kind name x0 y0 x1 y1}, kind layer or via
proc wire_pieces {net} {
    set pieces {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $pieces }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$iterator isPatch]} continue
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
            lappend pieces [list via $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lappend pieces [list layer [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $pieces
}

# Faults of one trunk net, each {text piece}: lower-layer metal further than
# margin (dbu) from every pin of the net, and met4 or met5 metal there under
# twice the layer's width.
proc trunk_faults {net margin} {
    set tech [[ord::get_db] getTech]
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    set faults {}
    foreach piece [wire_pieces $net] {
        lassign $piece kind name x0 y0 x1 y1
        if {$kind ne "layer"} continue
        set at_pin 0
        foreach box $boxes {
            if {$x0 >= [$box xMin] - $margin && $x1 <= [$box xMax] + $margin
                && $y0 >= [$box yMin] - $margin && $y1 <= [$box yMax] + $margin} {
                set at_pin 1
                break
            }
        }
        if {$at_pin} continue
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$name ni {met4 met5}} {
            lappend faults [list "$name wire outside pin access" $piece]
        } elseif {$width < 2 * [[$tech findLayer $name] getWidth]} {
            lappend faults [list "$name wire under twice the width" $piece]
        }
    }
    return $faults
}

source [file join [file dirname [info script]] scan_trace.tcl]

proc read_routed_design {path kit_dir} {
    if {[file extension $path] eq ".odb"} {
        read_db $path
        return [ord::get_db_block]
    }
    read_placed_design $path $kit_dir
}
