r09: notch product rows without constant flip-flops
===================================================

Record r01 noted that synthesis, which keeps every register as written,
kept 62 flip-flops with constant inputs in the notch product rows. Two
changes to the RTL followed. The 3:2 carry-save tree that ``ris_notch`` and
``ris_notch_adapt`` each wrote out became the module ``ris_csa_tree``
(commit b97bddd). Then the registers after the trees and around the error
vectors were declared only over the bits that can change (commit 494db86).

Cause
-----

Every row of the tree starts at the shift of its Booth digit, and each level
shifts the carry rows by one more bit, so the low bits of the carry rows
that leave the tree are zero. In ``ris_notch`` these are bits 1 and 0 of
the carry row, and bits 1 and 0 of the sum row then never reach the result.
In ``ris_notch_adapt`` the four rows that leave the tree have 0, 5, 11 and
1 zero bits at the bottom and the offset row has a zero bit 0. The sum and
carry vectors of the error were registered at 15 bits, two more than they
can fill, and the carry vector also has a zero bit 0. The listing below is from the constant-register
check on the netlist of the RTL before the change (``other`` lines left out):

.. code-block:: text

   scope     4  u_canceller.g_channel[0].u_notch.carry_row  loads 0
   scope     6  u_canceller.u_notch_adapt.error_high  loads 0
   scope     4  u_canceller.u_notch_adapt.error_low  loads 0
   scope     1  u_canceller.u_notch_adapt.offset_i  loads 0
   scope     1  u_canceller.u_notch_adapt.offset_r  loads 0
   scope    34  u_canceller.u_notch_adapt.partial  loads 0
   constant_registers: 11133 flip-flops, 70 constant (101 passes), 62 of them in u_canceller.*

The three other notches show the same four bits as channel 0.

Figures
-------

Both netlists were synthesized by ``make synth`` at THREADS = 2 from the
same kit. The two synthesis slacks are its estimates by ideal clocks at
ss_100C_1v60. The area includes the seven macros. Synthesis of b97bddd alone gave the
same netlist as 80b0574, byte for byte.

================================= ============== ==============
figure                            before         after
================================= ============== ==============
commit                            80b0574        494db86
cells                             40,579         40,236
registers                         11,133         11,055
area (um2, with macros)           2,390,786      2,384,446
worst slack (ns, estimate)        -1.94          -1.78
total negative slack (ns)         -328.8         -225.0
notches, four (cells)             7,716          7,669
notch adaptation (cells)          5,808          5,356
canceller's own logic (cells)     1,517          1,546
constant flip-flops in canceller  62             0
placed utilization                45.3%          45.1%
setup after placement (ns)        +0.653         +0.924
hold after placement (ns, ideal)  +0.047         -0.187
setup after clock tree (ns)       +0.191         +0.276
hold after clock tree (ns)        +0.358, +0.100 +0.253, +0.100
================================= ============== ==============

The 78 registers removed are the 62 constant ones and 16 bits of the notch
sum rows that nothing read. The adaptation loses 452 cells, because its
final four-row sum has fewer live bits. The other units together gain 127
cells, which synthesis places differently across the unit borders.

Placement and the clock tree ran with ``make place cts`` at THREADS = 2
from the same scripts, and their slacks are the flow's estimates at
ss_100C_1v60 (hold after the clock tree at ss and then ff). The hold
figure after placement is by ideal clocks, on the ``hrst_n`` removal path
into the bus registers (``u_ahb_slave.u_regs.working``), away from the
canceller. The clock-tree stage repairs it, as its hold figures show. The
worst setup path after the clock tree moved from the ``chip_rst_n``
recovery into ``u_notch_adapt.w_r`` (+0.191 ns) to the ``hrst_n`` recovery
into the bus reset synchronizer (+0.276 ns).

Routed timing
-------------

Both netlists were then routed and put through the hold ECO with ``make
route eco``, and the sign-off command's slack check (``--only slack``) was
run on each final DEF. Figures are at ss_100C_1v60 in functional mode, hold
the worst of the three corners, with the SRAM paths resting on typical-only
views (estimates).

===================================== ================== ==================
figure                                before             after
===================================== ================== ==================
worst recovery (ns)                   -0.842             -0.114
thinnest register path (ns)           +0.395             +0.121
hold (ns)                             +0.120             +0.109
items of the slack check passed       41 of 42           41 of 42
===================================== ================== ==================

The one miss in both is the reset recovery that the pending list already
holds at -1.09 ns. Before the change the thinnest register path was the
detector's ``s1_cand`` to ``s2_conflict``. After it, the thinnest is the
coefficient ``w_r[3]`` of the adaptation into the sum row of the channel 3
notch:

.. code-block:: text

   Startpoint: u_canceller.u_notch_adapt.w_r[3]$_DFFE_PN0P_
   Endpoint: u_canceller.g_channel[3].u_notch.sum_row[33]$_DFF_P_
      9.6580 v rebuffer1561/X (sky130_fd_sc_hd__buf_12)
     16.1089   data arrival time
     16.2301   data required time
      0.1212   slack (MET)

The coefficient reaches all four notches, and 3.5 ns of the path is the
buffer chain that carries it across to channel 3, so the margin depends on
where placement puts the adaptation against the notches rather than on the
product rows, whose logic is unchanged. It is under the 0.125 ns (1% of the
period) that calls for pipelining a register path, and is left open here.

Checks
------

* ``tests/bench/run.sh``: all twelve runs pass after each commit. The runs
  ``workload``, ``mask_modes,whole_segment`` and ``muted_floor,full_scale``
  compare every released chip with the reference model, with the notch and
  its adaptation on, and ``full_scale`` saturates the notch output both
  ways.
* ``python3 tests/model/test_model.py``: 19 passed. ``python3
  model/gen_cases.py`` writes the cases unchanged.
* ``make bench`` (the sign-off command's design, bench, coverage and
  mutant checks) on 494db86: all four pass, the mutants in 651 s at two
  threads. Its four surviving mutants are in ``ris_reset_sync``,
  ``ris_corr_group`` and ``ris_cdc``, none in the notch units.
* ``tests/lanes/run.sh``: the tracking run passes at LANES = 32 and 48.
* The equivalence checker proves ``ris_notch`` and ``ris_notch_adapt``
  after the change equal to their RTL at 80b0574 (Tools document,
  Equivalence). With one zero-bit count of the adaptation raised by one,
  the proof fails, as it must.
* ``make check-constant-registers``: 0 constant flip-flops in the canceller
  and none elsewhere found, against 62 in the canceller before.

* ``make place equivalence early check-floorplan scan-sim xprop`` on the
  new netlist: the placed netlist with scan is proved equal to the RTL, the
  early sign-off passes (constrained, exceptions, sdc, placement), the
  floorplan check passes, all eight scan chains shift, and the four-state
  simulation ends with no unknown output.

Not run: the full sign-off, GDS and views on the new layout.
