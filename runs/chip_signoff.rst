Sign-off at the chip's conditions
=================================

The layout was rebuilt at commit 9aa66b7 with the changes of the run
records "Supply at the chip's conditions" and "Hand-off views at the
sign-off corners": no power added to the SRAM macros, the supply fed at the
crossings of an assumed chip grid, 1 nF of decap placed before routing, the
die-area goal of the frozen outline in the locked limits, the committed
views and feed points compared with the ones built, and the project's own
checks registered as sign-off faults. The clock tree is the one of the
first sign-off (run record "Planned trunk for clk_core"). RTL, floorplan,
grid and constraints are unchanged.

``signoff run signoff/mti.toml -j 7 --record`` took 19 minutes and renewed
``runs/signoff.csv``. ``signoff run signoff/mti.toml -j 7 --release`` ran
beside it in 20 minutes:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        39 of 39 items passed, 161 s
   PASS  clocks       16 of 16 items passed, 278 s
   PASS  power        4 of 4 items passed, 453 s
   PASS  lvs          11 of 11 items passed, 897 s
   PASS  ir           2 of 2 items passed, 984 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources;
           VSS at the 217 points of power.sources
   PASS  drc          3 of 3 items passed, 1008 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a
           design of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 94 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=80 bench_cells_per_cycle=1 synth_cells=45753
   die_area_um2=3.6205e+06 core_area_um2=3.5367e+06 cell_area_um2=7.7322e+05
   wire_length_um=2.0706e+06 power_mw=66.637 period_ns=10
   setup_slack_ns=1.6099 hold_slack_ns=0.041042
   SIGNOFF PASS mti: 32 passed; not applicable: frozen, levels

A first full run failed one item of the faults check. The scan simulation's
fault expected the line ``SCAN FAIL chain 3``, which the simulation writes
only into its log, while make prints the verdict ``SCAN FAIL: 1 of 8 chains
broken``. The entry now expects the verdict, and the faults check passed
all five on its own and in both runs above.

.. image:: chip_layout.png
   :width: 560

.. list-table:: Slack from sign-off's extraction (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup, first sign-off
     - Setup, now
     - Hold, first sign-off
     - Hold, now
   * - func, slow
     - 1.607
     - 1.610
     - 0.245
     - 0.249
   * - func, typical
     - 4.194
     - 4.167
     - 0.106
     - 0.113
   * - func, fast
     - 4.379
     - 4.366
     - 0.032
     - 0.041
   * - shift, slow
     - 2.886
     - 2.884
     - 0.245
     - 0.249
   * - shift, fast
     - 7.154
     - 7.156
     - 0.032
     - 0.041

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - First sign-off
     - Now
   * - power, workload, typical (mW)
     - 112.2
     - 66.6
   * - static drop, VDD / VSS
     - 0.077% / 0.055%, every strap fed
     - 0.074% / 0.063%, at the chip grid's crossings
   * - decap
     - none
     - 1.0 nF, 29,738 cells
   * - placed cells, without fill and decap
     - 52,870
     - 52,870
   * - utilization as sign-off counts it
     - 54.35%
     - 54.35%
   * - clk_core mean arrival, slow (ns); port skew (ns)
     - 2.42; 0.065
     - 2.418; 0.082
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean

The project's own checks on this layout: the scan simulation flushed all
eight chains of the routed netlist (4,835 flops), ``make check-floorplan``,
``make check-gds``, ``make check-lef`` and ``make current-density`` passed,
and ``make clock-report`` and ``make recursion-slack`` gave the figures of
the integration notes.

Not run: the kit's extra DRC rules and density rules, a dynamic drop
analysis and ATPG.
