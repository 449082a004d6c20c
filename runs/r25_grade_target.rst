r25: the grade target's status, and runs at the ends of the hclk range
======================================================================

No layout ran for this record. The layout, netlist and figures of release
3.0 (run full23, commit cd46ae4, record r24) are unchanged.

The grade target
----------------

``make check-grade`` ran ``scripts/check_grade.tcl`` into ``tail -n 1``. A
recipe's shell took the status of the last command of the pipeline, so on
constraints without the 6% aging derate the script printed its FAIL line and
exited 1 while the target exited 0. ``make ci`` and ``make signoff`` call the
target, so neither enforced the grade. The case ``check-grade-case`` ran the
script directly and so passed.

Commit 23beae0 runs every recipe of the Makefile (and of its include) in
bash with ``-o pipefail``, and the case now runs ``make check-grade`` with
``GRADE_SDC=tests/cases/grade_no_aging.sdc``. The only other pipeline in a
recipe is the stage stamps' hash, whose status the recipe does not use. The
CI script already sets ``pipefail``. Runs on the tree of commit 23beae0,
with the kit built:

=================================================== ====== =================================================
command                                             status output
=================================================== ====== =================================================
``make check-grade``                                0      ``check_grade: PASS``
``make check-grade`` with GRADE_SDC set to          2      check_grade: FAIL set_timing_derate -late
``tests/cases/grade_no_aging.sdc``                         -cell_delay 1.05, wanted >= 1.11
``make check-grade-case``                           0      the missing aging derate is caught
``make check-grade-case`` with ``.SHELLFLAGS=-c``   2      make check-grade passed constraints without aging
(the old shell)
``make check-grade`` on the case with               0      the same FAIL line
``.SHELLFLAGS=-c``
=================================================== ====== =================================================

The functional constraints are those of release 3.0, so the grade check's
pass in run full23 stands, and the README's column of own checks that passed
is unchanged. ``.ci/run`` on a clean clone of commit a47d2eb (the mend and
the documents), with an empty HOME, passed in 15 min 35 s; its
``make check-grade`` printed PASS and ``make check-grade-case`` caught the
missing aging derate.

The ends of the hclk range
--------------------------

``tests/ratios/run.sh 8 80`` (with ``THREADS=8``) played the ratio runs at
hclk periods of 8 and 80 ns against chip_clk at 12.5 ns, on commit 23beae0's
RTL and testbench. The bench holds each reset for 3 hclk cycles, 24 and
240 ns:

=================== ====== ======
run                 8 ns   80 ns
=================== ====== ======
``reset_code``      pass   pass
``reset_report``    pass   pass
``second_change``   pass   pass
``bus``             pass   pass
``commit_timing``   pass   FAIL
``reset_settle``    pass   pass
=================== ====== ======

``commit_timing`` at 80 ns stops at its first timed commit: "no hclk edge
lands it on chip_clk edge 41843 or on one of the same outcome". At that
period one hclk cycle spans 6.4 chip_clk edges, and the case cannot place
its commit on the named edge; the design is not at fault. At 8 ns it reached
every distance from -4 to 3 on its line. The Specification document gives the
range of 8 to 80 ns for the rules that count edges, and a reset minimum of
3 hclk cycles and no less than 37.5 ns, which is longer than the 24 ns that
passed at 8 ns. ``make ratios`` keeps its periods of 21.3 and 33.1 ns.
