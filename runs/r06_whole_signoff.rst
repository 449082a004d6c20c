r06: whole sign-off runs full1 and full2
========================================

Two whole runs of ``signoff run signoff/daruma_ris.toml`` were made on
routed layouts of the frozen RTL and outline, in both modes.

full1 ran on the layout of commit 7786b02 with the constraints of 7f6eebd.
Every check that reads the final netlist stopped, because the clock tree
gave its trunk buffers the names of their output nets:

.. code-block:: text

   ERROR rtl ... final.v:70233: ERROR: Cannot add cell `\chip_clk_delay_0' because
         a signal with the same name was already created
   FAIL  antenna  70 nets break an antenna rule: scan_in[2] on met4 ... (ratio 2956.48,
         at most 2773.88)
   FAIL  clocks   slew/func/tt_025C_1v80: 200.66 ps (at most 150); 2094 of 11133 pins over
   PASS  lvs      11 of 11 items passed
   FAIL  drc      rule/npc.2: 22 markers

The antenna difference came from the kit's cell LEF, which gives the antenna
diode a gate area, so the flow's own check passed nets that the sign-off,
reading the platform's cell views, failed. Commit 43eb186 renamed the
buffers, read the platform's cell views in the flow, repaired antennas after
the last routing pass, and aimed the leaf trees at 0.20 ns instead of
0.32 ns.

full2 ran on the layout that commit 43eb186 builds (build folder passed with
``-D build=...``), with the sign-off configuration of commit 0cf9335.

============ ========== ===========================================================
check        full1      full2
============ ========== ===========================================================
lock, design pass       pass
bench        pass       pass (80.0 Mchip/s, 524 cycles)
coverage     pass       pass
mutants      pass       pass
gatesim      error      pass (24 of 24)
equiv, rtl   error      pass
structure    error      fail: 21 unread AHB inputs not listed (listed since)
crossings    error      fail: resets named as asynchronous sources (entries fixed since)
antenna      fail (70)  pass
parasitics   fail       pass
clocks       fail       pass (skew 0.895 ns, latency 4.60 ns)
slack        pass       fail: recovery -1.09 ns, chip_rst_n into the hclk synchronizer
electrical   pass       fail: 3 pins at 0.871 ns against 0.75 ns
power, ir    error      pass (147.9 mW, drop 0.14% of the rail)
routing      pass       pass (0 router violations)
drc          fail (22)  fail: 13 npc.2 markers
lvs          pass       pass (the SRAMs are the kit's black boxes)
============ ========== ===========================================================

The structure and crossing failures of full2 were configuration faults. A
run of those two checks alone on the same layout passed once commit
37d5623 named each reset's synchronizer stages and allowed the unread AHB
inputs (build/signoff/xing1, 7 of 7 and 8 of 8 items). The
remaining misses stand in signoff/pending with their figures.

The setup slack in functional mode was 2.04 ns at tt and 2.87 ns at ff;
every register-to-register path at ss passed. Hold passed at every corner
(worst +0.139 ns at ff). The power figure rests on the SRAMs' fixed 6 mW and
2 mW and is an estimate.
