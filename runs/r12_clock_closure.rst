r12: clock transitions, hold population and the clock report
=============================================================

Two layouts were built by ``make eco THREADS=4`` from the same placement:
"before" from commit 80b0574, and "after" from commit 965ebe8. Both were
read by the same scripts: ``scripts/transition_report.tcl`` (with the trunk
lookup of d4e3847), ``scripts/hold_classes.tcl`` and
``scripts/clock_report.tcl``. The after layout also went through ``signoff
run --only slack,electrical`` (build/signoff/r10).

Hold population
---------------

``make hold-classes`` follows every chain of hold buffers to its load and
classes it by the worst fast-corner hold path through that load. On the
before layout two causes made more than half of the 4,956 buffers:

* The scan chains were stitched by location during placement, before any
  clock tap existed. 2,505 links ran between flops on different taps or on
  both sides of a clock gate, and the derates on the clock paths that the
  two flops do not share made each such link hold-critical. The chains are
  now stitched again by clock net once the taps exist
  (``flow/scan_reorder.tcl``), and 82 links still cross.
* The pending copy of the interference report feeds the front copy bit for
  bit, and the two copies sit behind clock gates of their own. 312 and 68
  buffers sat on those 375 bits. The pending copy takes its data only
  through the report handshake, so its gate is now clocked two stages late,
  out of the 20 ns of hclk.

The SRAM clock pins had a tree of their own. They now hang on a copy of the
nearest ungated leaf buffer, beside it on the same input net, and the holds
into SRAM inputs fell from 58 to 25 buffers.

What is left is data between taps (1,813 buffers). Most of it lies between
the detector's two gate taps (readout and decide) and taps 8 and 9 next to
them. Each tap is reached through its own spine driver, delay stages and
tree, about 1.5 ns at ff that no pair of taps shares, and the 0.95 and 1.11
derates on that path take about 0.2 ns of every path between taps before
the 0.1 ns margin. The ingress inputs (192 buffers) are held to the mean
clock arrival with a minimum delay of 0 ns. Neither was changed.

========================== ======== =======
class                      before   after
========================== ======== =======
scan across taps           1,653    37
scan across a clock gate   1,088    9
scan within a tap          65       48
data across taps           1,329    1,813
data across a clock gate   450      46
data within a tap          80       37
ingress input ports        177      192
AHB input ports            41       50
SRAM input pins            58       25
reset removal, scan ports  15       5
total                      4,956    2,262
added by the ECO stage     2,396    805
========================== ======== =======

The ECO's hold margin stayed at 0.1 ns in every stage.

Clock transitions
-----------------

The transition report of f0dbaf6 found the detector's row clock gates each
driving four leaf buffers over about 0.17 pF. Every clock gate now drives
its subtree through a clkbuf_16 of its own, at most 40 um from the gate
(``flow/clock_gate_buffers.tcl``). With the buffer at the centre of the
loads, the gate kept a long wire and the buffer's input reached 0.61 ns.
The trunk's root buffer and two repeaters each drove 750 to 1000 um of
double-width wire, with edges of 0.47 to 0.56 ns. Six feed buffers now cut
every stretch to 400 um or less.

The trunk class still fails on the nets that the tree builder hangs on
each tap buffer and on its own upper levels:

.. code-block:: text

   transition_report: FAIL clock nets above the leaf buffers: worst 0.551 ns at
       clkbuf_1_1_0_chip_clk_tap_9/A, limit 0.40 ns, 92 of 1253 pins over
   transition_report: pass leaf clock nets: worst 0.270 ns at
       u_buffer.g_macro[2].u_sram.u_macro/clk0, limit 0.40 ns, 0 of 11713 pins over
   transition_report: pass data nets: worst 0.662 ns at u_canceller._2287_/A,
       limit 0.75 ns, 0 of 206695 pins over

A trial shared each crowded net with a copy of its driver beside it. Judged
inside the tree stage, the estimate passed all but two nets. Judged in a
session of its own on the written tree, it copied 33 to 39 drivers, but the
repairs on global routes moved copies by up to a millimetre, and with the
copies fixed the leaf nets still rose to 1.26 ns. The trial was not kept.

Three more trials bounded the longest wire between two cells of the tree
builder's trees (``-distance_between_buffers``). None was kept, because
each traded clock pins for hold buffers, insertion delay or data slew:

=========================== ================ ============ ==============
bound                       trunk class      hold buffers data class
=========================== ================ ============ ==============
none (kept)                 0.551 ns, 92     2,262        pass
150 um, every tree          0.422 ns, 10     3,305        1.020 ns, 9
250 um, every tree          0.634 ns, 29     2,497        pass
250 um, hclk left unbound   0.572 ns, 19     2,591        1.386 ns, 68
=========================== ================ ============ ==============

At 150 um the register clock arrivals of chip_clk in the tree stage's
estimate rose from 4.96 to 5.25 ns to 7.00 to 7.27 ns, and the tap balance
took 185 delay stages instead of 84. A second build of the kept state gave
the same 2,262 hold buffers.

Clock report
------------

``make clock-report`` gives, for each corner on extracted wires of that
corner, the clock arrival at every register clock pin as the midpoint of
its early and late arrival under the derates:

.. code-block:: text

   ss_100C_1v60 chip_clk registers: 10069 pins, latency min 5.414 mean 5.941 max 6.503 ns, skew 1.088 ns
   ss_100C_1v60 hclk registers: 1064 pins, latency min 2.432 mean 2.764 max 3.113 ns, skew 0.681 ns
   ff_n40C_1v95 chip_clk registers: 10069 pins, latency min 1.969 mean 2.091 max 2.226 ns, skew 0.257 ns
   ss_100C_1v60 utilization: 47.8% of the core (cells 802906 um2, macros 1910504 um2, core 5671813 um2)

``make clock-report-case`` cuts the output of the hclk root buffer in a
copy of the database, and the report fails with "hclk reaches no register".

============================= ================= =================
figure                        before            after
============================= ================= =================
chip_clk latency, skew at ss  5.497 ns, 1.435   5.941 ns, 1.088
chip_clk latency, skew at tt  2.911 ns, 0.620   3.180 ns, 0.466
chip_clk latency, skew at ff  1.894 ns, 0.334   2.091 ns, 0.257
hclk latency, skew at ss      2.602 ns, 0.390   2.764 ns, 0.681
hclk latency, skew at tt      1.354 ns, 0.201   1.460 ns, 0.353
hclk latency, skew at ff      0.869 ns, 0.124   0.948 ns, 0.227
SRAM clock offset at ss       +0.098 ns         -0.053 ns
utilization                   47.7%             47.8%
trunk class, worst and over   0.750 ns, 203     0.551 ns, 92
data class, worst             0.679 ns          0.662 ns
============================= ================= =================

The hclk skew includes the pending report copy, which is clocked late on
purpose. Sign-off on the after layout found the registers met at ss
(+0.095 ns, ``u_correlator.u_detector.s1_cand[1]`` to ``s2_conflict[0]``)
and hold met at every corner (+0.134 ns). The reset recovery miss stands at
-0.728 ns, and the electrical check passed apart from its pending slew row,
which matched nothing and was removed. No slew repair was added to the ECO
stage, so the data class passing rests on this layout alone.

The scan simulation reads the placed netlist, whose chains are stitched
by location, so ``make scan-sim-final`` runs it again on the final
netlist, with the chain order written by the tree stage. Every chain
shifted clean (8 passed, 0 failed). The equivalence run still reads the
placed netlist. The clock check of the sign-off was not run, and neither
was a whole sign-off.

Upper clock levels
------------------

On the layout of c6d180c the trunk class still failed:

.. code-block:: text

   transition_report: FAIL clock nets above the leaf buffers: worst 0.666 ns at
       clkbuf_3_1_0_hclk_root/A, limit 0.40 ns, 147 of 1466 pins over

The tree builder aims its slew only at the register clock pins, and nothing
in the tree stage holds the nets above the leaf buffers to 0.40 ns. Its
estimate takes every clock wire as single-width met4 at 0.16 fF/um, while
the extracted nets above the leaf buffers, at double width on met4 and met5,
came to about 0.30 fF/um. The upper levels stood at up to 0.35 ns on the
tree stage's estimate, and at up to 0.58 ns with twice its capacitance (a
clkbuf_8 over about 700 um on clknet_1_1_0_hclk_root).

Note that ``set_layer_rc`` writes its values into the database's layers, and
the wire estimates of the tree and route stages read the layers back before
scaling them. The tree stage scales the LEF values once, but the route stage
scales them again, to 4.4 times the LEF capacitance and 1.3 times its
resistance. That estimate happens to match extraction on the upper clock
nets (ratio 1.01 at the median, 1.24 at one net in ten), and it was left as
it is.

A repair step after the leaf trees was tried and not kept. It judged every
net from the taps, the gate taps and the hclk root down to the leaf buffers
with twice the clock wire's capacitance, against 0.33 ns (0.22 ns on a clock
gate's own net). A net over the budget got a clkbuf_16 in place of a smaller
driver, or had its loads split in two by place, each half behind a clkbuf_16
at its middle, and a clock gate's own buffer was moved halfway to the gate.
The first trial left out the gate taps and the gate nets, and the second one
took them in (8 drivers sized, 18 nets split, 22 gate buffers moved):

============================== ================ ============== ==============
figure                         c6d180c          first trial    second trial
============================== ================ ============== ==============
trunk class, worst and over    0.666 ns, 147    0.590 ns, 42   0.418 ns, 3
leaf class, worst              0.237 ns         0.226 ns       0.225 ns
data class, worst              0.698 ns, pass   0.671 ns, pass 1.351 ns, 2
trunk check                    pass             1 fault        1 fault
hold buffers, tree stage       453              429            493
hold buffers, ECO stage        995              1,184          1,438
chip_clk skew, tree stage      0.265 ns         0.272 ns       0.311 ns
hclk skew, tree stage          0.367 ns         0.616 ns       0.570 ns
register setup at ss, ECO      0.208 ns         0.363 ns       0.069 ns
============================== ================ ============== ==============

The skews and the setup slack are the flow's estimates at the slow corner.
``make hold-classes`` on the second trial counted 2,892 hold buffers, 719 of
them from the pending report copy to the front copy. Both copies' gated
trees were sized and split apart from each other, which undid the two late
stages that the pending copy relies on. The trunk check failed on a met1 or
met2 wire outside pin access in the tree of chip_clk_tap_11, near
(1800, 1286) um, where three of its drivers had become clkbuf_16. The data
class failed at a load buffer in the notch adaptation (load_slew56112/A).
The rest of the trunk class came from the tap balance stages in front of
one tap (chip_clk_delay_5_buffer driving chip_clk_delay_6_buffer). Sign-off
was not run on either trial.

A repair of this kind has to treat both report copies alike, split sibling
nets of one level together, and keep the tap trees' drivers at the size
that the router can reach.
