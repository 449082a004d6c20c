source [file join [file dirname [info script]] clock_trace.tcl]

# Writes, for a routed database, its extraction at the kit's maximum rules
# as SPEF and the routed length of every net by layer and width, for
# scripts/wire_fit.py.
set design $::env(FIT_DESIGN)
set kit $::env(KIT_DIR)
set output $::env(FIT_OUTPUT)
foreach path [list $design $kit/sky130_fd_sc_hd__ss_100C_1v60.lib] {
    if {![file exists $path]} {
        puts "wire_fit: FAIL: $path does not exist"
        exit 1
    }
}
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
set block [read_routed_design $design $kit]
extract_parasitics -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $output.spef

# lengths
# A wire wider than one and a half times its layer's width counts as double
# width; kinds are trunk, CLOCK or SIGNAL.
set tech [[ord::get_db] getTech]
set trunk [dict create]
foreach net [trunk_nets $block {chip_clk hclk}] { dict set trunk [$net getName] 1 }
set channel [open $output w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set lengths [dict create]
    set vias 0
    foreach piece [wire_pieces $net] {
        lassign $piece kind name x0 y0 x1 y1
        if {$kind ne "layer"} {
            incr vias
            continue
        }
        set width [[$tech findLayer $name] getWidth]
        set long [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
        set wide [expr {min($x1 - $x0, $y1 - $y0) > 1.5 * $width ? "w" : "n"}]
        dict incr lengths $name$wide $long
    }
    set kind [expr {[dict exists $trunk [$net getName]] ? "trunk" : [$net getSigType]}]
    puts $channel "[$net getName] $kind vias=$vias [join [lmap {key value} $lengths { format %s=%.2f $key [ord::dbu_to_microns $value] }]]"
}
close $channel
