lassign $argv output_dir kit_dir threads
if {$output_dir eq ""} { set output_dir build/synth }
if {$kit_dir eq ""} { set kit_dir build/kit }
if {$threads eq ""} { set threads 4 }
file mkdir $output_dir
set_thread_count $threads

# design sources
set channel [open design.json]
set design [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set sources [lmap word [regexp -all -inline {"[^"]+"} $file_list] { string trim $word {"} }]
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design -> include_list]} {
    set includes [lmap word [regexp -all -inline {"[^"]+"} $include_list] { string trim $word {"} }]
}

# libraries
# The slow corner comes first because it sets the units, and the macros last.
set kit_ref $env(PDK_ROOT)/sky130A/libs.ref
proc kit_copy {kit_dir name fallback} {
    if {[file exists $kit_dir/$name]} { return $kit_dir/$name }
    puts "synth: $kit_dir/$name is missing, using $fallback"
    return $fallback
}
read_liberty [kit_copy $kit_dir sky130_fd_sc_hd__ss_100C_1v60.lib $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
foreach macro $macros {
    read_liberty [kit_copy $kit_dir ${macro}_TT_1p8V_25C.lib $kit_ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib]
}
read_lef $kit_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $macros {
    read_lef $kit_ref/sky130_sram_macros/lef/$macro.lef
}

# cells kept out
# Scan flops come only from the scan swap after the floorplan, and flops with
# an enable pin are barred because their scan twin is slow.
set_dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {chip_rst_n hrst_n}

set include_options {}
foreach path $includes {
    lappend include_options -include $path
}
read_rtl -top $top -unit_per_file {*}$include_options {*}$sources

# Modules are kept only to count cells by unit. Logic is still optimized
# across their borders, and the netlist is written flat.
set_keep_hierarchy -all -across
link_design $top

# instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# reset root buffers
set reset_roots [get_cells -quiet {u_chip_reset_root/u_buffer u_bus_reset_root/u_buffer}]
if {[llength $reset_roots] != 2} {
    error "synth: [llength $reset_roots] of 2 reset root buffers found"
}
puts "synth: [llength $reset_roots] reset root buffers kept"
set_dont_touch $reset_roots

read_sdc -read_dir /opt/signoff constraints/daruma_ris_func.sdc

synthesize -stages $output_dir/stages

report_results
report_results > $output_dir/results.txt
report_cell_usage > $output_dir/cells_by_unit.txt
report_cell_usage -flat > $output_dir/cells.txt
write_register_record -flat $output_dir/registers.tsv
write_netlist -flat $output_dir/$top.v
