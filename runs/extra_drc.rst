Extra DRC rules
===============

The kit's KLayout deck for SG13G2 has a main rule set and an extra one. The
extra set adds the latch-up rules, minimum metal area, via endcaps and via
arrays, metal slits, fill shapes, and the rules of the special devices, pads
and seal ring. Sign-off leaves the extra set out for this block, because a
release run of over 10,000 cells drops it and ``signoff/mti.toml`` turns it
off as well. Included configuration files cannot override one another, so
``signoff/mti_extra.toml`` repeats the design files and macros of
``signoff/mti.toml`` and keeps the extra rules. It must be run without
``--release``.

Release 1.9
-----------

``make extra-drc`` ran once on release 1.9's GDS in the working tree (the
layout of the RTL of commit 5e56ab4; the file equals the clean checkout's of
commit 405b926 in every record but the BGNLIB and BGNSTR time stamps), in
the background beside that checkout's ``make signoff``, the drop-in trial
and CI. It took 2 hours 33 minutes and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9192 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL mti_extra (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 862 KLayout rules". Each of the six jobs of the
extra set ends with "Number of DRC errors for maximum rule set: 0", and none
of the nine report files holds an item.

Release 1.8
-----------

``make extra-drc`` ran once on release 1.8's GDS in the working tree (the
layout of the RTL of commit ce2eb5b; the file equals the clean checkout's of
commit 1032f82 in every record but the BGNLIB and BGNSTR time stamps), in
the background beside that checkout's ``make signoff``, the drop-in trial
and CI. It took 2 hours 35 minutes and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9278 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL mti_extra (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 862 KLayout rules". Each of the six jobs of the
extra set ends with "Number of DRC errors for maximum rule set: 0", and none
of the nine report files holds an item.

Release 1.3
-----------

``make extra-drc`` ran once on release 1.3's GDS (layout of commit bc0ea76,
the file that the recording and release runs checked), in the background
beside the release run and the clean checkout's ``make signoff``. It took
1 hour 33 minutes and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5564 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL mti_extra (not signed off): 1 passed; not run: lock, design, ...

The deck item again reads "ran 862 KLayout rules". Every job's log ends
with "Number of DRC errors for maximum rule set: 0", and none of the nine
report files holds an item. Density was not checked, as on the releases
before.

Release 1.2
-----------

``make extra-drc``, which runs ``signoff run signoff/mti_extra.toml --only
drc -j 4 --out build/signoff/extra_drc``, ran once on release 1.2's GDS
(layout of commit 11836b5, the same file that the release run checked), in
the background beside the release and recording runs. It took 1 hour
54 minutes and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6849 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL mti_extra (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 862 KLayout rules", against 590 rules in the
release run, whose note says that the extra rules were left out. Every job's log ends with
"Number of DRC errors for maximum rule set: 0", and none of the nine report
files holds an item, so no rule was broken and no marker needs a place or a
cause.

.. list-table:: KLayout jobs on release 1.2's GDS, as each printed at its end
   :header-rows: 1

   * - Job
     - Rules
     - Minutes
     - Memory (GB)
   * - extra4
     - LU.c, LU.c1
     - 109.1
     - 2.2
   * - extra0
     - every extra rule not listed in another job
     - 76.4
     - 4.0
   * - extra1, extra2, extra3
     - LU.a, LU.d, LU.d1
     - 12.3, 12.3, 12.7
     - 1.2, 1.5, 1.8
   * - extra5
     - metal, via and slit rules
     - 6.6
     - 2.4
   * - front, back, wells
     - main rule set
     - 6.5, 6.1, 7.7
     - 2.7, 2.0, 1.8

LU.c took 109 of its 360 minutes (``patience = 2``). The groups of extra
rules are those of the run on release 1.1 below; fill, pads, the seal ring,
MIM capacitors and the special devices had nothing to judge here either.

Release 1.1
-----------

The first run of the extra rules, before release 1.2 was laid out, was on
release 1.1's GDS (layout of commit e1011c2), to learn the run time and any
marker in advance.

Run on release 1.1
~~~~~~~~~~~~~~~~~~

The routed GDS, DEF and netlist of release 1.1 were copied into
``build/final``, and its synthesized netlist into ``build/synth``. The run
read only the GDS, the DEF and ``design.json`` (the inputs listed in its
``report.json``). ``make extra-drc``, which runs ``signoff run
signoff/mti_extra.toml --only drc -j 4 --out build/signoff/extra_drc``, was
started in the background and took 1 hour 49 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6562 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL mti_extra (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 862 KLayout rules", against 590 in the release run
of the same layout, and it carries no note that the extra rules were left
out. Every extra rule reported ``0 error(s)`` in its job's log, and none of
the report files in ``build/signoff/extra_drc/drc`` holds a marker.

.. list-table:: Drc check on release 1.1's layout
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time (s)
   * - ``signoff/mti_eco.toml --release`` (run record "Functional ECO for the reset window")
     - 590
     - 0
     - 1127
   * - ``signoff/mti_extra.toml --only drc``, this run
     - 862
     - 0
     - 6562

With more than two threads, sign-off splits the extra deck into six KLayout
jobs of one core each. On this die they and the three jobs of the main set
ran four at a time. The times and memory below are those that each job printed at its
end. The first five minutes went to reading the layout and comparing the
GDS with the DEF.

.. list-table:: KLayout jobs
   :header-rows: 1

   * - Job
     - Rules
     - Minutes
     - Memory (GB)
   * - extra4
     - LU.c, LU.c1
     - 104.3
     - 2.2
   * - extra0
     - every extra rule not listed in another job
     - 71.8
     - 4.0
   * - extra2
     - LU.d
     - 13.0
     - 1.4
   * - extra1
     - LU.a
     - 12.4
     - 1.2
   * - extra3
     - LU.d1
     - 12.2
     - 1.8
   * - extra5
     - metal, via and slit rules
     - 7.0
     - 2.4
   * - front, back, wells
     - main rule set
     - 7.0, 6.4, 6.6
     - 2.7, 2.0, 1.7

The whole run used 4.1 CPU hours. Samples of the process tree every
30 seconds gave a peak of 12.6 GB, while four jobs and sign-off's own
process ran together. The largest single process held 4.9 GB.

Each job has a time-out of 180 minutes on this die, and LU.c used 104 of
them. ``patience = 2`` was added to ``signoff/mti_extra.toml`` after this
run to give a larger layout room; the run on release 1.2 used it.

Markers on release 1.1
~~~~~~~~~~~~~~~~~~~~~~

No rule was broken, so no marker needs a place or a cause. The table counts
the extra rules by group. Fill, pads, the seal ring, MIM capacitors and the
special devices do not occur in this block's GDS (it has no metal fill and
nothing on the pad, seal-ring or MIM layers), so their rules had nothing to
judge. The other groups checked the standard-cell area, the routing and the
power grid.

.. list-table:: Extra rules by group, release 1.1
   :header-rows: 1

   * - Group
     - Rules
     - Markers
   * - Latch-up (LU)
     - 5
     - 0
   * - Metal area and enclosure, via arrays and endcaps (M1 to M5, V1 to V4)
     - 23
     - 0
   * - Metal slits (Slt)
     - 44
     - 0
   * - Front end (NW, PWB, NBL, Act, TGO, Gat, pSD, nSDB, EXTB, Sal, Cnt, CntB)
     - 79
     - 0
   * - Fill shapes (AFil, GFil, M1Fil to TM2Fil)
     - 30
     - 0
   * - Special devices (npn, Rsil, Rppd, Rhi, nmosi, Sdiod, MIM)
     - 44
     - 0
   * - Pads, seal ring and LBE
     - 47
     - 0

Not checked
-----------

- The inside of the five SRAM macros. Sign-off treats the kit's macros as
  black boxes and checks only the wiring around them and their pins.
- Density, because ``decks.density`` is not set and the block has no fill.
- LVS, Magic's rules and every other check, since the run was limited to
  ``--only drc``.
- The block inside a chip: no merged DRC of the chip's routes against the
  block's GDS has run.
