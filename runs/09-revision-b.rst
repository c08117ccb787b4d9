Revision B on route-7
=====================

revb-2 is revision B cut from route-7, the signed-off run with the designed
clock tree (runs/08-designed-clock-tree.rst). ``make signoff-b CPUS=0-6
NUM_CORES=8`` at commit c78c4dd built it with eight threads from route-7's
final database (``make revb``) and then ran its whole sign-off and the own
checks. The script is the one of the trial on route-4 (revb-1,
runs/07-revision-b-trial.rst) with two changes from the review of its plan
(doc/design_review.rst, B2 and B4): ``res_ready`` and ``res_valid`` take
the north end of the east span, and hold is repaired to the flow's margin
of 0.05 ns. The cell bound is 4% of route-7's 78,404 instances (3,136).

.. image:: img/09-revision-b.png
   :width: 420

Edits
-----

From build/revb/reports/5_revb.txt::

    result pins: 66 on Metal3 at the east edge, y 1265.04 to 1428.84 um, pitch 2.52 um (channel 1162.30 to 1531.95 um)
    frozen: 2963 clock nets and the 13237 cells on them, registers and SRAMs
    cells: 1 added, 67 sized, 58 moved, 0 removed of revision A's 78404 (0.08% added or moved)
    nets routed again: 136

The ECO added one ``sg13g2_buf_8`` at the ``res_ready`` pin, sized the 65
result output buffers to ``sg13g2_buf_4`` and two cells of ``res_ready``'s
fan-out, and found no hold to repair. The router ended with no marker and
no antenna violation.

Timing
------

Slack in ns in functional mode with revision B's constraints (4.35 ns on
both streams). The first column is the ECO session with the pins moved and
every wire estimated from placement, the second the same session after the
edits with route-7's extraction on every unchanged net, the third the flow's
extraction of the result (build/revb/logs/6_timing_func.log).

==============================  ===========  ===========  ===========
Path                            Pins east,   After the    Extracted
                                before the   edits
                                edits
==============================  ===========  ===========  ===========
``res_ready`` in, slow          +0.255       +0.324       +0.621
``res_data``, ``res_valid``     +1.572       +3.250       +2.969
out, slow
``cmd_data``, ``cmd_valid``     +2.193       +2.008       +1.984
in, slow
``cmd_ready`` out, slow         +3.239       +3.456       +3.481
worst hold, fast                +0.031       +0.083       +0.083
==============================  ===========  ===========  ===========

Unlike route-4, route-7 already met 4.35 ns on ``res_ready`` with the pins
moved (+0.255 ns estimated), since its result registers lie nearer the
mean clock arrival. The binding path after the ECO, from the flow's report::

    7.486 v res_ready (in)
    7.649 v res_ready_east26958/X (sg13g2_buf_8)
    8.371 v hold23531/X (sg13g2_dlygate4sd3_1)
    8.870 ^ _180421_/Y (sg13g2_nor2b_1)
    9.930 ^ place9355/X (sg13g2_buf_2)
   10.266 v u_result.res_data[40]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   10.887   data required time

Sign-off
--------

``make signoff-b`` ran ``signoff run signoff/acq_engine_b.toml --record``
and then the own checks. The whole run took 50 minutes with the ECO, and
ended with::

    SIGNOFF PASS acq_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check passed on the clock tree, the logic, the outline, the
ports and the other pins, and the goal on added and moved cells read 59
against 3,136. Equivalence with revision A's netlist and the RTL comparison
passed. The own checks passed::

    PASS  cells  1 added and 58 moved of revision A's 78404 instances (0.08%, at most 4.0%); 67 sized, 0 removed; fill not counted
    PASS  clock_tree  2963 clock nets in revision A, 2963 in revision B, 0 differ in driver, sinks, cells or places
    PASS  result_pins  66 result pins, 0 outside the east edge's span of 1162.30 to 1531.95 um on Metal3; closest pitch 2.52 um
    PASS  port_registers  43 ports, worst 45.0 um (smp_q[0] to sample_q_pin\[0\]$_DFF_P_), at most 150 um; 0 ports beyond
    PASS  revision_b_result  worst setup slack at 4.35 ns in and out: slow +0.395 ns, fast +2.398 ns

The scan shift flushed all eight chains of revision B's netlist. The target
report passed on skew (0.532 ns) and on the SRAM lead, which revision B
inherits unchanged, and on the port registers of the pins that stay; the 66
result registers keep revision A's places and clock leaves, about 1.2 mm
from the new pins, as the frozen tree requires.

==============================  ====================  ====================
Figure                          Revision A (route-7)  Revision B (revb-2)
==============================  ====================  ====================
setup, func, slow               +0.769 ns             +0.620 ns
``res_ready`` at 4.35 ns        not timed at 4.35 ns  +0.620 ns (binding)
hold, fast                      +0.083 ns             +0.083 ns
setup, shift, slow              +2.619 ns             +2.619 ns
clock skew, latency             0.580 ns, 2.97 ns     0.580 ns, 2.98 ns
port skew                       0.119 ns              0.118 ns
placed cells                    78,395                78,396
cell area                       1.2832 mm2            1.2837 mm2
wire                            3.435 m               3.511 m
power on the workload           73.6 mW               73.7 mW
static IR drop                  0.08% (0.97 mV)       0.08% (0.97 mV)
DRC, LVS                        clean                 clean
cells added, moved              none                  1, 58 (59 of 3,136)
cells resized, removed          none                  67, 0
nets rerouted                   none                  159
==============================  ====================  ====================

``make handoff-b`` wrote revision B's views into build/handoff_b/ from this
database, and their check passed (10 views, 131 signal ports).

Not run
-------

``signoff run signoff/acq_engine_b.toml --release`` on the same database
ended with ``SIGNOFF PASS acq_engine_b: 31 passed``, and the same for
revision A on route-7 with ``SIGNOFF PASS acq_engine: 30 passed``. ``make
signoff`` as one command for both revisions has not been run from a clean
checkout.
