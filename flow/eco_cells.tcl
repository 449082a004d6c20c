# cells added to a routed database in free sites, without moving any cell
# that stands

# registers of a synthesized netlist, as {name master}
proc netlist_registers {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set registers [dict create]
    foreach {line master name} [regexp -all -inline -line {^\s*(sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+)\s+(\S+)\s*\(} $text] {
        dict set registers [string trimleft $name "\\"] $master
    }
    return $registers
}

# a standing register by its name in the RTL, as synthesis names it with the
# kind of flop after a dollar sign
proc register {base} {
    if {![info exists ::eco_register_names]} {
        foreach cell [[ord::get_db_block] getInsts] {
            set name [$cell getName]
            set cut [string first {$_} $name]
            if {$cut < 0} continue
            dict lappend ::eco_register_names [string map [list "\\" ""] [string range $name 0 [expr {$cut - 1}]]] $name
        }
    }
    if {![dict exists $::eco_register_names $base] || [llength [dict get $::eco_register_names $base]] != 1} {
        error "eco: no single register $base"
    }
    return [lindex [dict get $::eco_register_names $base] 0]
}

# the net on a pin of a standing cell
proc pin_net {instance pin} {
    set block [ord::get_db_block]
    set cell [$block findInst $instance]
    if {$cell eq "NULL"} { error "eco: no cell $instance" }
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $instance/$pin has no net" }
    return [$iterm getNet]
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::eco_changed_nets $net
    }
    return $net
}

# Nets under dont_touch, such as the reset trees', are freed for the
# connection only.
proc connect_pin {iterm net} {
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $touch
}

# A cell of the change, connected pin by pin. A connection is a net object or
# the name of a net of the change.
proc eco_cell {name master connections} {
    set block [ord::get_db_block]
    set cell_master [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    if {$cell_master eq "NULL"} { error "eco: no master $master" }
    if {[$block findInst $name] ne "NULL"} { error "eco: $name exists already" }
    set cell [odb::dbInst_create $block $cell_master $name]
    foreach {pin net} $connections {
        if {![string match _* $net]} { set net [eco_net $net] }
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        connect_pin $iterm $net
        lappend ::eco_changed_nets $net
    }
    lappend ::eco_cells $cell
    return $cell
}

# A pin of a standing cell moves to another net.
proc eco_move_pin {instance pin net} {
    set block [ord::get_db_block]
    if {![string match _* $net]} { set net [eco_net $net] }
    set iterm [[$block findInst $instance] findITerm $pin]
    set old [$iterm getNet]
    set touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $touch
    connect_pin $iterm $net
    lappend ::eco_changed_nets $old $net
    lappend ::eco_moved_pins "$instance/$pin"
}

# free sites
# Every free site of the core holds a filler cell. A new cell takes the
# nearest run of abutting fillers in one row that is wide enough, and the
# rest of the run is filled again with the fewest fillers.
set eco_filler_masters {fill_8 fill_4 fill_2 fill_1}

proc filler_rows {} {
    set rows [dict create]
    foreach cell [[ord::get_db_block] getInsts] {
        set master [[$cell getMaster] getName]
        if {![regexp {__fill_[0-9]+$} $master]} continue
        lassign [$cell getLocation] x y
        dict lappend rows $y [list $x [[$cell getMaster] getWidth] $cell]
    }
    foreach y [dict keys $rows] {
        dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
    }
    return $rows
}

proc fill_gap {row_y x width orient} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach name $::eco_filler_masters {
        set master [$db findMaster sky130_fd_sc_hd__$name]
        set step [$master getWidth]
        while {$width >= $step} {
            set filler [odb::dbInst_create $block $master ECO_FILLER_[incr ::eco_filler_count]]
            $filler setOrient $orient
            $filler setLocation $x $row_y
            $filler setPlacementStatus PLACED
            lappend ::eco_fillers_added $filler
            incr x $step
            incr width -$step
        }
    }
    if {$width != 0} { error "eco: a gap of $width dbu is left at $x $row_y" }
}

proc place_in_free_sites {cell x y} {
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set best {}
    set best_cost Inf
    dict for {row_y fillers} $::eco_free_rows {
        set row_cost [expr {abs($row_y + $height / 2 - $y)}]
        if {$row_cost >= $best_cost} continue
        set start 0
        while {$start < [llength $fillers]} {
            lassign [lindex $fillers $start] run_x
            set end $start
            set run_end [expr {$run_x + [lindex $fillers $start 1]}]
            while {$run_end - $run_x < $width && $end + 1 < [llength $fillers] && [lindex $fillers [expr {$end + 1}] 0] == $run_end} {
                incr end
                set run_end [expr {$run_end + [lindex $fillers $end 1]}]
            }
            if {$run_end - $run_x >= $width} {
                set cost [expr {$row_cost + abs($run_x + $width / 2 - $x)}]
                if {$cost < $best_cost} {
                    set best [list $row_y $start $end $run_x $run_end]
                    set best_cost $cost
                }
            }
            set start [expr {$end + 1}]
        }
    }
    if {$best eq ""} { error "eco: no free sites for [$cell getName]" }
    lassign $best row_y start end run_x run_end
    set fillers [dict get $::eco_free_rows $row_y]
    set orient [[lindex $fillers $start 2] getOrient]
    foreach entry [lrange $fillers $start $end] {
        set filler [lindex $entry 2]
        lappend ::eco_fillers_removed [$filler getName]
        odb::dbInst_destroy $filler
    }
    $cell setOrient $orient
    $cell setLocation $run_x $row_y
    $cell setPlacementStatus PLACED
    set rest_x [expr {$run_x + $width}]
    set count_before [llength $::eco_fillers_added]
    fill_gap $row_y $rest_x [expr {$run_end - $rest_x}] $orient
    set refill [lmap filler [lrange $::eco_fillers_added $count_before end] {
        list [lindex [$filler getLocation] 0] [[$filler getMaster] getWidth] $filler
    }]
    dict set ::eco_free_rows $row_y [lreplace $fillers $start $end {*}$refill]
}

# the centre of the pins that a cell's signal nets reach, the cell's own
# and clock nets left out
proc connection_centre {cell} {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
            set box [$other getBBox]
            incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$x_sum / $count}] [expr {$y_sum / $count}]
}

# A gate that stands in front of a register's data pin goes beside that
# register.
proc eco_near {cell instance} {
    set box [[[ord::get_db_block] findInst $instance] getBBox]
    set ::eco_target($cell) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    return $cell
}

# Cells of the change are placed one by one, each next to the cells that it
# connects to, so that a cell whose neighbours of the change are placed
# follows them. Nets of more than eight pins, such as selects, do not pull.
# A new register goes halfway towards the nearest register on a leaf net
# of its clock, which then clocks it.
proc place_new_cells {cells} {
    set waiting $cells
    for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
        set still {}
        foreach cell $waiting {
            if {[info exists ::eco_target($cell)]} {
                set centre $::eco_target($cell)
            } else {
                set centre [connection_centre $cell]
            }
            if {$centre eq ""} {
                lappend still $cell
                continue
            }
            if {[info exists ::eco_register_clock($cell)]} {
                lassign [nearest_leaf $cell {*}$centre $::eco_register_clock($cell)] net other
                lassign [$other getLocation] other_x other_y
                lassign $centre x y
                set centre [list [expr {($x + $other_x) / 2}] [expr {($y + $other_y) / 2}]]
            }
            place_in_free_sites $cell {*}$centre
        }
        set waiting $still
    }
    if {[llength $waiting]} { error "eco: [llength $waiting] cells have no placed neighbour" }
}

# clock, reset and scan of new registers

# the root behind a net through buffers and inverters: {root gated inversions}
proc net_root {net} {
    set inversions 0
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated $inversions] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return [list "" $gated $inversions] }
        set master [[$driver getMaster] getName]
        if {[trace_is_buffer $master] || [regexp {__clkbuf_[0-9]+$} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[trace_is_inverter $master]} {
            set net [[$driver findITerm A] getNet]
            incr inversions
        } elseif {[regexp {__s?dlclkp} $master]} {
            set net [[$driver findITerm CLK] getNet]
            set gated 1
        } else {
            return [list [$driver getName] $gated $inversions]
        }
    }
    return [list "" $gated $inversions]
}

# registers of the standing design with a pin, as {distance cell}, nearest
# to a point first
proc registers_with {pin x y} {
    if {![info exists ::eco_registers_with($pin)]} {
        set found {}
        foreach cell [[ord::get_db_block] getInsts] {
            if {[[$cell getMaster] getType] ne "CORE"} continue
            set iterm [$cell findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lassign [$cell getLocation] cell_x cell_y
            lappend found [list $cell_x $cell_y $cell]
        }
        set ::eco_registers_with($pin) $found
    }
    set sorted {}
    foreach entry $::eco_registers_with($pin) {
        lassign $entry cell_x cell_y cell
        lappend sorted [list [expr {abs($cell_x - $x) + abs($cell_y - $y)}] $cell]
    }
    lsort -integer -index 0 $sorted
}

# The leaf clock net of the nearest register that is clocked from the same
# root without a clock gate, as {net register distance}.
proc nearest_leaf {cell x y clock} {
    foreach entry [registers_with CLK $x $y] {
        lassign $entry distance other
        if {[lsearch -exact $::eco_cells $other] >= 0} continue
        set net [[$other findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![trace_is_clock_buffer [[[$driver getInst] getMaster] getName]]} continue
        lassign [net_root $net] root gated inversions
        if {$root ne $clock || $gated || $inversions % 2} continue
        return [list $net $other $distance]
    }
    error "eco: no leaf net of $clock for [$cell getName]"
}

# The leaf buffer of that net then drives the new register too.
proc hang_on_leaf {cell clock} {
    lassign [$cell getLocation] x y
    lassign [nearest_leaf $cell $x $y $clock] net other distance
    connect_pin [$cell findITerm CLK] $net
    lappend ::eco_changed_nets $net
    puts [format "eco clock: %s on %s beside %s, %.1f um" [$cell getName] [$net getName] [$other getName] \
        [expr {$distance / 1000.0}]]
}

# The reset pin takes the net of the nearest register whose reset comes from
# the same root as the reference register's. Nets that also reach set pins
# are passed over: routed again, they drew loops on li1 at the set pins of
# sdfstp_1, which break the mcon length rule (ct.1_b).
proc hang_on_reset {cell reference} {
    set root [lindex [net_root [pin_net [register $reference] RESET_B]] 0]
    lassign [$cell getLocation] x y
    foreach entry [registers_with RESET_B $x $y] {
        lassign $entry distance other
        if {[lsearch -exact $::eco_cells $other] >= 0} continue
        set net [[$other findITerm RESET_B] getNet]
        set sets [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getName] eq "SET_B" ? 1 : [continue]} }]
        if {[llength $sets]} continue
        if {[lindex [net_root $net] 0] ne $root} continue
        connect_pin [$cell findITerm RESET_B] $net
        lappend ::eco_changed_nets $net
        puts [format "eco reset: %s on %s beside %s (root %s)" [$cell getName] [$net getName] [$other getName] $root]
        return
    }
    error "eco: no reset net from $root for [$cell getName]"
}

# A new scan flop goes into the chain just ahead of the nearest scan flop of
# the same clock, and takes that flop's scan enable.
proc stitch_scan {cell clock} {
    lassign [$cell getLocation] x y
    foreach entry [registers_with SCD $x $y] {
        lassign $entry distance other
        if {[lsearch -exact $::eco_cells $other] >= 0} continue
        if {[lindex [trace_clock $other] 0] ne $clock} continue
        set scan_in [[$other findITerm SCD] getNet]
        set scan_enable [[$other findITerm SCE] getNet]
        connect_pin [$cell findITerm SCD] $scan_in
        connect_pin [$cell findITerm SCE] $scan_enable
        eco_move_pin [$other getName] SCD [[$cell findITerm Q] getNet]
        lappend ::eco_changed_nets $scan_in $scan_enable
        puts "eco scan: [$cell getName] ahead of [$other getName]"
        return
    }
    error "eco: no scan flop of $clock near [$cell getName]"
}
