Matheson-ACQ specification
==========================

Matheson-ACQ is the acquisition engine of a GNSS receiver. It searches four
Doppler bins at once over 512 code phases each, against the primary code of a
Galileo E1 (CBOC) or GPS L1C (TMBOC) signal, and reports the two strongest
code phases of each bin. It is one flat block in IHP SG13G2 with nine SRAM
macros, in two speed grades: 125 MHz and 115 MHz. One layout of each
revision serves both grades. The behaviour at the ports is specified in
doc/interface.rst; this page gives the structure, the pipeline, the sizes and
margins that follow from them, the floorplan and the clocking.

Parameters
----------

=============  ========  ======================================================
Name           Value     Meaning
=============  ========  ======================================================
``TAPS``       24        taps of each slice and samples in a block (accepted
                         range 24 to 40, chosen by the trial synthesis,
                         runs/01-trial-synthesis.rst)
cells          53,600    logic cells after synthesis, buffers and ties
                         aside (trial-2); the first plan of 33,000 was
                         corrected from the trial, since 24 taps is the
                         smallest accepted size
slices         4         Doppler bins searched at once
phases         512       code phases per bin
=============  ========  ======================================================

The RTL is frozen at commit 16553da. A later change needs a reason from a
report, a review finding or a failing test.

Units
-----

==================  ============================================================
Module              Function
==================  ============================================================
``acq_engine``      top: port registers, reset synchronizers, sample stage
``sample_fifo``     8-word Gray-pointer FIFO from ``fe_clk`` to ``clk``
``cmd_decoder``     packets, configuration registers, code loads, flags
``code_gen``        code memory and the weight of each quarter-chip
``weight_reg``      ``TAPS`` weights, sliding one position a cycle, shared by
                    the four slices
``acq_slice``       carrier wipe-off, sample buffers, products, adder trees,
                    coherent and noncoherent accumulation (four instances)
``peak_tracker``    first and second peak of one slice
``sequencer``       dwells, blocks and phases, reports, dumps and aborts
``result_if``       two-entry output buffer and the choice of the next word
``sram_1p_512x32``  wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist
``sram_2p_512x32``  wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist
``clock_gate``      wrapper of ``sg13g2_slgcp_1``
``sync_2ff``        two-flop synchronizer
``reset_sync``      reset synchronizer with scan bypass
==================  ============================================================

Data flow
---------

Samples enter on ``fe_clk``, are registered at the west pins and written into
``sample_fifo``. The read side takes each word as soon as its write pointer
has been synchronized, and one register stage (the sample stage) passes it
with its count ``N`` to the sequencer and all four slices.

Each slice rotates the sample by its own carrier phase and writes the 6-bit
result into its fill buffer at the position that the sequencer gives. When a
block of ``TAPS`` samples is complete and the previous block has been
evaluated, the fill buffer is copied into the work buffer, and the sequencer
evaluates the block. It first preloads ``weight_reg`` with ``TAPS`` weights
from ``code_gen``, starting at the block's base ``BASE + b TAPS``. It then
issues 512 evaluations, one a cycle, shifting one new weight into
``weight_reg`` after each. At the evaluation of phase ``p`` the register holds
``w[BASE + b TAPS + p + k]`` for ``k = 0`` to ``TAPS - 1``.

Pipeline
--------

Edges are counted from the cycle in which ``weight_reg`` holds the window of
phase ``p`` (E0).

====  ===========================================  ==============================
Edge  Coherent path                                Noncoherent path (last block
                                                   of an interval)
====  ===========================================  ==============================
E1    product registers, 2 x ``TAPS`` products
E2    tree stage A, groups of 4 taps summed;
      coherent read address p sampled by the SRAM
E3    tree stage B (partial sums ``PI``, ``PQ``);
      coherent read data registered
E4    coherent sum registered                      noncoherent read address p
                                                   sampled
E5    coherent write of p                          envelope and noncoherent read
                                                   data registered
E6                                                 noncoherent sum registered
E7                                                 noncoherent write of p, first
                                                   peak updated
====  ===========================================  ==============================

A weight therefore reaches its coherent write at E5, within the required
seven edges. Within a block each SRAM port sees rising addresses, and the read
and the write of one address are three edges apart, so the two ports of a
macro never meet on one address. Between blocks an address is written at
least ``TAPS + 500`` cycles before it is read again.

Widths
~~~~~~

=================  ======  =================================================
Value              Bits    Reason
=================  ======  =================================================
wiped sample       6       ``sat6`` of a 4-bit sample times a table entry of
                           magnitude 3 or less
weight             4       signed table entry
product            10      6 x 4 bits signed, registered as two 7-bit
                           radix-4 Booth multiples and their signs
group sum          12      four products, at most 1,024
partial sum        15      ``TAPS`` x 256 at most, 10,240 for 40 taps
coherent value     16      saturating, per rail
envelope           16      at most 32,768 + 16,384
noncoherent value  24      256 intervals of at most 49,152 stay below 2^24,
                           so the 32-bit limit is never reached and the top
                           byte of a grid word is 0
=================  ======  =================================================

The weight register lies about 1.6 mm of route from the farthest product
register, which leaves about 2 ns of logic in the E1 cycle. The product is
therefore registered as its two Booth multiples, which need only a selection,
and tree stage A adds them. Both tree stages are balanced trees of adders, so
the ripple adders of one level overlap.

Cycle budget
------------

A sample lasts four ``fe_clk`` cycles, 244.38 ns, which is 28.1 core cycles
at 115 MHz and 30.5 at 125 MHz. The slower grade binds. A block of ``TAPS``
samples arrives in 28.1 ``TAPS`` cycles, 674 at 24 taps.
Its evaluation takes ``TAPS`` cycles of preload, 512 evaluations and 7 cycles
of drain, plus a few cycles to start the code generator and to swap the
buffers, and doc/interface.rst bounds the whole at ``TAPS + 530`` cycles, 554
at 24 taps. The block therefore has at least 120 cycles (18%) in hand at the
nominal rates (179 cycles, 24%, at 125 MHz), and the fill buffer takes the
next block's samples while the work buffer is evaluated. Beyond this budget, the
function depends on the ratio of the two clocks only through the minimum
sample spacing of six ``clk`` periods that doc/interface.rst (Sample input)
states, which covers the buffer swap at a block's end and the FIFO's need for
at least two core edges between two ``fe_clk`` edges. At 16.368 MHz any two
samples are at least 7.0 (115 MHz) or 7.6 (125 MHz) core cycles apart.

With every slice completing one partial correlation of ``TAPS`` samples per
cycle, the engine holds 4 x 512 = 2,048 code-Doppler hypotheses in real time.

Memories
--------

=============================  ==================================  ===========
Instance                       Use                                 Ports
=============================  ==================================  ===========
``u_code.u_ram``               code chips, one bit each            one read
                                                                   every 32
                                                                   chips
``g_slice[s].u_slice.u_coh``   coherent I and Q, 16 bits each      A reads, B
``_ram``                                                           writes,
                                                                   every phase
``g_slice[s].u_slice.u_nc``    noncoherent grid, 32 bits           A reads, B
``_ram``                                                           writes, in
                                                                   the last
                                                                   block of an
                                                                   interval
=============================  ==================================  ===========

The code memory is RM_IHPSG13_1P_512x32_c2_bm_bist (416.6 x 191.3 um) and the
eight others RM_IHPSG13_2P_512x32_c2_bm_bist (about 685 x 220 um), 1.285 mm2
in all. ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST inputs to 0 and the
bit masks to all ones.

SRAM read budget
~~~~~~~~~~~~~~~~

At the slow corner the two-port macro gives read data 6.63 ns after its clock
with a 0.15 ns clock slew, 6.96 ns with the 5% late derate. At 8.0 ns the
period less the setup uncertainty leaves 7.74 ns, and a scan flop's setup of
about 0.34 ns leaves about 0.44 ns for the wire from the pin to the register,
to which the macros' clock lead of about 1.0 ns is added (Clock tree). Every
read data bit is therefore captured by a register at the macro's pin edge,
with no gate or mux in front of it. Address, write data and enables are
launched from registers and have over 5 ns of setup slack, but the macro asks
for 0.9 to 1.0 ns of hold on them at the slow corner, which hold repair
provides with delay cells.

Resets
------

Both resets are active low and asserted asynchronously.

================================  =========  ==================================
Synchronizer                      Clock      Clears
================================  =========  ==================================
``u_core_reset_sync`` (rst_n)     clk        all core state, the FIFO read side
``u_wr_reset_sync`` (rst_n)       fe_clk     the FIFO write side
``u_fe_reset_sync``               fe_clk     the sample input registers
(rst_n and fe_rst_n)
``u_fe_reset_seen`` (fe_rst_n,    clk        nothing; it is a two-flop
sync_2ff)                                    synchronizer that tells the
                                             sequencer to end a dwell
================================  =========  ==================================

Only ``rst_n`` resets the FIFO, on both sides at once, so both pointers
restart at zero together and no multi-bit Gray change is ever sampled.
``fe_rst_n`` never clears a ``clk`` register asynchronously: it reaches the
core only through ``u_fe_reset_seen``, so a front-end reset that falls near a
``clk`` edge cannot leave some core registers updated by a sample and others
not. It blocks new samples at once through ``u_fe_reset_sync``, which leaves
the FIFO pointers and the sample count untouched.

The minimum length of either reset is 200 ns. Three ``fe_clk`` periods
(183.3 ns) let the two-flop synchronizers on ``fe_clk`` capture the reset
whatever its phase, and the ``clk`` synchronizer needs far less. In
``scan_mode`` the reset synchronizers pass the reset pins straight through.

Clocks and constraints
----------------------

==========  =========  ==========  ==============================================
Clock       Mode       Period      Source
==========  =========  ==========  ==============================================
``clk``     func       8.0 ns      port ``clk``, 125 MHz grade
``clk``     func       8.695 ns    port ``clk``, 115 MHz grade
``fe_clk``  func       61.09 ns    port ``fe_clk``, asynchronous to ``clk``
both        shift      50 ns       scan shift at 20 MHz
==========  =========  ==========  ==============================================

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in both modes, with
5% early and late derates on cells and nets. Port budgets count from the mean
clock arrival at the port registers, with an ``sg13g2_buf_4`` driver and a
20 fF load: 27 ns on the sample inputs (``fe_clk``), 40% of the core period on
the command and result streams (``clk``), rounded up to 50 ps (3.2 ns at
125 MHz, 3.5 ns at 115 MHz), and 20 ns on the scan ports in ``shift``. The
register of each command and result port is also held to revision B's half
period (4.0 ns, 4.35 ns) by the project's own report.

The core period stands once for each grade, as the variable
``CORE_PERIOD_NS`` of the functional mode in the grade's sign-off
configuration (signoff/acq_engine_125.toml, signoff/acq_engine.toml).
constraints/func.sdc reads it from the environment and stops without it. The
flow reads the 125 MHz configuration's (scripts/grade_period.py), for the SDC
of every stage and for synthesis, and scripts/grade_design.py writes each
configuration's design description with that period for the bench.

The only crossings are the FIFO's Gray pointers, its data words, the
front-end reset into ``clk`` and the core reset into ``fe_clk``. Each crossing
path is bounded by ``set_max_delay -ignore_clock_latency`` of one core period,
at most 8.0 ns (8.0 ns in both grades), so all bits of a Gray pointer land
within one cycle of the destination clock. Hold is not checked on them because
the two clocks are asynchronous. A FIFO word is written at least two core
cycles (16 ns at 125 MHz) before the synchronized pointer lets the read side
take it, so the 8.0 ns bound on the words also holds at the faster grade.

``scan_en`` is free in the flow's SDC and switches a tester period (50 ns)
ahead of the next edge. Its paths to ``clk`` registers get five core cycles
(40 ns at 125 MHz), which stays inside the tester period in both grades.

Clock gates (``sg13g2_slgcp_1`` through ``clock_gate``) hold the fill buffer
and carrier oscillator of each slice (enabled once a sample), the work buffers
(once a block), the configuration registers, and each slice's datapath while
it is idle. Their test enable is ``scan_en``.

Timing budget at 8.0 ns
-----------------------

The 125 MHz grade takes 0.695 ns from every core path and 0.3 ns from the
command and result budgets of revision A (0.35 ns in revision B). Release
1.3's routed databases timed at 8.0 ns with sign-off's extraction (STA only,
slow corner, functional mode) show where that bites:

===========================================  ==========  ==========  =========
Path class                                   Worst,      Worst,      Under
                                             rev. A      rev. B      +0.20 ns
===========================================  ==========  ==========  =========
peak index into the peak word (sequencer)    +0.026      +0.026      2
code position into the code word             +0.041      +0.041      5
coherent shift into the accumulators         +0.148      +0.148      6
weight fan-out into the product registers    +0.234      +0.234      0
result port, ``res_ready`` into the result   +1.292      +0.215      0
registers (3.2 ns, 4.0 ns)
noncoherent read data into the peak tracker  +0.839      +0.839      0
SRAM read data into its registers            +0.973      +0.973      0
clock-gate enables                           +0.923      +0.923      0
command port paths                           +2.885      +2.082      0
reset recovery                               +2.174      +2.174      0
===========================================  ==========  ==========  =========

Thirteen endpoints lie under +0.20 ns, and none fails. Every class that
binds is a register-to-register path that repair at 8.7 ns had no reason to
speed up, and the SRAM, read-modify-write and clock-gate classes keep over
0.8 ns. Release 2.0 is therefore a new implementation of rtl/ with the same
floorplan, pins, clock tree design and repair steps, closed at 8.0 ns:
synthesis maps for 8.0 ns, and placement, the tree stage's repair and the
routed repairs all time at 8.0 ns. Revision B's sizing pass and its ECO time
the streams at 4.0 ns. No RTL change and no new timing exception were
needed, so the pipeline and every latency of doc/interface.rst stay as they
are.

The targets of both grades are judged on the same layouts:

===========================  ===============  ===============
Target                       125 MHz          115 MHz
===========================  ===============  ===============
setup, slow, functional      +0.20 ns         +0.30 ns
hold, fast, both modes       +0.05 ns         +0.05 ns
result path at half period   +0.20 ns         +0.30 ns
(revision A's estimate)
clock skew at the flops      10% of period    10% of period
power on the workload        72.0 mW          66.15 mW
static IR drop, each rail    3%               3%
===========================  ===============  ===============

Sign-off judges each configuration against the locked limits, and
``make check-grade-targets-NAME`` judges the first, second, fifth and sixth
rows from the figures of the sign-off run NAME. ``make check-targets`` and
``make check-targets-115`` judge the rest on the final database.

Floorplan
---------

The die is 2337.6 x 1803.06 um (4.215 mm2). It was sized when the RTL was
frozen, from the scan-replaced netlist without the buffers that synthesis
inserts, for 56% utilization counted as standard-cell plus macro area over
core area, in a 1.3:1 rectangle with the long side east-west, and it is now
a fixed input of the floorplan (``DIE_AREA``). The core lies 11.52 um inside
the die in x and 11.34 um in y, on the routing grid, so it is
2314.56 x 1780.38 um, and the floorplan reports the utilization that it
gives (55.91% for the frozen netlist).

Slices 0 and 1 take the west side and slices 2 and 3 the east side, 0 and 2
to the north. Each slice's coherent SRAM lies on the outer core edge and its
noncoherent SRAM toward the middle, pin edges facing each other, so that the
core height is four SRAM heights (4 x 220 um) and two channels of 449.6 um.
The two middle SRAMs of each side stand back to back, 2 um apart, because
their Metal2 and NWell reach the back edge and abutted macros break the
Metal2 and NWell spacing rules. The SRAMs are flush
with the west and east core edges and are mirrored about the x axis (MX)
where their pins must face north, never rotated by 90 degrees. The centre
column between the two sides is 943.6 um wide and holds the shared logic,
with ``weight_reg`` at the die centre. The code SRAM lies at the south edge of
the centre column with its pins facing north.

Every SRAM pin edge has a 40 um hard keep-out. Rows stop 5 um short of an
SRAM's sides and 2.5 um short of its ends, since the macro's NWell reaches
its edges (0.225 um beyond the pin edge) and the NWell and nBuLay spacing
rules ask for up to 3.2 um. Each channel's mouth at the
centre column has a 25 um soft blockage, so that the global placer does not
pack logic where all of the slice's signals pass, while repair buffers may
still go there.

=======================  ====================================================
Pins                     Place
=======================  ====================================================
``clk``, ``rst_n``       north, centre
command stream           north, west half of the centre column
result stream            north, east end of the centre column, 2.4 um apart
sample input             west, in slice 1's channel, with ``fe_clk`` and
                         ``fe_rst_n``
scan ports               south, west of the code SRAM
=======================  ====================================================

Every register behind a command, result or sample input, and every register
that drives one of their outputs, is fixed in the nearest of the twelve rows
that lie under its own pin before global placement, and is released to the later stages once the
placer has built the logic around it. There are 115 such registers. Each
switching port gets a buffer before the clock tree. ``res_ready`` enables all
72 result registers, so it lies in the middle of the result pins, which are
packed at five Metal4 tracks.

Clock tree
----------

``clk`` enters at the north centre and clocks 8,972 scan flops, 30 clock
gates and the 17 clock pins of the nine SRAMs. Most of the flops sit behind
a gate: each slice's datapath gate clocks 1,092 of them, its sample and work
gates 318 and 288, and the command decoder's gates 15 to 32 each. A tree
built by the tool alone (route-4) put the big datapath subtrees early and
the small gated ones late, 2.42 to 3.43 ns at the slow corner, because it
balances gated branches only coarsely. The tree is therefore built in three
parts by flow/clock_tree.tcl, which finds the clocks, gates and macros by
query.

The trunk is a spine of ``sg13g2_buf_16`` from a root 10 um inside the pin
down the centre column to the die centre, one stage every 300 um or less
(three stages for 891 um). From the centre, seven branches of four
``sg13g2_buf_16`` stages each run to the centre of their sinks: one for
each slice, one for the code generator and its SRAM, one for the sample
stage and the FIFO's read side, and one for the shared logic of the centre
column. A branch runs north or south in the centre column first and then
along its own channel, so that no trunk buffer lands on the middle SRAMs.
The longest branch is about 1.1 mm, which sets the four stages, and every
branch gets the same number so that branches differ only in wire. Flops and
gates are first given the branch of their unit, and then each joins the
branch whose sinks lie nearest, because the placer spreads a unit's
registers beyond its own region (the FIFO's read side sits at the west
pins, in slice 1's channel). The trunk and the upper levels of the tree are
routed on Metal4 and Metal5.

Each branch ends in three taps: one for its flops, one for its clock gates
and one for its SRAMs. Every gate is placed at the centre of the flops that
it clocks, so that a gated subtree is as compact as an ungated one, and its
enable has most of a cycle to cross from the centre column. Below the flop
and gate taps and every gated net, the tool builds the leaf trees with
clusters of at most eight sinks (the library's fan-out limit), a buffer
every 100 um, an ``sg13g2_buf_8`` at the root of each tree and
``sg13g2_buf_4`` below it. Offered ``sg13g2_buf_8`` throughout, the tool
chose it for nearly every leaf, and those leaves drew 17.1 of the 21.1 mW
of the clock network in release 1.0.1 at twice the internal energy of
``sg13g2_buf_4``, which drives eight clock pins within the slew limit. A
leaf buffer whose clock pins still slew over 0.15 ns at the slow corner on
the estimate, the ECO's own trigger, is then taken to ``sg13g2_buf_8``
(29 of them in route-18), since a long leaf net reached 0.42 ns.
The tool's dummy loads are not used. In release 1.0.1 it added 1,214 of
them to even the loads within the leaf trees, and they drew 1.3 mW of their
own. Built without them from the same placement, the flops' arrivals at
the tree stage moved by 0.012 ns at most at either end of their range and
the skew by 0.007 ns (runs/14-power-recovery.rst).
``sg13g2_buf_16`` is kept for the trunk and taps, since the tool takes a
net that one of its own buffers drives for a finished tree.

The subtrees are then balanced. Their mean arrivals at the slow corner are
read with the estimated wires, the latest becomes the target, and every
earlier subtree is delayed by ``sg13g2_buf_1`` buffers at its root (ahead
of its tap, or ahead of its gate's clock pin), about 0.11 ns each. A pad
buffer drives one buffer or gate input, so the smallest buffer serves, at a
third of the internal energy of the ``sg13g2_buf_4`` of release 1.0.1. Three
passes are made, each with the delay that one buffer gave in the last.

The SRAMs are clocked 1.0 ns ahead of the flops' mean at the slow corner.
Their inputs need 0.85 to 1.04 ns of hold after the clock at the slow
corner and 0.34 to 0.40 ns at the fast one, which without a lead took
thousands of delay cells (3,582 in route-2). Their read data appear 6.45 to
6.86 ns after the clock at the slow corner, so the early clock also lengthens the
read margin of about 1.1 ns by the same amount. Address, data and enables
have over 5 ns of setup slack and lose 1.0 ns of it. Read data reach their
registers no sooner than 2.35 ns after the SRAM clock at the fast corner,
far more than their clock lead there (about 0.45 ns) plus a register's hold. The
SRAM taps are driven by ``sg13g2_buf_8`` straight from the end of their
branch, ahead of the flops' leaf trees, and padded to the planned 1.0 ns.

The targets follow from the structure. Eight ``sg13g2_buf_16`` stages of
up to 300 um take about 1.5 ns to a tap at the slow corner, the leaf trees
below the flop taps and behind the gates 1.5 to 2.3 ns, so the flops'
insertion is about 3.2 to 4.1 ns once balanced, and the skew is what one
leaf tree spreads, up to about 0.7 ns for a 1,092-flop datapath tree that
spans 1.2 mm. The insertion is 0.5 ns longer than with ``sg13g2_buf_8``
leaves. The port budgets count from the flops' mean arrival, so the longer
insertion costs them only its derates: an input path carries the 5% late
and early derates on both clock paths with no common part credited, about
0.05 ns more than before, and an output about 0.025 ns. The SRAM taps are
padded to the same lead.

=======================  ===============  ===============  ===============  ===============
Figure                   Target, slow     route-18, slow   Target, fast     route-18, fast
=======================  ===============  ===============  ===============  ===============
insertion at the flops   3.2 to 4.1 ns    3.24 to 3.85 ns  1.4 to 1.9 ns    1.48 to 1.83 ns
skew between flops       0.7 ns at most   0.605 ns         0.4 ns at most   0.344 ns
SRAM lead on the mean    1.0 ns           0.88 to 0.95 ns  about 0.45 ns    0.41 to 0.44 ns
=======================  ===============  ===============  ===============  ===============

route-18's figures are from its final database with extracted wires and no
derates (check-targets, runs/14-power-recovery.rst). Release 1.0.1's tree,
with ``sg13g2_buf_8`` leaves, gave 2.90 to 3.42 ns and a skew of 0.517 ns
at the slow corner.

The project's own report holds the skew between any two flops to a tenth of
the period (0.87 ns) at both corners, and the SRAM lead to 0.75 to 1.25 ns
at the slow corner and 0.2 to 0.7 ns at the fast one. ``fe_clk`` clocks
92 flops at the west pins, and the tool builds its tree from the pin
(about 0.5 ns of insertion at the slow corner).

Power grid
----------

Metal1 rails follow the rows and connect to TopMetal1 straps running
north-south, 2.2 um wide at a pitch of 75.6 um. The TopMetal1 straps are the
block's supply pins. Metal5 straps run east-west, 2.0 um wide at a pitch of
60.48 um (16 rows), and connect to TopMetal1. Each is centred on a row, so
that it keeps its spacing to the Metal5 pads of the rail via stacks at every
TopMetal1 crossing. Over each SRAM a Metal5 grid at a pitch of
24 um crosses the macro's Metal4 supply stripes (``VDD!``, ``VDDARRAY!``,
``VSS!``) and connects them to TopMetal1. TopMetal2 is left to the chip.
Signals use Metal2 to Metal5.

The IR-drop limit of 3% is judged with the grid fed only where the chip's
TopMetal2 straps cross the TopMetal1 pins. Those straps are taken to lie as
the platform's stock grid puts them: east-west, 2.2 um wide, VDD every
75.6 um from 13.6 um above the core's edge, VSS half a pitch above each.
``scripts/power_sources.tcl`` writes the crossings (720 for VDD, 713 for VSS)
into ``signoff/acq_engine.power.toml`` from the floorplan's grid.

Scan
----

Every flop is replaced by a scan flop at the floorplan, before the power grid
is built. After global placement the flops are stitched by location into
eight chains: chain 0 holds the 92 ``fe_clk`` flops and chains 1 to 7 split
the ``clk`` flops evenly (1,281 or 1,282 each in release 1.2.1, and 1,282 or
1,283 once release 1.3's fix has added a flop to chains 4 and 5), so no
chain crosses a clock and none needs a lockup latch. No chain ends on a synchronizer's first stage.
``scan_in[i]`` and ``scan_out[i]`` are the ports of chain ``i``. The clock
gates take ``scan_en`` as their test enable, and ``scan_mode`` bypasses the
reset synchronizers.

Once the clock tree is built, each chain is stitched again in the order of
the tree (flow/scan_order.tcl). It keeps its flops, its ports and its last
flop. The flops of one leaf buffer stay together, walked by distance, since
they are clocked within a few picoseconds of each other. The next leaf is
the first of the following eight in the old walk whose clock comes no later
than the link can absorb: 0.03 ns later at the fast corner and 0.2 ns at
the slow one. On the chains as stitched at placement, a link's hold slack
plus its skew (clock to Q and the wire, less the scan input's hold time
and the 0.05 ns uncertainty) came to at least 0.09 ns at the fast corner on
95% of the links and 0.28 ns at the slow one on 99%. Less the scan links'
hold margin of 0.075 ns (Implementation) that leaves 0.015 and 0.2 ns, and
0.03 ns is taken at the fast corner because it kept the added link length
to a quarter. Where none of the eight qualifies, the
leaf that misses by least is taken and hold repair buffers the link. A
shift link that runs from a later-clocked flop to an earlier-clocked one
holds without a cell, so no lockup latch is used: no chain crosses a clock,
and the links between gated subtrees are either ordered that way or
buffered. The order lengthens the scan links by about a quarter, and the
tree stage's report (4_scan_order.txt) gives each chain's link length and
the links judged unsafe before and after.

Spare cells
-----------

A fix found after the base layers are frozen must be made in metal and vias
alone, from cells that are already placed. The placement stage therefore
adds groups of spare cells (flow/spare_cells.tcl) once the logic is placed,
repaired and legalized, and legalizes the logic again around them. Every group holds the
same mix, chosen from the logic that a late fix in this design would need:
a wrong flag or enable, a missing term in a decode, or one more state bit.

=====================  =====  ============================================
Cell                   Count  Use
=====================  =====  ============================================
``sg13g2_inv_2``       2      inversions, and a constant from a tie
``sg13g2_buf_2``       2      a repeater for a long new connection
``sg13g2_nand2_1``     2      decode terms
``sg13g2_nor2_1``      2      decode terms
``sg13g2_a21oi_1``     2      set and hold terms of a flag
``sg13g2_o21ai_1``     2      clear and enable terms of a flag
``sg13g2_mux2_1``      2      a select, or a flop's enable
``sg13g2_xor2_1``      1      a compare or a parity bit
``sg13g2_sdfrbpq_1``   2      a state or flag bit, with its reset
``sg13g2_antennanp``   4      antenna diode for a long new wire
=====================  =====  ============================================

The flops are the design's own scan flop with reset, so a new state bit
resets like its neighbours. No spare clock gate is placed: a new gate would
have to be inserted into a built leaf, which moves that leaf's arrival, and a
spare flop with a mux serves as an enabled register instead.

Each group's inputs are tied low through tie cells of its own
(``sg13g2_tielo``, at most seven loads each), so that a fix frees an input by
cutting its wire to the tie net. Outputs are left open. The spare flops are
not clocked: their clock pins are tied low like the other inputs, so that
they add no load to the tree and draw only leakage, and they stay in reset.
A fix that uses one connects its clock pin to the nearest leaf net of the
tree and stitches it into a scan chain. Unused spare flops stay out of the
chains. The diodes are tied like
the inputs and are not counted among the spares (see Metal-only fixes for
their use).

The number of groups follows the placed logic. Two percent of the logic cells
at placement, divided by the 17 cells of a group, sets the first count. A
weighted k-means over 20 um bins of logic, seeded from the densest bin,
spreads those groups where the logic is dense. Each bin stands at the mean
of its cells, and each centre is moved to the nearest bin that lies on a row
clear of the SRAMs and keep-outs. Groups are then added at the bin farthest
from any centre until every bin lies within 130 um of one. The signal pins,
moved onto the core's edge, count as bins too, because the tree stage places
a buffer beside some input pins after the groups are placed, where no logic
stood before. In release 1.2 twenty such buffers of the south-edge scan and
clock-control inputs lay up to 201 um from a group. A group takes
three abutting rows of free sites (about 30 by 11 um) nearest its centre,
and is locked there before the logic is legalized again around it, so
that it stays compact. The remaining 20 um of the 150 um reach allows for a
group's own size and for the search for free rows. Each group is named
after the region that most of its nearby registers belong to: a slice's
channel, the sequencer, the command decoder, the result path, the code
generator, the weight window or the centre column
(build/flow/reports/3_spares.txt).

The spares and their ties are locked from the start and set dont_touch once
their supplies are connected, so no later repair, resizing, buffer removal, scan stitching or legalization
moves or changes them. ``make check-spares`` (scripts/report_spares.tcl)
counts them by kind and region against the placement stage's database, and
fails on a spare that was removed, resized, moved, unlocked or connected to
a functional net, on a logic cell more than 150 um from the nearest complete
group, and on spares outside 1.5 to 3% of the logic cells after layout.
``make check-spares-fault`` runs it on a copy with one spare moved, one
resized, one connected and one removed, and one diode connected and one
removed. It also fails a group that does not hold its four diodes. Revision B keeps revision A's spares
(``check-spares-b``).

Decoupling
----------

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed once, at
the global-route stage, before the first detailed route, and they stay
(flow/fill.tcl). Releases up to 1.1 placed plain fillers only, on the belief
that the kit's decap cells break M1.b next to routed Metal1. Their supply
pins are large Metal1 fingers inside the cell, and the LEF draws them exactly
as the GDS does. Release 1.1's routed database holds no routed Metal1 at all:
signals use Metal2 to Metal5, and the only signal Metal1 is the lower
enclosure of each Via1 at a cell pin. tests/cases/decap_after_route.tcl swaps
the plain fillers of a 60 um square of dense logic for decap cells on that
routed database, and the kit's Metal1 rules find no M1.b marker there, nor
with the decap cells placed before detailed routing. The cells are still
placed before the first detailed route and never moved, so that the router
sees their fingers, and the later stages take out and put back only the
plain fillers. ``filler_placement`` takes the decap cells, which are
CORE SPACER cells like the fillers, for empty sites and fills over them, so
the rows are filled by the flow's own procedure.

The free sites within 10 um of a clock-tree buffer take decap cells first,
nearest first, then those within 5 um of a slice's datapath registers. Three
quarters of the free sites stay for plain fillers, since the hold and load
repairs after routing can only use sites that hold a plain filler. The stage reports
the decap cells by class (build/flow/reports/5_decaps.txt).

Metal-only fixes
----------------

Release 1.3 was release 1.2.1's layout with two functional fixes made in
metal (doc/interface.rst gives the behaviour). eco/metal_fix/rtl.patch is the
change from release 1.2.1's RTL and eco/metal_fix/netlist.patch the same
change as spare cells, both kept as the record of that release. Release 2.0
carries both fixes in all layers, since its layout is a new implementation of
rtl/, and the metal-only ECO stage is qualified on its base with a planted
fix, outside ``make signoff``. Release 1.3 itself is built from its own commit
(doc/flow.rst).

The netlist patch holds one statement a line:

======================================  ======================================
Statement                               Meaning
======================================  ======================================
``gate NAME KIND PIN=NET ...``          a new gate, taken from a free spare
                                        of ``KIND`` (the cell name without
                                        ``sg13g2_``)
``disconnect INST/PIN``                 an existing pin freed from its net
``connect INST/PIN NET``                a pin joined to a net
======================================  ======================================

A net is an existing net, a new one (created on first use, and refused unless
it ends with a driver and a load), ``@clock`` (the leaf net of the ``clk``
tree nearest the chosen spare, outside the gated branches),
``@reset(SOURCE)`` (the net nearest the spare that drives a register's reset
pin and is reached from ``SOURCE`` through buffers, inverters and at most one
gate whose other inputs depend on ports alone, so a reset synchronizer's
output gives its buffer tree through the scan bypass but never a net behind a
gate that reads register state), ``@tree(NET)`` (the net of ``NET``'s buffer
tree nearest the spare, for a wide net such as ``scan_en``), ``@chain`` (a
new flop's ``SCD``, stitched into a scan chain) or ``@low`` (the pin stays on
its tie). Every pin of a new gate must be given. The patch names registers,
their output nets and ports, rather than the generated names of gates and
repair buffers. A name of synthesis holds for one base only, since the
frozen base guarantees it only where its digests equal the manifest's: the
planted fix uses ``_054222_``, the data input of the ``REFUSED`` flag
register in release 2.0's final netlists, and release 1.3's patch used
``_000554_`` of release 1.2.1's.

A gate takes the free spare of its kind nearest the cells that its nets
reach, its output's loads included (for a net that the patch creates, the
other inputs of the gates that read it). A group is complete while it still holds a free spare of every kind,
and every logic cell should stay within 150 um of a complete group after a
fix, so that the next fix finds its cells nearby. A gate therefore takes a
group's last spare of a kind only where the other complete groups still
cover that group's cells to within 140 um of their outlines (the outline
lies within a few microns of the nearest spare). Otherwise it takes the next
spare of the kind within 150 um more wire, and where none qualifies, the
nearest one, with the cell that falls out of reach named in
reports/spare_reach.txt.

A new flop must join a scan chain, or the chip's test loses its coverage.
Once every statement has been read, so that no later statement can move the
driver of the link that it takes, ``@chain`` inserts it into the chain link
that it lengthens least: its scan
input takes the link's net, and the link's next flop reads the new flop's
output. Both ends of the link must be flops on free leaves of the ``clk``
tree, as the new flop is, a link net that already has the fanout limit of
eight inputs is passed over, and a link whose ends share the new flop's leaf
is preferred by 30 um, so that the two new shift paths see little skew and
need no hold cell, which a metal-only fix could only take from the spares.
reports/scan_links.txt gives each insertion, and reports/scan_chains.txt
(copied into the hand-off views as acq_engine_scan_chains.txt) each chain's
flops in shift order.

The stage (flow/metal_eco.tcl, ``make metal-eco``) reads a
revision's base final database, maps each gate in file order onto a spare as
above, frees the spare's inputs from their tie nets and connects it. It then destroys the wires of the nets that gained or
lost a pin and routes them again by an incremental global and detailed route.
The stage stops if the number of instances changes, so no cell is
added, removed, moved or resized, fillers and decap cells included, and
before routing if a named net that a pin joins exceeds the fanout limit. It
writes the database, DEF, netlist and GDS, and the hand-off views, in the
folder that ``FIX_DIR`` names.
reports/spare_map.txt gives each gate's spare and distance, and the log gives
the nets whose wires changed and the layers that they use.

A late fix often needs one long new wire, because the logic that it joins
lies apart. The antenna rule on Metal2 to Metal5 is a cumulative ratio of
200 of metal area to gate area, and a spare input has little gate (0.24 um2
on ``a21oi_1``), so about 240 um of Metal4 alone breaks it unless the
driver's diffusion is joined to the wire below that layer. The detailed
router does not weigh antennas when it changes track through a higher
layer. In release 1.2's third attempt it hopped a 600 um Metal4 run over
Metal5 for 1 um, 500 um from the gate, to pass a neighbour's wire. That cut
the gate's side of the run off from the driver at the Metal4 step and gave
a ratio of 415. The global route of that net had one unbroken Metal4 column,
whose estimate passes (the driver's diffusion lifts the limit to over
14,000), so the jumper repair saw nothing to fix. It also inserted no jumper
on any net after ``global_route -start_incremental``, while a full global
route of the same database took 54 jumpers on 44 nets. Jumpers were
therefore dropped from the stage.

Each spare group holds four antenna diodes (``sg13g2_antennanp``, 2.0 um2 of
diffusion, which lifts the limit to about 40,000) tied low like the spare
inputs. Every net that the patch touches is routed again whole, its old
loads included. Before routing, the stage measures each touched net's span,
the half perimeter of its pins, and on a net spanning more than 60 um gives
each gate input the nearest free diode on the same net. The inputs that the
patch joined come first, so that a gate in a group takes one of its own
group's diodes a few microns away. A joined input takes the nearest free
diode however far it lies: once group 24's four were taken by its own
inputs, the planted fix on release 2.0's base drew one from 194.7 um away. An input that was on the net before
takes a diode only if one is free within 50 um, because a longer branch
would load the net for a risk that the check after routing settles. 60 um stays well
below the 213 um that the smallest spare input (``buf_2``, 0.21 um2) can
take even with the route three times the span. On a net of more than 16
inputs, such as a clock or reset leaf or a fan-out tree, only the inputs
that the patch joined get a diode. The leaf for ``@clock`` and ``@reset`` is
the one with a pin nearest the spare, since several of the tree's leaves
carry four flops or fewer and their drivers can stand 400 um from a spare
flop. A pin that still breaks the rule after the first detailed route gets
another diode, and its net and the tie net that gave up the diode are
routed again. Four diodes a group cover a fix that brings long wires into
up to four inputs of one group, and a fix larger than that draws on the
next groups. In the trial placement from route-22's floorplan they came to
372 cells and 2,025 um2. A spare buffer as a repeater would also serve, but
it needs a place that the patch would have to give, and it adds delay.

An antenna violation left after a later route is handled as after the
first, except that an untouched neighbour no longer takes its start wires
back: it takes a diode at the pin over the limit and is routed again, in up
to three rounds.

Revision A has no signal pin on its east edge, and its abstract blocks every
layer up to the block's furthest shape. In release 1.2 that shape stood
9.455 um inside the east edge. The ECO stage's load rounds of release 1.2.1
routed net8105 and net8109 into that margin, which grew the abstract by
1.44 um. The fix stage therefore holds a 9.4 um band along every edge
without a signal pin with routing blockages on Metal1 to Metal5, routes the
nets that reach into the band again with the touched ones, and removes the
blockages before the database is written. The stage fails if a wire is left
in the band.

From release 2.0 on the layout flow's own ECO stage does the same
(flow/clear_margin.tcl, sourced by flow/eco.tcl). In route-27, the first
2.0 build, its load rounds had again routed two nets into the band and grown
the abstract 0.48 um past release 1.2's extent. With the band held, route-28
left no wire in it, and revision A's abstract ends at x 2327.665 um as in
release 1.3.

The stage reports each judged input's net, span and protection before
routing (reports/metal_eco_spans.txt), and after routing each rerouted net's
routed length and worst antenna ratio against its limit
(reports/metal_eco_ratios.txt). The diodes that it used are listed with the
spares in reports/spares_used.txt. scripts/report_fix_paths.tcl gives the
setup and hold slack through every new gate and at every new flop's inputs
and new scan link, in both modes and at both corners
(reports/fix_paths_func.txt, fix_paths_shift.txt). ``make fix`` fails if the
router leaves a marker or an antenna violation, if a rerouted net's ratios
cannot be read or if a wire is left in the band, after it has written the
database, GDS and views.

Sign-off judges each fixed copy against the locked limits with the fixed RTL
as its design and the netlist synthesized from it (``make fixed-synth``) as
``files.synth``. ``frozen`` starts from the revision's base final database and
keeps the base layers, the pins and the outline. equiv and rtl then prove the
fixed netlist against the fixed RTL. Revision B's own bounds against revision
A (clock tree, logic, ports, pins and the cells added or moved) are judged on
the two fixed copies by signoff/acq_engine_b_bounds.toml. A copy of the fixed
revision A with one spare of the fix moved by a site
(tests/cases/spare_moved.tcl, signoff/acq_engine_fix_moved.toml) must fail
``frozen`` (``make fix-moved-signoff``, part of ``make signoff``).

Implementation
--------------

Synthesis is the flow's own (Yosys with ABC's area script) against the slow
corner. Every later stage is a script in flow/ that reads the database of
the stage before and writes its own, and ``make`` redoes a stage only when the
content of its inputs changes. Every stage runs with eight threads
(``NUM_CORES``), because the placer, router and repair give the same result
again only at the same thread count. With that, a build depends only on the
committed files and the installed tools (see Repeatable builds below).

=============  ==================================================================
Stage          Work
=============  ==================================================================
floorplan      buffers from synthesis removed, scan flops swapped in, the frozen
               die, macros and pins placed, power grid
place          port registers fixed at their pins, global placement, eight scan
               chains stitched by location, tie cells, repair, legalization
cts            port buffers, the clock tree of flow/clock_tree.tcl and the
               ``fe_clk`` tree, setup and hold repair with margins
grt            antenna diodes at the SRAM pins, global routing, repair with
               margins, antenna repair, fill
route          detailed routing and up to two antenna rounds
repair         extraction; sizing and hold repair, with only the touched nets
               routed again, or the routed database kept when nothing misses
eco            clock roots over the fan-out limit split, slow clock pins
               buffered, stronger drivers for slew and load misses, only the
               touched nets routed again; then up to two load rounds
               (flow/load_rounds.tcl): the routed design is extracted, and
               each driver within 5% of a load or slew limit takes a stronger
               cell, or a buffer where it is a register, before its nets are
               routed again
final          database, DEF, netlist, per-corner SPEF, timing by mode, GDS
=============  ==================================================================

Wire parasitics before extraction are the platform's nominal values with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and
the resistance as it is. The flow's extraction repeats sign-off's. The kit's
OpenRCX rules are run once after the cut resistances are set (Cont 22 ohm,
Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm), and ground and coupling
capacitance are scaled by the same factors, with resistance unscaled. Run on
route-4's final database, this extraction gave each of the 76,161 nets the
total capacitance and resistance of sign-off's SPEF, and the same worst setup
and hold slack at both corners. route-4 itself was built with resistance and
capacitance scaled alike by 1.11 and 0.89. Because each ``adjust_rc`` call
scales the values as extracted, its fast corner came out at 0.80 of nominal,
and its final stage read setup 3 ps above sign-off's and fast-corner hold 11
ps below it (+0.047 ns).
The tree and global-route stages repair setup with margins of 0.1 and 0.2 ns,
since routing and extraction cost the first routed run 0.68 ns of setup
against the estimate. Hold is repaired with a margin for each class of path
(flow/hold_margins.tcl). A class's margin is the hold slack that it lost
from the tree stage's estimate to routed extraction at the fast corner in
route-14, taken as the first percentile over the endpoints that came within
0.4 ns (``make hold-drift``, scripts/hold_drift.py):

=====================  =========  ============  ================  ========
Class                  Endpoints  Least change  First percentile  Margin
=====================  =========  ============  ================  ========
scan shift links       9,019      -0.260 ns     -0.074 ns         0.075 ns
other register inputs  7,537      -0.176 ns     -0.062 ns         0.075 ns
SRAM inputs            405        -0.145 ns     -0.130 ns         0.13 ns
=====================  =========  ============  ================  ========

Scan and functional paths end at the same flops, so they share the larger
margin. The SRAM inputs get the rest of theirs as a hold uncertainty on the
SRAM clock pins while the repair runs. The few endpoints that lose more are
caught by the global-route stage, which repairs with the same margins on
its closer estimate, and by the repair and ECO stages on extracted wires. Release 1.0.1 used 0.15 ns for every class at both
stages, which took 3,329 hold cells at the tree stage and 383 more at
global route.

With these margins at global route, route-18's routed design read
-0.021 ns of hold at the fast corner on one endpoint after extraction, and
the repair stage took it to +0.040 ns with 15 cells changed and 27 nets
routed again. The later steps keep 0.05 ns of hold after the first
extraction, and in the ECO 0.08 ns of hold and 0.02 ns of setup. The ECO
buffers register clock pins that slew too much, which clocks those
registers later, and its hold cells are timed on estimated wires until
they are routed. With a hold margin of 0.02 ns, and then 0.05 ns, a scan
link into such a register (``g_slice[3].u_slice.first_interval1``) ended
at +0.025 and +0.024 ns in route-18, so the ECO keeps 0.03 ns more than
the flow's 0.05 ns.

No cell is downsized for power after global routing. ``repair_timing
-recover_power`` keeps no margin of its own. Run at global route in
route-16 it took 64 drivers of SRAM inputs down to ``sg13g2_buf_1`` (65
SRAM pins then slewed over their 0.6 ns limit), turned 27 repair buffers
of ``sg13g2_buf_8`` into delay cells, left recovery checks at +0.080 ns
against the stage's 0.2 ns margin, and undid revision B's sizing of the
result path, for 0.15% of cell area. In route-17 the routed design then
missed setup by up to 1.661 ns, and the recovery checks of the reset
network by 0.685 ns through two of those delay cells. The power of the
combinational logic is 17% of
the total (runs/14-power-recovery.rst), so the effort went to the clock
network instead.

Measured on route-7 (commit 07398d1), built and signed off by one ``make
signoff`` from a clean checkout: setup +0.769 ns and hold +0.265 ns at the
slow corner, hold +0.083 ns at the fast corner, 78,395 placed cells with
1.283 mm2 of cell area (62.3% of the core with the macros), 3.43 m of wire
with no overflow at global routing, 73.6 mW on the workload (20.7 mW of it
in the clock tree) and 0.08% of static IR drop. The clock reaches the flops
2.71 to 3.29 ns after the pin at the slow corner, a skew of 0.580 ns
(runs/08-designed-clock-tree.rst).

Release 1.1 is route-18 (commit 8307f82, runs/14-power-recovery.rst),
built from a fresh clone and signed off with revision B's revb-11: setup
+0.332 ns and hold +0.178 ns at the slow corner, hold +0.078 ns at the fast
corner, 73,180 logic cells with 996 antenna diodes and 9 SRAMs, 1.200 mm2 of
cell area, 3.41 m of wire and 65.49 mW on the workload, 13.18 mW of it in
the clock network. The clock reaches the flops 3.243 to 3.849 ns after the
pin at the slow corner, a skew of 0.605 ns.

Release 1.0.1 is route-12 (commit 5969abe, runs/13-release.rst), built and
signed off by one ``make signoff`` from a clean checkout: setup +0.591 ns
and hold +0.301 ns at the slow corner, hold +0.093 ns at the fast corner,
77,275 logic cells, 1,017 antenna diodes and 9 SRAMs, 1.287 mm2 of cell area
(62.40% of the core with the macros), 3.45 m of wire, 74.14 mW on the
workload and 0.09% of static IR drop. The clock reaches the flops 2.904 to
3.421 ns after the pin at the slow corner, a skew of 0.517 ns. Clean builds
of the flow as it stands (route-14 and route-15, commit 09a1b45) give the
same results from the global route stage on. Release 1.0 was route-11
(commit 12e8175, runs/12-release.rst).

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The repair stage extracts the routed design in a session of its own, as the
ECO stage does, and reads the SPEF back. Extraction inside the session that
edits the design turns the router's patches into non-orthogonal wires, which
the detailed router cannot take up again (DRT-1010). When a corner misses setup
or the fast corner's hold slack is under the 0.05 ns margin, the stage sizes
cells and adds hold buffers, and only these cells move. Every other cell is
locked during legalization, so it keeps its place and its wires. The nets of
the new, resized or moved cells lose their wires and are routed again by an
incremental global route and a detailed route, and the result is extracted
once more for the stage's summary (reports/5_repair_summary.txt). So do the
nets of any pin that the repair connected otherwise, since the resizer swaps
the inputs of commutative gates and may remove a buffer while the cell keeps
its master and place (flow/rewired.tcl). The ECO stage and revision B's ECO
use the same search.

The stage's first form routed every signal net again. It extracted in the
same session and let legalization move any cell, so a cell could leave the
wires that reached its pins, and an incremental detailed route stopped on
pins without access points (DRT-1231) beside the new cells. Routing all
76,000 nets again answered that stop but made every repair a full route, and
in a clean build of 7781dff it ended in a crash of the global router
(GRT-0183, heap underflow) while ``repair_antennas`` rerouted the new global
routes. Both causes are now gone at their source. ``make check-repair-case``
takes this path on purpose. It weakens the cells of the five worst setup
paths of the routed database to the smallest cell of their kind, routes
their nets again, runs the repair stage on that copy, and passes only when
the planted miss was seen, the repair met setup and hold at both corners,
at most 5% of the signal nets were routed again, and no router marker or
antenna violation is left (scripts/check_repair_case.py).

Repeatable builds
~~~~~~~~~~~~~~~~~

Two clean builds of one commit used to differ. route-9 and route-10 (commit
94f0106, eight threads, cores 7 to 14 and 0 to 6) placed the bits of the
command, result, sample and scan buses in different orders along their edges
(3_place.def, PINS), and the global placer's residuals differed from its
first iteration. The floorplan script sorted the pins of each bus with
``lsort -dictionary`` on the handles that ``get_ports`` returns, which read
as the ports' addresses (``_e024d856c4550000_p_Port``), so the order followed
the memory layout of the run. The pins are now sorted by name, and bus bits
are placed in bit order. The revision B sizing and the target report took the
result pins in the same way and are changed alike. The synthesized netlist
also held the path from the ORFS folder to the checkout in each cell's source
attribute, and now holds the path within the checkout only. Synthesis fails
if the checkout's path is left in the netlist.

After these changes, two clones in different folders, one on cores 7 to 14
and one on cores 0 to 6, both with eight threads, wrote byte-identical
databases through the clock tree and global routing (commit cd3a0d9). The
placer's, tree builder's and global router's results did not change with the
number of cores in the affinity mask, so no thread pool setting beyond
``-threads`` is pinned.

One cause lay inside the tools. Clean builds of 5969abe in /work/rel6 and
/work/otherfolder gave the same digests for every stage result except the
clock tree database, where ``optimize_mirroring`` had flipped two cells the
other way (DPL-0022, HPWL after 3,017,260.9 and 3,017,268.7 um). Its ties
follow the memory layout of the run, which changes with the length of the
checkout's path. A rerun of the stage in each folder repeated that folder's
result, and clones in /work/main and /work/rpt-b (10 and 11 characters, like
/work/rel6) matched /work/rel6. The mirroring reached nothing downstream,
because the global route stage's legalization puts every cell back in its
row's orientation (33,873 mirrored cells in 4_cts.def, none in 5_grt.def), so
the clock tree stage no longer mirrors cells.

Repeated builds are compared by content. ``make manifest`` writes
flow/manifest.sha256 from a finished build, noting the commit
(``RELEASE_COMMIT``) and thread count that the build was made with. ``make
check-repeat`` compares a build with it result by result and names the first
stage that differs. Each stage database is digested as the DEF that OpenROAD
writes from it, so that a difference can be read with diff in the DEFs left
in build/repeat. The globally routed database also gives its route guides,
since its DEF carries no wires. Both netlists are digested as written. Each
SPEF is digested without its ``*DATE`` line. Each GDS is digested with the
time stamps of its BGNLIB and BGNSTR records set to zero, because these hold
only the time of the write. Nothing else is left out. Two DEFs and two sets
of guides written from one database were identical, as were two extractions
of one routed database apart from the date. A second stream of the final DEF
differed from the first only in those time stamps. ``make
check-repeat-fault`` repeats the comparison on a copy of the build whose
clock tree database has one cell moved by one site, and passes only when
exactly that stage fails.

The manifest is route-18's (commit 8307f82, cores 7 to 14). route-19, a
fresh clone of the same commit built on cores 0 to 6 at the same time,
matched it in all 20 stage results, both revisions included.

Revision B
----------

Revision B is an interface ECO on revision A's routed database
(build/flow/6_final.odb). The result stream moves from the north edge to the
east edge in slice 2's channel, and the command and result budgets widen
from 40% to half of the core period (4.0 ns at 125 MHz, 4.35 ns at
115 MHz). The RTL, the function
and the latency are those of revision A. The clock tree, the port registers
and every other pin stay where they are. The ECO is the script eco/revision_b.tcl,
and its constraints are constraints/func.sdc followed by eco/func_b.sdc, which
sets the new maximum delays of both streams.

Result pins
~~~~~~~~~~~

The east edge is taken up by the SRAMs of slices 2 and 3, flush with the core,
except at the east end of each channel. Slice 2's channel lies between its
coherent SRAM (y 1571.95 um and up) and its noncoherent SRAM (up to
y 1122.30 um), and the 40 um keep-outs of their pin edges leave rows from
1162.30 to 1531.95 um. The 66 result pins are placed on Metal3, the
horizontal pin layer of the west edge, with the shape of the west-edge pins,
at six Metal3 tracks (2.52 um). The span is 163.8 um, centred on the middle of
the channel, at about 1265 to 1429 um. That leaves about 100 um to each
keep-out, where slice 2's accumulators reach the SRAM pins on Metal2 and
Metal3.

=======================================  ====================================
Pins, north to south                     Reason
=======================================  ====================================
``res_ready``, ``res_valid``             north end of the span, nearest the
                                         72 result registers that
                                         ``res_ready`` enables
``res_data[63]`` to ``res_data[0]``      bus in bit order
=======================================  ====================================

The script finds the channel from the two SRAMs of slice 2, the pin shape from
a west-edge pin and the tracks from the Metal3 track grid, so no coordinate is
typed in. It ends with an error if any other pin has changed its shape.

Budgets at half the period
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below were worked out for the 115 MHz grade. At 125 MHz the
period less the setup uncertainty leaves 7.74 ns and the external delay of
4.0 ns leaves 3.74 ns inside the block, 0.345 ns less than at 115 MHz, so the
margins below shrink by that much and the tree stage's sizing pass and the
ECO time both streams at 4.0 ns.

At 115 MHz the period less the setup uncertainty leaves 8.435 ns, and an
external delay of 4.35 ns leaves 4.085 ns inside the block, counted from the mean clock
arrival at the registers (2.80 ns at the slow corner in route-4). The 5%
derates take the capturing clock 0.14 ns early and the scan flop's setup is
0.36 ns, so an input keeps about 3.58 ns from the pin to the register. An
output starts at the register's clock arrival, derated late (0.455 ns above
the mean for the result registers), and loses a clock-to-output delay of
about 0.60 ns, so about 3.03 ns remain for the buffer and the wire.

The result registers of ``result_if`` lie at x 1456 to 1627 um and y 1746 to
1788 um. The middle of the east span is 710 to 880 um east of them and about
420 um south, so each result net gains about 1.2 mm of route. At the slow
corner the platform's wire values scaled by 1.11 give 2.30 ohm and 0.192 fF
per micron, or 2.8 kohm and 230 fF for 1.2 mm, whose own delay (half of RC) is
about 0.32 ns. The driver's share comes on top of that.

============================  =========  ============  ============  ==========
Path, slow corner             Slack at   Slack with    Cost of the   Change in
                              north      pins east     move          the ECO
                              pins       (route-4
                                         estimate)
============================  =========  ============  ============  ==========
``cmd_data``, ``cmd_valid``   +2.236     +2.059        none          none
into registers
``cmd_ready`` out             +3.159     unchanged     none          none
``res_ready`` into the 72     +0.603     +0.055        about 0.55    buffer at
result registers                                                     the pin,
                                                                     fan-out
                                                                     sized
``res_data``, ``res_valid``   +2.875     not binding   about 1.3     output
out                                                                  buffers
                                                                     sized
============================  =========  ============  ============  ==========

The slacks at the north pins were read from route-4's final database with its
extracted parasitics and eco/func_b.sdc. The route-4 estimate is the
project's own target report, which moved the pins over the whole channel and
estimated the wires from placement.

``res_ready`` binds. From the pin it passes a hold delay cell (0.64 ns), the
port buffer (0.19 ns), a ``nor2b`` (0.38 ns), a string of four ``sg13g2_buf_1``
that fan it out to the 72 result registers (1.52 ns) and a multiplexer
(0.38 ns), 3.12 ns in all. The chip's ``sg13g2_buf_4`` cannot drive a further
230 fF across 1.2 mm without using most of the 0.6 ns left. The ECO therefore
puts an ``sg13g2_buf_8`` next to the pin to drive the wire, and then repairs
setup with a margin of 0.3 ns by sizing, which sizes the fan-out string.
Every cell outside the fan-in and fan-out cones of the 100 stream ports is
held (``dont_touch``) meanwhile, because at 8.0 ns some of revision A's core
endpoints lie under that margin, and the ECO stops with an error if a cell
outside the cones changed.

The ECO freezes the registers but not this string, so its depth is revision
A's. In route-8 placement repair built the string behind an ``sg13g2_nor2b_1``
from four ``sg13g2_buf_1`` (1.39 ns), and the project's estimate of revision B
on that revision A read -0.171 ns at the slow corner (runs/10-clean-build.rst),
while revision A's own pins left the path about 0.75 ns at 4.35 ns, so no
repair at revision A's budget sizes it. Revision A's clock tree stage
therefore ends with a pass for revision B (flow/revision_b_sizing.tcl): it
moves the 66 result pins east in memory, spread over slice 2's channel as the
target report does, times both streams at half the period on placement estimates and
repairs setup with a margin of 0.3 ns by sizing cells only, without adding,
removing or cloning any and without touching the hold buffers and delay
cells that the stage's hold repair has just placed. The pins then return to
their shapes, which the script compares with the saved ones, and the
committed constraints are read again. Run once more on route-8's placed
database, the tree stage with this pass took the result path from -0.311
to +0.319 ns by sizing six cells, the ``nor2b`` and four of the string's
buffers among them (report 4_cts_revision_b.txt), and ended with setup
+0.317 ns and hold +0.137 ns fast on placement estimates. Its margin
matches the ECO's.

At 8.0 ns the pass reaches core paths too, since every endpoint under its
0.3 ns margin is sized, not only the streams'. In release 2.0 it sized 49
cells, the coherent shift registers among them (4_cts_revision_b.txt), after
the stage's hold repair. Global route repairs hold again, so nothing is lost,
but the pass is not confined to the streams as the ECO is.

Each result output is driven by an ``sg13g2_buf_1`` port buffer next to its
register. With 250 fF on it, that buffer would be at 83% of its 0.3 pF limit
with a slew of about 2 ns. Each of the 65 output buffers is therefore sized to
``sg13g2_buf_4``, which keeps the slew under 1 ns and the slack at about
+2.5 ns. The command paths keep more than 2 ns of slack at 4.35 ns and are not
changed.

Moving a pin away lengthens its wire, so every port's hold slack grows. Hold is
repaired after the edits to the flow's hold margin of 0.05 ns at both
corners, and setup repair can size the hold delay cell on ``res_ready``'s
path, so its hold is read again on the extracted result.

The repair reads revision A's extracted parasitics for every net that it does
not change, and estimates only the moved and edited nets from placement, with
the same corner scaling as revision A's flow. The figures of this section
were derived on route-4. Revision B was first cut from route-7, the run
with the designed clock tree (runs/09-revision-b.rst); release 1.0.1's
revision B, revb-7, is cut from route-12 (runs/13-release.rst).

Cells and nets
~~~~~~~~~~~~~~

Revision A's final database holds 78,578 instances besides its 120,391 fill
cells: 77,099 logic cells (2,839 ``sg13g2_buf_16`` and 3 ``sg13g2_buf_8`` of
the clock trees and 30 clock gates among them), 1,470 antenna diodes and
9 SRAMs. Fill is removed and placed again around the changed cells, so it is
not counted. 4% of 78,578 is 3,143 instances. Since each clean build gives
a revision A of its own, the sign-off goal ``revision_b_cells`` in
signoff/acq_engine_b.toml computes the share from the run's figures:
cells added and moved, in percent of revision A's placed cells (revision
B's placed cells less those added plus those removed), at most 4;
scripts/check_revision_b.tcl counts against the start database itself.

==================================  ===================  =================
Edit                                Cells                Counted against
                                                         4%
==================================  ===================  =================
buffer at the ``res_ready`` pin     1 added              yes
output buffers to ``sg13g2_buf_4``  65 sized             where moved
fan-out of ``res_ready``            about 10 sized or    yes
                                    added
hold repair                         none expected        yes
load rounds after routing           a few added or       yes
                                    sized
==================================  ===================  =================

After detailed routing the ECO runs the same load rounds as revision A's
ECO stage (flow/load_rounds.tcl): the design is extracted, and each driver
within 5% of its load or slew limit takes a stronger cell or, where it is a
frozen register, a ``sg13g2_buf_4`` beside it that takes over its loads. In
revb-5 a register's output net grew from 271 to 301 fF when its load's cell
was moved and the net routed again, one femtofarad over the limit.

A sized cell is wider and is moved by legalization to the nearest free site,
so the ECO should add or move fewer than 100 cells, about 0.13% of the
instances. About 150 nets are routed again: the 66 port nets and the nets of
every added, sized or moved cell.

What stays
~~~~~~~~~~

Every one of the 2,874 clock nets, the 2,872 cells that drive them and every
register and SRAM are set dont_touch before any repair, so no clock cell is
added, sized or moved and every register keeps its place and clock leaf.
Around the detailed placement every unchanged cell is locked, so that only
added and sized cells move. A net is routed again only if one of its cells was
added, sized or moved, and a clock net never is. The pins other than the 66
result pins keep their shapes, which the script checks before it writes the
database. Revision B's sign-off (signoff/acq_engine_b.toml) holds the clock
tree, logic, outline, ports, pins and pin order to revision A's database, with
the result pins as its only exception.
