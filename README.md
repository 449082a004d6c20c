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

The picture shows the routed layout of sign-off run full29 (runs/r28,
commit a21e3d1): six buffer macros in two rows with the read channel and
the met5 clock trunk between them, the code bank at the north-west, the
lane groups and the detector in the north band, and the canceller at the
east end of the read channel.

## Status

The detector refuses a sweep candidate, and makes two tracks of one code
meet, within one phase, the reach of a track's early and late lanes
(Specification document, Decisions). Release 3.0 refused within two, so
that a lock on a sidelobe two phases from a foreign code's own phase kept
the code from being tracked and blanked until the sweep came round. The
cases sidelobe_pair and sidelobe_track fail on release 3.0's detector and
pass on the current one (runs/r28, Verification document).

The layout was built again from synthesis for this RTL. The flow adds a
last stage on the ECO stage's database, the trunk repair (Floorplan
document, Trunk routing): trunk nets with faults are routed again alone on
met4 and met5, drivers in test_mode's buffer tree that come near the slew
limit become buf_8, and-gates that a mirrored placement left without room
on one side are moved (npc.2), nets with wiring loops (ct.1_b) are routed
again, and a spine that the new trunk routes made later loses delay stages. GDS, views and the sign-off read its database, ``7_final``.

Run full29 (`make signoff` with `--record`, a clean clone of a21e3d1 with
the build of run l1, whose stage stamps match) ended **SIGNOFF PASS** with
28 checks, 118.20 mW on the workload against the goal of 125.0 mW, setup
slack +0.877 ns at ss and hold slack +0.136 ns. DRC, LVS, antennas and IR
drop (0.11%) are clean, and the lane runs (26), the long bench run, the
clock ratio runs (13), the grade, constant-register, scan, four-state and
view checks pass. `make release-targets` passes with these misses listed in
`signoff/pending`:

- Trunk check: 27 faults on 4 of 737 trunk nets, against a requirement of
  zero (full25: 41 on 4; release 3.0: 47 on 10).
- Hold buffers: 2,065 against release 2.2's 1,910 and the target of 1,000
  (full25: 3,255; release 3.0: 3,040).

full29 meets the other release targets, among them the chip_clk skew
(0.441 ns) and the latest chip_clk register (5.809 ns against 5.942 ns),
both of which full25 missed, the hclk skew (0.283 ns), the clock nets above
the leaves (0.372 ns) and the worst data transition (0.685 ns, full25 0.680
ns). `runs/signoff.csv` and the picture hold full29's figures. Run full28,
at 6b6a983 without the spine step, had a chip_clk skew of 0.544 ns
(runs/r28). No release run (`--release`) was made of full29, so
release 3.0 is the last release, and the Integration notes give its
figures. Its detector has the refusal within two phases.

| release | commit | change | every own check passed | rebuilt by |
|---|---|---|---|---|
| 1.0 | cbc1940 | first sign-off of the full design | no: transition report (clock nets above the leaf buffers) | `make signoff` at cbc1940 |
| 1.1 | 1e110c8 | clock distribution for the clock transition limit | yes | `make signoff` at 1e110c8 |
| 1.2 | 317ccc0 | restart of the floor settling, as an ECO on 1.1's routed layout | yes | `make eco-signoff` at 317ccc0 |
| 2.0 | 958b95a | 1.2 folded into the sources, SRAM port clock gates, new clock distribution, spare cells | no: trunk check, pins | `make signoff` at 958b95a |
| 2.1 | c911193 | release 1.2's pins from a committed assignment, trunk routed first in the ECO stage, hclk and tap balance on extracted wires | yes | `make signoff` at c911193 |
| 2.2 | 3112f3a | interrupt for reports replaced unseen (ON_MISSED, MISSED), a metal-only ECO of 2.1 from spare cells | yes | `make eco-signoff` at 3112f3a |
| 3.0 | cd46ae4 | 2.2 folded into the sources, clock gates for the load-enabled registers, the correlator stream delay as a ring of gated rows; SIGNOFF PASS with --record and --release | no: trunk check, transition report | `make signoff` at cd46ae4 |

Release 1.2's and release 2.2's ECO stages, patches and sign-off
configurations are in their own commits only (doc/eco.rst). The testbench
is release 2.2's from commit 0392e6b on, and the lock compares every
checkout with it, so the lock check of a commit before 0392e6b now fails
against this later testbench. The RTL was frozen at commit 3a0f222 and
changed after it by releases 1.2, 2.0, 2.2 and 3.0.
Release 3.0's first layout, run full19 (commit 66f35e1, record r23), had
the gates without the ring and drew 126.19 mW.

## Results of run full29

From run full29 (`make signoff`, commit a21e3d1, runs/r28), against run
full25 (the flow before the trunk repair, release 3.0's RTL, runs/r27) and
release 3.0 (full23). Every figure through a macro rests on the SRAMs'
typical-only views and is an estimate.

| figure | target | release 3.0 (full23) | full25 | full29 | source |
|---|---|---|---|---|---|
| power on the workload | at most 125.0 mW | 118.70 mW | 118.91 mW | 118.20 mW, estimate | sign-off `power`, goal |
| setup slack at ss | at least +0.30 ns | +0.424 ns | +0.381 ns | +0.877 ns | sign-off `slack`, goal |
| hold slack, worst corner | met | +0.142 ns | +0.144 ns | +0.136 ns | sign-off `slack` |
| trunk faults | zero | 47 on 10 of 892 nets | 41 on 4 of 870 | 27 on 4 of 737 (open) | `make check-trunk` |
| chip_clk skew at ss | at most 0.50 ns | 0.557 ns | 0.528 ns | 0.441 ns | `make clock-report` |
| hclk skew at ss | at most 0.40 ns | 0.242 ns | 0.326 ns | 0.283 ns | `make clock-report` |
| latest chip_clk register at ss | no later than 5.942 ns | 6.268 ns | 5.962 ns | 5.809 ns | `make clock-report` |
| clock nets above the leaf buffers at ss | within 0.40 ns | 0.481 ns | 0.365 ns | 0.372 ns | `make transition-report` |
| worst data transition at ss | at most 0.70 ns | 0.669 ns | 0.680 ns | 0.685 ns | `make transition-report` |
| hold buffers in the layout | no more than 1,910 (1,000 listed) | 3,040 | 3,255 | 2,065 (open) | `make hold-classes` |
| signal layers | met1 to met4 | pass | pass | pass | `make check-layers` |
| chip_clk insertion min to max, ss / tt / ff | figure | 5.711-6.268 / 3.086-3.349 / 2.043-2.217 ns | 5.433-5.962 / 2.927-3.211 / 1.929-2.131 ns | 5.368-5.809 / 2.888-3.112 / 1.906-2.048 ns | `make clock-report` |
| hclk skew, tt / ff | figure | 0.154 / 0.114 ns | 0.134 / 0.094 ns | 0.136 / 0.107 ns | `make clock-report` |
| power by group: macros, clock network, registers, hold buffers, other | figure | 52.2, 20.6, 19.1, 0.5, 26.4 mW | 52.2, 20.4, 19.1, 0.6, 26.6 mW | 52.2, 19.1, 19.2, 0.5, 27.2 mW | `make power-groups` |
| synthesized cells; cell area; wire length | figure | 44,178; 722,926 um2; 3.25 m | 44,185; 726,367 um2; 3.27 m | 43,917; 720,480 um2; 3.32 m | sign-off `size`, `placement`, `routing` |
| scan chains | figure | 8, hclk chain 4 of 1,079 flops | 8, hclk chain 4 of 1,079 | 8, hclk chain 4 of 1,079, others 1,437 and 1,438 | `make scan-sim-final` |
| chip_clk to out_valid, ff / tt / ss views | figure | n/a | 2.583 / 3.946 / 7.420 ns | 2.495 / 3.829 / 7.226 ns | `make check-views` |
| throughput, latency | 80 Mchip/s, at most 528 cycles | 80.0 Mchip/s, 524 cycles | 80.0 Mchip/s, 524 cycles | 80.0 Mchip/s, 524 cycles | bench, sign-off goals |
| bench, coverage, mutants | pass | pass: 99.93%, 98.07%, 29/30 and 18/20 | pass: 99.93%, 98.07% | pass: 99.93%, 98.07%, 29/30 and 18/20 | sign-off |
| DRC, LVS, antennas, IR drop | clean, 3% | clean, 0.11% | clean, 0.11% | clean, 0.11% | sign-off |

## Release 3.0 results

From run full23 (`make signoff`, commit cd46ae4, runs/r24), against
release 2.2's run full14. Every figure through a macro rests on the SRAMs'
typical-only views and fixed power figures and is an estimate.

| figure | release 3.0 target | release 2.2 (full14) | release 3.0 (full23) | source |
|---|---|---|---|---|
| power on the workload | at most 125.0 mW | 134.7 mW | 118.70 mW, estimate | sign-off `power`, goal |
| setup slack at ss | at least +0.30 ns | +0.352 ns | +0.424 ns | sign-off `slack`, goal |
| chip_clk skew at ss over the registers | at most 0.50 ns | 0.391 ns | 0.557 ns (open) | `make clock-report` |
| hclk skew at ss | at most 0.40 ns | 0.303 ns | 0.242 ns | `make clock-report` |
| worst data transition at ss | at most 0.70 ns | 0.673 ns | 0.669 ns | `make transition-report` |
| clock nets above the leaf buffers at ss | within 0.40 ns | 0.350 ns | 0.481 ns, 41 of 2,772 pins over (open) | `make transition-report` |
| latest chip_clk register at ss | no later than 6.335 ns (5.942 listed) | 6.335 ns | 6.268 ns (5.942 open) | `make clock-report` |
| hold buffers in the layout | no more than 1,910 (1,000 listed) | 1,910 | 3,040 (open) | `make hold-classes` |
| trunk faults; pins; outline | 0; release 1.2's; 3400 x 1700 um | 0; equal; kept | 47 faults on 892 trunk nets (open); equal, 0 of 312 pins off; kept | `make check-trunk`, `make release-targets` |
| hold at ss and ff | met | +0.597 / +0.144 ns | +0.142 ns (worst of the corners) | sign-off `slack` |
| chip_clk insertion min to max, ss / tt / ff | figure | 5.944-6.335 / 3.158-3.377 / 2.071-2.240 ns | 5.711-6.268 / 3.086-3.349 / 2.043-2.217 ns | `make clock-report` |
| chip_clk skew, tt / ff; hclk skew, tt / ff | figure | 0.219 / 0.169; 0.157 / 0.104 ns | 0.263 / 0.174; 0.154 / 0.114 ns | `make clock-report` |
| power by group: macros, clock network, registers, hold buffers, other | figure | 52.2, 22.4, 33.2, 0.7, 26.2 mW | 52.2, 20.6, 19.1, 0.5, 26.4 mW | `make power-groups` |
| clock gates; cells | figure | 83 gates with copies; 40,074 synthesized cells | 197 gates with copies (119 in the RTL); 44,178 synthesized cells | netlist, sign-off `size` |
| cell area; wire length | figure | 677,986 um2; 3.06 m | 722,926 um2; 3.25 m | sign-off `placement`, `routing` |
| hold buffers by class: across a gate, across taps, ingress ports, output ports, SRAM inputs, scan, other | figure | n/a, 910, 194, 309, 56, 138, 303 | 1,500, 753, 220, 42, 86, 277, 162 | `make hold-classes` |
| scan chains | figure | 8, hclk chain 5 of 1,079 flops | 8, hclk chain 4 of 1,079 flops, others 1,437 and 1,438 | `make scan-sim-final` |
| throughput, latency | 80 Mchip/s, at most 528 cycles | 80.0 Mchip/s, 524 cycles | 80.0 Mchip/s, 524 cycles | bench, sign-off goals |
| bench, coverage, mutants | pass; 99.92%, 98.05% | pass: 99.92%, 98.05%, 28/30 and 18/20 | pass: 99.93%, 98.07%, 29/30 and 18/20 | sign-off |
| DRC, LVS, antennas, IR drop | clean, 3% | clean, 0.11% | clean, 0.11% | sign-off |
| spare cells; metal ECO trial | 112 groups in place; clean | 112; clean | 112 groups free; trial on full23's database: routed with 0 violations and 0 antenna violations | `make metal-eco-trial` |

Release 3.0's first layout, run full19 (gates without the ring, commit
66f35e1), drew 126.19 mW with a chip_clk skew of 0.713 ns (record r23).

The release 2.2 results below are kept as they were.

## Release 2.2 results

From run full14 (`make eco-signoff`, clean clone of commit 3112f3a,
runs/r22), against release 2.1's run full12. Every figure through a macro
rests on the SRAMs' typical-only views and fixed power figures and is an
estimate.

| figure | target | release 2.1 (full12) | release 2.2 (full14) | source |
|---|---|---|---|---|
| hold buffers in the layout | at most 1,000 | 1,910 (open) | 1,910 (open) | `make eco-hold-classes` |
| chip_clk skew at ss over the registers | at most 0.50 ns | 0.390 ns | 0.391 ns | `make eco-clock-report` |
| hclk skew at ss | at most 0.40 ns | 0.303 ns | 0.303 ns, 1,079 registers | `make eco-clock-report` |
| power on the workload | at most 140.0 mW | 134.7 mW | 134.7 mW, estimate | sign-off `power`, goal |
| worst data transition at ss | at most 0.70 ns | 0.673 ns | 0.673 ns; every pin of a touched net under 0.70 ns | `make eco-transition-report`, ECO stage |
| latest chip_clk register at ss | no later than 5.942 ns | 6.334 ns (open) | 6.335 ns (open) | `make eco-clock-report` |
| setup slack at ss | at least +0.30 ns | +0.352 ns | +0.352 ns | sign-off `slack` |
| clock nets above the leaf buffers at ss | within 0.40 ns | 0.350 ns | 0.350 ns | `make eco-transition-report` |
| outline; pin positions and order | release 1.2's | every pin at release 1.2's position and shape, pin tables equal | unchanged (abstract's pin tables equal to release 1.2's) | `make eco-release-targets` |
| hold at ss and ff | met | +0.594 / +0.144 ns | +0.597 / +0.144 ns | sign-off `slack` |
| chip_clk insertion min to max, ss / tt / ff | figure | 5.944-6.334 / 3.158-3.377 / 2.071-2.240 ns | 5.944-6.335 / 3.158-3.377 / 2.071-2.240 ns | `make eco-clock-report` |
| chip_clk skew, tt / ff | figure | 0.219 / 0.169 ns | 0.219 / 0.169 ns | `make eco-clock-report` |
| hclk skew, tt / ff | figure | 0.157 / 0.104 ns | 0.157 / 0.104 ns | `make eco-clock-report` |
| power by group: macros, clock network, registers, hold buffers, other | figure | 52.2, 22.4, 33.2, 0.7, 26.2 mW | 52.2, 22.4, 33.2, 0.7, 26.2 mW | `make eco-power-groups` |
| cell area; placed cells | figure | 677,986 um2; 56,501 | 677,986 um2; 56,501 (the spares were already placed) | sign-off `placement` |
| spare cells | figure | 112 groups, 1,792 cells, 14,434 um2 | 18 used (groups 72 and 73), 1,662 gates and flops free | Floorplan document, runs/r22 |
| cells added, moved, resized, removed; nets rerouted | 0, 0, 0, 0; at most 200 | n/a | 0, 0, 0, 0; 80 | sign-off `frozen`, goals |
| hold buffers by class: data between taps, ingress ports, output ports, SRAM inputs, scan, other | figure | 910, 194, 309, 56, 138, 303 | 910, 194, 309, 56, 138, 303 | `make eco-hold-classes` |
| clock trunk on met4/met5 at double width | zero faults | 0 faults on 500 nets | 0 faults on 500 nets | `make eco-check-trunk` |
| scan chains | figure | 8, hclk chain 5 of 1,077 flops | 8, hclk chain 5 of 1,079 flops | `make eco-scan-sim` |
| throughput, latency | 80 Mchip/s, at most 528 cycles | 80.0 Mchip/s, 524 cycles | 80.0 Mchip/s, 524 cycles | bench, sign-off goals |
| bench, coverage, mutants | pass | pass: lines 99.92%, branches 98.04%, 29/30 and 18/20 caught | pass: lines 99.92%, branches 98.05%, 28/30 and 18/20 caught | sign-off |
| DRC, LVS, antennas, IR drop | clean, 3% | clean, 0.11% | clean, 0.11% | sign-off `drc`, `lvs`, `antenna`, `ir` |

The release 2.1 results below are kept as they were.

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
equivalence proof. `make gds views` builds through the ECO stage, the trunk repair stage
(`make trunk-repair`), the GDS and the hand-off views. `make signoff` builds everything from the RTL, runs the project's own
checks (trunk, signal layers, grade, constant registers, scan shift on the
placed and the final netlist, four-state reset, views), the other lane
counts, the long bench run and the clock ratio runs, and the whole sign-off, and then writes the
transition, clock, hold, power-by-group, pin and layout reports and checks
the release targets (`make release-targets`, where a missed target passes
only if `signoff/pending` lists it). It takes about an hour with
`THREADS=4 SIGNOFF_JOBS=8`. `make metal-eco-trial` tries the metal-only
change procedures on a copy of the final database (runs/r19).
`make gate-duty` measures each clock gate's enable duty on the workload, and
`make register-budget POWER_BASE=DIR` the saving of the gates that the
release 2.2 build in DIR lacks (Floorplan document, Power budget).
`make eco-signoff` at commit 3112f3a builds release 2.2.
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
- doc/eco.rst: the release 1.2 ECO (built at commit 317ccc0) and the release 2.2 metal-only ECO (built at commit 3112f3a), their stages and goals
- runs/: the runs that decided something, and the sign-off figures
- tools/README.rst: the tools and which runs each step
