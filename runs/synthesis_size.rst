Synthesis size and the CORDIC stage count
=========================================

The first full synthesis of the RTL at commit c19798e was run at every
allowed CORDIC stage count, at the slow corner with a 10 ns clock, to set
``CORDIC_STAGES`` nearest the planned 33,000 cells.

.. list-table::
   :header-rows: 1

   * - CORDIC_STAGES
     - Cells
     - Without buffers and ties
     - Flops
     - Cell area (um2)
     - Estimated slack (ns)
   * - 10
     - 45,649
     - 44,593
     - 4,835
     - 630,571
     - +0.30
   * - 11
     - 46,490
     - 45,272
     - 4,929
     - 643,635
     - +0.33
   * - 12
     - 47,199
     - 46,023
     - 4,984
     - 652,650
     - +0.26
   * - 13
     - 48,040
     - 46,999
     - 5,114
     - 666,201
     - +0.25
   * - 14
     - 49,083
     -
     -
     -
     -

Each stage adds about 860 cells across the three CORDICs. The count nearest
33,000 is at 10 stages, so ``CORDIC_STAGES`` is set to 10. The design is still
12,600 cells (38%) above the plan's estimate, and no stage count can close
that gap. Function was neither padded nor cut to move the figure.

The estimate by unit at 12 stages shows where the plan was low:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - weight estimator without its CORDIC
     - 14,663
     - 7,000
   * - aligner
     - 11,667
     - 8,000
   * - three CORDICs
     - 10,365
     - 10,000
   * - burst analyzer
     - 3,520
     - 3,000
   * - register file, crossings and control
     - 2,696
     - 2,000
   * - sweep store
     - 2,557
     - 2,000
   * - canceller without its CORDICs
     - 2,090
     - 1,500

The estimator carries the block floating-point average (full-width update of
36 bits, normalization and rounding of two components), which the plan's
16-bit linear average did not have, and the kit has no full-adder cell, so
every adder bit costs several gates. The cell area (0.63 mm2 at 10 stages) is
below the plan's 0.7 mm2, so the floorplan sized for 53% utilization is close
to the plan's die. The locked limit on cells (66,000, with synthesis allowed
1.5 times that) is met.

The stage-14 row comes from an earlier synthesis of the same RTL whose report
kept only the cell count.
