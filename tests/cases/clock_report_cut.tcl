read_db $env(CLOCK_CUT_DESIGN)
set root [[ord::get_db_block] findInst hclk_root_buffer]
if {$root eq "NULL"} { error "clock cut: no hclk_root_buffer in $env(CLOCK_CUT_DESIGN)" }
[$root findITerm X] disconnect
write_db $env(CLOCK_CUT_OUTPUT)
