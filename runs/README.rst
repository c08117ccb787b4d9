Runs
====

Every run that decided something has a record beside this table. Timing is
at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns of setup
uncertainty. Before the clock tree the clocks are ideal and wires are
estimated from placement, so hold is not judged there. Area is the
standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - trial-1
     - RTL 0200f6a
     - synthesis, placement
     - -0.810
     - -26.4
     - not judged
     - not run
     - not run
     - 0.979
     - 01-trial-synthesis.rst, 02-placed-trial.rst
   * - trial-2
     - RTL 16553da, flow 8ea1be4
     - placement
     - +0.314
     - 0
     - not judged
     - not run
     - not run
     - 1.019
     - 02-placed-trial.rst
   * - route-1
     - RTL 16553da, flow 64900e0
     - routing, GDS, sign-off (FAIL)
     - -0.455 (extracted)
     - -1.69
     - -0.109 (fast)
     - 0
     - 1,213 (KLayout deck); 0 router markers
     - 1.323 (no fill; 63.3% utilization)
     - 03-first-routed.rst
   * - final-1
     - RTL 16553da, flow 64900e0
     - repair on the routed database, GDS, sign-off (FAIL)
     - -1.160 (extracted)
     - -56.4
     - +0.022 (fast)
     - 0
     - 1,213 (KLayout deck); 0 router markers
     - 1.329
     - 03-first-routed.rst
   * - route-2
     - RTL 16553da, flow 69fff2d
     - routing, repair, GDS, sign-off (FAIL)
     - -0.034 (sign-off)
     - -0.034
     - +0.074 (fast)
     - 0
     - 2 (NW.b1)
     - 1.351
     - 04-second-routed.rst
   * - route-3
     - RTL 16553da, flow b237b61
     - routing, ECO, GDS, sign-off without DRC
     - +0.498 (sign-off)
     - 0
     - +0.049 (fast)
     - 0
     - not run
     - 1.347
     - 05-packed-pins.rst
   * - route-4
     - RTL 16553da, flow d40f937
     - routing, repair, ECO, GDS, sign-off (PASS)
     - +0.448 (sign-off)
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 1.352
     - 06-signed-off.rst
   * - route-5
     - RTL 16553da, route-4 with three flow changes
     - routing, ECO, GDS; sign-off not run
     - +0.174 (flow)
     - 0
     - +0.035 (fast, flow)
     - 0
     - not run
     - 1.356
     - 06-signed-off.rst
   * - revb-1
     - RTL 16553da, route-4, ECO 41f943f
     - revision B ECO on route-4's final database, GDS, sign-off (FAIL on
       record alone, then PASS)
     - +0.448 (sign-off)
     - 0
     - +0.058 (fast)
     - not reported (incremental)
     - 0
     - 1.353
     - 07-revision-b-trial.rst
   * - route-6
     - RTL 16553da, flow 9870fb6
     - ``make signoff`` from a clean clone; sign-off (FAIL: nets named like
       buffers, one antenna net)
     - +0.675 (sign-off)
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 1.286
     - 08-designed-clock-tree.rst
   * - route-7
     - RTL 16553da, flow 07398d1
     - ``make signoff`` from a clean clone, sign-off (PASS)
     - +0.769 (sign-off)
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 1.283
     - 08-designed-clock-tree.rst
   * - revb-2
     - RTL 16553da, route-7, ECO c78c4dd
     - revision B ECO on route-7's final database, GDS, sign-off
       (PASS)
     - +0.620 (sign-off)
     - 0
     - +0.083 (fast)
     - not reported (incremental)
     - 0
     - 1.284
     - 09-revision-b.rst
   * - route-8
     - RTL 16553da, flow 9f24400
     - ``make signoff`` from a clean clone (sign-off refused its flags);
       sign-off run again in the same clone (PASS; own check-targets FAIL)
     - +0.550 (sign-off)
     - 0
     - +0.107 (fast)
     - 0
     - 0
     - 1.277
     - 10-clean-build.rst
   * - revb-3
     - RTL 16553da, route-8, ECO 9f24400
     - revision B ECO on route-8's final database, GDS, sign-off (PASS)
     - +0.551 (sign-off)
     - 0
     - +0.107 (fast)
     - not reported (incremental)
     - 0
     - 1.277
     - 10-clean-build.rst
   * - route-9
     - RTL 16553da, flow 94f0106
     - ``make signoff`` from a clean clone; sign-off (PASS), own checks
       pass
     - +0.579 (sign-off)
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 1.286
     - 11-release.rst
   * - revb-4
     - RTL 16553da, route-9, ECO 94f0106
     - revision B ECO on route-9's final database, GDS; sign-off killed
       for lack of memory inside ``make signoff``, then run alone by
       ``make signoff-b`` in the same clone (PASS)
     - +0.579 (sign-off)
     - 0
     - +0.091 (fast)
     - not reported (incremental)
     - 0
     - 1.286
     - 11-release.rst
   * - route-10
     - RTL 16553da, flow 94f0106
     - ``make signoff`` from a clean clone; sign-off (FAIL: one load
       301 fF), own checks pass
     - +0.742 (sign-off)
     - 0
     - +0.079 (fast)
     - 0
     - 0
     - 1.284
     - 11-release.rst
   * - revb-5
     - RTL 16553da, route-10, ECO 94f0106
     - revision B ECO on route-10's final database, GDS, sign-off (FAIL:
       two loads 301 fF), own checks pass
     - +0.664 (sign-off)
     - 0
     - +0.079 (fast)
     - not reported (incremental)
     - 0
     - 1.284
     - 11-release.rst
   * - route-11
     - RTL 16553da, flow 12e8175
     - ``make signoff`` from a clean clone, alone on the machine; sign-off
       (PASS, release bars PASS), own checks pass
     - +0.579 (sign-off)
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 1.286
     - 12-release.rst
   * - revb-6
     - RTL 16553da, route-11, ECO 12e8175
     - revision B ECO on route-11's final database, GDS, sign-off (PASS,
       release bars PASS), own checks pass, in the same ``make signoff``
     - +0.579 (sign-off)
     - 0
     - +0.091 (fast)
     - not reported (incremental)
     - 0
     - 1.286
     - 12-release.rst
   * - route-12
     - RTL 16553da, flow 5969abe
     - ``make signoff`` from a clean clone; sign-off (PASS, release bars
       PASS), own checks pass; planted repair case passes
     - +0.591 (sign-off)
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 1.287
     - 13-release.rst
   * - revb-7
     - RTL 16553da, route-12, ECO 5969abe
     - revision B ECO on route-12's final database, GDS, sign-off (PASS,
       release bars PASS), own checks pass, in the same ``make signoff``
     - +0.591 (sign-off)
     - 0
     - +0.093 (fast)
     - not reported (incremental)
     - 0
     - 1.287
     - 13-release.rst
   * - route-13, revb-8
     - RTL 16553da, flow 5969abe
     - clean build in another folder on cores 0 to 6, GDS of both; every
       stage result equal to route-12's but the clock tree database
     - +0.591 (flow)
     - 0
     - +0.093 (fast, flow)
     - 0
     - 0 (router)
     - as route-12
     - 13-release.rst
   * - route-14, revb-9
     - RTL 16553da, flow 09a1b45
     - clean build on cores 0 to 6, GDS of both; source of
       flow/manifest.sha256; equal to route-12 from the global route on;
       release bars PASS on both levels
     - +0.591 (flow)
     - 0
     - +0.093 (fast, flow)
     - 0
     - 0 (router)
     - as route-12
     - 13-release.rst
   * - route-15, revb-10
     - RTL 16553da, flow 09a1b45
     - clean build in a third folder on cores 7 to 14, GDS of both;
       ``make check-repeat`` against route-14's manifest, 20 of 20
     - +0.591 (flow)
     - 0
     - +0.093 (fast, flow)
     - 0
     - 0 (router)
     - as route-12
     - 13-release.rst
   * - route-16
     - RTL 16553da, flow 215e32d with hold margins of 0.08 and 0.14 ns
     - tree and global route with the new clock tree and scan order: 349
       and 165 hold cells; stopped in detailed routing
     - -0.472 (global route, before repair)
     - -17.99
     - +0.075 (fast, global route)
     - 0
     - not run
     - not read
     - 14-power-recovery.rst
   * - route-17
     - RTL 16553da, flow 215e32d
     - with power recovery at global route: 292 and 175 hold cells; setup
       -1.661 ns after routing; stopped in the repair stage
     - -1.661 (extracted)
     - -16.20
     - -0.011 (fast)
     - 0
     - 0 (router)
     - not read
     - 14-power-recovery.rst
   * - route-18, revb-11
     - RTL 16553da, flow 8307f82
     - release 1.1: clean build, GDS of both, sign-off of both
     - +0.332
     - 0
     - +0.078 (fast)
     - 0
     - 0
     - 1.200
     - 14-power-recovery.rst
   * - route-19, revb-12
     - RTL 16553da, flow 8307f82
     - clean build on cores 0 to 6; ``make check-repeat`` against
       route-18's manifest, 20 of 20
     - as route-18
     - 0
     - as route-18
     - 0
     - 0 (router)
     - as route-18
     - 14-power-recovery.rst
   * - route-20, revb-13
     - RTL 16553da, flow c9c8b6c
     - release 1.2 candidate: spares and decap cells; clean build, GDS of
       both, ``make signoff`` (FAIL on ``rebuilt`` alone, the committed views
       being 1.1's)
     - +0.502
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 1.230 (spares 0.029)
     - 15-metal-ready.rst
   * - route-21
     - RTL 16553da, flow c9c8b6c
     - second clean build on cores 0 to 6, stopped in its ECO stage
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - 15-metal-ready.rst
   * - route-22, revb-14
     - RTL 16553da, flow e2f8321 (stage inputs of c9c8b6c)
     - release 1.2: clean build with route-20's views committed, ``make
       signoff`` (SIGNOFF PASS for both; exit 2 from check-spares); 20 of
       20 stage digests equal to route-20's
     - as route-20
     - 0
     - as route-20
     - 0
     - 0
     - as route-20
     - 15-metal-ready.rst
   * - route-23, revb-15
     - RTL 16553da, flow 8a59b97
     - release 1.2.1 candidate: groups cover the signal pins and hold
       antenna diodes; clean build, ``make signoff`` (A: FAIL on
       ``rebuilt`` alone, the committed views being 1.2's; B's sign-off
       killed for memory); the metal-only fixes' start
     - +0.721
     - 0
     - +0.074 (fast)
     - 0
     - 0
     - 1.233 (spares 0.026, ties 0.005, diodes 0.002)
     - 16-metal-qualified.rst
   * - route-24, revb-16
     - RTL 16553da, flow a2b367b (stage inputs of 8a59b97)
     - release 1.2.1: clean build with route-23's views committed, ``make
       signoff`` (SIGNOFF PASS for both, exit status 0); 20 of 20 stage
       digests equal to route-23's
     - as route-23
     - 0
     - as route-23
     - 0
     - 0
     - as route-23
     - 16-metal-qualified.rst
   * - fixed-24, fixed-b-16
     - RTL 16553da with eco/metal_fix, flow 15e663f
     - release 1.3's fix stage on route-24's and revb-16's databases; the
       views committed at 9ed823c
     - +0.721 A, +0.560 B
     - 0
     - +0.074 A, +0.072 B (fast)
     - 0
     - 0
     - as route-24 (11 spares and 21 or 20 diodes wired)
     - 17-metal-fix.rst
   * - route-25, revb-17, fixed-25, fixed-b-17
     - 9ed823c
     - release 1.3: clean build, ``make signoff``; base equal to route-23 in
       20 of 20 stage digests, fixed copies equal to fixed-24 and
       fixed-b-16
     - as fixed-24
     - 0
     - as fixed-24
     - 0
     - 0
     - as route-24
     - 17-metal-fix.rst
   * - route-26, revb-18, fixed-26, fixed-b-18
     - 9ed823c
     - second clean build for ``make check-repeat``
     - not signed off
     - not signed off
     - not signed off
     - 0
     - 0
     - as route-24
     - 17-metal-fix.rst
   * - route-27, revb-19
     - rtl/ (release 1.3's fixes), flow 7823280
     - release 2.0 development at 8.0 ns: routing, ECO, GDS, sign-off of A in
       both grades (SIGNOFF PASS); revision A's abstract 0.48 um past release
       1.2's obstruction
     - +0.470 (125 MHz), +1.165 (115 MHz)
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 1.210
     - 18-speed-grade.rst
   * - route-28, revb-20
     - 555ddf8
     - route-27 from the ECO stage on, with the east margin held clear;
       views committed at e650415; sign-off of both revisions in both grades
     - as route-27
     - 0
     - as route-27
     - 0
     - 0
     - 1.210
     - 18-speed-grade.rst
   * - route-29, revb-21
     - 5fa8a2e (stage inputs of 555ddf8)
     - release 2.0's build: one ``make signoff`` in a fresh clone, SIGNOFF
       PASS in all four configurations, views equal to route-28's and
       revb-20's
     - +0.470 (125 MHz), +1.165 (115 MHz)
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 1.210
     - 19-release-2.0.rst
   * - route-30, revb-22
     - 5fa8a2e
     - second clean build (``make final revb``), equal to route-29 and
       revb-21 in all 20 stage digests; base of the planted fix
       (planted-30, planted-b-22)
     - as route-29
     - 0
     - as route-29
     - 0
     - 0
     - 1.210
     - 19-release-2.0.rst

Cell area is counted at the floorplan on the scan-replaced netlist after the
buffers that ABC inserts have been removed, as the utilization rule defines
it, and on the routed runs as sign-off counts it (fill aside). From route-2
to route-5 the flow scaled wire resistance and capacitance alike by 1.11
at the slow corner; from route-6 on it scales only the capacitance, by 1.12
and 0.88, as sign-off does. The stages run with eight threads, except the
revision B trial (revb-1, four threads). runs/signoff.csv holds the figures
of route-20's and revb-13's whole sign-off runs, written by ``signoff run
--record``.

Releases
--------

Every release is one commit. Its figures come from the runs below, built at
the commits given, and the README compares the current release's figures
with the targets. The commits after 5fa8a2e add release 2.0's records,
manifest and documents and changes to make targets outside ``make
signoff``, none of which is an input of a build stage.

=======  =======  ==================  ==========================================
Release  Commit   Runs                Build
=======  =======  ==================  ==========================================
2.0      5fa8a2e  route-29, revb-21   one ``make signoff`` in a fresh clone of
                                      5fa8a2e, equal to route-28 and revb-20
                                      (555ddf8) in every view; route-30 and
                                      revb-22 equal in every stage result
                                      (19-release-2.0.rst)
1.3      9ed823c  route-25, revb-17,  one ``make signoff`` in a fresh clone of
                  fixed-25,           9ed823c, release 1.2.1's base fixed in
                  fixed-b-17          metal (17-metal-fix.rst)
1.2.1    a2b367b  route-24, revb-16   one ``make signoff`` in a fresh clone of
                                      a2b367b, equal to route-23 and revb-15
                                      (8a59b97) in every stage result
                                      (16-metal-qualified.rst)
1.2      e2f8321  route-20, revb-13   one ``make signoff`` in a fresh clone of
                                      c9c8b6c (15-metal-ready.rst)
                  route-22, revb-14   one ``make signoff`` in a fresh clone of
                                      e2f8321, equal to route-20 and revb-13 in
                                      every stage result
1.1      c04e55e  route-18, revb-11   built at b2ea8fb through the repair stage
                                      and at 8307f82 from the ECO on
                                      (14-power-recovery.rst)
1.0.1    1e5b525  route-12, revb-7    one ``make signoff`` at 5969abe, views
                                      committed at 7f622a8 (13-release.rst)
1.0      7781dff  route-11, revb-6    one ``make signoff`` at 12e8175
                                      (12-release.rst)
=======  =======  ==================  ==========================================

Release 1.1's figures against the targets of release 1.2 follow. Those of
release 1.0.1 are in 13-release.rst and those of release 1.0 in
12-release.rst.

==========================  ==============================================
Target                      Release 1.1 (route-18, revb-11)
==========================  ==============================================
core clock, setup           +0.332 ns (func)
hold                        +0.178 ns slow, +0.078 ns fast
command and result budgets  +0.486 ns (A's estimate), +0.467 ns (B)
power on the workload       65.49 mW, 65.54 mW
cell area                   1,199,777 um2
logic cells after layout    73,180
spare cells                 none
decap cells                 none
die and pins                2337.6 x 1803.06 um
static IR drop              0.070%
clock skew at the flops     0.605 ns slow
SRAM clock lead             0.88 to 0.95 ns slow
port registers' clock skew  0.298 ns
cells added or moved        0.085%
loads and slews             within them
routing, antenna, DRC, LVS  none
scan chains                 8 chains flushed
==========================  ==============================================
