daruma-ris interface
====================

This document gives what is seen at the ports and in the registers of
``daruma_ris``, with the outcome wherever two requests meet on one address or
resource. Behaviour behind the registers is in the Specification document.

Ports
-----

======================= ===== ======== =========================================
port                    dir   clock    function
======================= ===== ======== =========================================
chip_clk                in             80 MHz chip clock
chip_rst_n              in    chip_clk chip-side reset, asserted low
in_valid                in    chip_clk chip present
in_start                in    chip_clk first chip of a period
in_data[95:0]           in    chip_clk four complex chips, 12-bit I and Q
out_valid               out   chip_clk released chip present
out_start               out   chip_clk first chip of a released period
out_data[95:0]          out   chip_clk canceller output, zero when not valid
hclk                    in             50 MHz bus clock
hrst_n                  in    hclk     bus-side reset, asserted low
ahb_hsel                in    hclk     slave select
ahb_haddr[11:0]         in    hclk     byte address
ahb_htrans[1:0]         in    hclk     transfer type
ahb_hwrite              in    hclk     write
ahb_hsize[2:0]          in    hclk     transfer size (any size reads or writes
                                       the whole word)
ahb_hburst[2:0]         in    hclk     burst type (ignored, every beat stands
                                       alone)
ahb_hprot[3:0]          in    hclk     protection (ignored)
ahb_hwdata[31:0]        in    hclk     write data
ahb_hready              in    hclk     previous transfer complete
ahb_hreadyout           out   hclk     slave ready
ahb_hrdata[31:0]        out   hclk     read data
ahb_hresp               out   hclk     ERROR response
irq                     out   hclk     interrupt, active high, level
scan_en                 in             scan shift enable
test_mode               in             test mode: reset synchronizer bypass,
                                       clock gate test enable
scan_in[7:0]            in             scan chain inputs
scan_out[7:0]           out            scan chain outputs
======================= ===== ======== =========================================

Ingress and egress
------------------

The ingress and egress rules are those of the Specification document, section
Sample path. In short: a period is 512 consecutive valid chips starting with
``in_start``, an early ``in_start`` or a gap aborts it, and chip k of a
complete period leaves 524 cycles after it entered, with ``out_valid``, and
with ``out_start`` on chip 0. Chips of aborted periods and chips outside a
period never leave. Out of reset ``out_valid``, ``out_start`` and ``out_data``
are zero. During ``chip_rst_n``, and after it until the configuration has
arrived, every chip is dropped.

Bus protocol
------------

The slave is AHB-Lite. A transfer is taken when ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are high. Register accesses complete with zero wait
states. Code-window accesses wait, with ``ahb_hreadyout`` low, until the chip
side has done them. An ERROR is the usual two-cycle response (``ahb_hresp``
high with ``ahb_hreadyout`` low, then with it high). Reads of unmapped
addresses in 0x000 to 0x7FF return zero with OKAY, and writes to them or to
read-only fields are ignored. After ``hrst_n`` is released, a transfer in the
first cycle is taken.

Register map
------------

======== ============ ====== ========== =========================================
offset   name         access reset      fields
======== ============ ====== ========== =========================================
0x000    ID           RO     0x52495330 identification
0x004    CTRL         RW     0x0000FF0F [0] BLANK_EN, [1] WHOLE_SEG, [2] NOTCH_EN,
                                        [3] ADAPT_EN, [4] ACTIVE_SET,
                                        [15:8] GROUP_EN
0x008    CHIP_THR     RW     0x00001000 [14:0] chip flag threshold
0x00C    RATIO        RW     0x00000068 [7:0] threshold ratio, 4.4 unsigned
0x010    FLOOR_MIN    RW     0x00000100 [20:0] floor minimum, a write below 16
                                        stores 16
0x014    ADAPT        RW     0x00000414 [4:0] MU, [11:8] MISS_LIMIT, a write
                                        of 0 stores 1
0x018    IRQ_CFG      RW     0x00000000 [0] ON_LOCK, [1] ON_LOSS, [2] ON_DET,
                                        [4] ON_MISSED (from release 2.2),
                                        [15:8] DET_MIN, [23:16] EVERY (0 off)
0x01C    COMMIT       RW     0x00000000 write [0] GO, [1] SETTLE (with GO:
                                        restart the floor settling, from
                                        release 1.2); read [0] BUSY (a commit
                                        pending or in flight, code window
                                        closed), [1] CONFIGURED
0x020    STATUS       RO     0x00000000 [0] CHIP_READY, [1] SET_BUSY0,
                                        [2] SET_BUSY1, [3] SETTLING (from
                                        release 1.2)
0x024    IRQ_STATUS   W1C    0x00000000 [0] LOCK, [1] LOSS, [2] DET, [3] EVERY,
                                        [4] MISSED (from release 2.2)
0x028    REP_MISSED   RO     0x00000000 [15:0] reports replaced unseen,
                                        saturating
0x100    REP_SEQ      RO     0x00000000 [15:0] seq, [31:16] dropped
                                        (saturates at 0xFFFF)
0x104    REP_DETECT   RO     0x00000000 [7:0] detect, [25:16] masked
0x108    REP_COUNT    RO     0x00000000 [15:0] aborted, [23:16] locks,
                                        [31:24] losses (locks and losses
                                        saturate at 255)
0x10C    REP_FLOOR    RO     0x00000000 [20:0] noise floor
0x110+4g REP_STATE0-7 RO     0x00000000 [8:0] phase, [14:12] code, [16] tracking
0x130+4g REP_PEAK0-7  RO     0x00000000 [20:0] peak magnitude in segment 7
0x800+4a CODE0-511    RW     none       [7:0] byte a = {code, word} of the
                                        shadow set
======== ============ ====== ========== =========================================

Bits outside the fields read 0, and writes to them are ignored.
IRQ_STATUS.EVERY is set by each ``IRQ_CFG.EVERY``-th report to arrive since
``hrst_n`` or the last write of IRQ_CFG.

CHIP_READY is ``chip_rst_n`` released, seen through the reset synchronizer.
CONFIGURED is set once the chip side holds a configuration after its reset.
SET_BUSY0 and SET_BUSY1 show which sets the correlators read, through
synchronizers. SETTLING shows, through a synchronizer of the same kind, that a
restart of the floor settling is pending or the floor is settling: it reads 1
while the chip side holds a request that a COMMIT write with GO and SETTLE
made, and while fewer than 64 counted floor updates have been made since the
last load or ``chip_rst_n`` (Specification document, section Restart of the
settling). Like SET_BUSY it follows the chip side only and keeps its value
through ``hrst_n``. SET_BUSY and SETTLING read 0 while CHIP_READY reads 0, and
follow the chip side from the second hclk edge after it rises. A write of
SETTLE without GO does nothing. The shadow set is the set not named by
``CTRL.ACTIVE_SET`` of the configuration that the chip side has acknowledged.
The code window is closed while COMMIT.BUSY reads 1, so whenever an access is
accepted this is also the committed ``CTRL.ACTIVE_SET``.

Where requests meet
-------------------

================================== ===================================================
requests                           outcome
================================== ===================================================
code write and group priming       priming uses port 0 in odd cycles, the bus in even
(code bank port 0)                 cycles, so neither waits for the other
code access and a set change       a code-window access while the shadow set is busy
                                   ends with ERROR and changes nothing. After a commit
                                   that changes ACTIVE_SET, the old set stays busy
                                   until the previous period has been correlated; for
                                   an aborted period at least until its last complete
                                   segment has reached the lanes, and at most until
                                   its last announced segment would have. Software
                                   polls STATUS.SET_BUSY before loading codes
code access and a commit           a code-window access while COMMIT.BUSY reads 1
                                   ends with ERROR and changes nothing. This includes
                                   an access whose address phase is the data phase of
                                   the COMMIT write, and an access in the first hclk
                                   cycle after BUSY clears (see Commits)
code access during chip_rst_n      ERROR
or before CHIP_READY
reset during a waiting code access see Resets during transfers below
commit against in_start            a period takes either the old or the new
                                   configuration as a whole: a period whose
                                   ``in_start`` is sampled at E or later takes the new
                                   configuration, one sampled before E the old one
commit while a commit is in flight the newest values are sent after the first
                                   transfer ends, and BUSY stays 1 until the chip side
                                   has acknowledged them
restart request (SETTLE) while a   the request goes with the next transfer, with the
commit is in flight                newest values. The transfer in flight carries none
two restart requests               merged into one restart if the second reaches the
                                   chip side while it still holds the first; a
                                   request that a later segment takes restarts the
                                   settling again, also while it is still running
restart against the stream         the first segment whose first chip is sampled by
                                   the ingress register at E or later takes the
                                   request: segment 0 of a period whose ``in_start``
                                   is sampled at E or later, or the next segment of a
                                   running period. Segments announced before are
                                   judged as usual, with their decisions setting only
                                   detection bits
restart with an ACTIVE_SET change  the restart acts on the first segment whose first
in one commit                      chip is sampled at E or later, and the set change
                                   on the first period that takes the configuration.
                                   When both fall on a period's segment 0 they act
                                   together there
restart during the settling after  the settling count starts again at zero, the
chip_rst_n                         floor is loaded with FLOOR_MIN, and zero
                                   magnitudes stop counting
restart with every group disabled  the request is taken, but no lane updates the
                                   floor, so SETTLING stays 1 and no segment is
                                   judged until a group is enabled
report update against a bus read   the front report changes only at a read of
                                   REP_SEQ, so reads after REP_SEQ never mix reports
reset during a report transfer     see Resets during transfers below
polling REP_SEQ                    each read returns the newest report that is pending
                                   (from L + 3)
new report against a read of       a read of REP_SEQ whose address phase is the hclk
REP_SEQ                            cycle from L to L + 1 (see Resets during transfers)
                                   moves the pending report to the front, so the new
                                   report replaces nothing unseen and no missed event
                                   occurs. A read of REP_SEQ whose address phase is
                                   L + 1 or L + 2 returns the front report and leaves
                                   the new one pending
IRQ_STATUS clear and an event in   the bit stays set. This holds for each of the
one cycle                          five bits, MISSED included. A write acts in its
                                   data phase, so a clear whose data phase is the
                                   cycle from L to L + 1 leaves MISSED set, and one
                                   in the next data phase clears it
IRQ_CFG write and a missed event   a write whose data phase is the cycle from L to
in one cycle                       L + 1 comes too late for the event, which is
                                   judged with ON_MISSED as it was. The written
                                   value applies from the next cycle. Clearing
                                   ON_MISSED does not clear MISSED
missed event with REP_MISSED at    REP_MISSED stays at 0xFFFF, and MISSED is set as
0xFFFF                             for any other missed event
abort against a segment end        a segment whose 64th chip was valid in its period
                                   is complete and decided even if the period is
                                   aborted later; the period is still not released
hrst_n alone                       bus registers reset (ON_MISSED and MISSED
                                   included), the report and REP_MISSED clear, a
                                   waiting access is abandoned, the chip side keeps
                                   running and takes the reset configuration (active
                                   set 0) from the next period after the bus side
                                   resends it. Code-window accesses end with ERROR
                                   until COMMIT.BUSY clears
chip_rst_n alone                   chip side, sample path and reports reset, bus
                                   registers kept, configuration resent, first
                                   period after it uses the committed configuration
================================== ===================================================

Commits
-------

A write of 1 to ``COMMIT.GO`` whose data phase is hclk cycle n sets BUSY from
cycle n + 1. The configuration leaves at the end of cycle n + 1, and the chip
side takes it at a chip_clk edge E, the third or fourth chip_clk edge after it
left. The chip side acknowledges at edge E + 2, and the bus side clears BUSY
at the third or fourth hclk edge after that. At the nominal clocks BUSY
therefore reads 1 for six to eight hclk cycles when no transfer was in flight.

From release 1.2, a COMMIT write with GO and SETTLE both 1 also requests a
restart of the floor settling. The bus side keeps the request until a
transfer leaves and sends it with that transfer, held with its
configuration, so the chip side takes both at E or neither. The chip side
raises its settling level at E + 1, before the acknowledgement leaves at
E + 2, so ``STATUS.SETTLING`` reads 1 no later than BUSY clears, and stays 1
until 64 counted floor updates have been made after the restart. The first
segment whose first chip is sampled by the ingress register at E or later
takes the request. The recommended sequence is a
commit with GO and SETTLE while the front end is still muted, so that the
settling waits for the input to return.

The acknowledgement is delayed so that BUSY never clears before
STATUS.SET_BUSY shows the sets that are busy after the commit:

1. A period whose ``in_start`` was accepted in the chip_clk cycle before E
   still runs on the old set. The correlators mark that set busy at E + 1
   (unless its GROUP_EN is zero, when it reads no codes), and the crossing
   samples SET_BUSY at E + 2, together with the acknowledgement.
2. Both cross through two-flip-flop synchronizers, so STATUS.SET_BUSY shows
   the E + 2 sample from the second or third hclk edge after it.
3. The acknowledgement passes one more hclk register, so BUSY clears at the
   third or fourth hclk edge, at the same edge as SET_BUSY at the earliest.
4. The code window takes its permission from a register, so it opens one hclk
   cycle after BUSY clears, with STATUS.SET_BUSY and the shadow set already
   those of the new configuration.

A commit while BUSY reads 1 is sent after the transfer in flight has been
acknowledged, with the newest committed values, and BUSY stays 1 until that
transfer has been acknowledged in turn. A second change of ``CTRL.ACTIVE_SET``
during a commit in flight therefore becomes a second transfer. The code window
stays closed until the chip side has acknowledged it, and then opens on the
set that the second change does not name, with STATUS.SET_BUSY already showing
any period that started on the set of the first change. Every code-window
access from the data phase of the first COMMIT write until the window opens
ends with ERROR and changes nothing.

Resets
------

Each reset must be held low for at least 3 hclk cycles and no less than 37.5 ns
(60 ns at the nominal clocks; Specification document, Clocks and resets), alone
or together, and released in step with its own clock. A bus transfer in the
first cycle after ``hrst_n`` is released is taken. An ``in_start`` in the first
cycle after ``chip_rst_n`` is released is dropped, because the configuration
has not arrived, and the first period starts at the first ``in_start`` after
CONFIGURED.

Resets during transfers
-----------------------

The outcomes below hold for a reset asserted at any time, including close to
an edge of either clock. At an edge named in the tables either neighbouring
outcome can occur, and nothing else.

For a code-window access, hclk cycle 0 is the address phase and the request
leaves the bus side at the end of cycle 1. C is the chip_clk edge at which
the request passes the chip side's synchronizer, the second or third chip_clk
edge after it left. W
is the chip_clk edge at which the code memory is written, four or five
chip_clk edges after C. At the nominal clocks C falls in hclk cycle 2 or 3
and W in cycle 5 or 6.

========== ============== ===================================================
reset      asserted       outcome
========== ============== ===================================================
hrst_n     before C       the access is dropped and the word keeps its old
           (cycle 0 to 1  value
           at least)
hrst_n     after C        the write lands at W although the bus side is in
           (cycle 4 on)   reset. A read has no effect
chip_rst_n before W       the access ends with ERROR and the word keeps its
           (cycle 0 to 4  old value
           at least)
chip_rst_n after W        the write has landed. The access ends with OKAY if
           (cycle 7 on)   its acknowledgement was registered on the bus side
                          at an hclk edge before the reset reached it, and
                          with ERROR otherwise
========== ============== ===================================================

Under hrst_n the slave is reset with ``ahb_hreadyout`` high, so the cut
transfer gets no response. Under chip_rst_n the ERROR response starts at the
second or third hclk edge after the assertion. Every access gets exactly one
response, a write is never split, and the word holds either its old or its
new value. An access that ends with OKAY has been done, and a read that ends
with OKAY returns the word as it was at W.

A report leaves the chip side at a chip_clk edge R once the previous one has
been acknowledged. The bus side sees it at hclk edge L, the second or third
hclk edge after R, loads it into the pending copy at L + 1 and counts it as
arrived at L + 2. From L + 3 it is the pending report and IRQ_STATUS holds its
events.

A missed event occurs when the bus side sees a report at L while a pending
report is valid and no read of REP_SEQ has its address phase in the cycle from
L to L + 1. REP_MISSED counts it at L + 1, and when ON_MISSED is 1,
IRQ_STATUS.MISSED is set at the same edge. MISSED therefore reads 1 from
L + 1, two cycles before the other bits of that report (L + 3).

========== ============== ===================================================
reset      asserted       outcome
========== ============== ===================================================
hrst_n     any time       the bus side clears the pending and front reports,
                          REP_MISSED and IRQ_STATUS. A report in flight, or
                          one that the chip side latches while the bus side
                          is in reset or within four chip_clk cycles after
                          its release, is lost. The next report arrives
                          normally and its seq continues. Its dropped field
                          can count one report that was latched while the
                          handshake was being cleared
chip_rst_n before L       the report is lost. The pending and front reports
                          are kept
chip_rst_n from L to L+2  the report is discarded. A pending report that it
                          replaced is lost as well and counted in REP_MISSED,
                          and MISSED is set if ON_MISSED is 1. The front
                          report is kept
chip_rst_n after L+2      the report has arrived and is kept, as is the front
                          report
========== ============== ===================================================

After chip_rst_n the next report has seq 1.

A configuration transfer is cut as follows, with E the chip_clk edge at which
the chip side takes the configuration (see Commits). Its request passes the
chip side's synchronizer at edge E - 1.

========== ============== ===================================================
reset      asserted       outcome
========== ============== ===================================================
hrst_n     before E - 1   the chip side does not take the configuration
hrst_n     after E - 1    the chip side takes the configuration whole at E
chip_rst_n any time       the configuration is lost with the rest of the
                          chip side's state
========== ============== ===================================================

A restart request (SETTLE, from release 1.2) is held with the configuration of
its transfer, in registers that ``hrst_n`` does not clear, and shares its
outcome. Cycle n is the data phase of the COMMIT write. The table is for a
write made when no transfer was in flight, which leaves at the end of cycle
n + 1. Otherwise the request waits for the next transfer, and the rows from
"after n + 1" apply to that transfer.

========== ================ =================================================
reset      asserted         outcome
========== ================ =================================================
hrst_n     cycle n to n + 1 the request is cleared with the bus side, and the
                            reset configuration that follows carries none.
                            Software requests again after BUSY clears
hrst_n     after n + 1,     the chip side takes neither the configuration nor
           before E - 1     the request
hrst_n     after E - 1      the chip side takes the configuration and the
                            request at E. The restart applies as without the
                            reset, although the bus side no longer waits for
                            the acknowledgement
chip_rst_n cycle n to n + 1 the request stays on the bus side and goes with the
           (before the      resend after chip_rst_n. Segment 0 of the first
           transfer leaves) period after the reset takes it, so the floor is
                            loaded with the committed FLOOR_MIN there, zero
                            magnitudes stop counting, and five segments
                            instead of four are not judged at LANES = 16 on
                            input that gives nonzero lane magnitudes
chip_rst_n after n + 1      the request is lost with the configuration, and
                            the chip side settles from reset
========== ================ =================================================

After ``hrst_n`` the bus side sends its reset configuration once the chip side
takes requests again. That transfer leaves at the third or fourth hclk edge
after the chip side has seen the release, which is the fourth to sixth hclk
edge after the release at the nominal clocks, and BUSY reads 1 from the
release until it has been acknowledged. After ``chip_rst_n`` the bus side
sends the newest committed configuration again, and BUSY reads 1 from the
first hclk edge after the assertion until it has been acknowledged.
