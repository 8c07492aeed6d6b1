Drop-in trial
=============

The hand-off set of release 1.6 was placed, powered, routed, checked and
timed in a chip context of its own, as a chip team would use it, and each
fault that the trial showed was fixed in the block's scripts or views and
the trial run again. The context is an assumption made for the trial, not
a chip design (integration notes, section "Drop-in trial"): a die of 5,160
x 2,160 um with the block at (201.6, 302.4) um in its own orientation, the
neighbours as chip pins at the places that the pin plan assumes (the echo
source 202 um west, the plot extractor 2,628 um east, the APB master 304 um
north, the tester's scan pins on the edges beyond the block's), a TopMetal2
grid of 10 um straps, one VDD and one VSS in every 200 um, a process monitor
stand-in of 160 x 160 um in the keep-out, and two buses of eight wires
across the block, west to east and north to south. ``make trial`` builds it
from ``views/`` and from the GDS, netlist and SPEF of ``make views``; its own
inputs are ``tests/cases/trial_*``.

.. image:: trial_layout.png
   :width: 720

.. image:: trial_keepout.png
   :width: 480

The first picture is the whole trial, the block in light blue with its
TopMetal1 straps, the chip's TopMetal2 straps across the die, the video
wires to the east edge, the bus that crosses the block on TopMetal2 and the
one that goes round its east side. The second is the keep-out, with the
monitor stand-in, its VDD stack under the chip's VDD strap and its VSS stack
with its branch up to the VSS strap, its signal wires rising in the window
over its pins and leaving west on TopMetal2, the chip's blockages over the
rest of the keep-out, and the block's TopMetal1 straps beside it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - What it showed
   * - 1, the abstract as it was
     - none
     - route clean, but 15.6 mm of 13 nets on TopMetal1 over the block
       (layer check: 40 shapes); 1,536 minimum-cut violations at the
       monitor's supply stacks, built of single-cut vias in wide metal
   * - 2
     - the abstract covers TopMetal1 (DR78); cut arrays in the stacks
     - TopMetal2 keeps 301,432 tracks of global capacity, as in run 1; the
       west to east bus still goes round the block, led by repeaters that
       a repair for a 600 um wire length put off the block
   * - 3
     - bus pins on TopMetal2 and its buffers at its pins; repair by slew
       and capacitance only
     - the bus crosses the block on TopMetal2; the north to south bus goes
       round its east side
   * - 4, merged checks
     - kit's DRC and LVS on the merged GDS
     - 5,120 off-grid markers (metal1_pin_Offgrid) in the kit's SRAM
       layouts inside the block (DR83), 10 NW.b markers between the chip's
       repair buffers; TopVia2 landings 5 um off the feed points; LVS
       matched once the block's decap cells were taken from its DEF, which
       the hand-off set lacked (DR84)
   * - 5
     - the block's GDS puts the SRAMs' pin markers on the grid; the chip
       pads its cells; the straps are centred on the feed points
     - one bus wire passes the keep-out on Metal5 and TopMetal1, beside the
       block's wires there (layer check: 9 shapes)
   * - 6
     - blockages keep the keep-out for the monitor but for a window over
       its signal pins
     - 8 tracks of global overflow where the monitor's VSS branch on
       TopMetal2 stood across its signal wires
   * - 7, release
     - the monitor's VSS pin at its east side
     - no overflow, no router DRC, every check passed, LVS matched
   * - timing
     - model against flat, both corners and modes
     - the models' reset arcs held the test bypass: in the functional mode
       ``rst_core_n`` read -0.454 ns through the model where the flat block
       has +6.571 ns; with the block's own bound the model read 1.42 ns
       optimistic in shift (DR80); the SDC views' clock arrivals counted
       the port's driving cell (DR81); the timer dropped coupling
       capacitors at the block's ports in flat timing (DR82)

Results of the release run
--------------------------

Route (``build/trial/route.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   TopMetal1         221352             4            0.00%             0 /  0 /  0
   TopMetal2         301426          3473            1.15%             0 /  0 /  0
   Total          9722091         31157            0.32%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Checks (``make trial``):

.. code-block:: text

   pass  TM2.bR: every pair at least 5 um apart
   pass  no chip shape on Metal1 to TopMetal1 inside the block's outline but landings, pin access and the monitor's own
   pass  every one of 457 feed points has its landing
   pass  room for the monitor's 6 signal and 2 supply stacks
   build/trial/gds/drc/trial_chip_trial_chip_full.lyrdb: 590 rules, 0 markers
   pass  no DRC marker
   model within 10 ps of flat at every port, 8 sessions

LVS by Magic's extraction and Netgen (``make trial-lvs-netgen``, in the
working tree on the release's merged GDS), with the block dissolved one
level into the chip, cross-checks the kit's deck: 51,424 devices and 51,831
nets on each side, every pin of the SRAMs (353 and 349), the monitor (8)
and the chip (209) matched, "Circuits match uniquely", in 25 minutes. On
the copy with ``apb_pwdata[0]`` and ``apb_paddr[11]`` shorted at the block's
edge it reports the two merged into one net and fails.

Timing, worst slack by port group in ns, model / flat:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow, functional
     - Hold, slow, functional
     - Setup, fast, functional
     - Hold, fast, functional
   * - echo in
     - 4.026 / 4.026
     - 0.412 / 0.412
     - 5.023 / 5.023
     - 0.144 / 0.145
   * - video out
     - 4.421 / 4.421
     - 1.235 / 1.238
     - 5.890 / 5.891
     - 0.426 / 0.426
   * - APB in
     - 7.246 / 7.247
     - 1.490 / 1.495
     - 10.942 / 10.944
     - 0.152 / 0.152
   * - APB out
     - 8.821 / 8.826
     - 1.568 / 1.568
     - 11.525 / 11.527
     - 0.214 / 0.213
   * - scan in
     - 4.654 / 4.654
     - 0.459 / 0.460
     - 6.289 / 6.288
     - 0.126 / 0.127
   * - scan out
     - 3.969 / 3.967
     - 0.776 / 0.775
     - 6.108 / 6.108
     - 0.165 / 0.165
   * - resets
     - 6.548 / 6.548
     - not timed
     - 6.939 / 6.939
     - not timed

In scan shift the same groups have 22.0 ns or more of setup slack and the
same hold slack. Across all eight sessions the largest difference at a
single port is +2 ps (model optimistic, ``scan_out[5]`` setup), and the
largest at a group's worst path -5 ps (model pessimistic).

What failed or went unchecked
-----------------------------

* The monitor stand-in has no devices, and its real pins are not known, so
  LVS checks only that its pins reach the chip's wires and supply.
* The chip's wires over the block were extracted without the block's own
  wiring below them, since the chip's extraction sees only the abstract;
  the block's extraction likewise never saw the chip's TopMetal2 above it.
* The buses and the monitor's wires carry no constraints and were not
  timed. Eighteen APB inputs have no load in the block and no arc in the
  models (``apb_penable``, ``apb_paddr[1:0]``, ``apb_pwdata[31:17]``).
* The chip's own via cells share names with the block's. The merge checks
  that the block's cell is unchanged, which holds here because the shapes
  are equal, but a merge that joins cells by name could change the block if
  they differed.
* The kit's density rules were not run, and the trial carries no fill.
* The kit's extra DRC rules did not finish on the merged GDS in this round
  (run record "Release 1.7").
* LVS compares the kit's SRAMs at their pins, since the kit's deck does not
  match their layouts to the kit's own netlists inside.
