Titicaca-MTI integration notes
==============================

Titicaca-MTI is delivered as one hardened flat block with its own GDS, LEF,
Liberty models at the slow and fast corners, netlist, SPEF and constraints.
``make views`` collects them in ``build/views``. The chip's top level places
the block as a macro, connects its supply pins on TopMetal1 from TopMetal2,
and times it through its Liberty models. The block has no hardened
partition inside it, so no timing across partition levels is reported, and
the block's own sign-off covers every path inside it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - File in ``build/views``
     - Content
   * - ``mti.gds``
     - the layout, merged with the SRAM macros' layouts
   * - ``mti.lef``
     - the abstract: outline, pins, obstructions
   * - ``mti_slow.lib``, ``mti_fast.lib``
     - timing models at 1.08 V, 125 C and 1.32 V, -40 C, each written in a
       session with only its own corner loaded
   * - ``mti.v``
     - the routed netlist, with scan
   * - ``mti.spef``
     - parasitics of the routed layout (the flow's nominal extraction)
   * - ``mti.sdc``
     - the functional constraints as the layout was closed with them;
       ``constraints/mti_shift.sdc`` holds the scan shift mode

The timing models are written from a copy of the constraints without the
drivers at the inputs, so that the top level's own drivers count once. They
leave ``scan_en`` and ``test_mode`` free, so they also hold the shift paths,
and they omit the crossing exceptions that name inner pins, so a path that
the block bounds by a crossing exception may read tighter at the top than
inside the block.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,330.40 x 1,553.58 um, 3:2, fixed at RTL freeze
   * - keep-out for the chip's process monitor
     - 180 x 180 um centred at (932.16, 854.47) um; no cell and no Metal1 to
       Metal4 shape of the block
   * - layers used by the block
     - Metal1 to Metal5 and TopMetal1; TopMetal2 is left to the chip
   * - supply pins
     - VDD and VSS on TopMetal1 straps 2.2 um wide at a 75.6 um pitch,
       across the whole block
   * - echo input, ``clk_core``, ``rst_core_n``
     - west edge, at the height of the ring memory
   * - video output
     - east edge, middle
   * - APB, ``pclk``, ``presetn``
     - north edge, west part
   * - scan and test inputs and outputs
     - south edge, west part

The top level may route over the keep-out on Metal5 and TopMetal1 only, and
must keep its own cells out of it.

Clocks and constraints
----------------------

``clk_core`` is the receiver's 100 MS/s sample clock and ``pclk`` the 40 MHz
APB clock. They are asynchronous to each other, and every path between them
inside the block passes a two-stage synchronizer or is qualified by one. The
constraints of the block are ``constraints/mti_func.sdc`` and
``constraints/mti_shift.sdc``. The port budgets that the top level must honour
are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``echo_*``
     - input delay 4.0 ns, from the adjoining front end
   * - ``video_*``
     - output delay 5.0 ns, 20 fF load, to the plot extractor
   * - ``apb_*``
     - 11 ns each way, on ``pclk``
   * - other ports, and all ports in scan shift
     - 25% of the period each way

Budgets count from the mean clock arrival at the block's registers. For the
top level's clock balancing, the block's trees have these insertion delays
(run record of the sign-off, flow extraction):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, mean (skew)
     - Fast corner, mean (skew)
   * - ``clk_core``
     - 2.317 ns (0.150 ns)
     - 1.005 ns (0.074 ns)
   * - ``pclk``
     - 0.779 ns (0.060 ns)
     - 0.344 ns (0.028 ns)

The one-cycle range recursion (``u_estimate.u_smooth_i`` and
``u_estimate.u_smooth_q``) has, from extracted parasitics, 2.246 ns of setup
and 0.374 ns of hold slack at the slow corner, and 6.607 ns and 0.119 ns at
the fast corner, over its 123 register-to-register paths.

APB
---

The register file decodes each transfer in its setup phase and does not read
PENABLE. The chip's APB master must drive PSEL, PADDR, PWRITE and, for a
write, PWDATA valid in the setup cycle and hold them unchanged until the cycle
in which PREADY is high. A cycle with PSEL high after the access phase is
taken as the setup phase of a new transfer, so PSEL must fall after the access
phase unless the next transfer follows at once. Every transfer takes two
cycles, except one whose setup phase fell in the ``pclk`` reset, for which
PREADY stays low until one cycle after the reset ends. A transfer in its access
phase when ``presetn`` falls is undone, and if the master holds it, it is
served again after the reset, so a write then takes effect after the reset.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through two-stage synchronizers. ``rst_core_n`` must stay low at least
120 ns and ``presetn`` at least 50 ns. Either may be applied alone while the
other domain runs; the specification's section on resets gives the
behaviour. While ``rst_core_n`` is low the echo input is ignored and
``video_valid`` is low, and the APB port stays available and reports the core
reset in STATUS.

Latency
-------

Each range cell leaves ``video_*`` exactly 80 cycles after the sample at its
range entered ``echo_*``, at one cell a cycle with no gap. The plot extractor
removes the 80 cycles as a constant range offset.

Test
----

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. ``test_mode`` passes both reset pins straight to the flops. There are
eight chains, chain 0 on ``pclk`` and chains 1 to 7 on ``clk_core``, from
``scan_in[i]`` to ``scan_out[i]``. In functional mode both test inputs must be
held at 0.

Power
-----

The sign-off's power figure of the workload (back-to-back 2,048-cell sweeps)
at the typical corner is 112.2 mW, of which 70.5 mW are the macros. It is an
estimate, because the SRAM macros' Liberty gives no power: their share is
taken from the datasheets' typical energy per access at the access rates of
a full sweep. The static IR drop inside the block, fed at every TopMetal1
supply pin, is 0.077% on VDD and 0.055% on VSS, and it must be added to the
chip grid's own drop, since the limit of 3% is shared between the levels.
