Release 1.6
===========

Release 1.6 is the layout built from commit 052bf13: release 1.5's RTL (ID
0x4D544902), outline, floorplan and pins, with clock gates inferred from the
registers' enables and built into ``clk_core``'s tree 7 (run record "Power
of release 1.6"). ``make`` rebuilt it from the frozen RTL and the changed
synthesis, constraints and layout scripts, and the figures of
``runs/signoff.csv`` were recorded on it (``signoff run signoff/mti.toml
--record`` at commit 5717f8b, whose layout inputs equal those of 052bf13).
It is not signed off: its workload power misses the target of 63.5 mW, and
release 1.5 stays the signed-off release (run record "Release 1.5").

Sign-off
--------

The recording run ended in SIGNOFF OPEN, with every check passed but the
power goal, which ``signoff/pending`` lists (excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  crossings    6 of 6 items passed, 119 s
   PASS  slack        39 of 39 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  clocks       16 of 16 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 276 s
   PASS  mutants      2 of 2 items passed, 276 s
   PASS  power        4 of 4 items passed, 382 s
   PASS  rtl          7 of 7 items passed, 658 s
   PASS  routing      6 of 6 items passed, 715 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  lvs          11 of 11 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1029 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail power_mw: 63.709 (at most 63.5) [open: ...]
   PASS  faults       7 of 7 items passed, 348 s
   SIGNOFF OPEN mti (not signed off): 30 passed; open: goals

``signoff run signoff/mti.toml --release`` was not run on release 1.6: its
bars admit no open item, and the power goal is open. The equivalence and
RTL checks hold the gated netlist, its moved gates, bank buffers, taps of
gates and trim loads to the frozen RTL, with the same share of compare
points left to random cycles as in release 1.5 (579 of 16,064 against 594).
The mutation check counts two survivors of its draw, of release 1.5's three.
Sign-off's figures against release 1.5: clock skew 0.100 ns (0.132), clock
slew 126 ps (85, limit 150), setup slack +0.689 ns (+1.569), hold slack
+0.075 ns (+0.021), workload power 63.71 mW (66.11) with 8.53 mW in the
clock network (8.21), static drop 0.098% on VDD (0.093%) and 0.091% on VSS.

Clean checkout
--------------

``make signoff`` was run with an empty home folder in a fresh clone of
commit 3c6bcb5 under ``/tmp``, with only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PDK``, ``PYTHON_EXE``, ``TERM`` and ``TMPDIR`` kept from the
environment. It synthesized the netlist, built the layout and views, ran the
sign-off and every project check, simulation and proof, and ended with "sign-off
and project checks passed" in 55.5 minutes:

.. code-block:: text

   SIGNOFF OPEN mti (not signed off): 30 passed; open: goals; not applicable: lock, frozen, levels
   SCAN PASS: 8 chains of 316 645 646 645 646 645 646 646 flops (4835 in all) flushed in 1946 shifts at 40 ns
   RESET PASS netlist: no unknown output in 3164 clk_core and 1265 pclk cycles, ...
   BENCH PASS: 26 of 26 runs passed
   STAGES PASS: 11 12 13 14
   sign-off and project checks passed

The lock check is not applicable in a clone, which has no locked copies
beside it; in the working copy it passed. The routed DEF and netlist, the
feed points, the LEF, both Liberty files and both SDC views came out
byte-identical to those of the working copy, the SPEF files differ only in
their date line, and the GDS only in its time stamps. The record check
found every recorded figure again (17 of 17). The scan flush and the
four-state reset simulation ran on the routed netlist, whose gated clocks
the reset simulation saw on 111,264 edges with no unknown output.

Release 1.5 kept
----------------

Release 1.5 stays the signed-off release and was built again at its own
commits in this session:

* ``make signoff`` in a fresh clone of commit 3c564dd, with an empty home
  folder and the same environment: SIGNOFF PASS (31 passed; lock not
  applicable in a clone) and every project check, simulation and proof, in
  55.5 minutes.
* ``signoff run signoff/mti.toml --release`` in a working tree of commit
  12ed578 beside the project: SIGNOFF PASS, 32 passed (the lock
  included), in 22 minutes, with every recorded figure found again (record 17
  of 17). A first attempt failed the fault check only because that tree
  lacked the placed DEF, which ``make final`` does not write; ``make
  build/place/mti.def`` wrote it from the placed database and the run was
  repeated.

CI
--

``.ci/run`` in a fresh clone of commit 5717f8b with an empty home folder
passed its 26 steps in 15.5 minutes.

Extra DRC
---------

``make extra-drc`` (the kit's extra rules, ``signoff/mti_extra.toml --only
drc``) on release 1.6's GDS, whose checksum equals that of the clean
checkout's layout up to its time stamps and that of the recorded run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8462 s
           note: density was not checked
   SIGNOFF PARTIAL mti_extra (not signed off): 1 passed; not run: ...

The deck ran 862 rules with no marker, in 2 hours 21 minutes beside the
other runs of this round. The macros stay black boxes, as in every earlier
run.

What was not run
----------------

* ``signoff run --release`` on release 1.6, for the reason above.
* No ATPG, no density check or metal fill, no merged chip DRC and no
  chip-level route, as for release 1.5.
