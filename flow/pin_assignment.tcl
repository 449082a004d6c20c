# The pin assignment: one row a port bit with its edge, layer, centre and
# size (constraints/daruma_ris_pins.tsv). read_pin_assignment returns a dict
# of port to {edge layer x y width height} and stops on a malformed row, a
# port without a row or a row that names no port.
proc read_pin_assignment {path ports} {
    if {![file readable $path]} { error "pins: no pin assignment $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set rows [dict create]
    set header 0
    set line_number 0
    foreach line [split $text "\n"] {
        incr line_number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line "\t"]
        if {!$header} {
            if {$fields ne {port edge layer x y width height}} { error "pins: $path:$line_number: unexpected header" }
            set header 1
            continue
        }
        if {[llength $fields] != 7} { error "pins: $path:$line_number: [llength $fields] fields, 7 wanted" }
        lassign $fields port edge layer x y width height
        foreach number [list $x $y $width $height] {
            if {![string is double -strict $number]} { error "pins: $path:$line_number: $number is not a number" }
        }
        if {$edge ni {west east north south}} { error "pins: $path:$line_number: no edge $edge" }
        if {$layer ni {met2 met3}} { error "pins: $path:$line_number: layer $layer, met2 or met3 wanted" }
        if {[dict exists $rows $port]} { error "pins: $path:$line_number: $port has two rows" }
        dict set rows $port [lrange $fields 1 end]
    }
    if {!$header} { error "pins: $path has no header" }
    set missing [lmap port $ports { if {[dict exists $rows $port]} continue; set port }]
    set unknown [lmap port [dict keys $rows] { if {$port in $ports} continue; set port }]
    if {[llength $missing]} { error "pins: [llength $missing] ports have no row in $path: [lrange $missing 0 9]" }
    if {[llength $unknown]} { error "pins: [llength $unknown] rows of $path name no port: [lrange $unknown 0 9]" }
    return $rows
}
