Designed clock tree
===================

route-4's tree was the tool's own, and the project's target report failed
on it: 1.008 ns of skew at the slow corner between the gated subtrees, and
one result register 244 um from its pin. flow/clock_tree.tcl now builds the
tree described in doc/plan.rst (Clock tree): a spine and seven branches of
``sg13g2_buf_16``, taps for flops, gates and SRAMs, the tool's leaf trees
below the taps, and pad buffers that bring every subtree to the latest
one's mean, with the SRAMs 1.0 ns ahead. The same runs take the die as
frozen at RTL freeze, place the port registers under their pins, extract
as sign-off does and run the antenna rounds from one file.

Both runs below were started by one ``make signoff`` in a fresh clone with
an empty build folder, eight threads on cores 7 to 14.

Trials at the tree stage
------------------------

Before the clean builds the tree was tried on route-4's placement, where
each try of flow/clock_tree.tcl takes about three minutes. Branches by
unit alone put the FIFO's read side and the sample stage, which the placer
had put at the west pins, on the centre branch, 1.3 mm from its tap: those
flops arrived last (4.32 ns, against a target of 3.83 ns) and set the skew
at 0.71 ns. Letting each flop or gate join the branch whose sinks lie
nearest took the latest subtree mean from 3.83 to 3.36 ns and the skew to
0.52 ns. The first balance took a pad buffer for 0.10 ns, overshot by
0.6 ns on the code branch and raised the target with it; the target is now
kept from the first pass, which rounds down, and later passes use the
delay that one buffer gave. The tool took the tap nets for finished trees
(CTS-0105) while ``sg13g2_buf_16`` was in its buffer list, and its
``-clk_nets`` list needs database names in one plain string.

At global route on a placement of the final flow (build run5, four
threads), the target report read a skew of 0.475 ns at the slow corner
and 0.353 ns at the fast one, an SRAM lead of 0.85 to 0.96 ns, and the
port registers at most 123.6 um from their pins, with no overflow.

route-6
-------

route-6 was the first clean build: ``make signoff`` in a fresh clone at
commit 9870fb6 with an empty build folder, eight threads on cores 7 to 14.
The flow reached the GDS in 72 minutes (03:52 to 05:04). After the tree the
slow corner read setup -0.169 ns before repair and +0.143 ns after it, and
the routed database was kept by the repair stage (setup met, fast hold
+0.054 ns). The final stage read setup +0.675 ns and fast hold +0.069 ns.

Its sign-off failed on the data, not on the layout. DRC (3,237 s), LVS,
routing, slack, clocks and the SDC checks passed, but every check that reads
the netlist stopped::

    ERROR: Cannot add cell `\clock_pad23059' because a signal with the same name was already created

and the parasitics check found 210 clock nets partly annotated. The tree's
pad buffers and their nets had been given the same name, and insert_buffer
numbers both from one counter, so 248 nets were named like other buffers.
One net also kept an antenna ratio of 475 after the ECO's two antenna rounds
(24, then 4, then 1 violation). New nets now take a ``_net`` suffix, the
final stage stops on any net named like an instance (it reported 248 on
route-6's database and none on route-4's), and up to four antenna rounds
are made (commit 949b439). The record check also failed, since route-4's
row in runs/signoff.csv was 2% from the new figures, so ``make signoff`` now
records each run (commit 07398d1).

route-7
-------

route-7 is ``make signoff`` at commit 07398d1, started at 05:06. The flow
reached the GDS in 120 minutes (the repair stage repaired hold and routed
again, 31 minutes, and the ECO took 32), sign-off took 40 minutes, and the whole command ended after
161 minutes with SIGNOFF PASS (29 checks passed) and the project's own checks passing.

The tree stage built 258 pad buffers in two passes (226, then 32, at 0.135
and 0.131 ns each) towards a target of 3.319 ns::

    trunk: root at (1187.5, 1792.7), 3 spine stages of sg13g2_buf_16 to (1187.5, 901.5)
    branch slice0  4 stages to (385.4, 1212.4): 110 registers, 0 gates, 4 SRAM pins
    branch centre  4 stages to (1385.8, 1599.4): 848 registers, 15 gates, 0 SRAM pins
    balance pass 1: target 3.319 ns, 226 pad buffers on 41 subtrees, 0.135 ns each

===============================  ===============  ===============
Figure                           route-4          route-7
===============================  ===============  ===============
after the tree, slow setup       -0.573 ns        -0.667 ns
after the tree, worst hold       -1.174 ns        -0.125 ns
hold buffers at the tree stage   3,453            3,141
delay cells before SRAM inputs   990 on 429 pins  36 on 36 pins
global route, slow setup         -0.463 ns        -0.058 ns
global route, overflow           0                0
routed, fast hold (flow)         +0.042 ns        +0.039 ns
final, slow setup (flow)         +0.451 ns        +0.769 ns
final, fast hold (flow)          +0.047 ns        +0.083 ns
sign-off setup, func, slow       +0.448 ns        +0.769 ns
sign-off hold, fast              +0.058 ns        +0.083 ns
sign-off setup, shift, slow      +2.864 ns        +2.619 ns
clock skew (sign-off)            1.050 ns         0.580 ns
clock latency, mean (sign-off)   2.68 ns          2.97 ns
port skew (sign-off)             0.354 ns         0.119 ns
clock pin slew, typical          96.5 ps          99.5 ps
placed cells                     78,569           78,395
cell area                        1.352 mm2        1.283 mm2
wire, vias                       3.52 m, 481,322  3.43 m, 477,682
power on the workload            89.0 mW          73.6 mW
clock power                      35.5 mW          20.7 mW
static IR drop                   0.16%            0.08%
DRC, LVS, antenna                clean            clean
===============================  ===============  ===============

The SRAM lead removed almost every delay cell in front of the macros: the
worst hold after the tree was at a scan input (-0.125 ns at the fast
corner), not at an SRAM. The 3,141 hold buffers that remain sit mostly on
scan paths, where a flop's output feeds its neighbour's scan input with no
logic between. The routed database read fast hold +0.039 ns, under the
flow's 0.05 ns margin, so the repair stage repaired hold and routed again,
and the ECO ended at +0.052 ns before its own edits.

Clock arrival by subtree
~~~~~~~~~~~~~~~~~~~~~~~~

scripts/report_subtrees.tcl on each final database with its extracted
parasitics (route-4 with sign-off's, route-7 with the flow's, which now
equal sign-off's), derates off. Registers behind a clock gate are grouped
by the gate, the others by their unit. Means in ns at the slow corner:

==========================================  =======  =======
Subtree                                     route-4  route-7
==========================================  =======  =======
slice 3 datapath gate (1,092 flops)         2.350    2.939
slice 1 datapath gate                       2.451    2.902
slice 0 datapath gate                       2.510    3.042
slice 2 datapath gate                       2.555    2.968
slice 3 sample gate (318 flops)             2.496    3.034
slice 0 sample gate                         2.869    3.034
result interface, ungated (439 flops)       2.955    2.945
sequencer, ungated (286 flops)              2.967    2.987
command decoder's weight gate 1             3.055    2.884
command decoder's base gate (16 flops)      3.211    3.095
SRAM clock pins (17)                        2.753    2.015
earliest flop                               2.200    2.713
latest flop                                 3.250    3.293
skew at the slow corner                     1.050    0.580
skew at the fast corner                     0.441    0.300
==========================================  =======  =======

In route-4 the subtree means spread over 0.86 ns and the big datapath
subtrees came first. In route-7 they spread over 0.22 ns, and the skew
that is left lies inside the subtrees, the largest in slice 3's datapath
tree (2.767 to 3.263 ns), where the tool's leaf tree spans 1.2 mm. The
SRAMs lead the flops' mean (2.98 ns) by 0.97 ns at the slow corner and by
0.41 ns at the fast one.

Worst paths
~~~~~~~~~~~

The worst setup path at the slow corner (sign-off's report) runs from a
command register behind the dwell gate, padded by seven buffers, to a
coherent register of slice 2 behind its datapath gate::

    3.0369 ^ u_cmd.coherent_shift[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    5.0429 ^ place9045/X (sg13g2_buf_4)            fan-out to the four slices
   10.2068 ^ g_slice[2].u_slice.g_rail[0].coherent[0]$_DFF_P_/D
            0.7692   slack (MET)

The worst hold path at the fast corner is a scan connection from a
datapath flop of slice 3 to a fill-buffer flop behind its sample gate, with
no logic between them::

    1.2172 ^ g_slice[3].u_slice.g_rail[1].g_group[2].terms[24]$_DFF_P_/CLK
    1.3866 v g_slice[3].u_slice.fill[193]$_DFFE_PP_/SCD
    1.3811 ^ g_slice[3].u_slice.fill[193]$_DFFE_PP_/CLK
            0.0826   slack (MET)

In route-4 the worst setup path was an SRAM read (+0.448 ns), which the
lead has moved away from the top of the list.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

The trials at the tree stage ran with four threads and are not part of
any record row. ``make handoff`` was run on route-7 after the sign-off,
not as part of it.
