Release 1.3: two functional fixes in metal
==========================================

Release 1.3 ships two fixes of release 1.2.1 as a metal-only ECO in both
revisions. The command decoder refuses a ``START`` until code has been
loaded since the core reset, since the code memory holds arbitrary data
after power-up. The sequencer keeps a dwell that was started while the front
end was held in reset, so that a host can queue its next dwell during a
retune (doc/interface.rst). rtl/ carries both fixes, eco/metal_fix/rtl.patch
is the change from release 1.2.1 and eco/metal_fix/netlist.patch the same
change as spare cells. ``make signoff`` synthesizes rtl/ with the RTL patch
taken back out, builds release 1.2.1's layout of both revisions, compares
every base stage with the manifest, makes the fix in metal and signs off the
fixed copies (doc/plan.rst, Metal-only fixes).

Builds
------

=====================  ========  ==============================================  ======================================
Run                    Commit    Build                                           Result
=====================  ========  ==============================================  ======================================
fixed-24, fixed-b-16   15e663f   the fix stage on route-24's and revb-16's       0 markers, 0 antenna violations;
                                 databases (release 1.2.1's), with the views     sign-off 30 checks passed in each,
                                 written by the stage, 8 threads                 ``rebuilt`` and ``record`` failing
                                                                                 against 1.2.1's views and figures
route-25, revb-17      9ed823c   fresh clone, empty build/, ``make signoff``     see Sign-off
                                 on cores 7 to 14, with fixed-24's views
                                 committed; fixed copies fixed-25 and
                                 fixed-b-17
route-26, revb-18      9ed823c   second fresh clone, ``make fix fix-b            see Repeatability
                                 fixed-synth`` on cores 0 to 6; fixed copies
                                 fixed-26 and fixed-b-18
=====================  ========  ==============================================  ======================================

The fix stage's inputs (flow/metal_eco.tcl, the patch and the view sessions)
are the same at 15e663f and 9ed823c, and fixed-25 and fixed-b-17 equal
fixed-24 and fixed-b-16 in their DEF, netlist, used spares, scan links and
path reports. fixed-24's views were committed at 9ed823c under
``[[rebuilt]]``.

The base
--------

``make check-base`` in route-25's build, before the fix stage::

    manifest: build commit 8a59b97f25332b6c33e81fcf5928d96ae5713372, 8 threads
    levels: acq_engine acq_engine_b
    repeat: 20 passed, 0 failed

Every stage of both revisions, from the netlist of rtl/ less the RTL patch
(byte-equal to route-23's) to the GDS, equals release 1.2.1's. The reversed
patch must apply without offset or fuzz: with one line added at the top of
rtl/cmd_decoder.sv, ``make base-rtl`` fails on ``Hunk #3 succeeded at 228
(offset 1 line)``.

The fix stage
-------------

===============================  =====================  =====================
Stage figure                     Revision A             Revision B
===============================  =====================  =====================
gates from spares                11 (2 flops)           11 (2 flops)
diodes joined                    21                     20
nets touched                     42, then 43            42
nets rerouted                    58, 10 not touched     47, 5 not touched
routes (antenna rounds)          3                      1
router markers, antenna          0, 0                   0, 0
violations left
worst antenna ratio              86.3% of the limit     86.3%
                                 (``u_cmd.base_bad``)
nets in the east margin          4 before, 0 after      no margin (east pins)
stage time, 8 threads            1,076 s (fixed-24)     851 s (fixed-b-16)
===============================  =====================  =====================

Revision A's east margin held four nets of the ECO stage's load rounds,
``net8089``, ``net8105``, ``net8109`` and ``net8113``. The stage blocked the
band 9.4 um inside the east edge and routed them again. Their neighbour
``net8101`` (an untouched net, 1,127 um long) then broke the antenna rule at
``_198732_/A1`` (Metal3, ratio 272.8 against 200) after the first route, and
again after its start wires were given back. The third route gave it the
diode ``spare_g67_diode_2`` and it passed. This is the one difference of the
fix between the revisions. The ten untouched nets that the router moved in
revision A are ``_007659_``, ``_015026_``, ``_020050_``, ``dump_value[109]``,
``net10465``, ``net8092``, ``net8093``, ``net8099``, ``net8107`` and
``net8214``, none of them a clock net.

.. image:: img/17-fixed-25.png
   :width: 600

Revision A (fixed-25). The fix's cells are framed in blue and the wires of
the nets that it routed again drawn in magenta: the command decoder's fix
between the command decoder's groups and slice 2's channel, with the
inverter of ``u_cmd.load_refused`` by the code SRAM, the sequencer's fix at
the north of the centre column, and the four margin nets on the east edge.

.. image:: img/17-fixed-b-17.png
   :width: 600

Revision B (fixed-b-17), with the same cells and no margin nets.

Timing of the new paths
-----------------------

reports/fix_paths_func.txt and fix_paths_shift.txt of fixed-25 give the
worst slack in ns through each new gate and at each new flop's inputs and
new scan link. ``start_blocked`` drives ``u_cmd.base_bad`` into the start
decision, and ``stop_counted_inverted`` drives ``_000554_`` into the
end-of-dwell decision. Revision B's figures differ from these by at most 0.094 ns
(``code_loaded/Q``), and its worst new hold is also 0.192 ns.

==============================================  ======  ======  ======  ======
Pin (functional mode)                           setup   setup   hold    hold
                                                slow    fast    slow    fast
==============================================  ======  ======  ======  ======
``start_blocked/Y`` onto ``u_cmd.base_bad``     2.642   6.387   1.148   0.353
``stop_counted_inverted/Y`` onto ``_000554_``   2.506   6.270   0.786   0.281
``code_loaded/D``                               6.415   7.696   0.920   0.318
``front_end_seen/D``                            6.632   7.782   0.975   0.321
``code_loaded/RESET_B``                         4.920   7.108   2.471   0.877
``front_end_seen/RESET_B``                      3.610   6.613   3.686   1.334
==============================================  ======  ======  ======  ======

==============================================  ======  ======  ======  ======
Pin (shift mode)                                setup   setup   hold    hold
                                                slow    fast    slow    fast
==============================================  ======  ======  ======  ======
``code_loaded/SCD``                             48.981  49.439  0.560   0.196
``u_seq.fill_pos[2]/SCD`` after it              48.617  49.334  0.855   0.279
``front_end_seen/SCD``                          48.603  49.318  0.859   0.289
``u_seq.first_count[0]/SCD`` after it           48.995  49.443  0.547   0.192
==============================================  ======  ======  ======  ======

No hold cell was needed: each new scan link joins flops on the new flop's
own clock leaf, and the worst new hold is 0.192 ns at the fast corner. In
shift mode the resets are held released (the ``[[crossing]]`` of the
configuration), so removal at the new flops' reset pins is not timed there.
The existing paths through the seven nets that gained a pin lost up to
0.54 ns of setup at the slow corner and keep at least 3.09 ns (STA of
route-24's and fixed-24's final databases). Sign-off's ``slack`` times
every path of the fixed copies.

Scan
----

The stage put ``code_loaded`` (``spare_g41_sdfrbpq_1_1``) into chain 4 at
position 952, between ``g_slice[0].u_slice.take_valid`` and
``u_seq.fill_pos[2]`` (13.3 um of wire added), and ``front_end_seen``
(``spare_g37_sdfrbpq_1_0``) into chain 5 at position 688, between
``next_count[15]`` and ``u_seq.first_count[0]`` (2.6 um), in both
revisions. Chains 4 and 5 grew from 1,281 to 1,282 and from 1,282 to 1,283
flops. The trace passes the two ``o21ai`` gates that ``scan_en`` holds
transparent, and ``check-scan`` and ``check-scan-b`` shifted a pattern
through all eight chains of each fixed netlist. ``check-scan-b`` on
fixed-b-17 read::

    PASS  coverage  9066 of 9066 scan flops in the 8 chains, 0 in two
    PASS  chain_4  1282 flops from scan_in[4] to scan_out[4]; 1348 bits compared, 0 wrong
    PASS  chain_5  1283 flops from scan_in[5] to scan_out[5]; 1347 bits compared, 0 wrong

The chain lists ship with the views (acq_engine_scan_chains.txt,
doc/integration.rst, Scan chains).

Spares
------

``make check-spares`` on each fixed copy, with the stage's list of used
cells::

    PASS  spares_used  11 spares and 21 diodes of build/fixed/reports/spares_used.txt wired by a fix
    PASS  spare_functional  1570 unused spares and 351 unused diodes on their own tie nets, outputs open
    PASS  spare_reach  worst 137.5 um from clkbuf_4_10_0_g_slice\[2\].u_slice.datapath_clk (sg13g2_buf_4) at 1993.0 1362.7 um to spare_g62_nor2_1_0, at most 150 um; 0 logic cells beyond; 93 of 93 groups complete

All 93 groups stay complete. The stage passed over ``spare_g37_nand2_1_0``
for ``seen_next``, because without group 37 the cell
``u_seq.abort_done_count[25]`` would lie 166.8 um from a complete group, and
took ``spare_g80_nand2_1_0`` 121 um away instead. ``python3
scripts/spare_capacity.py build/flow/reports/3_spares.txt
build/fixed/reports/spares_used.txt eco/metal_fix/netlist.patch`` counts how
many more fixes of this size (11 gates, 21 diodes) each region's remaining
spares can take:

================  ======  ===============  =================
Region            Groups  by the gates     with the diodes
================  ======  ===============  =================
slice 0           19      9                3
slice 1           21      10               4
slice 2           18      8                3
slice 3           21      10               4
command decoder   5       2                0
result path       3       1                0
code generator    3       1                0
centre column     2       1                0
sequencer         1       0                0
whole block       93      45               16
================  ======  ===============  =================

A fix draws on the groups nearest its logic whatever their region, so the
small regions count for little alone. The diodes bind first: a fix whose
wires are as long as these would take 21 of the 351 left.

Layers
------

``make check-layers`` compares each fixed copy's GDS with its base's: the
top cell's shapes by layer, the placed cells and the cells' own layouts.

==========================  =================================  =================================
Layer                       Revision A (route-25 to fixed-25)  Revision B (revb-17 to fixed-b-17)
==========================  =================================  =================================
Metal2 wires                268 shapes removed, 327 added      204 removed, 299 added
Metal3 wires                132 removed, 215 added             88 removed, 173 added
Metal4 wires                10 removed, 92 added               6 removed, 79 added
Metal5 wires                35 added                           15 added
vias (Via1 to Via4, with    202 removed, 344 added             138 removed, 301 added
their Metal1 to Metal5
pads)
Metal1 wires, TopMetal1,    unchanged                          unchanged
pins and labels
placed cells                208,116, none removed, added or    208,092, the same
                            moved
cell layouts                347, none changed                  347, none changed
==========================  =================================  =================================

No base layer (Activ, GatPoly, Cont, the implants and wells) changed: they lie
only in the cells' own layouts, which are equal, at places that are equal.
Only metal and via masks change, Metal1 to Metal5 and Via1 to Via4, the
Metal1 shapes being the pads of new Via1 cuts at cell pins.

The fault case compares revision A's base with revision B's, which moves 61
cells and adds one, and must fail on the placements
(``check-layers-fault``).

Bench and gates
---------------

The twelve runs of the bench pass on both RTL copies. The two new runs fail
on release 1.2.1's RTL and pass on rtl/ (doc/verification.rst):

=========  ==================================================================  =========
Run        Release 1.2.1's RTL                                                 rtl/
=========  ==================================================================  =========
no_code    ``START before any LOAD_CODE after power-up: status flags 00000     35 checks
           state 1, expected flags 00010 state 0``                             pass
fe_start   ``START in a held front-end reset: 1 unexpected result words,       48 checks
           first 4000000100000000``                                            pass
=========  ==================================================================  =========

Sign-off's bench holds twelve runs at most, so the two stand under
``[[extra_bench]]``, where coverage and mutants run them. ``check-gate-runs``
and ``check-gate-runs-b`` run both on each fixed netlist from two random
starts, and all four pass in each revision. On revision A's base netlist all
four fail (``check-gate-runs-fault``)::

    FAIL  fe_start  seed 1, exit 0, last line 'BENCH FAIL 3 of 2 checks failed in fe_start'; first failure: BENCH FAIL at 28618.5 ns: START in a held front-end reset: 1 unexpected result words, first 4000000100000000

Sign-off
--------

``make signoff`` of 9ed823c in a fresh clone with an empty build/ took
215 minutes on cores 7 to 14 and ended with exit status 0. It shared the
machine with the second build, the CI run and fixed-24's sign-offs, and
revision A's sign-off waited 27 minutes for revision B's ``--record`` run
to release runs/signoff.csv. The release bars then ran in a clone of e1e6ee7
whose runs/signoff.csv held the two runs' figures, as committed at 2ceff64,
and whose build/ was route-25's.

===============================  =====================  =====================
Check                            acq_engine (fixed-25)  acq_engine_b
                                                        (fixed-b-17)
===============================  =====================  =====================
sign-off, ``--record``           SIGNOFF PASS, 31       SIGNOFF PASS, 31
                                 checks                 checks
``signoff run --release``        SIGNOFF PASS, 32       SIGNOFF PASS, 32
                                 checks                 checks
setup, slow, func / shift        +0.721 / +2.738 ns     +0.560 / +2.738 ns
hold, fast, func / shift         +0.074 / +0.074 ns     +0.072 / +0.072 ns
power on the workload            65.45 mW               65.49 mW
static IR drop                   0.117%                 0.117%
port register skew               0.262 ns               0.265 ns
coverage, lines / branches       99.75% / 98.83%        the same
mutants, all / control           96.7% / 90.0%          the same
``frozen``                       base layers, pins and  the same against
                                 outline of route-25    revb-17
own checks                       scan, reset, targets,  revision B's bounds
                                 spares, moved spare    (0.08%, tree, logic,
                                 failing ``frozen``,    pins), scan, targets
                                 gate runs and their    (result path
                                 fault                  +0.392 ns), spares,
                                                        gate runs
===============================  =====================  =====================

The moved copy of fixed-25 (``spare_g80_inv_2_0`` one site east) failed as
it must::

    fail base_layers: 2 changes: spare_g80_inv_2_0 (sg13g2_inv_2 gone from 1250.4 1527.12 MX), spare_g80_inv_2_0 (sg13g2_inv_2 new at 1250.88 1527.12 MX)

Revision B's bounds, judged on the two fixed copies with fixed-25 as the
start (signoff/acq_engine_b_bounds.toml)::

    PASS  frozen       7 of 7 items passed, 91 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... revision_b_cells=0.08068

The figures equal release 1.2.1's within 0.003 ns and 0.02 mW, except the
synthesized netlist of rtl/, which ABC restructures (108,216 cells against
112,526).

Repeatability
-------------

``make manifest RELEASE_COMMIT=9ed823c`` on route-25's build wrote 31
digests, the 20 base lines equal to route-23's. A second fresh clone of
9ed823c (route-26 and revb-18, with fixed-26 and fixed-b-18, on cores 0 to
6) then gave::

    PASS  acq_engine_b_fix 7_fix gds
    repeat: 31 passed, 0 failed

That clone first ran ``make fix fix-b fixed-synth`` after ``make final``
alone, and ``check-base`` failed on revision B's missing stages (see below);
``make revb`` and the same command then completed.

Not met, or not checked
-----------------------

- The bench check, gatesim and ``--release`` run the twelve locked runs
  only, which pass on release 1.2.1's RTL too. The fixes are judged by the
  extra bench (coverage and mutants) and the own gate-level runs.
- The stage's reset leaf search follows any gate, a joined pin's diode can
  stand up to 147 um away, ``@chain`` takes its link when its statement is
  read, and a gate's place ignores its output's loads
  (``fix_load_refused_n`` runs 655 um with 6.4 ns of slack). Each is listed
  in doc/design_review.rst (release 1.3) with the reason it was left.
- The release commit's ``make fix``, run alone after ``make final``, fails in
  ``check-base`` because it also compares revision B's stages. ``make
  signoff`` builds both first and is not affected. A later commit splits the
  check by revision.
