# daruma-ris

daruma-ris is the interference suppressor partition of a corner-radar SoC.
It takes four receive channels of complex 12-bit chips at 80 Mchip/s, holds
each 512-chip code period in SRAM while a bank of correlators screens it for
foreign PMCW codes, and releases the period 524 cycles after each chip
entered, with interfered chips blanked and an adaptive first-order notch
applied on each channel. It is hardened flat as one block, `daruma_ris`, on
sky130hd with seven SRAM macros, at the automotive long-life grade, and its
control, code loading and interference reports are on AHB-Lite.

![placed layout](doc/layout.png)

The picture shows the placed design of run r04 (six buffer macros in two
rows with the read channel between them, the code bank at the north-west,
the lane groups and detector in the north band, the canceller at the east
end of the read channel).

## Targets and results

Figures come from commit d8325a6 (RTL at LANES = 16) unless a row says
otherwise. The design is not signed off: no sign-off run of the routed
design has been made yet.

| target | requirement | measured | source |
|---|---|---|---|
| throughput | 80 Mchip/s per channel | 80.0 Mchip/s | bench `+test=workload` |
| latency, chip in to chip out | fixed, at most 528 cycles | 524 cycles, every chip | bench `+test=workload` |
| bench, design, lock | pass | pass (12 runs) | `signoff run --only lock,design,bench` |
| coverage | 90% lines and branches | pass | `signoff run --only coverage` (commit cbc174a) |
| mutants | 26 of 30 caught | 23 of 30 (open) | `signoff run --only mutants` (commit cbc174a) |
| cell count | about 36,000 (estimate) | 40,526 at LANES = 16 | runs/r01, runs/r04 |
| setup at ss_100C_1v60 with aging | met | +0.410 ns, placed, ideal clocks | runs/r04 |
| hold at ss and ff | met | not yet measured after the clock tree | |
| transitions 0.75 ns data, 0.40 ns clock | met at ss | not yet measured after routing | |
| static IR drop | at most 3% per rail | not yet measured | |
| clock trunk on met4/met5 at double width | zero violations | not yet measured | |
| outline | 2:1 from 45% utilization | 3300 x 1650 um at 48.0% | runs/r04 |

## Status

Closed: the specification and interface, the reference model, the RTL of
every unit at full size, the self-checking testbench (twelve runs, all
passing), the LANES = 32 and 48 tracking simulations, constraints for both
modes, the grade script, synthesis, floorplan, power grid, placement with
scan, equivalence of the placed netlist with the RTL, and the scan shift
simulation through all eight chains.

Open: three mutant survivors over the bar; the clock tree, routing, GDS,
hand-off views and the whole sign-off run; the outline freeze at 45%
utilization (placement is at 48.0%).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, then
synthesis and placement, the early sign-off on the placed DEF, the
floorplan and scan checks, the scan shift simulation and the equivalence
proof. `make place` builds through placement, and `make bench` runs only the
testbench. `tests/bench/run.sh` runs the bench locally, and
`tests/lanes/run.sh` runs the tracking simulations at LANES = 32 and 48.

The project needs the sign-off command `signoff` (the project's sign-off,
configured in `signoff/daruma_ris.toml`), sky130A with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`, OpenROAD (pictures), Verilator,
Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst).

## Documents

- doc/specification.rst: the design, its arithmetic and timing
- doc/interface.rst: ports, registers, and the outcome where requests meet
- doc/floorplan.rst: the floorplan and power grid
- doc/integration.rst: views, pins, supply and bring-up for the SoC top
- doc/verification.rst: the testbench runs and what they cover
- doc/design_review.rst: the review findings and their tests
- runs/: the runs that decided something
