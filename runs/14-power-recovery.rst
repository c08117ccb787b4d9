Release 1.1: power and area recovery (route-16 to route-19)
===========================================================

Release 1.0.1 (route-12, runs/13-release.rst) drew 74.14 mW on the
workload. Sign-off's power check splits it into 21.12 mW in the clock
network, 31.56 mW in the registers, 12.62 mW in combinational cells and
8.83 mW in the SRAMs. Read by instance (scripts/power_report.py on
route-12's sign-off folder), the clock network's share was mostly the leaf
trees:

=====================  ======  ===========  =====================================
Level                  Cells   Power (mW)   Cells by kind
=====================  ======  ===========  =====================================
spine                  4       0.128        ``sg13g2_buf_16``
branches               28      0.736        ``sg13g2_buf_16``
branch taps            18      0.338        ``sg13g2_buf_16``, ``sg13g2_buf_8``
pad buffers            263     1.383        ``sg13g2_buf_4``
leaf trees             2,635   17.145       2,631 ``sg13g2_buf_8``
dummy loads            1,214   1.307        ``sg13g2_buf_2`` to ``sg13g2_inv_8``
clock gates            30      0.063        ``sg13g2_slgcp_1``
=====================  ======  ===========  =====================================

An instance's power includes the switching of the net that it drives, so a
leaf buffer carries its flops' clock pins. The tree builder had been
offered ``sg13g2_buf_2`` to ``sg13g2_buf_8`` and took ``sg13g2_buf_8`` for
nearly every leaf, at twice the internal energy of ``sg13g2_buf_4``
(0.041 against 0.020 pJ a rising edge at the typical corner). The tree
stage inserted 3,329 hold cells (``RSZ-0032``) and global route 383 more,
all ``sg13g2_dlygate4sd3_1``, with a hold margin of 0.15 ns for every path.

Tree-stage trials
-----------------

The trials ran the clock tree stage alone on route-14's placement, whose
digest is the manifest's, with four threads and the estimated wires. Clock
power here is OpenROAD's at the slow corner with every clock net toggling
at the full rate, so it compares the trials only.

=================================  =================  =================  ===============  =========  ===========
Tree                               Flops, slow        Flops, fast        SRAM lead, slow  Pads       Clock power
=================================  =================  =================  ===============  =========  ===========
release 1.0.1 (1,214 dummy loads)  3.120 to 3.573 ns  1.255 to 1.540 ns  0.999 ns         263 buf_4  not read
no dummy loads                     3.115 to 3.561 ns  1.252 to 1.535 ns  1.020 ns         262 buf_4  31.9 mW
no dummy loads, buf_4 leaves       3.515 to 4.088 ns  1.396 to 1.671 ns  1.014 ns         419 buf_1  21.9 mW
=================================  =================  =================  ===============  =========  ===========

Without dummy loads the flops' earliest and latest arrivals moved by
0.012 ns at most, so no dummy load is needed for the skew or the SRAM lead.
Offering ``sg13g2_buf_2`` and ``sg13g2_buf_4``, or ``sg13g2_buf_4`` alone,
gave the same tree. The leaves are slower, so the insertion grows by about
0.5 ns and the pads by 157, but the pads are the smallest buffer.

The scan chains were then stitched again on the tree without dummy loads
(flow/scan_order.tcl, doc/plan.rst Scan). Hold slack at the fast corner on
the estimate, before any hold repair, counted against the 0.08 ns margin
first tried:

=========================================  ============  ===================  ===================
Order                                      Link length   Scan links under     Other register
                                           (mm)          0.08 ns              inputs under
                                                                              0.08 ns
=========================================  ============  ===================  ===================
as stitched at placement                   190.0         506                  80
allowance 0.115 ns, leaf by arrival        266.7         177                  69
allowance 0 ns, window of 12 leaves        420.8         121                  67
allowance 0.03 ns, leaf by distance        237.6         79                   65
=========================================  ============  ===================  ===================

The last is the committed order. A lower allowance buffers fewer links
but lengthens them much more, and every scan link hangs on a flop's output,
which switches in functional operation too.

The hold margins by class (doc/plan.rst, Implementation) come from
route-14: the change of each endpoint's fast-corner hold slack from its
tree-stage database to its final one with extracted wires (``make
hold-drift``).

Runs
----

=========  =======  ===================  ========  ==========================================
Run        Commit   Build                Cores     What it showed
=========  =======  ===================  ========  ==========================================
route-16   215e32d  working checkout     7 to 14   hold margins of 0.08 and 0.14 ns: 349 hold
           with                                    cells at the tree stage and 165 at global
           0.08 ns                                 route; stopped in detailed routing
route-17   215e32d  second checkout      0 to 6    margins of 0.075 and 0.13 ns: 292 and 175;
                                                   routed, then stopped in the repair stage
route-18   8307f82  fresh clone          7 to 14   the release build (b2ea8fb through the
                                                   repair stage), with revb-11
route-19   8307f82  second fresh clone   0 to 6    a second clean build, with revb-12;
                                                   20 of 20 stage digests equal route-18's
=========  =======  ===================  ========  ==========================================

route-16 and route-17 took their synthesis, floorplan and placement from
route-14's build folder. route-18 and route-19 are fresh clones with empty
build folders, built with eight threads. Through global route, route-17
and a clean build of 215e32d wrote byte-identical databases on different
cores.

route-16's global-route database was reviewed (doc/design_review.rst,
release 1.1 review). ``repair_timing -recover_power``, then run at global
route, had downsized 64 drivers of SRAM inputs to ``sg13g2_buf_1`` and
turned 27 repair buffers into delay cells. route-17, built with it,
missed setup by 1.661 ns after routing, the reset network's recovery by
0.685 ns among it::

    3  0.210  1.326  1.611   7.515 ^ place8259/X (sg13g2_dlygate4sd3_1)
    8  0.160  1.008  1.185   8.700 ^ place8152/X (sg13g2_buf_1)
    4  0.168  1.060  1.098   9.798 ^ place8142/X (sg13g2_buf_1)
    5  0.203  1.283  1.865  11.663 ^ wire23868/X (sg13g2_dlygate4sd3_1)
                                  -0.685   slack (VIOLATED)

b2ea8fb removes the power recovery, takes leaf buffers whose clock pins
slew over 0.15 ns at the slow corner to ``sg13g2_buf_8`` (29 in route-18),
and sets the scan allowance at the slow corner to 0.2 ns.

route-18 began as a clean build of b2ea8fb. Its flow was changed twice
from the ECO stage on, and the stages before were kept, since their inputs
did not change:

- The ECO buffered nine register clock pins for slew, which clocks them
  later, and then repaired hold to 0.02 ns on estimated wires. A scan link
  into one of them, ``g_slice[3].u_slice.first_interval1/SCD``, ended at
  +0.025 ns at the fast corner, under the release's +0.05 ns. With 0.05 ns
  (c056423) it read +0.024 ns and revision B's ECO, repairing it again,
  stopped in the resizer (``RSZ-3009``, no loads for ``insert_buffer``).
  With 0.08 ns (5177890) the ECO timed the link at +0.080 ns, and routed
  and extracted it read +0.030 ns, with no hold cell on it: the estimate
  of the buffered clock path was 0.05 ns early.
- 8307f82 repairs hold again inside the ECO's load rounds, on the routed
  and extracted wires::

      load round 1: worst hold 0.027 ns, margin 0.050 ns
      [INFO RSZ-0032] Inserted 1 hold buffers.
      load round 1: nets routed again: 8
      load round 2: worst hold 0.078 ns, margin 0.050 ns

route-19, a fresh clone of 8307f82 built on the other cores at the same
time, wrote every database of both revisions identical byte for byte to
route-18's. flow/manifest.sha256 is now written from route-18 (``make
manifest``), and ``make check-repeat`` on route-19 passed all 20 stage
results::

    PASS  acq_engine_b 6_final gds
    repeat: 20 passed, 0 failed

Hold cells by stage
-------------------

========================  ===========================  ==================
Stage                     route-12 (release 1.0.1)     route-18
========================  ===========================  ==================
tree                      3,329                        292
global route              383                          238
repair (extracted)        0                            7
ECO                       0                            109
========================  ===========================  ==================

route-18's repair stage read one endpoint at -0.021 ns of fast-corner hold
after extraction and took it to +0.040 ns, with 15 cells changed and 27
nets routed again and no router marker. The scan order of route-18's tree
stage lengthened the scan links from 190.0 to 237.5 mm and judged 572
links unsafe before and 116 after; the global route stage of route-18 had
no overflow.

Sign-off
--------

.. image:: img/14-route-18.png
   :width: 420

route-18 and revb-11 were signed off on the same build folder, side by
side: revision A by ``make signoff-a`` in route-18's clone on cores 7 to
14, and revision B by ``signoff run signoff/acq_engine_b.toml --record`` in
a second checkout of the same commit on cores 0 to 6, whose recorded rows
were merged into runs/signoff.csv. A dry run of ``make signoff-a`` had
started revision A's sign-off once before, because the recipe line calls
``$(MAKE)``. That run recorded the same figures, and the second run's report
stands. The own checks of both revisions ran as their make targets.

::

    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS acq_engine_b: 31 passed; not applicable: levels, faults, record

Power on the workload (sign-off's ``power`` check, typical corner, the
locked workload), split by scripts/power_report.py:

========================  ================  =============  =============
Figure                    route-12 (1.0.1)  route-18 (A)   revb-11 (B)
========================  ================  =============  =============
total                     74.14 mW          65.49 mW       65.54 mW
clock network             21.12 mW          13.18 mW       13.19 mW
registers                 31.56 mW          31.52 mW       31.52 mW
combinational             12.62 mW          11.97 mW       11.99 mW
macros                    8.83 mW           8.83 mW        8.83 mW
leaf trees                17.15 mW          10.99 mW       11.01 mW
pad buffers               1.38 mW           0.89 mW        0.89 mW
dummy loads               1.31 mW           0              0
hold and delay cells      3,712, 0.90 mW    654, 0.24 mW   654, 0.24 mW
cell area                 1,286,626 um2     1,199,777 um2  1,200,275 um2
logic cells after layout  77,275            73,180         73,181
========================  ================  =============  =============

The spine, branches and taps of the trunk draw 1.2 mW, as before, and the
30 clock gates 0.06 mW. The sinks' own power, 31.5 mW, is the registers'
clock pins and is the largest share left. On the workload each slice's
datapath gate lets the clock through in 58.8% of the cycles (1,092
registers), its sample gate in 6.9% (318), its NCO gate in 2.3% (35) and
its work gate in 0.1% (288). The command decoder's gates pass 0.2%. 1,633
``clk`` registers and the 92 ``fe_clk`` registers have no gate. Among them
the register groups that are clocked while their value stays are the
weight window (96 registers, changing in 20.9% of cycles), the result
skid and output registers (64 each, 1.7%), the four result queue words
(54 each, 0.4%), the sequencer's peak word (52, under 0.1%), and the code
generator's word and address registers (32 each, 0.3 to 0.4%). The
registers' 31.5 mW over about 4,300 registers clocked in every cycle (the
gated ones weighted by their gates' rates) is about 7 uW a register, so a
clock gate on the 344 result queue, skid and output registers would spare
an estimated 2 mW. It is an RTL change, which this release does not make.

Other sign-off and own figures:

===============================  ================  ===============  =============
Figure                           route-12 (1.0.1)  route-18 (A)     revb-11 (B)
===============================  ================  ===============  =============
setup, slow, func                +0.591 ns         +0.332 ns        +0.332 ns
hold, fast                       +0.093 ns         +0.078 ns        +0.078 ns
result path at 4.35 ns (own)     +0.472 ns         +0.486 ns        +0.467 ns
command at 4.35 ns (own)         +2.577 ns         +2.561 ns        +2.561 ns
port registers' clock skew       0.186 ns          0.298 ns         0.299 ns
skew at the flops, slow (own)    0.517 ns          0.605 ns         the same tree
SRAM lead, slow (own)            0.86 to 0.96 ns   0.88 to 0.95 ns  the same tree
static IR drop                   0.086%            0.070%           0.070%
cells added or moved by the ECO  none              none             0.085%
===============================  ================  ===============  =============

The setup slack fell from +0.591 to +0.332 ns, above the release's
+0.30 ns. The worst path is the read of a grid word into the peak tracker
(``g_slice[0].u_slice.grid_read[23]`` to ``u_tracker.peak2_value[20]``),
whose clock pins carry the longer, slower leaf trees and their derates.

Hand-off views against release 1.0.1's (``make compare-views``): the
outline, all 131 signal pins and both supply pins are unchanged in both
revisions, and the models have the same 133 pins and 129 arcs. The timing
tables moved with the insertion::

    clk          max_clock_tree_path  cell_rise        +0.541
    cmd_data[*]  setup_rising         rise_constraint  -0.506
    res_data[*]  rising_edge          cell_rise        +0.791
    scan_in[*]   setup_rising         fall_constraint  -0.955
    PASS  liberty_slow_timing  largest change 0.955 ns, limit inf ns
    compare_views: 0 failed

The script then kept only the last timing group of each pin, so it counted
the pins with arcs, and the hold arcs and the minimum clock tree paths went
uncompared. doc/integration.rst (Open items) gives the comparison arc by
arc, with the hold arcs.

``.ci/run`` in a fresh clone of 42448e4 with an empty HOME passed all ten
checks in 594 s, the comparison of hand-off views with a moved pin among
them. Not run on release 1.1: ``signoff run --release`` and a whole ``make
signoff`` in one command.
