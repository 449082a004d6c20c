r18: release 1.2, the settling restart as an ECO
===============================================

Release 1.2 adds the restart of the floor settling (Specification document,
section Restart of the settling) to release 1.1's routed layout, by the stage
of the Release 1.2 ECO document. The change was reviewed before the patch was
written (Design review document, SR-1 to SR-9), and its bench was written
from the documents apart from the RTL.

Patch and bench
---------------

The patched RTL adds 11 registers, and synthesis gives 40,338 cells against
40,079 for release 1.1, with every register of release 1.1 under its name.
On the patched RTL all twelve runs of the patched bench pass (17 to 21 s), as
do the 13 runs of ``make eco-ratios``, the lane runs at 32 and 48 lanes and
the model's unit tests. On the RTL of release 1.1 the four entries with new
runs fail, ``muted_restart`` with 3,175 of 16,179 checks (Verification
document, section Release 1.2). The draw of mutants on the patched design
leaves the three survivors that release 1.1 had, for which the Verification
document gives the reasoning, and no new one.

Trials of the stage
-------------------

The trials ran the stage on release 1.1's final database in a folder of
their own, each in about a minute on four threads, and were judged by the
flow's extracted timing, ``check_wiring``, the transition report and the
sign-off's ``frozen``, ``equiv``, ``slack``, ``electrical`` and ``clocks``.

======= ================================================ =========================================================
trial   change                                           result
======= ================================================ =========================================================
t1      a mux in front of each floor register, every     floor_level[1] -1.00 ns before repair: the mux stood
        cell at the centre of the pins it reaches        near the 22-pin select's driver, 0.74 ns of wire each way
t2      gates in front of a data pin beside their        worst -0.09 ns before repair; the setup repair then
        register, the floor load as two NAND stages,     moved a standing flop 1.4 um (repair_design), and resized
        nets over eight pins pull no cell                a gate of the change onto a tap
t3      standing cells locked, every cell under          no cell moves; ``equiv``, ``frozen``, ``slack``,
        dont_touch in the repairs, routing passes until  ``electrical``, ``clocks`` pass; worst data transition
        clean, antenna bridges then diodes               0.744 ns at a gate of the change (release 1.1: 0.737 ns)
t4      global routing as an incremental session         861 nets rerouted against 850: the neighbours come from
                                                         detailed routing, whose wires crossed the sites taken
t5      the change's nets repaired a fifth under the     worst data transition 0.737 ns at release 1.1's hold
        limits, standing nets held                       buffer again
======= ================================================ =========================================================

The first whole sign-off of the stage (the build of commit ba72fb9) passed 29
checks and failed ``drc`` with four ct.1_b markers (mcon longer than 0.17 um)
at the set pins of two sdfstp_1 flops, and two nwell.2a markers. The reset
leaf net of those flops had been routed again to reach a new register, and
``check_wiring`` showed loops on li1 at exactly the four places, where a via
of the route merged with the cell's own contact. The nwell markers stood at
sites that the global routing had freed for two diodes, which the stage then
placed in other free sites, leaving gaps in their rows. The stage now passes
over reset nets that reach set pins, stops on any loop or open, and fills
every gap again. The same run found ``check_abstract`` failing on the current
Floorplan document, and the ratio runs failing because other targets copied
the patched sources again under them; both are mended (commits 5f9532f and
317ccc0).

Whole sign-off full6
--------------------

full6 was made by ``make eco-signoff THREADS=4 SIGNOFF_JOBS=11
SIGNOFF_FLAGS=--record`` from a clean clone of commit 317ccc0, with an empty
home folder. It rebuilt release 1.1 from its RTL to the final database, the
patched copy and its synthesis, the ECO stage, the GDS and the views, ran the
project's own checks on the ECO'd layout, the 13 stepped ratio runs of the
patched bench and the whole sign-off of ``signoff/daruma_ris_eco.toml``, and
ended without an error.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 337 s
   PASS  lvs          11 of 11 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1631 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS daruma_ris_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The stage added the change's 132 cells (121 gates and 11 scan flops), 18
slew buffers on its nets and 2 diodes that the global routing placed, 152
cells in all, which the sign-off counts as 150; no hold buffer was needed.
253 fillers gave way and 182 were put back. The stage routed 290 nets and
the sign-off counts 759 nets rerouted, the rest neighbours whose wires
crossed the sites that the new cells took. No cell of release 1.1 moved,
changed or went. A comparison of the two DEF files shows 290 nets with
changed connections and 469 more routed again, among them five leaf clock
nets and no net above the leaf buffers.

============================================== ============== ==============
figure                                         release 1.1    release 1.2
                                               (full5)        (full6)
============================================== ============== ==============
setup slack, ss_100C_1v60 (sign-off)           +0.428 ns      +0.417 ns
hold slack, ss / ff (sign-off)                 +0.539 / +0.134 +0.539 / +0.134
clock nets above the leaf buffers, worst       0.357 ns       0.357 ns
leaf clock nets, worst                         0.301 ns       0.301 ns
listed SRAM pins, worst                        0.559 ns       0.559 ns
data nets, worst (limit 0.75 ns)               0.737 ns       0.737 ns
chip_clk skew at ss (registers)                0.933 ns       0.933 ns
hclk skew at ss (registers)                    0.628 ns       0.629 ns
clock pins at tt (sign-off, limit 150 ps)      135.1 ps       135.1 ps
power on the workload (estimate)               147.6 mW       147.6 mW
cells added / moved / nets rerouted (goals)    n/a            150 / 0 / 759
============================================== ============== ==============

The worst data transition stays at release 1.1's hold buffer (hold20914/A),
so the repair of the change used none of its margin. The project's own
checks on the ECO'd layout all passed: ``eco-check-trunk`` (405 trunk nets on
met4 and met5 at double width), ``eco-check-layers`` (57,852 signal nets on
met1 to met4), ``eco-transition-report`` (every class within its limit),
``eco-scan-sim`` (8 chains of the ECO'd netlist, 0 wrong bits),
``eco-xprop`` (four-state reset simulation of the patched RTL and of the
ECO'd netlist, 2,600 samples each, no unknown output), ``eco-check-views``,
``eco-clock-report`` and ``eco-hold-classes`` (2,100 hold buffers, all of
release 1.1). The coverage of the patched bench is 99.92% of lines and
98.04% of branches, and its mutants pass with 29 of 30 and 18 of 20 caught.

Release run
-----------

The sign-off command with the release bars (``signoff run
signoff/daruma_ris_eco.toml --release``) on full6's build, with the figures
that full6 recorded, ended SIGNOFF PASS with 30 checks; the recorded figures
were within their 2%. ``lock`` was not applicable in the clone, and ``signoff
lock`` passes on the project's checkout. Release 1.2 is commit 317ccc0 for
its build; later commits change documents and records only.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1606 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS daruma_ris_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``make ci`` from a clean clone of commit 6c3da3a with an empty home folder
passed in 566 s, the patched design's ``design`` and ``bench`` checks
included.
