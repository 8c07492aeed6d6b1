Release 1.2 from a clean checkout
=================================

Release 1.2's layout is built from commit 11836b5; the commits after it up
to 2e9c82a add the checks, views, recorded figures and documents, and
change no input of the layout.

Release run
-----------

``signoff run signoff/mti.toml --release`` in the working copy at commit
2e9c82a, on the layout in ``build/final`` (excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 445 s
   PASS  slack        39 of 39 items passed, 448 s
   PASS  lvs          11 of 11 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 1368 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 305 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mti: 32 passed; not applicable: frozen, levels

Nothing is pending: neither ``signoff/pending`` nor ``tb/pending`` holds a
row. The goals hold the workload power (65.81 mW, at most 66.6) and the
clock power (7.93 mW, at most 8.8) beside the locked ones. The extra DRC
rules ran on the same GDS in a run of their own (run record "Extra DRC
rules").

Two earlier release runs of this layout failed. The first, on tree 4 of run
record "Designed clock distribution", failed the electrical check (one
trunk net drove nine pins) and both power goals (70.12 and 12.06 mW). The
second, on the released tree, failed two checks that were not about the
layout: ``faults``, because ``make final`` does not write the placed DEF and
the floorplan check's fault run read release 1.0's copy of it, and
``record``, because setup slack had moved from 1.610 to 1.905 ns. The placed
DEF was written again (``make build/place/mti.def``, which ``make signoff``
does on its own), and a run with ``--record`` (SIGNOFF PASS, 31 passed)
wrote the new figures into ``runs/signoff.csv``.

Clean checkout
--------------

``make signoff`` was run with an empty home folder in a fresh clone of
commit 2e9c82a under ``/var/cache``, with only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` kept from the environment. It
synthesized the netlist, built the layout and views, signed it off and ran
the project's checks, in 46 minutes, and passed:

.. code-block:: text

   SIGNOFF PASS mti: 31 passed; not applicable: lock, frozen, levels
   pass  Metal1 blockage (842.160, 764.470) to (1022.160, 944.470) um on the 5 nm manufacturing grid
   pass  Metal1 blockage centred within 5 nm of the specified point (+0.0, +1.0 nm)
   pass  clk_core:mean:slow         1.600     1.515
   MISS  clk_core:skew:slow         0.150     0.193  listed
   pass  pclk:mean:slow             0.780     0.759
   pass  pclk:skew:slow             0.060     0.037
   MISS  clk_core:skew:fast         0.100     0.160  listed
   SCAN PASS: 8 chains of 316 645 646 645 646 645 646 646 flops (4835 in all) flushed in 1946 shifts at 40 ns
   RESET PASS netlist: no unknown output in 1432 clk_core and 573 pclk cycles, 4 sweeps, 256 cells (128 nonzero),
   3014 macro and 2544 gated clock edges, 4 core resets, READY and SWEEPS 0 in the 24 reads from pclk edge 3 after the fall
   sign-off and project checks passed

The lock check has nothing to compare in a clone outside the project's
folder, so it reads N/A there; it passed in the release run above. The
routed DEF, the abstract, both timing models and both SDC views came out
byte for byte those of the working copy, so the committed views match the
rebuild.

The GDS differs from the working copy's only in the time stamps of its
structure headers (1,638 bytes in place, same length).

CI (``.ci/run`` with an empty home folder, in a fresh clone of commit
3738bab) passed its 10 steps in 9.1 minutes.

Not run in the clean checkout: the kit's extra DRC rules (run record "Extra
DRC rules"), and the equivalence of the routed netlist by the project's own
target (sign-off's ``equiv`` and ``rtl`` checks passed).
