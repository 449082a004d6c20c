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
