r19: spare cells for metal-only changes
=======================================

The placement stage now adds groups of spare gates and scan flops over
every region of logic (``flow/spares.tcl``, Floorplan document, Spare
cells), and ``flow/metal_eco.tcl`` holds the procedures that use them in a
change of the metal layers alone. Each layout below was built with ``make
gds views THREADS=4`` from the sources of release 1.2 as they stand in the
tree (release 2.0 in progress), and compared with a build of the same
commit without spares (base).

Layouts
-------

Layout 1 had 102 groups, each laid out in two rows from its tie cell. The
routing stage stopped at once, because setting the nets aside for the
trunk pass disconnects pins, which odb refuses on a cell under dont_touch:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term LO of dont_touch instance spare_0_tie

``set_nets_aside`` now frees the cells under dont_touch on the nets that it
sets aside and holds them again with the nets. The layout then routed, but
the ECO stage's trunk mend left 8 router violations on met5 between the
trunk nets of the clock gates of lane groups 0 and 4, and the views stopped
in extraction:

.. code-block:: text

   [WARNING RCX-0572] Net u_correlator.g_group\[0\].u_group._0002_ touches metal of another net.
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

No spare stood within 15 um of the markers, and the base layout of the
same commit closed, so the spares changed the outcome only by moving the
placement that the routing started from. Layout 2 laid out each group as
a row of gates with the tie cell in their middle and the flops above it,
which shortens the tie nets, and routed clean. Its distances from the
cells to their groups showed the sparse strips poorly served (95th
percentile 387 um in the west strip), so layout 3 cuts a part again while
its cells spread over more than 300 um, which gave 112 groups. Layout 3
is the one that the sources now build.

=========================================== ============ ============ ============
figure                                      base         layout 2     layout 3
=========================================== ============ ============ ============
spare groups, cells                         none         102, 1,632   112, 1,792
spare area, share of placed cells           none         13,145 um2,  14,434 um2,
                                                         2.1%         2.3%
utilization as placed (cells, taps, macros) 45.6%        n/a          45.9%
utilization as routed (clock report)        46.3%        n/a          46.6%
register setup slack, flow extraction       +0.146 ns    +0.479 ns    +0.199 ns
router violations after the ECO stage       0            0            0
setup slack (sign-off, func and shift)      +0.306 ns    +0.474 ns    +0.316 ns
hold slack (sign-off)                       +0.141 ns    +0.140 ns    +0.134 ns
sign-off ``clocks``, worst port register    0.559 ns,    0.693 ns,    0.654 ns,
skew at ss (limit 0.5 ns)                   2 over       5 over       17 over
clock pins at tt (limit 150 ps)             pass         355.7 ps,    pass
                                                         10 over
sign-off ``electrical``                     n/a          pass         0.768 ns,
                                                                      2 pins over
``make check-trunk``                        83 faults,   45 faults,   57 faults,
                                            468 nets     437 nets     505 nets
=========================================== ============ ============ ============

The failures in the lower rows are those of the base flow, which moves from
layout to layout and is not closed at this commit. The port skew fails in
the base layout too. In layout 2 the ECO stage swapped the leaf buffer of
the chip_clk reset synchronizer for a clkdlybuf4s50_1, and that leaf also
drove eight registers of the code write data, which then saw 0.55 ns edges
at ss. In layout 3 a buf_1 from the ECO stage's repair drives a scan link
of 200 um to ``u_correlator.u_detector.s5_meet[62]``, 18 ps over the limit.
The trunk faults are narrow or low wires of clock gate trunks in the lane
groups, in the base layout as well. None of these nets reaches a spare.

Checks of layout 3
------------------

The sign-off run was ``signoff run signoff/daruma_ris.toml -D build=build
--only logic,timing,layout,lvs``. It needed no entry for the spares:
``structure`` passes their open outputs and tied inputs, ``constrained``
and ``crossings`` pass the flops whose clock pins are tied, and ``equiv``
and ``rtl`` pass the netlist with them.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 219 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst u_correlator.u_detector.s5_meet[62]$_DFF_P_/SCD 0.7682 ns (at most 0.75)
   FAIL  clocks       15 of 16 items passed, 379 s
         fail port_skew/func/ss_100C_1v60/chip_clk: 0.65447 ns (at most 0.5), u_canceller.u_notch_adapt.w_i[6]$_DFFE_PN0P_/CLK at 6.266, mean 5.611; 17 of 1485 port registers over
   PASS  lvs          11 of 11 items passed, 666 s
   SIGNOFF FAIL daruma_ris (not signed off): 19 passed; failed: clocks, electrical; not applicable: frozen

================================= ======== ===================================================
check                             result   note
================================= ======== ===================================================
check-constant-registers          pass     reads the synthesized netlist, which has no spares
check-floorplan                   pass     11,132 scan flops on scan_en, 224 idle spare flops
equivalence                       pass     placed netlist against the RTL
scan-sim, scan-sim-final          pass     8 chains each, 0 wrong bits
xprop                             pass     2,600 samples, no unknown output
check-layers                      pass     57,915 signal nets on met1 to met4
check-trunk                       fail     57 faults on 505 trunk nets, as in the base layout
sign-off, 21 checks               19 pass  ``clocks`` and ``electrical`` fail as above
sign-off ``drc``, run apart       pass     3 of 3 items in 1,188 s, the tie cells' padding held
================================= ======== ===================================================

The place stage's constraint check counted the spare flops' clock pins as
unclocked (204 pins in layout 1), since the timer does so for a pin tied
to a constant. It now checks register clock pins itself and lists only
those that take no clock and are not held constant.

Metal-only trial
----------------

``make metal-eco-trial`` copies the final database to
``build/metal_eco/start.odb`` and runs ``flow/metal_eco_trial.tcl`` on the
copy in 22 s. The spare flop nearest the middle of the core,
``spare_34_sdfxtp_0``, takes (a OR NOT b) of the detector registers
``s2_pair[40]`` and ``s2_pair[32]`` through ``spare_35_inv_1`` and
``spare_34_nand2_3``. Its clock pin moves to ``clknet_leaf_24_chip_clk_tap_7``,
the leaf net of ``s2_pair[40]``, 39 um away, and it joins the scan chain
ahead of that register.

.. code-block:: text

   metal eco: 10 nets touched, 2 of them keep their wires
   metal eco: routing pass 1 leaves 0 violations
   metal eco: 0 antenna violations
   metal eco: 0 cells added, moved, turned or changed, 6 pins moved, 35 nets with new wires, 8 scan chains whole

The ten touched nets are the two register outputs, three new nets, the two
tie nets that lost pins, the leaf clock net, and the scan link and scan
enable net of the chain. The leaf clock and scan enable nets keep their
wires and gain the new pins. The detailed router's first pass left 77
violations and its second none; 25 neighbours of the touched nets got new
wires.

=============================================== ============ ============
figure (flow extraction)                        start        after
=============================================== ============ ============
setup slack at ss, register to register         +0.199 ns    +0.199 ns
setup slack at ss, all paths                    -1.482 ns    -1.482 ns
hold slack at ss and ff (minimum rules)         +0.526 /     +0.526 /
                                                +0.132 ns    +0.132 ns
new flop's data pin, setup at ss / hold at ff   n/a          +10.206 /
                                                             +0.283 ns
new scan link, hold at ff                       n/a          +0.239 ns
slew and capacitance violators                  unchanged    unchanged
=============================================== ============ ============

The worst of all paths is one of scan_en into hclk registers, which the
flow's constraints leave free and no sign-off mode times.

In a session on the same copy, a spare NAND2 moved by one site and given
the nand2_2 master was reported by the cell check as one fault. Its master
could be changed only after its dont_touch was taken off
(``ODB-0368``).

Not run
-------

``gatesim``, ``bench``, ``coverage`` and ``mutants``, the transition,
clock and hold reports, and the lane, long and ratio runs were not run.
The trial's result was judged by the flow's own extraction and checks
only: no sign-off, GDS or LVS of it was made.
