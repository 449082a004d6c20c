source [file join [file dirname [info script]] abstract.tcl]

lassign $argv lef floorplan
set blocked_layers {li1 met1 met2 met3 met4}
set strap_layer met5

set faults 0
proc report {item ok detail} {
    global faults
    if {$ok} {
        puts "check_abstract: pass $item: $detail"
    } else {
        puts "check_abstract: FAIL $item: $detail"
        incr faults
    }
}

foreach path [list $lef $floorplan] {
    if {![file exists $path]} {
        puts "check_abstract: FAIL: $path does not exist"
        exit 1
    }
}
set abstract [read_abstract $lef]
set size [dict get $abstract size]

# edges and layers of the Floorplan document's pin table
set channel [open $floorplan r]
set text [read $channel]
close $channel
# The section runs from its heading to the next heading, a line with a
# line of dashes under it.
set lines [split $text "\n"]
set first [lsearch -exact $lines Pins]
if {$first < 0 || ![regexp {^-+$} [lindex $lines [expr {$first + 1}]]]} {
    puts "check_abstract: FAIL: $floorplan has no section Pins"
    exit 1
}
set last [llength $lines]
for {set index [expr {$first + 2}]} {$index + 1 < [llength $lines]} {incr index} {
    if {[regexp {^\S} [lindex $lines $index]] && [regexp {^-+$} [lindex $lines [expr {$index + 1}]]]} {
        set last $index
        break
    }
}
set section "\n[join [lrange $lines [expr {$first + 2}] [expr {$last - 1}]] "\n"]"
set rules {}
foreach row [lrange [regexp -all -inline {\n   \* - [^\n]*(?:\n     [^\n]*)*} $section] 1 end] {
    set cells [lmap cell [regexp -all -inline {\-\s(?:[^\n]|\n     [^-\s])*} $row] { string trim [string range $cell 1 end] }]
    if {[llength $cells] != 3} {
        puts "check_abstract: FAIL: unread row of the pin table: [string trim $row]"
        exit 1
    }
    lassign $cells edge ports layer
    foreach {- pattern} [regexp -all -inline {``([^`]+)``} $ports] {
        lappend rules [list $pattern [string tolower $edge] $layer]
    }
}
if {![llength $rules]} {
    puts "check_abstract: FAIL: the pin table of $floorplan gives no ports"
    exit 1
}

# signal pins
set matched [dict create]
set signals 0
set wrong {}
dict for {name pin} [dict get $abstract pins] {
    if {[dict get $pin use] ne "SIGNAL"} continue
    incr signals
    set base [regsub {\[[0-9]+\]$} $name ""]
    set rule ""
    foreach candidate $rules {
        if {[string match [lindex $candidate 0] $base]} { set rule $candidate; break }
    }
    if {$rule eq ""} {
        lappend wrong "$name is in no row"
        continue
    }
    lassign $rule pattern edge layer
    dict incr matched $pattern
    set shapes [dict get $pin shapes]
    if {![llength $shapes]} {
        lappend wrong "$name has no shape"
        continue
    }
    foreach shape $shapes {
        set found [shape_edge $shape $size]
        if {$found ne $edge || [lindex $shape 0] ne $layer} {
            lappend wrong "$name on $found [lindex $shape 0], $edge $layer wanted"
        }
    }
}
report pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 19] ", "] : "$signals signal pins on the edges and layers of the pin table"}]
set unused [lmap rule $rules { expr {[dict exists $matched [lindex $rule 0]] ? [continue] : [lindex $rule 0]} }]
report rows [expr {![llength $unused]}] [expr {[llength $unused] ? "no pin for [join $unused {, }]" : "every port of the pin table has pins"}]

# supply pins on the met5 straps
foreach {net use} {VPWR POWER VGND GROUND} {
    if {![dict exists $abstract pins $net]} {
        report $net 0 "no pin"
        continue
    }
    set pin [dict get $abstract pins $net]
    set layers [lsort -unique [lmap shape [dict get $pin shapes] { lindex $shape 0 }]]
    report $net [expr {[dict get $pin use] eq $use && $layers eq $strap_layer}] \
        "[dict get $pin use], [llength [dict get $pin shapes]] shapes on [join $layers {, }]"
}

# obstructions
proc covers {rects size} {
    lassign $size width height
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} { return 1 }
    }
    return 0
}
set obstructions [dict get $abstract obstructions]
foreach layer $blocked_layers {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    report "$layer obstruction" [covers $rects $size] "[llength $rects] rectangles, the whole block wanted"
}
set rects [expr {[dict exists $obstructions $strap_layer] ? [dict get $obstructions $strap_layer] : {}}]
set overlaps 0
foreach net {VPWR VGND} {
    if {![dict exists $abstract pins $net]} continue
    foreach shape [dict get $abstract pins $net shapes] {
        lassign $shape layer px0 py0 px1 py1
        # a full strap must be open on to both edges for the parent's strap
        if {$px1 - $px0 > 0.9 * [lindex $size 0]} {
            set px0 0
            set px1 [lindex $size 0]
        }
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} { incr overlaps }
        }
    }
}
report "$strap_layer obstruction" [expr {[llength $rects] && !$overlaps && ![covers $rects $size]}] \
    "[llength $rects] rectangles, $overlaps over a supply pin or between a strap and the edge"

if {$faults} {
    puts "check_abstract: FAIL: $faults faults in $lef"
    exit 1
}
puts "check_abstract: pass: $lef"
