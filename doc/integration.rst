Integration notes
=================

``daruma_ris`` is delivered as one hardened block for the SoC top. This
document lists what the top needs to place, supply, clock, constrain and
program it. Ports and registers are in the Interface document.

Views
-----

``make views`` builds the hand-off views from a clean checkout into
``build/views``:

============================ ===============================================
view                         content
============================ ===============================================
``daruma_ris.gds``           layout with the cells' and macros' GDS merged,
                             pin shapes also on the label datatype
``daruma_ris.lef``           abstract with pins on their edges, obstructions
                             on met1 to met4 and the met5 supply pins
``daruma_ris_<corner>.lib``  timing model for ss_100C_1v60, tt_025C_1v80 and
                             ff_n40C_1v95, each written in a session of its
                             own
``daruma_ris.v``             final netlist with scan
``daruma_ris_<corner>.spef`` parasitics for each corner
``daruma_ris_func.sdc``,     constraints of the two modes
``daruma_ris_shift.sdc``
============================ ===============================================

The timing models rest on the SRAMs' typical-only views, derated by 10%,
so every arc through a macro is an estimate.

Placement and pins
------------------

The block is 3400 um by 1700 um. Pins are grouped by edge: ingress,
``chip_clk`` and ``chip_rst_n`` on the west edge facing the decimation
front end, egress on the east edge facing the range correlator, the AHB-Lite
port, ``irq``, ``hclk`` and ``hrst_n`` on the north edge, and the scan and
test ports on the south edge. Signal pins are on met3 (east and west) and met2 (north and south). The top must
not route signals over the block below met5.

Supply
------

The block is fed over its met5 straps (VPWR and VGND), which run east to
west across the whole block and are its supply pins. The top's grid lands
on them from above. The static IR drop budget of 3% per rail is the
block's own and does not include the drop in the top's grid.

Clocks and resets
-----------------

``chip_clk`` (80 MHz) and ``hclk`` (50 MHz) are asynchronous. Every path
between them is bounded by 12.5 ns in the block's own constraints and
needs no constraint at the top. Each reset must be asserted asynchronously
and released synchronously to its own clock by the SoC, and held for at
least 3 hclk cycles. The block synchronizes each reset into the other
domain itself.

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

FLOOR_MIN should be set near the expected noise floor of a 64-chip
correlation (``|I| + |Q|``). At its reset value the first segments after reset
compare against a low floor and the groups lock on noise until the floor
has risen, which takes one segment at typical input levels.

Test
----

Scan shift runs at 20 MHz with ``scan_en`` and ``test_mode`` at 1 and both
resets held inactive. The eight chains are balanced within each clock
domain: seven on chip_clk and one on hclk. ``test_mode`` bypasses both
reset synchronizers and enables every clock gate.
