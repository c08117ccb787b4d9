Release 2.0: the 125 MHz grade, built and signed off
====================================================

Release 2.0 is built from commit 5fa8a2e, whose stage inputs are those of
555ddf8, the development runs route-28 and revb-20 of 18-speed-grade.rst.
The release build is route-29 (revision A) and revb-21 (revision B). A second
clean build, route-30 and revb-22, checks that the build repeats, and the
metal-only ECO stage is qualified on it with the planted fix.

Release build
-------------

One ``make signoff`` of 5fa8a2e in a fresh clone with an empty build/, with
eight threads, ended with exit status 0 after 3 h 31 min (07:34 to 11:05
UTC). The flow ran on cores 7 to 14 beside the second build on cores 0 to 6,
and a CI run (13 minutes) shared the machine near its start.

==================================  ============  =======
Step                                Ended (UTC)   Minutes
==================================  ============  =======
synthesis to placement              07:42         8
clock tree, global route            07:51         9
detailed route                      08:14         23
repair, ECO, GDS                    08:43         29
revision B ECO and GDS, views       08:54         11
sign-off of A, both grades          09:48         54
own checks of A                     09:58         10
sign-off of B, both grades          10:53         53
B's bounds and own checks           11:05         12
==================================  ============  =======

Every stage result equals route-28's and revb-20's as far as they were kept:
the hand-off views of both revisions (LEF, Liberty of both corners, the SDCs
of both grades and modes, the scan chain lists) are byte for byte those
committed at e650415, and both layout pictures are byte for byte
18-route-28.png and 18-revb-20.png. ``--record`` wrote the rows of
runs/signoff.csv as they stood, and ``make handoff handoff-b`` on the
release build found every view up to date (13 views a revision, 0 failed).
``make compare-views`` passed all six comparisons against releases 1.3, 1.2
and 1.1.

.. image:: img/19-route-29.png
   :width: 420

.. image:: img/19-revb-21.png
   :width: 420

Sign-off
--------

=================================  =============  =============  =============  =============
Figure, sign-off                   A, 125 MHz     B, 125 MHz     A, 115 MHz     B, 115 MHz
=================================  =============  =============  =============  =============
``--record`` (make signoff)        PASS (30)      PASS (30)      PASS (30)      PASS (30)
``--release``                      PASS (31)      PASS (31)      PASS (31)      PASS (31)
setup, slow, func (ns)             +0.470         +0.470         +1.165         +1.165
setup, slow, shift (ns)            +1.734         +1.734         +1.734         +1.734
hold, fast, func and shift (ns)    +0.066         +0.066         +0.066         +0.066
power on the workload (mW)         65.72          65.76          63.65          63.69
clock / registers (mW)             12.92 / 32.81  12.93 / 32.81  12.23 / 31.47  12.24 / 31.47
combinational / macros (mW)        11.42 / 8.56   11.45 / 8.56   11.11 / 8.83   11.14 / 8.83
IR drop (%)                        0.091          0.091          0.083          0.083
port register skew (ns)            0.185          0.184          0.185          0.184
=================================  =============  =============  =============  =============

The ``--release`` runs read the release build from a clone of b8f5497,
whose runs/signoff.csv holds the four runs' rows, and wrote to folders of
their own, at most three at once, the first beside the end of ``make
signoff`` (13 to 20 minutes each).
Their ``rebuilt`` check found the committed views equal to the build's, and
their ``record`` check found the main figures within
2% of those rows. They skip the kit's extra DRC rules, which sign-off leaves
out of a release run over 10,000 cells (``note: the kit's extra rules were
not run``); the ``--record`` runs of ``make signoff`` ran all 862 rules with
no marker. Neither kind checks density.

Worst setup paths at the slow corner by path group, identical in both
revisions:

==========================================  ==========  ==========
Path group                                  125 MHz     115 MHz
==========================================  ==========  ==========
core registers: slice 1's peak tracker      +0.470      +1.165
(``peak2_value[16]`` into ``peak2_phase``)
reset recovery from the core synchronizer   +1.917      +2.612
(``u_cmd.code_base[8]``)
FIFO words into the core (bounded at        +4.855      +4.855
8.0 ns, ``sample_q[1]``)
sample inputs on ``fe_clk`` (``smp_q[2]``)  +32.624     +32.624
==========================================  ==========  ==========

18-speed-grade.rst gives the 125 MHz classes below the worst one (ports,
clock-gate enables, SRAM reads, coherent shift). The result path at half the
period, on revision A's estimate, keeps +0.418 ns at 4.0 ns and +0.763 ns
at 4.35 ns, and on revision B +0.992 and +1.337 ns.

Own checks
----------

``make signoff`` ran every own check after the sign-off runs, and all
passed: grade targets of the four runs and their fault case (one ``FAIL``
on the short report, three with the 115 MHz grade's period), scan shift
through all eight chains of both revisions (9,066 flops, 0 wrong bits), the
four-state reset check at both periods (2,170 and 2,044 cycles, no unknown
control output), the target reports of both revisions in both grades (clock
skew 0.599 ns at the slow corner, SRAM lead 0.876 to 0.969 ns), spares on
both revisions (1,615 spares, 2.28%, worst reach 143.7 um), revision B's
bounds (``frozen`` 7 of 7, 0.074% of cells added or moved, 0 of 2,996
clock nets changed, 66 of 66 result pins on the east edge), and the gate
runs of ``no_code`` and ``fe_start`` at both periods on both revisions, with
the fault case failing all four runs on the netlist with the fixes undone::

    FAIL  no_code  seed 1, exit 0, last line 'BENCH FAIL 7 of 35 checks failed in no_code'; first failure: BENCH FAIL at 888.0 ns: START before any LOAD_CODE after power-up: status flags 00000 state 1, expected flags 00010 state 0

Repeatability
-------------

``make manifest RELEASE_COMMIT=5fa8a2e`` on the release build wrote 20
stage digests of both revisions (flow/manifest.sha256). The second clean
build of 5fa8a2e in another clone (``make final revb`` on cores 0 to 6,
eight threads, 1 h 27 min) then gave::

    PASS  acq_engine_b 6_final gds
    repeat: 20 passed, 0 failed

``make check-repeat-fault`` on that build failed on the moved cell alone
(``FAIL  acq_engine 4_cts def``, ``repeat: 19 passed, 1 failed``).

Metal-only ECO qualification
----------------------------

``make qualify-fix`` ran on route-30 and revb-22 in one go (2 h 8 min, exit
status 0), beside the release build's sign-off. It made the planted fix of
tests/cases/planted_fix (a ``DUMP`` is refused until a dwell has reported
since the core reset) in metal on each revision, as planted-30 and
planted-b-22. Each used 10 spares and 19 diodes and routed clean::

    router markers 0
    antenna violations 0
    nets not checked 0
    wires beyond the base extent 0

===================================  =======================  =======================
Check                                planted-30 (A)           planted-b-22 (B)
===================================  =======================  =======================
sign-off, ``--only`` logic,          SIGNOFF PARTIAL, 23      SIGNOFF PARTIAL, 23
timing, layout, decks                passed, none failed      passed, none failed
scan shift                           9,067 flops, 0 wrong     the same
spares (13 checks)                   pass, 19 diodes used,    the same
                                     reach 143.7 um
layers changed (``check-layers``)    Metal2 to Metal5, Via1   the same
                                     to Via4; drawn Metal1
                                     unchanged; 0 cells
                                     placed or changed
moved spare against ``frozen``       FAIL, as required        not run
===================================  =======================  =======================

The moved copy failed as it must::

    fail base_layers: 2 changes: spare_g24_buf_2_0 (sg13g2_buf_2 gone from 1367.04 1512.0 MX), spare_g24_buf_2_0 (sg13g2_buf_2 new at 1367.52 1512.0 MX)

The new paths and the base's nets that gained a pin keep at least
+1.435 ns (A) and +1.443 ns (B) of setup at the slow corner, through
``state[2]``, and +0.261 and +0.262 ns of hold at the fast corner in both
modes (reports/fix_paths_func.txt and fix_paths_shift.txt). Of the stage weaknesses of the release 1.3
review, F2, F4 and F11 are fixed in the stage and F3 in part: a joined input
still takes the nearest free diode at any distance, here 194.7 um
(doc/design_review.rst).

Not met, or not checked
-----------------------

- The bench check, gatesim and ``--release`` run the twelve locked runs,
  which do not exercise release 1.3's fixes. The own gate runs and their
  fault case do.
- No run checks density. The ``--release`` runs leave out the kit's extra
  DRC rules, which the ``--record`` runs passed.
- R2-3 (the tree stage's revision B sizing pass reaches core paths) and R2-7
  (``fe_clk`` scan ports take the core budget) stay as listed in
  doc/design_review.rst.
- The planted copies are qualified with ``--only logic,timing,layout,decks``,
  so bench, coverage and mutants are not run on them, and revision B's
  moved-spare case is not run.
