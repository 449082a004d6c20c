r27: signals off met5, the trunk mend and early hclk leaves
==========================================================

The flow from commit 2551673 (record r26, run full24) ended SIGNOFF PASS, but
against release 3.0 (run full23) its layout put one signal net on met5
(``net6599``, an ingress rebuffer's output, 3 pieces at x 535 to 546 um,
y 1099 um), left 80 trunk faults on 21 of 888 trunk nets (full23: 47 on 10
of 892) and raised the hclk skew at ss from 0.242 ns to 0.422 ns, over the
0.40 ns target. The project's own signal layer check and trunk check both
fail on full24's database (``make check-layers``, ``make check-trunk``).

Causes
------

- Signals on met5. The passes that route the trunk together with other nets
  run with met5 in range: the pass on every layer after the held trunk, the
  trunk mend and the last pass for antennas. The router moves standing wires
  to make way, and the trunk mend routed the signal nets that it cleared
  beside each fault in one pass with the faulty trunk nets. Any of these can
  leave a signal on met5. No run showed which one placed ``net6599``; in the
  runs below the guard found 3 signal nets on met5 after the routing stage's
  passes and one after each of two of the ECO stage's routings, none of them
  ``net6599``.
- Trunk faults. The mend routed up to 6,800 cleared signal nets in the same
  pass as the faulty trunk nets, and kept whatever its fourth attempt left:
  in full24's ECO stage the faulty nets went from 45 to 85, 87 and 106 in the
  first call. The split of slow trunk nets put each copied clock gate at its
  driver's place, and the ECO stage legalized it without the six free sites
  on each side that the routing stage gives clock gates, so copies of the
  ring's row gates stood against their drivers.
- hclk skew. The split made the registers behind the crossing's
  held-configuration gate the earliest of hclk, and the ECO stage had leaf
  stages for early chip_clk registers only.

Changes
-------

============ ==================================================================
commit       change
============ ==================================================================
22bc472      the router hook gives every signal net the layer range met1 to
             met4, which the router keeps in every pass, met5 in range or not
5b0eb3b      trunk mend: cleared signal nets set aside while the faulty trunk
             nets route, then routed on met1 to met4 with the trunk held;
             after the passes around the trunk, every signal net with wire on
             met5 is routed again on met1 to met4 with the trunk held; clock
             gate padding in the ECO stage; early hclk leaves get stages
             (bar 0.30 ns, aim 0.20 ns, out at 0.10 ns)
d02f619      the mend keeps the wires of its attempt with the fewest trunk
             faults, the start included, as detached copies
638db2f      a pass on every layer, trunk first, after each reroute of signal
             nets with the trunk held
============ ==================================================================

Trials on full24's final database
---------------------------------

Each trial read full24's ``6_final.odb``, held the ports' trunk nets as the
routing does, ran the mend on the other trunk nets and then the met5 guard,
and counted with the trunk check's rule (start: 80 faults on 21 nets, one
signal net on met5).

===== ================================================ ====================== =============
trial mend                                             faults after the mend  signals on met5
===== ================================================ ====================== =============
t1    signals set aside, then routed with trunk held   34 on 12 nets          0
t2    t1, sound trunk nets held as grown blockages     84 on 14 nets          0
t3    t1, sound trunk held without growth              70 on 16 nets          0
t4    t1, signals cleared from the first attempt on    83 on 25 nets          0
t5    t1, keeping the attempt with the fewest faults   11 on 5 nets           0
===== ================================================ ====================== =============

In t1 the faulty nets went 21, 15, 14, 26 and 12 over the attempts: the router
moved sound trunk wires while it routed the faulty ones. Held as blockages
(t2, t3), the sound trunk pushed the faulty nets onto met2 and met3 and into
narrow jogs. t5's attempts left 47, 40, 11 and 17 faults, and the mend put
back the wires of the third. A check of t5's database with the router's
check-only mode found one met1 short between a signal net and a gate copy's
tree net, at the trunk's pin access, which the held trunk leaves open; a pass
on every layer now follows each reroute with the trunk held (638db2f).

Layout runs
-----------

Each run is ``make eco`` in a clean clone of its commit, with full24's build
up to the clock tree stage (``make`` rebuilt the routing and ECO stages,
since their inputs changed). w4 ran on a trial commit on top of 638db2f
that gave ``route_open_trunk``'s reroute rounds the mend's copy of the best
wires; it is not in the history.

====== ======= ============================================== =============================================
run    commit  flow                                           result (own checks on the ECO stage's database)
====== ======= ============================================== =============================================
w2     5b0eb3b signals guard, mend with signals set aside,    signal layers pass; trunk 66 faults; chip_clk
               padding, hclk leaves                           skew 0.426 ns, hclk 0.327 ns; latest 5.987 ns
w3     638db2f w2 and the mend's best attempt, pass on every  signal layers pass; trunk 41 faults on 4 of 870
               layer after each held reroute                  nets; chip_clk skew 0.528 ns, hclk 0.326 ns;
                                                              latest 5.962 ns; 3,255 hold buffers
w4     trial   w3 and the trunk-first rounds' best round      signal layers pass; trunk 41 faults on 5 of 877
                                                              nets; chip_clk skew 0.406 ns, hclk 0.417 ns;
                                                              latest 6.111 ns; 3,252 hold buffers
====== ======= ============================================== =============================================

w4 kept the trunk-first rounds' best round as well (the routing stage's
rounds left 15, 34 and 9 faults against 6 after the first route, and put back the
first), and its routing stage ended with 6 faulty trunk nets against w3's
19. Its ECO stage ended with the same 41 faults, an hclk skew over the
target (one leaf at 3.054 ns against a latest of 3.471 ns) and the latest
chip_clk register 0.15 ns later than w3's, so that change was not committed, and the
flow at 638db2f builds w3.

In w3 the mend of the routing stage put the start back (35 faults; its
attempts left 330, 247, 288 and 58), and in the ECO stage it kept the start
or an earlier attempt in three of its calls. The guard routed again 3 signal
nets after the routing stage and one after each of two of the ECO stage's
routings; every check after it found none. The early leaf stages put 23
stages in front of 20 of the 27 early hclk leaves in the first pass and 3
more in the second, and after three passes
10 hclk leaves were still more than 0.30 ns before the latest on the ECO
stage's extraction, and 4 chip_clk leaves more than 0.45 ns.

w3's four trunk nets with faults are ``clknet_leaf_0_chip_clk_tap_11`` (25
faults), ``clknet_7_1__f_hclk_root`` (10), ``chip_clk_head_1`` (4) and
``chip_clk_head_3`` (2); none is on a copy of the ring's row gates.

Sign-off run
------------

full25 is ``make signoff`` with ``--record`` on a clean clone of 638db2f with
w3's build, whose stage stamps match up to the ECO stage.
Every check of the sign-off command passed::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS daruma_ris: 28 passed; not applicable: lock, frozen, rebuilt,
     levels, faults, record

Among the own checks the signal layer check passed (63,475 signal nets on
met1 to met4 only, 870 trunk nets left out) and the trunk check failed with
41 faults on 4 of 870 nets. ``make release-targets`` failed on the latest
chip_clk register (5.962 ns against 5.942 ns), which was not listed in
``signoff/pending`` when the run started; with the row added it passes, the
other misses listed. The lane runs (26), the long bench runs and the clock
ratio runs (13) passed, and so did the grade check, the constant registers,
the scan shift on the placed and the final netlist (8 chains, hclk chain 4
of 1,079 flops), the four-state reset simulation and the views (fast,
typical and slow chip_clk to ``out_valid`` 2.583, 3.946 and 7.420 ns).

Against release 3.0
-------------------

Figures through a macro rest on the SRAMs' typical-only views and are
estimates.

========================================= ======================== ========================= =========================
figure                                    release 3.0 (full23)     full24 (2551673)          full25 (638db2f)
========================================= ======================== ========================= =========================
signal layer check                        pass                     fails: net6599 on met5    pass
trunk check                               47 faults on 10 of 892   80 faults on 21 of 888    41 faults on 4 of 870
hclk skew at ss (target 0.40 ns)          0.242 ns                 0.422 ns                  0.326 ns
chip_clk skew at ss (target 0.50 ns)      0.557 ns                 0.528 ns                  0.528 ns
clock nets above the leaves (0.40 ns)     0.481 ns, 41 pins over   0.353 ns                  0.365 ns
latest chip_clk register (5.942 ns)       6.268 ns                 5.834 ns                  5.962 ns
worst data transition at ss (0.70 ns)     0.669 ns                 0.673 ns                  0.680 ns
hold buffers (1,000; 1,910 held)          3,040                    3,009                     3,255
power on the workload (125.0 mW)          118.70 mW                118.58 mW                 118.91 mW
setup slack at ss (+0.30 ns)              +0.424 ns                +0.473 ns                 +0.381 ns
hold slack, worst corner                  +0.142 ns                +0.141 ns                 +0.144 ns
cell area; wire length                    722,926 um2; 3.25 m      723,554 um2; 3.22 m       726,367 um2; 3.27 m
chip_clk insertion ss / tt / ff           5.711-6.268 /            5.306-5.834 /             5.433-5.962 /
                                          3.086-3.349 /            2.868-3.160 /             2.927-3.211 /
                                          2.043-2.217 ns           1.898-2.117 ns            1.929-2.131 ns
hclk skew tt / ff                         0.154 / 0.114 ns         0.209 / 0.143 ns          0.134 / 0.094 ns
power by group: macros, clock network,    52.2, 20.6, 19.1, 0.5,   52.2, 20.5, 19.1, 0.5,    52.2, 20.4, 19.1, 0.6,
registers, hold buffers, other (mW)       26.4                     26.3                      26.6
bench, coverage, mutants                  pass; 99.93%, 98.07%     pass; 99.93%, 98.07%      pass; 99.93%, 98.07%
DRC, LVS, antennas, IR drop               clean, 0.11%             clean, 0.11%              clean, 0.11%
========================================= ======================== ========================= =========================

full25 meets the signal layer check, which full23 met and full24 failed;
its 41 trunk faults are fewer than release 3.0's 47 (the requirement is
zero), its hclk skew is within the 0.40 ns target, and its chip_clk skew,
clock nets above the leaves and latest chip_clk register are better than
release 3.0's. Four figures are worse
than release 3.0's: the hold buffers (3,255 against 3,040, a listed miss;
the early hclk leaf stages took the pair from the committed to the held
configuration from 57 to 110 buffers), the setup slack (+0.381 ns against
+0.424 ns), the power (118.91 against 118.70 mW) and the worst data
transition (0.680 against 0.669 ns), the last three within their targets.
No run traced those three to a cause; full24's layout, from the same
release 3.0 build, had +0.473 ns, 118.58 mW and 0.673 ns.

full25 is not released: release 3.0 (full23) stays the release and
``runs/signoff.csv`` keeps its figures; no release run (``--release``) was
made of full25.
