Release 1.9
===========

Release 1.9 mends a defect of release 1.8 in the RTL, the reference model
and the specification, and lays the block out again on release 1.6's
outline, floorplan, pins and clock tree 7. The register behaviour's revision
is unchanged (ID 0x4D544902). It is not signed off: sign-off ends in SIGNOFF
OPEN with the power goal, now 63.69 mW against 63.5 mW, still in
``signoff/pending``. Release 1.5 stays the signed-off release.

The defect
----------

**The cross-sweep average carried the leakage burst past the new R.** Release
1.8 made the range recursion start again at every cell up to
R = 33 - min(e_n, e_(n-1), e_(n-2)), but it took the cross-sweep average at
every cell of a sweep that ran, whatever the cell's place against R. A
sweep that writes the average takes s_r = c_r at its cells up to R, and below
that cell c_r holds the burst's lag-one correlation, the same in every sweep
after derotation and many times the clutter's. When range zero moved to a
later sample, R fell, and the cells between the new R and the old one
averaged the new, clean correlation into that stored value, which shrinks by
only a quarter a sweep at an average shift of 2. In the bench's scene
``dr_range_step`` (e = 0 in sweeps 0 to 5, e = 14 from sweep 6, so R = 19 from
sweep 8 on) cells 27 to 32, which lay in the old burst zone, were cancelled
by 7.1 dB over video sweeps 8 to 17 against 58.1 dB for cells 150 to 255,
with the design's video equal to the model's.

The average now takes the unaveraged value v' = s at every cell up to
max(R, R_w), where R_w is the R of the last sweep that wrote the average
(specification, section "Weight estimator", paragraph "Cross-sweep
average"). The sweep store keeps ``written_restart`` and registers
``unaveraged_last`` = max(R, ``written_restart``) when the estimate starts,
beside ``restart_last``. A flag ``est_unaveraged`` runs beside
``est_restart`` into the estimator, where three stages on it clears the
decoded stored value and the shift of its cell. Nothing inside the
recursion's loop changes, and the SRAM reads and writes are those of
release 1.8.

Test that fails on release 1.8
------------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.8's form
     - Release 1.9
   * - ``dr_range_step`` in ``make bench-sim``: the design's video power
       per band over video sweeps 8 to 17, near band (cells 27 to 32, 8 to
       13 past the new R, in the burst zone of sweeps 0 to 5) within 10 dB
       of the far band (cells 150 to 255)
     - ``make test-range-step`` (the estimator's unaveraged pipe fed 0, in a
       copy of the estimator): near 7.1 dB, far 58.1 dB, refused by the
       cancellation check, with and without the video comparison
     - near 57.5 dB, far 58.1 dB; 62.5 / 61.7 / 62.1 / 62.5 dB near against
       64.7 / 63.2 / 64.5 / 64.8 dB far at ``CORDIC_STAGES`` 11 to 14

All 28 runs of ``tb/runs.txt`` pass at ``CORDIC_STAGES`` 10 and the 112 of
``make stage-sim`` at 11 to 14, ``dr_burst_clutter`` with the same figures
as in release 1.8. ``make test-burst-recursion`` still refuses the recursion
from cell 0 only (5.9 against 60.6 dB).

Over 200 random scenes of a step of range zero to a later sample
(``python3 scripts/burst_cancellation.py --scene range-step --runs 200
--seed 1``, 5.8 minutes), the cells past the new R that lay in the old burst
zone are cancelled by 51.9 to 65.6 dB against 53.1 to 64.3 dB far out for
clutter of 4,000 counts rms (means 58.2 and 58.8 dB), and by 31.6 to 50.4
against 38.6 to 47.0 dB for 300 counts (means 42.1 and 43.5 dB). With the
average taken at every cell they stay at least 30.1 dB and 20.2 dB below the
far band. The near band's mean lies a little below the far band's because
its average starts again after the step, and its spread is wide because it
holds 2 to 7 cells.

Layout
------

``make final`` took 3 minutes from the RTL: 43,674 cells after synthesis
(release 1.8: 43,691), 4,879 flops (4,860), 201 inferred clock gates (199),
51,391 placed cells without fill and decap (51,417); global route 2 tracks
of overflow on two gcell edges, detailed route 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9
     - Release 1.8
   * - setup slack, func, slow
     - +0.621 ns
     - +0.519 ns
   * - hold slack, fast
     - +0.052 ns
     - +0.045 ns
   * - ``clk_core`` mean insertion, slow / fast
     - 1.569 / 0.711 ns
     - 1.564 / 0.703 ns
   * - ``clk_core`` skew, slow / fast
     - 0.105 / 0.050 ns
     - 0.104 / 0.075 ns
   * - ``pclk`` mean (skew), slow
     - 0.679 ns (0.046 ns)
     - 0.653 ns (0.023 ns)
   * - recursion loop, setup slack slow / fast
     - +1.936 / +6.604 ns
     - +1.620 / +6.480 ns
   * - workload power, typical
     - 63.69 mW (target 63.5: missed)
     - 63.64 mW
   * - clock, registers, logic, SRAM
     - 8.61, 20.68, 9.51, 24.89 mW
     - 8.51, 20.67, 9.57, 24.89 mW
   * - static IR drop VDD / VSS
     - 0.074 / 0.081 %
     - 0.073 / 0.075 %
   * - hold cells at macro inputs, pclk, clk_core, outputs
     - 452, 1087, 57, 3
     - 412, 1085, 60, 1
   * - wire length
     - 2,092,189 um
     - 2,086,094 um
   * - DRC (main rules, 590), LVS
     - 0 markers, clean
     - 0 markers, clean
   * - DRC, the kit's extra rules (862)
     - 0 markers (run record "Extra DRC rules")
     - 0 markers

The latency stays 80 cycles and the throughput one cell a cycle (sign-off's
bench figures), and the recursion closes in one cycle with no register in
its loop.

The workload power rose by 0.05 mW, with the clock network of the new
layout at 8.61 against 8.51 mW and the logic 0.06 mW lower. No attempt at
the power target was made in this release.

Sign-off's mutation check on this RTL keeps the four survivors of release
1.8's draw, each answered as before (verification plan, section "Mutants"):
``est_valid`` without its reset, ``window_first`` in ``mti_align`` held by
its clearing branch's condition stuck at 1, the front-end gate's enable
stuck at 1, and bit 5 of the estimator's write address inverted.

Sign-off
--------

``make signoff`` from a clean clone of commit 405b926, with an empty home
folder, took 71 minutes, side by side with the drop-in trial, the extra DRC
rules and CI. It rebuilt the layout from the RTL, byte for byte the DEF,
netlists, LEF, Liberty and SDC views of the working tree's run (the GDS
differs only in its BGNLIB and BGNSTR date stamps, record by record, and the
SPEF only in its date line), and every project check, simulation and proof
passed (excerpt):

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  bench        16 of 16 items passed, 849 s
   PASS  slack        39 of 39 items passed, 730 s
   PASS  drc          3 of 3 items passed, 1917 s
   PASS  gatesim      24 of 24 items passed, 2072 s
   PASS  mutants      2 of 2 items passed, 2492 s
   PASS  lvs          11 of 11 items passed, 2515 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail power_mw: 63.689 (at most 63.5) [open: 63.69 mW against 63.5 mW ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN mti (not signed off): 30 passed; open: goals; not applicable: lock, frozen, levels
   SCAN PASS: 8 chains of 318 651 652 651 652 651 652 652 flops (4879 in all) flushed in 1964 shifts at 40 ns
   BENCH PASS: 28 of 28 runs passed
   STAGES PASS: 11 12 13 14
   FORMAL PASS: every set that reaches the core is one whole commit snapshot, taken once, and the last commit arrives
   FORMAL PASS: the window_first mutant drives every output and every pin of the ring and datapath units as the original does
   RESET ORDER PASS: no order of its own reset raises the load enable of u_settings_cdc.transfer or u_settings_cdc.status_snapshot, and no SRAM enable pin of 5 macros takes a flop of the other reset (10 of 10 can pulse in their own reset)
   sign-off and project checks passed

The lock check is not applicable in a clone outside this machine's project
folder; ``signoff lock`` in the working tree compares the limits with their
locked copy and passes. ``scripts/ci.sh`` (``.ci/run``) in a clean clone of
commit 4659737 with an empty home folder passed all 32 steps in 24 minutes,
among them ``make test-range-step`` and ``make test-burst-recursion``.

Before that, sign-off's recording run on the working tree (``signoff run
--record``), whose sources and views were those of commit 069df35 but for
documents, took 41 minutes and wrote ``runs/signoff.csv``. ``make signoff``
in the working tree had already passed every project check, simulation and
proof on the same layout, its sign-off failing only on the views and the
record that this release changes (excerpt of both runs):

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  bench        16 of 16 items passed, 76 s
   PASS  slack        39 of 39 items passed, 832 s
   PASS  lvs          11 of 11 items passed, 1597 s
   PASS  gatesim      24 of 24 items passed, 2068 s
   PASS  drc          3 of 3 items passed, 2244 s
   PASS  mutants      2 of 2 items passed, 2364 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail power_mw: 63.689 (at most 63.5) [open: ...]
   SIGNOFF OPEN mti (not signed off): 30 passed; open: goals; not applicable: frozen, levels, record
   SCAN PASS: 8 chains of 318 651 652 651 652 651 652 652 flops (4879 in all) flushed in 1964 shifts at 40 ns
   BENCH PASS: 28 of 28 runs passed
   STAGES PASS: 11 12 13 14
   FORMAL PASS: every set that reaches the core is one whole commit snapshot, taken once, and the last commit arrives
   RESET ORDER PASS: no order of its own reset raises the load enable of u_settings_cdc.transfer or u_settings_cdc.status_snapshot, and no SRAM enable pin of 5 macros takes a flop of the other reset (10 of 10 can pulse in their own reset)

Drop-in trial
-------------

``make -j2 trial`` in the working tree on the views of commit 069df35 (the
committed views equal those just built), in the chip context of run record
"Drop-in trial", took 57 minutes, side by side with other runs. Every check
passed (excerpt):

.. code-block:: text

   pass  mti is unchanged; wrote build/trial/gds/trial_chip.gds in 84 s
   pass  TM2.bR: every pair at least 5 um apart
   TopMetal1 chip wire inside the outline: 35.3 um on 6 nets
   pass  no chip shape on Metal1 to TopMetal1 inside the block's outline but landings, pin access and the monitor's own
   pass  every one of 457 feed points has its landing
   signal stacks from Metal5 to TopMetal2 that fit side by side at a 3.54 um pitch: 1930 (Metal5 alone allows 2493, TopMetal1 alone 2091)
   supply stacks of 10 x 8 um that fit side by side: 108
   pass  room for the monitor's 6 signal and 2 supply stacks
   model within 10 ps of flat at every port, 8 sessions
   58 circuits compared, 0 mismatches listed, top circuit Match
   LVS PASS: trial_chip matches its schematic
   build/trial/gds/drc/trial_chip_trial_chip_full.lyrdb: 590 rules, 0 markers
   pass  no DRC marker

The chip's global route ends with no overflow in its final congestion report
and detailed route with 0 violations. Through the models every port group
came within 2 ps of flat timing at both corners in both modes, and every
path met; the integration notes give the worst slacks and the clock
insertion behind each pin.
