Matheson-ACQ integration
========================

Matheson-ACQ is integrated into the chip as one hard block, ``acq_engine``, in
IHP SG13G2. The block is flat, with nine SRAM macros, and holds its clock
trees, power grid and scan chains. The chip places it, connects its supply
straps from TopMetal2, routes to the pins at its edges and times it through
the Liberty models. The behaviour at the ports is specified in
doc/interface.rst, and the floorplan and clocking in doc/plan.rst.

Views
-----

Release 2.0 is a new layout of each revision in the 125 MHz speed grade,
with release 1.3's two fixes in all layers. The same layout serves the
115 MHz grade. ``make handoff`` writes the views of revision A into
build/handoff/ from the final database, build/flow/6_final.odb. One set of
views serves both grades, except the constraints, which each grade has of
its own.

==========================  ===================================================
File                        Contents
==========================  ===================================================
acq_engine.gds              layout with the standard cells and SRAMs merged in,
                            a copy of build/flow/6_final.gds
acq_engine.lef              abstract, written by ``write_abstract_lef
                            -bloat_occupied_layers`` from the final database
acq_engine.v                routed netlist without fill cells or supply
                            connections, a copy of build/flow/6_final.v
acq_engine.def              routed design, a copy of build/flow/6_final.def
acq_engine.odb              the final database
acq_engine_slow.lib         timing model at the slow corner
acq_engine_fast.lib         timing model at the fast corner
acq_engine_slow.spef        parasitics at the slow corner
acq_engine_fast.spef        parasitics at the fast corner
acq_engine_125_func.sdc     constraints of the functional mode, 125 MHz
acq_engine_125_shift.sdc    constraints of the scan shift mode, 125 MHz grade
acq_engine_func.sdc         constraints of the functional mode, 115 MHz
acq_engine_shift.sdc        constraints of the scan shift mode, 115 MHz grade
acq_engine_scan_chains.txt  each scan chain's flops in shift order
==========================  ===================================================

The SPEF files are copies of the final stage's extraction (flow/extract.tcl),
which extracts as sign-off does. The kit's OpenRCX rules are run once with the
technology LEF's cut resistances, and the capacitance is scaled by 1.12 at the
slow corner and 0.88 at the fast corner, with the resistance unscaled. On
route-4's final database the two extractions agree in every net's total
capacitance and resistance and in worst slack at both corners.

The targets are in flow/handoff.mk, and the OpenROAD
sessions in flow/handoff.tcl. The abstract, each timing model and the
constraints of each mode are written in separate sessions, logged in
build/handoff/logs/.

``make handoff`` checks the folder. The check fails when a view is
missing or empty, when the abstract lacks one of the ports in the DEF's pin
list or the VDD and VSS pins, or when a timing model lacks a signal port.
``make handoff-fault`` runs the check on the views, which must pass, and then
on a copy whose abstract is cut in half, which must fail. The check looks at
the presence of the views and their pins, and not at their content.

Block and pins
--------------

The die is 2337.6 by 1803.06 um. That is the core of doc/plan.rst with a
margin of 11.52 um to the west and east and 11.34 um to the north and south,
which keeps the cells on the routing grid. The router may use these margins.

In the abstract, every layer that the block uses, Metal1 to TopMetal1, is
blocked by one rectangle from the die's origin to the furthest shape of the
layout, so the chip can route across the block on TopMetal2 alone. Pins lie
on the west, north and south edges of both revisions, so the rectangle
reaches those edges. In revision B the result pins take it to the east edge
as well. Revision A has no pin on the east edge, and its rectangle ends at
the furthest wire in the east margin (x 2327.665 um in release 1.3). A strip
9.935 um wide along the east edge is therefore open on every layer. From
release 1.3 on, the fix stage keeps every wire of revision A at least 9.4 um
from that edge (doc/plan.rst, Metal-only fixes), so the strip stays at least
that wide in later metal-only releases.

======================================  ===============================  ======
Ports                                   Edge                             Layer
======================================  ===============================  ======
``clk``, ``rst_n``                      north, at the centre             Metal4
``cmd_data``, ``cmd_valid``,            north, west half of the centre   Metal4
``cmd_ready``                           column
``res_data``, ``res_valid``,            north, east end of the centre    Metal4
``res_ready``                           column, 2.4 um apart
``fe_clk``, ``fe_rst_n``,               west, in slice 1's channel       Metal3
``smp_valid``, ``smp_i``, ``smp_q``
``scan_en``, ``scan_mode``,             south, west of the code SRAM     Metal4
``scan_in``, ``scan_out``
======================================  ===============================  ======

Each signal pin is a 0.2 by 0.72 um shape on the die edge. The pin placer
orders the bits within their span for the shortest wires, so the abstract,
not the bit index, gives each position. ``res_ready``, which enables every
result register, lies in the middle of the result pins. The
command, result and sample ports are registered, and their registers are
placed next to their pins (doc/plan.rst, Floorplan). Revision B moves the
result stream to the east edge, in slice 2's channel (see Revision B below).

Supply pins
~~~~~~~~~~~

VDD and VSS are the TopMetal1 straps of the block's grid. They run north to
south over the full core height, alternating at half their pitch, with the
widths and pitch given in doc/plan.rst (Power grid). They are the block's only
supply pins. The Metal1 rails, the Metal5 straps and the SRAMs' supply stripes
all reach them inside the block.

The chip's grid meets them with TopMetal2 straps running east to west and a
TopVia2 wherever a strap crosses a TopMetal1 pin of the same net. TopMetal2 is
left free over the block for this grid.

The static IR drop of at most 3% per rail is judged with the block fed only at
these crossings. For that check the chip's TopMetal2 straps are taken to lie as
the platform's stock grid puts them, and scripts/power_sources.tcl writes the
crossings into signoff/acq_engine.power.toml. If the chip's straps lie
elsewhere or at a wider pitch, that script must be given their positions and
the check run again. The drop in the chip's grid down to the TopMetal1 pins
adds to the block's, so the chip's IR-drop limit is shared between the two
levels.

Clocks and resets
-----------------

``clk`` (125 MHz, or 115 MHz in the slower grade) and ``fe_clk``
(16.368 MHz) are asynchronous to each other
and cross only inside the block, in the sample FIFO. The block holds the clock
trees of both, and the chip delivers each clock to its pin. The timing models
give the insertion delay from the pin to the registers as the minimum and
maximum clock tree path, and the chip's clock tree is balanced against it.
Because the port registers are clocked through that tree, an input must be
held for a time after the clock edge at the pin, and an output changes only
after the insertion delay. The hold and clock-to-output values of the models
include it.

``rst_n`` and ``fe_rst_n`` are active low, asserted asynchronously and released
through synchronizers inside the block, so the chip needs no synchronizer for
them. Their effect and minimum length are specified in doc/interface.rst
(Resets). The constraints bound their delay to the synchronizers with a
maximum delay and check no hold on them, so the models give them a setup arc
only.

``scan_mode`` and ``scan_en`` must be low in functional operation. The chip's
test logic drives both high for scan shift.

Modes and constraints
---------------------

=======  ======================  ============================  ================
Mode     Constraints             Clocks                        Scan controls
=======  ======================  ============================  ================
func     constraints/func.sdc    ``clk`` 8.0 ns (125 MHz) or   both held at 0
                                 8.695 ns (115 MHz),
                                 ``fe_clk`` 61.09 ns
shift    constraints/shift.sdc   both 50 ns                    both held at 1
=======  ======================  ============================  ================

Both modes have a setup uncertainty of 0.26 ns, a hold uncertainty of 0.05 ns
and derates of 5% early and late on cells and nets. The only exceptions are
the bounds on the FIFO crossings and on the resets, each with its reason in
the constraints.

constraints/func.sdc takes the core period from the environment variable
``CORE_PERIOD_NS``, which each grade's sign-off configuration sets. The
hand-off files acq_engine_125_func.sdc and acq_engine_125_shift.sdc (125 MHz)
and acq_engine_func.sdc and acq_engine_shift.sdc (115 MHz) are those
constraints as ``write_sdc`` writes them from a session with both corners, the final
database and its parasitics, and the clock tree marked as built. Unlike the
committed files, they read without /opt/signoff/sdc.tcl. Their port delays
name a reference pin, the clock pin of the register whose clock arrival lies
nearest the mean of its clock's registers at both corners. That pin is inside
the block, so the files apply to the block's netlist and SPEF and not at the
chip's top level.

Port budgets
~~~~~~~~~~~~

========================================  ========  =============  =============
Ports                                     Clock     Input          Output
========================================  ========  =============  =============
``smp_valid``, ``smp_i``, ``smp_q``       fe_clk    27 ns
``cmd_data``, ``cmd_valid``               clk       3.2 / 3.5 ns
``cmd_ready``                             clk                      3.2 / 3.5 ns
``res_ready``                             clk       3.2 / 3.5 ns
``res_data``, ``res_valid``               clk                      3.2 / 3.5 ns
``scan_en``, ``scan_mode``,               clk       3.2 / 3.5 ns
``scan_in[7:1]``
``scan_out[7:1]``                         clk                      3.2 / 3.5 ns
``scan_in[0]``                            fe_clk    3.2 / 3.5 ns
``scan_out[0]``                           fe_clk                   3.2 / 3.5 ns
========================================  ========  =============  =============

The table gives the maximum delays in functional mode at 125 MHz and at
115 MHz, 40% of the core period rounded up to 50 ps. Those of ``scan_in[0]``,
``scan_out[0]`` follow the core budget although they are timed against
``fe_clk``. Every minimum delay is
0 ns, and in shift mode every port but the resets has 20 ns. A budget counts
from the mean clock arrival at the block's port registers, with an
``sg13g2_buf_4`` driving each input and 20 fF on each output. The resets have
no budget, only the bound above. Revision B widens the command
and result budgets to half the core period, 4.0 ns at 125 MHz and 4.35 ns at
115 MHz.

Scan chains
-----------

The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` with
``scan_mode`` and ``scan_en`` high, one ``clk`` or ``fe_clk`` edge a bit, and
none is inverted. acq_engine_scan_chains.txt lists each chain's flops in
shift order (the first listed takes ``scan_in`` first), as
scripts/scan_shift.py traces them from the final netlist, and the own check
``check-scan`` shifts a pattern through every chain of that netlist.

=====  ==========  ===========  ===========  ======================================
Chain  Clock       Release      Release 1.3  Release 1.3 change
                   1.2.1        (both
                                revisions)
=====  ==========  ===========  ===========  ======================================
0      ``fe_clk``  92           92
1      ``clk``     1,281        1,281
2, 3   ``clk``     1,282        1,282
4      ``clk``     1,281        1,282        ``code_loaded`` inserted at position
                                             952, between
                                             ``g_slice[0].u_slice.take_valid`` and
                                             ``u_seq.fill_pos[2]``
5      ``clk``     1,282        1,283        ``front_end_seen`` inserted at
                                             position 688, between
                                             ``next_count[15]`` and
                                             ``u_seq.first_count[0]``
6, 7   ``clk``     1,282        1,282
=====  ==========  ===========  ===========  ======================================

The new flops are spare cells (``spare_g41_sdfrbpq_1_1`` and
``spare_g37_sdfrbpq_1_0``), so the list names them so. Test patterns for
release 1.2.1 must be generated again for chains 4 and 5, and the longest
chain is now 1,283 flops.

Timing views
------------

The Liberty models are written by ``write_timing_model`` in functional mode,
with the clock tree built and the final parasitics. Each corner is written in
an OpenROAD session with only that corner's libraries and SPEF loaded, because
with both corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the top level. The constraints are
read without their ``set_driving_cell``, since the model would otherwise add
the delay of the clock port's driver to every arc. The chip's drivers are
timed at the top level, and the inputs are characterized with an ideal
transition.

========  ====================================  ==============  ===============
Model     Libraries                             Parasitics      Library name
========  ====================================  ==============  ===============
slow      1.08 V, 125 C                         maximum RC      acq_engine_slow
fast      1.32 V, -40 C (SRAMs 1.32 V, -55 C)   minimum RC      acq_engine_fast
========  ====================================  ==============  ===============

A model gives each clock pin its minimum and maximum clock tree path, each
input its setup and hold against its clock as single values, each output its
clock-to-output delay and transition as tables over the load, and each pin
its capacitance. ``scan_en`` and ``scan_mode`` have no arcs, since functional
mode holds them at 0, and scan shift is described by its constraints alone.
VDD and VSS appear as pins without arcs. The models carry no power data.

Revision B
----------

Revision B is the block after an interface ECO on revision A's routed
database, for a chip floorplan that takes the result stream on the east edge.
Its function, latency, clock trees, supply pins, scan chains and every pin
other than the result stream are those of revision A. The chip integrates
one of the two revisions, and each has its own database, views and
sign-off.

=======================  ================================  ================================
Item                     Revision A                        Revision B
=======================  ================================  ================================
routed database          build/flow/6_final.odb            build/revb/6_final.odb
built by                 ``make final``                    ``make revb``, from revision A's
                                                           final database
views                    build/handoff/, ``make handoff``  build/handoff_b/, ``make
                                                           handoff-b``
functional constraints   constraints/func.sdc              constraints/func.sdc, then
                                                           eco/func_b.sdc
sign-off, 125 MHz        signoff/acq_engine_125.toml       signoff/acq_engine_125_b.toml
sign-off, 115 MHz        signoff/acq_engine.toml           signoff/acq_engine_b.toml
result pins              north, east end of the centre     east, in slice 2's channel,
                         column, Metal4                    Metal3
command and result       3.2 ns (125 MHz),                 4.0 ns (125 MHz),
budgets                  3.5 ns (115 MHz)                  4.35 ns (115 MHz)
=======================  ================================  ================================

The 66 result pins lie on the east edge from y 1265.04 to 1428.84 um, 2.52 um
apart, with the shape of the west-edge pins. From north to south they are
``res_ready``, ``res_valid`` and ``res_data[63]`` to ``res_data[0]``. The result registers stay at the
north-east of the centre column, so each result net runs about 1.2 mm inside
the block, and ``res_ready`` enters through an ``sg13g2_buf_8`` next to its
pin. The command stream's pins do not move.

In revision B the maximum input and output delays of the command and result
streams are half the core period. The other budgets, every minimum delay, the drivers and
the loads are those of the port budget table above. The views of revision B
have the same file names and cell name (``acq_engine``) as revision A's and
are written by the same kind of session, with revision B's constraints for
the functional mode. build/handoff_b/ also holds the routed database,
acq_engine.odb.

Comparison with earlier releases
--------------------------------

``make compare-views`` compares the abstract and both timing models of each
revision in handoff/ (``VIEWS_NEW``) with those committed at each release in
``VIEWS_BASES``, which are release 1.3 (commit 9ed823c), release 1.2
(commit e2f8321) and release 1.1 (commit c04e55e). Each release is printed under its own heading, and the
target fails when any comparison fails. A comparison fails when:

- a view is missing, or its pins, obstructions or timing arcs cannot be read,
- the outline, the set of pins, or a pin's layer, place, size or direction
  differs,
- a model gains or loses a pin or an arc, or one of its tables changes size,
- an obstruction lies outside the outline, or grows without being listed.

The timing tables may change by any amount. For each corner and each kind of
arc, named by its Liberty ``timing_type``, a line beginning with ``arcs``
gives the largest change of a table entry, its pin and table, and how many
arcs of that kind changed. A list by port group and table follows.

Obstructions are compared layer by layer as the area that their rectangles
cover. Area covered only by the new abstract is growth, and area covered
only by the earlier one is shrinkage. Each is printed with its distance past
the sides of the other extent and its area in um2. Shrinkage passes, because
a chip that keeps clear of the earlier obstruction also keeps clear of the
new one. Growth fails unless it lies wholly beyond one side of the earlier
extent and within a distance listed for that layer and side in
``OBSTRUCTION_GROWTH`` (flow/handoff.mk), where each entry has its reason. A
listed growth still has to be checked against the chip's routing beside the
block.

``make compare-views-fault`` moves one pin of revision A's views by a track
(tests/cases/pin_moved.py), and ``make compare-views-obstruction-fault``
grows their Metal3 obstruction 4.8 um east (tests/cases/obstruction_grown.py).
Each must fail, the second on ``obstruction_Metal3`` alone.

Open items
----------

Release 2.0 is a new layout of both revisions, closed at 125 MHz, in release
1.3's outline and pins. Its views are those of the release build,
route-29 and revb-21 (runs/19-release-2.0.rst), byte for byte those of the
development runs route-28 and revb-20. ``make compare-views``
compared them with release 1.3 (9ed823c), release 1.2 (e2f8321) and release
1.1 (c04e55e), and all six comparisons passed. The outline, all 131 signal
pins and both supply pins are unchanged in both revisions, each model has
the same 133 pins and 184 arcs, and both LEF abstracts are byte for byte
those of release 1.3. Revision A's obstructions end at x 2327.665 um, as in
release 1.3, because the ECO stage now holds the east margin clear
(doc/plan.rst, Metal-only fixes).

Every arc changed. Revision A's lines against 9ed823c read::

    arcs  slow  hold_rising  largest -0.461 ns at scan_in[6] fall_constraint  (51 arcs changed of 51)
    arcs  slow  max_clock_tree_path  largest -0.317 ns at clk cell_rise  (2 arcs changed of 2)
    arcs  slow  min_clock_tree_path  largest +0.106 ns at fe_clk cell_rise  (2 arcs changed of 2)
    arcs  slow  rising_edge  largest -0.431 ns at res_data[61] cell_rise  (74 arcs changed of 74)
    arcs  slow  setup_rising  largest -0.625 ns at fe_rst_n rise_constraint  (55 arcs changed of 55)
    arcs  fast  hold_rising  largest -0.214 ns at scan_in[6] fall_constraint  (51 arcs changed of 51)
    arcs  fast  max_clock_tree_path  largest -0.112 ns at clk cell_rise  (2 arcs changed of 2)
    arcs  fast  min_clock_tree_path  largest +0.042 ns at fe_clk cell_rise  (2 arcs changed of 2)
    arcs  fast  rising_edge  largest -0.146 ns at res_data[61] cell_rise  (74 arcs changed of 74)
    arcs  fast  setup_rising  largest +0.214 ns at scan_in[6] fall_constraint  (55 arcs changed of 55)

Revision B's lines differ in the clock-to-output arcs, whose largest change
is -0.645 ns at the slow corner and -0.215 ns at the fast corner, both at
``res_data[61]``, and in the setup constraints, whose largest change is
-0.791 ns at the slow corner and -0.342 ns at the fast corner, both at
``res_ready``.

The ``clk`` tree is shorter. The slow model gives its clock tree path as
2.330 to 3.609 ns (rising edge), against 2.404 to 3.926 ns in release 1.3,
and the fast model 1.011 to 1.508 ns, against 1.042 to 1.620 ns. The
``fe_clk`` tree's shortest path grew by 0.106 ns at the slow corner. The
tree design is unchanged (doc/plan.rst, Clock tree), and the shorter paths
come from the new placement and repair at 8.0 ns. Because the insertion is
shorter, inputs need less hold and outputs switch earlier: ``scan_in[6]``
must be held 0.461 ns less at the slow corner, and ``res_data[61]`` changes
0.431 ns (revision B 0.645 ns) sooner after the ``clk`` edge at the pin. The
setup constraint of ``res_ready`` in revision B fell by 0.791 ns, because
its 72-register fan-out was sized for 4.0 ns. A chip balanced and timed
against release 1.3's models must be balanced and timed again against these,
hold included, and must give the block ``clk`` at 8.0 ns with the 125 MHz
grade's SDC, or at 8.695 ns with the 115 MHz grade's. The port budgets of
the specification count from the flops' mean clock arrival and are met in
both revisions and both grades (sign-off ``slack``).

Release 1.3 is release 1.2.1's layout with the fixes of eco/metal_fix made
in metal in both revisions. Its views are committed in handoff/revision_a and
handoff/revision_b. ``make compare-views`` compared them with release 1.2.1
(a2b367b), release 1.2 (e2f8321) and release 1.1 (c04e55e), and all six
comparisons passed. The outline, all 131 signal pins and both supply pins
are unchanged in both revisions, and each model has the same 133 pins and
184 arcs.

Revision A's obstructions end at x 2327.665 um on every layer, 1.92 um west
of release 1.2.1's, 0.48 um west of release 1.2's and 0.96 um west of release
1.1's, so they lie within every earlier extent. The fix stage routed the four
nets that reached into the east margin (``net8089``, ``net8105``, ``net8109``
and ``net8113``) again, with the margin blocked. Revision B's obstructions
cover the die as before, and its abstract is unchanged.

Against release 1.2.1 no arc changed by more than 0.001 ns. Revision A's
lines against a2b367b read::

    arcs  slow  hold_rising  largest +0.001 ns at scan_in[7] fall_constraint  (41 arcs changed of 51)
    arcs  slow  max_clock_tree_path  largest +0.000 ns at clk cell_rise  (1 arcs changed of 2)
    arcs  slow  rising_edge  largest +0.001 ns at scan_out[7] cell_fall  (73 arcs changed of 74)
    arcs  slow  setup_rising  largest -0.001 ns at scan_in[7] rise_constraint  (43 arcs changed of 55)

The fix adds a load to two leaves of the ``clk`` tree and changes the wires
of 58 nets in revision A (47 in revision B), which moves the extracted
parasitics of the clock and port nets by a few femtofarads, so the tables
change in their last digits. Against releases 1.2 and 1.1 the lines are
those of release 1.2.1 (below) within 0.003 ns. A chip timed against release
1.2.1's models needs no change of its port timing.

The fixes change what the chip's firmware must do (doc/interface.rst):

- After every core reset, the code must be loaded (``LOAD_CODE``, at least
  one code word written) before the first ``START``. A ``START`` before that
  is refused with ``REFUSED``, as a ``START`` with a bad code base is, and
  sets no ``LATE``. The code memory keeps its contents through a core reset,
  but the record that it holds code does not.
- A ``START`` decided while ``fe_rst_n`` is held is kept: the dwell waits
  for its first sample after the release, and no ``FE_RESET`` flag or
  abort-done word of cause 1 comes. Firmware that resets the front end for
  a retune can queue the next dwell during the reset. Firmware that waited
  for ``FE_RESET`` to learn that such a dwell had ended must now release
  the front end or send ``ABORT``. A front-end reset asserted after the
  ``START``, or after the release, ends a dwell as before.

Release 1.2.1 places one more spare group, beside the south edge's scan and
clock-control inputs, and four antenna diodes in every group (doc/plan.rst,
Spare cells). Its views are committed in handoff/revision_a and
handoff/revision_b at commit a2b367b, written by route-23 and revb-15 from
commit 8a59b97 (runs/16-metal-qualified.rst). ``make compare-views`` at
a2b367b compared them with release 1.2 (e2f8321), release 1.1 (c04e55e) and
release 1.0.1 (7f622a8). The outline, all 131 signal pins and both supply
pins are unchanged in both revisions, and each model has the same 133 pins
and 184 arcs. Revision B's obstructions cover the die as before.

Revision A's obstructions grew 1.44 um east on every layer against release
1.2, and 0.96 um against release 1.1, to x 2329.585 um. The abstract blocks
each layer up to the block's furthest shape, and in route-23 two nets
(``net8105`` and ``net8109``) run along the east margin on Metal2 and
Metal3 at x 2329.44 um, three tracks further east than any wire of release
1.2. 8.0 um of the margin stays open. This is a change at the chip's top
level, and ``compare-views`` fails on it, since no growth is listed for
these releases. The nets are routed there by the ECO stage's load rounds.
A trial of that stage with a routing blockage over the margin east of
release 1.2's extent kept every wire within it (runs/16-metal-qualified.rst,
Drop-in). The blockage was not added, because it changes the routed layout
and the views.

Every arc changed again. Revision A's lines against e2f8321 read::

    arcs  slow  hold_rising  largest +0.393 ns at scan_in[5] fall_constraint  (51 arcs changed of 51)
    arcs  slow  max_clock_tree_path  largest -0.010 ns at clk cell_rise  (2 arcs changed of 2)
    arcs  slow  min_clock_tree_path  largest +0.022 ns at clk cell_rise  (2 arcs changed of 2)
    arcs  slow  rising_edge  largest +0.143 ns at scan_out[6] cell_rise  (74 arcs changed of 74)
    arcs  slow  setup_rising  largest -0.393 ns at scan_in[5] fall_constraint  (55 arcs changed of 55)
    arcs  fast  hold_rising  largest +0.190 ns at scan_in[5] fall_constraint  (51 arcs changed of 51)
    arcs  fast  max_clock_tree_path  largest -0.001 ns at clk cell_rise  (2 arcs changed of 2)
    arcs  fast  min_clock_tree_path  largest +0.009 ns at clk cell_rise  (2 arcs changed of 2)
    arcs  fast  rising_edge  largest +0.050 ns at scan_out[6] cell_rise  (74 arcs changed of 74)
    arcs  fast  setup_rising  largest -0.189 ns at scan_in[5] fall_constraint  (55 arcs changed of 55)

Revision B's lines are the same. The largest change is on the scan inputs.
In release 1.2 ``scan_in[5]`` entered a hold delay cell
(``sg13g2_dlygate4sd3_1``) at the pin, which the hold repair had placed
there. In release 1.2.1 the pin drives its port buffer directly, and the
buffer drives the chain's first flop (``u_code.ram_data[27]``, about
0.65 mm away) with no delay cell between. The input's setup
constraint therefore fell by 0.393 ns at the slow corner and its hold
constraint rose by as much (0.190 ns at the fast corner), so the chip's scan
path must hold ``scan_in`` 0.19 ns longer than against release 1.2. The
clock-to-output arcs of the scan outputs rose by up to 0.143 ns, and the
clock tree paths moved by under 0.03 ns. The specification's port budgets
count from the port registers' mean clock arrival and are met in both
revisions (sign-off ``slack``). Against release 1.1 the largest changes are
the same in kind: +0.316 ns of hold at ``scan_in[5]`` at the slow corner,
+0.149 ns at the fast corner, and +0.085 ns on the longest clock tree path.

Release 1.2 adds spare cells and decap cells to both revisions (doc/plan.rst,
Spare cells and Decoupling) and changes nothing at the ports. Its views are
committed in handoff/revision_a and handoff/revision_b at commit e2f8321,
written by route-20 and revb-13 from commit c9c8b6c (README.rst,
runs/15-metal-ready.rst). ``make compare-views`` at e2f8321 passed against
both release 1.1 (c04e55e) and release 1.0.1 (7f622a8). Against release 1.1
the outline, all 131 signal pins and both supply pins are unchanged in both
revisions, each model has the same 133 pins and 184 arcs, and revision A's
obstructions shrank 0.48 um east on every layer, to x 2328.145 um (revision
B's cover the die, unchanged). Against release 1.0.1 revision A's
obstructions still reach 0.48 um further east than there, within the listed
0.96 um.

Every arc changed again, by less than a quarter of a nanosecond. Revision
A's lines against c04e55e read::

    arcs  slow  hold_rising  largest -0.185 ns at cmd_data[16] rise_constraint  (51 arcs changed of 51)
    arcs  slow  max_clock_tree_path  largest +0.095 ns at clk cell_rise  (2 arcs changed of 2)
    arcs  slow  min_clock_tree_path  largest -0.009 ns at fe_clk cell_rise  (2 arcs changed of 2)
    arcs  slow  rising_edge  largest -0.150 ns at scan_out[5] cell_rise  (74 arcs changed of 74)
    arcs  slow  setup_rising  largest -0.220 ns at rst_n rise_constraint  (55 arcs changed of 55)
    arcs  fast  hold_rising  largest -0.062 ns at cmd_data[16] rise_constraint  (51 arcs changed of 51)
    arcs  fast  max_clock_tree_path  largest +0.015 ns at clk cell_rise  (2 arcs changed of 2)
    arcs  fast  min_clock_tree_path  largest -0.004 ns at fe_clk cell_rise  (2 arcs changed of 2)
    arcs  fast  rising_edge  largest -0.064 ns at scan_out[5] cell_rise  (74 arcs changed of 74)
    arcs  fast  setup_rising  largest -0.086 ns at rst_n rise_constraint  (55 arcs changed of 55)

Revision B's lines are the same. The clock tree was built again on a
placement that holds the spare groups, so each port register hangs on a leaf
whose arrival moved by some tens of picoseconds. The command stream's hold
constraints fell by up to 0.185 ns at the slow corner and its setup
constraints rose by the same, the clock-to-output arcs fell by up to
0.150 ns, and the longest clock tree path grew by 0.095 ns. The setup
constraint of ``rst_n`` fell by 0.220 ns. A chip timed
against release 1.1's models must be timed again against these, hold
included. The port budgets of the specification count from the flops' mean
clock arrival and are met in both revisions.

Release 1.1 is revision A's route-18 and revision B's revb-11, built from
commit 8307f82 (README.rst, runs/14-power-recovery.rst). Its views are
committed in handoff/revision_a and handoff/revision_b at commit c04e55e. It
drops in for release 1.0.1 in its outline, pins and arcs
but not in its port timing or revision A's obstructions. ``make
compare-views`` at c04e55e found the committed views equal to release 1.1's
and compared them with release 1.0.1's (7f622a8). The outline, every pin's
layer, place and size and both supply pins are unchanged in both revisions,
and each model has the same 133 pins and 184 arcs.

Every arc changed, in both corners and both revisions. Revision A's lines
against 7f622a8 read::

    arcs  slow  hold_rising  largest +0.954 ns at scan_in[6] fall_constraint  (51 arcs changed of 51)
    arcs  slow  max_clock_tree_path  largest +0.541 ns at clk cell_rise  (2 arcs changed of 2)
    arcs  slow  min_clock_tree_path  largest +0.558 ns at clk cell_fall  (2 arcs changed of 2)
    arcs  slow  rising_edge  largest +0.791 ns at res_data[61] cell_rise  (74 arcs changed of 74)
    arcs  slow  setup_rising  largest -0.955 ns at scan_in[6] fall_constraint  (55 arcs changed of 55)
    arcs  fast  hold_rising  largest +0.360 ns at scan_in[6] fall_constraint  (51 arcs changed of 51)
    arcs  fast  max_clock_tree_path  largest +0.160 ns at clk cell_rise  (2 arcs changed of 2)
    arcs  fast  min_clock_tree_path  largest +0.235 ns at clk cell_fall  (2 arcs changed of 2)
    arcs  fast  rising_edge  largest +0.275 ns at res_data[61] cell_rise  (74 arcs changed of 74)
    arcs  fast  setup_rising  largest -0.360 ns at scan_in[6] fall_constraint  (55 arcs changed of 55)

Revision B's lines differ only in the clock-to-output arcs, whose largest
change is +0.904 ns at the slow corner and +0.307 ns at the fast corner, both
at ``res_data[61]``.

The ``clk`` tree is longer. The models give its clock tree path as 2.376 to
3.841 ns at the slow corner and 1.032 to 1.605 ns at the fast corner (rising
edge), against 1.943 to 3.300 ns and 0.848 to 1.446 ns in release 1.0.1. The
project's target report puts the flops 3.243 to 3.849 ns after the ``clk``
pin at the slow corner (1.484 to 1.828 ns at the fast corner), against
2.904 to 3.421 ns, and the SRAMs 0.88 to 0.95 ns earlier. The ``fe_clk``
tree moved by less than 0.02 ns.

The hold constraints grew and the setup constraints shrank by about the
same amounts. At the slow corner ``cmd_valid`` must now be held 2.324 ns after
the ``clk`` edge at the pin, against 1.871 ns (0.834 to 1.001 ns at the fast
corner). The command stream and ``res_ready`` grew by 0.45 to 0.51 ns at the
slow corner and 0.16 to 0.18 ns at the fast corner, about the added
insertion. ``smp_valid`` grew by 0.60 to 0.64 ns and ``scan_in[6]`` by 0.92
to 0.95 ns at the slow corner (1.584 to 2.503 ns on the rising edge). Release
1.0.1 had a hold delay cell (``sg13g2_dlygate4sd3_1``) at each of these two
pins and release 1.1 has none, as the final netlists of route-12 and
route-18 show. ``smp_i`` and ``smp_q`` moved by 0.12 ns at most. The
clock-to-output arcs of revision A grew at the slow corner by 0.50 ns on
``cmd_ready``, 0.52 ns on ``res_valid``, 0.61 ns on ``scan_out`` and 0.79 ns
on ``res_data``. A chip balanced and timed against release 1.0.1's models
must be balanced and timed again against these, hold included. The port
budgets of the specification count from the flops' mean clock arrival and
are met in both revisions.

Revision A's obstructions grew 0.96 um east on every layer, to x
2328.625 um, and revision B's are unchanged::

    PASS  obstruction_Metal2  1 rectangle, extent 0 0 2328.625 1803.06; grew 0.960 um east (x 2327.665 to 2328.625, y 0 to 1803.06 um, 1730.94 um2); listed

The rectangle ends at the furthest routed wire in the east margin (Block and
pins). Both releases route one net from slice 3's channel north around the
east end of the two middle SRAMs, slice 3's and slice 2's noncoherent SRAMs,
which stand flush with the core's east edge at x 2326.08 um. In route-12
that net is ``net8097``, on Metal4 at x 2327.52 um, and the Metal5 pads of
its vias end at 2327.665 um. In route-18 it is ``g_slice[3].u_slice.phase1[0]``, which runs
on Metal2 from y 548.94 to 1134.42 um and steps two tracks east to x
2328.48 um, where the Metal3 pad of its via ends at 2328.625 um. The open strip
along the east edge narrowed from 9.935 to 8.975 um. No change of the flow
was aimed at the margin. The router took another track in another placement,
and a later build can move the edge either way. The growth is listed in
``OBSTRUCTION_GROWTH`` for 7f622a8 and passes.

Release 1.0.1 is revision A's route-12 and revision B's revb-7, its ECO on
route-12's final database, both built and signed off by one ``make
signoff`` at commit 5969abe (README.rst, runs/13-release.rst). Each
revision's views were written from its final database by ``make handoff``
and ``make handoff-b``, and the check of the ten views passed for both (131
signal ports). The clock tree of both is the designed one (doc/plan.rst,
Clock tree), and revision B keeps revision A's, so in both the clock
reaches the flops 2.904 to 3.421 ns after the ``clk`` pin at the slow
corner (1.346 to 1.706 ns at the fast corner), and the SRAMs 0.86 to 0.96 ns
earlier at the slow corner (0.43 to 0.45 ns at the fast corner). The pins
of the command, result, sample and scan buses lie in bit order within their
spans from this release on. In release 1.0 their order within each span
followed the run that placed them, so an integration that took release 1.0's
LEF must take the new pin places.
