r15: release 1.0
================

Release 1.0 is commit cbc1940. Its sources are those of the sign-off run
full4 (commit cdefa09, record r14), with the records, the pin table, the
layout picture and the integration notes of that run added. From a clean
clone of cbc1940, ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` rebuilt everything from the RTL and ran the
sign-off command with the release bars, in 28 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 215 s
   PASS  clocks       16 of 16 items passed, 339 s
   PASS  lvs          11 of 11 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1303 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS daruma_ris: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv of full4
and found all 20 within 2%. The layout was the same as full4's (the trunk
check again found 332 trunk nets and the same transition figures).

The project's own checks gave the same results as in full4: trunk, signal
layers, grade, constant registers, both scan shift simulations (8 of 8
chains), the four-state simulation, the views, the 26 lane runs and the
REP_MISSED run passed, and the transition report failed on its class of
clock nets above the leaf buffers:

.. code-block:: text

   transition_report: FAIL clock nets above the leaf buffers: worst 0.615 ns at
       clkbuf_1_5__f_chip_clk_tap_10/A, limit 0.40 ns, 63 of 1246 pins over

So ``make signoff`` ended with an error, and the design is released with
that miss listed in signoff/pending and not signed off. Nothing else was
skipped. Every timing figure through a macro, the power and the IR drop
rest on the SRAMs' typical-only views and fixed power figures and are
estimates.
