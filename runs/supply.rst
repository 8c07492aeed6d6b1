Supply at the chip's conditions
===============================

The first sign-off (run record "Sign-off of the frozen design") passed on
figures that the chip would not see. Its power added 45.6 mW of SRAM power
from the datasheets on top of the macros' Liberty, its static drop fed
every TopMetal1 strap along its whole length, and the block carried no
decap. This record covers the three changes made for that, at commit
9aa66b7, and the layout that they gave.

Macro power
-----------

The configuration set ``macro_mw`` to 9.7 mW for each 1024x64 macro and
6.8 mW for the 256x64 one, on the belief that their Liberty gave no power.
It does. The kit's typical Liberty of both macros carries internal power on
``A_CLK`` and the address, data and control pins (about 92 pJ a read and
111 pJ a write for the 1024x64), and a leakage of 792 nW and 198 nW, which
equal the leakage in the datasheets (section Power Characteristics). Since
the Liberty lacks nothing that the datasheet gives, ``macro_mw`` is gone.
``signoff run --only power,ir`` on the old layout (``build/so_ir1``) and on
the new one (``build/so_ir2``):

.. list-table:: Workload power at the typical corner (mW)
   :header-rows: 1

   * - Group
     - First sign-off
     - Liberty alone, old layout
     - Liberty alone, with decap
   * - clock network
     - 8.82
     - 8.82
     - 8.82
   * - registers
     - 22.84
     - 22.84
     - 22.84
   * - logic
     - 10.07
     - 10.07
     - 10.09
   * - SRAM macros
     - 70.49
     - 24.89
     - 24.89
   * - total
     - 112.21
     - 66.61
     - 66.64

The 70.5 mW of the first sign-off are the 24.9 mW of the Liberty plus the
45.6 mW that were added, so the access energy was counted twice. Leakage
rose from 13 uW to 36 uW with the decap cells.

Static drop at the chip's feed points
-------------------------------------

The specification now assumes a chip grid of TopMetal2 straps 10 um wide,
one VDD and one VSS in every 200 um, and ``scripts/feed_points.py`` writes a
source at each crossing with a TopMetal1 strap of the same net into
``signoff/mti.feed.toml``: 240 points on VDD and 217 on VSS. Sign-off's IR
item reads them as ``power.sources``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 426 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources;
           VSS at the 217 points of power.sources
   ir_drop_pct=0.0736 ir_drop_mv=0.883

.. list-table:: Static drop, worst instance
   :header-rows: 1

   * - Feed and power
     - VDD
     - VSS
   * - every strap along its length, 112.2 mW (first sign-off)
     - 0.077%
     - 0.055%
   * - chip grid crossings, 66.6 mW, old layout
     - 0.073%
     - 0.063%
   * - chip grid crossings, 66.6 mW, with decap
     - 0.074% (0.88 mV)
     - 0.063% (0.76 mV)

The block leaves 2.93% of the 3% to the chip, far more than the two thirds
that the specification asks, so the grid was not strengthened. The flow's
own final report reads 1.74% on VDD and 1.04% on VSS. That analysis feeds
the net at its default bump pattern (140 um pitch, one bump in three) and
uses the default activity at the slow corner (182 mW), so it is not the
hand-off figure.

The kit's technology LEF gives DC current limits per layer and per via cut,
the same as the SG13G2 Process Specification, section Maximum Current
Densities (11 years at 105 C). ``make current-density`` holds each segment
of the drop analysis to the limit of the narrowest wire of its layer, or of
the via with the fewest cuts on its cut layer. The largest share is on
Metal5 (0.129 mA against 1.24 mA for a 0.62 um wire, 10.4%), then Metal1
(0.044 mA against 0.44 mA, 9.9%), on the layout with decap
(``make current-density IR_DIR=build/so_release/ir``). ``make test-current-density`` scales the
currents by 20 and the check refuses them (``FAIL  VDD Metal5: 2.5860 mA of
1.240 mA``). The currents come from the typical corner's workload, not from
a worst-case activity at 105 C.

Decap
-----

The fill cell list left out decap with the comment "decap cells break rule
M1.b of the kit's deck", and no run showed it. The clock-tree step now ends
with a first drop analysis and ``insert_decap`` to a target of 1 nF, with
``sg13g2_decap_8`` at 35.5 fF and ``sg13g2_decap_4`` at 17.9 fF (``make
decap-capacitance``, a small-signal simulation with the kit's typical
models), then ``global_connect``. The router then sees the cells, and fill
takes the rest after routing.

.. code-block:: text

   [INFO DPL-0056] Placed 29738 decap cells. Total capacitance: 0.001000
   PASS  routing      6 of 6 items passed, 466 s
   PASS  drc          3 of 3 items passed, 889 s
   PASS  lvs          11 of 11 items passed, 1209 s

The kit's deck ran M1.b with no marker (``build/so_decap/drc``: 0 markers in
the front-end, back-end and well decks), so the block ships with decap:
26,573 ``sg13g2_decap_8`` and 3,165 ``sg13g2_decap_4`` cells, 0.36 mm2 and
1.0 nF. The rule had broken only for cells added after routing. Timing
barely moved:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - First sign-off
     - With decap
   * - setup, slow corner
     - 1.607
     - 1.610
   * - hold, fast corner
     - 0.032
     - 0.041

Not run: the kit's extra DRC rules and its density rules, a dynamic drop
analysis, and current limits at a worst-case activity.
