source scripts/scan_trace.tcl

set reorder_block [ord::get_db_block]
lassign [trace_scan_chains $reorder_block 8] reorder_chains reorder_faults
if {[llength $reorder_faults] || [llength $reorder_chains] != 8} {
    error "scan reorder: chains as stitched are broken: [join $reorder_faults {, }]"
}

proc reorder_clock_net {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
    set net [$pin getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

proc reorder_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Each chain keeps its flops, its ports and its last flop, which the stitch
# chose so that no synchronizer first stage ends a chain. Falling-edge flops
# still shift first. The groups of one clock net follow each other in the
# order in which the old chain first met them, and keep their old order
# inside, which was by location.
set reorder_links 0
set reorder_crossings_before 0
set reorder_crossings_after 0
foreach chain $reorder_chains {
    lassign $chain index inversions flops
    if {$inversions} { error "scan reorder: chain $index is inverted on its way" }
    set last [lindex $flops end 0]
    set rank [dict create]
    set keyed {}
    set position 0
    set previous ""
    foreach flop [lrange $flops 0 end-1] {
        lassign $flop name clock edge
        set net [reorder_clock_net [$reorder_block findInst $name]]
        if {$previous ne "" && $net ne $previous} { incr reorder_crossings_before }
        set previous $net
        if {![dict exists $rank $net]} { dict set rank $net [dict size $rank] }
        lappend keyed [list [expr {$edge eq "fall" ? 0 : 1}] [dict get $rank $net] $position $name]
        incr position
    }
    set last_net [reorder_clock_net [$reorder_block findInst $last]]
    if {$previous ne "" && $last_net ne $previous} { incr reorder_crossings_before }
    if {[dict exists $rank $last_net]} {
        set last_rank [dict get $rank $last_net]
        set keyed [lmap entry $keyed {
            lassign $entry edge group position name
            if {$group == $last_rank} { set group [dict size $rank] }
            list $edge $group $position $name
        }]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $entry 3 }]
    lappend order $last

    # The head keeps the net that reached the old first flop, with the
    # port buffer on its way.
    set net [[[$reorder_block findInst [lindex $flops 0 0]] findITerm SCD] getNet]
    set previous ""
    foreach name $order {
        set inst [$reorder_block findInst $name]
        set clock_net [reorder_clock_net $inst]
        if {$previous ne "" && $clock_net ne $previous} { incr reorder_crossings_after }
        set previous $clock_net
        reorder_connect [$inst findITerm SCD] $net
        set net [[$inst findITerm Q] getNet]
        incr reorder_links
    }

    # The scan output buffer follows the new last flop, which is the old one.
    lassign [trace_forward $net] pins ports
    if {![llength [lsearch -all -inline -exact -index 0 $ports "scan_out\[$index\]"]]} {
        error "scan reorder: chain $index no longer reaches scan_out\[$index\]"
    }
}

# Buffers that the placement's repair put into the old links may now drive
# nothing. They go, until none is left.
set reorder_removed 0
for {set round 0} {$round < 16} {incr round} {
    set dead {}
    foreach inst [$reorder_block getInsts] {
        set master [[$inst getMaster] getName]
        if {![trace_is_buffer $master] && ![trace_is_inverter $master]} continue
        set output [trace_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
        if {[llength [$net getITerms]] == 1} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        set net [[trace_output $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr reorder_removed
    }
}

lassign [trace_scan_chains $reorder_block 8] reorder_chains reorder_faults
if {[llength $reorder_faults] || [llength $reorder_chains] != 8} {
    error "scan reorder: chains broken by the new order: [join $reorder_faults {, }]"
}
puts "scan reorder: $reorder_links flops, links across clock nets $reorder_crossings_before before and\
    $reorder_crossings_after after, $reorder_removed unloaded buffers removed"
