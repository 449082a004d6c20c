r08: hand-off views and the transition report
=============================================

The hand-off views and the two reports were built by ``make eco gds views
check-views check-trunk transition-report`` on the layout of commit
f0dbaf6, from a clean build folder with ``THREADS=4``.

The views pass their check. The clock-to-output arc from ``chip_clk`` to
``out_valid`` rises from 2.339 ns at ff to 3.648 ns at tt and 7.000 ns at
ss, so no view holds another corner's delays. A copy of the views with the
ss model in place of the ff model fails the same check, as does the
abstract in ``tests/cases/abstract_pin_edge.lef``:

.. code-block:: text

   check_views: FAIL corner order: ff_n40C_1v95 7.000, tt_025C_1v80 3.648, ss_100C_1v60 7.000
   check_abstract: FAIL pins: in_valid on east met3, west met3 wanted

The abstract as the router writes it obstructs met5 over the whole die,
supply straps included, which the check failed (35 supply pin shapes under the
obstruction). The views now replace that obstruction with 43 rectangles
that leave the straps and their way to the west and east edges open.

Two properties of the timing model were measured. Its arcs came out the
same with and without the input driving cells in the constraints. Its
delays also came out the same with the grade's derates and with every
derate at 1.0, while the timer's path from ``chip_clk`` to ``out_valid``
went from 7.145 ns to 7.927 ns. The model therefore holds the bare corner
delays, and the Integration notes ask the top to derate the block's cell.

The transition report fails three of its four classes:

======================================= ======= ===== ============ ===============================================
class                                   limit   worst pins over    worst pin
======================================= ======= ===== ============ ===============================================
clock nets above the leaf buffers       0.40 ns 0.788 258 of 1294  ``clkbuf_leaf_3_u_correlator_u_detector__00020_/A``
leaf clock nets                         0.40 ns 0.516 9 of 12026   ``clkbuf_leaf_0_u_correlator_g_group_2__u_group__002_/A``
listed SRAM pins                        0.75 ns 0.493 0 of 153     ``u_buffer.g_macro[1].u_sram.u_macro/addr0[0]``
data nets                               0.75 ns 0.886 6 of 193654  ``hold47369/A``
======================================= ======= ===== ============ ===============================================

The worst clock pins are the outputs of the detector's row clock gates
(``sdlclkp_4``), each driving four ``buf_16`` leaf buffers over 0.17 pF,
with a rising edge of 0.788 ns and a falling edge of 0.379 ns. OpenSTA,
reading the written netlist and the ss SPEF, gives the same 0.79 ns at
that pin and 0.89 ns at ``hold47369/A``. full2's slew check reported only
the data pins, so the clock class is a miss of the report alone. It stands
in ``signoff/pending`` under ``transition-report``. A design whose clock
port has a 1 ns edge fails the report's trunk class, and its lack of SRAMs
the SRAM class (``make transition-report-case``).

The clock-trunk check passed with its full list in
``build/check_trunk.rpt``: 296 nets, met5 35,917 um, met4 39,720 um, and
1,330 um below met4 within pin access. The insertion delays and skews of
the Integration notes were not measured here.
