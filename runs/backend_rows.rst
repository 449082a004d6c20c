Rows of the runs table for the clock tree, routing and ECO runs. Timing is
at ss_100C_1v60 with all derates. Rows marked "est" are the flow's wire
estimates, "ext" the flow's extraction with the kit's maximum rules, and
"so" sign-off's ``--only slack,electrical`` in functional mode (hold there
is the worst of the three corners).

=== ======= ========= ========= ======== ========= ======== === ============ ==================================
run commit  stage     WNS (ns)  TNS (ns) hold (ns) overflow DRC util / cells decided
=== ======= ========= ========= ======== ========= ======== === ============ ==================================
b01 3cb3edf cts       +0.52 est 0        +0.10 est n/a      n/a 49%          trunk, gates first, tap balance
b02 3cb3edf route     -1.36 ext n/a      -0.11 ext 1,136    0   49%          scaled wire estimates, trunk
                                                                             routed first and held
b03 trial   route     -0.048 so n/a      -0.215 so 332      0   47.7%        hold ECO on extracted wires
b04 trial   eco       +0.028 so 0        +0.010 so 332      0   47.7%        ECO hold margin 0.1 ns
=== ======= ========= ========= ======== ========= ======== === ============ ==================================

b03 and b04 use the placement of the 3400 x 1700 um die from the working
tree, before it was committed. Their overflow is counted against the
adjusted capacity of the first global route, all with free tracks. Shift
mode misses by 13.7 ns on ``scan_in[4]`` in both (b03).
