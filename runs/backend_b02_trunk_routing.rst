b02: wire estimates and the routing of the trunk
================================================

The first route of the 3300 x 1650 um placement used the layers' LEF wire
values, global-route adjustments of 0.45, 0.35, 0.15 and 0.10 on met1 to
met4, and one detailed route of all nets. Global routing left 4,444 tracks
of overflow, against the adjusted capacity only, at the east end of the
read channel under the third column, where the canceller fills the rows:

.. code-block:: text

   [INFO GRT-9011] Tightest area (2304.6, 565.8) (2332.2, 593.4) um: 110% of
   what detailed routing can fill; 0.7% of the die is above 100%.

With 0.30, 0.30, 0.10 and 0.10 the overflow fell to 1,136 tracks, all with
free tracks behind them, and detailed routing closed with no violation. The
layout failed in three other ways.

Extraction with the kit's maximum rules gave a setup slack of -1.36 ns
where the estimates gave +0.48 ns. Over the nets of that database the
extracted capacitance was 2.16 times the estimate (median of each net's
ratio 2.26) and the resistance 1.16 times. The cell and tree stages now
scale the layers' values by 2.1 and 1.15, after which the median ratio was
1.08 and the large nets' sum 1.01.

The trunk check found 176 faults. The global router cannot place a met5
wire of twice the width in one of its cells and moved such nets to met3
(2,020 um of met3 guides on the trunk's feed), and the detailed router
tapered the trunk to the default width wherever other nets crowded it. The
layer check found 291 pieces of signal wiring on met5, all from antenna
bridges and a few longer detours.

The routing now goes in passes. The rule is off for global routing. The
trunk is then routed alone, with every other net set aside, on met4 and
met5, and a trunk net that still narrows away from its pins is routed
again, first and alone. Held as blockages grown by its extra spacing, the
trunk stays in place while the other nets are routed on met1 to met4, which
also keeps the router's antenna bridges off met5. A last pass over all nets
mends the few pins that the blockages walled in. The router's detailed
routing left the guides of 52 trunk nets for met3 unless the net had its
own layer range, which the router hook in the tools folder gives.

The table compares two runs on the 3400 x 1700 um placement, both with the
passes above. In the first the trunk pass could still use met1 to met3, so
its faults were met1 and met2 hops between leaf buffers that stand next to
each other. In the second the trunk pass has met4 as its lowest layer and
reroutes faulty nets.

=========================== ================ ================
trunk pass                  met1 to met5     met4 and met5
=========================== ================ ================
trunk check faults          79 (3 nets)      0
signal pieces off met1-4    0                0
router violations           0                0
antenna violations          0                0
TAPER on the trunk (um)     288              287, at pins
=========================== ================ ================
