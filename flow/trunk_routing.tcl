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
        foreach pin $pins { $pin connect $net }
        $net setDoNotTouch $touch
    }
    foreach cell $cells { $cell setDoNotTouch 1 }
}

# A held trunk is taken off its pins and stands in as blockages, grown on
# met4 and met5 by the extra spacing of its rule, while other nets route.
proc hold_trunk {nets} {
    set block [ord::get_db_block]
    set held {}
    set blockages {}
    set shape [odb::dbShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        lappend held $net $wire
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        # A port's own net is a stub at the die edge, over its pin.
        while {![llength [$net getBTerms]] && [$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set boxes [lmap box [$via getBoxes] {
                    list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                }]
            } else {
                set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                set grow [expr {[$layer getName] in {met4 met5} ? [$layer getSpacing] : 0}]
                lappend blockages [odb::dbObstruction_create $block $layer \
                    [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
            }
        }
        $wire detach
    }
    list $held $blockages [set_nets_aside $nets]
}

proc release_trunk {hold} {
    lassign $hold held blockages pins
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    restore_nets $pins
    foreach {net wire} $held { $wire attach $net }
}

# Trunk nets whose wires narrow away from their pins, where a later pass
# tapered them into a pin, are routed again alone with every other net in
# place.
proc mend_trunk {nets options} {
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set faulty [lmap net $nets { if {![llength [trunk_faults $net [ord::microns_to_dbu 5]]]} continue; set net }]
        puts "trunk mend: [llength $faulty] nets"
        if {![llength $faulty]} return
        foreach net $faulty { odb::dbWire_destroy [$net getWire] }
        detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 {*}$options
    }
}
