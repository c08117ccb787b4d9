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

Cell area is counted at the floorplan on the scan-replaced netlist after the
buffers that ABC inserts have been removed, as the utilization rule defines
it.
