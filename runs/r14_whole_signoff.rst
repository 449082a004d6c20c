r14: whole sign-off runs full3 and full4
========================================

Both runs were made by ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``
from a clean clone, with an empty home folder and a build folder of their
own, on the frozen RTL of record r13 and the closure work of records r10 to
r12. Each rebuilt everything from the RTL to the GDS and the hand-off views,
ran the project's own checks, the lane and long bench runs and the whole
sign-off command, and then wrote the transition, clock, hold, pin and
layout reports. full3 ran at commit 3d36e0b (sign-off jobs 10, 28 minutes
in all), full4 at commit cdefa09 (sign-off jobs 12, 26 minutes).

full3
-----

Every check but one passed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 326 s
         fail slew/func/tt_025C_1v80: 150.56 ps (at most 150),
              u_correlator.u_detector.s1_phase1[27]$_DFF_P_/CLK; 21 of 11121 pins over
   SIGNOFF FAIL daruma_ris (not signed off): 27 passed; failed: clocks

The 21 pins are the register clock pins of one leaf net of the detector's
gated clock (``clknet_leaf_8_u_correlator_u_detector__00002_``), 21 pins
and a diode over 385 um of wire behind a clkbuf_16. The tree builder aims
its leaves at 0.20 ns at ss on its own wire estimate, and this net reached
0.239 ns at ss on extracted wires, 150.56 ps at tt.

Two fixes were tried on the placement of full3, each through routing, the
ECO and the clock, slack and electrical checks alone:

================================= ============== ============ ==============
trial                             clocks check   trunk check  setup, hold
================================= ============== ============ ==============
tree builder at 0.18 ns           pass           7 faults     pass
leaf nets over 0.22 ns split      pass           pass         +0.305, +0.139
================================= ============== ============ ==============

A tighter target for the tree builder moved every tree, and the trunk check
failed on nets in the detector's gate taps. Commit cdefa09 keeps the second:
in the first ECO round a leaf net whose slowest register clock pin is over
0.22 ns at ss gets a second clkbuf_16 on the same net, at the middle of its
far half, which moves behind it. Macro clock nets are left alone. Two nets
were split (21 and 26 pins), and the later rounds repaired the hold.

full4
-----

.. code-block:: text

   PASS  slack        42 of 42 items passed, 200 s
   PASS  clocks       16 of 16 items passed, 326 s
   PASS  drc          3 of 3 items passed, 1248 s
   PASS  lvs          11 of 11 items passed, 711 s
   SIGNOFF PASS daruma_ris: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable because a clean clone outside the
project's own folder has no locked files beside it. The record check was
not applicable because the run wrote runs/signoff.csv. The project's own
checks gave:

=========================== ===================================================================
check                       full4
=========================== ===================================================================
``check-trunk``             pass, 332 trunk nets on met4 and met5 at twice the width
``check-layers``            pass, 63,543 signal nets on met1 to met4
``check-grade``             pass
``check-constant-registers`` pass, 11,121 flip-flops, none constant
``scan-sim``, ``scan-sim-final`` 8 of 8 chains shift, on the placed and on the final netlist
``xprop``                   pass
``check-views``             pass, 12 views, LEF abstract as the pin table gives it
``lanes``, ``bench-long``   26 runs at LANES = 24, 32, 40 and 48 pass, REP_MISSED saturates
``transition-report``       **fail**: clock nets above the leaf buffers
=========================== ===================================================================

.. code-block:: text

   transition_report: FAIL clock nets above the leaf buffers: worst 0.615 ns at
       clkbuf_1_5__f_chip_clk_tap_10/A, limit 0.40 ns, 63 of 1246 pins over
   transition_report: pass leaf clock nets: worst 0.238 ns at u_buffer.g_macro[0].u_sram.u_macro/clk0
   transition_report: pass listed SRAM pins: worst 0.549 ns at u_correlator.u_code_bank.u_sram.u_macro/addr0[6]
   transition_report: pass data nets: worst 0.642 ns at u_correlator.g_group[1].u_group.g_lane[0].u_lane._386_/A

The sign-off's electrical check passes because it holds clock nets to the
Liberty limit, and the project's report holds the nets above the leaf
buffers to the requirement's 0.40 ns. The three attempts on this class are
in record r12, and the miss stands in signoff/pending.

Before and after
----------------

============================== ================== ===================
figure                         full2 (43eb186)    full4 (cdefa09)
============================== ================== ===================
verdict                        FAIL               PASS
setup at ss, worst item        -1.09 ns recovery  +0.305 ns
hold, worst corner (ff)        +0.139 ns          +0.139 ns
data transitions, worst        0.871 ns, 3 over   0.642 ns, 0 over
clock above the leaves, worst  0.788 ns, 258 over 0.615 ns, 63 over
leaf clock nets, worst         0.516 ns, 9 over   0.238 ns, 0 over
DRC markers                    13 (npc.2)         0
trunk nets, faults             296, 0             332, 0
cells after synthesis          40,519             40,072
utilization                    47.4%              47.5%
hold buffers in the layout     2,208 (ECO alone)  1,999 (all stages)
chip_clk skew at ss            0.895 ns (clocks)  0.861 ns (registers)
power, workload (estimate)     147.9 mW           149.7 mW
static IR drop (estimate)      0.14%              0.14% (2.5 mV)
============================== ================== ===================

Clock arrivals at the registers, by ``make clock-report`` on the final
database, each corner on its own extraction:

======== ============ ====== ====== ====== =====
clock    corner       min    mean   max    skew
======== ============ ====== ====== ====== =====
chip_clk ss_100C_1v60 4.888  5.295  5.749  0.861
chip_clk tt_025C_1v80 2.665  2.844  3.053  0.388
chip_clk ff_n40C_1v95 1.780  1.878  2.007  0.227
hclk     ss_100C_1v60 2.580  2.797  3.056  0.477
hclk     tt_025C_1v80 1.364  1.474  1.613  0.249
hclk     ff_n40C_1v95 0.886  0.958  1.051  0.166
======== ============ ====== ====== ====== =====

All times are in ns. In the table above, full2's skew is the sign-off
clock check's figure and full4's the clock report's over the registers.
The SRAM clock pins arrive 0.140 ns before the
register mean at ss. Every figure through a macro rests on the SRAMs'
typical-only views and is an estimate, as are power and IR drop, which use
the requirements' fixed macro figures.
