Release 1.0 from a clean checkout
=================================

``make signoff`` was run with an empty home folder in a fresh clone of the
commit 01fcd9d, which release 1.0 is, under ``/var/cache``. It synthesized the
netlist, built the layout, the hand-off views and the feed points, ran
``signoff run signoff/mti.toml`` and then the project's own checks. It took
28 minutes and passed:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 112 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mti: 31 passed; not applicable: lock, frozen, levels
   all checks passed
   pass  VDD Metal5: 0.1293 mA of 1.240 mA (10.4%, 0.62 um)
   setup: 66 paths to data pins, worst slack 2.228 ns
   hold: 66 paths to data pins, worst slack 0.512 ns
   SCAN PASS: 8 chains of 316 645 646 645 646 645 646 646 flops (4835 in all)
   flushed in 1946 shifts at 40 ns
   RESET PASS netlist: no unknown output in 1047 clk_core and 418 pclk cycles
   sign-off and project checks passed

The lock check has nothing to compare in a clone outside the project's
folder, so it reads N/A there. It passed in the release run of the working
copy (run record "Sign-off at the chip's conditions"). The routed DEF, the
abstract, the slow timing model and both SDC views of the clone are byte for
byte those of the release run, so the committed views match.

The first clean run, of commit 37be019, failed the faults check. The fault
of the floorplan check damages ``build/place/mti.def``, which a clean
checkout wrote only in the floorplan check after the sign-off command:

.. code-block:: text

   ERROR faults       4 of 5 items passed, 27 s
           error flipped_macro: the command fails without the fault: no layout
           build/place/mti.def

The sign-off target now waits for the placed DEF (01fcd9d), and release 1.0
was named by that commit before this run. The layout and every other check were
the same in both runs.
