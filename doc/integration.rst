Titicaca-MTI integration notes
==============================

Titicaca-MTI is delivered as one hardened flat block with its own GDS, LEF,
Liberty models at the slow and fast corners, netlist, SPEF at both corners
and the constraints of both modes. ``make views`` collects them in
``build/views``. The chip's top level places the block as a macro, connects
its supply pins on TopMetal1 from TopMetal2, and times it through its
Liberty models. The block has no hardened partition inside it, so no timing
across partition levels is reported, and the block's own sign-off covers
every path inside it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - File in ``build/views``
     - Content
   * - ``mti.gds``
     - the layout, merged with the SRAM macros' layouts
   * - ``mti.lef``
     - the abstract, with the keep-out cut out of the outline (see Abstract)
   * - ``mti_slow.lib``, ``mti_fast.lib``
     - timing models at 1.08 V, 125 C with maximum RC and at 1.32 V, -40 C
       with minimum RC, each written in a session with only its own corner
       loaded
   * - ``mti.v``
     - the routed netlist, with scan
   * - ``mti_max.spef``, ``mti_min.spef``
     - parasitics of the routed layout at maximum and minimum RC
   * - ``mti_func.sdc``, ``mti_shift.sdc``
     - the functional and the scan shift constraints as sign-off reads them,
       with the port delays as numbers

``make views-commit`` copies the LEF, both Liberty models and both SDC views
into ``views/``, each with a first line that marks it as generated. The GDS,
the netlist and the SPEF files stay in ``build/views`` and are not
committed.

The timing models are written from a copy of the constraints without the
drivers at the inputs, so that the top level's own drivers count once. They
leave ``scan_en`` and ``test_mode`` free, so they also hold the shift paths,
and they omit the crossing exceptions that name inner pins, so a path that
the block bounds by a crossing exception may read tighter at the top than
inside the block. Their setup and hold arcs already hold the block's 5%
derates, but their clock-to-output arcs hold none, so the top level must
apply its own cell derates to the block as to any cell. ``make
model-report`` times each model in this way against flat timing of the
routed netlist at the same corner, with the functional constraints,
propagated clocks and that corner's SPEF. At 13 ports of the echo, video and
APB interfaces, the models' setup and hold constraints and clock-to-output
delays came within 6 ps of the flat figures at both corners.

Parasitics at the sign-off corners
----------------------------------

Sign-off times the slow corner with maximum RC and the fast corner with
minimum RC. ``mti_max.spef`` and ``mti_min.spef`` are extracted for these
corners by OpenROAD's extractor from the router's DEF and the kit's
technology LEF.

The kit's pattern rules for the extractor (``IHP_rcx_patterns.rules`` in
``libs.tech/librelane/openrcx``) describe the nominal corner only. The same
folder holds the kit's nominal, maximum and minimum rules
(``ihp-sg13g2.nom.magic.rules``, ``.max`` and ``.min``), which have the same
tables entry for entry. ``scripts/corner_rules.py`` scales every entry of the
pattern rules by the ratio of the kit's corner rules to its nominal rules at
that entry, for coupling, ground capacitance and resistance separately, and
writes one rules file for each corner. Where the nominal rules hold no
coupling (wide spacings on the top metals), both capacitances of the entry
take the ratio of its total capacitance. The factors come from the kit alone,
so they stay the same when the layout changes. Their medians per layer are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Coupling, max / min
     - Ground, max / min
     - Resistance, max / min
   * - Metal1
     - (none in the rules)
     - 1.125 / 0.877
     - 1.227 / 0.773
   * - Metal2
     - 1.106 / 0.894
     - 1.155 / 0.852
     - 1.171 / 0.830
   * - Metal3
     - 1.108 / 0.868
     - 1.163 / 0.845
     - 1.171 / 0.830
   * - Metal4
     - 1.105 / 0.896
     - 1.167 / 0.844
     - 1.171 / 0.830
   * - Metal5
     - 1.104 / 0.936
     - 1.165 / 0.846
     - 1.171 / 0.830
   * - TopMetal1
     - 1.101 / 0.900
     - 1.133 / 0.870
     - 1.167 / 0.833
   * - TopMetal2
     - 1.073 / 0.955
     - 1.084 / 0.921
     - 1.364 / 0.636

On Metal1 to Metal5 the coupling and resistance factors are the same for
every entry, and the ground factors vary with the spacing by up to 0.05
around the median. ``make views`` prints the full range of each factor.

The rules hold no vias. Each via keeps the resistance per cut of the kit's
technology LEF at both corners: 20 ohm for Via1 to Via4, 4 ohm for TopVia1
and 2.2 ohm for TopVia2, as sign-off takes them. The platform's
``setRC.tcl`` sets a tenth of these values, and the router's database holds
them from the flow, so the extraction reads the DEF with the technology LEF
and sources no ``setRC.tcl``.

On the signed-off layout, against the same extraction with the kit's
nominal rules (``make build/views/mti_nom.spef``), the corner files sum to:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Ground (pF)
     - Coupling (pF)
     - Total (pF)
     - Resistance (kohm)
   * - nominal
     - 209.38
     - 66.05
     - 275.43
     - 8,045
   * - maximum RC
     - 239.74
     - 73.07
     - 312.82 (+13.6%)
     - 8,204 (+2.0%)
   * - minimum RC
     - 180.06
     - 58.72
     - 238.78 (-13.3%)
     - 7,886 (-2.0%)

Each coupling capacitance is counted once in each of its two nets. Vias make
up most of the summed resistance, so the resistance moves by 2% only. The
sign-off's own corners lie about 11% from nominal, so these files are a
little more pessimistic. With ``mti_max.spef`` the functional mode has 1.605
ns of setup slack at the slow corner, against 1.607 ns in the sign-off (run
record "Sign-off of the frozen design").

Constraint views
----------------

``mti_func.sdc`` holds the functional mode (``constraints/mti_func.sdc``),
with ``scan_en`` and ``test_mode`` at 0. ``mti_shift.sdc`` holds the scan
shift mode (``constraints/mti_shift.sdc``), with both at 1 and both clocks at
25 MHz. Each view is written by OpenROAD's ``write_sdc`` from a session that
reads the routed layout, the slow corner's Liberty, ``mti_max.spef`` and its
own mode's constraints, with the clock tree marked as built and the clocks
propagated, as sign-off times the mode. The views source no script.

In the mode's constraints each port budget counts from the mean clock
arrival at the block's registers, which the timer takes from a reference
pin, the clock pin of a register whose arrival lies at the mean. The
view turns each such delay into a number against the clock port. A ``-max``
delay gains the reference pin's late clock arrival and a ``-min`` delay its
early arrival, as the timer reads a reference pin. Output delays are
required times, so the arrival is subtracted from them. On the signed-off
layout the functional view holds:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, max / min (ns)
     - Arrival, late / early (ns)
     - In the view, max / min (ns)
   * - ``echo_*`` inputs
     - 4.0 / 0.0
     - 2.556 / 2.313
     - 6.556 / 2.313
   * - ``video_*`` outputs
     - 5.0 / 0.0
     - 2.556 / 2.313
     - 2.444 / -2.313
   * - APB inputs
     - 11.0 / 0.0
     - 0.861 / 0.779
     - 11.861 / 0.779
   * - APB outputs
     - 11.0 / 0.0
     - 0.861 / 0.779
     - 10.139 / -0.779

The shift view adds the same arrivals to the shift mode's budgets. The
numbers belong to the slow corner with maximum RC. At the fast corner the
trees are faster (``clk_core`` 1.03 ns), and the modes' budgets follow them,
so the views are not meant for timing the block alone at the fast corner.
There the top level times it through ``mti_fast.lib``.

``make views`` reads each view back alone in a fresh session and requires
the worst setup and hold slack of the mode, and at each of the 171 ports, to
equal the mode's within 1 ps. ``make test-views-sdc`` shows this check
refusing a view whose echo input delays were moved by 0.1 ns.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,330.40 x 1,553.58 um, 3:2, fixed at RTL freeze
   * - keep-out for the chip's process monitor
     - 180 x 180 um from (842.160, 764.469) to (1,022.160, 944.469) um,
       centred at (932.16, 854.47) um, with no cell and no Metal1 to Metal4
       shape of the block
   * - layers used by the block
     - Metal1 to Metal5 and TopMetal1, with TopMetal2 left to the chip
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

The keep-out belongs to the chip, which places its process monitor there.
The chip's own cells and its routing on Metal1 to Metal4 may use all of it.
On Metal5 and TopMetal1 the block's shapes cross it (two Metal5 wires, two
short Metal5 pieces at its south-east corner and five supply straps), and the
chip may use the room between them.

Abstract
--------

``mti.lef`` describes the block as a macro of class BLOCK with its origin at
the lower-left corner of the die, SIZE the whole die and SYMMETRY X Y. The
pins and their antenna figures are those of the router's own abstract, and
the obstructions are drawn again from the GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - Obstruction
   * - OVERLAP
     - the die less the keep-out, in four rectangles
   * - Metal1, Metal4
     - the die less the keep-out
   * - Metal2, Metal3
     - the die less the keep-out and less a clearance round each signal pin
       on the layer
   * - Metal5
     - the die less the keep-out, and inside the keep-out the block's Metal5
       shapes as drawn
   * - TopMetal1
     - none, since the layer holds only the supply straps, which are pins

A LEF macro has a rectangular size only, so the cut-out of the outline is
given by the obstruction on the OVERLAP layer. A placer that reads it can
place the chip's cells in the keep-out. OpenROAD's detailed placer does,
although its ``check_placement`` still reports the block under its padding
check (DPL-0011) while a cell stands in the keep-out.

The signal pins are 0.20 x 0.72 um rectangles on the die edge, on Metal2 at
the north and south edges and on Metal3 at the west and east edges. On its
own layer each pin is left open with 0.21 um round it and on to the edge.
This is the layer's minimum spacing, which also holds beside wide metal
because the parallel run is under 1 um. The chip's router therefore reaches a
pin from outside the block along the pin's own layer. The layers above and
below stay covered, so a pin can't be reached by a via.

VDD and VSS are pins of use POWER and GROUND whose ports are the 61
TopMetal1 straps as drawn. The chip joins them from TopMetal2 and may route
across the block on TopMetal2 and between the straps on TopMetal1. TopMetal1
carries no obstruction, because OpenROAD's global router also lowers the
capacity of the layer above an obstruction, and an obstruction on TopMetal1
would take most of TopMetal2 over the block from the chip. Note that a chip
wire on TopMetal1 runs just above the block's Metal5 signal wires, and the
block's own extraction did not include that coupling. The wires of the
process monitor leave the keep-out upwards through the room on Metal5 and
TopMetal1.

``make check-lef`` holds the abstract to these rules against the GDS and the
netlist: no obstruction or pin in the keep-out on Metal1 to Metal4, the
OVERLAP cut-out, the pins' names, directions and use, the supply pins, every
pin on metal of the GDS, the clearance at each pin, and no metal of the GDS
left open outside the pins.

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
(``make clock-report``, which reads ``mti_max.spef`` at the slow corner and
``mti_min.spef`` at the fast one):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, mean (skew)
     - Fast corner, mean (skew)
   * - ``clk_core``
     - 2.434 ns (0.149 ns)
     - 1.034 ns (0.094 ns)
   * - ``pclk``
     - 0.820 ns (0.057 ns)
     - 0.361 ns (0.031 ns)

The one-cycle range recursion (``u_estimate.u_smooth_i`` and
``u_estimate.u_smooth_q``) has 2.188 ns of setup and 1.375 ns of hold slack
at the slow corner with maximum RC, and 6.673 ns and 0.512 ns at the fast
corner with minimum RC, over its 66 register-to-register paths (``make
recursion-slack``, which also lists the worst path of each corner stage by
stage). The paths end at the registers' data pins. Their scan inputs carry
the chain from one register to the next and are timed with the rest of the
chain.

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
