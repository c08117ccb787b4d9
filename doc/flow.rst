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

The layout of each revision is closed at the 125 MHz grade, whose period
the Makefile reads from signoff/acq_engine_125.toml (``CORE_PERIOD_NS``) and
exports to every stage. ``make signoff`` builds both revisions and runs the
four sign-offs, each revision in each grade, each with ``--record``. The two
grades of a revision run side by side on cores of their own
(``SIGNOFF_CPUS_A115`` and the like), revision A's pair before revision B's,
since four runs at once beside other work ran out of the machine's 48 GB.
Sign-off locks runs/signoff.csv while it writes it, so the runs need no lock
of their own. ``make designs`` writes each configuration's design description
(build/design/NAME.json) at its grade's period first.

``make signoff-a`` runs ``signoff run`` on signoff/acq_engine.toml (115 MHz)
and signoff/acq_engine_125.toml (125 MHz), then the own checks
``check-grade-targets-acq_engine``, ``check-grade-targets-acq_engine_125``,
``check-scan``, ``check-reset-x``, ``check-targets`` (125 MHz),
``check-targets-115``, ``check-spares`` and ``check-gate-runs`` on
build/flow. ``make signoff-b`` does the same for revision B on build/revb,
with ``signoff-b-bounds`` and ``check-revb`` against revision A. Each keeps
sign-off's exit status in a file, so that its own checks run after a failed
sign-off too, and calls ``$(MAKE)`` on a recipe line of its own. ``make -n
signoff`` therefore prints the commands without running any.

The release bars (``signoff run --release``) compare a run's figures with
the record, so they run after it, on their own. The own checks have
``-fault`` targets that show them failing on a broken input, and
``check-scan-b`` and ``check-spares-b`` run the scripts of ``check-scan``
and ``check-spares``.

Release 1.3 is built from its own commit, 9ed823c, with its own ``make
signoff``, which builds release 1.2.1's base, compares it with that commit's
manifest and makes the metal fix. Its stage digests, those of the fix stage
included, are in flow/manifest.sha256 as of commit e1e6ee7, so a second
build of release 1.3 is compared with ``make check-repeat
MANIFEST=FILE``, where FILE is that commit's manifest (``git show
e1e6ee7:flow/manifest.sha256``).

Hand-off views
--------------

``make handoff`` and ``make handoff-b`` write the views for chip integration
into build/handoff/ and build/handoff_b/ (doc/integration.rst) from each
revision's final database, and check them. Each view is written again only
when its inputs change. The Liberty models are written at 8.0 ns, since their
arcs do not depend on the period, and each grade has an SDC of each mode
(acq_engine_func.sdc and acq_engine_shift.sdc at 115 MHz,
acq_engine_125_func.sdc and acq_engine_125_shift.sdc at 125 MHz). The LEF
abstract, Liberty models, SDCs and scan chain lists of both revisions are
committed in handoff/ as these targets write them, and each sign-off finds
them equal to the build's (``[[rebuilt]]``).

``make compare-views`` compares them with those of earlier releases
(``VIEWS_BASES``): the outline, every pin's layer, place and size, the supply
pins, the obstructions by layer, and every timing arc of the models. It
prints the largest change of each kind of arc in each corner.

Metal-only fixes
----------------

The metal-only ECO stage (doc/plan.rst, Metal-only fixes) is qualified on
each new base with the planted fix of tests/cases/planted_fix, outside
``make signoff``. ``make qualify-fix`` runs the targets below on finished
final databases of both revisions and builds neither.

=============================  ==============================================================
Target                         Work
=============================  ==============================================================
``planted-synth``              the planted RTL patch applied to a copy of rtl/
                               (build/planted_source) and synthesized
                               (build/planted_synth/1_synth.v)
``planted``                    the planted fix in metal on revision A: build/planted, views
                               in build/planted/handoff
``planted-b``                  the same on revision B: build/planted_b
``planted-signoff``            ``signoff run signoff/acq_engine_planted.toml --only
                               logic,timing,layout,decks`` (``planted-b-signoff`` for B)
``planted-moved-signoff``      a copy of build/planted with one spare moved by a site,
                               which ``frozen`` must fail
``planted-checks``             scan shift and ``check-spares`` on the planted copy
                               (``planted-b-checks`` for B)
``check-layers``               the layers that each planted copy changed against its base
=============================  ==============================================================

``make planted`` and ``make planted-b`` fail if the router leaves a marker or
an antenna violation, if a rerouted net's ratios cannot be read, or if a wire
is left in the clear margin. Each writes its timing of the new paths and of
the base's nets that gained or lost a pin (reports/fix_paths_func.txt and
fix_paths_shift.txt) and the scan chains in shift order
(reports/scan_chains.txt). ``FIX_PATCH``, ``FIX_REVISION`` and ``FIX_DIR``
select another patch, revision or folder for ``make metal-eco``.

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
  lock,design,bench,coverage,mutants``, and ``--only design,bench`` of
  signoff/acq_engine_125.toml (the bench at 8.0 ns)
- synthesis, floorplan and placement, with the floorplan and placement
  checks (scripts/check_floorplan.tcl, scripts/check_placed.tcl) on the
  placed database and on a deliberately broken database for each
- the spare cell check on the placed database and on a copy with four
  spares disturbed
- the repair case's check on a summary that still misses
- the comparison of hand-off views on a copy with one pin moved and on one
  with an obstruction grown
- the grade target check on a report whose setup slack is short
- the two mutant proofs and their counterexample case (formal/)
- ``signoff run --early`` of signoff/acq_engine.toml and of
  signoff/acq_engine_125.toml on the placed database, each in its own
  folder (``early``, ``early_125``)

Repository
----------

==================  ==========================================================
Folder              Contents
==================  ==========================================================
rtl/                the RTL, one module per file
tb/                 the top-level testbench and the START decision bench
model/              the reference model
tests/cases/        generated bench cases with their generator, the
                    broken-database cases of the flow checks, and mutants
                    as patches of rtl/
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
