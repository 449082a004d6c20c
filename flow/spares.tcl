# spare cells
# One group for every spare_share placed cells of a region, each at the
# middle of its share of the region's cells (Floorplan document, Spare
# cells).
set spare_share 500
set spare_span [ord::microns_to_dbu 300]
set spare_least 50
set spare_group {inv_2 inv_2 nand2_1 nand2_1 nand2_1 nand2_1 nor2_1 nor2_1 and2_1 or2_1 xor2_1 mux2_1 buf_2 sdfrtp_1 sdfxtp_1}
set spare_trunk_clearance [ord::microns_to_dbu 20]
set spare_macro_clearance 20

# regions
set spare_block [ord::get_db_block]
set spare_buffers [lmap macro [instances_of $buffer_macro] { $macro getBBox }]
set spare_code [[lindex [instances_of $code_macro] 0] getBBox]
set spare_west [[lindex $spare_buffers 0] xMin]
set spare_east [[lindex $spare_buffers 2] xMax]
set spare_south_bottom [[lindex $spare_buffers 0] yMin]
set spare_south_top [[lindex $spare_buffers 0] yMax]
set spare_north_bottom [[lindex $spare_buffers 3] yMin]
set spare_north_top [[lindex $spare_buffers 3] yMax]
set spare_channel_y [expr {($spare_south_top + $spare_north_bottom) / 2}]

proc spare_region {x y} {
    global spare_west spare_east spare_south_bottom spare_south_top spare_north_bottom spare_north_top spare_code
    if {$x < $spare_west} { return west_strip }
    if {$x > $spare_east} { return east_strip }
    if {$y < $spare_south_bottom} { return south_channel }
    if {$y > $spare_south_top && $y < $spare_north_bottom} { return read_channel }
    if {$y > $spare_north_top && $y < [$spare_code yMin]} { return north_channel }
    if {$y >= [$spare_code yMin]} { return north_band }
    return column_gaps
}

# The spread of points along one axis, over the middle nine tenths of them.
proc spare_spread {points axis} {
    set values [lsort -real [lmap point $points { lindex $point $axis }]]
    set last [expr {[llength $values] - 1}]
    expr {[lindex $values [expr {int(0.95 * $last)}]] - [lindex $values [expr {int(0.05 * $last)}]]}
}

# Splits points {x y} into count parts of equal size, each cut across the
# longer side of its part. A part whose longer side spreads over more than
# spare_span is cut again while each half keeps spare_least points, so
# that sparse logic far from the middle of its part is not left out of
# reach.
proc spare_parts {points count} {
    global spare_span spare_least
    set width [spare_spread $points 0]
    set height [spare_spread $points 1]
    if {$count <= 1 && (max($width, $height) <= $spare_span || [llength $points] < 2 * $spare_least)} {
        return [list $points]
    }
    set count [expr {max($count, 2)}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    concat [spare_parts [lrange $sorted 0 $cut-1] $first] [spare_parts [lrange $sorted $cut end] [expr {$count - $first}]]
}

set spare_points [dict create]
foreach cell [$spare_block getInsts] {
    set master [$cell getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend spare_points [spare_region $x $y] [list $x $y]
}

# The column gaps hold only the cells at the macros' side pins, which the
# groups of the channels reach.
set spare_sites {}
foreach region {west_strip south_channel read_channel north_channel north_band east_strip} {
    set points [expr {[dict exists $spare_points $region] ? [dict get $spare_points $region] : {}}]
    if {![llength $points]} continue
    set count [expr {max(1, int(round(double([llength $points]) / $spare_share)))}]
    set parts [spare_parts $points $count]
    foreach part $parts {
        lassign [centre_of $part] x y
        lassign [clear_of_macros $x $y $spare_macro_clearance] x y

        # The trunk buffers stand along the middle of the read channel, and
        # its line continues through the west strip to the east spine.
        if {abs($y - $spare_channel_y) < $spare_trunk_clearance} {
            set y [expr {$spare_channel_y + ($y < $spare_channel_y ? -1 : 1) * $spare_trunk_clearance}]
        }
        lappend spare_sites [list $region $x $y]
    }
    puts [format "spare cells: %s, %d cells, %d groups" $region [llength $points] [llength $parts]]
}

# groups
# Every input is tied through the group's own tie cell, the clock pins low
# and the reset pins high, and the outputs stay open. The gates stand in a
# row about the site with the tie cell in their middle, to keep the tie
# nets short, and the flops in the row above, for the legalization to take.
set spare_tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set spare_area 0
set spare_count 0
set spare_index 0
foreach site $spare_sites {
    lassign $site region x y
    set name spare_$spare_index
    set tie [odb::dbInst_create $spare_block $spare_tie_master ${name}_tie]
    set low [odb::dbNet_create $spare_block ${name}_low]
    set high [odb::dbNet_create $spare_block ${name}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1
    set gates {}
    set flops {}
    set counts [dict create]
    foreach type $spare_group {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$type]
        set kind [lindex [split $type _] 0]
        dict incr counts $kind
        set cell [odb::dbInst_create $spare_block $master ${name}_${kind}_[expr {[dict get $counts $kind] - 1}]]
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
        }

        # A spare flop under dont_touch stops the tree builder, so the flops
        # are left free, and only their tie nets are held.
        if {[$cell findITerm CLK] eq "NULL"} {
            $cell setDoNotTouch 1
            lappend gates $cell
        } else {
            lappend flops $cell
        }
    }
    set half [expr {[llength $gates] / 2}]
    set rows [list [concat [lrange $gates 0 $half-1] [list $tie] [lrange $gates $half end]] $flops]
    set row_y [expr {int($y) - [$spare_tie_master getHeight]}]
    foreach row $rows {
        set width 0
        foreach cell $row { incr width [[$cell getMaster] getWidth] }
        set cell_x [expr {int($x) - $width / 2}]
        foreach cell $row {
            set master [$cell getMaster]
            $cell setLocation $cell_x $row_y
            $cell setPlacementStatus PLACED
            incr cell_x [$master getWidth]
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
            incr spare_count
        }
        incr row_y [$spare_tie_master getHeight]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr spare_index
}
puts [format "spare cells: %d groups, %d cells with their tie cells, %.0f um2" $spare_index $spare_count \
    [expr {$spare_area / [$spare_block getDbUnitsPerMicron] ** 2}]]
