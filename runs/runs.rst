Runs
====

Each row is one run that decided something, with its record in this folder.
Timing is at ss_100C_1v60 with all derates, and hold before the clock tree is
by ideal clocks. "est" marks the flow's wire estimates, "ext" the flow's
extraction with the kit's maximum rules, and "so" the sign-off command's slack
check in functional mode, whose hold is the worst of the three corners.

=== ======= ========= ========= ======== ========= ======== === ============ ==============================================
run commit  stage     WNS (ns)  TNS (ns) hold (ns) overflow DRC util / cells decided
=== ======= ========= ========= ======== ========= ======== === ============ ==============================================
r01 e8b8d07 synthesis -2.34 est -677 est n/a       n/a      n/a 45,448 cells LANES = 16 nearest to the estimate
r02 trial   placement +1.02     0        n/a       n/a      n/a trial        test_mode and shift resets held
r03 3cb3edf placement +0.562    0        -0.370    n/a      n/a 49.1%        floorplan works at LANES = 32
r04 d8325a6 placement +0.410    0        -0.163    n/a      n/a 48.0%        trial netlist at LANES = 16
b01 3cb3edf cts       +0.52 est 0        +0.10 est n/a      n/a 49%          trunk, gates first, tap balance
b02 3cb3edf route     -1.36 ext n/a      -0.11 ext 1,136    0   49%          scaled wire estimates, trunk routed and held
b03 09a2e49 route     -0.048 so n/a      -0.215 so 332      0   47.7%        hold ECO on extracted wires
b04 09a2e49 eco       +0.028 so 0        +0.010 so 332      0   47.7%        ECO hold margin 0.1 ns
r05 d8325a6 freeze    n/a       n/a      n/a       n/a      n/a 45.3%        RTL and outline 3400 x 1700 um frozen
s01 7786b02 signoff   pass so   n/a      pass so   n/a      22  47.7%        netlist names, antennas, clock-pin slew
s02 43eb186 signoff   -1.09 so  n/a      +0.139 so n/a      13  47.4%        best layout, misses listed in pending
r07 trial   eco       n/a       n/a      n/a       n/a      n/a n/a          trunk check broke, trials not kept
r08 f0dbaf6 views     n/a       n/a      n/a       n/a      n/a n/a          views checked, clock transitions over 0.40 ns
r09 494db86 eco       -0.114 so n/a      +0.109 so n/a      n/a 48.1%        notch rows without constant flip-flops
r10 f0ab5bc eco       +0.415 so n/a      +0.140 so n/a      2   46%          reset cells at pins, trunk by query, ECO rounds
r11 9ad0e1d eco       +0.213 so n/a      +0.134 so n/a      0   48.3%        planned reset trees, setup repair in the ECO
r12 965ebe8 eco       -0.728 so n/a      +0.134 so n/a      n/a 47.8%        scan order by tap, 2,262 hold buffers from 4,956
r13 3a0f222 freeze    n/a       n/a      n/a       n/a      n/a 40,079 cells RTL frozen again after the second batch
s03 3d36e0b signoff   +0.498 so n/a      +0.134 so n/a      0   47.5%        full3: clock pins at tt 0.56 ps over, leaf nets split
s04 cdefa09 signoff   +0.305 so n/a      +0.139 so n/a      0   47.5%        full4: SIGNOFF PASS, clock transitions above leaves open
s05 cbc1940 release   pass so   n/a      pass so   n/a      0   47.5%        release 1.0: SIGNOFF PASS with the release bars
r16 7ad8f3c eco       +0.428 so n/a      +0.134 so n/a      n/a 46.5%        clock levels to the plan, one table of wire figures
s06 1e110c8 signoff   +0.428 so n/a      +0.134 so n/a      0   46.5%        full5: SIGNOFF PASS, every own check passes
s07 1e110c8 release   pass so   n/a      pass so   n/a      0   46.5%        release 1.1: SIGNOFF PASS with the release bars
r18 ba72fb9 eco       +0.415 so n/a      +0.134 so n/a      6   46.5%        ECO stage: drc found loops and row gaps, mended
s08 317ccc0 signoff   +0.417 so n/a      +0.134 so n/a      0   46.5%        full6: release 1.2 ECO, SIGNOFF PASS, own checks pass
s09 317ccc0 release   pass so   n/a      pass so   n/a      0   46.5%        release 1.2: SIGNOFF PASS with the release bars
r19 03fcf35 signoff   +0.316 so n/a      +0.134 so n/a      0   46.6%        112 spare groups, 2.3% of cell area; metal trial
r20 958b95a eco       +0.879 so n/a      +0.131 so n/a      0   46.9%        gate copies, balance on extracted wires, SRAM gates
r21 c911193 eco       +0.352 so n/a      +0.144 so n/a      0   46.7%        pins from release 1.2, trunk first in the ECO, hclk 0.303 ns
s10 958b95a signoff   +0.879 so n/a      +0.131 so n/a      0   46.9%        full9: SIGNOFF PASS; trunk 4 faults, 4 targets open
s11 3474b50 release   pass so   n/a      pass so   n/a      0   46.9%        release 2.0: SIGNOFF PASS with the release bars
s12 c911193 signoff   +0.352 so n/a      +0.144 so n/a      0   46.7%        full12: SIGNOFF PASS, every own check passes
s13 8a66c46 release   pass so   n/a      pass so   n/a      0   46.7%        release 2.1: SIGNOFF PASS with the release bars
r22 trial   eco       +0.352 so n/a      +0.144 so n/a      0   46.7%        metal ECO e1 fails slew (0.94 ns); e2 spares beside drivers
s14 6fc67ce signoff   +0.352 so n/a      +0.144 so n/a      0   46.7%        full13: release 2.2 ECO, SIGNOFF PASS; release targets script
s15 3112f3a signoff   +0.352 so n/a      +0.144 so n/a      0   46.7%        full14: SIGNOFF PASS, every own check passes
s16 3112f3a release   pass so   n/a      pass so   n/a      0   46.7%        release 2.2: SIGNOFF PASS with the release bars
r23 8f19003 eco       +0.07 ext n/a      +0.10 ext n/a      n/a 46.8%        t1: 50 gates single, 127.54 mW, skew 0.579 ns, 3,452 hold buffers
r23 trial   eco       +0.33 ext n/a      +0.10 ext n/a      n/a 46.8%        t2: gates from 48 registers copied per tap, 128.65 mW, skew 0.513 ns
r23 trial   eco       +0.07 ext n/a      +0.10 ext n/a      n/a 46.8%        t3: gate balance by delay stages dropped (setup, hold buffers)
r23 trial   eco       n/a       n/a      n/a       n/a      n/a 46%          t4: delay line as a ring of gated rows, trunk mend did not converge
s17 9d44e4d signoff   pass so   n/a      pass so   n/a      2   46.8%        full15: 126.19 mW; antenna at 400.00 of 400, ct.1_b, trunk 2 faults
s18 4f20b81 signoff   pass so   n/a      pass so   n/a      2   46.8%        full16: detailed antenna margin; SRAM address pin 0.85 ns
s19 4a47aa1 signoff   pass so   n/a      pass so   n/a      2   46.8%        full18: margin in the rounds; diode at a macro origin, 1.64 ns
s20 66f35e1 signoff   pass so   n/a      pass so   n/a      2   46.8%        full19: release 3.0, SIGNOFF OPEN (power), misses in pending   
r24 18cb5f5 eco       +0.62 ext n/a      +0.14 ext n/a      n/a 47.5%        ring1: stream delay as a ring of 8 gated groups, 118.67 mW
r24 trial   eco       n/a       n/a      n/a       n/a      n/a 47.5%        ring2: read by group first; rows spread alike, trunk mend failed
s21 d508307 signoff   +0.402 so n/a      +0.142 so n/a      0   47.5%        full20: SIGNOFF FAIL, port skew 0.566 ns at tap 12's early branch
r24 b5b4d16 eco       n/a       n/a      n/a       n/a      n/a 47.5%        full21: early leaf stages by mean stage delay, latest 6.89 ns
r24 e100674 eco       n/a       n/a      n/a       n/a      n/a 47.5%        full22: stages on the estimate; stopped on a held trunk net
s22 cd46ae4 signoff   +0.424 so n/a      +0.142 so n/a      0   47.5%        full23: release 3.0, SIGNOFF PASS, 118.70 mW, skew 0.557 ns listed
s23 cd46ae4 release   pass so   n/a      pass so   n/a      0   47.5%        release 3.0: SIGNOFF PASS with the release bars, record 20 of 20
r25 23beae0 checks    n/a       n/a      n/a       n/a      n/a n/a          check-grade fails its target; hclk 8 and 80 ns
r26 b962234 eco       n/a       n/a      n/a       n/a      n/a 47.5%        base: release 3.0's flow again, full23's figures
r26 2551673 eco       n/a       n/a      n/a       n/a      n/a 47.5%        w1: slow trunk nets split, above leaves 0.353 ns
s24 2551673 signoff   +0.473 so n/a      +0.141 so n/a      0   47.5%        full24: SIGNOFF PASS; a signal on met5, not released
r27 trial   mend      n/a       n/a      n/a       n/a      n/a 47.5%        t1 to t5 on full24: best attempt kept, 11 faults on 5 nets
r27 5b0eb3b eco       n/a       n/a      n/a       n/a      n/a 47.6%        w2: signals off met5, hclk leaf stages, hclk skew 0.327 ns
r27 638db2f eco       n/a       n/a      n/a       n/a      n/a 47.6%        w3: mend keeps its best attempt, trunk 41 faults on 4 nets
r27 trial   eco       n/a       n/a      n/a       n/a      n/a 47.6%        w4: trunk-first best round; hclk skew 0.417 ns, not kept
s25 638db2f signoff   +0.381 so n/a      +0.144 so n/a      0   47.6%        full25: SIGNOFF PASS, signal layers pass, not released
r28 fb879f6 eco       n/a       n/a      n/a       n/a      n/a 47.5%        l1: refusal within one phase, new layout; trunk 66 faults on 5
s26 a3ae1f8 signoff   +0.883 so n/a      +0.136 so n/a      8   47.5%        full26: trunk repair 27 faults; SIGNOFF FAIL, SCE slew, npc.2, ct.1_b
s27 2572274 signoff   n/a       n/a      n/a       n/a      n/a 47.5%        full27: test-mode drivers to buf_8, electrical passes; stopped
s28 6b6a983 signoff   +0.877 so n/a      +0.136 so n/a      0   47.5%        full28: SIGNOFF PASS, trunk 27 on 4 nets, skew 0.544 ns, not released
s29 a21e3d1 signoff   +0.877 so n/a      +0.136 so n/a      0   47.5%        full29: SIGNOFF PASS, spine stage out, skew 0.441 ns, not released
=== ======= ========= ========= ======== ========= ======== === ============ ==============================================

b01 and b02 ran on the 3300 x 1650 um placement at LANES = 32. b03 and b04
ran on the frozen 3400 x 1700 um placement at LANES = 16, made from the
working tree just before it was committed as 09a2e49. Their overflow is
counted against the adjusted capacity of the first global route, all with
free tracks. Shift mode missed by 13.7 ns on ``scan_in[4]`` in both,
because the scan port's clock search stopped at an antenna diode; 7f6eebd
mends the constraints.

s01 and s02 are the whole sign-off runs full1 and full2 of record r06; s02's
setup figure is a reset recovery into the hclk synchronizer, and every
register-to-register path passed.

r09 ran only the slack check of the sign-off command on its routed layout.
Its setup figure is a reset recovery of ``chip_rst_n``, and its thinnest
register path is +0.121 ns, in the coefficient path of the notches.

r10 is the sign-off command's slack and electrical checks alone (flow2);
its setup figure is an output path, and its register-to-register slack
was +0.642 ns.

r11 is the sign-off command's slack and electrical checks alone (r11) and
its DRC check (r11drc); its setup figure is a register path in the
detector, and its worst reset item is the hrst_n crossing at +0.880 ns.

r12's setup figure is the same recovery, with the registers at +0.095 ns,
from the sign-off's slack and electrical checks alone.

s03 and s04 are the whole sign-off runs full3 and full4 of record r14, and
s05 the release run of record r15, each made by ``make signoff`` from a
clean clone.

r16's figures are those of its last trial, t19, by the sign-off command's
slack, electrical and clock checks alone; the trials before it are in the
record. s06 is the whole sign-off run full5 of record r17, made by ``make
signoff`` from a clean clone, and s07 the release run on its build.

r18 is the first whole sign-off of the release 1.2 ECO stage, on a build of
the working tree after ba72fb9; its DRC column counts the markers of the
deck, which the stage's fixes removed. s08 is the whole sign-off run full6 of
record r18, made by ``make eco-signoff`` from a clean clone, and s09 the
release run on its build.

r19 ran the sign-off command on the groups logic, timing, layout and lvs,
and drc apart. It failed ``clocks`` on port register skew, as the build of
the same commit without spares does, and ``electrical`` on two pins of one
scan link; its trunk check failed as the build without spares does.

r20 holds the trials of release 2.0's clock distribution (t0 to t19) and the
whole sign-off runs full7 to full9. s10 is full9, made by ``make signoff``
from a clean clone of commit 958b95a; the sign-off command passed, and the
trunk check and four release targets stay open (README, Status). s11 is
the release run on full9's build.

r21 holds the trials of release 2.1 (pins from a committed assignment, the
trunk routed first in the ECO stage, the port stubs held, hclk and tap
balance on extracted wires) and the whole sign-off runs full10 and full12.
s12 is full12, made by ``make signoff`` from a clean clone of commit c911193,
where the sign-off command and every own check passed; s13 is the release
run on its build.

r22 holds release 2.2, the missed-report interrupt built from spare cells
on release 2.1's routed database: the trials e1 and e2 of the ECO stage and
the whole sign-off runs full13 and full14 of ``make eco-signoff``. s14 is
full13, whose sign-off passed while the release targets' script failed on
the ECO's pin table path; s15 is full14, from a clean clone of commit
3112f3a with that script mended, where the sign-off and every own check
passed; s16 is the release run on full14's build.

r23 holds release 3.0, the clock gates for power recovery: the trials t1
to t4 of the gated design and the whole sign-off runs full15 to full19 of
``make signoff``. full16, full18 and full19 are clean clones of their
commits with full15's build up to the routing stage, whose stage stamps
match, so that only the eco stage and what follows ran again.

r24 holds release 3.0's correlator stream ring: its layouts ring1 and
ring2 and the whole sign-off runs full20 to full23. full20 to full23 are
clean clones of their commits with ring1's build, whose stage stamps match
up to the routing stage (full20 up to the eco stage), so that only the eco
stage and what follows ran again.

r25 holds no layout: the grade target, which hid the grade check's failure
behind a pipeline until commit 23beae0, and the ratio runs at hclk periods
of 8 and 80 ns behind the Specification document's clock range.

r26 holds the ECO stage's split of slow clock nets above the leaf buffers:
run base (release 3.0's flow rebuilt from a clean clone of b962234), the
trial w1 on base's routed database and the whole sign-off run full24 on
w1's build in a clean clone of 2551673, whose stage stamps match up to the
eco stage.

r27 holds the flow that keeps signals off met5, the trunk mend that keeps
its best attempt and the early hclk leaf stages: trials t1 to t5 on
full24's final database, runs w2 to w4 (``make eco`` in clean clones of
their commits with full24's build up to the clock tree stage) and the whole
sign-off run full25 on w3's build in a clean clone of 638db2f, whose stage
stamps match up to the eco stage.
