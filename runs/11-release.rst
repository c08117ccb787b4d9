Release build of both revisions (route-10, revb-5)
==================================================

Commit 94f0106 adds one pass to revision A's clock tree stage
(flow/revision_b_sizing.tcl, doc/plan.rst, Revision B): the result pins are
moved east in memory, both streams are timed at revision B's 4.35 ns, and
the resizer sizes cells only, with a margin of 0.3 ns, keeping the hold
buffers and delay cells; the pins are then restored and compared. It answers
route-8's failed ``revision_b_result`` target (runs/10-clean-build.rst),
where placement repair had left the result registers' load enable behind a
string of four ``sg13g2_buf_1``.

Two fresh clones of 94f0106 with empty build folders each ran one ``make
signoff``. They are two builds of the same files: as route-8 showed, clean
builds do not repeat each other's placement.

- route-9 and revb-4: ``make signoff`` (cores 7 to 14), started 15:41 UTC.
  Revision A's ECO stage spent 42 minutes in its first detailed route, in
  one router worker that stayed single-threaded in the design-rule
  checker's set-up (``FlexGCWorker`` polygon corners; seen with a debugger,
  cause not found), and ended without markers. Revision A's sign-off ended
  with SIGNOFF PASS (29 checks) and its own checks passed, with
  ``revision_b_result`` at +0.559 ns slow. Revision B's sign-off was killed
  by the kernel for lack of memory while four sign-offs and a flow shared the
  machine's 48 GB, so ``make signoff`` exited with an error after 179
  minutes. revb-4's own checks passed (1 cell added and 63 moved of 78,212;
  result stream +0.503 ns at 4.35 ns). It is not the release build.
- route-10 and revb-5: ``make signoff CPUS=0-6`` (eight threads on cores 0
  to 6, since route-9 held cores 7 to 14), started 16:56 UTC. This is the
  release build recorded below.

.. image:: img/11-route-10.png
   :width: 420

Revision A (route-10)
---------------------

The flow took 80 minutes from synthesis to revision A's GDS (its ECO stage
34 minutes) and 20 more for revision B's ECO and GDS.

From build/flow/reports/4_cts_revision_b.txt, the new pass::

    revision B's pins and budget (4.35 ns), placement estimates
      before sizing: command slow +2.547 ns, command fast +3.449 ns, result slow +0.013 ns, result fast +2.383 ns
      hold cells kept as they are: 3167
      after sizing:  command slow +2.547 ns, command fast +3.449 ns, result slow +0.338 ns, result fast +2.501 ns
      cells sized: 4

From build/flow/logs/6_timing_func.log and 6_timing_shift.log::

    func  slow  setup wns   0.742 tns     0.000  hold wns   0.222 tns     0.000
    func  fast  setup wns   3.629 tns     0.000  hold wns   0.079 tns     0.000
    shift slow  setup wns   2.665 tns     0.000  hold wns   0.222 tns     0.000
    shift fast  setup wns   6.010 tns     0.000  hold wns   0.079 tns     0.000

From build/flow/reports/6_final_checks.txt: no router DRC marker, no antenna
violation, 77,113 logic cells, 926 antenna diodes and 9 SRAMs.

Revision B (revb-5)
-------------------

.. image:: img/11-revb-5.png
   :width: 420

From build/revb/reports/5_revb.txt::

    result pins: 66 on Metal3 at the east edge, y 1265.04 to 1428.84 um, pitch 2.52 um (channel 1162.30 to 1531.95 um)
    revision A with the result pins east, every wire estimated from placement
      slow  result  in  setup +0.214 hold +1.402
    res_ready: sg13g2_buf_8 res_ready_east at 2316.08 1428.84
    after repair, estimated where changed
      slow  result  in  setup +0.346 hold +1.395
      fast  setup wns   2.473 tns     0.000  hold wns   0.079
    cells: 1 added, 66 sized, 53 moved, 0 removed of revision A's 78048 (0.07% added or moved)
    nets routed again: 134

route-8's ECO started from -0.404 ns on the same line; here revision A
already meets 4.35 ns with the pins east before the ECO edits anything.

From build/revb/logs/6_timing_func.log (revision B's constraints)::

    func  slow  setup wns   0.664 tns     0.000  hold wns   0.222 tns     0.000
    func  fast  setup wns   2.688 tns     0.000  hold wns   0.079 tns     0.000

Sign-off
--------

The two whole sign-offs ran with ``--record`` side by side on cores 0 to 6
(revision A from 18:16, revision B from 18:36 UTC); ``make signoff`` ended
after 161 minutes with an error::

    FAIL  electrical   17 of 19 items passed, 424 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place9295/X 301 fF (at most 300)
    SIGNOFF FAIL acq_engine (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

    FAIL  electrical   17 of 19 items passed, 345 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst g_slice[3].u_slice.phase1[0]$_DFF_P_/Q 301.2 fF (at most 300), place9295/X 301 fF (at most 300)
    SIGNOFF FAIL acq_engine_b (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Every other check passed on both levels: setup +0.742 ns (A) and +0.664 ns
(B) at the slow corner, hold +0.079 ns fast, DRC and LVS clean, 74.2 and
74.3 mW, ``revision_b_cells`` 0.069%. All own checks passed: check-scan,
check-reset-x and check-targets on revision A (``revision_b_result`` +0.461
ns slow), check-revb, check-scan-b and check-targets-b on revision B
(result stream +0.518 ns at 4.35 ns).

``place9295`` is an ``sg13g2_buf_1`` that placement repair put 832 um north
of its only load, an ``sg13g2_nor2_1``. Its net read 264.8 fF in the
repair stage's extraction (build/flow/parasitics/5_repair/slow.spef), under
the 270 fF at which the ECO stage (flow/eco.tcl) takes a stronger driver,
and 298.2 fF in the final extraction, so its wires changed in the ECO stage
after that check, and sign-off reads 301 fF against 300. The stage's 10%
margin does not cover a net that is routed again. No fix was run in this
session. The figures of this run were not written to the committed
runs/signoff.csv.

route-9 and revb-4
------------------

.. image:: img/11-route-9.png
   :width: 420

From route-9's build/flow/logs/6_timing_func.log::

    func  slow  setup wns   0.579 tns     0.000  hold wns   0.316 tns     0.000
    func  fast  setup wns   3.661 tns     0.000  hold wns   0.091 tns     0.000

Its clock tree stage's pass took the result path from +0.018 to +0.377 ns at
4.35 ns by sizing seven cells. No router DRC marker and no antenna violation
remained; 77,252 logic cells, 951 antenna diodes and 9 SRAMs. Its whole
sign-off (``--record``, cores 7 to 14, DRC 3,599 s)::

    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.579 ns, hold +0.091 ns, 74.1 mW and the electrical check
passed. check-scan (eight chains, 0 wrong bits), check-reset-x (0 unknown
control outputs) and check-targets passed, the latter with::

    PASS  revision_b_result  worst setup slack at 4.35 ns in and out: slow +0.559 ns, fast +2.481 ns

against -0.171 ns on route-8.

.. image:: img/11-revb-4.png
   :width: 420

revb-4 (build/revb/reports/5_revb.txt): with the pins east and before any
edit, the result path read +0.503 ns; the ECO added one cell, sized 65 and
moved 63 of 78,212 (0.08%), and routed 132 nets again, with no router
marker and no antenna violation. check-revb, check-scan-b and
check-targets-b passed (result stream +0.503 ns and command stream
+2.581 ns at 4.35 ns). Its sign-off inside ``make signoff`` was killed for
lack of memory, as above. ``make signoff-b`` then ran in the same clone from 19:55 UTC,
found revision B's stages up to date by content, and ran its whole sign-off
alone (55 minutes, DRC 3,228 s)::

    SIGNOFF PASS acq_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.579 ns, hold +0.091 ns, 74.2 mW and ``revision_b_cells``
0.082%; its own checks passed again.

``signoff run --release`` on route-9 (``--out
build/signoff/acq_engine_release``, 19 minutes) compared the run with the
record that route-9's sign-off had just written::

    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

runs/signoff.csv now holds route-9's and revb-4's figures, copied from that
clone. route-9 and revb-4 are signed off from one clean build of 94f0106,
but not by one ``make signoff``: revision B needed a second invocation.

Release bars
------------

``signoff run --release`` was not run on route-10 or revb-5, since neither
signed off. On revb-4 it was run (``--out
build/signoff/acq_engine_b_release``, 15 minutes) and compared revb-4 with its
record::

    SIGNOFF PASS acq_engine_b: 31 passed; not applicable: rebuilt, levels, faults
