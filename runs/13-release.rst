Release 1.0.1: repeatable clean builds (route-12 to route-15)
=============================================================

Release 1.0 (route-11, runs/12-release.rst) did not rebuild from every
clean checkout. One ``make signoff`` of 7781dff in a fresh clone in another
folder placed the bus pins in another order, missed setup by 0.113 ns after
detailed routing, and stopped in the repair stage when the global router
crashed (GRT-0183, heap underflow) while ``repair_antennas`` rerouted the
global routes of all 76,000 signal nets, which the stage had stripped of
their wires.

Three causes were found and changed where they arise (doc/plan.rst, Repair
after routing and Repeatable builds):

- The floorplan sorted each bus's pins by the text of the handles that
  ``get_ports`` returns, which is the ports' addresses, so the pin order
  followed the run's memory layout (commit cd3a0d9). Pins are now sorted by
  name. The synthesized netlist also carried the checkout's path in its
  source attributes, and now carries paths within the checkout.
- The repair stage extracted in its own session, let legalization move any
  cell, and routed every signal net again. It now extracts in a session of
  its own, locks every unchanged cell and routes again only the nets of
  cells that it adds, resizes, moves or connects otherwise (84ed587, 5969abe).
- ``optimize_mirroring`` in the clock tree stage broke ties by memory layout,
  which the checkout's path length changes. The next stage undid all
  mirroring, so the step is gone (09a1b45).

Runs
----

=========  =======  =========================  ===========  ==========================================
Run        Commit   Folder                     Cores        Commands
=========  =======  =========================  ===========  ==========================================
route-12   5969abe  /work/rel6                 7 to 14      ``make signoff``, then ``signoff run
                                                            --release``, ``make handoff handoff-b``
route-13   5969abe  /work/otherfolder          0 to 6       ``make final``, ``make revb``
route-14   09a1b45  /work/otherfolder          0 to 6       ``make final``, ``make revb``
route-15   09a1b45  /work/third-clean-build    7 to 14      ``make final``, ``make revb``
=========  =======  =========================  ===========  ==========================================

Every run started from a fresh clone with build/ linked to an empty folder
under /var/cache, with eight threads. route-12 and route-13 ran side by
side, as did route-14 and route-15, which also shared the machine with
route-12's sign-offs. Revision B of each run is revb-7 to revb-10 in the
same order.

Revision A (route-12)
---------------------

.. image:: img/13-route-12.png
   :width: 420

``make signoff`` started at 03:27 UTC and ended with exit status 0 after
178 minutes. Revision A's GDS was written after 84 minutes and revision B's
after 97. The sign-offs then ran one after the other under the record lock
(revision A 04:51 to 05:42, revision B 05:45 to 06:26 UTC).

The fast corner's hold slack read 0.047 ns at the repair stage, under the
0.05 ns margin, so the stage took its repair path. The resizer found nothing
to change, and the database went on with no net routed again. From
build/flow/reports/5_repair_summary.txt::

    routed, extracted
      slow  setup wns   0.000 tns     0.000  hold wns   0.274 tns     0.000
      fast  setup wns   0.000 tns     0.000  hold wns   0.047 tns     0.000
    cells added or changed: 0, nets routed again: 0 of 76396 (0 clock nets, 0 with pins connected otherwise)

From build/flow/reports/5_eco.txt::

    cells added or changed: 113
    nets routed again: 249, 145 of them with pins connected otherwise
    load round 1: 0 drivers within 5% of a load or slew limit

From build/flow/logs/6_timing_func.log and 6_timing_shift.log::

    func  slow  setup wns   0.591 tns     0.000  hold wns   0.301 tns     0.000
    func  fast  setup wns   3.640 tns     0.000  hold wns   0.093 tns     0.000
    shift slow  setup wns   2.771 tns     0.000  hold wns   0.301 tns     0.000
    shift fast  setup wns   5.997 tns     0.000  hold wns   0.093 tns     0.000

build/flow/reports/6_final_checks.txt: no router DRC marker, no antenna
violation, 77,275 logic cells, 1,017 antenna diodes and 9 SRAMs.

Revision B (revb-7)
-------------------

.. image:: img/13-revb-7.png
   :width: 420

From build/revb/reports/5_revb.txt::

    cells: 1 added, 67 sized, 59 moved, 0 removed of revision A's 78301 (0.08% added or moved)
    nets routed again: 136, 132 of them with pins connected otherwise
    load round 1: 0 drivers within 5% of a load or slew limit

From build/revb/logs/6_timing_func.log (revision B's constraints)::

    func  slow  setup wns   0.591 tns     0.000  hold wns   0.301 tns     0.000
    func  fast  setup wns   2.713 tns     0.000  hold wns   0.093 tns     0.000

Sign-off
--------

::

    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ======================  ======================
Figure (sign-off report)        acq_engine (route-12)   acq_engine_b (revb-7)
==============================  ======================  ======================
setup, func, slow               +0.591 ns               +0.591 ns
setup, shift, slow              +2.771 ns               +2.771 ns
hold, fast                      +0.093 ns               +0.093 ns
hold, slow                      +0.301 ns               +0.301 ns
worst load, func, slow          283.9 fF of 300         283.9 fF of 300
power on the workload (typ)     74.14 mW                74.18 mW
static IR drop                  0.086% (1.04 mV)        0.086% (1.04 mV)
port register clock skew, slow  0.186 ns of 0.5         0.187 ns of 0.5
placed cells                    78,292                  78,293
utilization                     62.40%                  62.42%
wire length                     3.45 m                  3.52 m
DRC, LVS, routing               clean                   clean
frozen against revision A       not applicable          0 changes in each
``revision_b_cells``            not applicable          0.077% of at most 4%
==============================  ======================  ======================

The own checks passed on both revisions. On revision A: check-scan (eight
chains, 0 wrong bits), check-reset-x (no unknown control output) and
check-targets::

    PASS  clock_clk_slow  8972 registers, insertion 2.904 to 3.421 ns (mean 3.104), skew 0.517 ns, at most 0.870; 17 SRAM clock pins 2.142 to 2.246 ns, a lead of 0.859 to 0.962 ns, within 0.75 to 1.25
    PASS  port_registers  109 ports, worst 123.6 um (res_ready to u_result.res_data\[63\]$_DFFE_PP_), at most 150 um; 0 ports beyond
    PASS  revision_b_result  worst setup slack at 4.35 ns in and out: slow +0.472 ns, fast +2.446 ns

On revision B: check-revb, check-scan-b and check-targets-b::

    PASS  cells  1 added and 59 moved of revision A's 78301 instances (0.08%, at most 4.0%); 67 sized, 0 removed; fill not counted
    PASS  clock_tree  2990 clock nets in revision A, 2990 in revision B, 0 differ in driver, sinks, cells or places
    PASS  other_pins  67 pins besides the result pins, 0 changed, 0 missing
    PASS  revision_b_result  worst setup slack at 4.35 ns in and out: slow +0.529 ns, fast +2.444 ns

runs/signoff.csv holds the figures that these two runs recorded.

Planted repair case
-------------------

``make check-repair-case`` ran in the same clone on route-12's routed
database, at the lowest priority beside the other runs. It weakened 19
cells on the five worst paths to the smallest cell of their kind and routed
their 46 nets again. From build/flow/repair_case/reports/5_repair_summary.txt
and the check::

    routed, extracted
      slow  setup wns  -1.981 tns   -83.914  hold wns   0.273 tns     0.000
    cells added or changed: 2, nets routed again: 3 of 76396 (0 clock nets, 2 with pins connected otherwise)
    repaired, extracted
      slow  setup wns   0.000 tns     0.000  hold wns   0.274 tns     0.000
      fast  setup wns   0.000 tns     0.000  hold wns   0.049 tns     0.000
    PASS  incremental_route  3 of 76396 signal nets routed again, at most 5%
    PASS  router_drc  router DRC markers 0
    repair case: 0 failed

The resizer made three upsizing moves on two cells, the detailed route of the three nets took
18 minutes on the shared machine, and no DRT-1231 or GRT-0183 appeared.
Before the clean builds, the same scripts (without the search for pins
connected otherwise) had repaired a planted miss of -2.734 ns on route-11's
routed database with 3 nets routed again. The resizer swapped the pins of
one gate there, which the touched-net search of that version did not see,
and which flow/rewired.tcl now finds.

Repeated builds
---------------

``make check-repeat`` compares a build with flow/manifest.sha256, which
``make manifest`` wrote from route-14. Each run was compared at the end of
its revision B stage::

    route-12  (5969abe, /work/rel6)               repeat: 19 passed, 1 failed, first difference: acq_engine 4_cts def
    route-13  (5969abe, /work/otherfolder)        repeat: 19 passed, 1 failed, first difference: acq_engine 4_cts def
    route-14  (09a1b45, /work/otherfolder)        repeat: 20 passed, 0 failed
    route-15  (09a1b45, /work/third-clean-build)  repeat: 20 passed, 0 failed

route-12 and route-13 are clean builds of one commit in folders whose paths
have 10 and 17 characters. Their clock tree databases differed in two
mirrored cells and each differs from the manifest, which has no mirrored
cell; their netlists, every other stage database, both SPEFs and both GDS
files equal the manifest's. Reruns of the clock tree stage in each of the
two folders repeated that folder's database, and clones in /work/main and
/work/rpt-b had matched /work/rel6, so the difference followed the length
of the path. 09a1b45 removes the mirroring, and route-14 and route-15 then
wrote byte-identical clock tree databases in folders of 17 and 23
characters.

``make check-repeat-fault`` on route-12's build, with the manifest of
5969abe, moved ``_099971_`` by one site in a linked copy of the clock tree
database and failed that line only (``repeat: 19 passed, 1 failed``), as it
must. The comparison takes about 7 seconds with six jobs.

Before the clean builds, two clones at cd3a0d9 in /work/main (cores 7 to
14) and /work/rpt-b (cores 0 to 6) ran to global routing and wrote
byte-identical databases at every stage, which showed that the pin order
and the netlist's paths had been the only differences up to there.

route-14 took 95 minutes and route-15 111 minutes to revision B's GDS.

Release bars on route-14
------------------------

The restart run joined the bench after route-12's sign-off (commit
26c5b12), so route-12's bench, coverage, mutants and gatesim checks ran
eleven runs. ``signoff run --release`` on both levels of route-14, in its
clone fast-forwarded to aea7151 (no stage input changed, so no stage was
redone), with the twelve runs and against route-12's record::

    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS acq_engine_b: 31 passed; not applicable: rebuilt, levels, faults

Its bench check passed 16 of 16 items, gatesim 24 of 24, mutants 29 of 30
over all modules and 18 of 20 in control logic, and the record check 16 of
16, with setup +0.591 ns and hold +0.093 ns as in route-12. ``make ci`` in a
fresh clone of aea7151 with an empty HOME passed 9 of 9 checks in 795
seconds.

Not run
-------

No whole ``make signoff`` ran on the flow without mirroring (09a1b45).
route-14's sign-off is the release bars above, from a clone whose build was
made by ``make final`` and ``make revb``. The own checks were not run on
route-13 to route-15, whose final results equal route-12's by digest.
