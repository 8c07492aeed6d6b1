Release 1.8
===========

Release 1.8 mends two defects of release 1.7 in the RTL, the reference model
and the specification, and lays the block out again on release 1.6's
outline, floorplan, pins and clock tree 7. The register behaviour's revision
is unchanged (ID 0x4D544902). It is not signed off: sign-off ends in SIGNOFF
OPEN with the power goal, now 63.64 mW against 63.5 mW, still in
``signoff/pending``. Release 1.5 stays the signed-off release.

The defects
-----------

**The range recursion carried the leakage burst into the clutter estimate.**
The recursion started only at cell 0, and cells 0 to 31 - e are the transmit
leakage burst itself. After derotation the burst is the same in every sweep,
so its lag-one correlation has phase 0 and, at 30,000 against 4,000 counts,
about 56 times the clutter's size; the recursion passed it on with weight
(K/256)^n. On a scene with the burst held through sample 31 and clutter whose
phase advances by a constant phi each sweep, the cells 8 to 40 past the burst
zone were cancelled by -4.1 to 26.7 dB, against 53.4 to 64.5 dB far out
(``scripts/burst_cancellation.py``, seed 1, 16 scenes, with the recursion
from cell 0 only). The recursion now starts again at every cell up to
R = 33 - min(e_n, e_(n-1), e_(n-2)) (specification, section "Weight
estimator", paragraph "Range recursion"). Each sweep buffer keeps the e of
the sweep it holds, R is registered when the estimator starts, and a cell at
which the recursion starts again enters the loop with k = 0 and the term
256 c_r, both registered before the loop, so the loop is unchanged. The same
scenes now give 53.3 to 68.0 dB near and 53.4 to 64.5 dB far.

**A reset could pulse the load enable of a crossing word without reset.**
The status snapshot loaded on ``~status_req & ~status_ack_seen &
pclk_running`` and the transfer register on ``snap_pending & ~settings_req &
~settings_ack_seen & core_running``, each an AND of flops that the sending
side's own reset drives different ways. While the reset reached them one
after another the enable could rise for a gate delay and the reset tree's
skew, and a clock edge in that pulse reloaded the word from values that the
reset was clearing: a snapshot of cleared counts that set the sticky bits of
every count that was not zero, or a set that was never committed. Each word
now loads through one flop whose reset value means no load (``status_take``,
``transfer_open``), and the receiver takes the word in the first cycle of its
acknowledge and only if it still sees the sender running, so a request
that a reset cuts to a pulse at its own edge is never taken (specification,
section "Resets", paragraph "Registers without reset").

Tests that fail on release 1.7
------------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.7's form
     - Release 1.8
   * - ``dr_burst_clutter`` in ``make bench-sim``: the design's video power
       per band over video sweeps 3 to 7, near band (cells 35 to 67, 8 to 40
       past the burst zone at e = 5) within 10 dB of the far band (cells 177
       to 255)
     - ``make test-burst-recursion`` (the recursion from cell 0 only, in a
       copy of the sweep store): near 5.9 dB, far 60.6 dB, refused by the
       cancellation check, with and without the video comparison
     - near 60.2 dB, far 60.6 dB; 61.2 / 61.9 / 61.3 / 61.1 dB near against
       61.8 / 62.7 / 62.0 / 61.6 dB far at ``CORDIC_STAGES`` 11 to 14
   * - ``make reset-order``: every load enable of a register without reset
       evaluated over every value of the flops in its cone and every subset
       of them that its own reset has reached; it must never rise
     - ``make test-reset-order`` (release 1.7's crossing): both words
       refused, status snapshot when the core reset reaches
       ``status_ack_seen`` before ``pclk_running``, transfer register when
       ``presetn`` reaches ``snap_pending`` before ``core_running``
     - both words pass, their enables being the flops ``status_take`` and
       ``transfer_open``; no SRAM enable pin has a ``presetn`` flop in its
       cone, and the core reset can pulse all ten, which the specification
       allows since no SRAM content is used across a core reset

The proof of the settings crossing bounds the delivery at 8 core and 8
``pclk`` cycles of round trip and 4 core cycles to the arrival (it passes at
96 steps and fails at 95), and gains ``arrival_once``, which a set arriving
in every cycle of the acknowledge fails. All 27 runs of ``tb/runs.txt`` pass
at ``CORDIC_STAGES`` 10 and the 108 of ``make stage-sim`` at 11 to 14. The
crossing's figures in the bench, at its phases: a commit reaches the core 55
to 240 ns after the ``pclk`` edge that decodes it (bound 370 ns), the status
round trip takes 20 core cycles, and the set reaches the core 125 ns after
``rst_core_n`` rises alone, 145 ns with both resets and at most 155 ns after
``presetn`` rises (bounds 180 and 200 ns).

Layout
------

``make final`` took about 6 minutes from the RTL: 43,691 cells after
synthesis (release 1.7: 43,578), 4,860 flops, 199 inferred clock gates
(188), 51,417 placed cells (51,312); global route 1 track of overflow on one
gcell edge, detailed route 0 violations. Sign-off's recording run on the
working tree (``signoff run --record`` at commit 37019d7 with the twelve-run
``design.json`` of commit fbb337c) passed 29 checks, with the goals open on
power alone, and ``rebuilt`` failed there only because that direct run does
not make ``build/final/feed.toml``, which ``make signoff`` makes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.7
   * - setup slack, func, slow
     - +0.519 ns
     - +0.689 ns
   * - hold slack, fast
     - +0.045 ns
     - +0.075 ns
   * - ``clk_core`` mean insertion, slow / fast
     - 1.564 / 0.703 ns
     - 1.561 / 0.705 ns
   * - ``clk_core`` skew, slow / fast
     - 0.104 / 0.075 ns
     - 0.105 / 0.067 ns
   * - ``pclk`` mean (skew), slow
     - 0.653 ns (0.023 ns)
     - 0.672 ns (0.025 ns)
   * - recursion loop, setup slack slow / fast
     - +1.620 / +6.480 ns
     - +2.184 / +6.681 ns
   * - workload power, typical
     - 63.64 mW (target 63.5: missed)
     - 63.71 mW
   * - clock, registers, logic, SRAM
     - 8.51, 20.67, 9.57, 24.89 mW
     - 8.53, 20.73, 9.55, 24.89 mW
   * - static IR drop VDD / VSS
     - 0.073 / 0.075 %
     - 0.098 / 0.091 %
   * - hold cells at macro inputs, pclk, clk_core, outputs
     - 412, 1085, 60, 1
     - 435, 1087, 62, 1
   * - wire length
     - 2,086,094 um
     - 2,074,530 um
   * - DRC (main rules, 590), LVS
     - 0 markers, clean
     - 0 markers, clean
   * - DRC, the kit's extra rules (862)
     - 0 markers (run record "Extra DRC rules")
     - not run on release 1.7's files; 0 markers on release 1.6's

The latency stays 80 cycles and the throughput one cell a cycle (sign-off's
bench figures), and the recursion closes in one cycle with no register in
its loop.

Sign-off's mutation check on this RTL catches 28 of the 30 mutants of its
draw over all modules and 18 of the 20 in control logic. Its survivors are
``est_valid`` without its reset, the front-end gate's enable stuck at 1, bit 5
of the estimator's write address inverted, and, new in this draw,
``window_first`` in ``mti_align`` held by the condition of its clearing
branch stuck at 1 (verification plan, section "Mutants").

Sign-off
--------

``make signoff`` from a clean clone of commit 1032f82, with an empty home
folder, took 67 minutes. It rebuilt the layout from the RTL, byte for byte
the DEF, netlists and views of the working tree's run, and every project
check, simulation and proof passed (excerpt):

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  bench        16 of 16 items passed, 306 s
   PASS  slack        39 of 39 items passed, 670 s
   PASS  drc          3 of 3 items passed, 1700 s
   PASS  gatesim      24 of 24 items passed, 1907 s
   PASS  mutants      2 of 2 items passed, 2159 s
   PASS  lvs          11 of 11 items passed, 2165 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail power_mw: 63.639 (at most 63.5) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN mti (not signed off): 31 passed; open: goals; not applicable: frozen, levels
   SCAN PASS: 8 chains of 318 648 649 649 649 649 649 649 flops (4860 in all) flushed in 1955 shifts at 40 ns
   BENCH PASS: 27 of 27 runs passed
   STAGES PASS: 11 12 13 14
   FORMAL PASS: every set that reaches the core is one whole commit snapshot, taken once, and the last commit arrives
   FORMAL PASS: the window_first mutant drives every output and every pin of the ring and datapath units as the original does
   RESET ORDER PASS: no order of its own reset raises the load enable of u_settings_cdc.transfer or u_settings_cdc.status_snapshot, and no SRAM enable pin of 5 macros takes a flop of the other reset (10 of 10 can pulse in their own reset)
   sign-off and project checks passed

In the same checkout ``make test-current-density`` refused the scaled
currents. ``scripts/ci.sh`` in a clean clone of commit 1032f82 with an empty
home folder passed 30 of its 31 steps; the cell-order proof's refusal failed
there because its pattern no longer matched the sweep store's realigned
line, which commit a177713 mends. ``scripts/ci.sh`` in a clean clone of
commit 1e92fc9 with an empty home folder then passed all 31 steps. In the working
tree ``make test-check-lef test-check-gds test-clock-report
test-clock-tree-report test-views-sdc test-check-floorplan`` each refused its
bad input.

Drop-in trial
-------------

``make -j2 trial`` in the working tree on the views of commit 37019d7 (the
committed views equal those just built), in the chip context of run record
"Drop-in trial", took 50 minutes. Every check passed (excerpt):

.. code-block:: text

   pass  mti is unchanged; wrote build/trial/gds/trial_chip.gds in 73 s
   pass  TM2.bR: every pair at least 5 um apart
   TopMetal1 chip wire inside the outline: 35.6 um on 6 nets
   pass  no chip shape on Metal1 to TopMetal1 inside the block's outline but landings, pin access and the monitor's own
   pass  every one of 457 feed points has its landing
   signal stacks from Metal5 to TopMetal2 that fit side by side at a 3.54 um pitch: 1876 (Metal5 alone allows 2334, TopMetal1 alone 2091)
   supply stacks of 10 x 8 um that fit side by side: 97
   pass  room for the monitor's 6 signal and 2 supply stacks
   model within 10 ps of flat at every port, 8 sessions
   59 circuits compared, 0 mismatches listed, top circuit Match
   LVS PASS: trial_chip matches its schematic
   build/trial/gds/drc/trial_chip_trial_chip_full.lyrdb: 590 rules, 0 markers
   pass  no DRC marker

The chip's global route ends with no overflow in its final congestion report
(its tightest area, at the block's west pins, is at 150% of what detailed
routing can fill over 0.1% of the die), and detailed route ends with 0
violations. Through the models every port group came within 6 ps of flat
timing (the largest, 6 ps pessimistic, on the APB inputs' hold at the slow
corner), every path met.
