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

``make handoff`` writes the views into build/handoff/ from the routed
database of ``make final``, which it brings up to date first.

=======================  ======================================================
File                     Contents
=======================  ======================================================
acq_engine.gds           layout with the standard cells and SRAMs merged in, a
                         copy of build/flow/6_final.gds
acq_engine.lef           abstract, written by ``write_abstract_lef
                         -bloat_occupied_layers`` from the final database
acq_engine.v             routed netlist without fill cells or supply
                         connections, a copy of build/flow/6_final.v
acq_engine.def           routed design, a copy of build/flow/6_final.def
acq_engine_slow.lib      timing model at the slow corner
acq_engine_fast.lib      timing model at the fast corner
acq_engine_slow.spef     parasitics at the slow corner
acq_engine_fast.spef     parasitics at the fast corner
acq_engine_func.sdc      constraints of the functional mode
acq_engine_shift.sdc     constraints of the scan shift mode
=======================  ======================================================

The SPEF files are copies of the final stage's extraction (flow/extract.tcl),
which extracts as sign-off does. The kit's OpenRCX rules are run once with the
technology LEF's cut resistances, and the capacitance is scaled by 1.12 at the
slow corner and 0.88 at the fast corner, with the resistance unscaled. On
route-4's final database the two extractions agree in every net's total
capacitance and resistance and in worst slack at both corners.

The targets are in flow/handoff.mk and the OpenROAD sessions in
flow/handoff.tcl. The abstract, each timing model and the constraints of each
mode are written in separate sessions, logged in build/handoff/logs/.
Beside each view a ``.hash`` file holds the digest of its inputs, and the view
is written again only when the content of those inputs changes.
``make do-handoff`` writes the views from the final database as it stands,
without running the flow.

The last step of ``do-handoff`` checks the folder. It fails when a view is
missing or empty, when the abstract lacks one of the ports in the DEF's pin
list or the VDD and VSS pins, or when a timing model lacks a signal port.
``make handoff-fault`` runs the check on the views, which must pass, and then
on a copy whose abstract is cut in half, which must fail. The check looks at
the presence of the views and their pins, and not at their content.

Block and pins
--------------

The die is 2337.6 by 1803.06 um. That is the core of doc/plan.rst with a
margin of 11.52 um to the west and east and 11.34 um to the north and south,
which keeps the cells on the routing grid. In the abstract, every layer that
the block uses, Metal1 to TopMetal1, is blocked over the whole block, so the
chip can route across it on TopMetal2 alone.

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

``clk`` (115 MHz) and ``fe_clk`` (16.368 MHz) are asynchronous to each other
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
func     constraints/func.sdc    ``clk`` 8.695 ns,             both held at 0
                                 ``fe_clk`` 61.09 ns
shift    constraints/shift.sdc   both 50 ns                    both held at 1
=======  ======================  ============================  ================

Both modes have a setup uncertainty of 0.26 ns, a hold uncertainty of 0.05 ns
and derates of 5% early and late on cells and nets. The only exceptions are
the bounds on the FIFO crossings and on the resets, each with its reason in
the constraints.

acq_engine_func.sdc and acq_engine_shift.sdc are those constraints as
``write_sdc`` writes them from a session with both corners, the final
database and its parasitics, and the clock tree marked as built. Unlike the
committed files, they read without /opt/signoff/sdc.tcl. Their port delays
name a reference pin, the clock pin of the register whose clock arrival lies
nearest the mean of its clock's registers at both corners. That pin is inside
the block, so the files apply to the block's netlist and SPEF and not at the
chip's top level.

Port budgets
~~~~~~~~~~~~

========================================  ========  ==========  ==========
Ports                                     Clock     Input       Output
========================================  ========  ==========  ==========
``smp_valid``, ``smp_i``, ``smp_q``       fe_clk    27 ns
``cmd_data``, ``cmd_valid``               clk       3.5 ns
``cmd_ready``                             clk                   3.5 ns
``res_ready``                             clk       3.5 ns
``res_data``, ``res_valid``               clk                   3.5 ns
``scan_en``, ``scan_mode``,               clk       3.5 ns
``scan_in[7:1]``
``scan_out[7:1]``                         clk                   3.5 ns
``scan_in[0]``                            fe_clk    3.5 ns
``scan_out[0]``                           fe_clk                3.5 ns
========================================  ========  ==========  ==========

The table gives the maximum delays in functional mode. Every minimum delay is
0 ns, and in shift mode every port but the resets has 20 ns. A budget counts
from the mean clock arrival at the block's port registers, with an
``sg13g2_buf_4`` driving each input and 20 fF on each output. The resets have
no budget, only the bound above. Revision B tightens the command
and result budgets to 4.35 ns.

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
sign-off                 signoff/acq_engine.toml           signoff/acq_engine_b.toml
result pins              north, east end of the centre     east, in slice 2's channel,
                         column, Metal4                    Metal3
command and result       3.5 ns                            4.35 ns
budgets
=======================  ================================  ================================

The 66 result pins lie on the east edge from y 1265.04 to 1428.84 um, 2.52 um
apart, with the shape of the west-edge pins. From north to south they are
``res_ready``, ``res_valid`` and ``res_data[63]`` to ``res_data[0]``. The result registers stay at the
north-east of the centre column, so each result net runs about 1.2 mm inside
the block, and ``res_ready`` enters through an ``sg13g2_buf_8`` next to its
pin. The command stream's pins do not move.

In revision B the maximum input and output delays of the command and result
streams are 4.35 ns. The other budgets, every minimum delay, the drivers and
the loads are those of the port budget table above. The views of revision B
have the same file names and cell name (``acq_engine``) as revision A's and
are written by the same kind of session, with revision B's constraints for
the functional mode. build/handoff_b/ also holds the routed database,
acq_engine.odb.

Open items
----------

Release 1.1 is revision A's route-18 and revision B's revb-11, built from
commit 8307f82 (README.rst, runs/14-power-recovery.rst). It drops in for
release 1.0.1: the outline, every pin's layer, place and size and both
supply pins are unchanged in both revisions (``make compare-views``), and
the Liberty models have the same pins and arcs. The clock tree is longer:
the clock reaches the flops 3.243 to 3.849 ns after the ``clk`` pin at the
slow corner (1.484 to 1.828 ns at the fast corner), against 2.904 to 3.421
ns in release 1.0.1, and the SRAMs 0.88 to 0.95 ns earlier. The models
carry that insertion, so their clock-to-output arcs are about 0.5 ns longer
at the slow corner (0.79 ns at most, on ``res_data``) and their setup
constraints about 0.5 ns shorter (0.96 ns at most, on ``scan_in``). The
hold constraints are unchanged. A chip clock tree balanced to release
1.0.1's models must be balanced again to these. The port budgets of the
specification count from the flops' mean clock arrival and are met in both
revisions. The views are committed in handoff/revision_a and
handoff/revision_b.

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
