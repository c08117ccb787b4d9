Second routed run
=================

route-2 took the first routed run's misses back to the floorplan and the
stage scripts (RTL 16553da, flow 69fff2d, 8 threads) and ran the whole
sign-off on its final database (build/signoff/route2). It cleared the supply
short, the LVS short and all but two of the 1,213 DRC markers.

.. image:: img/04-second-routed.png
   :width: 600

Causes and fixes
----------------

The Metal5 short and most DRC markers had one cause. The Metal5 straps were a
grid of their own, 2 um wide at a 60 um pitch, so some of them ran over or
beside a Metal1 rail. Where a TopMetal1 strap crossed such a rail, the rail's
via stack put a Metal5 pad on the strap of the other net (the short), merged
its TopVia1 cuts with the strap's (TV1.a, TV1.b) or came within 0.13 um of
the strap (M5.b). The pad of a rail via stack reaches 0.31 um from the rail's
centre line::

    VDD  Metal5  61.955 324.77 63.885 325.39      rail via-stack pad
    VSS  Metal5  24.02  325.34 2294.22 327.34     strap

The straps now lie at a pitch of 60.48 um (16 rows), each centred on a row,
so they keep 0.58 um from every pad. A KLayout run of the kit's deck (tables
metal1, metaln, topvia1, nwell, nbulay) on the floorplan's grid alone then
found nothing. It also showed that the two middle SRAMs of each side, which
stood abutted, broke M2.b and NW.b along their back edges, since their Metal2
and NWell reach that edge. They now stand 2 um apart. Rows stop 5 um short of
an SRAM's sides instead of 1 um.

Besides these, the run fixed every port register in the rows next to its pin
before global placement, buffered every port before the clock tree, scaled
the platform's wire RC by 1.11 at the slow corner and 0.89 at the fast one,
repaired with 0.1 ns (tree) and 0.2 ns (global route) of setup margin and
0.15 ns of hold margin, and extracted in the flow for the repair on the
routed database instead of reading an earlier sign-off's parasitics.

Figures by stage
----------------

From build/flow/reports (slow corner unless named)::

    placed                       setup wns +0.627
    after the tree               setup -0.398 tns -12.5   hold -0.928 slow, -0.474 fast
    after repair (tree)          setup +0.197             hold +0.302 slow, +0.139 fast
    global route                 setup -0.409 tns -7.4    hold -0.033 slow, -0.039 fast
    global route, repaired       setup met                hold +0.386 slow, +0.148 fast
    routed, extracted in flow    setup -0.029             hold +0.090 slow, -0.027 fast
    final, extracted in flow     setup -0.003             hold +0.198 slow, +0.056 fast

The tree stage added 52 input and 74 output port buffers and 3,582 hold
buffers. Global routing ended with no overflow (Metal2 49.2%, Metal3 38.4%,
Metal4 15.8%, Metal5 9.6%). The first detailed route took 11 minutes and
ended with no marker; one antenna round cleared 19 nets. The repair stage
added 3 hold buffers and routed every net again.

A sign-off timing run on the routed database before repair read setup
-0.063 ns on two endpoints and hold +0.024 ns, against -0.029 and -0.027 ns
from the flow's own extraction. Both use the kit's extraction rules. The
flow scales resistance and capacitance by 11%, where sign-off scales only
the capacitance, by 12%.

Sign-off
--------

``signoff run signoff/acq_engine.toml`` on 6_final ended with SIGNOFF FAIL:
23 checks passed.

==========  ======  ===========================================================
Check       Result  Figure
==========  ======  ===========================================================
routing     pass    no short; the pending row failed only for being stale
lvs         pass    the same
antenna     pass
ir          pass    0.20% (2.44 mV), fed at the 720 VDD and 713 VSS crossings
                    of the chip's TopMetal2 straps
power       pass    88.1 mW on the workload
slack       fail    setup -0.034 ns on one endpoint (``u_seq.peak_index[0]``
                    to ``u_seq.peak_word[17]``); hold +0.074 ns at fast
electrical  fail    2 pins over the slew limit (``_178798_/A2`` 2.73 ns against
                    2.51), 6 over 300 fF, and ``clkbuf_0_fe_clk`` driving 16
clocks      fail    ``g_slice[1].u_slice.last_block4`` clock pin at 172 ps at
                    typical (at most 150): the tree left it on a trunk net
                    598 um from its driver
drc         fail    2 NW.b1 markers at the code SRAM's north corners
record      fail    no runs/signoff.csv
==========  ======  ===========================================================

Clock skew was 0.865 ns and insertion 2.63 ns at the slow corner, cell area
1.351 mm2 (64.0% with the macros), 78,609 placed cells and 3.49 m of wire.

The two NW.b1 markers lie where cells in the row just above the code SRAM's
pin edge, beside its keep-out, came within 1.8 um of the macro's NWell, which
reaches 0.225 um beyond that edge. The rows are now cut 2.5 um back from a
macro's ends as well (route-4). The slew, load, fan-out and clock-pin misses
are what the ECO stage (flow/eco.tcl) was written for.
