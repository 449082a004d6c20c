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

The picture shows the routed layout of sign-off run full12 (runs/r21, commit
c911193): six buffer macros in two rows with the read channel and the met5
clock trunk between them, the code bank at the north-west, the lane groups
and the detector in the north band, and the canceller at the east end of the
read channel.

## Status

Release 2.1 is the layout of commit c911193. `make signoff` from a clean
clone of it (run full12, runs/r21) rebuilt everything from the RTL and gave
**SIGNOFF PASS** with 28 checks and `--record`, and every own check passed,
the trunk check (500 nets, no fault) and the release targets (two listed
misses) included. The sign-off command with the release bars on full12's
build, at commit 8a66c46, ended SIGNOFF PASS with 29 checks and recorded
figures within their bounds (the lock check is not applicable in the clone;
`signoff lock` passes on the checkout). CI passed on a clean clone of c911193 (9.5 minutes); the
commits after it add records and documents. The sources are release 2.0's:
rtl/, model/ and tb/ are unchanged, and tb/ is the locked testbench. Release
2.1 changes the layout flow only: the pins come from a committed pin
assignment with release 1.2's positions (Floorplan document, Pins), the
trunk is routed first in the ECO stage as in the routing stage and the
ports' stubs are held through the router's last passes (Trunk routing), and
the pending report copy's stages and the taps' delay stages are set on
extracted wires (Tap balance; hclk and the report copies).

Open, each listed in `signoff/pending` with its figure and cause:

- Hold buffers: 1,910 against the target of 1,000 (1,747 in release 2.0).
  About 100 of them are on the report copies' bits, whose clock offset the
  hclk skew target leaves small.
- Latest chip_clk register at ss: 6.334 ns against 5.942 ns (6.016 ns in
  release 2.0), set by the east tap's trunk path, which carries no delay
  stage. It moved between 5.95 and 6.33 ns over the layouts of runs/r21.

| release | commit | change | every own check passed | rebuilt by |
|---|---|---|---|---|
| 1.0 | cbc1940 | first sign-off of the full design | no: transition report (clock nets above the leaf buffers) | `make signoff` at cbc1940 |
| 1.1 | 1e110c8 | clock distribution for the clock transition limit | yes | `make signoff` at 1e110c8 |
| 1.2 | 317ccc0 | restart of the floor settling, as an ECO on 1.1's routed layout | yes | `make eco-signoff` at 317ccc0 |
| 2.0 | 958b95a | 1.2 folded into the sources, SRAM port clock gates, new clock distribution, spare cells | no: trunk check, pins | `make signoff` at 958b95a |
| 2.1 | c911193 | release 1.2's pins from a committed assignment, trunk routed first in the ECO stage, hclk and tap balance on extracted wires | yes | `make signoff` at c911193 |

Release 1.2's ECO stage, patches and sign-off configuration are in its own
commit only (doc/eco.rst). The RTL was frozen again at commit 3a0f222, and
changed after it by release 1.2's restart and release 2.0's SRAM port gates.
The testbench is the locked copy of release 1.2's.

## Release 2.1 results

From run full12 (`make signoff`, clean clone of commit c911193, runs/r21),
against release 2.0's run full9. Every figure through a macro rests on the
SRAMs' typical-only views and fixed power figures and is an estimate.

| figure | target | release 2.0 (full9) | release 2.1 (full12) | source |
|---|---|---|---|---|
| hold buffers in the layout | at most 1,000 | 1,747 | 1,910 (open) | `make hold-classes` |
| chip_clk skew at ss over the registers | at most 0.50 ns | 0.384 ns | 0.390 ns | `make clock-report` |
| hclk skew at ss | at most 0.40 ns | 0.635 ns | 0.303 ns | `make clock-report` |
| power on the workload | at most 140.0 mW | 135.0 mW | 134.7 mW, estimate | sign-off `power`, goal |
| worst data transition at ss | at most 0.70 ns | 0.683 ns | 0.673 ns | `make transition-report` |
| latest chip_clk register at ss | no later than 5.942 ns | 6.016 ns | 6.334 ns (open) | `make clock-report` |
| setup slack at ss | at least +0.30 ns | +0.879 ns | +0.352 ns | sign-off `slack` |
| clock nets above the leaf buffers at ss | within 0.40 ns | 0.340 ns | 0.350 ns | `make transition-report` |
| outline; pin positions and order | release 1.2's | outline and order kept, positions moved up to 38 um in the table (274 of 312 pins off) | 3400 x 1700 um, every pin at release 1.2's position and shape, pin tables equal | `make release-targets` |
| hold at ss and ff | met | +0.599 / +0.131 ns | +0.594 / +0.144 ns | sign-off `slack` |
| chip_clk insertion min to max, ss / tt / ff | figure | 5.632-6.016 / 3.005-3.218 / 1.972-2.144 ns | 5.944-6.334 / 3.158-3.377 / 2.071-2.240 ns | `make clock-report` |
| chip_clk skew, tt / ff | figure | 0.213 / 0.171 ns | 0.219 / 0.169 ns | `make clock-report` |
| hclk skew, tt / ff | figure | 0.317 / 0.210 ns | 0.157 / 0.104 ns | `make clock-report` |
| power by group: macros, clock network, registers, hold buffers, other | figure | 52.2, 21.7, 33.3, 0.6, 27.1 mW | 52.2, 22.4, 33.2, 0.7, 26.2 mW | `make power-groups` |
| cell area; placed cells | figure | 686,427 um2; 57,272 | 677,986 um2; 56,501 | sign-off `placement` |
| spare cells | figure | 112 groups, 1,792 cells, 14,434 um2 | unchanged; `make metal-eco-trial` on full12's build: 0 cells moved, routed clean | Floorplan document, runs/r21 |
| hold buffers by class: data between taps, ingress ports, output ports, SRAM inputs, scan, other | figure | 748, 355, 246, 35, 143, 220 | 910, 194, 309, 56, 138, 303 | `make hold-classes` |
| clock trunk on met4/met5 at double width | zero faults | 4 faults on 1 net | 0 faults on 500 nets | `make check-trunk` |
| throughput, latency | 80 Mchip/s, at most 528 cycles | 80.0 Mchip/s, 524 cycles | 80.0 Mchip/s, 524 cycles | bench, sign-off goals |
| bench, coverage, mutants | pass | pass: lines 99.92%, branches 98.04%, 29/30 and 18/20 caught | pass: lines 99.92%, branches 98.04%, 29/30 and 18/20 caught | sign-off |
| DRC, LVS, antennas, IR drop | clean, 3% | clean, 0.11% | clean, 0.11% | sign-off `drc`, `lvs`, `antenna`, `ir` |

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
