daruma-ris specification
========================

daruma-ris is the interference suppressor partition of a corner-radar SoC. It
takes four receive channels of complex 12-bit chips at 80 Mchip/s from the
decimation front end, holds each 512-chip code period in SRAM while a bank of
correlators screens the period for foreign PMCW codes, and releases the period
exactly 524 chip_clk cycles after each chip entered, with interfered chips
blanked and a per-channel adaptive first-order notch applied. Control, code
loading and a per-period interference report are on an AHB-Lite slave.

The block is hardened flat as one level, ``daruma_ris``, on sky130hd with seven
SRAM macros. The parameter ``LANES`` sets the number of correlator lanes (16 to
48 in steps of 8, 16 as built). The floorplan is in the Floorplan document and
the ports and registers, with every rule that verification needs at the pins,
in the Interface document. This document fixes the behaviour behind them.

Terms
-----

========================  =======================================================
term                      meaning
========================  =======================================================
chip                      one 96-bit word of four complex samples
period                    512 consecutive valid chips, the first marked by
                          ``in_start``
segment                   64 consecutive chips of a period, segment s holds chips
                          64s to 64s+63
LPG                       lanes per group, LANES / 8
code chip                 bit b of a code, read as +1 for 0 and -1 for 1
ingress cycle             the chip_clk cycle in which a chip is held in the
                          ingress register, counted from the first edge after
                          chip_rst_n is released
========================  =======================================================

Clocks and resets
-----------------

========== ========== ===================================================
clock      period     use
========== ========== ===================================================
chip_clk   12.5 ns    sample path, correlators, detector, all seven macros
hclk       20.0 ns    AHB-Lite slave, register file, bus half of crossings
========== ========== ===================================================

The two clocks are asynchronous. The rules of this document and of the
Interface document, which count edges of each clock, hold for any hclk period
from 8 to 80 ns against chip_clk at 12.5 ns; figures given at the nominal
clocks are for the periods above. In scan shift both run at 50 ns.

``chip_rst_n`` resets the chip side and ``hrst_n`` the bus side. Each is
asserted asynchronously and released by the SoC in step with its own clock,
so the logic behind it accepts a transfer in the first cycle after release.
Each reset also enters the other domain through a reset synchronizer, which
clears the far end of every handshake (see Crossings).

Each reset port drives only two loads: the reset synchronizer into the other
domain (with its ``test_mode`` bypass) and a root buffer (``ris_reset_buffer``,
one sky130_fd_sc_hd__buf_8 kept through synthesis, instances
``u_chip_reset_root`` and ``u_bus_reset_root``). Every other reset pin of the
domain, including the link resets of the crossings, is fed from the root
buffer. The synchronizer therefore sees the port ahead of its own domain's
reset tree, which keeps the recovery path into the other clock short.

Sample path
-----------

Chip format
^^^^^^^^^^^

Channel c (0 to 3) is packed as I in bits 24c+11..24c and Q in bits
24c+23..24c+12, two's complement, identically at ingress and egress.

Framing
^^^^^^^

The ingress register samples ``in_valid``, ``in_start`` and ``in_data`` on
every chip_clk edge. A chip with ``in_valid`` and ``in_start`` starts a period
with chip index 0. Each following chip with ``in_valid`` and without
``in_start`` takes the next index. The chip with index 511 completes the
period.

A period is aborted, and never released, when ``in_valid`` is low in a cycle
before its chip 511, or when ``in_start`` arrives before its chip 511. In the
second case the chip with ``in_start`` is chip 0 of a new period. Chips with
``in_valid`` outside a period (before the first ``in_start`` after reset, or
after a complete or aborted period, without ``in_start``) are dropped.
``in_start`` without ``in_valid`` is ignored.

After ``chip_rst_n`` the chip side also ignores ``in_start`` until the bus side
has sent it the configuration (see Configuration). The wait ends at most
12 hclk cycles plus 4 chip_clk cycles after the later of the two resets is
released, and while it lasts every chip is dropped.

Aborted periods are counted in a 16-bit saturating counter that is reported.

Buffer banks
^^^^^^^^^^^^

Six 512x32 macros hold two periods. Macros 0 to 2 form bank 0 and macros 3 to 5
bank 1. Macro m holds bits 32(m mod 3)+31 to 32(m mod 3) of chip k at address
k. A period is written into the bank of the period being written. The bank
changes only when a period completes, so a period that follows an aborted one
reuses the aborted period's bank and never overwrites a period that is still
being released. After reset the first period uses bank 0.

Release and latency
^^^^^^^^^^^^^^^^^^^

Chip k of a complete period leaves on the egress ports exactly L = 524
chip_clk cycles after it was held in the ingress register, one period plus
P = 12 cycles. The read of chip k starts 516 cycles after its ingress cycle,
five cycles after the period's completion is known, and eight stages
follow the read address register: the macro read, the capture flip-flops,
the bank select, zeroing, two product stages of the notch, the output add
with saturation, and the egress register. ``out_start`` is asserted with chip
0 and ``out_valid`` with every chip of a released period. When ``out_valid`` is
low, ``out_data`` and ``out_start`` are zero. A period is released only if it
completed. Since chip 0 leaves 524 cycles after it entered and the period
completes 511 cycles after it, completion is always known in time.

Channel sum and chip flag
^^^^^^^^^^^^^^^^^^^^^^^^^

For each chip the ingress forms the channel sums
``sum_i = I0 + I1 + I2 + I3`` and ``sum_q = Q0 + Q1 + Q2 + Q3`` (14-bit
signed) and the chip flag ``flag = (|sum_i| + |sum_q|) > CHIP_THR``, with a
15-bit unsigned magnitude. The flag is stored in the mask store by chip index,
in the bank of the chip's period.

Correlator stream
^^^^^^^^^^^^^^^^^

The correlators see the channel sums, and the framing, 64 cycles after the
ingress register. The ingress therefore announces every segment to the
scheduler 64 cycles before its first chip reaches the lanes, which leaves time
to prime the code streams also for segment 0 after an early ``in_start`` or
after reset. A segment whose 64 chips all reached the lanes is complete.
Partial segments (of aborted periods) give no decision and are discarded.

Correlator bank
---------------

Lanes and groups
^^^^^^^^^^^^^^^^

The LANES lanes form eight groups g = 0 to 7 of LPG lanes. Lane i of group g
is lane g LPG + i. For each segment the scheduler gives each enabled group an
assignment: a mode (sweep or track), a code c (0 to 7), a base phase b (0 to
511), and the code-set generation. Lane i of the group tests phase
``(b + i) mod 512``. For the chip with index k in the period the lane adds
``code_chip(c, (k - b - i) mod 512)`` times the channel sum to its two 20-bit
accumulators::

    acc_i += (bit ? -sum_i : sum_i)
    acc_q += (bit ? -sum_q : sum_q)

where ``bit`` is the code bit and the sums are sign-extended. The accumulators
start from zero at the first chip of every segment. After the 64th chip each
lane dumps ``acc_i`` and ``acc_q`` and its magnitude is
``mag = |acc_i| + |acc_q|`` (21 bits unsigned).

Code bank
^^^^^^^^^

The 1024x8 macro holds two sets of eight 512-chip codes. The byte at address
``{set, code[2:0], word[5:0]}`` holds chips 8 word to 8 word + 7 of that
code, chip 8 word + b in bit b. The active set is read by the correlators,
the shadow set is written by the bus. Port 1 serves group g in cycles with
``slot mod 8 = g``, where slot is a free-running 4-bit counter that
chip_rst_n clears. Port 0 serves group g in cycles with
``slot mod 16 = 2g + 1`` to prime a new assignment, and the bus in the even
cycles. A group therefore reads 12 words in every 64 cycles against at most
10 needed for 64 + LPG - 1 chips, misaligned. Three of them, in the 64 cycles
between the announcement of a segment and its first chip, prime the
assignment for that segment, so that its delay line is loaded in parallel
when the segment starts and every lane correlates all 64 chips.

The bus never reaches a set that the correlators read (see Code-set change).

Scheduler
^^^^^^^^^

Assignments for a segment are made when the segment is announced, 64 cycles
before its first chip reaches the lanes, in group order 0 to 7:

* A disabled group (``CTRL.GROUP_EN``) gets no assignment. A tracking group
  that is disabled returns to the sweep.
* A tracking group with code c and phase p gets mode track, code c and base
  ``(p - 1) mod 512``. With LPG = 2 the base alternates between
  ``(p - 1) mod 512`` and ``p`` on successive assignments of the group,
  starting with ``p - 1`` after the lock, so that the prompt phase is tested
  in every segment and early and late in every other one.
* A sweeping group gets mode sweep, the code and base of the sweep pointer,
  and the pointer advances. The pointer runs over blocks of LPG phases,
  ``base = LPG x block`` for block 0 to ``ceil(512 / LPG) - 1``, and then
  over codes 0 to 7. In the last block of a code, phases past 511 wrap.
  The pointer starts at code 0, block 0 after reset and after a code-set
  change.

Blocks handed to a segment that does not complete are not tested again until
the sweep comes round. A full sweep of eight codes takes
``8 ceil(512 / LPG) / (sweeping groups)`` segments, 32 periods at LANES = 16
(as built) and 16 at LANES = 32 with all eight groups sweeping.

Decisions
^^^^^^^^^

At the end of each complete segment the lanes are read out one per cycle in
lane order. The threshold of the segment is latched before the first lane is
read::

    thr = min((floor x RATIO) >> 4, 2^21 - 1)

A lane hits when ``mag > thr``. The segment's detection bit is set when any
lane of any group hits. Every lane of a sweep assignment then updates the
noise floor, in lane order::

    x     = min(mag, thr)
    floor = floor + ((x - floor) >>> 4)      arithmetic shift
    floor = max(floor, FLOOR_MIN)

FLOOR_MIN is at least 16, so that every downward step is at least one and a
muted input can never leave the floor at zero. The floor is 21 bits. It is
reset to the reset value of FLOOR_MIN and kept across periods.

After ``chip_rst_n`` the floor settles before any segment is judged. Until 64
floor updates have been made since the reset, no lane hits, so a segment sets
no detection bit and no group locks. Whether a segment is judged is fixed when
its threshold is latched, from the updates made before it, and every update of
a segment that is not judged takes the whole magnitude (``x = mag``). At LANES
= 16 with every group sweeping, the settling covers the first four complete
segments. From release 1.2 software can also restart the settling (see Restart
of the settling below).

The segment's RATIO, FLOOR_MIN and MISS_LIMIT are those of the period that the
segment belongs to.

The group states are updated from the segment's decisions exactly 64 cycles
after the segment's last chip reached the lanes, in group order 0 to 7, and
every assignment made from that cycle on sees the update. In back-to-back
periods a decision on segment n therefore first shapes the assignment for
segment n + 3. Each group's decision carries its assignment, and is applied as
follows.

* An assignment of an older code-set generation sets only the detection bit.
* Sweep assignment, group still sweeping: if a lane hits, the candidate is the
  phase of the hitting lane with the largest magnitude (the lowest lane on a
  tie). The group locks on (c, candidate) with a miss count of zero, unless
  seven groups already track, or a tracking group of the same code (including
  one that locked earlier in this update) has a phase within one of the
  candidate, modulo 512. A refused lock leaves the group sweeping. The reach
  of the refusal equals that of a track's early and late lanes, so that a
  refused candidate is always tested by the track that refused it. A lock two
  phases away, such as one on a sidelobe of the same code, is made, and
  cannot keep the code's own phase from being locked and followed.
* Track assignment, group still tracking the same code and phase p: the early,
  prompt and late magnitudes are those of the lanes that tested p - 1, p and
  p + 1 (with LPG = 2 only two of them). If one of them hits, the miss count
  is cleared and the phase moves to the phase of the largest of them (prompt
  wins a tie, then early, then late). Otherwise the miss count increments, and
  when it reaches MISS_LIMIT the group returns to the sweep.
* Any other decision (the group changed mode, code or phase since the
  assignment) sets only the detection bit. At most one move is therefore in
  flight, and segments tested at an older phase never move the track.

After these, when two tracking groups of one code have phases within one of
each other, the higher-numbered group returns to the sweep. The group that
stays tests the other's phase with its early or late lane.

Restart of the settling
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2, a write of COMMIT with both GO and SETTLE set requests a
restart of the settling (Interface document, sections Register map and
Commits). The request travels with the configuration that the commit sends,
in registers that ``hrst_n`` does not clear, and the chip side takes both at
the edge E at which it takes the configuration, or neither. The chip side
then holds the request until a segment takes it.

* The first segment whose first chip is sampled by the ingress register at E
  or later takes the request, in whatever period it lies: segment 0 of a
  period whose ``in_start`` is sampled at E or later, or the next segment of a
  period that is running.
* At that segment's assignment every tracking group returns to the sweep and
  the sweep pointer restarts at code 0, block 0, as at a code-set change. The
  returns are counted as losses, and the decisions of segments announced
  earlier set only their detection bits.
* When that segment is complete it is not judged, and the settling count
  returns to zero. If it is not complete, the next segment that is complete
  takes its place for the count and the load below, without a second return
  of the groups.
* At the first lane read out of that segment, the floor is loaded with the
  FLOOR_MIN of the segment's period, in place of that lane's update. From the
  next lane on, every lane of a sweep assignment updates the floor with
  ``x = mag``. From the first restart until the next ``chip_rst_n``, a lane
  of zero magnitude updates the floor but does not count, so a restart made
  while the front end is muted waits for the input to return. Segments are
  judged again once 64 counted updates have been made since the load. At
  LANES = 16 with every group enabled and input that gives nonzero lane
  magnitudes, the restarting segment and the next four complete segments are
  not judged. With
  ``CTRL.GROUP_EN`` zero no lane updates the floor, and the settling waits.
* The settling segments set no detection bit, so none of their chips is
  masked. The sweep blocks that their assignments test are not tested again
  until the sweep comes round.
* A request that reaches the chip side while it still holds an earlier one
  is merged with it, and the settling restarts once. A request taken by a
  later segment restarts the settling again, also while it is still running,
  the settling after ``chip_rst_n`` included.
* ``chip_rst_n`` clears a request that the chip side holds. The chip side
  then settles from reset as before, with every update counted.
* The load is made no earlier than the edge at which the decisions of the
  segment before are applied, so a report latched there shows the floor
  before the load.

``STATUS.SETTLING`` reads 1 while the chip side holds a request that no
complete segment has acted on yet, or while fewer than 64 counted updates have
been made since the last load or ``chip_rst_n``. The chip side registers this
level, so it rises at E + 1 for a request taken at E, and it crosses to hclk
through a two-flip-flop synchronizer, like SET_BUSY. Segments announced before
the restarting one are still judged while it reads 1.

The decisions pass five registered stages: the decision of each group on
its own, the comparison of every candidate with the tracks of the other groups
and with the lower candidates, the reduction of those comparisons to one
conflict per candidate, the locks in group order, and the tracks that meet.
The last stage writes the group states and the detection bit 69 cycles after
the segment's last chip reached the lanes. Announcements are processed six
cycles late, in step with the stages, so the update takes effect for the
assignments exactly as stated above. The comparison and its reduction take
a stage each because together they were the thinnest register path of the
detector, and the extra cycle comes out of the mask budget below.

Detector settings
^^^^^^^^^^^^^^^^^

The settling count and the reset values of RATIO and FLOOR_MIN follow from the
statistics of a lane magnitude. For noise of σ LSB rms in each I and Q
component of every channel, a channel sum has 2σ per component and a lane
accumulator 16σ, so the mean lane magnitude is 16σ x 2 sqrt(2/π), about
25.5σ. The floor settles near that mean, about 2,550 for σ = 100.

The threshold of the first segment after reset is latched from the reset
floor, so without settling every lane of typical input hits in it and up to
seven groups lock on noise. An unclipped update closes 1/16 of the gap to the
magnitude, so 64 of them leave (15/16)^64 = 1.6% of it at any input level,
and the first judged segment sees a floor near the mean magnitude. A commit
without SETTLE does not restart the settling, because the floor is kept
across it. A larger
FLOOR_MIN raises the floor at the next update, and RATIO scales only the
threshold.

The floor is only updated, never set, so after muted periods it rests at
FLOOR_MIN, and when the input returns the first segments are judged against
that level: at the reset settings groups lock on noise and whole segments are
blanked, as after a reset without settling. Software knows when it mutes and
unmutes the front end, but not the level that will come back, so from release
1.2 it can request the settling of reset with a commit (Restart of the
settling). The request is best made while the front end is still muted: it
acts within a segment of E, and because zero magnitudes do not count after a
restart, the settling then waits until the input is back. A request made
after the input has returned leaves the segments before it judged against
the old floor. The settling segments are not blanked. At LANES = 16 with
every group enabled, a restart made while the front end is muted leaves four
segments unjudged after the input returns, the one in which it returns and
three more (193 to 256 chips of input), and a restart made on input that
gives nonzero lane magnitudes leaves five, 320 chips.

A restart returns tracking groups to the sweep. Kept tracks would count a
miss in every segment that is not judged, and if they counted none, only the
sweeping groups would update the floor: with every enabled group tracking the
settling would never end, and with seven groups tracking it would last about
four periods, in which the tracked codes would not be blanked. Restarts are
requested at a return from muted input, by which time tracks have normally
been lost by misses, and a foreign code that is still present is found again
when the sweep reaches it, within 32 periods at LANES = 16.

A lane of zero magnitude does not count after a restart, because a muted front
end delivers zeros and the restart must outlast the mute. Noise almost never
gives a lane of zero magnitude, whatever FLOOR_MIN is set to, but a constant
input (every chip the same, as from a front end stuck at a DC value) gives
exactly zero in every lane whose 64-chip code window holds as many ones as
zeros, and those updates do not count after a restart either, so on such input
the settling lasts longer than on input that gives nonzero magnitudes: at
LANES = 48, three segments are not judged instead of two. The settling after
``chip_rst_n`` counts every update as in release 1.1.

FLOOR_MIN resets to 256, the floor of noise at 10 LSB rms. A front end that
uses its 12-bit range carries more noise than that, so the minimum acts only on
muted or nearly muted input.

RATIO resets to 6.5 (0x68). Under a strong foreign code the floor settles at
the mean magnitude of the code's 64-chip partial correlations. For a code with
random-like chips, the correlation c at a wrong phase or with another code is a
sum of 64 terms of +1 or -1 with a mean of 6.36 for ``|c|``, while the lane at
the code's own phase has ``|c|`` = 64, 10.1 times the floor. The threshold
must lie between the two. At 4.0 it is passed by ``|c|`` of 26 or more, with a
probability of 1.6 x 10^-3 for each tested hypothesis, or about six false locks
in a sweep of 4,096 hypotheses. At 6.5 it is passed only by ``|c|`` of 42 or
more (probability 1.0 x 10^-7) and lies 3.8 dB below the peak.

Code-set change
^^^^^^^^^^^^^^^

The active set is part of the configuration. When a period starts with a
configuration whose ``CTRL.ACTIVE_SET`` differs from the set in use, the
generation counter increments, every group returns to the sweep, the sweep
pointer restarts, and the assignments for the new period's segment 0 already
read the new set. The old set stays busy until the last segment of the
previous period has reached the lanes; for an aborted period at least until
its last complete segment has reached the lanes, and at most until its last
announced segment would have. ``STATUS.SET_BUSY`` reports both sets to
the bus side, which refuses code-window accesses to a busy set, and every
code-window access while a commit is pending or in flight.

Mask
^^^^

The mask store holds, per bank, 512 chip flags and 8 detection bits. For chip
k of segment s::

    mask[k] = BLANK_EN and detect[s] and (flag[k] or WHOLE_SEG)

with the settings of the chip's period. A segment's detection bit is written
in the 133rd cycle after its last chip (64s + 63) was held in the ingress
register. The mask of its first chip (64s) is looked up in the 518th cycle
after that chip was held there, so the bit is written 322 cycles before it is
first needed. This budget is what the decision stages may spend without a
change of the latency.

Canceller
---------

Masked chips are zeroed on all four channels: ``z = mask ? 0 : x``. Each
channel then forms, with one complex coefficient ``w = wr + j wi`` (16 bits
signed, value ``w / 2^14``)::

    pr = (wr zr' - wi zi') >>> 14
    pi = (wr zi' + wi zr') >>> 14
    y  = sat12(z - p)

where ``z'`` is the channel's previous chip of the same period (zero for chip
0). With NOTCH_EN clear, ``y = z``. Outputs saturate to -2048..2047.

The coefficient adapts by delayed LMS from the channel sums. Released chips
are numbered n = 0, 1, ... from reset across periods, and chip n uses
``w(n)``::

    w(n) = sat16(w(n-1) + d(n - 5))        d(m) = 0 for m < 0
    e    = sum over channels of y           (14 bits)
    s'   = sum over channels of z'          (14 bits, zero for chip 0)
    d_r  = (e_r s'_r + e_i s'_i) >>> MU
    d_i  = (e_i s'_r - e_r s'_i) >>> MU

with ``d(m) = 0`` when chip m was masked or its period had NOTCH_EN or
ADAPT_EN clear. ``w`` is reset to zero by chip_rst_n. Because the update of
chip m first applies to chip m + 5 counted in released chips, a gap between
periods does not change the result.

The canceller takes BLANK_EN, WHOLE_SEG, NOTCH_EN, ADAPT_EN and MU of a period
at the period's ``out_start``.

Configuration
-------------

The bus side keeps the working configuration registers and the committed
configuration. A write of 1 to ``COMMIT.GO`` copies the working registers to
the committed copy and sends it to the chip side by a toggle handshake with
held data. A commit while a transfer is in flight is sent when that transfer
ends, with the newest values. A transfer ends when the chip side's
acknowledgement reaches the bus side. The chip side sends it two chip_clk
cycles after it took the configuration, and the bus side takes it one hclk
register behind its synchronizer, so that ``STATUS.SET_BUSY`` already shows a
period that started on the old set just before (Interface document, section
Commits). The bus side takes the shadow set from the acknowledged
configuration. The chip side keeps the newest configuration it
received, and each period takes a copy at its ``in_start`` that travels with
the period: the detector uses it for that period's segments and the canceller
from that period's ``out_start``. A commit therefore changes whole periods
only.

A COMMIT write with SETTLE set as well carries a request to restart the floor
settling (see Decisions). The bus side keeps the request from that write until
a transfer leaves, and holds it with the configuration of that transfer, so
that a request made while a transfer is in flight goes with the next one. The
held configuration and the held request are not cleared by ``hrst_n``, so a
transfer that the chip side takes at E is taken whole. The chip side keeps
the request from E until a segment is announced.

After either reset is released the bus side sends the committed configuration
again. After ``hrst_n`` alone, the committed configuration returns to its
reset values on the bus side, and the chip side takes those values from the
next period that starts after the transfer, including active set 0. After
``chip_rst_n`` alone, the chip side waits for the transfer before it accepts
``in_start``, so the first period after the reset already runs with the
committed configuration.

Report
------

When the decisions of segment 7 of a complete period are applied, the
detector latches the period's report:

========== =================================================================
field      content
========== =================================================================
seq        16-bit count of reports, starting at 1 after chip_rst_n
detect     detection bits of the period's segments
masked     number of the period's chips with mask set (0 to 512)
aborted    aborted-period counter
floor      noise floor after the period's segment 7
locks      groups that locked since the previous report (count, saturates
           at 255)
losses     groups that returned to the sweep since the previous report
           (saturates at 255)
state[g]   per group: tracking, code, phase (after the update); code and
           phase read 0 while the group sweeps
peak[g]    per group: largest lane magnitude in segment 7; reads 0 for a
           group with no assignment in segment 7
========== =================================================================

The report crosses to hclk by a toggle handshake with held data. A report
latched while the previous one is still in flight is dropped, and counted in
the next report's ``dropped`` field, which saturates at 0xFFFF. The bus side
holds the newest report received (pending) and the report shown to reads
(front). A read of ``REP_SEQ`` first moves a pending report to the front, and
the front then stays unchanged until the next read of ``REP_SEQ``, so a read
sequence that starts with ``REP_SEQ`` never mixes two periods, and polling
``REP_SEQ`` finds the newest report that is pending (Interface document, Where
requests meet). A report that replaces a pending one that was never shown
increments ``REP_MISSED``, which saturates at 0xFFFF. From release 2.2 the same
event also sets ``IRQ_STATUS.MISSED`` (see Interrupt).

Interrupt
---------

``irq`` is the OR of the five sticky bits of ``IRQ_STATUS``. When a report
reaches the bus side, the bits are set for the events that ``IRQ_CFG`` enables:
a lock, a loss, a detection count (set detection bits of the report) of at
least ``IRQ_CFG.DET_MIN``, every ``IRQ_CFG.EVERY``-th report, or (from
release 2.2) a missed report. EVERY is set by each ``IRQ_CFG.EVERY``-th report
to arrive since ``hrst_n`` or the last write of IRQ_CFG.

A missed report is the event that increments ``REP_MISSED``. The new report
reaches the bus side while the pending copy is valid, and no read of
``REP_SEQ`` moves the pending copy to the front in that cycle. The event sets
MISSED also after ``REP_MISSED`` has saturated. MISSED is set when the new
report is loaded into the pending copy, two hclk cycles before the other bits,
which are judged from the pending copy once the report has arrived (Interface
document, section Resets during transfers).

Crossings
---------

Every signal between the clock domains crosses as one of:

* a two-flip-flop synchronizer (``ris_sync``) for levels and toggles
  (from release 1.2 also the settling level behind ``STATUS.SETTLING``),
* held data qualified by a synchronized toggle (configuration with its
  restart request, code access, report),
* a reset synchronizer (``ris_reset_sync``) carrying one domain's reset into
  the other, asserted asynchronously and released after two cycles of the
  receiving clock. ``test_mode`` bypasses it.

Every request and acknowledge toggle is cleared by either reset, except the
bus side's report acknowledge, which follows the report request. ``hrst_n``
clears the chip side's report request on a chip_clk edge, because the
correlator latches reports under ``report_busy``. The synchronizers that
receive requests on chip_clk, and those that receive the code acknowledge and
the report request on hclk, are reset only by the reset of their own clock
domain, together with the registers that hold their last values, so that the
logic behind them changes only on clock edges. A toggle that the other side's
reset clears arrives there as one more change, no earlier than the second
edge after the assertion, and is consumed without effect. On chip_clk the
requests are withheld by ``bus_ready_c``, and on hclk the reports by
``chip_ready_q``, each a register one edge behind the other side's reset
synchronizer and therefore already low. A code acknowledge of that kind finds
no open access, because the access has already ended with ERROR. The
configuration acknowledge is received under either reset, because only the
pending flag, which both resets set, and the acknowledged set depend on it.
After ``hrst_n`` the resend is made pending on the first hclk edge, so that
no transfer starts during the reset. A configuration transfer also waits for
``bus_ready_h``, which is ``bus_ready_c`` synchronized back to hclk, because
``bus_ready_c`` rises up to four chip_clk edges after ``hrst_n`` is released
and would withhold a request that arrived earlier, leaving the bus side
waiting for an acknowledge that never comes. Code accesses need no such wait,
because the code window stays closed until that transfer has been
acknowledged.

A transfer cut by ``hrst_n`` lands when its request has passed the chip
side's synchronizer before ``bus_ready_c`` falls, and is dropped otherwise. A
configuration or a code write that lands is done whole, although the bus side
no longer waits for it, and its acknowledge is discarded. A report is lost in
either case. A transfer cut by ``chip_rst_n`` is lost, except a code write
that had reached the code memory and a report that the bus side had already
counted as arrived.

On the bus side, the code-access busy flag and the done and error flags are
kept through ``chip_rst_n``, and only ``chip_ready_h`` changes between hclk
edges. The error flag of a waiting access is set one or two edges after the
assertion, unless its acknowledgement was registered first, in which case the
access ends with OKAY. A report loaded into
the pending copy counts as arrived one hclk cycle later, and only if
``chip_rst_n`` was not asserted by then, because the correlator's copy is
cleared by that reset. The permission of the code window is registered, so
the slave takes one decision for its phase and its request. The outcome of
each reset in each cycle of a transfer is given in the Interface document,
section Resets during transfers.

Minimum reset length is 3 hclk cycles, and no less than 3 chip_clk cycles
(37.5 ns), for each reset, alone or together: 60 ns at the nominal clocks,
37.5 ns for hclk periods up to 12.5 ns and 240 ns at 80 ns. That covers two
stages of either synchronizer in either clock.

Clock gating and scan
---------------------

Clock gates (``ris_clock_gate`` on sky130_fd_sc_hd__sdlclkp, test enable tied
to ``test_mode``) stop each disabled lane group, the detector readout between
segments, the notch adaptation while ADAPT_EN is clear, and the register banks
between writes. Each SRAM port has a gate of its own, enabled by the port's
chip select, so that a macro sees a clock edge only in a cycle that selects
the port. The macros' views charge the same clock energy whether a port is
selected or not, and the 14 clock pins took 29.5 mW of the 147.6 mW that
release 1.2 drew on the workload. The gate passes exactly the edges at which
the chip select was low, which are the only edges at which the macro acts, so
the function does not change.

From release 3.0 the registers that load only under a condition have gates
of their own, enabled by exactly that condition, so that they see an edge
only in a cycle that loads them. A group of fewer than 8 bits keeps the
ungated clock, since the gate's own clock power would take most of what it
saves, and so do registers that load in most cycles (code word 2, the bit
counters). The code access registers of the bus path (address, write and
read data in the crossings and the code bank, ``data_addr``,
``rep_missed``, ``report_count``) also keep it in release 3.0. The gates
and the registers behind them:

.. list-table::
   :header-rows: 1
   :widths: 35 55 10

   * - gate
     - enable, and the registers it loads
     - bits
   * - detector ``u_report_gate``
     - a report is taken and the copy is free: the report
     - 375
   * - detector ``u_sequence_gate``
     - a report is taken: REP_SEQ and the dropped count
     - 32
   * - detector ``u_commit_gate``
     - commit: track codes and phases, miss counts, detect bits, masked accumulator
     - 154
   * - detector ``u_tracking_gate``
     - assignment or commit: tracking flags
     - 8
   * - detector ``u_announce_gate``
     - segment announced: the next segment's settings
     - 39
   * - detector ``u_assignment_gate``
     - assignment: the assigned hypothesis and the sweep pointer
     - 135
   * - detector ``u_current_gate``
     - segment start: the current settings
     - 160
   * - detector ``u_decision_gate``
     - segment complete: the decided settings and the threshold
     - 172
   * - detector ``u_product_gate``
     - the floor's multiply steps: product and multiplier
     - 37
   * - detector ``u_floor_level_gate``
     - floor load or sweep update: the floor level
     - 21
   * - detector ``u_flag_count_gate``
     - last flag of a row: the flag counts
     - 56
   * - detector ``u_abort_count_gate``
     - an abort counted: the abort count
     - 16
   * - detector ``u_stages_gate``
     - a decision in stages 1 to 4: stages 2 to 5
     - 128
   * - each lane group ``u_assign_gate``
     - assignment load: next code, set and start
     - 13
   * - each lane group ``u_prime_gate``
     - a priming word lands: the priming words
     - 24
   * - each lane group ``u_word0_gate``
     - segment start or word swap: word0
     - 8
   * - each lane group ``u_word1_gate``
     - segment start, word swap or an empty queue: word1
     - 8
   * - each buffer bank ``u_capture_gate``
     - the bank read in the cycle before: its read data capture
     - 96
   * - crossings ``u_held_gate`` (hclk)
     - a configuration transfer starts: the held configuration
     - 67
   * - crossings ``u_config_gate``
     - a configuration arrives: the chip configuration
     - 67
   * - ingress ``u_config_gate``
     - a period is accepted: the period settings
     - 77
   * - ingress ``u_line_gate``, one for each group of 8 rows
     - the row pointer is in the group: the stream delay rows
     - 240 each, 180 in the last

Stages 2 to 5 of the decision are functions of stage 1 alone, which loads
only at ``decide_go``. They load while ``stage_valid[3:0]`` is not zero,
which covers the four cycles in which a result moves through them, and hold
the same values as before in every other cycle. A bank's capture registers
load in the cycle after the bank is read, since a read port that is not
selected keeps its output.

The correlator stream delay is a ring of 62 rows (valid, start and the two
sums, 30 bits each) with a row pointer that counts 0 to 61 in every cycle
from reset. The row under the pointer is read into the correlator stream
registers and written with the new sums at the same edge, so a row is read
exactly 62 cycles after it was written, as the shift register of release 2.2
delayed it. The rows are gated in groups of 8 (the last holds 6), so that in
functional operation one group sees each edge. The valid and start bits of
every row are reset, so the stream is idle for the first 63 cycles after a
reset as before. The data rows are not reset, and the correlator stream sums
are defined only while ``corr_valid`` is set. In scan capture every group is
open and loads the row that the pointer's low bits select.

An enable is built from registers that are reset, or is masked by one, so
it is defined from the first cycle after either reset ends. A gate latches
its enable while the clock is low and passes the next rising edge, so a
register behind it loads in exactly the cycles in which it loaded before the
gate. Where a reset is asserted in the cycle in which an enable is high, the
asynchronous reset wins, as it did without the gate, and the capture at the
next edge after the release loads only if the enable, computed from reset
registers, is high then. The stages 2 to 5 can then hold the results of a
decision that the reset cut short, which no commit reads, because a commit
needs a new ``decide_go``. In scan shift and capture ``test_mode`` is 1 and
every gate is open, as before.

Full scan uses eight chains ``scan_in[7:0]`` to
``scan_out[7:0]``, each in one clock domain, balanced and stitched by
location after placement. In shift mode ``scan_en`` and ``test_mode`` are 1.
In the RTL ``scan_out`` is zero and ``scan_en`` is unused.

Grade
-----

Setup is signed off at ss_100C_1v60 with 5% OCV early and late, 6% late aging
on cell delays and 10% on the macros' typical-only views, hold at ss and ff,
and transitions at most 0.75 ns on data and 0.40 ns on clock nets at ss. One
build-time script writes the tightened Liberty copies. SRAM timing rests on
typical-only models, so all figures that involve the macros are estimates.
