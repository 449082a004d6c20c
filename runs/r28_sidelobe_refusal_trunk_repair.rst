r28: refusal within one phase, a new layout and the trunk repair stage
=====================================================================

A foreign code was found but not followed when a lane two phases from its
own phase, on a sidelobe, locked first. The detector refused a sweep
candidate within two phases of a track of the same code, or of a lock made
earlier in the same update, while a track's early and late lanes reach only
one phase. The track on the sidelobe never tested the code's own phase,
missed MISS_LIMIT times and returned to the sweep, and the code was neither
tracked nor blanked until the sweep came round (about 32 periods at LANES =
16). Two tracks of one code within two phases also made the higher-numbered
group return to the sweep, whichever of them sat on the code's phase.

Change
------

============ ==================================================================
commit       change
============ ==================================================================
fb879f6      ``near()`` of the detector (decision stages 2 and 5), the model's
             ``NEAR`` and the Specification (Decisions): the refusal and the
             meeting of tracks reach one phase, as far as a track's early and
             late lanes; near_tracks moved to tracks two chips apart that
             then meet; muted_floor's report of period 5 changes with the rule
04c71d2      cases sidelobe_pair (code 0 at phase 84, the sidelobe at 82 locks
             in the same update) and sidelobe_track (phase 80, the track on 78
             stands from the update before), with their own code 0, made for
             the size played
a4e45ee      trunk repair stage on the ECO stage's database
============ ==================================================================

The stages, their registers and the mask budget are unchanged, so the
latency stays 524 cycles (the bench's ``FIGURE latency_cycles``).

Tests
-----

On the detector of 78adb68, with the new cases, both runs fail from the
first report read, and so do both at 48 lanes::

   test=sidelobe_pair   error at 115363 ns: report read: report 1 word 2 (108) reads 00020000, model 00030000
                        error at 115363 ns: report read: report 1 word 6 (118) reads 00000000, model 00010054
                        BENCH FAIL: 2528 of 9798 checks failed
   test=sidelobe_track  error at 115363 ns: report read: report 1 word 2 (108) reads 00010000, model 00020000
                        error at 115363 ns: report read: report 1 word 4 (110) reads 00000000, model 00010050
                        BENCH FAIL: 2595 of 9798 checks failed

REP_STATE2 (word 6) and REP_STATE0 (word 4) are the groups that lock on
the code's own phase under the new rule, 84 (0x54) and 80 (0x50). On the
current RTL both runs pass, as do all twelve runs of ``design.json``
(``make bench``: bench, coverage and mutants PASS, 29 of 30 and 18 of 20
mutants caught, the survivors those listed in the Verification document),
the runs at 24 to 48 lanes with the new cases made for each size, and the
model tests (32), of which one shows both cases losing the code when the
model refuses within two phases.

In sidelobe_pair at 16 lanes the sidelobes at 82 and 86 still lock and
hold two groups until their fourth miss, in segment 3 of period 1; the rule
lets such locks be made and keeps them from standing in the way.

Layout
------

The RTL change needs a new netlist, so the layout was built again from
synthesis (run l1, ``make views THREADS=8`` in a clean clone with the RTL
of fb879f6, 89 minutes). A second build with ``THREADS=4`` wrote the same
routing and ECO logs line for line up to the ECO stage's third mend, and
was stopped. Synthesis gave 43,924 cells against 44,185.

The ECO stage's database left 66 trunk faults on 5 of 738 trunk nets, more
than full25's 41 on 4: its mend kept attempts of 80 to 136 faults in the
first rounds and came down to 5 nets only in the fourth. The trunk repair
stage (a4e45ee, Floorplan document, Trunk routing) routes each faulty trunk
net again alone on met4 and met5, as the routing stage routes the trunk,
and in trials it took full25's final database from 41 faults on 4 nets to
33 on 2 and l1's from 66 on 5 to 27 on 4, in under three minutes each. A
second round changed nothing. Routing the sound trunk nets within 10 um of
the faults with them gave 144 faults on 28 nets and was undone.

Sign-off runs
-------------

Each run is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` with ``--record`` on a
clean clone of its commit, with l1's build, whose stage stamps match up to
the stage that the commit changed.

====== ======= ================================================= ==========================================
run    commit  layout                                            result
====== ======= ================================================= ==========================================
full26 a3ae1f8 trunk repair, faulty trunk nets alone             SIGNOFF FAIL: electrical, drc
full27 2572274 full26 and test-mode drivers to buf_8             electrical passes; stopped in drc
full28 6b6a983 full27, crowded and2_0 moved, loops routed again  SIGNOFF PASS; chip_clk skew 0.544 ns
full29 a21e3d1 full28 and the spine stage taken out               SIGNOFF PASS; chip_clk skew 0.441 ns
====== ======= ================================================= ==========================================

full26 failed two checks::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst u_buffer.g_macro[2].u_sram.u_read_gate.u_gate/SCE 0.766 ns (at most 0.75)
   FAIL  drc          3 of 5 items passed
         fail rule/ct.1_b: 6 of 'ct.1_b : maximum length of mcon : 0.17um' at (1493.05, 1135.52) in daruma_ris, (1462.69, 1238.88) in daruma_ris, (1493.05, 1135.35) in daruma_ris and 3 more
         fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (2523.94, 673.07) in daruma_ris, (1821.06, 589.14) in daruma_ris

The SCE pin is on test_mode's buffer tree, which the flow's timer read at
0.672 ns with the case taken off, under the ECO stage's bar of 0.69 ns. The
ct.1_b markers lie at the set pins of two sdfstp_1 flops
(``u_ingress.period_config[17]``, ``u_ahb_slave.u_regs.working[62]``) and
one more, where ``check_wiring`` finds li1 loops on three reset tree nets
(``chip_rst_n_tree_0_2_3``, ``chip_rst_n_tree_1_2_0``, ``hrst_n_tree_1_3``)
in the ECO stage's database already. The npc.2 markers are two and2_0
cells, one R180 and one MY, with a clkbuf_1 and an and3b_1 against the side
that the left-only padding of the earlier stages leaves bare (runs/r10). The
stage now swaps such test-mode drivers for buf_8, moves such and2_0 cells,
routes the named nets again and stops on a loop left (2572274, 6b6a983).
full27 was stopped once its electrical check had passed, to start full28.

full28 ended **SIGNOFF PASS**::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS daruma_ris: 28 passed; not applicable: lock, frozen, rebuilt,
     levels, faults, record
   figures: ... power_mw=118.2 setup_slack_ns=0.87688 hold_slack_ns=0.13589 synth_cells=43917

Its trunk repair swapped two test-mode drivers (0.672 and 0.654 ns),
moved 19 and2_0 cells, routed 58 nets again, after which ``check_wiring``
found none, and took the trunk from 66 faults on 5 nets to 27 on 4. Among
the own checks only the trunk check failed. ``make release-targets`` passed
with the misses listed, and with the row of the latest chip_clk register
taken out of ``signoff/pending``, since full28 meets it (5.912 ns)::

   release_targets: miss, listed hold buffers in the layout: 2065 against <= 1000
   release_targets: miss, listed chip_clk skew at ss, ns: 0.544 against <= 0.5
   release_targets: pass         hclk skew at ss, ns: 0.283 against <= 0.4
   release_targets: pass         worst data transition at ss, ns: 0.685 against <= 0.7
   release_targets: pass         latest chip_clk register at ss, ns: 5.912 against <= 5.942

full29
------

full28's chip_clk skew, 0.544 ns, was worse than full25's 0.528 ns. On l1's
ECO database, before the repair, the clock report gave 0.442 ns (5.366 to
5.809 ns). The repair's new route of ``chip_clk_tap_10``, which had 17
faults with 361 um of met2 wire, weighed more at double width on met4 and
met5 and put that tap's registers about 0.1 ns later (tap buffer output
4.339 to 4.479 ns, leaf 4.807 to 5.024 ns), and full28's latest register,
``u_ingress.line_sum_q[616]``, is behind it. The stage now takes out the
delay stages in front of a spine that its rounds made later by half a stage
or more (a21e3d1): one stage of 0.211 ns in front of ``chip_clk_spine_10``,
whose mean latency had gone from 6.017 to 6.231 ns. full29 ended **SIGNOFF
PASS** with the same sign-off figures as full28 (118.20 mW, +0.877 ns,
+0.136 ns), and ``make release-targets`` passed::

   release_targets: miss, listed hold buffers in the layout: 2065 against <= 1000
   release_targets: pass         chip_clk skew at ss, ns: 0.441 against <= 0.5
   release_targets: pass         latest chip_clk register at ss, ns: 5.809 against <= 5.942
   release_targets: every target met or listed

The chip_clk skew row leaves ``signoff/pending``. Among the own checks
only the trunk check failed (27 faults on 4 of 737 nets).

Against full25
--------------

==================================== ====================== ======================
figure                               full25 (638db2f)       full29 (a21e3d1)
==================================== ====================== ======================
trunk check                          41 faults on 4 of 870  27 faults on 4 of 737
chip_clk skew at ss (0.50 ns)        0.528 ns               0.441 ns
latest chip_clk register (5.942 ns)  5.962 ns               5.809 ns
hclk skew at ss (0.40 ns)            0.326 ns               0.283 ns
clock nets above the leaves (0.40)   0.365 ns               0.372 ns
worst data transition (0.70 ns)      0.680 ns               0.685 ns
hold buffers                         3,255                  2,065
power on the workload (125.0 mW)     118.91 mW              118.20 mW
setup slack at ss (+0.30 ns)         +0.381 ns              +0.877 ns
hold slack, worst corner             +0.144 ns              +0.136 ns
==================================== ====================== ======================

Every target that full25 met is met. The two listed misses, trunk faults
and hold buffers, are below their listed figures, and the chip_clk skew and
latest register, listed for full25, are met. Three met figures are a little
worse than full25's: the clock nets above the leaves, the worst data
transition and the hold slack.

What was not run: no release run (``--release``) of full29, and no trial of
the sidelobe cases on a netlist other than the sign-off's own gate-level
runs of ``design.json``.
