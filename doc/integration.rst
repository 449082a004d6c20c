Integration notes
=================

``daruma_ris`` is delivered as one hardened block of 3400 x 1700 um on
sky130hd, with seven SRAM macros inside. The SoC top places it between the
decimation front end on its west edge and the range correlator on its east
edge, feeds it over its met5 straps, and clocks it with ``chip_clk`` and
``hclk``. Ports and registers are specified in the Interface document.

Views
-----

Every view is written from the database of the trunk repair stage, the
last one (``build/layout/7_final.odb``), whose DEF is the layout that
sign-off judges.
``make views`` builds them into ``build/views``, and ``make check-views``
fails if one is missing or empty, if a Liberty view is not in its corner's
order (clock to ``out_valid`` must rise from ff to tt to ss), if the macro
layouts are not merged into the GDS, or if a pin of the abstract is not on
the edge and layer that the Floorplan document gives.

=============================== ===================== =======================================
file                            make target           content
=============================== ===================== =======================================
``daruma_ris.gds``              ``views`` (``gds``)   layout with the cells' and SRAMs' GDS
                                                      merged, pin shapes on datatypes 16 and 20
``daruma_ris.lef``              ``views``             abstract: signal pins, VPWR and VGND on
                                                      met5, obstructions
``daruma_ris_<corner>.lib``     ``views``             timing model for ss_100C_1v60,
                                                      tt_025C_1v80 and ff_n40C_1v95
``daruma_ris_<corner>.spef``    ``views``             parasitics (max, nom and min rules)
``daruma_ris.v``                ``views``             netlist without supplies, fill, decap
                                                      and tap cells
``daruma_ris_power.v``          ``views``             netlist with VPWR and VGND, decap and
                                                      tap cells
``daruma_ris_<mode>.sdc``       ``views``             constraints of the modes func and
                                                      shift
``build/check_trunk.rpt``       ``check-trunk``       every clock net above the leaf buffers
                                                      with its layers, widths and faults
``build/transition_report.rpt`` ``transition-report`` worst transitions at ss_100C_1v60 by
                                                      class
``doc/integration_*.rst``       ``pin-table``         the pin and supply tables below
=============================== ===================== =======================================

Release 2.1 (run full10, README) holds release 1.2's function, laid out
from the RTL. Against release 1.2 the register map's ``COMMIT.SETTLE`` and
``STATUS.SETTLING`` stay as they were (Interface document), and software
that mutes the front end requests the restart with its commit while the
input is still muted. The outline and every pin's edge, layer, position and
shape are release 1.2's: the floorplan stage takes the pins from the pin
assignment (``constraints/daruma_ris_pins.tsv``, written from release 1.2's
abstract), so a top routed to release 1.2 routes to this block unchanged.
Release 2.0's pins stood up to 196 um from these positions.

Release 2.2 was release 2.1 with a metal-only ECO (Release 2.2 ECO
document), built by ``make eco-signoff`` at commit 3112f3a.

Release 3.0 holds release 2.2's function, laid out again from the RTL with
clock gates in front of the registers that load only under a condition and
the correlator stream delay as a ring of gated rows (Specification
document, Clock gating and scan, Correlator stream). The register map, the
outline and every pin's edge, layer, position and shape are release 2.2's,
so a top built for release 2.2 takes the new GDS and abstract unchanged.
The integrator changes three things:

- Scan: the chains are stitched again, and the hclk chain is now chain 4
  (1,079 flops, the others 1,437 and 1,438, see Scan). Patterns for release 2.2 must be
  generated again from the release 3.0 netlist. In capture every clock gate
  is open, as before, so the new enables are not observed by a scan test.
- Clocks: the insertion delays at the pins change (see Clocks). The top
  balances its tree against the new figures.
- Power: the block draws 118.7 mW on the workload, against 134.7 mW
  (see Supply), an estimate that rests on the SRAMs' typical-only views.

Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow corner's
delays. The SRAMs have a typical view only, which serves all three corners.

The views are written from the mode constraints without their
``set_driving_cell`` lines. The block's sign-off drives every input with a
``sky130_fd_sc_hd__buf_4``, but at the top the real driver applies, and the
model's arcs are tables over the input transition. The two SDC views are
written from the same constraints, so they hold no driving cell either.

The timing models carry no derate. The model writer leaves out
``set_timing_derate``, so the delays are the bare corner delays. The top
applies the grade's derates to the block's cell as to its own cells (see
Grade). The grade's transition limits are in the models: 0.40 ns on
``chip_clk`` and ``hclk`` and at most 0.75 ns on every other input.

Pins
----

Signal pins are on met3 on the west and east edges and on met2 on the north
and south edges. Positions are pin centres along the edge in um from the
south-west corner (y on the west and east edges, x on the north and south
edges). The order column gives whether the positions rise or fall with the
bit number, or neither. The abstract gives every pin's shape, and the pin
assignment gives each bit's centre and size.

.. include:: integration_pins.rst

The block obstructs li1 to met4 over its whole area, so the top must not
route over it below met5. On met5 the block carries its supply straps and
the clock trunks. The abstract obstructs met5 everywhere except over the
supply straps and a 1.6 um clearance around each of them, and the opening
of each full strap runs on to the west and east edges.

Supply
------

The supply nets are VPWR and VGND. The SRAMs' ``vccd1`` and ``vssd1`` are
joined to them inside the block. The pins are the block's met5 straps,
which run east to west across the core.

.. include:: integration_supply.rst

met5 is the top metal of sky130, so the top's grid cannot reach the straps
from above, and met4 is obstructed over the block. The top continues the
straps on met5: each top strap is drawn at the y position and width of a
block strap and overlaps its end. The straps stop 10.12 um inside the west
edge and 10.26 um inside the east edge.

The static IR drop limit of 3% of the rail is shared between the levels,
because the drop of the top's grid up to the block's straps and the drop
inside the block add. The block's own drop is measured with every met5
strap held at the rail voltage.

=================================== =========================== =============
figure                              value                       source
=================================== =========================== =============
block's own static drop             0.11% (1.9 mV at 1.80 V)    full12
share left to the top               2.89% (52.1 mV at 1.80 V)   3% less full12
block power on the workload         118.70 mW                    full23
=================================== =========================== =============

The drop figures come from sign-off run full12 (run record r21, release
2.1), and the power from run full23 (record r24, release 3.0), whose drop is
0.11% (1.91 mV), as full12's. Each SRAM port is clocked only in the
cycles that select it, which took the macros' clock power from 29.5 to
14.0 mW on the workload (Floorplan document, Power budget). They rest on the fixed
SRAM power of 6 mW for each buffer macro and 2 mW for the code bank, so they
are estimates.

Clocks
------

``chip_clk`` and ``hclk`` are asynchronous. Every path between them passes
a synchronizer or a held-data handshake and is bounded to 12.5 ns by the
block's own constraints, so the top needs no constraint between them.

======== ======== ========= ================== ============= ============
clock    port     period    setup uncertainty  hold          scan shift
======== ======== ========= ================== ============= ============
chip_clk west     12.5 ns   0.375 ns           0.05 ns       50 ns
hclk     north    20.0 ns   0.6 ns             0.05 ns       50 ns
======== ======== ========= ================== ============= ============

The insertion delay is the clock's delay from its port to the block's
registers, and the skew the spread of those arrivals. They were measured by
``make clock-report`` (``scripts/clock_report.tcl``) on the database of the
sign-off run full23 (runs/r24), each corner on its own extraction. The SRAM
clock pins, each behind its port's clock gate, arrive 0.100 ns after the
register mean at ss_100C_1v60, 0.051 ns at tt_025C_1v80 and 0.036 ns at
ff_n40C_1v95. The clock distribution is
described in the Floorplan document (Clock distribution).

======== ============== =================== =================== ============
clock    corner         insertion, min      insertion, max      skew
======== ============== =================== =================== ============
chip_clk ss_100C_1v60   5.711 ns            6.268 ns            0.557 ns
chip_clk tt_025C_1v80   3.086 ns            3.349 ns            0.263 ns
chip_clk ff_n40C_1v95   2.043 ns            2.217 ns            0.174 ns
hclk     ss_100C_1v60   3.125 ns            3.367 ns            0.242 ns
hclk     tt_025C_1v80   1.668 ns            1.822 ns            0.154 ns
hclk     ff_n40C_1v95   1.096 ns            1.210 ns            0.114 ns
======== ============== =================== =================== ============

The top balances its own clock tree against these insertion delays. Each
Liberty view also carries them as the minimum and maximum clock tree paths
of the clock pin.

Resets
------

Each reset is asserted low and may be asserted at any time. It must be held
for at least 3 hclk cycles and no less than 37.5 ns (60 ns at the nominal
clocks), alone or together with the other, and
released in step with its own clock. The release is timed as a synchronous
input with the budget of its interface, so recovery and removal are
checked. The block synchronizes each reset into the other clock domain
itself. In scan shift both resets are held high.

========== ======== ==================== ======================================
reset      clock    minimum              release
========== ======== ==================== ======================================
chip_rst_n chip_clk 3 hclk cycles, no    in step with chip_clk, within 5.0 ns
                    less than 37.5 ns    of the edge at the block's registers
                    (60 ns nominal)
hrst_n     hclk     3 hclk cycles, no    in step with hclk, within 8.0 ns of
                    less than 37.5 ns    the edge at the block's registers
                    (60 ns nominal)
========== ======== ==================== ======================================

Port budgets
------------

The views assume the budgets below. Each input or output delay is the time
outside the block, counted from the clock edge as it arrives at the
block's registers. The constraints refer each delay to the register clock
pin nearest the clock's mean arrival, so a top that balances its tree to the
block's insertion delay sees the same edge. An input must then arrive at its
pin within the input delay after that edge, and an output is valid at its
pin by the period less the output delay. The minimum delays are 0 ns for
every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``in_*``, ``chip_rst_n``
     - func
     - chip_clk
     - 5.0 ns
     -
   * - ``out_*`` (10 fF load)
     - func
     - chip_clk
     -
     - 6.25 ns
   * - ``ahb_*`` inputs, ``hrst_n``
     - func
     - hclk
     - 8.0 ns
     -
   * - ``ahb_*`` outputs, ``irq`` (20 fF load)
     - func
     - hclk
     -
     - 10.0 ns
   * - ``scan_in*``, ``scan_out*`` of the chip_clk chains (20 fF load)
     - func
     - chip_clk
     - 5.0 ns
     - 6.25 ns
   * - ``scan_in[4]``, ``scan_out[4]`` (20 fF load)
     - func
     - hclk
     - 8.0 ns
     - 10.0 ns
   * - ``scan_in*``, ``scan_out*``
     - shift
     - the chain's clock
     - 20.0 ns
     - 25.0 ns
   * - ``in_*``, ``out_*``, ``ahb_*``, ``irq``
     - shift
     - as in func
     - as in func
     - as in func

Scan
----

The block has eight scan chains, each in one clock domain and stitched by
location after placement. Chain *k* runs from ``scan_in[k]`` to
``scan_out[k]``. In shift mode ``scan_en`` and ``test_mode`` are 1, both
resets are held high and both clocks run at 20 MHz (50 ns). ``test_mode``
bypasses the reset synchronizers and opens every clock gate. No chain is
inverted.

===== ======== ====== ============================================
chain clock    flops  first and last flop
===== ======== ====== ============================================
0     chip_clk 1437   ``u_ingress.data_q[9]``,
                      ``u_buffer.capture_data[6]``
1     chip_clk 1437   ``u_buffer.capture_data[27]``,
                      ``u_buffer.read_data[28]``
2     chip_clk 1437   ``u_buffer.read_data[29]``,
                      ``u_buffer.capture_data[38]``
3     chip_clk 1438   ``u_canceller.zeroed[36]``,
                      ``u_buffer.capture_data[51]``
4     hclk     1079   ``u_cdc.u_chip_reset_sync.stage1``,
                      ``u_ahb_slave.u_regs.front[187]``
5     chip_clk 1437   ``u_buffer.capture_data[60]``,
                      ``u_canceller.g_channel[1].u_notch.carry_row[36]``
6     chip_clk 1437   ``u_canceller.g_channel[1].u_notch.carry_row[37]``,
                      ``u_canceller.g_channel[2].u_notch.sum_row[35]``
7     chip_clk 1438   ``u_canceller.g_channel[0].u_notch.sum_row[38]``,
                      ``u_canceller.g_channel[2].u_notch.sum_row[40]``
===== ======== ====== ============================================

The table is release 3.0's final netlist, from ``make scan-sim-final``,
which also writes the full order of every chain to
``build/scan_final/chains.txt``. The clock tree stage stitches the chains
again by clock tap, so the delivered chains differ from the placed design's
(``make scan-chains``). A load of the longest chain takes 1438 shift
cycles, or 72 us at 20 MHz.

The tester or the top's scan controller drives ``scan_in[k]`` within
20.0 ns after the edge of chain *k*'s clock at the block's registers, and
``scan_out[k]`` is valid 25.0 ns after that edge, which leaves the other
25.0 ns of the period to the top's wiring and setup. Chain 4 is on hclk and
the others on chip_clk. A top that joins chains of
different clocks into one must put a lockup latch between them.

Spare cells
-----------

The block holds 112 groups of spare cells for metal-only changes, spread
over every region of logic and kept off the macros and the read channel's
trunk line (Floorplan document, Spare cells). Apart from the function's
cells they are 448 nand2_1, 224 nor2_1, 224 inv_2, 112 each of and2_1,
or2_1, mux2_1, xor2_1, buf_2, sdfrtp_1 and sdfxtp_1, and 112 conb_1 tie
cells, 1,792 cells and 14,434 um2 in all. Their inputs are tied through the
group's tie cell and their outputs are open. The flip-flops have their
clock pins held low and their reset pins high, so they are never clocked,
time no path and are in no scan chain. The netlist names them
``spare_<group>_<kind>_<index>``. ``flow/metal_eco.tcl`` holds the
procedures that connect them in a change of the metal layers alone (run
record r19). Release 2.2's ECO used 18 of them in groups 72 and 73.
Release 3.0 is laid out from the RTL with all 112 groups unused again, and
``make metal-eco-trial`` checks them on its database.

Grade
-----

The grade script is ``flow/grade.tcl``. It only tightens copies of the
installed kit and leaves the PDK as it is.

================================================= =============================================
command                                           result
================================================= =============================================
``tclsh flow/grade.tcl KIT_DIR``                  graded copies in KIT_DIR: sky130_fd_sc_hd
                                                  Liberty for the three corners with 0.75 ns on
                                                  data pins and 0.40 ns on clock pins, SRAM
                                                  Liberty without the address and mask limits,
                                                  SRAM LEF with antenna gate areas
``tclsh flow/grade.tcl -view FILE ...``           the same limits applied in place to a
                                                  hardened block's Liberty view
================================================= =============================================

The top runs the first command for its own kit. The block's views have
already been through the second. The rest of the grade is in the
constraints, and the top applies it to every cell, the block's cell
included:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.95
   set_timing_derate -early -net_delay 0.95
   set_timing_derate -late -cell_delay 1.11
   set_timing_derate -late -net_delay 1.05
   set_max_transition 0.75 [current_design]
   set_max_transition -clock_path 0.40 [all_clocks]

The late cell derate holds 5% OCV and the 6% aging. Inside the block the
SRAMs take 0.90 and 1.16, since their views are typical only. The block's
model arcs mix cell and wire delay, so the late cell derate on the block's
cell is slightly pessimistic for its wires.

Estimates
---------

The SRAMs have typical views only. These figures rest on them and are
estimates:

* every setup and hold figure of a path through a macro, at every corner,
  including the block's internal read path from the buffer macros,
* the block's power and its IR drop, which use the fixed macro power.

Every port of the block starts or ends at a register, so no arc of the
timing views passes through a macro, and the views themselves rest on the
standard cells' corner libraries alone.

Bring-up sequence
-----------------

1. Release ``hrst_n`` and ``chip_rst_n``.
2. Write the codes into the shadow set through the code window, with
   ``CTRL.ACTIVE_SET`` still naming the other set.
3. Write CTRL with ``ACTIVE_SET`` naming the loaded set, and the
   thresholds, then write 1 to ``COMMIT.GO``.
4. Wait for ``COMMIT.CONFIGURED`` and for ``COMMIT.BUSY`` to clear.
5. Start the chip stream with ``in_start``. The first complete period is
   released 524 cycles after its first chip.

After ``chip_rst_n`` the detector judges no segment until its floor has
settled, so the reset values of RATIO and FLOOR_MIN suit a front end that
delivers noise from the first period. The settling does not restart when the
input returns after muted periods, so a front end that can deliver zeros
should have FLOOR_MIN set near the expected noise floor of a 64-chip
correlation (``|I| + |Q|``).
