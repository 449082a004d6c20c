Runs
====

Each row is one run that decided something. Timing is at ss_100C_1v60 with
all derates; hold before the clock tree is by ideal clocks.

=== ======= ========= ========= ======== ========= ======== === ============ ==================================
run commit  stage     WNS (ns)  TNS (ns) hold (ns) overflow DRC util / cells decided
=== ======= ========= ========= ======== ========= ======== === ============ ==================================
r01 e8b8d07 synthesis -2.34 est -677 est n/a       n/a      n/a 45,448 cells LANES = 16 nearest to the estimate
r02 trial   placement +1.02     0        n/a       n/a      n/a trial        test_mode and shift resets held
r03 3cb3edf placement +0.562    0        -0.370    n/a      n/a 49.1%        floorplan works at LANES = 32
r04 d8325a6 placement +0.410    0        -0.163    n/a      n/a 48.0%        trial netlist at LANES = 16
=== ======= ========= ========= ======== ========= ======== === ============ ==================================
