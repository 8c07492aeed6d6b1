Designed clock distribution
===========================

Release 1.0 clocked ``clk_core`` through the tree builder's stock tree: 27 to
29 cells from the west pin to every register, 2.43 ns at the slow corner,
with 1,064 buffers and 148 inverters. Release 1.2 builds it by
``flow/clock_tree.tcl`` from the plan in the specification (section "Clock
distribution"), and balances it again on the routed block by
``flow/clock_balance.tcl``. Release 1.3 builds it again from the planned
``clk_core`` pin, with every branch leaving the trunk at its far end.
``pclk`` keeps the tree builder's tree. This record gives each tree tried,
the trees released, their figures against release 1.0 and what was not
checked. Release 1.5 replaces tree 6 by tree 7, a template tree from a hub
(run record "Clock tree of release 1.5").

How the figures were made
-------------------------

* Release 1.0 was built again from its commit (01fcd9d) in a folder of its
  own, and measured with the same reports as release 1.2, so that both
  columns of every table come from one method.
* Insertion delay and skew at the registers come from ``make clock-report``
  on the routed layout with sign-off's corner extraction: the slow corner
  with maximum RC, the fast corner with minimum RC. A register's latency is
  midway between its early and late arrival; the skew is the spread over
  all 4,519 registers of ``clk_core``, the SRAM pins aside.
* Depth, cells by kind and the clock power with the default activity come
  from ``make clock-tree-report`` on the clock step's database, with wires
  estimated from the placement.
* Workload power, slack and the hold-repair cells come from sign-off's run
  on the routed layout (power at the typical corner, with the bench's
  workload) and from the clock report's count of hold cells.
* The trees tried before the last one were judged in scratch runs on the
  placed database, with the same reports where a figure is given. The
  first three were on release 1.0's netlist, the rest on release 1.2's.

The trees tried
---------------

**1. Designed trunk and taps, leaf clusters by the tree builder.** Root,
trunk, spine with ribs, branches and taps as in the plan, and the tree
builder given the tap nets (``-clk_nets``) to fill each cluster. The builder
does not balance the trees of separate nets against each other: with wires
estimated from the placement the registers arrived between 1.07 and
1.68 ns at the slow corner. Its clusters of 300 to 400 registers took four
to six cells, two of them with a fanout of one, and a buffer level of
0.19 ns. A first call of the builder on the whole clock, meant for
``pclk``, also rebuilt ``clk_core`` below the taps and padded every
register to 2.5 ns.

**2. Own leaf clusters, taps balanced with placement estimates.** The
clusters built bottom up in groups of six under ``sg13g2_inv_8``, and every
tap delayed to the latest by chains of ``sg13g2_buf_8``, each rounded down
so that no tap passes its aim. The first routed run showed 2.22 ns mean and
0.94 ns of skew: the stock clock step's inverter repair, which runs after
the hook that built the tree, had copied every leaf inverter beside each
register it drove (6,116 clock nets where the tree had 1,559), and had
done the same to ``pclk``'s tree, whose skew rose to 0.24 ns. With both
trees built before that step and their cells kept untouched, the routed
block gave 1.433 ns mean, 0.202 ns of skew at the slow corner and 0.150 ns
at the fast one, and ``pclk`` 0.738 ns with 0.034 ns.

**3. Taps balanced with global-route estimates.** The same tree, balanced
on a global route of the whole design run inside the clock step. The
routed block came out worse: 1.493 ns mean, 0.282 and 0.189 ns of skew.
The taps that the global route showed early were not early once routed, and
their pads overshot.

**4. Balance again on the routed block.** Tree 2, then after detailed
routing the block extracted (the kit's nominal rules), and taps still early
by more than 0.05 ns given more pads in free sites, with every other cell
held and only the touched nets routed again, in up to two rounds. Routed:
1.488 ns mean, 0.177 and 0.151 ns of skew, ``pclk`` 0.757 ns with 0.058 ns.
Sign-off refused it twice: one trunk net drove nine pins against the kit's
limit of eight, and the workload's clock power was 12.06 mW (total
70.12 mW), 37% above release 1.0, since 750 leaf cells of
``sg13g2_inv_8`` put 21 fF each on the clock.

Two finer steps were tried on tree 4 and dropped: making the pad at a tap's
top cell one size weaker, or adding one strong pad, for deficits below a
pad's delay (0.192 and 0.189 ns of skew, since the steps were as large as a
pad and overshot), and taps of at most 400 um (52 taps; 0.223 ns).

**5. Released: tree 4 with leaf clusters of eight under**
``sg13g2_inv_4``, the trunk's nets kept to eight pins, and ``pclk``'s
clusters at most 80 um wide. The smaller leaf cells took the workload's
clock power to 7.93 mW; the narrower ``pclk`` clusters took its skew from
0.065 to 0.037 ns.

.. list-table:: The trees on the routed block (``make clock-report``; sign-off where a run was made)
   :header-rows: 1

   * - Tree
     - ``clk_core`` slow (ns): min / mean / max, skew
     - fast (ns): min / mean / max, skew
     - ``pclk`` slow (ns): mean, skew
     - hold cells: ``pclk``, ``clk_core``, SRAM inputs, output ports
     - other figures
   * - release 1.0, stock (1.0 netlist)
     - 2.368 / 2.431 / 2.522, 0.155
     - 0.991 / 1.033 / 1.086, 0.096
     - 0.822, 0.060
     - 1,052, 53, 210, 68
     - depth 27 to 29; 1,064 buffers, 148 inverters; setup +1.610, hold
       +0.041 ns; 66.64 mW, clock 8.82 mW
   * - 2, inverter repair after the tree (1.0 netlist)
     - 1.452 / 2.221 / 2.394, 0.943
     - not measured
     - 0.995, 0.241
     - 1,081, 316, 216, 1
     - 6,116 clock nets; no sign-off run
   * - 2 (1.0 netlist)
     - 1.300 / 1.433 / 1.502, 0.202
     - 0.549 / 0.644 / 0.699, 0.150
     - 0.738, 0.034
     - 1,056, 10, 276, 0
     - no sign-off run
   * - 3 (1.0 netlist)
     - 1.320 / 1.493 / 1.603, 0.282
     - 0.553 / 0.669 / 0.742, 0.189
     - 0.739, 0.031
     - not counted
     - no sign-off run
   * - 4 (1.2 netlist)
     - 1.392 / 1.488 / 1.569, 0.177
     - 0.585 / 0.678 / 0.737, 0.151
     - 0.757, 0.058
     - 1,069, 24, 310, 1
     - depth 11 to 15; 98 buffers, 1,355 inverters; clock power 9.81 mW
       with the default activity; sign-off: setup +1.612, hold +0.042 ns;
       70.11 mW, clock 12.06 mW; 54,030 placed cells
   * - 5, released (1.2 netlist)
     - 1.406 / 1.515 / 1.599, 0.193
     - 0.574 / 0.674 / 0.734, 0.160
     - 0.759, 0.037
     - 1,074, 8, 325, 1
     - depth 11 to 15; 115 buffers, 1,002 inverters; clock power 6.62 mW
       with the default activity; sign-off: setup +1.905, hold +0.024 ns;
       65.81 mW, clock 7.93 mW; 52,863 placed cells

Tree 1 was judged only with placement estimates and never routed. The
figures of trees 2 to 4 come from scratch layouts; where no sign-off run was
made, setup, hold and workload power were not measured.

Release 1.2 against release 1.0
-------------------------------

Release 1.0's column comes from the rebuild of its commit, release 1.2's
from the released layout; sign-off's figures from its run with
``--release`` on each (release 1.0's as recorded in ``runs/signoff.csv`` at
release 1.0).

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - Release 1.0
     - Release 1.2
   * - depth in cells, min / mean / max
     - 27 / 27.7 / 29
     - 11 / 13.2 / 15
   * - cells of the tree: buffers, inverters, gates
     - 1,064, 148, 4
     - 115, 1,002, 4
   * - insertion delay, slow (ns): min / mean / max
     - 2.368 / 2.431 / 2.522
     - 1.406 / 1.515 / 1.599
   * - insertion delay, fast (ns): min / mean / max
     - 0.991 / 1.033 / 1.086
     - 0.574 / 0.674 / 0.734
   * - skew at the registers, slow / fast (ns)
     - 0.155 / 0.096
     - 0.193 / 0.160
   * - SRAM pins against their capture registers, slow (ns)
     - -0.79 to -0.02
     - -0.32 to -0.25
   * - largest clock slew at a register, slow (ns), clock step
     - 0.055
     - 0.260
   * - clock power, default activity, typical (mW), clock step
     - 9.03
     - 6.62
   * - ``pclk`` mean insertion and skew, slow (ns)
     - 0.822, 0.060
     - 0.759, 0.037
   * - ``pclk`` mean insertion and skew, fast (ns)
     - 0.361, 0.032
     - 0.325, 0.019

.. list-table::
   :header-rows: 1

   * - Whole block (sign-off)
     - Release 1.0
     - Release 1.2
   * - clock network power in the workload, typical (mW)
     - 8.82
     - 7.93
   * - workload power, typical (mW)
     - 66.64
     - 65.81
   * - setup slack, func, slow (ns)
     - +1.610
     - +1.905
   * - hold slack, fast (ns)
     - +0.041
     - +0.024
   * - mean clock arrival at the registers, slow (ns)
     - 2.418
     - 1.501
   * - clock skew, slow (ns), sign-off's figure
     - 0.145
     - 0.184
   * - placed cells
     - 52,870
     - 52,863
   * - static drop, VDD
     - 0.074%
     - 0.095%

Hold-repair cells, by the register, macro or port that each chain feeds
(the clock report):

.. list-table::
   :header-rows: 1

   * - Hold cells at
     - Release 1.0
     - Release 1.2
   * - ``pclk`` registers
     - 1,052
     - 1,074
   * - ``clk_core`` registers
     - 53
     - 8
   * - SRAM inputs
     - 210
     - 325
   * - output ports
     - 68
     - 1

The shorter insertion delay took the hold cells at the output ports from 68
to 1, as expected: the ports' budgets count from the mean clock arrival,
and the ``video_*`` registers' arrival is now 0.9 ns earlier. The SRAM inputs
took more: release 1.0's stock tree clocked three of the five SRAMs 0.66 to
0.79 ns before their registers, and the designed tree's 0.3 ns gives the
paths into them less hold margin. Setup gained 0.30 ns, on the read path of
``u_sweep1`` that bound release 1.0. Hold at the fast corner is 17 ps lower
and still met.

.. image:: clock_tree.png
   :width: 900

The picture (``scripts/clock_picture.tcl`` on release 1.3's routed DEF)
draws the nets above the leaf clusters: the trunk from the west pin along the
middle band to the hub, the back-end gate's spine with its ribs north and
south, and the branches that run from the hub back west to the front-end and
settings gates and the free registers in the north-west.

Release 1.3: branches from the hub
----------------------------------

The pin plan moved ``clk_core`` 175 um north, onto the trunk's line, and
rebuilt the layout, so tree 5 was first built again by the same script from
the new pin. Its routed skew came out at 0.201 ns at the slow corner and
0.158 ns at the fast one, as in release 1.2.

The main cause of the fast-corner part lies in how the near branches reach
their aim. The front-end and settings gates and the free registers sit in
the west, and their branches left the trunk at the repeater nearest to them,
a few hundred um from the pin. They arrived far ahead of the far taps of the
spine and were delayed by chains of ``sg13g2_buf_8`` pads, up to ten of
them. A pad's delay scales with the cells from corner to corner, while the
far taps' delay is mostly the 2.5 mm of trunk and spine wire, which scales
less. Per tap, the ratio of fast to slow arrival ran from 0.40 on the padded
west taps to 0.46 on the far east ones, so a tap balanced at the slow corner
arrived up to 0.06 ns early at the fast one.

**6. Released in 1.3: every branch from the hub.** The attempt at that
cause starts every branch at the trunk's end, the hub at the centre of the
back-end gate's first column, among the sinks, so that a west tap carries
about as much wire as a far east one: the branches run back west for 600 to
900 um on the trunk layers. The branch's first cell had to be chosen with
it. With the old ``sg13g2_inv_2`` the 550 um of wire that it drives took
0.33 ns and set the latest tap, and the mean insertion delay rose to
1.611 ns, over its target. An ``sg13g2_inv_8`` made the branches fast
again, so they took pads again and the skew returned (0.221 and 0.135 ns).
An ``sg13g2_inv_4`` kept the mean at 1.531 ns and is released.

The hub was judged first at the clock step, with wires estimated from the
placement (``make clock-tree-report``, first plan with ``pclk`` in the
middle of the APB ports, ``sg13g2_inv_2`` branches). It took the fast-corner
skew from 0.112 to 0.086 ns and the slow-corner skew from 0.173 to
0.171 ns, for 0.09 ns more mean insertion delay, and was then routed.

Two changes of the routed balance were tried with the hub and dropped. One
balanced on the maximum RC rules, as sign-off's slow corner reads the wires
(slow skew 0.190 ns, fast 0.129 ns, mean 1.583 ns, on an earlier pin plan).
The other aimed at the latest tap without pads and took pads off taps that
had passed it (no tap had, at the nominal extraction; 0.205 and 0.103 ns,
mean 1.604 ns with the ``sg13g2_inv_2`` branches).

.. list-table:: Release 1.3's pins, routed (``make clock-report``)
   :header-rows: 1

   * - Tree
     - ``clk_core`` slow (ns): min / mean / max, skew
     - fast (ns): min / mean / max, skew
     - ``pclk`` slow (ns): mean, skew
   * - first plan, scan ports on the south edge: 5, branches from the
       nearest repeater (``sg13g2_inv_2``)
     - 1.337 / 1.443 / 1.537, 0.201
     - 0.554 / 0.645 / 0.711, 0.158
     - 0.764, 0.030
   * - first plan: 6, from the hub, ``sg13g2_inv_2``
     - 1.530 / 1.611 / 1.725, 0.196
     - 0.666 / 0.723 / 0.773, 0.107
     - 0.766, 0.023
   * - first plan: 6, from the hub, ``sg13g2_inv_8``
     - 1.439 / 1.563 / 1.660, 0.221
     - 0.632 / 0.724 / 0.767, 0.135
     - 0.763, 0.025
   * - first plan: 6, from the hub, ``sg13g2_inv_4``
     - 1.435 / 1.531 / 1.624, 0.189
     - 0.623 / 0.697 / 0.732, 0.109
     - 0.764, 0.029
   * - released plan: 5, branches from the nearest repeater (scratch
       layout)
     - 1.354 / 1.457 / 1.552, 0.199
     - 0.552 / 0.646 / 0.712, 0.160
     - 0.640, 0.049
   * - released plan: 6, from the hub, ``sg13g2_inv_4``, released
     - 1.393 / 1.490 / 1.589, 0.197
     - 0.593 / 0.669 / 0.714, 0.121
     - 0.638, 0.045

The released plan differs from the first one in the scan ports only (run
record "Pin plan"). On it, the hub took the fast-corner skew from 0.160 to
0.121 ns, 21 ps over its target, and the per-tap ratio of fast to slow
arrival now runs from 0.42 to 0.46. The slow-corner skew did not move. It
comes from the pad steps and from the spread inside a tap, which the hub
does not change: after the routed rounds 21 taps were still early by less
than one pad (up to 0.11 ns), and inside the largest taps the registers
spread by up to 0.09 ns. What is left of the corner part sits in the ten
taps of free registers. Their clusters are shallow, so they still arrive
early and reach their aim through six to nine pads each. Both misses stand
in ``signoff/pending`` under ``clk_core_skew_slow`` and
``clk_core_skew_fast`` with the released figures.

Release 1.3 against release 1.2
-------------------------------

Release 1.2's column comes from its layout rebuilt from commit 3ca776a,
release 1.3's from the released layout, each measured by the same reports,
and sign-off's figures from its recording run on release 1.3 and its release
run on release 1.2.

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - Release 1.2
     - Release 1.3
   * - depth in cells, min / mean / max
     - 11 / 13.2 / 15
     - 13 / 13.7 / 15
   * - cells of the tree: buffers, inverters, gates
     - 115, 1,002, 4
     - 113, 997, 4
   * - insertion delay, slow (ns): min / mean / max
     - 1.406 / 1.515 / 1.599
     - 1.393 / 1.490 / 1.589
   * - insertion delay, fast (ns): min / mean / max
     - 0.574 / 0.674 / 0.734
     - 0.593 / 0.669 / 0.714
   * - skew at the registers, slow / fast (ns)
     - 0.193 / 0.160
     - 0.197 / 0.121
   * - SRAM pins against their capture registers, slow (ns)
     - -0.32 to -0.25
     - -0.32 to -0.26
   * - largest clock slew at a register, slow (ns), clock step
     - 0.260
     - 0.194
   * - clock power, default activity, typical (mW), clock step
     - 6.62
     - 8.09
   * - ``pclk`` mean insertion and skew, slow (ns)
     - 0.759, 0.037
     - 0.638, 0.045
   * - ``pclk`` mean insertion and skew, fast (ns)
     - 0.325, 0.019
     - 0.287, 0.019

.. list-table::
   :header-rows: 1

   * - Whole block (sign-off)
     - Release 1.2
     - Release 1.3
   * - clock network power in the workload, typical (mW)
     - 7.93
     - 7.92
   * - workload power, typical (mW)
     - 65.81
     - 65.86
   * - setup slack, func, slow (ns)
     - +1.905
     - +1.663
   * - hold slack, fast (ns)
     - +0.024
     - +0.046
   * - mean clock arrival at the registers, slow (ns)
     - 1.501
     - 1.474
   * - clock skew, slow (ns), sign-off's figure
     - 0.184
     - 0.191
   * - clock slew at the registers (ps), sign-off's figure
     - 105
     - 86
   * - hold cells: ``pclk``, ``clk_core``, SRAM inputs, output ports
     - 1,074, 8, 325, 1
     - 1,050, 46, 313, 1

The clock step's power estimate rose by 1.5 mW because it counts the long
hub branches with wires estimated from the placement. The routed clock nets
hold about as much capacitance as release 1.2's (15.9 against 16.2 pF in
the maximum RC extraction of the first plan's layout), and sign-off's
workload figure is the same 7.9 mW. Setup slack fell on a path inside the
estimator (run record "Pin plan"), not on a clock path.

Diagnosis of release 1.2's skew
-------------------------------

The mean insertion delay meets its target with 0.085 ns to spare, but the
skew misses both targets, 0.193 against 0.15 ns at the slow corner and
0.160 against 0.10 ns at the fast one. Release 1.0's stock tree, measured
the same way, had 0.155 and 0.096 ns. Three causes stand out in the
per-tap figures:

* **Pad steps.** A pad delays a tap by about 0.1 ns at the slow corner, and
  no cell of the kit gives a step much below that. The balance rounds
  down, so a tap may stay up to one pad early; after the routed rounds 20
  of the 33 taps were early by 0.03 to 0.12 ns. Finer steps overshot.
* **Estimates.** The clock step balances with wires estimated from the
  placement, which put the long ribs and spine of the back-end gate up to
  0.07 ns early against the extraction; the routed balance can add delay
  but not take it away.
* **Corners.** The near branches (front-end and settings gates, free
  registers) reach their aim through chains of pads, whose delay scales
  with the cells, while the far back-end taps carry 2.5 mm of wire. At the
  fast corner the padded taps arrive 0.10 to 0.14 ns before the far ones
  even where they are balanced at the slow corner, so a tree balanced with
  cell pads at one corner cannot meet 0.10 ns at the other.

Within a cluster the registers spread by up to 0.06 ns.

Both skew targets stayed listed as missed, in release 1.2 in a Makefile
variable and from release 1.3 in ``signoff/pending``; the clock report prints
them as listed misses, and fails if one of them is met or another target is
missed. Setup and hold are met at every corner with
the tree as it is.

Not checked
-----------

* A balance that reaches both corners at once beyond the hub of release
  1.3, for instance pads made of wire, or shorter repeater spans on the far
  branches so that their delay scales like the cells.
* Finer steps than a pad for the taps still early by less than one, for
  instance a load added to the tap's input net.
* A deeper start for the free registers' shallow clusters, which still take
  six to nine pads each.
* Useful skew: the tree aims every register at the same time, the SRAM
  pins aside.
* The chip's own clock distribution to the pin, and the balance of the
  block's insertion delay against the front end's launch clock (see the
  integration notes).
* The clock power with glitches: sign-off's activity comes from a run
  without cell delays.
