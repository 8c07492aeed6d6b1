Planned trunk for clk_core
==========================

The stock tree of ``clk_core`` is 27 to 29 cells deep from the west pin to
every register and reaches them 2.47 ns after the pin at the slow corner. Of
its 4,524 sinks, 2,916 sit behind the back-end gate (sweep store, estimator,
canceller and four SRAMs, spread over the middle band up to the east edge),
1,202 behind the front-end gate, 98 behind the two settings gates, and 310
are free registers in the north-west. The tree builder reaches the east end
with repeaters every 151 um and then delays every nearer branch to match, so
the whole clock pays for the 2.3 mm to the far corner. Its skew at the
registers is small (57 ps).

The plan tried here placed a trunk of ``sg13g2_buf_16`` by script. A root
buffer at the pin feeds one repeater for each domain, halfway to the centroid
of its sinks. Each domain then has its gate (or a buffer for the free
registers) and a spine buffer at that centroid, which drives up to eight taps.
The taps stand at the centroids of equal groups of sinks, found by halving
the sinks at the median of their longer side until no group holds over 400
sinks or spans over 900 um. The trunk nets took a non-default rule of twice
the width and spacing (``create_ndr``, ``assign_ndr``), and the tree builder
was given the tap nets, the gated nets outside the trunk and ``pclk`` through
``-clk_nets``, with the cluster size of 8 and buffer distance of 100 um as
flags in ``CTS_ARGS``.

Results
-------

Both trees come from ``make cts`` on the same placed database (commit
837622a with the trunk in the clock plan for the second), and the figures
from ``make clock-tree-report`` on each tree step's database, with
placement parasitics, after the timing repair of the tree step. The power is
that of the clock tree's cells and the nets they drive, at the typical corner
(1.2 V, 25 C), with the default activity (clocks at their period, gated
branches at the activity propagated through their gates). Slack is the
worst of the design, both clocks.

.. list-table::
   :header-rows: 1

   * - clk_core, after the tree step
     - Stock tree
     - Trunk
   * - depth in cells, min / mean / max
     - 27 / 27.7 / 29
     - 6 / 9.1 / 17
   * - insertion delay, slow (ns), min / mean / max
     - 2.441 / 2.472 / 2.498
     - 1.057 / 1.530 / 2.023
   * - insertion delay, fast (ns), min / mean / max
     - 1.067 / 1.093 / 1.118
     - 0.475 / 0.702 / 0.919
   * - skew at the registers, slow / fast (ns)
     - 0.057 / 0.051
     - 0.966 / 0.445
   * - cells of the tree (buffers, inverters, gates)
     - 1,064, 148, 4
     - 310, 715, 4
   * - clock power, typical (mW)
     - 9.03
     - 10.16
   * - setup WNS, slow / fast (ns), TNS
     - 1.620 / 4.316, 0
     - 1.480 / 4.369, 0
   * - hold WNS, slow / fast (ns), TNS
     - 0.179 / 0.095, 0
     - 0.168 / 0.100, 0
   * - hold buffers of the tree step
     - 1,242
     - 1,392
   * - pclk skew at the registers, slow (ns)
     - 0.033
     - 0.306
   * - run time of ``make cts``
     - 24 s
     - 41 s

The flow's global route step (``do-5_1_grt`` of the stock makefile, in a
scratch work folder for each tree) routed both without overflow, the stock
tree after five extra iterations and the trunk after four. The trunk nets
kept their rule and their guides lie mostly on Metal4 and Metal5. With
global-route parasitics (``make clock-tree-report GLOBAL_ROUTING=1``) the
figures keep their order:

.. list-table::
   :header-rows: 1

   * - clk_core, after global route
     - Stock tree
     - Trunk
   * - insertion delay, slow (ns), mean, skew
     - 2.352, 0.174
     - 1.461, 0.918
   * - insertion delay, fast (ns), mean, skew
     - 1.030, 0.087
     - 0.648, 0.407
   * - clock power, typical (mW)
     - 8.68
     - 9.86
   * - setup WNS, slow / fast (ns)
     - 1.482 / 4.304
     - 1.485 / 4.385
   * - hold WNS, slow / fast (ns)
     - 0.229 / 0.101
     - 0.221 / 0.100
   * - hold buffers of the step
     - 141
     - 257

Diagnosis
---------

The trunk cut the depth to a third and the mean insertion delay by 38%, but
the tree builder does not balance the trees of separate ``-clk_nets``
against each other. The free registers arrive at 1.06 ns, while the taps that
hold an SRAM wait up to 2.0 ns, because the builder delays their registers to
match the SRAMs' internal clock path. One free tap of 38 registers, the gate
enables and bank state of the sweep control, got a chain of 12 cells and
arrived at 1.94 ns. That did not change with a skew bound of 0.15 ns, nor
with the builder's timing-driven mode or its balancing of the tree turned off
(scratch runs on the placed database, slow corner only). The clock power rose by 12% instead of falling. The trunk's 32
``buf_16`` cells take 0.72 mW at the slow corner, and the builder starts
each of the 24 small trees with large inverters. ``pclk``'s gated nets, listed one by one,
lost their balance as well.

The stock tree is better in skew, power, hold buffers and ``pclk``, and
equal in setup slack once routed, so it stays, and the flow is unchanged.
Its long latency remains, with the port budgets counted from the mean
arrival.

Not checked: detailed routing, extraction and sign-off of the trunk, and
trunk variants that delay the near domains to the far one.
