b03: sign-off slack of the first routed layouts and the hold ECO
================================================================

The first layout routed with the trunk passes (b02) on the 3400 x 1700 um
placement was timed by sign-off (``--only slack,electrical``). Slew,
capacitance and fanout passed. Setup missed at one endpoint, hold at the
ingress registers in every corner:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.047552 ns, u_correlator.u_detector.s1_cand[9]$_DFF_P_/Q
        to u_correlator.u_detector.s2_conflict[1]$_DFF_P_/D; 1 of 22594 endpoints miss
   fail hold/func/ss_100C_1v60: -0.21503 ns, in_data[90] to u_ingress.data_q[90]$_DFF_P_/D;
        142 of 22209 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.13884 ns, in_data[90] to u_ingress.data_q[90]$_DFF_P_/D;
        198 of 22209 endpoints miss

The input ports are timed from the mean clock arrival, about 4 ns into the
tree at the slow corner. The hold check takes that reference early and the
ingress register's clock late, so the derates alone take about 0.7 ns of
the 0.0 ns minimum input delay, and the estimates of the route stage saw
less of it than extraction. The ECO stage extracts the routed database
with the kit's minimum rules, repairs hold with the other cells locked,
routes the changed nets with the trunk held as in the route stage, and
fills again.

============================ ============= ============= =============
sign-off, func mode          route         ECO, 0.05 ns  ECO, 0.1 ns
============================ ============= ============= =============
setup ss_100C_1v60 (ns)      -0.048        +0.024        +0.028
hold ss_100C_1v60 (ns)       -0.215        +0.145        +0.188
hold tt_025C_1v80 (ns)       -0.165        +0.042        +0.058
hold ff_n40C_1v95 (ns)       -0.139        -0.005 (2)    +0.010
hold buffers added           0             757           2,208
electrical                   pass          pass          pass
============================ ============= ============= =============

With a margin of 0.05 ns two scan-data endpoints in the detector kept
5 ps misses at the fast corner, so the margin is 0.1 ns.

Shift mode fails in every corner on one path that the layout cannot mend:

.. code-block:: text

   fail setup/shift/ss_100C_1v60: -13.716 ns, scan_in[4] to u_cdc.config_held[49]$_DFFE_PP_/SCD

Chain 4 starts at an hclk register, but the shift SDC times ``scan_in[4]``
on chip_clk with 20 ns of input delay, so the path becomes a crossing
bounded by 12.5 ns. The SDC finds a scan port's clock by following single
loads through buffers, and the antenna diode on the port's net makes a
second load, so the search stops and falls back to chip_clk. The search
must skip diode pins. The functional SDC's scan ports use the same search.
