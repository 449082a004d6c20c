[[mode]]
name = "func"
sdc = ["constraints/daruma_ris_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/daruma_ris_shift.sdc"]

# The run-time LEF copies carry antenna gate areas on the input pins, which
# the kit's views lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit can drive, so these pins are held to the SDC's 0.75 ns limit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into eight chains after the floorplan, and the RTL ties scan_out low"

# resets
# Each side is reset directly by its own reset, which the SoC releases in step
# with that side's clock, so the constraints time it as a synchronous input.
# Each reset reaches the other clock domain only through ris_reset_sync.
[[crossing]]
scheme = "reset"
from = ["chip_rst_n"]
to = ["u_cdc.u_chip_reset_sync.stage1", "u_cdc.u_chip_reset_sync.stage2"]
modes = ["func"]
reason = "chip_rst_n enters hclk through ris_reset_sync, asserted asynchronously and released after two hclk edges"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_cdc.u_bus_reset_sync.stage1", "u_cdc.u_bus_reset_sync.stage2"]
modes = ["func"]
reason = "hrst_n enters chip_clk through ris_reset_sync, asserted asynchronously and released after two chip_clk edges"

# toggles and levels
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_req", "u_cdc.code_req_toggle", "u_cdc.config_ack", "u_cdc.code_ack_toggle", "u_cdc.report_req", "u_cdc.report_seen"]
gated_by = ["u_cdc.u_chip_reset_sync.stage2", "u_cdc.u_bus_reset_sync.stage2"]
reason = "request and acknowledge toggles of the configuration, code access and report handshakes, each into a ris_sync two-flop synchronizer; every sending toggle is cleared by either domain's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.set_busy_chip", "u_cdc.configured", "u_cdc.bus_ready_c"]
reason = "status levels of the chip side, each bit into a ris_sync two-flop synchronizer on hclk"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_held", "u_cdc.code_write_held", "u_cdc.code_addr_held", "u_cdc.code_wdata_held"]
reason = "held on the bus side from the request toggle until the acknowledge returns, and taken on chip_clk only when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.code_rdata_held", "u_correlator.u_detector.report"]
reason = "held on the chip side until the handshake completes, and taken on hclk only when the synchronized acknowledge or report toggle changes"

# the restart request of the floor settling and the settling level
[[crossing]]
scheme = "qualified"
from = ["u_cdc.settle_held"]
reason = "the restart request is held with the configuration from the request toggle until the acknowledge returns, and taken on chip_clk only when the synchronized request toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.settling_chip"]
reason = "the settling level of the chip side, into a ris_sync two-flop synchronizer on hclk"

# port budgets that the limits leave open
# The resets are released in step with their own clock, so they carry the
# budget of their interface for recovery and removal.
[[timing.port]]
name = ["chip_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["hrst_n"]
modes = ["func"]
input_ns = [0.0, 8.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 6.25]
load_ff = 10.0

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# In functional mode the scan ports are ordinary data ports of the chain's
# clock, with the ingress and egress budgets.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# the sustained workload between its first and last chip gives the activity
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# AHB-Lite fields that a word-only slave with single beats does not need
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access reads or writes the whole word, bursts are taken beat by beat, protection is not checked, and no register holds more than 24 bits of write data"
