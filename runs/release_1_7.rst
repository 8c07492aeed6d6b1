Release 1.7
===========

Release 1.7 is release 1.6's layout (commit 052bf13: RTL ID 0x4D544902,
floorplan, pins and clock tree unchanged) with its hand-off set mended
where the drop-in trial showed faults (run record "Drop-in trial", review
rows DR78 to DR84): the abstract covers TopMetal1 over the block, the
timing models come in one pair for each mode, the block's GDS has the kit
SRAMs' pin markers on the grid, and the views hold the routed DEF for the
decap cells that LVS needs. It is not signed off: sign-off ends in SIGNOFF
OPEN with release 1.6's power goal, 63.71 mW against 63.5 mW, still in
``signoff/pending``. The layout is unchanged, so the power figure is release
1.6's. Release 1.5 stays the signed-off release.

Sign-off
--------

``make signoff`` from a clean clone of commit cbff23a, with an empty home
folder, took 54 minutes. It rebuilt the layout and the views, which equal
the committed ones, and every project check, simulation and proof passed
(excerpt):

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  slack        39 of 39 items passed, 650 s
   PASS  drc          3 of 3 items passed, 1350 s
   PASS  lvs          11 of 11 items passed, 1787 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail power_mw: 63.709 (at most 63.5) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN mti (not signed off): 31 passed; open: goals; not applicable: frozen, levels
   sign-off and project checks passed

``rebuilt`` now compares eight views, the two shift models among them.
``record`` passes against ``runs/signoff.csv`` as recorded on release 1.6,
since the layout and its figures did not change.

The drop-in trial
-----------------

In the same checkout, ``make trial-views trial-route trial-checks
trial-timing trial-drc trial-pictures`` ran at commit cbff23a, and ``make
trial-lvs`` after the checkout moved to commit b1a3016, whose commits add
the LVS target and scripts and the DEF to the views and change nothing that
sign-off reads. The first LVS run there, at commit c97bd9b, matched the
netlists but failed for want of a report, which the deck had written away
from its run folder; commit b1a3016 gives the deck absolute paths. The
trial's route came out byte for byte equal to the working tree's, and so
did its timing table and layout picture.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - committed views against ``make views``
     - equal
     - 
   * - route
     - no overflow, 0 router violations
     - 30 s
   * - chip shapes inside the block's outline
     - none but 457 landings, 171 pin-access and 115 monitor shapes
     - 7 s
   * - TopVia2 landings against the feed points
     - 457 of 457, 5 cuts each
     - 3 s
   * - TM2.bR
     - held, smallest spacing of a wide line 7.6 um
     - 3 s
   * - room in the keep-out
     - 1,906 signal and 68 supply stacks
     - 5 s
   * - timing, models against flat, 8 sessions
     - within 5 ps, no model optimistic by more than 2 ps, every path met
     - 3 min
   * - kit's DRC, main rules
     - 590 rules, 0 markers
     - 41 min
   * - LVS, kit's deck
     - match: 58 circuits compared, 0 mismatches, every pin of the SRAMs (353, 349) and the monitor stand-in (9) matched by name
     - 34 min

Release 1.6 against 1.7
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6
     - 1.7
   * - chip wire on TopMetal1 inside the block's outline in the trial
     - 13.1 mm on 17 nets (the abstract with TopMetal1 opened, ``make
       test-trial-layers``)
     - 26 um of pin access on 6 nets
   * - ``rst_core_n`` setup slack through the functional model, slow
     - -0.454 ns (flat +6.571 ns)
     - +6.548 ns (flat +6.548 ns)
   * - off-grid markers in the merged GDS
     - 5,120
     - 0
   * - LVS of a chip with the hand-off netlist alone
     - fails on 29,593 decap cells
     - matches with the DEF's decap cells
   * - power, setup, hold, skew
     - 63.71 mW, +0.689, +0.075, 0.105 / 0.067 ns
     - unchanged

Not run or open
---------------

* ``signoff run --release`` was not run, since the power goal is open.
* The kit's extra DRC rules were started once on the trial's merged GDS of
  an earlier route of this round, before the monitor stand-in's VSS pin
  moved, and had not finished after 2.5 hours, when the release was made.
  No extra-rule result is given for the merged layout, and none for the
  block's GDS of release 1.7, whose drawn layers equal release 1.6's (862
  extra rules, 0 markers, run record "Release 1.6").
* The refusals of the trial's checks ran in the working tree, not in the
  clean checkout (``make test-trial``).
