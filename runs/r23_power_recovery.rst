r23: release 3.0, clock gates for power recovery
================================================

Release 3.0 folds release 2.2 into the sources and puts the registers that
load only under a condition behind clock gates of their own, to bring the
workload's power from release 2.2's 134.7 mW toward 125.0 mW. The design
went through the whole flow again and was reviewed once (Design review
document, RG-1 to RG-5).

Where the power went
--------------------

Release 2.2's database was rebuilt from committed files (commit 7937123,
``make eco-layout``, run p22) and the sign-off's power check run on it:
134.73 mW, as in full14. ``make power-groups`` splits it into macros 52.21
mW (38.00 mW of them the specification's allowance), clock network 22.42
mW, registers 33.21 mW, hold buffers 0.72 mW and other logic 26.17 mW.
``make register-power`` splits the registers by group: their clock pins
take 25.75 mW and their leaf buffers 9.28 mW more. Load-enabled groups
outside any gate came to 2,271 bits and 11.14 mW of clock pins and leaf
shares. ``make gate-duty`` measured each new enable's duty on the workload,
and ``make register-budget`` gave 9.85 mW of saving from 50 gates, a budget
of 124.9 mW (Floorplan document, Power budget).

The largest groups were the report copy (375 bits, loaded in 0.18% of
cycles), the detector's segment settings (506 bits, 1.4%), the priming
words (192 bits, 4.3%), the track state (162 bits) and the configuration
registers (211 bits, loaded once a period). Logic that toggles with nothing
to compute was found in the decision stages 2 to 5 (128 bits, whose inputs
hold between decisions) and the read data capture (192 bits, loaded every
cycle while the SRAM ports hold their output in 54% of them). The
correlator delay line (1,736 bits, 5.5 mW of clock pins) shifts every
cycle with data, and the notch channels (808 bits) compute on every sample.

Trials
------

Each layout ran the whole flow from the gated RTL and was judged by the
sign-off's power check, the clock report and the hold classes.

====== ======================================== ========= ======= ============= ============ ====================
run    change                                   power     hold    chip_clk skew latest reg.  r2r setup, eco stage
                                                          buffers at ss         at ss
====== ======================================== ========= ======= ============= ============ ====================
p22    release 2.2 rebuilt                      134.73 mW 1,910   0.391 ns      6.335 ns     +0.307 ns
t1     50 gates, each single                    127.54 mW 3,452   0.579 ns      6.340 ns     +0.073 ns
t2     t1, gates of 48 registers or more copied 128.65 mW 2,597   0.513 ns      6.179 ns     +0.332 ns
       in each tap of their registers
t3     t2's routing, each gate balanced by      not run   1,792   not run       not run      +0.069 ns
       delay stages toward its tap's mean                 in eco
t4     t2 with the delay line as a ring of 62   not run   eco     not run       not run      stopped
       gated rows                                         stopped
full15 copies from 100 registers, single-load   126.19 mW 2,524   as full19     as full19    +0.441 ns
       buffers only for tap-sized gates
====== ======================================== ========= ======= ============= ============ ====================

t1 saved 6.64 mW of register power and 1.43 mW of clock network, against
the budget's 6.7 and 3.3 mW, while other logic rose by 0.99 mW (the notch
channels +0.37 mW and the lanes +0.13 mW, from a placement that moved with
the smaller detector) and the trees above the leaves by 0.85 mW: each gate
hangs its own tree. Single gates whose registers spread over several taps
set the chip_clk skew and the latest register (the segment setting gate,
160 registers in three taps at 6.02 to 6.34 ns), and hold buffers doubled.
t2 copied gates into each tap as the tap-sized gates are copied. Skew,
latest register and setup recovered, and hold buffers fell to 2,597, but
the 200 gates and their buffers drew 1.1 mW more. t3 added delay stages in
front of early gates on t2's routed database. Its setup fell to +0.069 ns
on the path from stage 1 into stage 4 of the decision, and the eco stage
added 1,792 hold buffers against t2's 1,664, so it was dropped. t4
replaced the delay line's shift by a ring of 62 rows, one written each
cycle behind its own gate, which passed the locked bench at 524 cycles and
would clock 28 registers a cycle where the shift clocks 1,736. Its 62 gates
made 900 clock nets above the leaves against 500, and the eco stage's trunk
mend left 19 to 51 faulty nets in every pass around the ingress rows, so the
run was stopped. The equivalence proof of its placed netlist also ended
without an answer (exit 2). full15 kept copies for gates of 100 registers
or more only (the report and the detector's large gates), and only the
copies of tap-sized gates keep a buffer before a single load: 126.19 mW.

The gated trees cost more than the budget allowed for, and the registers
still clocked every cycle are mostly the delay line and the notch channels,
which load every cycle. The power goal stays open in signoff/pending with
the release's figure, after the three attempts t1, t2 and t4.

Antenna margin
--------------

full15's sign-off failed ``antenna`` on one net of a notch channel at a
side area ratio of 400.00 against 400 on met3, which the flow's repair had
passed: the repair reads the global route. The eco stage now reads the
detailed check and puts a diode beside each gate pin within a tenth of its
limit, and routes those nets again (35 pins on full15's database). full16
(commit 4f20b81) put its diodes after the last repair round, and a diode
on an SRAM address net took its pin to 0.85 ns at ss. full18 (4a47aa1) ran
the margin in each round, but placed each diode at its cell's origin, so a
diode for an SRAM address pin went to the macro's corner (1.64 ns). full19
(75e563e) places the diode at its pin, and its antenna, electrical and DRC
checks pass. full15, full16 and full18 also showed two ct.1_b markers at
the SET_B pin of an sdfstp_2 on a reset tree net, which holding those nets
out of the antenna repair (f44af81) did not remove in full18 and which
full19 does not show; the cause was not traced. full16, full18 and full19
are clean clones of their commits with full15's build up to the routing
stage, whose stage stamps match, so the eco stage and everything after it
ran again.

Release run
-----------

full19 is release 3.0: ``make signoff`` with ``--record`` on a clean clone
of 75e563e, brought to 66f35e1 (which changes only ``signoff/pending``)
before the sign-off ran.

::

   SIGNOFF OPEN daruma_ris (not signed off): 27 passed; open: goals
   OPEN  goals   4 of 5 items passed
         fail power_mw: 126.19 (at most 125)
   figures: power_mw=126.19 setup_slack_ns=0.48817 hold_slack_ns=0.14095 synth_cells=38514
   release_targets: miss, listed chip_clk skew at ss, ns: 0.713 against <= 0.5
   release_targets: miss, listed hclk skew at ss, ns: 0.494 against <= 0.4
   release_targets: miss, listed clock nets above the leaf buffers at ss, ns: 0.581 against <= 0.4
   release_targets: miss, listed hold buffers against release 2.2's: 2524 against <= 1910
   check_clock_trunk: FAIL: 2 faults on 645 trunk nets

======================================= ==================== ====================
figure                                  release 2.2 (full14) release 3.0 (full19)
======================================= ==================== ====================
power on the workload                   134.73 mW            126.19 mW
macros, clock network, registers        52.2, 22.4, 33.2 mW  52.2, 19.9, 26.5 mW
hold buffers, other logic               0.7, 26.2 mW         0.8, 26.8 mW
setup slack at ss, hold (worst)         +0.352, +0.144 ns    +0.488, +0.141 ns
chip_clk skew ss / tt / ff              0.391, 0.219, 0.169  0.713, 0.368, 0.235
latest chip_clk register at ss          6.335 ns             6.379 ns
hclk skew at ss                         0.303 ns             0.494 ns
clock nets above the leaves at ss       0.350 ns             0.581 ns
worst data transition at ss             0.673 ns             0.677 ns
hold buffers                            1,910                2,524
clock gates in the netlist              83                   152
synthesized cells                       40,074               38,514
trunk faults; pins                      0; equal             2; equal
scan chains                             8, hclk chain 5      8, hclk chain 4
coverage lines, branches                99.92%, 98.05%       99.92%, 98.02%
mutants caught, all / control           28/30, 18/20         28/30, 18/20
DRC, LVS, antennas, IR drop             clean, 0.11%         clean, 0.11%
======================================= ==================== ====================

Registers drew 6.7 mW less and the clock network 2.5 mW less than in
release 2.2, while other logic drew 0.6 mW more. The new gates pass 0 to 46% of the clock's
edges on the workload (``make gate-duty``). The worst gate enable
path has +2.42 ns of setup at ss on extracted wires with the gate's own
insertion, and the worst enable hold at ff +0.35 ns
(``6_final_rcmax_enable_setup.rpt``). The skew and latest register come
from two configuration gates of fewer than 100 registers in tap 7, which
hang their own trees: the crossings' chip configuration gate clocks its
67 registers at 6.38 ns and the ingress period configuration gate its 77
at 5.67 ns. t2's copies from 48 registers held the skew to 0.513 ns for
1.1 mW more. ``make metal-eco-trial`` ran on full15's database, whose
placement full19 keeps: 0 cells added or moved, routed clean.

Not run: the ring delay line beyond its stopped layout, a scan test of the
new enables (review RG-1), the lane runs at 32 and 48 lanes on the gated
RTL beyond ``make signoff``'s own, and a gate-level run apart from the
sign-off's ``gatesim``.
