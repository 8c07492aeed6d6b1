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

Release 1.9
-----------

Release 1.9 is a new layout of mended RTL on release 1.6's outline,
floorplan, pins and clock tree (run record "Release 1.9"). The register
behaviour's ID stays 0x4D544902. At the ports it differs from release 1.8
only in the video of the cells past the transmit leakage burst after range
zero has moved to a later sample: every cell up to max(R, R_w) takes the
unaveraged value of the cross-sweep average, R_w being the R of the last
sweep that wrote it, so the burst's correlation that the average held no
longer reaches the clutter estimate past the new R (specification, section
"Weight estimator", paragraph "Cross-sweep average"). The model gives the
video bit for bit.

Every view is rebuilt. Pins, outline, the abstract's form and the supply
straps are those of release 1.8; the abstract's obstructions and antenna
figures, the Liberty arcs, the SDC views' port budgets, the netlist and the
SPEF follow the new route. The figures of the sections below name their
release; those of release 1.9 are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9
     - Release 1.8
   * - ``clk_core`` mean insertion (skew), slow
     - 1.569 ns (0.105 ns)
     - 1.564 ns (0.104 ns)
   * - ``clk_core`` mean insertion (skew), fast
     - 0.711 ns (0.050 ns)
     - 0.703 ns (0.075 ns)
   * - ``pclk`` mean insertion (skew), slow
     - 0.679 ns (0.046 ns)
     - 0.653 ns (0.023 ns)
   * - ``pclk`` mean insertion (skew), fast
     - 0.285 ns (0.020 ns)
     - 0.290 ns (0.009 ns)
   * - SRAM clock pins, slow / fast
     - 1.220 to 1.283 ns / 0.571 to 0.606 ns
     - 1.227 to 1.273 ns / 0.560 to 0.597 ns
   * - setup slack, slow / hold slack, fast
     - +0.621 ns / +0.052 ns
     - +0.519 ns / +0.045 ns
   * - read data registers, hold, fast
     - +0.133 ns
     - +0.132 ns
   * - workload power, typical corner
     - 63.69 mW (clock 8.61, registers 20.68, logic 9.51, SRAM 24.89)
     - 63.64 mW
   * - static IR drop, VDD / VSS
     - 0.074% / 0.081%
     - 0.073% / 0.075%

A chip's power budget should take 63.69 mW for this block in the workload;
the target of 63.5 mW is missed and stands in ``signoff/pending``.

Release 1.8
-----------

Release 1.8 is a new layout of mended RTL on release 1.6's outline,
floorplan, pins and clock tree (run record "Release 1.8"). The register
behaviour's ID stays 0x4D544902. At the ports it differs from release 1.7 in
two ways:

* The video of the cells just past the transmit leakage burst: the range
  recursion starts again at every cell up to R = 33 - min(e_n, e_(n-1),
  e_(n-2)), so the burst no longer reaches their clutter estimate
  (specification, section "Weight estimator"). The model gives the video bit
  for bit.
* The crossings' cycles: a commit reaches the core one core cycle later,
  within 370 ns of the ``pclk`` edge that ends its setup phase, and a status
  update reaches the register file one core and one ``pclk`` cycle later,
  within the 500 ns that the interface description gives (specification,
  section "Settings and status").

Every view is rebuilt. Pins, outline, the abstract's form and the supply
straps are those of release 1.7; the abstract's obstructions and antenna
figures, the Liberty arcs, the SDC views' port budgets, the netlist and the
SPEF follow the new route. The figures of the sections below name their
release; those of release 1.8 are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.7
   * - ``clk_core`` mean insertion (skew), slow
     - 1.564 ns (0.104 ns)
     - 1.561 ns (0.105 ns)
   * - ``clk_core`` mean insertion (skew), fast
     - 0.703 ns (0.075 ns)
     - 0.705 ns (0.067 ns)
   * - ``pclk`` mean insertion (skew), slow
     - 0.653 ns (0.023 ns)
     - 0.672 ns (0.025 ns)
   * - ``pclk`` mean insertion (skew), fast
     - 0.290 ns (0.009 ns)
     - 0.293 ns (0.015 ns)
   * - SRAM clock pins, slow / fast
     - 1.227 to 1.273 ns / 0.560 to 0.597 ns
     - 1.231 to 1.278 ns / 0.567 to 0.609 ns
   * - setup slack, slow / hold slack, fast
     - +0.519 ns / +0.045 ns
     - +0.689 ns / +0.075 ns
   * - read data registers, hold, fast
     - +0.132 ns
     - +0.119 ns
   * - workload power, typical corner
     - 63.64 mW (clock 8.51, registers 20.67, logic 9.57, SRAM 24.89)
     - 63.71 mW
   * - static IR drop, VDD / VSS
     - 0.073% / 0.075%
     - 0.098% / 0.091%

Release 1.7
-----------

Release 1.7 is release 1.6's layout (commit 052bf13) with its hand-off set
mended where a drop-in trial in a chip of its own showed faults (section
"Drop-in trial"). The netlist, the SPEF files and the SDC views are those of
release 1.6. A chip that used release 1.6 takes these changes:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.7 against release 1.6
   * - ``mti.lef``
     - TopMetal1 covered over the die less the keep-out, but for the supply
       straps and 1.64 um round each; pins, outline and the other layers
       unchanged
   * - ``mti_slow.lib``, ``mti_fast.lib``
     - the functional mode alone, with ``scan_en`` and ``test_mode`` at 0:
       the reset pins keep only their synchronizers' arcs
   * - ``mti_shift_slow.lib``, ``mti_shift_fast.lib``
     - new, the scan shift mode
   * - ``mti.gds``
     - eight pin markers of the kit's SRAM layouts put on the 5 nm grid;
       drawn layers unchanged
   * - ``mti.def``
     - new in the set, the routed layout, for the decap cells in LVS

Release 1.6
-----------

Release 1.6 is a new layout of release 1.5's RTL (ID 0x4D544902), outline,
floorplan and pins, so it behaves at its ports as release 1.5 does.
Synthesis now turns the registers' own enables into clock gates, 188 on both
clocks in place of 21 on ``pclk``, and in ``clk_core``'s tree each bank gate
drives a buffer sized to its bank, on taps of gates below the third level
(specification, sections "Clocks, gating and scan" and "Clock distribution";
run record "Power of release 1.6"). The figures in this section are those of
release 1.6, the layout of commit 052bf13, unless they name another release.

**Clocks.** ``make clock-report`` on the routed layout:

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.6, slow, mean (skew)
     - Release 1.6, fast, mean (skew)
     - Release 1.5, slow
     - Release 1.5, fast
   * - ``clk_core``
     - 1.561 ns (0.105 ns)
     - 0.705 ns (0.067 ns)
     - 1.580 ns (0.138 ns)
     - 0.707 ns (0.066 ns)
   * - ``pclk``
     - 0.672 ns (0.025 ns)
     - 0.293 ns (0.015 ns)
     - 0.641 ns (0.048 ns)
     - 0.288 ns (0.025 ns)

The block's registers on ``clk_core`` are now clocked 0.019 ns earlier at
the slow corner and 0.002 ns earlier at the fast one, against the same pin,
and those on ``pclk`` 0.031 ns and 0.005 ns later. The SDC views give the
arrival of ``clk_core`` at their reference pin as 1.639 ns late and 1.483 ns
early (1.660 and 1.501 ns in release 1.5), and that of ``pclk`` as 0.705 and
0.638 ns (0.673 and 0.609 ns). The SRAM clock pins arrive 1.231 to 1.278 ns
at the slow corner, 0.28 to 0.33 ns ahead of the registers' mean (release
1.5: 1.216 to 1.327 ns, 0.25 to 0.36 ns ahead), and 0.567 to 0.609 ns at the
fast corner, 0.10 to 0.14 ns ahead.

**Power.** Sign-off's power in the workload (back-to-back 2,048-cell sweeps)
at the typical corner (sign-off's recording run on release 1.6, run records
"Release 1.6" and "Power of release 1.6"):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.6 (mW)
     - Release 1.5 (mW)
   * - clock network
     - 8.53
     - 8.21
   * - registers
     - 20.73
     - 22.77
   * - logic
     - 9.55
     - 10.24
   * - SRAM macros
     - 24.89
     - 24.89
   * - total
     - 63.71
     - 66.11

The specification's target of 63.5 mW is missed by 0.21 mW. The miss stands
in ``signoff/pending``, and release 1.6 is not signed off. The recording run
passes 30 checks and ends in SIGNOFF OPEN, because its goals check fails on
the power target alone. Its setup slack is +0.689 ns at the slow corner
(release 1.5: +1.569 ns) and its hold slack +0.075 ns at the fast corner
(+0.021 ns). A chip's power budget should take 63.71 mW for this block in
this workload. The SRAM share follows the macros' typical model only and is
an estimate. Sign-off counts a held register's clock pin at about
twice the Liberty's figure for still data, so the registers' share errs high
and the saving against release 1.5 may be overstated by up to half.

**Ports.** Worst port slack at each corner, setup and hold
(``scripts/port_slack.tcl``, the script of ``make port-slack``, on the routed
DEF with each corner's SPEF):

.. list-table::
   :header-rows: 1

   * - Interface
     - Release 1.6, slow
     - Release 1.6, fast
     - Release 1.5, slow
     - Release 1.5, fast
   * - echo
     - 4.157 / 0.325 ns
     - 5.058 / 0.122 ns
     - 3.867 / 0.284 ns
     - 4.946 / 0.094 ns
   * - video
     - 4.054 / 0.438 ns
     - 4.448 / 0.146 ns
     - 3.730 / 0.418 ns
     - 4.350 / 0.140 ns
   * - APB inputs
     - 9.415 / 1.374 ns
     - 9.778 / 0.118 ns
     - 9.167 / 1.355 ns
     - 9.680 / 0.095 ns
   * - APB outputs
     - 9.031 / 1.383 ns
     - 11.591 / 0.155 ns
     - 10.093 / 1.394 ns
     - 11.974 / 0.155 ns

The worst setup slack of the APB outputs at the slow corner falls by
1.062 ns, at ``apb_pready`` in both releases. In release 1.6 its register
reaches the port through three delay cells and a chain of seven buffers, and
the nets along it also feed logic inside the block. At the 32 APB read data
registers the worst setup slack is 7.394 ns at the slow corner and 10.985 ns
at the fast one, and the worst hold slack 1.368 ns and 0.119 ns
(``scripts/read_data_slack.tcl``, the script of ``make read-data-slack``, on
the same files; release 1.5: 7.244, 10.873, 1.355 and 0.101 ns). Hold repair
placed 1,585 delay cells (1,087 on ``pclk`` paths, 435 at the SRAM inputs, 62
on ``clk_core`` paths and 1 at an output port, as ``make clock-report``
counts them), against 1,397 in release 1.5.

**Views.** The table compares the views of both releases in ``views/``
(release 1.5's at commit 3c564dd). Each Liberty table was interpolated
bilinearly at 0.1 ns edges on the clock and data pins and a 20 fF load. For
every bit and clock the larger of the rising and falling figure was taken,
from the late groups of the outputs (those without an ``sdf_cond``). A
positive change is a later clock-to-output or a larger setup or hold
constraint.

.. list-table:: What moved against release 1.5
   :header-rows: 1

   * - Ports
     - Figure
     - Change, slow corner (ns)
     - Change, fast corner (ns)
   * - ``echo_*`` inputs
     - setup constraint
     - -0.277 to +0.142
     - -0.113 to +0.071
   * - ``echo_*`` inputs
     - hold constraint
     - -0.138 to +0.034
     - -0.069 to +0.015
   * - ``video_*`` outputs
     - clock-to-output
     - -0.104 to +0.041
     - -0.029 to +0.018
   * - ``apb_*`` inputs
     - setup constraint
     - -0.510 to +0.276
     - -0.240 to +0.104
   * - ``apb_*`` inputs
     - hold constraint
     - -0.093 to +0.368
     - -0.039 to +0.141
   * - ``apb_*`` outputs
     - clock-to-output
     - -0.050 to +1.056
     - -0.016 to +0.374
   * - ``scan_*`` and ``test_mode`` inputs
     - setup constraint
     - -1.140 to +0.570
     - -0.439 to +0.266
   * - ``scan_*`` and ``test_mode`` inputs
     - hold constraint
     - -0.307 to +1.251
     - -0.108 to +0.521
   * - ``scan_out``
     - clock-to-output
     - -0.888 to +0.469
     - -0.289 to +0.151

At the functional ports the largest change is the clock-to-output of
``apb_pready``, which rose from 3.624 to 4.679 ns at the slow corner through
the buffers named above. The largest changes of all are at ``test_mode``,
whose setup constraint against ``pclk`` fell by 1.140 ns and whose hold
constraint against ``pclk`` rose by 1.251 ns to 0.001 ns, and at
``scan_out[6]``, whose clock-to-output fell by 0.888 ns. These are test
ports, timed in the shift mode. Outside the groups, the setup constraint of
``rst_core_n`` against ``clk_core`` rose from 4.376 to 6.003 ns at the slow
corner and from 1.652 to 2.304 ns at the fast one. The Liberty models are
written with ``test_mode`` free, so this arc is that of the path through the
reset synchronizer's test bypass to the clears of the core registers. In the
functional mode the pin reaches only its synchronizer, and both SDC views
bound it to one core period.

The LEF keeps every pin in its place. Its 173 pins have the same names,
layers and rectangles as in release 1.5, and only their antenna figures
changed. The obstructions on Metal1 to Metal4 are unchanged, and the keep-out
stays free on those layers. On Metal5 only the keep-out changed. Nine wires
now cross it from west to east, between y = 785 and 940 um, where release 1.5
had four, at 799 um and between 939 and 944 um. Four of them belong to
``clk_core``'s tree (one of the trunk and three of the template copies below
the instantiated gates) and five are signal nets, as the routed DEF names
them. Three more signal wires enter the southern 2 um of the keep-out from
below. The specification allows this, since it bars only Metal1 to Metal4
there. The widest band of the keep-out that is free on Metal5 narrows from
140 um (y = 799.5 to 939.3 um) to 45 um (y = 864.6 to 909.2 um). A chip that
reaches its process monitor from above must do so through such a band or on
TopMetal1 between the block's supply straps.

A chip that used release 1.5 takes release 1.6 by swapping every view and
timing the three interfaces again with ``clk_core``'s new arrival. No route
to the pins changes. Release 1.5 remains the signed-off release.

Release 1.5
-----------

Release 1.5 is a new layout of the same outline, floorplan, pins and RTL as
releases 1.3 and 1.4 (ID 0x4D544902), so it behaves at its ports as they do.
Only ``clk_core``'s tree is new: a trunk from the pin to a hub at the centre
of the sinks, and from there one copy of a six-level template tree for each
clock gate and for the free registers (specification, section "Clock
distribution"; run record "Clock tree of release 1.5"). The figures in these
notes are those of release 1.5 unless they name another release.

**Clocks.** ``make clock-report`` on the routed layout:

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.5, slow, mean (skew)
     - Release 1.5, fast, mean (skew)
     - Release 1.4, slow
     - Release 1.4, fast
   * - ``clk_core``
     - 1.580 ns (0.138 ns)
     - 0.707 ns (0.066 ns)
     - 1.490 ns (0.197 ns)
     - 0.669 ns (0.121 ns)
   * - ``pclk``
     - 0.641 ns (0.048 ns)
     - 0.288 ns (0.025 ns)
     - 0.638 ns (0.045 ns)
     - 0.287 ns (0.019 ns)

The chip must take in the later ``clk_core`` arrival: the block's registers
are now clocked 0.090 ns later at the slow corner and 0.038 ns later at the
fast one, against the same pin. The SDC views give the arrival at their
reference pin as 1.660 ns late and 1.501 ns early (1.564 and 1.415 ns in
release 1.4). ``pclk`` moved by less than 0.003 ns. The SRAM clock pins
arrive 1.216 to 1.327 ns at the slow corner, 0.25 to 0.36 ns ahead of the
registers' mean.

**Ports.** Worst port slack at each corner, setup and hold (``make
port-slack``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Release 1.5, slow
     - Release 1.5, fast
     - Release 1.4, slow
     - Release 1.4, fast
   * - echo
     - 3.867 / 0.284 ns
     - 4.946 / 0.094 ns
     - 3.957 / 0.302 ns
     - 4.984 / 0.100 ns
   * - video
     - 3.730 / 0.418 ns
     - 4.350 / 0.140 ns
     - 3.664 / 0.423 ns
     - 4.308 / 0.156 ns
   * - APB inputs
     - 9.167 / 1.355 ns
     - 9.680 / 0.095 ns
     - 9.166 / 1.356 ns
     - 9.679 / 0.100 ns
   * - APB outputs
     - 10.093 / 1.394 ns
     - 11.974 / 0.155 ns
     - 10.104 / 1.394 ns
     - 11.980 / 0.155 ns

At the 32 APB read data registers the worst setup slack is 7.244 ns at the
slow corner and 10.873 ns at the fast one, and the worst hold slack 1.355 ns
and 0.101 ns (``make read-data-slack``). Hold repair placed 1,397 delay cells
(1,048 on ``pclk`` paths, 297 at the SRAM inputs, 51 on ``clk_core`` paths
and 1 at an output port).

**Views.** The table compares the views of both releases in ``views/``
(release 1.4's at commit 620ef80), read at 0.1 ns edges on the clock and data
pins and a 20 fF load over every bit of each group; a positive change is a
later clock-to-output or a larger setup or hold constraint.

.. list-table:: What moved against release 1.4
   :header-rows: 1

   * - Ports
     - Figure
     - Change, slow corner (ns)
     - Change, fast corner (ns)
   * - ``echo_*`` inputs
     - setup constraint
     - -0.115 to +0.045
     - -0.060 to +0.018
   * - ``echo_*`` inputs
     - hold constraint
     - -0.036 to +0.128
     - -0.018 to +0.063
   * - ``video_*`` outputs
     - clock-to-output
     - +0.007 to +0.121
     - -0.018 to +0.033
   * - ``apb_*`` inputs
     - setup constraint
     - -0.129 to +0.085
     - -0.040 to +0.026
   * - ``apb_*`` inputs
     - hold constraint
     - -0.052 to +0.046
     - -0.017 to +0.015
   * - ``apb_*`` outputs
     - clock-to-output
     - -0.012 to +0.017
     - -0.002 to +0.009
   * - ``scan_*`` and ``test_mode`` inputs
     - setup constraint
     - -0.244 to +0.551
     - -0.095 to +0.204
   * - ``scan_*`` and ``test_mode`` inputs
     - hold constraint
     - -0.226 to +0.231
     - -0.084 to +0.091
   * - ``scan_out``
     - clock-to-output
     - -0.393 to +0.415
     - -0.132 to +0.145

The largest changes are at ``test_mode``, whose setup constraint against
``pclk`` rose by 0.551 ns at the slow corner, and at ``scan_out[2]``, whose
clock-to-output rose by 0.415 ns; both are test ports, timed in the shift
mode. The LEF keeps every pin in its place, and the keep-out stays free on
Metal1 to Metal4. Besides the pins' antenna figures, the abstract's Metal5
obstructions changed: three clock wires of the template tree and the
applied-bank gate's enable, which now runs to the hub, cross the keep-out on
Metal5, at y = 799 um and between 939 and 944 um, which the specification
allows. A chip that reaches its process
monitor from above must do so between them or on TopMetal1.

A chip that used release 1.3 or 1.4 takes release 1.5 by swapping every
view and timing the three interfaces again, with ``clk_core``'s later
arrival. No route to the pins changes.

Release 1.4
-----------

Release 1.4 hands off release 1.3's layout, views and netlist unchanged: the
same RTL, ID 0x4D544902, pins, Liberty arcs, SDC, parasitics and figures. It
adds a verification of the same RTL that found no fault in it (verification
plan, run record "Verification of release 1.4"). Two documents changed in
what they state for software and for the chip:

* The interface description now gives PSLVERR during a ``pclk`` reset. The
  reset clears it, and it reads 0 from the fall of ``presetn`` until the first
  transfer after the reset is decoded.
* The specification gives the enable windows of the five SRAM macros to the
  cycle, and the cycle of the burst decision of a sweep without a validated
  crossing exactly (cycle 19 to 34). Neither changes a port or a timing arc.

The block still runs at any ``CORDIC_STAGES`` from 10 to 14 with the same
latency and rate, now shown by simulation at every count. Only the default of
10 is laid out.

Release 1.3
-----------

Release 1.3 is a new layout of the same outline, floorplan and RTL as release
1.2, so it behaves at its ports as release 1.2 does and ID reads
0x4D544902. Every port now stands at a planned place (specification, section
"Pin plan"), and ``clk_core``'s tree is built again from the new pin, with
every branch leaving the trunk at its far end. The figures in these notes are
those of release 1.3 unless they name another release.

**Pins.** The places below are held from release 1.3 on: the block's
floorplan check compares every pin with the plan on the placed and on the
routed layout, and its abstract check compares the pins of ``mti.lef``. A
later release that had to move a pin would say so here. Each place is the
centre of the first pin, from the south end of the west and east edges and
from the west end of the north and south edges, and the pins follow one
pitch apart in the order given. Signal pins stand on every second track,
and both clock pins keep three free tracks on each side for a clock route of
twice the width and spacing with a shield beside it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge, layer
     - First pin (um)
     - Pitch
     - Ports in order
   * - echo
     - west, Metal3
     - 669.90
     - 0.84 um
     - ``rst_core_n``, ``echo_q[0]`` to ``[15]``, ``echo_i[0]`` to ``[15]``,
       ``echo_valid``, ``echo_sweep``
   * - core clock
     - west, Metal3
     - 700.14
     - alone
     - ``clk_core``
   * - video
     - east, Metal3
     - 640.08
     - 0.84 um
     - ``video_q[0]`` to ``[15]``, ``video_i[0]`` to ``[15]``,
       ``video_valid``, ``video_sweep``
   * - APB clock
     - north, Metal2
     - 261.12
     - alone
     - ``pclk``
   * - APB
     - north, Metal2
     - 263.04
     - 0.96 um
     - ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``,
       ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``
   * - scan, chains 1 and 2
     - west, Metal3
     - 610.26
     - 0.84 um
     - ``test_mode``, ``scan_en``, ``scan_in[1]``, ``scan_out[1]``,
       ``scan_in[2]``, ``scan_out[2]``
   * - scan, chain 0
     - west, Metal3
     - 1,215.06
     - 0.84 um
     - ``scan_in[0]``, ``scan_out[0]``
   * - scan, chains 5 to 7
     - east, Metal3
     - 365.40
     - 0.84 um
     - ``scan_in[5]``, ``scan_out[5]`` and so on to ``scan_out[7]``
   * - scan, chains 3 and 4
     - south, Metal2
     - 701.76
     - 0.96 um
     - ``scan_in[3]``, ``scan_out[3]``, ``scan_in[4]``, ``scan_out[4]``

Against release 1.2's abstract every one of the 171 signal pins moved. The
scan ports of chains 0 to 2 and 5 to 7, ``test_mode`` and ``scan_en`` left
the south edge for the west and east edges, beside their chains; every other
pin kept its edge, and every pin its layer's shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins now
     - Moved along the edge
     - From another edge
     - Largest move along the edge
   * - west
     - 44
     - 36
     - 8 (from the south)
     - 174.7 um (``clk_core``, now on the clock trunk's line)
   * - east
     - 40
     - 34
     - 6 (from the south)
     - 201.2 um (``video_sweep``, now beside its data)
   * - north
     - 83
     - 83
     - none
     - 451.7 um (``apb_penable``)
   * - south
     - 4
     - 4
     - none
     - 689.8 um (``scan_in[4]``)

**Clocks.** The insertion delays moved little (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.3, slow, mean (skew)
     - Release 1.3, fast, mean (skew)
     - Release 1.2, slow
     - Release 1.2, fast
   * - ``clk_core``
     - 1.490 ns (0.197 ns)
     - 0.669 ns (0.121 ns)
     - 1.515 ns (0.193 ns)
     - 0.674 ns (0.160 ns)
   * - ``pclk``
     - 0.638 ns (0.045 ns)
     - 0.287 ns (0.019 ns)
     - 0.759 ns (0.037 ns)
     - 0.325 ns (0.019 ns)

A chip balanced for release 1.2 stays within 0.03 ns of the block's new mean
arrival on ``clk_core``. On ``pclk`` the block's registers are now clocked
0.12 ns earlier at the slow corner and 0.04 ns earlier at the fast one, which
the APB master's timing must take up.

**Views.** The Liberty arcs moved with the new pins and port registers. The
table compares the views of both releases in ``views/`` (release 1.2's at
commit 3ca776a), read at 0.1 ns edges on the clock and data pins and a 20 fF
load over every bit of each group; a positive change is a later
clock-to-output or a larger setup or hold constraint.

.. list-table:: What moved against release 1.2
   :header-rows: 1

   * - Ports or view
     - Figure
     - Change, slow corner (ns)
     - Change, fast corner (ns)
   * - ``echo_*`` inputs
     - setup constraint
     - -0.14 to +0.22
     - -0.10 to +0.06
   * - ``echo_*`` inputs
     - hold constraint
     - -0.18 to +0.13
     - -0.04 to +0.10
   * - ``video_*`` outputs
     - clock-to-output
     - -0.10 to +0.10
     - -0.05 to +0.03
   * - ``apb_*`` inputs
     - setup constraint
     - -0.01 to +0.57
     - +0.01 to +0.19
   * - ``apb_*`` inputs
     - hold constraint
     - -0.32 to -0.06
     - -0.11 to -0.02
   * - ``apb_*`` outputs
     - clock-to-output
     - -1.04 to -0.09
     - -0.41 to -0.04
   * - ``mti_func.sdc``, ``mti_shift.sdc``
     - ``clk_core`` arrival at the reference pin, late / early
     - -0.027 / -0.024 (now 1.564 / 1.415)
     - not in the views
   * - ``mti_func.sdc``, ``mti_shift.sdc``
     - ``pclk`` arrival at the reference pin, late / early
     - -0.127 / -0.115 (now 0.670 / 0.606)
     - not in the views

The largest changes are at ``apb_pwdata[4]``, whose setup constraint rose
by 0.57 ns at the slow corner, and at ``apb_pready``, whose clock-to-output
fell by 1.04 ns because it no longer passes a hold cell.

Hold repair placed 1,410 delay cells (1,050 on ``pclk`` paths, 313 at the
SRAM inputs, 46 on ``clk_core`` paths and 1 at an output port, as ``make
clock-report`` counts them). At the 32 APB read data registers the worst
setup slack is 7.118 ns at the slow corner and 10.834 ns at the fast one, and
the worst hold slack 1.360 ns and 0.103 ns (``make read-data-slack``).

A chip that used release 1.2 takes release 1.3 by swapping every view, the
LEF included, routing once more to the planned pins, and timing the three
interfaces again. Later releases keep these pin places.

``signoff run signoff/mti.toml --release`` ends in SIGNOFF PASS (32 passed, at commit 11fed85) on release 1.3,
with the two listed misses of the clock report open in ``signoff/pending``
(run record "Release 1.3 from a clean checkout").

Release 1.2
-----------

Release 1.2 is a new layout of the same outline and floorplan, made from the
RTL with release 1.1's fix of the reset window, so it behaves at its ports as
release 1.1 does and ID reads 0x4D544902. ``clk_core`` is now distributed by
the designed tree of the specification's section "Clock distribution" in
place of the tree builder's own, and the keep-out's edges lie on the 5 nm
manufacturing grid.

The chip sees the new tree first in the insertion delay of ``clk_core``
(``make clock-report`` on release 1.2, and on release 1.0's layout of commit
9aa66b7, whose trees release 1.1 kept):

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.2, slow corner, mean (skew)
     - Release 1.2, fast corner, mean (skew)
     - Releases 1.0 and 1.1, slow corner
     - Releases 1.0 and 1.1, fast corner
   * - ``clk_core``
     - 1.515 ns (0.193 ns)
     - 0.674 ns (0.160 ns)
     - 2.431 ns (0.155 ns)
     - 1.033 ns (0.096 ns)
   * - ``pclk``
     - 0.759 ns (0.037 ns)
     - 0.325 ns (0.019 ns)
     - 0.822 ns (0.060 ns)
     - 0.361 ns (0.032 ns)

The block's registers on ``clk_core`` are therefore clocked 0.92 ns earlier
at the slow corner and 0.36 ns earlier at the fast one, relative to the
``clk_core`` pin. The chip must balance its clock again so that the front
end's registers that launch ``echo_*`` and the plot extractor's registers
that capture ``video_*`` see the edge at the block's new mean arrival. A
chip balanced for release 1.1 and left as it is would lose that time in setup
at the echo input and in hold at the video output. The larger skew at the
block's registers is held inside the block's own timing and its Liberty arcs.

The Liberty models and the SDC views move accordingly. The table compares the
views of both releases in ``views/`` (release 1.1's at commit a00d1db), as
``make views`` wrote them. The arcs were read at 0.1 ns edges on the clock
and data pins and a 20 fF load, over every bit of each group, and a positive
change is a later clock-to-output or a larger setup or hold constraint.

.. list-table:: What moved against release 1.1
   :header-rows: 1

   * - Ports or view
     - Figure
     - Change, slow corner (ns)
     - Change, fast corner (ns)
   * - ``echo_*`` inputs
     - setup constraint
     - +0.15 to +0.84
     - +0.16 to +0.40
   * - ``echo_*`` inputs
     - hold constraint
     - -0.97 to -0.51
     - -0.45 to -0.24
   * - ``video_*`` outputs
     - clock-to-output
     - -1.24 to -0.94
     - -0.44 to -0.36
   * - ``apb_*`` inputs
     - setup constraint
     - -1.06 to +0.02
     - -0.35 to +0.02
   * - ``apb_*`` inputs
     - hold constraint
     - -0.86 to +0.26
     - -0.34 to +0.11
   * - ``apb_*`` outputs
     - clock-to-output
     - -0.11 to +1.06
     - -0.05 to +0.40
   * - ``mti_func.sdc``, ``mti_shift.sdc``
     - ``clk_core`` arrival at the reference pin, late / early
     - -0.962 / -0.870 (now 1.591 / 1.439)
     - not in the views
   * - ``mti_func.sdc``, ``mti_shift.sdc``
     - ``pclk`` arrival at the reference pin, late / early
     - -0.068 / -0.061 (now 0.797 / 0.721)
     - not in the views

The largest APB changes are at ``apb_paddr[6]``, whose setup constraint fell
by 1.06 ns and hold constraint by 0.86 ns at the slow corner, and at
``apb_pready``, whose falling clock-to-output rose from 3.59 to 4.65 ns
because a hold cell now drives it (see below). Every port delay of both SDC
views moves with its clock's arrival, and the views hold no other changed
number.

The outline, the supply pins, the feed points of the chip grid and the scan
chains' lengths are those of release 1.1. The keep-out has the same place,
with its edges now on the grid at 842.16 to 1,022.16 um by 764.47 to
944.47 um, where release 1.1's abstract had its south and north edges at
764.469 and 944.469 um. Every signal pin keeps its edge, layer and shape and
stays in the part of the edge given under Outline and pins, but the pins were
placed again with the new netlist. Against release 1.1's abstract, 106 of the
171 moved along their edge, and their order changed on the north, east and
south edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Moved
     - Largest move
   * - west
     - 36
     - 1 (``clk_core``)
     - 26.9 um
   * - east
     - 34
     - 34
     - 100.8 um (``video_valid``)
   * - north
     - 83
     - 65, ``pclk`` and ``presetn`` among them
     - 80.6 um (``apb_pready``)
   * - south
     - 18
     - 6 (``scan_out`` and ``test_mode``)
     - 5.8 um

Hold repair placed 1,408 delay cells (1,074 on ``pclk`` paths, 325 at the
SRAM inputs, 8 on ``clk_core`` paths and 1 at an output port, as ``make
clock-report`` counts them), where release 1.0 had 1,383 with 68 at output
ports. The one at an output port (``hold8772`` in the routed netlist) drives
``apb_pready``. No ``video_*`` output passes a hold cell. At the 32 APB
read data registers, whose inputs release 1.1's ECO had changed, the worst
setup slack is 7.184 ns at the slow corner and 10.844 ns at the fast one, and
the worst hold slack 1.369 ns and 0.107 ns (``make read-data-slack``).

A chip that used release 1.1 takes release 1.2 by swapping every view, the
LEF included, routing again to the moved pins, balancing its clock again and
timing all three interfaces again.

``signoff run signoff/mti.toml --release`` ends in SIGNOFF PASS on release
1.2 with nothing pending (32 passed; run record "Release 1.2 from a clean
checkout").

Release 1.1
-----------

Release 1.1 is release 1.0 with a functional ECO on its routed database.
READY and the registers 0x01C to 0x034 read zero from the first ``pclk``
cycle in which CORE_RESET reads 1, where release 1.0 returned their old
values in that cycle, and ID reads 0x4D544902. The ECO adds 53 cells in fill
sites beside the read data registers and reroutes the nets that reach them.
Release 1.1's views are committed in ``views/`` at commit a00d1db, with
those of release 1.0 in ``views/1.0/`` there. The fix is now in the RTL, so
later releases are laid out again from it.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 against release 1.0
   * - ``mti.lef``
     - unchanged, byte for byte: pins, outline, keep-out and obstructions
   * - ``mti.gds``, ``mti.v``, ``mti_max.spef``, ``mti_min.spef``
     - 53 cells added (28 gates on the read data registers' D pins, 17
       decode and enable gates, 8 hold delay cells) and 116 nets rerouted
   * - ``mti_slow.lib``, ``mti_fast.lib``
     - the APB inputs' setup and hold arcs change by up to 1.11 ns at the
       slow corner and 0.45 ns at the fast one (``apb_paddr``, whose new
       paths pass the hold delay cells), the APB outputs' arcs by up to 44 ps
   * - ``mti_func.sdc``, ``mti_shift.sdc``
     - the APB delays, which refer to a ``pclk`` register's clock pin, move
       by 1 ps, because the router moved a ``pclk`` leaf net beside the new
       wires

The ports, pin shapes and pin order, the outline, the supply pins and the
feed points of the chip grid, the clock tree's cells and places, the scan
chains and the place of every cell of release 1.0 are unchanged. A chip that
used release 1.0 takes release 1.1 by swapping the GDS, netlist, SPEF and
models, and times the APB interface again. Software tells the releases apart
by ID.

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
     - timing models of the functional mode at 1.08 V, 125 C with maximum
       RC and at 1.32 V, -40 C with minimum RC, each written in a session
       with only its own corner loaded
   * - ``mti_shift_slow.lib``, ``mti_shift_fast.lib``
     - the same for scan shift
   * - ``mti.v``
     - the routed netlist, with scan
   * - ``mti.def``
     - the routed layout, for the 29,593 decap cells that the netlist leaves
       out and that LVS of a chip holding the block needs
   * - ``mti_max.spef``, ``mti_min.spef``
     - parasitics of the routed layout at maximum and minimum RC
   * - ``mti_func.sdc``, ``mti_shift.sdc``
     - the functional and the scan shift constraints as sign-off reads them,
       with the port delays as numbers

The LEF, both Liberty models and both SDC views open with a line that marks
them as generated by ``make views``. ``make views-commit`` copies them into
``views/``, and sign-off compares the committed copies with the ones just
built. The GDS, the netlist and the SPEF files stay in ``build/views`` and
are not committed.

The timing models are written from a copy of the constraints without the
drivers at the inputs, so that the top level's own drivers count once. Each
mode has its own pair, with ``scan_en`` and ``test_mode`` held at 0 for the
functional models and at 1 for the shift models, so that neither holds an
arc of the other mode. Up to release 1.6 one pair left both pins free, and
its reset arcs then held the test bypass to every register: in the
functional mode they read about 7 ns tighter than the block is (section
"Drop-in trial"). The models omit the crossing exceptions that name inner
pins, so a path that the block bounds by a crossing exception may read
tighter at the top than inside the block. Their setup and hold arcs already hold the block's 5%
derates, but their clock-to-output arcs hold none, so the top level must
apply its own cell derates to the block as to any cell. ``make
model-report`` times each model in this way against flat timing of the
routed netlist at the same corner, with the functional constraints,
propagated clocks and that corner's SPEF. On release 1.3, at 13 ports of
the echo, video and APB interfaces, the models' setup and hold constraints
and clock-to-output delays came within 5 ps of the flat figures at both
corners, except the hold constraint of ``apb_paddr[2]``, which the models
give 35 ps (slow) and 14 ps (fast) above the flat figure, on the safe side.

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

On release 1.3 the corner files sum to (``make views``, which prints the
totals of each extraction):

.. list-table::
   :header-rows: 1

   * - Extraction
     - Ground (pF)
     - Coupling (pF)
     - Total (pF)
     - Resistance (kohm)
   * - maximum RC
     - 241.28
     - 70.75
     - 312.03
     - 8,266
   * - minimum RC
     - 181.18
     - 56.85
     - 238.03
     - 7,948

Each coupling capacitance is counted once in each of its two nets. The
extraction with the kit's nominal rules (``make build/views/mti_nom.spef``)
was not run on release 1.3, so no nominal total is given for it. The two
corners lie 31% apart in capacitance and 4% in resistance, as on release 1.0,
whose corner files came out 13.6% above and 13.3% below its nominal
extraction. Vias make up most of the summed resistance, which is why the
resistance differs by 4% only. The sign-off's own corners scale the nominal
capacitance by 1.12 and 0.88, a little less than these files did on release
1.0. With ``mti_max.spef`` the functional mode has 1.640 ns of setup slack at
the slow corner (``make views``), against 1.663 ns in sign-off's recording
run on release 1.3.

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
required times, so the arrival is subtracted from them. On release 1.3 the
functional view holds (``make views``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, max / min (ns)
     - Arrival, late / early (ns)
     - In the view, max / min (ns)
   * - ``echo_*`` inputs
     - 4.0 / 0.0
     - 1.564 / 1.415
     - 5.564 / 1.415
   * - ``video_*`` outputs
     - 5.0 / 0.0
     - 1.564 / 1.415
     - 3.436 / -1.415
   * - APB inputs
     - 11.0 / 0.0
     - 0.670 / 0.606
     - 11.670 / 0.606
   * - APB outputs
     - 11.0 / 0.0
     - 0.670 / 0.606
     - 10.330 / -0.606

The shift view adds the same arrivals to the shift mode's budgets. The
numbers belong to the slow corner with maximum RC. At the fast corner the
trees are faster (``clk_core`` 0.70 ns), and the modes' budgets follow them,
so the views are not meant for timing the block alone at the fast corner.
There the top level times it through the fast models.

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
     - 180 x 180 um from (842.160, 764.470) to (1,022.160, 944.470) um,
       centred at (932.160, 854.470) um, with no cell and no Metal1 to Metal4
       shape of the block
   * - layers used by the block
     - Metal1 to Metal5 and TopMetal1, with TopMetal2 left to the chip
   * - supply pins
     - VDD and VSS on TopMetal1 straps 2.2 um wide at a 75.6 um pitch,
       across the whole block
   * - echo input, ``clk_core``, ``rst_core_n``
     - west edge, above the ring memory, at the planned places
   * - video output
     - east edge, at the planned places
   * - APB, ``pclk``, ``presetn``
     - north edge, west part, at the planned places
   * - scan and test inputs and outputs
     - west, east and south edges, beside their chains, at the planned places

The keep-out belongs to the chip, which places its process monitor there.
Its edges, as given above, lie on the kit's 5 nm manufacturing grid, in the
abstract as in the layout.
The chip's own cells and its routing on Metal1 to Metal4 may use all of it.
On Metal5 and TopMetal1 the block's shapes cross it, and the chip may use
the room between them. In release 1.3 these are Metal5 wires along its south
edge, at most 1.3 um in (one from the west that enters 0.14 um, stubs at
x = 842.3 and 970.5 um, and one from x = 970.5 um to the east edge), Metal5
wires along its north edge, at most 0.41 um in (one from the west to
x = 870.8 um and one from x = 1,000.2 um to the east edge), and five
TopMetal1 supply straps. The Metal5 shapes are those that the abstract of
``make views`` draws inside the keep-out.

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
     - the die less the keep-out and less the supply straps, which are
       pins, with the layer's spacing of 1.64 um left round each strap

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
TopMetal1 straps as drawn. The chip joins them from TopMetal2 through TopVia2
and may route across the block on TopMetal2 alone. From release 1.7 the
abstract covers TopMetal1 between the straps, so that no chip wire runs just
above the block's Metal5 signal wires, whose coupling to such a wire the
block's own extraction never saw, and no chip wire stands where a later ECO
of the block's grid would put metal. Up to release 1.6 TopMetal1 was left
open, on the belief that OpenROAD's global router lowers the capacity of the
layer above an obstruction. The drop-in trial measured that it does not:
TopMetal2 had 301,426 tracks of global routing capacity over the die with
TopMetal1 open and the same with it covered (section "Drop-in trial"). The
keep-out stays open on TopMetal1, so the process monitor's wires and supply
can leave it upwards between the straps.

``make check-lef`` holds the abstract to these rules against the GDS and the
netlist: no obstruction or pin in the keep-out on Metal1 to Metal4, the
OVERLAP cut-out, the TopMetal1 cover, the pins' names, directions and use,
the supply pins, every pin on metal of the GDS, the clearance at each pin,
and no metal of the GDS left open outside the pins, and every signal pin at
its planned place. ``make test-check-lef`` shows it refusing an abstract with
TopMetal1 open.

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
(``make clock-report`` on release 1.3, which reads ``mti_max.spef`` at the
slow corner and ``mti_min.spef`` at the fast one):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, mean (skew)
     - Fast corner, mean (skew)
   * - ``clk_core``
     - 1.490 ns (0.197 ns)
     - 0.669 ns (0.121 ns)
   * - ``pclk``
     - 0.638 ns (0.045 ns)
     - 0.287 ns (0.019 ns)

The five SRAM clock pins are not among the registers. Their taps are aimed
ahead of the registers to give the read paths time, and at the slow corner
they arrive 0.24 to 0.33 ns before the registers' mean (1.16 to 1.25 ns).

Range recursion
---------------

The one-cycle range recursion (``u_estimate.u_smooth_i`` and
``u_estimate.u_smooth_q``) closes with no register added to its loop. Over its
66 register-to-register paths, which end at the registers' data pins, it has
2.349 ns of setup and 1.458 ns of hold slack at the slow corner with maximum
RC, and 6.742 ns and 0.526 ns at the fast corner with minimum RC (``make
recursion-slack`` on release 1.3, with ``mti_max.spef`` and
``mti_min.spef``). The registers' scan inputs carry the chain from one
register to the next and are timed with the rest of the chain.

The worst setup path at the slow corner runs from ``u_smooth_q.smooth[20]``
to ``u_smooth_q.smooth[32]`` through the coefficient multiply and the
rounding adder. At the fast corner the worst one starts at
``u_smooth_q.smooth[3]`` and ends at the same register.

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell
     - Slow (ns)
   * - ``u_estimate.u_smooth_q.smooth[20]/Q``
     - sdfrbpq_1
     - 0.559
   * - ``_47782_/Y``
     - inv_1
     - 0.407
   * - ``_47965_/Y``
     - inv_1
     - 0.293
   * - ``_56320_/Y``
     - nand2_1
     - 0.152
   * - ``_56322_/Y``
     - nand2_1
     - 0.158
   * - ``_56324_/Y``
     - a21oi_1
     - 0.260
   * - ``_56325_/Y``
     - a22oi_1
     - 0.225
   * - ``_56327_/X``
     - or2_1
     - 0.237
   * - ``_56328_/Y``
     - a22oi_1
     - 0.194
   * - ``_62419_/Y``
     - nor2_1
     - 0.118
   * - ``_62422_/Y``
     - o21ai_1
     - 0.216
   * - ``_62435_/Y``
     - nand2b_1
     - 0.200
   * - ``_62437_/Y``
     - a21oi_1
     - 0.243
   * - ``_62438_/Y``
     - a22oi_1
     - 0.182
   * - ``_69667_/X``
     - xor2_1
     - 0.213
   * - ``_74497_/Y``
     - nand2_1
     - 0.119
   * - ``_74498_/Y``
     - inv_1
     - 0.083
   * - ``_74549_/Y``
     - nor4_1
     - 0.309
   * - ``_76787_/Y``
     - nand3_1
     - 0.196
   * - ``_76995_/Y``
     - nor2_1
     - 0.120
   * - ``_79007_/X``
     - a21o_1
     - 0.270
   * - ``_79009_/Y``
     - o21ai_1
     - 0.161
   * - ``_80888_/Y``
     - nor2_1
     - 0.123
   * - ``_80934_/Y``
     - nor2_1
     - 0.111
   * - ``_80935_/Y``
     - a21oi_1
     - 0.228
   * - ``_80936_/Y``
     - a221oi_1
     - 0.171
   * - ``_80937_/Y``
     - a21oi_1
     - 0.206
   * - ``_80938_/Y``
     - a21oi_1
     - 0.184
   * - ``_80940_/Y``
     - o21ai_1
     - 0.239
   * - ``_80941_/Y``
     - o21ai_1
     - 0.191
   * - ``_80952_/Y``
     - o21ai_1
     - 0.236
   * - ``_81431_/Y``
     - nor2_1
     - 0.100
   * - ``_81642_/Y``
     - nor2_1
     - 0.128
   * - ``_81643_/Y``
     - xnor2_1
     - 0.171
   * - ``u_estimate.u_smooth_q.smooth[32]/D``
     - sdfrbpq_1
     - 0.000


.. list-table::
   :header-rows: 1

   * - Setup path, each corner's worst
     - Slow (ns)
     - Fast (ns)
   * - clock at the launching register
     - 1.557
     - 0.711
   * - data arrival
     - 8.562
     - 3.485
   * - clock at the capturing register, next edge
     - 11.424
     - 10.625
   * - uncertainty, reconvergence credit, setup time
     - -0.300, +0.120, -0.334
     - -0.300, +0.035, -0.133
   * - required
     - 10.911
     - 10.227
   * - slack
     - 2.349
     - 6.742

The worst hold path is the same at both corners, from
``u_smooth_q.smooth[0]`` to itself:

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell
     - Slow (ns)
     - Fast (ns)
   * - ``u_estimate.u_smooth_q.smooth[0]/Q``
     - sdfrbpq_2
     - 0.412
     - 0.164
   * - ``_47689_/Y``
     - inv_1
     - 0.214
     - 0.076
   * - ``_56518_/Y``
     - nor2b_1
     - 0.116
     - 0.043
   * - ``_69534_/Y``
     - nand4_1
     - 0.069
     - 0.028
   * - ``_74711_/Y``
     - nor2b_1
     - 0.064
     - 0.026
   * - ``_74714_/Y``
     - a21oi_1
     - 0.108
     - 0.040
   * - ``_80848_/Y``
     - nor4_1
     - 0.124
     - 0.043
   * - ``_80849_/Y``
     - a21oi_1
     - 0.142
     - 0.053
   * - ``u_estimate.u_smooth_q.smooth[0]/D``
     - sdfrbpq_2
     - 0.001
     - 0.000


.. list-table::
   :header-rows: 1

   * - Hold path
     - Slow (ns)
     - Fast (ns)
   * - clock at the launching register
     - 1.425
     - 0.644
   * - data arrival
     - 2.674
     - 1.117
   * - required
     - 1.216
     - 0.591
   * - slack
     - 1.458
     - 0.526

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
range entered ``echo_*``, at one cell a cycle with no gap (the workload run of
the bench in sign-off's run on release 1.4, and at every CORDIC_STAGES from
11 to 14 in ``make stage-sim``). The plot extractor removes the 80
cycles as a constant range offset.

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
team must generate the patterns from the routed netlist. What the block's own
checks show is that every chain shifts. ``make scan-sim`` simulates the routed
netlist in shift mode and passes a pattern through all 4,835 flops of the
eight chains, as it does on release 1.3's netlist
(``SCAN_NETLIST=build/final/mti.v``), and it fails on a netlist with one chain
cut. The SRAM macros are not in the chains, and their built-in self-test ports
are tied inactive, so they are tested only through the logic around them.

Supply and decoupling
---------------------

The block is fed only through its TopMetal1 straps. The specification's
section on the power grid gives the chip grid that the drop was judged with:
TopMetal2 straps 10 um wide, one VDD and one VSS in every 200 um, fed where
they cross a TopMetal1 strap of their net (240 points on VDD, 217 on VSS). At
that feed the block's static drop is 0.095% on VDD (1.14 mV) and 0.060% on VSS
(0.72 mV) in the workload at the typical corner (sign-off's run on release
1.2). The specification allows 3% per rail across both levels, so 2.90% are
left to the chip's grid and package. A coarser chip grid raises the block's
share, since each TopMetal1 strap then has fewer feed points.

The largest current of any segment of the block's grid is 0.31 mA on a
TopMetal1 strap, which is 0.9% of its limit. Relative to its limit the
largest is on the Metal1 rails, 11.7% of the limit of a 0.44 um rail, and
Metal5 follows with 10.4% of the limit of its narrowest wire (``make
current-density`` with the segment currents of sign-off's run on release
1.2). The target holds every layer and via to the DC limits of the kit's
technology LEF, which are those of the SG13G2 Process Specification, section
Maximum Current Densities (11 years at 105 C).

The block carries 1.0 nF of decap cells (29,702 cells, 0.36 mm2, counted in
the routed DEF of ``make final``), placed before routing near the sites of
highest static drop, and no other decoupling. The chip must plan for the
dynamic drop of the block itself, which no analysis here covers. The
workload's charge per cycle is about 0.55 nC (65.8 mW at 1.2 V and
100 MHz).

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
at the typical corner is 65.9 mW (sign-off's recording run on release 1.3):

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - clock network
     - 7.9
   * - registers
     - 22.8
   * - logic
     - 10.2
   * - SRAM macros
     - 24.9
   * - total
     - 65.9

The macros' power comes from the access energy and leakage in their
Liberty, which equal the figures of their datasheets (section Power
Characteristics). The macros' internal power follows their typical model
only, so that share is an estimate. Leakage is 0.036 mW at 25 C. Against
release 1.0's 66.6 mW, the designed ``clk_core`` tree takes 0.9 mW less in
the clock network.

Drop-in trial
-------------

The hand-off set is tried in a chip of its own before release, as a chip
team would use it: the block as a fixed macro from its LEF, powered from a
TopMetal2 grid, routed to neighbours at the places its pin plan assumes,
merged with its GDS, checked by the kit's DRC and by LVS, and timed at both
corners in both modes, once through its Liberty models and once flat with
its netlist and SPEF. The chip context below is an assumption made for the
trial, not a chip design. ``make trial`` builds it from the committed LEF,
Liberty and SDC views and from the GDS, netlist and SPEF of ``make views``,
once those views equal the committed ones. Its own inputs are in
``tests/cases`` (``trial_chip.v``, ``trial_monitor.lef``, ``trial_func.sdc``
and ``trial_shift.sdc``).

.. list-table:: Chip context of the trial
   :header-rows: 1

   * - Item
     - Assumed
   * - die
     - 5,160 x 2,160 um; the block in its own orientation (R0) with its
       origin at (201.6, 302.4) um, on both signal grids, so that its pins
       lie on the chip's tracks; rows cut 10 um round it
   * - echo source
     - chip pins on the die's west edge level with the echo pins, 202 um
       from them, standing for the adjoining front end
   * - plot extractor
     - chip pins on the die's east edge level with the video pins, 2,628 um
       east of the block
   * - APB master
     - chip pins on the die's north edge above the APB pins, 304 um away
   * - tester
     - scan pins on the die's edges beyond the block's scan pins (west,
       east, south); the clock pins beyond the block's clock pins
   * - chip grid
     - TopMetal2 straps 10 um wide across the die, VDD 50 um above the
       block's south edge and every 200 um, VSS 100 um above each, with
       TopVia2 onto the block's TopMetal1 straps where the nets match;
       Metal1 rails in the chip's rows and TopMetal1 straps 2.2 um wide at
       75.6 um outside the block
   * - process monitor
     - an abstract of 160 x 160 um centred in the keep-out, VDD and VSS on
       Metal1, six signal pins on Metal2, reached from TopMetal2; its pins
       go to chip pins on the die's west edge. The real monitor's pins are
       not known.
   * - buses across the block
     - eight wires from the west edge to the east edge on TopMetal2, and
       eight from the north edge to the south edge, each with a buffer at
       its input pin
   * - constraints
     - the block's clocks, uncertainties and derates; the neighbours keep
       the block's budgets at the chip pins, counted from the block's mean
       clock arrival (below), so that the chip wire between a chip pin and
       the block's pin comes out of the block's slack

Over the block the chip routes on TopMetal2 alone, and outside it on any
layer. The chip's own TopMetal2 wires keep 5 um from each strap, which the
kit's rule TM2.bR asks beside a line wider than 5 um and which the router's
technology LEF does not hold, by a blockage 3 um wide along each strap.

**Layers over the block.** The chip may cross the block on TopMetal2 only.
The abstract covers Metal1 to TopMetal1 over the whole die less the keep-out,
and TopMetal1 but for the supply straps and 1.64 um round each. With the
abstract of release 1.6, which left TopMetal1 open, the trial's router laid
15.6 mm of 13 nets on TopMetal1 over the block. With the cover, the eight
bus wires from the west to the east edge cross the block on TopMetal2, the
eight from north to south go round its east side, and no chip shape stands
on Metal1 to TopMetal1 inside the outline but the TopVia2 landings and the
monitor's wires in the keep-out. Covering TopMetal1 takes nothing from
TopMetal2: the global router gives TopMetal2 301,426 tracks over the die
either way. The chip's metal fill is the one exception that must reach
TopMetal1 over the block, for the kit's density rules, at the kit's fill
spacing from the straps.

**Buses across the block.** The block is 2,330 um wide and takes no chip
cell, so a bus that crosses it must be buffered at its edges. A repair that
spaces repeaters by a maximum wire length shorter than the block (600 um in
a first trial run) puts them round the block and routes the bus round with
them. The trial repairs by slew and capacitance alone, and its eight
TopMetal2 wires cross the block unbuffered.

**Chip grid and landings.** The block is fed only through its TopMetal1
straps. In the trial each TopMetal2 strap lands on every block strap of its
net that it crosses, with TopVia2 arrays of five cuts: 240 landings on VDD
and 217 on VSS, one at each feed point that the block's drop analysis
assumed (``signoff/mti.feed.toml``), none missing. A chip grid of another
pitch must keep a landing at least as near to each of these points, or
judge the block's drop again with its own feed points. The chip's TopMetal2
keeps 5 um beside its straps (TM2.bR).

**Process monitor.** The keep-out is open on every layer in the abstract
but for the block's Metal5 wires and TopMetal1 straps that cross it. The
room that they leave, at the kit's wide-metal spacing from them
(``scripts/keepout_room.py`` on the block's GDS):

.. list-table::
   :header-rows: 1

   * - Item
     - Room in the keep-out
   * - Metal5
     - 30,953 um2 free of 32,400 (96%), 6 block shapes
   * - TopMetal1
     - 27,468 um2 free (85%), 5 supply straps
   * - stacks from Metal5 to TopMetal2 for one signal (0.62 um of Metal5,
       1.9 um of TopMetal1), side by side at 3.54 um
     - 1,930
   * - supply stacks of 10 x 8 um on every layer
     - 108

The trial's stand-in takes two supply stacks of 10 x 8 um, with cut arrays
on every via layer, VDD under the chip's VDD strap that crosses the keep-out
and VSS under a 4 um TopMetal2 branch from the VSS strap north of it, and
routes its six signal pins from Metal2 up to TopMetal2 and west over the
block to the die's edge. The chip keeps the keep-out for its monitor with
routing blockages on Metal1 to TopMetal1 and a window over the monitor's
signal pins, because the router otherwise takes the open keep-out as a
short way for other nets, beside the block's Metal5 wires. A supply branch
must not stand across the monitor's signal wires on TopMetal2, since over
the block they can't step round it on a lower layer.

**Video and scan wires.** The plot extractor's pins stand 2,628 um east of
the block. The router's repair buffers each video wire for slew and
capacitance with two ``sg13g2_buf_2`` on the worst path, and the wire takes
1.661 ns at the slow corner and 0.620 ns at the fast one (``video_q[12]``),
within the 2.0 ns that the specification's video budget gives 3 mm of wire.
The scan pins on the die's east edge take up to 1.329 ns
(``scan_in[7]``), within a quarter of the shift period.

**Timing through the models.** The chip balances its neighbours to the
block's mean register arrival, which lies behind each clock pin by the
insertion below (flat timing of the routed netlist with its SPEF in the
trial, with the block's derates). The SDC views' arrivals count from a clock
port driven by ``sg13g2_buf_2`` and are 34 ps larger at the slow corner, so
they must not be added to the chip's own latency at the pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, late / early (ns)
     - Fast corner, late / early (ns)
   * - ``clk_core``
     - 1.613 / 1.459
     - 0.726 / 0.657
   * - ``pclk``
     - 0.684 / 0.619
     - 0.281 / 0.254

Time the reset pins as inputs of their clock, with a quarter of the period,
and leave out hold. The block's own bound (``set_max_delay
-ignore_clock_latency``) can't be carried over to the models, whose recovery
arcs hold the block's clock insertion. Use the functional models
(``mti_slow.lib``, ``mti_fast.lib``) in the functional mode and the shift
models in scan shift.

In the trial of release 1.9's views, at both corners and in both modes,
every port group timed through the models came within 2 ps of flat timing
with the block's netlist and SPEF, and no model was optimistic by more than
2 ps, against the
specification's bounds of 10 ps optimistic and 50 ps pessimistic (section
"Port budgets and timing models"). The worst chip-level slacks:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow, functional (ns)
     - Hold, fast, functional (ns)
   * - echo in
     - 3.458
     - 0.131
   * - video out
     - 4.131
     - 0.457
   * - APB in
     - 6.953
     - 0.153
   * - APB out
     - 10.442
     - 0.196
   * - scan in
     - 4.668
     - 0.127
   * - scan out
     - 4.126
     - 0.198
   * - resets
     - 6.586
     - not timed

The figures are the model's, from ``make trial`` (table in
``build/trial/timing/table.txt``). OpenSTA, when it reads the block's SPEF
under the instance's path (``read_spef -path``), drops every coupling
capacitor that ends on a port node of the block, 360 at the slow corner and
up to 7.3 fF on ``apb_prdata[25]``, and flat timing then reads light: in the
trial it made the models look 29 ps optimistic in hold. The trial's flat
timing reads a copy of the SPEF in which those capacitors go to ground, as
the timer takes every other coupling capacitor. A chip that times flat must
do the same or check that its timer keeps them.

**Merged checks.** The trial's GDS holds the block's GDS unchanged, which
the merge checks by a digest of every shape of the block's cells. The kit's
DRC (main rules, without density) finds no marker in it, and the project's
own measurement of TM2.bR finds the chip's TopMetal2 lines at least 7.6 um
apart where one is wide. The kit's LVS deck matches it against the trial's
netlist with the block's hand-off netlist inside, the SRAMs and the monitor
stand-in compared at their pins, since the kit's SRAM layouts do not match
their own netlists inside. The block's netlist holds no decap cells, which
have devices, so a chip's LVS must take them from ``mti.def``. The SRAM
layouts of the kit carry eight pin markers 1 nm off the 5 nm grid, which
the kit's DRC flagged 5,120 times in the first merged GDS; from release 1.7
the block's GDS has them on the grid. Eighteen APB inputs have no load in the
block (``apb_penable``, ``apb_paddr[1:0]``, ``apb_pwdata[31:17]``), so LVS
checks no more of them than their pins.

