r04: placement at LANES = 16
============================

The same flow on the design set to LANES = 16 (the RTL of commit d8325a6),
in a build of its own.

================= ============ ============
figure            r03 (32)     r04 (16)
================= ============ ============
cells (synthesis) 45,448       40,526
registers         12,416       11,133
utilization       49.1%        48.0%
setup WNS         +0.562 ns    +0.410 ns
setup TNS         0            0
hold WNS          -0.370 ns    -0.163 ns
================= ============ ============

The worst register path is now inside the notch adaptation, from a product
row of channel 2's notch to the error sum:

.. code-block:: text

   Startpoint: u_canceller.g_channel[2].u_notch.carry_row[0]
   Endpoint: u_canceller.u_notch_adapt.error_low[9]
   slack (MET) 0.410

Placed timing is within the 5% of the period (0.63 ns) that the trial
netlist aims at, with margin. Utilization is three points over the 45% that
the outline is to be frozen at, so the outline grows at RTL freeze.
