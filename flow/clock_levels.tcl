# levels above the leaf buffers
# The tree builder aims its slew at the register clock pins only, and let
# the nets between its own upper buffers reach 0.615 ns at ss once routed
# at double width. Every net above the leaf buffers is held here to the
# plan's aim of 0.27 ns at ss on the estimate (Floorplan document, Clock
# distribution), since a tenth of the nets came out at 1.37 times their
# estimate or more. A buffer over the aim is copied onto its own input net,
# and each copy stands at the middle of a group of the loads and takes that
# group over, so that the loads keep their depth in the tree. A copy also
# loads the net above, so a buffer is copied only where that net is driven
# by a clock buffer or a clock gate, and the copies are taken back if that net then goes
# over the aim and its own driver can't be copied in the next round. A
# buffer fed from a port is copied beside itself, so that the port's net
# stays short and each copy drives the wire to its own loads. Other
# nets over the aim are
# listed and left: a repeater or a level below the driver made the latest
# tap later, and the tap balance then delayed every tap by as much, which
# the crossing bound of scan_en could not absorb (runs/r16).
set level_aim 0.27

proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [sta::db_to_sta_net $net]] {
        if {[get_property $pin direction] ne "input"} continue
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value > $worst} { set worst $value }
        }
    }
    return $worst
}

# loads in groups around points, from the farthest-apart start
proc group_loads {loads count} {
    set points [lmap iterm $loads { pin_centre $iterm }]
    set centres [list [lindex $points 0]]
    while {[llength $centres] < $count} {
        set best 0
        set best_distance -1
        foreach point $points {
            set distance [lindex [lsort -real [lmap centre $centres {
                expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}
            }]] 0]
            if {$distance > $best_distance} {
                set best_distance $distance
                set best $point
            }
        }
        lappend centres $best
    }
    for {set round 0} {$round < 10} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points iterm $loads {
            set index [nearest $centres {*}$point]
            lset members $index [concat [lindex $members $index] [list $iterm]]
        }
        set centres [lmap group $members centre $centres {
            if {![llength $group]} { set centre } else {
                set x 0
                set y 0
                foreach iterm $group {
                    lassign [pin_centre $iterm] pin_x pin_y
                    incr x $pin_x
                    incr y $pin_y
                }
                list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            }
        }]
    }
    set groups {}
    foreach group $members centre $centres {
        if {[llength $group]} { lappend groups [list $centre $group] }
    }
    return $groups
}

proc add_level_cell {name master x y input loads} {
    global block
    lassign [clear_of_macros $x $y 10] x y
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set cell [odb::dbInst_create $block $master ${name}_buffer]
    $cell setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $cell
}

set level_cells {}
set level_index 0
set left {}
set last_round 5
for {set round 0} {$round <= $last_round} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach net [trunk_nets [ord::get_db_block] {chip_clk hclk}] {
        if {[llength [$net getBTerms]] || [$net getName] in $left} continue
        set slew [worst_load_slew $net]
        if {$slew > $level_aim} { lappend over [list $net $slew] }
    }
    puts [format "clock levels %d: %d nets over the aim" $round [llength $over]]
    if {![llength $over]} break
    foreach entry $over {
        lassign $entry net slew
        set driver [[$net getFirstOutput] getInst]
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        set input [[$driver findITerm [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]
        lassign [pin_centre [$net getFirstOutput]] driver_x driver_y
        set from_port [llength [$input getBTerms]]
        set planned [expr {[regexp {^(chip_clk_(root|feed|return|repeater|head|spine|delay)|hclk_root)_} [$driver getName]] && !$from_port}]
        set count [expr {min([llength $loads], max(2, int(ceil($slew / $level_aim))))}]
        set parent [$input getFirstOutput]
        set copy [expr {[llength $loads] > 1 && [is_clock_buffer $driver] && !$planned
            && ($from_port || ($parent ne "NULL" && ([is_clock_buffer [$parent getInst]] || [[$parent getInst] findITerm GCLK] ne "NULL")))}]
        if {!$copy} {
            puts [format "clock level: %s left at %.3f ns" [$net getName] $slew]
            lappend left [$net getName]
            continue
        }
        set groups [group_loads $loads $count]
        # the group nearest the driver stays on it
        set keep [nearest [lmap group $groups { lindex $group 0 }] $driver_x $driver_y]
        set copies {}
        set index 0
        foreach group $groups {
            if {$index != $keep} {
                lassign [lindex $group 0] x y
                if {$from_port} { lassign [list $driver_x $driver_y] x y }
                lappend copies [add_level_cell clock_level_[incr level_index] [$driver getMaster] $x $y $input [lindex $group 1]]
            }
            incr index
        }
        # A copy that takes the net above over the aim is taken back, unless
        # that net's driver can be copied in its turn in the next round.
        if {$from_port} {
            lappend level_cells {*}$copies
            puts [format "clock level: %s copied %d times beside itself (%.3f ns, %d loads)" [$driver getName] \
                [expr {[llength $groups] - 1}] $slew [llength $loads]]
            continue
        }
        estimate_parasitics -placement
        set above [worst_load_slew $input]
        set grand [[$parent getInst] findITerm A]
        set parent_copyable [expr {$grand ne "NULL" && [$grand getNet] ne "NULL"
            && (([llength [[$grand getNet] getBTerms]] && [is_clock_buffer [$parent getInst]])
                || (![regexp {^(chip_clk_(root|feed|return|repeater|head|spine|delay)|hclk_root)_} [[$parent getInst] getName]]
                    && [[$grand getNet] getFirstOutput] ne "NULL"
                    && [is_clock_buffer [[[$grand getNet] getFirstOutput] getInst]]))}]
        if {$above > $level_aim && !($parent_copyable && $round < $last_round)} {
            foreach cell $copies {
                set output [[$cell findITerm X] getNet]
                foreach iterm [$output getITerms] {
                    if {![$iterm isInputSignal]} continue
                    $iterm disconnect
                    $iterm connect $net
                }
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $output
            }
            puts [format "clock level: %s left at %.3f ns, a copy took %s to %.3f ns" [$net getName] $slew [$input getName] $above]
            lappend left [$net getName]
            continue
        }
        lappend level_cells {*}$copies
        puts [format "clock level: %s copied %d times (%.3f ns, %d loads)" [$driver getName] \
            [expr {[llength $groups] - 1}] $slew [llength $loads]]
    }
}
puts "clock levels: [llength $level_cells] cells added, [llength $left] nets left over the aim"
