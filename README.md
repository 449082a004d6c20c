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

The picture shows the routed layout of sign-off run full5 (runs/r17, commit
1e110c8): six buffer macros in two rows with the read channel and the met5
clock trunk between them, the code bank at the north-west, the lane groups
and the detector in the north band, and the canceller at the east end of the
read channel.

## Status

The sources hold release 1.2: rtl/, model/, tb/, design.json and the tests
are the patched copies that release 1.2's ECO was built from, and `make`
now lays them out from the RTL as a new base layer (release 2.0, in
progress). No layout of these sources has been signed off yet, so the
figures and the picture on this page are still those of releases 1.1 and
1.2.

Release 1.2 is **signed off**. It adds the restart of the floor settling
(Specification document, section Restart of the settling), requested with
`COMMIT.SETTLE`, to the routed layout of release 1.1 as a functional ECO
(doc/eco.rst). `make eco-signoff` from a clean clone of commit 317ccc0 (run
full6, runs/r18) rebuilt release 1.1 and the ECO, gave **SIGNOFF PASS** from
the sign-off command with 29 checks on `signoff/daruma_ris_eco.toml`, and
every own check on the ECO'd layout passed. The sign-off command with the
release bars on full6's build also ended SIGNOFF PASS (30 checks, recorded
figures within 2%). The ECO stage, its patches and its sign-off
configuration are not in later commits: release 1.2 is rebuilt from its own
commit.

| release | commit | change | rebuilt by |
|---|---|---|---|
| 1.0 | cbc1940 | first sign-off of the full design | `make signoff` at cbc1940 |
| 1.1 | 1e110c8 | clock distribution for the clock transition limit | `make signoff` at 1e110c8 |
| 1.2 | 317ccc0 | restart of the floor settling, as an ECO on 1.1's routed layout | `make eco-signoff` at 317ccc0 |

Release 1.1 is unchanged below. `make signoff` from a clean clone of commit
1e110c8 (run full5, runs/r17) rebuilt everything from the RTL, gave
**SIGNOFF PASS** from the sign-off command with 28 checks, and every one of
the project's own checks passed, the transition report among them: no clock
net above the leaf buffers is over 0.40 ns at ss_100C_1v60 (0.357 ns worst,
from 0.615 ns in release 1.0). `signoff/pending` is empty. The clock
distribution behind this is planned in the Floorplan document (Clock
distribution) and its trials are in runs/r16. The sign-off command run
with the release bars on full5's build also ended SIGNOFF PASS (runs/r17).

Release 1.0 is commit cbc1940 (runs/r15), which passed the sign-off command
but missed the transition limit on 63 clock pins. Release 1.1 is commit
1e110c8. Pictures and figures on this page are from full5.

The RTL was frozen again at commit 3a0f222 after a second batch of changes
(runs/r13), with the outline of 3400 x 1700 um unchanged since the first
freeze (runs/r05). The testbench changes after it are in the bench only.

## Release 1.2 results

From run full6 (`make eco-signoff`, clean clone of commit 317ccc0,
runs/r18), against release 1.1's full5.

| figure | limit or goal | release 1.1 | release 1.2 | source |
|---|---|---|---|---|
| setup at ss_100C_1v60 | met | +0.428 ns | +0.417 ns | sign-off `slack` |
| hold at ss and ff | met | +0.539 / +0.134 ns | +0.539 / +0.134 ns | sign-off `slack` |
| data transitions at ss | 0.75 ns | 0.737 ns | 0.737 ns, same pin | `make eco-transition-report` |
| clock transitions above the leaf buffers | 0.40 ns | 0.357 ns | 0.357 ns | `make eco-transition-report` |
| cells added, moved; nets rerouted | 165, 0, 900 (doc/eco.rst) | n/a | 150, 0, 759 | sign-off `frozen`, `goals` |
| equivalence to the patched netlist and RTL | pass | n/a | pass | sign-off `equiv`, `rtl` |
| patched bench, coverage, mutants | pass | n/a | 12 runs pass, lines 99.92%, branches 98.04%, 29/30 and 18/20 caught | sign-off `bench`, `coverage`, `mutants` |
| stepped crossing runs, patched bench | pass | n/a | 13 of 13 at hclk 20, 21.3, 33.1 ns | `make eco-ratios` |
| DRC, LVS, antennas | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| power (workload) | figure only | 147.6 mW | 147.6 mW, estimate | sign-off `power` |

## Targets and results

Every figure below is from the whole sign-off run full5, made by
`make signoff` from a clean clone of commit 1e110c8 (runs/r17), unless the
row names another source. SRAM timing and power rest on typical-only views
and fixed figures, so every figure through a macro is an estimate.

| target | requirement | measured | source |
|---|---|---|---|
| throughput | 80 Mchip/s per channel | 80.0 Mchip/s | bench `+test=workload` |
| latency, chip in to chip out | fixed, at most 528 cycles | 524 cycles, every chip | bench |
| bench, coverage, mutants | pass | pass: 12 runs, lines 99.92%, branches 97.77%, survivors as listed in doc/verification.rst | sign-off `bench`, `coverage`, `mutants` |
| other lane counts, long runs, clock ratios | pass | 26 runs at LANES = 24 to 48, the REP_MISSED saturation run and 11 runs at hclk 20, 21.3 and 33.1 ns pass | `make lanes bench-long ratios` |
| equivalence, RTL, gate simulation | pass | pass | sign-off `equiv`, `rtl`, `gatesim` |
| setup at ss_100C_1v60 with aging | met | +0.428 ns (registers and ports), recovery met | sign-off `slack` |
| hold at ss and ff | met | +0.539 ns at ss, +0.134 ns at ff | sign-off `slack` |
| data transitions at ss | 0.75 ns | 0.737 ns worst, 0 pins over | `make transition-report`, sign-off `electrical` |
| clock transitions at ss | 0.40 ns | 0.357 ns above the leaf buffers, 0.301 ns on leaf nets, 0 pins over | `make transition-report` |
| clock pins at tt | 150 ps (sign-off) | 135.1 ps | sign-off `clocks` |
| static IR drop | at most 3% per rail | 0.14% (2.5 mV), estimate | sign-off `ir` |
| clock trunk on met4/met5 at double width | zero violations | 0 faults on 405 trunk nets | `make check-trunk` |
| signal layers | met1 to met4 | met1 to met4 only | `make check-layers` |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, antennas clean, 0 router violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| cells | about 36,000 (estimate) | 40,072 after synthesis, 11,121 registers, no constant flip-flop | synthesis, `make check-constant-registers` |
| outline | 2:1 from 45% utilization | 3400 x 1700 um, 46.5% as routed | sign-off `size`, `make clock-report` |
| clock insertion and skew at ss | figure only | chip_clk 5.009 to 5.942 ns, skew 0.933 ns; hclk skew 0.628 ns (all corners in doc/integration.rst) | `make clock-report` |
| hold buffers | figure only | 2,100 in the final layout | `make hold-classes` |
| power (workload) | figure only | 147.6 mW, an estimate on the SRAMs' fixed figures | sign-off `power` |
| recorded figures | within 2% of runs/signoff.csv | recorded from full5 | runs/signoff.csv |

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
transition, clock, hold, pin and layout reports. It takes about 30 minutes
with `THREADS=4 SIGNOFF_JOBS=12`. `tests/bench/run.sh` runs the bench
locally.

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
