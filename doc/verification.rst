Verification
============

The top-level testbench ``daruma_ris_tb`` drives ``daruma_ris`` at its ports
only, as built (``LANES`` = 16), and checks it against the Specification and
Interface documents and against the reference model. It runs in Verilator
with ``--binary --timing``. Each run is chosen by ``+test=NAME`` and ends with
``BENCH PASS`` only when every check passed and at least one check was made.
A watchdog (``+watchdog_us``, 3000 us of simulated time by default) ends a
hung run with ``BENCH FAIL``.

Testbench
---------

chip_clk runs at ``+period_ns`` (12.5 ns by default) and hclk at ``+hclk_ns``
(20 ns by default) with an unrelated phase, so that no edges of the two clocks
coincide. Every input changes 1 ns after the edge of its clock, because
flip-flops behind the clock gates see their edge later in the same time step.
Outputs are sampled at the edge. Asynchronous reset assertions are moved off
all clock edges, and each reset is released 1 ns after an edge of its own
clock.

The chip side keeps a queue of the chips that must leave, each with the edge
at which it was held in the ingress register. Every chip_clk cycle the egress
is compared with the head of the queue: ``out_valid`` must be high exactly
for the chips due, 524 cycles after ingress, with ``out_start`` on chip 0 and
with the expected data. A chip can be expected bit for bit (from the model,
or unchanged under a pass-through configuration with BLANK_EN and NOTCH_EN
clear), by timing alone, or to differ from its input. A chip_rst_n assertion
drops every chip due.

The bus master issues pipelined AHB-Lite transfers back to back, cancels the
next transfer after the first ERROR cycle, and gives up on a transfer that
waits more than 4000 cycles. Between transfers it drives IDLE with a random
address.

Assertions hold these rules in every run once the reset concerned has acted:

* ``out_start`` only with ``out_valid``, ``out_data`` zero while ``out_valid``
  is low, no ``out_valid`` during chip_rst_n, no unknown egress bit.
* ``ahb_hreadyout`` high and ``ahb_hresp`` low during hrst_n, ``ahb_hreadyout``
  low only in the data phase of a taken transfer, register accesses without
  wait states, ERROR as two cycles (first with ``ahb_hreadyout`` low, then
  high), read data and ``irq`` never unknown.

Model cases
-----------

Each folder in ``tests/cases`` holds the register writes, the 512 code bytes,
the stimulus and the model's expected egress and reports. A case run resets
both domains, performs the register writes, loads the codes into the shadow
set, commits, waits for CONFIGURED and for the old set to be free, and plays
the stimulus one line per cycle. A case made for another ``LANES`` than the
design was built with fails at once. During the stream the report is read at
random times (REP_SEQ first) and each report is compared with the model's
line of its sequence number. Each read also checks:

* REP_SEQ against the stimulus: never lower than the number of periods
  completed more than 320 cycles before, never higher than the number
  completed so far,
* REP_MISSED grows by exactly the number of reports skipped since the last
  read,
* IRQ_STATUS holds the events (under the case's IRQ_CFG) of every report
  already seen and of no later report.

After the stream the last report must be the model's last, and IRQ_STATUS
and ``irq`` must show all its events. The bench also checks that the model's
expected chips are exactly those of the complete periods of the stimulus.

A case can also fill both code sets and change the configuration while the
stream runs. The second set is loaded into the shadow set once the first
commit has made it free, and every code load is followed by a few reads
through the window. A change is due at a stimulus line. Its register writes
and ``COMMIT.GO`` are issued when the stream is 256 lines ahead of that line,
and the run fails if the commit is not complete before the line is driven,
because the model applies the change from that line on and the stream is
never held.

A case can instead time its commits against the stream. Each such commit names
the stimulus line at which it must reach the chip side, and the model gives
the new configuration to every period whose ``in_start`` comes two or more
lines after it. The bench counts a
commit as reaching the chip side at the first chip_clk edge after the
configuration toggle leaves the bus side, one hclk cycle after the data phase
of the ``COMMIT.GO`` write. The specification does not give that cycle, so the
bench takes it from the design. The synchronizer resolves at once in
simulation, so E (Interface document, Commits) is the second edge after that
arrival. A period must therefore take a commit that arrives 2 or more cycles
before its ``in_start``, which is then sampled at E or later (Interface
document, Where requests meet), and must not take one that arrives 1 cycle
before it or later, whose E comes after its ``in_start``; the model gives the
old configuration there, as the design does. The working
registers are written 128 lines ahead, and ``COMMIT.GO`` is then issued at the
hclk edge that puts the arrival on the named line. Every chip_clk edge can be
reached only when hclk is no slower than chip_clk, as in the CI run at 12.5 ns
with the usual phase offset of 3.1 ns. With the commits due 2 cycles before
``in_start`` moved to 1 cycle before, or those due 1 cycle before moved to 2,
the run fails on the chips of the period concerned (41 failed checks each).

At a slower hclk a commit whose line cannot be reached takes the nearest
reachable edge that gives every period the same configuration, that is an
edge with no ``in_start`` between the two edges counted two lines ahead, so
the model still holds. Which lines can be reached depends on the phase of the
clocks when the stream starts. The stream is therefore delayed, within one
repeat of that phase, by the number of cycles at which the most distances
from ``in_start`` named by the case are reached on their own line. The run
prints the edge, the distance from ``in_start`` and the time since the toggle
left for every commit, and the distinct distances reached. It fails unless
every distance named by the case was reached on its line at least once.

A commit named less than 128 lines after a timed one follows it. Its writes
and ``COMMIT.GO`` are issued in the same burst as the timed ``COMMIT.GO``, so
that the second commit is pending while the first is in flight, and it must be
complete (COMMIT.BUSY clear) two lines before the next ``in_start``, the first
period to which the model gives it. The documents give no time for that second
transfer. The first commit's period must take the first values and the next
period the second. With the held configuration loaded in every hclk cycle, and
the assertion on it removed as in the mutant runs, the run fails on the chips
of that period at hclk 12.5 ns and at 5 ns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - run
     - checks
     - covers
   * - ``+test=workload``
     - sustained traffic with an interferer and a tone, every chip and report
       against the model. Prints ``FIGURE throughput_mchip_s`` (released
       chips per channel per second from the first to the last release),
       ``FIGURE latency_cycles``, ``FIGURE cycles``, ``FIGURE
       stream_start_ns`` and ``FIGURE stream_end_ns``
     - DR-3 (configuration per period), activity for power
   * - ``+test=track_drift,reset_settings_clean,near_tracks,reset_settings_sidelobe,sidelobe_pair,sidelobe_track,aborts``
     - a tracked interferer drifting one chip three times, held in track,
       against the model. Then noise at the reset settings of the detector,
       with no lock, no detection and no blanked chip, against the model.
       Then interferers one chip apart in two groups, a lock refused within
       one phase, two tracks of one code two phases apart, and tracks that
       meet, against the model. Then a strong
       interferer at the reset settings of the detector through a whole
       sweep, against the model, with no lock but on the interferer. Then a
       foreign code whose own phase is first tested beside a sidelobe lock
       two phases below it, made in the same update or standing from the
       one before, and which must be locked and followed, against the
       model. Then early ``in_start`` at many chips and gaps, the previous
       period intact, against the model
     - DR-2, DR-9 (early and late alternating), floor settling after reset,
       R2-1 (near tracks and sidelobe locks), RATIO reset value, DR-7, R2-2
   * - ``+test=mask_modes,whole_segment,muted_floor,full_scale``
     - chip-flag masking, then whole-segment masking with the notch, against
       the model. Then muted input, then noise and an interferer, against the
       model. Then a full-scale tone with sign flips, whose notch output
       saturates both ways
     - mask and notch rules, DR-6, notch saturation
   * - ``+test=group7_block,set_change +hclk_ns=30``
     - an interferer in the block that group 7 takes at a segment boundary,
       against the model. Then code-set and GROUP_EN changes between periods,
       committed while the stream runs, against the model, with hclk at 30 ns
     - DR-1, DR-3 (code-set change), crossings at another clock ratio
   * - ``+test=bus,second_change``
     - reset values, read-write fields and their limits, read-only registers,
       unmapped reads and writes, back-to-back transfers, sizes, IDLE, BUSY,
       hsel and hready low, the first transfer after hrst_n, code window
       round trip, ERROR during chip_rst_n and to a busy shadow set, commit
       BUSY and CONFIGURED, a commit during a commit, STATUS.SET_BUSY across
       swaps, IRQ_STATUS and W1C, and commits landing from 15 cycles before
       to 3 cycles after an ``in_start``. Then a second ACTIVE_SET change
       stepped through the first commit's transfer, with code writes (see
       Stepped crossings). Run with ``+watchdog_us=4000``
     - DR-5, R2-5, DR-3 (commit against in_start), bus protocol, register map
   * - ``+test=reset_chip``
     - chip_rst_n while a period is released and another enters, and while a
       code access waits (ERROR). Bus registers kept, an ``in_start`` in the
       first cycle after release dropped with its period, the next period
       released unchanged under the committed pass-through configuration,
       first report with seq 1
     - DR-4, R2-3
   * - ``+test=reset_bus``
     - hrst_n during a waiting code access and during a burst of reads, a
       transfer in the first cycle after it, registers, report and REP_MISSED
       back to reset. The chip side releases every period and takes the reset
       configuration and set 0 from the next period
     - DR-4, DR-5
   * - ``+test=reset_min,reset_code,reset_report``
     - both resets for 3 hclk cycles, alone and together, from random times
       and in each cycle of a commit transfer. Then CONFIGURED, the
       registers, the committed configuration after chip_rst_n alone, and a
       period released at 524 cycles. Then each reset in every cycle of a
       code write, a code read and a report transfer (see Stepped crossings).
       Run with ``+seed=1 +watchdog_us=8000``
     - DR-4
   * - ``+test=reports``
     - slow report reads (REP_SEQ, then one word every 0.3 to 1.5 us) and
       REP_SEQ polls across the workload. REP_MISSED must grow
     - DR-8, R2-4
   * - ``+test=commit_timing +hclk_ns=12.5``
     - sixteen commits that reach the chip side from 4 cycles before to 3
       cycles after an ``in_start``, each flipping NOTCH_EN under a tone and
       every other one also swapping ACTIVE_SET, then two commits each
       followed at once by a second one, against the model
     - DR-3 (commit against in_start), commit while a commit is in flight
   * - ``+test=abort_count``
     - 65,540 short periods aborted by ``in_start`` or a gap, with a complete
       period and its report after 65,534, 65,535 and 65,540 aborts.
       REP_COUNT must read exactly 65,534, then 65,535 twice, and the three
       periods must leave unchanged
     - abort counter saturation
   * - ``+test=dropped_reports +hclk_ns=4000``
     - two periods back to back, so that the second report is latched while
       the first still crosses, then two more after long gaps. REP_SEQ must
       read 1, then 3 with one dropped, then 4 with none, and REP_MISSED must
       stay 0
     - dropped reports

The ``set_change`` run sets hclk to 30 ns. At the nominal periods every
configuration transfer reaches the chip side in the same hclk cycle after it
starts, so a fault in the held data that depends on that cycle would not show.

The ``dropped_reports`` run needs hclk at 3000 ns or slower, because the
report handshake must still be busy 513 chip_clk cycles after a report. At
2000 ns it is not, and the run fails on its first report.

``sidelobe_pair`` and ``sidelobe_track`` hold code 0 at RATIO 4.0 with
chips that are mostly alike two apart where one segment reads them, so that
the lane two phases below the code's own phase p passes the threshold there.
In ``sidelobe_pair`` group 1 locks on p - 2 in the update in which group 2
tests p (p = 84 at LANES = 16). In ``sidelobe_track`` group 7 locks on p - 2
in segment 4's update, and group 0 tests p in segment 5 (p = 80). The
generator checks both scenarios, and that a group locks on p in that update
and tracks it in every later decision. The sidelobe locks are still made, at
p - 2 and, in ``sidelobe_pair`` at LANES = 16, also at p + 2. Each takes a
group until its fourth miss (MISS_LIMIT), in segment 2 or 3 of period 1,
because the sidelobe passes the threshold only in the segment where the
chips are alike.

``+test=NAME[,NAME]`` plays any case folder, or several in turn with both
resets between them. Directed runs named together, as in
``+test=bus,second_change``, run in turn, each from its own reset, because
the sign-off takes at most twelve runs of the bench. ``+test=reports
+case=NAME`` reads another case slowly. ``+bus_trace`` prints every bus
cycle.

Stepped crossings
-----------------

These runs place one request or reset in every cycle of a transfer between
the clocks and check the outcome that the Interface document gives for it
(sections Where requests meet, Commits and Resets during transfers). Each
reset is held for the minimum length of three hclk cycles (60 ns at the
nominal periods) and asserted at a random point of its cycle, away from the
clock edges. The cycle bounds below follow from both clock periods and the
handshake steps of the Interface document. Their values at the nominal
periods are given here and at other periods under Other clock ratios.

The ``second_change`` part changes ``CTRL.ACTIVE_SET`` to 1 and commits under
continuous pass-through traffic, with the COMMIT write done from 12 chip_clk
cycles to 1 cycle before an ``in_start``, so that either that period or the
next one takes the first commit. The second change back to set 0 (a CTRL write
and ``COMMIT.GO``) follows 0 to 9 hclk cycles after the first COMMIT write.
BUSY can read 1 for four hclk cycles plus six chip_clk cycles rounded up to
hclk cycles after the write (Interface document, section Commits), 8 at the
nominal periods, so the second change covers every cycle in which the first
commit is pending and one more. Eight code-window writes to set 1 follow it
back to back, each with a read of STATUS and of COMMIT behind it, and 24 more
pairs of reads. These are the 120 steps at the nominal periods. Each step
checks that:

* no STATUS read after a code write that ended OKAY shows
  ``STATUS.SET_BUSY1``. Only the first commit names set 1, so such a read
  means that the write reached a set that a period reads,
* every code-window write before the first read of ``COMMIT.BUSY`` as 0 ends
  with ERROR,
* once set 1 is free, its words hold exactly the writes that ended OKAY, and
  set 0 is in use.

The ``reset_code`` part steps chip_rst_n, hrst_n and both resets together
through a code write and a code read, from the address phase to two cycles
after the access completes. Each reset alone is stepped in chip_clk cycles and
both together in hclk cycles, which gives 110 steps at the nominal periods.
The hclk cycle of the reset, counted from the address phase as cycle 0,
decides the outcome. Under hrst_n alone the word also follows the chip_clk
edges after the request leaves at the end of cycle 1: it must keep its old
value when the reset falls before the second of them, and take the new value
when the reset falls after the third, because the request passes the chip
side's synchronizer at one of these two edges (C in the Interface document).

============= ======================== ==================================
reset         response                 word read back afterwards
============= ======================== ==================================
hrst_n        none, unless complete    old before the second chip_clk
                                       edge, new after the third
chip_rst_n    ERROR up to cycle 4,     old up to cycle 4, new from cycle 7
              then ERROR or OKAY
both          none, unless complete    old up to cycle 4, new from cycle 7
============= ======================== ==================================

W is four or five chip_clk edges after C, so it falls five to eight chip_clk
cycles after the request leaves, and C one to three. Cycle 4 is the last hclk
cycle that ends before the earliest W and cycle 7 the first that starts after
the latest. The same rule on C puts the word under hrst_n at old up to cycle 1
and new from cycle 4, which the chip_clk edges above refine. Between these
bounds either value is accepted, and a read never changes the word. A read
that ends with OKAY returns the old value. An ERROR caused by chip_rst_n must
complete at the fourth or fifth hclk edge after the assertion, or at the third
when the reset falls in the address phase. Each step ends with another code
write and read, a commit, a period released at 524 cycles and its report.

The ``reset_report`` part puts an aborted period of 24 chips ahead of each
complete period, so that the aborted count of every report equals its seq. A
report read back is whole when the two agree, or when REP_SEQ and every other
report word read 0. ``IRQ_CFG.EVERY`` is 1, so IRQ_STATUS marks every report
that arrives. Each such unit is queued at a chip_clk edge whose count is a
multiple of the number of chip_clk edges after which the two clocks repeat
their phase, 8 at the nominal periods (100 ns), so the report of every unit
is loaded on the bus side at the same hclk edge L. The first unit finds L
from the rising edge of ``irq``, which is L + 3, and the run checks that
every later report that arrives raises ``irq`` at that edge. chip_rst_n is
stepped in chip_clk cycles from six hclk cycles before L to five after it
(L - 10 to L + 8), once with no report pending and once with the previous
report left pending (unread). hrst_n and both resets are stepped in hclk
cycles to L + 4, from the step before the last one at which a reset of three
hclk cycles, released at the next edge, still ends more than four chip_clk
cycles before L - 3 (L - 12). These are the 72 steps, with these outcomes by
the hclk cycle of the assertion:

========== =========== =====================================================
reset      asserted    outcome
========== =========== =====================================================
chip_rst_n before L    report lost, the pending and front reports kept
chip_rst_n L, L + 1    report discarded. A pending report is lost as well
                       and counted in REP_MISSED
chip_rst_n from L + 2  report arrived
hrst_n     from L - 1  REP_SEQ, REP_MISSED and IRQ_STATUS read 0
hrst_n     earlier     the report arrives when the reset ended more than
                       four chip_clk cycles before L - 3, the earliest edge
                       at which the report can leave. Otherwise REP_SEQ reads
                       0 or the report in flight
both       any cycle   REP_SEQ, REP_MISSED and IRQ_STATUS read 0
========== =========== =====================================================

IRQ_STATUS.EVERY must be set exactly when the report arrived, and ``irq``
must follow IRQ_STATUS. The next report must then arrive whole, with seq 1
after chip_rst_n and the next seq otherwise, REP_MISSED unchanged and
IRQ_STATUS.EVERY set. It may count one dropped report after hrst_n and none
after chip_rst_n alone.

On the RTL before the code window was closed during commits (commit
80b0574), ``second_change`` failed in 13 of its 120 steps, with the first
commit 6 to 12 chip_clk cycles before ``in_start`` and the second change 0
to 4 hclk cycles after it, and ``reset_report`` failed in the 3 steps that
assert chip_rst_n in hclk cycle L or L + 1 over a pending report. Every
``reset_code`` step passed there.

Release 1.2
-----------

The bench and model of release 1.2 stood as patches at commit 317ccc0
(Release 1.2 ECO document) and are now tb/ and model/. Without a restart request the
patched model is bit exact with release 1.1, and every case of release 1.1
regenerates unchanged from it. The new runs are folded into four entries of
the twelve, so ``design.json`` plays:

================================================= ==============================================
entry                                             added runs
================================================= ==============================================
``mask_modes,whole_segment,muted_floor,           ``muted_restart``, ``settle_tracks``,
full_scale,...``                                  ``settle_requests`` (cases)
``bus,second_change,settle_mask``                 ``settle_mask`` (directed)
``reset_min,reset_code,reset_report,              ``reset_settle`` (directed, stepped)
reset_settle``
``commit_timing,settle_commits +hclk_ns=12.5``    ``settle_commits`` (case, timed commits)
================================================= ==============================================

``muted_restart`` is the weakness of muted input: three muted periods at the
reset settings of the detector, a commit with GO and SETTLE while the input
is still muted, one more muted period and then noise with an interferer on
code 1 at phase 40. It checks every chip and report against the model, that
every lock is on the interferer, and that the interferer is found. On the
RTL of release 1.1, which ignores SETTLE, it fails with 3,175 of 16,179
checks: SETTLING does not read 1 once BUSY clears, segments 0 to 2 of the
first period of noise are blanked whole, and report 5 shows seven locks and
seven losses on noise where the model has none::

    error at 124683 ns: change at line 1808: SETTLING once COMMIT.BUSY has cleared: 020 reads 00000005, expected 00000008 under mask 00000008
    error at 140556 ns: chip 2320 (period 4) out_data mismatch: 000000000000000000000000, expected 01fff9eeffb5fa9f8ff33fea
    error at 146003 ns: report read: report 5 word 1 (104) reads 00c00007, model 00000000
    BENCH FAIL: 3175 of 16179 checks failed

``settle_tracks`` restarts a settling that still runs after reset, restarts
while a group tracks an interferer that stays (the track returns to the sweep
with one loss, and the sweep finds the code again), and restarts in the commit
that changes ACTIVE_SET. ``settle_requests`` merges two requests, restarts a
settling that runs, and lets the next complete segment take the place of a
restarting segment that is cut short. ``settle_commits`` times requests to
reach the chip side from 4 cycles before to 3 cycles after an ``in_start`` and
after the announcement of segment 3, issues requests while a commit without
one is in flight, and restarts with an ACTIVE_SET change in the middle of a
period.

``settle_mask`` runs continuous random chips with BLANK_EN, WHOLE_SEG and
RATIO 0, so that every judged segment is blanked whole and every segment that
is not judged leaves unchanged, and checks each segment of every period
against the pattern that the lane count gives, with every chip at 524 cycles.
It covers the settling after reset, one request, two merged, a second taken
while the first settling runs, a request during a transfer, a request held
with no traffic, a request in muted periods and one with GROUP_EN zero. A
STATUS poller checks that SETTLING reads 0 before each request, 1 from the
first read of BUSY as 0 until the last unjudged segment reaches the lanes, and
0 again from 69 cycles plus four hclk cycles after that.

``reset_settle`` steps chip_rst_n and hrst_n alone in chip_clk cycles, and
both together in hclk cycles, from the data phase of a COMMIT write with GO
and SETTLE to two hclk cycles after BUSY can clear (45 steps at 20 ns, 49 at
21.3 ns and 60 at 33.1 ns). The outcome is read from the detection bits of the
next period at LANES = 16:

========== ========================================== ========================
reset      asserted                                   next period
========== ========================================== ========================
hrst_n     before the second chip_clk edge after the  0xFF, no restart
           transfer leaves
hrst_n     after the third                            0xE0, restart
chip_rst_n before the edge at which it leaves         0xE0, the resend carries
                                                      the request
chip_rst_n after it                                   0xF0, settling from reset
both       any step                                   0xF0
========== ========================================== ========================

Between the bounds either outcome is accepted. At 20 ns one hrst_n step falls
between E - 1 and E and takes the request whole (finding SR-3). ``make
eco-ratios`` plays the stepped runs of release 1.1 and ``reset_settle`` at
21.3 and 33.1 ns on the patched bench, 13 runs. Every new check was seen to
fail once: on the RTL of release 1.1, on the patched RTL with an expectation
made wrong on purpose and then restored, or on a mutated model.

Through the release 1.2 configuration (commit 317ccc0) the patched bench reaches 99.92% of
the lines and 98.04% of the branches of the patched RTL, and catches 29 of 30
mutants of the whole draw and 18 of 20 in control logic (run full6). The
three survivors are those of release 1.1 (Surviving mutants below), and the
change brings no new one.

Not covered by the patched bench: STATUS.SETTLING while ``chip_rst_n`` is
held (the documents give no value there), the configuration itself in the
``reset_settle`` step where ``hrst_n`` falls between E - 1 and E (only the
request is checked there, and the configuration's outcome is that of release
1.1's ``reset_min``), and at LANES = 48, where a restart and ``chip_rst_n``
leave the same number of segments unjudged, a request carried by the resend
against one lost.

Release 2.2
-----------

The bench of release 2.2 stands as ``eco/tb.patch`` against tb/ (Release 2.2
ECO document), which ``make eco-source`` applies with the RTL and model
patches. The sign-off command takes at most twelve entries, so the new run
``missed_interrupt`` shares the entry of ``reset_bus``. The long run
``missed_count`` (``make eco-bench-long``, about ten minutes) also checks
MISSED at and after saturation.

``missed_interrupt`` finds edge L of each report from ``irq``, which rises at
L + 3 with EVERY, and then checks ON_MISSED's read and write, IRQ_STATUS bits
31 to 5 at zero, and ``irq`` as the OR of bits 4 to 0 at every status read. It
covers a replaced report with ON_MISSED at 0 (REP_MISSED counts, MISSED stays
0) and at 1 (``irq`` rises at L + 1, two cycles ahead of EVERY), a report
read before the next one (nothing missed), MISSED against DET and EVERY
cleared alone and in turn, a clear of bit 4 whose data phase ends at each
edge from L - 1 to L + 3, IRQ_CFG writes from 0 to 1 and from 1 to 0 ending
at L - 1 to L + 2, a read of REP_SEQ ending at L - 1 to L + 5, ``hrst_n`` at L,
L + 1, L + 2, L + 3 and L + 40 (ON_MISSED, MISSED and REP_MISSED read 0 after
it, and a later replaced report sets nothing), and ``chip_rst_n`` from L - 4
to L + 7 chip_clk cycles over a pending report (counted and MISSED set from
L on). ``missed_count`` now sets ON_MISSED and checks MISSED and ``irq``
after 65,535 replaced reports and after four more, one of them with
ON_MISSED at 0.

Existing expectations changed only in their bit-4 masks, all in
``tb/bench_runs.svh``: the IRQ_CFG read and write mask of the bus run
(0x00FFFF07 to 0x00FFFF17) and the IRQ_STATUS masks of its reset check, its
empty clear and its interrupt section (0x0F to 0x1F, lines 34, 228, 392, 396,
399, 401 and 408).

On the RTL of release 2.1, ``missed_interrupt`` fails with 71 errors, all on
bit 4 or ON_MISSED, the bus run with 4 (IRQ_CFG bit 4 is not stored), and
``missed_count`` with 8 (MISSED never set), while the other ten entries pass.
On the patched RTL every entry passes, with 99.92% of the lines and 98.05% of
the branches, and 28 of 30 mutants caught (18 of 20 in control logic). The
draw took no mutant of the new logic, so three further draws limited to the
bus side were run apart from the configuration: each of the nine new-logic
mutants drawn was caught, three of them only by ``missed_interrupt``. Their
survivors were all in release 2.1's logic (LOCK and LOSS events, the EVERY
counter, the detection count, resets of ``bus_config``, ``config_go``,
``report_loaded`` and ``code_issue``, and one bit of the saturation compare,
which only ``missed_count`` reaches).

Not covered: ``chip_rst_n`` over a replaced report with ON_MISSED at 0,
``hrst_n`` before L with ON_MISSED at 1, resets exactly on a clock edge,
MISSED together with LOCK and LOSS (no run enables them), ``missed_interrupt``
at other hclk periods (it is not a ratio run), and the report that REP_SEQ
returns when read at L + 3 and L + 4, where either is accepted. The gate-level
simulation of the ECO'd netlist is the sign-off's ``gatesim``.

Release 3.0
-----------

Release 2.2's bench is folded into tb/ and is the locked testbench of
release 3.0, unchanged. Every entry passes on the gated RTL with the ring
delay line, at 524 cycles of latency and 80 Mchip/s. Lines are covered at
99.93% and branches at 98.07%, against release 2.2's 99.92% and 98.05%. The
ten branches left uncovered are the same ten as in release 2.2 (the
saturation arms of the threshold, the lock and loss counts and the notch
adaptation, and the test-mode arm of the reset synchronizer). No branch of
the new logic is uncovered. The gates alone, before the ring, gave 98.02%,
since they took out seven covered branches with the hold paths that they
replaced.

With the ring the draw catches 29 of 30 mutants and 18 of 20 in control
logic. Its survivors are ``port1_en`` stuck at 1, ``next_valid`` of group 5
set at ``seg_start`` and ``code_rdata_h`` held one edge early, all of
release 2.2 and reasoned below.

Before the ring, the gated RTL's draw caught 28 of 30 mutants and 18 of 20 in control logic. Its
survivors were those of release 2.2 (``port1_en`` stuck at 1, ``line_start``
without its reset, ``next_valid`` of a group set at ``seg_start`` and
``code_rdata_h`` held one edge early), reasoned below. The draw took one
mutant of the new enables, ``word1_load`` stuck at 1, which the sign-off
proved equivalent: in a cycle that does not load word1, its data is word1
itself through ``queue_head``. A gate whose enable is widened loads its
registers' own value there, so such mutants of gates that kept their data
path (word1, the decision stages 2 to 5, whose inputs hold between
decisions, and the read capture, whose port holds its output) change no
output. Mutants that drop an enable term stop a load and are caught as
functional changes. Two further draws (``--seed 2`` and ``--seed 3``)
caught 27 and 28 of 30 and 17 of 20 in control logic each, above the bars
of 26 and 14. They drew three mutants of the new enables, and caught all
three: ``swap`` inverted in ``word0_load``, ``prime_load`` stuck at 0, and
``prime_data_valid`` stuck at 1 in ``prime_load``, which widens the
enable. Their survivors are all in logic of release 2.2 and earlier, and
are listed here without reasoning, since the testbench is locked in this
release: in the decision, ``s2_pair`` stuck at 1 in the lock order,
``locked_code`` stuck at 1 in the meeting compare and
``process_change`` stuck at 0 in the sweep pointer; ``flag_we`` stuck at 1,
a group's ``cur_valid`` stuck at 1 and a code bank ``slot`` bit inverted;
``zero_mu`` stuck at 1, a bit of ``pipe_sets`` stuck at 1, a term of the
readout gate's enable stuck at 1 (a widened enable of release 2.0), the
readout's ``r3_valid`` without reset, and ``code_start`` stuck at 1 in the
crossing's write data.

``make gate-duty`` binds a counter to every clock gate in the workload run
and gives the fraction of cycles in which its enable is high, between the
run's ``stream_start_ns`` and ``stream_end_ns``. It is a measurement for the
power budget and checks nothing.

The ring that replaces the correlator stream's shift register was compared
with the shift register in a Verilator bench of both ingresses side by side,
outside the project's tests: ten seeds of 400,000 cycles, each with 116 to
162 asynchronous resets, valid gaps of 0 to 30% and random starts, and
60,000 cycles in the four-state simulator. ``corr_valid``, ``corr_index``
and ``corr_bank`` matched in every cycle, and the stream sums in every cycle
with ``corr_valid`` set. Of eleven hand-made mutants of the ring run through
the locked testbench, seven were caught, one is equivalent (the read
default, since the pointer never reaches 62), the test enable tied to 0 is
seen only by the scan shift simulation of a netlist, and two survive: the
rows' valid and start bits without their reset, whose stale flags give
``corr_valid`` pulses in the 62 cycles after a reset while no segment runs,
and I and Q swapped at the read, which every use takes through their
magnitudes. An assertion that a valid stream output equals the sums 63
cycles earlier would catch both (Design review document, RG-8). It needs an
RTL change and is not in release 3.0.

Not covered: a scan test of the new enables and of the ring's group enables
(Known weaknesses), the decision stages' contents after a reset that cuts a
decision short (no commit reads them), and the bus-side code access
registers, which keep their hold paths.

Running
-------

``tests/bench/run.sh`` builds the testbench in ``build/bench`` and runs the
runs of ``design.json``, or those given as arguments. ``THREADS`` sets the
build jobs and ``BUILD`` the build folder::

    tests/bench/run.sh
    tests/bench/run.sh run "+test=reset_min +seed=3"

It takes the PDK's SRAM models with their access messages turned off, and the
behavioural cell models in ``tb/models`` for local runs: the clock gate
``sky130_fd_sc_hd__sdlclkp_4`` (a latch open while the clock is low on GATE or
SCE, and an AND) and the reset root buffer ``sky130_fd_sc_hd__buf_8``. The
build takes about 36 s with three jobs. The twelve runs then take 10 to 20 s
together, of which ``bus,second_change`` takes 3 to 5 s and
``reset_min,reset_code,reset_report`` 4 to 8 s. The sign-off command accepts
at most twelve runs, so runs on the same clock periods share an entry and play
in turn with both resets between them.

Long runs
---------

``+test=missed_count`` leaves every report unread, so that each one after the
first replaces a pending report. REP_MISSED must read exactly 65,534 after
65,535 reports, then 65,535 after one and after three more, and REP_SEQ must
then read 3 (65,539 modulo 2^16) with nothing dropped. Each report needs a
complete period, so the run takes 65,539 periods, about 34 million chip_clk
cycles and 390 to 550 s in the simulator on one core. It is therefore kept
out of CI and is run by ``make bench-long``, which ``make signoff`` runs
before the sign-off command. With the build of the bench on one job, ``make
bench-long THREADS=1`` takes 8 to 11 minutes.

Other lane counts
-----------------

``tests/lanes/run.sh`` plays every run of ``design.json`` at ``LANES`` = 32
and 48, and the tracking run at 24 and 40. For each size it copies the RTL to
``build/lanes/<LANES>``, changes only the default of ``LANES`` in the copy,
builds the same testbench against it, and writes the model's cases for that
size with ``gen_cases.py --lanes`` into ``build/lanes/<LANES>/cases``. A case
whose interferers are placed for the sweep order at 16 lanes can see a
scenario that the generator checks (a lock in a given segment, a refused
lock) fall elsewhere at another size. The generator then prints a note
instead of stopping, and the bench still compares every chip and report with
the model. The script prints one line per run and a count of passed and failed
runs, and exits non-zero unless every run ends with ``BENCH PASS``. It is
run by ``make lanes``, which ``make signoff`` runs before the sign-off
command. ``make lanes THREADS=2`` takes 4 to 7 minutes, almost all of it in
the four builds of the bench.

===== ====================================== ========
LANES runs                                   result
===== ====================================== ========
32    the twelve runs of ``design.json``     all pass
48    the twelve runs of ``design.json``     all pass
24    ``+test=track_drift``                  pass
40    ``+test=track_drift``                  pass
===== ====================================== ========

group7_block, track_drift, sidelobe_pair and sidelobe_track are made for
the size played, and their scenarios are checked at every size. At 48 lanes
the floor after segment 3 puts the threshold of segment 4 above the sidelobe
of sidelobe_track, so that case is placed one segment later there (p = 288).
The other cases keep the interferers placed for 16 lanes, and the sweep
reaches them at other times, so some lose the scenario that they were made
for:

===== ==========================================================================
LANES scenario not met
===== ==========================================================================
32    muted_floor (interferer not found), near_tracks (no lock refused),
      settle_tracks (settling after reset over before period 1),
      settle_requests (period 3 restarted)
48    mask_modes and whole_segment (interferer not tracked), muted_floor,
      near_tracks, settle_tracks, settle_requests, reset_settings_sidelobe
      (locks besides the interferer, on code 0 phase 301 in period 0 and on
      code 7 phase 243 in period 35)
===== ==========================================================================

The runs still compare every chip and report with the model, but these cases
check less of the detector at those sizes than at 16.

An argument ``LANES:CASE`` plays one case on that size, generated for it, or
as committed when its name ends in a lane count::

    tests/lanes/run.sh
    tests/lanes/run.sh 24:aborts
    tests/lanes/run.sh 32:track_drift_l48

The last command must fail, because the case was made for 48 lanes. Played
without that guard, the same case also fails, on its report words.

Other clock ratios
------------------

``tests/ratios/run.sh`` plays ``reset_code``, ``reset_report``,
``second_change``, ``bus`` and ``commit_timing`` with chip_clk at 12.5 ns and
hclk at 21.3 and 33.1 ns, and ``commit_timing`` also at the nominal 20 ns.
Given hclk periods as arguments, it plays the five runs at those instead.
Against chip_clk, 21.3 and 33.1 ns repeat their phase only every 213 and 331
chip_clk edges, so the stepped runs meet the two clocks at phases that the
nominal periods never give. The script builds the testbench in
``build/ratios``, plays the eleven runs ``THREADS`` at a time, prints one line
per run and a count of passed and failed runs, and exits non-zero unless
every run ends with ``BENCH PASS``. A testbench that does not build fails
every run. It is run by ``make ratios``, which ``make signoff`` runs beside
the sign-off command, and takes about 41 s with ``THREADS=4``, most of it in
the build::

    tests/ratios/run.sh
    tests/ratios/run.sh 25.7 41

The bounds of Stepped crossings and of the bus run at these periods:

========================================== ======== ======== ========
bound                                      20 ns    21.3 ns  33.1 ns
========================================== ======== ======== ========
reset length                               60 ns    63.9 ns  99.3 ns
``reset_code``, chip_rst_n: old up to      cycle 4  cycle 3  cycle 2
``reset_code``, chip_rst_n: new from       cycle 7  cycle 7  cycle 6
``reset_code`` steps                       110      114      134
``second_change``: second change up to     9        9        8
``second_change`` steps                    120      120      108
``reset_report``: phase repeat             8        213      331
``reset_report``: chip_rst_n steps from L  -10 to 8 -11 to 9 -16 to 14
``reset_report``: hrst_n steps from L      -12 to 4 -12 to 4 -11 to 4
``reset_report`` steps                     72       76       94
COMMIT write started ahead of its aim      4        4        7
``bus``: commit taken when written before  11       11       11
========================================== ======== ======== ========

Under hrst_n the word of ``reset_code`` is old up to cycle 1 and new from
cycle 4 at all three periods. In the bus run a period must take a commit
whose latest E (four chip_clk edges after it leaves, one hclk cycle after the
write) is two cycles before its ``in_start``. That is 8, 8 and 9 cycles
before at these periods, and the run keeps its margin of 11 cycles, which is
the tighter limit for hclk up to 50 ns.

``commit_timing`` reaches every distance named by the case (-4 to 3) on its
line at every period played:

======== ============== ============= ====== ==================
hclk     stream delayed on their line  moved  distances reached
======== ============== ============= ====== ==================
12.5 ns  0              18            0      -4 to 3
20 ns    1              12            6      -5 to 3
21.3 ns  16             13            5      -4 to 3
33.1 ns  25             10            8      -5 to 4
======== ============== ============= ====== ==================

All eleven runs pass:

============================================ ====== ======================
run                                          result time
============================================ ====== ======================
``commit_timing`` at 20 ns                   pass   0.4 s
``reset_code`` at 21.3 and 33.1 ns           pass   2.2 s, 2.0 s
``reset_report`` at 21.3 and 33.1 ns         pass   3.3 s, 3.0 s
``second_change`` at 21.3 and 33.1 ns        pass   3.6 s, 2.6 s
``bus`` at 21.3 and 33.1 ns                  pass   0.4 s, 0.4 s
``commit_timing`` at 21.3 and 33.1 ns        pass   0.4 s, 0.5 s
============================================ ====== ======================

Before the bounds were derived from both periods, ``reset_code`` failed 3
checks at 33.1 ns (words written in cycles 3 and 4, which the Interface
document allows there), ``reset_report`` 11 and 10 checks at 21.3 and 33.1 ns
(units queued every 8 edges, so L moved), and ``commit_timing`` failed at
both on its unreachable lines. With the chip_rst_n bound of ``reset_code`` set
back to cycle 4 in a copy, the script fails that run at 33.1 ns, and with
``rtl/ris_cdc.sv`` removed from a copy it fails all eleven as not built.

Seeds 2 to 7 of ``reset_code``, ``reset_report``, ``second_change``, ``bus``
and ``reset_min`` also pass at 20, 21.3 and 33.1 ns, and the five runs of the
script pass at 16.7 and 25.7 ns. At 41 and 57.3 ns the stepped runs and
``bus`` pass, but ``commit_timing`` fails its coverage check, because two
commits for each distance are too few at that ratio (distances -1, 2 and 3 at
41 ns, -1, 1 and 3 at 57.3 ns are not reached on their line).

Constant registers
------------------

Synthesis keeps every register as written, so a flip-flop that can only hold
a constant costs a cell and serves no function. ``make
check-constant-registers`` reads the synthesized netlist with the Liberty
views and lists every flip-flop that holds a constant. That is a flip-flop
whose data pin is constant and that has no reset or a reset to the same
value, or one with a reset that can only load its reset value again.
Constants are carried through the gates in three values (0, 1 and unknown)
and through the flip-flops until nothing changes, which takes about 20 s.
The check fails on any such flip-flop in the design. It also fails on a statement it cannot parse, a cell that
no Liberty view holds and a cell function it cannot read.

``make check-constant-registers-case`` runs the check on
``tests/cases/constant_registers/constant_case.v``, a small netlist with
two zero bits of a shifted word, a flag that can only load its reset value
and a copy of a zero bit. It must fail on exactly those four flip-flops.

The check finds constant flip-flops but cannot show that none is left,
because three values do not split cases. A flip-flop that is constant only
through such a split, for example an upper bit of a counter that wraps
below it, is not found.

Not covered
-----------

* Every run but the tracking run at ``LANES`` = 24 and 40, and the lock
  scenarios of the cases listed under Other lane counts at 32 and 48.
* The saturation of REP_MISSED in CI. It is checked only by ``make
  bench-long``.
* Commit arrivals that the documents leave open. The bench takes the cycle
  in which a commit reaches the chip side from the design, and
  ``commit_timing`` holds an arrival 1 cycle before ``in_start`` and one in
  the ``in_start`` cycle to the old configuration, which the documents do
  not require. A design that gave the new one there would fail the run.
* Timed commits at the nominal hclk period in CI. There only five of every
  eight chip_clk edges can be reached, and ``commit_timing`` runs at 12.5 ns.
  ``make ratios`` plays it at 20 ns as well, with some commits moved to an
  edge of the same outcome. The bus run covers commits around ``in_start``
  at 20 ns without the model.
* A reset asserted exactly at a clock edge. The testbench moves every
  asynchronous assertion off the edges and Verilator has no metastability,
  so a mixed capture in a register that samples a handshake at the reset's
  edge cannot show.
* The stepped runs at other clock ratios in CI. Their bounds follow from
  both periods, but only ``make ratios`` plays them at hclk 21.3 and 33.1 ns,
  with seed 1. No run changes the chip_clk period or the hclk phase offset
  of 3.1 ns.
* ``commit_timing`` at hclk of about 41 ns and slower, where its two commits
  for each distance no longer reach every distance on its line.
* The exact chip_clk edge at which a code access is written (W in the
  Interface document). The ``reset_code`` part checks only the hclk cycles
  outside which the outcome under chip_rst_n is fixed.
* The detection results of a period that reads a set changed by a code write.
  The ``second_change`` part sees such a write through ``STATUS.SET_BUSY``,
  not through the model.
* Saturation of the ``dropped`` field. The Specification and Interface
  documents do not say whether it saturates or wraps, so no outcome can be
  checked. Reaching it needs 65,535 reports dropped before one reaches the
  bus side, which takes an hclk cycle of about 0.42 s.
* Scan shift and ``test_mode``, which have their own simulation.
* Faults that show in one cycle of a transfer only. The hrst_n
  synchronizer into chip_clk without a reset on its second stage clears the
  chip end of the handshakes and withholds requests one chip_clk edge later,
  which shows only when a transfer is cut by hrst_n in that cycle (edge C
  in the Interface document, section Resets during transfers). The
  ``reset_code`` part places hrst_n in that cycle of a code write and fails
  on such a synchronizer. The configuration transfer is stepped in hclk
  cycles only.
* A reset synchronizer that resolves one edge late. Verilator has no
  metastability, so the race that the resend's wait for ``bus_ready_h``
  prevents after hrst_n (Specification, section Crossings) cannot show.
  Without that wait, a resend that arrives before ``bus_ready_c`` rises is
  dropped and COMMIT.BUSY stays set.
* Unknown values. Verilator has two states, so the checks for unknown bits
  act only in a four-state simulator.

Known weaknesses
----------------

These were found by reasoning or in unit tests and are not failures of any
run above.

* In release 1.1 the floor settles only after ``chip_rst_n``. When the input
  returns after muted periods, the floor rests at FLOOR_MIN and the first
  segments of noise are judged against it, so at the reset settings groups
  can lock on noise and whole segments can be blanked, as after a reset
  without settling. Release 1.2 adds the restart of the settling for this
  (``muted_restart``). Software must request it while the front end is still
  muted. A request made after the input has returned leaves the segments
  before it judged against the old floor.
* In release 1.2 the settling segments are not blanked, four at LANES = 16
  after a muted return, and a restart returns tracking groups to the sweep, so
  a foreign code that is still present is found again only when the sweep
  reaches it, within 32 periods at LANES = 16.
* RATIO at its reset value of 6.5 keeps the sidelobes of a strong interferer
  out, but an interferer whose peak stays below 6.5 times the floor, which its
  own sidelobes raise, is not found. At LANES = 32 the interferer of
  track_drift is such a case even at 6.0, so that case programs 5.5. The
  other cases program 4.0 to 6.0.
* At ``LANES`` = 48 reset_settings_sidelobe also locks away from its strong
  interferer at the reset settings (code 0, phase 301, in period 0, and
  code 7, phase 243, in period 35). The RTL and the model make these locks
  alike, so the lane run passes, but RATIO
  6.5 does not keep every false lock out at that size.
* STATUS.SETTLING while ``chip_rst_n`` is held is not checked by any run,
  since the documents give no value there.
* In ``reset_settle`` the configuration itself is not checked in the step
  where ``hrst_n`` falls between E - 1 and E. Only the request is, and the
  configuration's outcome there is taken from release 1.1's ``reset_min``.
* At LANES = 48 ``reset_settle`` cannot tell a request carried by the resend
  from one that is lost, because a restart and ``chip_rst_n`` leave the same
  number of segments unjudged there.
* The router's pin access at the SET_B pins of sdfstp_1 left local loops on
  li1 (ct.1_b) on a reset net that release 1.2's ECO routed again. The ECO of
  that release kept reset nets with set pins out of its rerouting and stopped
  on wiring faults; the cause in the router is not known, and the base flow
  of release 2.0 is not known to be free of it beyond the DRC deck's pass.
* The testbench is the locked copy of release 1.2's and does not change in
  releases 2.0 and 2.1, so the SRAM port clock gates are exercised only through the
  macros' models, which act on a port only when its chip select is low. A
  design that gated a port off in a cycle that selects it would show as a
  read or write mismatch in every run; one that passed an extra edge would
  not show, since the model ignores unselected edges.

* The ports' own clock nets, the stubs of ``chip_clk`` and ``hclk`` from
  their pins to the root buffers, are held as blockages through the
  router's passes on every layer in release 2.1, so the router does not
  check them against the signal wires routed after them. The sign-off's DRC
  and LVS are the checks there.
* The pending report copy's offset after the front copy moves in whole
  stages of about 0.3 ns. A layout whose offset comes out between 0.40 and
  0.42 ns keeps its stage and misses the 0.40 ns hclk skew target, and one
  whose offset is small takes hold buffers on the copies' 375 bits (101 to
  369 in the trials of record r21).
* The latest chip_clk register at ss moved between 5.95 and 6.33 ns over
  the layouts of record r21 with the same settings, with the latest tap's
  trunk path, which carries no delay stage to take off.
* Every clock gate takes ``test_mode`` as its test enable, so in scan
  capture all gates are open. From release 3.0 the load conditions of about
  2,000 registers are clock gate enables, not multiplexer selects, and a
  stuck-at fault in an enable or in logic that feeds only an enable is not
  seen by a scan test (review RG-1). The ring's group enables and row
  selects are of the same class (RG-10).
* Two mutants of the ring survive the locked testbench (rows' valid and
  start without reset, I and Q swapped at the read; review RG-8).

Surviving mutants
^^^^^^^^^^^^^^^^^

Three mutants of the sign-off's draw survive every run. By the reasoning
below none of them can change a port in any cycle, so no test can catch
them. This is reasoning and not a proof. Each mutant was also built by hand
in a copy of the RTL, with a monitor that compares the mutated register with
the original logic where the register is read, and every run of
``design.json`` passed on it with no difference found there.

``u_ingress.line_start`` without its reset (releases 1.1 to 2.2)
   A start flag of the correlator delay line is read only where the valid
   flag of the same stage is set. Both entered the 62 stages of the shift
   register together, and chip_rst_n clears every valid flag, so a start
   flag left from before the reset always sat beside a cleared valid flag and
   had left the line before the first chip after the reset reached its end.
   In the runs the stale flags stayed for up to 179 cycles after the resets
   of ``reset_min`` and ``reset_chip`` (seeds 1 to 5) and were never read.
   The ring of release 3.0 keeps the same pairing in each row.

``next_valid`` of group 5 set instead of cleared at ``seg_start``
   The flag is read by the priming request and at ``seg_start``. A
   ``seg_start`` comes 64 cycles after an announcement with no other
   announcement between them, and the assignments of an announcement are
   loaded 7 cycles after it, so a load always rewrites the flag before the
   next ``seg_start``. Until then the flag only makes a group whose last
   load gave it no assignment (GROUP_EN clear) prime again from its old
   address on port 0. A group that had one has issued its three reads
   already and issues none. The next load clears the count of
   landed words, and its own three words replace them before the segment
   starts, while a read still in flight at the load arrives with no prime
   pending and is dropped. Only reads on the code bank's port 0 change. No
   case disables group 5, so a copy of ``set_change`` with group 5 disabled
   instead of group 2 was also played. It issued 7 such reads and still
   matched the model.

``u_cdc.code_rdata_h`` loaded in every hclk cycle but the completing one
   ``ahb_hrdata`` shows the register only in the cycle after a code read
   completes. The design holds ``code_rdata_held`` from the completing edge
   there, the mutant holds it from the edge before, and the two differ only
   when ``code_rdata_held`` changes between those edges. It changes only at
   the chip_clk edge that also toggles the acknowledge, which needs two hclk
   edges through the synchronizer and one more to complete the access, so the
   word is stable for at least two hclk edges when the access completes, at
   any clock ratio. The workload, ``bus`` and ``reset_code`` runs with hclk at
   5, 7.3, 12.5, 41 and 300 ns showed no difference at any completion. Some
   checks of those runs failed at these periods on the design as well, with
   the same counts, because their bounds held at the nominal periods only.
   With the bounds of the stepped runs taken from both periods, ``reset_code``
   passes at all five (at 300 ns with a watchdog of 400 ms) and ``bus`` at all
   but 300 ns, where it fails 4 checks on the busy time of the old set and on
   report arrivals between reads. ``workload`` still fails 2 checks at 41 and
   300 ns, on the report delay of Model cases (320 cycles).

The draw of release 2.2's configuration (run full13) also left
``u_correlator.u_code_bank.port1_en`` stuck at 1. Port 1 of the code bank
then reads in every cycle, and ``port1_capture`` changes in cycles that no
stream request owns. Its data are taken only where ``stream_tag_valid``
marks a read that a request made three cycles before, and ``port1_en`` was
already 1 in that cycle, since it follows the same request. The extra reads
change the macro's power and nothing that the logic reads, so no run can
catch the mutant. This is reasoning, not a proof, and the mutant was not
played by hand.
