Revision B trial
================

revb-1 is the first run of the revision B ECO (eco/revision_b.tcl) on
route-4's final database (build/flow/6_final.odb, RTL 16553da, flow as merged
in d40f937), built by ``make CPUS=0-3 NUM_CORES=4 revb`` with 4 threads. The ECO moved the 66 result pins to the east edge, put an
``sg13g2_buf_8`` at the ``res_ready`` pin, sized the 65 result output buffers
to ``sg13g2_buf_4`` and repaired setup with a margin of 0.3 ns, which sized
three cells of ``res_ready``'s fan-out. The whole stage took 11 minutes and the
final stage with extraction, timing and the GDS 3 minutes. The build was run
twice. The first ran the script before its cell count left out fill, the
second ran it as committed in 41f943f, and the two DEF files are equal but
for their dates.

Edits
-----

From build/revb/reports/5_revb.txt::

    result pins: 66 on Metal3 at the east edge, y 1265.04 to 1428.84 um, pitch 2.52 um (channel 1162.30 to 1531.95 um)
    frozen: 2874 clock nets and the 13196 cells on them, registers and SRAMs
    res_ready: sg13g2_buf_8 res_ready_east at 2316.08 1345.68
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0033] No hold violations found.
    cells: 1 added, 68 sized, 60 moved, 0 removed of revision A's 78578 (0.08% added or moved)
    nets routed again: 137

The detailed router needed four passes (497, 39, 41 and 0 violations), and the
antenna check found no violation, so no antenna round was run. Fill went from
120,391 to 120,369 cells around the wider buffers.

Timing
------

All slacks are in ns at the slow corner unless named, in functional mode
with revision B's constraints (4.35 ns on both streams).

===========================  ===========  ===========  ===========  ===========
Path                         Pins north,  Pins east,   Revision B,  Revision B,
                             extracted    estimated    estimated    extracted
                                          before the   after the    (flow)
                                          edits        edits
===========================  ===========  ===========  ===========  ===========
worst setup                  +0.451       -0.246       +0.325       +0.451
worst hold, fast corner      +0.047       +0.080       +0.047       +0.053
``res_ready`` in             +0.603       -0.246       +0.325       +0.527
``res_data``, ``res_valid``  +2.875       +1.587       +2.964       +2.488
out
``cmd_data``, ``cmd_valid``  +2.236       +2.014       +2.173       +2.236
in
``cmd_ready`` out            +3.159       +3.353       +3.222       +3.159
``res_ready`` in, fast,      +0.145       +0.539       +0.466       +0.306
hold
===========================  ===========  ===========  ===========  ===========

The first column was read in a session on route-4's final database with its
extraction and eco/func_b.sdc, with the pins where revision A has them. The
second is the ECO session with the pins moved and every wire estimated from
placement, the third the same session after the edits with revision A's
extraction on every unchanged net, and the last build/revb/reports
(``6_timing_func.txt``, from flow/extract.tcl's extraction). The project's
target report had estimated +0.055 ns for the result stream on route-4, with
the pins spread over the whole channel in bit order. The ECO's own estimate
with the centred span was -0.246 ns, which the pin buffer and the sizing of
the fan-out turned into +0.527 ns after routing.

The worst ``res_ready`` path after the ECO, from sign-off's report::

    4.3500    7.1429 v input external delay
    0.0126    7.1555 v res_ready (in)
    0.1824    7.3379 v res_ready_east26808/X (sg13g2_buf_8)
    0.8591    8.1970 v hold24542/X (sg13g2_dlygate4sd3_1)
    0.2130    8.4100 v input22928/X (sg13g2_buf_1)
    0.2871    8.6971 ^ _180421_/Y (sg13g2_nor2b_2)
    0.3173    9.0144 ^ place9328/X (sg13g2_buf_2)
    ...
    0.5353   slack (MET)

The 0.86 ns on the line of the hold delay cell that revision A put behind
the pin includes the 1.2 mm wire in front of it. The cell was kept, since
the path meets its budget without removing it.

Sign-off
--------

``make CPUS=0-3 NUM_CORES=4 signoff-b`` on the second build ran ``signoff
run signoff/acq_engine_b.toml --out build/signoff/acq_engine_b`` in 55
minutes and then the own checks. Sign-off ended with SIGNOFF FAIL on one
check::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for acq_engine_b: run once with --record, and commit it
    SIGNOFF FAIL acq_engine_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every other check passed or had nothing to judge (rebuilt, levels, faults),
equiv and rtl among them (470 of 29,918 compare
points of rtl rest on 20,000 random cycles, as in revision A).

==========================  ====================  ====================
Figure                      Revision A (route-4)  Revision B (revb-1)
==========================  ====================  ====================
setup, func, slow           +0.448 ns             +0.448 ns
hold, fast                  +0.058 ns             +0.058 ns
``res_ready`` at 4.35 ns    not timed at 4.35 ns  +0.535 ns
clock skew                  1.050 ns              1.051 ns
port skew                   0.354 ns              0.355 ns
cell area                   1.352 mm2             1.353 mm2
wire                        3.519 m               3.594 m
power on the workload       89.0 mW               89.1 mW
static IR drop              0.16% (1.87 mV)       0.16% (1.87 mV)
DRC, LVS                    clean                 clean
cells added, moved          none                  1, 60 (goal 61 of
                                                  3,143)
cells resized, removed      none                  68, 0
nets rerouted               none                  158
==========================  ====================  ====================

The 75 mm of extra wire is the 66 result nets' new run to the east edge. The
earlier ``--only timing,frozen,goals`` run on the first build
(build/signoff/acq_engine_b_try_timing) gave the same timing and frozen
figures.

The own checks of ``signoff-b`` passed: ``check-revb`` (1 cell added and 60
moved of 78,578, 0.08%; the 2,874 clock nets unchanged in driver, sinks and
places; the 67 other pins unchanged; the 66 result pins inside the channel),
the scan shift through revision B's netlist (9,064 flops in eight chains, no
wrong bit) and the four-state reset check. ``make check-revb-fault`` moved one
clock buffer by 4.8 um in a copy, and the check failed on ``clock_tree`` with
two nets changed.

Record and second run
---------------------

The figures were then written to runs/signoff.csv by ``signoff run
signoff/acq_engine_b.toml --only bench,size,placement,routing,power,timing,frozen,goals,record
--record --out build/signoff/acq_engine_b_record``, whose 15 checks passed,
with the same figures as the whole run. A second ``make signoff-b`` was
started on the same build and ended, after 68 minutes, with::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_engine_b: 31 passed; not applicable: rebuilt, levels, faults

Its own checks (``check-revb``, ``check-scan-b`` and ``check-reset-x``)
passed, and ``make signoff-b`` exited with 0.

Open
----

The project's target report (``check-targets``) was not run on revision B.
Its port register rule (150 um from the pin) cannot hold for the result
registers, which stay on their clock leaves about 1.2 mm from the east pins,
and its clock skew item fails on the unchanged tree as it does on revision A.
