proc read_placed_design {def kit_dir} {
    set reference $::env(PDK_ROOT)/sky130A/libs.ref
    read_lef $reference/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $reference/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
    foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
        if {[file exists $kit_dir/$macro.lef]} {
            read_lef $kit_dir/$macro.lef
        } else {
            read_lef $reference/sky130_sram_macros/lef/$macro.lef
        }
    }
    read_def $def
    return [ord::get_db_block]
}

proc trace_is_buffer {master} {
    regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} $master
}

proc trace_is_inverter {master} {
    regexp {__(inv|bufinv|clkinv|clkinvlp)_[0-9]+$} $master
}

proc trace_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# A spare flop waits out of every chain with its clock pin on a tie cell.
proc trace_is_idle_spare {inst} {
    set pin [$inst findITerm CLK]
    if {![string match spare_* [$inst getName]] || $pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
    set driver [[$pin getNet] getFirstOutput]
    expr {$driver ne "NULL" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]}
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc trace_clock {inst} {
    set edge rise
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
        set edge fall
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $edge] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[trace_is_buffer $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[trace_is_inverter $master]} {
            set net [[$driver findITerm A] getNet]
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        } elseif {[regexp {__s?dlclkp} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list "" $edge]
}

# What a net reaches through buffers and inverters: scan data pins, with
# the inversions on the way, and output ports.
proc trace_forward {net} {
    set found_pins {}
    set found_ports {}
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach entry $front {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found_ports [list [$bterm getName] $inversions] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD"} {
                    lappend found_pins [list $inst $inversions]
                } elseif {$pin eq "A" && ([trace_is_buffer $master] || [trace_is_inverter $master])} {
                    set output [trace_output $inst]
                    set output_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
                    if {$output_net ne "NULL"} {
                        lappend next [list $output_net [expr {$inversions + [trace_is_inverter $master]}]]
                    }
                }
            }
        }
        set front $next
    }
    return [list $found_pins $found_ports]
}

# Follows each chain from scan_in[i] to scan_out[i]. Returns a list of
# {index inversions flops}, each flop as {name clock edge}, and the faults.
proc trace_scan_chains {block count} {
    set chains {}
    set faults {}
    set seen [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend faults "scan_in\[$index\] is missing or unconnected"
            continue
        }
        set net [$bterm getNet]
        set flops {}
        set inversions 0
        set ended 0
        while {1} {
            lassign [trace_forward $net] pins ports
            set outputs [lsearch -all -inline -exact -index 0 $ports "scan_out\[$index\]"]
            if {[llength $pins] > 1} {
                lappend faults "chain $index forks after [llength $flops] flops"
                break
            }
            if {[llength $pins] == 1} {
                if {[llength $outputs]} {
                    lappend faults "chain $index reaches scan_out\[$index\] before its end"
                }
                lassign [lindex $pins 0] inst step
                set name [$inst getName]
                if {[dict exists $seen $name]} {
                    lappend faults "chain $index meets $name, already in chain [dict get $seen $name]"
                    break
                }
                dict set seen $name $index
                incr inversions $step
                lappend flops [list $name {*}[trace_clock $inst]]
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} {
                    lappend faults "chain $index stops at $name, whose Q is open"
                    break
                }
                continue
            }
            if {[llength $outputs] == 1} {
                incr inversions [lindex $outputs 0 1]
                set ended 1
            } else {
                lappend faults "chain $index stops after [llength $flops] flops without reaching scan_out\[$index\]"
            }
            break
        }
        if {$ended} {
            lappend chains [list $index [expr {$inversions % 2}] $flops]
        }
    }

    # every scan flop but an idle spare belongs to a chain
    set loose 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [dict exists $seen [$inst getName]] || [trace_is_idle_spare $inst]} continue
        incr loose
    }
    if {$loose} {
        lappend faults "$loose scan flops are in no chain"
    }
    return [list $chains $faults]
}
