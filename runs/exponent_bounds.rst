Bounds of the exponent choice
=============================

The estimator normalizes each new average to block floating point by the
smallest exponent at which both rounded mantissas lie from -4,096 to 4,095
(specification, section "Weight estimator", paragraph "Cross-sweep
average"). In ``rtl/mti_estimate.sv`` this is one comparison for exponent 0
(magnitude at most 4,095) and one for the exponents from 1 (magnitude shifted
right by the exponent less one at most 8,192 below zero, 8,190 at or above
it), for I and for Q. The bench's run ``dr_recursion`` now ends with an exact
sweep on these bounds, and ``make test-exponent-bounds`` shows every
one-step move of them failing that run. The RTL, the netlists and the layout
of release 1.9 are unchanged.

The faults
----------

``tests/cases/bound_mutants.py`` writes the twelve one-line faults: 4,095 to
4,094 or 4,096 at exponent 0, 8,192 to 8,191 or 8,193 and 8,190 to 8,189 or
8,191 at the exponents from 1, in I and in Q. A bound moved inward takes a
value whose component rounds onto the mantissa limit as not fitting, so the
value takes the next exponent. The component on the limit decodes to the same
value below zero and to one unit of the old exponent more above it, and the
other component loses its last bit; the angle moves by
about one step of the 16-bit phase, and the video changes only where a
decision of the vectoring CORDIC turns. A bound moved outward lets a mantissa
wrap.

Each of the twelve copies ran through ``make bench-sim`` (28 runs, the four
monitors) with the cases of commit ea41ab9, before the new sweep:

.. list-table::
   :header-rows: 1

   * - Copies
     - Result with the cases of ea41ab9
   * - ``i_zero_4094``, ``i_zero_4096``, ``i_negative_8191``,
       ``q_zero_4094``, ``q_zero_4096``, ``q_negative_8191``,
       ``q_positive_8189``
     - BENCH PASS, 28 of 28: no run shows them
   * - ``i_positive_8189``
     - passes ``dr_recursion``; fails ``dr_reset_core`` and its two other
       phases on one cell (cycle 14,810, sweep 66, cell 6)
   * - ``i_negative_8193``, ``q_negative_8193``, ``i_positive_8191``,
       ``q_positive_8191``
     - fail ``dr_recursion`` on its mantissa-limit cells or its clutter

The new sweep
-------------

``model/gen_cases.py`` (``normalize_limit``, ``limit_cells``) picks 15 cells
for each component, sign, level (exponent 0, or the exponents from 1) and
one-step move in or out, 16 faults and 240 cells, whose correlation with
(1, 0) is the cell itself and lies on the moved bound, and whose video the
fault changes at the case's stage count. Three exact sweeps at range zero 4,
mu 0 and the phasor (2047, 0), with k = 0 and m = 0 after a restart, place
them: (1, 0) in every cell, the bound cells, and (1, 0) again, so the third
sweep cancels with the bound cells as prior n - 1. The generator refuses the
case unless the sweeps align exactly and each of the 16 faults changes at
least 15 video cycles. Everything of ``dr_recursion`` before the new
section is unchanged byte for byte, and every other case is as before
(all cases written again and compared).

.. code-block:: text

   dr_recursion: 33950 cycles, 55 sweeps accepted (55 with a burst, 39 cancelled), 85 APB accesses;
   4262 rounding ties at k = 128, 734 video cycles change when ties round up, 2 sweeps on the mantissa
   limits, 68 or more change when normalization ties of one component and sign round up, 223 or more
   cells with a negative smoothed I correlation at each k of the turning clutter, 15 or more change
   when one of the 16 bounds of the exponent choice moves by one

At 11 to 14 stages the generator finds the cells as well, with 15 or more
cycles changed for each fault.

Runs
----

All on commit ee3e2c1 (the working tree, then clean clones).

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``make test-exponent-bounds``
     - 19 s
     - TEST PASS: each of the twelve copies fails ``dr_recursion`` on the
       video, with 15 to 42 errors
   * - the same target with the cases of ea41ab9
     - 19 s
     - TEST FAIL, naming the eight copies that pass ``dr_recursion``
       (``i_zero_4094``, ``i_zero_4096``, ``i_negative_8191``,
       ``i_positive_8189`` and the same four of Q)
   * - ``make bench-sim``
     - 8.4 s, four at a time
     - BENCH PASS, 28 of 28
   * - ``make stage-sim``
     - 2.7 min, four at a time
     - STAGES PASS, 112 of 112 at 11 to 14 stages
   * - ``.ci/run`` in a clean clone, empty home folder
     - 16 min
     - 33 of 33 steps passed
   * - sign-off's mutation check, in CI's first step
     - 200 s
     - the same four survivors, each answered (verification plan, section
       "Mutants")

.. code-block:: text

   i_zero_4094: 30 errors, first at cycle 33666 sweep 55 cell 16
   i_zero_4096: 30 errors, first at cycle 33681 sweep 55 cell 31
   i_negative_8191: 15 errors, first at cycle 33696 sweep 55 cell 46
   i_negative_8193: 23 errors, first at cycle 18472 sweep 27 cell 52
   i_positive_8189: 15 errors, first at cycle 33756 sweep 55 cell 106
   i_positive_8191: 42 errors, first at cycle 6512 sweep 9 cell 181
   q_zero_4094: 30 errors, first at cycle 33786 sweep 55 cell 136
   q_zero_4096: 30 errors, first at cycle 33801 sweep 55 cell 151
   q_negative_8191: 15 errors, first at cycle 33816 sweep 55 cell 166
   q_negative_8193: 23 errors, first at cycle 18473 sweep 27 cell 53
   q_positive_8189: 15 errors, first at cycle 33876 sweep 55 cell 226
   q_positive_8191: 19 errors, first at cycle 18517 sweep 27 cell 97
   TEST PASS: each of the 12 bounds of the exponent choice moved by one was found on the video

A fault at exponent 0 changes both signs, so its copy fails on the cells of
both (30 errors).

Sign-off
--------

``make signoff`` from a clean clone of commit ee3e2c1, with an empty home
folder, took 44 minutes beside CI. It rebuilt the layout from the RTL, with
the views equal to the committed ones (sign-off's ``rebuilt``), the same
figures as release 1.9 (setup +0.621 ns, hold +0.052 ns, power 63.689 mW,
43,674 cells after synthesis), and every project check, simulation and proof
passed. The sign-off bench, which holds ``dr_recursion``, passed on the RTL
and both netlists, and its mutation check kept the same four survivors
(excerpt):

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  bench        16 of 16 items passed, 54 s
   PASS  gatesim      24 of 24 items passed, 1150 s
   PASS  drc          3 of 3 items passed, 1345 s
   PASS  mutants      2 of 2 items passed, 1418 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail power_mw: 63.689 (at most 63.5) [open: 63.69 mW against 63.5 mW ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN mti (not signed off): 30 passed; open: goals; not applicable: lock, frozen, levels
   SCAN PASS: 8 chains of 318 651 652 651 652 651 652 652 flops (4879 in all) flushed in 1964 shifts at 40 ns
   BENCH PASS: 28 of 28 runs passed
   STAGES PASS: 11 12 13 14
   sign-off and project checks passed

The lock check is not applicable in a clone outside this machine's project
folder; ``signoff lock`` in the working tree passes. Release 1.9 stays not
signed off, with the power goal open.

Not covered
-----------

The bound cells aim at exponents 0 and 1, and the mantissa-limit cells of
the same run at exponent 11. A fault of the comparison at one other exponent
alone, which no one-line change of the RTL makes, is found only if a scene
happens to hit it. The sign-off bench runs ``dr_recursion`` on the RTL and
both netlists, so the new sweep is in the sign-off's mutation check. Its draw
in CI's run held one fault of these lines, the sign of Q inverted as the
condition that selects the bound of the exponents from 1, which
``dr_recursion`` caught, and none that moves a bound.
