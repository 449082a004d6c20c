Release 1.2 ECO
===============

Release 1.2 adds the restart of the floor settling (Specification document,
section Restart of the settling) to the routed layout of release 1.1 as a
functional ECO. The sources of release 1.1 stay as they are: the RTL, model
and testbench changes stand as patches in ``eco/``, which ``make eco-source``
applies to a copy under ``build/eco/source``. ``make`` still builds release
1.1 from the committed sources, and ``make eco-layout`` starts from its final
routed database.

This describes release 1.2 as built at commit 317ccc0. Later commits hold the
patched RTL, model and testbench in rtl/, model/ and tb/ and lay them out
from the RTL, and the ECO stage, the patches and ``signoff/daruma_ris_eco.toml``
are in that commit only.

Change
------

The patched RTL adds eleven registers and changes the next state of five
groups of registers of release 1.1.

======================================= ===== ==============================================
register                                clock function
======================================= ===== ==============================================
``u_ahb_slave.u_regs.settle_go``        hclk  COMMIT write with GO and SETTLE
``u_cdc.settle_pending``                hclk  request waiting for a transfer
``u_cdc.settle_held``                   hclk  request held with the transfer's configuration
``u_cdc.settling_chip``                 chip  settling level, sampled for the crossing
``u_cdc.u_settling_sync`` (two stages)  hclk  synchronizer of the settling level
``u_correlator.u_detector.restart_*``,  chip  request, announced segment, armed segment,
``next_restart``, ``floor_reload``,           floor load and the zero-magnitude rule
``restarted``
======================================= ===== ==============================================

The changed registers are ``pipe_change[0]`` (a restart returns the groups as
a code-set change does), ``dec_settled`` and ``settle_count`` (the restarting
segment is not judged and the count starts again), and ``floor_level`` (the
load of FLOOR_MIN). ``ahb_hrdata[3]`` carries STATUS.SETTLING.

The ECO's logic is written into ``flow/settle_eco.tcl`` from the synthesized
netlist of the patched RTL. The new registers take their names and flop types
from that netlist, as scan flops, and the stage stops if the netlist has a
new register that the script does not add, or lacks one of release 1.1. Each
changed register keeps its old next-state logic, and a gate between that
logic and its data pin adds the change. The new logic reads only register
outputs, ports and the old next states, so it does not depend on how release
1.1's netlist was optimized. The floor is the detector's longest path, so the
load enters it through two NAND stages beside each floor register rather
than a mux. The sign-off's ``equiv`` proves the ECO'd netlist against the
patched synthesized netlist, and ``rtl`` against the patched RTL.

Stage
-----

``flow/settle_eco.tcl`` runs on release 1.1's ``6_final.odb`` and writes the
ECO'd database, DEF and netlist to ``build/eco/layout``. Its procedures are in
``flow/eco_cells.tcl``.

1. Placement. Every free site of the core holds a filler. Each new cell takes
   the nearest run of abutting fillers in one row that is wide enough, next
   to the cells it connects to, and the rest of the run is filled again.
   Gates in front of a register's data pin go beside that register. A new
   register goes halfway towards the nearest register on a leaf net of its
   clock without a clock gate.
2. Clock, reset and scan. Each new register hangs on the leaf buffer of that
   nearest register, so the tree above the leaf buffers is not changed. Its
   reset pin takes the reset net of the nearest register with the same reset
   root as a named reference register, passing over nets that also reach set
   pins: routed again, such a net drew loops on li1 at the set pins of
   sdfstp_1, where a via merged with the cell's own contact and broke the
   deck's mcon length rule (ct.1_b) in a trial. It goes into the scan chain just ahead
   of the nearest scan flop of its clock, whose scan enable it takes.
3. Routing. Global routing runs as an incremental session around the edits,
   and only the nets that they touch lose their wires. The clock trunk is held
   aside as in the base flow, and standing cells are locked. Detailed routing
   runs until no violation is left.
4. Repair. Hold with a margin of 0.1 ns at both corners, setup with 0.05 ns at
   the slow corner, and slew, capacitance and fanout, as in the base flow.
   Every cell is under dont_touch, so the repairs add buffers only, and the
   buffers, like diodes that the routing adds, take free sites. The rounds
   end when a repair adds nothing.
5. Antennas are repaired with bridges first and then with diodes in free
   sites. The stage stops if an antenna or routing violation is left, if the
   wiring has a loop or an open (``check_wiring``), or if a standing cell other
   than a filler has moved, changed or gone. Sites that the routing freed for
   a diode that was then placed elsewhere are filled again, since a gap in a
   row broke the nwell spacing rule (nwell.2a) in the same trial.

``make eco-gds`` and ``make eco-views`` then write the GDS and every hand-off
view from the ECO'd database, with the scripts of the base flow.

Goals
-----

The sign-off configuration ``signoff/daruma_ris_eco.toml`` includes the
specification's limits unchanged and freezes ports, placement, pins, pin
order and outline against release 1.1's final database. Its own goals follow
from the size of the change.

============== ===== ==========================================================
figure         bound derivation
============== ===== ==========================================================
cells_added    165   132 cells of the change (121 gates and 11 registers), and
                     up to three repair buffers or diodes for each new register
cells_moved    0     no standing cell moves
nets_rerouted  900   about 300 nets that the change touches, and up to four
                     neighbours for each of about 150 new cells, whose wires
                     crossed the sites that the cell takes
============== ===== ==========================================================

Fillers do not count as cells in these figures. Run full6 (record r18)
measured 150 cells added, 0 moved and 759 nets rerouted: the 132 cells of the
change, 18 slew buffers on its nets and 2 diodes, with no hold buffer, and
290 nets that the stage routed with their neighbours.

Release 2.2 ECO
===============

Release 2.2 adds ``IRQ_CFG.ON_MISSED`` and ``IRQ_STATUS.MISSED`` (Interface
document, Register map) to the routed layout of release 2.1 as a metal-only
ECO. The RTL, model and testbench changes stand as patches in ``eco/``, which
``make eco-source`` applies to a copy under ``build/eco/source``. ``make``
still builds release 2.1 from the committed sources, and ``make eco-signoff``
builds its final database, applies the ECO to it, signs the result off with
every own check and writes the hand-off views.

This describes release 2.2 as built at commit 3112f3a, where ``make
eco-signoff`` rebuilds it. Release 3.0 holds the patched RTL, model and
testbench in rtl/, model/ and tb/ and lays them out from the RTL. The ECO
stage ``flow/missed_eco.tcl``, the patches and ``signoff/daruma_ris_eco.toml``
are in that commit only. The procedures of ``flow/metal_eco.tcl`` stay for
later metal-only changes.

Patch
-----

The patched ``ris_regs`` adds two registers on hclk with a reset on
``hrst_n``. ``irq_on_missed`` stands outside the clock-gated working bank,
because the spare flop that holds it sits on an ungated leaf net.

================================ =========================================================
register                         next state
================================ =========================================================
``irq_on_missed``                ``reg_wdata[4]`` at a write of IRQ_CFG, else held
``irq_status[4]``                held unless a write of IRQ_STATUS has ``reg_wdata[4]`` set,
                                 and set by ``irq_on_missed`` with a missed event
================================ =========================================================

A missed event is ``report_new_h & pending_valid & ~report_take``, the
increment of ``REP_MISSED`` without its saturation term. ``irq`` and bit 4 of
the read data of IRQ_CFG and IRQ_STATUS take the new registers. No other
register's next state changes, and the ports stay as they are.

Logic
-----

``flow/missed_eco.tcl`` builds the change with the procedures of
``flow/metal_eco.tcl``. It stops unless the synthesized netlists of release
2.1 and of the patched RTL differ by exactly these two registers. The new
logic reads only nets of release 2.1 whose function is fixed by the RTL, each
named as release 2.1's database names it and checked by its driver's cell
type, so that a database that differs stops the stage.

================================== ============================================
net of release 2.1                 function
================================== ============================================
``_1540_``                         IRQ_CFG address decode, inverted
``_1524_``                         IRQ_STATUS address decode, inverted
``u_ahb_slave.u_regs._0019_``      IRQ_CFG write, inverted
``net1213``                        ``data_write``, inverted
``net9505``                        ``ahb_hwdata[4]`` behind its hold buffer
``u_ahb_slave.u_regs._0030_``      ``report_new_h``
``u_ahb_slave.u_regs._0012_``      ``report_take``, inverted
``u_ahb_slave.u_regs.pending_valid`` ``pending_valid``
``_1700_``                         register read data, bit 4, ahead of the
                                   ``data_read`` gate
``net2401``                        OR of ``irq_status[3:0]``
================================== ============================================

Eighteen spare cells make the change. A function that the spare mix lacks
is made of its gates: the three-input AND of the missed event is two NAND2
and a NOR2, the read data's AND-OR of the two addresses is three NAND2
behind two inverters, and MISSED's next state, the OR of the kept bit and
the event, is a MUX2 whose select is the event.

============ ===== ===========================================================
spare        count use
============ ===== ===========================================================
``sdfrtp_1`` 2     ``irq_on_missed``, ``irq_status[4]``
``mux2_1``   2     ON_MISSED's hold, MISSED's next state
``nand2_1``  6     missed event (two), clear with ``ahb_hwdata[4]``, read
                   data (three)
``nor2_1``   2     missed event, IRQ_STATUS write
``and2_1``   1     MISSED kept
``or2_1``    2     ``irq``, read data bit 4
``inv_2``    2     IRQ_CFG and IRQ_STATUS address decodes
``buf_2``    1     IRQ_STATUS address decode to the new gates
============ ===== ===========================================================

Each cell is the nearest free spare of its kind to the pins that it joins:
MISSED and its logic beside ``irq_status[3]``, ON_MISSED between that logic
and the read data gate, which both read it, the read data's gates beside
the standing read data driver, and the ``irq`` gate beside the OR of the
four other bits. The IRQ_STATUS decode is a weak NAND2 that already drives
about 80 um of wire, so a spare buffer beside it drives the new loads. The two gates that feed standing logic (``irq`` and read data
bit 4) go between the standing driver and its net, so the standing loads
stay on their net. Each flop hangs on the leaf net of the nearest register that is
clocked from hclk without a clock gate, takes the reset net of the register
that it joins (``irq_status[3]``, ``irq_on_lock``), and goes into the hclk
scan chain ahead of its nearest scan flop. The chain grows by two flops,
which keeps the new logic tested.

Routing and timing
------------------

The change's nets and the nets that lose a pin (the spares' tie nets, and
the two standing drivers' nets) lose their wires. Nets of more than eight
pins that only gain one, such as the leaf clock and reset nets, keep them.
Global routing runs as an incremental session, the clock trunk is held
aside, every cell is locked, and detailed routing runs until no violation
is left. No cell can be added, so there is no repair: a path that misses
timing, hold included, must be mended by another choice of spares or by a
spare buffer in the path. The stage reports setup and hold through the new
pins on extracted wires and stops on a routing or antenna violation, a cell
that was added, moved, turned or changed, or a broken scan chain.

Goals
-----

``signoff/daruma_ris_eco.toml`` includes the specification's limits unchanged
and freezes base layers, placement, pins, pin order, outline, ports and the
clock tree against release 2.1's final database. The clock tree's exception
names only the two spare flops, its new sinks.

============== ===== ==========================================================
figure         bound derivation
============== ===== ==========================================================
cells_added    0     metal-only
cells_moved    0     metal-only
cells_resized  0     metal-only
nets_rerouted  200   40 nets that the change touches, and about four neighbours
                     for each of them whose wires the router moves
power_mw       140.0 release 2.1's bar
============== ===== ==========================================================

Release 2.1's other bars hold on the result and are checked by ``make
eco-release-targets``: chip_clk skew at most 0.50 ns, hclk skew at most
0.40 ns, worst data transition at most 0.70 ns, setup slack at least
+0.30 ns, clock nets above the leaf buffers within 0.40 ns, no fault in the
trunk check, and pins equal to release 1.2's.

Integration
-----------

The outline, every pin and every base layer are release 2.1's, so the SoC
top places the new GDS and abstract as it placed release 2.1's. Three
things change for the integrator (Integration notes):

- the register map gains ``IRQ_CFG[4]`` ON_MISSED and ``IRQ_STATUS[4]``
  MISSED, and ``irq`` is the OR of five bits, which software that never
  sets ON_MISSED does not see;
- scan chain 5, the hclk chain, holds 1079 flops instead of 1077, with
  ``irq_status[4]`` ahead of ``u_ahb_slave.code_issue`` and
  ``irq_on_missed`` ahead of ``u_cdc.code_addr_held[6]``, so the test
  patterns are generated again from release 2.2's netlist;
- every view is taken from ``build/eco/views`` (``make eco-views``): the
  netlists, the Liberty views, whose arcs to ``irq`` and ``ahb_hrdata[4]``
  change, and the SPEF.

Result
------

Run full13 (``make eco-signoff`` from a clean clone, record r22) measured
cells_added 0, cells_moved 0, cells_resized 0, cells_removed 0 and
nets_rerouted 80 in the sign-off's ``frozen`` check, against 72 nets whose
wire length or number of wire entries the stage found changed. The two
counts compare wires differently, and the eight nets between them were not
traced. Every base layer is unchanged, the
clock tree changed only by its two new sinks, and release 2.1's bars hold
(README, Release 2.2 results).
