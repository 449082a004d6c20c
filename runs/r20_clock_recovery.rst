r20: release 2.0 clock distribution trials
==========================================

The folded sources of release 1.2, laid out from the RTL with release 1.2's
flow, gave the starting point t0: 2,215 hold buffers, chip_clk skew 0.830 ns
and latest register 6.299 ns at ss, hclk skew 0.626 ns. Its hold-classes
report put 1,595 buffers on data between taps, and 940 of them on pairs with
the detector's readout and decision gates, which were taps of their own. A
clock report path at ff showed why: a one-bit copy between two detector
stages had 0.25 ns of clock to output against about 1 ns at ff of clock path
that the two registers did not share (six delay stages and a tap tree on
one side, a gate, its buffer and three levels on the other), and 16% of it
in derates.

Each trial below ran the clock tree stage on one placement, and the ones
carried on were routed and put through the ECO stage, the hold-classes
report, the clock report and the transition report. t1 to t7 used the
folded design's placement, t8 onwards that of the design with the SRAM port
gates. Figures are the project's reports on the final database at
ss_100C_1v60 unless marked "tree stage", which is the tree stage's
estimate.

===== ============================================================ ======= ======== ========= ===== ==========================================
trial change                                                       hold    skew     latest    hclk  seen
                                                                   buffers chip_clk register  skew
===== ============================================================ ======= ======== ========= ===== ==========================================
t0    release 1.2's flow on the folded sources                     2,215   0.830    6.299     0.626 starting point
t1    north band taps on one hub, split in halves below it          n/a     n/a      8.09      n/a   tree stage: +1.8 ns on every north tap, stopped
t2    every tap balanced to the latest                              2,223   0.485 e  6.65 e    0.554 tree stage skew down, hold unchanged
t4    one tree builder tree over all chip_clk registers             n/a     0.968 e  7.59 e    n/a   tree stage: 12 levels, stopped
an4   t2 and the router's own clock repair after the tree stage    4,488   n/a      n/a       n/a   evened the estimate, not the extraction
t5    large gates moved to their registers' middle                  n/a     0.807 e  7.45 e    n/a   notch gate later, stopped
t8    t2 with the SRAM port gates beside the leaf buffers           n/a     1.194 e  8.38 e    n/a   one tap's tree took ten levels, stopped
t9    t8, trees built without timing                                n/a     1.875 e  n/a       n/a   stopped
t12   large gates copied into each tap of their registers           1,532   0.807    6.362     0.435 data between taps 1,595 -> 972
t14   t12, trunk pieces of 500 um, balance on the routed trunk      1,803   1.363    6.142     0.488 trunk-only extraction misses the signal
                                                                                                       wiring beside it
t15   t14's routing, balance on the extracted layout in the ECO     1,623   0.602    6.157     0.480 taps within 0.24 ns
t16   SRAM gates at the pins, single-gate tap without its buffer,  1,906   0.658    6.096     0.404 hold at SRAM inputs 181, output ports 145
      report offset 0.10 ns
t17   t16, shares over 250 um split                                 1,910   0.595    6.131     0.387 clock nets above leaves up to 0.437 ns
t18   t17, SRAM gates driven from the leaf buffer's parent          1,528   0.349    6.025     0.437 SRAM inputs 46 buffers
t19   t18, every share drives its tree through its own buffer       n/a     0.593 e  5.96 e    0.242 e tree stage: one net left over the aim
===== ============================================================ ======= ======== ========= ===== ==========================================

"e" marks the tree stage's estimate. The estimate does not hold for the
trunk: on t12 the taps that the estimate had within 0.1 ns lay 0.8 ns apart
extracted, the channel and east taps late, because their routed trunk wires
were up to 40% longer and carried 1.7 times the estimated capacitance.
Balancing on the routed trunk before the signal nets (t14) failed as well,
since the signal wiring routed beside the trunk in the read channel adds
most of that capacitance. Only the balance on the fully routed layout in
the ECO stage holds (t15 onwards).

Three attempts at the hold target: a common point closer to the registers
(t1, t4), which made every tap 1.3 to 1.8 ns later; the router's own repair
of the built tree (an4), which doubled the hold buffers; and gate copies
with a balance on extracted wires (t12 to t18), which took data between
taps from 1,595 to 783 to 993 buffers but left the total at 1,500 to 1,900,
with about 200 to 440 on ingress input ports, whose budget counts from an
ideal mean while the registers' clock carries the late derate. Three
attempts at the insertion target: trunk pieces of 500 um (t14, about
-0.2 ns), the balance's target at the latest tap without its stages (t15),
and a single-gate tap without its tap buffer (t16). The latest register
stayed at 6.0 to 6.1 ns, set by the notch adaptation gate's tap, which
carries no delay stage to take off.

Whole sign-off runs
-------------------

full7 (commit 1ffc92c) built the chosen design with the spare cells from a
clean clone. Its sign-off command run stopped at once on ``signoff/pending``
rows keyed ``daruma_ris:targets:``, which the command takes as checks; the
rows were renamed ``targets:``, and the sign-off groups run on its build
(slack, clocks, electrical, power, structure, equiv, crossings, gatesim)
passed at 135.2 mW. Its trunk check failed with 35 faults, at the delay
stages piled at the first gap and at the detector's flag row gates. full8
(d70f86f) added the wider trunk mend and gate padding, and failed the trunk
check with 54 faults, all at the flag row gates, whose gate buffers and first
tree buffers stood in one spot. full9 (958b95a) places every small gate at
the middle of its registers:

.. code-block:: text

   SIGNOFF PASS daruma_ris: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   transition_report: pass: every class within its limit
   check_clock_trunk: FAIL: 4 faults on 474 trunk nets (met5 35121 um, met4 37723 um, met3 941 um, met2 698 um, met1 134 um)
   release_targets: miss, listed hold buffers in the layout: 1747 against <= 1000
   release_targets: pass         chip_clk skew at ss, ns: 0.384 against <= 0.5
   release_targets: miss, listed hclk skew at ss, ns: 0.635 against <= 0.4
   release_targets: pass         power on the workload, mW: 134.95 against <= 140
   release_targets: pass         worst data transition at ss, ns: 0.683 against <= 0.7
   release_targets: miss, listed latest chip_clk register at ss, ns: 6.016 against <= 5.942
   release_targets: pass         setup slack at ss, ns: 0.878977 against >= 0.3
   release_targets: pass         clock nets above the leaf buffers at ss, ns: 0.34 against <= 0.4
   release_targets: miss, listed pin tables equal to release 1.2's: 0 against >= 1

The four trunk faults are on ``chip_clk_head_3``, whose route north along the
east spine between two met4 straps 25 um apart took 126 um of met2. The
pin positions moved by up to 38 um, because the floorplan stage places pins
by the netlist's placement; this was found only in full9 and no attempt was
made to hold them. Every other own check passed: signal layers, grade,
constant registers, scan shift on the placed and final netlists (8 chains),
four-state reset, views, 26 lane runs, the long run and 13 ratio runs.
The before-and-after table against release 1.2 is in the README.

The sign-off command with the release bars on full9's build (commit 3474b50,
which adds only the recorded figures, pending rows and documents):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS daruma_ris: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Not run on full9: ``make metal-eco-trial`` (run on the spare cells' own
build, record r19) and the equivalence proof of the placed netlist, which
``make ci`` runs.
