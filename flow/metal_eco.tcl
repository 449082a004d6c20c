# metal-only changes on a routed database
# A change takes spare cells where they stand and connects their pins to
# nets of the design. No cell is added, moved or resized, so only the wires
# and vias of the nets that the change touches are made again.
source flow/geometry.tcl
source flow/eco_cells.tcl

set ::eco_cells {}
set ::eco_changed_nets {}
set ::eco_moved_pins {}
set ::metal_eco_held {}

proc full_master_name {master} {
    expr {[string match sky130_* $master] ? $master : "sky130_fd_sc_hd__$master"}
}

# Every cell as it stands: {master location orientation} by name.
proc cell_states {} {
    set states [dict create]
    foreach cell [[ord::get_db_block] getInsts] {
        dict set states [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]
    }
    return $states
}

# Compares every cell with the start and counts each one added, gone,
# resized, moved or turned.
proc metal_eco_faults {} {
    set start $::metal_eco_cells
    set faults 0
    set now [cell_states]
    dict for {name state} $start {
        if {![dict exists $now $name]} {
            puts "metal eco fault: $name is gone"
            incr faults
        } elseif {[dict get $now $name] ne $state} {
            puts "metal eco fault: $name was $state and is [dict get $now $name]"
            incr faults
        }
    }
    dict for {name state} $now {
        if {![dict exists $start $name]} {
            puts "metal eco fault: $name ([lindex $state 0]) was added"
            incr faults
        }
    }
    return $faults
}

# spares
# A spare is free while each input pin is on a net of a tie cell and no
# output pin has a net.
proc spare_is_free {cell} {
    if {![string match spare_* [$cell getName]]} { return 0 }
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { return 0 }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} { return 0 }
        }
    }
    return 1
}

# The nearest free spare of a master to a point in dbu is taken for the
# change. It and its tie nets leave dont_touch until the change is done,
# and the tie nets count as touched, since they lose pins.
proc take_spare {master x y} {
    set master [full_master_name $master]
    set best NULL
    set best_distance Inf
    foreach cell [[ord::get_db_block] getInsts] {
        if {[[$cell getMaster] getName] ne $master || [lsearch -exact $::eco_cells $cell] >= 0 || ![spare_is_free $cell]} continue
        set box [$cell getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $cell
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "metal eco: no free spare $master" }
    lappend ::metal_eco_held $best [$best isDoNotTouch]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend ::metal_eco_held $net [$net isDoNotTouch]
        $net setDoNotTouch 0
        lappend ::eco_changed_nets $net
    }
    lappend ::eco_cells $best
    puts [format "metal eco: %s taken, %.1f um from (%.1f, %.1f)" [$best getName] [ord::dbu_to_microns $best_distance] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    return $best
}

# the same, nearest to the middle of a set of pins
proc take_spare_near {master iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    take_spare $master [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# A pin of a taken spare goes to a net of the design or to a net of the
# change by name, from its tie net or, for an output, from no net.
proc spare_connect {cell pin net} {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} { error "metal eco: [$cell getName] has no pin $pin" }
    if {![string match _* $net]} { set net [eco_net $net] }
    if {[$iterm getNet] eq "NULL"} {
        connect_pin $iterm $net
        lappend ::eco_changed_nets $net
    } else {
        eco_move_pin [$cell getName] $pin $net
    }
}

# Taken spares and the tie nets that still have pins go back under
# dont_touch, as the flow left them.
proc hold_spares {} {
    foreach {object touch} $::metal_eco_held { $object setDoNotTouch $touch }
    set ::metal_eco_held {}
}

# The start of a change: its cells, each net's wire, and the pins of nets of
# more than eight pins are noted, and global routing follows the edits.
proc metal_eco_begin {} {
    set ::metal_eco_cells [cell_states]
    set ::metal_eco_wires [wire_states]
    set ::metal_eco_pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins [$net getITerms]
        if {[llength $pins] > 8} { dict set ::metal_eco_pins [$net getName] [lmap pin $pins { $pin getId }] }
    }
    global_route -start_incremental
}

# routing
# Touched nets lose their wires. A net of more than eight pins that only
# gained pins, such as a leaf clock or scan enable net, keeps its wire and
# the router adds the new pins, while one that lost a pin, such as a tie
# net, is routed anew, since its old wire still reaches the pin. The trunk
# is held aside and every cell is locked, as in the base flow's repairs,
# and detailed routing runs until no violation is left.
proc metal_eco_route {report trunk_nets} {
    set nets [dict create]
    foreach net $::eco_changed_nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
    set kept 0
    foreach net [dict values $nets] {
        if {[$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $::metal_eco_pins $name]} {
            set now [lmap pin [$net getITerms] { $pin getId }]
            set lost [lmap id [dict get $::metal_eco_pins $name] { expr {$id in $now ? [continue] : $id} }]
            if {![llength $lost]} {
                incr kept
                continue
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
    puts "metal eco: [dict size $nets] nets touched, $kept of them keep their wires"
    set locked {}
    foreach cell [[ord::get_db_block] getInsts] {
        if {[$cell getPlacementStatus] eq "PLACED"} {
            $cell setPlacementStatus LOCKED
            lappend locked $cell
        }
    }
    set held [hold_trunk $trunk_nets]
    global_route -end_incremental
    set violations -1
    for {set pass 1} {$pass <= 4 && $violations != 0} {incr pass} {
        detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
        set violations [routing_violations $report]
        puts "metal eco: routing pass $pass leaves $violations violations"
    }
    release_trunk $held
    foreach cell $locked { $cell setPlacementStatus PLACED }
    return $violations
}

proc routing_violations {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Each net's wire by its length and entry count, to find the nets that the
# router made again.
proc wire_states {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { dict set states [$net getName] [list [$wire getLength] [$wire count]] }
    }
    return $states
}

proc metal_eco_rerouted {} {
    set changed {}
    dict for {name state} [wire_states] {
        if {![dict exists $::metal_eco_wires $name] || [dict get $::metal_eco_wires $name] ne $state} { lappend changed $name }
    }
    return $changed
}

# Pins of touched nets over a transition limit or their capacitance limit
# at the slow corner, on the parasitics in force. Each is printed, and the
# count is returned.
proc metal_eco_slew_faults {report limit} {
    set touched [dict create]
    foreach net $::eco_changed_nets {
        foreach iterm [$net getITerms] {
            dict set touched [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] 1
        }
    }
    set_max_transition $limit [current_design]
    report_check_types -corner slow -max_slew -max_capacitance -violators > $report
    set channel [open $report]
    set faults 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-} $line -> pin] && [dict exists $touched [string map {\\ {}} $pin]]} {
            puts "metal eco fault: $line"
            incr faults
        }
    }
    close $channel
    puts "metal eco: $faults pins of touched nets over $limit ns or their capacitance limit at the slow corner"
    return $faults
}
