r02: flow constraints and the test-mode paths
=============================================

The first placements of a trial netlist (the real ports, the seven macros
and a few thousand registers) were timed with the functional SDC, with
``scan_en`` left free so that the flow could repair the shift paths.

The first trial gave ``test_mode`` an input delay as well. The worst path
then ran from ``test_mode`` through a reset synchronizer's bypass multiplexer
into the bus read data:

.. code-block:: text

   Startpoint: test_mode (input port clocked by chip_clk)
   Endpoint: ahb_hrdata[...] (output port clocked by hclk)
   slack (VIOLATED) -7.9

``test_mode`` selects the raw reset in place of the synchronized one and
enables every clock gate, so it is static in each mode and its paths are
not functional. The flow SDC now keeps it at its functional value. The next
worst path then ran from ``chip_rst_n`` through the same bypass into hclk
registers and missed by 6.2 ns, and 47 clock-gate test-enable pins were
unconstrained. In shift mode both resets are held inactive, which is how
the scan test runs them, and ``test_mode`` stays held in both modes.

====================================== ========== =========
trial                                   setup WNS  unconstrained
====================================== ========== =========
``test_mode`` with an input delay       -7.9 ns    0
``test_mode`` held, resets free         -6.2 ns    47 pins
``test_mode`` and shift resets held     +1.02 ns   0
====================================== ========== =========

Timing-driven placement also buffered 30 of the 200 dout1 nets, so their
capture registers could not be moved against the macro pins. The dout1 nets
are now left unbuffered until the capture registers have been moved.
