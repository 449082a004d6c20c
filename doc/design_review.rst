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
     - a lock within one phase of a track of the same code, the track's early and late reach, is refused; of two tracks that meet within one phase, the higher-numbered group returns to the sweep; a lock on a sidelobe two phases away does not keep the code's own phase from being locked
     - near_tracks, sidelobe_pair, sidelobe_track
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

Clock distribution
------------------

The clock distribution of the Floorplan document was reviewed the same way
before its scripts were changed, on its own text, the requirements and the
kit's Liberty and LEF data. The reviewer worked the worst net of a tap, a
gated subtree in the detector, hold at ff between two taps, the trunk check
after the repairs and a scan chain across taps through the plan. "covered
by" names the project's report or the sign-off check that shows the case on
each layout, and record r16 gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - CK-1
     - high
     - a tap buffer copied onto its input net loads the clkbuf_2 delay stage in front of it with two clkbuf_16 inputs and 67 fF of wire, 0.69 ns at ss; at the latest tap the spine driver goes to 0.41 ns
     - the delay stages stand in front of the spine driver, so the tap and its copies keep a clkbuf_16 driver; every copy is taken back if the net above it then exceeds the aim
     - transition report (clock nets above the leaf buffers), clock level lines of the tree stage's log
     - fixed
   * - CK-2
     - high
     - with 4.5 to 5.7 ns of insertion counted from the pin, the east outputs miss their budget and the inputs their hold
     - port budgets count from the mean clock arrival at the registers, which the plan now states; the insertion still shifts the scan_en paths under the 12.5 ns crossing bound and the reset recovery, so the plan bounds chip_clk's insertion to about 5.4 ns at ss and adds no level that the latest tap does not need
     - sign-off slack (port budgets, max delay, recovery), clock report
     - fixed in the plan
   * - CK-3
     - medium
     - the 1.33 detour was measured against spanning trees, while the estimate uses Steiner trees; a 4-load net at the 0.30 ns aim can route to 0.47 ns
     - the estimate is compared with extraction on the same nets (0.73 of the extracted edge at the tenth percentile on full4), and the aim is lowered to 0.27 ns
     - estimate check, transition report
     - fixed
   * - CK-4
     - medium
     - registers on two taps share only the root and two trunk buffers; the derates on the rest take 0.29 ns at ff and 0.73 ns at ss before the hold margin
     - hold is repaired at ss and ff with the 0.1 ns margin and counted by class; the unshared delay is not reduced (see Tap balance in the Floorplan document)
     - hold classes report, sign-off slack (hold)
     - open (cost in hold buffers)
   * - CK-5
     - medium
     - a gated subtree hangs 1.0 ns below the ungated registers of its tap, and a gate that is a tap of its own sees its enable 1.9 ns early
     - the tree builder balances gated branches inside a tap; gates of 250 registers or more are taps, the enable paths are timed by the sign-off's gating check, and a tap later than all others by more than two stages is left late rather than delaying every tap
     - clock report, sign-off slack (gating, setup)
     - fixed in the plan
   * - CK-6
     - medium
     - a scan chain across taps fails hold by 0.17 ns at ff, into a gated subtree by 0.46 ns at ss, and from hclk to chip_clk by 3.6 ns
     - every chain stays in one clock, and the chains are stitched again by clock net once the taps exist; the remaining links get hold buffers at ss and ff
     - scan shift simulation on the final netlist, sign-off slack (shift mode)
     - fixed in the plan
   * - CK-7
     - low
     - the stage counts, the tt and ff factors and the balance spread in the plan disagree with the Liberty data
     - figures recomputed from Liberty (6 to 9 stages to a spine driver, 0.63 and 0.43 of the ss delay per stage); measured insertion is taken from the clock report
     - clock report
     - fixed
   * - CK-8
     - low
     - "555 um of double-width met4 is 48 ohm against 178 fF" takes met5's capacitance
     - 122 fF on met4 and 178 fF on met5
     - none needed
     - fixed
   * - CK-9
     - low
     - the report copies' gates have 375 registers each, so by the tap rule they would be taps, which would remove the pending copy's offset
     - hclk has no taps; both gates hang in the hclk tree, and the pending copy is clocked late by stages until its registers are 0.34 ns after the front copy's at ss
     - hold classes report (data across a clock gate)
     - fixed
   * - CK-10
     - low
     - the SRAM clk0 pins lie on the macros' west sides, 375 um from the read channel, not on the read channel's taps
     - the plan names the taps that clock clk0 and clk1
     - clock report (SRAM offset)
     - fixed in the plan

Settling restart
----------------

The restart of the floor settling for release 1.2 was reviewed before the
patch was written, by a reviewer who read only the requirements and the
changed Specification and Interface documents. The reviewer worked through a
restart with groups tracking a foreign code that is present, a restart in the
commit that changes ACTIVE_SET, ``hrst_n`` at the edge at which the request
passes the chip side's synchronizer, a restart while the settling after
``chip_rst_n`` still runs, and the mask of the settling segments against the
latency of 524 cycles. The documents were changed for each finding before the
patch was written. "covered by" names the runs of the patched bench
(now tb/), and "state" is that on the patched RTL and
the ECO'd netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - SR-1
     - high
     - a restart that acts only from the next period lets noise that returns before it be judged against FLOOR_MIN, and a restart taken in a period that is still muted is used up before the input returns
     - the first segment whose first chip is sampled by the ingress register at E or later takes the request, and from the first restart on lanes of zero magnitude do not count, so a request made while muted waits for the input; software requests while muted
     - muted_restart, settle_mask (request in muted periods)
     - passes
   * - SR-2
     - high
     - with every enabled group tracking (GROUP_EN 0x7F, seven tracks) no lane updates the floor, so a restart that keeps tracks never ends and blanks nothing
     - a restart returns tracking groups to the sweep, as a code-set change does, with the returns counted as losses; with GROUP_EN zero the settling waits and SETTLING stays 1
     - settle_tracks, settle_mask (GROUP_EN zero)
     - passes
   * - SR-3
     - high
     - ``hrst_n`` between E - 1 and E could change the held configuration and request while the chip side takes them
     - the held configuration and the held request are registers that ``hrst_n`` does not clear, so a transfer taken at E is taken whole
     - reset_settle (one step at 20 ns falls between E - 1 and E), stepped at 21.3 and 33.1 ns in ``make ratios``
     - passes
   * - SR-4
     - medium
     - the documents disagreed on which period takes a request when a newer configuration or an abort comes first
     - one rule in both: the chip side holds the request until a segment is announced, and if that segment is not complete the next complete segment takes its place
     - settle_requests, settle_commits
     - passes
   * - SR-5
     - medium
     - SETTLING could read 0 while a restart still waited for its segment, and the documents disagreed on E and E + 1
     - SETTLING is the registered level "a request is held, or fewer than 64 counted updates since the last load or ``chip_rst_n``", rising at E + 1; segments announced before the restarting one are still judged
     - settle_mask (STATUS poller), settle_commits, reset_settle
     - passes
   * - SR-6
     - medium
     - with kept tracks a foreign code that is present goes unblanked for 32 or 33 segments
     - fixed by the fix of SR-2: five segments at LANES = 16 with every group sweeping; the code is found again when the sweep reaches it
     - settle_tracks
     - passes
   * - SR-7
     - low
     - the reason given for the report's floor field named the wrong order of load and report
     - stated from the design: the load is made no earlier than the edge at which the previous segment's decisions are applied, so that report shows the floor before the load
     - muted_restart, settle_tracks (reports against the model)
     - passes
   * - SR-8
     - low
     - sweep blocks given to segments that are not judged are not tested until the sweep comes round
     - stated in the Specification document as the cost of the settling
     - none needed
     - documented
   * - SR-9
     - low
     - some statements were out of date or imprecise (a commit without SETTLE, rows that assume no transfer in flight, the count after ``chip_rst_n``)
     - wording corrected
     - none needed
     - fixed

The mask against the latency (the fifth case) needed no change: segments
that are not judged write their detection bits as 0 at the usual time, 322
cycles before they are needed, and the periods before and after are
unaffected (settle_mask checks every segment of every period, and the latency
of every chip).

Clock distribution of release 2.0
---------------------------------

The clock distribution of release 2.0 (Floorplan document, Clock
distribution, with the SRAM port gates of the Specification document,
section Clock gating and scan) went to a fresh reviewer with the
requirements and those two documents only, before the last trials. The
reviewer worked hold between the two taps farthest apart at ff, the notch
adaptation gate against its neighbours, the SRAM clock pins against the
half-cycle capture registers, scan shift across taps and gate copies, the
port registers against their budgets and the skew check, and both resets'
recovery at the new insertion delay. "covered by" names the project's
report or the sign-off check that shows the case on each layout, and record
r20 gives the trials.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - CR-1
     - medium
     - taps far apart share only the root and two feeds; the balance on extracted wires adds stages to early taps, which is more unshared delay on every path they capture
     - the balance runs in the ECO stage before the hold repair, so hold is repaired on the balanced clock; its target is the latest tap with all its stages removed, so taps lose stages where they can
     - hold-classes report, sign-off slack at ss and ff
     - fixed in the plan
   * - CR-2
     - medium
     - a copied gate's registers still keep the gate, its buffer and one to three levels of their own, so the saving on the detector's gates was not shown
     - measured: data between taps took 783 to 993 buffers in the trials with copies against 1,595 without (record r20)
     - hold-classes report
     - measured
   * - CR-3
     - medium
     - the SRAM port gate stands in for a leaf buffer without being balanced against it, and the port is clocked a gate later, which costs hold at the macro inputs
     - the gate stands at the pin and is driven by a clkbuf_16 copy of the leaf buffer's parent, one level up; hold buffers at the macro inputs went from 181 to 46 (trials t16, t18); the read data keeps over 3.8 ns of slack
     - clock report (SRAM offset), hold-classes report
     - fixed
   * - CR-4
     - medium
     - sdlclkp_4 driving the wire to the macro pin can miss 150 ps at tt
     - the gate stands at the pin and drives a short wire; the copy of a clkbuf_16 drives the long one (the pin's edge was 0.65 ns at ss with the gate beside the leaf buffer)
     - transition report (leaf clock nets), sign-off clocks
     - fixed
   * - CR-5
     - low
     - scan links across taps and into gate copies need hold buffers that the plan did not count
     - counted in the hold-classes report (scan across taps and across a clock gate)
     - hold-classes report
     - measured
   * - CR-6
     - low
     - the mean that the port budgets count from moves with the balance on extracted wires
     - the constraints take the mean from the layout they time (at_mean_arrival), at sign-off from the final layout
     - sign-off slack and clocks (port skew)
     - no change
   * - CR-7
     - high
     - the plan bounded the latest register at 5.942 ns while the document said the resets and scan_en bound the mean to about 5.4 ns
     - the bound was restated: scan_en's paths into hclk are timed by no sign-off mode, and the recoveries had 1.8 and 1.5 ns to spare at a mean of 5.9 ns; the sign-off's recovery check judges each layout
     - sign-off slack (recovery)
     - fixed in the plan
   * - CR-8
     - medium
     - balancing every tap to the latest adds unshared delay on every path between taps
     - the target of the balance on extracted wires is the latest tap with all its stages removed; delay stages fell from 85 to 71 at the tree stage
     - tree stage log, hold-classes report
     - fixed in the plan
   * - CR-9
     - medium
     - the chip reset synchronizer's hclk branch at the west edge sets the hclk skew
     - the ECO stage slows that leaf when it is more than 0.15 ns early (was 0.3 ns), unless it clocks other registers
     - clock report (hclk skew)
     - open: 0.635 ns in full9
   * - CR-10
     - medium
     - the report copy offset of 0.20 ns leaves the hclk skew near 0.5 ns, and at ff the offset may not cover the derates
     - the offset is 0.10 ns on the estimate; the hold repair covers the pairs that remain at ff
     - clock report, hold-classes report (data across a clock gate)
     - open: hclk skew 0.635 ns in full9
   * - CR-11
     - medium
     - nets left over the aim by the level repair fail the 0.40 ns limit once extracted
     - large gates' shares drive their trees through a buffer, so their first tree buffer can be copied; in trial t19 one net was left over the aim, at 0.36 ns on the estimate
     - transition report (clock nets above the leaf buffers)
     - fixed
   * - CR-12
     - medium
     - leaf nets aimed at 0.20 ns at ss may miss 150 ps at tt
     - measured on every layout: leaf clock nets came out at 0.215 ns at ss or less in the trials
     - transition report, sign-off clocks (slew at tt)
     - measured
   * - CR-13
     - medium
     - a balance on the routed trunk alone counts no leaf wire and no neighbour
     - that balance was tried (t14) and dropped; the balance runs on the fully routed and extracted layout, routes only the changed trunk nets again, and extracts and balances a second time
     - tree stage and ECO logs (tap balance lines)
     - fixed
   * - CR-14
     - medium
     - the sign-off's equivalence and structure checks may not accept gate copies
     - run on the trial layout t15: equiv, rtl, structure and crossings pass with the copies and the SRAM port gates
     - sign-off equiv, rtl, structure, crossings
     - passes
   * - CR-15
     - low
     - the stage counts and the power split did not add up
     - the stage count is derived again (9 to 20 stages) and the power table gives every group
     - none needed
     - fixed

Pins, trunk routing and hclk of release 2.1
-------------------------------------------

The changes of release 2.1 (Floorplan document: Pins, Trunk routing, Tap
balance, and hclk and the report copies) were reviewed by a reviewer who
read only the requirements, those sections, the pin assignment, the port
budgets and figures of a trial layout. The reviewer worked each spine's head
net against the met4 straps and the macro pins beside it, the trunk's
double-width tracks against the straps' pitch, the fixed pins against the
port registers and their budgets, and the hclk and tap balance rules. The
trial's list of port registers was cut short, so the port case was worked
again by a second reviewer on the port slacks of the same layout (PP rows).
Neither found a fault in the head nets or in the tracks: every head net has
a double-width met4 way within one strap gap, and a gap of 23.7 um between
straps holds 12 double-width tracks, against at most 5 trunk nets in the
busiest column gap. Record r21 gives the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - PR-1
     - high
     - the Trunk routing text routed trunk-first only the spine inputs whose stages changed, while the ECO stage also changes the pending copy's stages and swaps trunk cells in its repair rounds, such as a reset synchronizer's leaf buffer
     - every routing of changed nets in the ECO stage routes all trunk nets without wires first, whatever took their wires; the text now says so
     - check-trunk on each layout
     - fixed
   * - PR-2
     - medium
     - the trunk mend cleared only the signal nets of cells within 10 um of a fault, and the signal wires that took chip_clk_head_3's tracks ran 127 um
     - the mend also clears every signal net whose wires pass within 10 um of a faulty piece, over the piece's whole length
     - check-trunk, route and ECO logs (trunk mend lines)
     - fixed
   * - PR-3
     - medium
     - the pending copy's offset moves only in whole stages of about 0.3 ns, so an offset of 0.41 ns keeps its stage and one below the 0.10 ns floor is left as it is
     - no stage of another size is faster there; the rule takes out what it can and the clock report shows the result on each layout
     - clock report (hclk skew)
     - accepted
   * - PR-4
     - medium
     - no offset between the report copies both spares the hold buffers on their 375 bits (none at 0.43 ns, 369 at 0.13 ns) and keeps the hclk skew within 0.40 ns
     - release 2.1 takes the skew target, and the hold repair covers the copies' bits; the Floorplan document says so
     - clock report, hold-classes report (pending to front pair)
     - accepted
   * - PR-5
     - medium
     - one mean stage delay for every tap, against single stages of 0.18 to 0.32 ns, leaves a tap outside half a stage after two passes
     - each tap's stages are priced at their own mean delay, and the balance runs up to three passes
     - ECO log (tap balance lines), clock report
     - fixed
   * - PR-6
     - medium
     - paths between chip_clk and hclk would take hold repair if only set_max_delay bounded them
     - no fault: the functional constraints also have set_false_path -hold between the two clocks in both directions, which the reviewed excerpt left out
     - sign-off crossings and slack
     - no change
   * - PR-7
     - low
     - the stage figures disagreed (half a stage 0.09 ns, the estimate's stage 0.17 and 0.21 ns)
     - the estimate's stage is 0.17 ns, the extracted mean 0.21 ns, and the tolerance is half a stage of each tap's own delay
     - none needed
     - fixed
   * - PR-8
     - low
     - chip_clk_head_3's driver was placed at another cell's position
     - the position is release 2.0's (run full9), and the text names the run
     - none needed
     - fixed
   * - PP-1
     - medium
     - the assignment's met2 rows gave a centre with 0.485 um height, which is half a nanometre off the 5 nm grid and outside the die
     - the assignment gives centres to 0.1 nm, and the floorplan stage makes each pin's shape exactly in database units and stops on an edge off the grid; the router's 450 off-grid markers at the edge pins are gone
     - make pin-assignment-case, release-targets (every pin against its row), route log
     - fixed
   * - PP-2
     - medium
     - 21 bus inputs are not read (ahb_haddr[1:0], ahb_hsize, ahb_hburst, ahb_hprot, ahb_htrans[0], ahb_hwdata[31:24])
     - no change: the Interface document (Ports) states that every size reads or writes the whole word and that burst and protection are ignored, and its register map has no writable bit above 23 (the bits above are read-only report fields)
     - bench (bus tests)
     - no change
   * - PP-3
     - low
     - the Pins section said the placer pulls the port registers toward their pins, but in_valid's and in_start's registers lay 1,340 um from their pins
     - the section gives the measured distances and slacks instead
     - none needed
     - fixed
   * - PP-4
     - low
     - chip_clk's pin was said to be at the read channel's middle, but it is 19 um above it
     - the section gives its position
     - none needed
     - fixed

Release 2.2 ECO
---------------

The change of release 2.2 (Specification document, Interrupt; Interface
document, Register map, Where requests meet and Resets during transfers;
Release 2.2 ECO document) was reviewed by a reviewer who read only the
requirements, those sections and the figures of the first ECO layout: the
spares taken, the new nets' lengths, and setup and hold through the new
pins. The reviewer worked the missed event against a clear, ``hrst_n``,
``chip_rst_n`` from L to L + 2 and saturation, the spares' drive against the
new nets, with no cell to be added, the scan chains against the test
program, and ``irq``'s budget with one more gate. The events, hrst_n,
chip_rst_n and saturation cases hold as documented. ``irq`` keeps +4.74 ns
of setup at ss on that layout (7.72 ns arrival against 12.46 ns required)
and +0.59 ns of hold at ff, and the longest chain and so the shift time do
not change. The first layout's transitions failed, and the layout was made
again with other spares (MR-1 to MR-3). Record r22 gives the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - MR-1
     - high
     - the read data gate was an or2_1 117 um from the standing o21ai_1 that drives read data bit 4, whose output then rose in 0.93 ns at ss over 120 um, above the 0.75 ns limit and release 2.1's 0.70 ns bar
     - the read data gates are taken beside that driver (group 73, 35 um); the ECO stage stops on any pin of a touched net over 0.70 ns or its capacitance limit at ss
     - ECO stage, make eco-slew-case, sign-off electrical
     - fixed
   * - MR-2
     - high
     - the IRQ_STATUS decode's nand2_1 gained two loads in two groups and drove 180 um at 0.92 ns
     - a spare buf_2 beside the decode drives the new loads, so the decode's own net gains one short branch
     - ECO stage, sign-off electrical
     - fixed
   * - MR-3
     - medium
     - ON_MISSED's sdfrtp_1 stood in group 75 and drove 217 um to loads in groups 72 and 73 at 0.71 to 0.79 ns
     - ON_MISSED takes group 73's flop, between the read data gates and MISSED's logic
     - ECO stage, sign-off electrical
     - fixed
   * - MR-4
     - medium
     - the rows for a clear and for an IRQ_CFG write against an event did not say which phase of the write counts, and the REP_SEQ row beside them counts the address phase, so a clear with its address phase at L could be read as leaving MISSED set
     - the rows say that a write acts in its data phase, and give the outcome for a data phase from L to L + 1 and the next one
     - bench run missed_interrupt
     - fixed
   * - MR-5
     - medium
     - the Integration notes gave chain 4 as the hclk chain with 1064 flops and the chip_clk chains at 1438 and 1439 flops, which are the placed design's chains, not the delivered netlist's
     - the table gives the chains of release 2.2's netlist (chain 5 on hclk, 1079 flops), where the new flops stand, and that patterns must be generated again
     - make eco-scan-sim
     - fixed
   * - MR-6
     - low
     - the stage reports hold into the new flops at ff in the functional mode only; shift-mode hold into their scan inputs and recovery of their resets were not shown
     - no change to the stage: the sign-off's slack check covers setup, hold, recovery and removal in both modes at ss and ff on the extracted layout
     - sign-off slack
     - no change

Clock gates of release 3.0
--------------------------

The clock gates of release 3.0 (Specification document, Clock gating and
scan; Floorplan document, Clock distribution and Power budget) were reviewed
by a reviewer who read only the requirements, the plan, those sections, the
RTL change and the budget's table. The reviewer worked each new enable
against the load condition it replaces, in function, scan shift and capture
and in the first cycle after each reset, the enable paths at ss with the
gate's insertion, hold at ff between gated and ungated registers, the SRAM
read capture behind its new gate, and the budget recomputed from the table.
Every enable equals its old load condition, 48 of them exactly and the
decision stages and the read capture by the argument the Specification
gives, and every enable is 0 in the first cycle after either reset. The
deepest enables (the segment announcement across the die, ``complete``, the
priming load of the farthest group, the floor level's multiplexer) need at
most about 3.5 ns against 9 to 10 ns. The read capture loads exactly at the
edge after each read, and its later edge only helps the half-cycle path.
The budget's sums and duties recompute. Record r23 gives the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - RG-1
     - medium
     - every gate's test enable is ``test_mode``, so in scan capture each gate is open and a stuck-at fault on a new enable, or in logic that only feeds one (the abort count's saturation compare, the product's step decode, ``stages_load``), can't be seen by a scan test, where release 2.2's hold multiplexers showed it
     - none in release 3.0: the new gates keep the rule of the existing ones, and taking ``scan_en`` as their test enable changes the scan enable tree and shift timing of about 200 gates; listed in the Verification document (Known weaknesses)
     - none
     - open
   * - RG-2
     - medium
     - each bank's read capture gate clocks 96 registers beside macros in three columns, 1.4 to 2 mm apart, from one gate in one tap, against the rule that a gate stands in its registers' tap
     - gates of 100 registers or more get a copy in each tap of their registers; the capture gates (96) stay single; full19's chip_clk skew (0.713 ns) was set by two other single gates of tap 7, the crossings' and the ingress configuration gates (record r23); in the release layout (full23) the skew is 0.557 ns, set by leaf buffers within taps (record r24)
     - make clock-report, hold-classes
     - open (skew row in signoff/pending)
   * - RG-3
     - medium
     - the budget's 124.9 mW left 0.12 mW of margin while the gates' own buffers and trees, the copies and the hold buffers were not counted, and the leaf shares assume that a leaf buffer's power follows its registers
     - the budget is checked on the layouts: the first drew 127.54 mW and full19 126.19 mW, and the Power budget gives the measured split (the clock network saved 2.5 mW against 3.3 mW budgeted, other logic drew 0.6 mW more); the ring of the correlator stream delay took the release layout (full23) to 118.70 mW
     - sign-off power, make power-groups
     - closed
   * - RG-4
     - low
     - about 600 flop-to-flop paths now run between different gated trees (``assign_*`` to ``cur_*`` to ``dec_*``, the report's sources, ``bus_config`` to ``config_held``), so any offset between the trees takes hold buffers
     - measured: 554 hold buffers on data across a clock gate in the second layout and 779 in full19; a balance of each gate against its tap's mean took setup from +0.33 to +0.07 ns at the eco stage and raised its hold buffers from 1,664 to 1,792, and was dropped; the hold buffer row stays in signoff/pending
     - make hold-classes
     - open
   * - RG-5
     - low
     - twelve load-enabled groups of 8 to 16 bits on the bus side (code access address, data and read registers, ``data_addr``, ``rep_missed``, ``report_count``) stayed on the ungated clock, 0.46 mW of clock pins and leaf shares, against the Specification's rule of fewer than 8 bits
     - the Specification names them as left out of release 3.0, with their saving of about 0.4 mW
     - Power budget
     - documented

The correlator stream ring (Specification document, Correlator stream and
Clock gating and scan) came after that review and was reviewed alone, by a
reviewer who read the requirements, those sections, the RTL change and the
layout of run ring1. The reviewer proved the ring equal to the shift
register cycle by cycle, and ran both ingresses side by side on random
stimulus in the Verilator bench (ten seeds of 400,000 cycles with 116 to 162
asynchronous resets each, and 60,000 cycles in the four-state simulator):
``corr_valid``, ``corr_index`` and ``corr_bank`` matched in every cycle and
the stream sums in every valid one. Eleven mutants of the new logic ran
through the locked testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - RG-6
     - medium
     - each group's rows spread over taps 4 to 6 in run ring1, so the copy rule turned the 8 row gates into 47 gate instances, and the trunk check found 14 faults on 816 trunk nets, 12 of them on copies of row gates (full19: 2 faults on 645 nets)
     - keep each group's rows in one tap with a placement region, or exempt the row gates from copying; not done in release 3.0. From commit 638db2f the ECO stage legalizes gate copies with six free sites on each side and the trunk mend keeps its attempt with the fewest faults: run full25 (record r27) has no fault on a row gate copy, but 41 on 4 other trunk nets. Run full28 (record r28), with the trunk repair stage from commit a4e45ee, has 27 faults on 4 trunk nets, one of them the tree net of gate copy 28, which was not traced to its gate, and the copies stay
     - make check-trunk
     - open
   * - RG-7
     - note
     - no failing case: on ring1's database the read select from the row pointer into the stream registers has +1.48 ns of setup at ss, the enables +6.15 ns and the write select +2.09 ns; hold from the ungated sum registers into the rows is +0.265 ns at ff; the row read and the row written at one edge are the same row, so the read is held by hold timing alone (+0.041 ns before the eco stage)
     - registered one-hot group and row pointers, should the read select become critical
     - sign-off slack
     - documented
   * - RG-8
     - low
     - two mutants of the ring survive the locked testbench: the rows' valid and start bits without reset (spurious ``corr_valid`` pulses in the 62 cycles after a reset, which no running segment sees) and I and Q swapped at the read (every use is through their magnitudes); seven others are caught
     - an assertion in the ingress that a valid output equals the sums 63 cycles earlier catches both; it needs an RTL change and is not in release 3.0; listed in the Verification document
     - sign-off mutants
     - open
   * - RG-9
     - note
     - during a reset and up to 63 cycles after it the stream sums differ from the shift register's, while ``corr_valid`` is low, because the data rows have no reset
     - the Specification says that the stream sums are defined only while ``corr_valid`` is set
     - review bench
     - documented
   * - RG-10
     - note
     - with ``test_mode`` set every row gate is open, so a scan capture loads one row in each group, and a stuck-at fault on a group enable can't be seen by a scan test (the class of RG-1)
     - the Specification says so; listed under RG-1 in the Verification document
     - make scan-sim
     - documented
   * - RG-11
     - note
     - in an event simulator whose reset is low from time zero, the rows outside group 0 see no clock and no reset edge and start unknown; hardware resets by level
     - none in the RTL; a bench that starts in reset drives it high and then low after time zero; the four-state simulator showed no unknown ``corr_valid`` in a cold start, and the locked bench starts from zero values
     - xprop
     - documented
   * - RG-12
     - low
     - the Floorplan, Verification and README texts still described the shift register and an open power goal, and the lint at its strictest flags each row's bits as driven from several processes (each row has its own process on its own gated clock, which is legal)
     - the documents were brought up to date with the ring; the lint finding stays, since synthesis, the equivalence proof and the sign-off's RTL checks accept it
     - documents
     - closed
