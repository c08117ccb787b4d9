Release build of both revisions (route-11, revb-6)
==================================================

route-10 and revb-5 (runs/11-release.rst) failed sign-off on one load of
301 fF against 300 fF: a net that revision A's ECO stage had routed again
grew from 265 fF at the repair stage's extraction to 298 fF of wire, past
the 10% margin that the stage keeps before it routes, and in revb-5 a
register's output net grew the same way in revision B's ECO. Comparing
route-10's extraction at the repair stage with its final one showed that
nets routed again by the ECO stage can grow by a quarter to a half, so no
margin set before routing covers them.

Commit 12e8175 adds flow/load_rounds.tcl, run at the end of both ECO scripts
(flow/eco.tcl, eco/revision_b.tcl): the routed design is extracted in a
session of its own, each driver within 5% of its Liberty load or slew
limit at any corner takes the next stronger cell of its kind, or, where it
is a register or frozen, an ``sg13g2_buf_4`` beside it that takes over its
loads; the touched nets are routed again, with antenna rounds, and the
design is extracted again, at most twice. Before the clean build it was run
on route-10's 5_eco.odb (``place9295`` from ``sg13g2_buf_1`` to
``sg13g2_buf_2``, 2 nets routed again, none left; 4 minutes 41 seconds of
detailed routing) and on revb-5's 5_revb.odb (also a buffer after
``phase1[0]``, whose cell is frozen; none left). Those trial databases
were not signed off.

One ``make signoff`` in a fresh clone of 12e8175 with an empty build folder
(build/ linked to an empty folder under /var/cache), started 22:10 UTC on
cores 7 to 14 with eight threads, alone on the machine, ended with exit
status 0 after 163 minutes. ``signoff run --release`` then ran on both
levels from the same databases.

Revision A (route-11)
---------------------

.. image:: img/12-route-11.png
   :width: 420

The flow reached revision A's GDS after 99 minutes; its ECO stage took 64
minutes, of which the load rounds took about 15. The flow repeated route-9's
figures up to the ECO stage's load round (the same eight threads on cores 7
to 14; route-10, with eight threads on cores 0 to 6, did not): the clock
tree stage's revision B pass took the result path from +0.018 to +0.377 ns
at 4.35 ns by sizing seven cells.

From build/flow/reports/5_eco.txt::

    cells added or changed: 108
    nets routed again: 222
    load round 1: 1 drivers within 5% of a load or slew limit
      g_slice[3].u_slice.first_interval3$_DFF_P_/Q: max_capacitance 0.2852 of 0.3000 at g_slice[3].u_slice.first_interval3$_DFF_P_/Q
      g_slice[3].u_slice.first_interval3$_DFF_P_ (sg13g2_sdfrbpq_1): loads moved to sg13g2_buf_4 load_buffer_5_eco_1_0
    load round 1: nets routed again: 2
    load round 2: 0 drivers within 5% of a load or slew limit

From build/flow/logs/6_timing_func.log and 6_timing_shift.log::

    func  slow  setup wns   0.579 tns     0.000  hold wns   0.316 tns     0.000
    func  fast  setup wns   3.661 tns     0.000  hold wns   0.091 tns     0.000
    shift slow  setup wns   2.538 tns     0.000  hold wns   0.316 tns     0.000
    shift fast  setup wns   5.973 tns     0.000  hold wns   0.091 tns     0.000

From build/flow/reports/6_final_checks.txt: no router DRC marker, no antenna
violation, 77,253 logic cells, 951 antenna diodes and 9 SRAMs.

Revision B (revb-6)
-------------------

.. image:: img/12-revb-6.png
   :width: 420

Revision B's ECO and GDS took 16 minutes. From build/revb/reports/5_revb.txt::

    cells: 1 added, 65 sized, 63 moved, 0 removed of revision A's 78213 (0.08% added or moved)
    nets routed again: 132
    load round 1: 0 drivers within 5% of a load or slew limit

From build/revb/logs/6_timing_func.log (revision B's constraints)::

    func  slow  setup wns   0.579 tns     0.000  hold wns   0.325 tns     0.000
    func  fast  setup wns   2.693 tns     0.000  hold wns   0.091 tns     0.000

Sign-off
--------

Both whole sign-offs ran with ``--record`` side by side on cores 7 to 14
(revision A from about 23:50 UTC, revision B from about 00:05 UTC; DRC 3,038
and 2,826 seconds)::

    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ======================  ======================
Figure (sign-off report)        acq_engine (route-11)   acq_engine_b (revb-6)
==============================  ======================  ======================
setup, func, slow               +0.579 ns               +0.579 ns
setup, shift, slow              +2.538 ns               +2.538 ns
hold, fast                      +0.091 ns               +0.091 ns
hold, slow                      +0.316 ns               +0.325 ns
worst load, func, slow          281.9 fF of 300         281.9 fF of 300
power on the workload (typ)     74.14 mW                74.18 mW
static IR drop                  0.104% (1.24 mV) VDD    0.104% (1.24 mV) VDD
port register clock skew, slow  0.184 ns of 0.5         0.185 ns of 0.5
DRC, LVS, routing               clean                   clean
frozen against revision A       not applicable          0 changes in each
``revision_b_cells``            not applicable          0.082% of at most 4%
==============================  ======================  ======================

The own checks passed on both revisions. On revision A: check-scan (eight
chains, 9,064 scan flops, 0 wrong bits), check-reset-x (no unknown control
output) and check-targets, whose lines include::

    PASS  clock_clk_slow  8972 registers, insertion 2.885 to 3.413 ns (mean 3.092), skew 0.528 ns, at most 0.870; 17 SRAM clock pins 2.127 to 2.165 ns, a lead of 0.927 to 0.965 ns, within 0.75 to 1.25
    PASS  port_registers  109 ports, worst 123.6 um (res_ready to u_result.res_data\[35\]$_DFFE_PP_), at most 150 um; 0 ports beyond
    PASS  revision_b_result  worst setup slack at 4.35 ns in and out: slow +0.559 ns, fast +2.481 ns

On revision B: check-revb, check-scan-b and check-targets-b::

    PASS  cells  1 added and 63 moved of revision A's 78213 instances (0.08%, at most 4.0%); 65 sized, 0 removed; fill not counted
    PASS  clock_tree  3018 clock nets in revision A, 3018 in revision B, 0 differ in driver, sinks, cells or places
    PASS  other_pins  67 pins besides the result pins, 0 changed, 0 missing
    PASS  result_pins  66 result pins, 0 outside the east edge's span of 1162.30 to 1531.95 um on Metal3; closest pitch 2.52 um
    PASS  port_registers  43 ports, worst 45.0 um (smp_q[0] to sample_q_pin\[0\]$_DFF_P_), at most 150 um; 0 ports beyond
    PASS  revision_b_command  worst setup slack at 4.35 ns in and out: slow +2.581 ns, fast +3.431 ns
    PASS  revision_b_result  worst setup slack at 4.35 ns in and out: slow +0.503 ns, fast +2.430 ns

runs/signoff.csv holds the figures that these two runs recorded.

Release bars
------------

``signoff run --release`` ran on both levels in the same clone after
``make signoff`` had ended, side by side (revision A on cores 0 to 6 with
``--out build/signoff/acq_engine_release``, revision B on cores 7 to 14
with ``--out build/signoff/acq_engine_b_release``, from 01:06 UTC; 18 and
17 minutes). Each compared its figures with the record that the runs above
had just written (``record``: 16 of 16 and 17 of 17 items)::

    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS acq_engine_b: 31 passed; not applicable: rebuilt, levels, faults

``make handoff handoff-b`` then wrote the views of both revisions in the
same clone: ``handoff: 10 views, 131 signal ports, 0 failed`` for each.
The views and databases stay in the build folder and are not committed.
