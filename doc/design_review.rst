Titicaca-MTI design review
==========================

The architecture was reviewed against the customer's requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below was shown with a failing case, and
the design was corrected before the RTL was written. A second reading of the
plan added DR20 to DR24, a reading of the first signed-off layout and its
hand-off views added DR25 to DR38, and a reading of release 1.0's RTL against
the interface description added DR39 and DR40. A reading of the verification
plan of release 1.3 against the specification and the interface description
added DR48 to DR54, each a gap in the tests. A reading of release 1.5's
clock tree plan, which built the planned tree on the placed layout and timed
it at both corners, added DR55 to DR62. A reading of release 1.6's clock
gating plan, which timed a trial build of it at both corners and ran the
reset bench, scan flush and four bench runs on its routed netlist, added
DR63 to DR77. A drop-in trial of release 1.6's hand-off set in a chip
context of its own (integration notes, section "Drop-in trial") added DR78
onwards. The last column names the testbench run
(see the verification plan), the layout run or the check that covers the
finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With k = 1 and N = 16, e = 0 and cell 0 is interpolated from sample -1,
       a stale ring word (X after reset) that spreads through the estimator.
     - serious
     - Samples before sample 0 read as zero in the RTL and the model.
     - run ``dr_align``
   * - DR2
     - The front-end clock gate closed at the ring's last read while about ten
       cells were still in the window, Farrow and derotation registers.
     - serious
     - Every gate stays open from the first to the last cycle of its unit's
       work.
     - run ``workload`` (full sweeps at e = 0 and e = 16)
   * - DR3
     - The range recursion rounded half up, and the error ran along the range.
     - serious
     - Round to nearest even with the tie correction inside the one-cycle
       loop.
     - run ``dr_recursion``; the loop's slack at both corners from extracted
       parasitics
   * - DR4
     - A remembered commit carried writes made after it, giving a set that was
       never committed.
     - serious
     - Every commit loads a commit snapshot at once; the transfer register
       loads from it when the handshake is idle.
     - run ``dr_settings``
   * - DR5
     - A sweep start in the first cycles after a core reset was accepted with
       reset values.
     - serious
     - No sweep start is accepted until the first set has arrived; ignored
       starts are counted.
     - run ``dr_reset``
   * - DR6
     - One domain's reset cleared the other domain's crossing half
       asynchronously, and a settings bank captured mixed bits.
     - serious
     - Each flop is reset by its own domain only; the other reset arrives
       synchronized and clears that half synchronously.
     - runs ``dr_reset_core``, ``dr_reset_apb``, ``dr_reset_both``
   * - DR7
     - A sweep with a missed burst was stored and used as a prior, raising the
       residual of stationary clutter by up to 12 dB.
     - serious
     - Such a sweep is blanked, not stored and not averaged, and the history
       restarts.
     - run ``dr_missed``
   * - DR8
     - With no validated crossing and N = 16, range zero is known only at
       about cycle 34, leaving about 40 cycles for the estimator and
       canceller chain.
     - serious
     - CORDICs resolve two iterations a cycle; the chain takes about
       CORDIC_STAGES + 12 cycles.
     - run ``dr_worst``; routed sign-off timing of the CORDICs
   * - DR9
     - The ring walled a sweep buffer's pin channel on both long sides.
     - serious
     - The ring sits at the west core edge, 120 um above the south row; no
       channel is walled on both sides.
     - floorplan check; no global-route overflow in the routed layout
   * - DR10
     - A fraction that rounds up to a whole sample gives e = 16, which needs
       five bits.
     - minor
     - Every field that holds e has five bits.
     - run ``dr_align``
   * - DR11
     - The latency was stated as both one and two cycles under the bound.
     - minor
     - L is fixed at 80.
     - run ``workload`` (latency figure)
   * - DR12
     - The spacing rule could use a newly arrived ncells instead of the last
       accepted sweep's.
     - minor
     - The spacing counts with the last accepted sweep's ncells.
     - run ``dr_settings``
   * - DR13
     - The fallback range zero had no bound.
     - minor
     - It runs from 0 to 16; larger writes get PSLVERR.
     - run ``apb``
   * - DR14
     - An ncells of 0, odd or above 2,048 had no rule.
     - minor
     - Such a write gets PSLVERR and the value is kept.
     - run ``apb``
   * - DR15
     - Full-scale input grows through the interpolator (1.25) and the
       derotation (square root of 2).
     - minor
     - Widths are derived from full-scale growth; nothing before the output
       overflows.
     - run ``dr_align``
   * - DR16
     - A set arriving in the same cycle as an accepted sweep start had no
       rule.
     - minor
     - It applies at the following sweep.
     - run ``dr_settings``
   * - DR17
     - Hold repair adds about 1,600 cells, and a combinational APB read would
       not fit 2.25 ns.
     - minor
     - The area counts them; read data and error come from registers loaded in
       the setup phase.
     - hold repair counts in the sign-off run record (1,052 cells on pclk,
       211 at macro inputs)
   * - DR18
     - At one CORDIC iteration a cycle the size estimate sat at the top of the
       stage range.
     - minor
     - Two iterations a cycle; the first synthesis sets the stage count.
     - synthesis size study (10 stages)
   * - DR19
     - A throughput figure taken across sweeps would include the 128-cycle
       guard.
     - minor
     - The figure is taken from the first to the last cell of each sweep.
     - run ``workload``
   * - DR20
     - A 16-bit linear average has an LSB of 2^15 in correlation units, so
       clutter below about 256 counts gives no phase at all and clutter of
       1,024 counts gives phase steps of 0.1 rad.
     - serious
     - The average is stored in block floating point (two 13-bit mantissas
       and a 6-bit exponent), kept at full width until normalization, and the
       CORDIC takes the normalized mantissas.
     - run ``dr_missed`` (weak stationary clutter of 256 to 1,024 counts)
   * - DR21
     - A core reset during a half-written change sent the master copy, a set
       that was never committed.
     - serious
     - After a core reset the last commit snapshot is sent again, not the
       master copy.
     - run ``dr_reset``
   * - DR22
     - A restart whose sweep missed its burst was spent, and sweeps without
       two valid priors averaged zeros into the held value.
     - serious
     - The average is written only by sweeps with two valid priors; a
       take-unaveraged flag set by reset, ncells change or restart lasts until
       one such sweep has written every cell.
     - run ``dr_missed``
   * - DR23
     - An APB write whose setup phase fell in the pclk reset was acknowledged
       and lost.
     - serious
     - PREADY is low while the pclk logic is in reset, and such an access
       waits one cycle while it is decoded.
     - run ``dr_reset``
   * - DR24
     - A restart in a commit that a later commit replaced before transfer was
       lost.
     - serious
     - A replaced snapshot's restart is ORed into its successor and cleared
       only when copied into the transfer register.
     - run ``dr_settings``
   * - DR25
     - The abstract LEF was written with its obstructions bloated over the whole block on Metal1 to TopMetal1, so the chip could neither place its process monitor in the keep-out nor reach a pin on its own layer.
     - serious
     - The abstract keeps the router's pins and draws the obstructions from the GDS, open over the keep-out on Metal1 to Metal4, clear round each pin, with the outline's cut-out on OVERLAP. The notes give the keep-out to the chip.
     - ``make check-lef``, and the sign-off fault ``covered_keepout``; run record "Abstract with the keep-out open"
   * - DR26
     - The SRAM power was counted twice: 45.6 mW from the datasheets on top of the access energy that the macros' Liberty already holds, so 112.2 mW overstated the block by 45.6 mW.
     - serious
     - No power is added to the macros, since their Liberty holds both the access energy and the leakage of the datasheets. The workload reads 66.6 mW.
     - sign-off power; run record "Supply at the chip's conditions"
   * - DR27
     - The static drop fed every TopMetal1 strap along its whole length, which no chip grid does.
     - serious
     - The specification assumes a chip TopMetal2 grid (10 um straps, one of each net in 200 um), and sign-off feeds the block only at its 457 crossings. The block takes 0.074% of the 3%.
     - sign-off ir with ``signoff/mti.feed.toml``; ``make current-density``
   * - DR28
     - No decap, with a reason (rule M1.b) that no run showed.
     - minor
     - Decap, 1 nF, is placed with the clock tree before routing. The kit's deck runs M1.b with no marker.
     - sign-off drc and lvs; run record "Supply at the chip's conditions"
   * - DR29
     - The clk_core tree is 24 to 31 cells deep with 2.42 ns of insertion delay at the slow corner, built with stock settings.
     - minor
     - A planned trunk on Metal4 and Metal5 was built and measured. It cut the depth to 9 and the insertion by 38%, but raised the skew to 0.97 ns and the clock power by 12%, so the present tree stays.
     - run record "Planned trunk for clk_core"
   * - DR30
     - The hand-off SDC was the flow's, with the scan inputs free, and both SDCs sourced the sign-off machine's helper script.
     - serious
     - ``mti_func.sdc`` and ``mti_shift.sdc`` are written from each signed-off mode with the port delays as numbers and read back alone, every port's slack equal to the mode's.
     - ``make views`` read-back, ``make test-views-sdc``
   * - DR31
     - The SPEF and both timing models came from the nominal extraction, while sign-off times maximum RC at the slow corner and minimum RC at the fast one.
     - serious
     - SPEF at maximum and minimum RC from the kit's corner rules, and each model characterized on its own corner's SPEF. Models agree with flat timing within 6 ps.
     - ``make model-report``; run record "Hand-off views at the sign-off corners"
   * - DR32
     - The recursion's slack in the notes came from the nominal extraction, and its hold figure was that of the scan hops into the loop's registers.
     - minor
     - Slack at the slow corner with maximum RC and the fast corner with minimum RC over the 66 loop paths, with the worst path of each corner stage by stage in the notes.
     - ``make recursion-slack``
   * - DR33
     - The notes quoted clock insertion delays that no run record held.
     - minor
     - Every clock figure in the notes comes from one ``make clock-report`` run on the corner extractions.
     - ``make clock-report``
   * - DR34
     - The specification gave 10 um between the macros of a row, where the layout has 20 um.
     - minor
     - The text gives 20 um, the two 10 um halos.
     - ``make check-floorplan``
   * - DR35
     - The APB slave ignores PENABLE and decodes in the setup phase, which the notes did not state for the chip's master, and the bench never held PSEL high between transfers.
     - minor
     - The interface and integration notes state what the master must guarantee. The bench runs 31 transfers back to back with PSEL held high and one access that meets the wait state, under a protocol monitor.
     - run ``apb``
   * - DR36
     - The committed views were not compared with the layout, and the project's own checks were not judged by sign-off's fault check.
     - minor
     - The LEF, both models and both SDC views are committed in ``views/`` and compared by ``[[rebuilt]]``, and five own checks have a ``[[fault]]`` entry.
     - sign-off rebuilt and faults
   * - DR37
     - The notes did not say that no ATPG has run.
     - minor
     - The notes state that no ATPG tool is installed, so no fault coverage is known, and what the scan simulation shows.
     - ``make scan-sim``
   * - DR38
     - The notes did not say that the GDS carries no metal fill.
     - minor
     - The notes say so, and what the chip's fill must respect.
     - none, a statement
   * - DR39
     - With the core running, READY = 1 and SWEEPS not zero, a read of STATUS or of 0x01C to 0x034 decoded in the first ``pclk`` cycle in which CORE_RESET reads 1 returned READY = 1 and the old counts, because the read multiplexer took CORE_RESET from the synchronizer while the registers were cleared only at the next edge. No run decoded a read in that cycle.
     - serious
     - Release 1.1, a functional ECO on release 1.0's routed database: READY and 0x01C to 0x034 read zero while CORE_RESET reads 1, and ID reads 0x4D544902. The patched bench and reset simulation fail on release 1.0 and pass on 1.1.
     - run ``dr_reset_status``, ``make reset-sim``, run record "Functional ECO for the reset window"
   * - DR40
     - The interface description said that a ``pclk`` reset alone leaves the core's applied settings in place, while the specification and the RTL send the reset values to the core, which applies them at its next accepted sweep start.
     - minor
     - The interface description's Resets section and its table of concurrent requests give the behaviour of the RTL.
     - run ``dr_reset``
   * - DR41
     - ``clk_core``'s tree was the tree builder's stock result: 27 to 29 cells deep, 2.43 ns from the pin at the slow corner, because it reached the east end with short repeaters and delayed every nearer branch to match (review findings L6 and R7). The one planned trunk that was tried lost its balance between separately built trees.
     - serious
     - Release 1.2 builds ``clk_core`` by its own script from the data flow: a trunk and spine on the upper layers under a double-width rule, branches to the gates, taps, leaf clusters built bottom up, the SRAM pins 0.3 ns ahead, and every tap delayed to the latest, again after routing. Mean insertion 1.51 ns at the slow corner, 11 to 15 cells deep. Its skew misses the specification's targets and is listed.
     - ``make clock-report``, run record "Designed clock distribution"
   * - DR42
     - The keep-out's north and south edges lay 1 nm off the kit's 5 nm manufacturing grid in the abstract and the checks, and the floorplan's rounding made the square 180.005 um tall.
     - minor
     - The centre is rounded to the grid before the half size is added, by one rule in the floorplan, the abstract and every check. All four edges lie on the grid, 1 nm from the specified centre, and the floorplan check refuses a blockage moved by 1 nm.
     - ``make check-floorplan``, ``make test-check-floorplan``, ``make check-gds``, ``make check-lef``
   * - DR43
     - The kit's extra DRC rules had never run on any GDS of the block, since a release run of over 10,000 cells leaves them out and the configuration turned them off.
     - minor
     - ``signoff/mti_extra.toml`` keeps them, and ``make extra-drc`` runs them with ``--only drc`` on the layout in ``build/final``. They ran once on release 1.2's GDS.
     - ``make extra-drc``, run record "Extra DRC rules"
   * - DR44
     - The ports stood wherever the pin placer put them inside each edge's region, and moved at every layout: bus bits out of order on the west edge, two ``video_q`` bits on one place, ``apb_pwdata`` split into three groups, ``video_valid`` 170 um from its data, signal pins at the minimum pitch beside both clocks, and 106 of 171 pins moved between releases 1.1 and 1.2. The chip routes to the pins, so every release made it route again.
     - serious
     - Release 1.3 places every port by name from a plan designed from the data flow (specification, section "Pin plan"): buses in bit order with their controls beside them, signal pins on every second track, three free tracks on each side of a clock pin. The floorplan check compares every pin with the plan on the placed and on the routed layout, and the abstract check compares the LEF's pins; both refuse a pin moved by one track. The places are held from release 1.3 on.
     - ``make check-floorplan``, ``make check-floorplan-routed``, ``make check-lef``, ``make test-check-floorplan``, ``make test-check-lef``, run record "Pin plan"
   * - DR45
     - The skew miss was put down to pad steps and estimates, but its corner part had another cause: the near branches left the trunk close to the pin and reached their aim through chains of buffer pads, whose delay shrinks with the cells at the fast corner, while the far taps' delay is mostly wire and shrinks less. A tree balanced at the slow corner could not hold at the fast one.
     - minor
     - Release 1.3 starts every branch at the trunk's end, among the sinks, so that each tap carries about as much wire as the far taps. On the released pins the fast-corner skew fell from 0.160 to 0.121 ns; the slow-corner skew, set by the pad steps and the spread inside taps, stayed at 0.20 ns. Both misses stay listed in ``signoff/pending``.
     - ``make clock-report``, run record "Designed clock distribution"
   * - DR46
     - The missed skew targets stood in a Makefile variable, where the rule for the project's own misses asks for ``signoff/pending``, a row each with its figure and cause.
     - minor
     - The misses are rows of ``signoff/pending`` under keys without a colon (``clk_core_skew_slow``, ``clk_core_skew_fast``), and the clock report reads them from there. A listed target that is met fails the report, which its test shows.
     - ``make clock-report``, ``make test-clock-report``
   * - DR47
     - The first pin plan put all scan ports on the south edge, 1.2 mm from chain 0's first register in the north-west. The flow's hold repair met that long input path on its own estimate, and sign-off's extraction found it 0.040 ns short at the fast corner.
     - minor
     - The scan ports stand beside their chains on the west, east and south edges. Hold is met with +0.046 ns.
     - sign-off slack, run record "Pin plan"
   * - DR48
     - Every simulation ran at the default of ``CORDIC_STAGES`` (10), while the specification accepts 10 to 14 and derives stage-dependent leads, alignment and read slots (the prior chain takes 29 cycles at 10 stages and 33 at 14, and two stages a cycle make 11 and 13 a case apart). A wrong lead at another count would have passed every check.
     - serious
     - The generator and the bench take the stage count, and every run of ``tb/runs.txt`` runs at 11 to 14 against the model at the same count, with the enable windows of that count. All 104 runs pass, with 80 cycles of latency and one cell a cycle at every count.
     - ``make stage-sim``, ``make stage-sim-short`` (CI)
   * - DR49
     - Every run had one fixed ``pclk`` phase, and the two races that the interface description gives an outcome for (a commit in the cycle in which the crossing takes the previous snapshot, a write of 1 to a sticky bit in the cycle of the update that sets it) were reached only by chance. None of the runs reached either race to the cycle.
     - minor
     - Directed race runs at three phases each, checked against the outcome of the interface description, and a run whose ``pclk`` drifts through every 100 ps of the core period. The race monitor counts the race cycles and the phase bins and fails a run that asks for one and misses it.
     - runs ``race_commit_a`` to ``_c``, ``race_sticky_a`` to ``_c`` and ``drift``, ``make test-race-monitor``
   * - DR50
     - The four-state reset simulation ran one case, both resets together at one phase, and watched only outputs, SRAM pins and clock gates, so an unknown that stays inside the design was not seen. ``est_valid`` without its reset passed it.
     - serious
     - Each reset alone in mid-traffic and both together, each at its minimum length, on the RTL and both netlists. After every reset each flop of the design, listed by a query, must be known and at its reset value, except the two registers that the specification lists as without reset.
     - ``make reset-sim``, ``make test-reset-flops``, sign-off fault ``dropped_reset_est_valid``
   * - DR51
     - The clock gate windows, which the specification gives to the cycle, were checked only through the video, so a gate open too long passed. The specification did not give the SRAM enables to the cycle, and its missed-burst decision cycle was not exact.
     - minor
     - The enable monitor checks the four gate enables and the five macros' enables in every run against windows formed from the model's events. The specification gives the SRAM enable windows and the exact decision cycle (19 to 34).
     - ``make bench-sim``, ``make test-gate-monitor``
   * - DR52
     - The reset-window runs put every reset at one ``pclk`` phase, never read the second cycle after CORE_RESET falls, and judged their first-cycle reads by the bench's own copy of the synchronizers, stricter than the bound of the interface description.
     - minor
     - The reset runs hit every cycle of both transfers with each reset kind at three phases, and a drifting run reads around core resets at every 100 ps step. The bench judges CORE_RESET by the interface bound, and the reset monitor judges the flagged reads by the design's own CORE_RESET.
     - runs ``dr_reset_core``, ``dr_reset_apb``, ``dr_reset_both`` at three phases each, ``dr_reset_status``, ``dr_reset_drift``, ``make test-reset-monitor``, ``make test-core-reset-bound``
   * - DR53
     - The 16-bit wrap of the counters and PSLVERR held until the next transfer were not tested, and the interface description gave no value of PSLVERR in a ``pclk`` reset.
     - minor
     - A bench of its own drives every counter past its wrap. The bench checks PSLVERR in every cycle between transfers of every run, and the interface description gives it as 0 from the fall of ``presetn`` until the next transfer.
     - ``make wrap-sim``, ``make test-wrap-sim``, ``make test-pslverr-held``
   * - DR54
     - Three mutants survived the sign-off's check (``est_valid`` without its reset, the front-end gate enable stuck at 1, bit 5 of the estimator's write address inverted), each answered by an argument that no port can show it.
     - minor
     - The reset simulation's flop check fails on the first, the enable monitor on the second, and a proof shows that the third changes no pin of the average memory for the cell order that the sweep store sends, which the cell order monitor asserts in every run.
     - ``make test-reset-flops``, ``make test-gate-monitor``, ``make formal-write-address``, ``make test-cell-order-monitor``
   * - DR55
     - The planned SRAM tap, an ``sg13g2_inv_16`` on the fifth-level node, passes one inverter where the registers below that node pass four, so every ``A_CLK`` would rise on the falling edge of ``clk_core``. The read of ``u_sweep1`` then had -2.95 ns of slack at the slow corner, and equivalence would fail.
     - serious
     - The SRAM tap is an ``sg13g2_buf_16`` or an ``sg13g2_inv_16``, chosen by the sense of its node's net, and hangs on the fourth-level node. The clock step stops on any register or SRAM pin reached on the falling edge. The SRAM pins now lead the registers' mean by 0.25 to 0.36 ns at the slow corner, routed.
     - clock step of tree 7 (FLW-0966), sign-off equivalence, ``make clock-report``
   * - DR56
     - Nodes that fell inside ``u_ring`` moved to the nearest place outside, 38 um south, while all their sinks and the ring's clock pin lie north of it. Routed around the ring, three branches grew from 140 to 190 um to 700 to 910 um, the skew before trims reached 0.42 ns and the insertion delay about 1.71 ns.
     - serious
     - A moved node goes from its place towards the centroid of its own sinks, to the first place in a row, so it stays on their side of a macro. A dummy load goes towards its node until the way between them is free of macros and the keep-out.
     - clock step of tree 7, run record "Clock tree of release 1.5"
   * - DR57
     - Tap loads run from one register to 151. With fixed tap and leaf cells the untrimmed taps spread by 0.25 ns at the slow corner, and twelve light taps could not reach the latest one within the fanout limit (short by up to 0.147 ns). A smaller tap cell made a light tap earlier, not later, and moved its sibling. Median halving left groups of four beside groups of eight, and the registers of one tap spread by up to 0.069 ns.
     - serious
     - Groups of one level are split to the same size. Each level of a tap takes one inverter size, the one whose input times four lies nearest the level's mean load, so light taps drive light loads with small cells. The tap drives at most four upper leaf cells, the trims are loads alone, each tap's delay per pF is measured by a probe, and loads grow in place at the fanout limit. At the clock step the registers then spread by 0.099 ns at the slow corner after trims, within the aim of 0.12 ns.
     - ``make clock-tree-report`` on the clock step, run record "Clock tree of release 1.5"
   * - DR58
     - Moved nodes and dummies break the plan's equal wire and load: 27 template nets differ from the template by more than 5 um (0 to 493 um against 144 to 297 um), and each SRAM tap adds one input to a node's net that its siblings lack. In the reviewer's model the tap inputs of the back-end copy spread by 0.099 ns.
     - minor
     - Not removed by construction. The trims, measured on each tap, take up these differences at the clock step, and the routed balance takes up what routing adds. Routed, the taps between the ring, the keep-out and ``u_sweep0`` and ``u_sweep2`` still arrive up to 0.1 ns later than the clock step foresaw. The routed balance aims at the taps' mean and takes loads off such taps, and the slow-corner skew of 0.138 ns comes mostly from them and from one early tap whose loads are at the limit.
     - run record "Clock tree of release 1.5", ``make clock-report``
   * - DR59
     - The insertion delay was budgeted before trims, although the trims raise every tap to the latest one. By the plan's own stages the tree came to about 1.63 ns with trims, against the limit of 1.6 ns.
     - minor
     - The specification budgets the latest tap after trims. The tree measures 1.464 ns at the clock step and 1.580 ns routed, at the slow corner, 0.02 ns within the limit.
     - ``make clock-tree-report``, ``make clock-report``
   * - DR60
     - The copies reach 34, 21, 11, 2 and 5 leaf regions, not about 24, 16, 10 and 2 or 3, and the template nets hold about 34 mm of wire, not 20 mm. The extra wire is about 0.3 mW, most of the margin that the plan claimed.
     - minor
     - Figures corrected in the specification. The clock power is taken from the clock step's report and sign-off's workload power, not from a wire count.
     - ``make clock-tree-report``, sign-off power goals
   * - DR61
     - At the hub the gates see the clock 1.1 to 1.2 ns before the registers, not 0.9 ns, and their enable nets grow to 0.9 to 1.4 mm.
     - minor
     - Figures corrected. The enables keep about 6 ns of setup slack, the repair after the clock step buffers them, and sign-off times the gates' setup and hold at both corners.
     - sign-off slack (gating)
   * - DR62
     - The sink counts were wrong: the back-end gate drives 2,912 registers and four SRAMs, the front-end gate 1,201 registers and the ring, and ``pclk`` has 21 inferred gates.
     - minor
     - Counts corrected in the specification.
     - clock step log (FLW-0961), ``make clock-report``
   * - DR63
     - Each bank gate drove its five or six registers and up to three trim loads itself. All 807 gated registers saw clock slews of 163 to 284 ps at the typical corner (sign-off's limit is 150 ps; the others stay under 91 ps), and the trims raised the gates' delay to 0.34 to 0.44 ns at the slow corner.
     - serious
     - Each bank gate drives one buffer beside it, ``sg13g2_buf_1`` to ``sg13g2_buf_4`` sized to the bank like a leaf cell, and the trims go on the buffer's net.
     - sign-off clocks (slew), ``make clock-tree-report``
   * - DR64
     - A third-level node took one tap of gates per group of six beside its two children: ``clk_u_gate_back_396`` drove 10 pins and ``clk_u_gate_front_203`` 9, against the fanout limit of eight. The clock step went on with a warning.
     - serious
     - The taps of gates hold up to eight gates and take only the node net's free inputs; where these are too few the gates leave one level deeper. The clock step stops (FLW-0973) on any net of the tree that drives more than eight pins.
     - sign-off electrical (fanout), clock step
   * - DR65
     - The plan could not reach 63.5 mW: by the power record gating every bank saves 1.35 mW with the data still or 2.38 mW as the timer counts, the largest banks stayed ungated behind the crossing bounds, and the trial's taps of gates and trims cost about 0.45 and 0.2 to 0.4 mW more. The reviewer's estimate was 64.8 to 65.6 mW.
     - serious
     - Measured lever by lever in sign-off's workload (run record "Power of release 1.6"): bank gates with buffers, the status snapshot gated by reading the held words without their bounds in synthesis, power recovery by downsizing on paths with slack, and sized taps of gates.
     - sign-off power goal
   * - DR66
     - Fast-corner hold missed by 2.7 ps from the newly gated ``u_sweep_store.write_address[2]`` into ``u_sweep2`` ``A_ADDR[2]``: the routed balance moves taps by a few tens of ps after the last hold repair.
     - minor
     - A hold repair on the routed block follows the balance (``flow/hold_eco.tcl``), against an extraction with the rules of each sign-off corner, every other cell held and only the touched nets routed again.
     - sign-off slack (hold)
   * - DR67
     - The break-even duties rested on 4.3 uW per clock pin, the timer's figure, which the power record shows to be about twice the Liberty's data-still 2.1 uW, and left out the taps and trims.
     - minor
     - The specification gives both figures and the cost of the gate and its share of the tap, and the break-even by each. The power goal is judged on sign-off's figure.
     - run record "Power of release 1.5"
   * - DR68
     - About 284 bits stayed ungated behind the constraints, not 118, and the status snapshot's enable is not on a crossing path: synthesis keeps the multiplexer of a register that an exception names.
     - minor
     - Synthesis reads the held words without their bounds, so the status snapshot gets gates; the remaining ungated enables are counted in the power record of release 1.6.
     - synthesis log (SEQ-011), run record "Power of release 1.6"
   * - DR69
     - The nets of the taps of gates (179 to 730 um, 13.7 mm in all) had no double-width rule.
     - minor
     - They take the upper nets' rule and are routed on Metal4 and Metal5 like the template's nets.
     - ``make check-floorplan-routed``, clock step
   * - DR70
     - With the aim fixed, the clock step stood at 0.125 ns of skew at the slow corner against its aim of 0.12 ns (release 1.5: 0.099 ns); the register moves left the leaf groups on places that legalization then changed.
     - minor
     - The placement is made legal after the moves and before any group is formed.
     - ``make clock-tree-report``
   * - DR71
     - 169 of 172 gates drove eight pins, leaving no input for the routed balance's loads.
     - minor
     - Banks hold at most six bits and the gate drives one buffer, whose net keeps two inputs for trims.
     - routed balance (FLW-0971)
   * - DR72
     - 63.5 mW stood in neither the budgets table nor ``signoff/mti.toml``, which still held 66.6 mW, so a layout of 66 mW would have passed.
     - minor
     - The goal and the table hold 63.5 mW.
     - sign-off goals
   * - DR73
     - No estimate was given for the clock network's goal of 8.8 mW, and the clock step's figure rose from 7.73 to 8.18 mW.
     - minor
     - The clock network is measured in sign-off's workload for every run and given against its goal.
     - sign-off goals, run record "Power of release 1.6"
   * - DR74
     - The 21 ``pclk`` gates take their enables from the APB ports, not only from flops as the plan said.
     - minor
     - Corrected in the specification.
     - none needed
   * - DR75
     - The clock report's new hold-cell group "gate enables" mixed ``pclk`` cells and cells on ``scan_en``, so the counts could not be compared with release 1.5's.
     - minor
     - The report keeps release 1.5's groups: a chain into a gate counts with the registers behind it.
     - ``make clock-report``
   * - DR76
     - The register moves had no cap and their largest move was not reported.
     - minor
     - The clock step reports the count and the largest move (FLW-0967).
     - clock step log
   * - DR77
     - Several paragraphs of the specification (the section's opening, sinks, power, gates at the hub) were not updated for the bank gates.
     - minor
     - Updated.
     - none needed
   * - DR78
     - The abstract left TopMetal1 open between the supply straps. In the trial's first route the chip's router laid 15.6 mm of 13 nets on TopMetal1 inside the outline, just above the block's Metal5 signal wires, whose coupling to them the block's extraction never saw, and where a later ECO of the block's grid would need the room. The notes held that covering TopMetal1 would take TopMetal2's capacity over the block; it does not.
     - serious
     - The abstract covers TopMetal1 over the die less the keep-out, with the layer's spacing left round each strap. The trial's global routing capacity on TopMetal2 is 301,426 tracks with TopMetal1 open and with it covered, and its west to east bus crosses the block on TopMetal2 with no overflow. The notes were corrected.
     - ``make test-check-lef``, ``make trial`` (layer check, refused on the first route)
   * - DR79
     - Nine Metal5 wires and five TopMetal1 straps of the block cross the keep-out, and nothing showed that a via stack from TopMetal2 down to the monitor's pins fits between them, nor how many.
     - serious
     - The trial connects a monitor stand-in: both supply pins through stacks of every via layer and six signal pins routed from Metal2 to TopMetal2 inside the keep-out. The notes give the room left: 1,906 signal stacks and 68 supply stacks of 10 x 8 um, 92% of the keep-out free on Metal5 and 85% on TopMetal1.
     - ``make trial`` (room, DRC, LVS)
   * - DR80
     - The timing models left ``scan_en`` and ``test_mode`` free, so the reset pins' arcs held the test bypass to every register. With the resets timed as inputs of their clock, ``rst_core_n`` read -0.454 ns at the slow corner in the functional mode, where the flat block has +6.571 ns; with the block's own bound (``set_max_delay -ignore_clock_latency``) the model read 1.42 ns optimistic in shift.
     - serious
     - One pair of models for each mode, with both test pins held as the mode holds them. The notes tell the chip to time the resets as inputs of their clock. The trial's model and flat timing then agree within 2 ps at every port group, the resets included.
     - ``make trial`` (timing)
   * - DR81
     - The notes gave the block's clock arrival only as the SDC views hold it, counted from a clock port driven by ``sg13g2_buf_2``. A chip that adds it to its own latency at the clock pin counts that drive twice, 34 ps at the slow corner, and reads its hold margin at the block's inputs up to 31 ps better than it is.
     - minor
     - The notes give the insertion delay behind each clock pin at both corners, late and early, measured flat in the trial.
     - ``make trial`` (timing, clock pins)
   * - DR82
     - Read under a path (``read_spef -path u_block``), the block's SPEF lost in OpenSTA every coupling capacitor that ends on a port node (360 at the slow corner, up to 7.3 fF on ``apb_prdata[25]``), so flat timing was light and made the models look 29 ps optimistic in hold.
     - minor
     - The trial's flat timing reads a copy of the block's SPEF in which those capacitors go to ground, as the timer takes every other coupling capacitor. The notes warn the chip.
     - ``make trial`` (timing)
   * - DR83
     - The kit's SRAM layouts carry eight Metal1 pin markers and labels 1 nm off the 5 nm manufacturing grid. The block's own DRC leaves the SRAMs out, but the kit's DRC of the trial's merged GDS found 5,120 off-grid markers in the block.
     - serious
     - The block's GDS step puts those markers on the grid (shapes shrink to the grid inside them, labels move to the nearest point); the drawn layers are unchanged and the block's DRC and LVS pass again.
     - ``make trial`` (DRC: 590 rules, 0 markers), sign-off drc and lvs
   * - DR84
     - The hand-off netlist leaves out the 29,593 decap cells, which have transistors, so LVS of a chip against it fails on their devices.
     - serious
     - The views hold the routed DEF as well, from which a chip's LVS takes the decap cells; the notes say so.
     - ``make trial`` (LVS)

   * - DR85
     - The range recursion started only at cell 0, so the transmit leakage burst's lag-one correlation, the same in every sweep after derotation and about 56 times the clutter's in a burst held through sample 31, reached the estimate of the cells past the burst zone with weight (K/256)^n. Cells 8 to 40 past the zone were cancelled by -4.1 to 26.7 dB against 53.4 to 64.5 dB far out; the video equalled the model, so the fault was in the specified estimator.
     - serious
     - The recursion starts again at every cell up to R = 33 - min(e_n, e_(n-1), e_(n-2)), the first cell whose taps lie past sample 31 in the current sweep and both priors, in the specification, the model and the RTL; each sweep buffer keeps its sweep's e. The near cells are then cancelled as the far ones (53.3 to 68.0 dB).
     - ``dr_burst_clutter`` in ``make bench-sim``, ``make test-burst-recursion``
   * - DR86
     - The load enables of the crossing's two words without reset were ANDs of flops that the sending side's own reset drives different ways, so while a reset reached them one after another the enable could pulse and reload the word from values that the reset was clearing: a status snapshot of cleared counts that set sticky bits, or a set that was never committed. No zero-delay simulation or proof could show it, and timing sign-off times neither a reset's assertion nor a glitch.
     - serious
     - Each word loads through one flop whose reset value means no load, and the receiver takes it in the first cycle of its acknowledge and only if it still sees the sender running. The constraints' comment says that synthesis may gate the held words' enables.
     - ``make reset-order``, ``make test-reset-order``, ``make formal-settings-cdc``
   * - DR87
     - The cross-sweep average was taken at every cell of a sweep, so when range zero moved to a later sample between sweeps, the burst's correlation that sweeps with a larger R had written into the average at their cells up to R stayed in the clutter phase of the cells past the new R, shrinking by only a quarter a sweep at an average shift of 2. With e stepping from 0 to 14 (``dr_range_step``), cells 27 to 32 were cancelled by 7.1 dB over ten sweeps against 58.1 dB far out, and the model gave the same, so the fault was in the specified estimator.
     - serious
     - Every cell up to max(R, R_w), where R_w is the R of the last sweep that wrote the average, takes the unaveraged value, in the specification, the model and the RTL. A flag beside the restart flag clears the stored value and the shift for that cell, outside the recursion's loop. The cells past the new R are then cancelled as the far ones (57.5 against 58.1 dB).
     - ``dr_range_step`` in ``make bench-sim``, ``make test-range-step``
