# a dict of size, pins (direction, use, shapes) and obstructions by layer
proc read_abstract {path} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set abstract [dict create size {} pins {} obstructions {}]
    set pin ""
    set in_obs 0
    set layer ""
    set obstructions [dict create]
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
            dict set abstract size [list $width $height]
        } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
            dict set abstract pins $pin [dict create direction "" use SIGNAL shapes {}]
        } elseif {$pin ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^(DIRECTION|USE)\s+(\w+)\s*;} $line -> key value]} {
            dict set abstract pins $pin [string tolower $key] $value
        } elseif {$line eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $line eq "END"} {
            set in_obs 0
        } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> name]} {
            set layer $name
        } elseif {[regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
            if {$pin ne ""} {
                set shapes [dict get $abstract pins $pin shapes]
                lappend shapes [list $layer $x0 $y0 $x1 $y1]
                dict set abstract pins $pin shapes $shapes
            } elseif {$in_obs} {
                dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
            } else {
                error "abstract: a RECT outside any pin or obstruction: $line"
            }
        }
    }
    if {![llength [dict get $abstract size]]} { error "abstract: $path has no SIZE" }
    dict set abstract obstructions $obstructions
    return $abstract
}

# the edge that a shape touches, or "inside"
proc shape_edge {shape size} {
    lassign $shape layer x0 y0 x1 y1
    lassign $size width height
    set tolerance 0.001
    if {$x0 <= $tolerance} { return west }
    if {$x1 >= $width - $tolerance} { return east }
    if {$y0 <= $tolerance} { return south }
    if {$y1 >= $height - $tolerance} { return north }
    return inside
}
