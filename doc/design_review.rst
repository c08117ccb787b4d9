Design review
=============

The plan was reviewed against the requirements before any design work, and a
second time later, by reading alone. Each row gives the failing case that was
shown, its severity, the change made, and the bench run, script or flow run
that covers it. Bench runs are named by their plusargs (doc/verification.rst),
flow runs by their record in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Either reset alone corrupts the sample FIFO: ``rst_n`` alone clears
       only the read pointer and replays stale words, and ``fe_rst_n`` alone
       drops a Gray pointer by several bits in one step.
     - serious
     - Only ``rst_n`` resets the FIFO, on both sides at once.
       ``fe_rst_n`` blocks the sample input and reaches the core through a
       two-flop synchronizer (see also S1).
     - ``+test=reset_core``, ``+test=reset_fe``, ``+test=reset_sweep``
   * - R2
     - A dump, reports, code loads or configuration writes meet a running
       dwell: mixed grids, lost peaks, a code memory collision, an interval
       that never ends.
     - serious
     - While the engine is busy, configuration, code load, start and dump
       packets are consumed without effect and set ``REFUSED``. The
       configuration cannot change during a dwell, so no shadow copy is kept.
     - ``+test=busy``
   * - R3
     - A packet cut by ``rst_n`` is resumed in the middle, and a data word is
       taken as a header.
     - minor
     - Headers carry the marker 0xA5; a word without it is dropped and sets
       ``FRAMING``. A cut packet is resent from its header.
     - ``+test=reset_core``, ``+test=status``
   * - R4
     - A reported code phase cannot be tied to a sample, because the first
       block starts anywhere after the start packet.
     - serious
     - The start packet names the first sample by its count, the dwell starts
       at exactly that sample, and the peaks carry the count (see also S3).
     - ``+test=align``
   * - R5
     - The second peak is the first peak's neighbour when the delay lies
       between two phases.
     - serious
     - A second pass over the grid keeps the largest cell more than 3 phases
       from the first.
     - ``+test=peaks``
   * - R6
     - Rounding and saturation read two ways, and the model disagrees with
       the RTL.
     - minor
     - Each partial sum is rounded half up before the add, and every add
       saturates.
     - ``+test=arith``
   * - R7
     - The cell estimate was low, since sg13g2 has no full-adder cell.
     - serious
     - ``TAPS`` is set by the trial synthesis within 24 to 40.
     - runs/01-trial-synthesis.rst
   * - R8
     - The centre column cannot hold four slices' datapaths near the die
       centre.
     - serious
     - Products and trees also use the inner half of each channel; the weight
       fan-out is budgeted at 1.6 mm.
     - runs/02-placed-trial.rst
   * - R9
     - The area estimate left out scan.
     - minor
     - Utilization is counted on the scan-replaced netlist at the floorplan.
     - scripts/check_floorplan.tcl in ``make ci``
   * - R10
     - SRAM input hold fails at the slow corner.
     - minor
     - The SRAMs are clocked 1.0 ns ahead of the flops (doc/plan.rst,
       Clock tree), and hold repair covers what is left at both corners.
     - route-4 (runs/06-signed-off.rst) on sign-off's parasitics: worst
       hold at the SRAM address, data and enable pins +0.244 ns at the slow
       corner and +0.085 ns at the fast corner, with 978 delay cells
       (``sg13g2_dlygate4sd3_1``) in front of 429 of the 1,292 inputs.
       route-7 (runs/08-designed-clock-tree.rst), with the SRAMs early: 36 delay
       cells in front of 36 inputs
   * - R11
     - The SRAM read path has about 1.0 ns, not 1.5 ns.
     - minor
     - Every read data bit is captured by a register at the macro's pins,
       with no gate in front, and the SRAMs' 1.0 ns clock lead adds as much
       to the read margin.
     - runs/02-placed-trial.rst (placed); route-4 (runs/06-signed-off.rst)
       on sign-off's parasitics: worst read data setup from an SRAM clock
       pin +0.448 ns at the slow corner (+0.402 ns on estimated
       parasitics at the end of the clock tree stage)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``fe_rst_n`` clearing ``clk`` registers of the FIFO asynchronously
       while a sample leaves it lets some core registers take the sample and
       others not, and it clears the sample count.
     - serious
     - Both FIFO sides are reset by ``rst_n`` alone. ``fe_rst_n`` clears only
       the sample input registers on ``fe_clk`` and reaches ``clk`` through
       ``u_fe_reset_seen``, which ends the dwell. The count runs on.
     - ``+test=reset_fe``, ``+test=reset_sweep``
   * - S2
     - An abort during the peak reports has two readings, one of which gives
       the host the old peaks as the next dwell's.
     - serious
     - Words already in the output buffer are sent, the rest discarded, and
       exactly one abort-done word follows. The engine stays busy, and
       refuses a start, until that word is transferred. A front-end reset
       that ends a dwell sends the same word with cause 1.
     - ``+test=abort``
   * - S3
     - The host cannot choose which code phases a dwell searches, because the
       first sample is whichever follows the start packet.
     - serious
     - The start packet carries the first-sample count. A count that has
       passed is refused with ``LATE``, and the status word carries the
       current count.
     - ``+test=align``, ``+test=status``

Revision B review
-----------------

The revision B section of the plan was reviewed in the same way, with only
the requirements and the plan in hand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Moving ``res_ready`` 1.2 mm costs about 0.75 ns with the derates,
       not 0.55 ns: the far-end slew of 0.53 ns slows the hold delay cell
       behind the pin from 0.61 to 0.83 ns, so the path starts about
       0.15 ns short, and the ``sg13g2_buf_8`` at the pin gains only
       0.02 ns over the port's own ``sg13g2_buf_4``.
     - medium
     - The estimate is taken on the planned span, and the ECO repairs
       setup with a margin of 0.3 ns, which sizes the fan-out string. The
       delay cell is kept while the path meets its budget, since removing
       it gives back the hold that it was put in for.
     - revb-1 (runs/07-revision-b-trial.rst): ``res_ready`` +0.535 ns at
       sign-off; revb-2 (runs/09-revision-b.rst)
   * - B2
     - With ``res_ready`` in the middle of the east span, all 72 result
       registers lie 1.2 mm to the north of it, and the north end of the
       span is 83 um nearer, worth about 0.06 ns on the binding path.
     - low
     - ``res_valid`` and ``res_ready`` take the north end of the span, the
       two buses follow in bit order.
     - revb-2 (runs/09-revision-b.rst)
   * - B3
     - The budget text leaves out the 5% clock derates: the input budget
       is 3.58 ns, not 3.72 ns, and an output keeps about 3.03 ns, not
       3.2 ns.
     - low
     - The budgets are restated with the derates. Neither output binds.
     - plan, Revision B
   * - B4
     - Hold is repaired only where it misses by 0.02 ns, which leaves
       endpoints between -0.02 and 0 ns that fail sign-off, and setup
       repair may size the hold delay cell down.
     - medium
     - Hold is repaired to the flow's hold margin (0.05 ns) at both
       corners after the edits, and sign-off of revision B times hold on
       the extracted result.
     - revb-2 (runs/09-revision-b.rst)
   * - B5
     - Refilling the whole die would replace 120,391 fill cells, 38 times
       the 3,143 instances that the 4% bound allows, if fill were counted.
     - low
     - Fill is placed only in the gaps that the edits leave, and the count
       of added and moved cells leaves fill out, as the bound is on the
       design's instances.
     - revb-1 (fill 120,391 to 120,369); check-revb
   * - B6
     - Revision A's fast-corner hold is +0.058 ns in one place and
       +0.047 ns in another, from the same database.
     - low
     - The first is sign-off's, the second the flow's own extraction,
       whose fast corner was scaled to 0.80 of nominal by a relative
       ``adjust_rc``. The flow's extraction now equals sign-off's.
     - plan, Implementation
   * - B7
     - With the clock tree frozen, revision B inherits route-4's skew of
       1.008 ns, over the project's bound of 0.870 ns.
     - low
     - Revision B starts from the run with the designed clock tree, whose
       skew is within the bound.
     - route-7 (runs/08-designed-clock-tree.rst), revb-2

Release 1.1 review
------------------

The changes of release 1.1 to the clock tree, the scan order and the repair
margins were reviewed in the same way, with the requirements, the plan, the
flow scripts and route-16's databases at the tree and global-route stages.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``repair_timing -recover_power`` at global route took 64 drivers of
       SRAM inputs to ``sg13g2_buf_1`` (65 SRAM pins over their 0.6 ns
       slew limit, 0.82 ns at worst), turned 27 repair buffers into delay
       cells (the ``rst_n`` wire buffer then slewed 1.83 ns), and left
       recovery checks at +0.080 ns against the stage's 0.2 ns.
     - serious
     - The power recovery is removed. route-17, built with it, missed
       recovery by 0.685 ns after routing through those delay cells.
     - route-17, route-18 (runs/14-power-recovery.rst)
   * - P2
     - The same recovery sized revision B's result path back down: its
       estimate at 4.35 ns fell from +0.445 to +0.153 ns.
     - medium
     - Removed with P1.
     - check-targets on route-18
   * - P3
     - The hold margins were read from the tree stage to the final
       database, after later repairs, and the loss from global route to
       routing was not measured. In route-12 global route left 0.15 ns and
       extraction read 0.047 ns, so 0.075 ns could end below zero.
     - medium
     - Measured in route-18: with 0.075 ns at global route one endpoint
       read -0.021 ns after extraction, and the repair stage took it to
       +0.040 ns, routing 27 nets again with no router marker. The ECO
       repairs hold again on extracted wires.
     - route-18 (runs/14-power-recovery.rst)
   * - P4
     - With ``sg13g2_buf_4`` leaves, 60 register clock pins slewed over
       0.15 ns at the slow corner on the estimate (0.42 ns at worst),
       which the ECO would buffer one by one after hold repair.
     - medium
     - Such leaves take ``sg13g2_buf_8`` at the tree stage (29 in
       route-18).
     - route-18, sign-off ``clocks``
   * - P5
     - The slow-corner scan allowance of 0.25 ns assumed a 0.03 ns margin
       there, but the repair margin holds at both corners, and a link with
       0.209 ns of slow skew became the worst hold endpoint at global
       route.
     - low
     - 0.2 ns at the slow corner. The fast figure already counts the
       0.05 ns hold uncertainty, which is part of the measured slack.
     - route-18's 4_scan_order.txt
   * - P6
     - "The longer insertion costs no port budget" is not exact: inputs
       carry the derates of both clock paths, about 0.05 ns more.
     - low
     - The plan states the cost.
     - sign-off ``slack``, check-targets

Release 1.2 review
------------------

Before the release build, the requirements, the plan's sections on spare
cells and decoupling, and the new and changed scripts (flow/spare_cells.tcl,
flow/fill.tcl, the stages after placement, scripts/report_spares.tcl and the
first form of the metal-only ECO stage) were read by a reviewer who had not
written them, looking for what would break a metal-only fix. The findings
were tried on copies of the trial placement's databases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The tie nets had been renamed ``spare_gNN_tie_I_net``, because
       Yosys refuses a net named like an instance (sign-off's structure
       check failed on the first trial), but scripts/report_spares.tcl and
       the ECO stage still looked for the tie cell's own name. The report
       failed 5,239 of 5,248 checks on a correct database.
     - serious
     - Both follow the new name.
     - check-spares on the trial placement (12 checks, 0 failed)
   * - M2
     - The repair, ECO, load-round and revision B stages set every locked
       cell to PLACED after their legalization, spares included. A later
       legalization then re-oriented 1,099 of 2,231 spares and ties in a
       replay on a copy.
     - serious
     - Each stage unlocks only the cells that it locked.
     - check-spares and check-spares-b on the release databases
   * - M3
     - Groups legalized with the logic spread over up to 228 um (649 of
       2,231 cells beyond 15 um of their centre), so a logic cell could
       pass the reach check on one spare inverter while the nearest spare
       flop was far away.
     - serious
     - A group takes three abutting rows of free sites and is locked
       before the logic is legalized around it. The trial's second
       legalization moved no cell more than 26.5 um.
     - check-spares (reach to the nearest complete group)
   * - M4
     - The ECO stage's netlist patch and the planted fix's RTL patch
       shared the variable ``FIX_PATCH``.
     - serious
     - The netlist patch is ``FIX_NETLIST_PATCH``.
     - ``make -n metal-eco`` with both files included
   * - M5
     - The ECO stage's detailed route may move wires of nets that the fix
       does not touch, clock trunks included, and nothing bounds it.
     - serious
     - The stage counts the nets whose wires changed and the layers, and
       the fixed copy is timed by sign-off. In the planted fix's three
       attempts the router moved 9, 3 and 4 nets that the fix does not
       touch, none of them a clock net, and in the first one of them broke
       the antenna rule. Holding the other nets is not done.
     - the planted fix's qualification (runs/15-metal-ready.rst)
   * - M6
     - filler_placement took the decap cells for empty sites and filled
       over them (DPL-0033 on the first trial).
     - serious
     - The rows are filled by flow/fill.tcl, around every placed cell.
     - the trial's global route, check_placement
   * - M7
     - The ECO stage's clock-pin buffering looks at every register clock
       pin, and a spare flop's tie net could exceed its slew limit.
     - minor
     - dont_touch cells are skipped there.
     - the release's ECO stage log
   * - M8
     - The ECO stage accepts ``@low`` on a spare flop's clock or reset and
       sets no distance limit on the spare it takes. A fix flop is never
       scanned, and its reset cannot be controlled by the tester.
     - minor
     - Listed. The planted fix's flop is clocked from its nearest
       ungated leaf and reset by the core reset synchronizer.
     - sign-off of the fixed copy
   * - M9
     - The written Verilog keeps the decap cells (they hold devices), and
       leaves out only the plain fillers.
     - note
     - None needed.
     - sign-off ``lvs`` on the release databases

Release 1.2.1 review
--------------------

Before the release build, the requirements, the plan's sections on spare
cells and metal-only fixes, and the changed scripts (flow/spare_cells.tcl,
scripts/report_spares.tcl, flow/metal_eco.tcl) were read by a reviewer who
had not written them, looking for what would stop a late fix from passing.
The cases were worked on release 1.2's databases, on the stage's reports of
its third attempt and on the trial placement of the new groups.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stage protected only the inputs that the patch joined. Every
       touched net is routed again whole, so an existing load of a long
       net is as exposed: in the third attempt ``u_cmd.base_bad`` spanned
       787 um with 473 um of Metal4, and its load ``_142010_/A`` read 231
       against 200 on Metal4. It passed only because that run touched the
       driver's diffusion.
     - serious
     - Every input of a touched net spanning over 60 um is judged. The
       joined inputs take a diode first, and an existing input takes one
       if a free diode lies within 50 um. The check after the first route
       adds a diode at any pin still over the limit.
     - the spans and ratios reports of each qualification
       (runs/16-metal-qualified.rst)
   * - R2
     - Clock leaves were exempt, but the stage picked a leaf by its
       driver, and 80 of the 291 leaves of the trial placement carry four
       loads or fewer. For a flop in group 83 the chosen leaf's nearest
       pin was 398 um away, beyond the 242 um that one clock pin can take.
     - serious
     - A leaf is picked by its nearest pin, and a clock pin that the patch
       joins is judged like any other input.
     - the qualifications' spans reports
   * - R3
     - The second antenna round moved a diode off its tie net but kept
       the tie net's wires, which would leave a branch of the tie net on a
       signal pin. The stage also only logged remaining markers and
       violations.
     - serious
     - Every net touched in the second round loses its wires before it is
       routed again. The stage writes a status file, and ``make
       metal-eco`` fails on any marker, violation or unread net after the
       views are written.
     - sign-off ``lvs`` and ``antenna`` of each fixed copy
   * - R4
     - A diode from another group is not proven to protect: the planted
       fix uses all four of group 41's diodes, and a further long input
       there takes one from a group 63 um or more away. A group also stays
       complete for the reach check with its diodes used.
     - minor
     - The antenna check after routing judges every rerouted net, and a
       pin over the limit takes another diode. Reach stays defined by the
       gates of a group.
     - the ratios report of each qualification
   * - R5
     - The new sign-off targets for revision B and the second fix named
       configurations that were not yet written.
     - minor
     - Both configurations are written.
     - ``signoff validate`` on each

Release 1.3 review
------------------

Before the release build, the requirements, the plan's section on metal-only
fixes, doc/interface.rst, eco/metal_fix and the changed stage and scripts
(flow/metal_eco.tcl, flow/metal_eco.mk, scripts/report_fix_paths.tcl,
scripts/scan_shift.py, the Makefile's base-rtl and do-synth, and the three
sign-off configurations) were read by a reviewer who had not written them,
looking for what would make the shipped fix wrong. The cases were worked on
a development run of the fix stage on release 1.2.1's databases of both
revisions (at 76265d2, whose fix-stage files the release build uses
unchanged) and on release 1.2.1's final netlists. No finding was serious.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The two runs that test the fixes (``no_code``, ``fe_start``) stand
       under ``[[extra_bench]]`` in signoff/acq_engine.toml, because
       design.json already holds twelve runs. The bench check, gatesim on
       both fixed netlists and ``--release`` run only the twelve, and these
       pass unchanged on release 1.2.1's RTL (rtl/ with
       eco/metal_fix/rtl.patch reversed: bench 16 of 16 items, 22 s). So the
       release bars cannot tell 1.3 from 1.2.1. signoff/acq_engine_b.toml
       has no extra bench at all.
     - minor
     - Not folded into ``reset_core`` and ``reset_fe``, because the twelve
       runs stay exactly as they were. signoff/acq_engine_b.toml takes the
       extra bench too, and the own check ``check-gate-runs`` (and ``-b``)
       runs both on each fixed netlist from two random starts, part of
       ``make signoff``. ``check-gate-runs-fault`` shows both failing on
       the base netlist. The release bars still run the twelve alone.
     - ``signoff run signoff/acq_engine.toml --only design,bench`` on the
       reversed copy must fail ``reset_core`` and ``reset_fe``
   * - F2
     - ``@reset(SOURCE)`` follows every kind of gate for 16 levels. From
       ``u_core_reset_sync.stage2`` it also passes 10 ``o21ai`` and 4
       ``a21o`` of the clock-gate enables. A leaf reached through a gate
       that also reads ``scan_mode`` or another reset would differ from the
       RTL only where equiv does not look (``scan_mode`` high). On this base
       there is no such leaf: the same 120 leaves are reached through the
       bypass (``_179993_``, ``_179995_``) and buffers alone, and the two
       chosen leaves (net8224, net8215) are among them.
     - minor
     - Fixed in the stage for release 2.0. The reset walk passes buffers,
       inverters and at most one other gate whose other inputs depend on
       ports alone (the synchronizer's scan bypass), and stops at a gate
       that reads register state. Release 1.3's fix keeps its own stage at
       9ed823c.
     - ``make qualify-fix`` on release 2.0's base (118 reset leaves in
       metal_eco.txt); sign-off ``equiv`` of both planted copies
   * - F3
     - ``stitch`` adds a load to the link's functional net without the
       fanout limit that ``nearest_net`` applies. ``next_count[15]`` now
       has 8 inputs, the limit. A joined pin takes the nearest free diode
       at any distance, and with group 37's four used, four diodes hang
       132 to 147 um from their pins (``spare_g10_diode_1`` to ``_3`` on
       net8215, net22743 and ``next_count[15]``, ``spare_g80_diode_3``).
       report_fix_paths.tcl times only the new gates and links. The
       existing paths through nets that gained a pin lose up to 0.54 ns
       at the slow corner (``u_cmd.code_data_word`` 4.629 to 4.089 ns),
       which no stage report shows.
     - minor
     - Partly fixed for release 2.0. ``stitch`` passes over a link whose
       net has the fanout limit, the stage stops before routing when a
       named net that a pin joins exceeds the limit, and
       scripts/report_fix_paths.tcl times the existing nets that gained a
       pin. A joined input still takes the nearest free diode at any
       distance: 194.7 um on release 2.0's base (``spare_g52_diode_3`` on
       ``spare_g24_sdfrbpq_1_1/SCD``, group 24's four diodes being taken by
       its own inputs). Listed, since both planted copies routed with no
       antenna violation.
     - ``make qualify-fix`` on release 2.0's base (spare_map.txt,
       fix_paths_func.txt, metal_eco_status.txt); sign-off ``antenna``,
       ``electrical`` and ``slack`` of both planted copies
   * - F4
     - ``@chain`` is resolved when its gate statement is read. A later
       ``disconnect`` or ``connect`` can move the driver of the link that
       it took, and the chain then runs through whatever drives that net.
       When ``code_loaded`` was stitched, ``_000554_`` to
       ``u_seq.dwell_load`` was still a link between free leaves, and the
       sequencer part rewires it four statements later.
     - minor
     - Fixed in the stage for release 2.0. A new flop is stitched once
       every statement has been read, so no later statement can move the
       driver of the link that it took.
     - scan_shift.py on both planted copies of release 2.0 (9,067 flops in
       eight chains, 0 wrong bits)
   * - F5
     - In the first antenna round an untouched net over the limit gets its
       start wires back. A net rerouted only to clear the east margin
       (net8089, net8105, net8109, net8113 on revision A) is not in
       ``touched``, so it would be restored into the band while the
       blockages stand. The stage then fails on a marker or a wire in the
       band instead of giving a diode. It is loud, but it stops the fix.
     - minor
     - None needed. The stage adds the cleared nets to the touched nets
       when it destroys their wires, before the first route, so none of
       them is ever restored.
     - the stage log of revision A (``clear margin ... 4 nets``)
   * - F6
     - The fix differs between the revisions in one connection. Revision
       A's copy has ``spare_g67_diode_2`` on net8101, a neighbour that the
       east-margin reroute disturbed (second antenna round), and revision
       B has none. The 11 gates (both flops among them), both scan links and
       the other 20 diodes take the same spares and nets. Group 67's diodes now
       differ, so a later fix mapped by the same rules can take different
       spares in the two revisions.
     - note
     - Stated in the record. check-spares and check-spares-b each check
       their copy against its own list of used spares.
     - instance comparison of the four netlists (36 and 35 instances
       changed, all shared ones alike)
   * - F7
     - The patch against the RTL in states that equiv with ``scan_en`` and
       ``scan_mode`` low does not reach. In shift the two ``o21ai`` pass
       ``base_bad`` and the synchronizer's inverted output unchanged. With
       ``scan_mode`` high the new flops reset from the pin like their
       neighbours. Their clock leaves reach ``clk`` through buffers only.
       The rewired nets have one functional load each (``_142010_``,
       ``_099989_``), as the RTL uses ``base_bad`` and ``fe_running``. No
       difference was found. Note that the nets named
       ``u_cmd.base_bad`` and ``_000554_`` now carry the gated functions,
       and the registers' own outputs are ``fix_base_bad`` and
       ``fix_front_end_stopped``.
     - note
     - The plan names the two nets and the registers' new output nets.
     - scan_shift.py with simulation on both fixed netlists (56 s and 53 s)
   * - F8
     - Scan chains. Each new flop is inserted once and no existing order
       changes, the same in both revisions: ``spare_g41_sdfrbpq_1_1`` in
       chain 4 at position 952, between
       ``g_slice[0].u_slice.take_valid`` and ``u_seq.fill_pos[2]``, and
       ``spare_g37_sdfrbpq_1_0`` in chain 5 at 688, between
       ``next_count[15]`` and ``u_seq.first_count[0]``. All three ends of
       each link share one leaf. The worst hold of a new connection is
       0.192 ns at the fast corner, in both modes and revisions. The plan's
       Scan section still gives 1,281 or 1,282 flops a chain (now 1,282
       and 1,283).
     - note
     - The plan's Scan section gives the new lengths, and the chain lists
       ship with the views (acq_engine_scan_chains.txt).
     - ``scan_shift.py --list-only`` on the base and fixed netlists, chain
       lists compared; reports/fix_paths_func.txt and fix_paths_shift.txt
   * - F9
     - doc/interface.rst: the state table says a front-end reset always
       ends a dwell in state 2. The paragraph below it says a dwell that
       took the in-flight sample as its first is in state 2 and is not
       ended. Also, the flag is set for two cycles after a core reset with
       ``fe_rst_n`` held, because the synchronizer resets to "released".
       No ``START`` can be decided that early (the first is five cycles
       after ``cmd_ready`` rises, behind a code word), so no port shows it.
     - minor
     - Row 2 is split like row 1. The two cycles after a core reset show
       at no port and are not specified.
     - ``fe_start``; a hand count of the earliest ``START`` after a core
       reset
   * - F10
     - The requirements keep the frozen design's RTL as it is and have make
       apply the ECO's patch to a copy, with its own configuration. Here
       rtl/ carries the fix and ``base-rtl`` reverses the patch.
       signoff/acq_engine.toml and acq_engine_b.toml judge only the fixed
       copies, so the base rests on the manifest's digests alone.
       ``patch -R -s`` takes a hunk at an offset without a word, and only
       check-base would then stop the fix.
     - minor
     - The plan gives the reason: release 1.3 ships the fixed design, so
       rtl/, the bench, the model and sign-off judge it. ``base-rtl`` now
       fails on a hunk taken at an offset or with fuzz, and ``check-base``
       compares every base stage with the manifest before the fix.
     - ``make base-rtl`` on a copy with one line added at the top of
       rtl/cmd_decoder.sv fails (``Hunk #3 succeeded at 228 (offset 1
       line)``), and passes on the checkout
   * - F11
     - The gate's target is the centroid of its input nets' cells, and its
       output's loads do not count. ``load_refused_inverted`` took
       ``spare_g04_inv_2_0`` by the code SRAM (y 588 um), since
       ``u_cmd.load_refused`` lies on the code-register clock. Its only
       load is 600 um north in group 41, so ``fix_load_refused_n`` runs
       655 um (slack 6.4 ns, antenna 2.1% with a diode).
     - note
     - Fixed in the stage for release 2.0. A gate's target also counts
       the cells that its output reaches, and for a net that the patch
       creates, the other inputs of the gates that read it. The spare reach
       rule can still send a gate further: on release 2.0's base
       ``refused_next`` took ``spare_g69_inv_2_1``, 174.5 um from its
       target, since groups 24, 47 and 55 held their last inverter for
       reach, and its path keeps +3.093 ns at the slow corner.
     - reports/spare_map.txt, metal_eco.txt and fix_paths_func.txt of
       ``make qualify-fix`` on release 2.0's base

Release 2.0 review
------------------

Before the release build, the requirements, the plan's sections on the cycle
budget, the SRAM read budget, clocks and constraints, the timing budget at
8.0 ns, the clock tree and revision B, the constraint changes since release
1.2.1, the grade scripts, the four sign-off configurations and the Makefile
targets that run them were reviewed for what would make the 125 MHz sign-off
wrong or too kind. The cases were worked from the files, from ``make -n`` of
the own checks and hand-off recipes, and from ``signoff validate``, which
reads all five configurations. No flow, sign-off or bench was run for the
review itself. The fix column gives what was changed before the release
build, and the last column the run that settles each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - ``check-gate-runs`` and ``check-gate-runs-fault`` run on the same
       netlist. The flow now synthesizes rtl/, which holds release 1.3's
       fixes, so build/flow/6_final.v is no longer the unfixed base, and
       ``make -n check-gate-runs check-gate-runs-fault`` names it for both.
       The first expects ``no_code`` and ``fe_start`` to pass and the second
       expects two failures of each, so one of them fails and ``signoff-a``
       stops. The fault case also no longer shows that the check can fail.
     - serious
     - Run the fault case on a planted netlist. A script in tests/cases
       writes a copy of build/flow/6_final.v with the two fixes undone,
       and the fault case runs on that copy (see the metal-only ECO
       qualification record).
     - ``make check-gate-runs check-gate-runs-fault`` on the release build:
       no failure on 6_final.v, two ``FAIL`` lines for each run on the copy
   * - R2-2
     - eco/revision_b.tcl (lines 275 to 278) repairs setup with a 0.3 ns
       margin over the whole design, with buffering allowed, because every
       other endpoint of revision A had at least 0.45 ns (plan, Budgets at
       half the period). That figure was read at 8.695 ns. At 8.0 ns each
       endpoint has 0.695 ns less, release 1.3's layout already shows 13
       endpoints under +0.20 ns, and the routed stages repair setup only to
       +0.05 and +0.02 ns. A core endpoint at +0.10 ns in revision A is then
       sized or buffered by the ECO, so revision B differs from A beyond its
       pins and budgets, and the hold repair that follows may add only 1% of
       buffers, timed on estimated wires.
     - serious
     - Fixed. eco/revision_b.tcl holds every instance outside the fan-in
       and fan-out cones of the 100 stream ports (``dont_touch``) during
       the setup repair, which now sizes only, since a buffer on a net with
       a held load stops the resizer (RSZ-3006). The ECO stops with an
       error if a cell outside the cones changed its cell. Hold repair runs
       after the hold is released, as before, and reaches only endpoints
       under the hold margin.
     - ``make revb`` on the 8.0 ns layout with 5_revb.txt listing no cell
       outside the cones; ``signoff-b-bounds`` (``frozen``,
       ``revision_b_cells``); ``check-grade-targets-acq_engine_125_b``
       (hold at the fast corner)
   * - R2-3
     - The tree stage's pass for revision B (flow/revision_b_sizing.tcl
       line 140) sizes every endpoint under 0.3 ns, not only the result
       stream, and runs after the stage's hold repair (flow/cts.tcl lines
       74 to 80). At 8.0 ns the core paths between the stage's own 0.1 ns
       margin and 0.3 ns are upsized too, which takes hold slack from them
       until global route repairs hold again.
     - minor
     - Left as it is for release 2.0, since the change would repeat every
       stage from the tree on. The pass sized 49 cells at 8.0 ns
       (4_cts_revision_b.txt), and global route's hold repair follows it.
       Listed in the plan.
     - 4_cts_revision_b.txt (cells sized), ``make hold-drift``
   * - R2-4
     - The routed repairs close setup to +0.05 ns (flow/repair.tcl line 69)
       and +0.02 ns (flow/eco.tcl line 202), under the 125 MHz target of
       +0.20 ns. At 8.695 ns the same margins gave 0.695 ns more. Nothing in
       the flow aims at the target, so a shortfall first shows in
       ``check-grade-targets-acq_engine_125`` after sign-off.
     - minor
     - Fixed. flow/repair.tcl sizes setup to 0.25 ns and flow/eco.tcl to
       0.22 ns. Both passes only size cells.
     - 5_repair and 5_eco summaries; ``check-grade-targets-acq_engine_125``
   * - R2-5
     - The Makefile exports ``CORE_PERIOD_NS`` = 8.0 (lines 17 to 21) into
       every recipe, sign-off runs included. The stop in
       constraints/func.sdc on a missing period can then never fire under
       make, and a tool session that sign-off starts without the
       ``[[mode]]`` variables would time the 115 MHz configurations at
       8.0 ns with 3.2 ns budgets instead of failing. Which sessions take
       the variables cannot be told from the configurations.
     - minor
     - Fixed. Every sign-off run starts with ``env -u CORE_PERIOD_NS``
       (``signoff_record``, ``signoff-b-bounds``, CI).
     - the constraints as read under build/signoff/acq_engine/timing/func/
       and the power run's period, both 8.695 ns
   * - R2-6
     - Own checks and CI each run one grade. ``check-reset-x`` and
       ``check-gate-runs`` (and ``-b``) run at 8.0 ns only, while CI's
       function and early runs use signoff/acq_engine.toml, at 8.695 ns
       only. The bench at 8.0 ns therefore first runs in the release build,
       and the four-state reset check and the gate runs of the 1.3 fixes
       never run at 8.695 ns.
     - minor
     - Fixed. ``check-reset-x``, ``check-gate-runs`` and
       ``check-gate-runs-b`` run at both periods (``PERIOD_115_NS``). CI
       runs ``design,bench`` of signoff/acq_engine_125.toml as the check
       ``function-125``, and the early run of signoff/acq_engine_125.toml
       on the placed database, beside that of signoff/acq_engine.toml, as
       the check ``early-125``.
     - ``make ci`` (checks ``function-125``, ``early`` and ``early-125``);
       the own check logs of ``make signoff``
   * - R2-7
     - ``scan_in[0]``, ``scan_out[0]`` and the ``fe_clk`` delay of
       ``scan_en`` take the core budget (constraints/func.sdc lines 74, 76
       and 83), so they went from 3.5 to 3.2 ns although ``fe_clk`` stays
       at 61.09 ns. The ``fe_clk`` side is timed more kindly for no reason.
     - minor
     - Left as it is for release 2.0, since constraints/func.sdc is an
       input of every stage. These paths keep over 2.5 ns in release 1.3's
       layout at 8.0 ns. Listed in the README.
     - sign-off ``sdc``; the hand-off SDCs of both grades compared
   * - R2-8
     - scripts/check_grade_targets.py prints the report's period but does
       not compare it with the grade, so a report from a run at the other
       period is judged against this grade's targets. Its fault case tries
       only the setup branch.
     - minor
     - Fixed. The script takes ``--period-ns`` from
       scripts/grade_period.py and fails on a report of another period, and
       the fault case judges the same report as the 115 MHz grade's.
     - ``make check-grade-targets-fault``
   * - R2-9
     - Documents still give the 115 MHz grade alone: doc/interface.rst
       (``clk`` 8.695 ns, ``28.1 TAPS`` cycles), doc/integration.rst (clock,
       the SDC table at 8.695 ns, budgets of 3.5 and 4.35 ns, one SDC pair),
       doc/verification.rst (4.35 ns, 0.87 ns), the plan's Clock tree
       section (0.87 ns) and the comment in formal/fifo_sync_env.sv
       (8.695 ns). The integration notes do not say which SDC serves which
       grade, nor that acq_engine_func.sdc is now the 115 MHz one.
     - minor
     - Fixed in the documents and the formal comment, with a table of
       hand-off files by grade in doc/integration.rst.
     - ``grep -n '8\.695\|4\.35\|0\.87' doc/*.rst formal/*.sv``
   * - R2-10
     - The crossing bound is now one whole core period (8.0 ns at 8.0 ns),
       where the architecture says under one period. Worked case: the write
       pointer changes once per sample (244.4 ns), at most once per
       ``fe_clk`` cycle (61.09 ns), and the read pointer follows at the
       same rate. With the bound less the capture flop's setup, a pointer's
       bits spread by under 8.0 ns, far under the time between changes, so
       each synchronizer sees the old or the new value. A word is written at
       the ``fe_clk`` edge that moves the pointer and is taken at least two
       core edges after the first synchronizer stage, 16 ns at 125 MHz,
       against its bound of 8.0 ns.
     - note
     - None. The bound is sound in both grades, and the SDC says "at most
       one core period".
     - sign-off ``constrained`` and ``crossings``; the ``fifo_sync`` proof
       (two ``clk`` rises between ``fe_clk`` rises, 7.6 at 8.0 ns)
   * - R2-11
     - Clock-gate and reset paths. The functional enables of the 30 clock
       gates are timed as gating checks (+0.923 ns on release 1.3's layout
       at 8.0 ns), and reset release as recovery and removal from the
       synchronizers (+2.174 ns), with the pins bounded at 8.0 ns. The test
       enable, ``scan_en``, is held by case analysis in both sign-off modes
       and is timed only by the flow's SDC (``scan_controls_free``), at
       five core cycles, 40 ns at 8.0 ns, inside the 50 ns tester period.
       This is as in release 1.3.
     - note
     - None.
     - sign-off ``slack`` (gating, recovery, removal) in both 125 MHz
       configurations
   * - R2-12
     - The locked bench's reset sweep steps 4.3 to 4.4 ns, half of
       8.695 ns. At 8.0 ns a step is more than half a period, so each core
       cycle of the transfer still gets at least one offset but not always
       two. The ``clk`` phase against ``fe_clk`` drifts in any case.
     - note
     - None, since the bench is locked. Each cycle of the transfer is still
       reached.
     - ``+test=reset_sweep`` in sign-off's bench of acq_engine_125
   * - R2-13
     - Hand-off per grade. One GDS, LEF, netlist, SPEF pair, Liberty pair
       (written at 8.0 ns, with arcs that do not depend on the period) and
       scan chain list serve both grades, and each grade has its own SDC
       pair. handoff/ holds no 125 MHz SDC yet, so ``rebuilt`` fails in both
       125 MHz configurations until the release build's views are
       committed.
     - note
     - Commit the views of the release build before the sign-off run that
       records the release.
     - sign-off ``rebuilt`` in all four configurations
   * - R2-14
     - Configurations. acq_engine_125_b.toml differs from
       acq_engine_125.toml only in name, design description, database,
       eco/func_b.sdc, the 4.0 ns stream entries and the revision B views,
       and from acq_engine_b.toml only in period, budgets and SDC names.
       Revision B's bounds are judged at 8.695 ns alone
       (acq_engine_b_bounds.toml), which does not matter since they do not
       depend on the period, and hold at the fast corner is the same in both
       grades, since sign-off times no multicycle path. The hard-coded
       8.0 ns in constraints/shift.sdc and in ``min(8.0, ...)`` is the locked
       ``max_delay_ns``. signoff/acq_engine_fix_moved.toml and
       flow/metal_eco.mk still name design.json, whose period is now open,
       and build/fixed, so they would fail if run. They are not part of
       ``make signoff``.
     - note
     - Remove the release 1.3 fix-stage configuration and targets, or mark
       them as that release's.
     - ``signoff validate`` on each configuration (all five read)
