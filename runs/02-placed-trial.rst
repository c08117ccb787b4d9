Placed trial
============

The trial netlist was placed on the planned floorplan with scan flops, clock
gates and the eight scan chains in, and timed at the slow corner with 5%
derates and 0.26 ns of setup uncertainty, ideal clocks and wires estimated
from placement.

.. image:: img/02-placed-trial.png
   :width: 600

trial-1: tree stage A too long
------------------------------

The first placement (RTL 0200f6a) missed the 5% bound::

    tns max -26.404
    wns max -0.810
    Startpoint: g_slice[2].u_slice.high_negate[16]$_DFF_P_
    Endpoint: g_slice[2].u_slice.g_rail[0].group_sum[37]$_DFF_P_
       ...   xnor2 / nand2 / a21oi chain of 49 cells ...
                                     8.895   data arrival time
                                    -0.810   slack (VIOLATED)

Every violating endpoint was a group sum of tree stage A. Each group added the
two Booth multiples of 8 taps and a correction, 17 terms, written as one
accumulation, which synthesis builds as a chain of ripple adders, one behind
the other. Stage B, which added only three group sums, had several
nanoseconds to spare.

trial-2: balanced trees in groups of four
-----------------------------------------

Stage A now sums groups of four taps (9 terms) and stage B sums the six group
sums, both as balanced trees (rtl/add_tree.sv), so the adders of one level
overlap instead of following each other. The pipeline edges are unchanged.
The group registers grow from 3 to 6 per rail. Placed again (RTL 16553da, flow
8ea1be4)::

    tns max 0.000
    wns max 0.000
    worst slack max 0.314
    u_cmd.coherent_shift[0] -> g_slice[1].u_slice.g_rail[1].coherent[3]   +0.314
    u_cmd.coherent_shift[0] -> g_slice[1].u_slice.g_rail[1].coherent[5]   +0.325
    u_cmd.coherent_shift[0] -> g_slice[3].u_slice.g_rail[0].coherent[4]   +0.329

==========================  ==========  ==========
Figure                      trial-1     trial-2
==========================  ==========  ==========
WNS (ns)                    -0.810      +0.314
TNS (ns)                    -26.4       0
logic cells (synthesis)     51,672      53,574
cell area at floorplan      0.979 mm2   1.019 mm2
core (um)                   2294.9 x    2314.6 x
                            1765.3      1780.4
utilization at floorplan    55.89%      55.91%
slice channel / centre      443.1 /     450.6 /
column (um)                 923.9       943.6
==========================  ==========  ==========

The worst path now runs from the coherent shift setting to the coherent sum,
through the variable shifter and the rounding add. The setting is static
during a dwell, but it is timed as a single-cycle path, with no exception.

Density by region
-----------------

Cells over free row area in each region (trial-2, build/flow/reports)::

    region                   cells um2  free um2 density
    centre column north-west    208943    419365   49.8%
    centre column north-east    246495    419365   58.8%
    centre column south-west    179295    370595   48.4%
    centre column south-east    187803    370595   50.7%
    slice 0 channel outer        19933    125458   15.9%
    slice 0 channel inner        61339    125458   48.9%
    slice 1 channel outer        21181    125458   16.9%
    slice 1 channel inner        70988    125458   56.6%
    slice 2 channel inner        51932    125458   41.4%
    slice 2 channel outer         9531    125458    7.6%
    slice 3 channel inner        63693    125458   50.8%
    slice 3 channel outer        12311    125458    9.8%

As the review expected (R8), the placer spreads each slice's products and
trees from the centre column into the inner half of its channel. The outer
halves, along the SRAM pin edges, hold the accumulators and stay below 17%.

Weight fan-out
--------------

The worst path from ``u_weights`` into each slice's product registers
(trial-2)::

    slice 3   arrival 5.446 ns   slack +2.621 ns
    slice 2   arrival 5.377 ns   slack +2.734 ns
    slice 0   arrival 5.299 ns   slack +2.799 ns

The fan-out stays inside the 5.9 ns that the plan budgets for it.

Not run or not judged
---------------------

Hold (the SRAM inputs need 0.9 to 1.0 ns at the slow corner, R10) waits for
the clock tree. Global routing and congestion were not run in these trials.
Placement with the same inputs gave the same result in two runs; an earlier
run at +0.592 ns had different flow settings.
