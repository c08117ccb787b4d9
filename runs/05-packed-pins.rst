Packed result pins and the ECO stage
====================================

route-3 moved the result pins and tried the ECO stage on a routed database
(RTL 16553da, flow 15f1598 with the repair change of b3cc1ce and the ECO of
b237b61, 8 threads). It was judged by a sign-off run without DRC and without
the function checks (build/signoff/route3).

.. image:: img/05-packed-pins.png
   :width: 600

Result pins
-----------

In route-2 ``res_ready`` sat at the west end of a 411 um result bus and
enabled all 72 result registers, so the farthest lay 302 um from its pin
(scripts/report_targets.tcl, limit 150 um). The result pins are now packed at
five Metal4 tracks (2.4 um) at the east end of the centre column's north
edge, with ``res_valid`` and ``res_ready`` in the middle of the bus. The
revision B result paths, which missed 4.35 ns by 0.330 ns in route-2, then
passed with +0.069 ns after the tree. The register slotting in place.tcl still
sent ``res_data[23]`` 244 um from its pin, because a row counted only where
the register fitted whole beyond the pin, and the pin lay within a register's
width of the rows' east end. That is fixed in route-5.

Repair and ECO
--------------

After routing, the flow's extraction read setup met and hold +0.061 ns at the
fast corner. The repair stage still destroyed and rerouted every wire, and
global routing then stopped inside antenna repair::

    [ERROR GRT-0183] Net _018770_: heap underflow during 3D maze routing.

The stage now copies the routed database unchanged when nothing misses.

The first ECO ran ``repair_design``, which fixed 14 fan-out misses that only
antenna diodes made (sign-off leaves diodes out of fan-out) and sized its new
buffers on the wire load model, since only the extracted nets carried
parasitics::

    fanout26947/X (sg13g2_buf_1)    fanout 8    0.261 pF    1.242 ns
    slack                                                  -0.788 (VIOLATED)

The ECO now gives each driver of a slew or load miss the next stronger cell
of its kind and repairs setup by sizing only. It also split the ``fe_clk``
root (16 loads under two ``sg13g2_buf_16``) and gave three registers whose
clock pins read over 0.15 ns at the slow corner a buffer of their own. It
changed 20 cells and rerouted 45 nets.

==========================  =================  =================
Figure                      repair_design ECO  sizing ECO
==========================  =================  =================
setup, func, slow (flow)    -0.788 ns          +0.497 ns
hold, fast (flow)           +0.061 ns          +0.061 ns
==========================  =================  =================

Sign-off without DRC
--------------------

Setup +0.498 ns, hold +0.049 ns (fast), clocks, routing, LVS, antennas,
equivalence, gate-level simulation, power (89.1 mW) and IR drop (0.15%)
passed. One flop output read 300.8 fF against its 300 fF limit, which the
flow's extraction had read just under the limit, so the ECO now repairs
slew and load 10% inside the limits. Clock skew was 1.018 ns and port skew
0.460 ns at the slow corner. DRC was not run; the rows were still cut only
1 um back from the SRAM ends, so the code SRAM's two NW.b1 markers are
expected there.
