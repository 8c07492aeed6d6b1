Verification of release 1.4
===========================

Release 1.3's verification plan listed what no test covered: one CORDIC
stage count, one fixed ``pclk`` phase per run, races of the crossings reached
only by chance, one four-state reset case that watched only the outputs, the
clock gate windows seen only through the video, reads around a core reset at
one phase, the counter wrap and PSLVERR between transfers, and three mutants
of the sign-off's draw answered by argument. Release 1.4 closes these with
runs, monitors, benches and proofs, on the RTL of release 1.3, which none of
them found at fault. The RTL, the netlists and the layout are unchanged.

What ran
--------

All figures are from the working copy between commits 54e2539 and 2244579
on the RTL of release 1.3 (commit bc0ea76), the netlists and the routed
layout built from it.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``make bench-sim``, 26 runs with the gate, race, reset and cell order
       monitors
     - 12 s, four at a time
     - BENCH PASS, 26 of 26
   * - ``make stage-sim``, the 26 runs at CORDIC_STAGES 11 to 14
     - 2 min
     - STAGES PASS, 104 of 104, latency 80 cycles and 1.000 cell a cycle at
       every count
   * - ``make reset-sim``, RTL, synthesized and routed netlists
     - 1.5 s, 2.8 s, 2.9 s
     - RESET PASS, every flop known and at its reset value at the end of 6
       core and 2 ``pclk`` resets (27,016 flop bits on the RTL)
   * - ``make wrap-sim``
     - 38 to 44 s
     - WRAP PASS, 8,794,823 core cycles, every counter past its wrap
   * - ``make formal-settings-cdc``
     - 64 to 100 s
     - FORMAL PASS, both properties by PDR, all five covers reached
   * - ``make formal-write-address``
     - 1.9 s
     - FORMAL PASS, proved in frame 29
   * - ``make formal-cell-order``
     - 35 to 39 s
     - FORMAL PASS at CORDIC_STAGES 10 to 14, k-induction on Z3
   * - sign-off's bench, coverage and mutation check on the new bench
     - 29 s, 30 s, 199 s
     - PASS, 29 of 30 of the draw and 18 of 20 in control logic

Every check that the project added was seen to refuse a bad input:

.. code-block:: text

   test-gate-monitor 9s: TEST PASS: fe_clk_en stuck at 1 was found in every run
   test-race-monitor 1s: TEST PASS: the monitor failed the run that reaches no race
   test-reset-monitor 6s: TEST PASS: the unhit cycles and the flagged reads off their cycle were found
   test-core-reset-bound 2s: TEST PASS: CORE_RESET beyond its bound was found
   test-cell-order-monitor 2s: TEST PASS: the cells out of order were found
   test-pslverr-held 2s: TEST PASS: the dropped PSLVERR was found
   test-reset-flops 2s: TEST PASS: the missing reset of est_valid was found
   test-reset-sim 4s: TEST PASS: the missing reset of sticky was found
   test-wrap-sim 41s: TEST PASS: the counter that stops at 0xFFFF was found
   test-formal-write-address 2s: TEST PASS: the address inverted at the pin was refused with a counterexample
   test-formal-settings-cdc 14s: TEST PASS: the late transfer load and the commit lost in the take cycle were refused with counterexamples

``make test-formal-cell-order`` passed in 15 s, with a counterexample at step
109. The reset simulation's refusal of ``est_valid`` without its reset reads:

.. code-block:: text

   RESET FAIL rtl: 1 checks failed, the first at 220.0 ns: end of core reset 1: u_sweep_store.est_valid reads 1'hX, unknown

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - runs of the bench
     - 12, in Verilator, at the ports
     - the same 12 in the sign-off, and 26 in four states with four monitors
   * - CORDIC stage counts simulated
     - 10
     - 10 to 14, every run
   * - ``pclk`` phases
     - one fixed phase a run, five in all
     - eleven fixed phases, and two runs that drift through every 100 ps of
       the core period
   * - race cycles reached
     - none to the cycle
     - the commit race 7 times and each sticky race 7 times, at three phases
   * - cycles of the two transfers hit by each reset kind
     - not counted
     - all 48, by each kind, at three phases
   * - reads in cycles 1, 2, 3 after CORE_RESET falls
     - first and third only, one phase
     - all three, at every 100 ps step
   * - four-state reset cases
     - both resets together, outputs and watched pins only
     - both together, each alone in mid-traffic, all at their minimum
       lengths, and every flop checked after 6 core and 2 ``pclk`` resets
   * - clock gate and SRAM enable windows
     - through the video
     - to the cycle in every run (5,270 front-end and back-end windows)
   * - counters past the wrap
     - none
     - all five
   * - survivors of the sign-off's mutation check
     - 3, by argument
     - 3 in its count, 2 caught by the project's checks and 1 proved to
       change no pin

Found on the way
----------------

No run and no proof found the RTL at fault. The enable monitor found two
faults of the documents and one of the generator. The specification's rule
for the decision of a sweep without a validated burst, three cycles after
the sample that rejects the last candidate, was not exact, and the SRAM
enables were not given to the cycle. The specification now gives the
decision in cycle 19 to 34 and a table of the SRAM enables (review row DR51).
After the float window's core reset in ``dr_reset`` the model added a second
arrival of the same set, so the generator expected the sweep at cycle 3,344
to apply a new set. The video was the same, since the set was, and only the
applied bank's window showed it. The generator no longer adds that arrival.

The first sign-off run with the new fault ``dropped_reset_est_valid`` failed
it: the reset simulation named the flop only in its log, and its verdict line
said only how many checks failed. The verdict line now names the first
failure, and the fault passes (``--only faults``, 7 of 7).

The write address proof fails without its assumption on the cell order,
since two odd cells in a row show the mutant, and comparing the estimator's
phase output as well ran 15 minutes on PDR without a verdict. The cell order
alone was not inductive, and PDR found no invariant in 15 minutes, so the
proof adds 19 invariants of the estimator's run and the back-end window, and
k-induction closes. The settings crossing's cover task runs on Yices, because
Z3 had reached step 43 of 80 after two minutes. It holds no wide sum, and the
two proof tasks run on ABC's PDR.

Not checked
-----------

Metastability, core periods other than 10 ns, drift with ``pclk`` resets,
capture in scan mode and the monitors on the netlists are not covered, as the
verification plan lists. The sign-off's mutation check runs only its own
twelve runs, so its figure does not count what the monitors, the benches and
the proofs catch.
