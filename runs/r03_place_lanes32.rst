r03: placement at LANES = 32
============================

The whole design at LANES = 32 (commit 3cb3edf) was synthesized, swapped to
scan flops, placed on the designed floorplan, stitched into eight chains
and legalized with ``make place``. Timing is at ss_100C_1v60 with OCV,
aging, macro derates and uncertainty, by ideal clocks.

================= ================
figure            value
================= ================
cells (synthesis) 45,448
registers         12,416
utilization       49.1%
setup WNS         +0.562 ns
setup TNS         0
hold WNS          -0.370 ns (ideal clocks, before any hold repair)
================= ================

The worst setup paths are the asynchronous reset recoveries from
``chip_rst_n`` (input delay 5 ns) through a buffer tree of about ten stages
to the egress registers, and the notch adaptation loop. The east strip
holds the canceller east of the macro columns and is otherwise empty.
