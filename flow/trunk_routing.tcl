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
# tapered them into a pin, are routed again with every other net in place.
# Where the faults come back, the signal nets of the cells within 10 um of
# each fault lose their wires too and are routed after the trunk, which
# gives it room beside crowded clock gates (release 2.0's detector).
proc mend_trunk {nets options} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 10]
    set trunk_names [dict create]
    foreach net $nets { dict set trunk_names [$net getName] 1 }
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set faulty {}
        set spots {}
        foreach net $nets {
            set faults [trunk_faults $net [ord::microns_to_dbu 5]]
            if {![llength $faults]} continue
            lappend faulty $net
            foreach fault $faults { lappend spots [lrange [lindex $fault 1] 2 5] }
        }
        puts "trunk mend: [llength $faulty] nets"
        if {![llength $faulty]} return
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
            puts "trunk mend: [dict size $cleared] nets beside the faults routed again"
        }
        foreach net [concat $faulty [dict values $cleared]] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 {*}$options
    }
    set faulty [lmap net $nets { if {![llength [trunk_faults $net [ord::microns_to_dbu 5]]]} continue; set net }]
    puts "trunk mend: [llength $faulty] nets left"
}
