r05: RTL freeze and the outline
===============================

The RTL was frozen at the state of commit d8325a6, which is unchanged in
every later commit up to this record. From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

=============================== ===========================================
figure                          value
=============================== ===========================================
LANES                           16
synthesized cells               40,526 (11,133 registers)
synthesized standard-cell area  481,728 um2, plus 1,910,504 um2 of macros
placed cells with scan and taps 0.655 mm2
outline                         3400 x 1700 um die, 3379.62 x 1678.24 um core
utilization as placed           45.3%
=============================== ===========================================

The outline follows from 45% utilization of cells, taps and macros over the
core, as the Floorplan document derives: 2.565 mm2 / 0.45 = 5.70 mm2 of
core at 2:1, rounded to a 3400 x 1700 um die. The first layouts (r03, r04)
used 3300 x 1650 um.

The runs so far called for no RTL change. The thinnest setup margin after
the hold ECO, +0.028 ns at ss_100C_1v60 in the detector's lock-conflict
stage (``s1_cand`` to ``s2_conflict``), and the notch adaptation loop are
the places to pipeline further if a later layout loses that margin; both are
within their cycle budgets as written.
