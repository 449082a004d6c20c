r17: whole sign-off full5 and release 1.1
=========================================

full5 was made by ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from a clean clone of commit 1e110c8, with an
empty home folder and a build folder of its own. It rebuilt everything from
the RTL to the GDS and the hand-off views with the clock distribution of
record r16, ran the project's own checks, the lane, long bench and clock
ratio runs and the whole sign-off command, and then wrote the transition,
clock, hold, pin and layout reports, in 35 minutes. ``make signoff`` ended
without an error.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 295 s
   PASS  slack        42 of 42 items passed, 297 s
   PASS  clocks       16 of 16 items passed, 454 s
   PASS  lvs          11 of 11 items passed, 983 s
   PASS  drc          3 of 3 items passed, 1659 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS daruma_ris: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks all passed:

=========================== ===================================================
check                       result
=========================== ===================================================
``check-trunk``             405 trunk nets on met4 and met5 at double width
``check-layers``            57,702 signal nets on met1 to met4
``check-grade``             pass
``check-constant-registers`` 11,121 flip-flops, none constant
``scan-sim``, final         8 of 8 chains, 0 wrong bits, placed and final netlist
``xprop``                   2,600 samples, no unknown output
``check-views``             12 views
``transition-report``       every class within its limit (clock above the
                            leaves 0.357 ns, leaf 0.301 ns, data 0.737 ns)
``lanes``                   26 passed
``bench-long``              REP_MISSED saturation passed (575 s)
``ratios``                  11 passed at hclk 20, 21.3 and 33.1 ns
=========================== ===================================================

The figures of the run were recorded into runs/signoff.csv. Clock arrivals
at the registers by ``make clock-report``, each corner on its own
extraction:

======== ============ ====== ====== ====== =====
clock    corner       min    mean   max    skew
======== ============ ====== ====== ====== =====
chip_clk ss_100C_1v60 5.009  5.426  5.942  0.933
chip_clk tt_025C_1v80 2.705  2.926  3.170  0.464
chip_clk ff_n40C_1v95 1.787  1.937  2.082  0.295
hclk     ss_100C_1v60 2.684  3.011  3.312  0.628
hclk     tt_025C_1v80 1.437  1.605  1.759  0.322
hclk     ff_n40C_1v95 0.948  1.057  1.155  0.207
======== ============ ====== ====== ====== =====

Release 1.1
-----------

Release 1.1 is commit 1e110c8. The sign-off command was then run on
full5's build with the release bars (``signoff run signoff/daruma_ris.toml
-D build=build --release``), after the record, in 24 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 212 s
   PASS  clocks       16 of 16 items passed, 331 s
   PASS  lvs          11 of 11 items passed, 782 s
   PASS  drc          3 of 3 items passed, 1444 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS daruma_ris: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the figures with those that full5 had just
written and found all 20 within 2%. The clone had no lock folder beside it,
so the lock check did not apply there. It was run alone on the working
checkout at the same signoff/ contents and passed (``PASS  lock  2 of 2
items passed``).

The commits after 1e110c8 add records, documents and the wire fit scripts
only, and change no input of the layout. Every timing figure through a
macro, the power and the IR drop rest on the SRAMs' typical-only views and
fixed power figures and are estimates.
