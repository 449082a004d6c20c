# Nets set aside lose their pins for a routing pass, so the router leaves
# them alone, and get them back after it. A net under dont_touch, such as a
# reset port's, is freed for that, and so is a cell under dont_touch on it,
# such as a spare gate.
proc set_nets_aside {nets} {
    set held {}
    set cells {}
    foreach net $nets {
        set pins [$net getITerms]
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach pin $pins {
            set cell [$pin getInst]
            if {[$cell isDoNotTouch]} {
                $cell setDoNotTouch 0
                lappend cells $cell
            }
            $pin disconnect
        }
        lappend held $net $pins $touch
    }
    list $held $cells
}

proc restore_nets {aside} {
    lassign $aside held cells
    foreach {net pins touch} $held {
        set now [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach pin $pins { $pin connect $net }
        $net setDoNotTouch [expr {$touch || $now}]
    }
    foreach cell $cells { $cell setDoNotTouch 1 }
}

# A held trunk is taken off its pins and stands in as blockages, grown on
# met4 and met5 by the extra spacing of its rule, while other nets route.
# boxes of a wire, each {layer x0 y0 x1 y1}, a via by its layers' boxes
proc wire_boxes {wire} {
    set boxes {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            foreach box [$via getBoxes] {
                lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

proc hold_trunk {nets} {
    set block [ord::get_db_block]
    set held {}
    set blockages {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        lappend held $net $wire
        # A port's own net is held as well, grown by the spacing on met2 and
        # above. Release 2.0 left the ports' nets free, and the bus pins'
        # nets beside the hclk pin took the way of hclk's 18 um from its pin
        # to the root buffer, so the last pass on every layer routed it
        # again and narrowed it near the pin.
        # The pin's own shape is left out of the blockage, since the router
        # counts a pin under a blockage on its layer as a short.
        set port [llength [$net getBTerms]]
        set pins {}
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                foreach shape [$pin getBoxes] {
                    lappend pins [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach box [wire_boxes $wire] {
            lassign $box layer x0 y0 x1 y1
            set grow [expr {[$layer getName] in {met4 met5} || ($port && [$layer getName] in {met2 via2 met3 via3}) ? [$layer getSpacing] : 0}]
            set x0 [expr {$x0 - $grow}]
            set y0 [expr {$y0 - $grow}]
            set x1 [expr {$x1 + $grow}]
            set y1 [expr {$y1 + $grow}]
            set on_pin 0
            foreach pin $pins {
                lassign $pin pin_layer a0 b0 a1 b1
                if {$pin_layer eq [$layer getName] && $x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { set on_pin 1 }
            }
            if {!$on_pin} { lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1] }
        }
        $wire detach
    }
    list $held $blockages [set_nets_aside $nets]
}

# The nets among the given ones whose wires overlap one of the boxes, each
# {layer x0 y0 x1 y1} in dbu, on the box's layer, or on any layer for "*".
proc nets_near {boxes nets} {
    set cell_size [ord::microns_to_dbu 20]
    set grid [dict create]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        for {set i [expr {$x0 / $cell_size}]} {$i <= $x1 / $cell_size} {incr i} {
            for {set j [expr {$y0 / $cell_size}]} {$j <= $y1 / $cell_size} {incr j} {
                dict lappend grid "$i $j" $box
            }
        }
    }
    set found {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set hit 0
        foreach shape [wire_boxes $wire] {
            lassign $shape layer x0 y0 x1 y1
            set name [$layer getName]
            for {set i [expr {$x0 / $cell_size}]} {!$hit && $i <= $x1 / $cell_size} {incr i} {
                for {set j [expr {$y0 / $cell_size}]} {!$hit && $j <= $y1 / $cell_size} {incr j} {
                    if {![dict exists $grid "$i $j"]} continue
                    foreach box [dict get $grid "$i $j"] {
                        lassign $box box_layer a0 b0 a1 b1
                        if {($box_layer eq "*" || $box_layer eq $name) && $x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} break
        }
        if {$hit} { lappend found $net }
    }
    return $found
}

# Wires of standing nets that cross the given trunk nets' wires or come
# within the trunk's spacing of them are taken off, so that those nets are
# routed again around the trunk. Returns how many nets lost their wires.
proc clear_trunk_way {trunk_nets standing} {
    set boxes {}
    foreach net $trunk_nets {
        if {[$net getWire] eq "NULL"} continue
        foreach box [wire_boxes [$net getWire]] {
            lassign $box layer x0 y0 x1 y1
            set grow [expr {([$layer getName] in {met4 met5} ? 2 : 1) * [$layer getSpacing]}]
            lappend boxes [list [$layer getName] [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
        }
    }
    set cleared [nets_near $boxes [dict keys $standing]]
    foreach net $cleared { odb::dbWire_destroy [$net getWire] }
    return [llength $cleared]
}

proc release_trunk {hold} {
    lassign $hold held blockages pins
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    restore_nets $pins
    foreach {net wire} $held { $wire attach $net }
}

# The wires of every signal and clock net, copied aside, and put back. Each
# copy is a detached wire, which the router does not see, made on a net of
# its own without pins, since such a net holds one detached wire at a time.
# The wires of held nets are detached already and are left out.
proc save_wires {} {
    set block [ord::get_db_block]
    set saved {}
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
            || [string match trunk_mend_copy_* [$net getName]]} continue
        while {[$block findNet trunk_mend_copy_$index] ne "NULL"} { incr index }
        set holder [odb::dbNet_create $block trunk_mend_copy_$index]
        set copy [odb::dbWire_create $holder]
        if {[catch {$copy append [$net getWire]}]} {
            odb::dbNet_destroy $holder
            continue
        }
        $copy detach
        lappend saved $net $copy $holder
    }
    return $saved
}

proc drop_wires {saved} {
    foreach {net copy holder} $saved { odb::dbNet_destroy $holder }
}

proc restore_wires {saved} {
    foreach {net copy holder} $saved {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $copy attach $net
        odb::dbNet_destroy $holder
    }
}

proc count_trunk_faults {nets} {
    set count 0
    foreach net $nets { incr count [llength [trunk_faults $net [ord::microns_to_dbu 5]]] }
    return $count
}

# Trunk nets whose wires narrow away from their pins, where a later pass
# tapered them into a pin, are routed again with every other net in place.
# Where the faults come back, the signal nets of the cells within 10 um of
# each fault, and those whose wires pass there, lose their wires too and
# are set aside while the faulty trunk nets are routed, which gives the
# trunk room beside crowded clock gates (release 2.0's detector). They are
# then routed on met1 to met4 with the trunk held, as in the first pass
# around the trunk. Routed in one pass with the trunk, up to 6,800 of them
# at a time, they took its room again: the faulty nets went from 45 to 106
# over the attempts, and met5 was in range for them. The router also moves
# sound trunk wires to make way, so an attempt can leave more faults than it
# mended (full24's layout: 14 faulty nets, then 26), and the mend keeps the
# wires of the attempt with the fewest faults, the start included. On
# full24's final layout it took the faults from 80 on 21 nets to 11 on 5,
# after 47, 40, 11 and 17 in its four attempts. Holding the sound trunk nets
# as blockages while the faulty ones were routed left 84 on 14 there, on
# met2 and met3 and in narrow jogs around the blockages.
proc mend_trunk {nets options} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 10]
    set trunk_names [dict create]
    foreach net $nets { dict set trunk_names [$net getName] 1 }
    set best [count_trunk_faults $nets]
    set best_attempt start
    set saved [save_wires]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        if {$attempt} {
            set faults [count_trunk_faults $nets]
            puts "trunk mend: $faults faults after attempt [expr {$attempt - 1}]"
            if {$faults < $best} {
                drop_wires $saved
                set best $faults
                set best_attempt [expr {$attempt - 1}]
                set saved [save_wires]
            }
        }
        set faulty {}
        set spots {}
        foreach net $nets {
            set faults [trunk_faults $net [ord::microns_to_dbu 5]]
            if {![llength $faults]} continue
            lappend faulty $net
            foreach fault $faults { lappend spots [lrange [lindex $fault 1] 2 5] }
        }
        puts "trunk mend: [llength $faulty] nets"
        if {![llength $faulty]} {
            drop_wires $saved
            return
        }
        set cleared [dict create]
        if {$attempt} {
            set left [tcl::mathfunc::min {*}[lmap spot $spots { lindex $spot 0 }]]
            set bottom [tcl::mathfunc::min {*}[lmap spot $spots { lindex $spot 1 }]]
            set right [tcl::mathfunc::max {*}[lmap spot $spots { lindex $spot 2 }]]
            set top [tcl::mathfunc::max {*}[lmap spot $spots { lindex $spot 3 }]]
            foreach cell [$block getInsts] {
                set box [$cell getBBox]
                if {[$box xMax] < $left - $reach || [$box xMin] > $right + $reach || [$box yMax] < $bottom - $reach || [$box yMin] > $top + $reach} continue
                foreach spot $spots {
                    lassign $spot x0 y0 x1 y1
                    if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} continue
                    foreach pin [$cell getITerms] {
                        set net [$pin getNet]
                        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} continue
                        dict set cleared [$net getName] $net
                    }
                    break
                }
            }
            # and the nets whose wires pass within the same reach, such as
            # those of the bus pins beside the hclk pin
            set boxes [lmap spot $spots {
                lassign $spot x0 y0 x1 y1
                list * [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
            }]
            set signals [lmap net [$block getNets] {
                if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} continue
                set net
            }]
            foreach net [nets_near $boxes $signals] { dict set cleared [$net getName] $net }
            puts "trunk mend: [dict size $cleared] nets beside the faults routed again"
        }
        foreach net [concat $faulty [dict values $cleared]] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        set aside [set_nets_aside [dict values $cleared]]
        detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 {*}$options
        restore_nets $aside
        if {[dict size $cleared]} {
            set hold [hold_trunk $nets]
            detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
            release_trunk $hold
        }
    }
    set faults [count_trunk_faults $nets]
    puts "trunk mend: $faults faults after attempt 3"
    if {$faults > $best} {
        restore_wires $saved
        puts "trunk mend: the wires after attempt $best_attempt put back, with $best faults"
    } else {
        drop_wires $saved
    }
    set faulty [lmap net $nets { if {![llength [trunk_faults $net [ord::microns_to_dbu 5]]]} continue; set net }]
    puts "trunk mend: [llength $faulty] nets left [lmap net $faulty { $net getName }]"
}

# The layers of the routing, and the router's own options for the trunk
# nets given, where the hook (ROUTE_HOOK) has them: layer ranges of single
# nets, and the options of the passes that route the trunk with other nets.
proc set_trunk_routing {trunk_nets} {
    global env trunk_route_options
    set_routing_layers -signal met1-met4 -clock met4-met5
    set trunk_route_options {}
    if {[info exists env(ROUTE_HOOK)]} {
        source $env(ROUTE_HOOK)
    }
}

proc connect_supplies {} {
    add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
}

# Trunk first
# The routers spill the trunk onto met3 and taper its wires wherever other
# nets crowd them, so every trunk net without wires is routed before any
# other net that has none: those are set aside, the trunk nets that keep
# their wires stand as blockages, and the open ones are routed globally and
# then in detail on met4 and met5 alone. Open trunk nets that still narrow
# away from their pins are routed again, first and alone, and the others
# after them, up to three times. The routing stage routes the whole trunk so,
# on a die without other wires. The ECO stage routes so the trunk nets that
# its changes took the wires of, before the signal nets that lost theirs:
# routed after them, release 2.0's chip_clk_head_3 found its met4 tracks
# along the east spine taken by signal wires and ran 126 um on met2. The
# signal wires that stand are taken off the die for the pass, and put back
# after it, and those that the new trunk wires cross or crowd are then
# routed again around the trunk.
proc route_open_trunk {trunk_nets trunk_rule drc_report} {
    set block [ord::get_db_block]
    set open {}
    set routed {}
    foreach net $trunk_nets {
        if {[$net getWire] eq "NULL"} { lappend open $net } else { lappend routed $net }
    }
    puts "trunk first: [llength $open] of [llength $trunk_nets] trunk nets to route"
    if {![llength $open]} return
    set trunk_names [dict create]
    foreach net $trunk_nets { dict set trunk_names [$net getName] 1 }
    set others {}
    set standing {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} continue
        lappend others $net
        if {[$net getWire] ne "NULL"} { lappend standing $net [$net getWire] }
    }
    foreach {net wire} $standing { $wire detach }
    set aside [set_nets_aside $others]
    set hold [hold_trunk $routed]
    # The global router can't fit a met5 wire of twice the width into one of
    # its cells and drops such nets to met3, so the rule is off for it.
    foreach net $open {
        $net setNonDefaultRule NULL
        $net setDoNotTouch 0
    }
    global_route
    foreach net $open { $net setNonDefaultRule $trunk_rule }
    detailed_route -output_drc $drc_report -bottom_routing_layer met4 -top_routing_layer met5 -verbose 1
    for {set round 0} {$round < 3} {incr round} {
        set faulty {}
        set healthy {}
        foreach net $open {
            if {[llength [trunk_faults $net [ord::microns_to_dbu 5]]]} { lappend faulty $net } else { lappend healthy $net }
        }
        puts "trunk reroute $round: [llength $faulty] nets [lrange [lmap net $faulty { $net getName }] 0 4]"
        if {![llength $faulty]} break
        foreach net $open { odb::dbWire_destroy [$net getWire] }
        set later [set_nets_aside $healthy]
        detailed_route -bottom_routing_layer met4 -top_routing_layer met5 -verbose 1
        restore_nets $later
        detailed_route -output_drc $drc_report -bottom_routing_layer met4 -top_routing_layer met5 -verbose 1
    }
    release_trunk $hold
    restore_nets $aside
    foreach {net wire} $standing { $wire attach $net }
    if {[llength $standing]} {
        puts "trunk first: [clear_trunk_way $open $standing] signal nets in the way of the new trunk wires routed again"
    }
}

# Around the trunk
# The other nets are routed on met1 to met4 with the whole trunk held as
# blockages grown by its extra spacing, which also keeps the router's
# antenna bridges off met5. The router's own antenna repair routes a net
# again on other layers, met1 to met3 too, and did so to a gated clock's
# trunk, so the trunk is under dont_touch from there on, which that repair
# leaves alone, and gets diodes only. A pass on every layer then mends the
# few places where the held trunk left no way into a pin next to its
# buffers, the trunk mend follows, and a last pass takes the antennas that
# were left, the trunk's and those of the nets in free_for_antennas too.
# The ports' own trunk nets stay held through these passes and come back
# after them. Routed again there among the bus pins' nets, hclk's way from
# its pin at the north edge to the root buffer was narrowed over the last
# 7.7 um to the pin in every layout with release 1.2's pins, and routed on
# met4 and met5 alone, as the trunk-first pass routes it, it kept its width.
# Signal nets that these passes left with wire on met5 are then routed again
# below it (keep_signals_below_met5).
proc route_around_trunk {trunk_nets drc_report free_for_antennas antennas_while_held} {
    global trunk_route_options
    # The trunk's bottom layer stays set in the design, so the layers of the
    # global route are set again.
    set_routing_layers -signal met1-met4 -clock met4-met5
    set hold [hold_trunk $trunk_nets]
    global_route
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    if {$antennas_while_held} {
        repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 10
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    }
    release_trunk $hold
    set ports [lmap net $trunk_nets { if {![llength [$net getBTerms]]} continue; set net }]
    set inner [lmap net $trunk_nets { if {[llength [$net getBTerms]]} continue; set net }]
    set port_hold [hold_trunk $ports]
    foreach net $trunk_nets { $net setDoNotTouch 1 }
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 \
        {*}$trunk_route_options
    mend_trunk $inner $trunk_route_options
    foreach net [concat $inner $free_for_antennas] { $net setDoNotTouch 0 }
    repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 10
    foreach net $trunk_nets { $net setDoNotTouch 1 }
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 \
        {*}$trunk_route_options
    release_trunk $port_hold
    keep_signals_below_met5 $trunk_nets $drc_report $trunk_route_options
}

# Signals on met1 to met4
# The requirements keep met5 for the supply straps and the clock trunks. The
# passes above that route the trunk route signal nets too, with met5 in
# range, and the router may move a signal net there to make way for the
# trunk (run full24: an ingress net beside a trunk fault). The router is
# asked to keep signal nets on met1 to met4 (ROUTE_HOOK), and each signal
# net that still has wire on met5 afterwards loses its wires and is routed
# again on met1 to met4 with the trunk held, up to twice. The held trunk
# leaves its pins' shapes open, where a signal wire can cross its pin
# access (a met1 short beside a gate copy in a trial on full24's layout),
# so a pass on every layer with the trunk first follows each time. A net
# left on met5 is named, and the signal layer check fails on it.
proc signals_on_met5 {trunk_nets} {
    set trunk_names [dict create]
    foreach net $trunk_nets { dict set trunk_names [$net getName] 1 }
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]] || [$net getWire] eq "NULL"} continue
        foreach box [wire_boxes [$net getWire]] {
            if {[[lindex $box 0] getName] eq "met5"} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

proc keep_signals_below_met5 {trunk_nets drc_report options} {
    for {set pass 0} {$pass < 2} {incr pass} {
        set found [signals_on_met5 $trunk_nets]
        puts "signals on met5: [llength $found] nets [lmap net $found { $net getName }]"
        if {![llength $found]} return
        foreach net $found { odb::dbWire_destroy [$net getWire] }
        set hold [hold_trunk $trunk_nets]
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
        release_trunk $hold
        detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 {*}$options
    }
    set found [signals_on_met5 $trunk_nets]
    puts "signals on met5: [llength $found] nets left [lmap net $found { $net getName }]"
}
