Release 2.0 development: the 125 MHz grade
===========================================

Release 2.0 clocks the engine at 125 MHz (8.0 ns) from the chip's system
clock. It is a new layout of rtl/, which already holds release 1.3's two
fixes, in the outline and pins of release 1.3, and the 115 MHz grade is the
same layout timed at 8.695 ns. This record covers the development runs
route-27 and route-28 (revision A) and revb-19 and revb-20 (revision B),
built in one development folder with eight threads. The release build, a
clean ``make signoff`` in a fresh clone, is not part of this record.

Starting point
--------------

Release 1.3's routed databases (route-25's fixed copies) were timed at
8.0 ns with sign-off's extraction, STA only. Setup was +0.026 ns on both
revisions and hold +0.074 ns (A) and +0.072 ns (B) at the fast corner, so
nothing failed, but thirteen endpoints lay under the target of +0.20 ns,
all of them register-to-register paths of the sequencer, the code generator
and the coherent shift (doc/plan.rst, Timing budget at 8.0 ns, gives the
classes). The SRAM reads, the read-modify-write paths and the clock-gate
enables kept over 0.8 ns, and the result port at revision B's 4.0 ns kept
+0.215 ns. Nothing pointed at the RTL or the floorplan, so release 2.0 keeps
both and implements rtl/ again with every stage timed at 8.0 ns.

Changes
-------

- The core period stands once for each grade, as ``CORE_PERIOD_NS`` in the
  functional mode of signoff/acq_engine.toml (8.695) and
  signoff/acq_engine_125.toml (8.0). The SDCs, synthesis (ABC's clock),
  every flow stage, the bench (through scripts/grade_design.py), the reset
  check and the gate runs take it from there. Port budgets are 40% and 50%
  of the period, rounded up to 50 ps.
- The flow synthesizes rtl/ directly, and ``make signoff`` signs off the
  final databases of both revisions in both grades, side by side.
- The tree stage's revision B pass and revision B's ECO time the streams at
  half the grade's period. The ECO's setup repair now sizes only cells in
  the streams' cones, with every other cell held, and stops if any other
  cell changed.
- The routed repairs size setup to the 125 MHz target: 0.25 ns in the repair
  stage and 0.22 ns in the ECO stage, against 0.05 and 0.02 ns before.
- The ECO stage holds a 9.4 um clear margin on the edges without signal
  pins (flow/clear_margin.tcl) and routes again the nets that reach into
  it, after route-27's abstract came out 0.48 um wider than release 1.2's.

Trials
------

The first run of the tree stage timed revision B's sizing pass at 4.35 ns,
because flow/revision_b_sizing.tcl still held the 115 MHz budget. It was
stopped during global route, the budget was taken from the period, and the
run went on from the tree stage as route-27.

=========================================  ==========  ==========  =========
route-27, revision A, slow corner          Setup WNS   Worst       Hold,
                                           (ns)        setup (ns)  fast (ns)
=========================================  ==========  ==========  =========
tree stage, after repair (estimate)        0           +0.271      +0.075
global route, repaired (estimate)          0           not read    +0.068
routed and extracted                       -0.277      -0.277      +0.016
repair stage, sized to 0.25 ns             0           +0.139      +0.045
ECO stage, driver and load rounds          0           +0.470      +0.066
=========================================  ==========  ==========  =========

Global route had no overflow (Metal2 46.4%, Metal3 36.1% of the
resources). Once routed and extracted, the peak trackers of slices 1 and 3
missed by up to 0.277 ns. The worst path ran from ``peak2_value[16]``
through an ``sg13g2_inv_1`` driving 224 fF (1.15 ns slew), a
``sg13g2_buf_1`` on 152 fF and a ``sg13g2_nor4_2`` with a 1.05 ns slew, and
its capturing register was clocked 0.31 ns before the launching one. The
repair stage sized it to +0.139 ns and then stopped improving, since it may
not add buffers on the routed database. The ECO stage upsized 125 drivers of
nets over 90% of their load or slew limits, which took the long tracker nets
off their weak drivers, and its setup repair and reroute ended at
+0.470 ns. No placement, clock-tree or RTL change was needed.

Sign-off of route-27 at 115 MHz (``signoff/acq_engine.toml``) gave SIGNOFF
PASS with 30 checks: setup +1.165 ns, hold +0.066 ns fast, 63.65 mW on the
workload and 0.083% IR drop. ``make compare-views`` then failed revision A
against releases 1.3 and 1.2 on the obstruction of every layer, which grew
0.48 um east past release 1.2's extent, to x 2328.625 um. Two nets,
``_088280_`` at x 2328.48 um and ``dump_value[116]`` at 2328.0 um, had been
routed into the east margin by the ECO stage's load rounds, as in release
1.2.1. The clear margin's check (``clear_margin_nets``) finds exactly these
two nets on route-27's final DEF, and route-28 is route-27 from the ECO
stage on, with the margin held.

route-28 and revb-20
--------------------

route-28 is route-27 run again from the ECO stage with the clear margin.
The stage found no net in the band on the repaired database, since the
wires had come from its own load rounds, and its routing left none there
(``nets with wires in the clear margin after routing: 0``). Timing is
route-27's: +0.470 ns setup and +0.066 ns hold at the fast corner after
routed extraction. revb-20 is revision B's ECO on route-28's final
database. After the pin buffer and the output buffers, the ECO's setup
repair held 76,553 cells outside the streams' 348, sized one cell on
``res_ready``'s fan-out, and took the result input from +0.236 to +0.856 ns
at 4.0 ns on its estimate, with the core's worst slack unchanged at
+0.470 ns. On release 1.3's layout at 8.0 ns the same step had sized three
cells, and the result input went from -0.033 to +0.638 ns.

Both LEF abstracts are byte for byte release 1.3's, and ``make
compare-views`` passed all six comparisons against releases 1.3, 1.2 and
1.1. The Liberty models, the SDCs and the scan chain lists of both
revisions are committed at e650415.

Sign-off of the four configurations ran in the development folder on
route-28 and revb-20. The first attempt ran them side by side with two
planted-fix sign-offs, and the machine ran out of memory: the kernel killed
the 115 MHz runs of both revisions. They were run again with fewer runs
beside them, and ``make signoff`` now signs off one revision's two grades at
a time.

===============================  =============  =============  =============  =============
Figure, sign-off                 A, 125 MHz     B, 125 MHz     A, 115 MHz     B, 115 MHz
===============================  =============  =============  =============  =============
verdict                          PASS (30)      PASS (30)      PASS (30)      PASS (30)
setup, slow, func (ns)           +0.470         +0.470         +1.165         +1.165
setup, slow, shift (ns)          +1.734         +1.734         +1.734         +1.734
hold, fast, func and shift (ns)  +0.066         +0.066         +0.066         +0.066
power on the workload (mW)       65.72          65.76          63.65          63.69
clock / registers (mW)           12.92 / 32.81  12.93 / 32.81  12.23 / 31.47  12.24 / 31.47
combinational / macros (mW)      11.42 / 8.56   11.45 / 8.56   11.11 / 8.83   11.14 / 8.83
IR drop (%)                      0.091          0.091          0.083          0.083
port register skew (ns)          0.185          0.184          0.185          0.184
===============================  =============  =============  =============  =============

Power rises by 2.07 mW from 115 to 125 MHz on revision A. The workload is paced by ``fe_clk``, so
the faster core clock shortens it only from 144.8 to 141.5 us, and the rise
goes to the registers (+1.34 mW), the clock network (+0.69 mW) and the
combinational logic (+0.31 mW), while the SRAMs draw 0.27 mW less. The same
layout draws 1.80 mW less at 115 MHz than release 1.3 (65.45 mW), with
fewer repair and clock buffers: cell area 1,209,864 um2 against 1,232,524.

Worst paths at 125 MHz, revision A, by class (sign-off, slow corner):

===========================================  ==========
Path class                                   Worst (ns)
===========================================  ==========
peak tracker, slice 1 (``peak2_value`` into  +0.470
``peak2_phase``)
other register paths (slice 2's product      +0.679
signs into its group sums)
clock-gate enables                           +0.730
coherent shift into the accumulators         +0.800
SRAM read data into its registers            +0.862
result port, ``res_ready`` (3.2 ns)          +1.574
weight fan-out into the product registers    +1.798
code generator                               +1.875
reset recovery                               +1.917
===========================================  ==========

At 115 MHz every class gains the 0.695 ns of the longer period, and the
worst path is the same.

Own checks on route-28 (``make signoff-a``): scan shift through all eight
chains, the four-state reset check at both periods, the target report in
both grades (skew 0.599 ns at the slow corner, SRAM lead 0.876 to 0.969 ns,
result path +0.418 ns at 4.0 ns and +0.763 ns at 4.35 ns on revision A's
estimate), spares (13 checks), the gate runs of ``no_code`` and
``fe_start`` at both periods, and their fault case, which fails on a copy of
the netlist with the fixes undone, all passed. The grade target check of the
125 MHz run and, once it had been run again, that of the 115 MHz run
passed. Revision B's own checks on revb-20 (``make signoff-b``) passed as
well: its bounds against route-28 (``frozen`` 7 of 7, 0.074% of the cells
added or moved, no clock net changed), the target report in both grades
(result path +0.992 ns at 4.0 ns and +1.337 ns at 4.35 ns), scan shift,
spares (worst reach 143.7 um, 2.28% spares) and the gate runs at both
periods. The grade target checks of revision B's runs passed in both
grades.

runs/signoff.csv holds the figures that these four sign-off runs recorded,
and the release build writes them again.

Not run in this record: the release build, ``signoff run --release``, the
manifest and ``make check-repeat``, and the metal-only ECO qualification on
route-28's base. ``make qualify-fix`` was started on route-27's base, and
its sign-off runs were among those that ran out of memory.
