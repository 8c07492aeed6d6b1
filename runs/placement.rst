Placement of the 10-stage netlist
=================================

``make place`` was run from a clean clone of commit e0f85d4: synthesis at
``CORDIC_STAGES`` = 10, floorplan, power grid, scan replacement, global
placement, chain stitching and detailed placement, in 31 s on four threads.

.. image:: placement.png
   :width: 480

The floorplan script sized the die from the netlist:

.. code-block:: text

   cells after scan replacement      700926.3 um2 (4835 flops as scan flops)
   macros                           1148965.1 um2
   keep-out                           32400.0 um2
   die                           2330.400 x 1553.580 um (ratio 1.5000)
   core                          2310.240 x 1530.900 um, 405 rows of 4813 sites
   utilization                   52.79 % (target 53 %)

Timing after detailed placement, at the slow corner with ideal clocks, scan
flops, clock gates, 5% derates and 0.3 ns setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core WNS
     - +1.49 ns
   * - TNS
     - 0
   * - worst path
     - ``test_mode`` through the reset bypass to the recovery check of
       ``u_align.first_pipe[6]``
   * - placer overflow at the end of global placement
     - 0.0998

The flow leaves ``scan_en`` and ``test_mode`` free so that shift paths get
hold repair, so the worst placed path is the reset bypass, which sign-off's
functional mode holds off by case analysis. The datapath registers have more
slack than that. The earlier 12-stage netlist placed at +1.13 ns, with the
phasor-to-derotation and mu-to-Farrow fan-outs as its worst paths.

Equivalence of the placed, scan-stitched netlist to the RTL (scan_en held at
0) was proved in 18 s, and the early sign-off of the placed DEF passed its
sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3) checks in both
modes. Not run here: clock trees, routing, extraction and the full sign-off.
