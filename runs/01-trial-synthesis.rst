Trial synthesis and the choice of TAPS
======================================

The first synthesis of the full RTL (commit 0200f6a, ``TAPS`` 24, ORFS
synthesis with ``ABC_AREA = 1`` against the slow corner, flat) gave these
counts, from build/flow/reports/synth_stat.txt::

    108446  2.7E+06 cells
         1 7.97E+04   RM_IHPSG13_1P_512x32_c2_bm_bist
         8 1.21E+06   RM_IHPSG13_2P_512x32_c2_bm_bist
     45561 3.31E+05   sg13g2_buf_1
    ...
       30  925.344   sg13g2_slgcp_1

Of the 108,446 cells, 56,763 are buffers that ABC inserts and the floorplan
removes, and 2 are tie cells, so the netlist holds 51,672 logic cells and the
nine macros. The sign-off size rule counts the same way, buffers and ties
aside.

Cells by unit
-------------

The flat netlist has no unit boundaries, so the split below comes from a
separate synthesis of the same RTL with Yosys and ABC mapped to the slow
sg13g2 library (``abc -D 8695``), kept hierarchical. Its total is 13% below
the flat ORFS count.

=====================  =========
Unit                   Cells
=====================  =========
``acq_slice`` (each)   9,229
``peak_tracker``       514
(each, in the slice)
``sequencer``          1,767
``result_if``          1,331
``cmd_decoder``        1,069
``code_gen``           998
``sample_fifo``        269
``weight_reg``         192
top                    163
total                  44,834
=====================  =========

The same mapping of one slice gave 9,752 cells at 24 taps, 12,374 at 32 and
14,909 at 40, so 32 taps would add about 10,500 cells to the block and 40
taps about 20,600.

Choice
------

``TAPS`` is 24, the lowest accepted value and the nearest to the planned
33,000 cells. Even at 24 the block is about 1.6 times the plan, because the
products and adder trees are built without a full-adder cell. Following the
review's rule for this case (R7), the planned size is corrected to the trial's
count rather than removing function: the plan now states about 53,600 logic
cells (trial-2, after the tree change in 02-placed-trial.rst). The locked
ceiling of 66,000 cells, of which the size check allows 1.5 times, holds this
with room.

At 24 taps a block's evaluation takes 543 cycles (measured in a simulation of the RTL,
``TAPS + 519``) against 674 cycles for the block's samples to arrive.
