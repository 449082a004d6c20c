# daruma_ris: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 72000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3.0

[timing]
max_slew_ns = 0.75
max_delay_ns = 12.5

[[timing.clock]]
name = ["chip_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["chip_clk", "hclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 6.25]
load_ff = 10.0

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["chip_clk", "hclk", "chip_rst_n", "hrst_n", "test_mode"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.0

[[goal]]
figure = "bench_throughput_mchip_s"
min = 80.0

[[goal]]
figure = "bench_latency_cycles"
max = 528

# outline frozen at RTL freeze: 2:1 from 45% utilization
[[goal]]
figure = "die_area_um2"
max = 5780000
