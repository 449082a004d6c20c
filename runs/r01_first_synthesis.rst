r01: first synthesis and the lane count
=======================================

The whole RTL was synthesized at the slow corner (ss_100C_1v60 with the
grade's Liberty copies, technology LEF, registers kept with their polarity,
instantiated clock gates kept) first at LANES = 32 and then at LANES = 16.
Both runs were made from commit e8b8d07, the second with only the LANES
default changed. The counts include buffers and ties, before scan.

========================= ============ ============
unit                      LANES = 32   LANES = 16
========================= ============ ============
lanes (each)              263 to 278   261 to 272
lanes (all)               8,670        4,253
groups without lanes      3,378        3,123
detector                  12,541       12,208
code bank                 355          361
correlator wrapper        178          199
ingress                   2,377        2,376
buffer                    466          467
canceller (own logic)     1,383        1,335
notches (four)            7,837        7,732
notch adaptation          5,768        5,745
egress                    197          199
register file and slave   1,222        1,234
crossings                 428          438
top and small wrappers    about 600    about 600
whole design              45,448       40,373
========================= ============ ============

The requirements estimate about 36,000 cells. LANES moves the count by about
325 cells a lane, so the range 16 to 48 spans 40,400 to 50,800, and
LANES = 16 comes nearest. The design is therefore built at LANES = 16, with
two lanes a group. A full sweep of the eight codes then takes 32 periods
when all eight groups sweep, and a tracking group tests early and late on
alternate segments.

The count stays about 4,400 cells over the estimate at the end of the range.
The difference lies in units that the plan sized low, not in the lanes:

- The detector is 12,200 cells against 3,000 planned. It holds the mask
  store of 1,024 flag flip-flops with its lookup, the held report (375
  flip-flops) and the per-group peaks, and three assignment records for the
  segments in flight.
- The 64-cycle correlator stream delay, added so that segment 0 after an
  early ``in_start`` is primed (second review, case R2-2), costs about
  1,900 flip-flops in the ingress.
- Keeping every register (needed by the sign-off's register comparison)
  keeps 62 flip-flops with constant inputs in the notch product rows.

Synthesis estimated a worst slack of -2.3 ns at LANES = 32 by ideal clocks
and fan-out wires, before any repair, mostly in the notch adaptation loop.
Placement repaired it (see r03).
