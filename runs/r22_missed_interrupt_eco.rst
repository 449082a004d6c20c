r22: release 2.2, the missed-report interrupt as a metal-only ECO
=================================================================

Release 2.2 adds ``IRQ_CFG.ON_MISSED`` and ``IRQ_STATUS.MISSED`` to release
2.1's routed layout from its spare cells, by the stage of the Release 2.2
ECO document. The documents were changed first, the bench was written from
them apart from the RTL, and the plan was reviewed on the first layout
(Design review document, MR-1 to MR-6).

Patch and bench
---------------

Synthesis of the patched RTL gives 40,081 cells against 40,079, and its
registers are release 2.1's and the two new ones, which the stage checks.
All twelve entries of the patched bench pass, with ``missed_interrupt`` in
the entry of ``reset_bus``. On release 2.1's RTL ``missed_interrupt`` fails
with 71 errors and the bus run with 4, all on bit 4 or ON_MISSED, and the
extended ``missed_count`` fails with 8 (Verification document, Release 2.2).
Coverage is 99.92% of lines and 98.05% of branches. The whole draw of
mutants catches 28 of 30 and 18 of 20 in control logic, with no mutant of
the new logic drawn; three draws limited to the bus side, outside the
configuration, caught all nine new-logic mutants that they drew.

Trials of the stage
-------------------

The trials ran the stage on release 2.1's final database (full12's, equal
to the rebuilt one by its DEF's checksum) and were judged by the stage's
own reports and the sign-off's ``frozen``, ``equiv``, ``slack`` and
``electrical``.

===== =============================================== ==========================================================
trial spares                                          result
===== =============================================== ==========================================================
e1    15 cells, each nearest to the middle of the     0 cells added or moved, 125 nets with new wires, ``equiv``
      pins it joins: ON_MISSED in group 75, the read  and ``frozen`` pass; ``electrical`` fails: ``_2231_/Y``
      data gate in group 80, the IRQ_STATUS decode    0.942 ns (o21ai_1 over 120 um to group 80) and ``_2051_/Y``
      driving two groups directly                     0.918 ns (nand2_1 over 180 um), against 0.75 ns
e2    18 cells: ON_MISSED in group 73, the read data  0 cells added or moved, 72 nets with new wires; no touched
      gates beside their driver, a buf_2 on the       pin over 0.70 ns; ``electrical``, ``slack``, ``frozen``,
      decode, MISSED's OR as a MUX2                   ``equiv`` pass, setup +0.352 ns, hold +0.144 ns
===== =============================================== ==========================================================

The stage reported no slew for e1, since it stopped only on routing,
antennas, cells and chains. It now stops when a pin of a touched net is over
0.70 ns or its capacitance limit at ss; on e1's database that check names
seven pins, ``_2231_/Y`` at 0.93 ns first, and ``make eco-slew-case`` shows
it failing on e2's with a limit of 0.10 ns.

Spares used
-----------

Distances are from the spare to the middle of the standing pins that it
joins, as the stage prints them. Positions are the cells' lower left corners.

==================== ========= ====================== ======== ============================================
spare                master    position (um)          distance joins
==================== ========= ====================== ======== ============================================
``spare_72_sdfrtp_0`` sdfrtp_1 1430.14, 1335.52        44.8 um  ``irq_status[4]``, beside ``irq_status[3]``
``spare_73_sdfrtp_0`` sdfrtp_1 1432.44, 1400.80        51.6 um  ``irq_on_missed``
``spare_73_mux2_0``   mux2_1   1454.06, 1398.08        22.9 um  ON_MISSED's hold
``spare_72_buf_0``    buf_2    1453.60, 1335.52        45.1 um  IRQ_STATUS decode (``_2051_``)
``spare_72_nand2_2``  nand2_1  1432.44, 1332.80        2.2 um   missed event
``spare_72_nand2_1``  nand2_1  1431.06, 1332.80        3.5 um   missed event
``spare_72_nor2_0``   nor2_1   1437.50, 1332.80        7.3 um   missed event
``spare_72_nor2_1``   nor2_1   1438.88, 1332.80        8.7 um   IRQ_STATUS write
``spare_72_nand2_3``  nand2_1  1433.82, 1332.80        3.6 um   clear with ``ahb_hwdata[4]``
``spare_72_and2_0``   and2_1   1439.80, 1330.08        12.8 um  MISSED kept
``spare_72_mux2_0``   mux2_1   1449.00, 1332.80        20.2 um  MISSED's next state
``spare_72_or2_0``    or2_1    1442.56, 1332.80        45.9 um  ``irq`` (``_2492_``)
``spare_73_inv_1``    inv_2    1430.14, 1400.80        49.9 um  IRQ_CFG decode
``spare_73_inv_0``    inv_2    1428.76, 1400.80        51.3 um  IRQ_STATUS decode
``spare_73_nand2_3``  nand2_1  1439.80, 1398.08        42.8 um  read data, IRQ_CFG
``spare_73_nand2_2``  nand2_1  1435.20, 1395.36        50.2 um  read data, IRQ_STATUS
``spare_73_nand2_1``  nand2_1  1433.82, 1395.36        51.5 um  read data, either
``spare_73_or2_0``    or2_1    1445.32, 1398.08        36.9 um  read data bit 4 (``_2231_``)
==================== ========= ====================== ======== ============================================

The flops hang on ``clknet_leaf_5_hclk_root`` (beside ``u_ahb_slave.code_issue``,
4.8 um) and ``clknet_leaf_7_hclk_root`` (beside ``u_cdc.code_addr_held[6]``,
19.3 um), and go into chain 5 ahead of those two flops.

Routing
-------

The stage touched 40 nets: the 21 nets of the change, the standing nets that
it reads or splits, the two leaf clock nets, two reset nets and the tie nets
of the spares. Seven of them (the leaf clock, reset and other nets of more
than eight pins that only gained a pin) kept their wires. Detailed routing
left no violation in one pass and no antenna violation, and 72 nets have new
wires. A comparison of release 2.1's GDS and release 2.2's (a one-off script
with the layout viewer's Python module, not a project check) finds the same
cell and macro instances at the same places, no new cell, and changes in the
top cell only on met1 to met4 (layers 68/20 to 71/20) and in the number of
via instances. Over a box of 200 x 220 um around groups 72 and 73, where
every change lies, the flattened layouts differ only on mcon, met1, via,
met2, via2, met3, via3 and met4; li1 and every layer below it are equal.

================ ============ ============ ============================
via cell         release 2.1  release 2.2  layers
================ ============ ============ ============================
``VIA_L1M1_PR``  193,990      194,006      li1 pad on a pin, mcon, met1
``VIA_M1M2_PR``  204,329      204,392      met1, via, met2
``VIA_M2M3_PR``  87,900       87,936       met2, via2, met3
``VIA_M3M4_PR``  52,173       52,201       met3, via3, met4
================ ============ ============ ============================

Result
------

full13 is ``make eco-signoff`` from a clean clone of commit 6fc67ce, with
``--record``. It rebuilt release 2.1's final database (its DEF equal to
full12's), applied the ECO and wrote the views. The sign-off command ended
``SIGNOFF PASS daruma_ris_eco: 29 passed``, with ``frozen`` (base layers,
placement, pins, pin order, outline, ports, and the clock tree with its two
allowed sinks), ``equiv`` (6 of 6, against the synthesis of the patched RTL)
and ``rtl`` (7 of 7; one compare point of 33,937, ``u_ingress.flag_value``,
rests on random cycles as in release 2.1) among them. Every own check passed
but the release targets, whose script looked for release 1.2's copy of the
ECO's pin table under the ECO's path and stopped::

    release_targets: FAIL build/eco/pins_signal.rst: no copy at 317ccc0

The script now takes the released copy's path with each table (commit
3112f3a), and on full13's build it passes with the two listed misses, the
pin tables equal and 312 pins at their assignment, while
``eco-release-targets-case`` shows a differing table failing.

full14 is ``make eco-signoff`` from a clean clone of commit 3112f3a, with
``--record``. Its ECO'd DEF has the same checksum as full13's, its recorded
figures equal full13's, the sign-off command ended ``SIGNOFF PASS
daruma_ris_eco: 29 passed``, and every own check passed (the target exited
0): trunk 0 faults on 500 nets, signal layers, the slew case, scan shift
through all eight chains of the ECO'd netlist, four-state reset on the
patched RTL and on the ECO'd netlist, views, the transition, clock, hold,
power and pin reports, the release targets with the two listed misses and
their cases, the 13 ratio runs and ``missed_count`` to saturation (627 s).
From its log::

    PASS  equiv        6 of 6 items passed, 221 s
    PASS  electrical   19 of 19 items passed, 331 s
    PASS  slack        42 of 42 items passed, 354 s
    PASS  frozen       8 of 8 items passed, 393 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  rtl          7 of 7 items passed, 834 s
    PASS  lvs          11 of 11 items passed, 1109 s
    PASS  drc          3 of 3 items passed, 1811 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS daruma_ris_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    release_targets: every target met or listed

The release run on full14's build (``signoff run --release`` in the clone
at 3112f3a) ended ``SIGNOFF PASS daruma_ris_eco: 30 passed``, with the
record 20 of 20 (``lock`` is not applicable in the clone; ``signoff lock``
passes on the checkout). The release run on full13's build gave the same.

======================================= ==================== ====================
figure                                  release 2.1 (full12) release 2.2 (full13)
======================================= ==================== ====================
setup slack at ss                       +0.352 ns            +0.352 ns
hold slack at ss / ff                   +0.594 / +0.144 ns   +0.597 / +0.144 ns
power on the workload                   134.7 mW             134.7 mW
chip_clk skew at ss                     0.390 ns             0.391 ns
hclk skew at ss / tt / ff               0.303 / 0.157 /      0.303 / 0.157 /
                                        0.104 ns             0.104 ns
hclk registers                          1,077                1,079
latest chip_clk register at ss          6.334 ns             6.335 ns
worst data transition at ss             0.673 ns             0.673 ns
clock nets above the leaf buffers       0.350 ns             0.350 ns
hold buffers                            1,910                1,910
cell area; placed cells                 677,986 um2; 56,501  677,986 um2; 56,501
trunk check                             0 faults, 500 nets   0 faults, 500 nets
pins                                    release 1.2's        release 1.2's
scan chains                             8; chain 5 1,077     8; chain 5 1,079
cells added, moved, resized, removed    n/a                  0, 0, 0, 0
nets rerouted                           n/a                  80
coverage lines / branches               99.92% / 98.04%      99.92% / 98.05%
mutants caught, all / control           29/30, 18/20         28/30, 18/20
DRC, LVS, antennas, IR drop             clean, 0.11%         clean, 0.11%
======================================= ==================== ====================

The mutant draw differs with the design, and its two survivors in the whole
draw (``port1_en`` of the code bank stuck at 1 and ``line_start`` without
reset) are release 2.1's logic, reasoned in the Verification document.

Not run: the lane runs at 32 and 48 lanes on the patched copy (the change is
on the bus side and the lane count does not reach it), a gate-level run of
``missed_interrupt`` apart from the sign-off's ``gatesim``, and shift-mode
timing of the new flops beyond the sign-off's ``slack``.
