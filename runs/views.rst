Hand-off views at the sign-off corners
======================================

The first hand-off views did not match what signed off. ``mti.sdc`` was the
flow's SDC with ``scan_en`` and ``test_mode`` free, both project SDCs
sourced the sign-off machine's helper for the mean clock arrival, and the
SPEF and both timing models came from the flow's nominal extraction, where
sign-off times the slow corner with maximum RC and the fast corner with
minimum RC. The recursion and clock figures of the integration notes came
from that nominal extraction too. The views below were built by ``make
views`` on the layout of commit 9aa66b7.

Parasitics at each corner
-------------------------

The kit's pattern rules for OpenROAD's extractor hold the nominal corner
only. ``scripts/corner_rules.py`` scales each of their entries by the ratio
of the kit's maximum or minimum rules (``ihp-sg13g2.max.magic.rules``,
``.min``) to its nominal rules at the same entry, for coupling, ground
capacitance and resistance separately. Scaling by the nominal rules gives
the pattern rules back unchanged, which checks the method. Vias keep the
kit's resistance per cut from the technology LEF, since the platform's
``setRC.tcl`` and the router's database hold a tenth of it.

.. code-block:: text

   layer  value      entries   least  median    most
   2      coupling        12  1.1056  1.1056  1.1056
   2      ground         144  1.1177  1.1554  1.1719
   2      resistance     251  1.1705  1.1705  1.1705

.. list-table:: Sums of each SPEF
   :header-rows: 1

   * - Extraction
     - Total C (pF)
     - Resistance (kohm)
   * - nominal rules
     - 275.48
     - 8,047
   * - ``mti_max.spef``
     - 312.89 (+13.6%)
     - 8,207 (+2.0%)
   * - ``mti_min.spef``
     - 238.82 (-13.3%)
     - 7,888 (-2.0%)

Sign-off spreads the capacitance by 12% either side, so these files are
slightly more pessimistic. The functional mode with ``mti_max.spef`` reads
1.609 ns of setup slack at the slow corner, against 1.610 ns in sign-off.

Constraint views
----------------

``flow/mode_sdc.tcl`` reads the routed layout, ``mti_max.spef`` and one
mode's constraints as sign-off does (tree built, clocks propagated) and
writes the mode with ``write_sdc``, so that each port budget is a number
that already holds the mean clock arrival (echo inputs 6.553 / 2.309 ns,
APB inputs 11.864 / 0.781 ns). It then reads the view alone in a fresh
session and compares the worst setup and hold slack and the slack at each of
the 171 ports with the mode's:

.. code-block:: text

   view build/views/raw/mti_func.sdc: all 344 slacks equal the mode's
   view build/views/raw/mti_shift.sdc: all 344 slacks equal the mode's

``make test-views-sdc`` moves the echo input delays of a copy by 0.1 ns, and
the comparison refuses it (``FAIL  setup echo_i[0]: 4.4376 ns from the view,
4.5376 ns from the mode``).

Timing models
-------------

Each model is written by the router's timer in a session with only its own
corner loaded, from its own corner's SPEF. ``make model-report`` times each
model inside a wrapper in OpenSTA and the routed netlist flat in OpenROAD,
both with the same corner's SPEF, the functional constraints with the port
delays and uncertainty at zero, and propagated clocks, at 13 ports of the
echo, video and APB interfaces.

.. list-table:: Model against flat timing (ns)
   :header-rows: 1

   * - Port, figure
     - Slow, flat / model
     - Fast, flat / model
   * - ``echo_i[0]``, setup
     - -1.390 / -1.392
     - -0.634 / -0.637
   * - ``echo_i[0]``, hold
     - 1.801 / 1.803
     - 0.801 / 0.803
   * - ``video_i[0]``, clock to output, max
     - 3.296 / 3.300
     - 1.374 / 1.377
   * - ``video_i[0]``, clock to output, min
     - 2.974 / 2.975
     - 1.241 / 1.243
   * - ``apb_paddr[2]``, setup
     - 4.136 / 4.134
     - 1.594 / 1.593
   * - ``apb_paddr[2]``, hold
     - -1.424 / -1.421
     - -0.557 / -0.555

All 52 figures agree within -3 to +6 ps. The fast model's clock to output
(1.4 ns) is its own corner's, not the slow one's (3.3 ns). The models' setup
and hold arcs hold the block's 5% derates and their clock-to-output arcs
none, so a top level that applies no derate to the block reads clock to
output about 0.16 ns off. The integration notes ask the top level to derate
the block as any cell.

Recursion and clocks
--------------------

``make recursion-slack`` and ``make clock-report`` read the corner files.
The recursion report now ends its paths at the registers' data pins. It
counted 123 paths before, of which 57 were scan-chain hops into the same
registers' scan inputs, and the old hold figures (0.374 and 0.119 ns) were
those of the hops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Nominal extraction, first sign-off
     - Corner extraction, 9aa66b7
   * - recursion setup, slow / fast (ns)
     - 2.246 / 6.607
     - 2.228 / 6.683
   * - recursion hold, slow / fast (ns)
     - 0.374 / 0.119 (scan hops)
     - 1.375 / 0.512 (66 loop paths)
   * - ``clk_core`` mean insertion, slow / fast (ns)
     - 2.317 / 1.005
     - 2.431 / 1.033
   * - ``pclk`` mean insertion, slow / fast (ns)
     - 0.779 / 0.344
     - 0.822 / 0.361

Not done: an SDC view for the fast corner. The views' numbers belong to the
slow corner, and the top level times the fast corner through
``mti_fast.lib``.
