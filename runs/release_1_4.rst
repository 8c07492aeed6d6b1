Release 1.4
===========

Release 1.4 keeps release 1.3's layout, built from commit bc0ea76. Its
commits change the bench, the cases, the monitors, the reset and wrap
benches, the proofs, the sign-off configuration's faults and the documents,
and no input of the layout, so ``make`` rebuilt nothing of the layout in the
working copy, and the figures of ``runs/signoff.csv`` hold unchanged. No test
found a fault in the RTL, so no ECO was made (run record "Verification of
release 1.4").

Release run
-----------

``signoff run signoff/mti.toml --release`` in the working copy at commit
3e055c8 passed (excerpt):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  bench        16 of 16 items passed, 867 s
   PASS  coverage     3 of 3 items passed, 899 s
   PASS  slack        39 of 39 items passed, 918 s
   PASS  lvs          11 of 11 items passed, 1017 s
   PASS  gatesim      24 of 24 items passed, 1044 s
   PASS  mutants      2 of 2 items passed, 1227 s
           note: survivor 2 (all): rtl/mti_sweep_store.sv:281: u_sweep_store.est_valid is never reset
           note: survivor 101 (control): rtl/mti_sweep_ctrl.sv:269: u_sweep_ctrl.front_open stuck at 1 in 'sweep_start | front_open', in the logic of u_sweep_ctrl.fe_clk_en
           note: survivor 104 (control): rtl/mti_estimate.sv:167: u_estimate.write_address[5] inverted (Yosys's $aldff, pin Q, bit 5 of 10)
   PASS  faults       7 of 7 items passed, 200 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mti: 32 passed; not applicable: frozen, levels

The lock now holds the limits alone (2 items, 3 in release 1.3, when the
bench was locked too). The bench's twelve runs are longer, about 592,000
core cycles against 397,000, and gatesim ran them on both netlists from four
starts each in the same run. The faults hold a seventh item,
``dropped_reset_est_valid``, in which the reset simulation must find
``est_valid`` without its reset. Its first run, in ``make signoff`` of the
working copy at commit 76165c8, failed because the simulation named the flop
only in its log; the verdict line now names the first failure. The three
survivors are the ones that the project's own checks catch or prove
unchanging (verification plan, section "Mutants"). ``signoff/pending`` holds
the two misses of the project's clock report, unchanged from release 1.3.

The same ``make signoff`` of the working copy ran every project check and
every simulation and proof of the Makefile's list, which passed:

.. code-block:: text

   SCAN PASS: 8 chains of 316 645 646 645 646 645 646 646 flops (4835 in all) flushed in 1946 shifts at 40 ns
   RESET PASS netlist: ... every flop known and at its reset value at the end of 6 core and 2 pclk resets (26944 flop bits)
   BENCH PASS: 26 of 26 runs passed
   STAGES PASS: 11 12 13 14
   WRAP PASS: 12 checkpoints
   FORMAL PASS: the mutant drives every pin of the average memory as the original does

The proofs of the cell order and of the settings crossing joined the list
after that run and passed on their own (run record "Verification of release
1.4").

Clean checkout
--------------

``make signoff`` was run with an empty home folder in a fresh clone of
commit 8b91ebc under ``/var/cache``, with only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` kept from the environment. It
synthesized the netlist, built the layout and views, signed it off, and ran
the project's checks and every simulation and proof of the Makefile's list,
in 38 minutes, and passed:

.. code-block:: text

   SIGNOFF PASS mti: 31 passed; not applicable: lock, frozen, levels
   pass  clk_core_mean_slow         1.600     1.490
   MISS  clk_core_skew_slow         0.150     0.197  listed in signoff/pending
   SCAN PASS: 8 chains of 316 645 646 645 646 645 646 646 flops (4835 in all) flushed in 1946 shifts at 40 ns
   BENCH PASS: 26 of 26 runs passed
   STAGES PASS: 11 12 13 14
   WRAP PASS: 12 checkpoints
   FORMAL PASS: the mutant drives every pin of the average memory as the original does
   FORMAL PASS: the estimator's cells start even and alternate at CORDIC_STAGES 10 11 12 13 14
   FORMAL PASS: every set that reaches the core is one whole commit snapshot, and the last commit arrives
   sign-off and project checks passed

The lock is not applicable there, since a clone has no locked copy beside
it. The routed DEF, the netlist, the feed points, the LEF, both Liberty
models and both SDC views came out byte for byte as in the working copy. The
SPEF files differ only in their date line, and the GDS only in the time
stamps of its library and structure records.

``.ci/run`` in another fresh clone of commit 8b91ebc, with an empty home
folder, passed all 26 steps in 11.6 minutes.
