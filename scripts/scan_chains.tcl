source [file join [file dirname [info script]] scan_trace.tcl]

set def $::env(SCAN_DEF)
set output_dir $::env(SCAN_OUT)
set block [read_placed_design $def $::env(KIT_DIR)]
lassign [trace_scan_chains $block 8] chains faults
foreach fault $faults {
    puts "scan chains: $fault"
}
if {[llength $faults] || [llength $chains] != 8} {
    puts "scan chains: FAIL"
    exit 1
}

file mkdir $output_dir
set order [open $output_dir/chains.txt w]
puts $order "chain\tposition\tinstance\tclock\tedge"
set lengths {}
set latencies {}
set inverted {}
foreach chain $chains {
    lassign $chain index inversions flops
    set position 0
    set falling 0
    foreach flop $flops {
        lassign $flop name clock edge
        puts $order "$index\t$position\t$name\t$clock\t$edge"
        incr position
        if {$edge eq "fall"} { incr falling }
    }
    lappend lengths [llength $flops]
    # a chain that starts on falling-edge flops shows its first bit half a cycle early
    lappend latencies [expr {[llength $flops] - ($falling ? 1 : 0)}]
    lappend inverted $inversions
    puts "scan chains: chain $index, [llength $flops] flops, clock [lsort -unique [lmap flop $flops { lindex $flop 1 }]]"
}
close $order

set header [open $output_dir/chains.svh w]
puts $header "localparam int SCAN_LENGTH \[8\] = '{[join $lengths {, }]};"
puts $header "localparam int SCAN_LATENCY \[8\] = '{[join $latencies {, }]};"
puts $header "localparam bit SCAN_INVERTED \[8\] = '{[join $inverted {, }]};"
close $header
puts "scan chains: wrote $output_dir/chains.txt and $output_dir/chains.svh"
