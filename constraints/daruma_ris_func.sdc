# clocks
create_clock -name chip_clk -period 12.5 [get_ports chip_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.375 [get_clocks chip_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode also selects the reset synchronizer bypass and the clock gate test enable.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports out_*]
set_load 0.020 [get_ports {ahb_* irq scan_out*} -filter "direction == output"]

source /opt/signoff/sdc.tcl

# ingress and egress on chip_clk
set outside [at_mean_arrival chip_clk]
# The SoC releases each reset in step with its own clock, so the resets take
# the budgets of their interfaces and recovery and removal are timed.
set_input_delay {*}$outside -max 5.0 [get_ports {in_* chip_rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_* chip_rst_n}]
set_output_delay {*}$outside -max 6.25 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# AHB-Lite and interrupt on hclk
set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_* hrst_n} -filter "direction == input"]
set bus_outputs [get_ports {ahb_* irq} -filter "direction == output"]
set_input_delay {*}$outside -max 8.0 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max 10.0 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# scan ports
# A scan port is timed on the clock of the chain behind it, found through
# any buffers. A port on no chain yet is timed on chip_clk. Its budget takes
# the same share of the period as in shift mode.
set register_clock [dict create]
foreach clock {hclk chip_clk} {
    foreach register [all_registers -clock $clock] {
        dict set register_clock [get_full_name $register] $clock
    }
}
# Antenna diodes on the way are not loads that lead to the chain.
proc scan_loads {net toward} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
        if {![string match sky130_fd_sc_hd__diode* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend loads $pin
        }
    }
    return $loads
}
proc scan_clock {port} {
    global register_clock
    set toward [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    set back [expr {$toward eq "input" ? "output" : "input"}]
    set pins [scan_loads [get_nets [get_full_name $port]] $toward]
    for {set step 0} {$step < 16 && [llength $pins] == 1} {incr step} {
        set cell [get_cells -of_objects $pins]
        if {[dict exists $register_clock [get_full_name $cell]]} {
            return [dict get $register_clock [get_full_name $cell]]
        }
        set through [get_pins -of_objects $cell -filter "direction == $back"]
        if {[llength $through] != 1} break
        set pins [scan_loads [get_nets -of_objects $through] $toward]
    }
    return chip_clk
}
set outside [dict create chip_clk [at_mean_arrival chip_clk] hclk [at_mean_arrival hclk]]
foreach port [get_ports {scan_in* scan_out*}] {
    set clock [scan_clock $port]
    set period [get_property [get_clocks $clock] period]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}[dict get $outside $clock] -max [expr {0.4 * $period}] $port
        set_input_delay {*}[dict get $outside $clock] -min 0.0 $port
    } else {
        set_output_delay {*}[dict get $outside $clock] -max [expr {0.5 * $period}] $port
        set_output_delay {*}[dict get $outside $clock] -min 0.0 $port
    }
}

# clock domain crossings
# Every path between chip_clk and hclk passes a synchronizer, a toggle
# handshake with held data or a reset synchronizer. Each is bounded by
# 12.5 ns without clock latency, and has no hold check because the clocks
# are asynchronous.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks chip_clk] -to [get_clocks hclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks chip_clk]
set_false_path -hold -from [get_clocks chip_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks chip_clk]

# derates and aging
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.11
set_timing_derate -late -net_delay 1.05
# The SRAMs have typical views only, so their delays take 10% each way,
# with the aging on top of the late one.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.16 $sram_cells

# transition limits
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.40 [all_clocks]
