set kit [expr {[info exists env(KIT_DIR)] ? $env(KIT_DIR) : "build/kit"}]
set layout [expr {[info exists env(LAYOUT_DIR)] ? $env(LAYOUT_DIR) : "build/layout"}]
set views [expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : "build/views"}]
set corner $env(VIEW_CORNER)
set_thread_count [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 4}]
file mkdir $views/inputs

# One corner a session, so that every view has its own corner's delays
# alone. The SRAMs' typical views serve every corner.
set rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $rules $corner]} {
    error "views: unknown corner $corner"
}
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_db $layout/7_final.odb

# constraints without the input drivers
# The mode constraints drive every input with the slow library's buf_4,
# which a timing model can count into its arcs and which the top replaces
# with its own drivers. set_drive cannot undo a driving cell, so the views
# are written from a copy without those lines.
proc read_view_constraints {source target mode} {
    set channel [open $source r]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength $lines]} {
        error "views: $source has no set_driving_cell line to leave out"
    }
    set channel [open $target w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    read_sdc -mode $mode $target
}

# parasitics
extract_parasitics -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
write_spef $views/daruma_ris_$corner.spef
read_spef $views/daruma_ris_$corner.spef

# functional constraints
set ::clock_tree_built 1
set_mode func
read_view_constraints constraints/daruma_ris_func.sdc $views/inputs/func_$corner.sdc func

# timing model
# The model keeps the Liberty's own pin limits, so the grade's transition
# limits are applied to it as to the kit. It also leaves set_timing_derate
# out and holds the bare corner delays, so the top derates the block's cell.
set model $views/daruma_ris_$corner.lib
write_timing_model -library_name daruma_ris_$corner -cell_name daruma_ris $model
puts [exec tclsh flow/grade.tcl -view $model]

# corner-free views, once
if {$corner ne "ss_100C_1v60"} {
    exit 0
}

# netlists
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
    $views/daruma_ris.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $views/daruma_ris_power.v

# mode constraints
write_sdc -mode func $views/daruma_ris_func.sdc
set_mode shift
read_view_constraints constraints/daruma_ris_shift.sdc $views/inputs/shift.sdc shift
write_sdc -mode shift $views/daruma_ris_shift.sdc

# abstract
write_abstract_lef -bloat_occupied_layers $views/daruma_ris.lef

# met5 obstruction
# The abstract blocks met5 over the whole die, supply straps included, so
# the parent could not land on them. met5 is blocked instead everywhere but
# on the straps and a spacing around them, which keeps the clock trunks
# covered. The straps stop short of the die edges, so each full strap's
# opening runs on to both edges for the parent's straps to come in.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set met5 [$tech findLayer met5]
set clearance [$met5 getSpacing]
set die [$block getDieArea]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            set x0 [expr {[$box xMin] - $clearance}]
            set x1 [expr {[$box xMax] + $clearance}]
            if {[$box getDX] > 0.9 * [$die dx]} {
                set x0 [$die xMin]
                set x1 [$die xMax]
            }
            lappend straps [list $x0 [expr {[$box yMin] - $clearance}] $x1 [expr {[$box yMax] + $clearance}]]
        }
    }
}
if {![llength $straps]} {
    error "views: no met5 supply strap in the design"
}

# the die minus the straps, band by band along y
set edges [list [$die yMin] [$die yMax]]
foreach strap $straps {
    lappend edges [expr {max([lindex $strap 1], [$die yMin])}] [expr {min([lindex $strap 3], [$die yMax])}]
}
set edges [lsort -integer -unique $edges]
set obstructions {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set covered {}
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$y0 <= $low && $y1 >= $high} { lappend covered [list $x0 $x1] }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span x0 x1
        if {$x0 > $x} { lappend obstructions [list $x $low $x0 $high] }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} { lappend obstructions [list $x $low [$die xMax] $high] }
}

set channel [open $views/daruma_ris.lef r]
set text [read $channel]
close $channel
set die_rect [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set obs [string first "\n  OBS\n" $text]
if {$obs < 0 || ![regexp -indices -start $obs {\n\s*LAYER met5 ;\n\s*RECT\s+([-0-9. ]+);\n} $text found corners]
    || [lmap value [string range $text {*}$corners] { expr {double($value)} }] ne $die_rect} {
    error "views: the abstract has no whole-die met5 obstruction to replace"
}
set rects [lmap box $obstructions {
    format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { ord::dbu_to_microns $value }]
}]
set text [string replace $text [lindex $found 0] [lindex $found 1] "\n    LAYER met5 ;\n[join $rects \n]\n"]
set channel [open $views/daruma_ris.lef w]
puts -nonewline $channel $text
close $channel
puts "views: met5 obstruction in [llength $obstructions] rectangles around [llength $straps] supply straps"
