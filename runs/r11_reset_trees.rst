r11: planned reset trees
========================

The layout of 0804f9d was built by ``make eco THREADS=4`` in an empty build
folder (main0 below) and checked by the sign-off command with ``--only
slack,electrical``. The stages from placement on were then built again
with the flow of 9ad0e1d (r11), checked the same way, by ``make
check-trunk`` and ``make transition-report``, and by ``--only drc`` on its
GDS (r11drc). Two trial builds on the way, tree and pad, are described
below and were not kept.

Recovery paths
--------------

In main0 the worst recovery ran from ``chip_rst_n`` through the port buffer,
the root buffer ``u_chip_reset_root.u_buffer`` and 24 buffers of a single
chain to ``u_correlator.u_code_bank.port1_en``. The chain took 5.9 ns of the
release, and the capture register's clock came 0.94 ns before the mean
arrival that the input budget is counted from (4.342 ns against 5.285 ns,
in the ECO's own timing at ss):

.. code-block:: text

        1    0.025    0.070    0.205   10.759 ^ u_chip_reset_root.u_buffer/X (sky130_fd_sc_hd__buf_12)
        1    0.031    0.078    0.210   10.969 ^ load_slew12901/X (sky130_fd_sc_hd__buf_12)
        1    0.042    0.096    0.232   11.201 ^ load_slew29065/X (sky130_fd_sc_hd__buf_12)
   ...
        1    0.019    0.080    0.220   16.694 ^ load_slew28997/X (sky130_fd_sc_hd__buf_6)
                                         0.214   slack (MET)

The sign-off read +0.350 ns on it. In flow3 of r10 the chain to
``u_canceller.u_notch_adapt.w_i[4]`` had about 40 buffers and took 7.8 ns, with
the capture clock 0.52 ns early, so the chain and not the clock decided
both results. Each buffer in these chains drives a single short wire, 0.2
ns a stage, because the repairs buffer the net piece by piece along the
wire and never plan it as a tree.

The chain started before the repairs. The placer's timing-driven passes
buffer critical nets for good, and at the end of global placement the root
buffer's net in main0 already held only one sink, ``rebuffer4786``, the
fifth buffer of the chain above.

The same happened to the hclk synchronizer's output. The synchronizer
stands at the ``chip_rst_n`` pin, and its output reaches the AHB read data
across the die. In main0 that path to ``ahb_hrdata[0]`` took 28 buffers and
met by +0.018 ns.

Fix
---

Placement now builds each reset tree by query before any repair reaches
it. The nets out of the reset cells are kept from the placer's buffering,
and the root buffers are left out of its timing until the trees stand
(their unbuffered nets missed recovery by 7 ns and drew the placer's net
weights away from the data paths). After global placement the sinks of
each root buffer are split at the median of their longer side, two splits
a level, down to at most 24 sinks a leaf. A buf_16 stands at the centre of
each node's children, a buf_8 at the centre of each leaf's sinks, the top
node beside the root buffer at the pin, and a buf_16 repeater breaks every
wire longer than 400 um. Every net out of a cell at a reset pin whose sinks
lie further than 400 um away gets the same kind of tree, scan inputs left
out. The trees' nets are under dont_touch for every repair and are freed
only for the antenna repairs.

.. code-block:: text

   reset tree: chip_rst_n, 1369 sinks behind u_chip_reset_root.u_buffer, 4 levels, 108 buffers
   reset tree: hrst_n, 227 sinks behind u_bus_reset_root.u_buffer, 3 levels, 24 buffers
   reset tree: _1494_, 2 sinks behind _2009_ over 1825 um, 5 buffers
   reset tree: u_cdc._0227_, 1 sinks behind u_cdc._0442_ over 424 um, 2 buffers

The worst ``chip_rst_n`` recovery in r11 passes through 10 buffers, 3.9 ns
from the root buffer, and the capture clock stands 0.66 ns before the
reference:

.. code-block:: text

        1   15.1867    0.0614    0.1852   10.3068 ^ u_chip_reset_root.u_buffer/X (sky130_fd_sc_hd__buf_8)
        4  114.1693    0.1947    0.2995   10.6063 ^ chip_rst_n_tree_buffer/X (sky130_fd_sc_hd__buf_16)
        1  151.8720    0.2492    0.4105   11.0167 ^ chip_rst_n_tree_3_repeater_1_buffer/X (sky130_fd_sc_hd__buf_16)
   ...
       22  268.0943    0.4157    0.5817   14.1875 ^ chip_rst_n_tree_3_2_3_buffer/X (sky130_fd_sc_hd__clkbuf_16)
                     0.4164    0.0152   14.2026 ^ u_egress.out_data[94]$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
                                          2.4201   slack (MET)

The worst recovery item of the sign-off is now ``hrst_n`` into
``u_cdc.u_bus_reset_sync.stage1`` against the crossing bound, +0.880 ns
(+0.983 ns in main0). That net runs from the port buffer to the
synchronizer beside it, and the ECO put two hold buffers on the port net.

A first build with the trees alone (tree) passed recovery by +2.418 ns but
failed setup by 0.009 ns on ``u_correlator.u_detector.r1_q[19]`` into
``r2_mag[17]``, a path with 0.76 ns of clock skew against it in the new
placement. The ECO rounds now also repair setup on the maximum extraction
where the worst slack misses 0.05 ns, with ``scan_en`` held at 0 as in the
functional mode, since its crossing paths into hclk (-0.89 ns in the flow)
are timed in no mode. The same trial also showed that the repairs put slew
buffers between the trees' repeaters once routing freed the nets, so the
ECO keeps them under dont_touch too. It works in up to five rounds.

Both-side padding of and2_0
---------------------------

With the trees in place, and2_0 was padded on both sides in every
legalization of placement, routing and the ECO (pad). Recovery held
(+0.940 ns worst, on the hrst_n crossing path), and setup passed by
+0.262 ns, but the electrical check failed:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst wire55126/A 1.811 ns (at most 0.75),
   u_canceller.g_channel[0].u_notch._3775_/Y 1.811 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_canceller.g_channel[0].u_notch._3775_/Y
   55.39 fF (at most 44.87)

The rows around notch channel 0 are full, so the ECO's new cells on the
net of the a21oi_1 ``_3775_`` were legalized 110 to 150 um from it (a hold
buffer at x = 1627 um, the repair's buffers at x = 1360 um, the driver at
x = 1515 um). With five rounds each round added four more buffers on that
net, and register slack in the ECO's timing fell to -0.800 ns. The padding
was taken back to the left side alone.

The trial's final database had every cell at R0 or MX, so no and2_0 was
mirrored left to right there, whereas r10 reported the two markers at MY
and R180 cells. This was not followed up.

Checks on r11
-------------

.. code-block:: text

   check_clock_trunk: pass: 295 trunk nets on met4 and met5 at twice the width
   (met5 34463 um, met4 37083 um, met3 671 um, met2 345 um, met1 92 um)
   transition_report: FAIL clock nets above the leaf buffers: worst 0.757 ns at
   clkbuf_leaf_2_u_correlator_u_detector__00009_/A, limit 0.40 ns, 139 of 1124 pins over
   transition_report: FAIL leaf clock nets: worst 0.520 ns at
   clkbuf_leaf_0_u_correlator_g_group_2__u_group__002_/A, limit 0.40 ns, 9 of 11844 pins over
   transition_report: pass listed SRAM pins: worst 0.519 ns at u_buffer.g_macro[4].u_sram.u_macro/addr1[7],
   limit 0.75 ns, 0 of 153 pins over
   transition_report: pass data nets: worst 0.665 ns at u_canceller._2337_/A, limit 0.75 ns,
   0 of 194305 pins over

The clock classes are set by the tree stage and stay open. The sign-off's
slack and electrical checks passed (42 and 19 items). The flow's final
antenna check found no violation.

The kit's DRC deck on r11's GDS (r11drc, 26 minutes) left no marker. Its
only failure was the pending row for npc.2, under which nothing failed any
more, so the row was removed:

.. code-block:: text

   fail pending/rule/npc.2: nothing fails under the pending row daruma_ris:drc:rule/npc.2: remove the row

This placement, with and2_0 padded on its left alone, happens to leave no
and2_0 with a neighbour on its bare side. The padding does not rule such a
pair out, so the markers can come back with another placement.

Register slack by stage
-----------------------

Worst register-to-register setup slack at ss_100C_1v60 in r11, as each
stage prints it:

============================= ========= ==========================
stage                         slack     parasitics
============================= ========= ==========================
placement                     +0.479 ns placement estimate
tree (start of routing)       -1.893 ns placement estimate, scaled
global route                  -3.868 ns global routes, scaled
repair on global routes       -1.327 ns global routes, scaled
detailed route                -0.166 ns extraction, maximum rules
ECO                           +0.077 ns extraction, maximum rules
sign-off, r11                 +0.213 ns sign-off extraction
============================= ========= ==========================

Before and after
----------------

Sign-off figures at ss_100C_1v60 unless noted. The SRAM paths rest on their
typical views and are estimates.

====================================== ========= ========= ========= =========
figure                                 full2     r10 flow2 main0     r11
====================================== ========= ========= ========= =========
recovery of ``chip_rst_n``             -1.09 ns  +1.519 ns +0.350 ns +2.420 ns
worst recovery or crossing item        -1.09 ns  +1.519 ns +0.350 ns +0.880 ns
synchronizer to ``ahb_hrdata[0]``      n/a       +0.415 ns +0.018 ns over +2.342 ns
register-to-register setup             met       +0.642 ns +0.417 ns +0.213 ns
hold at ff_n40C_1v95                   +0.139 ns +0.140 ns +0.134 ns +0.134 ns
worst data slew                        0.871 ns  0.502 ns  0.480 ns  0.525 ns
hold buffers added by the ECO          2,208     2,654     2,846     2,609
trunk nets, check-trunk faults         296, 0    302, 0    319, n/a  295, 0
npc.2 markers                          13        2         not run   0
====================================== ========= ========= ========= =========

In r11 the output path from the hclk synchronizer is no longer among the
worst, so only its bound is given. The ECO also added 54 cells in its
setup repair.

Weaknesses
----------

The trees are built on the global placement and are not revisited after
the clock tree, so their timing follows the clock's arrival at each
register, which the tree stage sets. The hrst_n crossing into the chip_clk
synchronizer, now the thinnest reset item, is a port net with hold buffers
that the ECO adds, and was not changed here. The trees' leaf size and
repeater span were chosen once and not swept. npc.2 is clean on this
placement only by chance (see Checks). Swapping every and2_0 for and2_1,
which has the same outline, would remove the cell from the pairs that
break the rule, but was not built or checked.

Checked and not checked
-----------------------

The ECO was run twice on r11's routed database, once after a comment
changed, and wrote the same DEF both times. On r11's build ``make
equivalence`` (equivalent, exit 0), ``make scan-sim`` (8 chains passed),
``make check-layers`` (61,288 signal nets on met1 to met4) and ``make
check-floorplan`` passed. The DRC deck was not run on the trial builds.

No whole sign-off run was made on this layout, so ``runs/signoff.csv``
still holds full2's figures, and the crossings, gate simulation, LVS,
antenna, IR and power checks were not run on it. The clock skew and
insertion delays were not measured.
