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
