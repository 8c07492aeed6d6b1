Sign-off of the frozen design
=============================

The RTL was frozen at commit 3cd58f1 and the outline fixed at 2,330.40 x
1,553.58 um. The layout was rebuilt from synthesis at commit 3edd8dc, after
two changes that the first routed sign-off called for:

* The crossing check found scan chain 0 ending on the first stage of the
  synchronizer that carries the core reset level into ``pclk``. Its data
  comes through the reset bypass mux, and the stitcher had looked only at a
  flop that drives a first stage directly. The stitcher now also takes every
  synchronizer wrapper's first stage as such, and the floorplan check traces
  each flop's whole fan-in cone. The check failed on the old chain order and
  passes on the new one, where chain 0 ends on ``u_settings_cdc.transfer[49]``.
* The configuration now names the reset pins, the handshake levels, each
  domain's reset level seen by the other domain, and the two held words of
  the crossings, and allows the 18 APB input bits that hold no field.

``signoff run signoff/mti.toml -j 12 --record`` then took 16 minutes 45
seconds:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 167 s
   PASS  clocks       16 of 16 items passed, 274 s
   PASS  crossings    6 of 6 items passed, 87 s
   PASS  ir           2 of 2 items passed, 507 s
   PASS  rtl          7 of 7 items passed, 567 s
   PASS  lvs          11 of 11 items passed, 911 s
   figures: bench_latency_cycles=80 bench_cells_per_cycle=1 synth_cells=45753
   die_area_um2=3.6205e+06 core_area_um2=3.5367e+06 cell_area_um2=7.7328e+05
   wire_length_um=2.0699e+06 power_mw=112.21 period_ns=10
   setup_slack_ns=1.6066 hold_slack_ns=0.031632
   SIGNOFF PASS mti: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. image:: signoff_layout.png
   :width: 560

.. list-table:: Slack from sign-off's extraction (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - 1.607
     - 0.245
   * - func
     - typical
     - 4.194
     - 0.106
   * - func
     - fast
     - 4.379
     - 0.032
   * - shift
     - slow
     - 2.886
     - 0.245
   * - shift
     - typical
     - 5.615
     - 0.106
   * - shift
     - fast
     - 7.154
     - 0.032

The worst setup path is a read of ``u_sweep1`` into its capture register
(7.3 ns of access at the slow corner), and the worst hold path runs into a
macro's data input at the fast corner.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis (buffers and ties aside)
     - 45,753 (44,546)
   * - placed cells, with tree and repair cells
     - 52,870
   * - cell area, utilization as sign-off counts it
     - 773,279 um2, 54.35%
   * - DRC markers (main rules), router violations, overflow
     - 0, 0, 0
   * - clock latency and skew, clk_core at the slow corner
     - 2.42 ns mean, 0.143 ns
   * - clock slew at the typical corner
     - 50.8 ps
   * - port skew, clk_core
     - 0.076 ns
   * - static IR drop, VDD and VSS
     - 0.077% and 0.055%
   * - power of the workload at the typical corner
     - 112.2 mW, of which 70.5 mW macros (estimate)
   * - coverage, lines and branches
     - 99.4% and 98.5%
   * - mutants caught
     - 29 of 30, and 18 of 20 in control logic

The project's own checks on the same layout:

.. code-block:: text

   SCAN PASS: 8 chains of 316 645 646 645 646 645 646 646 flops (4835 in all) flushed in 1946 shifts at 40 ns
   RESET PASS rtl: no unknown output in 1047 clk_core and 418 pclk cycles, 4 sweeps, 256 cells (128 nonzero), ...
   RESET PASS netlist: no unknown output in 1047 clk_core and 418 pclk cycles, 4 sweeps, 256 cells (128 nonzero), ...
   pass  no shape on TopMetal2 (0 found)
   pass  no Metal1 shape in the keep-out (0 found)
   pass  no Metal2 shape in the keep-out (0 found)
   pass  no Metal3 shape in the keep-out (0 found)
   pass  no Metal4 shape in the keep-out (0 found)
   recursion, slow corner: setup 2.246 ns, hold 0.374 ns over 123 paths
   recursion, fast corner: setup 6.607 ns, hold 0.119 ns over 123 paths

The clock report (flow extraction) gives clk_core an insertion delay of
2.317 ns mean at the slow corner with 0.150 ns of skew, and pclk 0.779 ns
with 0.060 ns. Hold repair placed 1,052 cells before ``pclk`` registers, 211
before macro inputs, 52 before ``clk_core`` registers and 68 at output ports.

Estimates and what was not checked
----------------------------------

The power and IR drop figures rest on the SRAM macros' datasheet energy per
access, since their Liberty gives no power, so both are estimates. Sign-off
feeds every TopMetal1 supply pin as an ideal source, so its drop is the
block's own share; the flow's analysis with fewer feed points read 2.39%. The
kit's extra DRC rules (``[decks] extra_rules = false``, allowed over 10,000
cells) and metal density were not run. The scan simulation flushes the
chains but measures no fault coverage. The recursion's slack comes from the
flow's nominal extraction, while sign-off's slack above uses its own maximum
and minimum RC.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was then run in a fresh clone of commit 9e16687 with an
empty home folder. It rebuilt every stage from the RTL to the GDS, wrote a
DEF byte for byte equal to the one above, and ended in 27 minutes 45 seconds
with:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mti: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS: 8 chains of 316 645 646 645 646 645 646 646 flops (4835 in all) flushed in 1946 shifts at 40 ns
   sign-off and project checks passed
