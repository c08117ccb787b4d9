Signed-off run
==============

route-4 is route-3 with the rows cut 2.5 um back from the SRAM ends as well
as 5 um from their sides, and with the ECO stage that sizes drivers 10%
inside the slew and load limits (RTL 16553da, flow as merged in d40f937,
8 threads). Its whole sign-off run (build/signoff/acq_engine, with
``--record``) ended with SIGNOFF PASS: 29 checks passed, and frozen, rebuilt,
levels, faults and record had nothing to judge. runs/signoff.csv holds its
figures.

.. image:: img/06-signed-off.png
   :width: 600

Figures by stage
----------------

From build/flow/reports (slow corner unless named)::

    placed                       setup wns +0.629
    after the tree               setup -0.573 tns -14.3   hold -1.174 slow, -0.518 fast
    after repair (tree)          setup +0.116             hold +0.332 slow, +0.135 fast
    global route                 setup -0.463 tns -12.3   hold +0.278 slow, +0.048 fast
    global route, repaired       setup met                hold +0.430 slow, +0.150 fast
    routed, extracted in flow    setup -0.146 tns -0.80   hold +0.258 slow, +0.042 fast
    after the ECO edits          setup +0.452             hold +0.245 slow, +0.047 fast
    final, extracted in flow     setup +0.451             hold +0.245 slow, +0.047 fast

Global routing ended with no overflow (Metal2 49.1%, Metal3 38.3%, Metal4
16.2%, Metal5 10.0%). The repair stage resized for 13 setup endpoints and one
hold endpoint and routed every net again (antenna rounds: 16, 2, 0 nets). The
ECO split the ``fe_clk`` root, buffered three clock pins that read 0.16 to
0.32 ns at the slow corner, gave stronger cells to the drivers of nets within
10% of their slew or load limit (18 of them had none stronger and stayed
within the limit), changed 95 cells and routed 210 nets again. The router
and the antenna check found nothing.

Sign-off
--------

==========  ==============================================================
Check       Figure
==========  ==============================================================
slack       setup +0.448 ns (func, slow), hold +0.058 ns (fast); shift
            +2.864 ns setup, +0.058 ns hold
electrical  no slew, load or fan-out miss
clocks      clock pin slew 96.5 ps at typical; skew 1.050 ns, insertion
            2.68 ns, port skew 0.354 ns at slow
drc         no marker (the deck's tables, density aside)
lvs         clean, SRAMs as black boxes
routing     no marker, open or short; 3.52 m of wire, 481,322 vias
ir          0.16% (1.87 mV) at the chip's feed points
power       89.0 mW on the workload (clock 35.5, sequential 31.5,
            combinational 13.2, macros 8.8)
placement   78,569 cells, 1.352 mm2, 64.0% with the macros
function    bench, coverage (99.7% lines, 98.8% branches), mutants (96.7%
            and 85.0% in control logic), equivalence, gate-level
            simulation, crossings
==========  ==============================================================

Own checks
----------

``make check-scan`` flushed all eight chains of 6_final.v (9,064 flops) with
no wrong bit, and ``make check-reset-x`` passed. ``make check-targets``
failed on two items:

- clock skew at the slow corner is 1.008 ns (insertion 2.423 to 3.432 ns)
  against the report's bound of a tenth of the period, 0.870 ns. The spread
  is between the gated subtrees: the sample registers behind slice 3's work
  gate arrive earliest and the command registers latest.
- ``res_data[23]``'s register lies 244 um from its pin and 321 um from
  ``res_ready``'s, because the port-register slotting counted a row only
  where a register fitted whole beyond the pin, and sent it 63 rows down.

Utilization (64.0%, 55.91% at the floorplan), the fast-corner and ``fe_clk``
skew, the SRAM clock pins' balance and revision B's budgets (command +2.059
ns, result +0.055 ns at the slow corner with the result pins moved east)
passed.

route-5
-------

A further run took route-4 with three changes: a row counts for a port
register where its pin lies over it, twelve rows are searched, and the clock
tree is built with ``-balance_levels``; the repair stage kept the routed
database at hold +0.047 ns and left that hold to the ECO. Its final
database read setup +0.174 ns and hold +0.035 ns in the flow, and
``check-targets`` passed the port registers (worst 123.6 um, from
``res_ready``) but still failed the skew (0.921 ns). Its sign-off was not
run, so these changes are not part of the committed flow.
