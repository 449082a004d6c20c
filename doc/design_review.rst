Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who read only the requirements and the plan. Each finding below was
shown by a concrete failing case. The plan was fixed for each, and the fix is
part of the Specification document. A second reading of the plan raised the
cases R2-1 to R2-5, which are handled the same way.

The column "covered by" names the testbench run (``+test=NAME``) or the
project script that shows the case, and "state" says how it ended on the
RTL of the README's commit.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - DR-1
     - high
     - a group given a new block at the segment boundary correlates up to 16 chips against the old code (group 7 worst)
     - blocks are assigned when the segment is announced, 64 cycles ahead; the group primes three words in its port-0 slots and loads its delay line in parallel at the boundary
     - group7_block
     - passes
   * - DR-2
     - high
     - a drifting track is moved again by the segments still in flight and runs off or oscillates
     - each decision carries the phase it tested; only a decision at the current phase moves the track, by -1, 0 or +1; one move in flight
     - track_drift
     - passes
   * - DR-3
     - high
     - a commit or set swap at a period boundary mixes two settings in one period, and a stale decision locks a new-set hypothesis
     - configuration is copied per period at in_start and travels with it; decisions carry the code-set generation; the report is latched after segment 7 is decided
     - workload, bus, commit_timing
     - passes
   * - DR-4
     - high
     - a reset of one domain leaves the other end of a handshake half done (phantom acks, phantom reports, lost configuration)
     - each reset reaches the other domain through a reset synchronizer and clears the sending toggles; the receiving synchronizers keep to their own domain and withhold the other side's requests while it is in reset; a waiting access ends with ERROR under chip_rst_n; the bus side resends the configuration after either reset, once the chip side takes requests again
     - reset_chip, reset_bus, reset_min (commit transfer), reset_code (code access), reset_report (report transfer), each reset stepped through every cycle
     - passes
   * - DR-5
     - high
     - a reset synchronizer in front of the slave drops the first transfer after reset
     - each side is reset directly by its own reset, released in step with its clock by the SoC
     - bus, reset_bus
     - passes
   * - DR-6
     - high
     - a floor at zero makes every segment a detection for ever
     - floor held at or above FLOOR_MIN (at least 16), updated from every sweep lane clipped at the threshold
     - muted_floor
     - passes
   * - DR-7
     - high
     - after an aborted period the next one overwrites a period still being released
     - the buffer and mask banks change only when a period completes
     - aborts
     - passes
   * - DR-8
     - medium
     - reports replaced every period tear under slow bus reads
     - front and pending report copies; the front changes only at a read of REP_SEQ; REP_MISSED counts skipped reports; irq on events or every N reports
     - reports, dropped_reports, missed_count
     - passes
   * - DR-9
     - medium
     - at LANES = 16 a group has only two lanes for early, prompt and late
     - with two lanes the base alternates so that the prompt phase is tested every segment and early and late on alternate ones; sweep time stated with the ceiling
     - track_drift (16), every run at 32 and 48 and track_drift at 24 and 40 (make lanes)
     - passes
   * - R2-1
     - high
     - one interferer between two phases is locked by several groups in turn
     - a lock within two phases of a track of the same code is refused; of two tracks that meet, the higher-numbered group returns to the sweep
     - near_tracks
     - passes
   * - R2-2
     - high
     - segment 0 after an early in_start (or after reset) is correlated against unprimed code streams
     - the correlators see the stream 64 cycles after ingress, so every segment, segment 0 included, is announced 64 cycles ahead and primed
     - aborts
     - passes
   * - R2-3
     - high
     - the first period after chip_rst_n alone runs with reset thresholds and set 0
     - the chip side drops chips until the resent configuration has arrived (at most 12 hclk plus 4 chip_clk cycles)
     - reset_chip
     - passes
   * - R2-4
     - medium
     - polling REP_SEQ freezes the report for ever
     - every read of REP_SEQ takes the newest report
     - reports
     - passes
   * - R2-5
     - high
     - a code write during a set change alters a set in use, also when ACTIVE_SET is changed again while the first commit is in flight
     - code-window accesses to a set that the correlators still read, and every code-window access while a commit is pending or in flight, end with ERROR; the shadow set follows the chip side's acknowledgement, which comes no earlier than SET_BUSY; SET_BUSY shows both sets
     - bus, second_change (second change stepped through every cycle of the first commit, with code writes)
     - passes

The fix for R2-2 changes the plan, so it was checked against the budgets the
plan rests on. The mask for segment s is written 64 (stream delay) + 64
(segment) + 64 (decision) = 192 cycles after the segment's first chip
entered, and that chip leaves 524 cycles after it entered, which leaves 332
cycles. The delay costs about 1,800 flip-flops, which the cell budget
absorbs.

Noted without a fault: the 3.3 mm met5 clock trunk (about 0.32 pF) needs at
least two drive points to stay within the 0.40 ns clock transition limit.
This is part of the clock tree plan.
