Titicaca-MTI verification
=========================

The block is verified at its ports by one self-checking testbench,
``mti_tb``, against a bit-exact reference model. The model implements the
specification in plain integer arithmetic. A case generator builds the
stimulus of every run from radar scenes and directed sequences, runs the
model over it and writes the echo stream, the APB script and the expected
video into ``tests/cases/``. The testbench replays these files cycle by cycle,
compares every video cycle and every APB transfer, and prints ``BENCH PASS``
as its last line only when nothing differed.

The sign-off runs the bench's twelve runs of ``design.json`` on the RTL and
on both netlists, and its mutation check uses them. The bench looks only at
the ports there. ``make bench-sim`` runs every run of ``tb/runs.txt``, those
twelve and fifteen more, in the simulator in four states, with four
monitors bound into the design: the clock gate and SRAM enable windows, the
race cycles of the crossings, the reset coverage of the crossings and the
flagged reads around a core reset, and the order of the estimator's cells.
``make stage-sim`` repeats them at every other CORDIC stage count. Separate
benches shift the scan chains, reset the design in four states and check
every flop, and drive the status counters past their wrap. Proofs cover the
settings crossing and the one mutant that no run can show, with the cell
order that it assumes.

Reference model
---------------

``model/mti_model.py`` holds the core as seen at its ports. It takes the
echo stream with ``rst_core_n`` for every core cycle and the cycles in which
settings sets reach the core, and returns the video of every cycle, the sweep
records and every change of the status counts. It covers sweep acceptance
and spacing, gap samples, the burst search and validation, the interpolated
crossing, the burst sum and the unit phasor CORDIC, the four-tap window with
negative sample indices read as zero, the Catmull-Rom Farrow interpolator,
derotation, the sweep buffers and history, the lag-one correlation, the range
recursion with its restart over the burst zone and round to nearest even, the
block floating-point average with its take-unaveraged flag and the cells up
to max(R, R_w) that take the unaveraged value, the vectoring and
rotation CORDICs at ``CORDIC_STAGES``, gain correction, the residual,
rounding, saturation and blanking. For the enable monitor it also gives the
cycle of every burst decision, the buffer roles and whether an accepted sweep
start applies a new set. The register file on the ``pclk`` side (master
copy, commit snapshot and the PSLVERR rules) is modelled in the generator.

Running the model as a script performs its self-test:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rounding of ties, positive and negative
     - exact
   * - unit phasor magnitude over 2,000 random sums
     - within 0.91 of 2,047
   * - vectoring angle at 10 to 14 stages
     - within the last stage's angle plus the table rounding
   * - Farrow interpolator at mu = 0 and on a ramp
     - exact
   * - stationary clutter on aligned cells, 10, 12 and 14 stages
     - residual 58.6, 63.3 and 75.0 dB below the clutter
   * - weak clutter (256 to 1,024 counts) advancing 0.3 rad a sweep
     - residual 49.3 dB below the clutter

The generator reads the stage count from the default of ``CORDIC_STAGES`` in
``rtl/mti.sv`` and must be run again whenever that default changes. The
script header records the count, and the bench prints it in its first
line.

Stimulus
--------

Each sweep of a scene starts with a transmit burst of 32 samples whose
raised-cosine rise of 2 to 3 samples begins at a random sub-sample position
between samples 1.5 and 13, with an amplitude of 12,000 to 20,000 and a random
phase. The echo behind it holds one clutter scatterer per range sample with
Rayleigh amplitudes that fall with range and are held down under the burst,
as sensitivity time control does. Every scatterer advances its phase from
sweep to sweep by a small random amount, and a band of sea clutter over the
middle third of the range advances by 0.1 to 0.3 rad a sweep. Three targets
move at 1 to 2.6 rad a sweep and walk slowly in range. The receiver pulse is
a raised cosine six samples wide, and receiver noise is 20 counts. In half of
the sweeps a pulse of one or two samples from another radar (9,000 to 20,000
counts) arrives before the burst, so its candidate fails validation. Directed
sweeps replace parts of this scene where a run needs an exact value, for
example a sample that equals the threshold.

Timing of the bench
-------------------

The generator counts core cycles of 10 ns with ``pclk`` at 25 ns, except in
``dr_reset_drift``, whose ``pclk`` period is 25.01 ns. The bench
takes the core period from ``+period_ns``, the ``pclk`` period from
``+pclk_period_ns`` (25 ns by default) and the delay before ``pclk`` starts
from ``+pclk_phase_ns`` (3.3 ns by default), which sets the phase of the two
clocks for the whole run. Echo inputs and both resets
are driven at the falling edge of ``clk_core`` and the video outputs are
sampled there. APB signals are driven at the falling edge of ``pclk`` and
the slave's outputs are sampled 1 ns later. A transfer ends at the next rising
edge, so a transfer whose PREADY is cleared by ``presetn`` before that edge is
held until the slave serves it after the reset. After its access phase the
bench drops PSEL for at least one cycle, unless the script chains the next
transfer, whose setup phase then follows at once with PSEL held high.

Both resets are high for the first eight core cycles and then fall for the
power-up reset, so the internal resets see a falling edge from any start
state. Outputs are not checked before cycle 11.

Settings reach the core at a time that depends on the phase of the two
clocks. Every commit and every reset is therefore placed at least 2 us before
the next sweep start that it may affect (1.2 us in ``dr_reset_core``,
``dr_reset_apb`` and ``dr_reset_both``, and 0.8 us in ``dr_reset_drift``, to
keep these runs short), and reads of the status registers are placed where
no count has changed for 600 ns, which covers the 500 ns by which the register
file may lag the core. The runs that need a phase-dependent outcome use the
float and branch checks below.

The generator also holds a model of the status handshake without delays,
with two-stage synchronizers in both directions, a snapshot taken one core
cycle after the handshake is found idle and a load in the ``pclk`` cycle after
the one in which the acknowledge rises. It runs from the reset windows of a
case with the clocks placed as the bench drives them (``clk_core`` rising at
5 ns plus multiples of 10 ns, ``pclk`` rising at the phase plus half a period
plus multiples of the period). The ``apb`` run uses it to place status reads
to the ``pclk`` cycle, and ``dr_reset_status`` and ``dr_reset_drift`` place
the reads around a core reset with the same clocks. The script header of
such a case records the phase and the period that the reads assume (3.3 ns,
and 25 ns or 25.01 ns), and the bench refuses the case at any other phase or
period.

The race runs use a fuller model of the same kind, which steps both
handshakes of the settings crossing edge by edge from the reset windows and
the ``pclk`` edges at which commits are decoded. It gives the take of every
snapshot with its RESTART, the cycle in which each set reaches the core,
STATUS bits 2:0 after every ``pclk`` edge, and the same status snapshots and
loads as the model above. The bench starts a transfer at the first falling
edge of ``pclk`` after the core cycle of its stamp, so the generator places
every access of these runs to its ``pclk`` edge. The core model then gets the
exact arrival of every set, the video is compared exactly even where a sweep
start falls between two arrivals, and every STATUS bit of a read is predicted
to the cycle. A count reaches the status snapshot at the third core edge
after the cycle of its sample, or at the 21st after the start of a sweep
without any candidate for a missed burst. Each counted event of these runs
lies at least three cycles from a snapshot, so the prediction does not rest on
that delay to the cycle. The script header records the phase of each race
run, and the bench refuses it at any other phase or period.

The ``drift`` run sets a ``pclk`` period of 25.004 ns from a phase of
3.301 ns. Its rising edges then move by 8 ps against the core edges every two
``pclk`` cycles and pass through the whole 10 ns core period in 31 us. Every
``pclk`` edge lies on an odd picosecond, so none meets an edge of
``clk_core``, which all lie on multiples of 5 ns. The run places nothing to
the ``pclk`` cycle: commits stand 2 us before the sweep they affect or open a
branch region, and status reads stand where no count changes for 600 ns, so
the generator's clocks need not follow the drift.

Case files
----------

Each run has five files, named after the run. Every file starts with a line
saying that the generator wrote it and that it must not be edited.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Contents
   * - ``RUN_echo.hex``
     - core cycle
     - ``rst_core_n``, ``presetn``, ``echo_valid``, ``echo_sweep``,
       ``echo_i``, ``echo_q``
   * - ``RUN_video.hex``
     - core cycle
     - check mode, ``video_valid``, ``video_sweep``, ``video_i``,
       ``video_q``
   * - ``RUN_alt.hex``
     - core cycle of a branch region
     - the second allowed video
   * - ``RUN_script.hex``
     - entry
     - a header (run length, entry count, checks to make, the ``pclk`` phase
       and period that reads placed to the cycle assume), APB accesses with
       the core cycle from which they may start, expected PRDATA under a mask
       and expected PSLVERR, whether the access is chained to the one before
       it, whether its setup phase must fall in the ``pclk`` reset and whether
       it is meant for the first cycle in which CORE_RESET reads 1 or the
       first in which it reads 0 again, one record per sweep (first video
       cycle, start cycle, e, ncells) for the figures, and in a case that
       measures cancellation one record per band (its video sweeps and cells,
       and the aligned power of the clutter in them, taken from the case's
       own input samples)
   * - ``RUN_gates.hex``
     - record
     - for the enable monitor, a header (run length, stage count, first
       checked cycle) and one record per accepted sweep (start cycle, cycle of
       the burst decision, e, ncells, buffer roles, and whether the sweep is
       stored, runs with priors, reads the average, applies a new set or
       floats), per core reset, per branch region and per window in which a
       set may arrive

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - video, exact
     - ``video_valid``, ``video_sweep``, ``video_i`` and ``video_q`` equal the
       model in every cycle, compared with ``!==`` so that an unknown value
       fails in a four-state simulator
   * - video, float window
     - after a core reset with sweep starts held in every cycle, exactly one
       blanked sweep of ncells cells must start within the window allowed by
       the 180 ns bound, with zero data. Its offset in the window corrects
       the expected UNREADY_COUNT and EARLY_COUNT
   * - video, branch region
     - the video from a sweep start near which a commit arrives up to the next
       restart must equal, as a whole, either the model with the new set
       applied at that sweep or the model with it applied one sweep later
   * - APB data
     - PSLVERR on every transfer; PRDATA under the mask on reads, and zero on
       writes and refused reads
   * - APB timing
     - PREADY is high in the first access cycle of every transfer whose setup
       phase is outside the ``pclk`` reset. For a setup phase inside it,
       PREADY is low until the third rising edge of ``pclk`` after
       ``presetn`` rises and high at the fourth. PREADY is never high while
       ``presetn`` is low
   * - APB protocol
     - at every rising edge of ``pclk``, PENABLE is low in each setup phase,
       and PSEL, PENABLE, PWRITE, PADDR and PWDATA do not change from the
       setup phase to the edge at which PREADY is high. Every chained access
       follows the access phase before it at once, and an access marked for
       the ``pclk`` reset has its setup phase there. The bench prints the
       number of transfers, of transfers back to back and of wait states
   * - PSLVERR held
     - at every rising edge of ``pclk`` after the edge that ends a transfer,
       up to and including the edge that decodes the next setup phase,
       PSLVERR has the value of that transfer. From the fall of ``presetn``
       until the first transfer after the reset is decoded, it is 0, as the
       interface description gives it. The bench prints the edges checked at each value, and fails when none
       was checked, or when the script has a refused transfer and no edge at
       1 was checked
   * - sweep lengths
     - every measured sweep leaves exactly its ncells cells
   * - cancellation
     - in a case with band records, the power of ``video_i`` and ``video_q``
       is summed over each band's cells and sweeps and compared with the
       band's clutter power. Every cell of a band must be seen and known, a
       band whose video is all zero fails, and the near band's cancellation
       must not be more than 10 dB below the far band's. The bench prints
       both figures
   * - CORE_RESET
     - STATUS bit 0 of a read decoded more than 4 ``pclk`` cycles after
       ``rst_core_n`` fell and before the core left reset, or in the first
       two cycles after the ``pclk`` reset ends, is 1. It is 0 when decoded
       before the fall or more than 4 ``pclk`` cycles after the core left
       reset, at the second rising edge of ``clk_core`` after ``rst_core_n``
       rose. Between these bounds either value passes
   * - reads while CORE_RESET reads 1
     - a STATUS read with CORE_RESET 1 shows READY 0 and COMMIT_BUSY 1. A
       read of 0x01C to 0x034 returns zero when decoded where CORE_RESET
       must read 1, or after a STATUS read of the same core reset showed 1
       and before the core left reset, and from either point until the next
       sweep start
   * - watchdog
     - the run ends within its length plus 4,000 core cycles and 50 us, and
       no transfer waits more than 64 ``pclk`` cycles for PREADY

A failure prints ``BENCH FAIL`` with the run, cycle, sweep, cell and the
expected and seen values, up to 16 lines, and the run ends with a
``BENCH FAIL`` summary and ``$error``.

Enable monitor
--------------

The clock gates and the SRAM enables leave no trace at the ports while the
video is right, so a monitor of the project's own, ``tb/mti_gate_monitor.sv``,
is bound into ``mti`` and checks them to the cycle. It reads the enable and
test enable of each ``mti_clock_gate``, either of which opens the gate, and
the ``A_MEN``, ``A_WEN`` and ``A_REN`` pins of the five macros, just before
the rising edge that ends each cycle. The sign-off bench does not include it
and stays at the ports.

From release 1.6 synthesis also infers bank gates from the registers'
enables (specification, "Clocks, gating and scan"). The monitor has no
window for them: they exist only in the netlists, and each is the form of an
enable of the RTL. They are covered by equivalence of the synthesized and
routed netlists to the RTL, by the sign-off bench on both netlists, by scan
flush through every chain of the routed netlist, whose shift opens every
gate, and by the four-state reset simulation of the routed netlist, which
checks every flop behind them after each reset. No run checks a bank gate's
window to the cycle, and the bench of release 1.5 is kept unchanged for
release 1.6.

The windows come from the reference model, not from the design. The
generator writes the events of every accepted sweep into ``RUN_gates.hex``,
and the monitor forms the windows from them by the rules of the
specification's sections "Clocks, gating and scan" and "Pipeline schedule",
at the stage count of the case. From the power-up reset to the end of the
run, every enable must be high exactly in its windows:

.. list-table::
   :header-rows: 1

   * - Enable
     - High in
   * - front-end gate
     - cycles 1 to e + ncells + 73 of every accepted sweep
   * - back-end gate
     - the cycle of the burst decision to cycle e + ncells + 79
   * - applied bank gate
     - cycle 1 of a sweep that applies a new set
   * - arrived bank gate
     - one cycle for each set, inside a window that runs from a commit to
       44 cycles after it, or from a reset to 60 cycles after its end
   * - ``A_MEN`` of each macro
     - each read and write of the specification's SRAM enable table, with
       ``A_WEN`` high and ``A_REN`` low for a write and the opposite for a
       read

A core reset ends every window at the first rising edge after ``rst_core_n``
falls, and nothing is enabled again before the next accepted sweep start or
arrival. In a branch region the enables must follow, as a whole, either the
model with the new set applied at that sweep or the one with it applied a
sweep later, as the video does. A sweep of a float window is placed by its
``video_sweep``. The cycle in which a set arrives depends on the phase of the
two clocks, so each group of overlapping arrival windows must take at least
one set and at most as many as its commits and resets can send.

The monitor prints one ``GATES`` line with the windows checked for each gate
and macro. Each difference gives a ``GATE FAIL`` line with the enable, the
cycles, the sweep, and the expected and seen values, and the run ends with
``$error``. It runs in every run of ``tb/runs.txt`` with ``make
bench-sim``, and ``make stage-sim`` runs it at 11 to 14 stages.

.. list-table::
   :header-rows: 1

   * - Enable
     - Windows checked in the 28 runs of ``tb/runs.txt``
   * - front-end gate
     - 5,299
   * - back-end gate
     - 5,299
   * - arrived bank gate
     - 2,548 groups of arrival windows
   * - applied bank gate
     - 1,831
   * - ``u_ring``
     - 10,598 (287,900 accesses)
   * - ``u_sweep0``, ``u_sweep1``, ``u_sweep2``
     - 5,247, 5,062 and 2,420 (292,994 accesses)
   * - ``u_average``
     - 2,316 (75,118 accesses)

All 28 runs pass at 10 stages, and all 112 of ``make stage-sim`` at 11 to 14.
``make test-gate-monitor`` ties the front-end gate's enable
(``sweep_start | front_open`` in ``mti_sweep_ctrl``) to 1 in a copy of the
RTL (``tests/cases/stick_enable.py``) and passes only when every run fails
on the front-end gate. Each run then fails from the power-up reset to its
first sweep and again between sweeps, while its video passes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Plusargs
     - Covers
     - Content
   * - ``+case=workload``
     - DR2, DR11, DR19
     - Ten back-to-back sweeps of 2,048 cells at the minimum spacing of 2,176
       cycles over the full scene, with e = 0 in the second sweep and e = 16
       in the sixth. Prints ``FIGURE latency_cycles`` (the largest difference
       between the cycle in which cell r leaves and the cycle in which sample
       e + r entered) and ``FIGURE cells_per_cycle`` (the cells of a sweep
       over the cycles from its first to its last cell, lowest sweep).
       22,548 cycles.
   * - ``+case=dr_align``
     - DR1, DR10, DR15
     - 600-cell sweeps fill the ring, and a core reset cuts a sweep. Four
       sweeps with k = 1 and N = 16 follow from the first sweep after the
       reset, so cell 0 at e = 0 reads sample -1 and later sweeps use it as a
       prior. Four sweeps have sample 16 exactly on the threshold, so the
       crossing rounds up to e = 16. Full-scale input in pairs of equal sign
       at mu = 32 behind bursts at +45 and -45 degrees reaches the largest
       aligned component, 28,950, and sign changes between sweeps saturate
       1,180 outputs, with k of 0, 77, 128, 200 and 255 and levels from
       16,384 to full scale. Four bursts of alternating sign sum to zero and
       take the phasor (2047, 0). The generator refuses the case unless a
       nonzero sample before sample 0 would change at least 2 video cycles,
       which are cell 0 of the two sweeps at e = 0 that run with priors.
   * - ``+case=dr_recursion``
     - DR3
     - 512-cell sweeps with k = 128, 0, 1, 224 and 255 and every average
       shift. Two sweeps with range zero exactly on a sample and the phasor
       (2047, 0) correlate exactly known cells with (1024, 0), so that the
       new average of each cell lies on or next to a mantissa limit or a
       rounding tie of the normalization, with both signs in I and in Q.
       Then strong and faint echo in turn at k = 128 without averaging,
       which keeps the correlation under 4,096, so that the last bit of the
       recursion reaches the clutter phase. 4,262 rounding ties, and the
       generator refuses the case unless rounding ties up would change at
       least 100 video cycles (734 change). Then an exact sweep with 60 cells
       for each component and sign whose new average normalizes onto a tie at
       exponent 11, chosen so that the phase depends on the way the tie is
       rounded. The generator refuses the case unless rounding any one of
       these four kinds of tie up would change at least 20 video cycles (68 or
       more change).
       Then clutter that turns by half a turn a sweep at k = 9, 18, 36, 73
       and 146, one bit in each group of three partial products of the loop,
       with the smoothed I correlation negative in at least 100 cells of
       every sweep (223 or more).
       Last, an exact sweep that correlates 240 cells with (1, 0), so that
       the new average is the cell itself: 15 cells for each component, sign
       and bound of the exponent choice moved one step in or one step out,
       at exponent 0 (components of 4,095, 4,096, -4,096 and -4,097) and
       from exponent 1 (8,190, 8,191, -8,193 and -8,194), with the other
       component chosen so that the moved bound changes the cell's video.
       The generator refuses the case unless each of these 16 faults would
       change at least 15 video cycles (15 or more change).
   * - ``+case=dr_missed``
     - DR7, DR20, DR22
     - Sweeps without a validated burst in mid-run (no burst, a pulse from
       another radar only, a burst after sample 16), with the average held.
       A restart whose own sweep misses the burst. A missed sweep with two
       priors while the take-unaveraged flag is set. An ncells change and
       back. Weak stationary clutter of 256 to 1,024 counts over twelve
       sweeps, cancelled to at least 15 dB below the clutter in the model.
       For every N from 2 to 16, three sweeps whose burst stays at or above T
       for exactly N samples, which are validated, and one for N - 1 samples,
       which is not. MISSED_COUNT ends at 19.
   * - ``+case=dr_worst +verilator+rand+reset+2 +verilator+seed+5``
     - DR8
     - N = 16 and fallback 0 from a random start state: bursts at k = 1
       (e = 0), decided last, cancelled in seven sweeps; a last candidate at
       sample 16 that fails with sample 31; sweeps without a burst.
   * - ``+case=dr_settings +pclk_phase_ns=11.7``
     - DR4, DR12, DR16, DR24
     - A 2,048-cell sweep during which ncells 2 arrives, a sweep start 130
       cycles later (refused), then 2-cell sweeps at spacings of 130 and 129
       cycles, with gap samples up to sample 31. Commits in quick succession
       with writes between them, checked against the set committed last and
       the master copy read back. Replaced commits carrying RESTART. 55
       iterations that commit a new set from 52 cycles before to 2 cycles
       after a sweep start, checked by branch regions where the order is
       free and exactly where the 400 ns bound decides it. The run fails
       unless both outcomes occur.
   * - ``+case=apb``
     - DR13, DR14
     - Every register before any sweep, with the address bits 1:0 ignored.
       Every PSLVERR case: reads and writes at 0x038 to 0xFFC, writes to ID
       and to 0x01C to 0x034, NCELLS of 0, odd or above 2,048, BURST with N
       of 0 or above 16 or FALLBACK above 16, each followed by a read that
       shows the value kept. Field limits and unused bits. One event of each
       counted kind, the counters and sticky bits, and clearing each sticky
       bit alone. Two sweeps of 2,048 cells with a gap in every sample after
       the burst window and two with a sweep start in every cycle, which take
       GAP_COUNT and EARLY_COUNT past 4,000. Each field of the master copy
       read back three times 170 ns apart after its write, so that the reads
       fall both an odd and an even number of ``pclk`` cycles after it. Then
       four early starts, each halfway between two status snapshots of the
       core, with EARLY_COUNT read in the cycle of the load that carries the
       new count and three cycles later, or two cycles before the load and one
       cycle after it.
       After them, 21 transfers back to back with PSEL held high, reads and
       writes mixed, with writes followed at once by a read of the same
       register and refused transfers between accepted ones.
       A chain that writes a set, commits it and writes THRESHOLD again at
       once, followed by three sweeps that must run with the set as it stood
       at the commit. The generator refuses the case unless a commit that
       took the later write would change at least 100 video cycles (193
       change).
       Last, a chain of five whose first write has its setup phase in a
       ``pclk`` reset and meets the one wait state, with address, control and
       data held until PREADY.
   * - ``+case=dr_reset +pclk_phase_ns=7.9``
     - DR5, DR21, DR23, DR40
     - A core reset alone in the middle of a sweep's video. Sweep starts held
       in every cycle from the first cycle after a core reset (float window).
       A core reset while the master copy differs from the last commit. A
       core reset of 400 cycles with reads, a commit and an access in the
       first cycle after it. A ``pclk`` reset alone during a sweep with an
       access in the first cycle after it ends. A read and a write whose
       setup phases fall in the ``pclk`` reset.
       Last, a ``pclk`` reset alone in the middle of a sweep's video, with a
       set of 128 cells applied. The running sweep and one accepted during
       the reset keep that set, and from the next accepted sweep the core
       runs the reset values (2,048 cells, RANGE_ZERO 8 and 9 where the old
       set gave 8 and 27, K = 224). A core that kept its set would change
       6,292 video cycles.
   * - ``+case=dr_reset_core +verilator+rand+reset+2 +verilator+seed+11``
     - DR6
     - 205 iterations from a random start state, 106,010 cycles. Each of
       the first 140 applies a core reset at one of the five places of the
       clocks' pattern of five core cycles, so that the status transfer
       starts again in step with the commit that follows 60 cycles later.
       It then commits a new set and applies ``rst_core_n`` for its minimum
       of 12 cycles from 0 to 27 cycles after the commit, each offset once
       at each of the five places. The offsets span the settings transfer on
       both sides and a whole status round trip of 20 cycles. STATUS and the
       master copy are read, and three sweeps check the applied set. The
       first status request after a core reset waits a cycle longer at one
       of the five places, so each of the last 65 iterations applies a core
       reset at one of the places and then ``rst_core_n`` from 3 to 15
       cycles after its release, each offset once at each place, and reads
       STATUS and the master copy. The header asks the reset monitor for
       every cycle of both transfers hit by a core reset alone.
   * - ``+case=dr_reset_apb +verilator+rand+reset+2 +verilator+seed+12 +pclk_phase_ns=1.7``
     - DR6
     - The same with ``presetn`` at its minimum of 50 ns after the commit
       or the release, followed by a new commit of the set, 120,963 cycles.
       The monitor must see every cycle hit by a ``pclk`` reset alone.
   * - ``+case=dr_reset_both +verilator+rand+reset+2 +verilator+seed+13 +pclk_phase_ns=19.1``
     - DR6
     - The same with both resets at their minimum lengths, one pin falling
       at the offset and the other 0 to 6 cycles later, in either order,
       121,263 cycles. Where ``presetn`` falls after PREADY rose for the
       commit and before the edge that would end it, the bench holds the
       commit and the slave serves it again after the reset. The monitor
       must see every cycle hit by both resets.
   * - ``+case=dr_reset_status +verilator+rand+reset+2 +verilator+seed+14``
     - DR39
     - 45 core resets of 60 cycles, each in the middle of a sweep's video
       with READY at 1 and every count not zero. Around the fall, STATUS,
       the words 0x01C to 0x034 and STATUS again are read back to back with
       PSEL held high, and each of the eight words from 0x018 to 0x034 is
       decoded in the first cycle in which CORE_RESET reads 1, once for each
       of the five places of the fall before the ``pclk`` edge that first
       samples it (0.8, 5.8, 10.8, 15.8 and 20.8 ns). Around the release a
       second chain decodes each word in the first cycle in which
       CORE_RESET reads 0 again, at each of the five places, before the
       first status update after the reset, and expects zero there (STATUS
       0x2). In the last five resets, one at each place, the second chain
       starts a cycle later, so that a word is decoded in the second cycle
       after CORE_RESET falls. The generator refuses the case if a pair is
       missing, a count is zero before a reset, a reset is not inside a
       sweep's video or a status update comes before a read of the second
       chain.

The twelve runs of the sign-off bench take about 638,000 core cycles, and
2.6 s in Verilator, one after another from the build under Running.
``tb/runs.txt`` lists them with the runs below, which run in the simulator
alone (``make bench-sim``) with the monitors bound into the design, because
the sign-off bench may not look inside the design, set ``pclk`` to another
period than 25 ns or hold more than twelve runs.

The twelve runs of the sign-off bench check PSLVERR held at 247,025 ``pclk``
edges at 0 and at 69 edges at 1, and at 0 in 958 edges of a ``pclk`` reset
(574,683, 69 and 2,685 over the 28 runs). The edges at 1 follow the refused
transfers of the ``apb`` run, and 32 of them end idle cycles with PSEL low.

``make test-pslverr-held`` runs the ``apb`` run on a copy of the register
file whose PSLVERR falls in the cycle after the access phase
(``tests/cases/release_pslverr.py``) and passes only when that run fails on
the held PSLVERR. It fails first at cycle 453, with 70 errors in all.

``make test-burst-recursion`` runs ``dr_burst_clutter`` on a copy of the
sweep store whose range recursion starts again at cell 0 only, once with the
whole bench and once with the video comparison skipped, and passes only when
both runs fail on the near band's cancellation and the second on nothing
else. The near band then reads 5.9 dB against 60.6 dB for the far band, and
the whole bench also fails on the video, first at cycle 1198 in cell 27
(377 errors).

``make test-range-step`` runs ``dr_range_step`` on a copy of the estimator
that takes the average at every cell, as release 1.8 did, because its
unaveraged pipe is fed 0. It runs once with the whole bench and once with the
video comparison skipped, and passes only when both runs fail on the near
band's cancellation and the second on nothing else. The near band then reads
7.1 dB against 58.1 dB for the far band, and the whole bench also fails on
the video, first at cycle 2318 in cell 0 of sweep 6 (255 errors).

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Plusargs
     - Covers
     - Content
   * - ``+case=dr_burst_clutter``
     - range recursion past the burst zone
     - Eight sweeps of 256 cells at the minimum spacing with k = 224, N = 8,
       fallback 0 and average shift 2. Each starts with a transmit leakage
       burst at a random phase that crosses the threshold just after sample
       5 (e = 5, mu = 0, so R = 28) and holds 30,000 counts from sample 7
       through sample 31. Behind it lies the same clutter in every sweep,
       4,000 counts rms in each component and correlated 0.9 from cell to
       cell, advancing by 1.2 rad a sweep after derotation. Over video sweeps
       3 to 7, counted from 0, the bench sums the video power of the near
       band, cells 35 to 67 (8 to 40 past the burst zone), and of the far
       band, cells 177 to 255, and fails when the near band is cancelled more
       than 10 dB less than the far band. The run gives 60.2 dB near and
       60.6 dB far. The margin covers the spread of the near band, whose 33
       cells hold few independent clutter patches (section "Cancellation past
       the burst zone"), and a recursion that carries the burst's
       correlation past the zone leaves the near band at least 19 dB below
       the far band in each of 200 random scenes of this kind. The generator
       refuses the case unless the near band lies within 3 dB of the far band
       and the recursion from cell 0 only leaves it at least 30 dB below.
       3,590 cycles.
   * - ``+case=dr_range_step``
     - cross-sweep average after a step of range zero
     - 18 sweeps with the settings, burst and clutter of ``dr_burst_clutter``,
       the clutter advancing by 0.9 rad a sweep. The burst crosses the
       threshold just after sample 0 in sweeps 0 to 5 (e = 0) and just after
       sample 14 in sweeps 6 to 17 (e = 14), so sweeps 6 and 7 still write
       the average with R = 33, and from sweep 8 on R = 19. Over video sweeps
       8 to 17 the near band is cells 27 to 32, which lay in the burst zone
       of sweeps 0 to 5 and lie 8 to 13 cells past the new R, and the far
       band cells 150 to 255. The bench applies the rule of
       ``dr_burst_clutter``. The run gives 57.5 dB near and 58.1 dB far, and
       at 11 to 14 stages 62.5 and 64.7, 61.7 and 63.2, 62.1 and 64.5, and
       62.5 and 64.8 dB. The generator refuses the case unless the near band
       lies within 3 dB of the far band and the average taken at every cell,
       as in release 1.8, leaves it at least 30 dB below, where the model
       gives 7.1 dB. 7,430 cycles.
   * - ``+case=race_commit_a +pclk_phase_ns=3.3``, and ``race_commit_b`` at
       7.9 ns and ``race_commit_c`` at 11.7 ns
     - concurrent requests, commit in the take cycle
     - 18 iterations of three equal commits of 16 cells. The first is carried
       at once, so the second waits for its handshake, and the third adds
       RESTART and is decoded in one core cycle after another from 4 ``pclk``
       cycles before the take of the second (5 at 3.3 ns, chained to the
       second) to 3 after it. A sweep start placed between the arrival of
       that take and the next arrival runs with RESTART only when the third
       commit replaced the second, so the video shows which snapshot the
       take carried. STATUS is read 12 ``pclk`` cycles after the take, where
       COMMIT_BUSY is 1 only while the third commit still follows, and
       CONTROL is read back. The generator refuses the case unless its model
       of the crossing gives the outcome of the interface description in
       every iteration and the third commit falls in the take cycle at least
       twice. 10,843 to 10,845 cycles.
   * - ``+case=race_sticky_a +pclk_phase_ns=3.3``, and ``race_sticky_b`` at
       7.9 ns and ``race_sticky_c`` at 11.7 ns
     - concurrent requests, write of 1 in the update cycle
     - For each of MISSED, GAP, EARLY and UNREADY, 16 iterations of two
       changes of the count, each halfway between two status snapshots of the
       core (a sweep without a burst, a gap sample, an early start, an
       unready start after a core reset of its own), followed by a write of 1
       to the bit in one core cycle after another from 3 ``pclk`` cycles
       before the load that carries the second change to 3 after it. The
       first change sets the bit beforehand. STATUS is read after the load,
       and the bit must read 1 for a write before the load or in its cycle
       and 0 for a write after it. 14,003 to 14,005 cycles.
   * - ``+case=drift +pclk_period_ns=25.004 +pclk_phase_ns=3.301``
     - DR16
     - 80 sweeps of 48 to 96 cells, 280 cycles apart, while the ``pclk``
       edges pass seven times through the whole core period. Each sweep has
       writes of two master copy fields and a read back, and most other
       sweeps a commit that the next sweep applies, some with RESTART. Gap
       samples, early starts and sweeps without a burst change the counts,
       and STATUS and one count are read, and sticky bits cleared, where no
       count changes for 600 ns. Nine commits of k and the average shift
       alone, 2 to 12 cycles before a sweep start, are checked by branch
       regions up to the restart that follows, and the run fails unless both
       outcomes occur (six applied at the sweep they met, three one sweep
       later). 23,216 cycles.
   * - ``+case=dr_reset_core``, ``+case=dr_reset_apb`` and
       ``+case=dr_reset_both``, each with two more phases
     - DR6
     - In the simulator only: the three cases above at ``pclk`` phases of
       9.1 and 16.7 ns, 5.3 and 23.4 ns, and 11.4 and 0.6 ns, each from a
       random start state of its own, so that every case runs at three
       phases.
   * - ``+case=dr_reset_drift +pclk_period_ns=25.01``
     - DR39
     - In the simulator only, since the sign-off applies ``pclk`` at 25 ns.
       ``pclk`` runs 10 ps long, so its edges drift by 100 ps against
       ``clk_core`` every 25 core cycles, 205 ns over the 51,296 cycles of
       the run. 217 core resets of 30 cycles, each after an accepted sweep,
       with STATUS, a count and STATUS read back to back around the fall,
       one of them decoded in the first cycle in which CORE_RESET reads 1,
       and STATUS and a count read from the first or the second cycle after
       CORE_RESET falls. Each reset is placed, within 60 cycles of the
       earliest cycle that the reads allow, at a step of 100 ps of the core
       period not yet read at. The step is the time from the fall of
       ``rst_core_n``, or from the core leaving reset, to the ``pclk`` edge
       that first samples it, modulo 10 ns. The generator adds resets until
       every one of the 100 steps has a read in the first cycle of CORE_RESET
       and the release at every step has chains from both cycles.

Cancellation past the burst zone
--------------------------------

Cells are counted past the burst zone from cell 32 - e, the first whose
sample e + r lies past sample 31. ``scripts/burst_cancellation.py`` builds
scenes of the kind of ``dr_burst_clutter`` in the model, which the bench
shows bit-exact with the RTL, each with clutter and transmit phases of its
own, e from 0 to 15 and a phase advance of 0.3 to 2.3 rad a sweep. It gives
the cancellation of the run's near and far bands with the recursion as
specified and with the recursion from cell 0 only. At 10 stages
``python3 scripts/burst_cancellation.py`` (seed 1, 16 scenes) and
``python3 scripts/burst_cancellation.py --runs 200 --seed 1`` give:

.. list-table::
   :header-rows: 1

   * - Scenes
     - Clutter (counts rms)
     - k
     - Near band
     - Far band
     - Near band, recursion from cell 0 only
   * - 16
     - 4,000
     - 224
     - 53.3 to 68.0 dB
     - 53.4 to 64.5 dB
     - -4.1 to 26.7 dB
   * - 16
     - 4,000
     - 250
     - 53.3 to 68.0 dB
     - 53.4 to 64.5 dB
     - -9.5 to 19.2 dB, with the far band at 20.4 to 44.2 dB
   * - 16
     - 300
     - 224
     - 40.1 to 46.4 dB
     - 40.8 to 46.3 dB
     - -9.8 to 18.6 dB
   * - 200
     - 4,000
     - 224
     - 48.1 to 68.0 dB
     - 47.9 to 65.2 dB
     - -5.7 to 34.9 dB

Over the 200 scenes the near band lies from 5.2 dB below to 4.7 dB above the
far band. The mean cancellation is 57.8 dB over cells 0 and 1 past the zone,
where the recursion starts again, 58.1 to 58.5 dB over cells 2 to 23, where
it is still short, and 58.6 dB from cell 150 on. The cancellation just past
the burst zone is therefore limited by the same floor as far out. For weak
clutter that floor is the rounding of the chain, a residual of about 2 LSB^2
a cell. For strong clutter the residual grows with the clutter's power and
falls with more CORDIC stages, so at 10 stages the angle resolution of the
vectoring and rotation CORDICs sets most of it. With ``--stages 14`` the far
band of the 16 scenes lies at 59.1 to 63.8 dB for clutter of 4,000 counts rms
and at 39.2 to 45.9 dB for 300 counts. Every cell of these scenes has the
same phase advance, which is why the restarted cells and the cells of a short
recursion lose nothing.

With ``--scene range-step`` each scene has six sweeps at an old range zero and
twelve at a new, later one, with the clutter and the bands of
``dr_range_step``, a seed of its own and a phase advance of 0.3 to 2.3 rad a
sweep. The scenes take the steps of e from 0 to 14, 0 to 15 and 1 to 14 and a
random step in turn. A random step rises by 10 to 15 from an old e of 0 to 5,
so that the near band holds a cell that took a burst sample in the old
sweeps. The near band runs from 8 cells past the new R to cell 32 - e of the
old sweeps, 2 to 7 cells. The cancellation is given with the average as
specified and with the average taken at every cell, as in release 1.8. At 10
stages ``python3 scripts/burst_cancellation.py --scene range-step --runs 200
--seed 1`` gives:

.. list-table::
   :header-rows: 1

   * - Clutter (counts rms)
     - k
     - Near band
     - Far band
     - Near band less far band
     - Near band, average at every cell
   * - 4,000
     - 224
     - 51.9 to 65.6 dB
     - 53.1 to 64.3 dB
     - -5.8 to 3.2 dB
     - -8.7 to 23.8 dB
   * - 4,000
     - 250
     - 51.9 to 65.6 dB
     - 53.1 to 64.3 dB
     - -5.8 to 3.2 dB
     - -8.9 to 24.1 dB
   * - 300
     - 224
     - 31.6 to 50.4 dB
     - 38.6 to 47.0 dB
     - -12.3 to 7.5 dB
     - -10.1 to 23.1 dB

After the step the near band is limited by the same floor as far out. For
clutter of 4,000 counts rms its mean is 58.2 dB against 58.8 dB for the far
band, and for 300 counts 42.1 dB against 43.5 dB. Its spread is wider than
that of ``dr_burst_clutter``'s near band, because its few cells hold fewer
independent clutter patches against the same residual floor, and widest for
weak clutter, whose floor is the rounding of the chain. With the average
taken at every cell the near band stays at least 30.1 dB below the far band
for clutter of 4,000 counts rms and 20.2 dB for 300 counts. The 200 scenes
took 5.8 minutes.

Race monitor
------------

The bench sees only the ports, so whether a race run reached its race cycle is
judged by a monitor that is bound into ``mti`` for the simulator runs
(``tb/mti_race_monitor.sv``). At every rising edge of ``pclk`` it counts a
commit decoded in the cycle in which the crossing takes a snapshot
(``commit`` and ``settings_take`` of the register file both high), and for
each sticky bit a write of 1 decoded in the cycle of a status update that
sets it (``sticky_clear`` and ``sticky_set``), one cycle before it and one
cycle after it. It also sorts every rising edge of ``pclk`` into one of 100
bins of 100 ps by its distance from the last rising edge of ``clk_core``.
Bits 3, 4 and 5 of the check flags in the script header ask for the commit
race, for all four sticky races and for every bin. The monitor prints its
counts and the histogram at the end of every run, and a run that asks for a
race or bin that it never reached fails with a ``RACE FAIL`` line. ``make
test-race-monitor`` copies the ``apb`` case with all three flags set and
passes only when the monitor fails it on the commit race, the sticky races
and 98 empty bins.

.. list-table::
   :header-rows: 1

   * - Run
     - ``pclk`` phase
     - Commits in the take cycle
     - Writes of 1 in the update cycle, each of the four bits
     - One cycle before, after
   * - ``race_commit_a``
     - 3.3 ns
     - 2
     - 0
     -
   * - ``race_commit_b``
     - 7.9 ns
     - 2
     - 0
     -
   * - ``race_commit_c``
     - 11.7 ns
     - 3
     - 0
     -
   * - ``race_sticky_a``
     - 3.3 ns
     - 0
     - 3
     - 2, 2
   * - ``race_sticky_b``
     - 7.9 ns
     - 0
     - 3
     - 2, 2
   * - ``race_sticky_c``
     - 11.7 ns
     - 0
     - 2
     - 3, 3
   * - the other 21 runs of ``tb/runs.txt``
     -
     - 0
     - 0
     -

No other run reaches either race to the cycle, including the quick commits
of ``dr_settings``. In ``drift`` every bin holds 87 to 100 ``pclk`` edges,
and each fixed-phase run fills two bins 5 ns apart.

Each race run fails on a copy of the register file with one fault at the race
cycle, while the twelve runs of the sign-off bench, ``dr_burst_clutter`` and
``drift`` pass on all three.

.. list-table::
   :header-rows: 1

   * - Fault in ``mti_regs``
     - First failure
   * - a clear of a sticky bit wins over a set in the same cycle
     - ``race_sticky_a`` to ``race_sticky_c``, STATUS reads 0x004 where
       0x104 is expected
   * - a commit decoded in the take cycle is not marked pending
     - ``race_commit_a`` to ``race_commit_c``, STATUS reads 0x004 where
       COMMIT_BUSY must be 1 (0x006)
   * - the RESTART of a commit decoded in the take cycle is dropped
     - ``race_commit_a`` to ``race_commit_c``, the video of the sweep after
       the last arrival is cancelled where a restart blanks it

Proof of the settings crossing
------------------------------

``make formal-settings-cdc`` proves with SymbiYosys, from reset and with
both clocks free, that the core receives every set whole and once, and that
the last commit reaches it. The model contains the register file, both reset
synchronizers, the settings crossing and sweep control as they are in
``rtl/``, with ``test_mode`` and ``scan_en`` low. The status inputs of the
register file are tied low and the status half of the crossing, which nothing
in the model reads, is left out. The kit's clock gate cell in front of the
arrived bank is replaced by a latch and an AND gate
(``formal/clock_gate_cell.sv``). The APB inputs are free in every step, and
no assumption is made on them. The harness (``formal/settings_cdc.sv``)
reads the master copy, the commit decode and the arrived bank through
``formal/settings_cdc_dut.sv`` and keeps its own copy of the commit
snapshot, of the set at the last take and of the set last received.

In every step of the proof each clock may keep or change its level, and it
keeps a level for at most three steps. Rising edges of one clock are then 2
to 6 steps apart, so either clock may run up to three times faster than the
other, and edges of both clocks may fall in the same step. A synchronizer
samples the level of the step before its edge. The crossing delay D is
checked as a rule on the data instead: the transfer register must not have
changed since the core's previous edge when the core samples it.

.. list-table::
   :header-rows: 1

   * - Task
     - Assertion
     - Property
   * - ``sets``
     - ``snapshot_committed``
     - The commit snapshot equals the master copy at the last commit, or the
       reset values after a ``pclk`` reset, and its RESTART is the OR of the
       RESTART of every commit since the last take.
   * - ``sets``
     - ``arrival_whole``
     - At every edge at which the core loads the arrived bank, the transfer
       register holds the commit snapshot of the last take, bit for bit.
   * - ``sets``
     - ``arrival_steady``
     - At that edge the transfer register holds the value that it had at the
       core's previous edge.
   * - ``sets``
     - ``arrival_once``
     - No other such edge has fallen since the last take and the last core
       reset, so a set and its RESTART reach the arrived bank once.
   * - ``sets``
     - ``arrived_kept``
     - The arrived bank holds the last set so loaded, or the reset values
       after a core reset.
   * - ``delivery``
     - ``last_taken``, ``last_arrived``, ``none_pending``
     - After 120 steps without a commit and with both domains out of reset,
       a take has followed the last commit, the core has loaded the arrived
       bank since that take and since its last reset, and no snapshot is
       pending.

The 120 steps are the bound of the specification's section "Settings and
status", one round trip of 8 core and 8 ``pclk`` cycles and then 4 core
cycles to the arrival, all at the longest period of 6 steps and with the
crossing delay D taken as zero. By the ``sets`` task every load of the
arrived bank carries the snapshot of the last take, so after these steps the
arrived bank holds the last commit. With the bound lowered to 96 steps the
``delivery`` task still passes, and with 95 it fails on ``last_arrived``.
The longest case is a commit in the take cycle, which waits for a full round
trip.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Reason
   * - Each clock keeps its level for at most three steps.
     - Both clocks run freely, and the crossing sees only the order of their
       edges. A ratio of three either way includes 100 MHz against 40 MHz.
   * - Both reset pins are low in the first step.
     - Both resets are asserted at power-up.
   * - ``rst_core_n`` stays low for at least 12 ``clk_core`` and 4 ``pclk``
       edges, and ``presetn`` for at least 5 ``clk_core`` and 2 ``pclk``
       edges.
     - These are the minimum lengths in the specification's section
       "Resets", which the interface description requires. Later
       resets of either domain may start in any step and overlap in any way.

Both proofs run on ABC's PDR. A cover task (``reach``) shows that a set with
RESTART reaches the core, that a commit decoded in the take cycle is taken
and arrives after the set taken in that cycle, that a set arrives after a core reset that cut a
transfer, that the set in transfer arrives while the ``pclk`` side is in
reset, and that the reset values follow a ``pclk`` reset that cut a
transfer. It runs on Yices, because Z3 had reached only step 43 of 80 after
two minutes, and the model holds no wide sum. A missed cover fails the
target like a failed proof.

``make test-formal-settings-cdc`` writes three faulty copies with
``tests/cases/replace_once.py`` and passes only when each proof fails with a
counterexample on an assertion named below. In the first copy
``transfer_open`` stays high while the request waits for the acknowledge, so
the transfer register follows the commit snapshot after the take. In the
second the set arrives in every core cycle in which the acknowledge is high.
In the third a commit decoded in the take cycle does not mark the snapshot
pending.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``sets``
     - 54 to 86 s
     - PASS
   * - ``delivery``
     - 158 to 174 s
     - PASS
   * - ``reach``, depth 80
     - 13 to 18 s
     - all five covers reached, at steps 38 to 69
   * - ``late_load``, ``transfer_open`` high while the request waits
     - 11 to 23 s
     - FAIL as required, ``arrival_whole`` at step 43 to 49
   * - ``double_arrival``, an arrival in every cycle of the acknowledge
     - 19 to 26 s
     - FAIL as required, ``arrival_once`` at step 43 to 49 (with
       ``arrival_whole`` and ``arrival_steady`` in one of three runs)
   * - ``lost_commit``, the pending mark lost in the take cycle
     - 15 to 26 s
     - FAIL as required, ``last_taken`` at step 152 or 156

The make target runs the three tasks side by side and takes 159 to 176 s,
and the refusal 25 to 28 s. The proof does not cover a synchronizer that
resolves late, except as a different order of edges, nor the status crossing,
scan mode, the kit's own clock gate cell, or the applied bank and the held
RESTART after the arrived bank.

Reset order of the load enables
-------------------------------

``make reset-order`` (``scripts/reset_order.py``) elaborates ``mti`` with
yosys from the RTL files of ``design.json``, the kit's cells as blackboxes,
and fails unless the flops without reset are exactly the registers of the
specification's paragraph "Registers without reset". For each of them it takes
the load enable and the reset net and value of every flop in the enable's
combinational cone, and evaluates the enable over every value of those flops
and every set of them that the register's own reset has reached. It fails
where the enable is 1 after some arrivals and 0 before them, and where the
other domain's clock or reset reaches the cone other than through a
synchronizer. For the chip and write enables of the five SRAM macros it fails
on a flop of the ``pclk`` reset and reports whether a core reset can pulse the
pin, which that paragraph allows (all ten can). The check is structural and
zero-delay per flop. It assumes that the reset reaches every flop at some time
and that the enable is evaluated at every state in between, so it covers every
order of arrival but no glitch of the gates behind the enable, and its flop
values include states that the design never reaches. ``make test-reset-order``
runs it with the previous release's crossing
(``tests/cases/settings_cdc_comb_enable.sv``) and passes only when both words
fail with an order that raises the enable. Each target takes about 50 s.

Reset monitor
-------------

``tb/mti_reset_monitor.sv`` is bound into ``mti`` in the simulator runs. It
reads the flops of both crossings, the design's own CORE_RESET and the decode
of the register file, and the script entry that the bench has in transfer,
so the bench itself stays at the ports. A failure prints ``RESET MONITOR
FAIL`` with the run and the reason, and the run ends with ``$error``.

**Cycles of the transfers.** Each side of each crossing has a state of four
bits: its own request or acknowledge, the two stages that synchronize the
level from the other side, and the flop that the side adds to the handshake
(``transfer_open``, ``settings_acked``, ``status_take`` and
``status_acked``). A cycle of a transfer is such a state with the number of
the side's clock edges since the state was entered, and the idle state, in
which only ``transfer_open`` may be high, counts as one cycle. The monitor
collects every cycle that occurs while both domains run. A reset event opens
when either pin falls and closes when both pins and both internal resets are
high again. It is a core reset alone, a ``pclk`` reset alone or both resets
by the pins that fell inside it, and it hits the cycle that each side is in
at its first fall. For every kind that the case header asks for, the run
fails on each collected cycle that no reset of that kind hit.

.. list-table::
   :header-rows: 1

   * - Side
     - State
     - Cycles
   * - settings, ``pclk``
     - ``transfer_open``, ``settings_req``, acknowledge stage 1,
       ``settings_ack_seen``
     - 8
   * - settings, ``clk_core``
     - request stage 1, ``settings_req_seen``, ``settings_ack``,
       ``settings_acked``
     - 14
   * - status, ``clk_core``
     - ``status_take``, ``status_req``, acknowledge stage 1,
       ``status_ack_seen``
     - 21
   * - status, ``pclk``
     - request stage 1, ``status_req_seen``, ``status_ack``,
       ``status_acked``
     - 8

The status round trip takes 20 core cycles at every phase. ``status_take``
is high for one cycle, and the request waits 7 cycles for the acknowledge
and 8 for it to fall. The first request after a core reset waits 8 cycles
for the acknowledge at one of the five places of the release, and that round
trip takes 21 cycles. A settings transfer starts from idle, so its waits
depend on the ``pclk`` edge at which the request rises. The core side waits
6 or 8 cycles for the request to fall, the first of them with
``settings_acked`` low, and the ``pclk`` side 1 or 2 cycles in two of its
states. Only some of the five places of a commit give the longer waits,
which is why the resets follow a commit at each place.

.. list-table::
   :header-rows: 1

   * - Case
     - Phases (ns)
     - Resets
     - Cycles hit of 51
   * - ``dr_reset_core``
     - 3.3, 9.1, 16.7
     - 410 core alone
     - 51 by a core reset alone
   * - ``dr_reset_apb``
     - 1.7, 5.3, 23.4
     - 205 ``pclk`` alone, 205 core alone
     - 51 by a ``pclk`` reset alone, 27 by a core reset alone (26 at
       5.3 ns)
   * - ``dr_reset_both``
     - 19.1, 11.4, 0.6
     - 205 both, 205 core alone
     - 51 by both resets, 30 by a core reset alone

The counts are the same at each of the three phases unless noted. The
eighth cycle of the longer first request is hit once in each run, by one of
the resets from 3 to 15 cycles after a release. The core resets alone in
``dr_reset_apb`` and ``dr_reset_both`` are those that start each iteration
in step, and they are not asked for there.

**Reads around CORE_RESET.** A read flagged for the first cycle in which
CORE_RESET reads 1 must be decoded where the design's CORE_RESET is 1 and
was 0 in the cycle before, and a read flagged for the first cycle in which it
reads 0 again where it is 0 and was 1. A flagged read that is never decoded
fails too. The monitor counts the reads of 0x018 to 0x034 decoded in the
first cycle of CORE_RESET and in each of the first three cycles after it
falls, for windows in which the core itself was in reset, and a case can ask
that each of the three cycles be read. It also measures the place of every
fall of ``rst_core_n``, and of every release of the core's internal reset,
against the next rising edge of ``pclk`` in steps of 100 ps of the core
period. A case can ask that every step have a read in each of these cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - First cycle of CORE_RESET
     - Cycles 1, 2 and 3 after it falls
     - Steps of 100 ps read
   * - ``dr_reset_status``
     - 45
     - 40, 5, 35
     - 2 (the five places fall on two steps)
   * - ``dr_reset_drift``
     - 217
     - 117, 100, 117
     - 100 in each cycle

``make test-reset-monitor`` shows that the monitor refuses bad input. A copy
of ``dr_reset_apb`` whose header also asks for every cycle hit by a core reset
alone fails on the first cycle left unhit (settings transfer, ``pclk`` side,
state 0100). A copy of the crossings whose CORE_RESET passes through one more
flop (``tests/cases/delay_core_reset.py``) fails ``dr_reset_status`` on the
first flagged read, decoded with CORE_RESET 0. ``make test-core-reset-bound``
delays CORE_RESET by three cycles, past the bound of the interface
description, and passes only when the bench fails on it. With two cycles,
inside the bound, none of the bench's CORE_RESET checks fail and only the
values expected by the generator differ.

Cell order monitor
------------------

``tb/mti_cell_order_monitor.sv`` is bound into ``mti_sweep_store`` and asserts
in every run the order in which the estimator receives its cells: from the
first reset on, each run of ``est_valid`` starts with an even cell
(``est_odd`` 0) and alternates. The proof of the ``write_address`` mutant
under Mutants assumes this order, and ``make formal-cell-order`` proves it. A cell out of order prints an ``ORDER FAIL``
line, and a run without any estimator cell fails too. Over the 28 runs it
saw 208,019 cells, none out of order. ``make test-cell-order-monitor`` feeds
the odd flag from bit 1 of the step counter in a copy of the sweep store and
passes only when the ``workload`` run fails on the order.

Running
-------

The cases are written again, and the model checked, by::

    python3 model/mti_model.py
    python3 model/gen_cases.py

The bench is built and one run started, from the repository root, by::

    verilator --binary --timing -Wno-fatal --top-module mti_tb -f tb/mti_tb.f rtl/*.sv \
        -Mdir build/tb/obj -j 4 --build-jobs 4
    build/tb/obj/Vmti_tb +case=workload +period_ns=10

Every line of ``tb/runs.txt`` runs in the simulator in four states, four at a
time, with the four monitors bound into the design (gate, race, reset and
cell order), by::

    make bench-sim

The 28 runs take 15 to 20 s, the longest about 6 s. A run whose start column
is a number starts the design from a random state of that seed, and the
others start it from unknown values.

``tb/mti_tb.f`` names the kit's behavioural SRAM models with ``FUNCTIONAL``
defined and the kit's standard-cell models with their primitives, which
simulate the clock gate cell as it is.

CORDIC stage counts
-------------------

The specification accepts ``CORDIC_STAGES`` from 10 to 14, and the count moves
the estimator's read lead, the phase alignment and the read slots (the prior
chain takes 29 cycles at 10 stages and 33 at 14, and two stages a cycle make
11 and 13 a case apart from 10, 12 and 14). The sign-off bench may not set a
parameter of the design, so it runs the default of 10. ``make stage-sim`` runs
every line of ``tb/runs.txt`` at each count from 11 to 14. For each count the
generator writes that count's cases (``gen_cases.py --stages N``) into
``build/sim/stages/N/tests/cases``, and a copy of the bench whose instance of
``mti`` takes the count reads them, with ``+stages=N`` so that the bench
refuses a case written for another count. The four monitors run with it, and
the gate monitor takes the count's own windows. ``make stage-sim-short`` runs
``workload`` and ``dr_worst`` at each count in CI.

.. list-table::
   :header-rows: 1

   * - CORDIC_STAGES
     - Runs passed
     - Latency
     - Cells a cycle over 2,048-cell sweeps
     - ``dr_burst_clutter``, near and far band
     - ``dr_range_step``, near and far band
   * - 11
     - 28 of 28
     - 80 cycles
     - 1.000
     - 61.2 and 61.8 dB
     - 62.5 and 64.7 dB
   * - 12
     - 28 of 28
     - 80 cycles
     - 1.000
     - 61.9 and 62.7 dB
     - 61.7 and 63.2 dB
   * - 13
     - 28 of 28
     - 80 cycles
     - 1.000
     - 61.3 and 62.0 dB
     - 62.1 and 64.5 dB
   * - 14
     - 28 of 28
     - 80 cycles
     - 1.000
     - 61.1 and 61.6 dB
     - 62.5 and 64.8 dB

Every run compares the video with the model at the same count, bit for bit,
and ``dr_worst`` holds the worst-case lead of review row DR8 (N = 16,
fallback 0, a burst decided last) at every count. The 112 runs took
2.7 minutes with the generator, four at a time. No count failed.

Not covered
-----------

* The races at other ``pclk`` phases than the three of each race run, and
  the commit race at the take of the snapshot that is sent again after a
  core reset, which no case places.
* Core periods other than 10 ns. Only ``drift`` and ``dr_reset_drift`` let
  the ``pclk`` phase drift, and only core resets alone drift. Every reset
  changes at a falling edge of ``clk_core``.
* Metastability. Zero-delay simulation takes a changing level at the next
  edge, the early end of every synchronizer bound.
* Wait states other than the one after a ``pclk`` reset, since the slave
  inserts no other.
* Capture in scan mode and fault coverage. The bench holds ``scan_en`` and
  ``test_mode`` low, and the scan simulation only shifts.
* The exact cycle in which a set reaches the core, which the enable monitor
  bounds by windows, and the SRAM addresses and data, which only the video
  shows.
* The monitors, the checks of the flagged reads, ``dr_burst_clutter`` and
  ``dr_range_step`` run on the RTL alone. The sign-off runs its twelve runs
  of the bench on both netlists, without the monitors.
* Clutter whose phase advance varies along range near the burst zone. The
  scenes of ``dr_burst_clutter``, ``dr_range_step`` and
  ``scripts/burst_cancellation.py`` give every cell the same advance, so the
  smoothing of the restarted cells and of a short recursion is not tested
  against such clutter.
* A step of range zero to an earlier e, and a step to e = 16, which the
  scenes' crossing at mu = 0 does not reach.
* Glitches of the gates behind the load enables of the crossing words, and
  the time at which a reset reaches each flop. The reset-order check is
  structural and zero-delay.
* The runs in ``tb/runs.txt`` beyond the twelve of the sign-off bench, the
  monitors, the reset, wrap and scan simulations and the proofs are not part
  of the sign-off's mutation check, which runs the sign-off bench alone.
* Stage counts other than 10 are simulated on the RTL only. No netlist or
  layout is built at another count.
* The bounds of the exponent choice are aimed at exactly at exponents 0 and
  1 (the last sweep of ``dr_recursion``) and 11 (its mantissa-limit cells).
  A fault of the comparison at one other exponent alone, which no one-line
  change of the RTL makes, is found only if a scene happens to hit it.

Weaknesses found
----------------

The burst analyzer takes range zero from the crossing of ``|I| + |Q|``, as the
specification sets it. That magnitude changes with the burst's phase by up
to 41% for the same amplitude (a factor of the square root of 2 between 0 and
45 degrees), and with the burst's amplitude, so the interpolated crossing
moves from sweep to sweep by a fraction of a sample. In the model's realistic
scenes this timing jitter, and not the average's resolution, limits the
cancellation of stationary clutter to about 15 to 25 dB. With a fixed range
zero and no noise the chain cancels to about -69 dB. The bench checks bit
exactness against the model, so it cannot show this; a magnitude with less
phase ripple would be an architecture change.

Scan shift, reset and counter wrap simulations
----------------------------------------------

Three simulations cover what the bench and the sign-off leave out. All
run in the simulator in four states, with every flop and every SRAM word
unknown at the start, the kit's standard-cell and SRAM models, zero delays
and no timing checks. Each prints a one-line verdict, PASS or FAIL. The
make target exits non-zero on a failed check, a missing file, a compile
error, a crash, a missing verdict or a run longer than 600 s.

Scan shift
~~~~~~~~~~

``make scan-sim`` flushes every chain of the last netlist of the flow, which
is ``build/place/mti.v`` until routing exists and is set by ``SCAN_NETLIST``.
Both clocks run at the shift period of 40 ns with ``scan_en`` and
``test_mode`` high and both resets held high, which reach the flops directly
in test mode. The chain lengths are read from the chain report of the
stitching step (``build/place/3_scan_chains.rpt``, or ``SCAN_REPORT``), after
a check that every flop named there is a scan flop of the netlist and that no
scan flop of the netlist is missing from the report.

Chain i, of length L, is fed L alternating bits, then one 1 followed by zeros,
for 3 times the longest length plus 8 shifts in all. The alternation starts
with the chain's parity and the 1 is placed i bits later on chain i, so two
chains that exchanged or merged their data fail even at equal length. From
shift L on, ``scan_out[i]`` must equal the bit fed L shifts earlier, compared
with ``!==``. Every ``scan_out`` must also be unknown before the first shift.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``pclk``
     - 316
   * - 1, 3, 5
     - ``clk_core``
     - 645
   * - 2, 4, 6, 7
     - ``clk_core``
     - 646

The run shows that every chain is connected and not inverted from
``scan_in`` to ``scan_out``, has exactly its reported length, and shifts
from an unknown state. It also shows that ``scan_en`` reaches the test enable
of every flop and clock gate and that no reset is asserted during shift. It
does not show timing in shift (the sign-off's shift mode does), capture,
fault coverage, or that the flops lie in the reported order, since only the
lengths are compared.

``make test-scan-sim`` writes a copy of the netlist in which the scan input
of the middle flop of chain 3 is tied low (``tests/cases/cut_chain.py``) and
passes only when the simulation fails on that chain.

Reset
~~~~~

``make reset-sim`` runs the reset testbench on the RTL and on the
synthesized netlist (``build/synth/mti.v``, or ``RESET_NETLIST``), and
``make signoff`` runs it on the routed netlist, with scan stitched and
``scan_en`` and ``test_mode`` held at 0. Both clocks run from time 0,
``clk_core`` at 10 ns and ``pclk`` at 25 ns with a phase of 3.3 ns.

Before each run, ``scripts/flop_list.py`` lists the flops of the design that
is simulated. It elaborates the RTL in Yosys and takes each register's clock
and asynchronous reset value from it. For a netlist it takes the netlist's
own flops, which keep their register's name, and matches each to its
register, so that a bit trimmed by synthesis is not looked for and a flop
that matches no register stops the script. The registers that the
specification lists under Registers without reset are left out, and the
script stops if one of them is missing from the RTL or has a reset there.
The list is written into the run folder as a module of checks
(``rtl_flops.sv`` or ``netlist_flops.sv``), which the testbench calls at the
end of every reset. On the current RTL it holds 4,705 flops in 336 registers,
and 4,693 on its synthesized netlist, after 167 flops in the two listed
registers.

The resets below are applied in this order. After both resets every register
from 0x000 to 0x034 is read, NCELLS is set to 64 and committed, and four
sweeps with a burst at sample 4 start at the minimum spacing of 192 cycles.
Every register is read again after the last cell has left. After the reset
windows, the core reset in video is followed by three sweeps, and the
``pclk`` reset by a new commit of NCELLS and two sweeps. The run ends after
about 32 us.

.. list-table::
   :header-rows: 1

   * - Reset
     - Length
     - Traffic when it falls
   * - both, at 81.7 ns
     - 120 ns and 50 ns, the minimum lengths
     - none, every flop and SRAM word unknown
   * - ``rst_core_n`` alone, four times
     - 320 to 395 ns
     - a train of eight back-to-back reads of STATUS and SWEEPS, at four
       offsets, so that each offset from the fall is decoded once as STATUS
       and once as SWEEPS
   * - ``rst_core_n`` alone
     - 120 ns
     - a sweep's video after 22 of its 64 cells, and the setup phase of a
       read
   * - ``presetn`` alone
     - 50 ns
     - a sweep's video after 26 of its cells, a set in transfer after a
       commit (request raised, acknowledge not yet seen), and the setup
       phase of a read

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - start
     - ``video_valid`` or ``apb_pready`` is unknown before the resets
   * - flops
     - at the falling edge that follows the second rising edge of a clock
       after its reset pin rises, which is the cycle in which the domain
       leaves reset, every flop of that domain in the list is known, and every
       flop with an asynchronous reset holds its reset value. A netlist flop
       of a bit that resets to 1 holds its complement, which the check
       inverts. The two flops of each reset synchronizer have released and
       are checked only for unknown bits. A reset of one domain checks only
       the flops of that domain
   * - reset ends
     - every fall of a reset pin has led to a check of its domain's flops
   * - master copy
     - 0x004 to 0x014 read their reset values from the interface description
       after both resets and after the ``pclk`` reset alone
   * - video
     - ``video_valid``, ``video_sweep``, ``video_i`` and ``video_q`` are known
       at every falling edge of ``clk_core`` from the first after
       ``rst_core_n`` falls
   * - APB
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are known at every
       falling edge of ``pclk`` from the first after ``presetn`` falls
   * - SRAMs
     - from the end of the first core reset, each macro's clock is known,
       A_MEN is known at every rising clock edge, and A_WEN, A_REN and
       A_ADDR are known when A_MEN is 1
   * - clock gates
     - the output of every ``sg13g2_slgcp_1`` is known from the end of the
       first core reset
   * - activity
     - ID reads 0x4D544902 and PREADY comes within 16 ``pclk`` cycles. The
       four sweeps after both resets carry 256 cells, the sweep cut by the
       core reset carries fewer than 64, the sweep across the ``pclk`` reset
       carries all 64, and the sweeps after each reset alone carry all their
       cells. Each of these groups has a cell that is not zero
   * - core reset window
     - from the first edge at which a STATUS read of the trains shows
       CORE_RESET, READY reads 0, COMMIT_BUSY 1 and SWEEPS 0, and no bit of
       any read of the trains is unknown

The flop check reads the flops themselves, so an unknown that stays inside
the design is seen at the end of the reset that should have cleared it. The
SRAM pins are watched because the kit's model neither writes nor reads on an
unknown enable, so an unknown control would stay hidden in the video. The
netlist runs add what synthesis changes, including the inferred clock gates,
the flops that hold a bit inverted, and logic that passes an unknown where
the RTL's conditions block it.

The run shows that every flop outside the specification's list is known and
at its reset value when its domain leaves reset, from an unknown start and
from the middle of video, APB reads and a settings transfer, with each reset
alone and both together at their minimum lengths, and that the design then
carries video and commits again. It covers one clock phase and one start
state. The bench's reset runs cover random start states and many reset
positions, and compare the video with the model, which this run does not.
The reset values are taken from the RTL, so a wrong value in the RTL is seen
only where the master copy, an output or the bench shows it. A register
whose reset is removed from the RTL has no reset value in the list, and is
seen only at the first reset, where it starts unknown. The SRAM contents and
the latches inside the clock gates are not flops and are not in the list.
Zero-delay simulation shows neither recovery and removal timing nor
metastability.

``make test-reset-sim`` runs two faults, each on a copy of the RTL with one
register's reset removed by ``tests/cases/drop_reset.py``, and passes only
when each run fails as expected. ``make test-reset-flops``, which it runs
first, removes the reset of ``est_valid`` in ``mti_sweep_store`` and needs
the flop check to fail on that flop by name. The second removes the reset of
the sticky STATUS bits in the register file and needs a failure on
``apb_prdata``.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``make scan-sim``, placed netlist
     - 1.8 s
     - PASS, 8 chains, 4,835 flops, 1,946 shifts
   * - ``make test-scan-sim``
     - 2.5 s
     - chain 3 fails with 323 of its bits wrong, first after shift 646
   * - ``make scan-sim``, routed netlist of release 1.3
     - 2.0 s
     - PASS, 8 chains, 4,835 flops, 1,946 shifts
   * - ``make reset-sim``, RTL and the synthesized netlist of the current
       RTL
     - 1.4 s and 3.8 s
     - PASS on both, 3,194 ``clk_core`` and 1,277 ``pclk`` cycles checked,
       14 sweep starts, 662 cells (384 not zero), 24 reads of the trains from
       the third ``pclk`` edge after the fall, flops checked at the end of 6
       core and 2 ``pclk`` resets (27,158 flop bits on the RTL, 27,086 on
       the netlist)
   * - ``make reset-sim``, RTL and the routed netlist of release 1.3, with
       scan
     - 1.5 s and 2.9 s
     - PASS on both, 3,164 ``clk_core`` and 1,265 ``pclk`` cycles checked,
       the same sweep starts, cells and reads as above, and 27,016 and
       26,944 flop bits
   * - ``make test-reset-flops``
     - 2.2 s
     - fails at the end of the first core reset only: ``end of core reset 1:
       u_sweep_store.est_valid reads 1'hX, unknown`` at 220.0 ns
   * - ``make test-reset-sim``
     - 4.0 s
     - both faults found. Without the reset of the sticky bits the run fails
       at the end of the first ``pclk`` reset (``u_regs.sticky reads 4'hx``
       at 178.3 ns) and from the first STATUS read on (``apb_prdata``
       0x00000x04 at 778.3 ns)

Counter wrap
~~~~~~~~~~~~

``make wrap-sim`` runs a testbench of its own, ``mti_wrap_tb``, on the RTL
with ``clk_core`` at 10 ns and ``pclk`` at 25 ns from 3.3 ns. The case files
of the bench hold at most 2^17 cycles, and SWEEPS alone needs 65,536
accepted sweeps of at least 130 cycles, so this testbench drives every event
at the ports itself and keeps its own count of each kind. It stops the
events at twelve checkpoints, waits 2 us so that the register file has
caught up with the core, and reads STATUS and the five counters over APB.
Every counter must read the testbench's count modulo 2^16, and each sticky
bit must be set exactly when its count has changed since the bits were last
cleared. The sticky bits are then cleared, and STATUS must read them as zero.
A run that is not done after 120 ms of simulated time fails.

.. list-table::
   :header-rows: 1

   * - Counter
     - Events
     - Checkpoints
   * - UNREADY_COUNT
     - sweep starts in every cycle after a core reset while ``presetn`` holds
       the register file in reset, so that no set can reach the core: 65,535
       starts, then 65,539 after another core reset
     - 65,535, then 3
   * - EARLY_COUNT
     - refused starts in each of the 2,175 cycles after an accepted start of
       a 2,048-cell sweep, with the next accepted start 2,176 cycles after it
     - 65,535, 0 and 2,175
   * - GAP_COUNT
     - ``echo_valid`` low in samples 1 to 2,047 of 2,048-cell sweeps
     - 65,535, 0 and 2,047
   * - SWEEPS
     - the accepted starts of all sweeps, and 2-cell sweeps at the minimum
       spacing of 130 cycles to take the count past the wrap
     - 65,535, 0, 3 and 8
   * - MISSED_COUNT
     - every accepted sweep but the first three of 2 cells, which hold a
       burst above the threshold in samples 4 to 23
     - 65,532, 65,533, 0 and 5

UNREADY_COUNT can only be counted while no set has arrived since a core
reset, and the register file sends one as soon as it runs, so that counter
is read once below the wrap and once past it, in two windows with a core
reset between them. The run also holds the spacing rule at its edge. In 31
sweeps a start ncells + 127 cycles after the accepted one is refused, and
all but a few sweeps are followed by an accepted start exactly ncells + 128
cycles after their own.

``make test-wrap-sim`` runs the testbench on a copy of sweep control whose
EARLY_COUNT stops at 0xFFFF (``tests/cases/saturate_counter.py``) and
passes only when the run fails on EARLY_COUNT at its wrap. Both targets run
outside CI.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``make wrap-sim``
     - 38 to 44 s
     - PASS, 12 checkpoints, 8,794,823 core cycles; 65,544 sweeps,
       65,541 missed, 67,711 early and 65,539 unready starts, 67,583 gap
       samples
   * - ``make test-wrap-sim``
     - 52 s
     - fails at the checkpoint after the wrap, with the EARLY sticky bit
       clear and ``read 024 gave 65535, expected 0 after 65536 events``

Reads across a core reset
-------------------------

The runs ``dr_reset_status`` and ``dr_reset`` (from its ``pclk`` reset
alone), and the trains of reads across a core reset in the reset
simulation, were added with release 1.1, whose fix makes READY and the words
0x01C to 0x034 read zero from the first cycle in which CORE_RESET reads 1.

Besides the comparison with the model, the bench judges CORE_RESET in every
read of every run by the bounds of the interface description, from the pins
alone (rows CORE_RESET and reads while CORE_RESET reads 1 under Checks). A
read decoded between the bounds is judged only by the value that the
generator expects, whose clock model places it to the ``pclk`` cycle. Script
flags mark the reads meant for the first cycle of CORE_RESET and for the
first cycle after it. The reset monitor fails any flagged read that the
design's own CORE_RESET does not put in that cycle, so the flags are judged
by the design and not by the model that placed the reads.

The second chain of ``dr_reset_status`` was added when sign-off's mutant
check on the fixed RTL left one mutant alive that release 1.0's bench had
caught: ``range_mu`` cleared to 32 in place of 0 during a core reset, which
the fix hides while CORE_RESET reads 1. The run now fails on it
(RANGE_ZERO reads 0x00002000 after the reset), and on the fixed RTL 29 of
30 mutants of the draw and 18 of 20 in control logic are caught. The three
survivors are those of release 1.0, under Mutants that the ports cannot
show.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of release 1.0
     - RTL of release 1.1
   * - bench, 12 runs
     - ``dr_reset_status`` fails on every word of 0x018 to 0x034 read in the
       first cycle of CORE_RESET; ``apb`` and ``dr_reset`` fail on ID
     - all 12 pass, 1.3 s in Verilator
   * - reset simulation
     - fails: SWEEPS reads 4 and STATUS 0x7 (READY 1) at the third ``pclk``
       edge after the fall, and ID reads 0x4D544901
     - passes on the RTL, on its new synthesis and on the ECO's routed
       netlist

The failing lines are kept in the run record "Functional ECO for the reset
window". Reads fall in each of the first three cycles after CORE_RESET
falls. ``dr_reset_status`` reads in the first and third cycle at five places
and in the second at five more, and ``dr_reset_drift`` reads in the first
cycle of CORE_RESET and in each of the three cycles after it at every step of
100 ps of the core period, as both the generator and the monitor measure it.

What these runs leave out: zero-delay simulation has no metastability, so a
synchronizer takes a changing level at the next edge, the early end of the
bounds. The resets change at falling edges of ``clk_core``, so only their
place against ``pclk`` varies. Only core resets alone drift, at one
``pclk`` period, and the reads around a ``pclk`` reset fall at the fixed
phases of ``dr_reset``. The flags are judged only in the simulator runs,
since the sign-off runs the bench without the monitor. The sticky bits are
masked in the directed reads, and in ``dr_reset`` the reset values of
AVG_SHIFT and FALLBACK are not shown to take effect. The reset simulation
reads only STATUS and SWEEPS in the window, and checks the reads before
CORE_RESET rises only for unknown bits, since either value is allowed there.

Mutants
-------

The sign-off's mutation check runs the twelve runs of the sign-off bench on
the RTL with one fault at a time. It catches 28 of the 30 mutants of its
draw over all modules and 18 of the 20 of its draw in control logic (2,057 s
in the recorded sign-off run). It also proves one further mutant of the first
draw and two of the second equivalent, and sets two of the first aside by its
rule. The four survivors are the ones below, which no sequence at the ports
can show, so the port-only bench cannot catch them. Each is caught by a check
of the project's own, or proved to change no pin of the design.

.. list-table::
   :header-rows: 1

   * - Survivor of the sign-off's check
     - Caught or proved by
   * - ``est_valid`` in ``mti_sweep_store`` without its reset
     - the flop check of the reset simulation, at the end of the power-up
       reset (``make test-reset-flops``, and the sign-off's fault
       ``dropped_reset_est_valid``)
   * - ``window_first`` in ``mti_align`` with the condition of its clearing
       branch stuck at 1
     - ``make formal-window-first``: every output of the aligner and every
       pin of its ring and of its Farrow and derotation units are those of
       the original in every cycle from reset, for every input sequence
   * - the enable of the front-end clock gate stuck at 1
     - the enable monitor, in every run (``make test-gate-monitor``)
   * - bit 5 of ``write_address`` in ``mti_estimate`` inverted
     - ``make formal-write-address``: the average memory's pins are those of
       the original in every cycle, for every input sequence that keeps the
       estimator's cell order, which ``make formal-cell-order`` proves from
       reset and the cell order monitor asserts in every run

A missing reset of ``est_valid`` in ``mti_sweep_store`` lets the flop keep
its value through a core reset, because the back-end clock gate stays closed
from the reset to the burst decision of the next accepted sweep. The
estimator samples the old value once, at that first edge. That sweep is the
first after the reset and has no priors, so the average memory is neither read
nor written, and the read address, the valid pipeline and the pair register
that take the value are all loaded again before the next sweep. The bench
cannot show it, but the flop check of the four-state reset simulation can.
Without this reset the flop is still unknown when the core leaves its first
reset, and ``make test-reset-flops`` fails the run on it by name.

The aligner sets ``window_first`` with ``window_valid`` at the window start
and clears it in the next cycle, in the branch that is taken while
``window_valid`` is high. With that branch's condition stuck at 1 for
``window_first`` alone, the flop is also cleared in the cycles without a
sweep start, a window start or a valid window, where the original holds it.
``window_first`` is high only in the cycle after a window start, in which
``window_valid`` is high too, so the value held in those cycles is already 0.
``make formal-window-first`` proves this from reset with ABC's PDR on a miter
of ``rtl/mti_align.sv`` and a copy written by
``formal/make_window_mutant.py``, which gives ``window_first`` a block of its
own with the same branches and only the last condition changed, and fails when
the text that it changes is not found. Both copies get the same inputs, and
the ring's wrapper and the Farrow and derotation units are cut out, so that
their outputs are free inputs common to both and their input pins are
compared with the aligner's outputs in every cycle. The datapath units are cut
because the mutant touches control only and the proof with them in place did
not finish within 900 s. ``make test-formal-window-first`` loads
``window_first`` with 1 while ``window_valid`` is high, which makes every cell
a first cell, and must fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``make formal-window-first``
     - 5.2 s
     - PASS, proved in frame 10 (3.0 s of PDR)
   * - ``make test-formal-window-first``
     - 5.0 s
     - FAIL as required, counterexample at step 12

With the enable of the front-end clock gate stuck at 1, either ``front_open``
in ``sweep_start | front_open`` or the test enable of ``u_gate_front``, the
burst analyzer and the aligner are also clocked between sweeps. Every
register of the front end that a sweep uses is loaded at its start, by its own
samples or by its burst decision before it is read, so only the clock power
between sweeps changes, about 2 % of the front end's clock edges at the
minimum spacing. The sign-off bench reads only the ports and still passes.
The enable monitor fails both forms in every run, from the power-up reset on,
and ``make test-gate-monitor`` applies the first to a copy of the RTL.

When bit 5 of ``write_address`` in ``mti_estimate`` is inverted at the
register's output, the inverted bit is also fed back, so the stored count
flips that bit on every clock while the estimator runs. The counter is zero
between sweeps, holds on every even cell and advances on every odd cell, so
the flips cancel in the cycles of the odd cells, which are the only cycles in
which the count reaches ``u_average``. Every write lands on its own word and
the macro's pins do not change at all.

``make formal-write-address`` proves this from reset. ``formal/make_mutant.py``
writes the mutated copy of ``rtl/mti_estimate.sv`` and fails when the text
that it changes is not found. SymbiYosys then checks a miter of the original
and the copy with ABC's PDR. Both get the same inputs, and the average
memory's wrapper is cut out, so that its read data is one free input for
both and its enable, write and address pins are compared in every cycle.
The phase output and the write data are left out of the comparison, because
nothing but its own count logic and the address pin reads ``write_address``,
so equal pins and equal read data leave every other register of the two
copies equal.

The proof assumes the order in which ``mti_sweep_store`` sends the cells:
each run of ``est_valid`` starts with an even cell and alternates. There
``est_odd`` is bit 0 of a step counter that starts at 0 once per accepted
sweep, at least 9 cycles after the burst decision has fixed e, and counts up
for ncells cycles, which end long before the next accepted start. Both units
run on the back-end gated clock. Without the assumption the proof fails,
because two odd cells in a row show the mutant. ``make
test-formal-write-address`` inverts the bit only at the memory's address
pin and must fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``make formal-write-address``
     - 1.9 s
     - PASS, proved in frame 29 (0.36 s of PDR)
   * - ``make test-formal-write-address``
     - 2.1 s
     - FAIL as required, counterexample at step 10

``make formal-cell-order`` proves the order that this proof assumes, from
reset and at every CORDIC_STAGES from 10 to 14. At every edge of the back-end
clock, and also in every cycle of ``clk_core``, a cell with ``est_valid`` high
is odd exactly when the cycle before held a valid even cell. The proof
contains the input registers, ``mti_sweep_ctrl`` with its arrived and applied
banks and their gates, the back-end gate and ``mti_sweep_store``. Each clock
gate is the kit's latch and AND, and SymbiYosys runs in its multiclock mode
with the core clock, the core reset and every other input free. A restart of
the estimator inside its run and a change of ncells inside a sweep are
therefore within the proof's reach. The rest is cut, each part for the reason
given.

.. list-table::
   :header-rows: 1

   * - Part
     - In the proof
     - Reason
   * - burst analyzer and front-end gate
     - a decision at most once per accepted sweep, in any cycle up to 37,
       with free e (0 to 31) and outcome
     - the analyzer decides by cycle 36, once per sweep start
   * - register file and settings crossing
     - a set arrives in any cycle, with free values and ncells from 1 to
       2,048
     - the register file refuses an ncells of 0 or above 2,048 and keeps
       the old value
   * - aligner
     - free cells
     - its cells reach only the write path of the sweep store
   * - SRAM wrappers
     - empty, read data free
     - the read data reaches only the estimator's and canceller's words
   * - estimator and canceller
     - left out
     - nothing that they drive returns to the sweep store or sweep control
   * - reset synchronizer
     - the reset starts in any cycle and ends at a rising edge
     - the synchronizer releases the reset there
   * - scan enable
     - held low
     - the chains are stitched in the layout, so the RTL has no shift mode

The order alone is not inductive, and ABC's PDR found no invariant for it
within 15 minutes. ``formal/cell_order_induction.sv`` therefore adds
invariants that are proved with it, where P is the estimator's lead from the
specification's section "Pipeline schedule". The estimator's run covers cycles
e + P to e + P + ncells - 1 with the step equal to the cycle less e + P, and
each register behind the step counter follows one cycle later. The back-end
window is open from the decision through cycle e + ncells + 79, and the
spacing keeps the next accepted start beyond the window. With them,
k-induction over 4 solver steps on Z3 closes. The decision's latest cycle and
the register file's refusal are taken from those units and are not proved
here. ``make test-formal-cell-order`` feeds the odd pipe from bit 1 of the
step and runs ABC's bounded model check without the invariants, which must
find a counterexample to the order itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``make formal-cell-order``
     - 39 s, four solver processes
     - PASS at all five stage counts, each by k-induction in 20 s to 38 s
   * - ``make test-formal-cell-order``
     - 15 s
     - FAIL as required, counterexample at step 109

A bound of the exponent choice moved one step inward, such as 8,192 to 8,191
for Q below zero at the exponents from 1, takes a value whose component
rounds onto the mantissa limit as not fitting. The value then takes the next
exponent: the decoded component on the limit stays the same below zero and
moves by one unit of the old exponent above it, and the other component
loses its last bit. The value's angle moves by about one step of
the 16-bit phase, so the video changes only for values at which a decision
of the vectoring CORDIC turns, and a random scene hardly ever holds one. A
bound of exponent 0 moved by one acts alike, and a bound moved outward lets a
mantissa wrap. The last exact sweep of ``dr_recursion`` holds 15 cells for each
component, sign and one-step move of a bound at exponents 0 and 1, each
chosen by the model so that its video changes.

``make test-exponent-bounds`` runs ``dr_recursion`` on twelve copies of the
estimator (``tests/cases/bound_mutants.py``), each with one bound of the
exponent choice moved by one: 4,095 of exponent 0 to 4,094 or 4,096, and
8,192 (negative) to 8,191 or 8,193 and 8,190 (positive) to 8,189 or 8,191 of
the exponents from 1, in I and in Q. It passes only when every copy fails on
the video. Each copy fails with 15 to 42 errors. The eight that move a
bound inward, or that of exponent 0 outward, fail first in the last sweep's
cells on the bounds (cycle 33,666 to 33,876); the four that move a bound of
the exponents from 1 outward fail earlier, on the mantissa-limit cells
(cycle 18,472 to 18,517) or, for I above zero, on the clutter of the first
sweeps (cycle 6,512). The twelve take 19 s.

The check's draw follows the RTL's text. Four mutants that it drew from
earlier forms of the RTL, and did not prove equivalent, change nothing:

Bit 22 of ``fit_i`` stuck at 1 in the exponent choice matters only for a
value that needs an exponent above 22. The smoothed correlation is below 2^31
in magnitude and every value written back is normalized from such a value, so
the exponent never exceeds 20, and bits 21 to 24 of the fit are 1 for every
value that the estimator can hold. The mutation check's proof takes the
average memory's read data as free, which is why it does not find the fault
equivalent.

The term ``!candidate_open`` in the candidate condition of ``mti_burst`` never
decides, so it can be stuck at 1. A candidate needs the sample before it below
the threshold, and a candidate stays open only while every sample since its
start is at or above the threshold.

Dropping the sweep start from the hold of ``burst_mu`` in ``mti_burst``
changes nothing, because the other branches cannot fire at an accepted sweep
start either. The search of the previous sweep has ended with sample 31 and
its decision is made, or a core reset has cleared both.

``first_sweep`` stuck at 0 in the restart event of ``mti_sweep_ctrl`` changes
nothing. The core reset already clears the history and sets the
take-unaveraged flag, and no sweep is stored before the first accepted start,
so a restart at the first sweep after a reset does nothing that the reset has
not done.
