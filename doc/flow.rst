Matheson-ACQ build flow
=======================

The block is built by make from its own checkout and the installed tools.
``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make
grt``, ``make route``, ``make repair``, ``make eco`` and ``make final``
build revision A's stages into build/flow/ (doc/plan.rst, Implementation),
each redone only when the content of its inputs changes. ``make revb``
builds revision B into build/revb/ from an existing revision A
(eco/revision_b.mk). ``make power-sources`` writes the IR-drop check's feed
points from the floorplan's grid.

The stages run with eight threads on cores 7 to 14 (``NUM_CORES``,
``CPUS``), and give the same results with eight threads on any cores and in
any folder.

Sign-off
--------

``make signoff`` builds both revisions' bases, checks them against the
manifest (``check-base``), fixes them in metal and signs off the fixed copies
side by side, each with ``--record``. ``make signoff-a`` runs ``signoff run
signoff/acq_engine.toml`` and the own checks ``check-scan``,
``check-reset-x``, ``check-targets``, ``check-spares`` and
``fix-moved-signoff`` on the fixed copy of revision A. ``make signoff-b``
runs ``signoff run signoff/acq_engine_b.toml`` and ``signoff-b-bounds``,
``check-revb``, ``check-scan-b``, ``check-targets-b`` and ``check-spares-b``
on the fixed copy of revision B (``check-revb`` against the fixed copy of
revision A). Each keeps sign-off's exit status in a file, so that its own
checks run after a failed sign-off too, and calls ``$(MAKE)`` on a recipe
line of its own. ``make -n signoff`` therefore prints the commands without
running any. The two ``--record`` runs take a lock in turn (``flock``), so
they never write runs/signoff.csv at once.

The release bars (``signoff run --release``) compare a run's figures with
the record, so they run after it, on their own. The own checks have
``-fault`` targets that show them failing on a broken input, and
``check-scan-b`` and ``check-spares-b`` run the scripts of ``check-scan``
and ``check-spares``.

Hand-off views
--------------

``make handoff`` and ``make handoff-b`` give the views for chip integration
in build/handoff/ and build/handoff_b/ (doc/integration.rst), which the fix
stage writes from the fixed copies, and check them. The LEF
abstract, Liberty models and SDC of both revisions are committed in
handoff/ as these targets write them, and each sign-off finds them equal to
the build's (``[[rebuilt]]``).

``make compare-views`` compares them with those of earlier releases
(``VIEWS_BASES``, releases 1.2.1, 1.2 and 1.1): the outline, every pin's layer,
place and size, the supply pins, the obstructions by layer, and every timing
arc of the models. It prints the largest change of each kind of arc in each
corner.

Metal-only fixes
----------------

Release 1.3 is release 1.2.1's layout with the fix of eco/metal_fix made in
metal (doc/plan.rst, Metal-only fixes). ``make signoff`` builds each
revision's base from rtl/ with the RTL patch taken back out, compares it with
the manifest, fixes it and signs off the fixed copy.

=============================  ==============================================================
Target                         Work
=============================  ==============================================================
``check-base``                 each base stage's digest against flow/manifest.sha256
``fix``                        revision A's fix: build/fixed, views in build/handoff
``fix-b``                      revision B's fix: build/fixed_b, views in build/handoff_b
``fixed-synth``                the netlist of rtl/ that sign-off reads (build/fixed/1_synth.v)
``fix-moved-signoff``          a copy of build/fixed with one spare moved by a site, which
                               ``frozen`` must fail
``signoff-b-bounds``           revision B's bounds on the fixed copies
                               (signoff/acq_engine_b_bounds.toml)
=============================  ==============================================================

``make fix`` and ``make fix-b`` fail if the router leaves a marker or an
antenna violation, if a rerouted net's ratios cannot be read, or if a wire
is left in the clear margin. Each writes its timing of the new paths
(reports/fix_paths_func.txt and fix_paths_shift.txt) and the scan chains in
shift order (reports/scan_chains.txt).

Analysis and repeatability
--------------------------

=============================  ===============================================
Target                         Work
=============================  ===============================================
``check-repeat``               compares a finished build, stage by stage,
                               with the digests in flow/manifest.sha256
``manifest``                   writes those digests
``check-repeat-fault``         the comparison failing on a moved cell
``check-repair-case``          plants a setup miss in a copy of the routed
                               database and runs the repair stage on it
``hold-drift``                 the change of hold slack by path class from
                               the tree stage's estimate to routed
                               extraction
``prove-mutants``              the mutant proofs of doc/verification.rst
=============================  ===============================================

``python3 scripts/power_report.py build/signoff/acq_engine`` splits a
sign-off run's power by group and clock-tree level, and reads the clock
gates' enabled cycles on the workload.

Continuous integration
----------------------

``make ci`` is the test command, and ``.ci/run`` installs what is missing
and calls it. It runs the following checks and ends with a line ``N passed,
N failed``:

- ``signoff run signoff/acq_engine.toml --only
  lock,design,bench,coverage,mutants``
- synthesis, floorplan and placement, with the floorplan and placement
  checks (scripts/check_floorplan.tcl, scripts/check_placed.tcl) on the
  placed database and on a deliberately broken database for each
- the spare cell check on the placed database and on a copy with four
  spares disturbed
- the repair case's check on a summary that still misses
- the comparison of hand-off views on a copy with one pin moved and on one
  with an obstruction grown
- the two mutant proofs and their counterexample case (formal/)
- ``signoff run --early`` on the placed database

Repository
----------

==================  ==========================================================
Folder              Contents
==================  ==========================================================
rtl/                the RTL, one module per file
tb/                 the top-level testbench
model/              the reference model
tests/cases/        generated bench cases with their generator, and the
                    broken-database cases of the flow checks
constraints/        SDC by mode
flow/               ORFS configuration and the project's Tcl stages
scripts/            the project's own checks and the stage digests
formal/             mutant proofs
signoff/            sign-off configuration and the locked limits
handoff/            the committed LEF, Liberty and SDC views of both revisions
eco/                revision B's ECO, constraints and make targets, and the
                    release 1.3 fix (eco/metal_fix)
doc/                specification, interface, review table, verification
runs/               table of runs and their records
==================  ==========================================================
