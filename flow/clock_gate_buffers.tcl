# A clock gate drives its subtree through a buffer of its own. The gate's
# rising edge is weak, and the tree builder hangs several leaf buffers of
# about 13 fF each on it, up to 220 um away, on a net that the trunk rule
# later routes at double width. Extracted, such a net gave edges of up to
# 0.79 ns, twice the clock limit.
set gate_buffer_master sky130_fd_sc_hd__clkbuf_16
set gate_reach_um 100.0

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffer stands toward the middle of several loads, and halfway to a
# single load that lies beyond reach, but never more than 100 um from the
# gate, which drives 0.30 ns at ss into 59 fF, 160 um of trunk wire and the
# buffer.
set gate_buffers 0
foreach gate [lsort -dictionary [lmap cell [[ord::get_db_block] getInsts] {
    set output [$cell findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    $cell getName
}]] {
    set output [[[ord::get_db_block] findInst $gate] findITerm GCLK]
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {![llength $loads]} continue
    if {[is_macro_gate [[ord::get_db_block] findInst $gate]]} continue
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $loads {
        lassign [pin_point $iterm] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set x [expr {$x_sum / [llength $loads]}]
    set y [expr {$y_sum / [llength $loads]}]
    lassign [pin_point $output] gate_x gate_y
    set reach [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    # A share of a large gate keeps its buffer even beside its tree, so that
    # the level repair can copy the tree's first buffer, which a gate can't
    # drive twice over a tap's width.
    set share [expr {[info exists ::large_gate_names] && $gate in $::large_gate_names}]
    if {[llength $loads] == 1 && !$share} {
        if {$reach <= $gate_reach_um} continue
        set x [expr {($x + $gate_x) / 2}]
        set y [expr {($y + $gate_y) / 2}]
    }
    set step [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$step > $gate_reach_um} {
        set x [expr {$gate_x + ($x - $gate_x) * $gate_reach_um / $step}]
        set y [expr {$gate_y + ($y - $gate_y) * $gate_reach_um / $step}]
    }
    set buffer [insert_buffer -buffer_cell $gate_buffer_master -net [$net getName] -location [list $x $y] \
        -buffer_name clock_gate_buffer_ -net_name clock_gate_net_]
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { [$iterm getNet] setSigType CLOCK }
    }
    puts [format "clock gate buffer: %s behind %s, %d loads, %.0f um from the gate" \
        [$buffer getName] $gate [llength $loads] $reach]
    incr gate_buffers
}
puts "clock gate buffers: $gate_buffers"
