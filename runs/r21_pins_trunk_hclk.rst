r21: release 2.1 pins, trunk and hclk
=====================================

Release 2.0 (run full9) failed the trunk check with 4 faults on
``chip_clk_head_3``, its pins had moved against release 1.2's, and its hclk
skew was 0.635 ns at ss. The trials below ran on release 2.0's synthesized
netlist; ``eco9*`` ran the ECO stage on full9's routed database, and ``t*``
built the layout again from the floorplan with release 1.2's pins. Figures
are the project's clock, trunk and hold-classes reports on each final
database, at ss unless marked.

Trunk
-----

In full9, the route stage ended with no trunk fault. Its ECO stage took the
wires of every spine driver's input net in each tap balance pass, whether
the tap's stages changed or not, and routed the trunk nets after the signal
nets that had lost their wires. ``chip_clk_head_3`` feeds
``chip_clk_spine_10_buffer``, which had no stage to change. Its routed met4
at x = 2,497.0 um ran from y = 695 to 1,042 um. After the ECO stage the
met4 tracks from x = 2,492 to 2,501 um between y = 922 and 1,049 um held
signal wires that had moved there, and the head net ran on met2::

    FAIL chip_clk_head_3: met2 wire outside pin access, (2495.66 922.35) to (2495.80 1048.80)
    4 faults on 474 trunk nets (met5 35121 um, met4 37723 um, met3 941 um, met2 698 um, met1 134 um)

The ECO stage now takes the wires only of the spine inputs whose stages
change, and routes every trunk net without wires first (Floorplan document,
Trunk routing). A first version loaded the standing signal wires in that
pass and routed it on met1 to met5: the router routes again every net with
wire below the pass's bottom layer, and put the signal nets on met4 and
met5 (50,290 markers, stopped). The kept version takes the signal wires off
the die for the pass and clears the ones that the new trunk crosses.

With release 1.2's pins, every layout routed the hclk stub narrow over the
last 7.7 um to its pin, between bus pins 2.3 um apart::

    FAIL hclk: met4 wire under twice the width, (1311.49 1692.06) to (1311.79 1698.45)

Probes on t1's clock tree (t5, t7 to t12) showed the trunk-first pass
routing it at full width, and the pass on every layer after the signal
nets routing it again and narrowing it, whether the stub was left free
during the signal nets (t7), held (t8) or held with its spacing (t9). A
trunk-first pass on met1 to met5 narrowed it at once (t10), and a stub on
met4 alone was narrowed as well (t3). Holding the port stubs through the
passes on every layer (t12) ended the route stage with no fault. Their
blockages covered their own pins, though, which the router counted as two
shorts at the chip_clk and hclk pins at the end of every routing, and
``make metal-eco-trial`` on full10's build stopped on them ("routing pass 4
leaves 2 violations"). The sign-off's DRC and LVS of full10 were clean.
With the pins' shapes left out of the blockages (t14, t13's clock tree) the
routing left no violation and the metal-only trial passed.

Pins
----

The first layouts with release 1.2's pins (t1 to t12) placed each pin by
its centre. The met2 pins, 0.485 um long, then came half a nanometre off
the grid and outside the die, and the router left 454 off-grid markers at
the edge pins, where release 1.2's own layout had 2 markers. Pins made in
database units from the assignment (t13 onwards) left 2.

hclk
----

full9's earliest hclk registers were the front report copy's behind the
level repair's copies (2.553 ns) and its latest the pending copy's
(3.188 ns), whose stage took 0.32 ns extracted against 0.21 ns estimated.
Three attempts on full9's routing: leaf buffers resized toward the pending
copy (about 0.05 ns gained a leaf, dropped); stages in front of early leaves
aimed 0.20 ns before the pending copy (eco9b, 0.387 ns, but 2,271 hold
buffers, 567 of them across the report copies' gates); and the pending
copy's stages taken out on extraction while it stays 0.10 ns after the
front copy (eco9c, 0.403 ns, 1,964 hold buffers, kept). The reset
synchronizers' delay cells are now chosen by the timer, which put them
0.02 to 0.14 ns from the hclk mean in the trials. With release 1.2's pins, the pending
copy came 0.13 to 0.26 ns after the front copy with its stage, and the hclk
skew was 0.20 to 0.30 ns.

Trials
------

===== ====================================================== ====== ===== ===== ====== =======
trial change                                                 trunk  hclk  chip  latest hold
                                                             faults skew  skew  chip   buffers
===== ====================================================== ====== ===== ===== ====== =======
full9 release 2.0                                            4      0.635 0.384 6.016  1,747
eco9b full9's routing: trunk first, hclk leaf stages         7      0.387 0.466 6.106  2,271
eco9c eco9b without leaf stages, pending stages taken out    0      0.403 0.517 6.168  1,964
eco9e eco9c, taps priced by their own stages, three passes,  0      0.402 0.487 6.199  2,076
      port stubs held, wider mend
t1    release 1.2's pins by centre, release 2.0's ECO order  1      0.229 0.412 6.039  1,867
t2    t1's placement, trunk first in the ECO stage           3      0.199 0.390 5.954  1,837
t1d   t1's routing, eco9c's ECO stage                        1      0.231 0.371 6.047  1,911
t13   every change, pins in database units                   0      0.303 0.401 6.329  1,948
t14   t13's clock tree, pins' shapes out of the blockages    0      0.303 0.390 6.334  1,910
===== ====================================================== ====== ===== ===== ====== =======

The trunk fix held on full9's routing (eco9c, eco9e) and on the layout with
release 1.2's pins (t13); the release build is the third layout (below).
The latest chip_clk register moves between 5.95 and 6.33 ns from layout to
layout, with the latest tap's trunk path, which carries no stage.

Shared procedures
-----------------

The clock tree stage and the routing stage were run on full9's placement
with the procedures before and after they were taken into one place
(``flow/trunk_routing.tcl``, ``flow/reports.tcl``, ``scripts/clock_trace.tcl``)
and wrote the same DEF files (4_cts.def sha256 d60ad09a..., 5_route.def
890e1ca0...). The later changes of the record then changed the results.

Whole sign-off
--------------

full10 (``make signoff`` from a clean clone of b8ec8a3, with ``--record``)
ended SIGNOFF PASS with 28 checks, and the trunk check passed on 500 nets.
Two own checks failed: release-targets, on setup slack at ss of +0.181 ns,
between a notch adaptation gate copy's registers in one tap and the notch
rows of another, and release-targets-case, whose pin case passed because
signoff/pending still listed the pins. ``make metal-eco-trial`` on its
build then stopped on the two router markers at the port pins (Trunk,
above). The cases now read an empty pending list, and the blockages leave
the pins out (c911193).

full12 (``make signoff`` from a clean clone of c911193, with ``--record``)
ended SIGNOFF PASS with 28 checks, and every own check passed::

    check_clock_trunk: pass: 500 trunk nets on met4 and met5 at twice the width (met5 35092 um, met4 39465 um, met3 1101 um, met2 611 um, met1 104 um)
    release_targets: 312 pins against the assignment, 0 off, largest difference 0.000 um
    release_targets: pass         hclk skew at ss, ns: 0.303 against <= 0.4
    release_targets: pass         setup slack at ss, ns: 0.352408 against >= 0.3
    release_targets: miss, listed hold buffers in the layout: 1910 against <= 1000
    release_targets: miss, listed latest chip_clk register at ss, ns: 6.334 against <= 5.942
    release-targets-case: the pin off its assignment fails

Its pin table equals release 1.2's (doc/integration_pins.rst at 317ccc0,
byte for byte). ``make metal-eco-trial`` on its build took a spare flop and
two gates, moved no cell, rerouted 10 nets and left no violation. The
sign-off command with ``--release`` on full12's build, at commit 8a66c46
(which adds only records, pending rows and documents), ended SIGNOFF PASS
with 29 checks and the record within its bounds (20 of 20 figures); the
lock check is not applicable in the clone, and ``signoff lock`` passes on
the checkout.

=========================================== ============= ============== ===============
figure                                      target        release 2.0    release 2.1
                                                          (full9)        (full12)
=========================================== ============= ============== ===============
hold buffers                                at most 1,000 1,747          1,910 (listed)
chip_clk skew at ss                         0.50 ns       0.384 ns       0.390 ns
hclk skew at ss                             0.40 ns       0.635 ns       0.303 ns
power on the workload                       140.0 mW      135.0 mW       134.7 mW
worst data transition at ss                 0.70 ns       0.683 ns       0.673 ns
latest chip_clk register at ss              5.942 ns      6.016 ns       6.334 ns (listed)
setup slack at ss                           +0.30 ns      +0.879 ns      +0.352 ns
clock nets above the leaf buffers at ss     0.40 ns       0.340 ns       0.350 ns
pins against release 1.2                    equal         274 moved      equal
hold at ss / ff                             met           +0.599/+0.131  +0.594/+0.144
trunk check                                 0 faults      4              0
cell area                                   figure        686,427 um2    677,986 um2
IR drop                                     3%            0.11%          0.11%
=========================================== ============= ============== ===============

Not run: the hclk balance's stage removal did not act on full12 (the
pending copy was 0.257 ns after the front copy), so on this layout it is
shown only by the trials eco9c and eco9e. The power and IR figures rest on
the SRAMs' typical-only views and are estimates.
