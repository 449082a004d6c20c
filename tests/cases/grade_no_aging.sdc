set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.40 [all_clocks]
