# daruma-ris

daruma-ris is the interference suppressor partition of a corner-radar SoC.
It takes four receive channels of complex 12-bit chips at 80 Mchip/s, holds
each 512-chip code period in SRAM while a bank of correlators screens it for
foreign PMCW codes, and releases the period 524 cycles after each chip
entered, with interfered chips blanked and an adaptive first-order notch
applied on each channel. It is hardened flat as one block, `daruma_ris`, on
sky130hd with seven SRAM macros, at the automotive long-life grade, and its
control, code loading and interference reports are on AHB-Lite.

![routed layout](doc/layout.png)

The picture shows the routed layout of sign-off run full2 (runs/r06): six
buffer macros in two rows with the read channel and the met5 clock trunk
between them, the code bank at the north-west, the lane groups and the
detector in the north band, and the canceller at the east end of the read
channel.

## Targets and results

The design is **not signed off**. The last whole sign-off run (full2,
runs/r06) was made on the layout that commit 43eb186 builds, with the
sign-off configuration of 0cf9335, and ended SIGNOFF FAIL. Its misses were
listed in `signoff/pending`, which later layouts have emptied. Later commits changed only
documents, records and the configuration (crossing and unread-input
entries, which pass alone on that layout).

| target | requirement | measured | source |
|---|---|---|---|
| throughput | 80 Mchip/s per channel | 80.0 Mchip/s | bench `+test=workload`, full2 |
| latency, chip in to chip out | fixed, at most 528 cycles | 524 cycles, every chip | bench, full2 |
| bench, coverage, mutants | pass | pass (12 runs; 28 of 30 and 17 of 20 mutants) | full2, full1 |
| equivalence, RTL, gate simulation | pass | pass | full2 |
| setup at ss_100C_1v60 with aging | met | registers +0.213 ns; reset recovery +2.420 ns, hrst_n crossing +0.880 ns | r11 (runs/r11), slack check alone |
| hold at ss and ff | met | +0.553 ns at ss, +0.139 ns at ff | full2 |
| transitions 0.75 ns data, 0.40 ns clock at ss | met | data pins at most 0.665 ns; 139 clock pins above the leaf buffers at up to 0.757 ns and 9 leaf clock pins at up to 0.520 ns (open) | `make transition-report` and the electrical check, r11 (runs/r11) |
| clock skew and insertion, utilization | figures only | chip_clk 5.94 ns mean, 1.09 ns skew at ss, 2.09 ns and 0.26 ns at ff; hclk 2.76 ns and 0.68 ns at ss; 47.8%; clock pins above the leaf buffers at up to 0.551 ns (92 pins, open) | `make clock-report` and `make transition-report`, runs/r12 |
| static IR drop | at most 3% per rail | 0.14% (2.5 mV) | full2 |
| clock trunk on met4/met5 at double width | zero violations | 0 (295 trunk nets) | `make check-trunk`, layout of runs/r11 |
| signal layers | met1 to met4 | met1 to met4 only | `make check-layers` |
| DRC, LVS | clean | 0 markers, LVS clean in full2 | drc check alone on the layout of runs/r11; full2 |
| antennas, router | clean | clean, 0 router violations | full2 |
| cell count | about 36,000 (estimate) | 40,519 at LANES = 16 | runs/r01, full2 |
| recorded figures | within 2% of runs/signoff.csv | recorded from full2's layout (bench, size, slack, areas) | runs/signoff.csv |
| outline | 2:1 from 45% utilization | 3400 x 1700 um, 45.3% as placed at freeze | runs/r05 |
| power (workload) | figure only | 147.9 mW, an estimate on the SRAMs' fixed figures | full2 |

SRAM timing rests on typical-only views derated by 10%, so every figure
through a macro is an estimate.

## Status

RTL freeze was declared at commit d8325a6 (LANES = 16, 40,526 cells,
481,728 um2 of cells; runs/r05), with the outline frozen at 3400 x 1700 um.

Closed: the specification and interface, the reference model, the RTL of
every unit at full size, the testbench (twelve runs, all passing) with
coverage and mutants in CI, every bench run at LANES = 32 and 48 and the
tracking run at 24 and 40, commits timed against `in_start`, the abort
counter and REP_MISSED driven to saturation,
constraints for both modes, the grade script and its check, synthesis,
floorplan, power grid, placement with scan, the clock tree with its met5
trunk, routing, the hold ECO, GDS and hand-off views, equivalence, the scan
shift and four-state simulations, and the trunk and signal-layer checks.

Open: clock pins over the 0.40 ns clock transition limit behind the
detector's and the lane groups' clock gates. Record r10 placed the reset
synchronizers at their pins with the trunk intact, and record r11 replaced
the buffer chains behind the reset root buffers with planned trees. Both
were checked with the sign-off's slack, electrical and DRC checks alone,
so a whole sign-off run on that layout is still to be made.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, then
synthesis and placement, the early sign-off on the placed DEF, the
floorplan and scan checks, the scan shift simulation, the four-state reset
simulation, the grade check, the check for constant flip-flops
and the equivalence proof. `make place` builds
through placement, `make gds views` through the GDS and hand-off views, which `make
check-views` checks, `make check-trunk check-layers transition-report`
checks the routed database and writes the clock-trunk and transition
reports, and the whole sign-off is `signoff run signoff/daruma_ris.toml`
after `make gds`. `tests/bench/run.sh` runs the bench locally, `make lanes`
runs the bench at the other lane counts and `make bench-long` drives
REP_MISSED to saturation. `make signoff` runs both.

The project needs the sign-off command `signoff` (the project's sign-off,
configured in `signoff/daruma_ris.toml`), sky130A with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`, OpenROAD (pictures), Verilator,
Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst).

## Documents

- doc/specification.rst: the design, its arithmetic and timing
- doc/interface.rst: ports, registers, and the outcome where requests meet
- doc/floorplan.rst: the floorplan and power grid
- doc/integration.rst: views, pins, supply, clocks, budgets, scan and grade for the SoC top
- doc/verification.rst: the testbench runs and what they cover
- doc/design_review.rst: the review findings and their tests
- runs/: the runs that decided something, and the sign-off figures
- tools/README.rst: the tools and which runs each step
