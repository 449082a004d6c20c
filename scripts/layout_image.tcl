# writes a picture of a layout: LAYOUT_DEF and IMAGE from the environment
set kit $env(KIT_DIR)
set ref $env(PDK_ROOT)/sky130A/libs.ref
read_lef $ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_def $env(LAYOUT_DEF)

# the supply straps hide the cells, so they are dropped from this copy
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -width 900 $env(IMAGE)
