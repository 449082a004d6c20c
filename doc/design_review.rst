Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who read only the requirements and the plan. Each finding below was
shown by a concrete failing case. The plan was fixed for each, and the fix is
part of the Specification document. A second reading of the plan raised the
cases R2-1 to R2-5, which are handled the same way.

The column "covered by" names the testbench run (``+test=NAME``) or the
project script that shows the case. The column "state" says whether that run
exists and passes on the current RTL, as recorded in the README.

Findings
--------

===== ======== =========================================== ================================================ ===================== ==========
id    severity failing case                                fix                                              covered by            state
===== ======== =========================================== ================================================ ===================== ==========
DR-1  high     a group given a new block at the segment    blocks are assigned when the segment is          group7_block          see README
               boundary correlates up to 16 chips against   announced, 64 cycles ahead; the group primes
               the old code (group 7 worst)                 three words in its port-0 slots and loads its
                                                            delay line in parallel at the boundary
DR-2  high     a drifting track is moved again by the       each decision carries the phase it tested;       track_drift           see README
               segments still in flight and runs off or     only a decision at the current phase moves the
               oscillates                                   track, by -1, 0 or +1; one move in flight
DR-3  high     a commit or set swap at a period boundary    configuration is copied per period at            workload, bus         see README
               mixes two settings in one period, and a      in_start and travels with it; decisions carry
               stale decision locks a new-set hypothesis    the code-set generation; the report is latched
                                                            after segment 7 is decided
DR-4  high     a reset of one domain leaves the other end   each reset reaches the other domain through a    reset_chip,           see README
               of a handshake half done (phantom acks,      reset synchronizer and clears both ends; a      reset_bus, reset_min
               phantom reports, lost configuration)         waiting access ends with ERROR; the bus side
                                                            resends the configuration after either reset
DR-5  high     a reset synchronizer in front of the slave   each side is reset directly by its own reset,    bus, reset_bus        see README
               drops the first transfer after reset         released in step with its clock by the SoC
DR-6  high     a floor at zero makes every segment a        floor held at or above FLOOR_MIN (at least 16),  muted_floor           see README
               detection for ever                           updated from every sweep lane clipped at the
                                                            threshold
DR-7  high     after an aborted period the next one         the buffer and mask banks change only when a     aborts                see README
               overwrites a period still being released     period completes
DR-8  medium   reports replaced every period tear under     front and pending report copies; the front       reports               see README
               slow bus reads                               changes only at a read of REP_SEQ; REP_MISSED
                                                            counts skipped reports; irq on events or every
                                                            N reports
DR-9  medium   at LANES = 16 a group has only two lanes     with two lanes the base alternates so that the   LANES = 16 and 48     see README
               for early, prompt and late                   prompt phase is tested every segment and early   tracking simulations
                                                            and late on alternate ones; sweep time stated
                                                            with the ceiling
R2-1  high     one interferer between two phases is         a lock within two phases of a track of the       near_tracks           see README
               locked by several groups in turn             same code is refused; of two tracks that meet,
                                                            the higher-numbered group returns to the sweep
R2-2  high     segment 0 after an early in_start (or after  the correlators see the stream 64 cycles after   aborts                see README
               reset) is correlated against unprimed code   ingress, so every segment, segment 0 included,
               streams                                      is announced 64 cycles ahead and primed
R2-3  high     the first period after chip_rst_n alone      the chip side drops chips until the resent       reset_chip            see README
               runs with reset thresholds and set 0         configuration has arrived (at most 12 hclk plus
                                                            4 chip_clk cycles)
R2-4  medium   polling REP_SEQ freezes the report for ever  every read of REP_SEQ takes the newest report    reports               see README
R2-5  high     a code write during a set change alters a    code-window accesses to a set that the           bus                   see README
               set in use                                   correlators still read end with ERROR;
                                                            SET_BUSY shows both sets
===== ======== =========================================== ================================================ ===================== ==========

The fix for R2-2 changes the plan, so it was checked against the budgets the
plan rests on. The mask for segment s is written 64 (stream delay) + 64
(segment) + 64 (decision) = 192 cycles after the segment's first chip
entered, and that chip leaves 524 cycles after it entered, which leaves 332
cycles. The delay costs about 1,800 flip-flops, which the cell budget
absorbs.

Noted without a fault: the 3.3 mm met5 clock trunk (about 0.32 pF) needs at
least two drive points to stay within the 0.40 ns clock transition limit.
This is part of the clock tree plan.
