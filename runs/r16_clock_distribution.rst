r16: clock distribution to the plan
===================================

Release 1.0 passed the sign-off command, but the project's transition
report found 63 clock pins above the leaf buffers at up to 0.615 ns at
ss_100C_1v60 against the 0.40 ns limit (full4, record r14). This record
follows the causes, the trials that were judged on the way and the flow
that came out of them. Every trial ran ``make eco THREADS=4`` from a clean
build folder, or the clock tree stage alone on a saved placement, and was
read with ``scripts/transition_report.tcl``, ``scripts/clock_report.tcl``,
``scripts/hold_classes.tcl`` and ``signoff run --only slack,electrical,clocks``.

Estimates at their cause
------------------------

The layout stages took their wire figures from the layers' LEF values.
Placement used them as they stood, the clock tree stage scaled them by 2.1
and 1.15, and because that scaling is written into the database, the route
stage scaled them a second time, to 4.4 and 1.3 times the LEF values. The
tree stage priced a clock wire as single-width met4, 0.16 fF/um. Extraction
of full4's routed database with the kit's maximum rules, fitted over its
nets (``scripts/wire_fit.tcl`` writes the extraction and each net's routed
length by layer and width, ``scripts/wire_fit.py`` fits the capacitance
per micron by least squares), gave:

=========================== ============ ==================
wire                        ohm per um   fF per um
=========================== ============ ==================
met4, double width          0.087        0.22
met5, double width          0.010        0.32
trunk nets, all wire        n/a          0.29
signal nets, all wire       n/a          0.21
=========================== ============ ==================

``flow/layer_rc.tcl`` now holds one table that every stage sets as it
stands. The router prices a clock net above the leaf buffers by the layers
it will take, not by its clock wire setting, so the clock tree stage gives
met4 and met5 their double-width figures and the other stages their
minimum-width ones.

``scripts/estimate_check.tcl`` compares the placement estimate with
extraction on full4's final database, as the worst edge at the loads of
each net, estimate over extraction:

============================== ================== ==================
figures                        trunk, median, 10% data, median, 10%
============================== ================== ==================
before (LEF scaled by 2.1)     0.75, 0.57         0.82, 0.59
after (table, trunk at double) 0.88, 0.73         0.90, 0.67
============================== ================== ==================

The worst trunk net (tap 10, 0.615 ns extracted) was estimated at 0.329 ns
before and 0.428 ns after. The check fails when its design or figures are
missing (``estimate_check: FAIL: /nonexistent.odb does not exist``).

Trials
------

All trials after t1 ran on the flow with the table. "copies" is the level
repair of ``flow/clock_levels.tcl``; "outlier" leaves a tap that is later
than all others up to two delay stages late.

==== ============================================== ============== ========= ============================
run  change                                         clock class    data      sign-off slack, electrical,
                                                                   class     clocks
==== ============================================== ============== ========= ============================
full4 release 1.0                                   0.615 ns, 63   0.642     pass, pass, pass
t1   table, copies (one copy loaded the hclk port)  1.244 ns, 42   0.851 (a) not run
t3   tree builder at double width, stages at taps   1.873 ns, 40   0.716     setup -2.4 ns (flow)
t7   trees at single width, copies, outlier         1.328 ns, 45   0.743     pass, fail (b), port skew
t8   double width, clkbuf_16 above the leaves       0.471 ns, 6    0.779     pass, fail (b), pass
t9   copies taken back, test_mode and reset repair  0.404 ns, 16   0.740     pass, pass, pass
t11  aim 0.27 ns, channel taps, report offset       0.430 ns, 29   0.681     pass, pass, port skew
t12  copies climb to the net above                  0.437 ns, 12   0.719     not run
t13  feeds to far taps, outlier at two stages       0.413 ns, 5    0.744     pass, pass, hclk port skew
t14  hclk tree from the middle of its registers     0.426 ns, 9    0.637     pass, pass, fail
t15  aim 0.27 for all, port-fed roots copied beside 0.418 ns, 6    0.675     pass, pass, hclk port skew
t17  feeds to taps over 300 um, more rounds         0.362 ns, 0    0.665     pass, pass, hclk port skew
t18  early hclk leaves delayed at the tree stage    0.357 ns, 0    0.736     pass, pass, hclk port skew
t19  reset synchronizer leaves slowed in the ECO    0.357 ns, 0    0.737     pass, pass, pass
==== ============================================== ============== ========= ============================

(a) at the route stage, before the ECO. (b) a net that test_mode holds
constant, 1.3 ns.

What each trial showed:

* t1: priced at double width on met5 only, the tree builder's upper nets
  came out at 0.44 ns or less. A copy of the hclk root buffer on the port's
  own net took it to 1.24 ns, so buffers fed from a port are never copied
  away from themselves.
* t3, e6, e8: priced at double width on met4 and met5, with clkbuf_4 and
  clkbuf_8 allowed above the leaves, the trees came out a level deeper and
  every tap about 0.5 ns later at ss. The tap balance then pulled every tap
  to the latest, the notch adaptation gate's, and the tree stage's setup
  went from -0.8 to -2.1 ns on scan_en's paths into hclk registers under
  the 12.5 ns crossing bound. Delay stages in front of the tap buffer also
  drove the tap's copies with a clkbuf_2 (1.87 ns).
* e12 against e6 on the same placement: with clkbuf_16 alone above the
  leaf buffers the taps came out as early as with the old pricing (3.6 to
  5.1 ns against 3.0 to 4.6 ns at the old estimate), and 49 delay stages.
* t7: with the trees priced at single width and copies placed by the old
  estimate, copies loaded clkbuf_4 parents (1.33 ns).
* t8 and t9: a mux select net behind test_mode, held constant by the
  constraints, reached 1.32 ns and failed the sign-off's electrical check.
  The ECO now repairs slew with test_mode free. buf_8 reset leaves reached
  0.78 ns and are buf_12 now.
* t11: the channel taps had gathered write-channel registers across the
  macro rows, and tap 2's tree was two levels deeper than on full4's
  placement (5.90 against 4.97 ns at the tap). The channel taps now take
  only registers between the macro rows. The pending report copy, clocked
  two stages late by count, was 0.07 ns early after a copy in one of the
  two trees (244 hold buffers in t9); it is now clocked late by
  measurement. Leaving the notch tap 0.65 ns late failed the port skew
  limit by 0.02 ns on its weight registers.
* t12, t13: taps whose way from the spine exceeded 400 um (tap 9, 755 um)
  get feed buffers; copies may climb one net per round.
* t14: moving the hclk tree's root to the middle of its registers left its
  first levels over the aim and was not kept.
* t15 to t17: with one aim of 0.27 ns, copies of the hclk root beside
  itself, feeds on every way to a tap over 300 um and six rounds of
  copies, no net above the leaf buffers was over the limit.
* t13 to t18: the chip reset synchronizer stands at the chip_rst_n pin on
  the west edge, on an hclk branch of lone buffers across the north band,
  which the estimate prices 0.5 ns later than extraction. Its hclk pins
  came 0.63 to 0.66 ns before the mean of the hclk port registers, against
  the sign-off's 0.6 ns. Delaying early leaves by the estimate at the tree
  stage found other leaves and not this one. The ECO now measures the
  reset synchronizers on extraction and swaps a leaf that is more than
  0.3 ns early for a delay cell (clkdlybuf4s50_1 on both of t19's).

Results
-------

The flow of t19 was committed as 7ad8f3c, and the whole sign-off run full5
of record r17 rebuilt it from a clean clone of 1e110c8 (the same flow with
the pending list emptied) and gave the same layout: the trunk check again
found 405 trunk nets and the transition report the same figures as t19.

.. code-block:: text

   transition_report: pass clock nets above the leaf buffers: worst 0.357 ns at
       clkbuf_leaf_22_chip_clk_tap_8/A, limit 0.40 ns, 0 of 1645 pins over
   transition_report: pass leaf clock nets: worst 0.301 ns at
       u_buffer.g_macro[2].u_sram.u_macro/clk0, limit 0.40 ns, 0 of 11976 pins over
   transition_report: pass data nets: worst 0.737 ns at hold20914/A, limit 0.75 ns,
       0 of 187506 pins over

The tree stage of full5 copied 32 buffers and left two nets over the aim,
whose extracted edges are under the limit. The tap balance took 53 delay
stages, against 61 in full4.

================================= ================== ==================
figure                            full4 (cdefa09)    full5 (1e110c8)
================================= ================== ==================
clock above the leaves, worst     0.615 ns, 63 over  0.357 ns, 0 over
leaf clock nets, worst            0.238 ns           0.301 ns
data transitions, worst           0.642 ns           0.737 ns
hold buffers in the layout        1,999              2,100
delay stages                      61                 53
trunk nets, faults                332, 0             405, 0
chip_clk insertion at ss          4.888 to 5.749 ns  5.009 to 5.942 ns
chip_clk skew at ss, tt, ff       0.861, 0.388,      0.933, 0.464,
                                  0.227 ns           0.295 ns
hclk skew at ss                   0.477 ns           0.628 ns
register setup at ss (flow)       +0.334 ns          +0.236 ns
setup at ss (sign-off)            +0.305 ns          +0.428 ns
hold at ff (sign-off)             +0.139 ns          +0.134 ns
power, workload (estimate)        149.7 mW           147.6 mW
================================= ================== ==================

The clock nets now meet the limit with 0.043 ns to spare. The price is in
skew and hold: each copy makes its branch a little faster than its
unsplit siblings, and hclk, which has no taps to balance afterwards, went
from 0.477 to 0.628 ns of skew at ss. Data between taps still takes most
hold buffers (1,345 of 2,100). The delay stages and the insertion delay
stayed about where they were, which the scan_en crossing bound requires.

Not done: taps balanced by structure, which the plan's derivation did not
favour (Floorplan document, Tap balance); balance of hclk after the copies
beyond its early leaves and the reset synchronizers; an estimate for the
long lone-buffer branches that matches extraction. The estimate check and
the wire fit were run on full4's database only.
