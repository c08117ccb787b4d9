Release 1.2: ready for a metal-only fix
=======================================

Release 1.1 placed no spare cells and filled every gap with plain fillers,
so its routed databases could not take a functional fix once the base layers
were frozen, and the block carried no decoupling cells. Release 1.2 adds
both to both revisions (doc/plan.rst, Spare cells, Decoupling) and a stage
that carries out a metal-only fix (Metal-only fixes). The RTL is that of
commit 16553da and the bench is as locked.

Trial placements
----------------

The spare and decap scripts were tried on copies of route-18's synthesis
and floorplan, through placement, the tree and global route, before the
release build. Each trial found one fault:

- Sign-off's structure check refused the netlist: Yosys will not read a net
  named like an instance, and each tie net carried its tie cell's name. The
  tie nets are now ``spare_gNN_tie_I_net``.
- With every spare marked dont_touch at creation, ``global_connect`` skipped
  them and left their supply pins open. They are marked once the supplies
  are connected.
- The own placement check counted the 194 unclocked spare flops' clock pins
  as unconstrained endpoints. It now lists them apart and fails on any other.
- filler_placement took the decap cells, which are CORE SPACER cells like
  the fillers, for empty sites and filled over them (DPL-0033, 17,472
  overlaps). The rows are now filled by flow/fill.tcl, on the site grid.
- Groups legalized with the logic spread up to 228 um, and groups centred on
  cells that global placement had left over an SRAM could not be placed.
  Groups are now placed on three abutting rows of free sites after the
  logic is legalized, and the logic is legalized again around them: the
  second legalization moved no cell more than 26.5 um, against 214 um for
  the first, as in release 1.1.

The last trial placed 92 groups, and ``make check-spares`` passed on it with
a worst reach of 128.0 um.

Builds
------

===========  ==========  ================================================  ===================================
Run          Commit      Build                                             Result
===========  ==========  ================================================  ===================================
route-20,    c9c8b6c     fresh clone, empty build/, ``make signoff`` on     SIGNOFF FAIL on ``rebuilt`` alone
revb-13                  cores 7 to 14, 153 min                             (29 and 30 other checks passed)
route-21     c9c8b6c     second fresh clone on cores 0 to 6                 stopped in its ECO stage when
                                                                            route-22 started
route-22,    e2f8321     fresh clone, empty build/, ``make signoff`` on     SIGNOFF PASS (30 and 31 checks);
revb-14                  cores 0 to 6, moved to 7 to 14 once route-20's     exit status 2 from check-spares;
                         sign-off had ended, 179 min                        20 of 20 stage digests equal
                                                                            to route-20's
===========  ==========  ================================================  ===================================

route-20's sign-off compared the views that it had just written with the
committed ones, which were still release 1.1's, and ``rebuilt`` failed on
them as it had to: the clock tree was built on a new placement, so every
arc moved and the SDC names another reference register. Its views were
committed at e2f8321, whose stage inputs are those of c9c8b6c, and route-22
is the release build of that commit. The messages of e2f8321 and b5d2ef6
call route-20's revision B revb-12, a name that route-19 had already used.

route-22's ``make signoff``, the release build, signed off both revisions
with its views equal to the committed ones, and recorded the same rows of
runs/signoff.csv as route-20::

    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS acq_engine_b: 31 passed; not applicable: levels, faults, record

Its own checks (scan shift, four-state reset, the target reports, revision
B's bounds, the hand-off views) passed, but for ``check-spares`` in both
revisions (below), so ``make signoff`` ended with exit status 2.

``make check-repeat`` on route-22's build against flow/manifest.sha256,
which was written from route-20::

    manifest: build commit c9c8b6cc653e4c695525eb2ebd36c9846d32f1d8, 8 threads
    PASS  acq_engine 6_final gds
    PASS  acq_engine_b 6_final gds
    repeat: 20 passed, 0 failed

The release bars ran at b5d2ef6, which adds route-20's recorded figures
(runs/signoff.csv) to e2f8321, on route-20's databases, both revisions side by
side on cores 0 to 6::

    SIGNOFF PASS acq_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS acq_engine_b: 32 passed; not applicable: levels, faults

Both noted that the kit's extra DRC rules and density are not run on a
block of over 10,000 cells.

``.ci/run`` in a fresh clone of 04e1f89 with an empty HOME passed 13 of 13
checks in 718 s, among them ``check-spares`` and its fault case on the
placed database and the obstruction fault of ``compare-views``.

Results
-------

The figures are route-20's and revb-13's sign-off reports and the own
reports of the same ``make signoff``. route-22 and revb-14 repeat every
stage result, and their sign-offs recorded the same figures.

==============================  ====================  ====================  ====================
Figure                          route-18 (1.1, A)     route-20 (1.2, A)     revb-13 (1.2, B)
==============================  ====================  ====================  ====================
setup, slow, func               +0.332 ns             +0.502 ns             +0.502 ns
hold, fast                      +0.078 ns             +0.059 ns             +0.063 ns
result path at 4.35 ns          +0.486 ns (estimate)  +0.452 ns (estimate)  +0.397 ns
power on the workload           65.49 mW              65.43 mW              65.47 mW
clock network                   13.18 mW              13.07 mW              13.08 mW
cell area (sign-off)            1,199,777 um2         1,229,795 um2         1,230,290 um2
of it spares and their ties     none                  25,373 and 4,006 um2  the same
logic cells after layout        73,180                73,221                73,222
spare cells, tie cells          none                  1,564, 552            the same
decap cells                     none                  17,602, 195,881 um2   the same
hold and delay cells            654                   703                   703
static IR drop                  0.070%                0.116%                0.116%
port registers' clock skew      0.298 ns              0.313 ns              0.315 ns
skew at the flops (own report)  0.605 ns              0.670 ns              the same tree
SRAM lead (own report)          0.88 to 0.95 ns       0.875 to 0.939 ns     the same tree
revision B's cells              0.085%                none                  0.081% (1 added,
                                                                            61 moved, 65 sized)
==============================  ====================  ====================  ====================

The logic cells after layout are the placed cells less the SRAMs, fillers,
decap cells, antenna diodes, spares and their ties, 1,194,859 um2 in
route-20 against 1,194,356 um2 in route-18. Sign-off's cell area counts the
spares, their ties and the diodes, and not the decap cells or fillers. In the power report the spares and their ties
draw 0.3 uW and the decap cells 11.9 uW, all of it leakage
(scripts/power_report.py and the instance table of route-20's sign-off).
Power fell by 0.07 mW from release 1.1 and stays under 66.15 mW, release
1.1's figure plus 1%.

The spares, from ``make check-spares`` on route-20's final database::

    NOTE  spares_by_kind  inv_2 184, buf_2 184, nand2_1 184, nor2_1 184, a21oi_1 184, o21ai_1 184, mux2_1 184, xor2_1 92, sdfrbpq_1 184; 1564 in 92 groups, 0 used
    NOTE  spares_by_region  slice 0 323 in 19 groups, 114 ties, slice 1 357 in 21 groups, 126 ties, slice 2 306 in 18 groups, 108 ties, slice 3 357 in 21 groups, 126 ties, sequencer 17 in 1 groups, 6 ties, command decoder 85 in 5 groups, 30 ties, result path 51 in 3 groups, 18 ties, code generator 51 in 3 groups, 18 ties, centre column 17 in 1 groups, 6 ties
    PASS  spare_moved  none of 2116 spare and tie cells
    PASS  spare_functional  1564 unused spares on their own tie nets, outputs open
    FAIL  spare_reach  worst 201.1 um from input22935 (sg13g2_buf_1) at 893.8 13.2 um to spare_g87_sdfrbpq_1_0, at most 150 um; 20 logic cells beyond; 92 of 92 groups complete
    PASS  spare_share  1564 spares for 73221 logic cells, 2.14%, allowed 1.5 to 3.0%; with 552 ties 2.89%

The 20 cells beyond reach are port buffers of the scan and clock-control
inputs on the south edge, between slice 1's coherent SRAM and the code SRAM.
The tree stage inserts them, after the spares are placed, and no logic stood
there at placement, so no group covers them. The same check on revision B's
database gives the same figures, and every spare stayed spare there. The fix
is to count the signal pins' positions among the points that groups must
cover. It was not made in this release, because it changes the placement,
and with it the clock tree and the committed views.

The decap cells, from build/flow/reports/5_decaps.txt::

    within 10 um of a clock buffer       sg13g2_decap_8      9726   123528.0
    within 10 um of a clock buffer       sg13g2_decap_4      3970    28812.7
    within 5 um of a datapath register   sg13g2_decap_8      2791    35447.9
    within 5 um of a datapath register   sg13g2_decap_4      1115     8092.2
    decap cells 17602, area 195880.8 um2, 107959 of 744396 free sites

Sign-off's DRC, LVS and antenna checks passed on both databases with the
decap cells in place.

.. image:: img/15-route-20.png
   :width: 420

.. image:: img/15-revb-13.png
   :width: 420

The pictures are route-20 and revb-13, with each spare group framed in red.

Metal-only fix
--------------

The planted fix (tests/cases/planted_fix/README.rst) adds a register to the
command decoder that refuses a ``START`` until code has been loaded since the
core reset. Its netlist patch takes one flop and five gates from spares. The
stage ran on copies of route-20's final database, each time with the
``metal-eco`` target, and sign-off judged each copy with
signoff/acq_engine_fix.toml, whose ``frozen`` check starts from route-20's
final database and keeps its base layers, pins and outline.

=======================================  ================  =====================  ==========================
Attempt                                  Spares, distance  Nets routed again      Sign-off of the fixed copy
                                         of the flop       (not in the patch)
=======================================  ================  =====================  ==========================
flop placed by all its nets, reset from  flop 226.5 um     27 (9)                 antenna: ``_019988_``, a
the synchronizer's output                from its target                          neighbour the router moved,
                                                                                  ratio 407 on Metal4
flop placed by its data pins             flop 10.7 um      21 (3)                 antenna: the reset net at
                                                                                  the flop, ratio 343
reset from the nearest leaf of the       flop 10.7 um      22 (4)                 antenna:
reset tree (``@reset``)                                                           ``fix_load_refused_n`` at
                                                                                  the ``a21oi`` input, ratio
                                                                                  415; the other 22
                                                                                  checks run passed
=======================================  ================  =====================  ==========================

In every attempt no instance was added, removed, moved or resized, fillers
and decap cells included, the power grid was unchanged, and the router left
no marker. The layers whose shapes changed are Metal1 to Metal5 and Via1 to
Via4: Metal1 holds the lower enclosure of each new Via1 at a cell pin. The
third attempt took 682 s on cores 0 to 6, 630 s of it in routing::

    reset leaves of u_core_reset_sync.stage2: 120
    gates mapped to spares: 6, nets touched: 18, new nets: 6
    antenna violations after the first route: 1, on fix_load_refused_n
    routing: 630 s, router DRC markers 0, antenna violations 1
    nets rerouted: 22 of 74124, 4 of them not touched by the patch

The fix needs one long new wire whatever the gates: ``u_cmd.load_refused``
feeds logic by the code generator (y about 590 um) and
``u_cmd.code_data_word`` logic by slice 2's channel (y about 1190 um), and
the gate that joins them sits at one end. A spare gate's input (0.24 um2 of
gate on ``a21oi_1``) cannot take 600 um of Metal4 within the antenna limit,
the stage can only use jumpers, since a diode is a new instance, and the
router placed none on that net. The stage maps each gate by the cells that
its nets already reach, so it cannot place a repeater midway. Antenna diodes
(``sg13g2_antennanp``) in the spare mix, or a place given in the patch, would
allow it; neither is in this release.

The same fix with one of its spares moved by a site
(tests/cases/spare_moved.tcl, signoff/acq_engine_fix_moved.toml) fails as it
must::

    FAIL  frozen       2 of 3 items passed, 112 s
            fail base_layers: 2 changes: spare_g80_inv_2_0 (sg13g2_inv_2 gone from 1251.84 1527.12 MX), spare_g80_inv_2_0 (sg13g2_inv_2 new at 1252.32 1527.12 MX)

The bench and the gate-level runs of signoff/acq_engine_fix.toml passed on
the third fixed copy (``bench`` 16 of 16 items, ``gatesim`` 24 of 24). The
fix leaves the outcome of all twelve locked runs unchanged, because each run
loads code after every core reset before its first ``START``. A ``START``
before any code load, which the fix refuses, is in none of them.

Not run or not met
------------------

- The spare reach, above: 201.1 um against 150 um for 20 port buffers.
- The metal-only ECO stage is not qualified: the fixed copy fails sign-off's
  antenna check on one new net, above.
- The planted fix synthesizes to one flop and three gates (an ``o21ai``, an
  inverter and a ``nor3`` in place of a ``nor2``), where five gates were
  asked for; its patch takes one flop and five gates from the spare mix.
