r10: reset recovery, trunk nets, ECO slew repair and tie-cell padding
====================================================================

The layout was built by ``make eco gds THREADS=4`` at commit f0ab5bc, every
stage from synthesis on having run in an empty build folder first, and
checked by ``make check-trunk`` and ``make
transition-report`` and by the sign-off command with ``--only
slack,electrical`` (flow2) and ``--only drc`` (flow2drc). The same build
one commit earlier, whose reset ports had no port buffer, is flow1.

Reset recovery
--------------

In full2 ``chip_rst_n`` reached the hclk synchronizer through about 4 ns of
its own reset tree. The reset ports now drive only the other domain's
synchronizer, its test bypass and their own domain's root buffer
(``u_chip_reset_root``, ``u_bus_reset_root``). Placement finds these cells
on the port net by query, stops if the port feeds anything else, and
moves them with the port buffer in front of the pin:

.. code-block:: text

   reset ports: chip_rst_n feeds _2038_, u_cdc.u_chip_reset_sync.stage1$_DFF_PN0_,
                u_cdc.u_chip_reset_sync.stage2$_DFF_PN0_, u_chip_reset_root.u_buffer
   reset ports: hrst_n feeds u_bus_reset_root.u_buffer, u_cdc._0453_,
                u_cdc.u_bus_reset_sync.stage1$_DFF_PN0_, u_cdc.u_bus_reset_sync.stage2$_DFF_PN0_

flow1 left the port nets unbuffered, which met recovery but failed the
sign-off's port buffer item (``2 ports meet logic with no buffer or pad
between: chip_rst_n, hrst_n``). The port buffer is now kept and placed
with the cells, and the net behind it is kept from the repairs.

Recovery at ss_100C_1v60 in flow2, against the 12.5 ns crossing bound:

.. code-block:: text

   Startpoint: chip_rst_n (input port clocked by chip_clk)
   Endpoint: u_cdc.u_chip_reset_sync.stage2$_DFF_PN0_
        1   10.5506    0.0712    0.0475   10.2633 ^ chip_rst_n (in)
        4   21.4589    0.0637    0.1960   10.4593 ^ input7828/X (sky130_fd_sc_hd__buf_12)
                       0.0637    0.0004   10.4598 ^ u_cdc.u_chip_reset_sync.stage2$_DFF_PN0_/RESET_B
                                           2.4349   slack (MET)

``hrst_n`` into ``u_cdc.u_bus_reset_sync`` met by 2.134 ns, and the worst
recovery of all, ``chip_rst_n`` into the egress registers behind the root
buffer, by 1.519 ns. The worst setup item is now an output path from
``u_cdc.u_chip_reset_sync.stage2`` to ``ahb_hrdata[0]`` at +0.415 ns
(+1.335 ns in flow1), since that synchronizer now stands at the
``chip_rst_n`` pin.

Trunk nets
----------

Routing and the ECO now take as trunk every clock net above the leaf
buffers, found on the database by the trunk check's own rule, instead of
the nets that the tree stage named. This placement has the reset
synchronizers at their pins as b21 had, and the detector's gated readout
clock again has a second level (``clknet_0_u_correlator_u_detector__00004_``
behind ``u_readout_gate``), as have 24 other gated subtrees. The query and
the tree stage's rule chose the same 302 nets here.

In the first build one row clock of the detector (``_00017_``) came out of
the last routing pass with a met5 taper 1.6 um wide running 6.6 um from
its clock gate pin, which the check failed. Trunk nets with such faults
are now routed again alone after the last pass, with every other net in
place, in routing and in each ECO round. That mended the net, and the
check passes:

.. code-block:: text

   check_clock_trunk: pass: 302 trunk nets on met4 and met5 at twice the width
   (met5 36127 um, met4 41906 um, met3 800 um, met2 395 um, met1 92 um)

Transitions
-----------

full2's three pins at 0.871 ns sat on the net of a hold buffer that the ECO
had added. The ECO now works in rounds. Each round repairs hold on
extraction with the minimum rules, then slew, capacitance and fanout on
extraction with the maximum rules, and routes the changed nets again,
until a round changes nothing. The result is extracted and timed again
before it is written. A hold buffer's net has no wires until the round
that added it is routed, so its slew is seen in the next round. In the
first build the second round buffered two such nets (``Found 2 slew
violations``). In the final build the first round added 2,654 hold
buffers and the second found nothing to repair.

The hold repair also pads endpoints that already meet the 0.1 ns margin,
so without a guard it added 142 and then 17 buffers in later rounds while
reporting no violation. A round now repairs hold only if the worst hold
slack is under the margin.

.. code-block:: text

   transition_report: pass data nets: worst 0.624 ns at u_correlator.u_detector._18219_/Y,
   limit 0.75 ns, 0 of 208350 pins over
   transition_report: FAIL clock nets above the leaf buffers: worst 0.707 ns at
   clkbuf_leaf_3_u_correlator_u_detector__00019_/A, limit 0.40 ns, 223 of 1305 pins over
   transition_report: FAIL leaf clock nets: worst 0.470 ns at
   clkbuf_leaf_0_u_correlator_g_group_0__u_group__002_/A, limit 0.40 ns, 4 of 11980 pins over

The clock classes are set by the tree stage and stay open. The sign-off's
slew items passed at every corner (worst 0.502 ns, an SRAM address pin).

npc.2
-----

The kit's cell layouts were searched for NPC shapes closer than the npc.2
spacing of 0.27 um across the shared edge of two abutting cells, for every
pair of the 240 masters in the netlist. Eleven pairs break the rule, each
with conb_1 on either side (neighbours o21ai_0, and3_1, a21boi_0 and
a21boi_2) or with a neighbour on the left of and2_0 (buf_1, clkbuf_1,
o21ai_0, o21ai_1, a32oi_1, a21boi_0 and decap_12). With either cell
mirrored the pairs become 54, still each with conb_1 or and2_0. conb_1 already had a
site of padding on each side. and2_0 now gets one on its left in every
legalization of placement, routing and the ECO, but not in the tree stage,
whose script sets the conb_1 padding alone. The ECO locks standing cells
while it legalizes, and now leaves padded cells free so that legalizing
keeps their room against new cells. A first count on the final database,
which took every cell as unmirrored, found none of the eleven pairs
abutting. The search and the count were scratch scripts and are not part
of the project.

The kit's DRC deck on flow2's GDS (flow2drc, 22 minutes) left two npc.2
markers of the thirteen in full2:

.. code-block:: text

   fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if
   less than : 0.27um' at (2249.78, 512.85) in daruma_ris, (1072.64, 1565.16) in daruma_ris

Both are an and2_0 placed mirrored (MY at the first, R180 at the second),
so that its own left side faces east, with buf_1 or o21ai_0 abutting
there. The count on the database, repeated with the cells' orientations,
finds exactly these two pairs.

A trial build with and2_0 padded on both sides (flow3) had no such pair
left by the same count, but the small change in placement moved the rest
of the flow far. Its sign-off slack check failed recovery by 1.23 ns
(``chip_rst_n`` through ``u_chip_reset_root`` and a chain of about 40
buffers to ``u_canceller.u_notch_adapt.w_i[4]``) and the output path from
``u_cdc.u_chip_reset_sync.stage2`` to ``ahb_hrdata[0]`` by 0.241 ns, and
six leaf clock pins of the detector went over 0.75 ns. The trial was not
kept, and the two markers stay open. Its DRC run was stopped before it
ended.

Register slack by stage
-----------------------

Worst register-to-register setup slack at ss_100C_1v60, without port and
reset paths, as each stage prints it:

============================= ========= ==========================
stage                         slack     parasitics
============================= ========= ==========================
placement                     +0.696 ns placement estimate
tree (start of routing)       -1.754 ns placement estimate, scaled
global route                  -4.024 ns global routes, scaled
repair on global routes       -0.081 ns global routes, scaled
detailed route                +0.617 ns extraction, maximum rules
ECO                           +0.536 ns extraction, maximum rules
sign-off, flow2               +0.642 ns sign-off extraction
============================= ========= ==========================

Before and after
----------------

=================================== =============== ===============================
figure                              full2           flow2
=================================== =============== ===============================
recovery at ss_100C_1v60            -1.09 ns        +1.519 ns (+2.435 ns into the
                                                    hclk synchronizer)
register-to-register setup at ss    met             +0.642 ns
worst data slew at ss, sign-off     0.871 ns        0.502 ns
pins over 0.75 ns, sign-off         3               0
port buffers                        pass            pass (flow1 failed both resets)
npc.2 markers                       13              2
hold buffers added by the ECO       2,208           2,654
trunk nets, check-trunk faults      296, 0          302, 0
hold at ff_n40C_1v95                +0.139 ns       +0.140 ns
=================================== =============== ===============================

The ECO adds more hold buffers than in full2 (89 endpoints under the
margin, 2,654 buffers). The population was not analysed here.

Weaknesses
----------

The reset tree behind each root buffer is built by the electrical and
timing repairs as chains of buffers along the wire, not as a balanced
tree. Recovery into the registers far from the ``chip_rst_n`` pin rests on
that chain, which was 8 ns long in flow3 and short enough in flow2, so
recovery is not robust against placement changes. The same holds for the
output path from the hclk reset synchronizer, which now stands at the
``chip_rst_n`` pin, to the AHB read data.

Checked and not checked
-----------------------

After the trial the layout was built again from the reverted code, and
its final database came out byte for byte the same as flow2's. The
sign-off's slack and electrical checks on it (flow4) passed with the
recovery and slew rows taken off the pending list. ``make equivalence``
(equivalent, exit 0), ``make scan-sim`` (8 chains passed), ``make
check-layers`` and ``make check-floorplan`` passed on the same build.

No whole sign-off run was made on this layout, so ``runs/signoff.csv``
still holds full2's figures, and the crossings, gate simulation, LVS,
antenna, IR and power checks were not run on it. The clock skew and
insertion delays were not measured.
