r07: trials against the last misses of full2
============================================

Three trials tried to clear the recovery and slew misses of full2 in the
flow. None was kept, and the layout of full2 stays the best one.

========= ======================================================= ==========================================
trial     change                                                   result
========= ======================================================= ==========================================
b21       leaf trees aimed at 0.23 ns; each reset synchronizer     trunk check: 8 faults on the gated clock
          placed at its reset pin; slew repair on extracted        of the detector readout (met1 to met3 wire)
          wires in the ECO stage
b22       as b21, with the trunk nets kept out of the repairs      the same 8 faults, so they come from routing
b23       as b22 with the leaf aim back at 0.20 ns                 trunk check: 18 faults, met5 wires of
                                                                   that gated net under twice the width
========= ======================================================= ==========================================

Placing ``u_cdc.u_chip_reset_sync`` at the ``chip_rst_n`` pin removed that
recovery path from the worst list of the flow, but ``hrst_n`` into its own
synchronizer, also placed at its pin, then missed by 1.26 ns in the flow's
estimate through a chain of 14 slew buffers on the hrst_n net. The gated
readout clock of the detector (``u_correlator.u_detector._00006_``) is taken
as a trunk net by the check but is not given the trunk's layer range by the
routing passes whenever its subtree gets a second level, which the placement
change brought about. Both need the routing passes to take every net above
the leaf buffers, not only the nets that the clock tree stage named, before
the synchronizer placement can be kept.
