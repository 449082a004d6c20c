set kit [expr {[info exists env(KIT_DIR)] ? $env(KIT_DIR) : "build/kit"}]
set corner $env(CLOCK_REPORT_CORNER)
set design $env(CLOCK_REPORT_DESIGN)
set report_file $env(CLOCK_REPORT_FILE)
set clocks {chip_clk hclk}

# One corner a session, so that no figure mixes the slow and fast libraries.
# Each corner takes the extraction rules that the flow gives it.
set extraction [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $extraction $corner]} {
    error "clock report: no extraction rules for the corner $corner"
}
foreach library [list $kit/sky130_fd_sc_hd__$corner.lib \
    $kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $kit/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib] {
    if {![file readable $library]} { error "clock report: no library $library" }
    read_liberty $library
}
if {![file readable $design]} { error "clock report: no design $design" }
read_db $design
set ::clock_tree_built 1
read_sdc constraints/daruma_ris_func.sdc
extract_parasitics -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $extraction $corner].calibre -for_timing

set block [ord::get_db_block]
set lines {}

# clock latency
# A latency is the midpoint of the early and late arrival of the rising
# clock edge at the pin, with the derates of the constraints, as sign-off
# takes it for the port budgets. Clock gate inputs are left out.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} { return "" }
    expr {($early + $late) / 2.0}
}

proc summary {values} {
    set values [lsort -real $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    list [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]
}

foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} { error "clock report: no clock $clock in the constraints" }
    set registers {}
    set macros {}
    set unclocked 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$block findInst [get_full_name [get_property $pin instance]]]
        if {[$cell findITerm GCLK] ne "NULL"} continue
        set value [latency $pin]
        if {$value eq ""} {
            incr unclocked
            continue
        }
        if {[[$cell getMaster] isBlock]} {
            lappend macros $value
        } else {
            lappend registers $value
        }
    }
    if {$unclocked} { error "clock report: $unclocked clock pins of $clock have no arrival" }
    if {![llength $registers]} { error "clock report: $clock reaches no register" }

    lassign [summary $registers] count low mean high
    lappend lines [format "%s %s registers: %d pins, latency min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
        $corner $clock $count $low $mean $high [expr {$high - $low}]]
    if {[llength $macros]} {
        lassign [summary $macros] count low mean high
        lappend lines [format "%s %s sram: %d pins, latency min %.3f mean %.3f max %.3f ns, offset from the register mean %+.3f ns" \
            $corner $clock $count $low $mean $high [expr {$mean - [lindex [summary $registers] 2]}]]
        lassign [summary [concat $registers $macros]] count low mean high
        lappend lines [format "%s %s all sinks: %d pins, skew %.3f ns" $corner $clock $count [expr {$high - $low}]]
    }
}

# core utilization
# Cells, taps and macros over the core, as the floorplan counts it. Fill and
# decap cells only take up room that is left.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {[string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cell_area == 0.0} { error "clock report: no placed cells in $design" }
set dbu [$block getDefUnits]
lappend lines [format "%s utilization: %.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $corner [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
