set_thread_count [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 4}]

set kit [expr {[info exists env(KIT_DIR)] ? $env(KIT_DIR) : "build/kit"}]
set layout [expr {[info exists env(LAYOUT_DIR)] ? $env(LAYOUT_DIR) : "build/layout"}]
set flow_sdc [expr {[info exists env(FLOW_SDC)] ? $env(FLOW_SDC) : "constraints/daruma_ris_flow.sdc"}]
set cell_library $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set buffer_macro sky130_sram_2kbyte_1rw1r_32x512_8
set code_macro sky130_sram_1kbyte_1rw1r_8x1024_8
file mkdir $layout

# timing corners
# The SRAMs have a typical view only, which serves both corners under the
# derates of the constraints.
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach macro [list $buffer_macro $code_macro] {
    read_liberty -corner slow $kit/${macro}_TT_1p8V_25C.lib
    read_liberty -corner fast $kit/${macro}_TT_1p8V_25C.lib
}
