Release 1.5
===========

Release 1.5 is the layout built from commit 12ed578: the RTL, outline,
floorplan and pins of releases 1.3 and 1.4 with ``clk_core``'s tree 7 (run
record "Clock tree of release 1.5"). ``make`` rebuilt it from the frozen RTL
and the changed clock scripts, and the figures of ``runs/signoff.csv`` were
recorded on it (``signoff run signoff/mti.toml --record``, SIGNOFF PASS,
31 passed, at commit 96f22a1, whose layout inputs equal those of 12ed578).

Release run
-----------

``signoff run signoff/mti.toml --release`` in the working copy at commit
12ed578 passed (excerpt); the commits after it change documents only:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  slack        39 of 39 items passed, 369 s
   PASS  clocks       16 of 16 items passed, 600 s
   PASS  power        4 of 4 items passed, 930 s
   PASS  gatesim      24 of 24 items passed, 1090 s
   PASS  lvs          11 of 11 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 1286 s
   PASS  rtl          7 of 7 items passed, 1300 s
   PASS  mutants      2 of 2 items passed, 1393 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 292 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mti: 32 passed; not applicable: frozen, levels

``signoff/pending`` is empty. The equivalence and RTL checks hold the new
netlist, with its moved gates, dummy loads and trim loads, to the frozen RTL,
and the structure check accepts the open outputs of the loads. The mutation
check keeps release 1.4's three survivors. Sign-off's figures against
release 1.4: clock skew 0.132 ns (0.191), clock slew 85 ps (86), setup slack
+1.569 ns (+1.663), hold slack +0.021 ns (+0.046), workload power 66.11 mW
(65.86) with 8.21 mW in the clock network (7.92), static drop on VDD 0.093%
(0.152%).

The same layout passed every project check and the scan and reset
simulations of the routed netlist in the working copy:

.. code-block:: text

   pass  clk_core_mean_slow         1.600     1.580
   pass  clk_core_skew_slow         0.150     0.138
   pass  clk_core_skew_fast         0.100     0.066

Clean checkout
--------------

``make signoff`` was run with an empty home folder in a fresh clone of
commit 5b157ac under ``/var/cache``, with only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PDK``, ``PYTHON_EXE``, ``TERM`` and ``TMPDIR`` kept from the
environment. It synthesized the netlist, built the layout and views, signed
it off, and ran the project's checks and every simulation and proof of the
Makefile's list, in 48.5 minutes (beside the extra DRC rules below), and
passed:

.. code-block:: text

   SIGNOFF PASS mti: 31 passed; not applicable: lock, frozen, levels
   pass  clk_core_mean_slow         1.600     1.580
   pass  clk_core_skew_slow         0.150     0.138
   pass  clk_core_skew_fast         0.100     0.066
   SCAN PASS: 8 chains of 316 645 646 645 646 645 646 646 flops (4835 in all) flushed in 1946 shifts at 40 ns
   RESET PASS netlist: no unknown output in 3164 clk_core and 1265 pclk cycles, ...
   BENCH PASS: 26 of 26 runs passed
   STAGES PASS: 11 12 13 14
   WRAP PASS: 12 checkpoints
   FORMAL PASS: the mutant drives every pin of the average memory as the original does
   FORMAL PASS: the estimator's cells start even and alternate at CORDIC_STAGES 10 11 12 13 14
   FORMAL PASS: every set that reaches the core is one whole commit snapshot, and the last commit arrives
   sign-off and project checks passed

The lock is not applicable there, since a clone has no locked copy beside
it. ``signoff/pending`` is empty, so the clock report lists no miss. The
routed DEF, the netlist, the feed points, the LEF, both Liberty models and
both SDC views came out byte for byte as in the working copy. The SPEF files
differ only in their date line, and the GDS only in the time stamps of its
library and structure records.

``.ci/run`` in another fresh clone of commit 5b157ac, with an empty home
folder, passed all 26 steps in 15.5 minutes, beside the extra DRC rules.

Extra DRC rules
---------------

``make extra-drc`` ran once on release 1.5's GDS (the file that the record
and release runs checked), in the background beside the clean checkout's
``make signoff`` and CI. It took 2 hours 2 minutes and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7310 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL mti_extra (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 862 KLayout rules", and every job's log that counts
its markers ends with "Number of DRC errors for maximum rule set: 0".
