r24: release 3.0, the correlator stream ring
============================================

The clock gates of record r23 took the workload's power from release 2.2's
134.73 mW to 126.19 mW (run full19), short of release 3.0's 125.0 mW. The
largest group still on the ungated clock was the correlator stream delay in
the ingress: 62 stages of the channel sums, valid and start, 1,860
registers shifting every cycle, whose clock pins and leaf shares took about
9.5 mW. Record r23's trial t4 had put each of its 62 rows behind a gate of
its own, and the eco stage could not route the 900 clock nets that made.

The ring
--------

The delay is now a ring of 62 rows with a row pointer, read and written at
the same edge, and the rows are gated in 8 groups of 8 (Specification
document, Correlator stream; commit 18cb5f5). One group sees each edge in
functional operation. The locked testbench passes unchanged at 524 cycles
and 80 Mchip/s, the equivalence proof of the placed netlist passes, and
lines and branches are covered at 99.93% and 98.07%, above release 2.2's
99.92% and 98.05%. The mutant draw catches 29 of 30 and 18 of 20 in control
logic. Synthesis gives 44,185 cells against 38,514, for the row selects and
the read selection. A fresh review of the ring (Design review document,
RG-6 to RG-12) compared it with the shift register in a side-by-side bench
and found two surviving mutants of the new logic (RG-8).

Layouts
-------

Every layout ran the whole flow from the ring RTL on the flow of record r23,
except where the table says otherwise.

====== ======= ================================================ =========== ===========================================
run    commit  change                                           power       result
====== ======= ================================================ =========== ===========================================
ring1  18cb5f5 8 row groups, one read selection over 62 rows    118.67 mW   skew 0.987 ns, trunk 14 faults, kept
ring2  trial   ring1 with a read by group first, and the level  not run     row gates 7 copies each, trunk mend left
               repair's copies beside a gate's output                       98 to 131 nets in every pass; stopped
full20 d508307 ring1's layout, ``make signoff`` with --record   118.67 mW   SIGNOFF FAIL: clocks, port skew 0.566 ns
full21 b5b4d16 eco stage: stages in front of early leaves,      not run     latest register 6.89 ns after routing the
               counted by the tap balance's stage delay                     stages; stopped
full22 e100674 stages one at a time on the estimate, taken out  not run     eco stage stopped on a held trunk net
               after routing
full23 cd46ae4 three passes on extracted wires, trunk nets      118.70 mW   SIGNOFF PASS, skew 0.557 ns, release
               freed before each
====== ======= ================================================ =========== ===========================================

In ring1 each group's 240 rows were placed over taps 4 to 6, so the copy
rule for gates of 100 registers or more made 47 gate instances of the 8
row gates, and the clock tree had 816 trunk nets against full19's 645. Its
power was 118.67 mW, with the setup slack at +0.402 ns. ring2 read each
group's row first, so that each group's rows might place around their own
read selection, but synthesis and placement spread them as before (7
copies a gate), and the level repair's copies placed beside a gate's
output crowded the trunk at the gates, so that the eco stage's trunk mend
left about 100 nets in every pass. Both changes were dropped.

full20 is ring1's build in a clean clone of d508307, whose stage stamps
match, signed off with ``--record``. Every check passed but ``clocks``::

   fail port_skew/func/ss_100C_1v60/chip_clk: 0.56583 ns (at most 0.5),
     u_buffer.macro_addr[3]$_DFF_PN0_/CLK at 4.931, mean 5.496;
     17 of 1492 port registers over
   SIGNOFF FAIL daruma_ris (not signed off): 27 passed; failed: clocks

The early registers hang on a branch of tap 12 below two of the level
repair's copies (``clock_level_39`` and ``clock_level_19``), one buffer
level fewer than the rest of the tap has (six against seven below the
spine's feed), and came 1.06 ns before the
latest chip_clk register at ss on extracted wires. The same
branch set the chip_clk skew of 0.987 ns. The tap balance moves only whole
taps, so the eco stage now puts clkbuf_2 stages in front of a leaf buffer
whose registers come more than 0.45 ns before the latest, within the setup
slack of the paths from them (Floorplan document, Clock distribution).
Counted by the tap balance's mean stage delay (full21), the stages left the
latest register at 6.89 ns once routed. Added one at a time on the estimate
(full22), they left 45 of 60 leaves still early and took tap 12's past the
mark, and the second pass stopped on a stage whose net the trunk routing
held. full23 corrects the stages on extracted wires in up to three passes.

full23 added 84 stages to 60 leaves on the estimate, took 12 out and put 4
in on extracted wires, and kept 76. Once routed, 48 leaves were still more
than 0.45 ns before the latest register, since the estimate had priced
their stages high, but tap 12's branch came to within the sign-off's port
skew, and the chip_clk skew at ss fell from 0.987 to 0.557 ns.

Release run
-----------

full23 is release 3.0: ``make signoff`` with ``--record`` on a clean clone
of cd46ae4, with ring1's build up to the routing stage. Every check of the
sign-off command passed::

   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS daruma_ris: 28 passed; not applicable: lock, frozen, rebuilt,
     levels, faults, record

The release run (``signoff run --release`` on full23's build, in its
checkout with the figures that ``--record`` wrote to ``runs/signoff.csv``)
passed every check and matched the record::

   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS daruma_ris: 29 passed; not applicable: lock, frozen,
     rebuilt, levels, faults

A first release run, started before the record was written, failed only
``record`` against release 3.0's earlier figures (full19's 126.19 mW).

Among the own checks the trunk check (47 faults on 10 of 892 nets) and the
transition report (clock nets above the leaves at 0.481 ns) failed, and the
release targets passed with the misses listed in ``signoff/pending``. The
lane runs, the long bench run and the clock ratio runs passed.

Power
-----

The sign-off's power check on the workload, split by ``make power-groups``
and ``make register-power``:

=================== ==================== ==================== ====================
group               release 2.2 (p22)    full19 (gates)       full23 (gates, ring)
=================== ==================== ==================== ====================
macros              52.21 mW             52.21 mW             52.21 mW
clock network       22.42 mW             19.92 mW             20.55 mW
registers           33.21 mW             26.46 mW             19.09 mW
hold buffers        0.72 mW              0.80 mW              0.46 mW
other logic         26.17 mW             26.80 mW             26.40 mW
total               134.73 mW            126.19 mW            118.70 mW
=================== ==================== ==================== ====================

Register power and leaf shares by unit (mW):

=========================== ============= ============= =============
unit                        release 2.2   full19        full23
=========================== ============= ============= =============
ingress                     9.57, 2.61    9.30, 2.53    1.85, 0.43
detector                    5.98, 2.60    1.46, 0.35    1.47, 0.32
notch channels              3.75, 1.30    3.72, 1.22    3.70, 1.24
lane groups, outside lanes  3.63, 0.91    2.40, 0.48    2.46, 0.49
notch adaptation            2.88, 0.07    2.88, 0.06    2.94, 0.04
lanes                       2.60, 0       2.61, 0       2.64, 0
=========================== ============= ============= =============

The ring's sum rows drew 0.82 mW of register power against the shift's
7.90 mW in full19. The row selects and the read selection are in other
logic, which drew 0.4 mW less than in full19 on this placement. The clock
network drew 0.6 mW more than in full19, with the 47 row gate instances and
their trees and the 76 leaf stages. The gates added in release 3.0 and the
registers behind each are listed in the Specification document (Clock
gating and scan); the 50 gates of record r23 and the ring's 8.

Paths
-----

On the final database, from the eco stage's reports on extracted wires:

- worst register-to-register setup at ss: +0.735 ns, from
  ``u_ingress.sum_i_q[13]`` to ``u_ingress.flag_value`` (the sign-off's
  slack check: +0.424 ns over every path group);
- worst clock gate enable setup at ss: +3.517 ns, from
  ``u_ingress.valid_q`` to the detector's announce gate, over 197 enables;
  enable hold at ff +0.350 ns;
- worst hold: +0.142 ns (sign-off, worst of the three corners); at ff on
  the eco stage's minimum extraction, from ``chip_rst_n`` to the detector's
  ``decide_timer``, +0.380 ns.

Against release 2.2
-------------------

======================================= ==================== ====================
figure                                  release 2.2 (full14) release 3.0 (full23)
======================================= ==================== ====================
power on the workload                   134.73 mW            118.70 mW
setup slack at ss, hold (worst)         +0.352, +0.144 ns    +0.424, +0.142 ns
chip_clk skew ss / tt / ff              0.391, 0.219, 0.169  0.557, 0.263, 0.174
hclk skew ss / tt / ff                  0.303, 0.157, 0.104  0.242, 0.154, 0.114
latest chip_clk register at ss          6.335 ns             6.268 ns
worst data transition at ss             0.673 ns             0.669 ns
clock nets above the leaves at ss       0.350 ns             0.481 ns
hold buffers                            1,910                3,040
trunk faults; pins; outline             0; equal; kept       47; equal; kept
synthesized cells; cell area            40,074; 677,986 um2  44,178; 722,926 um2
clock gates in the netlist              83                   197
scan chains                             8, hclk chain 5      8, hclk chain 4
coverage lines, branches                99.92%, 98.05%       99.93%, 98.07%
mutants caught, all / control           28/30, 18/20         29/30, 18/20
DRC, LVS, antennas, IR drop             clean, 0.11%         clean, 0.11%
spare groups; metal ECO trial           112; clean           112; clean
======================================= ==================== ====================

``make metal-eco-trial`` ran on full23's database: the trial's nets routed
with 0 violations and 0 antenna violations.

Not run: a placement region for the ring's row groups, single row gates
without copies, the review's assertion for the ring (RG-8, an RTL change),
a scan test of the new enables (RG-1, RG-10), and a gate-level run apart
from the sign-off's ``gatesim``.
