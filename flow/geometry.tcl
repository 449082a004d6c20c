proc um {value} { ord::microns_to_dbu $value }

proc instances_of {master} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] eq $master} {
            lappend found [list [$instance getName] $instance]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A point, in dbu, on a macro or within margin um of it moves out past the
# macro's nearest edge, and every point stays 5 um inside the core.
proc clear_of_macros {x y margin} {
    global macro_boxes
    set block [ord::get_db_block]
    if {![info exists macro_boxes]} {
        set macro_boxes {}
        foreach instance [$block getInsts] {
            if {[[$instance getMaster] isBlock]} { lappend macro_boxes [$instance getBBox] }
        }
    }
    set margin [um $margin]
    foreach box $macro_boxes {
        set left [expr {[$box xMin] - $margin}]
        set right [expr {[$box xMax] + $margin}]
        set bottom [expr {[$box yMin] - $margin}]
        set top [expr {[$box yMax] + $margin}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    set core [$block getCoreArea]
    set inset [um 5]
    list [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
        [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
}
