set kit [expr {[info exists env(KIT_DIR)] ? $env(KIT_DIR) : "build/kit"}]
set layout [expr {[info exists env(LAYOUT_DIR)] ? $env(LAYOUT_DIR) : "build/layout"}]
set views [expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : "build/views"}]
set corner $env(VIEW_CORNER)
set_thread_count [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 4}]
file mkdir $views

# One corner a session, so that every view has its own corner's delays
# alone. The SRAMs' typical views serve every corner.
set rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $rules $corner]} {
    error "views: unknown corner $corner"
}
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_db $layout/6_final.odb

# constraints
# The inputs are driven ideally in place of the slow library's buf_4, which
# the timing model would otherwise count into every arc from an input.
set ::clock_tree_built 1
read_sdc constraints/daruma_ris_func.sdc
set_drive 0 [all_inputs]

# parasitics
extract_parasitics -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
write_spef $views/daruma_ris_$corner.spef
read_spef $views/daruma_ris_$corner.spef

write_timing_model -library_name daruma_ris_$corner -cell_name daruma_ris $views/daruma_ris_$corner.lib

# corner-free views, once
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $views/daruma_ris.lef
    write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
        $views/daruma_ris.v
    write_sdc $views/daruma_ris.sdc
}
