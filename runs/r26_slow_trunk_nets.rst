r26: the slow clock nets above the leaf buffers
===============================================

Release 3.0 (run full23, record r24) left 41 pins of clock nets above the
leaf buffers over the grade's 0.40 ns at ss, on seven nets: a clkbuf_16 of
the detector's announce gate tree driving six leaf buffers over 700 um of
double-width wire (0.481 ns), the tree roots of two ingress gates, the
crossing's held-configuration gate and a ring row gate copy (0.419 to
0.455 ns), one level of the hclk tree whose two loads lay 962 um apart
(0.425 ns) and a lane gate driving two leaf buffers (0.407 ns). The clock
tree stage had left each over its 0.27 ns aim on the estimate, because a
copy at a group of loads would have taken the net above over it too.

The change
----------

Commit 2551673 adds a step to the ECO stage, before the tap balance
(Floorplan document, Clock distribution): on extracted wires at ss, a trunk
net whose slowest pin is over 0.36 ns gets a copy of its driver beside the
driver on the same input net, and the copy takes the half of the loads on
the far side of their longer extent; a net whose only load is more than
300 um away gets a repeater halfway. Planned trunk cells other than the
taps are left to the tap balance. The same commit connects an antenna
diode at a pin of a held trunk net with the hold lifted: the first trial
stopped there (ODB-0373 on ``chip_clk_macro_1`` in the first repair round),
since the new routing left that net's pin within a tenth of its antenna
limit.

Runs
----

Every run took release 3.0's build up to the routing stage, rebuilt from a
clean clone of b962234 (run base, whose database gives full23's figures:
47 trunk faults on 892 nets, 0.481 ns above the leaves, data 0.669 ns).

====== ======= ============================================== ===========================================
run    commit  change                                         result
====== ======= ============================================== ===========================================
base   b962234 release 3.0's flow, ``make eco``               full23's figures
w1     trial   copies beside the driver only                  stopped: a copy's name was taken
w1     trial   with free names                                stopped: antenna diode on a held trunk net
w1     2551673 clock gates copied too, a repeater for a lone  above the leaves 0.353 ns, skew 0.528 ns,
               far load, diode on a held net                  hclk skew 0.422 ns, trunk 80 faults
full24 2551673 w1's build in a clean clone, ``make signoff``  SIGNOFF PASS; own checks trunk (80
               with --record                                  faults) and signal layers (one net) fail
====== ======= ============================================== ===========================================

In w1 the first pass split 14 nets (13 behind a copied clock buffer, one
lane gate copied with its enable) and the second put a repeater on the
copied hclk net, whose one load was 1,356 um away. The tap balance then
started from taps up to 0.3 ns earlier, since the slowest gated trees had
set the latest registers, and the early leaf stages left 4 leaves more than
0.45 ns before the latest register against full23's 48. The hold repair
added 2,176 cells in five rounds (full23: 2,217).

Transitions at ss on extracted wires (``make transition-report``):

=============================== ============== ==============
class                           full23         full24
=============================== ============== ==============
clock nets above the leaves     0.481 ns, 41   0.353 ns, 0
                                pins over      pins over
leaf clock nets                 0.205 ns       0.205 ns
listed SRAM pins                0.625 ns       0.625 ns
data nets                       0.669 ns       0.673 ns
=============================== ============== ==============

The split brought the registers behind the crossing's held-configuration
gate (``clknet_0_u_cdc__007_``, 0.486 ns before) earliest of hclk, while the
pending report copy stays late by design, so the hclk skew at ss rose from
0.242 to 0.422 ns, over release 2.1's target of 0.40 ns (listed). The trunk
mend left 80 faults on 21 of 888 nets, against 47 on 10 of 892, on gate
copies, two hclk tree nets, two level-repair nets and tap nets of taps 5
and 11. Two of them, with 5 faults, are nets that lost half their loads to
a copy (``clknet_1_0__f_u_ingress__00001_``, ``clknet_0_u_ahb_slave_u_regs__0004_``);
none is a net that the split made.

Sign-off run
------------

full24 is ``make signoff`` with ``--record`` on a clean clone of 2551673,
with w1's build, whose stage stamps match up to the eco stage. Every check
of the sign-off command passed::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS daruma_ris: 28 passed; not applicable: lock, frozen, rebuilt,
     levels, faults, record

Among the own checks the transition report passed for the first time since
release 2.2, and two failed:

- trunk check: 80 faults on 21 of 888 nets (above);
- signal layers: ``net6599``, the output of an ingress rebuffer that the
  routing stage made, has 3 pieces on met5 (one wire and two vias at
  x 535 to 546 um, y 1099 um), 20 um from the 4 faults of
  ``chip_clk_spine_5_feed_1``. full23's layout routed the same net on met1
  to met4. The eco stage's trunk mend clears the signal wires near a fault
  and routes them again together with the faulty trunk nets, in a detailed
  route whose layer range reaches met5 (``mend_trunk`` in
  ``flow/trunk_routing.tcl``). Read from the script, that is the likely way
  for a signal onto met5; no run has shown it.

``make release-targets`` failed only on the hclk skew (0.422 ns), which
was not yet listed in ``signoff/pending`` when the run started; the other
misses were listed. The lane runs (26), the long bench runs and the clock
ratio runs (13) passed, and so did the grade check, the constant registers,
the scan shift on the placed and the final netlist (8 chains, hclk chain 4
of 1,079 flops), the four-state reset simulation and the views.

full24 is not released: its layout puts a signal on met5, which the
requirements reserve for power straps and clock trunks. Release 3.0 (full23)
stays the release, and ``runs/signoff.csv`` keeps its figures.

Against release 3.0
-------------------

======================================= ==================== ====================
figure                                  release 3.0 (full23) full24 (2551673)
======================================= ==================== ====================
power on the workload                   118.70 mW            118.58 mW
power by group: macros, clock network,  52.20, 20.55, 19.09, 52.20, 20.49, 19.07,
registers, hold buffers, other          0.46, 26.40 mW       0.50, 26.32 mW
setup slack at ss, hold (worst)         +0.424, +0.142 ns    +0.473, +0.141 ns
chip_clk insertion at ss                5.711 to 6.268 ns    5.306 to 5.834 ns
chip_clk skew ss / tt / ff              0.557, 0.263, 0.174  0.528, 0.292, 0.219
hclk skew ss / tt / ff                  0.242, 0.154, 0.114  0.422, 0.209, 0.143
clock nets above the leaves at ss       0.481 ns, 41 pins    0.353 ns, 0 pins
worst data transition at ss             0.669 ns             0.673 ns
hold buffers                            3,040                3,009
trunk faults                            47 on 10 of 892 nets 80 on 21 of 888 nets
signal layers                           pass                 3 pieces on met5
cell area; wire length                  722,926 um2; 3.25 m  723,554 um2; 3.22 m
clock gates in the layout               197                  198
pins; outline                           equal; kept          equal, 0 of 312 off;
                                                             kept
======================================= ==================== ====================

Every figure through a macro rests on the SRAMs' typical-only views and is
an estimate. The SRAM clock pins arrive 0.112 ns after the chip_clk register
mean at ss in full24 (full23: 0.100 ns).

Not run: a mend of the met5 signal net, a leaf stage for early hclk
registers, and a second sign-off with them.
