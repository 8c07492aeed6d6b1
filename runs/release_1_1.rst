Release 1.1 from a clean checkout
=================================

``make signoff`` was run with an empty home folder in a fresh clone of
commit 72f785d under ``/var/cache``. It synthesized release 1.0's netlist,
built its layout and views, signed it off with the project's checks, then
applied the patches in ``eco/`` to a copy of the sources, synthesized the
patched copy, ran the ECO on release 1.0's routed database to GDS, built
release 1.1's views and signed those off with the project's checks and the
ECO's equivalence. It took 55 minutes and passed:

.. code-block:: text

   SIGNOFF PASS mti: 31 passed; not applicable: lock, frozen, levels
   PASS  frozen       6 of 6 items passed, 226 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 212 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mti_eco: 32 passed; not applicable: lock, levels
   pass  no signal wire on Metal1 to Metal4 in the keep-out (0 found)
   SCAN PASS: 8 chains of 316 645 646 645 646 645 646 646 flops (4835 in all) flushed in 1946 shifts at 40 ns
   RESET PASS netlist: no unknown output in 1432 clk_core and 573 pclk cycles, 4 sweeps, 256 cells (128 nonzero),
   3014 macro and 2544 gated clock edges, 4 core resets, READY and SWEEPS 0 in the 24 reads from pclk edge 3 after the fall
   Verdict: EQUIVALENT (exit 0)
   Verdict: EQUIVALENT (exit 0)
   sign-off and project checks passed on release 1.0 and on the ECO

The lock check has nothing to compare in a clone outside the project's
folder, so it reads N/A in both configurations. It passed in the release
runs of the working copy (run record "Functional ECO for the reset
window"). Release 1.0's routed DEF and abstract, and release 1.1's routed
DEF, netlist, slow timing model, functional SDC view and feed points, are
byte for byte those of the working copy, so the committed views match.

CI (``.ci/run`` with an empty home folder, in a fresh clone of the same
commit) passed its 13 steps in 5.3 minutes, the ECO's bench and its reset
simulation among them.
