b01: clock trunk and tap balance
================================

The first clock trees were built on the placed database of commit 3cb3edf
(3300 x 1650 um die). chip_clk enters on the west edge and feeds a met5
trunk along the read channel with spines through the column gaps. Below the
trunk, taps are placed at the middle of their registers and the tree
builder makes one tree per tap net and one per clock gate.

Built in one call, every net got a tree of its own depth and nothing
balanced them against each other. The gated trees started where a tap's
tree ended, a tree's depth late:

.. code-block:: text

   Clock chip_clk
     3.862 source latency u_canceller.u_notch_adapt.w_i[3]$_DFFE_PN0P_/CLK ^
    -1.903 target latency u_canceller.g_channel[0].u_notch.sum_row[15]$_DFF_P_/CLK ^
     2.273 setup skew

The gated nets are now built first, so that the tap trees see the time
behind each gate, and a gate in front of 250 registers or more is a tap of
its own on the spine. Taps of small or near groups still came up to 2.3 ns
early (2.08 to 4.42 ns at the slow corner), so ``clkbuf_2`` stages are put
in front of the early taps until all are within about half a stage of the
latest, with the stage delay measured on each round.

With the wire values of the layers' LEF the feed nets looked light. Once the
estimates were scaled to extraction (b02), the root drove 0.42 pF at 0.63 ns
and the first repeater 0.60 pF at 0.89 ns, over the 0.40 ns clock limit. The
trunk is now driven from three points (the root at the pin and a repeater
at each column gap), each spine has a head buffer in the channel, and every
tap has a spine driver of its own, which stands at the north end of the gap
for taps in the north band.

=================================== ============== ============== ==============
chip_clk at ss_100C_1v60            one call       gates first,   three drivers,
                                                   balanced       spine drivers
=================================== ============== ============== ==============
latency at the registers (ns)       not measured   2.90 to 3.11   3.88 to 4.14
skew (ns)                           2.27           0.21           0.26
trunk slew, worst (ns)              0.41           0.67           under 0.40
clock nets above the leaf buffers   238            247            265
=================================== ============== ============== ==============

The first column's skew is report_clock_skew's, the others are the spread
of the registers' arrivals. The first two columns use the layers' LEF wire
values, the last the scaled ones and the placement of the 3400 x 1700 um
die. The tree
builder alone (no trunk) gave 5.18 to 5.31 ns on the same database, so the
trunk costs no latency. The remaining skew is inside the taps' own trees.
hclk has one tree from a buffer at its pin, 2.02 to 2.08 ns.
