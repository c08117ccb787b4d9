First routed run
================

The placed trial-2 database went through the clock tree, repair at the slow
and fast corners, global and detailed routing on Metal2 to Metal5, antenna
repair, fill and GDS (route-1, RTL 16553da, flow stages as committed in
64900e0, 8 threads). Detailed routing took about 15 minutes a pass.

.. image:: img/03-first-routed.png
   :width: 600

Figures by stage
----------------

Worst negative slack and hold slack in ns, from build/flow/reports
(``*_summary.txt``, ``6_timing_*.txt``)::

    after the tree         slow  setup wns -0.516 tns -17.994  hold wns -0.878
                           fast  setup wns  0.000              hold wns -0.539
    after repair           slow  setup wns -0.049 tns  -0.109  hold wns  0.007
                           fast  setup wns  0.000              hold wns -0.028
    global route           slow  setup wns -0.635 tns -19.985  hold wns -0.206
    global route, repaired slow  setup wns  0.000              hold wns  0.046
                           fast  setup wns  0.000              hold wns -0.037
    routed (estimated)     func  slow  setup 0.229  hold -0.059
                           func  fast  setup 3.515  hold -0.119
                           shift slow  setup 2.823  hold -0.059
                           shift fast  setup 5.871  hold -0.119
    routed, extracted      slow  setup wns -0.455 tns -1.691  hold wns -0.031
                           fast  setup wns  0.000             hold wns -0.109

Global routing ended with no overflow (Metal2 49%, Metal3 39%, Metal4 16%,
Metal5 10% used). The router's checker found 0 markers, and one antenna
violation remained after repair. The database holds 75,488 logic instances
(53,574 after synthesis: the clock tree, hold buffers and repair add 41%),
1,043 antenna diodes and 123,618 fill cells. Utilization after the tree is
63.0% (scripts/report_targets.tcl on 4_cts.odb).

Worst paths
-----------

=====  ======  =====  =================================================  =======
Mode   Check   Corner Path                                               Slack
=====  ======  =====  =================================================  =======
func   setup   slow   ``u_seq.peak_index[1]`` to ``u_seq.peak_word[13]``  +0.229
func   hold    slow   ``g_slice[2].u_slice.phase1[2]`` to the coherent    -0.059
                      SRAM's address
func   hold    fast   ``g_slice[2].u_slice.phase3[5]`` to the             -0.119
                      noncoherent SRAM's address
shift  hold    slow   as func                                             -0.059
shift  hold    fast   as func                                             -0.119
=====  ======  =====  =================================================  =======

The hold misses are all SRAM address and data inputs, which ask for 0.9 to
1.0 ns of hold at the slow corner (review finding R10). With the wires
extracted the slow corner also loses setup (-0.455 ns) against the
placement estimate that the repair used. A repair stage on the routed
database with extracted parasitics (flow/repair.tcl) was started after this
record and its result is not part of it.

Own checks on this run
----------------------

``make check-scan`` on 6_final.v shifted a pattern through all eight chains
(9,064 flops) with no error. ``make check-targets`` on 6_final.odb failed on
two items:

- ten port registers lie more than 150 um from their pins; the register of
  ``smp_valid`` is 1,120 um from the west pin, and those of ``res_ready``,
  ``res_data``, ``res_valid``, ``cmd_valid`` and ``cmd_ready`` 153 to 304 um.
  The placer is free to move them, and nothing yet holds them at the pins.
- with the result pins moved to the east edge for revision B, the result
  paths miss the 4.35 ns budget by 0.201 ns at the slow corner. The command
  paths pass with 2.168 ns to spare.

Clock skew over the registers was 0.743 ns at the slow corner and 0.380 ns
at the fast one, with insertion delays of 2.5 to 3.4 ns (slow).

Sign-off
--------

``signoff run signoff/acq_engine.toml`` on this database (build/signoff/
acq_engine_route1/report.json) ended with SIGNOFF FAIL. Each failing check is
now a row of signoff/pending.

==========  ======  ===========================================================
Check       Result  Figure
==========  ======  ===========================================================
lock,       pass
design,
bench,
coverage,
mutants
gatesim     pass    synthesized and final netlists, random and all-ones starts
size        pass    53,565 logic cells
equiv, rtl  pass
structure,  pass
crossings
placement,  pass    utilization 63.3%
macros,
grid
power       pass    87.6 mW on the workload (clock 34.5, sequential 31.6,
                    combinational 12.6, macros 8.8)
ir          pass    0.13% (1.57 mV), fed over every TopMetal1 pin
corners,    pass    clock skew 0.917 ns, latency 2.77 ns, port skew 0.306 ns
parasitics,
clocks
sdc,        pass
constrained,
exceptions
slack       fail    setup -0.455 ns (func, slow, 14 endpoints,
                    ``u_seq.peak_index[1]`` to ``u_seq.peak_word[13]``);
                    hold -0.031 ns at slow and -0.109 ns at fast (34 SRAM
                    address inputs), in both modes
electrical  fail    9 pins over the slew limit (3.20 ns), 25 over 300 fF,
                    76 ports with no buffer
routing     fail    one VDD to VSS short on Metal5 at (62.9, 325.4) um
antenna     fail    one net, ratio 236 against 200
drc         fail    1,213 markers: TV1.a 308, TV1.b 188, M5.b 157 in the
                    grid's vias; NW.b1 290, NBL.d 240, NBL.c 30 at the SRAM
                    edges
lvs         fail    VDD shorted to VSS
record      fail    no runs/signoff.csv yet
==========  ======  ===========================================================

The IR figure means little as it stands: the grid was fed over all its
TopMetal1 pins, not only where the chip's TopMetal2 straps would cross them.

Repair on the routed database
-----------------------------

flow/repair.tcl then repaired the routed database against the parasitics
that the route-1 sign-off extracted, rerouted along the guides, and
finish.tcl wrote 6_final (final-1). Its whole sign-off run
(build/signoff/acq_engine_final) gave:

=====================  ==================  ==================
Figure                 route-1             final-1
=====================  ==================  ==================
setup, func, slow      -0.455 ns (14)      -1.160 ns (71)
hold, slow / fast      -0.031 / -0.109 ns  +0.072 / +0.022 ns
antenna nets           1                   0
port buffers           76 ports missing    pass
DRC markers            1,213               1,213
supply short           1                   1
cell area              1.323 mm2           1.329 mm2
power                  87.6 mW             87.7 mW
=====================  ==================  ==================

Hold is now met, but setup is worse. The stage's ``repair_design`` sized the
new fan-out buffers on the wire-load estimate (EST-0027), because only the
nets already extracted carried parasitics, so ``sg13g2_buf_1`` cells drive
long nets (fanout25397, 1.36 ns). The next round must size them against
extracted parasitics. The Metal5 short and the DRC markers come from the
floorplan's grid (a via-stack pad of the rail grid overlaps a VSS strap of
the Metal5 grid by 0.05 um) and from rows cut only 1 um back from the SRAM
sides; neither was changed. signoff/pending holds the final-1 figures.
``make repair`` reads the route-1 sign-off's parasitics, so a clean rebuild
must run that sign-off first.
