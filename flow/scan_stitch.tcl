set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_chain_count 8
set scan_clocks {chip_clk hclk}
set scan_band_um 10.0
set scan_dbu [$scan_block getDefUnits]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc scan_input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# Follows a net back through buffers, inverters and clock gates. Returns what
# drives it (a port, a cell or nothing) and the number of inversions.
proc scan_trace_back {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set port [scan_input_port $net]
        if {$port ne ""} { return [list port $port $inversions] }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { return [list open "" $inversions] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} $master]} {
            set input [$inst findITerm A]
        } elseif {[regexp {__(inv|bufinv|clkinv|clkinvlp)_[0-9]+$} $master]} {
            set input [$inst findITerm A]
            incr inversions
        } elseif {[regexp {__s?dlclkp} $master]} {
            set input [$inst findITerm CLK]
        } else {
            return [list cell $inst $inversions]
        }
        set net [$input getNet]
        if {$net eq "NULL"} { return [list open "" $inversions] }
    }
    return [list open "" $inversions]
}

proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net ne "NULL"} { return $net }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
    return $net
}

proc scan_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# scan flops by clock
set scan_flops [dict create]
set scan_unclocked {}
foreach inst [$scan_block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set edge rise
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set edge fall
    }
    set found {open "" 0}
    if {[$clock_pin getNet] ne "NULL"} {
        set found [scan_trace_back [$clock_pin getNet]]
    }
    lassign $found kind root inversions
    if {$kind ne "port" || $root ni $scan_clocks} {
        lappend scan_unclocked [$inst getName]
        continue
    }
    if {$inversions % 2} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set box [$inst getBBox]
    dict set scan_flops [$inst getName] [dict create inst $inst clock $root edge $edge \
        x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}] \
        y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]]
}
if {[llength $scan_unclocked]} {
    puts "scan stitch: no clock port for [join [lrange $scan_unclocked 0 9] {, }]"
    error "scan stitch: [llength $scan_unclocked] scan flops are not clocked by $scan_clocks"
}

# synchronizer first stages
# A first stage takes its data from a flop of the other clock, or from a tie
# cell as in a reset synchronizer, and feeds one flop and nothing else. It
# must not end a chain, because the scan output would then load it.
set scan_first_stages {}
dict for {name flop} $scan_flops {
    set inst [dict get $flop inst]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm Q] getNet]
    if {$data_net eq "NULL" || $output_net eq "NULL"} continue
    lassign [scan_trace_back $data_net] kind source
    if {$kind ne "cell"} continue
    set source_name [$source getName]
    if {![string match *__conb_* [[$source getMaster] getName]] &&
        !([dict exists $scan_flops $source_name] &&
          [dict get $scan_flops $source_name clock] ne [dict get $flop clock])} continue
    set loads [lmap iterm [$output_net getITerms] {
        expr {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SCD SCE} ? [continue] : $iterm}
    }]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" &&
        [[lindex $loads 0] getInst] ne $inst && ![llength [$output_net getBTerms]]} {
        lappend scan_first_stages $name
    }
}
puts "scan stitch: [llength $scan_first_stages] flops shaped like synchronizer first stages kept off chain ends"

# chains per clock
# The split in proportion to the flops is rounded so that the longest chain is
# as short as it can be.
set scan_counts [dict create]
foreach clock $scan_clocks {
    dict set scan_counts $clock [llength [dict keys [dict filter $scan_flops script {name flop} {
        expr {[dict get $flop clock] eq $clock}
    }]]]
}
lassign $scan_clocks main_clock other_clock
set main_count [dict get $scan_counts $main_clock]
set other_count [dict get $scan_counts $other_clock]
if {$main_count < $scan_chain_count || !$other_count} {
    error "scan stitch: $main_count $main_clock and $other_count $other_clock scan flops for $scan_chain_count chains"
}
set best_length ""
for {set other_chains 1} {$other_chains < $scan_chain_count} {incr other_chains} {
    set main_chains [expr {$scan_chain_count - $other_chains}]
    set length [expr {max(($main_count + $main_chains - 1) / $main_chains, ($other_count + $other_chains - 1) / $other_chains)}]
    if {$best_length eq "" || $length < $best_length} {
        set best_length $length
        set scan_domain_chains [dict create $main_clock $main_chains $other_clock $other_chains]
    }
}

# Serpentine order inside a strip: north through the west half and back south
# through the east half, so that a chain starts and ends near the south edge.
proc scan_serpentine {flops names north band} {
    set bands [dict create]
    foreach name $names {
        dict lappend bands [expr {int([dict get $flops $name y] / $band)}] $name
    }
    set order {}
    set keys [lsort -integer [dict keys $bands]]
    if {!$north} { set keys [lreverse $keys] }
    set east 1
    foreach key $keys {
        set row [lsort -real -command [list apply {{flops a b} {
            expr {[dict get $flops $a x] < [dict get $flops $b x] ? -1 : 1}
        }} $flops] [dict get $bands $key]]
        if {!$east} { set row [lreverse $row] }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

proc scan_by_x {flops names} {
    lsort -command [list apply {{flops a b} {
        set xa [dict get $flops $a x]
        set xb [dict get $flops $b x]
        expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : [string compare $a $b])}
    }} $flops] $names
}

set scan_chains {}
foreach clock $scan_clocks {
    set chains [dict get $scan_domain_chains $clock]
    if {!$chains} continue
    set names [scan_by_x $scan_flops [dict keys [dict filter $scan_flops script {name flop} {
        expr {[dict get $flop clock] eq $clock}
    }]]]
    set count [llength $names]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $names $first $last]
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [scan_serpentine $scan_flops [lrange $strip 0 [expr {$half - 1}]] 1 $scan_band_um] \
            [scan_serpentine $scan_flops [lrange $strip $half end] 0 $scan_band_um]]

        # falling-edge flops shift first, so that each flop holds one bit
        set falling [lmap name $order { expr {[dict get $scan_flops $name edge] eq "fall" ? $name : [continue]} }]
        set rising [lmap name $order { expr {[dict get $scan_flops $name edge] eq "rise" ? $name : [continue]} }]
        set order [concat $falling $rising]

        if {[lindex $order end] in $scan_first_stages} {
            for {set at [expr {[llength $order] - 2}]} {$at >= 0} {incr at -1} {
                if {[lindex $order $at] ni $scan_first_stages} break
            }
            if {$at < 0} { error "scan stitch: a $clock chain holds only synchronizer first stages" }
            set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
        }
        set x_sum 0.0
        foreach name $order { set x_sum [expr {$x_sum + [dict get $scan_flops $name x]}] }
        lappend scan_chains [list [expr {$x_sum / [llength $order]}] $clock $order]
    }
}

# chains go to the scan ports from west to east
proc scan_port_x {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    set box [$bterm getBBox]
    return [expr {[$box xMin] + [$box xMax]}]
}
set scan_ports [lsort -command [list apply {{block a b} {
    expr {[scan_port_x $block "scan_in\[$a\]"] < [scan_port_x $block "scan_in\[$b\]"] ? -1 : 1}
}} $scan_block] {0 1 2 3 4 5 6 7}]
set scan_chains [lsort -real -index 0 $scan_chains]

set scan_enable_net [[$scan_block findBTerm scan_en] getNet]
set scan_buffer [$scan_db findMaster sky130_fd_sc_hd__buf_2]
foreach chain $scan_chains port $scan_ports {
    lassign $chain x_mean clock order

    # scan in to the first flop, each flop to the next
    set net [[$scan_block findBTerm "scan_in\[$port\]"] getNet]
    foreach name $order {
        set inst [dict get $scan_flops $name inst]
        scan_connect [$inst findITerm SCD] $net
        scan_connect [$inst findITerm SCE] $scan_enable_net
        set net [scan_net_of [$inst findITerm Q] "scan_${port}_[incr scan_net_index]"]
    }

    # last flop to scan out
    # The constant that drove the port in the netlist is cut off. A buffer
    # already at the port is kept and fed from the chain instead.
    set out_net [[$scan_block findBTerm "scan_out\[$port\]"] getNet]
    set driver [scan_driver $out_net]
    if {$driver ne "NULL" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
        scan_connect [[$driver getInst] findITerm A] $net
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        set last [dict get $scan_flops [lindex $order end] inst]
        set buffer [odb::dbInst_create $scan_block $scan_buffer "scan_out_buffer_$port"]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
        foreach pin {VPWR VGND VPB VNB} {
            set supply [[$last findITerm $pin] getNet]
            if {$supply ne "NULL"} { [$buffer findITerm $pin] connect $supply }
        }
    }
    puts [format "scan stitch: chain %d on %s, %d flops, mean x %.0f um" $port $clock [llength $order] $x_mean]
}

# tie cells and nets that the cut left unread
foreach inst [$scan_block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} continue
    set read 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set read 1 }
    }
    if {!$read} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
        }
        odb::dbInst_destroy $inst
    }
}
