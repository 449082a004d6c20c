source [file join [file dirname [info script]] clock_trace.tcl]

# Compares the placement estimate of the layout stages with extraction at
# the kit's maximum rules, on one routed database at ss: the worst slew at
# the load pins of each net above the leaf buffers, and of every data net
# with a wire of 50 um or more. ESTIMATE_FIGURES=table takes the stages'
# table (flow/layer_rc.tcl) with met4 and met5 at double width, as the
# clock tree stage prices the trunk once the trees are built; lef takes each layer's LEF values scaled by
# 2.1 for capacitance and 1.15 for resistance, the figures of the stages
# before that table.
set design $::env(ESTIMATE_DESIGN)
set kit $::env(KIT_DIR)
set figures $::env(ESTIMATE_FIGURES)
if {$figures ni {table lef}} {
    puts "estimate_check: FAIL: unknown figures '$figures'"
    exit 1
}
foreach path [list $design $kit/sky130_fd_sc_hd__ss_100C_1v60.lib] {
    if {![file exists $path]} {
        puts "estimate_check: FAIL: $path does not exist"
        exit 1
    }
}
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
set block [read_routed_design $design $kit]
set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)
set_routing_layers -signal met1-met4 -clock met4-met5

# figures
if {$figures eq "table"} {
    source [file join [file dirname [info script]] .. flow layer_rc.tcl]
    set_layer_figures double
} else {
    set lef {met1 {0.125 0.14 2.57784e-5 4.0567e-5} met2 {0.125 0.14 1.69423e-5 3.7759e-5}
        met3 {0.047 0.30 8.41537e-6 3.6676e-5} met4 {0.047 0.30 8.41537e-6 3.6676e-5}
        met5 {0.0285 1.60 6.32063e-6 3.8851e-5}}
    foreach {layer values} $lef {
        lassign $values sheet width area edge
        set_layer_rc -layer $layer -resistance [expr {1.15 * $sheet / $width / 1000.0}] \
            -capacitance [expr {2.1 * ($area * $width + 2 * $edge)}]
    }
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met4
}

# nets
set trunk [dict create]
foreach net [trunk_nets $block {chip_clk hclk}] { dict set trunk [get_full_name [sta::db_to_sta_net $net]] 1 }
proc load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value > $worst} { set worst $value }
        }
    }
    return $worst
}
set chosen [dict create trunk {} data {}]
foreach net [get_nets *] {
    set name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} continue
    if {[dict exists $trunk $name]} {
        dict lappend chosen trunk $net
    } elseif {[$db_net getSigType] ne "CLOCK" && [llength [$db_net getITerms]] > 1} {
        set length 0
        foreach piece [wire_pieces $db_net] {
            lassign $piece kind layer x0 y0 x1 y1
            if {$kind eq "layer"} { incr length [expr {max($x1 - $x0, $y1 - $y0)}] }
        }
        if {$length >= [ord::microns_to_dbu 50]} { dict lappend chosen data $net }
    }
}

# estimate, then extraction
estimate_parasitics -placement
set estimated [dict create]
dict for {class nets} $chosen {
    dict set estimated $class [lmap net $nets { load_slew $net }]
}
extract_parasitics -for_timing -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

proc quantile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}
set status 0
dict for {class nets} $chosen {
    if {![llength $nets]} {
        puts "estimate_check: FAIL: no $class nets"
        set status 1
        continue
    }
    set ratios {}
    set worst_estimate 0.0
    set worst_extracted 0.0
    foreach net $nets estimate [dict get $estimated $class] {
        set extracted [load_slew $net]
        if {$extracted <= 0.0} continue
        lappend ratios [expr {$estimate / $extracted}]
        set worst_estimate [expr {max($worst_estimate, $estimate)}]
        set worst_extracted [expr {max($worst_extracted, $extracted)}]
    }
    puts [format "estimate_check: %s %s nets %d, estimate over extraction: median %.2f, 10%% %.2f, 90%% %.2f; worst %.3f ns estimated, %.3f ns extracted" \
        $figures $class [llength $ratios] [quantile $ratios 0.5] [quantile $ratios 0.1] [quantile $ratios 0.9] \
        $worst_estimate $worst_extracted]
}
exit $status
