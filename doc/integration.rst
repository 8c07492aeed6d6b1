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

On the signed-off layout (commit 9aa66b7), against the same
extraction with the kit's nominal rules (``make build/views/mti_nom.spef``),
the corner files sum to:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Ground (pF)
     - Coupling (pF)
     - Total (pF)
     - Resistance (kohm)
   * - nominal
     - 209.73
     - 65.75
     - 275.48
     - 8,047
   * - maximum RC
     - 240.15
     - 72.74
     - 312.89 (+13.6%)
     - 8,207 (+2.0%)
   * - minimum RC
     - 180.36
     - 58.46
     - 238.82 (-13.3%)
     - 7,888 (-2.0%)

Each coupling capacitance is counted once in each of its two nets. Vias make
up most of the summed resistance, so the resistance moves by 2% only. The
sign-off's own corners lie about 11% from nominal, so these files are a
little more pessimistic. With ``mti_max.spef`` the functional mode has 1.609
ns of setup slack at the slow corner, against 1.610 ns in the sign-off (run
record "Sign-off at the chip's conditions").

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
     - 2.553 / 2.309
     - 6.553 / 2.309
   * - ``video_*`` outputs
     - 5.0 / 0.0
     - 2.553 / 2.309
     - 2.448 / -2.309
   * - APB inputs
     - 11.0 / 0.0
     - 0.864 / 0.781
     - 11.864 / 0.781
   * - APB outputs
     - 11.0 / 0.0
     - 0.864 / 0.781
     - 10.137 / -0.781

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
(``make clock-report`` on the layout of commit 9aa66b7, which reads
``mti_max.spef`` at the slow corner and ``mti_min.spef`` at the fast one):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, mean (skew)
     - Fast corner, mean (skew)
   * - ``clk_core``
     - 2.431 ns (0.155 ns)
     - 1.033 ns (0.096 ns)
   * - ``pclk``
     - 0.822 ns (0.060 ns)
     - 0.361 ns (0.032 ns)

Range recursion
---------------

The one-cycle range recursion (``u_estimate.u_smooth_i`` and
``u_estimate.u_smooth_q``) closes with no register added to its loop. Over its
66 register-to-register paths, which end at the registers' data pins, it has
2.228 ns of setup and 1.375 ns of hold slack at the slow corner with maximum
RC, and 6.683 ns and 0.512 ns at the fast corner with minimum RC (``make
recursion-slack`` on the layout of commit 9aa66b7, with ``mti_max.spef``
and ``mti_min.spef``). The registers' scan inputs carry the chain from one
register to the next and are timed with the rest of the chain.

The worst setup path is the same at both corners, from
``u_smooth_i.smooth[5]`` to ``u_smooth_i.smooth[32]`` through the coefficient
multiply and the rounding adder:

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell
     - Slow (ns)
     - Fast (ns)
   * - ``u_estimate.u_smooth_i.smooth[5]/Q``
     - sdfrbpq_1
     - 0.483
     - 0.195
   * - ``fanout6984/X``
     - buf_2
     - 0.280
     - 0.108
   * - ``_51737_/Y``
     - nand2_1
     - 0.237
     - 0.095
   * - ``_51739_/Y``
     - nor2_1
     - 0.169
     - 0.067
   * - ``_59728_/Y``
     - nand2b_1
     - 0.163
     - 0.063
   * - ``_59729_/X``
     - xor2_1
     - 0.293
     - 0.117
   * - ``_59730_/X``
     - a21o_1
     - 0.251
     - 0.101
   * - ``_59732_/Y``
     - o21ai_1
     - 0.099
     - 0.042
   * - ``_59735_/X``
     - and2_1
     - 0.162
     - 0.064
   * - ``_60574_/Y``
     - a21oi_1
     - 0.130
     - 0.054
   * - ``_66807_/Y``
     - xnor2_1
     - 0.184
     - 0.075
   * - ``_66809_/Y``
     - nor2b_1
     - 0.101
     - 0.039
   * - ``_66810_/Y``
     - nand2b_1
     - 0.154
     - 0.064
   * - ``_67086_/Y``
     - xnor2_1
     - 0.212
     - 0.089
   * - ``_71464_/Y``
     - nor2_1
     - 0.202
     - 0.083
   * - ``_77666_/Y``
     - nand2_1
     - 0.151
     - 0.062
   * - ``_77667_/Y``
     - o21ai_1
     - 0.108
     - 0.045
   * - ``_77668_/Y``
     - o21ai_1
     - 0.225
     - 0.092
   * - ``_77672_/Y``
     - a21oi_1
     - 0.262
     - 0.106
   * - ``_77769_/Y``
     - nor2_1
     - 0.102
     - 0.039
   * - ``_77785_/X``
     - a21o_2
     - 0.283
     - 0.112
   * - ``_77786_/Y``
     - a21oi_2
     - 0.238
     - 0.091
   * - ``_78105_/Y``
     - nor3_1
     - 0.107
     - 0.040
   * - ``_78106_/X``
     - or2_2
     - 0.258
     - 0.104
   * - ``remap8078/Y``
     - a21oi_1
     - 0.126
     - 0.049
   * - ``remap8079/Y``
     - nand2_1
     - 0.113
     - 0.044
   * - ``_78120_/Y``
     - a22oi_1
     - 0.192
     - 0.079
   * - ``_80085_/Y``
     - o21ai_1
     - 0.163
     - 0.064
   * - ``_80090_/Y``
     - a22oi_1
     - 0.198
     - 0.081
   * - ``remap8103/Y``
     - nand2_1
     - 0.117
     - 0.046
   * - ``remap8104/Y``
     - nand2_1
     - 0.117
     - 0.047
   * - ``_80103_/Y``
     - a21oi_2
     - 0.131
     - 0.054
   * - ``remap8130/Y``
     - o21ai_1
     - 0.227
     - 0.097
   * - ``_80108_/Y``
     - a21oi_1
     - 0.197
     - 0.084
   * - ``_80110_/Y``
     - a21oi_1
     - 0.206
     - 0.082
   * - ``_80112_/Y``
     - a21oi_1
     - 0.157
     - 0.064
   * - ``_80113_/Y``
     - xnor2_1
     - 0.170
     - 0.069
   * - ``u_estimate.u_smooth_i.smooth[32]/D``
     - sdfrbpq_1
     - 0.000
     - 0.000


.. list-table::
   :header-rows: 1

   * - Setup path
     - Slow (ns)
     - Fast (ns)
   * - clock at the launching register
     - 2.562
     - 1.080
   * - data arrival
     - 9.531
     - 3.886
   * - clock at the capturing register, next edge
     - 12.292
     - 10.952
   * - uncertainty, reconvergence credit, setup time
     - -0.300, +0.115, -0.348
     - -0.300, +0.051, -0.134
   * - required
     - 11.760
     - 10.569
   * - slack
     - 2.228
     - 6.683

The worst hold path is also the same at both corners, from
``u_smooth_i.smooth[0]`` to itself:

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell
     - Slow (ns)
     - Fast (ns)
   * - ``u_estimate.u_smooth_i.smooth[0]/Q``
     - sdfrbpq_2
     - 0.398
     - 0.165
   * - ``fanout7486/X``
     - buf_1
     - 0.257
     - 0.096
   * - ``_51912_/Y``
     - nand3_1
     - 0.128
     - 0.046
   * - ``_51913_/Y``
     - nor4_1
     - 0.116
     - 0.047
   * - ``_51915_/Y``
     - a21oi_1
     - 0.100
     - 0.037
   * - ``_71682_/Y``
     - nor4_1
     - 0.084
     - 0.031
   * - ``_77671_/Y``
     - a21oi_1
     - 0.093
     - 0.039
   * - ``u_estimate.u_smooth_i.smooth[0]/D``
     - sdfrbpq_2
     - 0.000
     - 0.000


.. list-table::
   :header-rows: 1

   * - Hold path
     - Slow (ns)
     - Fast (ns)
   * - clock at the launching register
     - 2.296
     - 0.965
   * - data arrival
     - 3.472
     - 1.427
   * - required
     - 2.097
     - 0.915
   * - slack
     - 1.375
     - 0.512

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

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flops
     - 316
     - 645
     - 646
     - 645
     - 646
     - 645
     - 646
     - 646

No ATPG has been run on the block, because no ATPG tool is installed with the
flow, so no stuck-at or transition fault coverage is known. The chip's test
team must generate the patterns from the routed netlist. What the block's
own checks show is that every chain shifts. ``make scan-sim`` simulates the
routed netlist in shift mode and passes a pattern through all 4,835 flops of
the eight chains, and it fails on a netlist with one chain cut. The SRAM
macros are not in the chains, and their built-in self-test ports are tied
inactive, so they are tested only through the logic around them.

Supply and decoupling
---------------------

The block is fed only through its TopMetal1 straps. The specification's
section on the power grid gives the chip grid that the drop was judged with:
TopMetal2 straps 10 um wide, one VDD and one VSS in every 200 um, fed where
they cross a TopMetal1 strap of their net (240 points on VDD, 217 on VSS).
At that feed the block's static drop is 0.074% on VDD (0.88 mV) and 0.063%
on VSS (0.76 mV) in the workload at the typical corner (run record "Supply at
the chip's conditions"). The specification allows 3% per rail across both
levels, so 2.93% are left to the chip's grid and package. A coarser chip
grid raises the block's share, since each TopMetal1 strap then has fewer
feed points.

The largest current of any segment of the block's grid is 0.29 mA on a
TopMetal1 strap, which is 0.9% of its limit. Relative to its limit the
largest is on Metal5, 10.4% of the limit of its narrowest wire. ``make
current-density`` holds every layer and via to the DC limits of the kit's
technology LEF, which are those of the SG13G2 Process Specification, section
Maximum Current Densities (11 years at 105 C).

The block carries 1.0 nF of decap cells (29,738 cells, 0.36 mm2), placed
before routing near the sites of highest static drop, and no other
decoupling. The chip must plan for the dynamic drop of the block itself,
which no analysis here covers. The workload's charge per cycle is about
0.55 nC (66.6 mW at 1.2 V and 100 MHz).

Fill
----

The block's GDS holds fill cells in every free site of the rows, but no metal
fill and no Activ or GatPoly fill, and the kit's density rules were not
checked on it. The chip's fill step must run over the block's area in the
merged layout, at the kit's fill spacing from the block's own shapes, so
that the density rules hold across the block. Fill that lands on TopMetal1
must keep clear of the block's supply straps, which are its pins. The
keep-out holds no shape of the block on Metal1 to Metal4 and takes the chip's
process monitor.

Power
-----

The sign-off's power figure of the workload (back-to-back 2,048-cell sweeps)
at the typical corner is 66.6 mW (run record "Supply at the chip's
conditions"):

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - clock network
     - 8.8
   * - registers
     - 22.8
   * - logic
     - 10.1
   * - SRAM macros
     - 24.9
   * - total
     - 66.6

The macros' power comes from the access energy and leakage in their
Liberty, which equal the figures of their datasheets (section Power
Characteristics). The macros' internal power follows their typical model
only, so that share is an estimate. Leakage is 0.036 mW at 25 C.
