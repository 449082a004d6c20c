r13: second RTL batch and freeze
================================

Six changes reached the RTL after the freeze of record r05, each for a
functional fault or a cell that served no function, and the RTL was frozen
again at commit 3a0f222. Every change came with a test that was first seen
to fail on the RTL before it.

Changes
-------

============ ================================================= ==========================================
commit       change                                            reason and test
============ ================================================= ==========================================
adff582      the code window is closed from a COMMIT write     review case R2-5: a second ACTIVE_SET
             until the chip side acknowledges the transfer,    change during a commit in flight let a
             the shadow set follows the acknowledged           code write reach a set that the
             configuration, and the hclk flags behind the      correlators still read. ``second_change``
             crossings change only on clock edges               failed in 13 of 120 steps on 80b0574.
                                                               ``reset_report`` failed in 3 of 72 steps
                                                               (chip_rst_n over a pending report)
8f5750a      one carry-save tree module for the notch and the  duplicate code (record r09)
             notch adaptation
02ae492      the notch product rows are declared only over    62 flip-flops with constant inputs
             the bits that can change                         (record r09, constant-register check)
331515c      no segment is judged until the noise floor has   up to seven groups locked on clean input
             settled after a reset, and RATIO resets to 6.5   at the reset settings. The model case
                                                               ``reset_settings_clean`` gave 6 locks and
                                                               192 blanked chips on the old model, and
                                                               the bench failed on the old RTL
1b0e628      the detector's conflict search is split over two  the thinnest register path was +0.028 ns
             stages, one cycle out of the mask budget          at ss (``s1_cand`` to ``s2_conflict``)
3a0f222      the detector's lane index is as wide as a group's eight flip-flops held constant zero at
             lanes                                             LANES = 16, found by the constant-register
                                                               check once it covered the whole design
============ ================================================= ==========================================

The latency stays 524 cycles at the ports. The extra conflict stage writes
the group states 69 cycles after the last chip reaches the lanes instead of
68, which leaves 322 cycles before the mask is due (Specification,
Detector). The Interface document gives the outcome of a second commit, of
a code access while a commit is in flight and of each reset in each cycle
of the code-access, report and commit transfers.

Cell count
----------

Synthesis ran by ``make synth`` on each commit. Between runs of the same
logic the cell count moves by up to a few hundred cells, because synthesis
places logic differently across the unit borders, so the register count is
the figure to compare.

============================== ======== =========
commit                         cells    registers
============================== ======== =========
d8325a6 (freeze, record r05)   40,526   11,133
80b0574 (reset root buffers)   40,579   11,133
adff582 on 80b0574             40,503   11,145
02ae492                        40,236   11,055
331515c                        39,938   11,075
1b0e628                        39,885   11,147
3a0f222 (freeze)               40,079   11,121
============================== ======== =========

Tests on the frozen RTL
-----------------------

On the tree of commit c6d180c, which holds the frozen RTL and the tests of
the batch, the sign-off command's function checks passed
(``make bench THREADS=3``, 9 minutes):

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  mutants      2 of 2 items passed, 537 s
   note: survivor 9 (all): rtl/ris_ingress.sv:191: u_ingress.line_start is never reset
   note: survivor 90 (control): rtl/ris_corr_group.sv:94: bit 0 of a constant inverted in 'next_valid <= 1'b0;'
   note: survivor 97 (control): rtl/ris_cdc.sv:258: u_cdc.code_finish inverted as the condition of 'code_rdata_h <= code_rdata_held;'

Line coverage was 99.92% and branch coverage 97.77%. 29 of 30 mutants and
18 of 20 control mutants were caught. ``make ci`` on aeb2287, one RTL commit
before the freeze, passed, with equivalence of the placed netlist with scan
against the RTL. On the frozen RTL the bench's twelve runs, ``make lanes``
(every run at LANES = 32 and 48, tracking at 24 and 40, 26 runs) and the
long REP_MISSED run (``make bench-long``) passed.
