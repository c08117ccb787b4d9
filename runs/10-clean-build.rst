Clean build of both revisions (route-8, revb-3)
===============================================

route-8 is revision A built from an empty build folder in a fresh clone by
one ``make signoff`` (eight threads on cores 7 to 14), and revb-3 is revision
B built from it by the same command. The clone was made at commit 9338f2e
and fast-forwarded to 9f24400 while route-8 was in detailed routing; the
only file that changed is signoff/acq_engine_b.toml, which only revision B's
sign-off reads, so every stage of both revisions ran on the files of
9f24400. The flow took 60 minutes from synthesis to revision A's GDS, and
revision B's ECO 10 minutes more.

That first invocation passed ``--release --record`` to both sign-offs, and
signoff refused the pair at once ("CI and releases compare figures with the
record; write it in a run of your own"), so neither sign-off ran. Commit
6bc60e4 takes the flag back out. The sign-offs were then run by ``make
signoff CPUS=0-6 NUM_CORES=8`` in the same clone, which found every stage up
to date by content and ran only the two sign-offs and the own checks. This is
therefore not the single clean ``make signoff`` that release 1.0 asks for.

.. image:: img/10-route-8.png
   :width: 420

Revision A (route-8)
--------------------

From build/flow/logs/6_timing_func.log and 6_timing_shift.log (the flow's
extraction, which is sign-off's)::

    func  slow  setup wns   0.550 tns     0.000  hold wns   0.294 tns     0.000
    func  fast  setup wns   3.377 tns     0.000  hold wns   0.107 tns     0.000
    shift slow  setup wns   2.879 tns     0.000  hold wns   0.294 tns     0.000
    shift fast  setup wns   6.041 tns     0.000  hold wns   0.107 tns     0.000

From build/flow/reports/6_final_checks.txt: no router DRC marker, no antenna
violation, 76,655 logic cells, 1,101 antenna diodes and 9 SRAMs (77,765
instances; route-7 had 78,404).

Placement did not repeat route-7's, although the synthesised netlists are
equal apart from their source-path attributes (the clones lie in different
folders) and both runs used eight threads on the same cores: the global
placer's first conjugate-gradient residuals already differ. A clean build
therefore gives a different revision A each time, and the figures of this
run stand for this run only.

The project's target report (``make check-targets``) failed one item::

    PASS  port_registers  109 ports, worst 123.6 um (res_ready to u_result.res_data\[62\]$_DFFE_PP_), at most 150 um; 0 ports beyond
    PASS  revision_b_pins  66 of 66 result pins on the east edge at y 1162.3 to 1532.0 um, slice 2's channel
    PASS  revision_b_command  worst setup slack at 4.35 ns in and out: slow +2.594 ns, fast +3.453 ns
    FAIL  revision_b_result  worst setup slack at 4.35 ns in and out: slow -0.171 ns, fast +2.193 ns

The item is revision A's estimate of revision B: the result pins moved east
in a copy of the database, every wire estimated from placement, revision B's
4.35 ns on both streams. Its worst path runs from ``res_ready`` through the
hold delay cell that revision A needs at its north pin (0.81 ns), the input
buffer, the ``nor2b`` that makes the result registers' load enable, and a
chain of four ``sg13g2_buf_1`` that the placer's repair built for the enable's
72 loads (1.39 ns), to a result register's multiplexer. route-7 had the same
path with three such buffers and read +0.244 ns here. Revision A's own
3.5 ns budget leaves that chain alone, so whether the estimate passes
follows the placement. Revision B, which sizes that path, meets 4.35 ns
(below); the estimate on revision A stays a failed target of this run.

Revision B (revb-3)
-------------------

.. image:: img/10-revb-3.png
   :width: 420

From build/revb/reports/5_revb.txt::

    result pins: 66 on Metal3 at the east edge, y 1265.04 to 1428.84 um, pitch 2.52 um (channel 1162.30 to 1531.95 um)
    revision A with the result pins east, every wire estimated from placement
      slow  result  in  setup -0.404 hold +1.339
    res_ready: sg13g2_buf_8 res_ready_east at 2316.08 1428.84
    after repair, estimated where changed
      slow  result  in  setup +0.331 hold +1.342
      fast  setup wns   2.508 tns     0.000  hold wns   0.100
    cells: 2 added, 68 sized, 65 moved, 0 removed of revision A's 77765 (0.09% added or moved)
    nets routed again: 138
    router DRC markers 0
    antenna violations 0

From build/revb/logs/6_timing_func.log (revision B's constraints)::

    func  slow  setup wns   0.551 tns     0.000  hold wns   0.302 tns     0.000
    func  fast  setup wns   2.684 tns     0.000  hold wns   0.107 tns     0.000

Revision B's own checks all passed: check-revb (2 added and 65 moved of
77,765, 0.09% against 4%; 3,002 clock nets unchanged; 67 other pins
unchanged; 66 result pins in the east span), check-scan-b (eight chains
flushed, 0 wrong bits) and check-targets-b (skew 0.488 ns slow and 0.311 ns
fast, SRAM lead 0.938 to 0.976 ns slow, port registers within 45.0 um,
result stream +0.432 ns and command stream +2.594 ns at 4.35 ns, slow).

The cell goal of signoff/acq_engine_b.toml is now computed from the run's
own figures, in percent of revision A's placed cells (revision B's placed
cells less those added plus those removed), with a bound of 4%; before, it
was a count of 3,136 typed from route-7's instances, which this revision A
would not have matched.

Sign-off
--------

``make signoff CPUS=0-6 NUM_CORES=8`` ran both whole sign-offs with
``--record`` side by side in 63 minutes (DRC 3,564 s and 3,697 s of it):

    SIGNOFF PASS acq_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From build/signoff/*/report.json, now in runs/signoff.csv:

==========================  ===================  ===================
Figure                      acq_engine           acq_engine_b
                            (route-8)            (revb-3)
==========================  ===================  ===================
setup, func, slow           +0.550 ns            +0.551 ns
hold, fast                  +0.107 ns            +0.107 ns
setup, shift, slow          +2.879 ns            +2.879 ns
clock skew                  0.506 ns             0.506 ns
port skew                   0.103 ns             0.104 ns
placed cells                77,756               77,758
utilization                 62.17%               62.18%
wire length                 3.43 m               3.50 m
power                       73.9 mW              73.9 mW
IR drop                     0.088% (1.06 mV)     0.088% (1.06 mV)
revision_b_cells            (none)               0.086% (max 4)
==========================  ===================  ===================

The own checks: check-scan (eight chains, 0 wrong bits), check-reset-x (0
unknown control outputs) and check-revb, check-scan-b and check-targets-b
passed; check-targets on revision A failed its revision_b_result item as
above, so ``make signoff`` exited with an error.

Not run
-------

``signoff run --release`` was not run on route-8 or revb-3, and no single
``make signoff`` from an empty build folder has yet run to its end at one
commit with both sign-offs and every own check passing. A second clean clone at 6bc60e4 was started and
stopped in detailed routing, since its sign-offs could not end within this
working session.
