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

The picture shows the routed layout of sign-off run full9 (runs/r20, commit
958b95a): six buffer macros in two rows with the read channel and the met5
clock trunk between them, the code bank at the north-west, the lane groups
and the detector in the north band, and the canceller at the east end of the
read channel.

## Status

Release 2.0 is the layout of commit 958b95a, and its sign-off command run is
**SIGNOFF PASS**, but two of the project's own checks and four of the
release's targets are open, so it is not fully signed off by the project's
own bar. `make signoff` from a clean clone of 958b95a (run full9, runs/r20)
rebuilt everything from the RTL and gave SIGNOFF PASS with 28 checks and
`--record`. The sign-off command with the release bars on full9's build
also ended SIGNOFF PASS (29 checks, recorded figures within 2%; the lock
check is not applicable in the clone and `signoff lock` passes on the
checkout). CI passed on a clean clone of the last commit. The
sources are release 1.2's (the restart of the floor settling, folded in from
its patches), with each SRAM port clocked through a clock gate enabled by its
chip select, a new clock distribution (Floorplan document, Clock
distribution) and 112 groups of spare cells for metal-only changes
(Floorplan document, Spare cells; runs/r19).

Open, each listed in `signoff/pending` with its figure and cause:

- `make check-trunk` fails with 4 faults on one trunk net, `chip_clk_head_3`,
  whose route along the east spine has 126 um of met2 and short met3 pieces
  (from 54 faults in full8).
- Hold buffers: 1,747 against the target of 1,000 (2,100 in release 1.2).
- Latest chip_clk register at ss: 6.016 ns against 5.942 ns.
- hclk skew at ss: 0.635 ns against 0.40 ns (0.377 to 0.480 ns in trials
  with the same settings).
- Pin positions: the floorplan stage places pins by the netlist's
  placement, and the folded design moved them by up to 38 um against
  release 1.2's pin table. Pin order, edges and layers are unchanged.

| release | commit | change | rebuilt by |
|---|---|---|---|
| 1.0 | cbc1940 | first sign-off of the full design | `make signoff` at cbc1940 |
| 1.1 | 1e110c8 | clock distribution for the clock transition limit | `make signoff` at 1e110c8 |
| 1.2 | 317ccc0 | restart of the floor settling, as an ECO on 1.1's routed layout | `make eco-signoff` at 317ccc0 |
| 2.0 | 958b95a | 1.2 folded into the sources, SRAM port clock gates, new clock distribution, spare cells | `make signoff` at 958b95a |

Release 1.2's ECO stage, patches and sign-off configuration are in its own
commit only (doc/eco.rst). The RTL was frozen again at commit 3a0f222, and
changed after it by release 1.2's restart and release 2.0's SRAM port gates.
The testbench is the locked copy of release 1.2's.

## Release 2.0 results

From run full9 (`make signoff`, clean clone of commit 958b95a, runs/r20),
against release 1.2's run full6. Every figure through a macro rests on the
SRAMs' typical-only views and fixed power figures and is an estimate.

| figure | target | release 1.2 (full6) | release 2.0 (full9) | source |
|---|---|---|---|---|
| hold buffers in the layout | at most 1,000 | 2,100 | 1,747 (open) | `make hold-classes` |
| chip_clk skew at ss over the registers | at most 0.50 ns | 0.933 ns | 0.384 ns | `make clock-report` |
| hclk skew at ss | at most 0.40 ns | 0.629 ns | 0.635 ns (open) | `make clock-report` |
| power on the workload | at most 140.0 mW | 147.6 mW | 135.0 mW, estimate | sign-off `power`, goal |
| worst data transition at ss | at most 0.70 ns | 0.737 ns | 0.683 ns | `make transition-report` |
| latest chip_clk register at ss | no later than 5.942 ns | 5.942 ns | 6.016 ns (open) | `make clock-report` |
| setup slack at ss | at least +0.30 ns | +0.417 ns | +0.879 ns | sign-off `slack` |
| clock nets above the leaf buffers at ss | within 0.40 ns | 0.357 ns | 0.340 ns | `make transition-report` |
| outline; pin positions and order | unchanged | 3400 x 1700 um | outline and order unchanged, positions moved up to 38 um (open) | `make release-targets` |
| hold at ss and ff | met | +0.539 / +0.134 ns | +0.599 / +0.131 ns | sign-off `slack` |
| chip_clk insertion min to max, ss / tt / ff | figure | 5.009-5.942 / 2.705-3.170 / 1.787-2.082 ns | 5.632-6.016 / 3.005-3.218 / 1.972-2.144 ns | `make clock-report` |
| chip_clk skew, tt / ff | figure | 0.464 / 0.295 ns | 0.213 / 0.171 ns | `make clock-report` |
| hclk skew, tt / ff | figure | 0.322 / 0.207 ns | 0.317 / 0.210 ns | `make clock-report` |
| power by group: macros, clock network, registers, hold buffers, other | figure | 67.7, 19.8, 33.2, 0.5, 26.4 mW | 52.2, 21.7, 33.3, 0.6, 27.1 mW | `make power-groups` |
| cell area; placed cells | figure | 665,457 um2; 56,487 | 686,427 um2; 57,272 | sign-off `placement` |
| spare cells | figure | none | 112 groups, 1,792 cells, 14,434 um2 (2.1% of the cell area) | Floorplan document |
| hold buffers by class: data between taps, ingress ports, output ports, SRAM inputs, scan, other | figure | 1,345, 192, 4, 72, 249, 238 | 748, 355, 246, 35, 143, 220 | `make hold-classes` |
| clock trunk on met4/met5 at double width | zero faults | 0 | 4 faults on 1 net (open) | `make check-trunk` |
| throughput, latency | 80 Mchip/s, at most 528 cycles | 80.0 Mchip/s, 524 cycles | 80.0 Mchip/s, 524 cycles | bench, sign-off goals |
| bench, coverage, mutants | pass | pass | pass: lines 99.92%, branches 98.04%, 29/30 and 18/20 caught | sign-off |
| DRC, LVS, antennas, IR drop | clean, 3% | clean, 0.14% | clean, 0.11% | sign-off `drc`, `lvs`, `antenna`, `ir` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, then
synthesis and placement, the early sign-off on the placed DEF, the floorplan
and scan checks, the scan shift simulation, the four-state reset
simulation, the grade check, the check for constant flip-flops and the
equivalence proof. `make gds views` builds through the GDS and the hand-off
views. `make signoff` builds everything from the RTL, runs the project's own
checks (trunk, signal layers, grade, constant registers, scan shift on the
placed and the final netlist, four-state reset, views), the other lane
counts, the long bench run and the clock ratio runs, and the whole sign-off, and then writes the
transition, clock, hold, power-by-group, pin and layout reports and checks
the release targets (`make release-targets`, where a missed target passes
only if `signoff/pending` lists it). It takes about an hour with
`THREADS=4 SIGNOFF_JOBS=8`. `make metal-eco-trial` tries the metal-only
change procedures on a copy of the final database (runs/r19).
`tests/bench/run.sh` runs the bench locally.

The project needs the sign-off command `signoff` (the project's sign-off,
configured in `signoff/daruma_ris.toml`; only its SIGNOFF PASS counts as
signed off), sky130A with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, OpenROAD (pictures), Verilator, Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

## Documents

- doc/specification.rst: the design, its arithmetic and timing
- doc/interface.rst: ports, registers, and the outcome where requests meet
- doc/floorplan.rst: the floorplan, power grid and clock distribution
- doc/integration.rst: views, pins, supply, clocks, budgets, scan and grade for the SoC top
- doc/verification.rst: the testbench runs and what they cover
- doc/design_review.rst: the review findings and their tests
- doc/eco.rst: the release 1.2 ECO, its stage and its goals (built at commit 317ccc0)
- runs/: the runs that decided something, and the sign-off figures
- tools/README.rst: the tools and which runs each step
