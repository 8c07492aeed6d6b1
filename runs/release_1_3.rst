Release 1.3 from a clean checkout
=================================

Release 1.3's layout is built from commit bc0ea76; the commits after it up
to 83b37ac add the views, recorded figures, checks' targets, documents and
run records, and change no input of the layout.

Recording and release runs
--------------------------

``signoff run signoff/mti.toml --record`` on the layout in ``build/final``
ended in SIGNOFF PASS (31 passed; record not applicable) and wrote the
figures into ``runs/signoff.csv``. ``signoff run signoff/mti.toml
--release`` in the working copy at commit 11fed85 then passed (excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 183 s
   PASS  slack        39 of 39 items passed, 184 s
   PASS  lvs          11 of 11 items passed, 883 s
   PASS  drc          3 of 3 items passed, 1136 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 221 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mti: 32 passed; not applicable: frozen, levels

``signoff/pending`` holds the two misses of the project's own clock report,
``clk_core_skew_slow`` (0.197 ns against 0.15 ns) and ``clk_core_skew_fast``
(0.121 ns against 0.10 ns), each with its cause. They are keys of the
project, not of the sign-off, which judged every one of its own checks. The
goals hold the workload power (65.86 mW, at most 66.6) and the clock power
(7.92 mW, at most 8.8).

An earlier recording run, on the first pin plan with the scan ports on the
south edge, was stopped after its slack check failed hold at the fast corner
by 0.040 ns (run record "Pin plan").

Clean checkout
--------------

``make signoff`` was run with an empty home folder in a fresh clone of
commit 83b37ac under ``/var/cache``, with only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` kept from the environment. It
synthesized the netlist, built the layout and views, signed it off and ran
the project's checks, in 39 minutes, and passed:

.. code-block:: text

   SIGNOFF PASS mti: 31 passed; not applicable: lock, frozen, levels
   pass  echo: 35 pins on the west edge, Metal3, from 669.900 um, as planned
   pass  clk_core: 1 pin on the west edge, Metal3, from 700.140 um, as planned
   pass  apb: 82 pins on the north edge, Metal2, from 263.040 um, as planned
   pass  clk_core_mean_slow         1.600     1.490
   MISS  clk_core_skew_slow         0.150     0.197  listed in signoff/pending
   pass  pclk_mean_slow             0.780     0.638
   pass  pclk_skew_slow             0.060     0.045
   MISS  clk_core_skew_fast         0.100     0.121  listed in signoff/pending
   SCAN PASS: 8 chains of 316 645 646 645 646 645 646 646 flops (4835 in all) flushed in 1946 shifts at 40 ns
   RESET PASS netlist: no unknown output in 1432 clk_core and 573 pclk cycles, 4 sweeps, 256 cells (128 nonzero),
   3014 macro and 2544 gated clock edges, 4 core resets, READY and SWEEPS 0 in the 24 reads from pclk edge 3 after the fall
   sign-off and project checks passed

The lock check has nothing to compare in a clone outside the project's
folder, so it reads N/A there; it passed in the release run above. The
routed DEF, the routed netlist, the feed points, the abstract, both timing
models and both SDC views came out byte for byte those of the working copy,
so the committed views match the rebuild. The GDS differs from the working
copy's only in the time stamps of its structure headers (1,620 bytes in
place, same length).

CI (``.ci/run`` with an empty home folder, in a fresh clone of commit
c451bed) passed its 10 steps in 7.6 minutes, the floorplan check with every
pin at its planned place and its refusal of a pin moved by one track among
them.

Not run in the clean checkout: the kit's extra DRC rules, which ran on the
working copy's GDS (run record "Extra DRC rules"), and the equivalence of the
routed netlist by the project's own target (sign-off's ``equiv`` and ``rtl``
checks passed).
