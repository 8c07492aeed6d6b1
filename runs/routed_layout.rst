First routed layout and sign-off
================================

The stages after placement ran first on the RTL of commit 38b7456 (the
10-stage netlist), with the corrected SRAM Liberty (see SRAM read pins in
placement repair), and reached GDS in about a minute and a half on four
threads. Commit 3cd58f1 then changed one status bit of the register file, and
the flow rebuilt every stage from synthesis on its own. Both layouts went
through one whole sign-off each (24 minutes on four cores). The figures below
are those of 3cd58f1 unless a table gives both.

.. image:: routed_layout.png
   :width: 480

Clock trees
-----------

Before the trees are built, a check of the clock plan stops the flow unless
each macro shares the clock net of its 64 capture registers and every clock
gate takes its test enable from ``scan_en`` (25 gates and 5 macros passed).
The tree step builds with clusters of 8 at most and a buffer distance of
100 um, which the router raised to 151 um. The constraints are then read
again with the tree in place, so that the port budgets count from the mean
arrival at the registers, before setup and hold repair with a hold margin of
0.1 ns. Hold repair added 1,218 cells after the tree and 194 after global
routing.

Figures of ``make clock-report``, from the flow's extracted parasitics. The
constraints set no clock-path transition limit, so there is no clock slew
check of the project's own. The sign-off's limit of 150 ps at the typical
corner passed at 51 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, mean (ns)
     - Skew at the registers (ns)
   * - clk_core
     - slow
     - 2.498
     - 0.184
   * - clk_core
     - fast
     - 1.079
     - 0.088
   * - pclk
     - slow
     - 0.795
     - 0.044
   * - pclk
     - fast
     - 0.353
     - 0.022

Every macro hangs behind the same clock gate as its capture registers
(``u_gate_front`` for the ring, ``u_gate_back`` for the other four). The
tree clocks the macros up to 0.78 ns ahead of those registers at the slow
corner, which the read paths gain and the address and data paths into the
macros pay. The clk_core tree is 24 to 31 cells deep, mostly repeaters along
the 2.3 mm die and delay cells that balance the branches near the west pin
against the gated ones.

Hold cells, by the register or macro that each feeds:

.. list-table::
   :header-rows: 1

   * - Hold cells before
     - 38b7456
     - 3cd58f1
   * - pclk registers
     - 1,058
     - 1,053
   * - macro inputs
     - 165
     - 215
   * - clk_core registers
     - 118
     - 94
   * - output ports
     - 16
     - 50
   * - all
     - 1,357
     - 1,412

Routing
-------

Global routing ended without overflow after four extra iterations (105
tracks over after the first rip-up) with the adjustments of 0.65, 0.5 and
0.15 on Metal2, Metal3 and above. The tightest area reached 88% of its
tracks. Detailed routing ended with no violation, the 64 antenna violations
that it left were repaired, and fill cells are plain fill only.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL mti (not signed off): 27 passed; failed: structure, crossings,
   record; not applicable: frozen, rebuilt, levels, faults

Every layout, timing and deck check passed on both layouts. The failures are
not the flow's: 18 unread inputs without an ``[[allow]]`` entry (structure)
and 241 crossings without a ``[[crossing]]`` entry (crossings). The record
check failed on the second layout because its setup slack moved from 0.932
to 1.544 ns against ``runs/signoff.csv``, which the first run wrote, and the
slack figures were recorded again from the second.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 38b7456 (ns)
     - Setup, 3cd58f1 (ns)
     - Hold, 38b7456 (ns)
     - Hold, 3cd58f1 (ns)
   * - func, slow
     - 0.932
     - 1.544
     - 0.218
     - 0.229
   * - func, fast
     - 4.298
     - 4.382
     - 0.042
     - 0.045
   * - shift, slow
     - 1.877
     - 2.324
     - 0.218
     - 0.229
   * - shift, fast
     - 6.605
     - 6.879
     - 0.042
     - 0.045

The slack moved by 0.6 ns for a change of one gate in the register file,
which shows how far the router's result varies from one netlist to the next.

Other figures of 3cd58f1: DRC 0 (the kit's main rules, without the extra
ones), router violations 0, port skew 0.065 ns, die 2330.40 x 1553.58 um,
cell area 772,613 um2 (53,022 cells), utilization 54.3%. The range
recursion's loop (``u_estimate.u_smooth_*``, register to register) has
2.144 ns of setup and 0.408 ns of hold slack at the slow corner, and 6.561 ns
and 0.138 ns at the fast one (``make recursion-slack``, flow extraction).

``make signoff`` from a copy of the working tree of 38b7456 in an empty
folder rebuilt the same DEF and netlist byte for byte, and took 27 minutes in
all. Its own checks passed: the floorplan check, the GDS check, the clock
report, the recursion report, and the scan and reset simulations (8 chains of
4,835 flops flushed, no unknown output after reset). It failed only on the
sign-off's verdict. The scan simulation also passed on the routed netlist.

Not checked here: the kit's extra DRC rules and metal density.
